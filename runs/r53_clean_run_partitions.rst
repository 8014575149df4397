r53: clean run of release 1.1 with the crossing mends, partitions in SIGNOFF PASS, the top's placement diverged
===============================================================================================================

The clean run of r51 was lost with its machine, so this one started again from a fresh clone of e3d4493 (``/work/clean``, build folder under ``/var/cache``, empty HOME), first with ``make -j 2 final-stripe_slice final-limiter`` so that the partitions could build while the top's RTL was mended (r52). The partitions' stages do not read the top's RTL, so the later commits took every saved partition stage by content. The top then started with ``make -j 3 signoff`` at 1c14669.

=========  ==========  ==============================================================================
Time       Commit      Event
=========  ==========  ==============================================================================
20:43      e3d4493     partitions from synthesis
20:55      e3d4493     the limiter's tree stage stopped: ``No chain of 3 hops found from (1.6, 38.5) to (1.6, 38.5)`` (FLW-0803)
21:02      02ad023     limiter again from synthesis with ``PORT_TREE_DIRECT_HOPS 0``; slice resumed at its route
22:23      1c14669     slice built (same tree as 02ad023 for every partition input)
22:53      1c14669     limiter built, ``make -j 3 signoff`` started
23:11      1c14669     the top's global placement diverged (GPL-0305); the partitions' sign-off runs ended in SIGNOFF PASS
01:12      8d085b1     the top again from synthesis with ``GPL_KEEP_OVERFLOW 0``; diverged again at 01:26
01:28      cc56821     the top again from synthesis with ``GPL_ROUTABILITY_DRIVEN 0``; placed at 01:40 (iteration 359, as in scratch)
01:49      cc56821     the top's tree stage stopped on its clock shares (FLW-0811)
=========  ==========  ==============================================================================

The limiter's line of hops
--------------------------

The tree stage puts a line of port tree hops ahead of whichever tree is earlier, here three hops ahead of the core tree, and the line starts and ends at the clock pin. With the rule of c6e4b16, each hop must have a way along the free area no longer than its straight wire plus 6 um. At the limiter's clock pin, on the west edge beside the row buffers in a core 49.68 um tall, no loop of three hops met it. The rule was written for the slice's chains across its state banks. The limiter's clock runs on M5 and M6 over its macros, and r51 built and signed off the limiter without the rule, so the limiter now plans without it. Its layout is then the one of r51's fifth start, figure for figure.

Partitions
----------

Both partitions' sign-off runs (``--record``, 28 checks) passed at 1c14669::

    SIGNOFF PASS limiter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS stripe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ==================  ==================
Figure (sign-off)                      ``stripe_slice``    ``limiter``
=====================================  ==================  ==================
setup slack, SS                        +16.3 ps            +44.7 ps
hold slack, worst corner               +3.9 ps (FF)        +0.3 ps (FF)
port skew                              28.2 ps             36.4 ps
clock latency, SS                      322.8 ps            362.4 ps
IR drop                                0.64%               0.72%
power                                  84.5 mW             25.0 mW
placed cells                           20,790              26,229
=====================================  ==================  ==================

The first ECO round's clock shares (``5_clock_shares.rpt``), as routed and after the trim by threshold voltage::

    slice    routed: L 345.9 ps, spread 50.3 ps at slow, 37.9 ps at fast
             trimmed (115 swaps): spread 12.2 ps at slow, 15.2 ps at fast
    limiter  routed: L 353.1 ps, spread 64.4 ps at slow, 50.3 ps at fast
             trimmed: spread 20.7 ps at slow, 23.4 ps at fast

The slice's setup repair, which stopped r51's fifth start on RSZ-0074, ran through, and no slice chain was routed round a state bank. Both spreads are over the 8 ps share, as r50 found in scratch, and only the clock check across the levels judges their sum.

The top's global placement
--------------------------

