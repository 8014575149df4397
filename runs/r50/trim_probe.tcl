# Trial for r50: the clock trim on a routed, extracted partition, shares before and after
source $::env(SCRIPTS_DIR)/load.tcl
close [open $::env(RESULTS_DIR)/5_eco_empty.sdc w]
load_design 5_3_fillcell.odb 5_eco_empty.sdc
set ::clock_tree_built 1
set timed_input_edge 1
source $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(RESULTS_DIR)/5_eco.spef }
source $::env(COMMON_DIR)/clock_shares.tcl
report_clock_shares $::env(REPORTS_DIR)/trial_shares_before.rpt routed 0
source $::env(COMMON_DIR)/clock_trim.tcl
set t0 [clock seconds]
clock_trim::partition $::env(REPORTS_DIR)/trial_clock_trim.rpt "on the routed, extracted layout"
puts "trim took [expr {[clock seconds]-$t0}] s"
report_clock_shares $::env(REPORTS_DIR)/trial_shares_after.rpt routed 0
puts "setup [worst_slack -max -corner slow] hold [worst_slack -min -corner slow] [worst_slack -min -corner fast]"
