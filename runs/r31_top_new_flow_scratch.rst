r31: the top of the present flow from synthesis, on the partitions of its new ECO round (scratch, stopped in the threshold-voltage round)
======================================================================================================================================

A scratch checkout of the flow of commit 7db3049 built the top with ``make final-taimen ABSTRACT_SOURCE=6_final PARTITION_WORK=...`` on 6 threads, from 14:00, on the partitions that the new partition ECO round had given (r30, whose whole sign-off runs passed), beside r28. It ran through both ECO rounds and stopped in the new threshold-voltage round at 17:44.

Stages
------

- Views: both sets were written, without the limit for synthesis to routing and with it from the first ECO round on. Global placement on the views without the limit converged.
- Tree: ``Partition clock wires given a repeater halfway: 4`` (as in r26).
- First ECO round, on the views with the limit: ``Partition inputs given a tie cell of their own: 25``, 210 slew violations against the limit before repair, ``1398 cells added, resized or moved (487 added), 1530 routed nets routed again``, two router restarts after ``DRT-1231``, and 105 routing markers left (66 metal spacing, 24 cut spacing, 13 shorts), against none in r23's first round. The round took 86 minutes (r23: about 30).
- Second ECO round: every partition within 22 ps of the mean in its own measure after the chains were rebuilt, the top's port registers within 20.8 ps, only 2 partition inputs still slower than 130 ps (228 in r23), setup +14.1 ps at SS and hold +10.3 ps at FF in its measure, and no routing marker left, the first round's included.
- Threshold-voltage round, flat on the second round's extracted layout: the partitions' port registers lay from -31.2 to +29.9 ps of the top's mean before it (the limiter 31.2 ps early at FF), and the chosen 17 swaps put every partition within 29.8 ps at SS and FF. Flat setup at SS then stood at -3.5 ps on ``u_pixel_path/input_data[60]``, a pixel input register of the top, which no swap could reach (the path has no cell of the top that was not SLVT already), and flat hold at FF at -0.5 ps. The stage fails on negative slack, so the run stopped there, without a final stage or GDS.

``make check-flat-timing`` on the second round's extracted layout, before any swap, shows that both misses were there already and that the round made them smaller::

    func   slow   setup      -8.1  pix_in_data[60] -> u_pixel_path/input_data[60]$_DFF_P_
    func   fast   hold       -1.0  u_slice2/u_state/gain_data[7]$_SDFFE_PN0P_ -> u_gain_relay/middle_data[71]$_DFF_P_

(11 pixel input registers under zero at SS, 2 hold endpoints at FF). The second round's own measure, against the partitions' views, had both positive (+14.1 ps and +10.3 ps).

After the stop
--------------

To see the rest, the round's 21 swaps were applied by hand (``flow/taimen/levels_apply.tcl``) and the final stage ran (fill, final report, GDS). On that final layout:

- ``make check-clock-levels``: every partition's port registers within 29.8 ps of the mean at SS and FF (the limiter -20.6 to +29.8 at SS, -29.6 to +22.0 at FF), the top's own port registers within 26.2 ps; FAIL on 73 registers of ``u_gain_relay`` (``middle_data[*]``), which face the partitions' pins and are clocked up to 105.8 ps after the mean at SS (80.6 ps at FF). Their leaves got chains of up to seven buffers in the second round (``leaf clkbuf_leaf_58_clk_regs (19 port registers): 7 out, 0 BUFx2 L near and 7 BUFx2 SL ahead``), measured there on new nets without parasitics, the fault that r26 found at the partitions' pins.
- ``make check-flat-timing``: setup -3.5 ps at SS (11 pixel input registers), hold -0.5 ps at FF (``u_gain_relay/middle_data[66]`` on its scan input).
- The top's sign-off run without the RTL-level checks (bench, coverage, mutants; DRC had not ended at the time of this record): ``slack`` fails on the same setup and hold, and ``clocks`` on one clock pin, ``u_gain_relay/limiter_gain_data[119]/CLK``, at 185.9 ps of slew against 60 ps; ``electrical`` (the 150 ps limit at every partition pin included), ``lvs``, ``ir``, ``equiv``, ``gatesim``, ``routing``, ``sdc``, ``constrained`` and the rest that ran passed.

So the next steps are in the second round's leaf tuning of the top's registers at the partitions' pins (measure it on extracted wires, or let the threshold-voltage round take those leaves as well), one clock pin's slew, and the pixel inputs' setup and the gain relay's hold that the second round's own measure misses.

What it decides
---------------

The new flow holds together up to its last stage: the limit views, the tie cells and the repeaters bring the top to within 31 ps before the threshold-voltage round and within 30 ps after it, with no routing marker after the second round. Two things remain before a clean run: the second round, or the threshold-voltage round after it, must close the top's own pixel input paths and the hold of the gain relay on flat timing, where they differ from the second round's measure by 22 and 11 ps, and the first round's routing, which grew from 15 to 1,530 nets and left markers, should be looked at. The run's databases are in the scratch build folder of this session and are not part of the repository.
