# Taimen-SRL

Taimen-SRL is the static-region detector and limiter of an 8K OLED display processor. It finds cells of the picture that stay static over many frames (channel logos, tickers) and lowers their drive smoothly to protect the panel from burn-in. The 8K frame arrives as four stripes of 1,920 columns, one 10-bit RGB pixel per clock per stripe, at 1.125 GHz. The design is SystemVerilog, implemented in ASAP7 with OpenROAD-flow-scripts as a top (`taimen`) with two hardened partitions: `stripe_slice`, placed four times, and `limiter`.

![Placed stripe slice: line buffers and accumulators at the west, eight state banks in facing pairs](runs/pictures/stripe_slice_placed.png)

## Status

**Release 1.1 is signed off.** One clean run of `make signoff` (r53 and r54, resumed at later commits from its saved stages, as those records tell) built every level at the flow, RTL and constraints of commit 5d54b99. Each level ends in SIGNOFF PASS, and every own check passes, the clock arrival across the levels included, which failed in releases 1.0 and 1.0.1. `signoff run --release` passes at every level, and `make handoff` builds every view and reads each back (r54).

Release 1.1 has the two mends of the top's crossings (commit 1d2155f, runs/r52_top_crossings.rst), so a setting write is never held by starts of frame that come close together, and an MBIST start written while `STATUS` reads running is ignored. It also builds the core clock's distribution by structure at every level (specification, section Clock distribution). Each partition's port registers and every `clk` register of the top hang on port trees of equal chains, the top's trunk of the same hops reaches a tap beside each partition's pin and each group of its registers, and a clock trim by threshold voltage runs at the partitions' tree stage and in every level's first ECO round on the extracted wires.

Figures below come from r54 unless another run is named. runs/runs.csv lists every run with its commit, and runs/signoff.csv holds r54's recorded sign-off figures.

