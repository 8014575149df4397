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

# Clock branch tuning
#
# A branch ends at a pin, a partition's clock pin or a leaf buffer's input,
# behind a chain of delay buffers. A measure gives the earliest and latest
# offset from the mean of the registers that the branch clocks, at each corner.
# LVT and RVT buffers scale differently from FF to SS, and wire hardly at
# all, so a branch whose mix of wire and buffers differs from the average
# one is early at one corner and late at the other. Each step tries adding
# a buffer of each kind at the pin, taking out the buffer that drives it, or
# swapping that buffer's threshold voltage, and keeps the move that lowers
# the worst offset over both corners most.
proc window_score {windows} {
  set worst 0.0
  dict for {corner window} $windows {
    foreach value $window {
      set worst [expr {max($worst, abs($value))}]
    }
  }
  return $worst
}

proc partition_window {name} {
  refresh_parasitics
  set windows {}
  foreach row [lindex [partition_clock_offsets] 1] {
    if {[lindex $row 0] eq $name} {
      dict set windows [lindex $row 1] [lrange $row 5 6]
    }
  }
  return $windows
}

# Window of a set of registers (database instance names) at each corner
proc register_window {registers} {
  refresh_parasitics
  lassign [::clock_arrival::measure clk] name pins means
  set times {}
  dict for {pin corners} $pins {
    if {[dict exists $registers [[sta::sta_to_db_inst [$pin instance]] getName]]} {
      dict for {corner time} $corners {
        dict lappend times $corner [expr {($time - [dict get $means $corner]) * 1e12}]
      }
    }
  }
  dict map {corner values} $times {list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]}
}

proc pin_iterm {inst_name pin_name} {
  [[ord::get_db_block] findInst $inst_name] findITerm $pin_name
}

