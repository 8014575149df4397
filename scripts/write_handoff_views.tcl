# Timing view of the routed top at one corner, and its LEF with the typical view

source $::env(PLATFORM_TCL)
set corner $::env(VIEW_CORNER)
set output $::env(VIEW_DIR)
set database $::env(VIEW_DATABASE)

# One corner a session, with the partitions' hand-off views of the same corner
set corner_libraries [dict create slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES]
if {![dict exists $corner_libraries $corner]} {
  utl::error FLW 970 "Unknown corner $corner"
}
set macro_libraries [lmap name {fakeram_256x128 fakeram_256x64 fakeregfile_32x46 fakeram7_64x256} {
  expr {"$::env(PLATFORM_DIR)/lib/NLDM/$name.lib"}
}]
set partition_libraries [lmap name $::env(VIEW_PARTITIONS) {
  expr {"$::env(VIEW_PARTITION_DIR)/$name/${name}_$corner.lib"}
}]
set cell_libraries [lmap library $::env([dict get $corner_libraries $corner]) {
  set timed $::env(TIMED_GATES_LIBERTY)/[file tail $library]
  expr {[file exists $timed] ? $timed : $library}
}]
foreach library [concat $cell_libraries $macro_libraries $partition_libraries] {
  read_liberty $library
}
read_db $database
read_spef [file rootname $database].spef
report_parasitic_annotation
read_sdc $::env(PROJECT_DIR)/constraints/taimen/handoff_view.sdc
set_propagated_clock [all_clocks]

file mkdir $output
write_timing_model -library_name taimen_$corner -cell_name taimen $output/taimen_$corner.lib
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $output/taimen.lef
}
