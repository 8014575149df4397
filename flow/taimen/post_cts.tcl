# Leaves and partitions onto the mean arrival, port budgets against the tree, then repair

source $::env(COMMON_DIR)/port_registers.tcl
source $::env(TOP_DIR)/partition_clocks.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Registers over the leaf wire rule onto a leaf within reach, before the
# steps below balance the leaves
source $::env(COMMON_DIR)/leaf_wires.tcl
keep_registers_near_leaves tree ""
estimate_parasitics -placement
report_port_registers $::env(REPORTS_DIR)/4_port_registers_built.rpt
report_partition_clocks $::env(REPORTS_DIR)/4_partition_clocks_built.rpt

# Arrival at each leaf of the core clock's register tree, as the average
# over its registers at each corner, with the mean over the pixel port
# registers and over all registers (ps)
proc leaf_arrivals {} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  set leaves {}
  set port_times {}
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[string match {u_pixel_path/pix_out_*} [$inst getName]]} {
      dict for {corner time} $corners {
        dict lappend port_times $corner [expr {$time * 1e12}]
      }
    }
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    dict for {corner time} $corners {
      dict lappend leaves [[$driver getInst] getName] $corner [expr {$time * 1e12}]
    }
  }
  set average {{values} {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}}
  set arrivals {}
  dict for {leaf values} $leaves {
    set by_corner {}
    foreach {corner time} $values {
      dict lappend by_corner $corner $time
    }
    dict set arrivals $leaf [dict map {corner times} $by_corner {apply $average $times}]
  }
  return [list [dict map {corner times} $port_times {apply $average $times}] \
    [dict map {corner mean} $means {expr {$mean * 1e12}}] $arrivals]
}

