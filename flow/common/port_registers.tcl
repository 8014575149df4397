# Clock arrival at the registers of the functional ports, against the mean

# The mean arrival as signoff measures it
source /opt/signoff/sdc.tcl

# Registers on the functional ports: {name cell}. The test ports are left
# out, since the shift mode allows 500 ps there.
proc port_register_cells {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_|test_mode)} [get_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_name $port]]} {
      lappend outputs $port
    }
  }
  set cells {}
  foreach inst [concat [get_fanout -from $inputs -flat -only_cells -endpoints_only] \
                  [get_fanin -to $outputs -flat -only_cells -startpoints_only]] {
    if {[string match SDF* [get_name [get_lib_cells -of_objects $inst]]]} {
      dict set cells [get_full_name $inst] $inst
    }
  }
  return $cells
}

proc port_register_offsets {} {
  set registers [port_register_cells]
  lassign [::clock_arrival::measure clk] name pins means
  set offsets {}
  dict for {pin corners} $pins {
    set inst [get_full_name [$pin instance]]
    if {[dict exists $registers $inst]} {
      set worst 0.0
      dict for {corner time} $corners {
        set worst [expr {max($worst, abs($time - [dict get $means $corner]))}]
      }
      lappend offsets [list [expr {$worst * 1e12}] $inst]
    }
  }
  return [list $means [lsort -real -decreasing -index 0 $offsets]]
}

proc report_port_registers {file} {
  lassign [port_register_offsets] means offsets
  set report [open $file w]
  dict for {corner mean} $means {
    puts $report [format "mean clock arrival at %s: %.1f ps" $corner [expr {$mean * 1e12}]]
  }
  set over 0
  foreach entry $offsets {
    if {[lindex $entry 0] > 30.0} {
      incr over
    }
  }
  puts $report [format "port registers: %d, worst %.1f ps from the mean, %d over 30 ps" \
    [llength $offsets] [lindex $offsets 0 0] $over]
  foreach entry $offsets {
    puts $report [format "%8.1f  %s" {*}$entry]
  }
  close $report
  utl::info FLW 984 [format "Port registers: %d, worst %.1f ps from the mean, %d over 30 ps" \
    [llength $offsets] [lindex $offsets 0 0] $over]
}
