r56: the mutants that survived release 1.1's sign-off runs
==========================================================

Release 1.1 (r54) passed the mutant bars at every level, but 14 mutants survived. The rule is that a surviving mutant gets a better test, so we took each one back to the specification and asked what it changes at the top's ports. None of the 14 changes anything that the ports show for input that the specification allows. No check was added to the testbench, and the RTL is unchanged.

Rebuilt mutant benches
----------------------

We rebuilt each level's mutant bench from the mutant folders of r54's sign-off runs (``mutated.v``, ``nets.v``, the unmutated copy of the partition, ``bench0/models.sv`` and the Verilator command in ``bench0/build.log.cmd``), with this checkout's ``tb/`` and a build folder of our own. Each run was started as sign-off starts it (``runs/N.log.cmd``), with ``+signoff_mutant=N`` for a mutant and without it for none. With no mutant, every run passes at every level, and every survivor still passes all 11 runs:

=============  ==================================  =================
Level          Mutant                              Runs passed
=============  ==================================  =================
stripe_slice   none, 5, 10, 24                     11 of 11 each
limiter        none, 9, 13, 90, 104, 106, 107      11 of 11 each
taimen         none, 3, 8, 28, 90, 98              11 of 11 each
=============  ==================================  =================

The slice bench's ``heights`` run takes 45 to 75 s on this netlist, so it needs a CPU limit above the 60 s that we first gave it. Sign-off allows it 208 s.

Why each survivor stays
-----------------------

The slice mutants are in every slice of the slice bench. The top's are in the instance named.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Mutant
     - Place and change
     - Why no port sees it
   * - slice 5
     - ``slice_update.sv:209``, ``writeback_pending`` stuck at 1
     - The last updated word is written again at offset 16 of every span, with its own data to its own address. Address and data differ only in the 3 cycles between ``word_done_s11`` and the engines' results, and the next write-back slot comes at least 9 cycles after ``word_done_s11`` (17 pixels later, 8 stages earlier). An abort in those 3 cycles comes from MBIST or a new geometry, and the clear that follows it writes the banks and the write data alike.
   * - slice 10
     - ``slice_window.sv:68``, ``line1_word[4]`` stuck at 0 on the hold path (``$mux`` pin A)
     - The word is loaded for the first pixel of each 8-pixel word, and that pixel takes byte 0, the only byte that holds bit 4, into the window in the very next cycle. The hold path acts only from the cycle after that, when the window takes bytes 1 to 7.
   * - slice 24
     - ``slice_accumulate.sv:94``, ``segment_start_s6`` stuck at 1 in the accumulator read enable
     - The accumulator is read for every pixel of a segment instead of its first. The sums take the entry only at the segment's start, and the entry register then holds the read issued by that same pixel, as before. The extra reads come before the entry's write, and their data is never used.
   * - limiter 9
     - ``row_buffer_ram.sv:42``, ``u_row1`` macro clocked on the falling edge
     - The macro takes its registered inputs half a cycle early, and its read data is valid from half a cycle after the request through the whole response cycle, where the row store samples it. A row buffer never sees accesses in two consecutive cycles (reads at xf 20, and at 0 and 8 in the last interval, writes at xf 28), and the write data holds between the two edges.
   * - limiter 13
     - ``limiter_row_store.sv:265``, ``ramp_valid`` stuck at 1 in ``take_line_right``
     - The line start also loads the columns for a read that the MBIST quiet window dropped. The frame passes at unity from the rise of ``mbist_active`` until an armed frame, and every line start loads the columns again.
   * - limiter 90 (control)
     - ``limiter_settings.sv:117``, ``quiet_count`` held at 0
     - The quiet window ends with ``mbist_active`` instead of 8 cycles later. No gain beat arrives in those cycles, because the slices keep their own quiet window and then clear their banks, and reads in them only feed a frame at unity. The 8 cycles let the collar select settle in silicon, which RTL simulation does not model, and the collar assertion that checks them is not part of the mutant netlist.
   * - limiter 104 (control), taimen 98 (control)
     - ``limiter_row_store.sv:110`` and ``:116``, ``write_pending`` held at 1
     - The latest gain word is written again at every xf 28. Only a write issued in the cycle of a beat's arrival, or the cycle before, could put the new lanes at the old address. Beats arrive at xf 18 with no gaps in the input and earlier with gaps, because only gaps after the slice's read delay the limiter's position, so they never meet xf 28.
   * - limiter 106 (control)
     - ``limiter_row_store.sv:116``, ``write_pending`` set in the quiet window
     - After MBIST the last word from before it is written once more to its own address. An armed frame needs row 0 received after MBIST, and every row that it reads is written after that.
   * - limiter 107 (control)
     - ``limiter_position.sv:114``, ``write_slot`` at every xf but 28
     - Each word is written at the first pixel after its beat, at xf 10 to 19. That never meets a read slot.
   * - taimen 3
     - ``top_config_source.sv:65``, ``reload_step[1]`` inverted
     - The reload sends ``CELL_ROWS`` and ``CELL_COLUMNS`` ahead of ``LOAD_START`` instead of after it. Every setting is still sent once, and ``LOAD_DONE`` comes last at the same time. The partitions are already unloaded when a reload starts (by their own reset, or by the unload that the sink sends during a crossing reset), so the order is not seen.
   * - taimen 8
     - ``slice_settings.sv:68``, reset value of ``pending_enter_frames`` in ``u_slice3`` (28 instead of 30)
     - The reload writes ``ENTER_FRAMES`` before ``LOAD_DONE`` after every core reset, and a frame that starts unloaded is not used.
   * - taimen 28
     - ``row_buffer_ram.sv:42``, ``u_limiter.u_row1`` collar ``ram_ce`` stuck at 1
     - The macro reads its registered address in every cycle without a write. The row store samples the data of its own request in the response cycle, and the collar compares in the cycle after each March read, both before the next read lands. Writes still need ``ram_we``.
   * - taimen 90 (control)
     - ``slice_update.sv:209``, ``finish_2`` inverted in ``u_slice0``
     - ``finish_3`` is high in all but one cycle a word, so ``writeback_pending`` stays set, as in slice mutant 5.

