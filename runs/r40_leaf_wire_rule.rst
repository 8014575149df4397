r40: where r38's late register went far from its leaf, and the leaf wire rule (scratch)
=======================================================================================

r38's databases were not on this machine, so commit 1c914c4 (the flow of r38's commit 689dad0; only records and documents differ) was built again in a fresh clone, from synthesis, 8 threads for the top as in r38: ``make -j 3 ABSTRACT_SOURCE=6_final SCAN_STAGE=6_final SLVT_STAGE=6_final final-taimen``. Its top's tree stage put ``u_pixel_path/slice_data[31]$_DFF_P_`` at (44.44, 369.36) um on the net of ``clkbuf_leaf_32_clk_regs``, with its twelve other registers beside the buffer near (20, 423) um, exactly as r38's record gives them, so the rebuild is r38's layout at that stage.

Where the register went far from its leaf
-----------------------------------------

Distance is from the centre of the leaf buffer's output pin to the centre of the register's clock pin, along x and y (``flow/common/leaf_wires.tcl``, read by a scratch probe at each saved database of the rebuild):

=========================================  ============  ===========================================================
Database                                   Distance      Registers of the top over 40 um
=========================================  ============  ===========================================================
``3_place`` (clock from the port)          n/a           (no tree yet)
tree builder alone (rerun, no hook)        73.7 um       2: ``slice_data[31]`` and ``input_data[116]`` (98.9 um)
``4_cts`` (tree stage with its hook)       73.7 um       1: ``slice_data[31]``
``5_1_grt`` (global route)                 73.7 um       1: ``slice_data[31]``
``5_3_fillcell`` (detailed route)          73.7 um       1: ``slice_data[31]``
ECO rounds, threshold-voltage round        not read      the rebuild was stopped in its first ECO round, to free
                                                         the machine for the clean runs
=========================================  ============  ===========================================================

