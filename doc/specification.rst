Taimen-SRL specification
========================

Taimen-SRL finds the parts of the picture that stay static over many frames, such as channel logos and tickers, and lowers their drive smoothly so that an OLED panel does not burn in. It sits in the display pipeline of an 8K TV between the tone mapper and the panel compensation. The 8K frame (7680 x 4320, 10-bit RGB) arrives as four vertical stripes of 1,920 columns, one pixel per clock per stripe, so the block carries 4 pixels per clock at 1.125 GHz. That is 4.5 Gpixel/s against the 3.98 Gpixel/s that 8K at 120 Hz needs.

Statistics are gathered per cell of 32 x 32 pixels. Each cell keeps a 32-bit state across frames. At the end of every cell row the state is updated from the row's statistics, and its target gain moves one step towards the floor (static logo) or towards unity (anything else). The gains computed from frame f are applied to frame f+1, bilinearly upsampled to pixel resolution.

Ports, registers and bus encodings are in the interface description. This page gives the function, the timing rules and the physical plan.

Levels
------

============  ================  ============================  ================  ==================  =======
Level         Module            Instances                     Cells (estimate)  Cells (measured)    Macros
============  ================  ============================  ================  ==================  =======
top           ``taimen``        1                             10,000 own        8,733 own (r38)     0
stripe slice  ``stripe_slice``  ``u_slice0`` .. ``u_slice3``  24,000 each       19,594 each (r38)   12 each
limiter       ``limiter``       ``u_limiter``                 18,000            24,266 (r38)        2
============  ================  ============================  ================  ==================  =======

The estimates are the plan's. The measured counts are those of the routed layouts of the runs named, and they are the planned sizes from here on. ``UPDATE_ENGINES`` was to set the slice nearest 24,000 cells, but even at its upper bound of 4, the largest slice that the design allows, the slice has 19,594 cells, so it stays at 4 and no logic is added to reach a size. The design has 111,375 cells in all, against the estimate of 124,000.

Stripe 0 is the picture's left stripe. The slice and the limiter are hardened partitions. The top holds the pixel input and output registers, the stripe distribution, the gain relay, the APB register file, the configuration bus, the MBIST controller and the reset synchronisers.

Picture format and geometry
---------------------------

All four stripes share one timing. ``pix_in_valid`` qualifies a beat, ``pix_in_sof`` marks the first pixel of a frame and ``pix_in_eol`` the last pixel of each line. Stripe s occupies ``pix_in_data[30s+29:30s]`` as R (bits 29:20), G (19:10) and B (9:0). There is no backpressure and no blanking is required, so every unit keeps up with a pixel on every clock. ``pix_in_valid`` may also be low for any number of cycles; every unit then simply waits.

The geometry is programmed in cells: W cells per stripe row (2 to 60) and R cell rows (2 to 135). A stripe line is then L = 32W pixels and a frame is 32R lines. The lower bounds exist because an accumulator entry must not be read again before its write (one cell per row), and the next frame's first gain row must not be needed before it is updated (one cell row). The full 8K picture is W = 60 and R = 135.

Column and line counters restart at every accepted ``pix_in_sof``. The block counts columns and lines from the programmed geometry and does not use ``pix_in_eol`` to end a line. It passes ``pix_in_eol`` through to ``pix_out_eol``. Input that does not follow the programmed geometry gives undefined gains until the statistics restart (a core reset, MBIST or a change of geometry), but never stops the pixel stream.

Pixel path and latency
----------------------

The pixel path is four stripes wide and never stalls. Its latency from ``pix_in_*`` to ``pix_out_*`` is exactly 12 clocks, against the limit of 14:

=================================  ======
Stage                              Clocks
=================================  ======
top input register                 1
stripe distribution register       1
limiter                            9
top output register                1
total                              12
=================================  ======

``pix_out_valid``, ``pix_out_sof`` and ``pix_out_eol`` are the input flags delayed by 12 clocks. ``pix_out_data`` is the input scaled by the gain of its position (see Limiter). After a core reset the pixel path discards input until it accepts a ``pix_in_sof``, so the output never carries a partial frame.

The statistics path of each slice takes the same pixels from the distribution register through a relay register in the top. It is not on the latency path. Its timing relative to the pixel path is fixed by pixel counts, with several lines of slack (see Gain sender).

Statistics in the stripe slice
------------------------------

The slice works on one stripe. Its statistics path runs one line behind the input, because the 3 x 3 Sobel window is centred on line y-1 when line y arrives. The pipeline is: input register, luma, line buffers, Sobel, cell accumulation, state fetch, state update and gain sender.

Luma
~~~~

Luma uses the BT.709 weights in 8-bit fixed point and is kept to 8 bits for the line buffers::

    Y = (54 * R + 183 * G + 19 * B) >> 10          (0 .. 255)

Line buffers
~~~~~~~~~~~~

Two ``fakeram_256x64`` macros hold the luma of lines y-1 and y-2, eight lumas to a word (luma of column 8a+i in bits 8i+7:8i of word a), 240 words for a 1,920-pixel line. Every eight pixels each buffer is read once and written once: buffer 0 receives line y and buffer 1 receives line y-1 as it is read out of buffer 0.

Sobel edge flag
~~~~~~~~~~~~~~~

For the centre pixel at column x of line y-1, the window takes lines y-2, y-1 and y and columns x-1, x and x+1 of the same stripe. A line outside the frame is replaced by the nearest line of the frame, and a column outside the stripe by the nearest column of the stripe. So line 0 uses itself as its upper neighbour, line 32R-1 uses itself as its lower neighbour, and a slice never needs its neighbour's pixels. With T, M and B for the top, middle and bottom lines and l, c, r for the columns::

    Gx = (Tr + 2 Mr + Br) - (Tl + 2 Ml + Bl)
    Gy = (Bl + 2 Bc + Br) - (Tl + 2 Tc + Tr)
    edge = (|Gx| + |Gy|) > EDGE_THRESHOLD

The sum ``|Gx| + |Gy|`` is at most 2,040 and fits 11 bits.

The statistics of frame line 0 are made while input line 1 arrives, and those of the last line 32R-1 while line 0 of the next frame arrives. The statistics path therefore has its own frame boundary, one input line after the input's: the window centred on column x of line y-1 is complete when input pixel x+1 of line y arrives, so the boundary falls at the second pixel of input line 1.

Near test
~~~~~~~~~

A centre pixel is near its cell's reference when::

    |4 * Y - ref| <= NEAR_TOLERANCE

