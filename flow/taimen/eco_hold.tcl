# Second ECO round at the top: hold on extracted parasitics
#
# Hold is repaired on the first round's extracted wires, placing the new
# buffers with every other cell locked, so that no clock wire is routed
# again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_first.odb 5_route.sdc
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PRE_GLOBAL_ROUTE_TCL)

set ::clock_tree_built 1
source $::env(TOP_SDC)
source $::env(CROSSINGS_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_hold.spef
}
source $::env(COMMON_DIR)/port_registers.tcl
source $::env(TOP_DIR)/partition_clocks.tcl

set report [open $::env(REPORTS_DIR)/5_eco_hold.rpt w]
proc report_state {label} {
  upvar #0 report report
  set line [format "%-8s setup WNS at SS %7.1f ps, hold WNS at SS %7.1f ps, at FF %7.1f ps, hold endpoints failing %d" \
    $label [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast] \
    [sta::endpoint_violation_count min]]
  utl::info FLW 950 $line
  puts $report $line
  lassign [port_register_offsets] means offsets
  set line [format "%-8s port registers: worst %.1f ps from the mean (%s)" $label {*}[lindex $offsets 0]]
  utl::info FLW 951 $line
  puts $report $line
  foreach row [lindex [partition_clock_offsets] 1] {
    puts $report [format "%-8s %s at %s: pin %.1f ps, port registers %.1f ps inside, %+.1f ps from the mean (%+.1f to %+.1f)" $label {*}$row]
  }
}
report_state before
source $::env(COMMON_DIR)/leaf_wires.tcl
report_leaf_wires eco_hold_before $::env(REPORTS_DIR)/5_eco_hold_leaf_wires_before.rpt 1 0

set block [ord::get_db_block]

# Registers of the top on port paths, the top's own and the partitions',
# found before any edit, since the fan-in search crashed on an edited netlist
proc functional_pins {pins} {
  lmap pin $pins {expr {[regexp {(^|/)(scan_|test_mode|clk$|pclk$)} [get_full_name $pin]] ? [continue] : $pin}}
}
set flip_flops {}
foreach cell [all_registers -edge_triggered -cells] {
  dict set flip_flops [[sta::sta_to_db_inst $cell] getName] 1
}
# The fan-in search of OpenSTA crashed on the partitions' pins (signal 11 in
# findFaninPins), so the top's side of each partition port is traced in the
# database, through combinational cells, to its flip-flops
proc trace_registers {iterms direction} {
  upvar #0 flip_flops flip_flops
  set found {}
  set seen {}
  set queue $iterms
  while {[llength $queue] && [dict size $seen] < 200000} {
    set queue [lassign $queue iterm]
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[[$inst getMaster] isBlock] || [$other isOutputSignal] == ($direction eq "forward")} {
        continue
      }
      if {[dict exists $flip_flops [$inst getName]]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach next [$inst getITerms] {
        if {[$next isSpecial] || [$next getSigType] in {POWER GROUND}} {
          continue
        }
        if {($direction eq "forward" && [$next isOutputSignal]) || ($direction ne "forward" && [$next isInputSignal])} {
          lappend queue $next
        }
      }
    }
  }
  return [dict keys $found]
}
set partition_inputs {}
set partition_outputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[regexp {^(scan_|test_mode|clk$|pclk$|VDD|VSS)} $name] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend partition_inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend partition_outputs $iterm
    }
  }
}
set port_registers {}
foreach cell [concat \
  [get_fanout -from [functional_pins [all_inputs -no_clocks]] -flat -only_cells -endpoints_only] \
  [get_fanin -to [functional_pins [all_outputs]] -flat -only_cells -startpoints_only]] {
  set register [[sta::sta_to_db_inst $cell] getName]
  if {[dict exists $flip_flops $register]} {
    dict set port_registers $register 1
  }
}
foreach register [concat [trace_registers $partition_inputs backward] [trace_registers $partition_outputs forward]] {
  dict set port_registers $register 1
}
utl::info FLW 982 "Top registers on port paths: [dict size $port_registers]"

set block [ord::get_db_block]
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set pins_of [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set pins_of [$net getName] [net_pins $net]
  }
}

remove_fillers
global_route -start_incremental

# The clock distribution keeps its balance by its structure, so this round
# leaves it as it came and repairs hold. A hold buffer on a data pin comes out
# again by joining the pin to the buffer's input net.
set partitions [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]

