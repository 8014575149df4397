r22: testbench time under 40 s
==============================

The eleven testbench runs took 45.3 s together in the top's sign-off run r19 (``note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow``), against the 40 s that the statement of work allows. Gate simulation and mutants repeat the runs many times, so the figure sets the time of every sign-off run.

Cause
-----

A profile of our own Verilator build of the bench (perf and callgrind, same files and ``--binary --timing``) put about 90% of the time in the design. Of the rest, the macro models' fault injection took about 6% (each of the 50 models compared two strings on every clock edge), the scoreboard 2 to 3% and the stimulus under 2%. Inside the design, the two idle-window assertions of each of the 50 MBIST collars were the largest single cost: each sampled 25 values with ``$past`` on every clock. Rewritten with three shift registers per collar, the same two checks cut the workload run's instructions by 28%.

The three large geometries (heights 129 and 130, full height) need 2.8 of the 4.7 million cycles, each at a clearing frame and the three frames that a gain needs to fall below unity, at the narrowest width that the specification allows. No cycle was cut from them.

Changes
-------

- ``rtl/mbist_collar_1rw.sv`` and ``rtl/mbist_collar_1r1w.sv``: the two assertions, which stay under ``ifdef VERILATOR``, read shift registers of the last nine resets, eight selects and eight macro operations instead of ``$past``. The properties are the same: no macro operation in the 8 cycles after the select changes, none in the 8 cycles before it falls, both checked from the ninth cycle out of reset. With the controller's idle wait shortened in a scratch copy of the RTL, the old and the new assertions failed on the same collar at the same time (633 ns and 2,916 ns). The shift registers start at zero, as ``$past`` does: without that, gate simulation, which fills uninitialised variables with ones, fired the assertion in the first cycles of every run from ones (``Assertion failed in taimen_tb.dut.u_slice0.u_acc0.u_collar``, both partitions, 0 of 22 items). This is the only change to ``rtl/`` since the freeze; synthesis does not see it, and both partitions' synthesized netlists came out byte for byte as before, for both versions.
- ``tb/models/*.sv`` and ``tb/macro_fault_pkg.sv``: ``set_fault`` bumps a serial number, and each model tests its own name only when the serial moves. The error mask and the name matching for flat netlists are unchanged.
- ``tb/tb_scoreboard.sv``: a beat with one reading of the configuration timing open is checked without the survivor queue, with the same result.
- ``tb/taimen_tb.sv`` and ``tb/tb_model_pkg.sv``: the beat position is counted instead of divided, and the pixel formula takes its low 10 bits by a cast.

Every run, frame and check stays as it was: the cycles of each run are those of r19. Shorter clearing frames and fewer frames after the MBIST runs were tried and saved another 4% of the cycles, but they dropped one compared frame from the logo run and two checked frames after each MBIST, and were left out.

Results
-------

========================  ==============  ==================================  ==================================
Run                       Cycles          Seconds in r19 (load about 3)       Seconds now (load about 6)
========================  ==============  ==================================  ==================================
workload                  86,824          0.85                                0.76
logo                      602,767         6.56                                5.45
full_width                369,960         3.78                                2.36
full_height               830,760         8.06                                5.56
heights                   1,901,176       17.87                               11.92
settings                  133,742         1.26                                1.11
statistics                83,240          0.82                                0.86
apb                       37,139          0.38                                0.37
mbist                     135,119         1.31                                0.87
mbist_faults              145,317         1.32                                0.90
resets                    330,776         3.09                                2.10
total                     4,656,820       45.3                                32.3
========================  ==============  ==================================  ==================================

The sign-off command's own figure (``rtl_simulation_s``) was 32.3 s in ``signoff run --only lock,design,bench`` at the top, 35.2 s at the top and 27.0 s in the slice's coverage and mutant runs, all with the machine loaded by the flow. Coverage and mutants are unchanged at every level: top 99.2% of lines, 98.3% of branches, mutants 90% of 30 and 90% of 20 in control; slice 99.2%, 98.0%, 90% and 100%; limiter 100%, 100%, 93% and 80%.

Both partitions were rebuilt from the first version of the changed RTL (``make final-stripe_slice final-limiter``): every stage ran again, and ``6_final.odb``, ``5_route.odb`` and the final netlists came out byte for byte as in r12 and r13 (the GDS and SPEF files carry the date they were written). They were not rebuilt for the second version, whose synthesized netlists were compared byte for byte instead. Whole sign-off runs of both partitions on the final RTL then gave SIGNOFF PASS, with the figures of r12 and r13, as did gate simulation alone on the limiter (22 of 22 items).
