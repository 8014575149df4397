# Input paths of a partition with the top's slowest edge on its data inputs

set result_keys {partition mode edge transition reference data_inputs input_slew load_slew unannotated paths setup_wns failing worst_path done}

# One session's result, checked line by line, with its log
proc read_result {folder} {
  if {![file isfile $folder/result.txt]} {
    error "no result in $folder (see $folder/session.log)"
  }
  set stream [open $folder/result.txt]
  set lines [split [string trimright [read $stream] "\n"] "\n"]
  close $stream
  set result {}
  foreach line $lines {
    if {[catch {lindex $line 0} key] || $key ni $::result_keys || [llength $line] < 2 || [dict exists $result $key]} {
      error "$folder/result.txt: can't read '$line'"
    }
    dict set result $key [lrange $line 1 end]
  }
  foreach key $::result_keys {
    if {![dict exists $result $key]} {
      error "$folder/result.txt: no $key"
    }
  }
  foreach key {transition input_slew load_slew unannotated paths setup_wns failing} {
    if {![string is double -strict [lindex [dict get $result $key] 0]]} {
      error "$folder/result.txt: $key is not a number"
    }
  }

  # The kit's Liberty gives a few warnings of its own (STA-1212), which are harmless
  set stream [open $folder/session.log]
  set log [read $stream]
  close $stream
  foreach line [split $log "\n"] {
    if {[regexp {^\[ERROR|^Error|^\[WARNING} $line] && ![string match {*STA-1212*} $line]} {
      error "$folder/session.log: $line"
    }
  }
  return $result
}

if {$::env(INPUT_EDGES_STEP) eq "summary"} {
  set work $::env(INPUT_EDGES_WORK)
  set problems {}
  set table {}
  set slews {}
  if {![llength $::env(INPUT_EDGES_SESSIONS)]} {
    lappend problems "no session to judge"
  }
  foreach session $::env(INPUT_EDGES_SESSIONS) {
    lassign [split $session -] partition mode
    set row [list $partition $mode - - - - -]
    foreach edge {budget driver} column {3 4} {
      if {[catch {read_result $work/$session-$edge} result]} {
        lappend problems "$partition $mode ($edge): $result"
        continue
      }
      if {[list [dict get $result partition] [dict get $result mode] [dict get $result edge]] ne [list $partition $mode $edge]} {
        lappend problems "$partition $mode ($edge): the result is of another session"
        continue
      }
      if {[dict get $result paths] == 0} {
        lappend problems "$partition $mode ($edge): no path from a data input"
      }
      if {[dict get $result unannotated] > 0} {
        lappend problems "$partition $mode ($edge): [dict get $result unannotated] loaded drivers without parasitics"
      }
      lset row $column [format %.1f [dict get $result setup_wns]]
      foreach key {input_slew load_slew} {
        lassign [dict get $result $key] slew pin
        if {![dict exists $slews $edge $key] || $slew > [lindex [dict get $slews $edge $key] 0]} {
          dict set slews $edge $key [list $slew "$partition/$pin"]
        }
      }
      if {$edge eq "budget"} {
        lset row 2 [format %.0f [dict get $result transition]]
        lset row 5 [dict get $result failing]
        lset row 6 [join [dict get $result worst_path] " -> "]
        if {[dict get $result setup_wns] < 0} {
          lappend problems [format "%s %s: worst slack %.1f ps with a %s ps edge (%s), failing endpoints %d" \
            $partition $mode [dict get $result setup_wns] [lindex $row 2] [lindex $row 6] [dict get $result failing]]
        }
      }
    }
    lappend table $row
  }

  set stream [open $::env(INPUT_EDGES_SUMMARY) w]
  puts $stream "Setup slack of the paths from the partitions' data inputs at the slow corner (ps)\n"
  set format "%-13s %-6s %5s %12s %12s %8s  %s"
  puts $stream [format $format partition mode edge "at the edge" "with BUFx2" failing "worst path at the edge"]
  foreach row $table {
    puts $stream [format $format {*}$row]
  }
  puts $stream "\nWorst slew on a data input (ps)\n"
  set format "%-14s %-30s %s"
  puts $stream [format $format edge "at the port" "at the first cell"]
  foreach edge {budget driver} label {"at the budget" "with BUFx2"} {
    if {![dict exists $slews $edge]} {
      continue
    }
    set cells {}
    foreach key {input_slew load_slew} {
      lassign [dict get $slews $edge $key] slew pin
      lappend cells [format "%.1f (%s)" $slew $pin]
    }
    puts $stream [format $format $label {*}$cells]
  }
  puts $stream [expr {[llength $problems] ? "\nFAIL" : "\nPASS"}]
  foreach problem $problems {
    puts $stream $problem
  }
  close $stream

  set stream [open $::env(INPUT_EDGES_SUMMARY)]
  puts -nonewline [read $stream]
  close $stream
  if {[llength $problems]} {
    puts "check-input-edges: FAIL"
    exit 1
  }
  puts "check-input-edges: every input path meets setup with the budget edge"
  exit 0
}

set partition $::env(INPUT_EDGES_PARTITION)
set mode $::env(INPUT_EDGES_MODE)
set edge $::env(INPUT_EDGES_EDGE)
set out $::env(INPUT_EDGES_OUT)
file mkdir $out
file delete $out/result.txt
if {![llength $::env(INPUT_EDGES_LEF)] || ![llength $::env(INPUT_EDGES_LIBERTY)]} {
  error "no LEF or no Liberty given"
}
foreach path [list {*}$::env(INPUT_EDGES_LEF) {*}$::env(INPUT_EDGES_LIBERTY) $::env(INPUT_EDGES_NETLIST) $::env(INPUT_EDGES_SPEF)] {
  if {![file isfile $path]} {
    error "missing $path"
  }
}

# Libraries, netlist and parasitics. With the LEF in the database the clock
# arrival helper sees the macros as blocks and leaves them out of the mean, as
# sign-off does. In plain sta it would count them and pick another reference
# register for the port budgets.
foreach lef $::env(INPUT_EDGES_LEF) {
  read_lef $lef
}
foreach library $::env(INPUT_EDGES_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(INPUT_EDGES_NETLIST)
link_design $partition
read_spef $::env(INPUT_EDGES_SPEF)

# Pins that a driver or an input port drives
proc wire_loads {pin} {
  set loads {}
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "wire"} {
      lappend loads [$edge to_pin]
    }
  }
  $edges finish
  return $loads
}

# Drivers with loads but no parasitics. The tree's dummy loads and unused
# inputs drive nothing and are left out.
report_parasitic_annotation -report_unannotated > $out/annotation.txt
set stream [open $out/annotation.txt]
set annotation [split [read $stream] "\n"]
close $stream
set unannotated 0
set section ""
foreach line $annotation {
  regexp {^Found \d+ (unannotated|partially)} $line -> section
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "no pin $name, which the annotation report lists"
  }
  if {$section eq "partially" || [llength [wire_loads $pin]]} {
    incr unannotated
  }
}

