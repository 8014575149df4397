r43: make signoff from a clean clone of commit 2dc15d6, resumed at the same commit: every level in SIGNOFF PASS, the clock check fails
======================================================================================================================================

``make -j 3 signoff`` in a fresh clone of commit 2dc15d6 (``/work/clean_run.sh``: empty build folder and HOME), started on 2026-12-27 at 16:08 on 15 cores; beside it ran r44's scratch rounds on 8 threads until 17:22. The landing of that session stopped it at about 18:00, in the top's detailed route (global route done at 17:43 without overflow). The next session resumed it at 18:13 in the same clone, at the same commit, from its saved stages, with the same command and an empty HOME: every stage whose inputs' content was unchanged was taken as it was (the partitions' builds, their views, the top through global route), and the top's detailed route ran again from its global route. The run ended at 20:40 with exit status 2, because one own check failed (below). ``--record`` wrote ``runs/signoff.csv`` from this run. Build and sign-off together took 4 h 24 min of running time (16:08 to 18:00 and 18:13 to 20:40); the partitions' sign-off runs ran twice, since make runs them again on a resume (each time SIGNOFF PASS with the same figures).

Builds
------

============  ==============  ==============  =====================================================================
Level         Build           Sign-off run    Notes
============  ==============  ==============  =====================================================================
stripe_slice  16:08 to 16:59  16:59 to 17:18  tree stage 2 copies, 3 moves; ECO round 6 slow clock edges, 2 copies
limiter       16:08 to 17:20  17:20 to 17:35  tree stage 13 copies, 36 moves; ECO round 1 slow clock edge, 1 copy
taimen        17:22 to 19:47  19:48 to 20:36  views 17:00 to 17:22, tree stage done at 17:29, global route at
                                              17:43; resumed: route 18:14 to 18:40, first ECO round to 19:05,
                                              second to 19:38, threshold-voltage round to 19:44, final to 19:47
============  ==============  ==============  =====================================================================

The partitions' ECO rounds did exactly what r42's scratch reruns did on r41's databases (same inputs and script: 23 and 21 cells added, resized or moved; 4 and 28 nets routed again).

