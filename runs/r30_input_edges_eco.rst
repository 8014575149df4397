r30: input edges at the 150 ps budget, repaired in the ECO rounds (second attempt, scratch)
==========================================================================================

The first attempt (r25) rebuilt both partitions with their inputs' setup timed at the 150 ps edge from placement on: the slice then failed sign-off's port skew (49.2 ps), and the top's placement diverged on views that carry the limit (runs/r25_closing_runs_stopped.rst). The second attempt leaves placement, the tree and routing as they were and repairs the input edges where the layout is routed and extracted, on both sides of each partition pin.

Partitions
----------

The partitions' timing ECO round (``scripts/eco_timing.tcl``) now loads the routed database without the routed SDC and reads only the partition's flow SDC with ``timed_input_edge`` set, so that the data inputs carry the 150 ps edge on their setup (and the BUFx2 on their hold), and it repairs setup below 12 ps rather than below zero: ``make check-input-edges`` reads the inputs' setup about 4 ps worse on the final extraction than the round does on its own. The routed SDC had given every input a driving cell, which overrode the transition: a first try that only set ``timed_input_edge`` saw +15.9 ps where the check sees -6.1 ps.

It ran in scratch twice, with the 4-thread settings of the flow: first as an extra round on r22's finished databases, then as the round itself from r22's routed databases (``5_3_fillcell.odb``), which is what the flow now does.

==============================================  ==================  ==================
                                                ``stripe_slice``    ``limiter``
==============================================  ==================  ==================
round's setup at SS before repair               -8.3 ps             -9.3 ps
cells added or resized by the round             56 (18 added)       228 (12 added)
``make check-input-edges``, worst at SS         +29.5 ps (r22:      +4.4 ps (r22:
                                                -6.1 ps)            -2.1 ps)
sign-off timing (``--only timing``): setup SS   +16.7 ps (+19.7)    +39.6 ps (+33.4)
sign-off timing: hold                           +3.7 ps (+3.7)      +7.8 ps (+4.9)
sign-off clocks check (port skew included)      PASS                PASS
==============================================  ==================  ==================

The slice gives 3.0 ps of setup for the budget edge; nothing else moved. The round touches no clock net, so the port registers keep the tree's arrivals, and the port skew that stopped r25 passes. The whole sign-off runs of the two databases from the flow's own round (scratch, 2 threads each) passed::

    SIGNOFF PASS stripe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS limiter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``record`` passing against runs/signoff.csv (r22's figures).

Top
---

The top's sign-off run with views that carry the limit (``electrical`` and ``slack`` on r23's layout, views of r22 with ``max_transition`` 150 ps on each data input) failed::

    fail slew/func/SS: 20 pins over; worst u_slice0/mbist_cmd[13] 0.362 ns (at most 0.15), u_slice0/mbist_cmd[11] 0.3101 ns (at most 0.15)

Of the 20, eleven are ``mbist_cmd[11]`` to ``[15]``, which the MBIST controller ties low: one TIELO cell drives each of them into all five partitions across the west strip, and the second ECO round leaves constant inputs alone. The rest are signals at 152 to 185 ps (``u_slice3/cfg_data[14]``, ``u_limiter/gain_data[108]``), which that round had measured under 150 ps on its own extraction. Setup and hold passed in every mode. r26's scratch layout, whose views carried the limit from placement on, failed on the tied inputs alone (15 pins, up to 327 ps at ``u_slice0/mbist_cmd[14]``; runs/r29_clock_chain_vt_swaps.rst).

The top's first ECO round now gives every partition input that a tie cell drives a tie cell of its own beside its pin, and it runs on views that carry the limit, so that its ``repair_design`` buffers every other slow edge on the extracted wires. The top's flow reads views without the limit up to routing, where the placement diverged with it (r21, r25), and views with it from the first ECO round on, at the final stage and in sign-off (``build/flow/taimen/abstracts/limit``).

As one more round on r23's finished database (scratch, 4 threads) the change gave 25 partition inputs a tie cell of their own, found 60 slew violations against the limit and inserted 72 buffers on 59 nets; 799 nets were routed again. The hold margin of that extra round had to come down to 2 ps: at the flow's 8 ps it asked for more hold buffers than the finished top had room for (``DPL-0036``). Detailed routing of the round ended with no marker, and the final stage wrote the GDS. The top's sign-off run of ``parasitics``, ``electrical``, ``slack`` and ``clocks`` on it, with the views of the partitions after their new round (carrying the limit), passed::

    PASS  electrical   19 of 19 items passed, 54 s
    PASS  slack        54 of 54 items passed, 54 s
    PASS  clocks       24 of 24 items passed, 138 s
    figures: period_ns=0.8889 setup_slack_ns=0.007581 hold_slack_ns=0.003701

Every edge into a partition is within 150 ps at every corner and mode; setup is +7.6 ps (r23: +3.8 ps) and hold +3.7 ps. The rest of sign-off was not run on this scratch layout.

What it decides
---------------

The partitions' side holds: both pass the input edges check and sign-off's timing with the new round, the port skew included, at a cost of 3.0 ps of the slice's setup. The top's side needs the tie cells as well as the limit. Both are in the flow now, with the clock round of r29; the design is signed off at the budget only when a clean run of ``make signoff`` with them passes at every level and in ``make check-input-edges``.
