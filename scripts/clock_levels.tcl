# Clock arrival at the registers and macros of every level, and which of them sit on port paths

source /opt/signoff/sdc.tcl

set macro_clock_pins {
  fakeram_256x128 clk
  fakeram_256x64 clk
  fakeregfile_32x46 rclk
  fakeregfile_32x46 wclk
  fakeram7_64x256 clk
}

# Early and late latency of the active edge at a clock pin, as signoff measures it
proc pin_latencies {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
      lassign $key clock corner mark
      if {$mark eq $edge} {
        dict set found $clock $side $time
      }
    }
  }
  return $found
}

proc full_names {objects} {
  set names {}
  foreach object $objects {
    lappend names [get_full_name $object]
  }
  return $names
}

# Registers whose data pins a set of pins reaches, or which reach it, through
# logic alone and with case analysis applied
proc registers_after {pins} {
  if {![llength $pins]} {
    return {}
  }
  return [full_names [get_fanout -from $pins -flat -only_cells -endpoints_only -trace_arcs enabled]]
}

proc registers_before {pins} {
  if {![llength $pins]} {
    return {}
  }
  return [full_names [get_fanin -to $pins -flat -only_cells -startpoints_only -trace_arcs enabled]]
}

# Functional ports and pins only, since shift allows far more skew at the test ports
proc functional {objects} {
  set kept {}
  foreach object $objects {
    if {![regexp {(^|/)(scan_|test_mode|clk$|pclk$)} [get_full_name $object]]} {
      lappend kept $object
    }
  }
  return $kept
}

proc write_clock_arrivals {file partitions} {
  set stream [open $file w]
  sta::worst_slack_cmd max

  foreach clock [all_clocks] {
    puts $stream [format "clock %s %.3f" [get_name $clock] [get_property $clock period]]
  }

  # Sinks: every edge-triggered register, and the macros' clock pins
  set macros [dict keys $::macro_clock_pins]
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_name [get_lib_cells -of_objects [$pin instance]]] in $macros} {
      continue
    }
    set edge [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
    if {$edge eq ""} {
      continue
    }
    set latencies [pin_latencies $pin $edge]
    if {![dict size $latencies]} {
      puts $stream "unclocked [get_full_name $pin]"
    }
    dict for {clock sides} $latencies {
      puts $stream [format "arrival %s %s %.3f %.3f %s" $clock $edge \
        [expr {[dict get $sides min] * 1e12}] [expr {[dict get $sides max] * 1e12}] [get_full_name $pin]]
      incr count
    }
  }
  foreach {master port} $::macro_clock_pins {
    set cells [get_cells -hierarchical -quiet -filter "ref_name == $master"]
    if {![llength $cells]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $cells -filter "name == $port"] {
      dict for {clock sides} [pin_latencies $pin rise] {
        puts $stream [format "macro %s rise %.3f %.3f %s" $clock \
          [expr {[dict get $sides min] * 1e12}] [expr {[dict get $sides max] * 1e12}] [get_full_name $pin]]
        incr count
      }
    }
  }

  # Registers on the top's own port paths
  foreach register [registers_after [functional [all_inputs -no_clocks]]] {
    puts $stream "port top input $register"
  }
  foreach register [registers_before [functional [all_outputs]]] {
    puts $stream "port top output $register"
  }

  # Registers on both sides of each partition's ports
  foreach instance $partitions {
    set inputs {}
    set outputs {}
    foreach pin [functional [get_pins $instance/*]] {
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
    foreach register [registers_after $inputs] {
      puts $stream "port $instance input $register"
    }
    foreach register [registers_before $inputs] {
      puts $stream "port $instance driver $register"
    }
    foreach register [registers_before $outputs] {
      puts $stream "port $instance output $register"
    }
    foreach register [registers_after $outputs] {
      puts $stream "port $instance receiver $register"
    }
  }
  puts $stream "sinks $count"
  close $stream
}
