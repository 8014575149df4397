r41: make signoff from a clean clone of commit a87fbe5 (the leaf wire rule): both partitions fail sign-off
==========================================================================================================

``make -j 3 signoff`` in a fresh clone of commit a87fbe5, empty build folder and HOME, started at 13:58 on 15 cores, beside the scratch work of r40 and r42. A first start of commit 379477c at 13:29 was stopped after 16 minutes, at the partitions' global route, on the tree-stage reading recorded in r40 (a leaf copy at the limiter's west edge).

Tree stage
----------

=============  ======================================  ================================================================
Level          Registers over 40 um at the start       After the fix (``4_leaf_wires.rpt``)
=============  ======================================  ================================================================
stripe_slice   5 (worst 46.3 um)                       2 copies, 3 moves; worst 39.7 um, 0 over
limiter        49 (worst 60.7 um, row store lanes)      13 copies, 36 moves; worst 39.7 um, 0 over
taimen         2 (``slice_data[11]`` 101.1 um,          2 copies; worst 38.7 um (``u_gain_relay/middle_data[4]``), 0 over
               ``slice_eol[0]`` 41.2 um)
=============  ======================================  ================================================================

The top's outlier of this layout is ``u_pixel_path/slice_data[11]``, 101.1 um from ``clkbuf_leaf_36_clk_regs``: the tree builder again hung one register at a partition's pins on a leaf far away, as r38's ``slice_data[31]``.

Partitions' sign-off runs
-------------------------

::

    SIGNOFF FAIL stripe_slice (not signed off): 27 passed; failed: clocks
    SIGNOFF FAIL limiter (not signed off): 25 passed; failed: slack, clocks, electrical

- Slice, ``clocks``: clock pin slew 99.7 ps at TT (at most 60 ps) at ``u_accumulate/final_sums[48]`` and three registers beside it, all on ``clknet_leaf_113_clk``, 26 um from their leaf. That leaf was not touched by the fix; its detailed route carries 19.0 fF of wire against 6.9 fF in r40's rebuild of r38 (the route is about three times as long), and the edge at those pins is 102.8 ps at SS after the detailed route already (26.3 ps in the rebuild). The ECO round did not see it: it checks the Liberty slew limits, not sign-off's 60 ps at clock pins. Port skew passes (37.9 ps of 44.4 ps).
- Limiter: hold -25.7 ps at FF (54 endpoints), clock pin slew 158.8 ps at ``u_settings/first_seen[2]`` (39.6 um from ``clkbuf_leaf_3_clk_regs``, within the rule), port skew 56.5 ps at SS against 44.4 ps (``u_row_store/lane[2].part[0].lane_data[25]``, which the tree stage moved onto a copy of its lane's leaf), and 23 data pins over the 320 ps slew limit at SS in the row buffers' collars. Its ECO round found 25 slew violations, moved or resized 595 cells with every cell free and routed 944 nets again; its own final report gave hold -24.1 ps at FF, on ``u_settings/first_seen[1]`` to ``first_seen[2]``, whose clocks arrive 208.7 ps and 280.3 ps after the edge: the rerouted wire of ``clkbuf_leaf_3_clk_regs`` to ``first_seen[2]`` took 72 ps more than the neighbouring register's clock. In r40's rebuild ``first_seen[2]`` hung on the same leaf, 39.6 um out beside ``u_row_store/beat_first[2]`` (42.3 um), and hold passed (+7.1 ps), with the lane registers on the tree builder's own leaves.

What it decides
---------------

The tree stage's fix holds at every level (no register over the rule), and at the top it takes this layout's far register off its leaf before the tree is balanced. But the rule on distance alone does not catch a leaf wire that the router takes on a long detour, at the main route (slice) or in an ECO round that frees every cell (limiter), and the limiter's lane registers that the tree stage put on copies of their leaves read 56.5 ps of port skew in sign-off. Commit a87fbe5 is not a release candidate. The run was stopped at 16:07 in the top's detailed route, once r42 had shown the ECO round's fix, and the next clean run (r43, commit 2dc15d6) started. Its layouts and reports stay in this machine's cache folder, not in the repository; the figures above are read from them.