where ref is the cell's reference luma in 8.2 fixed point, as fetched from the state banks for this frame (the value written at the end of the cell's row in the previous frame).

Cell accumulation
~~~~~~~~~~~~~~~~~

Each cell accumulates, over its 1,024 centre pixels, the luma sum S (18 bits), the edge count E (11 bits) and the near count N (11 bits). Per line, each 32-pixel segment is summed in registers and added to the accumulator entry once: the entry is read at the segment's start and written at its end, on the two ports of the accumulator macro. The first line of a cell row overwrites the entry instead of adding to it.

Cells of even column are held in accumulator 0 and cells of odd column in accumulator 1 (``fakeregfile_32x46``), at address column / 2. The 46-bit entry holds S in bits 17:0, E in bits 28:18 and N in bits 39:29. Bits 45:40 are written 0.

On the last line of a cell row the final sums (the entry plus the last segment) go straight to the update engines. The accumulator is not read back for the update.

Cell state
----------

=================  =====  ==========================================================
Field              Bits   Meaning
=================  =====  ==========================================================
ref                9:0    reference luma, 8.2 fixed point
density            15:10  edge density, 0 to 63
count              21:16  stability counter, saturates at 63
logo               23:22  logo state: 0 NORMAL, 1 CANDIDATE, 2 LOGO, 3 RELEASE
gain               31:24  target gain code g, factor (g + 1) / 256, so 255 is unity
=================  =====  ==========================================================

After a reset, after MBIST and after a change of geometry every cell state is ``0xFF000000``: unity gain, NORMAL, all else zero.

State banks
~~~~~~~~~~~

The states are held four cells to a 128-bit word (cell 4w+i in bits 32i+31:32i of word w) in eight ``fakeram_256x128`` banks. Cell row r uses bank r mod 8 at address (r / 8) x 15 + w, where w = column / 4. With 135 rows that uses 255 of the 256 words. A row of W cells has ceil(W / 4) words. The cells of a word beyond column W-1 are carried through unchanged.

State fetch
~~~~~~~~~~~

The statistics path divides each line into spans of 128 pixels, one for each state word. At the start of span w it reads word w of the current cell row from bank (row mod 8) through the 8:1 bank mux into the state register, in one cycle. The state register gives the reference for the near test on every line of the cell row.

On the last line of a cell row the next span's word replaces the state register in the cycle after the span ends, while the update of span w's cells needs the old value of word w. So, on that line, the word is copied at the span boundary into a 128-bit update register, and the update engines read only that copy.

Update engines
~~~~~~~~~~~~~~

``UPDATE_ENGINES`` (a constant of the design, 2 to 4, set to 4) engines work in parallel. Once the four cells of a word are complete, the engines compute the four new states from the update register and the four final accumulations, in 4 / ``UPDATE_ENGINES`` cycles, and the word is written back to the same bank and address at offset 16 of the next span. The last word of a row is written back at offset 16 of the first span of the next statistics line. A row of 15 words therefore retires in 15 to 30 engine cycles.

The update of one cell uses only its old state, its sums S, E and N, the settings and the frame tick. In order:

1. Frame values: ``mean = S >> 8`` (10 bits, 8.2 fixed point) and ``d = min(E >> 4, 63)``.
2. Tests, all against the old state: ``stable = |mean - ref| <= NEAR_TOLERANCE``, ``enter = stable and N >= NEAR_ENTER and |d - density| <= DENSITY_TOLERANCE and d >= EDGE_MIN`` and ``keep = stable and N >= NEAR_LEAVE``.
3. ``static`` is ``enter`` in NORMAL and CANDIDATE and ``keep`` in LOGO and RELEASE. This gives the hysteresis: a logo is easier to hold than to enter.
4. Counter: the counted event is ``static``, except in RELEASE where it is ``not static``. If the event is absent the counter becomes 0. If it is present, the counter adds one on a tick frame (saturating at 63) and holds otherwise.
5. Logo state, from the old state and the new counter:

   =========  ====================================================================
   Old state  Next state
   =========  ====================================================================
   NORMAL     CANDIDATE if static, else NORMAL
   CANDIDATE  NORMAL if not static, else LOGO if count >= ENTER_FRAMES, else CANDIDATE
   LOGO       RELEASE if not static, else LOGO
   RELEASE    LOGO if static, else NORMAL if count >= LEAVE_FRAMES, else RELEASE
   =========  ====================================================================

   When the state leaves RELEASE the counter is cleared.
6. Filters: ``ref += (mean - ref) >>> FILTER_SHIFT`` and ``density += (d - density) >>> FILTER_SHIFT``, with the difference signed and the shift arithmetic (rounding towards minus infinity).
7. Gain, on tick frames only: in LOGO (the new state), ``gain = max(gain - GAIN_STEP, GAIN_FLOOR)``; otherwise ``gain = min(gain + GAIN_STEP, 255)``. On other frames the gain holds.

Frame divider
~~~~~~~~~~~~~

The counter and the gain can advance more slowly than the frame rate, so that a still film shot is not taken for a logo. At 120 Hz with ``ENTER_FRAMES`` 30, a shot of two seconds needs ``FRAME_DIVIDER`` 8 or more. Every slice keeps a frame phase that counts active statistics frames modulo ``FRAME_DIVIDER`` (0 counts as 1). A frame is a tick frame when the phase at its start is 0. At each active statistics frame the phase then advances by one, and returns to 0 where it would reach ``FRAME_DIVIDER``. So after the divider is lowered to the phase or below, the next active frame does not tick and the one after it does. Changes are still detected on every frame, so the counter clears on the first changed frame whatever the phase. With ``FRAME_DIVIDER`` = 8 at 120 Hz the counter spans 4.2 s and a full gain ramp of 64 steps takes 4.3 s. The phase restarts at 0 after a core reset, MBIST or a change of geometry.

Gain sender
~~~~~~~~~~~

While the statistics path works on line 32k+7 of cell row k, the slice reads the target gains of row k+1 from bank ((k+1) mod 8) and sends them to the limiter, one beat of four 8-bit gains for each state word. On the last row (k = R-1) it sends row 0 of the frame it has just updated, flagged with ``gain_first``. The sender reads a bank only at offset 24 of each span, one word a span. The fetch uses offset 0 and the write-back offset 16. All three offsets lie in the first 32-pixel segment, which every span has (the last span of a line is only 32 or 64 pixels long when W mod 4 is 1 or 2), so the three never meet on one single-port bank. Offsets count in the statistics path's own column counter.