# A buffer ahead of a pin, at the pin
proc delay_ahead {inst_name pin_name master name} {
  set box [[[[ord::get_db_block] findInst $inst_name] findITerm $pin_name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  insert_buffer -buffer_cell $master -load_pins [get_pins "$inst_name/$pin_name"] \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net
}

proc undo_delay {inst_name pin_name} {
  set pin [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
  set net [$pin getNet]
  set buffer [[$net getFirstOutput] getInst]
  set feed [[$buffer findITerm A] getNet]
  $pin disconnect
  $pin connect $feed
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# The tree reaches the south strip's leaves over a wire of about 100 um
# from a buffer in the middle of the die, whose delay shrinks less at the
# fast corner than a buffer's: those port registers were up to 32 ps early
# at SS and 18 ps late at FF against the mean. Leaves in a strip that hang
# on a net driven from more than 20 um away get a buffer of their own there.
foreach {strip pattern} {south u_pixel_path/pix_out_*} {
  set feeds {}
  foreach cell [get_cells $pattern] {
    set clock [[sta::sta_to_db_inst $cell] findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set leaf [[[$clock getNet] getFirstOutput] getInst]
    set input [$leaf findITerm A]
    if {$input ne "NULL"} {
      dict set feeds [[$input getNet] getName] [$leaf getName] 1
    }
  }
  set count 0
  dict for {net_name leaves} $feeds {
    set xs {}
    set ys {}
    foreach leaf [dict keys $leaves] {
      set box [[[[ord::get_db_block] findInst $leaf] findITerm A] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2000.0}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set driver [[[ord::get_db_block] findNet $net_name] getFirstOutput]
    if {abs([lindex [[$driver getInst] getLocation] 1] / 1000.0 - $y) > 20} {
      insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins [lmap leaf [dict keys $leaves] {get_pins $leaf/A}] \
        -location [list $x $y] -buffer_name ${strip}_strip_feed_$count -net_name ${strip}_strip_feed_${count}_net
      incr count
    }
  }
  utl::info FLW 992 "Buffers at the $strip strip's leaves: $count"
}

# North strip on a branch of its own
#
# On the tree builder's H-tree the north strip hung on about 300 um of clock
# wire from the middle of the die. Wire delay hardly shrinks at FF, so its
# registers clocked 43 ps after the mean at FF and 16 ps before it at SS,
# and the pixel inputs' hold and setup could not both be met. The strip now
# takes its clock from the tree's first split, over repeaters about 70 um
# apart, behind delay buffers. Its cells are RVT, whose delay grows more
# from FF to SS than the LVT tree's, so that the strip is not early at SS
# where it is on time at FF.
proc sink_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

# A leaf within 20 um of its input register is in the strip. A register on
# a leaf elsewhere (input_data[37] hung on a leaf in the channel 100 um to
# the south) moves to the strip's leaf nearest to it.
set block [ord::get_db_block]
set north_registers {}
set north_leaves {}
foreach cell [get_cells u_pixel_path/input_*] {
  set clock [[sta::sta_to_db_inst $cell] findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set leaf [[[$clock getNet] getFirstOutput] getInst]
  set clock_pin [lsearch -inline -exact -index 1 [lmap pin [get_pins -of_objects $cell] {list $pin [get_property $pin lib_pin_name]}] CLK]
  lappend north_registers [list $clock $leaf [lindex $clock_pin 0]]
  if {abs([lindex [$leaf getLocation] 1] - [lindex [[$clock getInst] getLocation] 1]) < 20000} {
    dict set north_leaves $leaf 1
  }
}
set north_leaves [dict keys $north_leaves]
set strays 0
foreach entry $north_registers {
  lassign $entry clock leaf clock_pin
  if {$leaf in $north_leaves} {
    continue
  }
  set register_x [lindex [[$clock getInst] getLocation] 0]
  set nearest [lindex [lsort -real -index 0 [lmap candidate $north_leaves {
    list [expr {abs([lindex [$candidate getLocation] 0] - $register_x)}] $candidate
  }]] 0 1]
  disconnect_pin [get_nets [[$clock getNet] getName]] $clock_pin
  connect_pin [get_nets [[[$nearest findITerm Y] getNet] getName]] $clock_pin
  incr strays
}
set north_leaf_names [dict create]
foreach leaf $north_leaves {
  dict set north_leaf_names [$leaf getName] 1
}

# Tree nets from the clock port down to the first north leaf
set tree_nets {}
set inst [lindex $north_leaves 0]
while {1} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    utl::error FLW 970 "[$inst getName] on the north strip's clock path is no buffer"
  }
  set net [$input getNet]
  set tree_nets [linsert $tree_nets 0 $net]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    break
  }
  set inst [$driver getInst]
}
set tap ""
foreach net [lrange $tree_nets 1 end] {
  if {[sink_count $net] > 1} {
    set tap $net
    break
  }
}
if {$tap eq ""} {
  utl::error FLW 971 "No split on the north strip's clock path"
}

# Leaves onto the split, and the branches that fed them out
set old_nets {}
foreach leaf $north_leaves {
  set input [$leaf findITerm A]
  dict set old_nets [[$input getNet] getName] 1
  disconnect_pin [get_nets [[$input getNet] getName]] [get_pins [$leaf getName]/A]
  connect_pin [get_nets [$tap getName]] [get_pins [$leaf getName]/A]
}
set removed 0
foreach name [dict keys $old_nets] {
  set net [$block findNet $name]
  while {$net ne "NULL" && $net ne $tap && [sink_count $net] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set feed [[$inst findITerm A] getNet]
    delete_instance [get_cells [$inst getName]]
    delete_net [get_nets $name]
    set name [$feed getName]
    incr removed
    set net $feed
  }
}

estimate_parasitics -placement

# Feed buffer among the leaves, repeaters back to the split
set xs {}
set ys {}
foreach leaf $north_leaves {
  set box [[$leaf findITerm A] getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}
set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
insert_buffer -buffer_cell BUFx24_ASAP7_75t_R -load_pins [lmap leaf $north_leaves {get_pins [$leaf getName]/A}] \
  -location [list $x $y] -buffer_name north_strip_feed -net_name north_strip_feed_net
proc driver_of {inst} {
  [[[$inst findITerm A] getNet] getFirstOutput] getInst
}
set north_branch_start [driver_of [lindex $north_leaves 0]]
lassign [[[$tap getFirstOutput] getInst] getLocation] tap_x tap_y
set tap_x [expr {$tap_x / 1000.0}]
set tap_y [expr {$tap_y / 1000.0}]
set repeaters [expr {int((abs($x - $tap_x) + abs($y - $tap_y)) / 70.0)}]
for {set index $repeaters} {$index > 0} {incr index -1} {
  set fraction [expr {double($index) / ($repeaters + 1)}]
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_R -load_pins [get_pins [$north_branch_start getName]/A] \
    -location [list [expr {$tap_x + $fraction * ($x - $tap_x)}] [expr {$tap_y + $fraction * ($y - $tap_y)}]] \
    -buffer_name north_strip_repeater_$index -net_name north_strip_repeater_${index}_net
  set north_branch_start [driver_of $north_branch_start]
}
utl::info FLW 972 [format "North strip: %d leaves from %s, %d registers moved to them, %d buffers of the old branches removed, %d repeaters" \
  [llength $north_leaves] [$tap getName] $strays $removed $repeaters]

# The repeaters can only stand in the channels between the partitions, so
# the branch is legalised before it is measured
detailed_placement

# The tree builder clocks the registers near the root up to 90 ps ahead of
# the pixel port registers at the north and south edges, whose budgets need
# them near the mean. Each leaf gets the number of delay buffers in front
# that brings it closest to the mean at its worse corner: the port
# registers' mean in the first round, then that of all registers, which
# those buffers move. The edges' long wires speed up less at the fast corner
# than these buffers do, so a leaf balanced at one corner alone stays up to
# 30 ps early at the other. Each round measures again, and takes the
# buffer's delay at each corner from the rounds before.
set buffer_delay {slow 15.0 fast 9.0}
set balance_pass ""
set balance_leaves {
for {set round 0} {$round < 6} {incr round} {
  lassign [leaf_arrivals] port_means all_means before
  set targets [expr {$round == 0 ? $port_means : $all_means}]
  set added {}
  set inserted 0
  dict for {leaf arrivals} $before {
    if {[dict exists $north_leaf_names $leaf]} {
      continue
    }
    set offsets [dict map {corner time} $arrivals {expr {$time - [dict get $targets $corner]}}]
    set best 0
    set best_worst [tcl::mathfunc::max {*}[lmap value [dict values $offsets] {expr {abs($value)}}]]
    for {set count 1} {$count <= 8} {incr count} {
      set worst [tcl::mathfunc::max {*}[lmap {corner value} $offsets {
        expr {abs($value + $count * [dict get $buffer_delay $corner])}
      }]]
      if {$worst < $best_worst - 3} {
        set best $count
        set best_worst $worst
      }
    }
    for {set step 0} {$step < $best} {incr step} {
      delay_ahead $leaf A BUFx2_ASAP7_75t_L "${leaf}_delay_${balance_pass}${round}_$step"
    }
    dict set added $leaf $best
    incr inserted $best
  }
  utl::info FLW 989 "Leaf balancing round $round: $inserted delay buffers"
  if {!$inserted} {
    break
  }

  # Delay of one buffer at each corner, from the leaves that got buffers
  set after [lindex [leaf_arrivals] 2]
  dict for {corner delay} $buffer_delay {
    set moved 0.0
    set count 0
    dict for {leaf number} $added {
      if {$number} {
        set moved [expr {$moved + [dict get $after $leaf $corner] - [dict get $before $leaf $corner]}]
        incr count $number
      }
    }
    if {$count} {
      dict set buffer_delay $corner [expr {max(2.0, $moved / $count)}]
    }
  }
  utl::info FLW 991 [format "Delay buffer at SS %.1f ps, at FF %.1f ps" {*}[dict values $buffer_delay]]
}
}
eval $balance_leaves

# Late leaves onto an earlier feed
#
# The tree builder can feed a leaf from far away. In r43 it fed
# clkbuf_leaf_31_clk_regs, which stands alone in the west strip, over two
# wires of 180 and 155 um through repeaters of its wire repair in the
# north-east; after the balancing above the leaf's twelve registers clocked
# 82 ps after the mean at SS and 94 ps after it at FF, and still 45 ps after
# it at FF in the clock check across the levels. The balancing can only
# delay a leaf. So a leaf more than 20 ps late at both corners is tried on
# each clock net of its root with a pin within 80 um of it, other than a net
# that reaches registers or a partition, a partition's clock chain or the
# north strip, and takes the one that makes it least late while it stays
# less than 110 ps early at SS. Each trial is measured, not predicted, and
# only a gain of more than 10 ps is kept. The balancing, held above as a
# script for that reason, then runs again and delays what came early (its
# buffers named with a "b" before the round). In scratch on r43's layout
# (r46) the leaf then clocked -6 ps at SS and +23 ps at FF from the mean
# after the first ECO round, and the rule's copy beside it -15 and +20 ps.
proc leaf_offsets_from {arrivals leaf means} {
  dict map {corner time} [dict get $arrivals $leaf] {expr {$time - [dict get $means $corner]}}
}
proc lateness {offsets} {
  if {[dict get $offsets slow] < -110} {
    return 1e9
  }
  tcl::mathfunc::max {*}[dict values $offsets]
}
proc feed_candidates {leaf limit} {
  set block [ord::get_db_block]
  set pin [[$block findInst $leaf] findITerm A]
  set own [$pin getNet]
  set root [leaf_wires::root $own]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $own} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_name [[$driver getInst] getName]
    if {[string match *_clock_* $driver_name] || [string match north_strip_* $driver_name]
        || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set nearest 1e9
    set usable 1
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isOutputSignal] && ([[$load getMaster] isSequential] || [[$load getMaster] isBlock]
          || [string match north_strip_* [$load getName]])} {
        set usable 0
        break
      }
      set nearest [expr {min($nearest, [leaf_wires::distance $pin $iterm])}]
    }
    if {$usable && $nearest <= $limit && [leaf_wires::root $net] eq $root} {
      lappend found $net
    }
  }
  return $found
}
lassign [leaf_arrivals] port_means all_means arrivals
set refed 0
set late_count 0
dict for {leaf times} $arrivals {
  if {[dict exists $north_leaf_names $leaf]} {
    continue
  }
  set offsets [leaf_offsets_from $arrivals $leaf $all_means]
  if {[tcl::mathfunc::min {*}[dict values $offsets]] <= 20} {
    continue
  }
  incr late_count
  set pin [[[ord::get_db_block] findInst $leaf] findITerm A]
  set old_feed [$pin getNet]
  set best [list [lateness $offsets] $old_feed $offsets]
  foreach net [feed_candidates $leaf 80.0] {
    $pin disconnect
    $pin connect $net
    lassign [leaf_arrivals] trial_ports trial_means trial
    set trial_offsets [leaf_offsets_from $trial $leaf $trial_means]
    if {[lateness $trial_offsets] < [lindex $best 0]} {
      set best [list [lateness $trial_offsets] $net $trial_offsets]
    }
    $pin disconnect
    $pin connect $old_feed
  }
  lassign $best score net best_offsets
  if {$net ne $old_feed && $score < [lateness $offsets] - 10} {
    $pin disconnect
    $pin connect $net
    incr refed
    utl::info FLW 915 [format "leaf %s late by %s ps: fed from %s (driven by %s), then %s ps" $leaf \
      [dict map {corner offset} $offsets {format %.1f $offset}] [$net getName] [[[$net getFirstOutput] getInst] getName] \
      [dict map {corner offset} $best_offsets {format %.1f $offset}]]
  } else {
    utl::warn FLW 914 [format "leaf %s late by %s ps: no clock net of its root within 80 um makes it less late" $leaf \
      [dict map {corner offset} $offsets {format %.1f $offset}]]
  }
}
utl::info FLW 916 "Late leaves: $late_count, given an earlier feed: $refed"
if {$refed} {
  set balance_pass b
  eval $balance_leaves
}

# Repeaters on the partitions' clock wires
#
# The tree builder reaches the slices over clock wires of up to 133 um from
# one SLVT buffer in the west strip. Wire delay hardly changes from FF to SS
# while the mean's buffers slow down by 1.58 times, so those slices came out
# early at SS and late at FF by up to 20 ps apart, more than a chain at the
# pin could take back within their port registers' window (r24). Each
# partition's clock pin that lies more than 40 um from its driver gets an RVT
# repeater of its own halfway along, which turns most of that wire into
# buffer delay that scales with the corners.
set partition_repeaters 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set pin_box [$pin getBBox]
  set driver_box [$driver getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2000.0}]
  set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2000.0}]
  set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2000.0}]
  if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) <= 40} {
    continue
  }
  set name [$inst getName]_clock_repeater
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins [$inst getName]/clk] \
    -location [list [expr {($pin_x + $driver_x) / 2}] [expr {($pin_y + $driver_y) / 2}]] \
    -buffer_name $name -net_name ${name}_net
  incr partition_repeaters
}
utl::info FLW 977 "Partition clock wires given a repeater halfway: $partition_repeaters"
detailed_placement

