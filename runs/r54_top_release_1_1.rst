r54: the top of release 1.1, its sign-off, the checks across the levels, the release runs and the hand-off
==========================================================================================================

Times are UTC on 29 December 2026. This run resumes the clean run of r53 in the same clone (``/work/clean``, build folder under ``/var/cache``, empty HOME), whose partitions were built and signed off at 1c14669 and whose top had stopped at its tree stage (FLW-0811). Each start below is ``make -j 1 ABSTRACT_SOURCE=6_final SCAN_STAGE=6_final SLVT_STAGE=6_final final-taimen``; the partitions' and the views' stages were reused by content every time.

=========  ==========  ==============================================================================
Time       Commit      Event
=========  ==========  ==============================================================================
02:59      f40c4db     the top's tree stage again, copies of L judged only on like wires
03:08      f40c4db     stopped on FLW-0811 as before: the flow unsets ``ABSTRACT_SOURCE`` before each stage, so the stage read no views' stage
03:38      70d41d7     the tree stage again with ``TOP_VIEWS_STAGE``; passed its shares (0 over budget)
03:40      f40c4db     release run of ``stripe_slice``: SIGNOFF FAIL on ``record`` alone (cell area 2,715.2 um2 against 2,596.9 recorded in release 1.0, power, wire length)
03:51      f40c4db     partitions' sign-off runs again with ``--record`` (``make signoff-stripe_slice signoff-limiter``)
03:55      70d41d7     the top's global route stopped in its hold repair: DPL-0036 on ``hold4746``, ``hold4747``, ``clock_north_1_hop5``
03:58      6918c75     the top again from its floorplan, fences of the pixel port registers five rows high
04:35      6918c75     both partitions' sign-off runs in SIGNOFF PASS; runs/signoff.csv committed (57e2c7d); partitions' release runs started
04:39      6918c75     the top's global route without overflow: setup -1.8 ps at SS (TNS -12.0 ps), hold +4.0 ps at FF
05:10      57e2c7d     ``limiter`` release run: SIGNOFF PASS, 29 checks
05:27      57e2c7d     ``stripe_slice`` release run: SIGNOFF PASS, 29 checks
05:32      6918c75     the top's detailed route: 0 violations after four iterations (52 min on 8 threads, beside the release runs)
06:33      6918c75     the first ECO round routed (676 cells, 322 nets; 56 min)
07:33      6918c75     the threshold-voltage round stopped: flat hold -2.6 ps at FF (see below)
07:46      5d54b99     the top resumed at the threshold-voltage round with a hold repair by slower flavours
=========  ==========  ==============================================================================

Copies of L at the tree stage
-----------------------------

In r53 every group's copy of the partitions' latency L stood 10 to 21 ps short at SS of the L in the views, which come from the routed, extracted partitions, while the copies were timed on the tree stage's estimated wires. The partitions' own reports give the cause: routing lengthened their L by 7 to 13 ps at SS between their tree stage and their routed layout. Commit f40c4db judges a copy against the views only where both lie on wires of one kind: at the tree stage with views of placed partitions, in the first ECO round with views of routed ones. Where they differ, the report writes the comparison with a line that says so, and does not count it over the budget. The taps' spread and each group's leaf spread are judged as before.

The first try did not change the outcome: ORFS unsets its own variables, ``ABSTRACT_SOURCE`` among them, before each stage, so the tree stage saw no views' stage and judged as before. Commit 70d41d7 passes it as ``TOP_VIEWS_STAGE`` to the tree stage and the first ECO round, and the share report stops on FLW-0824 where it is not set (seen on a stub of ``utl::error`` in ``tclsh``: the procedure stops with that message when the variable is absent, and gives 1 for like and 0 for unlike wires in all six pairings of views and stages).

The tree stage of 6918c75 on the floorplan below (``4_clock_shares.rpt``, ps):

========================  ==================  ==================
                          SS                  FF
========================  ==================  ==================
taps, 15, spread          3.6 (budget 6)      3.3
groups' L                 317.8 to 320.7      200.5 to 202.9
views' L, slice; limiter  329.7; 337.3        210.9; 213.9
partitions' offsets       +9.0 to +16.5       +8.0 to +11.3
groups' offsets           -1.6 to +2.3        -1.4 to +2.2
========================  ==================  ==================

An offset is the tap's arrival plus its L against the mean of the top's registers: the sum that the clock check across the levels judges, and that the first ECO round trims on the extracted wires.

The north strip
---------------