Row k+1 is not rewritten before stats line 32k+63, row 0 is written back during stats line 31, and the limiter first needs row k+1 at output line 32k+16. So the gains of frame f reach the limiter at least 8 lines before frame f+1 needs them.

Statistics frames
~~~~~~~~~~~~~~~~~

A statistics frame is active when, at the input's start of that frame, the partition's settings are loaded, MBIST is neither running nor finishing, the banks are initialised, and the geometry equals the last geometry. The last geometry is that of the most recent frame that started with loaded settings, and a reset sets it to the defaults (60 by 135). In an active frame the slice accumulates, updates and sends gains. In any other frame it does none of these. When the geometry of a frame that starts with loaded settings differs, the slice clears its banks to ``0xFF000000`` during that frame (256 cycles, all banks at once), so statistics restart at unity in the following frame.

So after a reset with a geometry other than the default, the first frame with loaded settings clears the banks, the second is the first active frame, and the third is the first armed frame of the limiter. When MBIST starts, the slice abandons the frame at once: it stops accumulating, updating and sending, and waits for the first start of frame after its banks have been initialised again.

Limiter
-------

The limiter receives the gain beats of all four slices and stores them in two ``fakeram7_64x256`` row buffers. A 256-bit word holds one cell row's gains for cell columns 8c to 8c+7 of all four stripes (stripe s, column 8c+i in bits 64s+8i+7:64s+8i), eight words to a row, so each buffer holds eight rows.

Rows are placed by a running row count n that carries across frames: row n goes to buffer n mod 2 at slot (n / 2) mod 8, word address 8 x slot + c. The next frame's row 0 is therefore stored after the current frame's last row, and rows k-1, k, k+1 and the row being written never share a slot for any height. Rows k and k+1 always lie in different buffers and are read in the same cycle.

Upsampling and scaling
~~~~~~~~~~~~~~~~~~~~~~

The four stripes are treated as one row of 4W cells, so interpolation runs across the stripe seams and is clamped only at the picture's edges. For the output pixel at column x of stripe s and line y, with G = g + 1 (1 to 256)::

    xf = (x + 16) mod 32          yf = (y + 16) mod 32
    cl = clamp(s*W + floor((x - 16) / 32), 0, 4W - 1)      cr = clamp(s*W + floor((x - 16) / 32) + 1, 0, 4W - 1)
    rt = clamp(floor((y - 16) / 32), 0, R - 1)             rb = clamp(floor((y - 16) / 32) + 1, 0, R - 1)
    h(r) = G(r, cl) * (32 - xf) + G(r, cr) * xf            (horizontal first, 14 bits)
    v = h(rt) * (32 - yf) + h(rb) * yf                      (then vertical, at most 2^18)
    out = min(1023, (in * v + 2^17) >> 18)                  (for each of R, G and B)

When every gain code is 255, v is exactly 2^18 and the output equals the input.

Armed frames
~~~~~~~~~~~~

The limiter applies gains to frame F only when it has received row 0 (``gain_first``) from all four slices during frame F-1 and after the last rise of ``mbist_active``, and at its start of frame F its settings are loaded, ``mbist_active`` is low, and the geometry equals its last geometry (kept as in the slices). When ``mbist_active`` rises the limiter drops to unity at once for the rest of the frame. Otherwise frame F passes at exact unity. So the first frame after a reset, any frame whose gains are not complete, and every frame during and right after MBIST pass unchanged. In an armed frame every row that is read was written during that frame or during the previous one, so the row buffers need no initialisation.

Settings and the configuration bus
----------------------------------

The settings live in the APB register file in the ``pclk`` domain. An APB write to a setting crosses to the core domain by a request and acknowledge handshake with the data held stable. The core side forwards it on the registered configuration bus (``cfg_valid``, ``cfg_addr``, ``cfg_data``) to all five partitions at once. Each partition keeps a pending copy. At the input's start of frame every partition copies its pending settings into its frame settings, and the statistics path takes that same set at its own frame boundary one line later. A write therefore applies to the same frame in every partition. The top holds back a configuration write while a start of frame is inside its own pipeline registers, for a few cycles at most (interface description, APB registers), so that for input that follows the geometry no write can reach the partitions in the cycles in which they capture.

After either reset ends, and once the core side is out of reset, the top sends the whole register file: ``CFG_LOAD_START``, every setting, then ``CFG_LOAD_DONE``. Between the two a partition counts as not loaded, and a frame that starts while it is not loaded is neither used for statistics nor limited. A reset of the APB domain alone unloads the partitions while it is asserted, so they count as not loaded from then until the reload's ``CFG_LOAD_DONE``. So the register values and the settings in use always agree.

Clocks, resets and modes
------------------------

======  ===========  ==========  ===========
Clock   func         shift       mbist
======  ===========  ==========  ===========
clk     888.9 ps     10 ns       888.9 ps
pclk    10 ns        10 ns       10 ns
======  ===========  ==========  ===========

``pclk`` is asynchronous to ``clk``. The uncertainty is 27 ps for setup and 8 ps for hold on every clock, with 5% early and late derates (10% on the macros, which have a typical view only). Setup and hold are signed off at SS (0.63 V, 100 C) and FF, and power at TT.

Resets
~~~~~~

``rst_n`` (core) and ``presetn`` (APB) are active low and asserted asynchronously at the pins. Each is synchronised once in the top by two asynchronous-reset flip-flops and distributed as a registered synchronous reset, so all five partitions leave reset in the same cycle. All other flip-flops have a synchronous reset or none (datapath registers have none), because the ASAP7 scan flip-flop has no asynchronous reset.

=========  ==============  ===================================================================================
Reset      Minimum length  Effect of this reset alone
=========  ==============  ===================================================================================
rst_n      40 ns           Core domain: the pixel path discards its contents (beats in its last stages can still
                           leave, with their flags, in the first three ``clk`` cycles after ``rst_n`` falls) and
                           input until the next accepted ``pix_in_sof``; partition settings return to defaults
                           and count as not loaded; the slices clear their banks; MBIST stops and its results
                           clear. The register file keeps its values and reloads them into the partitions; the
                           APB handshake restarts.
presetn    40 ns           APB domain: the register file returns to its defaults and is reloaded into the
                           partitions; MBIST result copies read 0. The pixel stream continues; frames that
                           start during the reload pass at unity and are not used for statistics. A running
                           MBIST goes on. ``STATUS`` shows it running and then done, with its results, unless it
                           ends while ``presetn`` is low.
