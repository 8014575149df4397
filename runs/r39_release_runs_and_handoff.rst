r39: release runs and hand-off views on the databases of r38
=============================================================

In the clone of r38 (commit 689dad0, empty HOME), ``signoff run signoff/NAME.toml --release --out build/signoff/NAME-release -j 4`` ran at each level on r38's databases, each partition's once its own run of ``make signoff`` had ended and the top's beside the top's run of ``make signoff``. The release bars admit nothing open, and ``record`` compares with the figures that r38 recorded.

::

    SIGNOFF PASS stripe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (01:47 to 02:07)
    SIGNOFF PASS limiter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults        (02:04 to 02:22)
    SIGNOFF PASS taimen: 30 passed; not applicable: frozen, antenna, rebuilt, faults                 (03:46 to 04:41)

``signoff/pending`` was empty at that commit. The own check that failed in r38 (clock arrival across the levels) is not one of sign-off's checks, so these verdicts do not cover it, and the row ``clock_levels`` that returns after r38 keeps release 1.0 open on the project's own terms.

Hand-off views
--------------

``make handoff`` then ran in the same clone, as the README gives it, after ``make signoff``, with an empty HOME. It found every stage up to date, wrote the views of every level into ``build/handoff`` and read each back, and ended with exit status 0 in 9 min (2 jobs)::

    handoff taimen func: setup slack at SS as in sign-off (26.803 ps, 104.170 ps to an output)
    handoff taimen func: hold slack at FF as in sign-off (7.790 ps, 47.579 ps to an output)
    handoff: views of stripe_slice limiter taimen in build/handoff, each read back

All 18 cases (three levels, three modes, setup at SS and hold at FF) gave sign-off's slacks. The hand-off SDC hold 166 port delays each way for the slice, 469 for the limiter and 541 for the top. ``build/handoff/SHA256SUMS`` of this build has the checksum 65c8680d...; the views are not committed (294 MB). The slow and fast SPEF of each level are the same file, because the kit gives one set of interconnect rules and sign-off extracts every corner with it.

CI rehearsal
------------

``.ci/run`` from a fresh clone of 689dad0 with an empty HOME, beside r38's partition builds, passed in 15 min 23 s. It runs the README's test command, ``make ci``.

What it decides
---------------

Release 1.0 is commit 689dad0 with r38's databases: sign-off's release bars pass at every level, the hand-off views build and read back from them, and a new user's clone runs the test command and ``make handoff`` as written. One own check stays open (``clock_levels``, r38).
