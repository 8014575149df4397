Taimen-SRL integration
======================

Taimen-SRL goes to the chip as one hard block, ``taimen``. It contains four copies of the ``stripe_slice`` partition (``u_slice0`` to ``u_slice3``, stripe 0 being the picture's left stripe) and one ``limiter`` (``u_limiter``), placed as bands from north to south. The top's own logic sits in a strip along the west edge, next to the APB and test pins, and in two thin strips at the north and south edges that hold the pixel input and output registers. The block runs on the core clock ``clk`` at 1.125 GHz and the APB clock ``pclk`` at 100 MHz, which are asynchronous. It has MBIST of all 50 macros over APB and full scan in 104 chains. The function is described in the specification, and the ports, registers and bus encodings in the interface description.

``make handoff`` writes the views of every level under ``build/handoff/LEVEL``: the GDS, netlist and SPEF of the routed layout, the LEF abstract, Liberty views at the slow, fast and typical corners, and the SDC of each mode, with their checksums in ``build/handoff/SHA256SUMS``. Every level ends in SIGNOFF PASS. All three levels of release 1.1 were built from a clean checkout in r54 and each passed its sign-off run there. The partitions were built at commit 1c14669 in the run's first part (r53), and their layouts have not changed since. The top was built at commit 5d54b99 on views of those partitions. Flat timing across the levels passes in every mode and corner (setup +4.5 ps at SS, hold +0.9 ps at FF), and so does every one of the project's own checks, the clock arrival across the levels included (r54).

Outline, pins and layers
------------------------

Figures are read from the routed databases of r54.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 36 10 14

   * - Level
     - Die (um)
     - Core (um)
     - Signal pins
     - Supply pins
     - Routing layers
   * - ``taimen``
     - 238.68 x 477.36
     - 236.52 x 475.20
     - 295 on the west edge in M4, ``pix_in_*`` (123) on the north edge and ``pix_out_*`` (123) on the south edge in M5
     - M9
     - M2 to M7, M8 and M9 for power only
   * - ``stripe_slice``
     - 214.92 x 92.88
     - 212.76 x 90.72
     - all 167 on the west edge in M4
     - M6
     - M2 to M6
   * - ``limiter``
     - 185.76 x 51.84
     - 183.60 x 49.68
     - 224 on the west edge in M4, ``pix_in_*`` (123) on the north edge and ``pix_out_*`` (123) on the south edge in M5
     - M6
     - M2 to M6

The partitions are placed in R0, flush with the top's core on the east (x = 237.6 um), with these lower left corners:

=============  ================
Instance       Lower left (um)
=============  ================
``u_slice0``   22.68, 378.000
``u_slice1``   22.68, 274.896
``u_limiter``  51.84, 212.784
``u_slice2``   22.68, 109.632
``u_slice3``   22.68, 6.480
=============  ================

This leaves a west strip of 21.6 um, north and south strips of 5.4 um and channels of 10.22 to 10.27 um between the bands. The limiter is narrower than a slice, so the top's area west of it is wider.

A slice spreads its pins evenly over its west edge, from north to south: scan chains 10 to 19, the MBIST bus, the configuration bus, ``rst_n``, ``clk``, the pixel inputs, the gain outputs, ``test_mode``, ``scan_en`` and scan chains 0 to 9. The limiter puts its pixel pins in M5 over its datapath, each input straight above the output of the same bit, and the rest on its west edge in the same order, with scan chains 7 to 12 at the north end and 0 to 6 at the south end. The top's ``pix_in_*`` and ``pix_out_*`` pins stand straight over the limiter pins of the same name, so each bit runs north to south on M7 over the slices. On the top's west edge the APB pins, ``pclk``, ``presetn`` and the top's ``pclk`` chains are beside ``u_slice1``, ``clk`` is at the middle of the limiter's band with ``rst_n``, ``test_mode``, ``scan_en`` and the top's ``clk`` chains 94 to 99 below it, and chains 100 and 93 are at the north and south ends of the edge. Each partition's chain has its top pins at the height of the partition pin that it feeds or reads.

Blockages
~~~~~~~~~

Every abstract obstructs each layer that its level uses over the whole outline, M1 to M6 for a partition and M1 to M9 for the top. The top therefore crosses a partition only on M7, which is vertical in this kit, and nothing of the top runs east to west over a partition. M8 and M9 carry the power mesh over the whole die and leave no track for chip signals over the block.

The top keeps M7 clear for 0.4 um inside the west edge of every partition, over the full height of the band (x = 22.68 to 23.08 um at the slices, 51.84 to 52.24 um at the limiter). The partitions' pins are on M4 at that edge, and the router once reached a limiter pin from an M7 track there and left the via's M6 landing on the partition's obstruction, a short that detailed routing never removed.

Power
-----

Each partition has M1 and M2 rails, M5 straps every 2.7 um and M6 straps every 5.4 um, with its supply pins on M6, and the register files have M5 straps of their own every 1.08 um. In its own areas the top has the same rails, M5 and M6 straps every 5.4 um, and M7 straps 0.544 um wide every 10.8 um, kept sparse for the pixel bus. Over the whole die it has a mesh of M8 (horizontal) and M9 (vertical) straps, 2 um wide with 0.8 um between the two straps of a pair, in pairs every 5.6 um on M8 and every 6.25 um on M9. The top's supply pins are on M9, and the partitions' M6 pins take stacked vias from the M7 straps that cross them.

The IR figures assume a flip-chip bump array of 16 um pads in which each rail's bumps are 50 um apart and the VSS array is offset by 25 um in both directions from the VDD array. In the block's coordinates there are 45 VDD bumps, centred at x = 4.38 + 50i and y = 25 + 50j um, and 45 VSS bumps at x = 29.38 + 50i and y = 50 + 50j um, with i from 0 to 4 and j from 0 to 8. The M9 pairs are spaced so that every pad lies over straps of its own rail, and the sign-off analysis feeds each rail at five points 3 um apart along each such strap under each pad. These sources are generated from the top's floorplan, and ``make check-bump-sources`` compares them with a fresh copy. A chip whose bumps lie elsewhere must analyse the drop again.

Static IR drop is shared as 2.0% for the top and 1.0% for each partition, 3% per rail in all (specification, section Power). The drops below are estimates, because the macro powers are the targets' estimates (see Estimates).

======  =================  ======================================  ====================
Rail    Top alone (r54)    Worst partition copy, both levels       Limit over the levels
======  =================  ======================================  ====================
VDD     1.71%              ``u_slice0``, 0.29% + 0.63% = 0.92%     3%
VSS     1.79%              ``u_slice3``, 0.34% + 0.64% = 0.98%     3%
======  =================  ======================================  ====================

In this table the first term is the top's drop at the partition's pins and the second the partition's own drop, both from r54.

Clocks
------

``clk`` enters on the west edge in M4 at y = 238.7 um, the middle of the limiter's band, so that the distribution reaches the north and south ends alike. ``pclk`` enters at y = 366.3 um, beside ``u_slice1``, where the register file and the clock crossing sit. ``pclk`` keeps the tree builder's tree, since its ports have 4 ns budgets.

Release 1.1 distributes ``clk`` by structure (specification, section Clock distribution). A trunk in the west strip reaches a tap beside each partition's clock pin and one for each group of the top's registers, over the same buffer stages and the same length of wire. At a partition's tap the trunk's last buffer drives the clock pin, and inside the partition the port registers hang on a port tree from a root beside that pin. Each group of the top's registers hangs on a copy of that port tree. What a partition needs at its ``clk`` pin:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - At a partition's ``clk`` pin
     - ``stripe_slice``
     - ``limiter``
   * - L, pin to port registers, SS; FF (views, r54)
     - 329.7 ps; 210.9 ps
     - 337.3 ps; 213.9 ps
   * - port registers' window at SS (views, r54)
     - 322.6 to 334.8 ps
     - 325.0 to 345.9 ps
   * - clock edge budget at the pin, SS; FF
     - 14 ps; 8 ps, within 7 ps; 9 ps
     - 14 ps; 8 ps, within 7 ps; 9 ps
   * - clock edge at the pin in the top, SS; FF (r54)
     - 12.7 to 14.3 ps; 8.7 to 9.1 ps
     - 12.9 to 14.5 ps; 9.0 to 9.3 ps
   * - driver
     - one BUFx12 beside the pin
     - one BUFx12 beside the pin

The edges in the top are the rising and falling slews at the four slices' pins and the limiter's pin in the top's sign-off timing. The driver's threshold voltage is set by the trim of the top's first ECO round, and in r54 it is SLVT at all five pins.

A partition's port registers clock at the pin's arrival plus L. A chip that uses a partition's view on its own must therefore deliver its clock pin the mean arrival at the registers that exchange data with the partition, less L, at both corners. In the top each group is built to clock its registers at its tap plus the same L. In r54 the copies came out shorter than the views' L on the routed wires, and the trim made up the difference at the taps (see Open items).

Every port budget of the top counts from the mean clock arrival at its registers, not from the clock pin. A chip register that drives or captures a port of ``taimen`` should therefore be balanced against that mean. In r54 it lies 620.5 ps after the ``clk`` pin at SS and 396.0 ps at FF (570.2 ps and 362.8 ps in release 1.0.1), and 129.1 ps and 76.2 ps after the ``pclk`` pin.

The first table is the top's final report of r54. Pin is the clock arrival at the partition's clock pin. Offset is where the partition's port registers then lie on average against the top's mean, taking the L of its views, with their range in parentheses.

=============  ============  ====================  ============  ====================
Partition      Pin, SS (ps)  Offset, SS (ps)       Pin, FF (ps)  Offset, FF (ps)
=============  ============  ====================  ============  ====================
``u_slice0``   290.3         -0.5 (-7.6 to +4.5)   184.6         -0.5 (-5.5 to +9.6)
``u_slice1``   289.2         -1.5 (-8.7 to +3.5)   188.1         +3.1 (-2.0 to +13.2)
``u_limiter``  280.7         -2.5 (-14.8 to +6.1)  187.1         +5.0 (-5.0 to +17.8)
``u_slice2``   289.2         -1.6 (-8.7 to +3.5)   186.7         +1.6 (-3.4 to +11.7)
``u_slice3``   288.5         -2.3 (-9.5 to +2.7)   184.1         -1.0 (-6.0 to +9.1)
=============  ============  ====================  ============  ====================

The second table comes from the check of the clock arrival across the levels in r54, which times the flat design with the partitions' extracted layouts. It gives the mean and the range of the arrival at the registers of each level, and how far that level's port registers lie from the top's mean. The figures are those of the func mode. The shift and mbist modes give the same arrivals.

.. list-table::
   :header-rows: 1
   :widths: 14 10 19 19 19 19

   * - Level
     - Registers
     - SS, mean and range (ps)
     - SS, port registers (ps)
     - FF, mean and range (ps)
     - FF, port registers (ps)
   * - top, ``clk``
     - 988
     - 620.5 (561.8 to 689.8)
     - -3.9 to +17.1
     - 396.0 (357.6 to 436.2)
     - -2.0 to +12.1
   * - ``u_slice0``
     - 2,658
     - 596.1 (532.3 to 680.1)
     - -8.1 to +4.1
     - 387.3 (342.9 to 453.2)
     - -5.4 to +9.7
   * - ``u_slice1``
     - 2,658
     - 595.1 (532.0 to 678.4)
     - -9.2 to +3.1
     - 390.8 (346.4 to 456.8)
     - -1.8 to +13.3
   * - ``u_limiter``
     - 2,911
     - 626.5 (563.4 to 709.9)
     - -15.3 to +5.8
     - 417.9 (364.4 to 485.6)
     - -4.8 to +18.1
   * - ``u_slice2``
     - 2,658
     - 595.1 (531.7 to 678.6)
     - -9.2 to +3.1
     - 389.4 (344.8 to 455.5)
     - -3.3 to +11.8
   * - ``u_slice3``
     - 2,658
     - 594.3 (531.1 to 677.7)
     - -9.9 to +2.4
     - 386.8 (342.5 to 452.6)
     - -5.9 to +9.2
   * - top, ``pclk``
     - 240
     - 129.1 (117.2 to 142.4)
     - -2.2 to +1.8
     - 76.2 (68.4 to 85.2)
     - -2.3 to +1.9

The third table comes from the same check. At each partition's pins it gives the top's registers that drive or capture them, how far they lie from the top's mean, the mean of the partition's own port registers on the other side, and the widest clock difference between a register on one side and one on the other. These are the registers that the check judges at the pins, each against the top's mean and the same 30 ps. The widest pair is given for reference and is not judged.

.. list-table::
   :header-rows: 1
   :widths: 14 10 19 19 19 19

   * - Partition's pins
     - Top's registers
     - SS, top's registers (ps)
     - SS, partition's mean; widest pair (ps)
     - FF, top's registers (ps)
     - FF, partition's mean; widest pair (ps)
   * - ``u_slice0``
     - 118
     - -14.2 to +23.3
     - -0.9; 31.4
     - -5.9 to +7.3
     - -0.4; 15.6
   * - ``u_slice1``
     - 118
     - -9.7 to +4.5
     - -2.0; 13.7
     - -6.4 to +7.3
     - +3.2; 19.7
   * - ``u_limiter``
     - 428
     - -10.7 to +17.2
     - -2.9; 32.5
     - -9.3 to +12.3
     - +5.2; 27.4
   * - ``u_slice2``
     - 118
     - -11.3 to +5.0
     - -2.0; 14.4
     - -6.4 to +7.3
     - +1.8; 18.2
   * - ``u_slice3``
     - 118
     - -11.6 to +7.6
     - -2.7; 17.5
     - -11.6 to +7.3
     - -0.9; 20.8

Against the 30 ps that the specification allows, every judged register of every level lies within 23.3 ps of the top's mean at both corners, and the check passes. Sign-off's own limit on the port registers (44.4 ps) passes at every level, with 28.2 ps in the slice, 36.4 ps in the limiter and 17.1 ps at the top. The worst clock pin slew of the top over the corners is 35.5 ps, at a register of the gain relay (``u_gain_relay/limiter_gain_data[123]``). Release 1.0.1 failed the check by +44.8 ps at FF at ``u_slice0``'s pins and -38.5 ps at SS in the south strip, and release 1.0 on a single register, by +40.4 ps at FF.

Resets
------

``rst_n`` (core) and ``presetn`` (APB) are active low and asserted asynchronously at the pins. Each is synchronised once in the top and reaches every other flip-flop as a registered synchronous reset, so both clocks must run while a reset is asserted. Each reset must be held low for at least 40 ns, which is four ``pclk`` periods, because the other domain must see it through a two-stage synchroniser to clear its half of the configuration handshake.

No order is required between the two. Either can be asserted and released alone, in mid-traffic, or together with the other. After ``rst_n`` rises, pixels are accepted from the fourth ``clk`` edge, and the pixel path waits for the next ``pix_in_sof``. After either reset, once the core is out of reset, the top loads the whole register file into the partitions, and frames that start before the load is done pass at unity and are not used for statistics. An APB access that starts in the cycle after ``presetn`` rises is held with ``apb_ready`` low until the APB domain is out of reset. An access to a register backed by the core domain while the core is in reset completes with ``apb_slverr``. ``STATUS`` shows whether the core is out of reset (bit 0) and whether the settings are loaded (bit 1). What each reset alone does is given in the specification, section Resets.

In ``test_mode`` the synchronised resets are bypassed by the pins, and in the shift mode the tester drives ``rst_n`` and ``presetn`` like scan data.

Constraints by mode
-------------------

Each level has one SDC a mode in ``constraints/LEVEL``: ``func.sdc``, ``shift.sdc`` and ``mbist.sdc``. Each sets the period and sources ``clock.sdc`` (clocks, uncertainty and derates) and ``ports.sdc`` (drive, load and port budgets), and the top's also source ``crossings.sdc``. Times are in ps and loads in fF.

==========  =====  =========================  ===================================================
Level       Mode   Clocks (period, ps)        Case analysis
==========  =====  =========================  ===================================================
partitions  func   ``clk`` 888.9              ``test_mode`` and ``scan_en`` at 0, collar selects
                                              at the functional side
partitions  shift  ``clk`` 10,000             ``test_mode`` and ``scan_en`` at 1
partitions  mbist  ``clk`` 888.9              ``test_mode`` and ``scan_en`` at 0, collar selects
                                              at the BIST side
top         func   ``clk`` 888.9,             ``test_mode`` and ``scan_en`` at 0
                   ``pclk`` 10,000
top         shift  ``clk`` 10,000,            ``test_mode`` and ``scan_en`` at 1
                   ``pclk`` 10,000
top         mbist  ``clk`` 888.9,             ``test_mode`` and ``scan_en`` at 0
                   ``pclk`` 10,000
==========  =====  =========================  ===================================================

Every clock has 27 ps of setup and 8 ps of hold uncertainty. Cell and net delays are derated by 0.95 early and 1.05 late. In the partitions the kit's macros are derated by 0.90 and 1.10, because they have a typical view only. The top applies its derates to the partitions' views as to every other cell, so the views carry none of their own.

The collar selects are held through the select flip-flop's inverted output (``u_*/u_collar/select*/QN``), at 1 in func and at 0 in mbist. The select's own transition is left untimed in both modes, because the MBIST controller keeps eight idle cycles after each change of ``mbist_active``, and a testbench assertion checks that no macro operation falls inside them. The top's mbist mode differs from its func mode only in name, because the selects are inside the partitions and their views are written with the selects free. A flat run of the mbist mode must add each partition's own case analysis under its instance name.

Exceptions
~~~~~~~~~~

The partitions have none. The top's are in ``crossings.sdc`` and apply in every mode. The SDC declare no clock groups, so any path between ``clk`` and ``pclk`` that is not listed here is timed as a synchronous one. Every path between the two clocks ends on a synchroniser's first stage or on data that a synchronised handshake holds stable. Each keeps an upper bound of one ``clk`` period (888.9 ps in func and mbist, 10,000 ps in shift) with the clock latencies ignored, and has no hold check, because a synchroniser resolves whatever it samples and held data does not change while it is captured.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Paths
     - Bound
     - Reason
   * - ``clk`` to the first stages of the APB domain's synchronisers (core reset state, configuration acknowledge, settings loaded, MBIST running and finished)
     - one ``clk`` period
     - Single-bit levels and toggles enter two-stage synchronisers.
   * - ``pclk`` to the first stages of the core domain's synchronisers (the APB half's reset state, configuration request)
     - one ``clk`` period
     - As above.
   * - ``pclk`` to ``u_config_sink/held_address`` and ``held_data``
     - one ``clk`` period
     - The payload is held from the request toggle until the acknowledge returns. The core takes it two cycles after the toggle has passed its synchroniser, so this bound keeps it ahead of the toggle.
   * - ``clk`` to ``u_status_sync/result_copy``
     - one ``clk`` period
     - The MBIST results change only at the end of a run, thousands of core cycles before the synchronised finish lets the APB side copy them.
   * - ``rst_n`` to the reset pins of ``u_reset/u_core_sync``
     - 1,333.3 (func, mbist), 15,000 (shift)
     - The pin is asserted asynchronously at the synchroniser. With ``test_mode`` set it also reaches a synchronous reset register as a port path, so the bound adds the tester's delay outside the port to one ``clk`` period.
   * - ``presetn`` to the reset pins of ``u_reset/u_apb_sync``
     - 5,888.9 (func, mbist), 15,000 (shift)
     - As for ``rst_n``, with the 5 ns of the APB test budget.