=========  ==============  ===================================================================================

40 ns is four ``pclk`` periods: the other domain must see a reset of either domain through a two-stage synchroniser, to clear its half of the handshake. Pixels are accepted from the fourth ``clk`` edge after ``rst_n`` rises, and an APB access that starts in the cycle after ``presetn`` rises is held with ``apb_ready`` low until the domain's internal reset has ended. No port accepts a transfer while the logic behind it is in reset. An APB access to a register backed by the core domain while the core is in reset completes with ``apb_slverr``.

Modes
~~~~~

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz. In ``mbist`` mode the collar selects are held at the BIST side by case analysis, and in ``func`` at the functional side.

MBIST
-----

One controller in the top, clocked by ``clk``, drives a registered command bus (``mbist_active``, ``mbist_cmd``) to all five partitions. A March C- test runs on all 50 macros at once::

    up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

The address runs over 256 words, and a macro ignores the addresses beyond its depth. Each read-write element takes two cycles, so the test takes 2,560 cycles plus 24 idle cycles, well under the limit of 20,000.

Each macro has a collar inside its partition: a select flip-flop, one 2:1 mux on each functional input, the compare taken directly from the macro's read data (no mux on read data), the expected data generated from the command, and a sticky fail bit. The controller leaves 8 idle cycles after raising ``mbist_active`` and before lowering it, and the partitions keep every functional macro enable off for 8 cycles after it falls. Only then do the slices start clearing their banks. The collar select's own transition is left untimed by case analysis, so these idle cycles give it 8 cycles to settle, and a testbench assertion checks that no macro operation falls inside them.

While MBIST runs the statistics stop and the limiter passes pixels at unity. Afterwards the state banks are initialised as after a reset, and statistics restart at the next start of frame. Each fail bit returns to the top and is readable over APB (the map is in the interface description).

DFT
---

Full scan uses muxed scan flip-flops, in chains of at most 250 flip-flops, each inside one partition and one clock. The chain counts are 20 for each slice, 13 for the limiter and 11 for the top, 104 in all at the top's ``scan_in`` and ``scan_out``. Clock gates are ICG cells behind a wrapper, with their test enable on ``scan_en``. The wrapper holds the gate open while its domain is in reset, so that synchronously reset registers behind it see clock edges. Macros and the reset synchronisers are not on chains, and no chain ends on a synchroniser's first stage. In ``test_mode`` the synchronised resets are bypassed by the pins.

Floorplan
---------

The die is a 2:1 rectangle whose long sides face west and east. M7 is the only routing layer above the partitions (they route M1 to M6) and it runs vertically, while M8 and M9 carry the power mesh, so nothing of the top can cross a partition from east to west. The partitions are therefore bands across the die, from north to south ``u_slice0``, ``u_slice1``, ``u_limiter``, ``u_slice2``, ``u_slice3``, all in R0 with their pins on their west edges. A strip along the whole west edge holds the top's logic next to the APB and test pins, and thin strips at the north and south edges hold the pixel input and output registers under their pins. The pixel bus runs straight north to south on M7 over the slices, and the limiter takes it on its own north edge and returns it on its south edge, at the same x as the top's pixel pins.

Sizes follow from the macros and the synthesized area. The slice's height is set by the 84 um state banks, and the width of each partition by its cell area at the target utilization (standard-cell area over the core less the macros and their 1.08 um halos), rounded to the 0.216 um placement grid:

=============  ================  ==================  ===========  =============
Partition      Core (um)         Die (um)            Macros       Utilization
=============  ================  ==================  ===========  =============
stripe_slice   212.76 x 90.72    214.92 x 92.88      12,545 um2   53.2%
limiter        183.82 x 49.68    185.98 x 51.84      3,030 um2    54.1%
=============  ================  ==================  ===========  =============

The top's width is the slice band plus a 21.6 um west strip and 1.08 um margins, 238.68 um, and its height twice that, 477.36 um. The five bands take 4 x 92.88 + 51.84 = 423.36 um, the north and south strips 5.4 um each, so each of the four channels between partitions is (477.36 - 2.16 - 10.8 - 423.36) / 4 = 10.26 um, under the limit of 12 um. The plan's first estimate (246 x 492 um) assumed a 24,000-cell slice.

The top keeps M7 clear for 0.4 um inside every partition's west edge, where the partitions' M4 pins lie, so that no via from M7 lands on a partition's M6 obstruction.

In the slice, from west to east: the pixel pipeline, the two line buffers at the north and south edges with the accumulators between them, and the eight state banks as four facing pairs (mirrored and unmirrored, pins inward) around collar channels, with the update engines between the two middle pairs. In the limiter the row store sits between the two row buffers, which face it, and the interpolation and scaling sit east of them under the pixel pins. An earlier limiter with the row store west of both buffers sent 512 data bits over a macro and overflowed global routing.

Port budgets of the partitions
------------------------------

Every partition port is driven or captured by a register of the top. Budgets count from the mean clock arrival and are given as the share of the period outside the partition:

============  =========  ====================================================  =======================================================
Class         Outside    Ports                                                 Reason
============  =========  ====================================================  =======================================================
near          25%        slice ``pix_*``, ``gain_*``; limiter ``pix_in_*``,     the top's register stands within about 30 um of the pin
                         ``gain_*``
far           45%        ``rst_n``, ``cfg_*``, ``mbist_*``, ``test_mode``,      one register serves all five partitions from the west
                         ``scan_en``; limiter ``pix_out_*``                      strip, up to 250 um away; ``pix_out_*`` runs 210 um on M7
scan          60%        ``scan_in``, ``scan_out``                              5 ns at the chip's pins in shift, plus the top's wiring
============  =========  ====================================================  =======================================================

The top's own ports use the budgets of the specification's targets: 578 ps outside for ``pix_*`` in func and mbist, 4 ns for ``apb_*`` and 5 ns for ``scan_*`` in shift.

