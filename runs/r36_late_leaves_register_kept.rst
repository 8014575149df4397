r36: the late leaves' own buffers at another threshold voltage, and the register that then stayed on the branch net (scratch, stopped)
==================================================================================================================================

r35 left the gain relay registers behind the 129 um net of ``wire3978`` up to 30.7 ps late at FF. Each of those leaves clocks only its own registers, so its buffer at another threshold voltage moves them alone, and the cell keeps its outline and pins, so the session's measure stays exact. Two scratch runs of the second round on r31's first-round database (8 threads) tried it; both were stopped in the round's routing, once its log showed that the register on the branch net had stayed there, which fails sign-off's clock slew for certain.

Leaves (both runs alike)
------------------------

::

    leaf clkbuf_leaf_2_clk_regs late by slow {23.2 24.9} fast {35.8 37.5} ps: from BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, 37.5 to 32.3 ps
    leaf clkbuf_leaf_1_clk_regs late by slow {21.5 21.7} fast {41.1 41.3} ps: from BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, 41.3 to 35.5 ps
    leaf clkbuf_leaf_73_clk_regs late by slow {23.9 24.3} fast {45.8 46.3} ps: from BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, 46.3 to 40.3 ps
    leaf clkbuf_leaf_0_clk_regs late by slow {14.2 14.8} fast {36.3 36.9} ps: from BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, 36.9 to 31.3 ps
    leaf clkbuf_leaf_72_clk_regs late by slow {24.7 26.9} fast {46.2 48.6} ps: from BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, 48.6 to 42.7 ps

About 6 ps at FF each, in the session's measure, which reads these leaves some 15 ps later than flat timing does once the round's changes are routed (r35: 47.0 ps in the session, 30.7 ps flat).

The register on the branch net
------------------------------

- First run: the round moved the register only where every path through it kept 40 ps of slack, as in r32 to r35. With the leaves faster, the least slack through it was 37.1 ps: ``Register u_gain_relay/limiter_gain_data\[119\]$_DFF_P_ on the branch net net3977 stays there``.
- Second run: the rule took the shift that the move makes instead, the leaf's output arrival less the register's own, against each pin's slack: ``the move (+43.0 ps) would leave -5.9 ps``, and it stayed again. In r32 and r35 the register had moved under the 40 ps rule, and sign-off's slack passed there, so the session overstates the shift: the branch net, rid of its farthest load, is faster once routed again.

What it decides
---------------

A register left on the branch net fails the clock slew limit whatever its paths do, so the round now moves it in every case, logs the predicted slack, and leaves the paths to the threshold-voltage round's flat timing and to sign-off (r37). The cleaner place for the move is the first ECO round, whose routing the second round's extraction would then see; that changes the first round and wants its 64 minutes again, which this session did not spend.
