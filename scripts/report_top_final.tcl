# Routed top: timing with the extracted parasitics read at each corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# The stock final report reads the SPEF for one corner only
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

set report [open $::env(REPORTS_DIR)/6_top_timing.rpt w]
proc line {text} {
  upvar #0 report report
  puts $text
  puts $report $text
}

# Slack
line [format "setup WNS at SS  %8.1f ps" [worst_slack -max -corner slow]]
line [format "setup TNS at SS  %8.1f ps" [total_negative_slack -max -corner slow]]
line [format "hold WNS at FF   %8.1f ps" [worst_slack -min -corner fast]]
line [format "hold TNS at FF   %8.1f ps" [total_negative_slack -min -corner fast]]
line [format "hold WNS at SS   %8.1f ps" [worst_slack -min -corner slow]]
line [format "setup endpoints failing: %d, hold: %d" [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]

# Clock tree
source $::env(COMMON_DIR)/port_registers.tcl
source $::env(TOP_DIR)/partition_clocks.tcl
lassign [port_register_offsets] means offsets
dict for {corner mean} $means {
  line [format "mean clock arrival at %s: %.1f ps" $corner [expr {$mean * 1e12}]]
}
line [format "port registers: %d, worst %.1f ps from the mean (%s)" [llength $offsets] {*}[lindex $offsets 0]]
lassign [partition_clock_offsets] means rows
foreach row $rows {
  line [format "%s at %s: pin %.1f ps, port registers %.1f ps inside, %+.1f ps from the mean (%+.1f to %+.1f)" {*}$row]
}
set slews {}
foreach pin [all_registers -clock_pins] {
  lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
line [format "clock pin slew, worst over the corners: %.1f ps (%s)" {*}[lindex $slews 0]]

# Cells and area, partitions, taps, fill and decap left out
set block [ord::get_db_block]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
line [format "cells %d, area %.1f um2" $cells $area]
close $report

# Worst paths in full
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $::env(REPORTS_DIR)/6_top_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $::env(REPORTS_DIR)/6_top_timing.rpt
