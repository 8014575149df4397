Taimen-SRL interface
====================

This page gives everything that is seen at the ports and registers of ``taimen`` and of its two partitions, ``stripe_slice`` and ``limiter``. The function behind them is in the specification.

Top ports
---------

All signals are active high unless the name ends in ``_n``. ``N`` is the number of scan chains, 104.

==========================  ===  =====  ========  =====================================================
Port                        Dir  Width  Clock     Description
==========================  ===  =====  ========  =====================================================
``clk``                     in   1                core clock, 1.125 GHz
``rst_n``                   in   1                core reset, asynchronous assertion
``pclk``                    in   1                APB clock, 100 MHz, asynchronous to ``clk``
``presetn``                 in   1                APB reset, asynchronous assertion
``pix_in_valid``            in   1      clk       input beat valid
``pix_in_sof``              in   1      clk       first pixel of a frame
``pix_in_eol``              in   1      clk       last pixel of a line
``pix_in_data``             in   120    clk       stripe s in bits 30s+29:30s, as R, G, B of 10 bits
``pix_out_valid``           out  1      clk       ``pix_in_valid`` 12 clocks later
``pix_out_sof``             out  1      clk       ``pix_in_sof`` 12 clocks later
``pix_out_eol``             out  1      clk       ``pix_in_eol`` 12 clocks later
``pix_out_data``            out  120    clk       scaled pixels, same layout as the input
``apb_sel``                 in   1      pclk      APB select
``apb_enable``              in   1      pclk      APB access phase
``apb_write``               in   1      pclk      1 for a write
``apb_addr``                in   12     pclk      byte address
``apb_wdata``               in   32     pclk      write data
``apb_rdata``               out  32     pclk      read data, valid with ``apb_ready``
``apb_ready``               out  1      pclk      access completes in this cycle
``apb_slverr``              out  1      pclk      access failed, valid with ``apb_ready``
``test_mode``               in   1                1 in every test mode
``scan_en``                 in   1                1 to shift the scan chains
``scan_in``                 in   N      clk/pclk  chain inputs
``scan_out``                out  N      clk/pclk  chain outputs
==========================  ===  =====  ========  =====================================================

Scan bits ``20s+19:20s`` belong to slice s, bits 92:80 to the limiter and bits 103:93 to the top. Of the top's chains, bits 103:101 are clocked by ``pclk`` and the rest by ``clk``.

APB registers
-------------

The APB follows the AMBA 3 protocol: a setup phase with ``apb_sel`` high, then an access phase with ``apb_enable`` high that lasts until ``apb_ready`` is high. Addresses are byte addresses of 32-bit registers; the two low address bits are ignored. Bits above a field's width read 0 and are ignored on a write.

========  =====================  ======  ==========  ==========================================================
Address   Register               Access  Backed by   Description
========  =====================  ======  ==========  ==========================================================
0x000     ``ID``                 RO      pclk        0x54524C01
0x004     ``STATUS``             RO      pclk        bit 0 core out of reset, bit 1 settings loaded in the core,
                                                     bit 2 MBIST running, bit 3 MBIST done, bit 4 some MBIST
                                                     fail bit set
0x008     ``MBIST_CONTROL``      WO      clk         write bit 0 = 1 to start MBIST; reads 0
0x010     ``MBIST_RESULT_LOW``   RO      clk         MBIST status bits 31:0
0x014     ``MBIST_RESULT_HIGH``  RO      clk         MBIST status bits 49:32 in bits 17:0
0x100+4a  settings, a = 0..13    RW      pclk / clk  see Settings
========  =====================  ======  ==========  ==========================================================

An access to any other address completes with ``apb_slverr`` and changes nothing. A read or write of a register backed by ``clk`` while the core domain is in reset completes with ``apb_slverr``, and a write then changes nothing. A write to a read-only register changes nothing and completes without ``apb_slverr``, unless the register is backed by ``clk`` and the core is in reset. A setting is read from the ``pclk`` copy at any time, but written through to the core, so a write to it while the core is in reset also completes with ``apb_slverr`` and is not stored.

Accesses to ``pclk`` registers complete in the first access-phase cycle. A write to a setting completes as it enters the handshake to the core, so a write that follows another at once is held with ``apb_ready`` low for at least one cycle while the previous write is still crossing. On the core side a setting waits while a start of frame is in the top's pixel registers, but never more than four ``clk`` cycles. So the pixel input never holds a write, and every write completes within a few ``pclk`` cycles. Input that follows the geometry has its starts of frame at least 4,096 cycles apart and never makes a setting wait that long, so only input off the geometry can see a setting applied one frame early or late in some partitions, and its gains are undefined anyway.

