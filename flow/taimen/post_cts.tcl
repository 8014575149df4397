# Core clock distribution, port budgets against it, then repair

source $::env(COMMON_DIR)/port_registers.tcl
source $::env(TOP_DIR)/partition_clocks.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Registers over the leaf wire rule onto a leaf within reach
source $::env(COMMON_DIR)/leaf_wires.tcl
keep_registers_near_leaves tree ""
estimate_parasitics -placement
report_port_registers $::env(REPORTS_DIR)/4_port_registers_built.rpt
report_partition_clocks $::env(REPORTS_DIR)/4_partition_clocks_built.rpt

# The core clock's distribution replaces the tree builder's tree of clk
source $::env(TOP_DIR)/clock_distribution.tcl
source $::env(TOP_DIR)/clock_shares.tcl

estimate_parasitics -placement
report_port_registers $::env(REPORTS_DIR)/4_port_registers.rpt
report_partition_clocks $::env(REPORTS_DIR)/4_partition_clocks.rpt
report_top_clock_shares $::env(REPORTS_DIR)/4_clock_shares_built.rpt tree_built 0

# Port budgets count from the mean clock arrival, which the tree now sets.
# A new create_clock drops the exceptions that name the clock, so the
# crossings are read again after the flow's SDC.
set ::clock_tree_built 1
source $::env(TOP_SDC)
source $::env(CROSSINGS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold repair against the tree, then legal places for the new cells
source $::env(TOP_DIR)/hold_buffers.tcl
repair_timing_helper
detailed_placement
# Registers that legalisation took out of reach of a new leaf
lassign [keep_registers_near_leaves tree_placed ""] leaf_moves leaf_added
if {$leaf_added} {
  detailed_placement
}
check_placement -verbose
estimate_parasitics -placement
report_port_registers $::env(REPORTS_DIR)/4_port_registers_repaired.rpt
report_leaf_wires tree $::env(REPORTS_DIR)/4_leaf_wires.rpt 1
report_top_clock_shares $::env(REPORTS_DIR)/4_clock_shares.rpt tree $::env(CLOCK_SHARES_STOP)
