r21: the north strip on a clock branch of its own
=================================================

Run r21 rebuilt the top from the clock tree (``make final-taimen ABSTRACT_SOURCE=6_final PARTITION_WORK=build/flow``, 8 threads) to clear the one item left open in r19: hold at FF and TT on all 123 pixel inputs, -26.8 ps at FF.

Cause
-----

The worst path of r19 at FF shows where the window went. The reference register (nearest the mean) clocked at 347.6 ps early, the input register at 429.0 ps late, so the launch came 81 ps ahead of the capture before any data delay. About 39 ps of that is the 5% derate on either side of a 370 ps tree, which a port path with a reference pin does not get back, and the rest is the north strip's own lateness::

    0.2808 ^ clkbuf_3_7_0_clk_regs/Y (BUFx24_ASAP7_75t_L)
    0.3348 ^ wire3925/Y (BUFx12f_ASAP7_75t_SL)           54.0 ps, 37 ps of it wire
    0.3502 ^ wire3924/Y (BUFx16f_ASAP7_75t_SL)
    0.3958 ^ north_strip_feed_03926/Y (BUFx24_ASAP7_75t_L)
    0.4269 ^ clkbuf_leaf_43_clk_regs/Y (BUFx24_ASAP7_75t_L)

On the tree builder's H-tree the strip hung from a level-3 buffer in the middle of the die, after about 190 um of wire across the die's width and 200 um north, with 1.8 kohm on the net into ``wire3925`` alone. Wire delay barely changes between the corners, while the mean's buffers and the leaves' delay buffers get about 1.6 to 2 times slower at SS, so the strip was 43 ps after the mean at FF and 16 ps before it at SS. Hold at FF then wanted about 95 ps of data delay at FF and setup at SS allowed about 77 ps in the same units. No hold buffer fits that window: an RVT BUFx2 took 11.5 ps at FF and 28.9 ps at SS there.

Two sessions loaded at once also disagree: with both corners loaded, the SDC's reference pin is the register nearest the mean at both corners, and the flow's own report read -17.2 ps where sign-off, one corner a session, read -26.8 ps on the same parasitics.

Changes
-------

- ``flow/taimen/post_cts.tcl``: the north strip's leaves are taken off the H-tree and driven from the tree's first split (the output of ``clkbuf_0_clk_regs``) through RVT repeaters (BUFx24), which legalisation puts in the channels between the partitions, and an RVT feed buffer in the strip. RVT delay buffers at the branch's head are added one at a time while they bring the strip nearer the mean at its worse corner, on the legalised branch. A register that the tree builder had hung on a leaf outside the strip (``input_data[37]``, on a leaf in a channel 100 um to the south) moves to the strip's nearest leaf. The south strip keeps its feed buffers.
- ``flow/taimen/hold_buffers.tcl``: repair at the top uses SLVT buffers only (the RVT and LVT ones are set dont_use after the tree and before global routing), so that hold delay added at FF costs less setup at SS.
- ``flow/taimen/eco_hold.tcl``: the second ECO round balances the north strip as a whole, with RVT delay buffers at the branch's first repeater in the middle of the die, to within 10 ps of the mean at both corners. A step takes out hold buffers of the pixel inputs that miss setup while keeping the hold margin, and the setup repair there no longer removes buffers.
- ``scripts/eco_timing.tcl`` and ``flow/taimen/taimen.mk``: the first ECO round at the top leaves setup to the second (``ECO_SETUP=0``). The partitions run it as before.

What the tree stage and the routes measured
-------------------------------------------

========================  ==========================  ==========================
North strip from the mean  SS                          FF
========================  ==========================  ==========================
r19, routed                -16 ps                      +43 ps
r21 tree stage, estimate   -2.5 ps (2 delay buffers)   -9.5 ps
r21 routed, first ECO      -27.0 ps                    -29.1 ps
r21 second ECO, estimate   +10.4 ps (2 more)           -10.9 ps
r21 final                  +8.9 ps                     -11.3 ps
========================  ==========================  ==========================