A start written to ``MBIST_CONTROL`` while ``STATUS`` bit 2 (running) reads 1 is ignored and completes at once. The register file samples bit 2 in the write's setup phase, as a ``STATUS`` read in the same cycle would. ``STATUS`` shows the end of a run in one step. Bit 2 falls in the same ``pclk`` cycle in which bit 3 (done) is set, so the two never read 1 together and never both read 0 between them. A run stopped by a core reset shows neither running nor done afterwards (bit 2 falls about two ``pclk`` cycles after bit 0, and bit 3 stays 0). The MBIST results are copied into the ``pclk`` domain when a run ends, and read 0 after either reset until the next run ends.

Settings
--------

==  =======================  =====  =======  ========================================================
a   Setting                  Width  Default  Use
==  =======================  =====  =======  ========================================================
0   ``CELL_COLUMNS``         6      60       W, cells per stripe row; a write is clamped to 2 .. 60
1   ``CELL_ROWS``            8      135      R, cell rows; a write is clamped to 2 .. 135
2   ``EDGE_THRESHOLD``       11     64       Sobel magnitude above which a pixel is an edge
3   ``NEAR_TOLERANCE``       10     16       8.2 fixed point; pixel and mean tolerance to the reference
4   ``NEAR_ENTER``           11     896      near count needed to enter (NORMAL, CANDIDATE)
5   ``NEAR_LEAVE``           11     768      near count needed to stay (LOGO, RELEASE)
6   ``EDGE_MIN``             6      2        least edge density of a logo
7   ``DENSITY_TOLERANCE``    6      4        largest change of edge density in a static cell
8   ``FILTER_SHIFT``         3      2        recursive filter weight 2^-k of ref and density
9   ``ENTER_FRAMES``         6      30       counter value at which CANDIDATE becomes LOGO
10  ``LEAVE_FRAMES``         6      4        counter value at which RELEASE becomes NORMAL
11  ``FRAME_DIVIDER``        8      1        tick every Nth active statistics frame; 0 acts as 1
12  ``GAIN_FLOOR``           8      160      lowest gain code of a logo
13  ``GAIN_STEP``            8      1        gain codes per tick frame
==  =======================  =====  =======  ========================================================

The defaults take only nearly flat cells as static. A cell enters only when 896 of its 1,024 pixels lie within 4 luma levels of its reference, which follows the cell mean, and a logo of bright strokes on a dark ground has almost no such pixels. A 1-pixel line of grey 1000 on 200, for example, has luma 250 on 50 and a cell mean of 56.25, so no pixel of its cell is near. To find logos, a driver writes 0 to ``NEAR_ENTER`` and ``NEAR_LEAVE`` and 4 to ``NEAR_TOLERANCE``, and leaves the other settings at their defaults. A cell then counts as static while its mean stays within one luma level of its reference and its edge density within ``DENSITY_TOLERANCE`` of its own, as a still, opaque logo does. The reference settles up to 3 below a steady mean (8.2 fixed point, ``FILTER_SHIFT`` 2), so a tolerance of 4 holds every still cell with one step to spare, and a larger one takes more moving video as static. Cell statistics cannot tell a static region from a cell whose luma sum and edge count stay steady while its pixels change, such as steady noise or a smooth area that pans by a pixel or so a frame, so such a cell also counts as static under these settings.

A setting written over APB applies from the next frame whose start of frame reaches the partitions after the write has crossed, and for input that follows the geometry in every partition to the same frame. Within one frame the last write wins. A write to ``CELL_COLUMNS`` or ``CELL_ROWS`` that changes the geometry restarts the statistics: that frame passes at unity while the banks clear, and statistics start again in the frame after.

Requests that meet
------------------

=========================================================  ================================================================
Case                                                       Outcome
=========================================================  ================================================================
APB write to a setting and a start of frame together       The write applies to the frame whose start reaches the
                                                           partitions after it. The top holds the write back while a start
                                                           of frame is in its pixel registers, within the bound given under
                                                           APB registers, so all partitions agree for input that follows
                                                           the geometry.
Two APB writes to one setting in one frame                 The last one applies.
APB write during the reload after a reset                  Queued behind the reload in the handshake; the later value wins.
Settings against the statistics path                       The path uses the set captured at the input's start of frame,
                                                           from its own frame boundary one line later.
State fetch, write-back and gain read on one bank          Fixed offsets 0, 16 and 24 of each 128-pixel span, so never in
                                                           one cycle.
Accumulator read and write of one entry                    Read at a segment's start, written at its end; W >= 2 keeps the
                                                           next read of the entry after its write.
Row buffer write and reads in the limiter                  Fixed phases of each 32-pixel interval; never in one cycle.
MBIST start during pixel traffic                           Statistics stop at once and the limiter passes at unity; the
                                                           pixel stream continues unchanged.
MBIST start while MBIST runs                               Ignored if ``STATUS`` bit 2 reads 1 in the write's setup phase.
                                                           A start written once done shows, while the core is still
                                                           reporting the previous run's end (up to 64 ``clk`` cycles after
                                                           done), starts a new run after that report. From the write on,
                                                           ``STATUS`` reads running 1 and done 0 until that run ends.
APB access in the first cycle after ``presetn`` rises      Held with ``apb_ready`` low until the APB domain is out of reset,
                                                           then completed.
