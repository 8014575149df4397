r46: late leaves of the top onto an earlier feed (scratch, on r43's placement and partitions)
=============================================================================================

The top of r43, from its tree stage on, with a new step in its tree stage (``flow/taimen/post_cts.tcl``, "Late leaves onto an earlier feed"), in a scratch clone of commit 2dc15d6 (``/work/exp``, its own build folder) on r43's placed top, r43's partition views and r43's routed partitions (``PARTITION_WORK``), ``make final-taimen`` on 8 threads, then ``make check-clock-levels check-flat-timing`` on that top with r43's partitions. The committed step differs from the one that ran only in its comments. It ran from 21:19 to 23:41.

Where the late leaf came from
-----------------------------

Read in scratch on r43's tree stage database (``4_cts.odb``, with the flow's clock wire RC and the top's SDC; every top register's clock arrival against the top's mean, grouped by leaf):

::

    leaves 72, over 30 ps at either corner: 3
      93.6 clkbuf_leaf_31_clk_regs   12  SS +81.9..+82.3  FF +93.2..+93.6
      42.1 clkbuf_leaf_33_clk_regs    2  SS +19.5..+19.8  FF +41.8..+42.1
      36.6 leafwire_tree_0            1  SS  +4.1.. +4.1  FF +36.6..+36.6

``clkbuf_leaf_31_clk_regs`` stands at (19.9, 424.8) um with no other leaf within 73 um; ``net3978`` reaches it 155 um from ``max_length3979``, which hangs on ``net3979`` 180 um from ``max_length3980``, repeaters of the tree builder's wire repair. The nets of the same root near it are the clock chain of ``u_slice0`` (170 to 370 ps early, and the partition's own clock), ``net3979`` (the long wire itself, which ``leafwire_tree_0`` already hangs on) and, 73 um to the south, ``net3977``, which feeds ``clkbuf_leaf_28_clk_regs`` and ``clkbuf_leaf_30_clk_regs``. The leaf was therefore late before any later step, and the balancing, which only adds delay buffers ahead of early leaves, could not answer it.

The step
--------

After the balancing, a leaf more than 20 ps late at both corners against the mean of all the top's registers is tried on each clock net of its root with a pin within 80 um of it (not a net that reaches registers or a partition, not a partition's clock chain, not the north strip), measuring the leaf each time, and keeps the net that makes it least late while it stays less than 110 ps early at SS, if that gains more than 10 ps; the balancing then runs again. A first trial with the condition "late at either corner by more than 25 ps" also moved leaves that were late at SS only onto feeds 100 ps early, and needed about a minute for each leaf; it was stopped at the tree stage and not judged. A trial before it, repeaters halfway on every clock wire over 60 um, stopped in its own legalisation (DPL-0036 on one repeater placed over a partition) and was not judged either.

::

    [WARNING FLW-0914] leaf clkbuf_leaf_33_clk_regs late by slow 29.7 fast 47.0 ps: no clock net of its root within 80 um makes it less late
    [INFO FLW-0915] leaf clkbuf_leaf_31_clk_regs late by slow 92.1 fast 98.4 ps: fed from net3977 (driven by wire3978), then slow -0.8 fast 22.6 ps
    [INFO FLW-0916] Late leaves: 2, given an earlier feed: 1
    [INFO FLW-0989] Leaf balancing round 0: 5 delay buffers

Tree stage, read as above: the worst leaf is now ``clkbuf_leaf_33_clk_regs`` at +40.4 ps (FF), then ``leafwire_tree_0`` +34.8 ps and ``clkbuf_leaf_30_clk_regs`` +30.8 ps, which shares ``net3977`` with the moved leaf and came about 25 ps later at FF with its load (the effect of r44, smaller). The flow's own tree stage report: pixel port registers within 22.5 ps (r43: 24.2 ps). Global route: no overflow, setup -14.4 ps and hold -0.1 ps at FF (r43: -17.5 and -1.2 ps).