What we tried
-------------

For slice mutant 10 we put a flat cell into the mosaic of run ``statistics`` (stripe 0, cell column 0, row 0) whose luma alternates between 111 and 112 from frame to frame, so that bit 4 of every pixel flips while its mean and edge count hold. A lost bit 4 in the window's upper line would add about 23 to the cell's edge density every second frame and keep it from becoming a logo. The run passed on the RTL and with mutant 10 (3.4 s), which is how we found the timing of the load above. The cell was taken out again.

We also wrote a stress case that is not committed: input valid in half the cycles at random, a staircase of black cells so that every gain row differs from the next, widths 2, 5 and 60 for four frames each, and MBIST in mid-traffic. It passed on each rebuilt bench with no mutant and with every survivor that it can reach:

=============  ==============================  ============  ============
Level          Mutants                         No mutant     Mutants
=============  ==============================  ============  ============
stripe_slice   5, 10, 24                       pass, 49 s    pass, 104 to 144 s
limiter        9, 13, 90, 104, 106, 107        pass, 45 s    pass, 48 to 65 s
taimen         28, 90, 98                      pass, 42 s    pass, 52 to 68 s
=============  ==============================  ============  ============

Mutants 3 and 8 of the top act only on the reload after a reset, which run ``resets`` already drives in every cycle of a setting write. On the RTL we also counted, from inside the design, the limiter's xf at each of its 330 beats and the cycles in which a mutant could act::

    beat at xf  9:  2   10:  7   11: 26   12: 53   13: 75
    beat at xf 14: 86   15: 55   16: 19   17:  6   18:  1
    hazard_104 0 hazard_107 0 row1_back_to_back 0

``hazard_104`` counts write slots in a beat's cycle or the cycle before, ``hazard_107`` reads in the cycle of the first write slot after a beat, and ``row1_back_to_back`` accesses of ``u_row1`` in consecutive cycles. A reach into the design is not allowed in the testbench, so these counts are a measurement only.

Open items
----------

- The two guards of ``top_status_sync`` and the wait of five cycles in ``top_config_sink`` that r52 lists stay as r52 describes them. The synchronisers have no delay in simulation, and the documents allow the longer wait.
- Since no testbench file changed, we did not repeat ``signoff run --only lock,design,bench,coverage,mutants`` at any level, and the runs take as long as before.
- The stress runs were made at one seed, and the stress case was not run on the top's mutants 3 and 8.
