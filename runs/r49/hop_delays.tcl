# Per-hop delay against hop length on a partition's routed, extracted layout (r49)
source $::env(SCRIPTS_DIR)/load.tcl
close [open $::env(RESULTS_DIR)/5_eco_empty.sdc w]
load_design 5_3_fillcell.odb 5_eco_empty.sdc
set ::clock_tree_built 1
set timed_input_edge 1
source $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(RESULTS_DIR)/5_eco.spef }
source /opt/signoff/sdc.tcl
::clock_arrival::measure clk
proc arr {p} { set t [::clock_arrival::at_vertex [lindex [[get_pins $p] vertices] 0] rise 1]; set d [dict get $t clk]; list [expr {[dict get $d slow]*1e12}] [expr {[dict get $d fast]*1e12}] }
set block [ord::get_db_block]
proc ctr {inst} { set b [$inst getBBox]; list [expr {([$b xMin]+[$b xMax])/2000.0}] [expr {([$b yMin]+[$b yMax])/2000.0}] }
set f [open $::env(REPORTS_DIR)/hop_probe_routed.txt w]
foreach inst [$block getInsts] {
  set n [$inst getName]
  if {![regexp {_hop(\d+)$} $n]} continue
  set out [[$inst findITerm Y] getNet]
  set load ""
  foreach it [$out getITerms] { if {[$it isInputSignal]} { set load [$it getInst] } }
  if {$load eq ""} continue
  lassign [ctr $inst] x0 y0; lassign [ctr $load] x1 y1
  set h [expr {abs($x1-$x0)+abs($y1-$y0)}]
  set lp "[string map {\\ ""} [$load getName]]/[expr {[string match ICG* [[$load getMaster] getName]] ? "CLK" : "A"}]"
  lassign [arr $n/A] a0s a0f
  lassign [arr $lp] a1s a1f
  set slew [get_property [get_pins $n/A] slew_max]
  puts $f [format "%s %.1f %.2f %.2f %.2f %.2f %.1f %.1f" $n $h [expr {$a1s-$a0s}] [expr {$a1f-$a0f}] $slew 0 $x0 $y0]
}
close $f
