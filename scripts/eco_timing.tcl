# Timing ECO on a routed level: hold, and setup where routing took it below zero

source $::env(SCRIPTS_DIR)/load.tcl
# A partition times its data inputs at the input transition budget of its own
# SDC (ports.sdc, timed_input_edge). The routed SDC gives every input a
# driving cell, which would override that transition, so a partition loads
# its database with an empty SDC and reads only its own below.
if {[info exists ::env(PARTITION_SDC)]} {
  close [open $::env(RESULTS_DIR)/5_eco_empty.sdc w]
  load_design 5_3_fillcell.odb 5_eco_empty.sdc
} else {
  load_design 5_3_fillcell.odb 5_route.sdc
}
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# The level's own global-route and detailed-route layer settings, as the
# flow used them (the top keeps M7 open over the partitions this way)
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

# Port budgets count from the mean clock arrival of the built tree. A
# partition reads its own SDC, the top its flow SDC and the crossings.
set ::clock_tree_built 1
if {[info exists ::env(PARTITION_SDC)]} {
  set timed_input_edge 1
  source $::env(PARTITION_SDC)
} else {
  source $::env(TOP_SDC)
  source $::env(CROSSINGS_SDC)
}
set_propagated_clock [all_clocks]

# Parasitics from scripts/eco_extract.tcl, read at each corner, as sign-off
# times each corner on its own. This session never extracts, since extraction
# leaves the wires in a form that the router and the DRC checker read as
# shorts and min-area faults.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco.spef
}

# Clock shares on the routed and extracted layout as routed (written, never
# stopping), then the trim of the distribution's chains by threshold voltage
# (flow/common/clock_trim.tcl), which keeps every wire, and the shares as
# trimmed, which stop the round on a share over its budget where
# CLOCK_SHARES_ROUTED_STOP is set
if {[info exists ::env(PARTITION_SDC)]} {
  source $::env(COMMON_DIR)/clock_shares.tcl
  report_clock_shares $::env(REPORTS_DIR)/5_clock_shares_routed.rpt routed 0
  source $::env(COMMON_DIR)/clock_trim.tcl
  clock_trim::partition $::env(REPORTS_DIR)/5_clock_trim.rpt "on the routed, extracted layout"
  report_clock_shares $::env(REPORTS_DIR)/5_clock_shares.rpt "routed and trimmed" $::env(CLOCK_SHARES_ROUTED_STOP)
} else {
  source $::env(TOP_DIR)/clock_shares.tcl
  report_top_clock_shares $::env(REPORTS_DIR)/5_clock_shares_routed.rpt routed 0
  source $::env(TOP_DIR)/clock_trim.tcl
  clock_trim::top $::env(REPORTS_DIR)/5_clock_trim.rpt "on the routed, extracted layout"
  report_top_clock_shares $::env(REPORTS_DIR)/5_clock_shares.rpt "routed and trimmed" $::env(CLOCK_SHARES_ROUTED_STOP)
}