proc remove_delay {inst_name pin_name buffer} {
  set pin [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
  set net [$pin getNet]
  set feed [[$buffer findITerm A] getNet]
  $pin disconnect
  $pin connect $feed
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# A leaf is a buffer whose net reaches register clock pins only, besides the
# tree builder's dummy loads (inverters whose output drives nothing). A
# repeater of the tree that also feeds leaves is a branch: in r31 one
# (wire3978) fed six leaves and one register, and tuning it for that
# register moved the 73 registers behind the six leaves by up to 105.8 ps.
proc output_net {inst} {
  set output [$inst findITerm Y]
  if {$output eq "NULL"} {
    return "NULL"
  }
  return [$output getNet]
}

proc drives_registers_only {inst} {
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [$load getMaster]
    if {[$master isBlock] || ([$master isSequential] && [[$iterm getMTerm] getName] ne "CLK")} {
      return 0
    }
    if {![$master isSequential]} {
      set load_net [output_net $load]
      if {$load_net ne "NULL" && [llength [$load_net getITerms]] > 1} {
        return 0
      }
    }
  }
  return 1
}

# Arrival of the clock's rising edge at a database pin, at each corner (ps)
proc pin_arrivals {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 0]
  if {[dict size $times] != 1} {
    return {}
  }
  dict map {corner seconds} [lindex $times 1] {expr {$seconds * 1e12}}
}

report_state structure

# Partition inputs with a slow edge
#
# A partition's view gives the setup and hold of its inputs as scalars,
# taken at an ideal edge, so a slow edge from the top goes unseen there:
# u_slice0/mbist_active took 158 ps at SS, slowed the slice's own input
# buffer by 90 ps, and flat timing missed setup by 7 to 11 ps where the view
# met it. The edge comes from long wires in the west strip, which a larger
# driver hardly speeds up (568 ps from a BUFx3, 449 ps from a BUFx16f), so
# each partition input slower than 130 ps at SS gets a buffer halfway along
# its wire. The views hold every input to 150 ps (their max_transition), and
# the 20 ps below it cover the sign-off's own extraction. Inputs tied to a
# constant keep their wire.
set repeated 0
foreach name $partitions {
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] eq "clk"
        || [get_property $pin slew_max] <= 130} {
      continue
    }
    set load [sta::sta_to_db_pin $pin]
    set driver [[$load getNet] getFirstOutput]
    if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set load_box [$load getBBox]
    set driver_box [$driver getBBox]
    set x [expr {([$load_box xMin] + [$load_box xMax] + [$driver_box xMin] + [$driver_box xMax]) / 4000.0}]
    set y [expr {([$load_box yMin] + [$load_box yMax] + [$driver_box yMin] + [$driver_box yMax]) / 4000.0}]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins $pin -location [list $x $y] \
      -buffer_name ${name}_input_repeater_$repeated -net_name ${name}_input_repeater_${repeated}_net
    incr repeated
  }
}
set line "partition inputs slower than 130 ps at SS, each given a buffer halfway: $repeated"
utl::info FLW 959 $line
puts $report $line

