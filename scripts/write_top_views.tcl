# Timing view of a partition at one corner for the top, and its LEF with the typical view

source $::env(PLATFORM_TCL)
set corner $::env(ABSTRACT_CORNER)
set name $::env(DESIGN_NAME)
set output $::env(ABSTRACT_DIR)

# One corner a session. With several loaded, every view takes the slow clock-to-output.
set corner_libraries [dict create slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES]
if {![dict exists $corner_libraries $corner]} {
  utl::error FLW 960 "Unknown corner $corner"
}
# Clock gates time every edge, as in the flow and in sign-off
set cell_libraries [lmap library $::env([dict get $corner_libraries $corner]) {
  set timed $::env(TIMED_GATES_LIBERTY)/[file tail $library]
  expr {[file exists $timed] ? $timed : $library}
}]
foreach library [concat $cell_libraries $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(ABSTRACT_DATABASE)
read_sdc $::env(PROJECT_DIR)/constraints/taimen/partition_view.sdc

# Wires. A routed database comes with its extracted parasitics, and those
# are required, because estimates take the clock wires at the platform's
# 51 ohm/um, about three times what the partition's tree has on M5 and M6,
# and overstate the insertion delay that the top balances against. Earlier
# databases are estimated as placed, with the clock ideal before the tree.
set database $::env(ABSTRACT_DATABASE)
if {[regexp {/[56]_[^/]*\.odb$} $database]} {
  set spef [file rootname $database].spef
  if {![file exists $spef]} {
    utl::error FLW 961 "No parasitics beside $database"
  }
  read_spef $spef
  report_parasitic_annotation
} else {
  estimate_parasitics -placement
}
if {![regexp {/[123]_[^/]*\.odb$} $database]} {
  set_propagated_clock [all_clocks]
}

file mkdir $output
write_timing_model -library_name ${name}_$corner -cell_name $name $output/${name}_$corner.lib
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $output/$name.lef
}
