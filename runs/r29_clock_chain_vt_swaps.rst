r29: threshold-voltage swaps on the partitions' clock chains, measured on extracted wires (third attempt, scratch)
=================================================================================================================

The second attempt (r26) left ``u_slice3`` 45.2 ps and ``u_limiter`` 33.6 ps from the top's mean at SS, because its ECO round tuned the chains on new nets that had no parasitics until they were routed (runs/r26_partition_clock_repeaters.rst). The third attempt measures on the routed, extracted layout and changes nothing that routing would have to follow: each buffer of a partition's clock chain may change its threshold voltage (LVT, RVT, SLVT), whose cells in the kit have the same outline and pins, so the wires and their parasitics stay valid.

What ran
--------

All of it ran in scratch on r26's database after its second ECO round (``5_route.odb``, extracted as ``5_after.spef``), with the partitions of r12 and r13, in flat sta sessions set up as ``make check-flat-timing`` sets them up (func mode, one corner a session, one thread).

1. Every buffer between the tree's last shared buffer and each partition's clock pin was listed: 35 cells, the r26 repeater (BUFx12f) and the tuned chain of each partition.
2. One session a corner swapped each of them to each other threshold voltage in turn (``replace_cell``) and took the mean clock arrival at the partition's port registers: 70 swaps a corner, about five minutes.
3. A partition's shift at each corner was modelled as the sum of its swaps' shifts, and every combination of a chain was tried against r26's windows of port registers at SS and FF, keeping the one with the smallest worst offset and, among equals, the fewest swaps. ``u_slice1`` and ``u_slice2`` were already within 24 ps and were left as they were.
4. The twelve swaps chosen were measured together: the shifts came within 0.2 ps of the sum (``u_slice0`` -15.9 ps at SS and -5.5 ps at FF, ``u_slice3`` -25.4 and -9.0, ``u_limiter`` -8.9 and -3.8).

=============================  ======================================
Partition                      Swaps (instance: from, to)
=============================  ======================================
``u_slice0``                   repeater BUFx12f R to L; ``kept_chain_0`` BUFx2 SL to L; ``kept_chain_2`` BUFx4 R to SL
``u_slice3``                   repeater BUFx12f R to SL; ``chain_1`` BUFx2 L to SL; ``chain_2`` and ``chain_3`` BUFx2 L to R; ``back`` BUFx2 L to SL
``u_limiter``                  repeater BUFx12f R to L; ``chain_2`` and ``chain_5`` BUFx4 SL to L; ``back`` BUFx4 L to SL
=============================  ======================================

Moving ``u_slice0`` 16 ps earlier at SS took flat setup from -12.2 ps (r26) to -27.1 ps at SS, on the one path that already missed: ``u_config_sink/cfg_data[10]`` into ``u_slice0/config_data[10]``, launched 47 ps after the top's mean. Four cells of the top on that path went to SLVT (``u_config_sink/_207_`` INVx8, ``wire4533`` BUFx16f, ``load_slew4531`` BUFx12f, ``place3730`` BUFx2), which the same sessions had measured at +36.7 ps for the path, with hold at FF unchanged.

The sixteen swaps were applied to the database with ``swapMaster`` and the flow's final stage (fill, final report and GDS) ran on it in the scratch checkout of r26.

Results
-------

``make check-clock-levels`` and ``make check-flat-timing`` on the final netlist and parasitics (``6_final.v``, ``6_final.spef``) with the r12 and r13 partitions, port registers from the top's mean (ps):

=======================  ==========================  ==========================  ==========================
Port registers           r23 (signed off)            r29, SS                     r29, FF
=======================  ==========================  ==========================  ==========================
top                      -43.1 to +15.1 (SS)         -19.2 to +20.2              -19.1 to +19.2
``u_slice0``             +9.8 to +44.2 (FF)          -19.7 to +20.3              -13.8 to +20.5
``u_slice1``             -4.7 to +29.7 (FF)          -18.2 to +21.8              -20.8 to +13.5
``u_slice2``             -2.3 to +32.1 (FF)          -16.0 to +24.0              -16.9 to +17.5
``u_slice3``             -30.3 to +9.7 (SS)          -20.2 to +19.8              -14.5 to +19.8
``u_limiter``            -18.2 to +32.8 (SS)         -26.2 to +24.8              -25.5 to +26.5
=======================  ==========================  ==========================  ==========================

``PASS: every level clocked, and every port register within its limit of the top's mean``; the worst is the limiter at 26.5 ps (FF), against the specification's 30 ps. Flat timing passes in func, shift and mbist: setup +9.6 ps at SS, hold +3.0 ps at FF (r23: +3.8 ps and +2.6 ps).

The top's whole sign-off run on this layout (``signoff run signoff/taimen.toml`` in a scratch checkout whose build folder named r26's top and views and the r12 and r13 partitions, 3 threads, 58 minutes) ended::

    SIGNOFF FAIL taimen (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, faults

Setup slack +24.8 ps and hold slack +10.3 ps (r23: +3.8 and +3.7 ps), with the clocks check and its port skew, DRC, LVS, IR drop, equivalence, gate simulation and mutants passing. ``record`` fails because runs/signoff.csv holds r23's figures. ``electrical`` failed on 15 partition pins over the 150 ps limit that r26's views carry, all of them ``mbist_cmd[11]`` to ``[15]``, which a TIELO cell in the MBIST controller drives over the whole west strip (up to 327 ps at ``u_slice0``), and on two of the top's own registers, ``u_pixel_path/pix_out_data[78]`` and ``[79]``, with 334 ps at D against the Liberty's 320 ps. Both come from r26's layout, not from the swaps, which moved no wire; runs/r30_input_edges_eco.rst takes up the tied inputs.

The same round, written as a flow stage (``levels-taimen``: ``flow/taimen/levels_extract.tcl``, ``scripts/levels_swaps.py``, ``flow/taimen/levels_apply.tcl``), ran on r26's database by itself: it found the same chains, chose 13 swaps (those of ``u_slice0`` and ``u_slice3`` above, two in the limiter in place of four, and three in ``u_slice2``, which its target of 22 ps also took in), repaired setup with 3 swaps to SLVT on the same path, and measured every partition within 26.5 ps of the mean at SS and FF, setup +8.6 ps at SS and hold +3.1 ps at FF.

What it decides
---------------

Threshold-voltage swaps on the routed chains, measured flat on extracted wires, bring every level within the specification's 30 ps at SS and FF together, where r26's repeaters give the branches enough buffer delay to move with the corners: on r23's branches, which are mostly wire, u_slice0 needs 14 ps at FF for at most 24 ps at SS, and a swap moves a branch two to four times as far at SS as at FF. Commit 7db3049 puts it in the flow, with r26's repeaters and r24's chain tuning back in the top's flow and a tie cell at each partition pin that a constant drives. No clean run of ``make signoff`` has built that flow yet, so the row ``clock_levels`` stays in ``signoff/pending`` with r23's 44.2 ps as the figure of a signed-off layout.
