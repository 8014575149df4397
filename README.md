# Taimen-SRL

Taimen-SRL is the static-region detector and limiter of an 8K OLED display processor. It finds cells of the picture that stay static over many frames (channel logos, tickers) and lowers their drive smoothly to protect the panel from burn-in. The 8K frame arrives as four stripes of 1,920 columns, one 10-bit RGB pixel per clock per stripe, at 1.125 GHz. The design is SystemVerilog, implemented in ASAP7 with OpenROAD-flow-scripts as a top (`taimen`) with two hardened partitions: `stripe_slice`, placed four times, and `limiter`.

![Placed stripe slice: line buffers and accumulators at the west, eight state banks in facing pairs](runs/pictures/stripe_slice_placed.png)

## Status

**Not signed off.** Both partitions end in SIGNOFF PASS (runs r12 and r13, flow at commit 34bc30c), with nothing on the pending list, and `make signoff` rebuilt them byte for byte from a fresh clone (r20). The top is routed to GDS on views of the signed-off partitions and has had a whole sign-off run (r19), which ends in SIGNOFF OPEN with 28 checks passed and one item failing, under its rows in `signoff/pending`: hold at FF and TT at its pixel input ports, where the north strip's registers clock 21 to 31 ps after the mean at FF and the timing window of the 578 ps budgets is too narrow for the hold buffers that this calls for (runs/r17_top_supply_pins_and_second_eco.rst). Its setup, IR drop, routing, DRC, LVS, equivalence, gate simulation, crossings, clocks, mutants and coverage pass. Flat timing across the levels and the clock arrival check across the levels run and fail, on the same pixel inputs and on one MBIST path, and on a few partition port registers 31 to 40 ps from the top's mean. Every miss stands with its figure in `signoff/pending`.

The top's figures come from run r19, built at commit 76dffc6 (the flow of r17 with the supply pin pieces moved into the partitions' abstracts, which reproduced r17's layout cell for cell); the partitions' from r12 and r13 at commit 34bc30c.

The RTL is frozen at commit 439e4f9, the last change to `rtl/`. From here an RTL change needs a reason from a report, a review or a failing test, named in its commit. Each level's die area at the freeze is a goal in its sign-off configuration.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 888.9 ps | sign-off setup slack +19.7 ps slice, +33.4 ps limiter, +22.4 ps top (every mode); flat timing -10.8 ps on one MBIST path | r12, r13, r19 |
| Hold at FF and SS | 0 ps | +3.7 ps slice, +4.9 ps limiter; top -26.8 ps at FF and -3.2 ps at TT on its pixel inputs (123 endpoints), met at SS | r12, r13, r19 |
| Flat timing over the levels, func, shift and mbist at SS and FF | 0 ps | hold -26.8 ps (FF, pixel inputs), setup -10.8 ps (SS, func, MBIST active into a slice collar); shift setup met | r19 |
| Pixel latency, input to output port | at most 14 clocks | 12 | testbench |
| Sustained throughput | at least 4.0 pixels per clock | 4.0 | testbench |
| MBIST, all 50 macros | under 20,000 clocks | 2,666 (start write to done) | testbench |
| Forced bit error in one macro | flagged against that macro alone | each of the 50 macros, on RTL and on both partitions' netlists | testbench, gatesim |
| Static IR drop | 1.0% per partition, 2.0% top, 3% per rail in all | slice 0.64%, limiter 0.42%, top 0.77% VDD and 0.70% VSS; at most 0.90% added over the levels | r12, r13, r19 |
| SLVT share | at most 35% of cells | 0.4% slice, 0.3% limiter | r12, r13 |
| Starting utilization | slice 53%, limiter 54% | 53.2%, 54.1% | r03, r04 |
| Scan chains | at most 250 flip-flops, in one partition and clock | slice 20 chains of 132 to 133, limiter 13 of 223 to 224, top 11 of 79 to 123; all 104 shift at the top | r12, r13, own check |
| Port registers within 30 ps of the mean arrival | 30 ps | top 29.4 ps; across the levels up to +39.9 ps (u_slice1, SS) | r19 |
| Channels between partitions | at most 12 um | 10.22 to 10.27 um | r07 |
| Top outline | 2:1 | 238.68 x 477.36 um | r07 |
| BIST collars | one mux level on inputs, none on read data | both partitions pass the collar check | own check |
| Testbench mutants | 85% of 30, 70% of 20 in control | slice 90% and 100%, limiter 93% and 80%, top 90% and 90% | r12, r13, r19 |
| RTL coverage | 90% of lines and branches | at least 98% at every level | r12, r13, r19 |

