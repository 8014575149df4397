# Trim of the clock distribution's chains on the routed, extracted layout
#
# Routing and extraction vary each hop's delay (2.65 ps rms at SS in r49),
# so chains that the tree stage built alike arrive apart once routed. The
# trim swaps the threshold voltage of a chain's buffers (LVT, RVT, SLVT).
# A swap keeps the cell's outline and pins, so every wire and its
# extraction stay as they are and nothing is routed again.
#
# A unit is a chain and the registers it clocks. Its arrival is measured at
# a pin of its own (the chain's last buffer's output, a partition's clock
# pin or a group's root) plus a fixed offset from that pin to the mean of its
# registers. Each knob's delay change for each threshold voltage is measured
# once at both corners; the trim then chooses, chain by chain, the set that
# brings the unit nearest the target at its worse corner, with the fewest
# swaps among sets within 0.2 ps of the best (the set as it stands unless
# another gains more than 0.2 ps), and applies it. Two passes
# follow each other, the second against the target measured again after the
# first. A threshold-voltage swap moves a buffer's delay about three times as
# much at SS as at FF, while the routed offsets stand near 1.4 times, so the
# trim can leave a part of an offset at one corner.

source $::env(COMMON_DIR)/leaf_wires.tcl

namespace eval clock_trim {
  variable flavours {L R SL}
  variable corners {slow fast}
  variable report ""
  variable swaps 0
  variable estimated 0
}

# Stem and flavour of a buffer master that has all three flavours, else {}
proc clock_trim::split_master {master} {
  if {[regexp {^(BUFx\d+f?_ASAP7_75t_)(L|R|SL)$} $master -> stem flavour]} {
    return [list $stem $flavour]
  }
  return {}
}

# Arrival of a pin's rising clock edge at each corner (ps)
# (the property query brings the arrivals up to the pin's level up to date
# after a swap; the path iterator of the measure alone does not)
proc clock_trim::arrival {pin} {
  set object [get_pins $pin]
  get_property $object arrival_max_rise
  set found [dict get [::clock_arrival::at_vertex [lindex [$object vertices] 0] rise 1] clk]
  return [dict map {corner time} $found {expr {$time * 1e12}}]
}

# Register clock pins below a net, through buffers and clock gates
proc clock_trim::register_pins {net} {
  set pins {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set port [[$iterm getMTerm] getName]
      if {[leaf_wires::is_register $inst]} {
        lappend pins "[$inst getName]/$port"
        continue
      }
      set master [[$inst getMaster] getName]
      foreach {pattern input output} {BUF* A Y ICG* CLK GCLK} {
        if {[string match $pattern $master] && $port eq $input} {
          set next [[$inst findITerm $output] getNet]
          if {$next ne "NULL"} {
            lappend todo $next
          }
        }
      }
    }
  }
  return $pins
}

# Mean arrival of pins at each corner (ps)
proc clock_trim::mean_arrival {pins} {
  set sums {}
  foreach pin $pins {
    dict for {corner time} [arrival $pin] {
      if {![dict exists $sums $corner]} {
        dict set sums $corner 0.0
      }
      dict set sums $corner [expr {[dict get $sums $corner] + $time}]
    }
  }
  return [dict map {corner sum} $sums {expr {$sum / double([llength $pins])}}]
}

# A unit: name, knobs (instance names), proxy pin, offset per corner, weight
proc clock_trim::unit {name knobs pin offset weight} {
  return [dict create name $name knobs $knobs pin $pin offset $offset weight $weight]
}

# Value of a unit now (ps at each corner)
proc clock_trim::value {unit} {
  set time [arrival [dict get $unit pin]]
  return [dict map {corner offset} [dict get $unit offset] {expr {[dict get $time $corner] + $offset}}]
}

proc clock_trim::flavour_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  return [lindex [split_master [[$inst getMaster] getName]] 1]
}

