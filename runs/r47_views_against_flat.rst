r47: the partitions' clock latency in their views against flat timing (scratch, on r43's databases)
===================================================================================================

In r43 and r46 the top's second ECO round left every partition's port registers within about 30 ps of the top's mean on the partitions' views, and the threshold-voltage round then found ``u_slice0`` and ``u_slice3`` 20 to 26 ps later on flat timing (r43: +55.2 and +55.9 ps at SS, where the round had measured +29.3 and +29.7 ps). We looked for where that difference arises, reading r43's databases and views without changing them, with the scripts in ``runs/r47/`` at commit bf4affa (r43's scripts and constraints but for the top's tree stage). Three kinds of session ran, in OpenROAD and OpenSTA, on at most four threads together:

- the round's own measure (``partition_clock_offsets`` of ``flow/taimen/partition_clocks.tcl``) on the views at SS and FF, on the top after the second round (``5_eco_hold.odb``) with the extraction that the threshold-voltage round read (``5_levels.spef``), then again after each partition's clock chain nets lost their parasitics the way the round's insertions lose them (a load pin taken off the net and put back);
- flat sessions of that top and of the signed-off one (``6_final``), set up as the threshold-voltage round and ``make check-clock-levels`` set them up (func), reading each copy's clock pin driver, the edge at the partition's first clock buffer and the port registers that the check counts;
- each partition alone with its ``6_final.spef``, timed as ``scripts/write_top_views.tcl`` times its ``.ports`` window, at clock edges of 15 to 70 ps on ``clk``.

The flat sessions give the threshold-voltage round's "before" windows and the check's figures to the 0.1 ps. The partition sessions give the slice's ``.ports`` files exactly (187.24 to 245.54 ps, mean 208.23, at SS and 30 ps; 123.55 to 176.65 ps, mean 142.89, at FF and 15 ps) and the limiter's mean within 0.9 ps (246.55 against 245.64 ps at SS, 168.42 against 167.80 ps at FF), a difference we did not look into.

Cause
-----

The round measures each partition's pin through the chain that it is rebuilding, and a net whose pins change loses its parasitics for the rest of the session. The chain keeps its farthest buffer as an anchor, and the pattern ``${name}_clock_*`` also matches the repeater that the tree stage put halfway along a long partition clock wire. Wherever the tree stage placed such a repeater (at every copy but ``u_slice1``) it is the anchor. The new buffers stand at the pin, so the anchor's output net, the half of the wire that runs to the pin, changes pins at the first insertion and stays unannotated while the round measures. That half is long at ``u_slice0`` and ``u_slice3``. In r43's ``5_eco_hold.odb``:

::

      u_slice0_clock_repeater4235              BUFx12f_ASAP7_75t_R    at (20.5, 363.7), net u_slice0_clock_repeater_net4234 loads 1 reach 66.9 um
      u_slice3_clock_repeater4237              BUFx12f_ASAP7_75t_R    at (20.5, 131.2), net u_slice3_clock_repeater_net4236 loads 1 reach 73.0 um
    extracted u_slice0 slow pin 381.14 inside 208.23 offset +19.19 window -1.80 +56.50
    short u_slice0 slow pin 379.45 inside 208.23 offset +17.49 window -3.50 +54.80
    unannotated u_slice0 u_slice0_clock_repeater_net4234 u_slice0_clock_tune_chain_07588/A
    unseen u_slice0 slow pin 354.68 inside 208.23 offset -7.27 window -28.26 +30.04

and in r43's own report of the round (``5_eco_hold.rpt``) and of the threshold-voltage round (``5_levels_swaps.rpt``):

::

    branches u_slice0 at slow: pin 352.5 ps, port registers 208.2 ps inside, -8.0 ps from the mean (-29.0 to +29.3)
    branches u_slice3 at slow: pin 352.8 ps, port registers 208.2 ps inside, -7.6 ps from the mean (-28.6 to +29.7)
    u_slice0: 55.2 ps from the mean, 2 swaps for a predicted 36.9 ps (shift -32.8 ps at SS, -13.8 ps at FF)
    u_slice3: 55.9 ps from the mean, 2 swaps for a predicted 33.0 ps (shift -30.6 ps at SS, -13.6 ps at FF)

Arrival at each partition's clock pin on the views (r47, on r43's top after the second round), SS; FF in ps:

=============  =========================  ============  ===================  ====================  =====================
Copy           anchor, distance to pin    extracted     chain nets at the    and the anchor's net  round's report (r43)
                                                        pin unannotated
