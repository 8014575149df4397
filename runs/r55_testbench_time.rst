r55: testbench time, constant delays
====================================

The eleven testbench runs took 58.4 s in ``signoff run signoff/taimen.toml --only lock,design,bench`` at a load of about 1 (``rtl_simulation_s``), and 56.1 to 62.8 s one after another on one pinned CPU, against the 40 s that the statement of work allows. r22 had brought them to 32.3 s.

Cause
-----

The cycles are not the cause. The bench of commit 81602d2 (r22's) runs exactly the cycles of r22's table and still took 52.9 s on this machine, so each cycle costs about 1.6 times what r22 recorded. We could not find out which Verilator version or host r22 ran on. Profiles of our own build of the bench (perf, and the C++ that Verilator generates) show that the testbench code costs almost nothing: with the scoreboard and the picture generator switched off, the time did not move. The time goes to the design in Verilator's active region, about half of it the slices' flip-flops, each also copied into a shadow register every cycle.

Changing one thing at a time and generating the C++ only, we found that a single delay computed at run time, anywhere in the bench, makes Verilator 5.046 schedule every flip-flop of the design in its active region. With constant delays only, the slices' logic goes to the NBA region. On a cut-down bench that differed only in its clock generator, that alone took the run from 4.63 s to 3.65 s.

Change
------

``tb/taimen_tb.sv`` (commit 9e713c4): the clock generator has a loop of constant delays (445 ps high, 444 ps low) for the specified period, and every wait computed at run time (the reset phases, a write placed against a ``pclk`` edge) goes through a task that builds the wait from steps of constant length. Other periods still work through the same task. The stimulus, the cycles and the checks of every run are unchanged.

Results
-------

Both builds as sign-off builds them, the runs one after another, each series pinned to its own CPU, the two series side by side at a load of about 3 (``runall.sh`` of our scratch tools, not committed):

=============  ==========  ===============  ==============
Run            Cycles      Before (s)       After (s)
=============  ==========  ===============  ==============
workload       86,824      0.89             0.70
logo           602,767     7.14             6.51
full_width     369,960     3.80             4.60
full_height    830,760     9.10             7.08
heights        1,901,176   21.53            14.95
settings       478,974     5.34             4.00
statistics     83,240      1.19             0.68
apb            98,876      0.92             0.75
mbist          226,445     2.06             1.84
mbist_faults   145,317     2.11             1.03
resets         330,776     4.57             2.70
total          5,155,100   58.66            44.85
=============  ==========  ===============  ==============

Every run prints BENCH PASS in both series. Single runs vary by up to a second with the load (``full_width`` came out slower here and faster in other trials), so only the total is a figure. The sign-off command's own figures with this bench are in r57.

What is still open
------------------

44.9 s is still over the 40 s allowed. The three large geometries (heights 129 and 130, full height) need 2.42 million cycles: a clearing frame and three frames at the narrowest width each, because a cell reaches the logo state only after two statistics frames. That alone is about 21 s now. The ``settings`` sweep needs 17 leads of 4 frames each (about 345,000 cycles), and four frames is the fewest that tell the two readings apart. What is left to try is idle cycles (waits after setting writes, polling) and the reference cases that the ``logo`` run computes before its first clock edge (about 14% of that run). No frame was dropped.
