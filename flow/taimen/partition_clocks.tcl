# Clock arrival inside each partition against the mean at the top's registers

source /opt/signoff/sdc.tcl

# Clock latency of a partition's port registers, from its view's side file
# (ps from the clock pin: earliest, latest and mean)
proc view_port_window {master corner} {
  set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
  set library [lsearch -inline -glob $libraries */${master}_$corner.lib]
  if {$library eq ""} {
    utl::error FLW 986 "No $corner view of $master"
  }
  set file [file rootname $library].ports
  if {![file exists $file]} {
    utl::error FLW 987 "No port register latencies beside $library"
  }
  set stream [open $file]
  set line [string trim [read $stream]]
  close $stream
  if {![regexp {^port_registers (\d+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)$} $line -> count earliest latest mean] || $count == 0} {
    utl::error FLW 985 "Can't read $file: $line"
  }
  return [list $earliest $latest $mean]
}

# Rows of partition, corner, pin arrival, the port registers' mean latency,
# and their mean, earliest and latest arrival against the top's mean (ps)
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
      lassign [view_port_window [$master getName] $corner] earliest latest inside
      set base [expr {$arrival - $mean * 1e12}]
      lappend rows [list [$inst getName] $corner $arrival $inside [expr {$base + $inside}] \
        [expr {$base + $earliest}] [expr {$base + $latest}]]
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
  puts $report "partitions' port registers against that mean (ps)"
  puts $report [format "%-10s %-5s %8s %8s %8s %8s %8s" partition corner pin inside mean earliest latest]
  set worst 0.0
  foreach row $rows {
    puts $report [format "%-10s %-5s %8.1f %8.1f %+8.1f %+8.1f %+8.1f" {*}$row]
    set worst [expr {max($worst, abs([lindex $row 5]), abs([lindex $row 6]))}]
  }
  close $report
  utl::info FLW 988 [format "Partitions' port registers at most %.1f ps from the top's mean arrival" $worst]
}