# A swap drops the estimated parasitics of the cell's nets (read ones stay),
# so on estimated wires (estimated set) they are estimated again
proc clock_trim::swap {name flavour} {
  variable estimated
  set inst [[ord::get_db_block] findInst $name]
  lassign [split_master [[$inst getMaster] getName]] stem
  replace_cell [get_cells $name] ${stem}$flavour
  if {$estimated} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        est::estimate_parasitic_net [get_nets [$net getName]]
      }
    }
  }
}

# Each knob's delay change from LVT for each flavour, at each corner, as the
# unit's value sees it: dict knob -> flavour -> corner -> ps
proc clock_trim::knob_table {unit} {
  variable flavours
  set table {}
  set base [value $unit]
  foreach knob [dict get $unit knobs] {
    set own [flavour_of $knob]
    set measured [dict create $own [dict map {corner time} $base {expr 0.0}]]
    foreach flavour $flavours {
      if {$flavour eq $own} {
        continue
      }
      swap $knob $flavour
      set now [value $unit]
      dict set measured $flavour [dict map {corner time} $now {expr {$time - [dict get $base $corner]}}]
    }
    swap $knob $own
    # From LVT
    set lvt [dict get $measured L]
    foreach flavour $flavours {
      dict set table $knob $flavour [dict map {corner delta} [dict get $measured $flavour] {expr {$delta - [dict get $lvt $corner]}}]
    }
  }
  return $table
}

# The best flavours for a unit against a target: returns {score flavours predicted}
proc clock_trim::choose {unit table target} {
  variable flavours
  variable corners
  set knobs [dict get $unit knobs]
  set now [value $unit]
  # The unit's value with every knob at LVT
  set base {}
  foreach corner $corners {
    set time [dict get $now $corner]
    foreach knob $knobs {
      set time [expr {$time - [dict get $table $knob [flavour_of $knob] $corner]}]
    }
    dict set base $corner $time
  }
  set current [lmap knob $knobs {flavour_of $knob}]
  # Every combination, as sums at each corner; the knobs are few (at most 9)
  set combos [list [list {} [dict get $base slow] [dict get $base fast]]]
  foreach knob $knobs {
    set next {}
    foreach combo $combos {
      lassign $combo chosen slow fast
      foreach flavour $flavours {
        lappend next [list [concat $chosen $flavour] [expr {$slow + [dict get $table $knob $flavour slow]}] \
                        [expr {$fast + [dict get $table $knob $flavour fast]}]]
      }
    }
    set combos $next
  }
  # From the flavours as they are, a set wins by more than 0.2 ps, or within
  # 0.2 ps by fewer swaps
  set best [list [expr {max(abs([dict get $now slow] - [dict get $target slow]), abs([dict get $now fast] - [dict get $target fast]))}] \
    0 $current [dict get $now slow] [dict get $now fast]]
  foreach combo $combos {
    lassign $combo chosen slow fast
    set score [expr {max(abs($slow - [dict get $target slow]), abs($fast - [dict get $target fast]))}]
    set changes 0
    foreach a $chosen b $current {
      incr changes [expr {$a ne $b}]
    }
    if {$score < [lindex $best 0] - 0.2 || ($score <= [lindex $best 0] + 0.2 && $changes < [lindex $best 1])} {
      set best [list $score $changes $chosen $slow $fast]
    }
  }
  return $best
}

# Weighted mean of units' values (ps at each corner)
proc clock_trim::units_mean {units} {
  variable corners
  set sums {}
  set total 0
  foreach unit $units {
    set value [value $unit]
    set weight [dict get $unit weight]
    foreach corner $corners {
      if {![dict exists $sums $corner]} {
        dict set sums $corner 0.0
      }
      dict set sums $corner [expr {[dict get $sums $corner] + $weight * [dict get $value $corner]}]
    }
    incr total $weight
  }
  return [dict map {corner sum} $sums {expr {$sum / double($total)}}]
}

