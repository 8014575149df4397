r42: the ECO round with slow clock edges fixed and the old cells locked, on r41's routed partitions (scratch)
=============================================================================================================

The partitions' ECO round of commit 2dc15d6 (``scripts/eco_timing.tcl``, ``flow/common/leaf_wires.tcl``) run again in scratch folders on r41's own ``5_3_fillcell.odb``, ``5_eco.spef`` and routing report, 4 threads each, then the result extracted once more (OpenRCX with the kit's rules, as ``scripts/eco_extract.tcl`` does) and timed with the flow's SDC at SS and FF. A first rerun of the slice was lost: its script was replaced while it ran, and it stopped at its last lines (``invalid command name "again"``); it was run again from the start.

Slice
-----

::

    before   setup WNS at SS   -43.7 ps, hold WNS at SS    29.6 ps, at FF    -1.2 ps, hold endpoints failing 1
    [INFO FLW-0907] 6 registers see a clock edge over 50 ps on the extracted wires, worst 102.8 ps (u_accumulate/final_sums\[48\]$_DFFE_PP_)
    eco: register u_bank2/u_collar/mbist_fail$_SDFFE_PP0P_, 29.5 um from clkbuf_leaf_126_clk (with a 59.1 ps clock edge), given a leaf of its own, leafwire_eco_0
    eco: register u_accumulate/final_sums\[48\]$_DFFE_PP_, 26.1 um from clkbuf_leaf_113_clk (with a 102.8 ps clock edge), given a leaf of its own, leafwire_eco_1
    (three registers beside it, and one beside mbist_fail, join those copies)
    23 cells added, resized or moved (18 added), 4 routed nets routed again

On the new extraction: no register's clock edge over 40 ps at SS (worst 36.7 ps), every register within 39.7 um of its leaf, setup +21.0 ps at SS, hold +32.2 ps at SS and +4.7 ps at FF (r41's own final report: hold +1.1 ps at FF).

Limiter
-------

::

    before   setup WNS at SS    -9.0 ps, hold WNS at SS    -1.4 ps, at FF    -0.2 ps, hold endpoints failing 1
    [INFO FLW-0907] 1 registers see a clock edge over 50 ps on the extracted wires, worst 58.9 ps (u_settings/first_seen\[2\]$_SDFF_PP0_)
    eco: register u_settings/first_seen\[2\]$_SDFF_PP0_, 39.6 um from clkbuf_leaf_3_clk_regs (with a 58.9 ps clock edge), given a leaf of its own, leafwire_eco_0
    21 cells added, resized or moved (14 added), 28 routed nets routed again
    [WARNING FLW-0994] Detailed routing stopped on a pin without access (DRT-1231); 5 nets of its cells routed again, attempt 2

On the new extraction: worst clock edge 46.1 ps at SS (three lane registers of ``u_row_store/lane[0].part[1]``; r41's sign-off: 158.8 ps at TT), no Liberty slew violation (r41: 25 before its round and 23 data pins over at sign-off), setup +44.7 ps at SS, hold +8.3 ps at SS and +5.1 ps at FF (r41: -24.1 ps at FF in the flow's report), every register within 39.7 um of its leaf. The flow's own measure of the port registers (``flow/common/port_registers.tcl``, with the partition's SDC) puts them within 41.9 ps of the limiter's mean at either corner (``u_row_store/lane[1].part[0].lane_data[1]``, on a copy of the tree stage), under sign-off's port skew limit of 44.4 ps but near it; r41's sign-off read 56.5 ps.

What it decides
---------------

The round now catches a slow clock edge that the router made, and with the old cells locked it routes few nets again, so it no longer takes clock wires on new detours. Commit 2dc15d6 carries both; its clean run is r43. What these scratch reruns do not show is sign-off's own reading of the limiter's port skew, which the tree stage's copies on the gated lanes set (41.9 ps here in the flow's measure against the limit of 44.4 ps).
