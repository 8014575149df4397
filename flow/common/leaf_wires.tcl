# Register clock pins within reach of their leaf driver
#
# Rule of the specification (section Clock tree, leaf wires): the clock pin
# of every register lies within LEAF_WIRE_LIMIT um of the output pin of the
# cell that drives its clock net, measured as the Manhattan distance between
# the centres of the two pins. A wire's delay is the same at SS and FF, since
# the kit has one set of interconnect rules, while a cell's delay shrinks by
# about a third from SS to FF, so a register at the end of a long leaf wire
# drifts late at FF against the registers beside its leaf buffer. In r38 the
# top's register u_pixel_path/slice_data[31] stood 74 um from its leaf and
# clocked +40.4 ps from the mean at FF, against the specification's 30 ps.
#
# Registers are the sequential standard cells other than clock gates: the
# flip-flops and latches. A clock gate drives registers itself and is left
# to the tree's balance (the partitions' gate branches, flow/common/post_cts.tcl).
#
# Each stage that builds or edits the tree sources this file, moves any
# register over the rule onto a leaf within reach (keep_registers_near_leaves)
# and ends with report_leaf_wires, which stops the stage on a register that
# is still over the rule.

if {[info commands ::clock_arrival::at_vertex] eq ""} {
  source /opt/signoff/sdc.tcl
}

namespace eval leaf_wires {
  variable dbu 1000.0
}

proc leaf_wire_limit {} {
  if {![info exists ::env(LEAF_WIRE_LIMIT)] || ![string is double -strict $::env(LEAF_WIRE_LIMIT)]} {
    utl::error FLW 922 "LEAF_WIRE_LIMIT is not set to a number of um"
  }
  return $::env(LEAF_WIRE_LIMIT)
}

# Centre of a pin, of an instance's or a port's, in database units
proc leaf_wires::centre {term} {
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc leaf_wires::distance {a b} {
  variable dbu
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {(abs($ax - $bx) + abs($ay - $by)) / $dbu}
}

proc leaf_wires::is_register {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]}
}

# Driver of a net: an output pin of an instance, or an input port
proc leaf_wires::driver {net} {
  set output [$net getFirstOutput]
  if {$output ne "NULL"} {
    return $output
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return "NULL"
}

proc leaf_wires::driver_name {term} {
  if {[string match *dbBTerm* $term]} {
    return "port [$term getName]"
  }
  return [[$term getInst] getName]
}

# Every register's clock pin with its driver: {um register driver net}
proc leaf_wire_rows {} {
  set block [ord::get_db_block]
  set leaf_wires::dbu [expr {double([$block getDbUnitsPerMicron])}]
  set rows {}
  foreach inst [$block getInsts] {
    if {![leaf_wires::is_register $inst]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
      utl::error FLW 923 "Register [$inst getName] ([[$inst getMaster] getName]) has no pin CLK"
    }
    set net [$clock getNet]
    if {$net eq "NULL"} {
      utl::error FLW 923 "The clock pin of [$inst getName] is not connected"
    }
    set driver [leaf_wires::driver $net]
    if {$driver eq "NULL"} {
      utl::error FLW 923 "The clock net [$net getName] of [$inst getName] has no driver"
    }
    lappend rows [list [leaf_wires::distance $driver $clock] [$inst getName] [leaf_wires::driver_name $driver] [$net getName]]
  }
  if {![llength $rows]} {
    utl::error FLW 923 "No register found in [$block getName]"
  }
  lsort -real -decreasing -index 0 $rows
}

# Arrival of the clock's rising edge at a database pin, at each corner (ps),
# or nothing where the pin has no single clock
proc leaf_wires::arrivals {term} {
  if {[string match *dbBTerm* $term]} {
    set pin [get_ports [$term getName]]
  } else {
    set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
  }
  # Arrivals are read off the timing graph, which this brings up to date
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 0]
  if {[dict size $times] != 1} {
    return {}
  }
  dict map {corner seconds} [lindex $times 1] {expr {$seconds * 1e12}}
}

proc leaf_wires::average {arrival_list} {
  set sums {}
  foreach arrivals $arrival_list {
    dict for {corner time} $arrivals {
      dict lappend sums $corner $time
    }
  }
  dict map {corner times} $sums {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}
}

