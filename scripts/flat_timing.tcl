# Flat timing of the top with the partitions' netlists and parasitics, one mode at one corner

set out $::env(LEVELS_OUT)
file mkdir $out
set started [clock seconds]
proc stage {name} {
  puts [format "stage %s at %d s" $name [expr {[clock seconds] - $::started}]]
}

# Libraries of the corner, standard cells and macros
foreach library $::env(LEVELS_LIBERTY) {
  read_liberty $library
}
stage liberty

# Netlists. Each partition is read once, however many copies the top holds.
read_verilog $::env(LEVELS_TOP_NETLIST)
foreach netlist [lsort -unique [dict values $::env(LEVELS_NETLISTS)]] {
  read_verilog $netlist
}
link_design -no_black_boxes taimen
stage link

# Parasitics, each partition's under the name of every copy
if {$::env(LEVELS_TOP_SPEF) ne ""} {
  read_spef $::env(LEVELS_TOP_SPEF)
}
dict for {instance spef} $::env(LEVELS_SPEFS) {
  read_spef -path $instance $spef
}
stage parasitics
report_parasitic_annotation -report_unannotated > $out/annotation.txt

# Drivers without parasitics that drive nothing, such as the tree's dummy
# loads, are left out of the count. A driver line has one leading space and
# each of its loads two.
set stream [open $out/annotation.txt]
set lines [split [read $stream] "\n"]
close $stream
set section ""
set counts {unannotated 0 partially 0 unloaded 0}
foreach line $lines {
  if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} {
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  if {$section eq "partially"} {
    dict incr counts partially
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "no pin $name, which the annotation report lists"
  }
  set net [$pin net]
  if {$net ne "NULL" && [llength [sta::net_load_pins $net]]} {
    dict incr counts unannotated
  } else {
    dict incr counts unloaded
  }
}
set stream [open $out/annotation_loaded.txt w]
dict for {key count} $counts {
  puts $stream "$key $count"
}
close $stream

# The partitions' own constraints that the top's modes leave out, set ahead of
# the mode's so that its port budgets see them. The kit's macros have a typical
# view only and are derated by 10%. The collar selects are held at the
# functional side in func and at the BIST side in mbist (the select flip-flop
# drives only QN).
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_32x46 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells
set selects [dict get {func 1 mbist 0 shift {}} $::env(LEVELS_MODE)]
if {$selects ne ""} {
  foreach instance [dict keys $::env(LEVELS_NETLISTS)] {
    set pins [get_pins -quiet $instance/u_*/u_collar/select*/QN]
    if {![llength $pins]} {
      error "no collar select under $instance"
    }
    puts "$instance: [llength $pins] collar selects at $selects"
    set_case_analysis $selects $pins
  }
}

# Port budgets count from the mean arrival at the top's own registers, as in
# the top's sign-off: the register nearest that mean at every corner is the
# reference. The mean over every level's registers lay 68 ps earlier at SS.
proc ::top_port_reference {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set partitions [dict keys $::env(LEVELS_NETLISTS)]
  set top {}
  dict for {pin corners} $pins {
    set instance [sta::get_full_name [$pin instance]]
    if {[lsearch -exact $partitions [lindex [split $instance /] 0]] < 0} {
      dict set top $pin $corners
    }
  }
  if {![dict size $top]} {
    error "no register of $name at the top"
  }
  set times {}
  dict for {pin corners} $top {
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  set top_means [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  set ranked {}
  dict for {pin corners} $top {
    set off 0.0
    dict for {corner time} $corners {
      set off [expr {max($off, abs($time - [dict get $top_means $corner]))}]
    }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  puts [format "port budgets of %s count from %s, %.1f ps from the mean of %d top registers" $name $label [expr {$off * 1e12}] [dict size $top]]
  return [list -clock $name -reference_pin $pin]
}

# Constraints of the mode, with propagated clocks from the start, so that the
# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(LEVELS_SDC)
set_propagated_clock [all_clocks]

# A load set after the parasitics is timed wrongly until they are read again,
# and the top's SDC sets one on every output
if {$::env(LEVELS_TOP_SPEF) ne ""} {
  read_spef $::env(LEVELS_TOP_SPEF)
}
stage constraints

# The threshold-voltage round of the top (scripts/levels_swaps.tcl) reads the
# design this far and times it itself
if {[info exists ::env(LEVELS_LOAD_ONLY)] && $::env(LEVELS_LOAD_ONLY)} {
  return
}

# Slack and the worst paths
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out/setup_paths.txt
stage setup
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out/hold_paths.txt
stage hold
set summary [open $out/slack.txt w]
puts $summary [format "setup_wns %.2f" [worst_slack -max]]
puts $summary [format "setup_tns %.2f" [total_negative_slack -max]]
puts $summary [format "setup_failing %d" [sta::endpoint_violation_count max]]
puts $summary [format "hold_wns %.2f" [worst_slack -min]]
puts $summary [format "hold_tns %.2f" [total_negative_slack -min]]
puts $summary [format "hold_failing %d" [sta::endpoint_violation_count min]]
close $summary

# Clock arrival at every register and macro across the levels
source [file join [file dirname [info script]] clock_levels.tcl]
write_clock_arrivals $out/clock_arrivals.txt [dict keys $::env(LEVELS_NETLISTS)]
stage clocks
puts "flat timing done"