The paths are named by their capturing registers, because synthesis merges equal launching registers.

Flow and view SDC
~~~~~~~~~~~~~~~~~

``flow.sdc`` of each level is the physical flow's, not a sign-off mode. It is the functional mode with ``test_mode``, ``scan_en`` and the collar selects left free, so that repair also sees the shift and MBIST paths, hold above all. At the top it also cuts the paths from one clock through ``test_mode`` and ``scan_en`` to the other, since the test controls hold still while both clocks run, and bounds their paths to ``clk`` at 5,000 ps, since the tester changes them only at the shift period and their fanout inside the partitions could not settle in one core period.

``partition_view.sdc`` is read when the partitions' timing views are written, and ``handoff_view.sdc`` when the top's are. They define the clocks only (``clk`` 888.9, and ``pclk`` 10,000 asynchronous to it at the top), with no driving cell, derates or uncertainty. The user of a view sets its own, and a driving cell on a clock port would be counted into every arc of the view.

Top ports
~~~~~~~~~

The top drives every input, clocks included, with a ``BUFx2_ASAP7_75t_R`` and loads every output with 10 fF. Every -min delay is 0. The -max delays, counted from the mean arrival of the named clock at the top's registers, are:

.. list-table::
   :header-rows: 1
   :widths: 40 14 16 15 15

   * - Ports
     - Dir
     - Clock
     - func, mbist (ps)
     - shift (ps)
   * - ``pix_in_*``, ``pix_out_*``
     - in, out
     - ``clk``
     - 578
     - 578
   * - ``apb_*``
     - in, out
     - ``pclk``
     - 4,000
     - 4,000
   * - ``scan_in[100:0]``, ``scan_out[100:0]``, ``rst_n``
     - in, out
     - ``clk``
     - 444.5
     - 5,000
   * - ``scan_in[103:101]``, ``scan_out[103:101]``, ``presetn``
     - in, out
     - ``pclk``
     - 5,000
     - 5,000
   * - ``test_mode``, ``scan_en``
     - in
     - ``clk`` and ``pclk``
     - 444.5 and 5,000
     - 5,000 and 5,000