# Partitions onto the mean. Their own insertion delay, from their views,
# puts their registers after the pin, so a partition early at either corner
# gets buffers ahead of its clock pin while they bring its worse corner closer. The
# first buffer in front of a long wire takes the pin's load off it and can
# make the pin earlier (u_slice3 by 12 ps at SS and 43 ps at FF), so buffers
# that don't help are kept if up to three more behind them do. The partitions share the tree's last wires, so the
# round over them is repeated until none takes another buffer.
proc partition_offset {name} {
  estimate_parasitics -placement
  set offsets [lmap row [lindex [partition_clock_offsets] 1] {
    if {[lindex $row 0] ne $name} continue
    lindex $row 4
  }]
  return [list [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}[lmap value $offsets {expr {abs($value)}}]]]
}
set partition_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set partition_buffers [$inst getName] 0
  }
}
for {set round 0} {$round < 4} {incr round} {
  set inserted 0
  foreach name [dict keys $partition_buffers] {
    set count [dict get $partition_buffers $name]
    lassign [partition_offset $name] earliest worst
    while {$earliest < -10 && $worst > 10 && $count < 12} {
      set step 0
      while {$step < 4} {
        delay_ahead $name clk BUFx4_ASAP7_75t_L "${name}_clock_delay_[expr {$count + $step}]"
        incr step
        lassign [partition_offset $name] trial_earliest trial_worst
        if {$trial_worst < $worst} {
          break
        }
      }
      if {$trial_worst >= $worst} {
        for {} {$step > 0} {incr step -1} {
          undo_delay $name clk
        }
        break
      }
      lassign [list $trial_earliest $trial_worst] earliest worst
      incr count $step
      incr inserted $step
    }
    dict set partition_buffers $name $count
    utl::info FLW 990 [format "%s: %d delay buffers ahead of its clock pin, %.1f ps from the mean" $name $count $worst]
  }
  if {!$inserted} {
    break
  }
}
# Delay buffers at the head of the north branch, while they bring its
# registers nearer the mean at the worse corner. The RVT buffer's delay
# grows from FF to SS about as the mean does, so the count sets both.
proc north_offsets {} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  set times {}
  dict for {pin corners} $pins {
    if {[string match {u_pixel_path/input_*} [get_full_name [$pin instance]]]} {
      dict for {corner time} $corners {
        dict lappend times $corner [expr {($time - [dict get $means $corner]) * 1e12}]
      }
    }
  }
  dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}
}
proc north_score {offsets} {
  tcl::mathfunc::max {*}[lmap value [dict values $offsets] {expr {abs($value)}}]
}
set offsets [north_offsets]
utl::info FLW 973 "North strip before delay buffers: $offsets ps from the mean"
set north_delays 0
while {$north_delays < 16} {
  lassign [$north_branch_start getLocation] start_x start_y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins [$north_branch_start getName]/A] \
    -location [list [expr {$start_x / 1000.0}] [expr {$start_y / 1000.0}]] \
    -buffer_name north_strip_delay_$north_delays -net_name north_strip_delay_${north_delays}_net
  set trial [north_offsets]
  utl::info FLW 974 "North strip with [expr {$north_delays + 1}] delay buffers: $trial ps from the mean"
  if {[north_score $trial] >= [north_score $offsets]} {
    undo_delay [$north_branch_start getName] A
    break
  }
  set north_branch_start [driver_of $north_branch_start]
  set offsets $trial
  incr north_delays
}
utl::info FLW 975 "North strip: $north_delays delay buffers, then $offsets ps from the mean"

estimate_parasitics -placement
report_port_registers $::env(REPORTS_DIR)/4_port_registers.rpt
report_partition_clocks $::env(REPORTS_DIR)/4_partition_clocks.rpt

# Port budgets count from the mean clock arrival, which the tree now sets.
# A new create_clock drops the exceptions that name the clock, so the
# crossings are read again after the flow's SDC.
set ::clock_tree_built 1
source $::env(TOP_SDC)
source $::env(CROSSINGS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold repair against the tree, then legal places for the new cells
source $::env(TOP_DIR)/hold_buffers.tcl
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