Every data input of a partition also has an input transition budget of 150 ps: the top must deliver each edge into a partition in 150 ps or less at every corner. The partition's timing ECO round times its inputs' setup with that edge (and their hold with a BUFx2's) on the extracted wires and repairs any path under 12 ps, and ``make check-input-edges`` times each partition in every mode at SS with the budget's edge. The sign-off runs and the rest of the partitions' physical flow time the inputs with a BUFx2 on both edges, because sign-off wants a driving cell on both edges of every input and a driving cell overrides an input transition. The partitions' views carry the budget as each data input's ``max_transition``; the top reads such views from its first ECO round on and in sign-off, which therefore checks every edge into a partition, and views without the limit before, since with it the top's timing-driven global placement diverged (r21, r25).

The views give the setup and hold of each input as a scalar, taken at an ideal edge, so the budget is what covers a slow edge. The top keeps it in three steps: the first ECO round gives every partition input that a constant drives a tie cell of its own beside the pin (the synthesised tie cells each drove one input of all five partitions across the west strip) and buffers every edge over the limit on the extracted wires, and the second round puts a buffer halfway along any wire into a partition whose edge is still slower than 130 ps at SS, since the long runs in the west strip stay slow whatever drives them, and leaves the last 20 ps to the sign-off's own extraction.

Clock distribution
------------------

Every port budget counts from the mean clock arrival at the top's registers on ``clk``, so every port register of every level must clock within 30 ps of that mean, at SS and at FF alike. The kit has one set of interconnect rules, so a wire's own delay is the same at both corners, while a buffer's delay grows from FF to SS by 1.6 (SLVT) to 1.9 (RVT) times (table below). Two clock paths that mix wire and cells differently therefore drift apart between the corners, however well they are balanced at one of them. Release 1.0.1 balanced the tree builder's tree afterwards and missed the 30 ps at one corner or the other. From release 1.1 we build every judged path alike instead.

The rule is that every register that the 30 ps rule judges is reached from the ``clk`` pin over the same number of buffer stages, with the same cell and threshold voltage at each stage, and over the same length of wire. These are the port registers of each partition and every register of the top on ``clk``. A tap or a leaf near its source gets the wire that it lacks as a detour, never as a delay buffer. The other registers of a partition keep the tree builder's tree, and so does ``pclk``, whose ports have 4 ns budgets.

Port tree
~~~~~~~~~

One recipe builds every tree of judged registers at every level, from a source that is either a partition's clock pin or a tap of the top:

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Stage
     - Cell
     - Placement
   * - root
     - BUFx24 LVT
     - beside the source, driving the first hop of every chain and made up to 48 loads with BUFx12 inputs
   * - first hop
     - BUFx12 LVT, one a chain
     - beside the root
   * - hops
     - six BUFx12 LVT a chain
     - on free rows outside macros and partitions, so that a chain has 7 wires from its first hop to its leaf buffer, each 25 to 58 um long and 315 um in all (7 x 45 um)
   * - leaf buffer
     - BUFx12 LVT
     - at the centroid of its registers, at the end of a chain of its own
   * - registers
     - up to 16 a leaf, the group's registers shared evenly over its leaves
     - within 20 um of the register that seeds the leaf

Leaves are formed from the register farthest from the group's centre inwards, each taking the nearest free registers up to 16. A leaf with fewer registers is made up to 16 loads with BUFx2 inputs (0.52 fF at SS, about a register's clock pin), whose outputs stay open, so every leaf buffer drives the same load. The planner spends a near leaf's spare wire as a detour in its first hops, where the free area is wide, so that the last hops can run straight along a channel. A clock gate in front of port registers stands in for a last hop buffer (below).

The settings are ``PORT_TREE_*`` in the common flow configuration. The stage delays of the recipe, by the kit (OpenSTA on the kit's NLDM Liberty and the platform's wire RC, each stage driven by a stage like it, rising edge):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Stage
     - SS (ps)
     - FF (ps)
     - SS/FF
   * - hop: BUFx12 LVT over 45 um of M5 into a BUFx12
     - 33.6
     - 20.9
     - 1.60
   * - of that, the cell
     - 29.4
     - 17.0
     - 1.73
   * - of that, the wire
     - 4.1
     - 3.9
     - 1.05
   * - the same hop in RVT (cell alone)
     - 42.8 (38.7)
     - 24.1 (20.1)
     - 1.78 (1.92)
   * - the same hop in SLVT (cell alone)
     - 28.9 (24.7)
     - 19.6 (15.5)
     - 1.48 (1.60)
   * - the hop on M4, M6 or M7 instead of M5
     - 34.9, 32.0, 30.6
     - 21.8, 19.3, 18.6
     -
   * - each um of hop wire more
     - 0.34
     - 0.24
     -

The longest unbuffered run is one hop of 58 um. A BUFx12 LVT over 58 um into a BUFx12 takes 6.2 ps of wire at SS (5.8 ps at FF) on M5, and 7.0 ps (6.6 ps) on M4, the lowest clock layer. It delivers an edge of 28.7 ps at SS on M5 and 31.0 ps on M4 (21.5 and 23.9 ps at FF), well under the 50 ps that the ECO rounds allow at a register's clock pin. The root's net carries 48 loads within a few um of it, and a leaf's net the wire that the leaf wire rule below limits (30.6 ps at SS for 16 loads on 62 um of wire). The first hops stand at the root, not behind fan buffers, because in scratch (r48) a fan's net of six first hops of 45 um reached its far ends several ps after its near ones, which put the slice's port leaves 11.6 ps apart at SS where they are 8.6 ps apart without fans.

Partitions
~~~~~~~~~~

A partition's port registers are the flip-flops in the fan-out of its functional inputs and in the fan-in of its functional outputs. ``scan_*`` and ``test_mode`` are not functional here. The tree stage moves the port registers from the tree builder's tree onto a port tree from the clock pin, and removes the tree builder's buffers that are left without loads:

.. list-table::
   :header-rows: 1
   :widths: 14 24 16 12 34

   * - Partition
     - Inputs
     - Outputs
     - Port registers (r43)
     - Leaves
   * - ``stripe_slice``
     - ``rst_n``, ``pix_*``, ``cfg_*``, ``mbist_*``
     - ``gain_*``, ``mbist_fail``
     - 251
     - 26 (r48), of up to 16 registers
   * - ``limiter``
     - ``rst_n``, ``pix_in_*``, ``cfg_*``, ``gain_*``, ``mbist_*``
     - ``pix_out_*``, ``mbist_fail``
     - 569
     - 47 (r48), of up to 16 registers, 22 of them behind copies of the row store's eight lane gates (256 ``lane_data`` registers)