``test_mode`` and ``scan_en`` are held by case analysis in every sign-off mode, so their delays matter only in the flow.

Hand-off SDC
~~~~~~~~~~~~

The sign-off SDC find the reference of every port delay on the layout itself. ``ports.sdc`` sources the sign-off command's helper script, which picks the register whose clock arrival is nearest the mean at each corner and passes it as ``-reference_pin``. The hand-off SDC hold the same clocks, uncertainty, derates, case analysis and exceptions, but give every port delay as a plain number against ``-clock``. An input's delay is its budget plus the reference register's clock arrival, and an output's its budget minus that arrival. The -max delays take the late arrival at SS and the -min delays the early arrival at FF, exactly as -reference_pin does for setup at SS and hold at FF, and a comment above each group names the reference pin and the arrival. At other corners the numbers are an approximation. They read without the helper script, so any timer can use them.

The reference pins are those that sign-off chose, and the arrivals are the late one at SS and the early one at FF, on-chip variation included, as the hand-off SDC of ``make handoff`` give them (built from the databases of r54). In the partitions they include the ``BUFx2_ASAP7_75t_R`` that the partition's SDC puts on its ``clk`` port. Every mode of a level uses the same reference pins.

================  ======  =============================================================  ============  ===
Level             Corner  Reference pin                                                  Arrival (ps)  Run
================  ======  =============================================================  ============  ===
``stripe_slice``  SS      ``u_position/line_address_s2[6]$_DFF_P_/CLK``                  347.8 late    r54
``stripe_slice``  FF      ``u_state/update_word[14]$_DFFE_PP_/CLK``                      195.5 early   r54
``limiter``       SS      ``stripe[1].colour[1].u_scaler/carry_stage7[23]$_DFF_P_/CLK``  389.6 late    r54
``limiter``       FF      ``u_interpolator/slope_stage3[25]$_DFF_P_/CLK``                220.3 early   r54
top, ``clk``      SS      ``u_pixel_path/slice_data[93]$_DFF_P_/CLK``                    664.8 late    r54
top, ``clk``      FF      ``u_gain_relay/limiter_gain_data[20]$_DFF_P_/CLK``             367.6 early   r54
top, ``pclk``     SS      ``u_config_source/payload_address[3]$_DFFE_PP_/CLK``           139.1 late    r54
top, ``pclk``     FF      ``u_apb_regs/g_setting[4].value[1]$_SDFFE_PN0P_/CLK``          70.5 early    r54
================  ======  =============================================================  ============  ===

