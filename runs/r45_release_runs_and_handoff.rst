r45: release runs and hand-off views on the databases of r43 (release 1.0.1)
=============================================================================

In the clone of r43 (commit 2dc15d6, empty HOME), ``signoff run signoff/NAME.toml --release --out build/signoff/NAME-release -j 4`` ran at each level on r43's databases: the partitions' one after the other once their sign-off runs of the resumed ``make signoff`` had ended, and the top's beside the top's sign-off run of ``make signoff``, once its final stage had ended. The release bars admit nothing open, and ``record`` compares with the figures that r43 recorded.

::

    SIGNOFF PASS stripe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (18:41 to 18:59)
    SIGNOFF PASS limiter: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults        (18:59 to 19:14)
    SIGNOFF PASS taimen: 30 passed; not applicable: frozen, antenna, rebuilt, faults                 (19:48 to 20:35)

``signoff/pending`` held the row ``clock_levels`` at that commit. Its key is the project's own, not one of sign-off's checks, so the release bars do not judge it and these verdicts do not cover it; the row keeps release 1.0.1 open on the project's own terms, as it keeps release 1.0 (r38, r39).

Hand-off views
--------------

``make handoff`` then ran in the same clone, as the README gives it, after ``make signoff``, with an empty HOME, from 20:49 to 20:58 (9 min 13 s). It wrote the views of every level into ``build/handoff`` and read each back, and ended with exit status 0::

    handoff taimen func: setup slack at SS as in sign-off (28.824 ps, 126.803 ps to an output)
    handoff taimen func: hold slack at FF as in sign-off (8.555 ps, 39.444 ps to an output)
    handoff: views of stripe_slice limiter taimen in build/handoff, each read back

All 18 cases (three levels, three modes, setup at SS and hold at FF) gave sign-off's slacks. The hand-off SDC hold 166 port delays each way for the slice, 469 for the limiter and 541 for the top, as in r39. ``build/handoff/SHA256SUMS`` of this build has the checksum 602147f3...; the views are not committed (297 MB).

Pictures
--------

``make pictures PICTURE_STAGE=6_final PICTURE_NAME=routed`` drew the routed layouts of r43 into ``runs/pictures/*_routed_r43.png`` (the pictures of r38 stay beside them).

What it decides
---------------

Release 1.0.1 is commit 2dc15d6 with r43's databases: sign-off's release bars pass at every level, and the hand-off views build and read back from them. The own check that r43 fails (clock arrival across the levels) stays open in ``signoff/pending``.
