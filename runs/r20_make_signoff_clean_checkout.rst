make signoff from a clean checkout
==================================

``make -j 2 signoff`` ran in a fresh clone of commit eac3fd0, with an empty build folder and an empty HOME, from 17:41 to 21:09 (3 h 28 min) on a machine that was running other work at the same time. It built every level from synthesis to GDS, ran the sign-off command on each level and then the project's own checks, and ended in an error, as it should while a check fails.

A first start of the same target at commit a695909 was stopped after a minute: the own checks had no prerequisite on the final databases, so under ``make -j`` they started at once and failed on missing files. Commit eac3fd0 runs the target in three phases (builds, sign-off runs, checks), and the checks start only once every sign-off run has ended, whatever its verdict.

==================  ===========================================================
phase               result
==================  ===========================================================
partitions          both to GDS in 42 minutes (4 threads each, side by side)
top                 to GDS at 19:55 (8 threads), on views of those partitions
stripe_slice        SIGNOFF PASS: 27 passed
limiter             SIGNOFF PASS: 27 passed
taimen              SIGNOFF OPEN: 25 passed; open: routing, ir, slack (every miss under its row in signoff/pending)
own checks          pass: MBIST map, SLVT share (0.4% and 0.3%), scan shift (20, 13 and all 104 chains), four-state reset run, collars, floorplans and channels; fail: flat timing, clock arrival and IR drop across the levels, as in r16
==================  ===========================================================

The partitions came out byte for byte as in r12 and r13: their final databases and netlists have the same SHA-256 as the ones those runs signed off, their parasitics differ only in the date line and their GDS only in the time stamps of its records. The top's sign-off figures equal r15's (IR drop 5.234% at u_slice0 (130.14, 423.177), hold -31.6 ps at FF on the same scan hop), since the clone was taken before the changes of r17 to r19.

Not checked here: the make target at the later commits of r17 to r19, which change the top's flow and the partitions' abstracts. ``lock`` reads not applicable in a clone outside the project's workspace, where the locked limits are not beside it; the limits themselves are in the clone.