The top's timing-driven global placement ran its second timing pass at an overflow of 0.194 and kept that pass's buffering: ``repair_design`` inserted 347 buffers, and the buffer removal then took out 1,062 and put in 842 (area -4.25%). From the next iteration the overflow rose from 0.19 to 0.47 and then to 0.75, the wire length grew tenfold, and the step length became infinite::

    [INFO GPL-0101]    Iter: 4473, overflow: 0.194, keep resizer changes at: 1, HPWL: 190076186
         4580 |   0.5885 |  4.005432e+05 |  +39.93% |  7.52e-06 |
         6380 |   0.9805 |  2.311269e+06 |   -0.75% |  9.32e+30 |
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The top's placement had diverged before, on views with a slew limit on the partitions' inputs (r21, r25); this time it diverged on the same views as r43's. A first answer kept none of the timing passes' buffering (``GPL_KEEP_OVERFLOW 0``, commit 8d085b1); the clean run of that commit diverged the same way, at iteration 4,410, after a virtual timing pass at an overflow of 0.189. Both runs show the same course before it: the routability passes never brought the congestion estimate under 1.07, reverted to their least congested snapshot, and left the cells outside the bands, only 725 um2, inflated by 561% and 378%, at an overflow of 0.83. Scratch placements of the same floorplan (``3_2_place_iop.odb`` of the clean run, 8 threads) then showed:

================================================  ===========================================
Global placement of the top                        Result
================================================  ===========================================
routability and timing passes (1c14669)            GPL-0305 at iteration 6,380
as above, timing passes keep no buffering          GPL-0305 at iteration 4,410
routability passes only (4 threads)                converged at iteration 599
timing passes only (cc56821)                       converged at iteration 359
================================================  ===========================================

The top now places without routability inflation (``GPL_ROUTABILITY_DRIVEN 0``, commit cc56821), which also drops the first answer. Whether its global route stays without overflow, as it was in every top run with the inflation, is still to be judged at the top's global route. The placed top is drawn in ``runs/pictures/taimen_placed_r53.png``.

The top's tree stage
--------------------

The top's clock distribution was built by structure (13 taps within 2.9 ps at SS, 56 leaves, the groups' spreads 0.1 to 5.0 ps), and the stage then stopped on its shares (``4_clock_shares.rpt``)::

    tap                    kind       arrival        L   spread   L view   offset
    u_limiter              partition    322.4              20.9    337.3    +17.4
    u_slice0               partition    324.0              12.2    329.7    +11.4
    west_u_slice1          group        323.3    319.3      2.5              +0.3
    north                  group        324.8    316.1      4.7              -1.4
    [ERROR FLW-0811] Clock share over its budget at tree: copy of L in west_u_slice1 -17.9 ps against limiter at slow, ...

Every group's copy of L stands 10.3 to 13.6 ps short of the slice's L in its views and 17.8 to 21.1 ps short of the limiter's at SS (9.5 to 14.6 ps at FF), all 32 comparisons over the budget, and the offsets differ between groups by under 3.5 ps. The views now come from the routed, extracted partitions, whose L routing lengthened: the partitions' own reports give 338.4 to 345.6 ps (slice) and 339.7 to 353.1 ps (limiter) at SS from their tree stage to their trimmed, routed layout. The top's copies stand at its tree stage, on estimated wires, where r48 (views of the partitions' tree stage, in scratch) found them within -7.4 to +5.6 ps. So the stage compares an estimated copy with a routed L, and a uniform shortfall of this size is what that mismatch gives. The first ECO round's trim aligns each tap with its L to the top's mean on the extracted wires (r50: -24.1..+10.7 to -1.4..+3.6 ps in scratch), but no change has been made to the stage or to its budget, since neither was tried in this session.

What is open
------------

The top stopped at its tree stage, so it has no layout with the mends, the own checks and the clock check across the levels have not run, and there are no release runs or hand-off views. The saved stages reach the top's placement (cc56821). The next step is a tree stage that judges the top's copies of L against the partitions' L on like wires (estimated against the partitions' tree stage, or the routing growth allowed for), or copies built long enough for the routed views, then the top's run from its tree stage, with its global route read for overflow since it now places without routability inflation.
