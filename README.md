# Taimen-SRL

Taimen-SRL is the static-region detector and limiter of an 8K OLED display processor. It finds cells of the picture that stay static over many frames (channel logos, tickers) and lowers their drive smoothly to protect the panel from burn-in. The 8K frame arrives as four stripes of 1,920 columns, one 10-bit RGB pixel per clock per stripe, at 1.125 GHz. The design is SystemVerilog, implemented in ASAP7 with OpenROAD-flow-scripts as a top (`taimen`) with two hardened partitions: `stripe_slice`, placed four times, and `limiter`.

![Placed stripe slice: line buffers and accumulators at the west, eight state banks in facing pairs](runs/pictures/stripe_slice_placed.png)

## Status

**Not signed off, on one own check; release 1.0.1 in progress.** Release 1.0 stands as it was: commit 689dad0, whose clean run of `make signoff` (r38, 4 h 18 min, empty build folder and HOME) ends in SIGNOFF PASS at `stripe_slice`, `limiter` and `taimen`, with `signoff run --release` passing at every level on the same databases (r39). Every own check passes in r38 but one: the clock arrival across the levels (`make check-clock-levels`) finds one register of the top, `u_pixel_path/slice_data[31]` at `u_slice1`'s pins, 40.4 ps from the top's mean at FF against the specification's 30 ps. The row `clock_levels` of `signoff/pending` gives the figure, the cause and the attempts.

Release 1.0.1 is to close that row at its cause, and is not finished:

- r40 (runs/r40_leaf_wire_rule.rst): a rebuild of r38's commit shows that the tree builder itself hung that register 73.7 um from its leaf buffer (17.1 ps of wire at SS and 16.2 ps at FF once routed), and that no later step moved it. The specification's clock section now states a rule for every level, derived from the kit's wire resistance and capacitance and the leaf buffers' drive: every register's clock pin within 40 um of its leaf driver (about 8 ps of wire at most, at both corners). The tree stage of every level moves a register over the rule onto a leaf within reach, or gives it a copy of its leaf; each ECO round does the same and reports; each stops on a register over the rule, and `make test-leaf-wires` shows the report stopping on a register moved out of reach.
- r41 (runs/r41_make_signoff_leaf_wires.rst): the clean run of that flow (commit a87fbe5) kept every level within the rule, but both partitions failed sign-off on leaf wires that the router took on long detours: the slice's clock pin slew (99.7 ps at TT against 60 ps) and the limiter's hold (-25.7 ps at FF), clock pin slew and port skew (56.5 ps against 44.4 ps). It was stopped in the top's detailed route.
- r42 (runs/r42_eco_slow_clock_edges.rst): each ECO round now gives a register whose clock edge on the extracted wires is slower than 50 ps at SS a copy of its leaf beside it, and places its new cells with the old ones locked (commit 2dc15d6). On r41's routed partitions, in scratch, the worst clock edges fell to 36.7 ps (slice) and 46.1 ps (limiter), and hold is +4.7 ps and +5.1 ps at FF.
- r43 (runs/r43_make_signoff_closing_candidate.rst): the clean run of commit 2dc15d6 (`make -j 3 signoff`, fresh clone, empty build folder and HOME), started at 16:08. Both partitions end in SIGNOFF PASS (28 checks each): the slice with setup +21.0 ps and hold +4.7 ps, the limiter with setup +42.4 ps and hold +4.1 ps (3.7 ps less than r38) and its port skew at 44.3 ps of 44.4 ps; every register of both within 39.7 um of its leaf. The top was in its detailed route (global route done at 17:43 without overflow) when this landing stopped the run. It resumes from its saved stages at the same commit; the top's verdict, the clock check, the release runs and `make handoff` on its databases are still to come, and so are the README's release 1.0.1 section and the clock table of `doc/integration.rst` with the top's registers at each partition's pins.
- r44 (runs/r44_eco_rounds_on_r38_layout.rst): the new ECO rounds on r38's own layout, in scratch, gave `slice_data[31]` a copy of its leaf, since no leaf lies within 40 um of it; the clock check then failed on the registers that it left, +42.0 ps at FF, because the copy's wire went onto the long net that feeds their leaf. A copy fed from the old leaf's net moves the drift up a level at the top; the step that takes the feed from the clock net nearest the register is not written, and r43's top carries the same kind of copy.