For example, the slice's ``pix_data`` inputs in func carry ``-max`` 570.0 ps (222.2 ps of budget and 347.8 ps of late reference arrival) and ``-min`` 195.5 ps against ``clk``.

Port budgets of the partitions
------------------------------

Every partition port is driven or captured by a register of the top, and every budget counts from the mean clock arrival at the partition's registers, as the partition is signed off. For an input, Max is the time after that arrival by which the top must deliver the bit at the pin at SS, and Min the earliest time after it at which the bit may change at FF. For an output, Max is the part of the period that the partition leaves to the top's wire and capturing register, setup included, and the top's path from the pin must not be shorter than Min. The shares of the period are 25% for ports whose register in the top stands beside the pin, 45% for ports served from the west strip or across the die, and 60% for the scan chains. Their derivation is in the specification, section Port budgets of the partitions. The period is 888.9 ps in func and mbist and 10,000 ps in shift.

Sign-off requires a driving cell on both edges of every input, and a driving cell overrides an input transition. The partitions are therefore signed off with a ``BUFx2_ASAP7_75t_R`` on every input and 10 fF on every output. The edge that the top may deliver is a budget of its own. Each partition's ``ports.sdc`` sets ``input_transition_budget`` to 150 ps, and the top must keep every edge into a partition under it at every corner. The partitions' hand-off views carry it as each data input's ``max_transition``, so that a chip's own sign-off checks it, and ``make check-input-edges`` times each partition with that edge at SS. In r54 both partitions meet it, with a worst setup slack of +27.9 ps in the slice and +29.2 ps in the limiter (r43: +26.5 and +13.4 ps). In r23 the top put a buffer halfway along every wire into a partition that was slower than 150 ps at SS (228 inputs), and its views carried no limit; read with views that carry the limit, r23's layout has 20 partition pins over 150 ps at SS, up to 362 ps on ``mbist_cmd`` inputs that one tie cell drove across the west strip (r30). The flow now reads views without the limit up to routing, since with it the top's timing-driven global placement diverged (r21, r25), and views with it from the first ECO round on and in the top's sign-off, which therefore checks every edge; that round also gives each tied partition input a tie cell of its own. A chip that instantiates a partition elsewhere should do the same.