=============  =========================  ============  ===================  ====================  =====================
``u_slice0``   ``repeater4235``, 66.9 um  381.1; 239.4  379.5; 238.1         354.7; 214.9          352.5; 213.0
``u_slice1``   ``delay_04248``, 0.8 um    358.8; 218.5  355.1; 216.4         354.7; 216.1          352.4; 214.2
``u_slice2``   ``repeater4236``, 21.9 um  355.6; 215.8  353.7; 214.5         352.0; 212.8          351.8; 212.7
``u_slice3``   ``repeater4237``, 73.0 um  379.9; 233.5  378.1; 232.3         353.0; 208.7          352.8; 208.6
``u_limiter``  ``repeater4234``, 39.3 um  326.0; 187.9  323.5; 186.2         318.9; 181.7          317.8; 181.0
=============  =========================  ============  ===================  ====================  =====================

The anchor's wire alone hides 24.8 and 25.1 ps at SS (23.2 and 23.6 ps at FF) at ``u_slice0`` and ``u_slice3``, and 0.3 to 4.6 ps at the other copies. With every chain net unannotated our session gives the round's pin arrivals within 2.3 ps; we did not rebuild the rest of the round's session. On r46's top the same reading gives its round's pin arrivals within 0.3 ps (``u_slice0`` 354.07 against 354.3 ps at SS, ``u_slice3`` 211.68 against 211.7 ps at FF), and its anchors are the same repeaters, 66.2 and 73.4 um from the pins.

Port registers from the top's mean (ps, earliest/latest), r43 after the second round:

=============  ======  ================  =====================  ===================  ================
Copy           Corner  round (r43)       views, chain nets      views, extracted     flat (r43, r47)
                                         unannotated (r47)      (r47)
=============  ======  ================  =====================  ===================  ================
``u_slice0``   SS      -29.0/+29.3       -28.3/+30.0            -1.8/+56.5           -3.2/+55.2
``u_slice1``   SS      -29.0/+29.3       -28.3/+30.0            -24.2/+34.1          -26.6/+31.8
``u_slice2``   SS      -29.7/+28.6       -31.0/+27.3            -27.3/+31.0          -26.7/+31.6
``u_slice3``   SS      -28.6/+29.7       -30.0/+28.3            -3.1/+55.2           -2.4/+55.9
``u_limiter``  SS      -26.5/+29.4       -26.9/+28.9            -19.8/+36.0          -26.3/+32.6
``u_slice0``   FF      -25.4/+27.7       -24.4/+28.7            +0.1/+53.2           -2.4/+50.7
``u_slice1``   FF      -24.2/+28.9       -23.2/+29.9            -20.8/+32.3          -23.1/+30.1
``u_slice2``   FF      -25.7/+27.4       -26.4/+26.6            -23.5/+29.6          -26.0/+27.2
``u_slice3``   FF      -29.9/+23.2       -30.6/+22.5            -5.8/+47.3           -8.3/+44.8
``u_limiter``  FF      -28.6/+23.8       -28.7/+23.7            -22.6/+29.8          -25.7/+25.7
=============  ======  ================  =====================  ===================  ================

For ``u_slice0``'s latest register at SS the +25.9 ps between the round and flat timing add up as +26.5 ps of chain wire that the round did not see, +2.2 ps of the round's session that we did not rebuild, -1.5 ps of the round's mean (568.7 ps from its report's rows, 570.18 ps once its nets are extracted, over the same 985 registers) and -1.3 ps of the views against flat timing. At FF the same terms are +24.5, +1.9, -0.8 and -2.5 ps (+23.0 ps in all).

The views against flat timing
-----------------------------

On extracted wires the views and flat timing agree on the slices within 2.5 ps (-0.7 to +2.4 ps at SS, +2.2 to +2.5 ps at FF, the views later), and the limiter's views are 5.6 ps (SS) and 3.6 ps (FF) late. On r43's signed-off top the figures are the same (slices -0.7 to +1.3 and +2.4 to +2.5 ps, limiter +5.2 and +4.1 ps). The slices' agreement is a cancellation of two larger errors, both at the pin:

- The edge. The views are characterised at 30 ps (SS) and 15 ps (FF) on ``clk``, while flat timing delivers 51 to 72 ps at SS and 26 to 33 ps at FF at the driver of a slice's pin, 1.4 um from the pin. Behind the pin the slice's 13.1 fF of clock wire slows it further: at the first clock buffer (``clkbuf_0_clk``) the view sees 65.9 ps at SS and flat timing 68.7 to 85.7 ps. Given the same edge at that buffer, the partition alone and flat timing agree on the latency after it within 0.2 ps (``u_slice0`` at SS 199.13 against 199.28 ps, ``u_slice3`` 201.18 against 201.35 ps, the limiter 219.97 against 220.05 ps), so the partition's own latency and parasitics are right, and the edge makes L_SS 0.6 to 4.0 ps longer than the view's for the slices and L_FF 0.1 to 0.5 ps.
- The load. The view's ``clk`` pin is one capacitance of 15.3 fF (the slice's clock wire and its BUFx24 input; 18.6 fF in the limiter), and its latency counts the wire from the pin to the first buffer from an ideal ramp (11.0 ps in the slice). In flat timing that wire sits behind its own resistance: the top's last chain buffer drives it 4.5 to 6.7 ps sooner (limiter 8.6 to 16.0 ps), and the wire to the first buffer then takes about 15 ps.

