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
01:28      cc56821     the top again from synthesis with ``GPL_ROUTABILITY_DRIVEN 0``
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

The top now places without routability inflation (``GPL_ROUTABILITY_DRIVEN 0``, commit cc56821), which also drops the first answer. Whether its global route stays without overflow, as it was in every top run with the inflation, is judged at the top's global route of this run.

What is open
------------

The top's run of cc56821 was running when the session ended, so the top has no layout with the mends yet, the own checks and the clock check across the levels have not run, and there are no release runs or hand-off views. It is to be resumed at cc56821 or a later commit with the same flow, from its saved stages.

The routed partitions are drawn in ``runs/pictures/stripe_slice_routed_r53.png`` and ``runs/pictures/limiter_routed_r53.png`` (``make picture-<level>`` on r53's GDS).