Routed cell counts are 19,500 per slice, 24,254 for the limiter and 7,768 for the top's own logic: 110,022 cells in all, against the first estimate of 124,000 (runs/r01_first_synthesis.rst).

![Routed top: the west strip, four slices and the limiter as bands](runs/pictures/taimen_routed.png)

Closed: every level routed to GDS with a whole sign-off run, the top's IR drop and its routing short (r17, r19), flat timing in three modes, the own checks inside `make signoff`, and one run of `make signoff` from a clean checkout (r20). What is open, in order: the top's hold at its pixel inputs, which wants a clock branch to the north strip whose delay scales between the corners as the rest of the tree does, or less insertion delay in the whole tree (the tree-stage changes tried in r18 did not help at global route); the one MBIST path that flat timing finds 10.8 ps short at SS; the clock arrival across the levels, now within 40 ps where the plan allows 30 ps; and the testbench's 47 to 50 s against the 40 s aim, which the three large geometries alone (2.8 of 4.7 million cycles) put out of reach without dropping a frame that a check reads.

## Tools

The project needs the machine's OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python module and the installed `signoff` command, which is the project's sign-off: only SIGNOFF PASS counts as signed off. Python 3 with numpy and pytest runs the model.

## Test command

    make ci

`.ci/run` checks for the tools, installs the Python packages and runs it; a rehearsal from a fresh clone of commit d5ccce5, with an empty HOME, passed in 14 min 1 s on 15 cores. The eleven testbench runs take 47 to 50 s together on a loaded machine (55 s before the testbench changes of commit 5089e0b), over the 40 s that gate simulation and mutants aim at; heights 129 and 130 alone take about 1.6 million cycles. It runs the model's unit tests, `signoff run --only lock,design,bench,coverage,mutants` at every level, the slice through global placement with its floorplan checks, and `signoff run --early` at every level.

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
| `doc/` | specification, interface, design review |
| `runs/` | table of runs, run records and layout pictures |

## Main targets

| Target | What it does |
|---|---|
| `make place-stripe_slice`, `place-limiter`, `place-taimen` | synthesis, floorplan and placement of a level; a stage reruns only when its inputs' content changes |
| `make ci` | the checks of the test command |
| `make final-stripe_slice`, `final-limiter`, `final-taimen ABSTRACT_SOURCE=6_final` | back end to GDS, with the timing ECO (`eco-<level>`) on the routed database; the top runs a second round that balances its clock branches and repairs hold on extracted parasitics |
| `make signoff` | every level from the checkout to GDS, then the sign-off run of each level (`--record`), then the project's own checks; the builds go on past a failing level, and the checks run whatever the sign-off verdicts; from a fresh clone it took 3 h 28 min (r20) |
| `make handoff` | GDS, LEF, Liberty at each corner, netlist, SPEF and SDC of every level in `build/handoff` |
| `make checks`, `make test-checks` | the project's own checks, and each shown failing on a bad input |
| `make check-levels`, `make test-check-levels` | flat timing, clock arrival and IR drop across the levels |
| `make pictures` | layout pictures of each level for runs/ |
| `make cases` | regenerate the reference cases from the model |
