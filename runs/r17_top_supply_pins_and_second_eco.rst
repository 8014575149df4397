Top: supply pins in pieces, the limiter short, a second ECO round, and the pixel inputs' window
==============================================================================================

Runs r17 to r19 rebuilt the top on the signed-off partitions of r12 and r13 (``make final-taimen ABSTRACT_SOURCE=6_final PARTITION_WORK=build/flow``, 8 threads) to clear the three misses of r15: the top's IR drop, the short at the limiter's west edge, and hold at FF.

IR drop: the partitions' current at one point a row
---------------------------------------------------

The IR analysis reads a hardened partition as one load on its supply pins and draws the current of each pin rectangle at the rectangle's centre. The partitions' M6 supply pins run their whole width, so a slice's 117 mA entered the top's grid at x = 130.14 um on each of its 17 rows, and most of r15's 36.6 mV was the pin's own M6 between that point and the nearest M7 strap 5.4 um away. The current report of r15 shows it: 70% of all current through M6-M7 vias passed the two straps nearest the slices' centre line.

r17 added pieces to the supply pins of the top's copy of each partition, one around each M7 via, after the power grid was built. On the r15 layout this alone read 0.76% on VDD and 0.66% on VSS, and r17's own run read::

    pass drop/VDD: 0.76557 % (at most 2), 5.36 mV at north_strip_feed_03926 (193.86, 473.31)
    pass drop/VSS: 0.69629 % (at most 2), 4.87 mV at wire3921 (20.898, 324.54)

Sign-off then failed the macros check, because the layout's masters no longer matched the abstracts it was given::

    fail lef/stripe_slice: 2 differences from the LEF that the layout was made with: pin VSS, pin VDD

So r19 moves the pieces into the abstracts themselves: ``scripts/write_top_views.tcl`` writes each M6 supply rectangle of a partition's LEF followed by one piece around each of the partition's own M5-M6 vias (2,975 pieces in the slice, 1,428 in the limiter, every 2.7 um), where the partition's current leaves its pins. The whole rectangle stays, and the power grid's vias to the partitions came out the same as with whole pins (3,792 M6 vias in both cases). The analysis ties the pieces of one pin together at the block's terminal, so it reports the average of the pieces, not the worst; the partition's own run gives the drop inside it, and ``make check-ir-levels`` adds the two.

The short at the limiter's west edge
------------------------------------

The router had taken the M7 track at x = 51.92 um, 80 nm inside the limiter's west edge, to reach the M4 pin ``gain_data[108]`` from the north, and its M6-M7 via landed on the limiter's M6 obstruction. An M7 obstruction 0.4 um wide inside every partition's west edge (``flow/taimen/bands.tcl``) takes those tracks away. r17's detailed route ended with no marker, and sign-off's routing check found no short.

Second ECO round
----------------

After the first round the north port registers and the partitions' clock pins had drifted from the balance that the tree stage set on placement estimates (the partitions 11 to 38 ps after the mean). ``flow/taimen/eco_hold.tcl`` runs after it on a copy of its result and its own extraction (``hold_extract.tcl``): it takes delay buffers out of late branches or adds them to early ones, port-register leaves within 20 ps and partition pins within 12 ps of the mean at both corners, repairs setup if that left a miss, repairs hold, and places the new cells with every other cell locked, so that only the changed nets are routed again. A first version locked the cells before the repair, and the resizer then buffered no net of a locked cell (5 buffers for 128 endpoints); the locks now come after it.

============================  =========================  =========================
r17                           first round                second round
============================  =========================  =========================
before                        setup +15.2 ps, hold       setup +16.0 ps, hold
                              -28.7 ps at FF (129)       -17.2 ps at FF (123)
clock branches                --                         leaf 45 -1 buffer, 9 south
                                                         leaves +1, partitions -1 or -2
port registers from the mean  36.0 ps                    29.4 ps
cells changed, nets rerouted  243, 263                   15, 20
routing markers after         0                          0
============================  =========================  =========================

The final report had the partitions' pins and insertion delay within -16.2 and +15.4 ps of the top's mean at both corners, against -4 to +38 ps in r15.

Sign-off of r17 (26 minutes on 6 threads)::

    SIGNOFF FAIL taimen (not signed off): 25 passed; failed: macros, routing, ir, slack
    fail hold/func/FF: -0.026832 ns (at least 0), pix_in_data[12] to u_pixel_path/input_data[12]$_DFF_P_/D; 123 of 3103 endpoints miss

Routing and IR failed only on their r15 rows in ``signoff/pending``, under which nothing failed any more, and macros on the pieces described above. Setup came out at +22.4 ps (r15: +2.3 ps); DRC, LVS, equivalence, gate simulation, crossings, clocks, coverage and mutants (90% and 90%) passed.