# Surplus hold buffers on the pixel inputs
#
# The estimates before routing put the north strip later at FF than it came
# out, so its inputs can carry hold buffers that they no longer need and
# miss setup at SS. From the register back, a hold buffer comes out while
# the path has less than 15 ps of setup slack as sign-off reads it and keeps
# the hold margin without it. The setup repair below would size these
# buffers up instead, until the strip has no room for them, since its own
# buffer removal crashed at the top (r21).
#
# Sign-off times each corner in a run of its own, and its port budgets then
# count from the register nearest the mean at that corner alone, while this
# session, with both corners, counts from the register nearest the mean at
# both (at_mean_arrival). The two references' arrivals differ, and every
# port path's slack moves by that difference: sign-off read the pixel
# inputs' setup 7 ps below this session's figure in r23, and 22.9 ps below
# it in r31, where no buffer came out. The shifts are taken from the
# session's own arrivals, with sign-off's choice of register.
proc reference_shift {clock corner} {
  set chosen [array names ::clock_arrival::chosen $clock,*]
  if {[llength $chosen] != 1} {
    utl::error FLW 939 "The session's port reference of $clock is not known ([llength $chosen] registers)"
  }
  set session $::clock_arrival::chosen([lindex $chosen 0])
  lassign [::clock_arrival::measure $clock] name pins means
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $corner]} {
      continue
    }
    set time [dict get $rising $name $corner]
    lappend ranked [list [expr {abs($time - [dict get $means $corner])}] [sta::get_full_name $pin] $time]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label time
  set own [dict get [::clock_arrival::at_vertex [lindex [$session vertices] 0] rise 1] $name $corner]
  set shift [expr {($time - $own) * 1e12}]
  set line [format "port reference of %s at %s: sign-off's %s, %+.1f ps from this session's %s" \
    $name $corner $label $shift [sta::get_full_name $session]]
  utl::info FLW 938 $line
  puts $::report $line
  return $shift
}
set setup_shift [reference_shift clk slow]
set hold_shift [reference_shift clk fast]
set margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10}]
# The pixel inputs keep a hold margin of their own. Their paths run from a
# port to a register of the top, so flat timing reads them as sign-off does,
# and the margin covers only this extraction against sign-off's (r43: the
# top's hold 1.4 ps below this round's margin). With the structure's longer
# latency their window at 5% derate leaves no room for the round's margin
# and a whole hold buffer (about 20 ps at SS, 10 ps at FF; r50).
set pixel_margin [expr {[info exists ::env(ECO_PIXEL_HOLD_MARGIN)] ? $::env(ECO_PIXEL_HOLD_MARGIN) : 4}]
set surplus 0
# The hold buffer nearest the register up its input's chain of buffers, each
# with one load: returns {buffer load_instance load_pin}, or {}. The chain
# can hold the input's own buffer (input*) among the hold buffers, which the
# search passes: in r50's scratch round the loop stopped there, with up to
# 31 ps of hold slack at FF left on inputs that missed setup by 36 ps.
proc nearest_hold_buffer {inst_name pin_name} {
  set block [ord::get_db_block]
  while {1} {
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
      return {}
    }
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      return {}
    }
    if {[string match hold* [$buffer getName]]} {
      return [list $buffer $inst_name $pin_name]
    }
    set inst_name [$buffer getName]
    set pin_name A
  }
}
foreach cell [get_cells u_pixel_path/input_*] {
  set data_pin [lindex [lsearch -inline -exact -index 1 [lmap pin [get_pins -of_objects $cell] {list $pin [get_property $pin lib_pin_name]}] D] 0]
  if {$data_pin eq ""} {
    continue
  }
  set register [[sta::sta_to_db_inst $cell] getName]
  while {[get_property $data_pin slack_max] - $setup_shift < 15} {
    lassign [nearest_hold_buffer $register D] buffer load_name load_pin
    if {$buffer eq ""} {
      break
    }
    set undo [list [$buffer getName] [[$buffer getMaster] getName] {*}[$buffer getLocation]]
    remove_delay $load_name $load_pin $buffer
    if {[get_property $data_pin slack_min] + $hold_shift < $pixel_margin} {
      lassign $undo name master x y
      set load [get_pins $load_name/$load_pin]
      insert_buffer -buffer_cell $master -load_pins $load -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name $name -net_name ${name}_net
      break
    }
    incr surplus
  }
}
set line "surplus hold buffers removed on the pixel inputs: $surplus"
utl::info FLW 956 $line
puts $report $line
report_state surplus

# A branch that now comes earlier can leave more hold buffers on its inputs
# than they need: setup repair sizes the path, before anything is locked.
# It removes no buffers, which crashed at the top (a segmentation fault in
# its slew estimate after a removal, r21).
if {[worst_slack -max -corner slow] < 0} {
  repair_timing -setup -setup_margin 0 -skip_buffer_removal -verbose
  report_state setup
}

