r48: the clock distribution by structure, judged at the tree stage (scratch, on r43's placement)
=================================================================================================

Every level's tree stage was rerun in scratch on r43's placed databases with the structure of the specification's section "Clock distribution" (commits 1763c7a to 4024f2e): the port registers of each partition and every ``clk`` register of the top on port trees of a first hop beside the root and seven equal hops after it (BUFx12 LVT, 315 um of wire in all), the top's trunk of the same hops to a tap at each partition pin and at each group of the top's registers, and a line of hops ahead of the earlier partition tree. Each stage ran on 4 threads (the top on 8) from ``3_place.odb``, with ``CLOCK_SHARES_STOP=0`` so that a share over budget was reported, not stopped on. The top ran on partition views written from these partitions' tree stage databases (``scripts/write_top_views.tcl`` on ``4_cts.odb``). Figures are the flow's own, on placement estimates with the clock wires at M5's resistance, from 01:10 to 03:56. Nothing was routed in this run; the routed judgement is the scratch build that follows it.

Partitions
----------

The share report (``4_clock_shares.rpt``) on r43's own tree stage database, read with the same script, and on the new tree stage (commit 4024f2e):

=====================================  ====================  ====================  ====================  ====================
Figure (SS; FF, ps)                    slice, r43            slice, r48            limiter, r43          limiter, r48
=====================================  ====================  ====================  ====================  ====================
port registers' latency L (mean)       293.8; 176.6          331.4; 206.6          318.6; 185.2          338.7; 209.6
spread over the port registers         37.7; 31.5            6.6; 4.7              59.6; 61.8            13.1; 6.1
offset from their partners' mean       +1.9; +2.1            -6.2; -15.8           -0.6; -6.5            -7.9; -17.4
port leaves                            57 (shared)           21                    96 (shared)           42, 16 behind gates
clock buffers added                                          169 and a line of 3                         315 and a line of 3
global route overflow                  0                     0                     0                     0
=====================================  ====================  ====================  ====================  ====================

The flow's L counts from the clock source through the partition SDC's driving cell (BUFx2 RVT). The views, characterised at the 14 ps (SS) and 8 ps (FF) edge that the top's BUFx12 delivers at the pin, give L = 314.8 ps (311.7 to 318.3) at SS and 198.8 ps (196.6 to 201.4) at FF for the slice, and 322.3 ps (316.5 to 329.5) and 201.8 ps (199.2 to 205.3) for the limiter.

The limiter's spread comes from its gated leaves, which are the late ones (an ICGx4 LVT is slower than the BUFx12 it stands in for), and from leaves of a few registers, the early ones, since their padding adds pin load but not the wire of the missing registers. The offsets from the partners are what a line of whole hops leaves (35 ps at SS a hop), and they differ between the corners by about 10 ps, since the tree builder's tree mixes its wire and cells otherwise than the port tree: the partners clock about 16 ps after the port registers at FF.

Five versions of the port tree ran before this one:

===================================================================  =====================  =======================
Version (commit)                                                     slice spread (SS; FF)  limiter spread (SS; FF)
===================================================================  =====================  =======================
fans of six chains, lane gates' ICGx2 RVT in place (1763c7a)         11.6; 8.3              54.3; 26.6
the same, each gate moved to the middle of its registers (debf9cf)                          61.2; 25.5
the same with ICGx4 LVT gates (ea02dc8)                                                     28.1; 16.0
a copy of the gate for each leaf, in its last hop's place (d008ba4)                         18.9; 9.3
first hops beside the root, no fans (2f68291)                        8.6; 6.4               17.1; 8.1
leaves of up to 24 registers, detours spread evenly (4024f2e)        6.6; 4.7               13.1; 6.1
===================================================================  =====================  =======================

A fan's net of six first hops of 45 um reached its far ends several ps after its near ones, and that was most of the spread between leaves once the gates matched. With detours spent at the start of each chain, every chain of the limiter crossed the corner at its clock pin, and the limiter's global route failed there (overflow 784 in the first scratch build, s48); spread evenly along the chains, with fewer chains of 24 registers, it routes with no overflow. The hop delay against its length, fitted over the 416 hops of both partitions (4_cts, SS): 28.44 + 0.006 h + 0.00287 h² ps (rms 1.4 ps), so uneven hops of one total length differ by less than a ps.

Top
---

On r43's placed top with the new partitions' views (commit 4024f2e). The trunk has 16 taps and 129 buffers, the groups 63 leaves and 515 buffers, and every chain's wire lies within 2.0 um of its 315 um; the tree builder's clk tree (117 buffers with its dummy loads) is removed, and only the trunk's root hangs on the ``clk`` pin. No share is over its budget, before the tree stage's repair or after it, and global routing ends with no overflow:

::

    slow: mean of the top's registers 642.2
    taps: 16, 321.7 to 325.5, spread 3.7 of 6.0
    fast: mean of the top's registers 404.1
    taps: 16, 201.4 to 204.7, spread 3.3 of 6.0

=======================================================  ==============  ==============
Figure (ps)                                              SS              FF
=======================================================  ==============  ==============
taps, spread (budget 6)                                  3.7             3.3
group leaf spread, worst                                 3.8             3.4
copies against the partitions' L (views)                 -7.4 to +5.6    within 8
mean of the top's registers (r43, flat: 570.2; 362.8)    642.2           404.1
=======================================================  ==============  ==============

The slice's L and the limiter's differ by 7.5 ps at SS, and the copies lie between them. Before routing, then, every judged register lies within about 10 ps of the top's mean at SS and 5 ps at FF, against the 30 ps of the clock check. The cost is latency: the top's mean comes 72 ps (SS) and 41 ps (FF) later than r43's, and only the trunk's root is common to a path between the top and a partition, so the derates take more of those paths' margins. An earlier run of this top's tree stage inserted 1,952 hold buffers for 539 endpoints (r43: 1,453 for 430). The picture ``runs/pictures/taimen_clock_r48.png`` draws every ``clk`` net of the top's tree stage at commit 965c21d, with the detours still spent at the start of each chain, from its driver to its loads (trunk red, groups blue) over the floorplan.

Earlier top runs of this session had fans, old partition views or the old tree left on the pin: taps within 13.7 ps at SS, copies of L down to -15 ps against the limiter's, and the mean 24 ps later at SS with the old root loading the pin.

What failed on the way
----------------------

- The first planner (fixed 40, 45 or 60 um hops, Manhattan room) stalled in the slice, whose free rows are a column at the pin, a strip along the north edge and four channels between the banks, and in the north strip, where a chain of fixed hops cannot end at an arbitrary point of a 1-D row. The planner now keeps the wire in all and lets each hop lie between 25 and 58 um, checks the way to the end along the free area on a 2 um grid, and searches back over its first stages.
- The first views written from a tree stage database estimated the clock nets before the clock was propagated, which left them without wire: the slice's hops came out 23 ps instead of 38 ps at SS. Fixed in ``scripts/write_top_views.tcl``.
- With the partitions' clock routed from M4 up, the limiter's global route failed in the first scratch build (s48, overflow 1067 on M5 at the west edge, where the port trees leave the pin). The clock is now routed from M3 up.
- A repair after odb edits without new parasitics stopped with EST-0104; the line is now followed by an estimate.

Not checked in this run: detailed routing, extraction, the shares on the routed layout, flat timing and the clock check across the levels, which the scratch build of every level that follows (r49) judges.
