# Threshold-voltage round of the top, one flat sta session at one corner
#
# Reads the top's routed netlist and extracted parasitics with every
# partition's, as make check-flat-timing does (func mode), and works only
# with swaps between the kit's LVT, RVT and SLVT cells of one size, whose
# outlines and pins are the same, so that the routed wires stay valid.
#
# LEVELS_SWAPS_STEP measure: each partition's window of port registers from
#   the top's mean, and the shift of that window for every single swap of a
#   buffer in the partition's clock chain (LEVELS_SWAPS_CHAINS).
# LEVELS_SWAPS_STEP apply: the swaps of LEVELS_SWAPS_FILE, then the windows
#   again and the worst setup and hold; at the slow corner, while setup is
#   under the margin, the slowest cell of the top on the worst path moves to
#   SLVT, and at the fast corner, while hold is under LEVELS_SWAPS_HOLD_MARGIN
#   (where set), the slowest cell of the top on the worst path that has a
#   slower flavour moves one flavour slower; those swaps are written too.

source [file join [file dirname [info script]] flat_timing.tcl]
source [file join [file dirname [info script]] clock_levels.tcl]

set step $::env(LEVELS_SWAPS_STEP)
set corner $::env(LEVELS_SWAPS_CORNER)
set result [open $::env(LEVELS_OUT)/swaps_result.txt w]
set partitions [dict keys $::env(LEVELS_NETLISTS)]

# Port registers of each partition, on its own side of its functional ports:
# the edge-triggered registers that make check-clock-levels counts, with the
# active edge of each (clock gates and macros are left out, as there)
write_clock_arrivals $::env(LEVELS_OUT)/clock_arrivals.txt $partitions
set sinks {}
set port_pins {}
set stream [open $::env(LEVELS_OUT)/clock_arrivals.txt]
set lines [split [read $stream] "\n"]
close $stream
foreach line $lines {
  if {[regexp {^arrival clk (rise|fall) \S+ \S+ (\S+)$} $line -> edge pin_name]} {
    dict set sinks [file dirname $pin_name] [list $pin_name $edge]
  }
}
foreach line $lines {
  if {[regexp {^port (\S+) (input|output) (\S+)$} $line -> partition side register] && [dict exists $sinks $register]} {
    lassign [dict get $sinks $register] pin_name edge
    dict set port_pins $partition $pin_name [list [get_pins [string map {\[ \\\[ \] \\\]} $pin_name]] $edge]
  }
}
foreach partition $partitions {
  if {![dict exists $port_pins $partition]} {
    error "no port register of $partition"
  }
}

# Mean latency of the top's own registers, and each port register's offset
proc top_mean {} {
  lassign [::clock_arrival::measure clk] name pins means
  set sum 0.0
  set count 0
  dict for {pin corners} $pins {
    if {[lindex [split [sta::get_full_name $pin] /] 0] in $::partitions} {
      continue
    }
    dict for {corner_name time} $corners {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  if {!$count} {
    error "no register of the top"
  }
  return [expr {$sum / $count * 1e12}]
}
proc latency {pin edge} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] $edge 1]
  if {![dict exists $found clk]} {
    error "no arrival of clk at [get_full_name $pin]"
  }
  return [expr {[lindex [dict values [dict get $found clk]] 0] * 1e12}]
}
proc window {partition mean} {
  sta::worst_slack_cmd max
  set offsets [lmap entry [dict values [dict get $::port_pins $partition]] {expr {[latency {*}$entry] - $mean}}]
  return [list [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
    [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]]
}
proc write_windows {label} {
  set mean [top_mean]
  puts $::result [format "%s top_mean %.3f" $label $mean]
  foreach partition $::partitions {
    puts $::result [format "%s window %s %.3f %.3f %.3f" $label $partition {*}[window $partition $mean]]
  }
}
proc vt_twin {master vt} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem]} {
    return ""
  }
  return $stem$vt
}
# The next slower flavour of a cell: SLVT to LVT, LVT to RVT
proc vt_slower {master} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem vt]} {
    return ""
  }
  set next [dict get {SL L L R R {}} $vt]
  return [expr {$next eq "" ? "" : "$stem$next"}]
}
proc lib_cell {name} {
  set cells [get_lib_cells -quiet */$name]
  if {![llength $cells]} {
    error "no Liberty cell $name"
  }
  return [lindex $cells 0]
}
proc master_of {cell} {
  return [get_name [get_lib_cells -of_objects $cell]]
}

