Design review
=============

The plan was reviewed before design work by working concrete cases through it with only the requirements and the plan at hand, and cases 12 to 15 were found later in the same way, by reading alone. Cases 16 to 20 come from the review of the plan's clock distribution for release 1.1, which worked it through its budgets at both corners with the figures of release 1.0.1.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 35 25

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - On the last line of a cell row the state register takes word w+1 in the cycle after span w ends, but cell 4w+3 is complete only then. Word w is updated from word w+1's state, and every cell takes its neighbour's history.
     - serious
     - On that line the word is copied into the update register at the span boundary, and the update engines read only the copy.
     - ``+test=logo``, logo cells in adjacent words with different histories, checked cell by cell against the reference case ``adjacent_words``. Only ``UPDATE_ENGINES`` 4 is simulated, because the package fixes it.
   * - 2
     - With 2, 17, 129 or 130 cell rows, row 0 of the next frame is written into a limiter slot that the current frame still reads (row 128 at 129 rows), so the bottom rows are scaled with the top row's new gains. With 1 or 2 rows, row 0 is sent before its own update.
     - serious
     - Rows take their slots from a running row count that carries across frames. Row k+1 is sent during statistics line 32k+7, after the write-back of row 0, and the geometry has at least 2 cell rows.
     - ``+test=heights`` over enough frames to wrap the row slots, at 2, 9, 10, 17, 129 and 130 rows, and ``+test=full_height`` at 135 rows. At 129 and 130 rows the bottom rows carry one black cell each in a different column, and the run fails unless the limited frame scales every row from 128 on below unity.
   * - 3
     - After MBIST without a reset every state word holds March data (gain 1/256), so the picture goes dark and recovers over about 255 frames. During the run, live pixels are scaled by March patterns.
     - serious
     - The limiter drops to unity as ``mbist_active`` rises and arms again only on gains sent after it. The slices clear their banks after the run and restart statistics at the next start of frame. The row buffers need no clearing, because an armed frame reads only rows written in that frame or the one before.
     - ``+test=mbist``, MBIST in mid-traffic followed by frames checked against the scoreboard
   * - 4
     - No top-level wire can cross a partition from east to west, because M7 is vertical and M8 and M9 carry power. About 294 wires had to pass a 10 um strip at the north edge with about 180 usable tracks.
     - serious
     - The die is turned so that its long side runs west to east and the partitions are bands from north to south. All top logic is placed in a west strip beside the APB and test pins, and the pixel path runs north to south on M7.
     - The top's global route, with no overflow in r43, and ``make check-floorplan-taimen`` (outline, bands, channels of at most 12 um, pin sides and layers), which passed in r43
   * - 5
     - With 9, 10 or 130 rows, the gain sender reads row 0 at the frame wrap in the same cycle as a fetch or write-back of another row in that single-port bank.
     - minor
     - Fetch, write-back and gain read use fixed offsets 0, 16 and 24 of each 128-pixel span, which every span has whatever the width, and the sender reads one word a span.
     - ``+test=heights`` at 9, 10 and 130 rows, and an immediate assertion in the slice that a bank sees one access a cycle
   * - 6
     - With one cell per stripe row, the next line reads an accumulator entry in the cycle after the last pixel, before its sum is written.
     - minor
     - At least 2 cells per stripe row. A write to ``CELL_COLUMNS`` is clamped to 2 to 60.
     - ``+test=heights`` at W = 2
   * - 7
     - A threshold or geometry written in frame f applies from the input's start of frame f+1, while the last cell row of frame f is still being judged and updated.
     - minor
     - The statistics path switches at its own frame boundary, one line after the input's, to the set captured at the input's start of frame. A geometry change clears the banks, and statistics restart at unity.
     - ``+test=settings``, settings changed in mid-frame
   * - 8
     - A synchronously reset register behind a clock gate whose enable is low during reset sees no edge and leaves reset with its power-up value.
     - minor
     - The clock-gate wrapper holds the gate open while its domain is in reset.
     - ``+test=resets``, and the four-state reset simulation ``make check-reset-x`` (``tests/reset_x_tb.sv`` under Icarus, with the kit's clock-gate cell), which runs in CI and passed in r43
   * - 9
     - The scan ports of the chains on ``pclk`` are timed against ``clk``, which is asynchronous, so their port paths are cut and never checked.
     - minor
     - In shift mode the scan ports of the ``pclk`` chains (bits 103 to 101) are timed against ``pclk``.
     - The top's sign-off slack check in shift mode at SS and FF, with the ``pclk`` chains' ports timed against ``pclk`` (``constraints/taimen/ports.sdc``), which passed in r43
   * - 10
     - Case analysis holds the collar select in both func and mbist, so its own transition is never timed. A slow select net makes far macros miss the first writes and flag a fault.
     - minor
     - Each collar has its own select flip-flop. The controller leaves 8 idle cycles after raising ``mbist_active`` and before lowering it.
     - ``+test=mbist`` and ``+test=mbist_faults``, with the collars' assertions that no macro operation falls in those cycles
   * - 11
     - The pixel output budget was counted from the clock port, while signoff counts port budgets from the mean clock arrival at the registers.
     - not a fault
     - No design change is needed. The specification states the convention, ``clk`` enters on the west edge at the limiter's height, and the port registers are kept within 30 ps of the mean arrival.
     - Sign-off's sdc and clocks checks at every level, which passed in r43 (port skew 38.5 ps at the top, against sign-off's 44.4 ps). The 30 ps rule itself is checked by ``make check-clock-levels``, which passes in r54 (every port register within 23.3 ps at SS and 18.1 ps at FF).
   * - 12
     - A geometry write that arrives during input line 0 reaches the slices before their statistics boundary but the limiter after its start of frame. The slices then use the new geometry one frame earlier than the limiter.
     - serious
     - Every partition captures its pending settings at the input's start of frame, and the statistics path takes that captured set one line later. The top holds back configuration writes while a start of frame is in its pipeline registers, for a few cycles at most, so all partitions capture the same set when the input follows the geometry.
     - ``+test=settings``, writes near a start of frame and a geometry change
   * - 13
     - The idle cycles of case 10 do not cover the collar select's return to the functional side. The first clearing write to address 0 can meet the select change and leave gain code 0 in word 0.
     - serious
     - Every functional macro enable stays off for 8 cycles after ``mbist_active`` falls, and bank clearing starts only then. The assertion of case 10 covers these cycles too.
     - ``+test=mbist`` with the collars' assertions
   * - 14
     - After a reset of one domain alone, the register file and the settings in the partitions disagree. After ``rst_n`` alone, for example, the partitions run on defaults while the registers read back the programmed values.
     - serious
     - After either reset the top sends the whole register file (``CFG_LOAD_START``, the 14 settings, ``CFG_LOAD_DONE``). A frame that starts before the reload is done is neither used for statistics nor limited.
     - ``+test=resets``, each reset alone in mid-traffic
   * - 15
     - The 6-bit stability counter saturates after 63 frames (0.53 s at 120 Hz), so a still shot of two seconds is taken for a logo and dimmed.
     - serious
     - ``FRAME_DIVIDER`` advances the counter and the gain only on every Nth active frame, while changes are still detected on every frame. At 8 the counter spans 4.2 s at 120 Hz.
     - ``+test=logo`` with ``FRAME_DIVIDER`` 3 (reference case ``frame_divider``)
   * - 16
     - The pixel input registers have about 20 ps of setup slack at SS with their clock at the mean, and their hold at FF needs the clock no later than the mean (r43). Inside the 30 ps rule a register 25 ps early at SS has -5 ps of setup, and one 10 ps late at FF fails hold. Balanced at SS over the north strip's extra wire, the registers come 6 to 9 ps later at FF.
     - serious
     - The pixel input registers have a window of their own inside the 30 ps, derived in the specification (section Clock distribution). A register may come as early at SS as its setup slack at the mean less 5 ps allows (15 ps on r43's figures, about 9 ps by the kit's estimate for the new structure), and hold buffers for any lateness at FF cost 1.7 times their delay in setup at SS. The north strip is a group on the same recipe as every other, so its offset has the same sign at both corners.
     - The top's tree-stage ``4_clock_shares.rpt`` and the first ECO round's ``5_clock_shares.rpt`` on the routed, extracted layout, with sign-off's port budgets at SS and FF. In r54 the north group's tap lay -0.9 ps (SS) and -0.4 ps (FF) from its target at the tree stage, with a leaf spread of 3.2 and 2.7 ps, and +8.4 and +2.5 ps as trimmed after routing (spread 10.8 and 13.1 ps). The top's port registers lay -3.9 to +17.1 ps from the mean at SS and -2.0 to +12.1 ps at FF, and sign-off passed at +4.5 ps setup (SS) and +3.4 ps hold (FF).
   * - 17
     - The slice's port-register latency is 208.2 ps at SS and 142.9 ps at FF (r43, a ratio of 1.46, so part of it is wire). A port branch of buffers with little wire, matched at SS, reaches FF 20 to 34 ps before the core registers it feeds, and the input-port-to-core paths lose that much hold at FF against +4.7 ps. Matched at FF instead, they lose 34 to 68 ps of setup at SS against +21.0 ps.
     - serious
     - Paths are matched in cells and wire, not in stages alone. The port registers hang on a port tree of equal chains from the clock pin, and a line of the same hops goes ahead of whichever tree is earlier, so that the port registers' mean meets their partners' mean at SS. The offset is reported at both corners.
     - The partitions' tree-stage ``4_clock_shares.rpt`` ("partners' mean ... offset" at SS and FF) and the partitions' sign-off setup and hold. In r53 the port registers' mean did not meet their partners' mean: it lay +23.0 ps (SS) and +7.5 ps (FF) from it in the slice and -12.3 and -20.4 ps in the limiter. Sign-off still passed with setup +16.3 ps and hold +3.9 ps in the slice and +44.7 and +0.3 ps in the limiter (r54).
   * - 18
     - The taps lie about 0, 83, 186 and 235 um from the root. On M7 the 235 um feed carries at least 16 ps more wire-only delay than the limiter's tap, and a trim that zeroes it at SS leaves 7 to 8 ps at FF, over the 6 ps share. An RVT to SLVT swap of a 20 ps buffer moves SS and FF at least 10 ps apart, and a size change alters the cell's width.
     - serious
     - Every chain of the trunk has the same two BUFx24 and seven BUFx12 LVT stages and 315 um of wire, and a nearer tap takes the rest as a detour. A trim after routing that chooses size and threshold voltage together from flat timing at both corners is planned and not yet in the flow.
     - The top's tree-stage ``4_clock_shares.rpt`` (the taps' spread at SS and FF, on estimated wires), the first ECO round's ``5_clock_shares_routed.rpt`` and ``5_clock_shares.rpt`` on extracted wires, and ``make check-clock-levels``. In r54 the taps spread 3.6 ps (SS) and 3.3 ps (FF) at the tree stage and 35.1 and 25.9 ps as routed. The trim by threshold voltage alone took each tap with its latency to within -3.7 to +9.4 ps of the top's mean at SS and -10.8 to +4.1 ps at FF, and the clock check passed (every port register within 23.3 ps at SS and 18.1 ps at FF). The trim that chooses size as well is not in the flow.
   * - 19
     - The limiter's pixel pins and the top's channel registers beside them spread 186 um across the die. A bit 150 um from the west edge has its channel register beyond the 60 um run limit from any tap in the west strip, and the limiter's register under it lies 176 um from a branch with leaves on the west edge only, which adds at least 14 ps of wire against the 8 ps share. This hop sets hold at FF, where flat timing had +2.1 ps.
     - serious
     - The limiter's port registers hang on leaves where they stand, along its west, north and south edges, each leaf at the end of its own chain from the clock pin. Each row of the top's registers across the die (the north and south strips and each channel) is a group with its own tap at the row's west end and a port tree along it. No unbuffered clock run is longer than a 58 um hop.
     - The limiter's and the top's tree-stage ``4_clock_shares.rpt`` (the leaf spread of each group) and flat hold at FF (``make check-flat-timing``). In r53 and r54 the limiter's port leaves spread 4.8 ps (SS) and 3.8 ps (FF) and the top's groups at most 5.7 and 4.3 ps (``west_u_limiter``), against 8 ps, at the tree stage. Flat hold at FF passed at +0.9 ps (r54).
   * - 20
     - Two figures disagreed with the facts. A buffer's delay grows 1.5 times from FF to SS only for SLVT, and 2 times for RVT, so a wire offset drifts by up to half, not a third. The 208 and 246 ps figures are latencies to the port registers, while a slice's registers span about 142 to 316 ps after its pin.
     - minor
     - The specification gives the growth by threshold voltage from the kit (1.6 to 1.9 for the BUFx12 cell), sizes the shares at 2, and calls r43's figures port-register latency.
     - The specification, section Clock distribution

Risk without a failing case
---------------------------

Hold repair was noted as a risk but not shown to fail. Every macro input needs about 50 ps of hold, and at the fast corner each of the roughly 11,000 macro inputs may need one or two buffers. The bank channels therefore keep room for them. Signoff hold timing at the fast corner and the keep-outs in the floorplan check script will cover it once the blocks are routed.
