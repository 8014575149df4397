Partitions, second pass: timed clock gates, denser straps, timing ECO
====================================================================

Both partitions were rebuilt from synthesis with four changes that the first pass (r08, r09) called for, and signed off again. Both now end in SIGNOFF PASS, with every check passed and nothing on the pending list::

    SIGNOFF PASS stripe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS limiter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Causes and fixes
----------------

**Registers behind clock gates went unrepaired.** Sign-off found the limiter's lane registers 2.65 ps short of hold at SS, while the flow's own report had them at -0.4 ps and the flow had never repaired them. The kit's ICG cells carry a ``when`` condition on their clock arc, so OpenSTA passes no edge through a gate whose enable is held, and sign-off times them from copies without it. ``scripts/timed_gates_liberty.py`` now writes the same copies under ``build/liberty`` and every stage reads them.

**Row ends beside macros dropped too far.** The drop maps of r08 put the worst cells at the left end of a row beside a macro (``clkbuf_3_2_0_clk_regs`` in the limiter, 7.67 mV; ``clkbuf_4_5__f_clk`` in the slice, 7.24 mV, behind the register files' 18 mV). Such a cell draws from one M5 strap 3 to 5 um away over 0.018 um rails. The M5 straps now stand every 2.7 um, and the register files have their own every 1.08 um.

**Vias were extracted at 0 ohm.** The kit's technology LEF gives its cut layers no resistance, so the flow's extraction, the final report and the partition views all saw the clock trees faster than sign-off does. ``scripts/via_resistance.tcl`` sets the platform's per-cut values before every extraction.

**Routing lost its last picoseconds.** A timing ECO now runs on the routed database (``eco-<level>``): each corner reads its own extraction, setup is repaired where routing left a miss, hold buffers go in wherever a path is under 3 ps (to a margin of 8 ps), and only the nets whose pins or cells changed are routed again.

The first version of the ECO extracted and routed in one session. OpenRCX leaves the database's wires in a form that the DRC checker reads as shorts and min-area faults, and that database was saved::

    check_drc, 60 x 30 um window of the slice:  44 markers after routing, 36,886 after extraction
    fail rules/Min_Area/M2: 8208 in routing/violations.txt
    fail rule/V1.M2.EN.2: 6938 of 'enclosure of V1 by M2 on one side : 5nm'

Extraction now runs in a session of its own that writes only the SPEF (``eco_extract.tcl``).

Two smaller faults were found on the way. The post-CTS loop that takes back an unhelpful delay buffer looked it up by the name it had given, which ``insert_buffer`` extends with a number, and crashed on the limiter (``odb::dbInst::destroy`` on a null instance); it now finds the buffer as the gate's new clock driver. The testbench let the design's assertions fire in the first clock edge of an all-ones start state, before the reset had been taken in, which failed every run of the limiter's gate simulation with the slices in RTL; they are now held off for two edges.

Results
-------

Figures are sign-off's, at SS for setup and at the worst corner for hold. The record rows of both runs are in ``runs/signoff.csv``.

==========================  ============  ============  ============  ============
                            slice r08     slice r12     limiter r09   limiter r13
==========================  ============  ============  ============  ============
setup WNS                   +12.7 ps      +19.7 ps      +49.4 ps      +33.4 ps
hold WNS                    -2.0 ps (FF)  +3.7 ps (FF)  -2.65 ps (SS) +4.9 ps (FF)
IR drop, worst rail         2.57%         0.64%         1.10%         0.42%
cells                       19,830        19,500        24,253        24,254
ECO                         --            57 cells, 58  --            none needed
                                          nets
routing and DRC markers     0, 0          0, 0          0, 0          0, 0
verdict                     FAIL          PASS          FAIL          PASS
==========================  ============  ============  ============  ============

The slice's ECO found one setup miss after routing, ``u_bank6/u_collar/mbist_fail`` to ``mbist_fail[6]`` (-8.3 ps in the flow, -7.0 ps in sign-off), and hold at FF at +0.8 ps. It resized two cells and added 19 hold buffers, and the final report reads +19.3 ps setup and +3.7 ps hold at FF.

Run notes
---------

The slice was built twice from the floorplan, because a fix to a common hook changed the inputs of its early stages. Its ECO stage was run a second time after its script had been edited while it ran (OpenROAD reads a script as it goes, and stopped past the last command on a fragment of the new text); the second run gave the same 57 cells and 58 nets.

Other figures of the two sign-off runs: power 81.7 mW per slice and 20.8 mW for the limiter (workload at TT), clock skew 51 and 53 ps, port registers within 27 and 37 ps of the mean arrival, worst clock pin slew 43 and 56 ps at TT, mutants 90% and 100% (slice, all and control) and 93% and 80% (limiter), coverage 99% of lines and 98% of branches (slice) and 100% (limiter). The testbench runs take 66 to 70 s together under load, over the 40 s aim, which makes gate simulation and mutants slow (``note: the runs took 70 s in all``).