Edges and latencies of each copy (r47, on r43's top after the second round):

=============  ======  ==================  =================  =====================  =============  ===============
Copy           Corner  Edge at the pin:    Edge at the first  L, mean (ps): view,    Pin's driver,  Port registers,
                       view, top session,  buffer: view,      alone at flat's edge,  view against   view against
                       flat (ps)           flat (ps)          flat from the driver   flat (ps)      flat (ps)
=============  ======  ==================  =================  =====================  =============  ===============
``u_slice0``   SS      30, 54.6, 58.8      65.9, 74.6         208.2, 210.1, 214.6    +6.3           +1.3
``u_slice1``   SS      30, 47.6, 51.0      65.9, 68.7         208.2, 208.8, 213.2    +5.9           +2.4
``u_slice2``   SS      30, 66.6, 72.3      65.9, 85.7         208.2, 212.2, 217.0    +6.7           -0.7
``u_slice3``   SS      30, 66.6, 72.3      65.9, 85.7         208.2, 212.2, 217.0    +6.7           -0.7
``u_limiter``  SS      30, 64.9, 69.5      122.1, 130.9       245.6, 247.8, 255.8    +14.2          +5.6
``u_slice0``   FF      15, 27.5, 28.4      52.6, 54.9         142.9, 143.2, 146.9    +5.1           +2.5
``u_slice1``   FF      15, 25.8, 25.8      52.6, 53.8         142.9, 143.0, 146.7    +4.5           +2.2
``u_slice2``   FF      15, 30.8, 32.5      52.6, 57.3         142.9, 143.4, 147.4    +5.6           +2.5
``u_slice3``   FF      15, 30.8, 32.5      52.6, 57.3         142.9, 143.4, 147.4    +5.6           +2.5
``u_limiter``  FF      15, 33.2, 25.9      113.4, 117.9       167.8, 168.7, 174.5    +8.6           +3.6
=============  ======  ==================  =================  =====================  =============  ===============

The top session's edge is the view pin's, with the lumped load, and flat timing's is at the driver of the pin. The limiter's latency alone carries the 0.9 ps noted above. Two lines of the flat session at SS:

::

    driver u_slice3 slow u_slice3_clock_tune_back7706/Y at 371.79 edge 72.34
    entry u_slice3 slow u_slice3/clkbuf_0_clk/A at 387.45 edge 85.70

The registers and the mean are the same on both sides: the views and the check count the same port registers name for name (251 in each slice copy, 569 in the limiter), and the mean over the top's 985 registers is 570.18 ps at SS and 362.84 ps at FF in the view session and in flat timing alike.

What it decides
---------------

The disagreement that r43 and r46 reported is the second round's own measure, not the views: the round balances ``u_slice0`` and ``u_slice3`` without the wire over the 67 and 73 um between the tree stage's repeater and the pin, and puts them 23 to 25 ps early. Read against the share "a partition's latency in its views against flat timing" (3 ps), the 20 to 26 ps would be 7 to 9 times the share, but the views' own part is -0.7 to +2.5 ps for the slices (up to 83% of the share) and +3.6 to +5.6 ps for the limiter (120% to 187%, over it).

The round must see the wire ahead of the pin. Its anchor has to be the first buffer at the pin, so the pattern must leave out the tree stage's ``_clock_repeater``, or the round has to measure the partitions on extracted wires or on flat timing, as the threshold-voltage round does.

For the views' L_SS and L_FF to match flat timing within 3 ps, the views must be characterised as the top drives them, at the delivered edge and with the pin's load where flat timing has it. Characterising at the delivered edge alone does not do it, because the lumped pin then stands uncorrected: ``u_slice0`` and ``u_slice3`` would come about +3.2 and +3.3 ps from flat timing at SS, as predicted from the partition sessions' edge sweep. One form that carries both is a window counted from the input of the top's last chain buffer, characterised with that buffer driving the partition's own ``clk`` net at the edge the chain gives it (about 11 ps at SS and 6 ps at FF in r43). Our trial of that form with a driving cell on the port (``set_driving_cell``, ``run_partition_edge.sh`` with ``DRIVEN=1``) does not reproduce flat timing: the slice's first clock buffer comes 30.5 ps after the cell's input at SS, against 54.4 ps after the buffer's input in flat timing. It would need the buffer as an instance in the partition's netlist, or flat timing itself, and we did not build either.

Not checked: the shift and mbist modes (func only), the typical views, a corrected view or a round with its anchor at the pin (the effects above are measured on r43's layout, not on a rebuilt one), flat timing of r46's top per copy (only its round's measure on the views was read again), the 2.2 ps (SS) and 1.9 ps (FF) of the round's session that our reading does not rebuild, and the limiter's 0.9 ps between its ``.ports`` and our session. Each candidate cause was measured: the edge, the port-register latency, the round's measure, the register sets and the mean.