if {$step eq "measure"} {
  write_windows before
  set mean [top_mean]
  foreach {partition chain} $::env(LEVELS_SWAPS_CHAINS) {
    set base [lindex [window $partition $mean] 2]
    foreach name [split $chain ,] {
      set cell [get_cells $name]
      set master [master_of $cell]
      foreach vt {L R SL} {
        set other [vt_twin $master $vt]
        if {$other eq "" || $other eq $master} {
          continue
        }
        replace_cell $cell [lib_cell $other]
        set shift [expr {[lindex [window $partition $mean] 2] - $base}]
        replace_cell $cell [lib_cell $master]
        puts $result [format "shift %s %s %s %s %.3f" $partition $name $master $other $shift]
      }
    }
  }
} elseif {$step eq "apply"} {
  set stream [open $::env(LEVELS_SWAPS_FILE)]
  foreach line [split [read $stream] "\n"] {
    if {[llength $line] == 3 && [lindex $line 0] eq "swap"} {
      lassign $line - name master
      replace_cell [get_cells $name] [lib_cell $master]
    }
  }
  close $stream
  write_windows after

  # Setup that the new arrivals cost, at the slow corner, by cells of the top
  # on the worst path moved to SLVT, slowest stage first
  set margin $::env(LEVELS_SWAPS_SETUP_MARGIN)
  if {$corner eq "slow"} {
    for {set round 0} {$round < 40} {incr round} {
      set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
      if {$path eq "" || [get_property $path slack] >= $margin} {
        break
      }
      set best ""
      set best_delay 0.0
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
          set cell [get_cells -of_objects $pin]
          set name [get_full_name $cell]
          set delay [expr {$arrival - $previous}]
          set faster [vt_twin [master_of $cell] SL]
          if {[lindex [split $name /] 0] ni $partitions && $faster ne "" && $faster ne [master_of $cell]
              && $delay > $best_delay} {
            set best $cell
            set best_delay $delay
          }
        }
        set previous $arrival
      }
      if {$best eq ""} {
        puts $result [format "setup_unrepaired %.3f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        break
      }
      set faster [vt_twin [master_of $best] SL]
      replace_cell $best [lib_cell $faster]
      puts $result [format "swap %s %s" [get_full_name $best] $faster]
    }
  }
  # Hold at the fast corner, where flat timing reads a partition's inputs a
  # few ps worse than the views did in the ECO rounds: cells of the top on
  # the worst path move one step slower (SLVT to LVT, LVT to RVT), the
  # slowest stage first. The slow corner's check session times setup after.
  if {$corner eq "fast" && [info exists ::env(LEVELS_SWAPS_HOLD_MARGIN)]} {
    set hold_margin $::env(LEVELS_SWAPS_HOLD_MARGIN)
    for {set round 0} {$round < 40} {incr round} {
      set path [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
      if {$path eq "" || [get_property $path slack] >= $hold_margin} {
        break
      }
      set best ""
      set best_delay -1.0
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
          set cell [get_cells -of_objects $pin]
          set name [get_full_name $cell]
          set delay [expr {$arrival - $previous}]
          set slower [vt_slower [master_of $cell]]
          if {[lindex [split $name /] 0] ni $partitions && $slower ne "" && $delay > $best_delay} {
            set best $cell
            set best_delay $delay
          }
        }
        set previous $arrival
      }
      if {$best eq ""} {
        puts $result [format "hold_unrepaired %.3f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        break
      }
      set slower [vt_slower [master_of $best]]
      replace_cell $best [lib_cell $slower]
      puts $result [format "swap %s %s" [get_full_name $best] $slower]
    }
  }
  puts $result [format "setup %.3f" [worst_slack -max]]
  puts $result [format "hold %.3f" [worst_slack -min]]
} else {
  error "unknown step $step"
}
puts $result "done"
close $result
puts "levels swaps $step at $corner done"
