# The leaf wire report must stop on a register moved away from its leaf
#
# On the slice's tree database the report first passes as built; then the
# register nearest its own leaf driver moves 20 um beyond the rule, away
# from that driver, and the report must stop the stage naming it.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(COMMON_DIR)/leaf_wires.tcl

set limit [leaf_wire_limit]
report_leaf_wires tree $::env(REPORTS_DIR)/4_leaf_wires_test_built.rpt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lindex [leaf_wire_rows] end] distance name driver net
set inst [$block findInst $name]
lassign [leaf_wires::centre [leaf_wires::driver [[$inst findITerm CLK] getNet]]] driver_x driver_y
set core [$block getCoreArea]
lassign [$inst getLocation] x y
set step [expr {round(($limit + 20.0) * $dbu)}]
# Away from the driver, along the axis with room for the step
if {$x + $step + [[$inst getMaster] getWidth] <= [$core xMax] && $x >= $driver_x} {
  set x [expr {$x + $step}]
} elseif {$x - $step >= [$core xMin]} {
  set x [expr {$x - $step}]
} elseif {$y + $step <= [$core yMax]} {
  set y [expr {$y + $step}]
} else {
  set y [expr {$y - $step}]
}
$inst setLocation $x $y
set moved [lindex [lsearch -inline -index 1 -exact [leaf_wire_rows] $name] 0]
puts [format "Register %s moved from %.1f um to %.1f um of its leaf driver %s (rule %.1f um)" $name $distance $moved $driver $limit]

set file $::env(REPORTS_DIR)/4_leaf_wires_test_moved.rpt
if {![catch {report_leaf_wires moved $file} message]} {
  utl::error FLW 905 "The leaf wire report passed register $name, moved [format %.1f $moved] um from its leaf"
}
# The stop is FLW-0925, and the report's first line names the one register
set channel [open $file]
set summary [gets $channel]
close $channel
if {![string match *FLW-0925* $message] || [string first ", worst [format %.1f $moved] um ($name, from " $summary] < 0
    || ![string match "*, 1 over it" $summary]} {
  utl::error FLW 906 "The leaf wire report stopped for another reason: $message; $summary"
}
puts "The leaf wire report stops on a register moved out of reach of its leaf, as it should"