# The hold margin covers the gap between this extraction and sign-off's and
# hold inside a partition reading a few ps worse in flat timing
set margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 8}]
set threshold [expr {[info exists ::env(ECO_HOLD_THRESHOLD)] ? $::env(ECO_HOLD_THRESHOLD) : 3}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
# A partition repairs setup below the margin: its inputs' setup at the budget
# edge read 4 ps worse in make check-input-edges, on the final extraction,
# than in this round (r30). The top repairs it only below zero.
set setup_trigger [expr {[info exists ::env(PARTITION_SDC)] ? $setup_margin : 0}]

proc report_slack {label} {
  set line [format "%-8s setup WNS at SS %7.1f ps, hold WNS at SS %7.1f ps, at FF %7.1f ps, hold endpoints failing %d" \
    $label [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast] \
    [sta::endpoint_violation_count min]]
  utl::info FLW 990 $line
  return $line
}

set before [report_slack before]
# Registers over the leaf wire rule (flow/common/leaf_wires.tcl) need the
# round even where timing is met
source $::env(COMMON_DIR)/leaf_wires.tcl
report_leaf_wires eco_before $::env(REPORTS_DIR)/5_eco_leaf_wires_before.rpt 1 0
set far_registers [llength [lmap row [leaf_wire_rows] {expr {[lindex $row 0] > [leaf_wire_limit] ? 1 : [continue]}}]]
set slow_clocks [slow_clock_pins $::env(CLOCK_PIN_SLEW_LIMIT)]
if {[llength $slow_clocks]} {
  utl::info FLW 907 [format "%d registers see a clock edge over %s ps on the extracted wires, worst %.1f ps (%s)" \
    [llength $slow_clocks] $::env(CLOCK_PIN_SLEW_LIMIT) {*}[lindex $slow_clocks 0]]
}
set worst_hold [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
set worst_setup [worst_slack -max -corner slow]
set slew_violations [sta::max_slew_violation_count]
set report [open $::env(REPORTS_DIR)/5_eco_timing.rpt w]
puts $report $before

puts $report "slew violations: $slew_violations"

# Nets that detailed routing left with a marker are routed again as well
set marked_nets [dict create]
if {[file exists $::env(REPORTS_DIR)/5_route_drc.rpt]} {
  set drc [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  foreach line [split [read $drc] "\n"] {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    foreach word [regexp -all -inline {\S+} $line] {
      if {[string match net:* $word]} {
        dict set marked_nets [string map {\\ {}} [string range $word 4 end]] 1
      }
    }
  }
  close $drc
}
puts $report "nets with routing markers: [dict size $marked_nets]"
puts $report "registers over the leaf wire rule: $far_registers"
puts $report "registers with a clock edge over $::env(CLOCK_PIN_SLEW_LIMIT) ps: [llength $slow_clocks]"
if {$worst_hold >= $threshold && $worst_setup >= $setup_trigger && $slew_violations == 0 && [dict size $marked_nets] == 0
    && $far_registers == 0 && [llength $slow_clocks] == 0} {
  utl::info FLW 991 "Hold is at least $threshold ps at both corners, setup and slew are met; no ECO"
  puts $report "no ECO: hold at least $threshold ps at both corners, setup and slew met"
  close $report
  report_leaf_wires eco $::env(REPORTS_DIR)/5_eco_leaf_wires.rpt 1
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# Cells before the edit, and the pins of each routed net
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

# Slew first, then setup, then hold buffers, then legal places
remove_fillers
global_route -start_incremental

# A partition input that a constant drives gets a tie cell of its own beside
# its pin. The synthesised tie cells each drove one input of every partition
# across the west strip, with edges of up to 362 ps at the slice's pins in
# sign-off, against the partitions' 150 ps budget (r30). The step takes the
# hardened partitions' inputs alone, which the level names in
# PARTITION_MASTERS (the top); a level without it has none. An SRAM macro's
# tied inputs keep their tie cells: no edge budget applies to them beyond
# their own Liberty limit, which sign-off checks, and in r38 the step gave
# the slice's 92 tied write-mask inputs a tie cell each for no gain.
set partition_masters [expr {[info exists ::env(PARTITION_MASTERS)] ? $::env(PARTITION_MASTERS) : {}}]
set split_ties 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set tie_master [[$driver getInst] getMaster]
  set tie_port [[$driver getMTerm] getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ni $partition_masters || ![$iterm isInputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    set name [string map {[ _ ] _} "[$inst getName]_[[$iterm getMTerm] getName]_tie"]
    set tie [odb::dbInst_create $block $tie_master $name]
    $tie setLocation [expr {([$box xMin] + [$box xMax]) / 2 - [$tie_master getWidth] - 200}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $tie_net
    [$tie findITerm $tie_port] connect $tie_net
    incr split_ties
  }
}
if {$split_ties} {
  utl::info FLW 931 "Partition inputs given a tie cell of their own: $split_ties"
  puts $report "partition inputs given a tie cell of their own: $split_ties"
}
if {$slew_violations} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
}
# A level whose later round repairs setup sets ECO_SETUP to 0
# Its buffering builds trees from the global routes, and in the fourth
# clean run of release 1.1 it stopped on a slice net whose routes reached
# one of its 38 pins (RSZ-0074); the repair then goes on without buffering
if {$worst_setup < $setup_trigger && (![info exists ::env(ECO_SETUP)] || $::env(ECO_SETUP))} {
  if {[catch {repair_timing -setup -setup_margin $setup_margin -verbose} message]} {
    utl::warn FLW 823 "Setup repair stopped ($message); repairing again without buffering"
    puts $report "setup repair stopped ($message) and ran again without buffering"
    repair_timing -setup -setup_margin $setup_margin -skip_buffering -verbose
  }
}
repair_timing -hold -hold_margin $margin -setup_margin 0 -verbose
# Registers over the leaf wire rule, or with a clock edge over
# CLOCK_PIN_SLEW_LIMIT on the extracted wires, onto a leaf within reach or a
# leaf of their own (flow/common/leaf_wires.tcl)
lassign [keep_registers_near_leaves eco $report 1 $::env(CLOCK_PIN_SLEW_LIMIT)] leaf_moves leaf_added

# Legal places for the new and resized cells, with every other cell locked,
# as in the top's second round. Unlocked, the limiter's round moved 595
# cells and routed 944 nets again, among them the leaf net of
# clkbuf_leaf_3_clk_regs, whose new route clocked u_settings/first_seen[2]
# 72 ps after the register that feeds it at FF (hold -24.1 ps, a87fbe5).
# Where the locked cells leave no room, the rest may move as well, but for
# the cells that drive a clock net.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
proc legalise_new_cells {} {
  upvar #0 cells cells
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
        && [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # The clock distribution's cells stay locked even then, since a moved
  # buffer's wires are routed again and undo the clock trim on them (in
  # r50 the top's first round placed one repair buffer only with the old
  # cells free)
  if {[catch {detailed_placement} message]} {
    set freed 0
    foreach inst $locked {
      if {![drives_clock $inst]} {
        $inst setPlacementStatus PLACED
        incr freed
      }
    }
    utl::warn FLW 908 "Detailed placement with the old cells locked failed ($message); placing again with $freed of them free, the clock's cells locked"
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalise_new_cells
# A new leaf that legalisation took out of reach of its registers
lassign [keep_registers_near_leaves eco_placed $report] moves_placed added_placed
if {$added_placed} {
  legalise_new_cells
}
check_placement -verbose

# Nets whose pins changed, or whose cells were added, resized or moved, lose
# their wires and are routed again; the rest keep theirs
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
  set changed [expr {![dict exists $pins_of [$net getName]] || [dict get $pins_of [$net getName]] ne [net_pins $net]
    || [dict exists $marked_nets [string map {\\ {}} [$net getName]]]}]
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
set added [llength [lmap name [dict keys $changed_cells] {expr {[dict exists $cells $name] ? [continue] : $name}}]]
utl::info FLW 992 "[dict size $changed_cells] cells added, resized or moved ($added added), $rerouted routed nets routed again"
puts $report "cells added, resized or moved: [dict size $changed_cells] ($added added); routed nets routed again: $rerouted"

if {[info exists ::env(PRE_DETAIL_ROUTE_TCL)]} {
  source $::env(PRE_DETAIL_ROUTE_TCL)
}
set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1]
source $::env(PROJECT_DIR)/scripts/eco_route.tcl
eco_detailed_route $route_arguments
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  eco_detailed_route $route_arguments
}
set violations 0
if {[file exists $::env(REPORTS_DIR)/5_eco_drc.rpt]} {
  set drc [open $::env(REPORTS_DIR)/5_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $drc]]
  close $drc
}
puts $report "routing markers after the ECO: $violations"
if {$violations} {
  utl::warn FLW 993 "Detailed routing after the ECO left $violations markers, which sign-off will judge"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

close $report
report_leaf_wires eco $::env(REPORTS_DIR)/5_eco_leaf_wires.rpt 1
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