# The pixel inputs whose hold meets their own margin are kept out of the
# hold repair at the round's margin: every net and buffer from the port to
# the register is dont_touch until the repair has run
proc pixel_input_chain {register} {
  set block [ord::get_db_block]
  set nets {}
  set cells {}
  set iterm [[$block findInst $register] findITerm D]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    lappend nets [$net getName]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
      break
    }
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      break
    }
    lappend cells [$buffer getName]
    set iterm [$buffer findITerm A]
  }
  return [list $nets $cells]
}
set kept_nets {}
set kept_cells {}
foreach cell [get_cells u_pixel_path/input_*] {
  set data_pin [lindex [lsearch -inline -exact -index 1 [lmap pin [get_pins -of_objects $cell] {list $pin [get_property $pin lib_pin_name]}] D] 0]
  if {$data_pin eq "" || [get_property $data_pin slack_min] + $hold_shift < $pixel_margin} {
    continue
  }
  lassign [pixel_input_chain [[sta::sta_to_db_inst $cell] getName]] chain_nets chain_cells
  lappend kept_nets {*}$chain_nets
  lappend kept_cells {*}$chain_cells
}
if {[llength $kept_nets]} {
  set_dont_touch [get_nets $kept_nets]
}
if {[llength $kept_cells]} {
  set_dont_touch [get_cells $kept_cells]
}
set line "pixel inputs kept out of the hold repair at their own margin of $pixel_margin ps: [llength $kept_nets] nets, [llength $kept_cells] buffers"
utl::info FLW 822 $line
puts $report $line

# Hold buffers, then legal places for them with every cell that was there
# before locked. The locks come after the repair, which buffers no net of a
# locked cell.
repair_timing -hold -hold_margin $margin -setup_margin 0 -verbose
if {[llength $kept_nets]} {
  unset_dont_touch [get_nets $kept_nets]
}
if {[llength $kept_cells]} {
  unset_dont_touch [get_cells $kept_cells]
}

# Registers on a branch net
#
# The tree builder can leave a register on a net that also feeds leaf
# buffers: in r31 one register at the far end of a 129 um net from a repeater
# (wire3978) saw 185.9 ps of clock slew at SS against sign-off's 60 ps. Such a
# register moves to the nearest leaf fed from the same net, whose registers
# sit near it and see a leaf buffer's edge. Its clock then comes a leaf
# buffer later, about 20 ps, so it moves only where every path through it
# has 40 ps of slack at least; otherwise it stays and is named. This comes
# after the measures above, since the branch net loses its extracted
# parasitics in this session once its pins change.
proc leaves_behind {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    for {set depth 0} {$depth < 16} {incr depth} {
      if {[drives_registers_only $inst]} {
        lappend leaves $inst
        break
      }
      set next [output_net $inst]
      if {$next eq "NULL"} {
        break
      }
      set loads [lmap other [$next getITerms] {expr {[$other isOutputSignal] ? [continue] : $other}}]
      if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        break
      }
      set inst [[lindex $loads 0] getInst]
    }
  }
  return $leaves
}
set moved_sinks 0
set kept_sinks {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set net [$clock getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]
      || [drives_registers_only [$driver getInst]]} {
    continue
  }
  set box [$clock getBBox]
  set nearest ""
  foreach leaf [leaves_behind $net] {
    set leaf_box [[$leaf findITerm Y] getBBox]
    set distance [expr {abs([$leaf_box xMin] - [$box xMin]) + abs([$leaf_box yMin] - [$box yMin])}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $leaf]
    }
  }
  set name [$inst getName]
  if {$nearest eq ""} {
    lappend kept_sinks $name
    utl::warn FLW 937 "Register $name on the branch net [$net getName] stays there: no leaf behind that net"
    continue
  }
  # The move shifts the register's clock by the leaf's output arrival less
  # its own, at each corner: a later clock takes that much setup from the
  # paths out of it and hold from the paths into it, an earlier one the
  # reverse. A register left on the branch net fails sign-off's clock slew
  # for certain (185.9 ps in r31), so it moves whatever this session
  # predicts, which overstates the shift: the branch net, rid of its farthest
  # load, comes out faster once routed again. The prediction is logged, and
  # the threshold-voltage round's flat timing judges the paths. In r36 a
  # fixed 40 ps of slack kept the register there at 37.1 ps; in r32 and r35
  # it moved at 40 ps or more and sign-off's slack passed.
  set leaf [lindex $nearest 1]
  set leaf_arrivals [pin_arrivals [$leaf findITerm Y]]
  set own_arrivals [pin_arrivals $clock]
  set shifts [lmap corner [dict keys $own_arrivals] {
    expr {[dict get $leaf_arrivals $corner] - [dict get $own_arrivals $corner]}}]
  set shift [tcl::mathfunc::max {*}$shifts]
  set later [expr {max(0.0, $shift)}]
  set earlier [expr {max(0.0, -[tcl::mathfunc::min {*}$shifts])}]
  set least 1e9
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "output"} {
      set least [expr {min($least, [get_property $pin slack_max] - $later, [get_property $pin slack_min] - $earlier)}]
    } elseif {[get_property $pin lib_pin_name] in {D SI SE}} {
      set least [expr {min($least, [get_property $pin slack_min] - $later, [get_property $pin slack_max] - $earlier)}]
    }
  }
  if {$least < 10} {
    utl::warn FLW 937 [format "Register %s moves off the branch net %s although this session predicts %.1f ps left on its paths (%+.1f ps); flat timing judges them" \
      $name [$net getName] $least $shift]
  }
  $clock disconnect
  $clock connect [[$leaf findITerm Y] getNet]
  incr moved_sinks
  set line [format "register %s moved from the branch net %s to leaf %s, %.1f um away, %+.1f ps later, %.1f ps left on its paths" \
    $name [$net getName] [$leaf getName] [expr {[lindex $nearest 0] / 1000.0}] $shift $least]
  utl::info FLW 936 $line
  puts $report $line
}
set line "registers on a branch net moved to a leaf: $moved_sinks, kept: [llength $kept_sinks]"
utl::info FLW 935 $line
puts $report $line