The flow at the head of `main` has therefore not yet passed a clean run: `make signoff` there is r43's flow, and release 1.0 stays buildable from commit 689dad0.

Figures below are release 1.0's and come from r38 unless another run is named; runs/runs.csv lists every run with its commit, and runs/signoff.csv holds r38's recorded sign-off figures.

The RTL is frozen at commit 439e4f9. Since then one change has gone into `rtl/`, at commit 81602d2: the collars' idle-window assertions, which only the testbench sees, read shift registers instead of `$past` (runs/r22_testbench_time.rst). From here an RTL change needs a reason from a report, a review or a failing test, named in its commit. Each level's die area at the freeze is a goal of the locked limits.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 888.9 ps | sign-off setup slack +16.3 ps slice, +39.6 ps limiter, +26.8 ps top (every mode) | r38 |
| Hold at FF and SS | 0 ps | worst over the corners +5.4 ps slice, +7.8 ps limiter, +5.3 ps top (SS; +7.8 ps at FF) | r38 |
| Flat timing over the levels, func, shift and mbist at SS and FF | 0 ps | setup +21.0 ps (SS), hold +2.1 ps (FF), in every mode | r38 |
| Pixel latency, input to output port | at most 14 clocks | 12 | r38 (testbench) |
| Sustained throughput | at least 4.0 pixels per clock | 4.0 | r38 (testbench) |
| MBIST, all 50 macros | under 20,000 clocks | 2,666 (start write to done) | r38 (testbench) |
| Forced bit error in one macro | flagged against that macro alone | each of the 50 macros, on RTL and on both partitions' netlists | testbench, gate simulation in r38 |
| Static IR drop | 1.0% per partition, 2.0% top, 3% per rail in all | slice 0.64%, limiter 0.42%, top 1.11% VDD and 1.22% VSS; at most 0.97% over the levels | r38 |
| SLVT share | at most 35% of cells | 0.4% slice, 0.3% limiter, 25.6% top (2,238 of 8,733) | r38 |
| Starting utilization | slice 53%, limiter 54% | 53.2%, 54.2% | r38 |
| Scan chains | at most 250 flip-flops, in one partition and clock | slice 20 chains of 132 to 133, limiter 13 of 223 to 224, top 11 of 79 to 123; all 104 shift at the top | r38 |
| Port registers within 30 ps of the mean arrival | 30 ps | **missed by one register**: `u_pixel_path/slice_data[31]` +40.4 ps at FF (+8.7 ps at SS); every other register of every level within 29.5 ps; sign-off's port skew 21.0 ps at the top | r38 |
| Edge into a partition input | at most 150 ps (input transition budget) | partitions' setup at that edge +29.9 ps (slice), +4.4 ps (limiter); no partition pin over 150 ps in the top's sign-off, whose views carry the limit | r38 |
| Channels between partitions | at most 12 um | 10.22 to 10.27 um | r38 |
| Top outline | 2:1 | 238.68 x 477.36 um | r38 |
| BIST collars | one mux level on inputs, none on read data | both partitions pass the collar check | r38 |
| Testbench mutants | 85% of 30, 70% of 20 in control | slice 90% and 100%, limiter 93% and 80%, top 90% and 90% | r38 |
| RTL coverage | 90% of lines and branches | at least 97.9% at every level | r38 |
| Testbench runs | at most 12, under 40 s together | 11 runs, 32.3 s (machine loaded) | r22 |

Routed cell counts are 19,594 per slice, 24,266 for the limiter and 8,733 for the top's own logic: 111,375 cells in all, against the first estimate of 124,000 (runs/r01_first_synthesis.rst). The slice has 94 more cells than r12's 19,500, 92 of them tie cells that its ECO round put at tied macro inputs (r38).

![Routed top of r38: the west strip, four slices and the limiter as bands](runs/pictures/taimen_routed.png)