After the first ECO round, on extracted wires
---------------------------------------------

The first round legalised with the old cells locked (487 cells, 282 nets routed again; r43's fell back to free placement and moved 998 cells). The second round's measure before its changes (setup +0.9 ps, hold +7.2 ps at FF, none failing; r43: -11.7 and -0.9 ps):

=================================  ============================  ============================
Leaf (port registers)              this run, SS; FF (ps)         r43, SS; FF (ps)
=================================  ============================  ============================
``clkbuf_leaf_31_clk_regs`` (12)   -6.3 to -5.7; +22.8 to +23.3  +29.0 to +29.5; +47.2 to +47.8
``leafwire_tree_0`` (1)            -15.2; +20.1                  +6.1; +37.0
``clkbuf_leaf_33_clk_regs`` (2)    -8.1 to -7.7; +18.2 to +18.7  -7.4 to -6.9; +16.7 to +17.2
``clkbuf_leaf_67_clk_regs`` (15)   -36.6 to -35.7; -6.9 to -5.9  -34.4 to -33.5; -5.2 to -4.1
=================================  ============================  ============================

The second round ended at setup +42.5 ps, hold +10.0 ps at SS and +10.4 ps at FF in its own measure, with the pixel port registers within 33.1 ps of the mean (``pix_out_data[38]``; r43 37.1 ps). The south strip's leaves without a delay chain (``clkbuf_leaf_62`` to ``_68``) are kept as they came here as in r43, down to -36.6 ps at SS.

The clock check across the levels
---------------------------------

The threshold-voltage round found ``u_slice0`` and ``u_slice3`` +49.4 and +55.6 ps from the mean on flat timing (the second round had measured them within 30.3 ps on the partitions' views, as in r43) and brought them to a predicted 38.8 and 34.9 ps. The final report: setup +28.2 ps at SS, hold +11.3 ps at FF and +8.9 ps at SS, 8,641 cells. The run ended at 23:41.

``make check-clock-levels``: FAIL, and ``make check-flat-timing``: PASS (setup +21.0 ps at SS, hold +2.3 ps at FF, every mode). Against r43:

===============================================  ======================================  ======================================
Registers                                        this run, SS; FF (ps)                   r43, SS; FF (ps)
===============================================  ======================================  ======================================
top, at ``u_slice0``'s pins (118)                -13.0 to +9.1; -5.0 to +25.0            -8.3 to +22.6; -3.4 to **+44.8**
top's port registers (248; south strip outputs)  **-34.9** to +15.9; -18.1 to +10.7      **-38.5** to +17.3; -16.9 to +7.3
``u_slice0``'s port registers                    **-38.0** to +20.4; -14.3 to **+38.9**  **-35.1** to +23.2; -16.1 to **+37.1**
``u_slice3``'s port registers                    **-34.0** to +24.3; -18.2 to **+35.0**  **-32.4** to +25.9; -21.7 to **+31.4**
===============================================  ======================================  ======================================

Figures over 30 ps in bold. Every other group lies within 29.6 ps.

What it decides
---------------

The step answers the group that r43 failed by most: the top's registers at ``u_slice0``'s pins, +44.8 ps at FF in r43, lie within 25.0 ps here, and the rule's copy beside them within 20.1 ps after the first round, at no cost in flat timing (+21.0 and +2.3 ps) and with the first round legalising with the old cells locked. The check still fails, on the two other causes that r43 named, neither of which the step touches: the south strip's leaves without a delay chain, early at SS (-34.9 ps), and ``u_slice0`` and ``u_slice3``, which the second round balances on the partitions' views to within 30 ps while flat timing then finds them about 20 ps later, more than the threshold-voltage round takes back (38.9 and 35.0 ps at FF). The step is committed to the head's flow; it has not been built by a clean run. The next steps that these readings call for: the second round to tune the partitions' chains on flat timing, or to carry the 20 ps that flat timing adds; and the south strip's leaves to get delay buffers at their pins, against the parasitics that the session then loses.
