# Core clock of the top: a trunk of equal chains from clk to a tap at each
# partition's clock pin and at each group of the top's registers

source $::env(COMMON_DIR)/port_tree.tcl

set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Partitions, north to south
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [list [[$inst getBBox] yMin] $inst]
  }
}
set partitions [lmap entry [lsort -integer -decreasing -index 0 $partitions] {lindex $entry 1}]
set band_west [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] xMin}]]
set north_edge [[[lindex $partitions 0] getBBox] yMax]
set south_edge [[[lindex $partitions end] getBBox] yMin]

# Groups of the top's registers on clk: the north and south strips, each
# channel, and the west strip beside each partition up to the middle of
# the channels
proc group_of {point partitions band_west north_edge south_edge} {
  lassign $point x y
  if {$y > $north_edge} {
    return north
  }
  if {$y < $south_edge} {
    return south
  }
  if {$x >= $band_west} {
    for {set index 1} {$index < [llength $partitions]} {incr index} {
      set above [[[lindex $partitions [expr {$index - 1}]] getBBox] yMin]
      set below [[[lindex $partitions $index] getBBox] yMax]
      if {$y <= $above && $y >= $below} {
        return channel$index
      }
    }
  }
  set best {}
  foreach inst $partitions {
    set box [$inst getBBox]
    set d [expr {$y > [$box yMax] ? $y - [$box yMax] : ($y < [$box yMin] ? [$box yMin] - $y : 0)}]
    if {![llength $best] || $d < [lindex $best 0]} {
      set best [list $d west_[$inst getName]]
    }
  }
  return [lindex $best 1]
}

set groups [dict create]
set gated 0
foreach inst [$block getInsts] {
  if {![leaf_wires::is_register $inst]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  lassign [leaf_wires::root [$clock getNet]] root inverted
  if {$root ne "port clk"} {
    continue
  }
  if {$inverted} {
    incr gated
    continue
  }
  dict lappend groups [group_of [centre_of [$inst getBBox]] $partitions $band_west $north_edge $south_edge] $inst
}
if {$gated} {
  utl::warn FLW 807 "Registers on an inverted clk, left on the tree: $gated"
}

# Taps: at each partition's clock pin, at the west end of each row of the
# top's registers across the die, and at the register of each group in the
# west strip nearest the clock port
set root_point [centre_of [$clock_port getBBox]]
set taps {}
foreach inst $partitions {
  lappend taps [list partition [$inst getName] [centre_of [[$inst findITerm clk] getBBox]]]
}
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
dict for {group registers} $groups {
  if {[string match west_* $group]} {
    set nearest [lindex [lsort -integer -index 0 [lmap inst $registers {
      list [port_tree::distance [centre_of [$inst getBBox]] $root_point] $inst
    }]] 0 1]
    lappend taps [list group $group [centre_of [$nearest getBBox]]]
  } else {
    set y [expr {[tcl::mathop::+ {*}[lmap inst $registers {lindex [centre_of [$inst getBBox]] 1}]] / [llength $registers]}]
    lappend taps [list group $group [list [expr {$band_west - 4 * $micron}] $y]]
  }
}

# Trunk, then each partition's pin on its tap and each group's tree
lassign [port_tree::chains clock_trunk $clock_net $root_point [lmap tap $taps {lindex $tap 2}] $::env(CLOCK_TRUNK_HOPS)] \
  tap_nets trunk_buffers trunk_error
set group_buffers 0
set group_leaves 0
set group_error 0
foreach tap $taps net $tap_nets {
  lassign $tap kind name point
  if {$kind eq "partition"} {
    set pin [[$block findInst $name] findITerm clk]
    $pin disconnect
    $pin connect $net
    continue
  }
  set registers [dict get $groups $name]
  port_tree::pad clock_${name}_tap $net $point 1 $::env(PORT_TREE_CELL)
  lassign [port_tree::build clock_$name $net $point $registers] leaves buffers error
  utl::info FLW 808 [format "Group %s: %d registers on %d leaves, %d buffers" $name [llength $registers] $leaves $buffers]
  incr group_buffers $buffers
  incr group_leaves $leaves
  set group_error [expr {max($group_error, $error)}]
}
utl::info FLW 809 [format "Clock trunk: %d taps, %d buffers, wire within %.1f um of its length; groups: %d leaves, %d buffers, wire within %.1f um; %d idle tree buffers removed" \
  [llength $taps] $trunk_buffers $trunk_error $group_leaves $group_buffers $group_error [port_tree::remove_idle]]