Closed: one run of `make signoff` from a clean checkout with every level in SIGNOFF PASS (r38), `signoff run --release` passing at every level (r39), the partitions' input edges (r38, after r25 and r30), flat timing in three modes (r38), the top's IR drop and its routing short (r17, r19), the top's hold at its pixel inputs (r21), the own checks inside `make signoff`, the testbench's runs under 40 s (r22), the locked die-area goals, the SLVT share checked at the top as well, hand-off views built from r38's databases and read back by `make handoff` (r39), the integration notes (`doc/integration.rst`) and routed pictures that show cells and routing. Open: the clock arrival across the levels, missed by one register in r38 (row `clock_levels`), so the design is not signed off on the project's own terms and release 1.0 stands with that row open; and release 1.0.1, whose flow change (the leaf wire rule, r40 to r42) awaits the end of its clean run r43, its release runs, `make handoff` and the top's registers at the partitions' pins in the clock table of `doc/integration.rst`.

## Release 1.0

Release 1.0 is commit 689dad0 with the databases that its clean run of `make signoff` built (r38). `signoff run signoff/NAME.toml --release` passes at every level on them (r39: `stripe_slice` 29 checks, `limiter` 29, `taimen` 30). One row of `signoff/pending` keeps the release open on the project's own terms:

| Row | Figure | Cause |
|---|---|---|
| `clock_levels` | `u_pixel_path/slice_data[31]` at `u_slice1`'s pins +40.4 ps from the top's mean at FF (+8.7 ps at SS), against 30 ps; every other register of every level within 29.5 ps (r38) | the register stands about 74 um of wire from its leaf buffer `clkbuf_leaf_32_clk_regs`, whose twelve other registers sit beside it, and the wire's delay barely shrinks at FF; the second ECO round moves registers off tree repeaters' nets but not a register far from its own leaf |

`make handoff`, after `make signoff`, delivers for `stripe_slice`, `limiter` and `taimen`: GDS, LEF abstract, Liberty at SS, TT and FF (one session a corner, the partitions' with the 150 ps `max_transition` on each data input), the final netlist, the sign-off runs' SS and FF SPEF (equal files, since the kit has one set of interconnect rules), and an SDC for each of func, shift and mbist whose port delays are numbers against `-clock`, with their reference register named in a comment. It ends by reading every view back in OpenROAD and timing each mode with the hand-off SDC against sign-off's slacks. Built from r38's databases in the clone of r38, with an empty HOME, it read back cleanly and matched sign-off in all 18 setup and hold cases (9 min, 2 jobs; r39).

## Tools

The project needs the machine's OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python module and the installed `signoff` command, which is the project's sign-off: only SIGNOFF PASS counts as signed off. Python 3 with numpy and pytest runs the model.

## Test command

    make ci

`.ci/run` checks for the tools, installs the Python packages and runs it; a rehearsal from a fresh clone of commit fb86138 (the flow of r43), with an empty HOME, passed in 13 min 42 s on 15 cores, beside r43's build (for commit 689dad0: 15 min 23 s, r39). The eleven testbench runs take 32.3 s together on a loaded machine (45.3 s in r19), under the 40 s that the statement of work allows (runs/r22_testbench_time.rst). It runs the model's unit tests, `signoff run --only lock,design,bench,coverage,mutants` at every level, the slice through global placement with its floorplan checks, and `signoff run --early` at every level.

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
| `make -j 3 signoff` | every level from the checkout to GDS, each partition's sign-off run (`--record`) as soon as it is built, beside the top's build, the top's run once it is built and the partitions' runs have ended, then the project's own checks; the builds go on past a failing level, and the checks run whatever the sign-off verdicts; from a fresh clone it took 4 h 18 min in r38, on 15 cores shared with a CI rehearsal and the release runs |
| `make handoff` | after `make signoff`: for every level, GDS, LEF, Liberty at SS, TT and FF, the netlist, the sign-off runs' SS and FF SPEF and an SDC for each mode that reads without the sign-off command's helper, in `build/handoff`; every view is then read back in OpenROAD and each mode timed against sign-off's slacks (`make test-handoff` breaks one view at a time) |
| `make checks`, `make test-checks` | the project's own checks, and each shown failing on a bad input |
| `make check-levels`, `make test-check-levels` | flat timing, clock arrival and IR drop across the levels |
| `make test-leaf-wires` | the leaf wire report on the slice's tree database: passes as built, then must stop on a register moved 20 um beyond the rule |
| `make check-input-edges`, `make test-check-input-edges` | each partition timed at SS in every mode with its data inputs' 150 ps input transition budget |
| `make pictures` | layout pictures of each level for runs/ |
| `make cases` | regenerate the reference cases from the model |