Top. The tree stage found two registers over the leaf wire rule: ``u_pixel_path/slice_data[14]``, 170.2 um from ``max_length3979`` (a repeater that the tree's wire repair put on a branch, so that the register hung on a branch net), and ``u_reset/u_apb_sync/stage1``, 40.3 um from ``clkbuf_leaf_2_pclk``. Each got a copy of its driver (``leafwire_tree_0``, a BUFx12f SLVT fed from ``net3979``, and ``leafwire_tree_1``), and the stage ended with every register within 38.8 um. The first ECO round started at setup -4.7 ps and hold -14.4 ps at FF; its legalisation with the old cells locked failed on four new wire buffers of ``u_pixel_path`` (DPL-0036), so it placed again with every cell free (FLW-0908) and moved 998 cells (471 added), routing 963 nets again. The second round started at setup -11.7 ps and hold -0.9 ps at FF, changed 37 of the 74 port register leaves, gave ``clkbuf_leaf_31_clk_regs`` another threshold voltage (48.1 to 45.4 ps late), and ended at setup +29.9 ps, hold +10.1 ps at SS and +10.2 ps at FF in its own measure (193 cells, 73 nets routed again). Every leaf wire report of the top (tree stage, both rounds before and after) gives 38.8 um as the worst (``u_reset/u_apb_sync/stage2``, 4.4 ps of wire at each corner once extracted) and none over the rule. The threshold-voltage round found ``u_slice0`` and ``u_slice3`` +55.2 and +55.9 ps from the top's mean on flat timing (the second round had measured them within 29.9 ps on the partitions' views) and applied 16 swaps. The final report gives setup +35.4 ps at SS, hold +4.6 ps at FF and +3.5 ps at SS, worst clock pin slew 79.1 ps (``u_limiter/clk``), 8,555 cells and 1,157.7 um2.

Sign-off runs
-------------

::

    SIGNOFF PASS stripe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS limiter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  mutants      2 of 2 items passed, 2481 s
    PASS  drc          3 of 3 items passed, 2898 s
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF PASS taimen: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============  ==============  =====================  ======================  ======  ========  ==========  =========
Level         Setup, SS (ps)  Hold (ps)              IR drop                 Cells   Power     Clock slew  Port skew
============  ==============  =====================  ======================  ======  ========  ==========  =========
stripe_slice  +21.0 (+16.3)   +4.7, shift FF (+5.4)  0.64%                   19,611  81.8 mW   32.8 ps     38.0 ps
limiter       +42.4 (+39.6)   +4.1, FF (+7.8)        0.36%                   24,426  20.8 mW   43.2 ps     44.3 ps
taimen        +28.8 (+26.8)   +8.6, FF (+5.3)        1.33% (VSS; r38 1.22%)  8,555   354.6 mW  22.0 ps     38.5 ps
============  ==============  =====================  ======================  ======  ========  ==========  =========

Figures in brackets are r38's. Clock slew is sign-off's worst at a register clock pin (limit 60 ps) and port skew its spread of the port registers (limit 44.4 ps). The top's hold is +10.2 ps at SS and +8.6 ps at FF; in r38 the worst corner was SS at +5.3 ps.

Own checks
----------

===========================  =======  ==========================================================================
Check                        Result   Figure
===========================  =======  ==========================================================================
scan shift                   PASS     20, 13 and 104 chains (slice, limiter, top with every copy)
reset run (four-state)       PASS     28 control groups known after reset
MBIST map                    PASS     50 macros one to one
SLVT share                   PASS     0.4%, 0.3%, 24.7% (2,117 of 8,555; r38 25.6%)
collars                      PASS     both partitions
floorplan checks             PASS     both partitions (53.2% and 54.2% at the floorplan) and the top
leaf wire report test        PASS     the report stops on a register moved out of reach of its leaf
flat timing                  PASS     setup +21.0 ps at SS (inside ``u_slice3``), hold +2.1 ps at FF (``u_slice1`` into ``u_gain_relay``), every mode
IR drop over the levels      PASS     at most 0.97% (VSS at ``u_slice3``), the top alone 0.74% VDD and 1.33% VSS
input edges                  PASS     every partition input meets setup with the 150 ps edge
clock arrival over levels    FAIL     +44.8 ps at FF and -38.5 ps at SS from the top's mean (row ``clock_levels``)
===========================  =======  ==========================================================================

Worst register-to-leaf wire at each level: 39.7 um in the slice and in the limiter (tree stage and ECO round), 38.8 um at the top (tree stage and both ECO rounds).

The clock check
---------------

``make check-clock-levels`` (``build/levels/clock_levels.txt``) fails in func and mbist on four groups of registers, where r38 failed on one register:
==============================================================  ==============  =========  ========================================
Registers                                                       SS (ps)         FF (ps)    Where
==============================================================  ==============  =========  ========================================
top, 12 at ``u_slice0``'s pins (``slice_data[0]`` to ``[12]``)  +22.6           +44.8      ``clkbuf_leaf_31_clk_regs``, west strip
top, ``slice_data[14]``                                         within 30       +36.7      its copy ``leafwire_tree_0``
top, 31 output port registers ``pix_out_data[15]`` to ``[45]``  -32.3 to -38.5  within 30  the south strip, at ``u_limiter``'s pins
``u_slice0``'s port registers                                   -35.1           +37.1      31 over at SS, 8 at FF
``u_slice3``'s port registers                                   -32.4           +31.4      24 over at SS, 6 at FF
==============================================================  ==============  =========  ========================================

Against the mean of the top's registers (570.2 ps at SS, 362.8 ps at FF), every other register of every level lies within 30 ps: ``u_slice1`` and ``u_slice2`` within 29.5 ps, the limiter within 29.5 ps, ``pclk`` within 5.0 ps. Sign-off's own port skew passes at every level (38.5 ps at the top).

Where they come from, read on the run's reports and databases:

- ``clkbuf_leaf_31_clk_regs`` stands alone in the west strip at (19.9, 424.8) um: no other leaf lies within 73 um of it. The tree reaches it over ``net3978``, 155 um from ``max_length3979`` at (127.8, 472.5) um, which hangs on ``net3979``, 180 um from ``max_length3980`` at (149.8, 375.8) um; both are repeaters of the tree builder's wire repair. On the tree stage's own estimates (r43's ``4_cts.odb``, the flow's clock wire RC, read in scratch with the top's SDC) the leaf's twelve registers clock +82 ps after the top's mean at SS and +94 ps at FF, before any balancing; the balancing can only delay a leaf, and no step of the tree stage looks for a late one. The ECO rounds brought it to +29.9 and +47.5 ps (second round, before its swap), and the second round keeps it as it came since it has no delay chain and 19.5 ps of wire ahead.
- ``leafwire_tree_0``, the copy of the leaf wire rule for ``slice_data[14]``, stands beside ``clkbuf_leaf_31_clk_regs`` and hangs on ``net3979``, with 69.1 ps of wire ahead of it once extracted (second round's report): the copy took the register off the branch net, and its feed is the same long wire. This is the effect that r44 showed on r38's layout.
- ``u_slice0`` and ``u_slice3`` came out of the second round within 29.9 ps in its measure on the partitions' views, but +55 ps on flat timing; the threshold-voltage round brought them to +37.1 and +33.0 ps, as it predicted, with the swaps that it had.
- ``pix_out_data[15]`` to ``[45]`` hang on the south strip's leaves ``clkbuf_leaf_62_clk_regs`` to ``_68``, which have no delay chain and 9.5 to 21.4 ps of wire ahead; the second round keeps such a leaf as it came (its rule since r34, which bounds the error of a new buffer on a wire whose parasitics the session then loses), and measured them -22 to -40 ps from the mean at SS and -10 to +7 ps at FF. The flow's final report gives 38.5 ps (``pix_out_data[24]``) as the worst of the top's port registers.

What it decides
---------------

One run of ``make signoff`` from a clean clone of commit 2dc15d6, resumed once at the same commit from its saved stages, gives SIGNOFF PASS at ``stripe_slice``, ``limiter`` and ``taimen``, and every own check but the clock arrival across the levels passes in it. The leaf wire rule holds at every level, so the cause found in r40 (a register far from its own leaf) is gone from this layout; but the clock check now fails on more registers than in r38 and by more (+44.8 ps against +40.4 ps), because the tree builder fed a whole leaf, and the rule's copy beside it, over two long wires from far away, and no step of the flow answers a leaf that is late at both corners. The row ``clock_levels`` stays in ``signoff/pending`` with the five recorded attempts and this figure. Margins against r38: setup rises at every level (slice +4.7 ps, limiter +2.8 ps, top +2.0 ps) and the top's hold by 3.3 ps; the slice's hold falls by 0.7 ps and the limiter's by 3.7 ps, the top's IR drop rises from 1.22% to 1.33% of its 2%, flat timing is unchanged (+21.0 and +2.1 ps) and the top's SLVT share falls from 25.6% to 24.7%. The release runs and the hand-off views of this run are in r45.