The tree builder put it there. Run with the flow's settings (``clock_tree_synthesis -sink_clustering_enable``; it chose clusters of up to 30 sinks and a diameter of 50 um), it hung the register on ``clkbuf_leaf_32_clk_regs`` and placed that buffer among the other twelve, 73.7 um from it. No later step that the rebuild reached moved the register or reconnected it, and r38's own record gives the same places in its final layout (register at (44.4, 369.4) um, leaf buffer at (19.9, 419.3) um, its corner rather than its pin): the tree stage's own hook moved ``input_data[116]`` onto the north strip's leaves (the strip step of r21) and left ``slice_data[31]`` alone, since it is no input register of the strip, and the hook's branch-net step of the second ECO round only takes registers on a net that also feeds buffers. Placement had put the register at the slice's pins (u_slice1's ``pix_data`` pins lie on its west edge near y = 370 um), where it stays.

The rule
--------

The fix therefore belongs to the tree stage, and to every stage after it that can move a register: a rule on the wire from a leaf driver to a register's clock pin that every level keeps, and a step that restores it. The measured wire delays of the rebuild's routed partitions (extracted parasitics of their ECO round, each register's clock pin against its driver's output, both corners):

============  ==========  ====================  ====================
Distance      Registers   stripe_slice (ps)     limiter (ps)
============  ==========  ====================  ====================
0 to 10 um    5,373       1.4 / 1.6 / 4.7       1.6 / 1.7 / 5.4
10 to 20 um   86          2.5 / 2.7 / 4.0       2.9 / 3.2 / 5.4
20 to 30 um   43          4.2 / 4.3 / 11.3      4.8 / 5.0 / 5.3
30 to 40 um   13          3.2 / 3.3 / 3.7       5.7 / 5.7 / 6.5
40 to 50 um   30          5.2 / 5.3 / 7.8       6.4 / 6.2 / 10.3
50 to 60 um   23          (none)                11.5 / 11.6 / 17.2
60 to 70 um   1           (none)                10.0 / 10.0 / 10.0
============  ==========  ====================  ====================

Each figure is the mean at SS / the mean at FF / the largest at either corner.

The delays at SS and FF agree within half a picosecond, as the one set of interconnect rules makes them. The limiter's registers at 50 to 60 um are those of the row store's gated lanes. The specification (section Clock tree of the top) derives the rule from the kit's resistance and capacitance: a branch of length L to one clock pin adds r·L·(c·L/2 + C_pin) to that register alone, 7.7 ps at 40 um on M2 and 25 ps at 74 um, against at most 6.5 ps measured in the 30 to 40 um band. r38's register, on the rebuild's routed top (extraction of its first ECO round), sees 17.1 ps of wire at SS and 16.2 ps at FF from its leaf buffer's output, between the 11 ps that M4 alone would give and M2's 25 ps; the next register of the top sees 5.7 ps (``u_pixel_path/slice_eol[0]``, 33.1 um). The leaf buffer's drive adds R_leaf·c·L to the whole leaf, 1.7 to 4.8 ps at SS at 40 um, which the leaf's balance takes. 40 um keeps a register's own wire to about 8 ps at both corners; beyond 50 um the measured delays reach 17 ps. The rule is ``LEAF_WIRE_LIMIT = 40`` (um) in the common flow configuration.

The fix, in scratch
-------------------

``keep_registers_near_leaves`` moves each register over the rule onto a leaf within reach under the same root (the same clock gate or port, through buffers and inverters, with the same inversion) whose registers clock within 5 ps of those it leaves, at the worse corner; where none fits, it gets a copy of its leaf buffer, fed from the same net, on the way from the old leaf to the register 15 um inside the rule and clear of the macros, which later registers of the same leaf may join. ``report_leaf_wires`` writes the worst register-to-leaf wire with its register (and its delay at each corner where parasitics are loaded) and stops the stage on a register over the rule.

- Tree stage on the rebuild's placed partitions, first version (copy at the register): the slice 5 registers over (worst 46.3 um), 2 moves and 3 copies, none over after; the limiter 49 over (worst 60.7 um, the row store's lanes), 13 copies and 36 moves, none over after. But the limiter's copy for ``u_row_store/beat_first[2]`` stood at the west edge, on a 90 um feed net from ``clkbuf_4_1__f_clk_regs`` that also feeds ``clkbuf_leaf_6_clk_regs``, whose registers (``u_settings`` configuration registers and the row buffers' collars, port registers) came 11 ps later than in the rebuild at the tree stage. The first clean run (of commit 379477c) was stopped after 16 minutes, at its partitions' global route, on this reading.
- Second version (copy 10 um inside the rule): the limiter's copies were legalised up to 14 um from their points, 17 registers ended over the rule and the stage stopped (``FLW-0925``), as the report should.
- Third version, commit a87fbe5 (copy 15 um inside the rule, output pin on the point, clear of macros, joiners of a fresh copy within 35 um, a second pass after legalisation): the limiter's tree stage ends with every register within 39.7 um, 13 copies and 36 moves. The row buffers' collar registers on ``clkbuf_leaf_6_clk_regs`` still read about 10 ps later at this stage than in the rebuild (estimated parasitics; the limiter's port registers worst 46.1 ps from its own mean against 46.3 ps, 45 over 30 ps against 32). Whether that survives routing and the top's tuning is read in the clean run's clock check.
- The slice's ECO round with the new ``scripts/eco_timing.tcl`` on the rebuild's routed slice (whose tree predates the rule): 5 registers over at the start, 2 moved and 3 copies, routed again (73 cells added, resized or moved, 93 nets), ``Leaf wires at eco: ... 0 over it``.
- ``make test-leaf-wires`` (``scripts/leaf_wires_bad.tcl``) on the rebuild's slice tree database with the rule at 50 um (that tree predates the rule): the report passes as built (worst 46.3 um), then ``u_state/update_address[2]`` is moved from 0.3 um to 70.3 um of ``clkbuf_leaf_62_clk`` and the report stops with ``FLW-0925`` naming it, so the test passes.
- The top's tree stage with the new hook, on a scratch top placed on views of the rebuild's placed partitions (a code test only; those views have no tree, so the stage's own balance is meaningless there): five registers over the rule at the start (worst ``u_pixel_path/slice_data[15]``, 100.7 um), each given a leaf of its own; the stage was stopped in its timing repair, which those views made hopeless.

What it decides
---------------

r38's late register was put 73.7 um from its leaf by the tree builder, and nothing after the tree stage moved it. The rule is 40 um at every level, kept at the tree stage and in each ECO round and reported there. The clean run of commit a87fbe5 (r41) kept it at every level but failed sign-off at both partitions on leaf wires that the router took on detours, which r42 answers in the ECO round; the limiter's collar and configuration registers moving about 10 ps later at the tree stage stays a cost to read in the next clean run (r43).
