r43: make signoff from a clean clone of commit 2dc15d6: both partitions in SIGNOFF PASS, the top stopped by the landing
=======================================================================================================================

``make -j 3 signoff`` in a fresh clone of commit 2dc15d6 (``/work/clean_run.sh``: empty build folder and HOME), started at 16:08 on 15 cores; beside it ran r44's scratch rounds on 8 threads until 17:22. This landing stopped it at about 18:00, in the top's detailed route (global route done at 17:43 without overflow); it is to resume from its saved stages at the same commit (each stage is redone only when its inputs' content changes), and this record is to be completed then.

Builds
------

============  ==============  ==============  =====================================================================
Level         Build           Sign-off run    Notes
============  ==============  ==============  =====================================================================
stripe_slice  16:08 to 16:59  16:59 to 17:18  tree stage 2 copies, 3 moves; ECO round 6 slow clock edges, 2 copies
limiter       16:08 to 17:20  17:20 to 17:35  tree stage 13 copies, 36 moves; ECO round 1 slow clock edge, 1 copy
taimen        from 17:22      not started     views 17:00 to 17:22, tree stage done at 17:29
============  ==============  ==============  =====================================================================

The partitions' ECO rounds did exactly what r42's scratch reruns did on r41's databases (same inputs and script: 23 and 21 cells added, resized or moved; 4 and 28 nets routed again).

Partitions' sign-off runs
-------------------------

::

    SIGNOFF PASS stripe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS limiter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ==============================  ==============================
Figure                             stripe_slice (r38)              limiter (r38)
=================================  ==============================  ==============================
setup at SS                        +21.0 ps (+16.3)                +42.4 ps (+39.6)
hold, worst corner and mode        +4.7 ps, shift at FF (+5.4)     +4.1 ps, FF (+7.8)
clock pin slew at TT (at most 60)  32.8 ps                         43.2 ps
port skew at SS (at most 44.4)     38.0 ps                         44.3 ps
worst register-to-leaf wire        39.7 um (tree and ECO round)    39.7 um (tree and ECO round)
=================================  ==============================  ==============================

The limiter's hold margin fell by 3.7 ps against r38 and its port skew at SS now passes by 0.2 ps (``u_row_store/lane[1].part[0].lane_data[1]``, a lane register that the tree stage put on a copy of its leaf). Both are costs of the rule at the limiter's gated lanes, recorded here; the clock check across the levels judges that window against the top's mean.

Top
---

The tree stage found two registers over the rule in this layout: ``u_pixel_path/slice_data[14]``, 170.2 um from ``max_length3979`` (a repeater that timing repair put on the tree, so the register hung on a branch net), and ``u_reset/u_apb_sync/stage1`` at 40.3 um from ``clkbuf_leaf_2_pclk``. Each got a copy of its driver (``leafwire_tree_0``, a BUFx12f SLVT, and ``leafwire_tree_1``); the stage ended with every register within 38.8 um and the top's port registers within 24.2 ps of the mean at the tree stage. r44 showed that a copy on the old driver's net can make that net's other leaves drift at FF; whether it does here is for this run's clock check to show.
