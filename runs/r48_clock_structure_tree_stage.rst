r48: the clock distribution by structure, judged at the tree stage (scratch, on r43's placement)
=================================================================================================

Every level's tree stage was rerun in scratch on r43's placed databases with the structure of the specification's section "Clock distribution" (commits 1763c7a to d008ba4): the port registers of each partition and every ``clk`` register of the top on port trees of seven equal hops (BUFx12 LVT, 315 um of wire in all), the top's trunk of the same hops to a tap at each partition pin and at each group of the top's registers, and a line of hops ahead of the earlier partition tree. Each stage ran on 4 threads (the top on 8) from ``3_place.odb``, with ``CLOCK_SHARES_STOP=0`` so that a share over budget was reported, not stopped on. The top ran on partition views written from these partitions' tree stage databases (``scripts/write_top_views.tcl`` on ``4_cts.odb``). Figures are the flow's own, on placement estimates with the clock wires at M5's resistance, from 01:10 to 02:45. Nothing was routed in this run; the routed judgement is the scratch build that follows it.

Partitions
----------

The share report (``4_clock_shares.rpt``) on r43's own tree stage database, read with the same script, and on the new tree stage:

=====================================  ====================  ====================  ====================  ====================
Figure (SS; FF, ps)                    slice, r43            slice, r48            limiter, r43          limiter, r48
=====================================  ====================  ====================  ====================  ====================
port registers' latency L (mean)       293.8; 176.6          323.3; 202.9          318.6; 185.2          327.0; 204.2
spread over the port registers         37.7; 31.5            11.6; 8.3             59.6; 61.8            18.9; 9.3
offset from their partners' mean       +1.9; +2.1            +5.6; -3.0            -0.6; -6.5            +22.3; +5.0
port leaves                            57 (shared)           26                    96 (shared)           47, 22 behind gates
clock buffers added                                          188 and a line of 3                         316 and a line of 2
=====================================  ====================  ====================  ====================  ====================

The flow's L counts from the clock source through the partition SDC's driving cell (BUFx2 RVT). The views, characterised at the 14 ps (SS) and 8 ps (FF) edge that the top's BUFx12 delivers at the pin, give L = 304.9 ps (298.9 to 310.5) at SS and 194.4 ps (190.9 to 199.2) at FF for the slice, and 309.3 ps (299.3 to 318.2) and 196.0 ps (190.6 to 199.8) for the limiter.

The spread is still over the 8 ps budget at SS in both partitions. In the slice the leaves' means lie within -5.8 to +5.1 ps of the group's at SS, and the register's own leaf wire adds the rest. In the limiter the leaves lie within -9.8 to +8.5 ps. The leaves with uneven hops (a 55 to 59 um hop beside a 25 to 38 um one) come later than those with even hops, by up to 10 ps at SS and 3 ps at FF, which points at the slower edge after a long hop, since the wire's own delay for the same total length differs by less than 0.1 ps. The planner does not weigh that yet.

The limiter's lane registers took four versions:

=========================================================================  =======================  ===================
Lane gates (eight, 256 ``lane_data`` registers)                            lane leaves (SS, ps)     spread (SS; FF, ps)
=========================================================================  =======================  ===================
ICGx2 RVT in place, chain a hop shorter, leaves up to 43 um away           -19 to +35               54.3; 26.6
ICGx2 RVT moved to the middle of its registers, one leaf still 46 um away  about the same           61.2; 25.5
ICGx4 LVT moved to the middle of its registers                             -11 to +17               28.1; 16.0
a copy of the ICGx4 LVT for each leaf, in the last hop buffer's place      within the other leaves  18.9; 9.3
=========================================================================  =======================  ===================

The lane leaves are given against the mean of the limiter's port registers; in the last version they lie among the other leaves (-9.8 to +8.5 ps at SS for all 47).

The limiter's port registers then sit 22.3 ps after their partners at SS and 5.0 ps at FF: the line ahead of its core tree has two hops, where the measure asked for 2.5.

Top
---

On r43's placed top with the new partitions' views. The trunk has 16 taps and 116 buffers, the groups 75 leaves and 554 buffers, and every chain's wire lies within 2.0 um of its 315 um. Before the tree stage's repair the report counts 16 shares over budget and after it 18:

::

    slow: mean of the top's registers 639.1
    taps: 16, 333.6 to 341.6, spread 8.0 of 6.0
    fast: mean of the top's registers 399.9
    taps: 16, 204.9 to 211.2, spread 6.3 of 6.0

=======================================================  ==============  ==============
Figure (ps)                                              SS              FF
=======================================================  ==============  ==============
taps, spread (budget 6)                                  8.0             6.3
group leaf spread, worst (``west_u_limiter``)            10.7            9.3
group leaf spread, the others                            0.1 to 5.7      0.1 to 4.0
groups' L                                                294.7 to 306.5  186.7 to 195.5
copies against the slice's L (view)                      -10.2 to +1.6   -7.7 to +1.1
copies against the limiter's L (view)                    -14.7 to -2.8   -9.3 to -0.5
mean of the top's registers (r43, flat: 570.2; 362.8)    639.1           399.9
=======================================================  ==============  ==============

A partition's port registers then clock at its tap plus its L, 639 to 651 ps at SS against the top's mean of 639.1 ps, which is what the clock check asks of them, before routing. The copies of L come out faster than the partitions' own by up to 15 ps at SS; the cause was not found in this run. The top's mean latency is 69 ps (SS) and 37 ps (FF) longer than r43's, which costs derated margin on paths between the top and a partition, since only the trunk's root is common to them.

What failed on the way
----------------------

- The first planner (fixed 40, 45 or 60 um hops, Manhattan room) stalled in the slice, whose free rows are a column at the pin, a strip along the north edge and four channels between the banks, and in the north strip, where a chain of fixed hops cannot end at an arbitrary point of a 1-D row. The planner now keeps the wire in all and lets each hop lie between 25 and 58 um, checks the way to the end along the free area on a 2 um grid, and searches back over its first stages.
- The first views written from a tree stage database estimated the clock nets before the clock was propagated, which left them without wire: the slice's hops came out 23 ps instead of 38 ps at SS. Fixed in ``scripts/write_top_views.tcl``.
- With the partitions' clock routed from M4 up, the limiter's global route failed in the first scratch build (s48, overflow 1067 on M5 at the west edge, where the port trees leave the pin). The clock is now routed from M3 up.
- A repair after odb edits without new parasitics stopped with EST-0104; the line is now followed by an estimate.

Not checked in this run: routing, extraction, the shares on the routed layout, flat timing and the clock check across the levels. The limiter in the scratch build that followed (s48) was built before the split lane gates (commit ea02dc8, spread 28.1; 16.0 ps at its tree stage).
