r44: the new ECO rounds on r38's own layout, and the clock check after them (scratch)
=====================================================================================

Commit 2dc15d6's first and second ECO rounds of the top, in scratch, 8 threads, on the routed top of r40's rebuild of r38 (``5_3_fillcell.odb`` and its ``5_eco.spef``), on r38's partitions as that rebuild made them; then the second round's result extracted (``flow/taimen/levels_extract.tcl``) and ``make check-clock-levels check-flat-timing`` run on that extraction with the partitions' final netlists and SPEF. The threshold-voltage round and the final stage were not run, so the partitions' offsets below are those before the round that sets their clock chains (in r37 and r38 that round brought every partition within 26 to 29.5 ps).

First round
-----------

::

    before   setup WNS at SS     3.9 ps, hold WNS at SS    24.2 ps, at FF    -5.6 ps, hold endpoints failing 12
    Leaf wires at eco_before: 1224 registers, worst 73.7 um (u_pixel_path/slice_data\[31\]$_DFF_P_, from clkbuf_leaf_32_clk_regs), rule 40.0 um, 1 over it
    1 registers see a clock edge over 50 ps on the extracted wires, worst 61.9 ps (u_pixel_path/slice_data\[31\]$_DFF_P_)
    Partition inputs given a tie cell of their own: 25
    eco: register u_pixel_path/slice_data\[31\]$_DFF_P_, 73.7 um from clkbuf_leaf_32_clk_regs (over the rule), given a leaf of its own, leafwire_eco_0 (BUFx24_ASAP7_75t_L), fed from net393
    476 cells added, resized or moved (474 added), 292 routed nets routed again

The round starts as r38's did (setup +3.9 ps, hold -5.6 ps at FF) and adds the same 473 cells and the copy. No leaf lies within 40 um of the register (the nearest, ``clkbuf_leaf_29_clk_regs``, 48.6 um away), so it gets a copy of its leaf, on ``net393``, the net that feeds ``clkbuf_leaf_32_clk_regs``, 25 um from the register.

Second round
------------

::

    before   setup WNS at SS     4.7 ps, hold WNS at SS    22.5 ps, at FF    -0.9 ps, hold endpoints failing 8
    before   port registers: worst 32.9 ps from the mean (u_pixel_path/input_data[46]$_DFF_P_)
    Leaf wires at eco_hold_before: 1224 registers, worst 33.0 um (u_pixel_path/slice_eol\[0\]$_SDFF_PN0_, from clkbuf_leaf_11_clk_regs), rule 40.0 um, 0 over it
    leaf clkbuf_leaf_32_clk_regs (11 port registers): no delay chain and 68.0 ps of wire ahead, kept as it came, slow {22.2 23.5} fast {46.2 47.7} ps from the mean
    leaf leafwire_eco_0 (1 port registers): no delay chain and 53.5 ps of wire ahead, kept as it came, slow {2.7 2.7} fast {28.8 28.8} ps from the mean
    leaf clkbuf_leaf_32_clk_regs late by ...: from BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, 47.6 to 42.1 ps
    Leaf wires at eco_hold: every register within 40 um of its leaf driver and its clock edge within 50 ps; nothing moved
    repaired setup WNS at SS    25.4 ps, hold WNS at SS    10.6 ps, at FF    10.1 ps, hold endpoints failing 0
    200 cells added, resized or moved; 55 routed nets routed again

(The figures of the leaf lines are shortened here to one decimal.)

Clock check across the levels
-----------------------------

``make check-clock-levels``: FAIL. At FF in func and mbist the top's registers at ``u_slice0``'s pins reach +42.0 ps from the top's mean: ``u_pixel_path/slice_data[0]`` to ``[7]`` and the rest of ``clkbuf_leaf_32_clk_regs``'s registers, the leaf that ``slice_data[31]`` left (in r38 those registers lay at about +9 ps, and ``slice_data[31]`` alone at +40.4 ps). The partitions, before the threshold-voltage round, lie up to +39.2 ps (``u_slice3``, SS) and +33.1 ps (limiter, SS) from it. The flat timing check, run by hand on the same sessions (``scripts/flat_timing.py check``) since the failing check stopped make first: PASS, setup +23.7 ps at SS and hold +0.3 ps at FF (``scan_in[75]`` into ``u_slice3``), against r38's +21.0 and +2.1 ps after its threshold-voltage round.

What it decides
---------------

The copy took the register's long wire off its own leaf net and put it on the feed net ahead of the whole leaf: ``net393`` already carried 68 ps of wire delay to ``clkbuf_leaf_32_clk_regs``, and the new branch to the copy made every register of that leaf about 33 ps later at FF. A wire's delay does not scale with the corners wherever it stands, so at the top a copy fed from the old leaf's net moves the drift up a level rather than removing it. The fix that fits is a feed that already passes within reach of the register: the copy should hang on the clock net of the same root that runs nearest to it (the feed of the nearest leaf), or the register should join the nearest leaf within reach where one exists, with the copy's own chain then set by the second round. That step is not written. The clean run r43 carries the copy of commit 2dc15d6 at its top's tree stage, for ``u_pixel_path/slice_data[11]`` of its own layout as in r41, and its clock check will show whether the same drift appears there.