# For the budget edge the SDC keeps its BUFx2 driving cell on the clock and on
# the min side of the data inputs, and times their max side with the budget
# (ports.sdc, timed_input_edge), as the physical flow does. Sign-off's own
# sessions time both sides with the BUFx2.
if {$edge eq "budget"} {
  set timed_input_edge 1
}

# Constraints of the mode
set ::clock_tree_built 1
source constraints/$partition/$mode.sdc
set data_inputs [all_inputs -no_clocks]
if {$edge eq "budget"} {
  set transition $input_transition_budget
  if {[info exists ::env(INPUT_TRANSITION_BUDGET)] && $::env(INPUT_TRANSITION_BUDGET) ne ""} {
    # A budget from the environment may only be slower than the SDC's
    if {$::env(INPUT_TRANSITION_BUDGET) < $transition} {
      error "INPUT_TRANSITION_BUDGET $::env(INPUT_TRANSITION_BUDGET) is below the SDC's $transition ps"
    }
    set transition $::env(INPUT_TRANSITION_BUDGET)
  }
  set_input_transition -max $transition $data_inputs
} else {
  set transition 0
}
set_propagated_clock [all_clocks]
set reference [lsort [array names ::clock_arrival::chosen]]

# Slew at the data inputs and at the cells they drive, and a check that the
# budget reached every input that case analysis does not hold
proc worst_slew {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}
set input_slew {0.0 {}}
set load_slew {0.0 {}}
foreach port $data_inputs {
  set slew [worst_slew $port]
  if {$slew > [lindex $input_slew 0]} {
    set input_slew [list $slew [get_full_name $port]]
  }
  set pin [sta::get_port_pin $port]
  foreach load [wire_loads $pin] {
    set slew [worst_slew $load]
    if {$slew > [lindex $load_slew 0]} {
      set load_slew [list $slew [get_full_name $load]]
    }
  }
  set constant [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
  if {$edge eq "budget" && !$constant && abs([worst_slew $port] - $transition) > 0.01} {
    error "[get_full_name $port] has a slew of [worst_slew $port] ps, not the budget of $transition ps"
  }
}

# Worst path and failing endpoints from the data inputs
report_checks -from $data_inputs -path_delay max -group_path_count 5 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $out/setup_paths.txt
set worst {}
foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 1 -sort_by_slack] {
  set slack [get_property $path slack]
  if {![llength $worst] || $slack < [lindex $worst 0]} {
    set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
if {![llength $worst]} {
  error "no path starts at a data input of $partition in $mode"
}
set limit 1000000
set paths [find_timing_paths -from $data_inputs -path_delay max -group_path_count $limit \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
if {[llength $paths] >= $limit} {
  error "more than $limit input paths"
}
set failing {}
foreach path $paths {
  if {[get_property $path slack] < 0} {
    lappend failing [get_full_name [get_property $path endpoint]]
  }
}

set stream [open $out/result.txt w]
puts $stream [list partition $partition]
puts $stream [list mode $mode]
puts $stream [list edge $edge]
puts $stream [list transition $transition]
puts $stream [list reference {*}$reference]
puts $stream [list data_inputs [llength $data_inputs]]
puts $stream [list input_slew [format %.2f [lindex $input_slew 0]] [lindex $input_slew 1]]
puts $stream [list load_slew [format %.2f [lindex $load_slew 0]] [lindex $load_slew 1]]
puts $stream [list unannotated $unannotated]
puts $stream [list paths [llength $paths]]
puts $stream [list setup_wns [format %.2f [lindex $worst 0]]]
puts $stream [list failing [llength [lsort -unique $failing]]]
puts $stream [list worst_path {*}[lrange $worst 1 2]]
puts $stream [list done 1]
close $stream
puts "input edges of $partition in $mode ($edge) done"
