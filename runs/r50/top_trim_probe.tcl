# Trial for r50: the clock trim on the routed, extracted top, shares before and after
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(TOP_SDC)
source $::env(CROSSINGS_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(RESULTS_DIR)/5_eco.spef }
source $::env(TOP_DIR)/clock_shares.tcl
report_top_clock_shares $::env(REPORTS_DIR)/trial_shares_before.rpt routed 0
puts "before: setup [worst_slack -max -corner slow] hold [worst_slack -min -corner slow] [worst_slack -min -corner fast] failing [sta::endpoint_violation_count min]"
source $::env(TOP_DIR)/clock_trim.tcl
set t0 [clock seconds]
clock_trim::top $::env(REPORTS_DIR)/trial_clock_trim.rpt "on the routed, extracted layout"
puts "trim took [expr {[clock seconds]-$t0}] s"
report_top_clock_shares $::env(REPORTS_DIR)/trial_shares_after.rpt routed 0
puts "after: setup [worst_slack -max -corner slow] hold [worst_slack -min -corner slow] [worst_slack -min -corner fast] failing [sta::endpoint_violation_count min]"
source $::env(TOP_DIR)/partition_clocks.tcl
foreach row [partition_clock_offsets] { puts "offsets: $row" }
