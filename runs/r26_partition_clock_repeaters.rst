r26: a repeater on each partition's clock wire (second attempt, scratch)
========================================================================

The first attempt (r24) left ``u_slice3`` 29.8 ps from the mean at FF, because its branch is mostly wire: 133 um from one SLVT buffer in the west strip for ``u_slice0``, about as much for ``u_slice3``, and a chain at the pin cannot make such a branch scale with the corners as the mean does. In the ECO round, swapping that buffer's threshold voltage moved ``u_slice3`` by 12 ps at SS and 4.5 ps at FF (SLVT to RVT), a third of the 20 ps drift.

The second attempt turns most of that wire into buffer delay. At the tree stage, each partition's clock pin more than 40 um from its driver gets an RVT BUFx12f of its own halfway along the wire, before the partitions are balanced; the second ECO round then tunes the chains as in r24. It ran in a scratch checkout of commit 9020ee8 with that change to ``flow/taimen/post_cts.tcl``, from r23's floorplan and on the r12 and r13 partitions, through placement, the tree, routing and both ECO rounds (6 threads), and the result was extracted and checked with ``make check-clock-levels`` against the partitions' r12 and r13 netlists.

The run reached the second ECO round at 09:51 (placement 4 min, tree 2 min, global route 46 min, of which the hold repair took most, detailed route 40 min, first ECO round 29 min, beside the closing run r27 at a lower priority). Its figures were not in at this record's writing.