# The report: the worst register-to-leaf wire and every register over the
# rule, with the wire's delay at each corner where the level's parasitics are
# loaded (with_delay). It stops the stage on a register over the rule unless
# told not to (stop 0, for a report taken before a round's own fix).
proc report_leaf_wires {label file {with_delay 0} {stop 1}} {
  set limit [leaf_wire_limit]
  set rows [leaf_wire_rows]
  set over [llength [lmap row $rows {expr {[lindex $row 0] > $limit ? 1 : [continue]}}]]
  lassign [lindex $rows 0] worst worst_register worst_driver
  set summary [format "Leaf wires at %s: %d registers, worst %.1f um (%s, from %s), rule %.1f um, %d over it" \
    $label [llength $rows] $worst $worst_register $worst_driver $limit $over]
  set report [open $file w]
  puts $report $summary
  puts $report [format "%8s  %-14s  %s" um "wire ps" "register / driver / net"]
  set block [ord::get_db_block]
  foreach row [lrange $rows 0 [expr {max(19, $over - 1)}]] {
    lassign $row distance register driver net
    set delay ""
    if {$with_delay} {
      set clock [[$block findInst $register] findITerm CLK]
      set from [leaf_wires::arrivals [leaf_wires::driver [$clock getNet]]]
      set to [leaf_wires::arrivals $clock]
      if {[dict size $from] && [dict size $to]} {
        set delay [join [lmap corner [dict keys $to] {format "%s %.1f" $corner [expr {[dict get $to $corner] - [dict get $from $corner]}]}] ", "]
      }
    }
    puts $report [format "%8.1f  %-14s  %s / %s / %s" $distance $delay $register $driver $net]
  }
  close $report
  utl::info FLW 924 $summary
  if {$over && $stop} {
    utl::error FLW 925 "$over registers stand over the leaf wire rule of $limit um at $label (worst $worst_register, [format %.1f $worst] um from $worst_driver); see $file"
  }
  return $worst
}

# The driver at the root of a register's clock: up through buffers and
# inverters to the first other cell or port, with whether an odd number of
# inverters lies on the way
proc leaf_wires::root {net} {
  set inverted 0
  set seen [dict create]
  while {![dict exists $seen [$net getName]]} {
    dict set seen [$net getName] 1
    set driver [driver $net]
    if {$driver eq "NULL"} {
      return [list none $inverted]
    }
    if {[string match *dbBTerm* $driver]} {
      return [list "port [$driver getName]" $inverted]
    }
    set inst [$driver getInst]
    set type [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $type] || [$inst findITerm A] eq "NULL" || [[$inst findITerm A] getNet] eq "NULL"} {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $inverted]
    }
    if {[string match INV* $type]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
  }
  utl::error FLW 926 "The clock net [$net getName] lies on a loop of buffers"
}

# Leaf drivers: buffers or inverters whose net reaches register clock pins
# and nothing else but the tree builder's dummy loads (cells whose output
# drives nothing), with their registers
proc leaf_wires::leaves {} {
  set block [ord::get_db_block]
  set leaves {}
  set seen [dict create]
  foreach inst [$block getInsts] {
    if {![is_register $inst]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set net [$clock getNet]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set registers {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_register $load] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
        continue
      }
      set output [$load findITerm Y]
      if {[[$load getMaster] isBlock] || $output eq "NULL" || ([$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1)} {
        set leaf 0
        break
      }
    }
    if {$leaf} {
      lappend leaves [list $driver $net $registers [root $net] {} {}]
    }
  }
  return $leaves
}

# The slowest edge at a register's clock pin over the loaded corners (ps)
proc leaf_wires::clock_slew {register} {
  sta::worst_slack_cmd max
  get_property [get_pins "$register/CLK"] slew_max
}

# Registers whose clock edge is slower than the limit: {ps register}
proc slow_clock_pins {limit} {
  set rows {}
  foreach row [leaf_wire_rows] {
    set slew [leaf_wires::clock_slew [lindex $row 1]]
    if {$slew > $limit} {
      lappend rows [list $slew [lindex $row 1]]
    }
  }
  lsort -real -decreasing -index 0 $rows
}