The port registers exchange data with some of the partition's other registers (their partners), and the hold and setup of those paths rest on the two clocks arriving together (hold +4.7 ps in the slice and +4.1 ps in the limiter in release 1.0.1). So the tree stage measures the mean latency of the port registers and of their partners at SS, and puts a line of the recipe's hops (BUFx12 LVT, 45 um apart) ahead of whichever tree is earlier, usually the tree builder's. The line has as many hops as bring the two means together at SS, where a hop is slowest. The offset that remains at each corner is written to ``4_clock_shares.rpt`` (partners' mean and offset).

L_SS and L_FF are the mean latencies from the clock pin to the port registers, which the views give (the ``.ports`` file of each corner). The views of the routed partitions of release 1.1 give 329.7 ps at SS and 210.9 ps at FF in the slice and 337.3 ps and 213.9 ps in the limiter (r53). Between the tree stage and the routed layout the partitions' own reports give L 7.2 ps (slice) and 13.4 ps (limiter) longer at SS (r53). For comparison, on the tree builder's tree in r43 the port registers' latency was 208.2 ps at SS and 142.9 ps at FF in the slice, and 245.6 ps and 167.8 ps in the limiter, while a slice's registers as a whole span about 142 to 316 ps after its pin.

The limiter's lane registers sit behind the row store's eight lane gates. Each gate is split into a copy for every leaf of its 32 registers, with the same enables, and each copy stands in for its leaf's last hop buffer, one hop from the leaf, in place of the tree builder's buffers behind the gate. The gated registers then have the stages and wire of the others, with the gate as one stage. The copies are ICGx4 LVT, the cell that matches a BUFx12 LVT hop: with the synthesised ICGx2 RVT the lane registers came 33 ps after the other port registers at SS in scratch (r48). The equivalence check proves clock gates as enables, so the copies and the cell change are not functional changes.

Top
~~~

``clk`` enters on the west edge at y = 238.7 um, the limiter's height, so the bands mirror each other about the root. The trunk is the recipe again, with ``CLOCK_TRUNK_HOPS`` = 7 (315 um of wire), from a root beside the pin to a tap beside each partition's clock pin and a tap for each group of the top's registers. The farthest taps, those of the north and south strips, lie about 255 um from the root along x and y, so every chain has at least 60 um in hand for the planner, and the nearer taps take the rest as detours in the west strip and the channels. At a partition's tap the chain's last buffer drives the partition's clock pin. A group's tap feeds a copy of the partitions' port tree, built by the same recipe, so the top's registers clock at the tap plus L, as the partitions' port registers do.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Group
     - Registers
     - Tap
   * - ``north``
     - the pixel input registers (123) in the north strip
     - 4 um west of the bands, at the group's mean height
   * - ``south``
     - the pixel output registers (123) in the south strip
     - as ``north``
   * - ``channel1`` to ``channel4``
     - the top's registers in each channel between two bands
     - as ``north``
   * - ``west_u_slice0`` to ``west_u_slice3``, ``west_u_limiter``
     - the west strip's registers beside each partition, up to the middle of the channels
     - at the group's register nearest the ``clk`` pin

Every register of the top on ``clk`` is in one group. A register on an inverted ``clk`` would stay on the tree builder's tree, and the tree stage warns of it. By the kit the trunk takes about 313 ps at SS and 191 ps at FF from the pin to a tap, so the top's registers and the partitions' port registers all clock at about 629 ps at SS and 385 ps at FF. The tree stage in scratch on r43's placement gave taps at 321.7 to 325.5 ps at SS and 201.4 to 204.7 ps at FF and a mean of 642.2 ps and 404.1 ps (r48), against 570.2 ps and 362.8 ps in r43. In release 1.1 the taps lay at 323.2 to 326.7 ps at SS at the tree stage, and the routed top's registers clock at a mean of 620.5 ps at SS and 396.0 ps at FF (r54).

Edge at a partition's clock pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views give L for the edge at which they are characterised on ``clk``. r47 showed that they agree with flat timing only when they are characterised at the edge that the top delivers, with the pin's load behind the partition's own ``clk`` wire as flat timing has it. Here the port tree's root stands beside the pin, so for the port registers the edge is what matters. By the kit L moves by 0.29 ps per ps of edge at SS and 0.23 ps at FF. The clock transition budget at a partition's clock pin is therefore the characterisation edge within 7 ps at SS and 9 ps at FF, which holds L within 2 ps of flat timing and leaves 1 ps of the 3 ps share to the views' other errors.

The trunk's last buffer is a BUFx12 LVT driven by a hop. The edge that it delivers depends on what else hangs on the pin's net:

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Pin's net (besides the top's few um)
     - Edge SS (ps)
     - Edge FF (ps)
     - L of views at 30 ps against flat, SS (ps)
     - L of views at 15 ps against flat, FF (ps)
   * - port root (2.27 fF) and a BUFx12 (1.16 fF) beside it, the smallest load
     - 13.7
     - 8.1
     - +4.9
     - +1.7
   * - port root and the line's first hop, 25 um
     - 18.2
     - 10.4
     - +3.6
     - +1.2
   * - port root and the line's first hop, 45 um
     - 22.0
     - 12.1
     - +2.5
     - +0.8
   * - port root and the line's first hop, 58 um
     - 24.8
     - 13.1
     - +1.6
     - +0.6
   * - port root and the tree builder's root over 76 um (13.1 fF of wire, as in r47), no line
     - 30.0
     - 14.4
     - +0.1
     - +0.3
   * - tree builder's root over 76 um and the line's first hop of 58 um (port tree delayed)
     - 42.1
     - 22.0
     - -3.2
     - -1.4

The line ahead of the tree builder's tree starts with a buffer at the pin, so the pin's net carries the port root and that buffer, the first case of the table, about 14 ps at SS and 8 ps at FF. The views are characterised at that edge (14, 8 and 11 ps at SS, FF and TT), which holds every case of the table but the last within the budget.

Pixel input window
~~~~~~~~~~~~~~~~~~

The pixel input registers in the north strip have less room than the 30 ps. With their clock at the mean they had about 20 ps of setup slack at SS under the 578 ps input budget in r43, and their hold at FF needed their clock no later than the mean. Their port paths get no credit for the clock path that they share with the reference register, so the 5% derates cost a tenth of the mean latency (r17), and a longer tree takes a tenth of its growth from both slacks. Let e_SS and e_FF be a register's clock arrival from the mean at SS and FF, S its setup slack at SS and H its hold slack at FF with its clock at the mean. The register meets setup and hold when::

    e_SS >= -(S - 5 ps)
    e_SS - 1.7 * max(0, e_FF - H) >= -(S - 5 ps)

