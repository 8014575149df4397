r28: make signoff from a clean checkout of commit fbd57f6, in one go
=====================================================================

``make -j 2 signoff`` ran in a fresh clone of commit fbd57f6 (the flow of commit 3fcab6e, which built the layouts that r22 and r23 signed off; the commits between them change records and the README only), with an empty build folder and an empty HOME, from 12:33 to 16:52 (4 h 18 min; partitions on 4 threads each, the top on 8, sign-off runs on 4), beside the scratch runs r29, r30 and r31 on the other cores. It ended with exit status 2: the top's sign-off run failed, and two own checks failed as expected.

Builds
------

Both partitions came out byte for byte as in r22 (``6_final.odb`` of the slice 0d5d4dc2..., of the limiter aef9c1cb...). The top's database up to the tree (``4_cts.odb`` fde9b3a2...) equals r23's, and so does its final netlist (``6_final.v`` 00e040fc...), but its global-route database does not (``5_1_grt.odb`` b849db2a... against ba7a1ed0... in r21 and r27), and neither do the later databases, although the stage's log is the same line for line but for its run time. The cause was not found. r27 had reproduced the same stage exactly, on a less loaded machine. The top's sign-off figures are r23's to the tenth of a picosecond (setup +3.76 ps, hold +3.70 ps), and flat timing and the clock arrival across the levels give r23's figures.

Sign-off runs
-------------

::

    SIGNOFF PASS limiter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS stripe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL taimen (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
            fail stripe_slice: no run of its own has judged this GDS; see 'signoff help levels'

The top's run started as soon as the limiter's ended, beside the slice's, which empties its folder when it starts; so the top's ``levels`` check, which reads the partitions' own runs, found no finished run of the slice. The same order made the top's power figure leave the slices out: 27.4 mW against 354.2 mW in r23 (and 354.9 mW in r29). ``signoff run signoff/taimen.toml --only levels`` in the same checkout once the slice's run had ended passed (``PASS levels 2 of 2 items passed``). ``scripts/signoff.mk`` now starts the top's run only after both partitions' runs. Everything else in the top's run passed, DRC, LVS, IR drop, equivalence, gate simulation and mutants included. The figures that ``--record`` wrote in that checkout were not taken into runs/signoff.csv, since the top's power figure in them lacks the slices.

Own checks
----------

===========================  =======  =====================================================================
Check                        Result   Figure
===========================  =======  =====================================================================
scan shift                   PASS     20, 13 and 104 chains (slice, limiter, top with every copy)
reset run (four-state)       PASS     28 control groups known after reset
MBIST map                    PASS     50 macros one to one
SLVT share                   PASS     0.4%, 0.3%, 23.7%
collars                      PASS     both partitions
floorplan checks             PASS     both partitions and the top
flat timing                  PASS     setup +3.8 ps at SS, hold +2.6 ps at FF, every mode
IR drop over the levels      PASS     every rail within 3%
clock arrival over levels    FAIL     u_slice0 +44.2 ps at FF, top's south strip -43.1 ps at SS (row ``clock_levels``)
input edges                  FAIL     slice -6.1 ps, limiter -2.1 ps at the 150 ps edge (row ``input_edges``)
===========================  =======  =====================================================================

What it decides
---------------

The flow of fbd57f6 builds every level from a clean checkout in one go, and every level passes its sign-off checks on the layouts it builds; the design is still not signed off by this run, because the top's run was started too early and the two rows of ``signoff/pending`` stand. The flow has moved on since (commit 7db3049: input edges repaired in the ECO rounds and a threshold-voltage round for the clock arrival across the levels; commit e08b423: the top's sign-off run after the partitions'), so the next run of ``make signoff`` is from that flow.