# Where a leaf's copy goes: its output pin on the way from the old leaf's
# output to the register's clock pin, at the given distance from the
# register, or nearer the register where that point lies in a macro (with
# 2 um around it) or outside the core. Returns the point (database units).
proc leaf_wires::place_copy {buffer driver clock inside} {
  variable dbu
  set block [ord::get_db_block]
  lassign [centre $driver] leaf_x leaf_y
  lassign [centre $clock] pin_x pin_y
  set total [distance $driver $clock]
  set core [$block getCoreArea]
  set halo [expr {round(2.0 * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set x $pin_x
  set y $pin_y
  for {set left [expr {min($inside, $total)}]} {$left >= 0.0} {set left [expr {$left - 1.0}]} {
    set share [expr {$total > 0 ? ($total - $left) / $total : 1.0}]
    set try_x [expr {round($leaf_x + ($pin_x - $leaf_x) * $share)}]
    set try_y [expr {round($leaf_y + ($pin_y - $leaf_y) * $share)}]
    set clear [expr {$try_x >= [$core xMin] && $try_x <= [$core xMax] && $try_y >= [$core yMin] && $try_y <= [$core yMax]}]
    foreach box $macros {
      lassign $box x0 y0 x1 y1
      if {$try_x >= $x0 && $try_x <= $x1 && $try_y >= $y0 && $try_y <= $y1} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set x $try_x
      set y $try_y
      break
    }
  }
  # The output pin, not the cell's corner, on the point
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lassign [centre [$buffer findITerm Y]] out_x out_y
  $buffer setLocation [expr {2 * $x - $out_x}] [expr {2 * $y - $out_y}]
  return [list $x $y]
}

# Each register over the rule moves onto the leaf within reach of it, under
# the same root and with the same number of inversions, whose registers'
# average arrival lies nearest that of the registers it leaves (its own if
# it stands alone), at the worse corner, as long as that is within 5 ps;
# without timing, onto the nearest such leaf. Where no leaf fits it gets a
# leaf of its own: a copy of its driver on the way from the driver to the
# register, 15 um inside the rule from the register, fed from the driver's
# input net, which the registers after it may join. The caller legalises
# the new cells and, on a routed level, routes the changed nets again.
# Returns the registers moved and the leaves added.
proc keep_registers_near_leaves {label report {timed 1} {slew_limit 0}} {
  set block [ord::get_db_block]
  set limit [leaf_wire_limit]
  set far {}
  set slow [dict create]
  foreach row [leaf_wire_rows] {
    if {[lindex $row 0] > $limit} {
      lappend far $row
    } elseif {$slew_limit > 0} {
      set slew [leaf_wires::clock_slew [lindex $row 1]]
      if {$slew > $slew_limit} {
        lappend far $row
        dict set slow [lindex $row 1] $slew
      }
    }
  }
  if {![llength $far]} {
    set line "Leaf wires at $label: every register within $limit um of its leaf driver; nothing moved"
    if {$slew_limit > 0} {
      set line "Leaf wires at $label: every register within $limit um of its leaf driver and its clock edge within $slew_limit ps; nothing moved"
    }
    utl::info FLW 927 $line
    if {$report ne ""} {
      puts $report $line
    }
    return {0 0}
  }
  set leaves [leaf_wires::leaves]
  set moved 0
  set added 0
  foreach row $far {
    lassign $row distance name driver_name net_name
    set inst [$block findInst $name]
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    set key [leaf_wires::root $net]
    set own_arrivals [expr {$timed ? [leaf_wires::arrivals $clock] : {}}]
    set siblings [lmap iterm [$net getITerms] {
      expr {![$iterm isOutputSignal] && [leaf_wires::is_register [$iterm getInst]] && [$iterm getInst] ne $inst ? $iterm : [continue]}}]
    set target $own_arrivals
    if {$timed && [llength $siblings]} {
      set target [leaf_wires::average [lmap iterm $siblings {leaf_wires::arrivals $iterm}]]
    }
    set best {}
    # A register whose clock edge is slow on the extracted wires, within
    # reach of its leaf, is clocked from a copy of its leaf beside it, or
    # from one made for the registers beside it: its own leaf's wire took a
    # detour (in the slice, 19 fF of wire to four registers 20 um away from
    # their leaf, 103 ps of edge at SS against sign-off's 60 ps)
    set slow_edge [dict exists $slow $name]
    foreach leaf $leaves {
      lassign $leaf driver leaf_net registers root copy_of copy_name
      if {$slow_edge && ($copy_of ne $driver_name || [leaf_wires::distance $driver $clock] > 10.0)} {
        continue
      }
      if {$root ne $key || [$leaf_net getName] eq [$net getName]} {
        continue
      }
      set reach [leaf_wires::distance $driver $clock]
      # A copy made in this call is not legalised yet: 5 um of the rule are
      # kept for its legalisation
      if {$reach > ($copy_name eq "" ? $limit : $limit - 5.0)} {
        continue
      }
      set score $reach
      set predicted {}
      if {$copy_of eq $driver_name} {
        # A copy of the register's own leaf, made above: same cell, same
        # feed, so it fits by construction (its new net has no parasitics
        # yet to measure it by)
        set score 0.0
      } elseif {[dict size $target]} {
        set predicted [leaf_wires::average [lmap iterm $registers {leaf_wires::arrivals $iterm}]]
        if {[dict size $predicted] != [dict size $target]} {
          continue
        }
        set score [tcl::mathfunc::max {*}[lmap corner [dict keys $target] {
          expr {abs([dict get $predicted $corner] - [dict get $target $corner])}}]]
      }
      # Within half a picosecond the nearer leaf wins
      if {![llength $best] || $score < [lindex $best 0] - 0.5
          || (abs($score - [lindex $best 0]) <= 0.5 && $reach < [lindex $best 3])} {
        set best [list $score $driver $leaf_net $reach $predicted]
      }
    }
    # A leaf whose registers clock more than 5 ps away from the ones left
    # behind does not fit: the register then gets a leaf of its own, which
    # keeps its old leaf's cell and feed
    if {[llength $best] && [dict size $target] && [lindex $best 0] > 5.0} {
      set best {}
    }
    if {[llength $best]} {
      lassign $best score driver leaf_net reach predicted
      $clock disconnect
      $clock connect $leaf_net
      incr moved
      set shift ""
      if {[dict size $predicted] && [dict size $own_arrivals]} {
        set shift ", predicted arrival [join [lmap corner [dict keys $predicted] {format "%s %+.1f ps" $corner \
          [expr {[dict get $predicted $corner] - [dict get $own_arrivals $corner]}]}] {, }]"
      }
      set line [format "%s: register %s moved from %s (%.1f um) to leaf %s (%.1f um)%s" $label $name $driver_name \
        $distance [leaf_wires::driver_name $driver] $reach $shift]
    } else {
      set driver [leaf_wires::driver $net]
      if {[string match *dbBTerm* $driver] || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        utl::error FLW 928 [format "%s: register %s stands %.1f um from its clock driver %s, which is no buffer, and no leaf under the same root is within %.1f um" \
          $label $name $distance $driver_name $limit]
      }
      set old [$driver getInst]
      set leaf_name "leafwire_${label}_$added"
      set buffer [odb::dbInst_create $block [$old getMaster] $leaf_name]
      set leaf_net [odb::dbNet_create $block ${leaf_name}_net]
      $leaf_net setSigType CLOCK
      [$buffer findITerm A] connect [[$old findITerm A] getNet]
      [$buffer findITerm Y] connect $leaf_net
      $clock disconnect
      $clock connect $leaf_net
      # The copy stands on the way from the old leaf to the register, 15 um
      # inside the rule from the register where that point is clear of the
      # macros, else further on towards the register, so that the feed net
      # grows by as little wire as the rule allows: a copy at the register
      # itself, at the limiter's west edge, lengthened a 90 um feed net and
      # made the next leaf on it 11 ps later at the tree stage. Its output
      # pin goes to that point; legalisation moves it by a few um.
      lassign [leaf_wires::place_copy $buffer $driver $clock [expr {$slow_edge ? 5.0 : $limit - 15.0}]] x y
      $buffer setPlacementStatus PLACED
      incr added
      # Registers further down the list may join it
      lappend leaves [list [$buffer findITerm Y] $leaf_net [list $clock] $key $driver_name $leaf_name]
      set why [expr {$slow_edge ? [format "with a %.1f ps clock edge" [dict get $slow $name]] : "over the rule"}]
      set line [format "%s: register %s, %.1f um from %s (%s), given a leaf of its own, %s (%s), fed from %s" $label $name \
        $distance $driver_name $why $leaf_name [[$old getMaster] getName] [[[$old findITerm A] getNet] getName]]
    }
    utl::info FLW 927 $line
    if {$report ne ""} {
      puts $report $line
    }
  }
  return [list $moved $added]
}