Pixels in the first cycles after ``rst_n`` rises           Discarded until the fourth ``clk`` edge; then the path waits for
                                                           the next ``pix_in_sof``.
=========================================================  ================================================================

Configuration bus
-----------------

The top drives one registered bus to all five partitions. A beat is one cycle with ``cfg_valid`` high.

===============  =====  ====================================================================
Signal           Width  Meaning
===============  =====  ====================================================================
``cfg_valid``    1      beat valid
``cfg_addr``     6      0 .. 13 a setting; 62 ``LOAD_START``; 63 ``LOAD_DONE``
``cfg_data``     16     setting value, right aligned; 0 for the two commands
===============  =====  ====================================================================

``LOAD_START`` marks the partition's settings as not loaded and ``LOAD_DONE`` as loaded. A partition leaves reset with default settings, not loaded.

Gain bus
--------

Each slice sends one beat for each state word of the row it sends; the top relays them to the limiter through two registers, equal for all stripes.

================  =====  ====================================================================
Signal            Width  Meaning
================  =====  ====================================================================
``gain_valid``    1      beat valid
``gain_first``    1      the beat belongs to row 0 of the next frame
``gain_word``     4      state word w, cells 4w .. 4w+3
``gain_data``     32     gain code of cell 4w+i in bits 8i+7:8i
================  =====  ====================================================================

At the limiter the four slices' buses are concatenated, stripe s in the bits of index s (``gain_valid[s]``, ``gain_word[4s+3:4s]``, ``gain_data[32s+31:32s]``).

MBIST bus and status map
------------------------

====================  =====  =============================================================
Signal                Width  Meaning
====================  =====  =============================================================
``mbist_active``      1      collars select the BIST side one cycle later
``mbist_cmd[7:0]``    8      word address; a macro ignores addresses beyond its depth
``mbist_cmd[8]``      1      read; the collar compares the read data in the next cycle
``mbist_cmd[9]``      1      write
``mbist_cmd[10]``     1      data background: every bit of the written or expected word
``mbist_cmd[15:11]``  5      0
``mbist_fail``        12/2   sticky fail bits of the partition, cleared as ``mbist_active``
                             rises and by reset
====================  =====  =============================================================

==================  =======================================
Status bit          Macro
==================  =======================================
12s + b, b 0..7     ``u_slice<s>.u_bank<b>`` state bank b
12s + 8, 12s + 9    ``u_slice<s>.u_line0``, ``u_line1``
12s + 10, 12s+11    ``u_slice<s>.u_acc0`` (even), ``u_acc1`` (odd)
48, 49              ``u_limiter.u_row0`` (even), ``u_row1`` (odd)
==================  =======================================

Each name above is a collar; the macro inside it is ``u_macro``.

Stripe slice ports
------------------

=======================  ===  =====  ====================================================
Port                     Dir  Width  Description
=======================  ===  =====  ====================================================
``clk``                  in   1      core clock
``rst_n``                in   1      registered synchronous reset from the top
``pix_valid``            in   1      stripe pixel beat
``pix_sof``              in   1      first pixel of a frame
``pix_eol``              in   1      last pixel of a line
``pix_data``             in   30     R, G, B of 10 bits
``cfg_valid``            in   1      configuration bus
``cfg_addr``             in   6
``cfg_data``             in   16
``gain_valid``           out  1      gain bus
``gain_first``           out  1
``gain_word``            out  4
``gain_data``            out  32
``mbist_active``         in   1      MBIST bus
``mbist_cmd``            in   16
``mbist_fail``           out  12     status bits 12s .. 12s+11 of this slice
``test_mode``            in   1
``scan_en``              in   1
``scan_in``              in   20
``scan_out``             out  20
=======================  ===  =====  ====================================================

Limiter ports
-------------

=======================  ===  =====  ====================================================
Port                     Dir  Width  Description
=======================  ===  =====  ====================================================
``clk``                  in   1      core clock
``rst_n``                in   1      registered synchronous reset from the top
``pix_in_valid``         in   1      pixels from the distribution register, north edge
``pix_in_sof``           in   1
``pix_in_eol``           in   1
``pix_in_data``          in   120
``pix_out_valid``        out  1      scaled pixels to the output register, south edge
``pix_out_sof``          out  1
``pix_out_eol``          out  1
``pix_out_data``         out  120
``cfg_valid``            in   1      configuration bus
``cfg_addr``             in   6
``cfg_data``             in   16
``gain_valid``           in   4      gain buses of the four slices
``gain_first``           in   4
``gain_word``            in   16
``gain_data``            in   128
``mbist_active``         in   1      MBIST bus
``mbist_cmd``            in   16
``mbist_fail``           out  2      status bits 48, 49
``test_mode``            in   1
``scan_en``              in   1
``scan_in``              in   13
``scan_out``             out  13
=======================  ===  =====  ====================================================

The limiter's output is its input 9 clocks later.
