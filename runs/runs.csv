run,date,commit,level,stage,setup_wns_ps (SS; sign-off figure where routed),setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,core_um,cells,record
r01,2026-12-25,before 3e7ba44,stripe_slice,synthesis,,,,,,2239,,18301,runs/r01_first_synthesis.rst
r02,2026-12-25,before 3e7ba44,limiter,global route (first floorplan),,,,2103,,,,,runs/r02_limiter_row_store.rst
r03,2026-12-25,3e7ba44,stripe_slice,placement,29.3,0,-7.0,0,,2436,212.76 x 90.72,17553,runs/r03_partitions_placed.rst
r04,2026-12-25,3e7ba44,limiter,placement,69.7,0,-3.8,0,,3096,183.82 x 49.68,20681,runs/r03_partitions_placed.rst
r05,2026-12-25,799a0b0,taimen,testbench (RTL),,,,,,,,,runs/r05_testbench.rst
r06,2026-12-25,dc1c39b,taimen,mutants (RTL),,,,,,,,,runs/r06_mutants.rst
r07,2026-12-25,14739c9,taimen,placement (placed partition views),163.7,0,13.5 (SS ideal),,,628,238.68 x 477.36 (die),5802,runs/r07_top_placed.rst
r08,2026-12-25,5c4d6c3,stripe_slice,routed and signed off (FAIL: hold -2.0 ps FF; IR 2.57%),12.7,0,-2.0,0,0,2611,212.76 x 90.72,19830,runs/r08_partitions_routed.rst
r09,2026-12-25,5c4d6c3,limiter,routed and signed off (FAIL: hold -2.65 ps SS; IR 1.10%),49.4,0,-2.65 (SS),0,0,3400,183.82 x 49.68,24253,runs/r08_partitions_routed.rst
r10,2026-12-25,20a9366,taimen,global route; detailed route stopped after one iteration,-68.1 (global route estimate),-1366.8,-83.4 (SS),0,1641 (iteration 1),,238.68 x 477.36 (die),7166,runs/r10_top_routing_attempt.rst
r11,2026-12-25,6a28f07,all levels,testbench mutants and coverage (CI rehearsal),,,,,,,,,runs/r06_mutants.rst
r12,2026-12-25,34bc30c,stripe_slice,routed with timing ECO and signed off (PASS),19.7,0,3.7,0,0,2583,212.76 x 90.72,19500,runs/r12_partitions_second_pass.rst
r13,2026-12-25,34bc30c,limiter,routed and signed off (PASS; no ECO needed),33.4,0,4.9,0,0,3405,183.60 x 49.68,24254,runs/r12_partitions_second_pass.rst
r14,2026-12-25,1bf5d3c,taimen,routed on the earlier partition views; partial sign-off (FAIL: hold -14.4 ps FF; IR 8.1% VDD and 67% VSS; slew; crossings unlisted),12.1,0,-14.4,0,0,1084,238.68 x 477.36 (die),7872,runs/r14_top_first_signoff.rst
r15,2026-12-25,14e1013,taimen,routed on the signed-off partitions with timing ECO; whole sign-off (FAIL: hold -31.6 ps FF; IR 5.23% VDD and 4.28% VSS; 1 short),2.3,0,-31.6,0,1,1050,238.68 x 477.36 (die),7673,runs/r15_top_on_signed_off_partitions.rst
r16,2026-12-25,14e1013,all levels,flat timing in func shift mbist at SS and FF; clock arrival and IR drop across the levels (all FAIL),-21.6 (flat; SS func),-314.6,-31.6 (flat; FF),,,,,,runs/r15_top_on_signed_off_partitions.rst
r17,2026-12-25,fcc25e5,taimen,routed on the signed-off partitions with supply pin pieces and a second ECO round; whole sign-off (FAIL: hold -26.8 ps FF on pixel inputs; macros on the pieces),22.4,0,-26.8,0,0,1056,238.68 x 477.36 (die),7768,runs/r17_top_supply_pins_and_second_eco.rst
r18,2026-12-25,fcc25e5 with changes,taimen,wide clock trunks (GRT-0228) and repeaters to the strips (hold -30.5 ps at global route); both stopped at global route,0.3 (global route),0,-30.5 (global route),,,,,,runs/r17_top_supply_pins_and_second_eco.rst
r19,2026-12-25,76dffc6,taimen,r17 flow with the supply pin pieces in the partitions' abstracts; reproduced r17; whole sign-off (OPEN: hold -26.8 ps FF and -3.2 ps TT on the pixel inputs under their pending rows; 28 checks pass),22.4,0,-26.8,0,0,1056,238.68 x 477.36 (die),7768,runs/r17_top_supply_pins_and_second_eco.rst
r20,2026-12-25,eac3fd0,all levels,make signoff from a fresh clone: both partitions SIGNOFF PASS byte for byte as r12 and r13; top SIGNOFF OPEN on its pending rows (as r15),,,,,,,,,runs/r20_make_signoff_clean_checkout.rst
r21,2026-12-26,dd3127e,taimen,north strip on its own clock branch; SLVT repair buffers; strip balanced on extracted wires; whole sign-off (PASS; 29 checks); flat timing -7.1 ps on one MBIST path and clock arrival across the levels 43.8 ps (own checks FAIL),3.5,0,3.7,0,0,1108,238.68 x 477.36 (die),8211,runs/r21_top_north_strip_branch.rst
r22,2026-12-26,81602d2,all levels,testbench at 32.3 s; both partitions rebuilt byte for byte from the changed collar assertions and signed off again (PASS),19.7 (slice); 33.4 (limiter),0,3.7 (slice); 4.9 (limiter),0,0,,,,runs/r22_testbench_time.rst
r23,2026-12-26,a259603,taimen,second ECO round buffers the partition inputs slower than 150 ps halfway; whole sign-off (PASS; 29 checks); flat timing PASS; clock arrival across the levels 44.2 ps (own check FAIL),3.8,0,3.7,0,0,1135,238.68 x 477.36 (die),8439,runs/r23_top_partition_input_repeaters.rst
r24,2026-12-26,11b3964 and b107740 (scratch),taimen,second ECO round with the branches tuned at both corners on r23's first-round database; partitions 21 to 30 ps from the mean in the round's own measure (u_slice3 29.8 ps); input edges check FAIL on r12/r13 (-6.1 and -2.1 ps),12.5 (round estimate),,10.0 (FF; round estimate),,,,,,runs/r24_clock_branches_both_corners.rst
r25,2026-12-26,b107740 d54422d 9020ee8,all levels,make signoff from fresh clones; stopped: slice ECO DRT-1231 (fixed by a restart in the ECO round); slice port skew 49.2 ps over 44.4 (clocks check); top global placement diverged (GPL-0305) on views with the 150 ps input limit,16.8 (slice; flow),,8.3 (slice FF; flow),,0,,,19600 (slice),runs/r25_closing_runs_stopped.rst
r26,2026-12-26,9020ee8 with a change (scratch),taimen,second clock attempt: a repeater on each partition's clock wire and the tuned chains; flat check: top port registers within 20.2 ps; u_slice3 +45.2 ps and limiter +33.6 ps at SS (FAIL); flat setup -12.2 ps at SS (cfg_data into u_slice0),15.9 (round estimate),,10.6 (FF; round estimate),,,,,,runs/r26_partition_clock_repeaters.rst
r27,2026-12-26,3fcab6e,all levels,make signoff from a fresh clone (empty build and HOME); every level built in 3 h 9 min byte for byte as the databases signed off in r22 and r23; both partitions SIGNOFF PASS (28 passed each); the top's sign-off run and the own checks did not end in this session,,,,,,,,,runs/r27_make_signoff_closing.rst
r28,2026-12-26,fbd57f6,all levels,"make signoff from a fresh clone (empty build and HOME) in one go, 4 h 18 min; partitions byte for byte as r22 and SIGNOFF PASS (28 passed each); top SIGNOFF FAIL on levels alone (its run started beside the slice's; levels passed when run after it); top GRT database not byte-equal to r21 though the netlist and sign-off figures equal r23's; own checks PASS but clock levels (44.2 ps) and input edges (-6.1/-2.1 ps)",3.8,0,3.7,0,0,1134.6 (top),238.68 x 477.36 (die),,runs/r28_make_signoff_clean.rst
r29,2026-12-26,fbd57f6 and 7db3049 (scratch),taimen,third clock attempt: threshold-voltage swaps of the partitions' clock chains on r26's routed and extracted layout measured flat (12 swaps) and 4 SLVT swaps on the setup path they broke; clock levels PASS (worst 26.5 ps; r23 44.2); flat timing PASS; whole sign-off 28 passed and FAIL on electrical (tied mbist_cmd inputs over the 150 ps limit; two D pins 334 ps) and record; the same round as flow stage levels-taimen reproduced it,24.8,0,10.3,0,0,,238.68 x 477.36 (die),,runs/r29_clock_chain_vt_swaps.rst
r30,2026-12-26,fbd57f6 and 7db3049 (scratch),all levels,second input edge attempt: partitions' ECO round with the 150 ps edge on input setup (check-input-edges +29.5 ps slice and +4.4 ps limiter; sign-off timing group PASS); the top's sign-off with limit views on r23 FAIL on 20 pins (11 tied mbist_cmd); tie cells at partition pins and repair against limit views in an extra top ECO round,16.7 (slice); 39.6 (limiter),,3.7 (slice); 7.8 (limiter),,,,,,runs/r30_input_edges_eco.rst
r31,2026-12-26,7db3049 (scratch),taimen,"the present flow from synthesis on the partitions of r30 (6 threads): placement converged on views without the limit; first ECO round with the limit views: 25 tie cells, 487 buffers, 105 routing markers; second round: no marker, 2 slow partition inputs; threshold-voltage round: partitions within 29.8 ps, stopped on flat setup -3.5 ps (pixel input) and hold -0.5 ps (FF), present before the round (-8.1/-1.1 ps)",-3.5 (flat),,-0.5 (flat FF),,0,,238.68 x 477.36 (die),,runs/r31_top_new_flow_scratch.rst
r32,2026-12-26,6bb7dae (scratch),taimen,"second ECO round again on r31's first round: true leaves with a chain only, the register off the 129 um branch net, pixel-input hold buffers read with sign-off's port reference (17 out); flat timing PASS; clock levels FAIL (top's registers at partition pins -48.1 ps SS, +41.5 ps FF); whole top sign-off every layout check PASS, record FAIL (figures of r23)",15.1,0,9.6,,0,1203.0 (top),238.68 x 477.36 (die),9243,runs/r32_second_round_leaves.rst
r33,2026-12-26,65144fe with this session's second round (scratch),taimen,"the top from synthesis on 8 threads, stopped in its second round: every database through the first ECO round equal to r31's (6 threads) byte for byte; first round 64 min",,,,,,,,,runs/r33_top_rebuild_determinism.rst
r34,2026-12-26,8fa7dec before its threshold-voltage steps (scratch),taimen,"clock levels attempt 4, step 1: leaves without a chain tuned where their wire adds at most 4 ps, a delay buffer out above a late subtree; flat PASS (+14.6/+3.7 ps); clock levels FAIL, worst +32.3 ps (FF, gain relay behind the 129 um net)",14.6 (flat),0,3.7 (flat),,0,1203.9 (top),,9256,runs/r34_leaves_without_chains.rst
r35,2026-12-26,8fa7dec before its leaf step (scratch),taimen,"step 2: another threshold voltage for the buffer above the late subtree; flat PASS (+14.9/+3.7 ps); clock levels FAIL, worst +30.7 ps (FF); whole top sign-off every layout check PASS, record FAIL (figures of r23)",15.0,0,9.9,,0,1203.9 (top),,9255,runs/r35_late_subtree_threshold_voltage.rst
r36,2026-12-26,8fa7dec before its forced register move (scratch),taimen,step 3: the late leaves' own buffers at SLVT (about 6 ps each at FF); two runs stopped in the round's routing because the register stayed on the branch net (40 ps rule: 37.1 ps; shift rule: -5.9 ps predicted),,,,,,,,,runs/r36_late_leaves_register_kept.rst
r37,2026-12-26,8fa7dec (scratch),taimen,"second round of 8fa7dec on r31's first round: clock levels PASS (every level within 28.7 ps), flat timing PASS (+15.7/+3.7 ps), SLVT 29.8%; whole top sign-off every layout check PASS, record FAIL (figures of r23)",15.7,0,9.9,,0,1203.9 (top),238.68 x 477.36 (die),9253,runs/r37_clock_levels_pass.rst
r38,2026-12-27,689dad0,all levels,"closing run: make -j 3 signoff from a fresh clone (empty build and HOME) in one go, 4 h 18 min; SIGNOFF PASS at stripe_slice, limiter and taimen; own checks PASS but clock levels (one top register at u_slice1's pins +40.4 ps at FF, 74 um of wire from its leaf); input edges +29.9/+4.4 ps; flat +21.0/+2.1 ps; the slice's ECO round split 92 tied macro inputs, so the top is a new layout of the flow",26.8 (top); 16.3 (slice); 39.6 (limiter),0,5.3 (top); 5.4 (slice); 7.8 (limiter),0,0,1160.3 (top),238.68 x 477.36 (die),8733 (top); 19594 (slice); 24266 (limiter),runs/r38_make_signoff_closing.rst
r39,2026-12-27,689dad0,all levels,"signoff run --release on r38's databases: SIGNOFF PASS at stripe_slice (29 passed), limiter (29) and taimen (30, record against r38's figures); make handoff after make signoff in the same clone (empty HOME): every view built and read back, 18 of 18 slacks as in sign-off, 9 min; CI rehearsal of 689dad0 passed in 15 min 23 s",26.8 (top),0,5.3 (top),,0,,,,runs/r39_release_runs_and_handoff.rst
r40,2026-12-27,1c914c4 rebuilt; 379477c and a87fbe5 (scratch),all levels,"where r38's late register went far from its leaf: the tree builder hung u_pixel_path/slice_data[31] 73.7 um from clkbuf_leaf_32_clk_regs (17.1 ps of wire at SS, 16.2 ps at FF on the routed top), and nothing moved it after; the leaf wire rule of 40 um from the kit's RC and the measured wire delays of the partitions; the tree stage's fix in scratch (slice 5 and limiter 49 registers over, none after); make test-leaf-wires stops on a register moved 70.3 um out",,,,,,,,,runs/r40_leaf_wire_rule.rst
r41,2026-12-27,a87fbe5,all levels,"make -j 3 signoff from a fresh clone (empty build and HOME), stopped at 16:07 in the top's detailed route: every level within the leaf wire rule after the tree stage; SIGNOFF FAIL stripe_slice (clock pin slew 99.7 ps at TT on four registers of a leaf wire routed three times as long) and limiter (hold -25.7 ps at FF, clock pin slew 158.8 ps, port skew 56.5 ps, data pin slew; its ECO round moved 595 cells with every cell free)",21.0 (slice); 43.3 (limiter),0,1.1 (slice); -25.7 (limiter),,,,,,runs/r41_make_signoff_leaf_wires.rst
r42,2026-12-27,2dc15d6 (scratch),stripe_slice; limiter,"ECO round with slow clock edges (over 50 ps at SS) given a leaf copy beside them and the old cells locked, on r41's routed partitions: slice worst clock edge 36.7 ps (102.8 before), limiter 46.1 ps (158.8 ps at TT in r41's sign-off); with the partitions' SDC on a new extraction setup +16.6/+20.2 ps at SS and hold +4.7/+5.1 ps at FF; limiter port registers within 41.9 ps of its mean in the flow's measure",16.6 (slice); 20.2 (limiter),0,4.7 (slice); 4.8 (limiter),,,,,,runs/r42_eco_slow_clock_edges.rst
r43,2026-12-27,2dc15d6,all levels,"closing run of release 1.0.1: make -j 3 signoff from a fresh clone (empty build and HOME), 16:08 to 18:00, stopped by a landing in the top's detailed route, resumed at the same commit 18:13 to 20:40; SIGNOFF PASS at stripe_slice (28), limiter (28) and taimen (29); own checks PASS but clock levels (+44.8 ps at FF on 12 top registers of clkbuf_leaf_31_clk_regs at u_slice0's pins, fed over 155 and 180 um of tree wire; -38.5 ps at SS on 31 south strip output registers; u_slice0 -35.1/+37.1 ps, u_slice3 -32.4/+31.4 ps); worst leaf wire 39.7 um (partitions), 38.8 um (top); flat +21.0/+2.1 ps; top IR 1.33%; SLVT 24.7%",21.0 (slice); 42.4 (limiter); 28.8 (top),0,4.7 (slice); 4.1 (limiter); 8.6 (top),0,0,,,19611; 24426; 8555,runs/r43_make_signoff_closing_candidate.rst
r44,2026-12-27,2dc15d6 (scratch),taimen,"the new first and second ECO rounds on r40's rebuild of r38's routed top: slice_data[31] given a copy of its leaf on net393 (no leaf within 40 um); second round setup +25.4 ps, hold +10.1 ps at FF; clock check FAIL before the threshold-voltage round: the registers left on clkbuf_leaf_32_clk_regs +42.0 ps at FF (the copy lengthened their feed, already 68 ps of wire); flat timing PASS +23.7/+0.3 ps",23.7 (flat),0,0.3 (flat),,,,,,runs/r44_eco_rounds_on_r38_layout.rst
r45,2026-12-27,2dc15d6,all levels,"signoff run --release on r43's databases: SIGNOFF PASS at stripe_slice (29 passed), limiter (29) and taimen (30, record against r43's figures); make handoff after make signoff in the same clone (empty HOME): every view built and read back, 18 of 18 slacks as in sign-off, 9 min 13 s; routed pictures of r43",28.8 (top),0,8.6 (top),,0,,,,runs/r45_release_runs_and_handoff.rst
r46,2026-12-27,2dc15d6 with the late-leaf step (scratch),taimen,"late leaves onto an earlier feed at the top's tree stage, on r43's placement and partitions, make final-taimen and the checks across the levels: r43's tree stage had clkbuf_leaf_31_clk_regs +82/+94 ps late (180 and 155 um of tree wire, no leaf within 73 um); the step fed it from net3977 (-0.8/+22.6 ps); after the first ECO round -6/+23 ps (r43 +29/+48); clock check FAIL: top registers at u_slice0's pins within 25.0 ps (r43 +44.8), south strip -34.9 ps at SS, u_slice0 -38.0/+38.9, u_slice3 -34.0/+35.0; flat PASS +21.0/+2.3 ps; two trials before it stopped at the tree stage, not judged","28.2 (top, flow); 21.0 (flat)",0,2.3 (flat),0,,1156.6,,8641,runs/r46_late_leaves_earlier_feed.rst
r47,2026-12-28,"bf4affa (scratch, on r43's databases)",all levels,"partitions' views against flat timing on the clock latency, read only on r43's top after the second ECO round and as signed off: the second round measures u_slice0 and u_slice3 without the 66.9 and 73.0 um of wire from the tree stage's halfway repeater (its chain anchor) to the pin, whose net loses its parasitics at the first insertion, so their pins came 24.8/23.2 and 25.1/23.6 ps early (SS/FF); views on extracted wires against flat: slices -0.7 to +2.5 ps (edge 30/15 ps against 51-72/26-33 ps delivered, lumped 15.3 fF clk pin), limiter +3.6 to +5.6 ps; same port registers and same top mean (570.18/362.84 ps); r46's round reproduced within 0.3 ps",,,,,,,,,runs/r47_views_against_flat.rst
r48,2026-12-28,"1763c7a to 4024f2e (scratch, on r43's placement)",all levels,"tree stage of the clock distribution by structure: port registers on port trees of a first hop at the root and seven equal BUFx12 LVT hops (315 um), a trunk of the same to a tap at each partition pin and top group; slice port registers spread 6.6/4.7 ps at SS/FF (r43's tree 37.7/31.5), limiter 13.1/6.1 (59.6/61.8) with its lane gates split into ICGx4 LVT copies; top taps within 3.7/3.3 ps, top groups within 3.8/3.4, copies of L within -7.4/+5.6 ps of the partitions'; no top share over budget; global route with no overflow at every level; top mean 642.2/404.1 ps (r43 570.2/362.8)",,,,0,,,,,runs/r48_clock_structure_tree_stage.rst
r49,2026-12-28,"1763c7a to 2a5f4f9 (scratch builds s48, and s47 routes)",all levels,"scratch builds of every level with the clock structure: the limiter's global route failed with the partitions' clock from M4 up (overflow 1067) and with every chain's detour spent at the pin (784), both answered; the top's global route stopped on a hold buffer among chain hops at the north strip's east end (DPL-0036), answered by a crowding-aware planner; on routed, extracted wires the port registers spread 39.2/30.4 ps (slice, clock M3 to M6) and 40.1/29.2 (slice) and 59.7/41.4 (limiter) with the clock on M5 and M6, from 6.6/4.7 and 13.1/6.1 at the tree stage: routed hops vary with an rms of 2.65 ps at SS; the top routed with no violation, its taps 24.7/17.4 ps apart and its groups up to 45.3 ps on the extracted wires (3.3 and 6.9 at its tree stage), and its first ECO round failed to place 151 cells (DPL-0036); a trial of VT trims on the slice's last three buffers of each chain: leaf means within -3.8..+8.0 ps; no check across the levels reached",,,,0,0,,,,runs/r49_clock_structure_scratch_build.rst
r50,2026-12-28,"d7664aa to 9c5d5e3 (scratch, on r49's routed databases and r48's tree stage)",all levels,"clock trim by threshold voltage (LVT, RVT, SLVT on each chain's buffers, wires kept): on routed, extracted wires the slice's port registers spread 12.2/12.1 ps at SS/FF (40.1/29.2 as routed), the limiter's 15.2/16.8 (59.7/41.4); the top's groups within -7.9..+7.6 ps of their means and its taps with their L within -1.4..+3.6/-5.9..+2.7 ps of the top's mean (-24.1..+10.7/-17.1..+6.6); top hold at FF -7.9 ps on 8 endpoints (-21.3 on 155) and 36 hold buffers in the first ECO round (401); at the tree stage the limiter 3.7/3.7 ps (13.1/6.1) and the slice 2.2/2.4 (6.6/4.7) once swapped nets are estimated again",,,,,,,,,runs/r50_clock_trim.rst
r51,2026-12-28,"d7664aa to c6e4b16 (clean clones, empty build and HOME)",all levels,"clean run of release 1.1, five starts stopped by faults of the flow (crowding rule at the partitions FLW-0803; limiter tree-stage spread 15.1 ps; EST-0104 after the trim; the second ECO round's record of cells; a slice chain routed 90 um round a state bank, +83.6 ps, and RSZ-0074 in the slice's setup repair), each answered; in the start of e40795a the limiter passed sign-off (SIGNOFF PASS, setup +44.7 ps, hold +0.3 ps at FF, IR 0.72%, 25.0 mW); the sixth start, of c6e4b16, running at the session's end",+44.7 (limiter),,+0.3 (limiter),,0,,,,runs/r51_clean_run_starts.rst
r52,2026-12-28,"1d2155f, 3c09eb3, f2e5d38, c012c4f (RTL and testbench)",taimen,"two faults in the top's crossings mended (a setting write held by starts of frame close together; an MBIST start written as a run ends run again behind the previous run's done) and a testbench case for each, both failing on e3d4493 (third write held 519 pclk cycles; 9 of 14 MBIST offsets) and passing on 1d2155f; a sweep of geometry writes across a start of frame kills the surviving mutant of the crossing's hold; signoff --only lock,design,bench,coverage,mutants passes (27/30, 18/20 mutants); testbench runs 62.8 s one after another on one CPU, over the 40 s",,,,,,,,,runs/r52_top_crossings.rst
r53,2026-12-28,"e3d4493 to cc56821 (clean clone, empty build and HOME)",all levels,"clean run of release 1.1 with the crossing mends: the limiter's tree stage stopped on its line of hops under the direct-hop rule (FLW-0803), answered by PORT_TREE_DIRECT_HOPS 0 for the limiter; both partitions in SIGNOFF PASS (slice setup +16.3 ps hold +3.9 ps, port skew 28.2 ps; limiter +44.7 ps and +0.3 ps, 36.4 ps); routed port register spread after the trim 12.2 ps (slice) and 20.7 ps (limiter) at SS; the top's global placement diverged after routability passes inflated its cells outside the bands by up to 561% (GPL-0305, twice, the second with GPL_KEEP_OVERFLOW 0), answered by GPL_ROUTABILITY_DRIVEN 0 (converged, iteration 359); the top's tree stage then stopped on its shares (FLW-0811): every group's copy of L 10.3 to 21.1 ps short at SS of the routed partitions' view L, open","+16.3 (slice), +44.7 (limiter)",,"+3.9 (slice), +0.3 (limiter)",,0,,,"20,790 (slice), 26,229 (limiter)",runs/r53_clean_run_partitions.rst
r54,2026-12-29,"f40c4db to 5d54b99 (the clean clone of r53, empty build and HOME; partitions of 1c14669 reused by content)",all levels,"the top of release 1.1 from its saved placement: copies of L judged on like wires (f40c4db, 70d41d7), pixel port register fences five rows (6918c75, after DPL-0036 in the global route's hold repair), hold repair by slower threshold voltages in the threshold-voltage round (5d54b99, after flat hold -2.6 ps at FF on scan_in[92] into the limiter); every level in SIGNOFF PASS (setup +16.3/+44.7/+4.5 ps, hold +3.9/+0.3/+3.4 ps); every own check passes, the clock arrival across the levels for the first time (worst +23.3 ps at SS, +18.1 ps at FF against 30); flat timing +4.5/+0.9 ps; IR top 1.79%, over the levels 0.98%; SLVT top 31.9%; release runs SIGNOFF PASS at every level (29, 29, 30 checks); make handoff read back every view, 18 of 18 slacks as in sign-off","+16.3 (slice), +44.7 (limiter), +4.5 (top)",0.0,"+3.9 (slice), +0.3 (limiter), +3.4 (top)",0,0,"2715.2 (slice), 3590.4 (limiter), 1312.0 (top)",,"20,790 (slice), 26,229 (limiter), 9,897 (top)",runs/r54_top_release_1_1.rst
r55,2026-12-30,9e713c4 (testbench),taimen,"testbench time: a delay computed at run time made Verilator 5.046 evaluate every flip-flop in its active region; with constant delays only (advance_ps, a constant clock loop at the specified period) the eleven runs took 44.9 s against 58.7 s, one after another on pinned CPUs at a load of about 3, same cycles and checks; still over the 40 s",,,,,,,,,runs/r55_testbench_time.rst
r56,2026-12-30,5f92988 (testbench unchanged),all levels,"the 14 mutants that survived r54's sign-off runs traced on benches rebuilt from r54's mutant netlists: each passes all 11 runs, and none changes what the ports show for input that the specification allows; a mosaic cell flipping bit 4 and a stress case with random gaps tried, passed on every survivor, not committed",,,,,,,,,runs/r56_surviving_mutants.rst
r57,2026-12-30,"5f92988 (flow of 50c8070) and 9e713c4 (testbench); the clean clone of r54, HOME empty",all levels,"make final-taimen at the head rebuilt the top from its tree stage (a flow comment changed): every database byte for byte as r54's (4_cts to 6_final.odb, netlist, DEF; GDS equal as a layout, SPEF but for its date); signoff --only lock,design,bench,gatesim,coverage,mutants with the testbench of 9e713c4 passes at every level (bench 44.6/54.1/52.9 s under load, mutants as in r54); whole sign-off runs of both partitions with it SIGNOFF PASS (29 checks each, r53's figures but the bench time); the top's power with its activity as r54's","+16.3 (slice), +44.7 (limiter), +4.5 (top), as r54",,"+3.9 (slice), +0.3 (limiter), +3.4 (top), as r54",0,0,,,,runs/r57_head_rebuild_and_bench.rst