The top's global route repairs hold after routing on the global routes' parasitics. In the top of 70d41d7 it found 258 endpoints, its table's worst at the pixel inputs (``u_pixel_path/input_data``), and its legalisation could not place two of its buffers and a clock hop of the north group at the strip's east end (DPL-0036). The rows tell why (read on the tree stage's database): beside a partition the strip has 20 rows, the partitions' halo takes five, and the fence of the pixel port registers took the outer ten, so the port buffers, the north group's tree (65 buffers on 8 leaves, new in release 1.1) and the tree stage's hold buffers shared five rows, used to 73 to 92% of their length between x = 190 and 238 um, while the fence's ten rows held the registers in under two rows' worth. Commit 6918c75 fences the outer five rows (``flow/taimen/bands.tcl``); the top ran again from its floorplan.

Partitions' record
------------------

The release run's ``record`` check compares a run's main figures with runs/signoff.csv, which still held release 1.0's. Release 1.1's clock structure moved the slice's cell area by 4.6%, its power by 3.3% and its wire length by 4.0%. The partitions' sign-off runs of ``make signoff`` (``signoff-stripe_slice``, ``signoff-limiter``, with ``--record``) ran again on the unchanged layouts of r53, passed (28 checks each) and wrote the file, committed as 57e2c7d; the partitions' release runs followed.

The top's route and ECO rounds
------------------------------

Global route: no overflow on any layer (M2 5.8%, M7 9.2% of the derated resources), 208,582 um; on its parasitics setup -1.8 ps at SS (TNS -12.0 ps), hold +4.0 ps at FF. Detailed route: 0 violations after four iterations, 195,058 um.

First ECO round, on the extracted wires (``5_clock_shares_routed.rpt``, ``5_clock_trim.rpt``, ``5_eco_timing.rpt``): as routed, the taps spread 35.1 ps at SS, and every group's L came out shorter on the extracted wires, 288.7 to 317.4 ps at SS against 317.8 to 320.7 ps at the tree stage, where the partitions' L grew. The top routes its clock on M4 to M7 (the global route has M8 in range at no capacity). The copies of L, now judged on like wires, stand 12.7 to 48.2 ps short of the views' L at SS; the round writes them and does not stop (``CLOCK_SHARES_ROUTED_STOP`` 0). The offsets as routed ran from -31.8 to +29.1 ps at SS; the trim (406 swaps) took the taps to -3.7 to +9.4 ps of their targets at SS. Timing after the trim: setup +22.4 ps at SS, hold -1.6 ps at FF with 3 endpoints; the round buffered 275 nets for slew (605 buffers, from the partitions' 150 ps input limit) and 31 hold endpoints (35 buffers), and routed them again without a marker.

Second ECO round (``5_eco_hold.rpt``): before, setup +5.3 ps at SS and hold -11.1 ps at FF (one endpoint); each partition's port registers lay within -2.5 to +5.0 ps of the top's mean on average (ranges -14.8 to +17.9 ps); after repair setup +6.6 ps, hold +6.5 ps at SS and +2.1 ps at FF, 65 cells, 61 nets routed again.

Threshold-voltage round
-----------------------

Timed flat with every partition copy, each partition lay within 18.1 ps of the top's mean at both corners, under the round's 22 ps target, so no clock chain was swapped. Setup at SS was +2.5 ps, and the setup repair moved 12 of the top's cells (pixel input buffers) to SLVT for +4.5 ps. Flat hold at FF was -2.6 ps before any swap (a session of the round's script with a report added, run separately on the same inputs): ``scan_in[92]`` and ``scan_in[91]`` into the limiter's first scan flip-flops (``u_limiter/u_settings/pending_columns[2]``, ``[5]``), -2.6 and -2.4 ps, and ``scan_in[89]`` +0.8 ps. The launch counts from the top's input delay at 367.6 ps, the capture clock in the limiter arrives at 485.4 ps, and nine hold buffers inside the limiter carry the path; the second ECO round's views gave it +2.1 ps. The closing notes of the sign-off command say as much: hold inside a block read 4 to 6 ps worse in flat timing than alone. The round stopped, as written, on hold below zero.

Commit 5d54b99 repairs hold in the round as it repairs setup, without moving a wire: at FF, while flat hold is under 1 ps, the slowest cell of the top on the worst path that has a slower flavour moves one step (SLVT to LVT, LVT to RVT), and a last session at SS times setup with every swap. Here the only top cell on the two paths is the port buffer (``input385``, ``input384``, BUFx2 LVT).

The round of 5d54b99 (``5_levels_swaps.rpt``) made 15 swaps: 12 for setup and 3 for hold (``input385``, ``input384`` and ``input381`` to BUFx2 RVT). Flat hold at FF came to +0.9 ps, short of the 1 ps margin, when the worst path had no cell of the top left with a slower flavour; the round writes that as "hold not repaired" and goes on, since hold is above zero.

