# Taimen-SRL

Taimen-SRL is the static-region detector and limiter of an 8K OLED display processor. It finds cells of the picture that stay static over many frames (channel logos, tickers) and lowers their drive smoothly to protect the panel from burn-in. The 8K frame arrives as four stripes of 1,920 columns, one 10-bit RGB pixel per clock per stripe, at 1.125 GHz. The design is SystemVerilog, implemented in ASAP7 with OpenROAD-flow-scripts as a top (`taimen`) with two hardened partitions: `stripe_slice`, placed four times, and `limiter`.

![Placed stripe slice: line buffers and accumulators at the west, eight state banks in facing pairs](runs/pictures/stripe_slice_placed.png)

## Status

**Not signed off. The head's RTL has no layout yet.** Commit 1d2155f mends two faults in the top's crossings (runs/r52_top_crossings.rst): a setting write that starts of frame close together held with `apb_ready` low for as long as they went on, and an MBIST start written as a run ended that was run again while `STATUS` showed the previous run's done. Both lie in the top's own logic; the partitions do not change. Every released layout (1.0 and 1.0.1 below) was built from the RTL before the mends and has both faults. The testbench has a case for each, and a third for the rule that a setting write near a start of frame applies to the same frame in every partition, and each fails on the RTL before the mends.

The clean run of `make signoff` for release 1.1, with the mends and the clock distribution by structure, has built both partitions, and their sign-off runs end in SIGNOFF PASS (r53, commit 1c14669: `stripe_slice` setup +16.3 ps and hold +3.9 ps, `limiter` +44.7 ps and +0.3 ps). The top's global placement diverged in that run (GPL-0305), after routability passes that inflated the few cells outside the top's bands by up to 561%. Commit cc56821 places the top without routability inflation, which converged there too, and the top's tree stage then stopped on its clock shares (FLW-0811): every group's copy of the partitions' latency L stands 10 to 21 ps short at SS of the L in the routed partitions' views, which the stage compares on estimated wires at the top against extracted ones in the views (r53). The saved stages reach the top's placement. Until the top is built and signed off, and the clock check across the levels has run on it, the release has no verdict at the top, no release runs and no hand-off views.

