r34: clock arrival across the levels, fourth attempt, step one: leaves without a chain on short wires, and late subtrees (scratch)
==============================================================================================================================

r32's layout passed every check of the top's sign-off and flat timing, and failed the clock check across the levels on the top's registers at the partitions' pins: 7 ``u_pixel_path/limiter_in_data`` registers -48.1 ps at SS and 60 gain relay registers up to +41.5 ps at FF. Both groups hang on leaves that r32's second round no longer tunes, because they have no delay chain of their own. This run is r32 with two more steps in that round (``flow/taimen/eco_hold.tcl`` of this session, before its VT step), on the same first-round database, in scratch, 8 threads.

Causes
------

The round's session shows the windows of the leaves it kept (``5_eco_hold.rpt``), and the wire ahead of each, which this run logs:

- ``clkbuf_leaf_35_clk_regs`` (the limiter's input registers): -48.0 to -47.2 ps at SS, -17.2 to -16.4 ps at FF; a leaf with few buffers above it is early at SS more than at FF. Its wire adds at most 4 ps, so a first buffer on it loses little of its delay in the session's measure.
- The six leaves behind the 129 um net of the repeater ``wire3978`` (58 to 78 ps of wire ahead of each): late at both corners, up to +46 ps at SS and +58 ps at FF in the session's measure. A leaf that is late cannot be helped at its own pin, since a chain keeps its farthest buffer.

Steps
-----

- A leaf without a chain is tuned, with a first buffer on its wire, where that wire adds at most 4 ps at both corners. 8 of r32's 28 leaves without a chain have that little wire; the one among them outside the round's 12 ps was ``clkbuf_leaf_35_clk_regs``, which got one RVT buffer (``0 out, 0 BUFx2 L near and 1 BUFx2 R ahead``, then -4.2 to -3.5 ps at SS and +4.1 to +4.9 ps at FF in the session). The other 20 stayed as they came, with 4.5 to 78 ps of wire ahead.
- Late subtrees: above a leaf that is late at both corners by more than 25 ps, the nearest delay buffer that drives one pin alone comes out, when the wire into it adds at most 4 ps and the prediction from its own delay brings every port register behind it nearer the mean::

    leaf clkbuf_leaf_2_clk_regs late by slow {23.2 24.9} fast {35.8 37.5} ps: wire3978_delay_0_14076 out, 86 port registers behind it from 57.8 to 45.1 ps (predicted)

  The next buffer above (``wire3978_delay_0_04075``, 2.4 ps of wire ahead of it as r35 logs) stayed: taking it out was predicted to bring the 86 port registers behind it no nearer the mean.

Results
-------

Second round: setup +24.2 ps at SS, hold +10.2 ps at FF, 13 surplus hold buffers out, the register moved as in r32, no routing marker. Threshold-voltage round: 15 swaps, every partition within 26.4 ps; flat setup +14.6 ps, hold +5.4 ps. Final report: worst clock pin slew 85.7 ps (``u_slice3/clk``), 9,256 cells, 1,203.9 um2.

``make check-flat-timing``: PASS (setup +14.6 ps at SS, hold +3.7 ps at FF, every mode).

``make check-clock-levels``: FAIL on 2.3 ps. The top's registers at the partitions' pins lie from -27.4 to +13.2 ps at SS (r32: -48.1) and from -15.6 to +32.3 ps at FF (r32: +41.5); over 30 ps only the gain relay registers behind the 129 um net at FF (32 ``middle_data`` up to +32.3 ps, 9 ``limiter_gain_data`` up to +32.0 ps). Every partition's port registers within 26.4 ps, the top's own within 27.4 ps.

What it decides
---------------

The two steps take the worst offset from 48.1 to 32.3 ps and keep flat timing passing. The rest lies behind the one buffer above the long net that did not come out; r35 gives that buffer another threshold voltage, which keeps its wires and parasitics.