The 5 ps are kept for the gap between the flow's extraction and sign-off's. The factor 1.7 is the growth of the hold buffer that the top's repair puts on a late input, an SLVT BUFx2 (10.5 ps at FF and 18.0 ps at SS by the kit), whose delay at SS comes out of the setup slack.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Figures
     - S (ps)
     - H (ps)
     - Window for an offset of wire, e_SS = e_FF (ps)
   * - r43, mean 570.2 ps at SS and 362.8 ps at FF
     - 20
     - 0
     - -15 to +21
   * - estimate for this structure, mean about 629 and 385 ps
     - 14
     - -2
     - -9 to +8

An offset of cells is 1.6 times larger at SS than at FF, so a late register of that kind pays for its hold buffers almost entirely by its later capture, and only the early side of the window binds it (-9 ps at SS by the estimate). The north strip is a group on the same recipe as every other, so whatever offset it takes has the same sign at both corners, the case for which the window is widest. The shares still allow more than the window: a leaf spread of 8 ps, a tap 6 ps early and 5 ps from extraction would put a register 19 ps early at SS. So the north group's tap arrival and spread in the top's ``4_clock_shares.rpt`` are read against the window, and sign-off's port budgets at SS and FF decide. 

On the routed layout the window is narrower than the estimate, by the granularity of the hold buffers: a pixel input that carries a whole hold buffer too many misses setup by up to 36 ps at SS, and one buffer fewer takes about 10 ps of its hold at FF, more than the top's second ECO round kept as its margin (10 ps). In scratch on r49's top (r50) the round then removed 20 surplus hold buffers, left setup at -12.6 ps, and its setup repair sized up 292 cells of the pixel inputs, which found no room in the north strip. So the flow opens the window two ways. The first ECO round's trim takes the north group to the top's mean plus 9 ps at SS and 3 ps at FF (``CLOCK_TRIM_TAP_BIAS``), the ratio of a threshold-voltage swap, which is the case where a later clock pays least in hold; and the second ECO round gives the pixel inputs a hold margin of their own of 4 ps (``ECO_PIXEL_HOLD_MARGIN``) when it takes out surplus hold buffers, and keeps the pixel inputs that meet it out of its hold repair at the round's margin. Their paths run from a port to a register of the top, so flat timing reads them as sign-off does, and the margin only covers the gap between the flow's extraction and sign-off's (r43: the top's hold 1.4 ps below the round's margin). In scratch the round then removed 25 buffers, setup came to -0.8 ps and one resized cell took it to +1.9 ps, with hold at +2.4 ps at FF and no endpoint failing.

Shares of the 30 ps
~~~~~~~~~~~~~~~~~~~

A partition's port register and the mean of the top's registers both clock at a tap plus L. What separates them is shared out as follows, at each corner:

