r49: the clock distribution by structure in a scratch build of every level (s48)
=================================================================================

A scratch clone of the head (``/work/s48``, its own build folder, ``CLOCK_SHARES_STOP=0``) built every level from synthesis with the structure of r48, to judge it past the tree stage: global routing, detailed routing, the first ECO round's report of the shares on the extracted wires, and the checks across the levels. The clone was brought to each new commit of this session with ``git pull`` and its make run again, which redoes every stage whose inputs changed. It ran four times between 02:04 and 05:57; none reached the checks across the levels. Partitions ran on 4 threads each and the top on 8, beside the scratch runs of r48.

What each build found
---------------------

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Build (head at its start)
     - What stopped it, or what it showed
     - Answered by
   * - 1 (1763c7a, partitions' clock from M4 up)
     - the limiter's global route: overflow 1,067, 1,058 of it on M5, at the west edge where the port trees leave the pin
     - the partitions' clock from M3 up (e0925ea)
   * - 2 (ea02dc8, clock from M3 up)
     - the limiter's global route again: overflow 784 on M2 to M6, in the 20 by 30 um corner at the clock pin, where every chain spent its detour (1,229 mentions of ``port_clock`` nets in the congestion report)
     - detours spread evenly along each chain, leaves of up to 24 registers (4024f2e); both partitions route with no overflow in scratch
   * - 3 (4024f2e to 965c21d)
     - partitions' global route with no overflow (slice setup +1.74 ps against r43's +0.92 ps; limiter -38.0 ps against +2.9 ps, on ``scan_en``'s input path); the top's tree stage with no share over budget; the top's global route stopped on a hold buffer with no room at the north strip's east end (DPL-0036), among three chains' hops and the pixel inputs
     - the planner keeps its stages out of bins over half full and prefers emptier ones (d44d35a)
   * - 3, continued
     - the slice routed and extracted: port registers spread 39.2 ps at SS and 30.4 ps at FF (6.6 and 4.6 ps at its tree stage), one leaf 26.5 ps early and the rest within -9.6 to +11.4 ps
     - the partitions' clock on M5 and M6 only (2a5f4f9), which does not answer it (below)
   * - 4 (d44d35a, the top only)
     - the top's global route passes the repair that stopped build 3, and detailed routing ends with no violation; the first ECO round reports the shares on the extracted wires (below) and then stops in its legalisation (DPL-0036, the pixel inputs' input buffers and hold buffers, placed again with every cell free and failing again)
     - not answered

The slice's share report on its routed, extracted layout (``5_clock_shares.rpt`` of the first ECO round, build 3):

::

    slow  L 347.8 (320.6 to 359.8), spread 39.2 of 8.0; partners' mean 334.7, offset +13.1; all registers' mean 337.5
    fast  L 220.1 (198.2 to 228.6), spread 30.4 of 8.0; partners' mean 221.9, offset -1.8; all registers' mean 223.2

A hop of 45 um wholly on M3 takes about 5.7 ps of wire's own delay at SS, and wholly on M6 about 2.1 ps, so over seven hops the layers alone could move a chain by some 25 ps at both corners. That was the first suspect, and routing the clock on M5 and M6 alone did not change the spread (below).

On M5 and M6 alone
------------------

The same partitions' tree stages (commit 4024f2e, the scratch databases of r48) were routed again in scratch with the clock on M5 and M6 only, then extracted (``scripts/eco_extract.tcl``) and read with the share report as the first ECO round reads them. Both route with no global-route overflow and no detailed-route violation, so the layers cost no routability, but the spread stays:

=====================================  ======================  ======================  ======================
Port registers (SS; FF, ps)            tree stage (r48)        routed, clock M3 to M6  routed, clock M5, M6
=====================================  ======================  ======================  ======================
slice, spread                          6.6; 4.7                39.2; 30.4              40.1; 29.2
slice, offset from the partners        -6.2; -15.8             +13.1; -1.8             +19.2; +3.1
limiter, spread                        13.1; 6.1                                       59.7; 41.4
limiter, offset from the partners      -7.9; -17.4                                     +2.4; -10.0
=====================================  ======================  ======================  ======================