proc insert_branch_delay {inst_name pin_name master name} {
  set box [[pin_iterm $inst_name $pin_name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  insert_buffer -buffer_cell $master -load_pins [get_pins "$inst_name/$pin_name"] \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net
  return [[[[pin_iterm $inst_name $pin_name] getNet] getFirstOutput] getInst]
}

# The delay buffer that drives a pin alone, if its name matches one of the patterns
proc branch_delay_driver {inst_name pin_name patterns} {
  set net [[pin_iterm $inst_name $pin_name] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
    return ""
  }
  set buffer [$driver getInst]
  foreach pattern $patterns {
    if {[string match $pattern [$buffer getName]]} {
      return $buffer
    }
  }
  return ""
}

proc remove_branch_delay {inst_name pin_name buffer} {
  set pin [pin_iterm $inst_name $pin_name]
  set net [$pin getNet]
  set feed [[$buffer findITerm A] getNet]
  $pin disconnect
  $pin connect $feed
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# A chain listed from the pin back: the first buffer drives the pin
proc build_branch_chain {inst_name pin_name chain prefix} {
  set index 0
  foreach master [lreverse $chain] {
    insert_branch_delay $inst_name $pin_name $master ${prefix}_chain_$index
    incr index
  }
}

# Masters of a branch's delay chain, from the pin back
proc chain_masters {inst_name pin_name patterns} {
  set masters {}
  set pin [pin_iterm $inst_name $pin_name]
  while {1} {
    set net [$pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
      break
    }
    set buffer [$driver getInst]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$buffer getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      break
    }
    lappend masters [[$buffer getMaster] getName]
    set pin [$buffer findITerm A]
  }
  return $masters
}

# Takes the chain out down to its anchor, the farthest buffer, which stays
proc strip_branch_chain {inst_name pin_name patterns} {
  while {[llength [chain_masters $inst_name $pin_name $patterns]] > 1} {
    remove_branch_delay $inst_name $pin_name [branch_delay_driver $inst_name $pin_name $patterns]
  }
}

# Windows as flat lists in a fixed corner order, for arithmetic
proc window_values {windows} {
  concat {*}[lmap corner [lsort [dict keys $windows]] {dict get $windows $corner}]
}

proc cell_label {master} {
  regsub {_ASAP7_75t_} $master " " label
  return $label
}

proc values_score {values} {
  tcl::mathfunc::max {*}[lmap value $values {expr {abs($value)}}]
}

proc tune_branch {inst_name pin_name measure patterns masters far_masters prefix limit} {
  lappend patterns ${prefix}_*
  set windows [{*}$measure]
  if {![dict size $windows]} {
    return [list {} {} 0.0]
  }
  set first_score [window_score $windows]
  if {$first_score <= $limit} {
    return [list {} $windows $first_score]
  }

  # Bare branch, then each kind of buffer once and twice at the pin. The
  # farthest buffer of the old chain stays as an anchor: a net whose pins
  # change loses its extracted parasitics, and the wire into the branch is
  # the long one (133 um into u_slice0), whose delay would then go unseen.
  # A branch without a chain gets its anchor first, so its input net is
  # changed once.
  set original [chain_masters $inst_name $pin_name $patterns]
  if {![llength $original]} {
    insert_branch_delay $inst_name $pin_name [lindex $masters 0] ${prefix}_anchor
    set anchored 0
  } else {
    set anchored 1
  }
  set original [lrange $original 0 end-1]
  strip_branch_chain $inst_name $pin_name $patterns
  set removed [llength $original]
  set corners [lsort [dict keys [{*}$measure]]]
  set bare [window_values [{*}$measure]]
  set first {}
  set step {}
  foreach master [lsort -unique [concat $masters $far_masters]] {
    insert_branch_delay $inst_name $pin_name $master ${prefix}_probe
    set one [window_values [{*}$measure]]
    insert_branch_delay $inst_name $pin_name $master ${prefix}_probe
    set two [window_values [{*}$measure]]
    remove_branch_delay $inst_name $pin_name [branch_delay_driver $inst_name $pin_name ${prefix}_*]
    remove_branch_delay $inst_name $pin_name [branch_delay_driver $inst_name $pin_name ${prefix}_*]
    dict set first $master [lmap a $one b $bare {expr {$a - $b}}]
    dict set step $master [lmap a $two b $one {expr {$a - $b}}]
  }

  # Chain of up to ten buffers of two kinds, predicted from those steps: the
  # near kind drives the pin, the far kind stands ahead of it. Each buffer
  # costs 0.3 ps in the choice, so that a long chain must earn its place.
  set candidates [list [list [values_score $bare] 0 0 [lindex $masters 0] [lindex $masters 0]]]
  foreach near $masters {
    foreach far $far_masters {
      for {set near_count 0} {$near_count <= 10} {incr near_count} {
        for {set far_count 0} {$near_count + $far_count <= 10} {incr far_count} {
          if {$near_count + $far_count == 0 || ($near eq $far && $far_count)} {
            continue
          }
          set pin_master [expr {$near_count ? $near : $far}]
          set predicted [lmap base $bare delta [dict get $first $pin_master] {expr {$base + $delta}}]
          foreach master [list $near $far] count [list $near_count $far_count] {
            set count [expr {$master eq $pin_master ? $count - 1 : $count}]
            set predicted [lmap value $predicted delta [dict get $step $master] {expr {$value + $count * $delta}}]
          }
          set score [expr {[values_score $predicted] + 0.3 * ($near_count + $far_count)}]
          lappend candidates [list $score $near_count $far_count $near $far]
        }
      }
    }
  }

  # The four best predictions are built and measured, since the first buffer
  # changes the load on the wire ahead of it, and the best measured one stays
  set candidates [lsort -real -index 0 $candidates]
  set chosen ""
  foreach candidate [lrange $candidates 0 3] {
    lassign $candidate predicted_score near_count far_count near far
    set chain [concat [lrepeat $near_count $near] [lrepeat $far_count $far]]
    build_branch_chain $inst_name $pin_name $chain $prefix
    set score [window_score [{*}$measure]]
    strip_branch_chain $inst_name $pin_name $patterns
    if {$chosen eq "" || $score < [lindex $chosen 0]} {
      set chosen [list $score $chain $predicted_score $near_count $near $far_count $far]
    }
  }
  lassign $chosen score chain predicted_score near_count near far_count far
  build_branch_chain $inst_name $pin_name $chain $prefix
  set windows [{*}$measure]
  set score [window_score $windows]
  set moves [list "$removed out, $near_count [cell_label $near] near and $far_count [cell_label $far] ahead (predicted [format %.1f $predicted_score] ps)"]

  # Single steps from there
  for {set round 0} {$round < 6 && $score > $limit} {incr round} {
    set best ""
    set best_score [expr {$score - 0.5}]
    foreach master $masters {
      insert_branch_delay $inst_name $pin_name $master ${prefix}_${round}
      set trial [window_score [{*}$measure]]
      remove_branch_delay $inst_name $pin_name [branch_delay_driver $inst_name $pin_name ${prefix}_*]
      if {$trial < $best_score} {
        set best [list add $master]
        set best_score $trial
      }
    }
    set driver [branch_delay_driver $inst_name $pin_name $patterns]
    if {$driver ne ""} {
      set driver_master [[$driver getMaster] getName]
      set driver_name [$driver getName]
      if {[llength [chain_masters $inst_name $pin_name $patterns]] > 1} {
        remove_branch_delay $inst_name $pin_name $driver
        set trial [window_score [{*}$measure]]
        set driver_name [[insert_branch_delay $inst_name $pin_name $driver_master ${prefix}_back] getName]
        if {$trial < $best_score} {
          set best [list remove $driver_master]
          set best_score $trial
        }
      }
      foreach master $masters {
        if {$master eq $driver_master} {
          continue
        }
        replace_cell [get_cells $driver_name] $master
        set trial [window_score [{*}$measure]]
        replace_cell [get_cells $driver_name] $driver_master
        if {$trial < $best_score} {
          set best [list swap $master]
          set best_score $trial
        }
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best move master
    switch $move {
      add {
        insert_branch_delay $inst_name $pin_name $master ${prefix}_${round}
      }
      remove {
        remove_branch_delay $inst_name $pin_name [branch_delay_driver $inst_name $pin_name $patterns]
      }
      swap {
        replace_cell [get_cells $driver_name] $master
      }
    }
    lappend moves "$move [cell_label $master]"
    set windows [{*}$measure]
    set score [window_score $windows]
  }

  # Never worse than the branch as it came
  if {$score > $first_score} {
    strip_branch_chain $inst_name $pin_name $patterns
    build_branch_chain $inst_name $pin_name $original ${prefix}_kept
    if {!$anchored} {
      remove_branch_delay $inst_name $pin_name [branch_delay_driver $inst_name $pin_name $patterns]
    }
    set windows [{*}$measure]
    set score [window_score $windows]
    set moves [list "kept as it came"]
  }
  return [list $moves $windows $score]
}
