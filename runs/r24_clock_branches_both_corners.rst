r24: clock branches tuned at both corners, and partition inputs at a 150 ps edge
==============================================================================

Run r24 is the development of the first attempt at the clock arrival across the levels, in scratch sessions on r23's databases, and the stand-in check for the partitions' input edges. The attempt went into the flow at commits 11b3964 and b107740. The closing runs from those commits (r25, runs/r25_closing_runs_stopped.rst) stopped before the top was placed, so the attempt was never measured on a whole layout, and commit 3fcab6e took the top's clock flow back to r23's. The second attempt is r26 (runs/r26_partition_clock_repeaters.rst).

Clock arrival across the levels
-------------------------------

The check (``make check-clock-levels``) failed in r23 on three groups, against the specification's 30 ps:

==========================================  ======================  ======================
Port registers, from the top's mean         SS                      FF
==========================================  ======================  ======================
south strip, 30 output registers            -43.1 ps                -9.9 ps
five pixel control registers of the top     +31.1 ps                +13.3 ps
``u_slice0``                                -6.0 to +34.0 ps        +9.8 to +44.2 ps
``u_slice3``                                -30.3 to +9.7 ps        -5.4 to +28.9 ps
``u_limiter``                               -18.2 to +32.8 ps       -23.2 to +28.8 ps
==========================================  ======================  ======================

Three causes came out of r23's second ECO round and its layout:

- The partitions were balanced on the middle of their whole clock tree, as their timing views give it (``min_clock_tree_path`` and ``max_clock_tree_path``). Their port registers lie later than that middle (the slice's 251 port registers 192.9 to 232.8 ps after the pin at SS, the middle 206.1 ps) and spread over 40 ps in the slice and 51 ps in the limiter, so a partition can be at most half that width from the mean and must be centred on its port registers, at both corners.
- The branch to each partition is mostly wire: ``u_slice0`` hangs 133 um from an SLVT buffer in the west strip, whose delay hardly changes between FF and SS, while the mean's buffers are 1.58 times slower at SS. The pin's LVT delay buffers (1.65 times) could not make up for it, so ``u_slice3`` was 14.6 ps early at SS and 8.9 ps late at FF on the mean of its port registers.
- The south strip's two eastern leaves (``clkbuf_leaf_64`` and ``_65``) had no delay buffer in the end. In r23's round the port registers were 62.2 ps from the mean after the branch edits (``branches port registers: worst 62.2 ps (u_pixel_path/pix_out_data[115])``), and the round went on. A net whose pins change in the ECO session loses its extracted parasitics, so the edits on the shared feeds were measured on ideal wires.

Changes
-------

- ``scripts/write_top_views.tcl``: beside each partition view, a side file gives the clock latency of the partition's port registers at that corner (earliest, latest, mean), in func's case analysis, with the clock pin driven by an edge of 30 ps at SS, 15 ps at FF and 20 ps at TT. With that edge the limiter's window on r13's layout came within 1 ps of flat timing at SS and 3 ps at FF; at an ideal edge it was 5.8 ps early at SS.
- ``flow/taimen/partition_clocks.tcl``: a partition's offset is its pin's arrival plus that window, against the top's mean; ``tune_branch`` rebuilds a branch's delay chain. It keeps the chain's farthest buffer, so that the long wire into the branch keeps its parasitics, measures the branch with that buffer alone and with one and two more of each kind, predicts every chain of up to ten buffers of two kinds (LVT, RVT or SLVT, BUFx4 next to a partition's pin), builds the four best and keeps the best measured, then improves it a buffer at a time. A branch that comes out worse than it came is restored.
- ``flow/taimen/eco_hold.tcl``: the second ECO round tunes the five partitions' pins, then every leaf of the top's registers on port paths (the top's ports and the partitions') that lies more than 12 ps from the mean, the north strip again, and the partitions again. The registers on the partitions' port paths are traced in the database, since OpenSTA's fan-in search stopped on the partitions' pins (signal 11 in ``findFaninPins``). Hold buffers come out of the pixel inputs while their setup is under 10 ps, not 0, and their hold keeps its margin: with the tuned tree the register that the SDC takes as reference moved, and the pixel inputs were left with 2.3 ps at SS.

