# Port-register latency of a partition alone at several clock edges on its clk port, as scripts/write_top_views.tcl takes it (r47)

foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(PROJECT_DIR)/constraints/taimen/partition_view.sdc
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# Functional side, as in the view
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_case_analysis 1 [get_pins -quiet u_*/u_collar/select*/QN]
source /opt/signoff/sdc.tcl
::clock_arrival::measure clk

# Port registers, as the view finds them
proc functional_ports {ports} {
  lmap port $ports {expr {[regexp {^(scan_|test_mode|clk$)} [get_name $port]] ? [continue] : $port}}
}
set port_registers [concat \
  [get_fanout -from [functional_ports [all_inputs -no_clocks]] -flat -only_cells -endpoints_only -trace_arcs enabled] \
  [get_fanin -to [functional_ports [all_outputs]] -flat -only_cells -startpoints_only -trace_arcs enabled]]
set flip_flops {}
foreach cell [all_registers -edge_triggered -cells] {
  dict set flip_flops [get_full_name $cell] 1
}
set clock_pins {}
foreach register [lsort -unique [lmap cell $port_registers {get_full_name $cell}]] {
  if {[dict exists $flip_flops $register] && [llength [get_pins -quiet $register/CLK]]} {
    lappend clock_pins [get_pins $register/CLK]
  }
}
set stream [open $::env(OUT)/$::env(DESIGN)_port_registers.txt w]
foreach pin $clock_pins {
  puts $stream [file dirname [get_full_name $pin]]
}
close $stream

proc rise_arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {[lindex [dict values [dict get $found clk]] 0] * 1e12}]
}

# First clock buffers, the loads of the clk port
set entry_pins [get_pins -of_objects [get_nets clk] -filter "direction == input"]

foreach edge $::env(EDGES) {
  set_input_transition $edge [get_ports clk]
  sta::worst_slack_cmd max
  set latencies [lmap pin $clock_pins {rise_arrival $pin}]
  set entries {}
  foreach pin $entry_pins {
    lappend entries [format "%s at %.2f edge %.2f" [get_full_name $pin] [rise_arrival $pin] [get_property $pin slew_max_rise]]
  }
  puts [format "%s %s edge %5.1f: %d port registers, latency %.2f to %.2f, mean %.2f; entry %s" \
    $::env(DESIGN) $::env(CORNER) $edge [llength $latencies] [tcl::mathfunc::min {*}$latencies] \
    [tcl::mathfunc::max {*}$latencies] [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] [join $entries "; "]]
}

# Driven through a copy of the top's last chain buffer, at that buffer's input edge
if {[info exists ::env(DRIVERS)]} {
  foreach driver $::env(DRIVERS) {
    lassign [split $driver :] master edge
    set_input_transition 0 [get_ports clk]
    set_driving_cell -lib_cell $master -pin Y -input_transition_rise $edge -input_transition_fall $edge [get_ports clk]
    sta::worst_slack_cmd max
    set latencies [lmap pin $clock_pins {rise_arrival $pin}]
    set entry [lindex $entry_pins 0]
    puts [format "%s %s driven by %s at %.1f: latency %.2f to %.2f, mean %.2f; entry %s at %.2f edge %.2f" \
      $::env(DESIGN) $::env(CORNER) $master $edge [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] \
      [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] [get_full_name $entry] [rise_arrival $entry] \
      [get_property $entry slew_max_rise]]
  }
}
