# Taimen-SRL

Taimen-SRL is the static-region detector and limiter of an 8K OLED display processor. It finds cells of the picture that stay static over many frames (channel logos, tickers) and lowers their drive smoothly to protect the panel from burn-in. The 8K frame arrives as four stripes of 1,920 columns, one 10-bit RGB pixel per clock per stripe, at 1.125 GHz. The design is SystemVerilog, implemented in ASAP7 with OpenROAD-flow-scripts as a top (`taimen`) with two hardened partitions: `stripe_slice`, placed four times, and `limiter`.

![Placed stripe slice: line buffers and accumulators at the west, eight state banks in facing pairs](runs/pictures/stripe_slice_placed.png)

## Status

**Not signed off.** The last run of `make signoff` from a clean checkout is r28, from commit fbd57f6 (runs/r28_make_signoff_clean.rst): both partitions in SIGNOFF PASS, the top in SIGNOFF FAIL on `levels` alone (its run had started beside the slice's; commit e08b423 fixed the order), and two own checks failing, the clock arrival across the levels (44.2 ps against 30 ps) and the partitions' input edges (-6.1 and -2.1 ps). The flow has changed since, and no clean run of this commit has been made: it is the next step, and the design counts as signed off once that run gives SIGNOFF PASS at every level and every own check passes.

What this commit's flow gives, from scratch runs (figures in runs/runs.csv):

- The partitions: their ECO round times input setup at the 150 ps edge; `make check-input-edges` passes (+29.5 ps slice, +4.4 ps limiter) and both partitions' whole sign-off runs pass (r30). Their routed databases are r28's byte for byte (r37).
- The top, on those partitions (r32 to r37): r31 had built it from synthesis and found three faults in the second ECO round, which tuned a tree repeater as a leaf and gave leaves on a 129 um clock wire chains measured without that wire's parasitics (73 registers up to 105.8 ps late), left a register at the wire's far end (185.9 ps of clock slew), and read the pixel inputs' setup from another reference register than sign-off (-3.5 ps flat). The round now tunes true leaves only, adds a first buffer only where the wire into a leaf adds at most 4 ps, takes a delay buffer out above a late subtree or gives it or the late leaves another threshold voltage (which keeps every wire's parasitics), moves the register off the branch net, and reads port slack as sign-off does. r33 rebuilt the top from synthesis on 8 threads and got r31's databases byte for byte up to the end of its first ECO round, so the rounds after it were tried on that database.
- r37, the flow of commit 8fa7dec: `make check-clock-levels` PASS (every level within 28.7 ps of the top's mean at SS and FF), `make check-flat-timing` PASS (setup +15.7 ps at SS, hold +3.7 ps at FF, every mode), SLVT 29.8% of the top's cells, scan shift through all 104 chains (with r28's chain files for the partitions, whose routed databases these are); the top's whole sign-off run passed every check of the layout, with setup +15.7 ps at SS and hold +9.9 ps at FF (r23: +3.8 and +3.7 ps), and failed only `record`, whose figures are r23's until a recording run writes them. r32 and r35, earlier steps of the same round, passed every check of the top's sign-off on the layout (`record` aside, which a recording run writes).

With that evidence the two rows of `signoff/pending` (`clock_levels`, `input_edges`) are taken out at this commit; the clean run judges both checks again, and a row comes back with its figures if one fails. A clean run is expected to take about 4 h 45 min on 15 cores (partitions about 50 min, the top about 3 h as r33 timed it, its sign-off run about 50 min), with `make -j 3 signoff`.

The figures below come from r28 at commit fbd57f6 for what r28 measured, which equal those of r22 (partitions) and r23 (top) that it reproduced, and the partitions' own from r12 and r13 at commit 34bc30c; figures of this commit's flow come from scratch runs and are marked so.

The RTL is frozen at commit 439e4f9. Since then one change has gone into `rtl/`, at commit 81602d2: the collars' idle-window assertions, which only the testbench sees, read shift registers instead of `$past` (runs/r22_testbench_time.rst). From here an RTL change needs a reason from a report, a review or a failing test, named in its commit. Each level's die area at the freeze is a goal of the locked limits.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 888.9 ps | sign-off setup slack +19.7 ps slice, +33.4 ps limiter, +3.8 ps top (every mode) | r12, r13, r23; r28 the same |
| Hold at FF and SS | 0 ps | +3.7 ps slice, +4.9 ps limiter, +3.7 ps top (FF; r19: -26.8 ps on the pixel inputs) | r12, r13, r23; r28 the same |
| Flat timing over the levels, func, shift and mbist at SS and FF | 0 ps | setup +3.8 ps (SS), hold +2.6 ps (FF), in every mode; this flow in scratch +15.7 and +3.7 ps | r23, r28; r37 |
| Pixel latency, input to output port | at most 14 clocks | 12 | testbench |
| Sustained throughput | at least 4.0 pixels per clock | 4.0 | testbench |
| MBIST, all 50 macros | under 20,000 clocks | 2,666 (start write to done) | testbench |
| Forced bit error in one macro | flagged against that macro alone | each of the 50 macros, on RTL and on both partitions' netlists | testbench, gatesim |
| Static IR drop | 1.0% per partition, 2.0% top, 3% per rail in all | slice 0.64%, limiter 0.42%, top 0.82% VDD and 0.76% VSS; at most 0.97% added over the levels | r12, r13, r23 |
| SLVT share | at most 35% of cells | 0.4% slice, 0.3% limiter, 23.7% top (1,998 of 8,439); this flow's top in scratch 29.8% (2,756 of 9,253) | r12, r13, r23; r37 |
| Starting utilization | slice 53%, limiter 54% | 53.2%, 54.1% | r03, r04 |
| Scan chains | at most 250 flip-flops, in one partition and clock | slice 20 chains of 132 to 133, limiter 13 of 223 to 224, top 11 of 79 to 123; all 104 shift at the top | r12, r13, own check |
| Port registers within 30 ps of the mean arrival | 30 ps | top 43.1 ps (south strip, SS; sign-off's limit 44.4 ps); across the levels up to +44.2 ps (u_slice0, FF); this flow in scratch: every level within 28.7 ps at SS and FF | r23, r28; r37 |
| Edge into a partition input | at most 150 ps (input transition budget) | partitions' setup at that edge -6.1 ps (slice), -2.1 ps (limiter); this flow in scratch +29.5 and +4.4 ps, and no partition pin over 150 ps in the top's sign-off with views that carry the limit | r28; r30, r32, r35 |
| Channels between partitions | at most 12 um | 10.22 to 10.27 um | r07 |
| Top outline | 2:1 | 238.68 x 477.36 um | r07 |
| BIST collars | one mux level on inputs, none on read data | both partitions pass the collar check | own check |
| Testbench mutants | 85% of 30, 70% of 20 in control | slice 90% and 100%, limiter 93% and 80%, top 90% and 90% | r22, r23 |
| RTL coverage | 90% of lines and branches | at least 98% at every level | r22, r23 |
| Testbench runs | at most 12, under 40 s together | 11 runs, 32.3 s (machine loaded) | r22 |

Routed cell counts are 19,500 per slice, 24,254 for the limiter and 8,439 for the top's own logic: 110,693 cells in all, against the first estimate of 124,000 (runs/r01_first_synthesis.rst).

![Routed top: the west strip, four slices and the limiter as bands](runs/pictures/taimen_routed.png)

Closed: every level routed to GDS and in SIGNOFF PASS (r22, r23), the top's IR drop and its routing short (r17, r19), the top's hold at its pixel inputs (r21), flat timing in three modes (r23, r28), the own checks inside `make signoff`, the testbench's runs under 40 s (r22), the locked die-area goals, the SLVT share checked at the top as well, hand-off views that read without the sign-off helper and are read back by `make handoff`, the integration notes (`doc/integration.rst`) and routed pictures that show cells and routing. In scratch, on this commit's flow: the clock arrival across the levels (r37, after attempts in r24, r26, r29 and r32 to r36) and the partitions' input edges (r30, after r25). Open: the run of `make signoff` from a clean checkout of this commit, which signs the design off if every level passes in it, and release 1.0 after it.

## Release 1.0

Release 1.0 is not made: it waits for a run of `make signoff` from a clean checkout in which every level passes, and then `signoff run signoff/NAME.toml --release` at every level on that run's databases and `make handoff` built from them. No row of `signoff/pending` stands at this commit; the two that stood until now, with the figures of the last signed-off layouts and the scratch figures that took them out:

| Row (taken out) | Figure of a signed-off layout | Cause | Fix in the flow, and its scratch figure |
|---|---|---|---|
| `clock_levels` | port registers up to 44.2 ps from the top's mean (u_slice0 at FF), against 30 ps (r23, r28) | each partition's clock branch is mostly wire and drifts between SS and FF while its port registers spread over 40 to 51 ps; chains rebuilt in an ECO round sit on new nets without parasitics until routed (r26); a long clock wire behind a tree repeater leaves its leaves late at both corners (r32) | repeaters on the partition clock wires, the second round's leaf and subtree steps, and a threshold-voltage round measured flat on the extracted wires: every level within 28.7 ps, flat timing passing (r37) |
| `input_edges` | partitions' setup with a 150 ps edge on their inputs, -6.1 ps (slice) and -2.1 ps (limiter) (r28) | the partitions were built and signed off with a BUFx2's edge, and the top's views carried no limit; tie cells drove partition inputs across the west strip | the partitions' ECO round times input setup at the 150 ps edge, the top reads views with the limit from its first ECO round on, with a tie cell at each tied partition input: +29.5 and +4.4 ps (r30), no partition pin over 150 ps in the top's sign-off (r32, r35) |

`make handoff`, after `make signoff`, delivers for `stripe_slice`, `limiter` and `taimen`: GDS, LEF abstract, Liberty at SS, TT and FF (one session a corner, the partitions' with the 150 ps `max_transition` on each data input), the final netlist, the sign-off runs' SS and FF SPEF, and an SDC for each of func, shift and mbist whose port delays are numbers against `-clock`, with their reference register named in a comment. It ends by reading every view back in OpenROAD and timing each mode with the hand-off SDC against sign-off's slacks. Built from the databases of r22 and r23 it read back cleanly and matched sign-off in all 18 setup and hold cases (6 min 56 s, 2 jobs). `signoff run --release` has not been run.

## Tools

The project needs the machine's OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python module and the installed `signoff` command, which is the project's sign-off: only SIGNOFF PASS counts as signed off. Python 3 with numpy and pytest runs the model.

## Test command

    make ci

`.ci/run` checks for the tools, installs the Python packages and runs it; a rehearsal from a fresh clone of commit 8fa7dec, with an empty HOME, passed in 14 min 7 s on 15 cores, beside a top build. The eleven testbench runs take 32.3 s together on a loaded machine (45.3 s in r19), under the 40 s that the statement of work allows (runs/r22_testbench_time.rst). It runs the model's unit tests, `signoff run --only lock,design,bench,coverage,mutants` at every level, the slice through global placement with its floorplan checks, and `signoff run --early` at every level.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench and the macro models |
| `model/` | Python reference model; `make cases` writes `tests/cases/` |
| `tests/` | model unit tests and reference cases |
| `constraints/` | SDC per level and mode |
| `flow/` | OpenROAD-flow-scripts configuration and hook scripts per level |
| `scripts/` | flow helpers and the project's own checks |
| `signoff/` | sign-off configuration per level, with the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, MBIST status map, design review |
| `runs/` | table of runs, run records and layout pictures |

## Main targets

| Target | What it does |
|---|---|
| `make place-stripe_slice`, `place-limiter`, `place-taimen` | synthesis, floorplan and placement of a level; a stage reruns only when its inputs' content changes |
| `make ci` | the checks of the test command |
| `make final-stripe_slice`, `final-limiter`, `final-taimen ABSTRACT_SOURCE=6_final` | back end to GDS, with the timing ECO (`eco-<level>`) on the routed database, the partitions' with their inputs' setup at the 150 ps edge; the top runs a second round that balances its clock branches and repairs hold on extracted parasitics, then a threshold-voltage round (`levels-taimen`) timed flat with every partition copy |
| `make -j 3 signoff` | every level from the checkout to GDS, each partition's sign-off run (`--record`) as soon as it is built, beside the top's build, the top's run once it is built and the partitions' runs have ended, then the project's own checks; the builds go on past a failing level, and the checks run whatever the sign-off verdicts; from a fresh clone the flow of r28 took 4 h 18 min on a shared machine, and this flow is expected to take about 4 h 45 min (r33) |
| `make handoff` | after `make signoff`: for every level, GDS, LEF, Liberty at SS, TT and FF, the netlist, the sign-off runs' SS and FF SPEF and an SDC for each mode that reads without the sign-off command's helper, in `build/handoff`; every view is then read back in OpenROAD and each mode timed against sign-off's slacks (`make test-handoff` breaks one view at a time) |
| `make checks`, `make test-checks` | the project's own checks, and each shown failing on a bad input |
| `make check-levels`, `make test-check-levels` | flat timing, clock arrival and IR drop across the levels |
| `make check-input-edges`, `make test-check-input-edges` | each partition timed at SS in every mode with its data inputs' 150 ps input transition budget |
| `make pictures` | layout pictures of each level for runs/ |
| `make cases` | regenerate the reference cases from the model |
