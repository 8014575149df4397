r38: make signoff from a clean checkout of commit 689dad0, in one go (closing run)
==================================================================================

``make -j 3 signoff`` ran in a fresh clone of commit 689dad0 with an empty build folder and an empty HOME, from 00:25 to 04:43 (4 h 18 min), on 15 cores: the partitions on 4 threads each, the top on 8, each sign-off run on 4. Beside it ran the CI rehearsal of the same commit (``.ci/run``, 15 min 23 s, passed) and, once each level's own sign-off run had ended, ``signoff run --release`` at that level (r39). ``--record`` wrote ``runs/signoff.csv`` from this run.

Builds
------

============  ==============  ==============  ================================================================
Level         Build           Sign-off run    Notes
============  ==============  ==============  ================================================================
stripe_slice  00:25 to 01:16  01:16 to 01:47  route 20 min 50 s, ECO round 17 min
limiter       00:25 to 01:35  01:35 to 02:04  route 32 min 36 s, ECO round 21 min
taimen        01:16 to 03:45  03:45 to 04:41  partition views until 01:37, global route 19 min 56 s,
                                              route 26 min 48 s, first ECO round 27 min, second 36 min,
                                              threshold-voltage round 6 min
============  ==============  ==============  ================================================================

The limiter's routed database equals r30's byte for byte (``6_final.odb`` 20df8723...). The slice's does not: its ECO round gave each of 92 tied write-mask inputs of its macros a tie cell of its own (``FLW-0931``) and inserted 4 hold buffers instead of 2, for 19,594 cells against 19,499. The step that splits tie cells was added at commit 7db3049 for the partitions' inputs at the top, and it takes every block master, the kit's macros included; the slice of r30, under which r31 to r37 built the top in scratch, had gone through its ECO round before that commit. The statement in r37 that a clean run builds the top on r30's partitions therefore held for the limiter only. The split ties are harmless to the function (each input stays tied to the same level, and the slice's gate-level simulation, equivalence and LVS pass), and the comment in ``scripts/eco_timing.tcl`` that says a level without partitions gets none is wrong; the script is left as it is at this commit, since a change would rebuild every level.

With the new slice views the top's placement differs from r31's, so the top of this run is a new layout of the same flow, not r37's: its first ECO round started at setup +3.9 ps and hold -5.6 ps at FF (r31: -5.7 and -7.5 ps), added 473 cells and needed no restart of detailed routing; the second round moved no register off a branch net and removed no surplus hold buffer, and the threshold-voltage round applied 9 swaps. The final report gives setup +30.7 ps at SS, hold +7.8 ps at FF and +4.0 ps at SS, worst clock pin slew 86.0 ps (``u_slice1/clk``), 8,733 cells and 1,160.3 um2.

Sign-off runs
-------------

::

    SIGNOFF PASS stripe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS limiter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  mutants      2 of 2 items passed, 2640 s
    PASS  drc          3 of 3 items passed, 3294 s
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF PASS taimen: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a run with ``--record``, which writes the figures instead; the release runs of r39 compared with them and passed it.

============  ==============  ====================  =========================  ======  ========  ===
Level         Setup, SS (ps)  Hold (ps)             IR drop                    Cells   Power     DRC
============  ==============  ====================  =========================  ======  ========  ===
stripe_slice  +16.3           +5.4 (FF)             0.64%                      19,594  81.7 mW   0
limiter       +39.6           +7.8 (FF)             0.42%                      24,266  20.8 mW   0
taimen        +26.8           +5.3 (SS), +7.8 (FF)  1.11% (VDD), 1.22% (VSS)   8,733   354.5 mW  0
============  ==============  ====================  =========================  ======  ========  ===

Against r23 and r28 (the last signed-off top) the top's setup rises from +3.8 to +26.8 ps and its worst hold from +3.7 to +5.3 ps, while flat hold gives 0.5 ps away (+2.6 to +2.1 ps) and the top's IR drop rises from 0.82% to 1.22% of its 2% share.

Own checks
----------

===========================  =======  ==========================================================================
Check                        Result   Figure
===========================  =======  ==========================================================================
scan shift                   PASS     20, 13 and 104 chains (slice, limiter, top with every copy)
reset run (four-state)       PASS     28 control groups known after reset
MBIST map                    PASS     50 macros one to one
SLVT share                   PASS     0.4%, 0.3%, 25.6% (r37 in scratch 29.8%, r23 23.7%)
collars                      PASS     both partitions
floorplan checks             PASS     both partitions (53.2% and 54.2% at the floorplan) and the top
flat timing                  PASS     setup +21.0 ps at SS (``scan_in[91]`` into the limiter), hold +2.1 ps at FF (an MBIST fail flag of ``u_slice1``), every mode
IR drop over the levels      PASS     at most 0.97% (VSS at ``u_slice3``), the top alone 1.11% VDD and 1.22% VSS
input edges                  PASS     every partition input meets setup with the 150 ps edge
clock arrival over levels    FAIL     one top register at ``u_slice1``'s pins +40.4 ps at FF (row ``clock_levels``)
===========================  =======  ==========================================================================

The clock check fails on a single register::

    FAIL: func/fast/clk: the top's registers at u_slice1's pins are up to +40.4 ps from the top's mean
    FAIL: mbist/fast/clk: the top's registers at u_slice1's pins are up to +40.4 ps from the top's mean

It is ``u_pixel_path/slice_data[31]$_DFF_P_``, +8.7 ps at SS and +40.4 ps at FF, where the next register of that side lies at +9.1 ps. Its clock comes from ``clkbuf_leaf_32_clk_regs`` (BUFx24, SLVT) at (19.9, 419.3) um, with the other 12 registers of that leaf beside the buffer, while the register itself stands at (44.4, 369.4) um, about 74 um of wire away. That wire's delay barely shrinks at FF, as in r21 and r32. The second ECO round moves a register off a tree repeater's net (``registers on a branch net moved to a leaf: 0`` here) and tunes whole leaves, but nothing looks for one register far from its own leaf. Every other register of every level lies within 29.5 ps of the top's mean at SS and FF (``u_slice0``'s port registers +29.5 ps at FF, the limiter's -25.6 to +27.6 ps). Sign-off's own port skew passes at the top (21.0 ps), and flat timing passes in every mode.

What it decides
---------------

One run of ``make signoff`` from a clean clone of commit 689dad0 gives SIGNOFF PASS at ``stripe_slice``, ``limiter`` and ``taimen``, and every own check but the clock arrival across the levels passes in it. That check misses by 10.4 ps on one register, whose cause is named above, and the row ``clock_levels`` comes back to ``signoff/pending`` with this figure and the four attempts (r24, r26, r29, r32 to r37). The design is therefore not signed off on the project's own terms. The fix that the cause calls for, a step of the second round that gives a register far from its leaf a leaf of its own or moves it to the nearest one, was not built, since a top build and its sign-off take about four hours. The input edges close in this run (r30's fix), and the layouts and runs of r38 are the closing databases from which r39 makes the release runs and the hand-off views.