The tree stage estimates clock wires at M5's 19 ohm/um, and the branch's long hops on M7 came out faster once routed, so the strip arrived early at both corners after detailed routing. The second ECO round, on extracted parasitics, moved it back. The strip now lies about as far from the mean at SS as at FF, on opposite sides, which is what the input paths want: late capture at SS for setup, early at FF for hold.

Failed attempts on the way
--------------------------

- The first ECO round crashed in the setup repair's buffer removal (``rsz::Resizer::estimateSlewsAfterBufferRemoval``, signal 11), on the pixel inputs' hold buffers.
- Without buffer removal, the setup repair sized up 141 of those buffers and the north strip had no room left (``DPL-0036``, 22 cells).
- The second round first added the delay buffers at each of the ten north leaves, inside the strip, and failed the same way (10 cells). They now stand at the branch's first repeater.
- An input slew limit of 50 ps written into the partitions' timing views (below) made global placement diverge (``GPL-0305``). The same views with 150 ps placed, in a scratch run that was stopped at the tree.

Results
-------

The whole sign-off run (``signoff run signoff/taimen.toml -j 10 --record``, 25 minutes) ends in ``SIGNOFF PASS taimen: 29 passed``. A first run of the same layout had failed two items only, both for the record: the hold rows in ``signoff/pending``, under which nothing failed any more (``nothing fails under the pending row taimen:slack:hold/*/FF: remove the row``), and the levels check, which read the partitions' reports of a run whose gate simulation had failed on the collar change of r22. Both were cleared before the second run.

=============================  ==========================  ==========================
Top, sign-off                  r19                         r21
=============================  ==========================  ==========================
setup at SS                    +22.4 ps                    +3.5 ps
hold at FF                     -26.8 ps (123 endpoints)    +3.7 ps
hold at TT                     -3.2 ps (51)                +8.4 ps
hold at SS                     met                         +14.3 ps
port registers from the mean   29.4 ps (flow)              43.8 ps, at most 44.4
IR drop VDD / VSS              0.77% / 0.70%               0.82% / 0.77%
cells, cell area               7,768, 1,056 um2            8,211, 1,108 um2
power (workload at TT)         354.0 mW                    354.2 mW
=============================  ==========================  ==========================

The worst setup path at SS is a pixel input, now 3.5 ps, and the worst port register is ``pix_out_data[98]`` in the south strip, 43.8 ps before the mean at SS. The south strip's branch is wire-heavy as the north strip's was, early at SS and late at FF; it passes sign-off's limit by 0.6 ps.

The checks across the levels (``make -k check-levels``) give:

- flat timing: hold met in every mode and corner (+3.7 ps at FF); setup met in shift and mbist, and -7.1 ps at SS in func on the MBIST path below (r19: hold -26.8 ps, setup -10.8 ps). FAIL, under its pending row.
- clock arrival: 30 output registers of the south strip up to -43.8 ps at SS, and port registers of the slices and the limiter up to +34.6 ps at FF, against the plan's 30 ps (r19: up to +39.9 ps). FAIL, under its pending row.
- IR drop over the levels: at most 0.97% (VSS, u_slice3) against 3%. PASS.

The flow's own final report read setup -19.8 ps at SS on ``input_data[33]``. That report loads the SDC that ORFS wrote at the end, whose reference pin was chosen at an earlier stage, while sign-off reads the committed SDC afresh; it was not used for any figure here.

Partition input slews
---------------------

Flat timing's one MBIST miss of r19 (-10.8 ps at SS) came from a slow edge: the net from the top's MBIST controller reached ``u_slice0/mbist_active`` at 158 ps of slew and slowed the slice's own input buffer by 90 ps, which the slice's view does not see, since its setup and hold on an input are scalars taken at an ideal edge and it carries no slew limit. On r19's layout 224 partition inputs saw more than 150 ps at SS, up to 568 ps (``u_slice0/cfg_data[11]``, 212 um from a BUFx3 in the west strip). Sizing the drivers does not help, since the wire itself sets the edge: BUFx16f in place of that BUFx3 took it only to 449 ps. The fix wants repeaters on those nets; r23 puts one halfway along each (runs/r23_top_partition_input_repeaters.rst).
