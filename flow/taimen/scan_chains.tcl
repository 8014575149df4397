# Top's own scan chains, stitched by location after global placement
#
# Bits 93 to 100 shift on clk and 101 to 103 on pclk, so each clock's scan
# flip-flops are cut into horizontal bands of equal count, one a chain. Each
# band is walked as a loop, east along its lower half and back west along its
# upper half, and the chain runs once round it from its pins' nearest point.
# SDFH has only QN, so every stage inverts the shifted bit.

set block [ord::get_db_block]
set chain_bits [dict create clk {93 94 95 96 97 98 99 100} pclk {101 102 103}]

proc pin_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 960 "No port $name"
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flip-flops of each clock
set domains [dict create]
set owner [dict create]
dict for {clock bits} $chain_bits {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $owner [$inst getName]]} {
      utl::error FLW 961 "[$inst getName] is clocked by both [dict get $owner [$inst getName]] and $clock"
    }
    dict set owner [$inst getName] $clock
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  dict set domains $clock $flops
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $owner [$inst getName]]} {
      utl::error FLW 962 "Scan flip-flop [$inst getName] is on neither clk nor pclk"
    }
  }
}

# A synchroniser's first stage may not end a chain, because its output
# would then leave the synchroniser for a port
proc first_stage {inst} {
  string match {*_sync/stage1*} [$inst getName]
}

# Chains of each clock in the order of their pins from south to north, bands
# from south to north
set members [dict create]
dict for {clock bits} $chain_bits {
  set pin_heights {}
  foreach bit $bits {
    set in_y [lindex [pin_centre "scan_in\[$bit\]"] 1]
    set out_y [lindex [pin_centre "scan_out\[$bit\]"] 1]
    lappend pin_heights [list $bit [expr {($in_y + $out_y) / 2}]]
  }
  set chain_order [lmap entry [lsort -real -index 1 $pin_heights] {lindex $entry 0}]

  set flops [lsort -real -index 2 [lsort -real -index 1 [dict get $domains $clock]]]
  set total [llength $flops]
  set chains [llength $bits]
  set start 0
  for {set band 0} {$band < $chains} {incr band} {
    set end [expr {($band + 1) * $total / $chains}]
    set band_flops [lrange $flops $start [expr {$end - 1}]]
    set start $end
    set half [expr {([llength $band_flops] + 1) / 2}]
    set outward [lsort -real -index 1 [lrange $band_flops 0 [expr {$half - 1}]]]
    set inward [lsort -real -decreasing -index 1 [lrange $band_flops $half end]]
    set loop [concat $outward $inward]

    # The loop closes on itself, so it is opened at the register nearest the
    # chain's pins, which then ends the chain
    set bit [lindex $chain_order $band]
    lassign [pin_centre "scan_out\[$bit\]"] pin_x pin_y
    set nearest 0
    set best 1e30
    for {set index 0} {$index < [llength $loop]} {incr index} {
      lassign [lindex $loop $index] inst x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $index
      }
    }
    set loop [concat [lrange $loop [expr {$nearest + 1}] end] [lrange $loop 0 $nearest]]
    set chain_flops [lmap entry $loop {lindex $entry 0}]

    set last [expr {[llength $chain_flops] - 1}]
    for {set index $last} {$index >= 0 && [first_stage [lindex $chain_flops $index]]} {incr index -1} {}
    if {$index < 0} {
      utl::error FLW 963 "Chain $bit holds only synchroniser first stages"
    }
    if {$index != $last} {
      set swap [lindex $chain_flops $index]
      lset chain_flops $index [lindex $chain_flops $last]
      lset chain_flops $last $swap
    }
    dict set members $bit $chain_flops
  }
}

# Ports. The RTL ties the top's scan_out bits low, so those tie cells go, and
# every scan port gets its own buffer beside the pin.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
proc port_buffer {name port input_net output_net} {
  upvar buffer_master master
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  set core [$block getCoreArea]
  lassign [pin_centre $port] x y
  $buffer setLocation [$core xMin] [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain scan_in scan_out clock flip-flops, then the flip-flops from scan_in to scan_out (netlist names)"
puts $report "# Each SI takes the QN of the flip-flop before it, so the chain inverts at every stage."
foreach bit [lsort -integer [dict keys $members]] {
  set chain_flops [dict get $members $bit]
  if {[llength $chain_flops] > 250} {
    utl::error FLW 964 "Scan chain $bit would hold [llength $chain_flops] flip-flops"
  }

  # Input port to the first SI
  set in_net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$bit"]
    [$block findBTerm "scan_in\[$bit\]"] connect $in_net
  }
  if {[llength [$in_net getITerms]]} {
    utl::error FLW 965 "scan_in\[$bit\] already has loads"
  }
  set net [odb::dbNet_create $block "scan_in_buffered_$bit"]
  port_buffer "scan_in_buffer_$bit" "scan_in\[$bit\]" $in_net $net

  # Flip-flop to flip-flop
  foreach inst $chain_flops {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }

  # Last QN to the output port, in place of the tie cell
  set out_net [[$block findBTerm "scan_out\[$bit\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      utl::error FLW 966 "scan_out\[$bit\] is driven by [[$iterm getInst] getName], not a tie cell"
    }
    odb::dbInst_destroy [$iterm getInst]
  }
  port_buffer "scan_out_buffer_$bit" "scan_out\[$bit\]" $net $out_net

  puts $report "chain $bit scan_in\[$bit\] scan_out\[$bit\] [dict get $owner [[lindex $chain_flops 0] getName]] [llength $chain_flops]"
  foreach inst $chain_flops {
    puts $report "  [string map {\\ {}} [$inst getName]]"
  }
}
close $report

# Every scan input is now on a chain
set open 0
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && ![[$inst getMaster] isBlock] && [$scan_input getNet] eq "NULL"} {
    incr open
  }
}
if {$open} {
  utl::error FLW 967 "$open scan inputs left open"
}
utl::info FLW 968 "Top scan chains: [dict size $members], $scan_flops flip-flops"
