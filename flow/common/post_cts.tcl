# Macros onto the register tree, port budgets against the tree, then repair

global macro_clock_pins
set block [ord::get_db_block]

# Registers over the leaf wire rule onto a leaf within reach, before anything
# below measures the tree
source $::env(COMMON_DIR)/leaf_wires.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
keep_registers_near_leaves tree ""

# Leaf nets of the register tree: reached from the root through buffers alone,
# so that no macro is ever put behind a clock gate
set leaves_of [dict create]
proc register_leaves {root} {
  set leaves {}
  set queue [list $root]
  set seen [dict create [$root getName] 1]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set type [[$inst getMaster] getName]
      if {[string match SDF* $type]} {
        lappend sinks $iterm
      } elseif {[regexp {^BUF} $type]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ![dict exists $seen [$output getName]]} {
          dict set seen [$output getName] 1
          lappend queue $output
        }
      }
    }
    if {[llength $sinks]} {
      lappend leaves [list $net $sinks]
    }
  }
  return $leaves
}

# Each macro gets a buffer of its own beside its clock pins, fed from the net
# that feeds the leaf with the nearest register, and of the same type as that
# leaf's buffer, so that the macro is clocked with the registers around it. A
# macro clock pin (25 fF) hung on the leaf itself would load it like 50
# registers and break the clock slew limit there.
set pins_of [dict create]
foreach entry $macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  dict lappend pins_of $inst_name [list $pin_name $root_name]
}
dict for {inst_name pins} $pins_of {
  set macro [$block findInst $inst_name]
  lassign [lindex $pins 0] pin_name root_name
  if {![dict exists $leaves_of $root_name]} {
    dict set leaves_of $root_name [register_leaves [$block findNet $root_name]]
  }
  set pin_box [[$macro findITerm $pin_name] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best {}
  foreach leaf [dict get $leaves_of $root_name] {
    lassign $leaf net sinks
    foreach sink $sinks {
      lassign [[$sink getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
  }
  if {![llength $best]} {
    utl::error FLW 982 "No register leaf on $root_name for $inst_name"
  }
  set leaf [lindex $best 1]
  set leaf_buffer [[$leaf getFirstOutput] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]

  set name "[$macro getName]_clock"
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$macro findITerm [lindex $pin 0]] connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 983 [format "%s clocked by %s from %s, beside the leaf %s (%.1f um away)" \
    $inst_name [$buffer getName] [$feed getName] [$leaf getName] [expr {[lindex $best 0] / 1000.0}]]
}

# A macro clocked well after the registers loses hold at its inputs, which
# need 50 ps. Its buffer then moves up the tree a level at a time while that
# brings it nearer the mean arrival (bank 7 came out 42 ps late at FF).
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
proc macro_offset {macro} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  set late -1e9
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set pin [get_pins "[$macro getName]/[[$iterm getMTerm] getName]"]
      dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        dict for {corner time} $corners {
          set late [expr {max($late, ($time - [dict get $means $corner]) * 1e12)}]
        }
      }
    }
  }
  return $late
}
dict for {inst_name pins} $pins_of {
  set macro [$block findInst $inst_name]
  set input [[$block findInst ${inst_name}_clock_buffer] findITerm A]
  set late [macro_offset $macro]
  set moves 0
  while {$late > 10} {
    set feed [$input getNet]
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    $input disconnect
    $input connect [[[$driver getInst] findITerm A] getNet]
    set trial [macro_offset $macro]
    if {abs($trial) >= abs($late)} {
      $input disconnect
      $input connect $feed
      break
    }
    set late $trial
    incr moves
  }
  utl::info FLW 986 [format "%s clocked %.1f ps after the mean, %d levels up" $inst_name $late $moves]
}

# Gated branches onto the mean. The tree builder clocks the registers behind
# a clock gate up to 50 ps early, and some of them capture ports, whose budgets
# count from the mean arrival. Buffers go in front of each early gate until
# its registers are within 10 ps of the mean at both corners.
proc gate_offset {registers} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  set sums {}
  dict for {pin corners} $pins {
    if {[dict exists $registers [get_full_name [$pin instance]]]} {
      dict for {corner time} $corners {
        dict lappend sums $corner [expr {($time - [dict get $means $corner]) * 1e12}]
      }
    }
  }
  return [dict map {corner values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}
proc worst_offset {offsets} {
  return [tcl::mathfunc::max {*}[lmap value [dict values $offsets] {expr {abs($value)}}]]
}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set registers {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set type [[$inst getMaster] getName]
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      } elseif {[string match SDF* $type]} {
        dict set registers [string map {\\ {}} [$inst getName]] 1
      } elseif {[regexp {^BUF} $type] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  set offsets [gate_offset $registers]
  set added 0
  while {[dict get $offsets slow] < 0 && [worst_offset $offsets] > 10 && $added < 6} {
    lassign [$gate getLocation] x y
    set clock_pin [$gate findITerm CLK]
    set before [$clock_pin getNet]
    set name "[$gate getName]_delay_$added"
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins "[$gate getName]/CLK"] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name ${name}_net
    set trial [gate_offset $registers]
    if {[worst_offset $trial] >= [worst_offset $offsets]} {
      # insert_buffer appends a number to the names it is given, so the
      # buffer is found as the new driver of the gate's clock pin
      set net [$clock_pin getNet]
      set buffer [[$net getFirstOutput] getInst]
      $clock_pin disconnect
      $clock_pin connect $before
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      break
    }
    set offsets $trial
    incr added
  }
  utl::info FLW 985 [format "%s: %d registers, %d delay buffers, %s ps from the mean" [$gate getName] \
    [dict size $registers] $added [dict map {corner value} $offsets {format %.1f $value}]]
}

