# Clock arrival and slack on the global routes, before detailed routing

source $::env(COMMON_DIR)/port_registers.tcl
source $::env(TOP_DIR)/partition_clocks.tcl
estimate_parasitics -global_routing
report_port_registers $::env(REPORTS_DIR)/5_port_registers.rpt
report_partition_clocks $::env(REPORTS_DIR)/5_partition_clocks.rpt

set report [open $::env(REPORTS_DIR)/5_global_route_timing.rpt w]
puts $report [format "setup WNS at SS  %8.1f ps" [worst_slack -max -corner slow]]
puts $report [format "setup TNS at SS  %8.1f ps" [total_negative_slack -max -corner slow]]
puts $report [format "hold WNS at FF   %8.1f ps" [worst_slack -min -corner fast]]
puts $report [format "hold TNS at FF   %8.1f ps" [total_negative_slack -min -corner fast]]
puts $report [format "hold WNS at SS   %8.1f ps" [worst_slack -min -corner slow]]
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 >> $::env(REPORTS_DIR)/5_global_route_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $::env(REPORTS_DIR)/5_global_route_timing.rpt
