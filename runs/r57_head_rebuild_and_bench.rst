r57: the head's top rebuilt, and the function checks on the new testbench
=========================================================================

Commit 50c8070 changed a comment in ``flow/taimen/clock_shares.tcl``, an input of the top's tree stage, so ``make`` at the head builds the top again from that stage. We ran that build in the clean clone of r53 and r54 (build folder kept, HOME empty), cloned again at commit 5f92988 (the flow of 50c8070), with ``make ABSTRACT_SOURCE=6_final SCAN_STAGE=6_final SLVT_STAGE=6_final final-taimen`` at 8 threads, from 21:41 to 01:43 UTC. Every partition stage and the top's synthesis, floorplan and placement were up to date by content. The tree stage, global route, detailed route, both ECO rounds, the threshold-voltage round and the final stage ran again.

Every database came out byte for byte as r54's, compared by MD5 against a copy of r54's top folder taken before the build: ``4_cts.odb``, ``5_1_grt.odb``, ``5_2_route.odb``, ``5_3_fillcell.odb``, ``5_eco_first.odb``, ``5_eco_hold.odb``, ``5_levels.v``, ``6_1_fill.odb``, ``6_final.odb``, ``6_final.v`` and ``6_final.def``. ``6_final.spef`` differs only in its ``*DATE`` line. ``6_final.gds`` differs in 1,720 bytes of its structures' dates, and KLayout's ``LayoutDiff`` finds the two layouts identical. r54's sign-off runs, own checks, release runs and hand-off views were all made on these same files, so they stand for the head's build. The top's whole sign-off run was not repeated on it.

The function checks with the testbench of 9e713c4
-------------------------------------------------

Commit 9e713c4 changes the testbench only (constant delays, r55). ``signoff run signoff/NAME.toml --only lock,design,bench,gatesim,coverage,mutants`` (``--out build/signoff/NAME-function``) ran at every level on release 1.1's databases, the partitions at 3 cores each beside the end of the top's build, the top at 6 cores afterwards. Each passed its six checks:

=============  ==================  ==========================  =======================  ==========
Level          Bench (sign-off)    Coverage, lines/branches    Mutants, all/control     r54
=============  ==================  ==========================  =======================  ==========
stripe_slice   44.6 s              99.18% / 97.95%             27 of 30 / 20 of 20      64.9 s
limiter        54.1 s              100% / 100%                 28 of 30 / 16 of 20      60.4 s
taimen         52.9 s              99.42% / 98.53%             27 of 30 / 18 of 20      58.7 s
=============  ==================  ==========================  =======================  ==========

The bench times are sign-off's own figure (``rtl_simulation_s``) with the machine loaded by the other runs (load 7 to 9), so they are not comparable with r55's pinned series (44.9 s). The same mutants survive as in r54, at every level; r56 traces each of them. Excerpts of the runs are in runs/r57/ (``function_*.txt``, ``full_*.txt``, ``power_taimen.txt``), with the comparison of the databases (``head_build.txt``).

What was not run
----------------

Whole sign-off runs of both partitions with the new testbench followed (``signoff run signoff/NAME.toml --out build/signoff/NAME-tb -j 4``, without ``--record``, 02:03 to 02:36 UTC): SIGNOFF PASS at ``stripe_slice`` and ``limiter``, 29 checks each (the record check among them, which a run with ``--record`` leaves out). Every figure equals r53's recorded figure but the bench time (slice 49.5 s against 64.9 s, limiter 52.9 s against 60.4 s, both beside the other run). The top's power check with the new bench's workload activity (``--only lock,power``) gives r54's figures exactly (377.7 mW).

The top's whole sign-off run with the new testbench was not run: it takes about 100 minutes. The checks that read the testbench (bench, gate simulation, coverage, mutants and power) passed on their own, on databases equal to r54's, whose whole run passed. The own checks were not repeated on the rebuilt top, since its databases are r54's files byte for byte.