.. list-table::
   :header-rows: 1
   :widths: 24 8 44 24

   * - Share
     - Budget (ps)
     - What it covers, by the kit
     - Reported by
   * - leaf spread of one group (a partition's port registers, or a top group)
     - 8
     - A register's own leaf wire takes 7.7 ps at 40 um on M2 and 2.2 ps at 20 um. A leaf with fewer registers than 16 has less wire, which the padding does not make up: in r48 leaves of 4 to 6 registers came up to 9 ps early at SS. The planner's wire error costs 0.34 ps per um at SS.
     - ``4_clock_shares.rpt`` of every level, tree stage
   * - tap against tap, on extracted wires
     - 6
     - A partition's pin with a line's first hop of 45 um on it comes 4.7 ps later at SS and 2.1 ps at FF than a group's root alone. A hop on M4 rather than M6, or on M5 rather than M7, is 2.9 to 3.0 ps slower at SS and 2.3 to 2.5 ps at FF. Wire error costs 0.34 ps per um at SS.
     - top's ``4_clock_shares.rpt``, tree stage, on estimated wires
   * - a partition's L in its views against flat timing
     - 3
     - The edge at the pin moves L by 0.29 ps per ps at SS and 0.23 ps at FF (budget above). The rest is left to a view's other errors, such as the 0.9 ps that r47 left unexplained in the limiter.
     - not by the flow (``make check-clock-levels`` sees it in the sum)
   * - a top group's copy of L against the partition's L
     - 8
     - Every root carries 48 loads, so the copies differ from the partitions only in their hops and the layers these take. The partitions route their clock on M3 to M6 and the top on M4 to M7, and a hop on M7 is 3.0 ps faster at SS than on M5 (2.3 ps at FF).
     - top's ``4_clock_shares.rpt``, tree stage
   * - flow extraction against sign-off's
     - 5
     - Differences between the two extractions that vary over the die. A uniform error moves every judged path alike, since they all carry the same wire.
     - not by the flow (sign-off's port skew and ``make check-clock-levels`` see it in the sum)

The budgets add up to 30 ps and are sized for an RVT growth of 2 from FF to SS, while the recipe's cells are LVT (1.73 for the BUFx12 cell). The tree stage writes ``4_clock_shares.rpt`` at every level and stops on a share over its budget (``CLOCK_SHARES_STOP``, on by default). In a partition that share is the leaf spread, and the offset from the partners is reported only. At the top the taps, each group's spread and each copy of L are checked, and ``4_clock_shares_built.rpt`` gives the same before the tree stage's repair, without stopping. ``make test-clock-shares`` shows the partition's report stopping on a port leaf put behind two delay buffers. The top's report also gives each tap's offset, its arrival plus its L (a partition's from its views) against the mean of the top's registers, which is the sum that the clock check across the levels judges for a group's mean.

Routing and extraction vary each hop's delay by 2.65 ps rms at SS (r49), so the chains that the tree stage built alike arrive apart once routed: 40.1 ps of spread at SS in the slice's port registers and 59.7 ps in the limiter's, where the tree stage had 6.6 and 13.1 ps. The first ECO round therefore trims the distribution on the routed, extracted wires before it changes anything else (``flow/common/clock_trim.tcl``, ``flow/taimen/clock_trim.tcl``). It writes the shares as routed (``5_clock_shares_routed.rpt``), then swaps the threshold voltage (LVT, RVT or SLVT) of the buffers of each chain: in a partition each port chain against the mean of the port registers, at the top first each group's leaf chains against the group's mean and then each tap's trunk chain against the mean of the top's registers, a partition's tap counting its port registers at the pin's arrival plus the L of its views. A swap keeps the cell's outline and pins, so every wire and its extraction stay as they are and nothing is routed again. Each buffer's delay change at both corners is measured once for each threshold voltage; the trim then chooses for each chain the set that brings it nearest the target at its worse corner, keeping the set as it stands unless another gains more than 0.2 ps, and does so twice, the second time against the target measured again (``5_clock_trim.rpt``). A swap moves a BUFx12's delay about three times as much at SS as at FF (LVT to RVT about +9 and +3 ps), while the routed offsets stand near 1.4 times, so about 0.4 of a chain's offset stays at both corners with opposite signs. In scratch on r49's layouts (r50) the trim left the slice's port registers 12.2 ps apart at SS and 12.1 ps at FF, the limiter's 15.2 and 16.8 ps, and the top's taps with their L within -1.4 to +3.9 ps of its mean at SS and -5.9 to +2.7 ps at FF. In the clean run of release 1.1 the trim left the slice's port registers 12.2 ps apart at SS and the limiter's 20.7 ps (r53), and the top's taps with their L within -3.7 to +9.4 ps of its mean at SS and -10.8 to +4.1 ps at FF (r54). A partition's tree stage runs the same trim on its estimated wires before repair (``4_clock_trim.rpt``), since the limiter's chains with a clock gate copy in their last hop come about 10 ps later at SS and 3 ps at FF than the others, an offset in the ratio of a swap (15.1 ps of spread at SS in the second clean run of release 1.1; on r48's tree stage the trim took the limiter from 13.1 to 3.7 ps and the slice from 6.6 to 2.2 ps, r50); a swap drops the estimated parasitics of the cell's nets, which the trim then estimates again. The shares as trimmed are written to ``5_clock_shares.rpt`` and do not stop the round (``CLOCK_SHARES_ROUTED_STOP``, off by default), since the partitions' spread is still over its 8 ps share; the clock check across the levels judges the sum. A size change would part the corners' ratio (1.7 for the BUFx12 cell) and so take the rest, but it alters the outline and its wires are routed again; it is not part of the flow. The top's second ECO round leaves the distribution as it came and repairs hold. The threshold-voltage round after it may still swap the trunk's buffers in front of each partition's pin, one threshold voltage for another of the same outline, from flat timing at both corners.

The partitions route their clock nets from M3 up, so that no hop takes M2, the most resistive routing layer (46 ohm/um against M5's 19 as the flow estimates them). M3 stays open to the clock because the limiter's west edge, where its port trees leave the pin, ran out of vertical tracks in global routing with the clock from M4 up.

Leaf wires and repair buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Leaf wires, at every level: the clock pin of every register (flip-flop or latch; a clock gate is a branch of the tree) lies within 40 um of the output pin of the cell that drives its clock net, measured between the two pins' centres along x and y. Leaves are balanced, or built alike, on the average arrival of their registers, so a register's own wire beyond its neighbours' is an offset that no balance sees, and that wire's delay is the same at SS and FF, since the kit has one set of interconnect rules, while the buffers' delay grows by about 1.5 to 2 times from FF to SS. A branch of length L to one clock pin (0.43 to 0.58 fF for the kit's flip-flops, C_pin = 0.5 fF here) adds the Elmore delay r·L·(c·L/2 + C_pin) to that register alone. On M2, the most resistive layer that a partition's leaf wires take (46 ohm/um and 0.18 fF/um as the flow estimates it), that is 7.7 ps at 40 um and 25 ps at 74 um; on M4, the lowest clock layer of the top (20 ohm/um, 0.19 fF/um), 3.5 ps at 40 um. The leaf buffer's drive adds R_leaf·c·L for the wire's load to every register of the leaf alike, where the balance takes it: the tree builder's leaves are BUFx12 to BUFx24, whose output resistance is 0.23 to 0.66 kohm at SS and about half that at FF, so at 40 um that is 1.7 to 4.8 ps at SS. So 40 um holds a register's own wire to at most about 8 ps at both corners, the leaf spread's share of the 30 ps. The tree stage moves every register over the rule onto a leaf within reach whose registers clock within 5 ps of the ones it leaves, or gives it a leaf of its own, a copy of its leaf buffer beside it on the same feed, before the tree is balanced and repaired; each ECO round does the same for a register that legalisation takes out of reach. The tree stage and each ECO round write the worst register-to-leaf wire of the level with its register, and stop on a register over the rule. A leaf wire within the rule can still take a long detour in routing (in r41, 19 fF of wire to four slice registers 26 um from their leaf, a 99.7 ps clock edge at TT against sign-off's 60 ps), so each ECO round also reads every register's clock edge on the extracted wires and clocks a register whose edge is slower than 50 ps at SS from a copy of its leaf 5 um from it, and it places its new and resized cells with every other cell locked, so that clock wires are routed again only where the round changed them.

Buffers that the top's timing repair inserts are SLVT. A hold buffer on a pixel input must add delay at FF and take as little as possible of the setup slack at SS, and the SLVT buffer's delay grows about a fifth less from FF to SS than the RVT buffer's (1.7 against 2.1 times for a BUFx2, by the kit).

Power
-----

Partitions have M1 and M2 rails, M5 straps every 2.7 um and M6 straps every 5.4 um, with their supply pins on M6; the register files get M5 straps of their own every 1.08 um. The top has the same grid in its own areas, M7 straps kept sparse for the pixel bus, and an M8 and M9 mesh over the whole die that reaches the partitions' M6 pins through stacked vias. Supply enters at a flip-chip bump array with each rail's bumps 50 um apart, 16 um pads with the VSS array offset by 25 um in both directions from the VDD array. M8 and M9 straps are 2 um wide, in pairs every 5.6 um (M8) and 6.25 um (M9), so that every bump lies over straps of its own rail, and the sign-off IR analysis feeds each rail at points along those straps under each pad. Static IR drop is shared as 2.0% for the top and 1.0% for each partition, 3% per rail in all, with the macro powers of the targets (3 mW per state bank, 2 mW per line or row buffer, 0.6 mW per accumulator). The top's analysis sees each partition as one load on its supply pins, and it draws a pin rectangle's current at the rectangle's centre. So each partition's abstract gives its M6 supply pins as pieces, one around each of the partition's own M5-M6 vias, and the partition's current leaves the top's grid where it enters the partition, as it does in silicon. The analysis ties the pieces together, so it reports the drop at the average of them. The partition's own analysis gives the drop inside it, and the two are added for the 3% per rail. Cells are LVT and RVT, with SLVT only where repair needs it, at most 35% of cells.