The RTL was frozen at commit 439e4f9. Since then two changes have gone into `rtl/`: the collars' idle-window assertions, which only the testbench sees, read shift registers instead of `$past` (commit 81602d2, runs/r22_testbench_time.rst), and the top's crossings (commit 1d2155f, r52). An RTL change needs a reason from a report, a review or a failing test, named in its commit. Each level's die area at the freeze is a goal of the locked limits.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 888.9 ps | sign-off setup slack +16.3 ps slice, +44.7 ps limiter, +4.5 ps top (every mode) | r54 |
| Hold at FF and SS | 0 ps | worst over the corners +3.9 ps slice, +0.3 ps limiter, +3.4 ps top (all at FF; top +11.0 ps at SS) | r54 |
| Flat timing over the levels, func, shift and mbist at SS and FF | 0 ps | setup +4.5 ps (SS), hold +0.9 ps (FF), in every mode | r54 |
| Pixel latency, input to output port | at most 14 clocks | 12 | r54 (testbench) |
| Sustained throughput | at least 4.0 pixels per clock | 4.0 | r54 (testbench) |
| MBIST, all 50 macros | under 20,000 clocks | 2,666 (start write to done) | r54 (testbench) |
| Forced bit error in one macro | flagged against that macro alone | each of the 50 macros, on RTL and in sign-off's gate simulation at every level | r54 |
| Static IR drop | 1.0% per partition, 2.0% top, 3% per rail in all | slice 0.64%, limiter 0.72%, top 1.71% VDD and 1.79% VSS; at most 0.98% over the levels | r54 |
| SLVT share | at most 35% of cells | 0.8% slice, 0.9% limiter, 31.9% top (3,162 of 9,897) | r54 |
| Starting utilization | slice 53%, limiter 54% | 53.2%, 54.2% | r54 |
| Scan chains | at most 250 flip-flops, in one partition and clock | slice 20 chains of 132 to 133, limiter 13 of 223 to 224, top 11 (1,224 flip-flops); all 104 shift at the top | r54 |
| Port registers within 30 ps of the mean arrival | 30 ps | every port register of every level within 23.3 ps at SS and 18.1 ps at FF, in every mode (worst: a top register at `u_slice0`'s pins, +23.3 ps at SS; `u_limiter`'s port registers +18.1 ps at FF); sign-off's port skew 28.2 ps slice, 36.4 ps limiter, 17.1 ps top | r54 |
| Leaf wire, leaf driver to register clock pin (specification, Clock distribution) | 40 um | worst 39.7 um slice, 39.6 um limiter, 30.5 um top, at the tree stage and after every ECO round | r54 |
| Edge into a partition input | at most 150 ps (input transition budget) | partitions' setup at that edge +27.9 ps (slice), +29.2 ps (limiter); no partition pin over 150 ps in the top's sign-off, whose views carry the limit | r54 |
| Channels between partitions | at most 12 um | 10.22 to 10.27 um | r54 |
| Top outline | 2:1 | 238.68 x 477.36 um | r54 |
| BIST collars | one mux level on inputs, none on read data | both partitions pass the collar check | r54 |
| Testbench mutants | 85% of 30, 70% of 20 in control | slice 90% and 100%, limiter 93% and 80%, top 90% and 90%, the same with the testbench of 9e713c4 | r54, r57 |
| RTL coverage | 90% of lines and branches | at least 97.9% at every level | r54 |
| Testbench runs | at most 12, under 40 s together | **missed**: 11 runs, 44.9 s one after another on a pinned CPU (58.7 s before the testbench's constant delays); sign-off's bench 44.6 s (slice), 54.1 s (limiter) and 52.9 s (top) beside other work | r55, r57 |

Routed cell counts are 20,790 per slice, 26,229 for the limiter and 9,897 for the top's own logic: 119,286 cells in all, against the first estimate of 124,000 (runs/r01_first_synthesis.rst).

![Routed top of r54: the west strip, four slices and the limiter as bands](runs/pictures/taimen_routed_r54.png)

Closed: one clean run of `make signoff` with every level in SIGNOFF PASS and every own check passing, the clock arrival across the levels included (r53, r54); the two crossing faults in the RTL, with a testbench case for each and one for a write near a start of frame (r52); the leaf wire rule at every level with its report and the report's test; the partitions' input edges, flat timing in three modes, the top's IR drop, the locked die-area goals, the SLVT share at every level, the integration notes and routed pictures. Release runs and hand-off views of release 1.1 (r54). The head's rebuild of the top from its tree stage, byte for byte as release 1.1's (r57).

Open, each listed with its figures in runs/r54_top_release_1_1.rst:

- The testbench's runs take longer than the 40 s allowed: 44.9 s one after another on a pinned CPU since the testbench's delays were made constant (r55). The three large geometries alone need about 21 s, and no frame is dropped to gain time.
- The routed clock shares. After the trim the partitions' port registers spread 12.2 ps (slice) and 20.7 ps (limiter) at SS against the 8 ps share, and the top's groups' copies of the partitions' latency stand 12.7 to 48.2 ps short of the views' at SS on the extracted wires, so the first ECO round writes the routed shares without stopping (`CLOCK_SHARES_ROUTED_STOP`). The trim meets each tap's target through its arrival, and the clock check across the levels judges the sum. Taking the rest needs a size change and a reroute, which the flow does not make.
- Two shares that the flow does not measure (a partition's latency in its views against flat timing, and the flow's extraction against sign-off's) are seen only in the clock check's sum.
- The top's margins are thin: setup +4.5 ps at SS on the pixel inputs, and flat hold +0.9 ps at FF on `scan_in[92]` into the limiter, short of the threshold-voltage round's 1 ps hold margin (the path had no cell of the top left to slow).
- Mutants that survive within the bars (3 in the slice, 6 in the limiter, 5 at the top) have no better test. r56 traces each of them, and none changes what the ports show for input that the specification allows, so no test can catch it at the ports. Two guards of the status crossing cannot be reached in RTL simulation, and their mutants survive (r52).

## Release 1.1

Release 1.1 is commit acdbc46 (its flow, RTL and constraints are those of 5d54b99) with the databases that its clean run of `make signoff` built: the partitions in r53 at commit 1c14669, whose stages the later commits reused because their inputs did not change, and the top in r54 at commit 5d54b99. `signoff run signoff/NAME.toml --release` passes at every level on them (r54: `stripe_slice` 29 checks, `limiter` 29, `taimen` 30), and `make handoff` builds every view from them and reads each back, with all 18 setup and hold cases as in sign-off (33 min, 2 jobs). The head differs from acdbc46 in the flow by one comment of `flow/taimen/clock_shares.tcl`, which said that routing lengthens the top's groups' latency as it does the partitions' (r54 shows them shorter). Stages rerun on their inputs' content, so `make` at the head builds the top again from its tree stage. That build (r57) gave every database byte for byte as r54's (the GDS equal as a layout, the SPEF but for its date), so release 1.1's runs stand for it. The head's testbench also differs (constant delays, commit 9e713c4, r55), and with it the function checks pass at every level and both partitions' whole sign-off runs give SIGNOFF PASS with release 1.1's figures (r57). The top's whole run with it was not repeated.

What changed since 1.0.1, and what it gained or cost:

- The top's crossings (RTL, commit 1d2155f, r52). A held setting write, the unload after an APB reset and the reload after either reset are sent after four `clk` cycles of waiting for a start of frame to leave the pixel registers. An MBIST start written while `STATUS` bit 2 reads 1 is ignored, and bit 2 falls in the cycle in which bit 3 is set.
- The core clock's distribution by structure, with its trim on the extracted wires (specification, section Clock distribution; r47 to r50). The clock arrival across the levels now passes: every port register of every level lies within 23.3 ps of the top's mean at SS and 18.1 ps at FF (r43: +44.8 ps at FF at `u_slice0`'s pins and -38.5 ps at SS in the south strip). The mean arrival at the top's registers grew from 570.2 to 620.5 ps at SS.
- The top's flow: placement without routability inflation (commit cc56821, after GPL-0305 in r53), the copies of the partitions' latency judged only on like wires (commits f40c4db and 70d41d7), fences of the pixel port registers five rows high to leave room for the north group's tree and the hold buffers (commit 6918c75), and hold repair at FF in the threshold-voltage round by moving the top's cells on the worst flat path one threshold voltage slower (commit 5d54b99). The limiter's port tree takes no direct hops (commit 1c14669).
- Margins against release 1.0.1 (r43): setup -4.7 ps slice, +2.3 ps limiter and -24.3 ps top (now +4.5 ps, on the pixel inputs); hold -0.8 ps slice, -3.8 ps limiter (now +0.3 ps) and -5.2 ps top; flat timing from +21.0 to +4.5 ps setup and from +2.1 to +0.9 ps hold; the top's IR drop from 1.33% to 1.79% of its 2%; the top's SLVT share from 24.7% to 31.9% of 35%; estimated power from 81.8 to 84.5 mW a slice, 20.8 to 25.0 mW for the limiter and 354.6 to 377.7 mW at the top; routed cells from 111,425 to 119,286 in all.

## Release 1.0.1

Release 1.0.1 is commit 2dc15d6 with the databases that its clean run of `make signoff` built (r43). `signoff run signoff/NAME.toml --release` passes at every level on them (r45: `stripe_slice` 29 checks, `limiter` 29, `taimen` 30), and `make handoff` builds every view from them and reads each back. It changes the physical flow only; the RTL, the constraints and the function are those of release 1.0.

What changed since 1.0, and what it gained or cost:

- The leaf wire rule (specification, section Clock distribution, leaf wires): every register's clock pin within 40 um of its leaf driver, about 8 ps of wire at both corners, from the tree stage of every level on. The tree stage moves a register over the rule onto a leaf within reach, or gives it a copy of its leaf, and reports the worst register-to-leaf wire (`4_leaf_wires.rpt`); each ECO round does the same and reports before and after; each stops on a register over the rule (`make test-leaf-wires`). A register as far from its leaf as release 1.0's late one (74 um) now stops the stage; in r43 the worst wire is 39.7 um in the partitions and 38.8 um at the top (r40, r43).
- Each ECO round clocks a register whose clock edge on the extracted wires is slower than 50 ps at SS from a copy of its leaf beside it, and places its new cells with the old ones locked (r41, r42).
- The ECO round's tie-splitting step gives a tie cell of its own only to the inputs of the partitions that a level names (the top); the kit's macros' tied inputs are left as the flow's own tie repair made them (commit 379477c). In r43 the top's round gave 25 partition inputs a tie cell of their own and the partitions' rounds gave none; the slice's 92 tied macro inputs each have a tie cell from the floorplan stage's own tie repair (RSZ-0042), as its routed layout shows (98 tie cells, none shared by two macro pins).
- Margins against release 1.0 (r38): setup +4.7 ps slice, +2.8 ps limiter, +2.0 ps top; the top's worst hold +3.3 ps; the slice's hold -0.7 ps and the limiter's -3.7 ps (now +4.1 ps, at FF); the top's IR drop from 1.22% to 1.33% of its 2%; flat timing unchanged (+21.0 and +2.1 ps); the top's SLVT share from 25.6% to 24.7%.
- The clock check across the levels fails in both releases. In 1.0.1 it fails on more registers and by more: +44.8 ps at FF on 12 top registers at `u_slice0`'s pins and -38.5 ps at SS on 31 output registers of the south strip (r43). The rule removed release 1.0's cause, and r43 shows the next ones.

## Release 1.0

Release 1.0 is commit 689dad0 with the databases that its clean run of `make signoff` built (r38); it stays buildable from that commit, whose flow is not the head's. `signoff run signoff/NAME.toml --release` passes at every level on them (r39: `stripe_slice` 29 checks, `limiter` 29, `taimen` 30). The clock arrival across the levels failed in it on one register, and it stood open in `signoff/pending` until release 1.1:

| Row | Figure | Cause |
|---|---|---|
| `clock_levels` | `u_pixel_path/slice_data[31]` at `u_slice1`'s pins +40.4 ps from the top's mean at FF (+8.7 ps at SS), against 30 ps; every other register of every level within 29.5 ps (r38) | the register stands about 74 um of wire from its leaf buffer `clkbuf_leaf_32_clk_regs`, whose twelve other registers sit beside it, and the wire's delay barely shrinks at FF; the second ECO round moves registers off tree repeaters' nets but not a register far from its own leaf |

`make handoff`, after `make signoff`, delivers for `stripe_slice`, `limiter` and `taimen`: GDS, LEF abstract, Liberty at SS, TT and FF (one session a corner, the partitions' with the 150 ps `max_transition` on each data input), the final netlist, the sign-off runs' SS and FF SPEF (equal files, since the kit has one set of interconnect rules), and an SDC for each of func, shift and mbist whose port delays are numbers against `-clock`, with their reference register named in a comment. It ends by reading every view back in OpenROAD and timing each mode with the hand-off SDC against sign-off's slacks. Built from r38's databases in the clone of r38, with an empty HOME, it read back cleanly and matched sign-off in all 18 setup and hold cases (9 min, 2 jobs; r39).

## Tools

The project needs the machine's OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python module and the installed `signoff` command, which is the project's sign-off: only SIGNOFF PASS counts as signed off. Python 3 with numpy and pytest runs the model.

## Test command

    make ci

`.ci/run` checks for the tools, installs the Python packages and runs it; a rehearsal from a fresh clone of commit b9b0cfb (release 1.1's flow and RTL with the testbench of 9e713c4), with an empty HOME, passed in 27 min 59 s on 15 cores with nothing else running (for commit fd3b423, release 1.1's testbench: 28 min 6 s beside the top's release run; for commit 0bf399d: 24 min 31 s; for commit 0575415: 31 min 14 s, r52; for commit 689dad0: 15 min 23 s, r39). The eleven testbench runs took 32.3 s together in r22 (runs/r22_testbench_time.rst); on this machine they take 44.9 s one after another on one CPU (r55), over the 40 s that the statement of work allows. It runs the model's unit tests, `signoff run --only lock,design,bench,coverage,mutants` at every level, the slice through global placement with its floorplan checks, and `signoff run --early` at every level.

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
| `signoff/` | sign-off configuration per level, with the locked limits |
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