=====================  ===========  ==========
Flat, after the round  SS           FF
=====================  ===========  ==========
setup                  +4.5 ps      +116.1 ps
hold                   +11.0 ps     +0.9 ps
=====================  ===========  ==========

The final stage ended at 08:07: 9,897 cells of the top, 1,312.0 um2, worst clock pin slew 35.5 ps over the corners, setup +6.6 ps at SS and hold +6.5 ps at FF on the partitions' views.

Sign-off and own checks
-----------------------

``signoff run signoff/taimen.toml`` (``make signoff-top-run``, 4 jobs, with ``--record``) ended at 09:49 in SIGNOFF PASS, 29 checks. The clone that held the figures it wrote to runs/signoff.csv was replaced with the machine before they were committed. The same command ran again at 5d54b99 on the same databases into a folder of its own (``build/signoff/taimen-record``), and its figures were committed.

The own checks (``make -k -j 2 checks check-floorplan-stripe_slice check-floorplan-limiter check-floorplan-taimen check-flat-timing check-clock-levels check-input-edges test-leaf-wires``, then ``make check-ir-levels`` once the top's run had ended) all passed. The clock arrival across the levels passes for the first time in a signed-off layout. Every port register of every level lies within 30 ps of the mean arrival at the top's registers in every mode and at both corners (``build/levels/clock_levels.txt``, func)::

  func at slow, clk: mean arrival 620.5 ps at the top's registers
  level      port registers   from mean
  top              248     -3.9    +17.1
  u_slice0         251     -8.1     +4.1
  u_limiter        569    -15.3     +5.8
  u_slice0   pins: top's registers 118, -14.2 to +23.3 ps from the mean; widest pair 31.4 ps
  func at fast, clk: mean arrival 396.0 ps at the top's registers
  u_limiter        569     -4.8    +18.1
  u_limiter  pins: top's registers 428, -9.3 to +12.3 ps from the mean; widest pair 27.4 ps
  PASS: every level clocked, and every port register within its limit of the top's mean

========================================  ===================  ==================  ===================
Figure                                    r43 (release 1.0.1)  r54, SS             r54, FF
========================================  ===================  ==================  ===================
worst register from the top's mean        +44.8 ps (FF)        +23.3 ps            +18.1 ps
top's port registers                      -38.5 to +17.3 ps    -3.9 to +17.1 ps    -2.0 to +12.1 ps
slices' port registers, widest            -35.1 to +37.1 ps    -9.9 to +4.1 ps     -5.9 to +13.3 ps
limiter's port registers                  -29.3 to +29.5 ps    -15.3 to +5.8 ps    -4.8 to +18.1 ps
========================================  ===================  ==================  ===================

Flat timing with every partition copy passes in every mode: setup +4.5 ps at SS, hold +0.9 ps at FF (r43: +21.0 and +2.1 ps). Static IR drop over the levels is at most 0.98% of 3% (``u_slice3``, VSS), the top alone 1.71% (VDD) and 1.79% (VSS) of its 2% (r43: 0.74% and 1.33%). The SLVT share of the top is 31.9% of its 35% (r43: 24.7%), 0.8% in the slice and 0.9% in the limiter. Scan shifts through all 104 chains at the top, the reset run and the MBIST map pass, both collars pass, the partitions' inputs meet setup at their 150 ps edge (+27.9 ps slice, +29.2 ps limiter), the floorplans pass (utilisation 53.2% and 54.2%, channels 10.22 to 10.27 um), every register lies within 40 um of its leaf driver (39.7 um slice, 39.6 um limiter, 30.5 um top), and the leaf wire report stops on a register moved 20 um beyond the rule.

Sign-off figures of the three levels (``report.json`` of each full run):

===================  ==================  ==================  ==================
Figure               ``stripe_slice``    ``limiter``         ``taimen``
===================  ==================  ==================  ==================
setup, SS            +16.3 ps            +44.7 ps            +4.5 ps
hold, worst corner   +3.9 ps (FF)        +0.3 ps (FF)        +3.4 ps (FF)
port skew            28.2 ps             36.4 ps             17.1 ps
IR drop              0.64%               0.72%               1.79%
power (estimate)     84.5 mW             25.0 mW             377.7 mW
placed cells         20,790              26,229              9,897
mutants, all; ctrl   27/30; 20/20        28/30; 16/20        27/30; 18/20
===================  ==================  ==================  ==================

The margins are thin at the top: setup +4.5 ps at SS on the pixel inputs (``pix_in_data[28]``), where the round's SLVT swaps stand, and hold +0.9 ps flat at FF on ``scan_in[92]`` into the limiter.

Release runs and hand-off
-------------------------

=====  ==========  ==============================================================================
Time   Commit      Event
=====  ==========  ==============================================================================
08:07  5d54b99     the top's final stage done; the top's run of ``make signoff`` and the own checks started
08:17  5d54b99     own checks: every one passes, the clock check across the levels included
09:49  5d54b99     the top's sign-off run: SIGNOFF PASS, 29 checks
14:57  5d54b99     the clone was replaced with the machine's checkout; cloned again at 5d54b99 into the same path, every stage up to date by content; ``make check-ir-levels`` passes
15:30  5d54b99     ``make handoff``: every view of every level written and read back (33 min, 2 jobs, beside the next run)
16:37  5d54b99     the top's sign-off run again with ``--record`` (``build/signoff/taimen-record``): SIGNOFF PASS, 29 checks, every figure as at 09:49 but the testbench's time
17:25  fd3b423     the top's release run started (runs/signoff.csv with the top's figures)
18:47  fd3b423     the top's release run: SIGNOFF PASS, 30 checks (82 min, 4 jobs, beside a CI rehearsal)
=====  ==========  ==============================================================================

