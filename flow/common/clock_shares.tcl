# Clock distribution shares of a partition: port registers against their budget

source $::env(COMMON_DIR)/port_registers.tcl

# Budgets of the 30 ps window at each corner (ps)
set ::share_budget {leaf_spread 8.0}

# Port registers with their leaf buffer
proc port_register_leaves {} {
  set leaves {}
  port_register_names
  foreach cell $::port_register_cells {
    set name [get_full_name $cell]
    set inst [sta::sta_to_db_inst $cell]
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 800 "Port register $name is clocked from the pin itself"
    }
    dict lappend leaves [[$driver getInst] getName] $name
  }
  return $leaves
}

proc port_register_names {} {
  set cells [port_register_cells]
  set ::port_register_cells [dict values $cells]
  return [dict keys $cells]
}

# Registers that exchange data with the port registers inside the partition
proc partner_names {ports} {
  set own [dict create {*}[concat {*}[lmap name $ports {list $name 1}]]]
  set partners {}
  foreach cell $::port_register_cells {
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    foreach inst [concat [get_fanout -from $outputs -flat -only_cells -endpoints_only] \
                    [get_fanin -to $inputs -flat -only_cells -startpoints_only]] {
      set other [get_full_name $inst]
      set type [get_lib_cells -quiet -of_objects $inst]
      if {![dict exists $own $other] && $type ne "NULL" && [string match SDF* [get_name $type]]} {
        dict set partners $other 1
      }
    }
  }
  return [dict keys $partners]
}

# Latency of each register from the clock pin, by corner (ps)
proc register_latencies {} {
  lassign [::clock_arrival::measure clk] name pins means
  set found {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict set found [get_full_name [$pin instance]] $corner [expr {$time * 1e12}]
    }
  }
  return [list $found [dict map {corner mean} $means {expr {$mean * 1e12}}]]
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Report of the port registers' group at each corner; stops on a share over
# its budget when stop is set
proc report_clock_shares {file stage stop} {
  set ports [port_register_names]
  set partners [partner_names $ports]
  lassign [register_latencies] latencies means
  set leaves [port_register_leaves]
  set report [open $file w]
  puts $report "Clock shares of [current_design] at $stage (ps from the clock pin)"
  puts $report [format "port registers %d on %d leaves, partners %d" [llength $ports] [dict size $leaves] [llength $partners]]
  set over {}
  set summary {}
  foreach corner [dict keys $means] {
    set port_times [lmap name $ports {dict get $latencies $name $corner}]
    set partner_times [lmap name $partners {dict get $latencies $name $corner}]
    set spread [expr {[tcl::mathfunc::max {*}$port_times] - [tcl::mathfunc::min {*}$port_times]}]
    set latency [mean_of $port_times]
    set offset [expr {$latency - [mean_of $partner_times]}]
    puts $report [format "%-5s L %.1f (%.1f to %.1f), spread %.1f of %.1f; partners' mean %.1f, offset %+.1f; all registers' mean %.1f" \
      $corner $latency [tcl::mathfunc::min {*}$port_times] [tcl::mathfunc::max {*}$port_times] \
      $spread [dict get $::share_budget leaf_spread] [mean_of $partner_times] $offset [dict get $means $corner]]
    lappend summary [format "L %.1f ps and spread %.1f ps at %s" $latency $spread $corner]
    if {$spread > [dict get $::share_budget leaf_spread]} {
      lappend over [format "leaf spread %.1f ps at %s" $spread $corner]
    }
  }

  # Each leaf's mean against the group's, worst corner first
  puts $report "\nleaf                          registers  offsets from the group's mean"
  dict for {leaf names} $leaves {
    set line [format "%-30s %9d" $leaf [llength $names]]
    foreach corner [dict keys $means] {
      set all [lmap name $ports {dict get $latencies $name $corner}]
      set own [lmap name $names {dict get $latencies $name $corner}]
      append line [format "  %s %+6.1f" $corner [expr {[mean_of $own] - [mean_of $all]}]]
    }
    puts $report $line
  }
  close $report
  utl::info FLW 801 "Clock shares at $stage: [join $summary {, }]"
  if {$stop && [llength $over]} {
    utl::error FLW 802 "Clock share over its budget at $stage: [join $over {, }] (see $file)"
  }
  return $over
}

proc pin_arrival_at {name} {
  set pin [get_pins $name]
  dict map {corner time} [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk] {
    expr {$time * 1e12}
  }
}
