# Port registers' clock: the same stages, cells and wire on every path

namespace eval port_tree {
  variable dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  variable free_rows {}
  variable cell $::env(PORT_TREE_CELL)
  variable root_cell $::env(PORT_TREE_ROOT_CELL)
  variable hop [expr {$::env(PORT_TREE_HOP) * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  variable hops $::env(PORT_TREE_HOPS)
  variable shortest [expr {$::env(PORT_TREE_HOP_SHORTEST) * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  variable longest [expr {$::env(PORT_TREE_HOP_LONGEST) * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  variable leaf_size $::env(PORT_TREE_LEAF_SIZE)
  variable leaf_reach [expr {$::env(PORT_TREE_LEAF_REACH) * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  variable root_loads $::env(PORT_TREE_ROOT_LOADS)
  variable crowd_limit $::env(PORT_TREE_CROWD_LIMIT)
  variable direct_hops $::env(PORT_TREE_DIRECT_HOPS)
  variable used_area {}
  variable free_area {}
}

# Free stretches of each row, outside macros and partitions, half a micron
# in from their ends: {y {{x0 x1} ...}}
proc port_tree::find_free_rows {} {
  variable dbu
  variable free_rows
  set block [ord::get_db_block]
  set halo [expr {round(0.5 * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set free_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set stretches [list [list [expr {[$box xMin] + $halo}] [expr {[$box xMax] - $halo}]]]
    foreach macro $boxes {
      lassign $macro mx0 my0 mx1 my1
      if {$my1 <= $y0 || $my0 >= $y1} {
        continue
      }
      set kept {}
      foreach stretch $stretches {
        lassign $stretch sx0 sx1
        if {$mx1 <= $sx0 || $mx0 >= $sx1} {
          lappend kept $stretch
          continue
        }
        if {$mx0 > $sx0} {
          lappend kept [list $sx0 $mx0]
        }
        if {$mx1 < $sx1} {
          lappend kept [list $mx1 $sx1]
        }
      }
      set stretches $kept
    }
    set wide {}
    foreach stretch $stretches {
      if {[lindex $stretch 1] - [lindex $stretch 0] >= 1.5 * $dbu} {
        lappend wide $stretch
      }
    }
    if {[llength $wide]} {
      lappend free_rows [list [expr {($y0 + $y1) / 2}] $wide]
    }
  }
  set free_rows [lsort -integer -index 0 $free_rows]
  find_crowding
}

# Cell area against free row area in bins of 5 um by 2.7 um, so that the
# planner keeps its stages out of crowded places: in the first scratch build
# (s48) three chains' hops stood at the east end of the north strip among
# the pixel input registers, and a hold buffer found no room there.
proc port_tree::bin_of {x y} {
  variable dbu
  return [expr {int($x / (5.0 * $dbu))}],[expr {int($y / (2.7 * $dbu))}]
}

proc port_tree::find_crowding {} {
  variable free_rows
  variable used_area
  variable free_area
  variable dbu
  set used_area [dict create]
  set free_area [dict create]
  set height [expr {round(0.27 * $dbu)}]
  foreach row $free_rows {
    lassign $row y stretches
    foreach stretch $stretches {
      lassign $stretch x0 x1
      for {set x $x0} {$x < $x1} {set x [expr {min($x1, (int($x / (5.0 * $dbu)) + 1) * 5 * $dbu)}]} {
        set next [expr {min($x1, (int($x / (5.0 * $dbu)) + 1) * 5 * $dbu)}]
        dict incr free_area [bin_of $x $y] [expr {($next - $x) * $height / $dbu}]
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    dict incr used_area [bin_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] \
      [expr {[$master getWidth] * [$master getHeight] / $dbu}]
  }
}

# Share of a point's bin taken by cells
proc port_tree::crowding {point} {
  variable used_area
  variable free_area
  set bin [bin_of {*}$point]
  if {![dict exists $free_area $bin] || [dict get $free_area $bin] <= 0} {
    return 1.0
  }
  set used [expr {[dict exists $used_area $bin] ? [dict get $used_area $bin] : 0}]
  return [expr {double($used) / [dict get $free_area $bin]}]
}

proc port_tree::distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Nearest free point to a point
proc port_tree::nearest_free {point} {
  variable free_rows
  lassign $point x y
  set best {}
  foreach row $free_rows {
    lassign $row row_y stretches
    set dy [expr {abs($row_y - $y)}]
    if {[llength $best] && $dy >= [lindex $best 0]} {
      continue
    }
    foreach stretch $stretches {
      lassign $stretch x0 x1
      set nx [expr {min(max($x, $x0), $x1)}]
      set d [expr {$dy + abs($nx - $x)}]
      if {![llength $best] || $d < [lindex $best 0]} {
        set best [list $d [list $nx $row_y]]
      }
    }
  }
  return [lindex $best 1]
}

# Distance from an end point to every free point, along the free area on a
# 2 um grid, so that a chain is only planned where its buffers can stand
proc port_tree::free_grid {} {
  variable free_rows
  variable free_cells
  variable dbu
  set step [expr {2 * $dbu}]
  set free_cells [dict create]
  foreach row $free_rows {
    lassign $row y stretches
    set iy [expr {round($y / double($step))}]
    foreach stretch $stretches {
      lassign $stretch x0 x1
      for {set ix [expr {int(ceil($x0 / double($step)))}]} {$ix * $step <= $x1} {incr ix} {
        dict set free_cells $ix,$iy 1
      }
    }
  }
}

proc port_tree::cell_of {point} {
  variable free_cells
  variable dbu
  set step [expr {2 * $dbu}]
  set ix [expr {round([lindex $point 0] / double($step))}]
  set iy [expr {round([lindex $point 1] / double($step))}]
  foreach {dx dy} {0 0 0 1 0 -1 1 0 -1 0 1 1 -1 -1 1 -1 -1 1} {
    if {[dict exists $free_cells [expr {$ix + $dx}],[expr {$iy + $dy}]]} {
      return [expr {$ix + $dx}],[expr {$iy + $dy}]
    }
  }
  return ""
}

proc port_tree::paths_to {end} {
  variable free_cells
  variable dbu
  set step [expr {2 * $dbu}]
  set start [cell_of $end]
  if {$start eq ""} {
    utl::error FLW 806 "End point ([lindex $end 0], [lindex $end 1]) is off the free area"
  }
  set found [dict create $start 0]
  set queue [list $start]
  while {[llength $queue]} {
    set next {}
    foreach cell $queue {
      lassign [split $cell ,] ix iy
      set d [expr {[dict get $found $cell] + $step}]
      foreach other [list [expr {$ix + 1}],$iy [expr {$ix - 1}],$iy $ix,[expr {$iy + 1}] $ix,[expr {$iy - 1}]] {
        if {[dict exists $free_cells $other] && ![dict exists $found $other]} {
          dict set found $other $d
          lappend next $other
        }
      }
    }
    set queue $next
  }
  return $found
}

# Distance from a point to the free points near it, along the free area, up
# to a limit: {cell distance}
proc port_tree::reach_from {point limit} {
  variable free_cells
  variable dbu
  set step [expr {2 * $dbu}]
  set start [cell_of $point]
  if {$start eq ""} {
    return {}
  }
  set found [dict create $start 0]
  set queue [list $start]
  while {[llength $queue]} {
    set next {}
    foreach cell $queue {
      lassign [split $cell ,] ix iy
      set d [expr {[dict get $found $cell] + $step}]
      if {$d > $limit} {
        continue
      }
      foreach other [list [expr {$ix + 1}],$iy [expr {$ix - 1}],$iy $ix,[expr {$iy + 1}] $ix,[expr {$iy - 1}]] {
        if {[dict exists $free_cells $other] && ![dict exists $found $other]} {
          dict set found $other $d
          lappend next $other
        }
      }
    }
    set queue $next
  }
  return $found
}

# Free points whose distance from a point lies in a range, on every fourth
# row and every 2 um: {{x y} distance}
proc port_tree::band {point shortest longest} {
  variable free_rows
  variable dbu
  lassign $point x y
  set step [expr {2 * $dbu}]
  set found {}
  set index 0
  foreach row $free_rows {
    if {[incr index] % 4} {
      continue
    }
    lassign $row row_y stretches
    set dy [expr {abs($row_y - $y)}]
    if {$dy > $longest} {
      continue
    }
    set near [expr {max(0, $shortest - $dy)}]
    set far [expr {$longest - $dy}]
    foreach stretch $stretches {
      lassign $stretch x0 x1
      foreach side {-1 1} {
        for {set dx $near} {$dx <= $far} {incr dx $step} {
          set cx [expr {$x + $side * $dx}]
          if {$cx >= $x0 && $cx <= $x1} {
            lappend found [list [list $cx $row_y] [expr {$dy + $dx}]]
          }
        }
      }
    }
  }
  return $found
}

# Candidates for the next stage, best first: {score point length}. A stage
# must leave wire for the hops after it within their range, and at least
# the way to the end along the free area; the last stage must leave the
# end exactly one wire away.
proc port_tree::next_stages {here end used total after left_of} {
  variable hop
  variable shortest
  variable longest
  variable dbu
  set tolerance [expr {2 * $dbu}]
  set spare [expr {$after > 3 ? 2 * $dbu : -3 * $dbu}]
  set way [way $here $end $left_of]
  if {$way eq ""} {
    set way [distance $here $end]
  }
  set target [expr {max(0.0, ($total - $used - $way) * $after / double($after + 1))}]
  # Where the level's clock can't cross its macros (PORT_TREE_DIRECT_HOPS),
  # each hop must have a way along the free area no longer than its straight
  # wire: in the fourth clean run of release 1.1 a slice chain's hop across
  # a state bank was routed over 135 um for its 45, and its leaf came 84 ps
  # late at SS
  set direct [expr {$port_tree::direct_hops}]
  set slack [expr {6 * $dbu}]
  if {$direct} {
    set reach [reach_from $here [expr {$longest + $slack}]]
    if {![dict size $reach]} {
      set direct 0
    }
  }
  set found {}
  foreach entry [band $here $shortest $longest] {
    lassign $entry point length
    if {$direct} {
      set cell [cell_of $point]
      if {$cell eq "" || ![dict exists $reach $cell] || [dict get $reach $cell] > $length + $slack} {
        continue
      }
      if {$after == 1} {
        set last [way $point $end $left_of]
        if {$last eq "" || $last > [distance $point $end] + $slack} {
          continue
        }
      }
    }
    set rest [expr {$total - $used - $length}]
    if {$rest < $after * $shortest || $rest > $after * $longest} {
      continue
    }
    set way [way $point $end $left_of]
    if {$way eq "" || $rest - $way < $spare} {
      continue
    }
    if {$after == 1 && abs([distance $point $end] - $rest) > $tolerance} {
      continue
    }
    set crowding [crowding $point]
    if {$port_tree::crowd_limit ne "none" && $crowding > $port_tree::crowd_limit} {
      continue
    }
    lappend found [list [expr {abs($length - $hop) + 0.5 * abs($rest - $way - $target) + 20 * $dbu * $crowding}] $point $length]
  }
  return [lsort -real -index 0 $found]
}

# Way from a point to the end along the free area, never shorter than the
# straight one
proc port_tree::way {point end left_of} {
  set cell [cell_of $point]
  if {$cell eq "" || ![dict exists $left_of $cell]} {
    return ""
  }
  expr {max([dict get $left_of $cell], [distance $point $end])}
}

# Stage points from a start to an end, a number of hops with one length of
# wire in all. Each hop lies between the shortest and the longest allowed,
# near the usual one, and the stages spend the wire that the way to the end
# leaves over evenly, as detours along the way. Spent near the start, it
# crowded every chain of the limiter's port tree into the corner at its
# clock pin, which global routing could not route. Until the last three
# hops each stage keeps 2 um to spare, since the stages stand on sampled
# points. A stage that leaves no way on, such as a detour into a channel
# that ends too near, is undone and another tried, within a bounded search:
# the best half and the other half spread over the rest, so that a
# different detour is tried too, more of them at the first stages.
proc port_tree::plan {start end hops total} {
  variable dbu
  variable search
  set search 20000
  set left_of [paths_to $end]
  set points [plan_from $start $end 0 $total 1 $hops $left_of]
  # With crowded bins left out a chain may find no way at all: it is then
  # planned again with every bin open, crowding weighing on the choice only
  variable crowd_limit
  if {$points eq "fail" && $crowd_limit ne "none"} {
    set limit $crowd_limit
    set crowd_limit none
    set search 20000
    set points [plan_from $start $end 0 $total 1 $hops $left_of]
    set crowd_limit $limit
    if {$points ne "fail"} {
      utl::warn FLW 821 [format "Chain from (%.1f, %.1f) to (%.1f, %.1f) planned through bins more than %s full" \
        {*}[lmap value [concat $start $end] {expr {$value / double($dbu)}}] $limit]
    }
  }
  if {$points eq "fail"} {
    utl::error FLW 803 [format "No chain of %d hops found from (%.1f, %.1f) to (%.1f, %.1f)" $hops \
      {*}[lmap value [concat $start $end] {expr {$value / double($dbu)}}]]
  }
  return $points
}

proc port_tree::plan_from {here end used total stage hops left_of} {
  variable search
  if {$stage == $hops} {
    return {}
  }
  set candidates [next_stages $here $end $used $total [expr {$hops - $stage}] $left_of]
  set count [llength $candidates]
  set breadth [expr {max(4, 14 - 2 * $stage)}]
  if {$count > $breadth} {
    set best [expr {$breadth / 2}]
    set spread [lrange $candidates 0 [expr {$best - 1}]]
    for {set index 1} {$index <= $breadth - $best} {incr index} {
      lappend spread [lindex $candidates [expr {$best + ($count - $best - 1) * $index / ($breadth - $best)}]]
    }
    set candidates $spread
  }
  foreach candidate $candidates {
    if {[incr search -1] < 0} {
      break
    }
    lassign $candidate score point length
    set rest [plan_from $point $end [expr {$used + $length}] $total [expr {$stage + 1}] $hops $left_of]
    if {$rest ne "fail"} {
      return [concat [list $point] $rest]
    }
  }
  return fail
}

# Registers into leaves of about equal size: each leaf takes the register
# farthest from the group's centre still free and the nearest free
# registers to it, within reach
proc port_tree::cluster {registers} {
  variable leaf_size
  variable leaf_reach
  set places {}
  foreach inst $registers {
    set box [$inst getBBox]
    dict set places $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set count [expr {max(1, int(ceil([llength $registers] / double($leaf_size))))}]
  set size [expr {int(ceil([llength $registers] / double($count)))}]
  set centre [list [expr {[tcl::mathop::+ {*}[lmap p [dict values $places] {lindex $p 0}]] / [dict size $places]}] \
                   [expr {[tcl::mathop::+ {*}[lmap p [dict values $places] {lindex $p 1}]] / [dict size $places]}]]
  set leaves {}
  while {[dict size $places]} {
    set seed [lindex [lsort -integer -decreasing -index 1 \
      [lmap {inst point} $places {list $inst [distance $point $centre]}]] 0 0]
    set seed_point [dict get $places $seed]
    set near [lsort -integer -index 1 [lmap {inst point} $places {list $inst [distance $point $seed_point]}]]
    set members {}
    foreach entry $near {
      lassign $entry inst d
      if {[llength $members] >= $size || $d > $leaf_reach} {
        break
      }
      lappend members $inst
    }
    foreach inst $members {
      dict unset places $inst
    }
    lappend leaves $members
  }
  return $leaves
}

# Loads that make up a leaf to the full leaf size (a BUFx2's input is about
# a register's clock pin), or a root to its full count of first hops. Their
# outputs are left open.
proc port_tree::pad {name net point count {cell BUFx2_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  lassign $point x y
  for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $master ${name}_load$index]
    [$inst findITerm A] connect $net
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
}

proc port_tree::add_buffer {master name point input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  lassign $point x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  dict incr port_tree::used_area [bin_of $x $y] [expr {[$master getWidth] * [$master getHeight] / $port_tree::dbu}]
  return $net
}

# Chains from a clock net, rooted at a point: a root buffer, and for each
# end point a first hop buffer beside the root and a chain of hops with one
# length of wire in all to a buffer at the end. The first hops stand at the
# root rather than behind fan buffers, since a fan's net of six first hops
# reached its far end several ps after its near one, and every root is
# made up to the same count of loads. Where gates has a clock gate for an
# end, the gate stands in for the chain's last hop buffer. Returns
# {end_nets buffers worst_wire_error_um}.
proc port_tree::chains {name input source ends {hops ""} {gates {}}} {
  variable cell
  variable root_cell
  variable dbu
  variable hop
  if {![llength $port_tree::free_rows]} {
    find_free_rows
    free_grid
  }
  set db [ord::get_db]
  set master [$db findMaster $cell]
  set root_master [$db findMaster $root_cell]
  if {$hops eq ""} {
    set hops $port_tree::hops
  }
  set source [nearest_free $source]
  set root_net [add_buffer $root_master ${name}_root $source $input]
  if {[llength $ends] > $port_tree::root_loads} {
    utl::error FLW 819 "$name has [llength $ends] chains, more than the root's [set port_tree::root_loads]"
  }
  pad ${name}_root $root_net $source [expr {$port_tree::root_loads - [llength $ends]}] $cell
  set buffers 1
  set worst 0
  set end_nets {}
  set index 0
  foreach end $ends {
    set end [nearest_free $end]
    set net [add_buffer $master ${name}_${index}_hop0 $source $root_net]
    incr buffers
    set here $source
    set stage 0
    set wire 0
    set points [plan $source $end $hops [expr {$hops * $hop}]]
    foreach point $points {
      incr wire [distance $here $point]
      incr stage
      if {$stage == [llength $points] && [dict exists $gates $index]} {
        set net [gate_at [dict get $gates $index] $point $net ${name}_${index}_gated]
      } else {
        set net [add_buffer $master ${name}_${index}_hop$stage $point $net]
        incr buffers
      }
      set here $point
    }
    incr wire [distance $here $end]
    set worst [expr {max($worst, abs($wire - $hops * $hop))}]
    lappend end_nets [add_buffer $master ${name}_${index}_end $end $net]
    incr buffers
    incr index
  }
  return [list $end_nets $buffers [expr {$worst / double($dbu)}]]
}

# A clock gate in a chain's last hop: placed there, clocked from the net
# given, and driving a net of its own
proc port_tree::gate_at {gate point input name} {
  set master [$gate getMaster]
  $gate setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [expr {[lindex $point 1] - [$master getHeight] / 2}]
  $gate setPlacementStatus PLACED
  set clock [$gate findITerm CLK]
  if {[$clock getNet] ne "NULL"} {
    $clock disconnect
  }
  $clock connect $input
  set output [$gate findITerm GCLK]
  if {[$output getNet] ne "NULL"} {
    $output disconnect
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  $output connect $net
  return $net
}

# Registers behind a clock gate, and the buffers between them and the gate
# with the tree builder's dummy loads there
proc port_tree::gated {gate} {
  set registers {}
  set buffers {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[leaf_wires::is_register $inst]} {
        lappend registers $inst
      } elseif {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] eq "NULL"} {
        lappend buffers $inst
      } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        utl::error FLW 814 "[$inst getName] behind the clock gate [$gate getName] is neither a register nor a buffer"
      }
    }
  }
  return [list $registers $buffers]
}

proc port_tree::centre {members} {
  set xs [lmap inst $members {set box [$inst getBBox]; expr {([$box xMin] + [$box xMax]) / 2}}]
  set ys [lmap inst $members {set box [$inst getBBox]; expr {([$box yMin] + [$box yMax]) / 2}}]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc port_tree::reconnect {members net} {
  foreach inst $members {
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect $net
  }
}

# A copy of a clock gate with the same enables, for another leaf of its
# registers
proc port_tree::copy_gate {gate name} {
  set copy [odb::dbInst_create [ord::get_db_block] [$gate getMaster] $name]
  foreach iterm [$gate getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ne "CLK" && [$iterm getNet] ne "NULL"} {
      [$copy findITerm $pin] connect [$iterm getNet]
    }
  }
  return $copy
}

# The tree of one group of registers: its leaves at the end of the chains,
# each loaded as a full leaf. A clock gate in the group is split into a copy
# for each leaf of its registers, which stands in for that leaf's last hop
# buffer, in place of the tree builder's buffers behind the gate, so that
# the gated registers have the stages and wire of the others. The gates
# take the LVT cell that matches a hop (PORT_TREE_GATE_CELL): the
# synthesised ICGx2 RVT put the limiter's lane registers 33 ps after the
# others at SS. Returns {leaves buffers worst_wire_error_um}.
proc port_tree::build {name input source registers {gates {}}} {
  variable leaf_size
  if {![llength $port_tree::free_rows]} {
    find_free_rows
    free_grid
  }
  set leaves [cluster $registers]
  set gate_master [[ord::get_db] findMaster $::env(PORT_TREE_GATE_CELL)]
  set gate_of {}
  set old_buffers {}
  set old_nets {}
  foreach gate $gates {
    lassign [gated $gate] gate_registers gate_buffers
    lappend old_buffers {*}$gate_buffers
    lappend old_nets [[$gate findITerm GCLK] getNet]
    if {![$gate swapMaster $gate_master]} {
      utl::error FLW 818 "[$gate getName] can't take $::env(PORT_TREE_GATE_CELL)"
    }
    set part 0
    foreach members [cluster $gate_registers] {
      dict set gate_of [llength $leaves] [expr {$part ? [copy_gate $gate [$gate getName]_leaf$part] : $gate}]
      lappend leaves $members
      incr part
    }
  }
  set ends [lmap members $leaves {centre $members}]
  lassign [chains $name $input $source $ends "" $gate_of] end_nets buffers worst
  set index 0
  foreach members $leaves leaf_net $end_nets end $ends {
    reconnect $members $leaf_net
    pad ${name}_$index $leaf_net [nearest_free $end] [expr {max(0, $leaf_size - [llength $members])}]
    incr index
  }
  foreach buffer $old_buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$output ne "NULL" && ![llength [$output getITerms]]} {
      odb::dbNet_destroy $output
    }
  }
  foreach net $old_nets {
    if {$net ne "NULL" && ![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    }
  }
  return [list [expr {[llength $leaves] - [dict size $gate_of]}] $buffers $worst]
}

# Buffers left without loads once their registers moved, up the tree. A
# load counts where it is not a dummy, a cell whose output Y is open (the
# tree builder's are CKINVDC inverters), so that the tree builder's dummy loads do not keep a subtree alive
# that no longer reaches a register; dummies on a net that still has a load
# stay.
proc port_tree::remove_idle {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    set idle {}
    foreach inst [$block getInsts] {
      if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
        continue
      }
      set dummies {}
      set used 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set output [$load findITerm Y]
        if {$output ne "NULL" && [$output getNet] eq "NULL"} {
          lappend dummies $load
        } else {
          set used 1
          break
        }
      }
      if {!$used} {
        lappend idle [list $inst $net $dummies]
      }
    }

    # Destroyed after the pass, since the pass walks a list of the instances
    foreach entry $idle {
      lassign $entry inst net dummies
      foreach dummy $dummies {
        odb::dbInst_destroy $dummy
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set again 1
    }
  }
  return $removed
}

# Port registers of a level that hang on its clock port through buffers alone
proc port_tree::ungated {cells port} {
  set kept {}
  set gated {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    lassign [leaf_wires::root [[$inst findITerm CLK] getNet]] root inverted
    if {$root eq "port $port" && !$inverted} {
      lappend kept $inst
    } else {
      lappend gated [$inst getName]
    }
  }
  return [list $kept $gated]
}

# A line of hops from a net to the loads that move onto it: a buffer at a
# point, then hops out and back to it, whose last buffer drives the loads'
# old wire; returns the number of buffers
proc port_tree::line {name input start count loads} {
  variable cell
  variable hop
  set master [[ord::get_db] findMaster $cell]
  set start [nearest_free $start]
  set net [add_buffer $master ${name}_0 $start $input]
  set index 1
  if {$count > 1} {
    foreach point [plan $start $start $count [expr {$count * $hop}]] {
      set net [add_buffer $master ${name}_$index $point $net]
      incr index
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $index
}