In every table the clock is ``clk`` and the reference its mean arrival at the partition's registers. Drive means the ``BUFx2_ASAP7_75t_R`` of sign-off with the 150 ps edge budget.

Stripe slice, func
~~~~~~~~~~~~~~~~~~

``test_mode`` and ``scan_en`` are held at 0 in this mode.

.. list-table::
   :header-rows: 1
   :widths: 42 6 14 10 10 18

   * - Ports
     - Dir
     - Clock, reference
     - Max (ps)
     - Min (ps)
     - Edge or load
   * - ``pix_valid``, ``pix_sof``, ``pix_eol``, ``pix_data[29:0]``
     - in
     - ``clk``, mean
     - 222.2
     - 0
     - drive, 150 ps
   * - ``gain_valid``, ``gain_first``, ``gain_word[3:0]``, ``gain_data[31:0]``
     - out
     - ``clk``, mean
     - 222.2
     - 0
     - 10 fF
   * - ``rst_n``, ``cfg_valid``, ``cfg_addr[5:0]``, ``cfg_data[15:0]``, ``mbist_active``, ``mbist_cmd[15:0]``, ``test_mode``, ``scan_en``
     - in
     - ``clk``, mean
     - 400.0
     - 0
     - drive, 150 ps
   * - ``mbist_fail[11:0]``
     - out
     - ``clk``, mean
     - 400.0
     - 0
     - 10 fF
   * - ``scan_in[19:0]``
     - in
     - ``clk``, mean
     - 533.3
     - 0
     - drive, 150 ps
   * - ``scan_out[19:0]``
     - out
     - ``clk``, mean
     - 533.3
     - 0
     - 10 fF