Checks across the levels on r17 (``make check-flat-timing``, ``check-clock-levels``, ``check-ir-levels``)::

    func   slow   setup     -10.8  u_mbist_controller/mbist_active$_SDFF_PN0_ -> u_slice0/u_bank4/u_collar/mbist_fail$_SDFFE_PP0P_
    func   fast   hold      -26.8  pix_in_data[12] -> u_pixel_path/input_data[12]$_DFF_P_
    FAIL: func/slow/clk: 4 port registers of u_slice1 are more than 30 ps from the top's mean, worst +39.9 ps
    FAIL: func/fast/clk: 17 port registers of u_limiter are more than 30 ps from the top's mean, worst -31.9 ps
    PASS: every rail of every partition copy within 3% over both levels

The flat sessions now take their port budgets from the register nearest the mean of the top's own registers, so that they count from the same reference as the top's sign-off; with the mean over every level's registers they had counted from a point 68 ps earlier at SS in r16. The flat check's pixel-input setup miss of r16 is gone, and what remains is the top's own hold miss and one MBIST path across the levels. The partitions' port registers now lie within -26.9 and +39.9 ps of the top's mean at SS (r15: up to +67.1 ps), and the drop added over the levels is at most 0.90% (r15: 5.9%).

The pixel inputs' window
------------------------

Every one of the 123 hold misses is a pixel input port into its register in the north strip. The input's budget counts from the register at the mean arrival, taken early at FF for hold and late at SS for setup, with no credit for the clock path that it shares with the capturing register. At FF the reference clocked at 346.7 ps and ``input_data[12]`` at 429.0 ps (the mean is 373.3 ps), so the path needs 95.5 ps and has 67.8 ps. At SS the same path has 16 to 20 ps of setup slack, and each hold buffer (``BUFx2_ASAP7_75t_R``) costs 11.3 ps at FF but about 31 ps at SS. The resizer rightly stops. In r15 the north leaves came 3 to 12 ps before the mean at FF and the same misses were 0.2 to 2.7 ps; in r17 they came 21 to 31 ps after it, because the strip hangs on 100 to 170 um of clock wire from the middle of the die, whose delay the placement estimate underrates and which barely shrinks at FF, while every buffer's delay nearly triples from FF to SS. The north leaves have no delay buffer that the second round could take out.

r18 tried two changes at the tree stage, each judged at global route and stopped there:

========================================  ==========================================================
change                                    result at global route
========================================  ==========================================================
wide wires on the 36 clock trunks over    GRT-0228 (edge usage over the maximum) at the north strip;
40 um (non-default rule, twice the width) no route
repeaters at most 35 um apart on the way  hold -30.5 ps at FF against r17's -16.2 ps; the strips came
to the strips (3 buffers)                 later at SS, and the leaf balancing delayed the rest of the
                                          tree to match (mean +21 ps at SS)
========================================  ==========================================================

Neither change is kept in the flow.

r19
---

r19 is r17's flow with the pieces in the abstracts, from synthesis on. Every stage reproduced r17's figures, and its final report is r17's line for line (setup +18.3 ps at SS, hold -27.8 ps at FF on 124 endpoints, 7,768 cells, port registers at most 29.2 ps from the mean, partitions' pins and insertion delay within -16.2 and +15.4 ps of it). Its sign-off run (8 threads)::

    SIGNOFF OPEN taimen (not signed off): 28 passed; open: slack
    fail hold/func/FF: -0.026832 ns (at least 0), pix_in_data[12] to u_pixel_path/input_data[12]$_DFF_P_/D; 123 of 3103 endpoints miss
    fail hold/func/TT: -0.003238 ns (at least 0), pix_in_data[12] to u_pixel_path/input_data[12]$_DFF_P_/D; 51 of 3103 endpoints miss

The macros check passes with the pieces in the abstracts, IR drop reads 0.77% on VDD and 0.70% on VSS as in r17, and routing, DRC (23 minutes), LVS, equivalence, gate simulation, crossings, clocks, coverage, mutants (90% and 90%) and the goals pass. The only misses are the pixel inputs' hold at FF and TT, under their rows in ``signoff/pending``; the run took 27 minutes. The checks across the levels gave r17's figures above.

What is open at the top
-----------------------

The pixel inputs' hold at FF. The fix belongs to the clock tree: the north strip needs a branch whose delay scales between the corners as the rest of the tree does, or the whole tree less insertion delay (the mean is 580 ps at SS, so 5% OCV on the reference and on the register costs about 59 ps of the window at SS and 39 ps at FF). Both need a tree-stage change and a full back end, which this round did not fit.