Trials on r23's first-round database (``5_eco_first.odb`` and ``5_hold.spef``), the round's own measurements:

====================================  ==============  =========================  ==========================
                                      r23 round       first version              with the anchor
====================================  ==============  =========================  ==========================
top's port registers, worst           62.2 ps         14.4 ps                    14.4 ps
slices, worst over SS and FF          12.6 to 18.3    20.3 to 20.9 ps            21.0 to 29.8 ps
                                      (tree middle)
limiter, worst over SS and FF         5.0 (middle)    26.7 ps                    26.7 ps
setup at SS after the round           11.2 ps         12.5 ps                    not run
hold at FF after the round            10.4 ps         10.0 ps                    not run
====================================  ==============  =========================  ==========================

The first version read every slice at 20 to 21 ps, and ``u_slice0`` and ``u_slice1`` at exactly the same arrival, although their wires differ by 100 um: it had taken each branch down to the pin and so dropped the shared wire's parasitics. With the farthest buffer kept, ``u_slice3`` reads 29.8 ps at FF (-28.1 to +11.9 ps at SS, -4.6 to +29.8 ps at FF). Its wire-heavy branch still drifts by about 20 ps between the corners, more than a chain at the pin can take back within the window. That margin is the weak point of this attempt.

Failed on the way, for the record: the tuning at the tree stage stopped with ``EST-0104`` (inconsistent parasitics state) on the estimated wires, with both the network editing commands and direct database edits, so the tree stage keeps its earlier balancing (now on the port registers' mean) and only the ECO round tunes. A scratch round was spoiled by an edit of its script while it ran.

Partition inputs at a 150 ps edge
---------------------------------

``make check-input-edges`` times each partition in func, shift and mbist at SS with its data inputs' setup at the 150 ps budget of ``ports.sdc`` (the BUFx2 kept for hold), next to the same sessions with the BUFx2 on both edges as sign-off reads them. On the r12 and r13 layouts it fails:

===============  =====  ====================  ==============  ==========================================
Partition        Mode   150 ps edge           BUFx2           Worst path at 150 ps
===============  =====  ====================  ==============  ==========================================
``stripe_slice`` func   -6.1 ps (1 endpoint)  +29.2 ps        ``mbist_active`` into a collar's fail bit
``stripe_slice`` mbist  +30.3 ps              +63.5 ps        ``mbist_cmd[5]`` into a collar
``limiter``      func   -2.1 ps (1 endpoint)  +33.4 ps        ``scan_in[1]`` into ``beat_first[3]``/SI
``limiter``      mbist  -2.1 ps (1 endpoint)  +33.4 ps        the same
===============  =====  ====================  ==============  ==========================================

The slow edge adds about 35 ps in the first buffer (``hold4048`` on ``mbist_active``, 28.7 to 64.1 ps). The check's own test (``make test-check-input-edges``) sees it fail on a missing SPEF and on a 600 ps edge, and refuse a budget below the SDC's. Rebuilt with their setup timed at that edge (r25), both partitions passed it (slice +34.8 ps, limiter +67.0 ps in func), but the slice then failed sign-off's port skew, so the flow went back to the BUFx2 and the check fails on the r12 and r13 layouts, under its row in ``signoff/pending``.

Sign-off cannot take the edge itself: its rule wants a driving cell on both edges of every input, and in OpenSTA a driving cell overrides ``set_input_transition``. A first SDC with the driving cell on the min side only failed its ``sdc`` check (``no set_driving_cell for both edges, min and max``, 88 ports in each mode).

Weaknesses seen
---------------

- The window's clock edge (30 ps at SS) stands for the top's drive of each pin; the pins see from about 30 to 70 ps at SS, so the windows can be a few picoseconds off flat timing.
- The limiter's views come from its hierarchical database with its SPEF, in which 11 nets behind clock-gate delay buffers stay unannotated (their names carry the hierarchy twice), as in every view since r13. Flat timing and sign-off read the netlist and are not affected.
- New nets in the ECO session have no parasitics until the next extraction, so a branch's new chain is measured on ideal wires between buffers that stand together at the pin.