Stripe slice, shift
~~~~~~~~~~~~~~~~~~~

``test_mode`` and ``scan_en`` are held at 1 in this mode.

.. list-table::
   :header-rows: 1
   :widths: 42 6 14 10 10 18

   * - Ports
     - Dir
     - Clock, reference
     - Max (ps)
     - Min (ps)
     - Edge or load
   * - ``pix_valid``, ``pix_sof``, ``pix_eol``, ``pix_data[29:0]``
     - in
     - ``clk``, mean
     - 2,500
     - 0
     - drive, 150 ps
   * - ``gain_valid``, ``gain_first``, ``gain_word[3:0]``, ``gain_data[31:0]``
     - out
     - ``clk``, mean
     - 2,500
     - 0
     - 10 fF
   * - ``rst_n``, ``cfg_valid``, ``cfg_addr[5:0]``, ``cfg_data[15:0]``, ``mbist_active``, ``mbist_cmd[15:0]``, ``test_mode``, ``scan_en``
     - in
     - ``clk``, mean
     - 4,500
     - 0
     - drive, 150 ps
   * - ``mbist_fail[11:0]``
     - out
     - ``clk``, mean
     - 4,500
     - 0
     - 10 fF
   * - ``scan_in[19:0]``
     - in
     - ``clk``, mean
     - 6,000
     - 0
     - drive, 150 ps
   * - ``scan_out[19:0]``
     - out
     - ``clk``, mean
     - 6,000
     - 0
     - 10 fF

Stripe slice, mbist
~~~~~~~~~~~~~~~~~~~

``test_mode`` and ``scan_en`` are held at 0 in this mode.

.. list-table::
   :header-rows: 1
   :widths: 42 6 14 10 10 18

   * - Ports
     - Dir
     - Clock, reference
     - Max (ps)
     - Min (ps)
     - Edge or load
   * - ``pix_valid``, ``pix_sof``, ``pix_eol``, ``pix_data[29:0]``
     - in
     - ``clk``, mean
     - 222.2
     - 0
     - drive, 150 ps
   * - ``gain_valid``, ``gain_first``, ``gain_word[3:0]``, ``gain_data[31:0]``
     - out
     - ``clk``, mean
     - 222.2
     - 0
     - 10 fF
   * - ``rst_n``, ``cfg_valid``, ``cfg_addr[5:0]``, ``cfg_data[15:0]``, ``mbist_active``, ``mbist_cmd[15:0]``, ``test_mode``, ``scan_en``
     - in
     - ``clk``, mean
     - 400.0
     - 0
     - drive, 150 ps
   * - ``mbist_fail[11:0]``
     - out
     - ``clk``, mean
     - 400.0
     - 0
     - 10 fF
   * - ``scan_in[19:0]``
     - in
     - ``clk``, mean
     - 533.3
     - 0
     - drive, 150 ps
   * - ``scan_out[19:0]``
     - out
     - ``clk``, mean
     - 533.3
     - 0
     - 10 fF

Limiter, func
~~~~~~~~~~~~~

``test_mode`` and ``scan_en`` are held at 0 in this mode.

.. list-table::
   :header-rows: 1
   :widths: 42 6 14 10 10 18

   * - Ports
     - Dir
     - Clock, reference
     - Max (ps)
     - Min (ps)
     - Edge or load
   * - ``pix_in_valid``, ``pix_in_sof``, ``pix_in_eol``, ``pix_in_data[119:0]`` (north edge)
     - in
     - ``clk``, mean
     - 222.2
     - 0
     - drive, 150 ps
   * - ``gain_valid[3:0]``, ``gain_first[3:0]``, ``gain_word[15:0]``, ``gain_data[127:0]``
     - in
     - ``clk``, mean
     - 222.2
     - 0
     - drive, 150 ps
   * - ``pix_out_valid``, ``pix_out_sof``, ``pix_out_eol``, ``pix_out_data[119:0]`` (south edge)
     - out
     - ``clk``, mean
     - 400.0
     - 0
     - 10 fF
   * - ``rst_n``, ``cfg_valid``, ``cfg_addr[5:0]``, ``cfg_data[15:0]``, ``mbist_active``, ``mbist_cmd[15:0]``, ``test_mode``, ``scan_en``
     - in
     - ``clk``, mean
     - 400.0
     - 0
     - drive, 150 ps
   * - ``mbist_fail[1:0]``
     - out
     - ``clk``, mean
     - 400.0
     - 0
     - 10 fF
   * - ``scan_in[12:0]``
     - in
     - ``clk``, mean
     - 533.3
     - 0
     - drive, 150 ps
   * - ``scan_out[12:0]``
     - out
     - ``clk``, mean
     - 533.3
     - 0
     - 10 fF