``make handoff`` wrote the GDS, LEF, Liberty at SS, TT and FF (each corner in a session of its own), netlist, SS and FF SPEF and the SDC of each mode for every level, and read each back: all 18 setup and hold cases match sign-off's slacks (the top's func hold at FF, for example, 3.432 ps as in sign-off). The partitions' release runs passed at 57e2c7d (29 checks each, 05:10 and 05:27).

``signoff run signoff/taimen.toml --release`` passed at fd3b423, whose flow is 5d54b99's (30 checks, the record check within its bars of runs/signoff.csv). With the partitions' release runs, every level of release 1.1 passes its release bars.

Weaknesses and what was not checked
-----------------------------------

- The comment at the top of ``flow/taimen/clock_shares.tcl`` said that routing lengthens the top's groups as it lengthens the partitions'. In this run it did not: the groups' L as routed was 288.7 to 317.4 ps at SS against 317.8 to 320.7 ps at the tree stage, and every copy stood 12.7 to 48.2 ps short of the views' L. The trim meets the target through the taps' arrival, so the check passes; the comment is corrected in the commit after release 1.1 (acdbc46), which changes no other line of the flow.
- The routed spread of the partitions' port registers (12.2 ps slice, 20.7 ps limiter at SS) is still over the 8 ps share, and the top's taps spread 57.6 ps as trimmed at SS, since each tap's target includes its partition's or group's L. The clock check judges the sum and passes.
- The mutants that survive in the sign-off runs, each within the bar, are listed with their places: slice 5 (``slice_update.sv:209``, ``writeback_pending`` stuck at 1), 10 (``slice_window.sv:68``, ``line1_word[4]``), 24 (``slice_accumulate.sv:94``); limiter 9 (``row_buffer_ram.sv:42``, lane gate clock inverted at ``u_row1``), 13 (``limiter_row_store.sv:265``, ``ramp_valid``), and in control 90 (``limiter_settings.sv:117``, ``quiet_count`` reset), 104 and 106 (``limiter_row_store.sv:110`` and 116, ``write_pending``), 107 (``limiter_position.sv:114``, ``write_slot``); top 3 (``top_config_source.sv:65``, ``reload_step[1]``), 8 (``slice_settings.sv:68``, ``pending_enter_frames`` reset value in ``u_slice3``), 28 (``row_buffer_ram.sv:42``, ``u_row1`` collar ``ram_ce`` stuck at 1), and in control 90 (``slice_update.sv:209``, ``finish_2``), 98 (``limiter_row_store.sv:116``, ``write_pending``). No better test was written for them in this release.
- The testbench's runs took 59 s in the top's run (sign-off's note: over 40 s).
- The own check scripts ran on these databases as they are; ``make handoff`` and the release runs are recorded above. No gate-level simulation beyond sign-off's own was run.

Files
-----

Excerpts of this run's reports, copied from its build folder, are in runs/r54/: the checks across the levels (``clock_levels.txt``, ``flat_timing.txt``, ``ir_levels.txt``, ``input_edges.txt``), the top's shares at the tree stage (``4_clock_shares_top.rpt``) and as trimmed after routing (``5_clock_shares.rpt``), the threshold-voltage round (``5_levels_swaps.rpt``), the top's final report (``top_final.txt``) and the sign-off runs' check lines and notes of the surviving mutants (``signoff_taimen.txt``, ``signoff_taimen_release.txt``, and ``signoff_partitions.txt``, where the two partitions' runs printed into one log). The routed pictures are runs/pictures/taimen_routed_r54.png, stripe_slice_routed_r54.png and limiter_routed_r54.png (``make pictures PICTURE_STAGE=6_final PICTURE_NAME=routed_r54``); the partitions' layouts are those of r53.
