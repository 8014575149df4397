# The threshold-voltage round's swaps on the top's routed database. Each swap
# keeps the cell's size, outline and pins, so the wires stay as routed.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_hold.odb 5_route.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set stream [open $::env(RESULTS_DIR)/5_levels_swaps.txt]
set swaps 0
foreach line [split [read $stream] "\n"] {
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 3 || [lindex $line 0] ne "swap"} {
    utl::error FLW 943 "Can't read '$line'"
  }
  lassign $line - name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 944 "No instance $name or cell $master_name"
  }
  set old [$inst getMaster]
  regsub {_ASAP7_75t_(L|R|SL)$} [$old getName] {} old_stem
  regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} new_stem
  if {$old_stem ne $new_stem || [$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    utl::error FLW 945 "$name: [$old getName] to $master_name is not a swap of threshold voltage"
  }
  $inst swapMaster $master
  incr swaps
}
close $stream
utl::info FLW 946 "Threshold-voltage swaps applied: $swaps"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