The slice's leaves lie within -20.9 to +18.0 ps of the group's mean at SS on the routed wires, the limiter's within -29.2 to +29.3 ps. The chains kept their planned wire through legalisation (309 to 321 um of Manhattan wire each in the slice), so the spread comes from what routing and extraction add to each hop. Over the slice's 147 routed hops the delay against the hop's length fits 19.99 + 0.502 h - 0.0034 h² ps at SS with an rms residual of 2.65 ps (-6.6 to +9.6 ps), twice the 1.4 ps of the tree stage's estimate, and the first hops at the root, whose net carries 48 loads, take 36 to 42 ps with a 40 ps edge. Eight hops of such residuals account for about ±10 ps a chain, and the leaves' own wires for the rest. Which part of each residual is the router's detours and which the extraction's coupling was not measured.

What it decides
---------------

The structure holds the spread within its budget on estimated wires at every level and leaves routing and the clock check in reach, but not the spread on routed wires: 40 ps in the slice and 60 ps in the limiter at SS, as far from the 8 ps share as the tree builder's tree was (r43: 37.7 and 59.6 ps at the tree stage). A structure matched by construction still needs a trim on the extracted wires. The plan puts one at the top's taps; the partitions need one at their port chains too, and a swap of threshold voltage keeps a cell's outline and pins, so every wire keeps its extraction. That is the next step of release 1.1, at the top as in the partitions (below).

The top in build 4
------------------

The top of build 4 ran on views of build 3's partitions at their tree stage (``ABSTRACT_SOURCE=4_cts``), not on routed ones, so its copies of L compare with estimated partitions. Its share report at the tree stage and in the first ECO round, on the routed and extracted wires:

=======================================================  ===================  ====================
Figure (SS, ps)                                          tree stage           routed, extracted
=======================================================  ===================  ====================
taps, spread (budget 6)                                  3.3                  24.7 (FF 17.4)
group leaf spread, worst (budget 8)                      6.9                  45.3 (``west_u_slice2``)
copies against the partitions' L (budget 8)              -7.3 to +1.2         -30.1 to +21.1
mean of the top's registers                              642.6                626.3 (FF 399.5)
=======================================================  ===================  ====================

The trunk's chains to the north and south strips come 20 to 25 ps before the others on the routed wires, and the groups of the west strip spread by 24 to 45 ps, so routing and extraction undo the top's matching as they do the partitions'. The first ECO round then could not place 151 cells (DPL-0036), the pixel inputs' input buffers and hold buffers among them, with the old cells locked or free.

Not run: the partitions' ECO rounds and sign-off on the M5 and M6 routing, the top's second ECO round and the threshold-voltage round, flat timing and the clock check across the levels.

The picture ``runs/pictures/taimen_clock_r49.png`` draws every ``clk`` net of build 4's top at its tree stage (trunk red, groups blue) over the floorplan.

A trim by threshold voltage alone can take a leaf's offset at SS away but not the same offset at FF unless the two stand in the cells' ratio: a BUFx12 hop moves by about +9 ps at SS and +3 ps at FF from LVT to RVT and by about -5 and -1.5 ps to SLVT, a ratio near 3, while the routed leaves' offsets stand near 1.4 (-20.9 and -15.1 ps for the slice's earliest leaf). Two swaps to RVT there would leave about -3 ps at SS and -9 ps at FF. A size change moves the two corners nearer together (the cell's ratio of 1.7) but alters the outline, so its wires are routed again. The trim therefore has to choose size and threshold voltage together on the extracted wires, as the plan says of the taps, and measure the result after the reroute. That much is reasoning on the kit's figures of r48. A trial followed on the slice's routed layout with the clock on M5 and M6 (``runs/r49/vt_trial.tcl``): for each of the 21 port chains alone, every combination of LVT, RVT and SLVT on its last three buffers (the leaf buffer and the two hops before it), measured on the extracted wires, keeping the one that brings the leaf's mean nearest the group's mean at both corners:

=======================================  ===================  ===================
Leaf means from the group's mean (ps)    SS                   FF
=======================================  ===================  ===================
as routed                                -20.8 to +18.1       -15.0 to +12.9
each chain's best of 27 combinations     -3.8 to +6.3         -6.0 to +8.0
=======================================  ===================  ===================

The earliest leaves took RVT on all three buffers and the latest SLVT on all three and still kept 6 to 8 ps at one corner, as the ratio above predicts. The trial changed each chain alone against the group's mean as routed and put nothing back into the layout. A trim of this kind with the chain's other buffers, and sizes where the corners part, is the next step; the per-hop measure is ``runs/r49/hop_delays.tcl``.
