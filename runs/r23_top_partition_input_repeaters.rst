r23: buffers halfway along the top's slow wires into the partitions
===================================================================

After r21 the one path that flat timing still failed was ``u_mbist_controller/mbist_active`` into the collar of ``u_slice0/u_bank4``, -7.1 ps at SS in func. The top's net reached ``u_slice0/mbist_active`` with 158 ps of slew and slowed the slice's own input buffer by 90 ps. The slice's timing view gives its inputs' setup and hold as scalars taken at an ideal edge and carries no slew limit, so neither the top's repair nor its sign-off sees this.

On r19's layout 224 partition inputs saw more than 150 ps at SS, up to 568 ps at ``u_slice0/cfg_data[11]``, 212 um from a BUFx3 in the west strip. The wire sets the edge: with a BUFx16f in place of that BUFx3 it was still 449 ps. Two fixes were tried before this one:

- Sizing up each driver until the edge was under 60 ps, in the second ECO round: it sized 224 drivers, mostly to BUFx16f, and left the long nets slow. Not run in the flow.
- A slew limit of 50 ps on the inputs of the partitions' timing views: the top's timing-driven global placement diverged (``GPL-0305``). With 150 ps it placed, in a scratch run that was stopped at the tree, since the views would then need the top rebuilt from synthesis.

The second ECO round (``flow/taimen/eco_hold.tcl``) now gives each partition input slower than 150 ps at SS an SLVT BUFx4f halfway along its wire, before its hold repair, so that the new cells are placed and routed with the rest of the round. Inputs tied to a constant keep their wire. Run r23 reran the top from that round on r21's first round (``make final-taimen``, 8 threads).

Results
-------

The round buffered 228 inputs; with its hold buffers it changed 277 cells and routed 191 existing nets again, and detailed routing ended with no marker.

=================================  ======================  ======================
                                   r21                     r23
=================================  ======================  ======================
flat timing, setup at SS (func)    -7.1 ps (MBIST path)    +3.8 ps
flat timing, hold at FF            +3.7 ps                 +2.6 ps
clock arrival across the levels    34.6 ps (partitions),   44.2 ps (u_slice0 at
                                   -43.8 ps (top, SS)      FF), -43.1 ps (top, SS)
top cells, cell area               8,211, 1,108 um2        8,439, 1,135 um2
=================================  ======================  ======================

Flat timing now passes in every mode and corner. The clock arrival across the levels still fails against the plan's 30 ps, and u_slice0's port registers moved later at FF, by up to 44.2 ps; its row stays in ``signoff/pending``. IR drop over the levels passes at 0.97%.

The top's whole sign-off run (``-j 12 --record``, 23 minutes) ends in ``SIGNOFF PASS taimen: 29 passed``: setup +3.8 ps at SS, hold +3.7 ps at FF, +8.3 ps at TT and +16.1 ps at SS, port registers within 43.1 ps of the mean (limit 44.4 ps), IR drop 0.82% on VDD and 0.76% on VSS, 354.2 mW, coverage and mutants as in r21, and the testbench's runs 33.5 s together.
