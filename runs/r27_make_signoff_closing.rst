r27: make signoff from a clean checkout of commit 3fcab6e
=========================================================

``make -j 2 signoff`` ran in a fresh clone of commit 3fcab6e, with an empty build folder and an empty HOME, from 08:46. Commit 3fcab6e carries the flow that built the signed-off layouts of r22 and r23, with three changes that do not act on them: the ECO rounds route again after a router stop on a pin without access (DRT-1231), the partitions' SDC name their input transition budget inside a branch that only ``make check-input-edges`` takes, and the partitions' views are written with the budget as a limit only for the hand-off. The own checks now include the SLVT share of the top and the input edges.

A first start at 08:43 stopped a minute in, when a stray kill meant for a scratch synthesis ended its own. The second start, at 08:46, built both partitions by 09:43; their final databases and netlists have the same SHA-256 as those of r12 and r13 that r22 signed off (``6_final.odb`` of the slice 0d5d4dc2..., of the limiter aef9c1cb...). The top was placed at 09:51.

The top's global route database (``5_1_grt.odb``) and the database after its first ECO round (``5_eco_first.odb``) have the same SHA-256 as those of r21, on which r23 ran its second round (ba7a1ed0... and 8d487348...), and the parasitics extracted after routing and after the first round equal r21's but for the date line. The top's database after its second round (``5_route.odb``, 738d8cee...) and its final database and netlist (``6_final.odb`` ff91fa1c..., ``6_final.v`` 00e040fc...) have the same SHA-256 as those of r23. So every level of this run is the layout that r22 and r23 signed off.

All three levels were built by 11:55 (3 h 9 min), and the sign-off runs started, the partitions' first::

    SIGNOFF PASS limiter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS stripe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's sign-off run and the own checks were still to come at 12:16 and could not end inside this working session, so the top's verdict of this run is not in this record, and the design is not signed off by it. The top's database is r23's, which its own sign-off run passed (29 checks).
