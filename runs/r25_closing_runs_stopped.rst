r25: closing runs with the new clock tuning and input edges, stopped
===================================================================

Run r25 is ``make -j 2 signoff`` from fresh clones with an empty build folder and an empty HOME, started three times on the commits that carried the first attempt of r24 (runs/r24_clock_branches_both_corners.rst) and the partitions' input edges at the 150 ps budget. None reached the top's routing.

=======  =========  ===========  ========================================================================
Start    Commit     Ended        Why
=======  =========  ===========  ========================================================================
06:00    e5a422c    stopped      a scratch trial showed the chain measurements ignoring the partitions'
                                 feed wires; restarted with the fix (b107740)
06:20    b107740    07:18        the slice's timing ECO stopped in detailed routing with ``DRT-1231``
                                 (no access point on ``u_update/gen_engine[3].u_engine/gain_2[0]/SE``,
                                 a cell whose nets had kept their wires)
07:26    d54422d    stopped      the CI rehearsal of b107740 failed (below); restarted with its fix
07:32    9020ee8    08:39        both partitions to GDS, then the top's global placement diverged
=======  =========  ===========  ========================================================================

The ECO rounds now clear the wires of the cell that the router names and route again (``scripts/eco_route.tcl``). In the last start the slice's round needed it once (``FLW-0994 ... 5 nets of its cells routed again, attempt 2``) and ended with no routing marker. The CI rehearsal of b107740 stopped in the top's early synthesis: the views of placed partitions have an ideal clock and no arrival at the port registers (``FLW-0967``); commit 9020ee8 writes zero latency there, and its rehearsal passed (``.ci/run`` from a fresh clone, empty HOME, 910 s).

What the last start found
-------------------------

Partitions with their inputs' setup timed at the 150 ps budget:

========================================  ==================  ==================
                                          ``stripe_slice``    ``limiter``
========================================  ==================  ==================
``make check-input-edges``, func at SS    +34.8 ps (r12:      +67.0 ps (r13:
                                          -6.1 ps)            -2.1 ps)
flow's setup at SS, with test controls    +16.8 ps            -3.1 ps (4 paths
                                                              from ``scan_en``)
flow's hold at FF                         +8.3 ps             +4.5 ps
port registers, worst from the mean       49.2 ps             25.0 ps
========================================  ==================  ==================

Sign-off's clocks check on the rebuilt slice (``signoff run signoff/stripe_slice.toml --only clocks``) failed::

    fail port_skew/func/SS/clk: 0.049221 ns (at most 0.044445), u_bank4/u_collar/mbist_fail$_SDFFE_PP0P_/CLK at 0.3029, mean 0.2537; 1 of 283 port registers over

That register stands at x = 152.6 um and hangs on ``clkbuf_leaf_118_clk`` at x = 192.9 um, whose net of ten loads takes 88.5 ps at SS where the other leaves take about 50 ps. The tree stage had it within 23.5 ps of the mean (``4_port_registers_repaired.rpt``). Nothing after the tree looks at the port registers again on routed wires, and the partitions' ECO round would be the place for it.

The top's global placement on the views that carry the 150 ps limit stopped with::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

r21 had seen the same at 50 ps. A scratch placement of r23's floorplan on the r12 and r13 views with the 150 ps limit had passed, with a divergence warning (``GPL-0324``), so the limit makes the timing-driven placement unstable rather than failing it every time.

Outcome
-------

Commit 3fcab6e takes the flow back to what r22 and r23 signed off: the partitions' flow times its inputs with the BUFx2, the top's own views carry no slew limit (the hand-off views do), and the top's second ECO round balances its branches as in r23. The closing run from that commit is r27 (runs/r27_make_signoff_closing.rst).

Not checked: the first attempt's tuning on a whole top layout, and sign-off of the rebuilt limiter.
