r52: two faults in the top's crossings, their mends and the testbench cases that find them
==========================================================================================

Two faults lay in the top's own logic between the APB domain and the core. Both mends are in commit 1d2155f (``rtl/top_config_sink.sv``, ``rtl/top_apb_regs.sv``, ``rtl/top_status_sync.sv``, and a comment in ``rtl/top_mbist_controller.sv``); the partitions' RTL does not change. The testbench cases are in commits 3c09eb3 and f2e5d38, and each was run against the RTL of e3d4493 (before the mends) and of 1d2155f.

A setting write held by the pixel input
---------------------------------------

``top_config_sink`` sent a held setting only while ``start_in_pipeline`` was low, and ``top_pixel_path`` raises it for a start of frame in any of its three registers. With a start of frame in every cycle, or every second or third, it never fell. The held setting never left, the next request was never taken, and the APB side's crossing never became free, so the next setting write waited with ``apb_ready`` low for as long as the starts of frame went on. The unload on an APB reset and the reload after a reset waited on the same signal.

We now count the cycles that a setting or the unload has waited and send it after four, whatever the pixel registers hold. A start of frame spends three cycles there, and input that follows the geometry has its starts of frame at least 4,096 cycles apart, so for such input the count never reaches four and writes apply as before.

The case in run ``apb`` drives a start of frame in every cycle, every second and every third cycle for 6,000 cycles each, with four setting writes back to back 100 cycles in, and a fourth storm with ``presetn`` pulsed in it. Each write may wait at most 8 ``pclk`` cycles, the settings are read back, and every beat must leave with its flags::

    e3d4493  ERROR start of frame in every cycle: write 3 of 4 (EDGE_MIN = 1) held 519 pclk cycles
    e3d4493  ERROR start of frame every 2 cycles: write 3 of 4 (EDGE_MIN = 2) held 520 pclk cycles
    e3d4493  ERROR start of frame every 3 cycles: write 3 of 4 (EDGE_MIN = 3) held 520 pclk cycles
    e3d4493  ERROR start of frame in every cycle: STATUS 0x03 in the first read after presetn, so the partitions were not unloaded
    1d2155f  writes wait 0, 1, 1, 1 pclk cycles in every storm; settings loaded again 56 pclk cycles after presetn rises

An MBIST start written as a run ends
------------------------------------

The controller enters its report state and raises ``finished`` on one ``clk`` edge, but the APB side saw the end of the run two to three ``pclk`` cycles later. A start written in that window crossed, reached the controller in the report state and was kept as a pending start, while ``STATUS`` showed the old run's done after the write. A driver then read the first run's done and results while a second run was about to start. The two synchronisers could also pass the end one cycle apart, so ``STATUS`` read running and done together, or neither.

The register file now drops a start written while ``STATUS`` bit 2 reads 1 (sampled in the write's setup phase, as a read would be), and ``top_status_sync`` takes the end of a run once both synchronised changes have arrived, keeping bit 2 set until bit 3 is set in the same cycle. A start can therefore reach the controller only after the previous run's done shows, and from its write on ``STATUS`` reads running until the new run's done.

The case in run ``mbist`` writes a second start 224 to 237 ``pclk`` cycles after the first, across the report state and the crossing of the run's end, and reads ``STATUS`` back to back (counts of equal reads given as ``x``)::

    e3d4493  229: 10 x75 | 10 x1, 01 x1, 11 x1, 10 x76, 01 x90      (done, both, then a second run)
    e3d4493  230: 10 x76 | 00 x1, 01 x1, 10 x77, 01 x90             (done, then a second run)
    e3d4493  231: 10 x76 | 11 x2, 10 x76, 00 x1, 01 x90
    e3d4493  224, 227, 234 to 237: one read of 00 at the end of a run
    1d2155f  224 to 233 ignored (done 34 to 135 clk cycles after the write); 234 to 237 start a run (done 2,666 clk cycles after the write)

A write near a start of frame
-----------------------------

A mutant of our own, the wait bound of four cycles replaced by zero (a held setting sent at once, even with a start of frame in the pixel registers), first survived every run: no case checked that a write near a start of frame applies to the same frame in every partition. Only the geometry and the load state are used by both the slices and the limiter, so the case added to run ``settings`` (commit c012c4f) writes ``CELL_ROWS``, alternately 2 and 3, 17 times, each completing at a different ``clk`` edge from 12 before to 4 after the start of frame that reaches the top, and accepts the write from either frame as long as every partition takes it from the same one. The head passes (a write that completes 3 or more edges before the start of frame applies from that frame, one at 2 or fewer from the next); the mutant fails::

    CELL_ROWS = 3 completed 3 clk edges before the start of frame 59: applied from that frame
    ERROR frame 66 beat 17 (line 0, column 17) stripe 1: expected R 961 G 831 B 833 (limited), got R 953 G 825 B 826
    test settings: 478974 clk cycles, 91 frames checked, latency 12 to 12 cycles, 8 errors

Sign-off on the RTL
-------------------

``signoff run signoff/taimen.toml --only lock,design,bench,coverage,mutants`` passed on the head with all three cases (bench 15 of 15 items, coverage 99.42% of lines and 98.53% of branches, 27 of 30 mutants caught and 18 of 20 in control logic, as before; none drawn in the three changed modules survives). ``crossings`` passed on the top's synthesised netlist of 1d2155f (12 items, 83 crossings).

The testbench's runs take longer than the statement of work allows. The two crossing cases add about 1.5 s and the sweep about 3.7 s (``settings`` grows from 133,742 to 478,974 ``clk`` cycles). Run one after another on one pinned CPU at a load under 1, the 11 runs took 57.6 s before the sweep and 62.8 s after it; sign-off's bench reported 51 s on 1d2155f before the cases and 75 s with all three, both beside layout runs. The runs of e3d4493 took 44.5 s the same way at a load of 7 to 9, so r22's 32.3 s is not reproduced on this machine even without the new cases, and the limit of 40 s stands missed.

What is not covered
-------------------

- A wait of five cycles instead of four survives, which the documents allow.
- Two guards in ``top_status_sync`` cannot be reached in RTL simulation: the second cycle of ``run_ending`` and the condition that ``running`` has fallen before an end is taken. They cover the two synchronisers passing the end of a run one ``pclk`` cycle apart, and the synchronisers have no delay in simulation, so both changes always arrive together there. Mutants that remove either guard survive.
- Which offsets of the MBIST case fall in the window depends on the ``clk`` and ``pclk`` phase at the start of its sweep, so an edit of the earlier steps of run ``mbist`` must check the range against the RTL of e3d4493 again.
