# Clock arrival inside each partition against the mean at the top's registers

source /opt/signoff/sdc.tcl

# Insertion delay of a partition's view, midway between its earliest and
# latest register (ps, rising edge)
proc view_insertion_delay {master corner} {
  set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
  set library [lsearch -inline -glob $libraries */${master}_$corner.lib]
  if {$library eq ""} {
    utl::error FLW 986 "No $corner view of $master"
  }
  set stream [open $library]
  set text [read $stream]
  close $stream
  set delays {}
  foreach side {min max} {
    set pattern {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}
    if {![regexp [string map [list SIDE $side] $pattern] $text -> delay]} {
      utl::error FLW 987 "No $side clock tree path in $library"
    }
    lappend delays $delay
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2}]
}

# Rows of partition, corner, pin arrival, insertion delay and the sum against the mean (ps)
proc partition_clock_offsets {} {
  lassign [::clock_arrival::measure clk] name pins means
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set pin [get_pins "[$inst getName]/clk"]
    set arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk]
    dict for {corner mean} $means {
      set arrival [expr {[dict get $arrivals $corner] * 1e12}]
      set inside [view_insertion_delay [$master getName] $corner]
      lappend rows [list [$inst getName] $corner $arrival $inside [expr {$arrival + $inside - $mean * 1e12}]]
    }
  }
  return [list $means $rows]
}

proc report_partition_clocks {file} {
  lassign [partition_clock_offsets] means rows
  set report [open $file w]
  dict for {corner mean} $means {
    puts $report [format "mean clock arrival at the top's registers, %s: %.1f ps" $corner [expr {$mean * 1e12}]]
  }
  puts $report [format "%-10s %-5s %8s %8s %8s" partition corner pin inside offset]
  set worst 0.0
  foreach row $rows {
    puts $report [format "%-10s %-5s %8.1f %8.1f %8.1f" {*}$row]
    set worst [expr {max($worst, abs([lindex $row 4]))}]
  }
  close $report
  utl::info FLW 988 [format "Partition registers at most %.1f ps from the top's mean arrival" $worst]
}