proc clock_trim::spread {units target} {
  variable corners
  set worst {}
  foreach corner $corners {
    set values [lmap unit $units {expr {[dict get [value $unit] $corner] - [dict get $target $corner]}}]
    dict set worst $corner [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return $worst
}

# Trim a set of units to a target; target is "mean" (their weighted mean) or
# a command prefix that returns the target at each corner
proc clock_trim::trim {label units target} {
  variable report
  variable swaps
  variable corners
  if {![llength $units]} {
    return
  }
  set tables {}
  foreach unit $units {
    dict set tables [dict get $unit name] [knob_table $unit]
  }
  for {set pass 1} {$pass <= 2} {incr pass} {
    set goal [expr {$target eq "mean" ? [units_mean $units] : [{*}$target]}]
    set before [spread $units $goal]
    foreach unit $units {
      set name [dict get $unit name]
      set was [value $unit]
      lassign [choose $unit [dict get $tables $name] $goal] score changes chosen slow fast
      set from [lmap knob [dict get $unit knobs] {flavour_of $knob}]
      foreach knob [dict get $unit knobs] flavour $chosen old $from {
        if {$flavour ne $old} {
          swap $knob $flavour
          incr swaps
        }
      }
      set now [value $unit]
      puts $report [format "%-6s pass %d  %-26s %+7.1f %+7.1f  ->  %+7.1f %+7.1f  (predicted %+7.1f %+7.1f)  %s" $label $pass $name \
        [expr {[dict get $was slow] - [dict get $goal slow]}] [expr {[dict get $was fast] - [dict get $goal fast]}] \
        [expr {[dict get $now slow] - [dict get $goal slow]}] [expr {[dict get $now fast] - [dict get $goal fast]}] \
        [expr {$slow - [dict get $goal slow]}] [expr {$fast - [dict get $goal fast]}] [join $chosen " "]]
    }
    set after [spread $units [expr {$target eq "mean" ? [units_mean $units] : [{*}$target]}]]
    set line [format "%-6s pass %d: %d units, from the target %s" $label $pass [llength $units] \
      [join [lmap corner $corners {format "%s %+.1f..%+.1f -> %+.1f..%+.1f" $corner {*}[dict get $before $corner] {*}[dict get $after $corner]}] ", "]]
    puts $report $line
    utl::info FLW 830 "Clock trim $line"
  }
}

# Chains of a port tree named prefix: each chain's index and its knobs
proc clock_trim::chains {prefix} {
  set chains {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${prefix}_(\\d+)_(hop\\d+|end)\$" [$inst getName] -> index]
        && [llength [split_master [[$inst getMaster] getName]]]} {
      dict lappend chains $index [$inst getName]
    }
  }
  return [dict map {index knobs} $chains {lsort -dictionary $knobs}]
}

# Units of a port tree: one a chain, measured at its end buffer's output
proc clock_trim::leaf_units {prefix} {
  set block [ord::get_db_block]
  set units {}
  dict for {index knobs} [chains $prefix] {
    set end [$block findInst ${prefix}_${index}_end]
    if {$end eq "NULL"} {
      continue
    }
    set pins [register_pins [[$end findITerm Y] getNet]]
    if {![llength $pins]} {
      continue
    }
    set pin ${prefix}_${index}_end/Y
    set at [arrival $pin]
    set mean [mean_arrival $pins]
    set offset [dict map {corner time} $mean {expr {$time - [dict get $at $corner]}}]
    lappend units [unit ${prefix}_$index $knobs $pin $offset [llength $pins]]
  }
  return $units
}

proc clock_trim::open_report {file title} {
  variable report
  variable swaps
  set swaps 0
  set report [open $file w]
  puts $report $title
  puts $report "unit   pass   chain                      offset SS, FF (ps)  ->  after             predicted           flavours, first knob first"
}

proc clock_trim::close_report {} {
  variable report
  variable swaps
  puts $report "threshold-voltage swaps: $swaps"
  close $report
  utl::info FLW 831 "Clock trim: $swaps threshold-voltage swaps"
}

# A partition: its port chains, against the mean of its port registers
proc clock_trim::partition {file where {estimated 0}} {
  set clock_trim::estimated $estimated
  open_report $file "Clock trim of [current_design]'s port chains $where"
  trim port [leaf_units port_clock] mean
  close_report
}
