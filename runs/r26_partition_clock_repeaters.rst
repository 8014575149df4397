r26: a repeater on each partition's clock wire (second attempt, scratch)
========================================================================

The first attempt (r24) left ``u_slice3`` 29.8 ps from the mean at FF, because its branch is mostly wire: 133 um from one SLVT buffer in the west strip for ``u_slice0``, about as much for ``u_slice3``, and a chain at the pin cannot make such a branch scale with the corners as the mean does. In the ECO round, swapping that buffer's threshold voltage moved ``u_slice3`` by 12 ps at SS and 4.5 ps at FF (SLVT to RVT), a third of the 20 ps drift.

The second attempt turns most of that wire into buffer delay. At the tree stage, each partition's clock pin more than 40 um from its driver gets an RVT BUFx12f of its own halfway along the wire, before the partitions are balanced; the second ECO round then tunes the chains as in r24. It ran in a scratch checkout of commit 9020ee8 with that change to ``flow/taimen/post_cts.tcl``, from r23's floorplan and on the r12 and r13 partitions, through placement, the tree, routing and both ECO rounds (6 threads), and the result was extracted and checked with ``make check-clock-levels`` against the partitions' r12 and r13 netlists.

The run took three hours beside the closing run r27, at a lower priority (placement 4 min, tree 2 min, global route 46 min, most of it hold repair, detailed route 40 min, first ECO round 29 min, second 50 min). The tree stage put four repeaters in (``Partition clock wires given a repeater halfway: 4``). The second ECO round then measured every partition within half its window of the mean and the top's port registers within 25.9 ps (``repaired u_slice3 at slow: ... (-20.2 to +19.8)``, ``... at fast: ... (-19.5 to +14.8)``), setup +15.9 ps at SS and hold +10.6 ps at FF.

Flat timing on the extracted layout, with the r12 and r13 partitions, told otherwise:

=======================  ==========================  ==========================  ==========================
Port registers from the  r23                         r26, SS                     r26, FF
top's mean
=======================  ==========================  ==========================  ==========================
top                      -43.1 to +15.1 (SS)         -19.2 to +20.2              -19.1 to +19.2
``u_slice0``             +9.8 to +44.2 (FF)          -3.9 to +36.1               -8.4 to +26.0
``u_slice1``             -4.7 to +29.7 (FF)          -18.4 to +21.6              -21.0 to +13.4
``u_slice2``             -2.3 to +32.1 (FF)          -16.2 to +23.8              -17.2 to +17.2
``u_slice3``             -30.3 to +9.7 (SS)          +5.2 to +45.2               -5.5 to +28.8
``u_limiter``            -18.2 to +32.8 (SS)         -17.4 to +33.6              -21.7 to +30.3
=======================  ==========================  ==========================  ==========================

The top's own port registers now pass, and the south strip with them. The partitions do not: ``u_slice3`` came out 25 ps later at SS and 14 ps later at FF than the round had measured, ``u_slice0`` about 16 ps later at SS. Flat timing also failed setup by 12.2 ps at SS on ``u_config_sink/cfg_data[10]`` into ``u_slice0/config_data[10]``, a configuration input whose budget counts from a mean that moved.

The gap comes from the round's own measure. A rebuilt chain lies on new nets, which have no parasitics until the next extraction, so the round sees its buffers as touching one another; once legalised and routed they sit apart, and a BUFx2 driving a routed wire is much slower at SS. The next attempt has to measure the partitions' branches again on extracted wires after the round (a second tuning pass after routing and extraction, or the chains placed and routed before they are measured), and to count the partition's clock pin slew into its window.

The change itself, for the record (in ``flow/taimen/post_cts.tcl``, ahead of the partitions' balancing)::

    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set pin [$inst findITerm clk]
      set driver [[$pin getNet] getFirstOutput]
      # pin and driver centres; skip when 40 um or nearer
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins [$inst getName]/clk] \
        -location {halfway between driver and pin} -buffer_name [$inst getName]_clock_repeater ...
    }
    detailed_placement

Not run: sign-off of this layout, the final stage and its GDS.
