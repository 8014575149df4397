r37: the second round of commit 8fa7dec on r31's first round: the clock check across the levels passes (scratch)
================================================================================================================

The second ECO round of commit 8fa7dec, the threshold-voltage round and the final stage, on the first-round database that r31 built and r33 rebuilt byte for byte from synthesis, in scratch, 8 threads, on the partitions of r30. It gathers r32 and r34 to r36: true leaves with a chain of their own, leaves without a chain where their wire adds at most 4 ps, the late leaves' own buffers and the buffers above them (out, or at another threshold voltage), the register off the branch net in every case, and the pixel inputs' surplus hold buffers read with sign-off's port reference.

Round
-----

::

    Port register leaves: 77, 24 changed, 20 without a delay chain kept; port registers on a branch net: 1
    Late leaves given another threshold voltage: 5; delay buffers above them: 1 taken out, 1 given another threshold voltage
    surplus hold buffers removed on the pixel inputs: 12
    Register u_gain_relay/limiter_gain_data\[119\]$_DFF_P_ moves off the branch net net3977 although this session predicts -5.9 ps left on its paths (+43.0 ps); flat timing judges them
    repaired setup WNS at SS    23.0 ps, hold WNS at SS    18.7 ps, at FF    10.2 ps, hold endpoints failing 0
    195 cells added, resized or moved; 83 routed nets routed again
    routing markers after the round: 0

Threshold-voltage round: 8 swaps; every partition within 26.3 ps of the top's mean at SS and FF (before it u_slice0 +41.4 ps at SS); flat setup +15.7 ps at SS, hold +5.4 ps at FF, so the stage passed. Final report: setup +23.5 ps at SS, hold +9.9 ps at FF, the top's port registers within 26.0 ps, worst clock pin slew 85.7 ps (a partition's clock pin), 9,253 cells, 1,203.9 um2.

Own checks on the final layout
------------------------------

- ``make check-clock-levels``: PASS, ``every level clocked, and every port register within its limit of the top's mean``. Worst offsets: at SS the top's port registers -26.0 to +13.3 ps, u_slice0 -26.1 to +13.8 ps, the limiter -25.5 to +24.9 ps, the top's registers at the partitions' pins -26.0 to +14.4 ps; at FF u_slice0 -5.6 to +28.7 ps, the limiter -25.4 to +26.3 ps, the top's registers at the partitions' pins -15.0 to +25.2 ps. Worst 28.7 ps against the specification's 30 ps (r23: 44.2 ps).
- ``make check-flat-timing``: PASS, setup +15.7 ps at SS (``pix_in_data[40]``), hold +3.7 ps at FF (shift), every mode (r23: +3.8 and +2.6 ps).
- ``make check-slvt-taimen``: PASS, SLVT 29.8% of the top's cells (2,756 of 9,253) against 35% (r23: 23.7%, so 6.1 points of that margin are gone; which of this flow's steps took them was not counted).
- ``make check-ir-levels`` (with this run's sign-off IR and r30's partition runs): PASS, at most 0.97% over both levels (VSS at u_slice3); the top alone 1.00% VDD and 1.17% VSS against its 2% (r23: 0.82% and 0.76%).
- ``make check-scan-shift-taimen`` failed at first on the scratch folder itself: its partitions' ``scan_chains.txt`` had been written again by a later placement in that folder, while their routed databases are r28's byte for byte (SHA-256 of each ``5_3_fillcell.odb``). With r28's chain files, which belong to those databases, ``scan_shift: PASS, 104 chains``. A clean run writes both from one placement.

The top's whole sign-off run (4 threads, without ``--record``; DRC 43 min and mutants 35 min of its 50)::

    PASS  electrical   19 of 19 items passed
    PASS  slack        54 of 54 items passed
    PASS  clocks       24 of 24 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       2 of 2 items passed
    FAIL  record       16 of 18 items passed
            fail cell_area_um2: 1203.9, recorded as 1134.6 (within 22.7)
            fail wire_length_um: 1.8262e+05, recorded as 2.0087e+05 (within 4.02e+03)
    figures: ... cell_area_um2=1203.9 wire_length_um=1.8262e+05 power_mw=354.48 period_ns=0.8889 setup_slack_ns=0.015721 hold_slack_ns=0.00985 ...
    SIGNOFF FAIL taimen (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Every check of the layout passes, the clock slew of the moved register included; ``record`` compares with r23's figures in ``runs/signoff.csv``, which the recording run of ``make signoff`` writes instead. Sign-off setup +15.7 ps at SS and hold +9.9 ps at FF (r23: +3.8 and +3.7 ps).

A fresh clone of commit 7f793e2 (this run's flow, the records and the empty pending list) then rebuilt both partitions from synthesis with ``make -j 2 final-stripe_slice final-limiter`` on 4 threads each, from 23:21; it was stopped at 00:07 for the session's end, with the slice past its route and the limiter still routing. The slice's routed database equals r28's and the one under this run's partitions byte for byte (``5_3_fillcell.odb`` f14456d5...).

What it decides
---------------

On the layout that a clean run of commit 8fa7dec builds at the top from r30's partitions (r33 showed that the top's flow gives the same databases on 6 and 8 threads, and r28 that the partitions' flow gives the same routed databases), the clock arrival across the levels passes for the first time with flat timing passing and every level within 28.7 ps. The attempts before it: r24 (chains at both corners, never built whole), r26 (repeaters at the partitions' clock pins, 45.2 ps), r29 (threshold-voltage round, 26.5 ps on r26's layout with sign-off failing electrical), r32 to r36 (this round's faults and steps).
