# Parasitics, netlist and partition clock chains of the top after the second
# ECO round, for the threshold-voltage round (scripts/levels_swaps.py)
#
# Extraction runs in a session that writes nothing to the database, since it
# leaves the wires in a form that the router reads as faults.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_hold.odb 5_route.sdc
source $::env(PROJECT_DIR)/scripts/via_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_levels.spef
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/5_levels.v

# Each partition's clock chain: from its clock pin back through the buffers
# whose output drives nothing else, which a swap of threshold voltage moves
# for that partition alone
set stream [open $::env(RESULTS_DIR)/5_levels_chains.txt w]
set chains 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set chain {}
  set net [[$inst findITerm clk] getNet]
  while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {![regexp {^BUF\w*_ASAP7_75t_(L|R|SL)$} $master]} {
      break
    }
    lappend chain $master:[$cell getName]
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  if {![llength $chain]} {
    utl::error FLW 940 "No buffer of its own drives the clock pin of [$inst getName]"
  }
  puts $stream "chain [$inst getName] [join $chain]"
  utl::info FLW 941 "[$inst getName]: [llength $chain] buffers of its own on its clock"
  incr chains
}
close $stream
if {!$chains} {
  utl::error FLW 942 "No partition found"
}
