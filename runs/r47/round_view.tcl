# Partition clock offsets on the views as the top's second ECO round takes them, with the chain nets extracted and then without parasitics (r47)

define_corners slow fast
foreach library [concat $::env(CELLS_SLOW) $::env(VIEWS_SLOW)] {
  read_liberty -corner slow $library
}
foreach library [concat $::env(CELLS_FAST) $::env(VIEWS_FAST)] {
  read_liberty -corner fast $library
}
set results $::env(TOP_RESULTS)
read_db $results/$::env(TOP_DATABASE)

# Constraints as in flow/taimen/eco_hold.tcl, whose SDC names files from the checkout
cd $::env(PROJECT_DIR)
read_sdc $results/5_route.sdc
set ::clock_tree_built 1
source constraints/taimen/flow.sdc
source constraints/taimen/crossings.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $results/$::env(TOP_SPEF)
}

set ::env(SLOW_LIB_FILES) $::env(VIEWS_SLOW)
set ::env(FAST_LIB_FILES) $::env(VIEWS_FAST)
source $::env(PROJECT_DIR)/flow/taimen/partition_clocks.tcl
proc refresh_parasitics {} {}

set block [ord::get_db_block]
set partitions [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]

# Nets of a partition's clock chain, from the pin back to its farthest
# buffer that the round's pattern matches
proc chain_nets {partition} {
  set nets {}
  set net [[[[ord::get_db_block] findInst $partition] findITerm clk] getNet]
  while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
    lappend nets $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ${partition}_clock_* [[$driver getInst] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $nets
}

proc report_rows {label} {
  lassign [partition_clock_offsets] means rows
  dict for {corner mean} $means {
    puts [format "%s mean %s %.2f" $label $corner [expr {$mean * 1e12}]]
  }
  foreach row $rows {
    lassign $row name corner arrival inside offset earliest latest
    puts [format "%s %s %s pin %.2f inside %.2f offset %+.2f window %+.2f %+.2f" \
      $label $name $corner $arrival $inside $offset $earliest $latest]
  }
}

# Extracted wires
report_rows extracted
foreach partition $partitions {
  set driver [[[[ord::get_db_block] findInst $partition] findITerm clk] getNet]
  set driver [[$driver getFirstOutput] getInst]
  set output [get_pins [$driver getName]/Y]
  set input [get_pins [$driver getName]/A]
  set after [dict get [::clock_arrival::at_vertex [lindex [$output vertices] 0] rise 1] clk]
  set before [dict get [::clock_arrival::at_vertex [lindex [$input vertices] 0] rise 1] clk]
  puts [format "driver %s %s slow %.2f fast %.2f, input slow %.2f fast %.2f" $partition [get_full_name $output] \
    [expr {[dict get $after slow] * 1e12}] [expr {[dict get $after fast] * 1e12}] \
    [expr {[dict get $before slow] * 1e12}] [expr {[dict get $before fast] * 1e12}]]
  report_slews $output
  report_slews [get_pins $partition/clk]
}

# A net loses its parasitics in the session once a pin is taken off it and
# put back, as the round's insertions do: the short nets at the pin first,
# then the output net of the farthest buffer, which the round keeps
proc forget {partition net} {
  set load [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  puts "unannotated $partition [$net getName] [[$load getInst] getName]/[[$load getMTerm] getName]"
  $load disconnect
  $load connect $net
}
foreach partition $partitions {
  foreach net [lrange [chain_nets $partition] 0 end-1] {
    forget $partition $net
  }
}
report_rows short

foreach partition $partitions {
  forget $partition [lindex [chain_nets $partition] end]
}
report_rows unseen