Release 1.1 builds the core clock's distribution by structure at every level (specification, section Clock distribution): each partition's port registers and every `clk` register of the top hang on port trees of equal chains (a first hop at the root, then seven BUFx12 LVT hops with 315 um of wire in all), the top's trunk of the same hops reaches a tap beside each partition's pin and beside each group of its registers, and a clock trim by threshold voltage (LVT, RVT, SLVT on each chain's buffers, every wire kept) runs at the partitions' tree stage and in every level's first ECO round on the extracted wires (r50). The tree stage stops on a share of the 30 ps over its budget; the first ECO round reports the shares as routed and as trimmed without stopping (`CLOCK_SHARES_ROUTED_STOP`), since the trim leaves about 0.4 of each routed offset: in r53 the slice's port registers spread 12.2 ps at SS after the trim (50.3 ps as routed) and the limiter's 20.7 ps (64.4 ps).

Figures below are release 1.0.1's and come from r43 unless another run is named; runs/runs.csv lists every run with its commit, and runs/signoff.csv holds r43's recorded sign-off figures.

The RTL was frozen at commit 439e4f9. Since then two changes have gone into `rtl/`: the collars' idle-window assertions, which only the testbench sees, read shift registers instead of `$past` (commit 81602d2, runs/r22_testbench_time.rst), and the top's crossings (commit 1d2155f, r52). An RTL change needs a reason from a report, a review or a failing test, named in its commit. Each level's die area at the freeze is a goal of the locked limits.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 888.9 ps | sign-off setup slack +21.0 ps slice, +42.4 ps limiter, +28.8 ps top (every mode) | r43 |
| Hold at FF and SS | 0 ps | worst over the corners +4.7 ps slice (shift, FF), +4.1 ps limiter (FF), +8.6 ps top (FF; +10.2 ps at SS) | r43 |
| Flat timing over the levels, func, shift and mbist at SS and FF | 0 ps | setup +21.0 ps (SS), hold +2.1 ps (FF), in every mode | r43 |
| Pixel latency, input to output port | at most 14 clocks | 12 | r43 (testbench) |
| Sustained throughput | at least 4.0 pixels per clock | 4.0 | r43 (testbench) |
| MBIST, all 50 macros | under 20,000 clocks | 2,666 (start write to done) | r43 (testbench) |
| Forced bit error in one macro | flagged against that macro alone | each of the 50 macros, on RTL and on both partitions' netlists | testbench, gate simulation in r43 |
| Static IR drop | 1.0% per partition, 2.0% top, 3% per rail in all | slice 0.64%, limiter 0.36%, top 0.74% VDD and 1.33% VSS; at most 0.97% over the levels | r43 |
| SLVT share | at most 35% of cells | 0.4% slice, 0.3% limiter, 24.7% top (2,117 of 8,555) | r43 |
| Starting utilization | slice 53%, limiter 54% | 53.2%, 54.2% | r43 |
| Scan chains | at most 250 flip-flops, in one partition and clock | slice 20 chains of 132 to 133, limiter 13 of 223 to 224, top 11 (1,220 flip-flops); all 104 shift at the top | r43 |
| Port registers within 30 ps of the mean arrival | 30 ps | **missed**: 13 top registers at `u_slice0`'s pins up to +44.8 ps at FF, 31 of the top's output port registers down to -38.5 ps at SS, `u_slice0`'s port registers -35.1 ps (SS) and +37.1 ps (FF), `u_slice3`'s -32.4 and +31.4 ps; every other register of every level within 29.5 ps; sign-off's port skew 38.5 ps at the top (limit 44.4 ps) | r43 |
| Leaf wire, leaf driver to register clock pin (specification, Clock distribution) | 40 um | worst 39.7 um slice, 39.7 um limiter, 38.8 um top, at the tree stage and after every ECO round | r43 |
| Edge into a partition input | at most 150 ps (input transition budget) | partitions' setup at that edge +26.5 ps (slice), +13.4 ps (limiter); no partition pin over 150 ps in the top's sign-off, whose views carry the limit | r43 |
| Channels between partitions | at most 12 um | 10.22 to 10.27 um | r43 |
| Top outline | 2:1 | 238.68 x 477.36 um | r43 |
| BIST collars | one mux level on inputs, none on read data | both partitions pass the collar check | r43 |
| Testbench mutants | 85% of 30, 70% of 20 in control | slice 90% and 100%, limiter 93% and 80%, top 90% and 90% | r43 |
| RTL coverage | 90% of lines and branches | at least 97.9% at every level | r43 |
| Testbench runs | at most 12, under 40 s together | **missed**: 11 runs, 62.8 s one after another on one CPU (57.6 s before the head's new cases, 44.5 s at e3d4493 beside layout runs); r22's 32.3 s is not reproduced on this machine | r52 |

Routed cell counts are 19,611 per slice, 24,426 for the limiter and 8,555 for the top's own logic: 111,425 cells in all, against the first estimate of 124,000 (runs/r01_first_synthesis.rst).

![Routed top of r43: the west strip, four slices and the limiter as bands](runs/pictures/taimen_routed_r43.png)

Closed in releases 1.0 and 1.0.1: one run of `make signoff` from a clean checkout with every level in SIGNOFF PASS (r38, r43), `signoff run --release` passing at every level (r39, r45), hand-off views built and read back by `make handoff` (r39, r45), the leaf wire rule at every level with its report and the report's test (r40, r43), the partitions' input edges, flat timing in three modes, the top's IR drop, the own checks inside `make signoff`, the locked die-area goals, the SLVT share at every level, the integration notes and routed pictures. Closed at the head: the two crossing faults in the RTL, with a testbench case for each and one for a write near a start of frame (r52); the documents' corrections of the settings that find a logo, the frame divider, input off the geometry, the resets, the APB registers and the MBIST steps; both partitions of release 1.1 in SIGNOFF PASS (r53).

Open: the top of release 1.1, whose tree stage must judge its copies of L on like wires (or build them for the routed views) before its run can go on from its saved placement, and whose global route must show that placement without routability inflation routes, then the own checks with the clock check across the levels, the release runs, `make handoff` and the README's release section on those databases; until then the design is not signed off, and no layout has the crossing mends. The clock arrival across the levels (row `clock_levels` of `signoff/pending`) failed in both releases (+40.4 ps in r38, +44.8 ps in r43, against 30 ps); the structure of release 1.1 is the seventh attempt, and the rest of each routed offset that its trim leaves (spread 12.2 and 20.7 ps at SS in the partitions of r53, against the 8 ps share) needs a size change and a reroute, so the routed share report does not stop. The top's pixel inputs, whose window the first ECO round's north bias and the second round's own hold margin of 4 ps opened in scratch (r50), have not been judged by sign-off. Two shares that the flow does not measure (a partition's L in its views against flat timing, and the flow's extraction against sign-off's) are seen only in the clock check's sum. The testbench's runs take longer than the 40 s allowed (table above). In the testbench, two guards of the status crossing cannot be reached in RTL simulation and their mutants survive (r52).

## Release 1.0.1

Release 1.0.1 is commit 2dc15d6 with the databases that its clean run of `make signoff` built (r43). `signoff run signoff/NAME.toml --release` passes at every level on them (r45: `stripe_slice` 29 checks, `limiter` 29, `taimen` 30), and `make handoff` builds every view from them and reads each back. It changes the physical flow only; the RTL, the constraints and the function are those of release 1.0.

What changed since 1.0, and what it gained or cost:

- The leaf wire rule (specification, section Clock distribution, leaf wires): every register's clock pin within 40 um of its leaf driver, about 8 ps of wire at both corners, from the tree stage of every level on. The tree stage moves a register over the rule onto a leaf within reach, or gives it a copy of its leaf, and reports the worst register-to-leaf wire (`4_leaf_wires.rpt`); each ECO round does the same and reports before and after; each stops on a register over the rule (`make test-leaf-wires`). A register as far from its leaf as release 1.0's late one (74 um) now stops the stage; in r43 the worst wire is 39.7 um in the partitions and 38.8 um at the top (r40, r43).
- Each ECO round clocks a register whose clock edge on the extracted wires is slower than 50 ps at SS from a copy of its leaf beside it, and places its new cells with the old ones locked (r41, r42).
- The ECO round's tie-splitting step gives a tie cell of its own only to the inputs of the partitions that a level names (the top); the kit's macros' tied inputs are left as the flow's own tie repair made them (commit 379477c). In r43 the top's round gave 25 partition inputs a tie cell of their own and the partitions' rounds gave none; the slice's 92 tied macro inputs each have a tie cell from the floorplan stage's own tie repair (RSZ-0042), as its routed layout shows (98 tie cells, none shared by two macro pins).
- Margins against release 1.0 (r38): setup +4.7 ps slice, +2.8 ps limiter, +2.0 ps top; the top's worst hold +3.3 ps; the slice's hold -0.7 ps and the limiter's -3.7 ps (now +4.1 ps, at FF); the top's IR drop from 1.22% to 1.33% of its 2%; flat timing unchanged (+21.0 and +2.1 ps); the top's SLVT share from 25.6% to 24.7%.
- The clock check across the levels fails in both releases. In 1.0.1 it fails on more registers and by more (table above): the rule removed release 1.0's cause, and r43 shows the next ones.

## Release 1.0

Release 1.0 is commit 689dad0 with the databases that its clean run of `make signoff` built (r38); it stays buildable from that commit, whose flow is not the head's. `signoff run signoff/NAME.toml --release` passes at every level on them (r39: `stripe_slice` 29 checks, `limiter` 29, `taimen` 30). One row of `signoff/pending` keeps the release open on the project's own terms:

| Row | Figure | Cause |
|---|---|---|
| `clock_levels` | `u_pixel_path/slice_data[31]` at `u_slice1`'s pins +40.4 ps from the top's mean at FF (+8.7 ps at SS), against 30 ps; every other register of every level within 29.5 ps (r38) | the register stands about 74 um of wire from its leaf buffer `clkbuf_leaf_32_clk_regs`, whose twelve other registers sit beside it, and the wire's delay barely shrinks at FF; the second ECO round moves registers off tree repeaters' nets but not a register far from its own leaf |

`make handoff`, after `make signoff`, delivers for `stripe_slice`, `limiter` and `taimen`: GDS, LEF abstract, Liberty at SS, TT and FF (one session a corner, the partitions' with the 150 ps `max_transition` on each data input), the final netlist, the sign-off runs' SS and FF SPEF (equal files, since the kit has one set of interconnect rules), and an SDC for each of func, shift and mbist whose port delays are numbers against `-clock`, with their reference register named in a comment. It ends by reading every view back in OpenROAD and timing each mode with the hand-off SDC against sign-off's slacks. Built from r38's databases in the clone of r38, with an empty HOME, it read back cleanly and matched sign-off in all 18 setup and hold cases (9 min, 2 jobs; r39).

## Tools

The project needs the machine's OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python module and the installed `signoff` command, which is the project's sign-off: only SIGNOFF PASS counts as signed off. Python 3 with numpy and pytest runs the model.

## Test command

    make ci

`.ci/run` checks for the tools, installs the Python packages and runs it; a rehearsal from a fresh clone of commit 0bf399d (the head's flow; the commits after it change records and documents only), with an empty HOME, passed in 24 min 31 s on 15 cores beside a scratch build (for commit 0575415, the head's RTL and testbench: 31 min 14 s beside the top's layout run, r52; for commit 2a5f4f9: 24 min 47 s; for commit 7159569: 14 min 41 s; for commit 689dad0: 15 min 23 s, r39). The eleven testbench runs took 32.3 s together in r22 (runs/r22_testbench_time.rst); on this machine they take 62.8 s one after another on one CPU at the head, over the 40 s that the statement of work allows (r52). It runs the model's unit tests, `signoff run --only lock,design,bench,coverage,mutants` at every level, the slice through global placement with its floorplan checks, and `signoff run --early` at every level.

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
| `runs/` | table of runs, run records and layout pictures; the trial scripts of scratch runs, outside the build and CI, which ran at the commits that their records name (`runs/r47/` at bf4affa, `runs/r49/` at 2a5f4f9, `runs/r50/` at 9c5d5e3) |

## Main targets

| Target | What it does |
|---|---|
| `make place-stripe_slice`, `place-limiter`, `place-taimen` | synthesis, floorplan and placement of a level; a stage reruns only when its inputs' content changes |
| `make ci` | the checks of the test command |
| `make final-stripe_slice`, `final-limiter`, `final-taimen ABSTRACT_SOURCE=6_final` | back end to GDS, with the timing ECO (`eco-<level>`) on the routed database, the partitions' with their inputs' setup at the 150 ps edge; the top runs a second round that balances its clock branches and repairs hold on extracted parasitics, then a threshold-voltage round (`levels-taimen`) timed flat with every partition copy |
| `make -j 3 signoff` | every level from the checkout to GDS, each partition's sign-off run (`--record`) as soon as it is built, beside the top's build, the top's run once it is built and the partitions' runs have ended, then the project's own checks; the builds go on past a failing level, and the checks run whatever the sign-off verdicts; from a fresh clone it took 4 h 18 min in r38, on 15 cores shared with a CI rehearsal and the release runs, and 4 h 24 min of running time in r43, resumed once from its saved stages |
| `make handoff` | after `make signoff`: for every level, GDS, LEF, Liberty at SS, TT and FF, the netlist, the sign-off runs' SS and FF SPEF and an SDC for each mode that reads without the sign-off command's helper, in `build/handoff`; every view is then read back in OpenROAD and each mode timed against sign-off's slacks (`make test-handoff` breaks one view at a time) |
| `make checks`, `make test-checks` | the project's own checks, and each shown failing on a bad input |
| `make check-levels`, `make test-check-levels` | flat timing, clock arrival and IR drop across the levels |
| `make test-leaf-wires` | the leaf wire report on the slice's tree database: passes as built, then must stop on a register moved 20 um beyond the rule |
| `make check-input-edges`, `make test-check-input-edges` | each partition timed at SS in every mode with its data inputs' 150 ps input transition budget |
| `make pictures` | layout pictures of each level for runs/ |
| `make cases` | regenerate the reference cases from the model |
