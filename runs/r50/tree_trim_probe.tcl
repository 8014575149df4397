# Trial for r50: the clock trim at a partition's tree stage, on estimated wires
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
source $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(COMMON_DIR)/clock_shares.tcl
report_clock_shares $::env(REPORTS_DIR)/tree_trial_before.rpt tree 0
source $::env(COMMON_DIR)/clock_trim.tcl
clock_trim::partition $::env(REPORTS_DIR)/tree_trial_trim.rpt "at the tree stage, on estimated wires" 1
report_clock_shares $::env(REPORTS_DIR)/tree_trial_after.rpt tree 0