# Port budgets count from the mean clock arrival, which the tree now sets
set ::clock_tree_built 1
source $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port registers on a tree of their own
#
# The tree builder's leaves arrive up to 40 ps apart across a slice, and the
# port registers, which the top's clock check judges, hang on dozens of
# them. They move onto leaves of their own, each at the end of a chain of
# hops of one cell and one length of wire in all from a root beside the
# clock pin, so that every port register has the same stages, cells and
# wire behind it. A clock gate in front of port registers is fed from such
# a chain in their place.
source $::env(COMMON_DIR)/clock_shares.tcl
source $::env(COMMON_DIR)/port_tree.tcl
set clock_port [$block findBTerm clk]
set clock_box [$clock_port getBBox]
set clock_point [list [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}] [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]]
port_register_names
lassign [port_tree::ungated $::port_register_cells clk] port_insts gated
set port_gates {}
foreach name $gated {
  set inst [$block findInst $name]
  lassign [leaf_wires::root [[$inst findITerm CLK] getNet]] root inverted
  set gate [$block findInst [file dirname $root]]
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 804 "Port register $name is clocked from $root, no clock gate"
  }
  lassign [leaf_wires::root [[$gate findITerm CLK] getNet]] gate_root gate_inverted
  if {$gate_root ne "port clk" || $gate_inverted} {
    utl::error FLW 813 "Clock gate [$gate getName] in front of port registers is clocked from $gate_root"
  }
  dict set port_gates [$gate getName] $gate
}
lassign [port_tree::build port_clock [$clock_port getNet] $clock_point $port_insts [dict values $port_gates]] \
  port_leaves port_buffers port_wire_error
utl::info FLW 805 [format "Port registers: %d on %d leaves of their own and %d behind %d clock gates on the chains, %d buffers, wire within %.1f um of %d hops of %s um; %d idle tree buffers removed" \
  [llength $port_insts] $port_leaves [llength $gated] [dict size $port_gates] \
  $port_buffers $port_wire_error $::env(PORT_TREE_HOPS) $::env(PORT_TREE_HOP) [port_tree::remove_idle]]

# The registers that the port registers exchange data with stay on the
# tree builder's tree, whose latency differs from the port tree's. A line
# of the port tree's hops goes ahead of the earlier one's root so that their
# means meet at SS, where a hop's delay is largest.
estimate_parasitics -placement
set ports [port_register_names]
set partners [partner_names $ports]
lassign [register_latencies] latencies means
set port_mean [mean_of [lmap name $ports {dict get $latencies $name slow}]]
set partner_mean [mean_of [lmap name $partners {dict get $latencies $name slow}]]
set hop_delays {}
foreach inst [$block getInsts] {
  if {[regexp {^port_clock_\d+_hop(\d+)$} [$inst getName] -> stage] && $stage > 0} {
    set this [dict get [pin_arrival_at [$inst getName]/A] slow]
    set before [dict get [pin_arrival_at [regsub {hop\d+$} [$inst getName] hop[expr {$stage - 1}]]/A] slow]
    lappend hop_delays [expr {$this - $before}]
  }
}
set hop_delay [mean_of $hop_delays]
set count [expr {round(abs($port_mean - $partner_mean) / $hop_delay)}]
set clock_pin_net [$clock_port getNet]
set port_root_input [[$block findInst port_clock_root] findITerm A]
if {$port_mean > $partner_mean} {
  set loads {}
  foreach iterm [$clock_pin_net getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $port_root_input} {
      lappend loads $iterm
    }
  }
  set delayed core
} else {
  set loads [list $port_root_input]
  set delayed port
}
if {$count > 0} {
  port_tree::line ${delayed}_clock_line $clock_pin_net $clock_point $count $loads
  estimate_parasitics -placement
}
utl::info FLW 812 [format "Port registers' mean %.1f ps, partners' %.1f ps at SS, a hop %.1f ps: %d hops ahead of the %s tree" \
  $port_mean $partner_mean $hop_delay $count $delayed]

# The port chains trimmed by threshold voltage on the estimated wires
# (flow/common/clock_trim.tcl), before repair. A chain with a clock gate in
# its last hop came about 10 ps later at SS and 3 ps at FF than one without
# in the limiter (first clean run of release 1.1: spread 15.1 ps at SS), an
# offset in the ratio of a threshold-voltage swap; the first ECO round trims
# again on the extracted wires.
source $::env(COMMON_DIR)/clock_trim.tcl
clock_trim::partition $::env(REPORTS_DIR)/4_clock_trim.rpt "at the tree stage, on estimated wires" 1
# The swapped nets' own estimates leave the estimator inconsistent for
# repair (EST-0104 in the third clean run of release 1.1): every net is
# estimated again
estimate_parasitics -placement

source $::env(COMMON_DIR)/port_registers.tcl
report_port_registers $::env(REPORTS_DIR)/4_port_registers.rpt

# Setup and hold repair against the tree, then legal places for the new cells.
# Hold is repaired to 10 ps here and to HOLD_SLACK_MARGIN at global routing,
# since a larger margin on placement parasitics runs out of buffers.
set ::env(HOLD_SLACK_MARGIN) 10
repair_timing_helper
detailed_placement
# Registers that legalisation took out of reach of a new leaf
lassign [keep_registers_near_leaves tree_placed ""] leaf_moves leaf_added
if {$leaf_added} {
  detailed_placement
}
check_placement -verbose
estimate_parasitics -placement
report_port_registers $::env(REPORTS_DIR)/4_port_registers_repaired.rpt
report_leaf_wires tree $::env(REPORTS_DIR)/4_leaf_wires.rpt 1
report_clock_shares $::env(REPORTS_DIR)/4_clock_shares.rpt tree $::env(CLOCK_SHARES_STOP)
