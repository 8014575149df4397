r35: clock arrival across the levels, fourth attempt, step two: another threshold voltage above a late subtree (scratch)
======================================================================================================================

r34 left 41 gain relay registers up to 32.3 ps late at FF, behind the six leaves of the 129 um net of the repeater ``wire3978``. The delay buffer above that net, ``wire3978_delay_0_04075`` (BUFx2 LVT, 2.4 ps of wire ahead of it), stayed in r34, since taking it out was predicted to bring the registers behind it no nearer the mean. This run adds one step to the second round's late subtrees: where the buffer does not come out, each other threshold voltage of the same cell is tried and the one that brings the port registers behind it nearest the mean stays. The cell keeps its outline and pins, so the wires keep their parasitics and the session's measure is exact. Same first-round database as r32 and r34, scratch, 8 threads.

Round
-----

::

    leaf clkbuf_leaf_2_clk_regs late by slow {23.2 24.9} fast {35.8 37.5} ps: wire3978_delay_0_14076 out, 86 port registers behind it from 57.8 to 45.1 ps (predicted)
    leaf clkbuf_leaf_2_clk_regs late by slow {6.9 8.6} fast {26.6 28.3} ps: wire3978_delay_0_04075 from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL (2.4 ps of wire ahead), 86 port registers behind it from 48.6 to 47.0 ps
    surplus hold buffers removed on the pixel inputs: 13
    repaired setup WNS at SS    24.2 ps, hold WNS at SS    18.7 ps, at FF    10.2 ps, hold endpoints failing 0

The threshold-voltage round: 11 swaps, every partition within 26.0 ps; flat setup +15.0 ps, hold +5.4 ps. Final report: setup +24.2 ps at SS, hold +9.9 ps at FF, worst clock pin slew 85.7 ps (``u_slice3/clk``), 9,255 cells, 1,203.9 um2.

Checks
------

``make check-flat-timing``: PASS, setup +14.9 ps at SS (``pix_in_data[40]``), hold +3.7 ps at FF, every mode.

``make check-clock-levels``: FAIL on 0.7 ps. The top's registers at the partitions' pins lie from -27.0 to +13.4 ps at SS and from -15.4 to +30.7 ps at FF; over 30 ps only gain relay registers behind the 129 um net at FF (at u_slice3's pins +30.7 ps, at the limiter's +30.4 ps). Every partition's port registers within 26.0 ps, the top's own port registers within 27.0 ps.

The top's whole sign-off run (4 threads, without ``--record``, 41 min of DRC and 35 of mutants in its 50)::

    PASS  electrical   19 of 19 items passed
    PASS  slack        54 of 54 items passed
    PASS  clocks       24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       2 of 2 items passed
    FAIL  record       16 of 18 items passed
    SIGNOFF FAIL taimen (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

As in r32, every check of the layout passes and ``record`` fails only on cell area and wire length against r23's recorded figures, which a run with ``--record`` writes instead. Sign-off setup slack +15.0 ps at SS, hold +9.9 ps at FF.

What it decides
---------------

The swap took 1.6 ps off in the session's measure and in flat timing (32.3 to 30.7 ps). The leaves behind the long net are late at both corners; r36 tries each late leaf's own buffer at another threshold voltage first, which touches only its registers.
