r50: a clock trim by threshold voltage, on the routed and extracted layouts of r49 and at the partitions' tree stage
====================================================================================================================

r49 found that the structure holds the shares on estimated wires but not on routed ones: routing and extraction vary each hop's delay by 2.65 ps rms at SS, so the slice's port registers spread 40.1 ps at SS on its routed, extracted layout and the limiter's 59.7 ps, and the top's taps 24.7 ps. A trial there showed that a swap of threshold voltage, which keeps every wire, takes most of a chain's offset away. This run puts that trim into the flow (``flow/common/clock_trim.tcl``, ``flow/taimen/clock_trim.tcl``, commits d7664aa and 9c5d5e3) and measures it in scratch, on the databases of r49 (``s47`` for the partitions, routed with the clock on M5 and M6; ``s48`` build 4 for the top, on views of the partitions' tree stage) and on r48's tree stage. The trial scripts are ``runs/r50/trim_probe.tcl``, ``runs/r50/top_trim_probe.tcl`` and ``runs/r50/tree_trim_probe.tcl``.

How the trim works
------------------

A unit is a chain and the registers that it clocks: in a partition each port chain (``port_clock_<i>``), at the top each group's leaf chain (``clock_<group>_<i>``) and each tap's trunk chain (``clock_trunk_<i>``). Its knobs are the chain's buffers that have an LVT, an RVT and an SLVT cell of the same outline (its hops and its end buffer; the limiter's clock gate copies are not knobs). Its value is the mean arrival of its registers, measured at one pin (the chain's end buffer output, a group root's output, or a partition's clock pin) plus a fixed offset to that mean; a partition's tap counts its port registers at the pin plus the L of its views. The trim measures each knob's delay change for each threshold voltage at SS and FF once, then for each unit takes the set of flavours that brings it nearest the target at its worse corner (the mean of the group's registers, or for the taps the mean of the top's registers), keeping the set as it stands unless another gains more than 0.2 ps, and swaps it in; a second pass does the same against the target measured again. Every decision and the predicted and measured result go to ``4_clock_trim.rpt`` or ``5_clock_trim.rpt``.

On extracted wires a swap keeps the parasitics that were read, and the predictions matched the measurement within 0.5 ps for every chain below. On estimated wires a swap drops the estimated parasitics of the cell's nets, which the first version left so: the slice's L then read 89 ps shorter after a trim that swapped nothing in the end. The trim now estimates those nets again after each swap.

On the routed, extracted partitions
-----------------------------------

========================================  =====================  =====================
Port registers (SS; FF, ps)               as routed              trimmed
========================================  =====================  =====================
slice, spread                             40.1; 29.2             12.2; 12.1
slice, leaf means from the group's mean   -20.9..+18.0;          -5.0..+5.4;
                                          -15.1..+12.8           -5.5..+5.2
limiter, spread                           59.7; 41.4             15.2; 16.8
limiter, leaf means                       -29.2..+29.3;          -6.9..+6.8;
                                          -20.6..+19.5           -7.1..+7.5
========================================  =====================  =====================

The slice took 109 swaps, the limiter 221; each trim took under 10 s. The residues stand at both corners with opposite signs, as r49's reasoning predicted: a swap moves a BUFx12's delay about three times as much at SS as at FF, the routed offsets stand near 1.4 times, so about 0.4 of each offset remains. The spread is still over the 8 ps share, so the first ECO round writes the trimmed shares without stopping (``CLOCK_SHARES_ROUTED_STOP`` off) and the clock check across the levels judges the sum. The partners' offset moved by under 1 ps.

On the routed, extracted top
----------------------------

The trim of each group's leaf chains, then of the taps:

=======================  ============================  ============================
Units (SS; FF, ps)       as routed, from the target    trimmed
=======================  ============================  ============================
``north`` leaves         -20.0..+13.0; -16.3..+9.2     -2.6..+4.8; -6.1..+3.1
``south`` leaves         -24.2..+15.3; -16.3..+12.0    -3.8..+5.2; -4.9..+4.3
``west_u_slice1``        -19.9..+20.6; -18.0..+17.4    -6.2..+7.1; -7.9..+7.6
``west_u_slice2``        -13.0..+31.8; -9.7..+21.2     -5.6..+2.4; -3.2..+7.2
taps with their L        -24.1..+10.7; -17.1..+6.6     -1.4..+3.6; -5.9..+2.7
=======================  ============================  ============================

447 swaps in 26 s. After the trim the partitions' port registers, by the views' L, lie within -6.2 to +7.0 ps of the top's mean at both corners (``partition_clock_offsets``), where the clock check's limit is 30 ps. The tap arrivals themselves now spread 53.1 ps at SS, since each tap takes up its own group's difference of L; the share report therefore gives each tap's offset too, its arrival plus its L against the top's mean, which is the sum that the check judges.

Hold at the top moved with the north group: from -21.3 ps at FF with 155 endpoints failing before the trim to -7.9 ps with 8, and the first ECO round then needed 36 hold buffers instead of 401. Setup at SS read -39.3 ps after the trim on ``u_pixel_path/input_data[52]``, a pixel input that carried nine hold buffers from the earlier stages; this session kept the input delays of the SDC as sourced before the trim, and the second ECO round, which takes out surplus hold buffers on the pixel inputs and repairs setup, decides it. The first ECO round then placed its 487 new cells only on the retry with the old cells free (one repair buffer, ``wire6753``, found no room with them locked), which moved 452 old cells and would undo the trim where they were clock buffers; the retry now keeps every cell that drives a clock net locked (commit a18ca29).

At the partitions' tree stage
-----------------------------

The second clean run of release 1.1 stopped at the limiter's tree stage on a spread of 15.1 ps at SS (budget 8): the 22 chains with a clock gate copy in their last hop came about 10 ps later at SS and 3 ps at FF than the others, an offset in the ratio of a swap. The trim now runs at the tree stage too, on estimated wires and before repair. On r48's tree stage:

=====================================  =====================  =====================
Port registers (SS; FF, ps)            tree stage             trimmed
=====================================  =====================  =====================
limiter, spread                        13.1; 6.1              3.7; 3.7
slice, spread                          6.6; 4.7               2.2; 2.4
=====================================  =====================  =====================

with 176 and 75 swaps. The first ECO round trims again on the extracted wires, starting from these flavours.

What it decides
---------------

The trim keeps every wire and takes about 0.6 of each routed offset away at both corners, enough to bring the partitions' port registers and the top's groups and taps within about 8 ps of their targets, but not the partitions' spread within its 8 ps share. What remains needs a knob with another ratio between the corners (a size change, which is routed again), and is left to the clock check across the levels, which judges the sum. Not run here: the partitions' ECO rounds with the trim, sign-off, flat timing and the check across the levels; the closing run does them.
