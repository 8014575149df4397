# Hold ECO on a routed partition

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# Port budgets count from the mean clock arrival of the built tree
set ::clock_tree_built 1
source $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]

# Sign-off times each corner on its own extraction, and the flow's single
# read_spef left the fast corner's hold a few ps off, so each corner reads it.
# The margin covers the gap between this extraction and sign-off's (2.3 ps on
# the limiter) and hold inside a partition reading worse in flat timing.
set margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 8}]
set threshold [expr {[info exists ::env(ECO_HOLD_THRESHOLD)] ? $::env(ECO_HOLD_THRESHOLD) : 3}]
set spef $::env(RESULTS_DIR)/5_eco.spef
source $::env(PROJECT_DIR)/scripts/via_resistance.tcl
define_process_corner -ext_model_index 0 X
proc extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
proc report_slack {label} {
  set line [format "%-8s setup WNS at SS %7.1f ps, hold WNS at SS %7.1f ps, at FF %7.1f ps, hold endpoints failing %d" \
    $label [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast] \
    [sta::endpoint_violation_count min]]
  utl::info FLW 990 $line
  return $line
}

extract $spef
set before [report_slack before]
set worst_hold [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
set report [open $::env(REPORTS_DIR)/5_eco_hold.rpt w]
puts $report $before

if {$worst_hold >= $threshold} {
  utl::info FLW 991 "Hold is at least $threshold ps at both corners; no ECO"
  puts $report "no ECO: hold at least $threshold ps at both corners"
  close $report
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# Cells before the edit
set block [ord::get_db_block]
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [$inst getPlacementStatus]
}

# Hold buffers, with the routed neighbours locked while they are legalised
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $margin -setup_margin 0 -verbose
foreach inst [$block getInsts] {
  if {[dict exists $cells [$inst getName]] && ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] ne "LOCKED"} {
    $inst setPlacementStatus [dict get $cells $name]
  }
}
check_placement -verbose

# The router ripped up and rerouted every net around wires that it kept
# (450,000 violations in its first pass on the limiter), so every signal wire
# goes and the whole partition is routed again along its guides
global_route -end_incremental
global_connect
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $cells [$inst getName]]} {
    incr added
  }
}
utl::info FLW 992 "$added hold buffers added, $rerouted nets routed again"
puts $report "hold buffers added: $added, nets routed again: $rerouted"

set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1]
detailed_route {*}$route_arguments
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_arguments
}
set violations 0
if {[file exists $::env(REPORTS_DIR)/5_eco_drc.rpt]} {
  set drc [open $::env(REPORTS_DIR)/5_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $drc]]
  close $drc
}
if {$violations} {
  utl::error FLW 993 "Detailed routing after the ECO left $violations violations"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract $spef
set after [report_slack after]
puts $report $after
close $report
if {min([worst_slack -min -corner slow], [worst_slack -min -corner fast]) < 0} {
  utl::error FLW 994 "Hold still fails after the ECO: $after"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
