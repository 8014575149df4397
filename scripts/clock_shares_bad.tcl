# The clock share report must stop on a port leaf that is made late
#
# On the slice's tree database the report is taken as built; then two delay
# buffers go in front of one port leaf, which puts its registers well over
# the group's leaf spread budget, and the report must stop the stage.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set ::clock_tree_built 1
source $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
source $::env(COMMON_DIR)/clock_shares.tcl
estimate_parasitics -placement
report_clock_shares $::env(REPORTS_DIR)/4_clock_shares_test_built.rpt built 0

# Delay in front of the first port leaf
set block [ord::get_db_block]
set leaf [$block findInst port_clock_0_end]
if {$leaf eq "NULL"} {
  utl::error FLW 815 "No port leaf port_clock_0_end in the database"
}
lassign [$leaf getLocation] x y
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach index {0 1} {
  set input [$leaf findITerm A]
  set feed [$input getNet]
  set buffer [odb::dbInst_create $block $master clock_shares_test_delay$index]
  set net [odb::dbNet_create $block clock_shares_test_net$index]
  $input disconnect
  $input connect $net
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
estimate_parasitics -placement

set file $::env(REPORTS_DIR)/4_clock_shares_test_late.rpt
if {![catch {report_clock_shares $file late 1} message]} {
  utl::error FLW 816 "The clock share report passed a port leaf behind two delay buffers"
}
set channel [open $file]
set text [read $channel]
close $channel
if {![string match *FLW-0802* $message] || ![regexp {spread ([0-9.]+) of 8\.0} $text -> spread] || $spread <= 8.0} {
  utl::error FLW 817 "The clock share report stopped for another reason: $message"
}
puts "The clock share report stops on a late port leaf, as it should (spread $spread ps)"