# Registers over the leaf wire rule, and registers with a slow clock edge
#
# A register far from its own leaf buffer clocks late at FF, since its wire's
# delay hardly shrinks there while the buffers' does: in r38 the register
# u_pixel_path/slice_data[31] stood 74 um from its leaf and clocked +40.4 ps
# from the mean at FF. Such a register moves onto the leaf within reach whose
# registers clock nearest its old leaf's others, or gets a leaf of its own; a
# register whose clock edge on the extracted wires is slower than
# CLOCK_PIN_SLEW_LIMIT at SS gets a leaf of its own beside it
# (flow/common/leaf_wires.tcl). Like the move above, this comes after the
# measures, since the changed nets lose their parasitics in this session.
lassign [keep_registers_near_leaves eco_hold $report 1 $::env(CLOCK_PIN_SLEW_LIMIT)] leaf_moves leaf_added
set line "registers over the leaf wire rule moved to a leaf within reach: $leaf_moves, given a leaf of their own: $leaf_added"
utl::info FLW 948 $line
puts $report $line

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
      && [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Where a crowded strip has no room left among the locked cells, the cells
# around the new ones may move too, and their nets are routed again; the
# cells that drive a clock net stay locked, so that the first round's clock
# trim keeps its wires
if {[catch {detailed_placement} message]} {
  set freed 0
  foreach inst $locked {
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {!$clock} {
      $inst setPlacementStatus PLACED
      incr freed
    }
  }
  utl::warn FLW 958 "Detailed placement with the old cells locked failed ($message); placing again with $freed of them free, the clock's cells locked"
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# Registers that legalisation took out of reach of a new leaf
if {$leaf_added} {
  lassign [keep_registers_near_leaves eco_hold_placed $report] leaf_moves leaf_added
  if {$leaf_added} {
    detailed_placement
  }
}
check_placement -verbose
report_state repaired

# Nets whose pins changed, or that touch a new, resized or moved cell, lose
# their wires and are routed again
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    dict set changed_cells $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set changed [expr {![dict exists $pins_of [$net getName]] || [dict get $pins_of [$net getName]] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
      set changed 1
    }
  }
  if {$changed} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental
global_connect
set line "[dict size $changed_cells] cells added, resized or moved; $rerouted routed nets routed again"
utl::info FLW 954 $line
puts $report $line

if {[info exists ::env(PRE_DETAIL_ROUTE_TCL)]} {
  source $::env(PRE_DETAIL_ROUTE_TCL)
}
set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_eco_hold_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_hold_maze.log -verbose 1]
source $::env(PROJECT_DIR)/scripts/eco_route.tcl
eco_detailed_route $route_arguments
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  eco_detailed_route $route_arguments
}
set violations 0
if {[file exists $::env(REPORTS_DIR)/5_eco_hold_drc.rpt]} {
  set drc [open $::env(REPORTS_DIR)/5_eco_hold_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $drc]]
  close $drc
}
puts $report "routing markers after the round: $violations"
if {$violations} {
  utl::warn FLW 955 "Detailed routing after the second round left $violations markers, which sign-off will judge"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_hold_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

close $report
report_leaf_wires eco_hold $::env(REPORTS_DIR)/5_eco_hold_leaf_wires.rpt 1
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
