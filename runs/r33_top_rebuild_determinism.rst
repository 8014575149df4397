r33: the top from synthesis again, on 8 threads, through its first ECO round (scratch)
=====================================================================================

A scratch clone of commit 65144fe with this session's second-round changes built the top with ``make final-taimen ABSTRACT_SOURCE=6_final PARTITION_WORK=...`` on r30's partitions, at the flow's own 8 threads (r31 had run the same flow on 6), from 18:52, beside r32 and r34. It was stopped at 20:55, once its second ECO round had started, since from there it had the same inputs as r34.

Stage times (end of each): views 18:54, synthesis 18:55, floorplan 18:56, placement 18:59, tree 19:02, global route 19:23, route 19:48, first ECO round 20:52 (64 min, two router passes over the die, then a restart after ``DRT-1231`` on ``u_gain_relay/middle_data[101]/SE`` and ten more passes), as in r31.

Every database up to the first ECO round's equals r31's byte for byte (SHA-256 of ``4_cts.odb`` 06e78b0a..., ``5_1_grt.odb`` b15396d3..., ``5_3_fillcell.odb`` 335ad724..., ``5_eco_first.odb`` 5ef3e675...), and the round's log repeats r31's: 25 tie cells, 1,398 cells added, resized or moved, 1,530 nets routed again, 105 markers left for the second round.

What it decides
---------------

The top's flow gives the same layout at 6 and 8 threads, so r32 and r34, which start from r31's first-round database, show what a clean run of the same commit builds at the top from there, given the same partitions. The top takes about two hours to the end of its first ECO round on 8 threads; with the second round (about 40 minutes), the threshold-voltage round (15 minutes) and the final stage, about three hours.