Limiter, shift
~~~~~~~~~~~~~~

``test_mode`` and ``scan_en`` are held at 1 in this mode.

.. list-table::
   :header-rows: 1
   :widths: 42 6 14 10 10 18

   * - Ports
     - Dir
     - Clock, reference
     - Max (ps)
     - Min (ps)
     - Edge or load
   * - ``pix_in_valid``, ``pix_in_sof``, ``pix_in_eol``, ``pix_in_data[119:0]`` (north edge)
     - in
     - ``clk``, mean
     - 2,500
     - 0
     - drive, 150 ps
   * - ``gain_valid[3:0]``, ``gain_first[3:0]``, ``gain_word[15:0]``, ``gain_data[127:0]``
     - in
     - ``clk``, mean
     - 2,500
     - 0
     - drive, 150 ps
   * - ``pix_out_valid``, ``pix_out_sof``, ``pix_out_eol``, ``pix_out_data[119:0]`` (south edge)
     - out
     - ``clk``, mean
     - 4,500
     - 0
     - 10 fF
   * - ``rst_n``, ``cfg_valid``, ``cfg_addr[5:0]``, ``cfg_data[15:0]``, ``mbist_active``, ``mbist_cmd[15:0]``, ``test_mode``, ``scan_en``
     - in
     - ``clk``, mean
     - 4,500
     - 0
     - drive, 150 ps
   * - ``mbist_fail[1:0]``
     - out
     - ``clk``, mean
     - 4,500
     - 0
     - 10 fF
   * - ``scan_in[12:0]``
     - in
     - ``clk``, mean
     - 6,000
     - 0
     - drive, 150 ps
   * - ``scan_out[12:0]``
     - out
     - ``clk``, mean
     - 6,000
     - 0
     - 10 fF

Limiter, mbist
~~~~~~~~~~~~~~

``test_mode`` and ``scan_en`` are held at 0 in this mode.

.. list-table::
   :header-rows: 1
   :widths: 42 6 14 10 10 18

   * - Ports
     - Dir
     - Clock, reference
     - Max (ps)
     - Min (ps)
     - Edge or load
   * - ``pix_in_valid``, ``pix_in_sof``, ``pix_in_eol``, ``pix_in_data[119:0]`` (north edge)
     - in
     - ``clk``, mean
     - 222.2
     - 0
     - drive, 150 ps
   * - ``gain_valid[3:0]``, ``gain_first[3:0]``, ``gain_word[15:0]``, ``gain_data[127:0]``
     - in
     - ``clk``, mean
     - 222.2
     - 0
     - drive, 150 ps
   * - ``pix_out_valid``, ``pix_out_sof``, ``pix_out_eol``, ``pix_out_data[119:0]`` (south edge)
     - out
     - ``clk``, mean
     - 400.0
     - 0
     - 10 fF
   * - ``rst_n``, ``cfg_valid``, ``cfg_addr[5:0]``, ``cfg_data[15:0]``, ``mbist_active``, ``mbist_cmd[15:0]``, ``test_mode``, ``scan_en``
     - in
     - ``clk``, mean
     - 400.0
     - 0
     - drive, 150 ps
   * - ``mbist_fail[1:0]``
     - out
     - ``clk``, mean
     - 400.0
     - 0
     - 10 fF
   * - ``scan_in[12:0]``
     - in
     - ``clk``, mean
     - 533.3
     - 0
     - drive, 150 ps
   * - ``scan_out[12:0]``
     - out
     - ``clk``, mean
     - 533.3
     - 0
     - 10 fF

MBIST
-----

MBIST runs in the mbist mode, with ``test_mode`` and ``scan_en`` at 0 and ``clk`` at 1.125 GHz. One controller in the top tests all 50 macros at once with March C-, and the pixel stream may go on meanwhile. While it runs the statistics stop and the limiter passes pixels at unity. Afterwards the slices clear their state banks, and statistics start again at the next start of frame.

A run over APB goes as follows:

1. Check that ``STATUS`` (0x004) reads bit 0 set (core out of reset). ``MBIST_CONTROL`` is backed by the core domain, so a write to it during a core reset completes with ``apb_slverr``.
2. Write 1 to bit 0 of ``MBIST_CONTROL`` (0x008). From this write on, ``STATUS`` bit 2 (running) reads 1 and bit 3 (done) reads 0 until the run ends, so a poll cannot see the previous run's done. A start written while bit 2 reads 1 is ignored. A start written as soon as done shows is kept until the core has finished reporting the previous run, and then runs.
3. Poll ``STATUS`` until bit 3 (done) is set. At the end of a run bit 2 falls in the same ``pclk`` cycle in which bit 3 is set, so from the start write on every poll reads one of the two bits as 1, never both. A run stopped by a core reset shows neither afterwards. The testbench measures 2,666 ``clk`` cycles from the start write to done (r54).
4. ``STATUS`` bit 4 is set if any macro failed. ``MBIST_RESULT_LOW`` (0x010) holds status bits 31:0 and ``MBIST_RESULT_HIGH`` (0x014) status bits 49:32 in its bits 17:0. A set bit names the failing macro.

