r27: make signoff from a clean checkout of commit 3fcab6e
=========================================================

``make -j 2 signoff`` ran in a fresh clone of commit 3fcab6e, with an empty build folder and an empty HOME, from 08:46. Commit 3fcab6e carries the flow that built the signed-off layouts of r22 and r23, with three changes that do not act on them: the ECO rounds route again after a router stop on a pin without access (DRT-1231), the partitions' SDC name their input transition budget inside a branch that only ``make check-input-edges`` takes, and the partitions' views are written with the budget as a limit only for the hand-off. The own checks now include the SLVT share of the top and the input edges.

A first start at 08:43 stopped a minute in, when a stray kill meant for a scratch synthesis ended its own. The second start, at 08:46, built both partitions by 09:43; their final databases and netlists have the same SHA-256 as those of r12 and r13 that r22 signed off (``6_final.odb`` of the slice 0d5d4dc2..., of the limiter aef9c1cb...). The top was placed at 09:51.

The run was still going at this record's writing, so its sign-off verdicts and the own checks are not in it yet.
