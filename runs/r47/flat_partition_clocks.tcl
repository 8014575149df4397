# Clock edge and port-register latency of every partition copy in flat timing, one corner a session, sourced after the project's flat session (r47)

set ::env(LEVELS_LOAD_ONLY) 1
source $::env(PROJECT_DIR)/scripts/flat_timing.tcl
source $::env(PROJECT_DIR)/scripts/clock_levels.tcl
sta::worst_slack_cmd max

proc rise_arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {[lindex [dict values [dict get $found clk]] 0] * 1e12}]
}

# Mean of the top's own registers, as make check-clock-levels takes it
set partitions [dict keys $::env(LEVELS_NETLISTS)]
lassign [::clock_arrival::measure clk] name pins means
set top_times {}
dict for {pin corners} $pins {
  if {[lindex [split [get_full_name $pin] /] 0] ni $partitions} {
    lappend top_times [expr {[lindex [dict values $corners] 0] * 1e12}]
  }
}
set mean [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]
puts [format "mean %s %.2f over %d top registers" $::env(CORNER) $mean [llength $top_times]]

# Flip-flops only, as the check and the views count them, since the
# limiter's clock gates sit on its port paths too
set flip_flops {}
foreach cell [all_registers -edge_triggered -cells] {
  dict set flip_flops [get_full_name $cell] 1
}

foreach instance $partitions {
  # Driver of the clock pin on the top's side, and the pin's loads inside
  set hierarchical [get_full_name [get_pins $instance/clk]]
  set driver ""
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $instance/clk]]] {
    if {[get_full_name $pin] ne $hierarchical && [get_property $pin direction] eq "output"} {
      set driver $pin
    }
  }
  set entries {}
  foreach pin [get_pins -of_objects [get_nets $instance/clk]] {
    if {[get_full_name $pin] ne $hierarchical && [get_property $pin direction] eq "input"} {
      lappend entries $pin
    }
  }
  set driver_time [rise_arrival $driver]
  set driver_input [get_pins [file dirname [get_full_name $driver]]/A]
  puts [format "input %s %s %s at %.2f edge %.2f" $instance $::env(CORNER) [get_full_name $driver_input] \
    [rise_arrival $driver_input] [get_property $driver_input slew_max_rise]]
  puts [format "driver %s %s %s at %.2f edge %.2f" $instance $::env(CORNER) [get_full_name $driver] $driver_time \
    [get_property $driver slew_max_rise]]
  foreach pin $entries {
    puts [format "entry %s %s %s at %.2f edge %.2f" $instance $::env(CORNER) [get_full_name $pin] [rise_arrival $pin] \
      [get_property $pin slew_max_rise]]
  }

  # Port registers on the partition's own side, as the check counts them
  set inputs {}
  set outputs {}
  foreach pin [functional [get_pins $instance/*]] {
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set registers [lsort -unique [concat [registers_after $inputs] [registers_before $outputs]]]
  set stream [open $::env(OUT)/${instance}_port_registers_$::env(CORNER).txt w]
  set times {}
  foreach register $registers {
    if {![dict exists $flip_flops $register]} {
      continue
    }
    set time [rise_arrival [get_pins $register/CLK]]
    lappend times $time
    puts $stream [format "%s %.2f" [string range $register [string length $instance/] end] $time]
  }
  close $stream

  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set entry_time [rise_arrival [lindex $entries 0]]
  puts [format "registers %s %s %d: arrival %.2f to %.2f mean %.2f; from the mean %+.2f to %+.2f; after the driver %.2f to %.2f mean %.2f; after the entry %.2f to %.2f mean %.2f" \
    $instance $::env(CORNER) [llength $times] $earliest $latest $average \
    [expr {$earliest - $mean}] [expr {$latest - $mean}] \
    [expr {$earliest - $driver_time}] [expr {$latest - $driver_time}] [expr {$average - $driver_time}] \
    [expr {$earliest - $entry_time}] [expr {$latest - $entry_time}] [expr {$average - $entry_time}]]
}
