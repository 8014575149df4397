Testbench build and run time
============================

The first build of the self-checking testbench did not finish: one C++ file of 10.8 MB from the scoreboard's frame model compiled for over 26 minutes in 5 GB before it was stopped. The model kept a fixed 135 x 240 array of cell states in a class and copied and compared it whole, which Verilator unrolls into about 32,000 statements for each copy. The scoreboard was restructured so that the build takes a few minutes.

The first sign-off run of the bench then passed all ten runs (bench 14 of 14 items) but took 54 s against the 40 s that gate simulation and mutants want::

    PASS  bench        14 of 14 items passed, 40 s
            note: the runs took 54 s in all; over 40 s makes gatesim and mutants slow
    figures: bench_pixels_per_cycle=4 bench_latency_cycles=12 bench_mbist_cycles=2666

About a third of the time went into the macro models, which built their own hierarchical name and compared it with the injected fault's name at every clock. The models now do that only while a fault is set (commit dc1c39b), which brings the ten runs to about 37 s.

Heights 129 and 130 at design level cost 1.6 million cycles, so this run checked them against the model's reference cases only, with 17 and 18 rows standing in for the limiter's slot arithmetic. They have since been added to ``+test=heights`` at width 2 (commit 6c1346a), which brought the eleven runs to 66 to 72 s on a loaded machine.