The results read 0 after either reset until the next run ends. The status bits map to the macros as below, and the MBIST status map lists every instance with its register and bit. The names ``u_bank<b>``, ``u_line0`` and so on are collars, and the macro inside each is ``u_macro``.

In slice s, status bit 12s + b is state bank b (``u_bank<b>``, b from 0 to 7), bits 12s + 8 and 12s + 9 are the line buffers ``u_line0`` and ``u_line1``, and bits 12s + 10 and 12s + 11 the accumulators ``u_acc0`` (even cells) and ``u_acc1`` (odd cells).

==============  ===========================  ====================================================
Status bits     Register, bits               Macros
==============  ===========================  ====================================================
0 to 11         ``MBIST_RESULT_LOW`` 11:0    ``u_slice0``
12 to 23        ``MBIST_RESULT_LOW`` 23:12   ``u_slice1``
24 to 31        ``MBIST_RESULT_LOW`` 31:24   ``u_slice2``, state banks 0 to 7
32 to 35        ``MBIST_RESULT_HIGH`` 3:0    ``u_slice2``, line buffers and accumulators
36 to 47        ``MBIST_RESULT_HIGH`` 15:4   ``u_slice3``
48, 49          ``MBIST_RESULT_HIGH`` 17:16  ``u_limiter.u_row0`` (even), ``u_row1`` (odd)
==============  ===========================  ====================================================

Scan
----

Full scan uses muxed scan flip-flops in 104 chains of at most 250 flip-flops, each inside one partition and on one clock. In the shift mode ``test_mode`` and ``scan_en`` are 1 and both clocks run at 100 MHz. The scan flip-flop used (SDFH) has only an inverted output, so each scan input takes the inverted output of the flip-flop before it and every chain inverts at every stage. Macros and the reset synchronisers are not on chains, and no chain ends on a synchroniser's first stage. The order of each chain is listed in ``scan_chains.txt`` among the results of its level's flow. The counts below are those of the routed layouts of r54.

=================  ======  ================================  ===========================  ===========  ===========
Owner              Chains  Top ports                         Partition ports              Flip-flops   Shift clock
=================  ======  ================================  ===========================  ===========  ===========
``u_slice<s>``     20      ``scan_in``, ``scan_out``         ``scan_in[19:0]``,           132 to 133   ``clk``
                           bits 20s+19 to 20s                ``scan_out[19:0]``
``u_limiter``      13      bits 92 to 80                     ``scan_in[12:0]``,           223 to 224   ``clk``
                                                             ``scan_out[12:0]``
top                8       bits 100 to 93                                                 123 to 124   ``clk``
top                3       bits 103 to 101                                                79 to 80     ``pclk``
=================  ======  ================================  ===========================  ===========  ===========

The chains of the partitions run straight through the top to its pins. At the top's pins the ``clk`` chains are timed against ``clk`` and the ``pclk`` chains against ``pclk``, with 5 ns outside the block in the shift mode.

Estimates
---------

The kit's macros (``fakeram_256x128``, ``fakeram_256x64``, ``fakeregfile_32x46`` and ``fakeram7_64x256``) come with one typical timing view only. Sign-off times them at SS and FF from that view, derated by 10% early and late, so every figure that rests on a macro's timing is an estimate. These are the paths that start at a macro's read data or end at its inputs, such as the MBIST compare and the inputs of the state banks. The slice's worst hold slack, +3.9 ps at FF in func and shift, ends at an address input of ``u_bank3``'s macro (r54). The macro powers are the targets' estimates (3 mW a state bank, 2 mW a line or row buffer, 0.6 mW an accumulator), so the power figures (84.5 mW a slice, 25.0 mW for the limiter and 377.7 mW at the top, all in r54) and every IR-drop figure above are estimates as well.

Open items
----------

These notes describe release 1.1 (commit 5d54b99, r54). Every level is in SIGNOFF PASS there, and every one of the project's own checks passes. That includes the clock arrival across the levels (``make check-clock-levels``): every port register of every level lies within 23.3 ps of the top's mean at SS and 18.1 ps at FF.

Two shares of the clock distribution stay over the budgets that the specification gives them (section Clock distribution). Only their sum is judged, by the clock check, and it passes:

- After the trim on the routed wires, the partitions' port registers spread 12.2 ps in the slice and 20.7 ps in the limiter at SS (15.2 and 23.4 ps at FF), against a share of 8 ps. The flow writes these routed shares in its report but does not stop on them.
- On the routed, extracted wires the copies of the partitions' L in the top's groups stand 12.7 to 48.2 ps short of the views' L at SS (5.6 to 31.5 ps at FF), against a share of 8 ps. The trim meets its target through the taps' arrival instead, and the taps spread 57.6 ps at SS against a share of 6 ps.

Neither costs slack in r54, since flat timing and the clock check pass, but the balance of the two corners rests on the trim of this layout rather than on alike paths.

The other limits of the figures are noted where they are given:

- Every figure that rests on a macro's timing or power is an estimate, because the kit's macros have a typical timing view only and their powers are the targets' (see Estimates).
- The IR drops hold for the bump array given under Power. A chip whose bumps lie elsewhere must analyse the drop again.
- The port delays of the hand-off SDC are exact at SS and FF only and approximate at the other corners.
