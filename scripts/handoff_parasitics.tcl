# Parasitics of a hand-off netlist, read and held complete

# Every net with a load must be annotated. Drivers without a load (unread
# inputs, the clock tree's load cells) have no wire to extract.
# A name keeps each file's parasitics apart when a session reads several.
proc read_handoff_parasitics {spef {name ""}} {
  set named [expr {$name eq "" ? {} : [list -name $name]}]
  if {[catch {read_spef {*}$named $spef} message]} {
    utl::error FLW 994 "[file tail $spef] does not read: $message"
  }
  sta::redirect_string_begin
  report_parasitic_annotation {*}$named -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $report -> count names partial]} {
    utl::error FLW 995 "No annotation report for [file tail $spef]"
  }
  if {$partial} {
    utl::error FLW 996 "[file tail $spef]: $partial drivers partially annotated"
  }
  set bare {}
  foreach name [split [string trim $names] "\n"] {
    set pin [sta::find_pin [string trim $name]]
    if {$pin eq "NULL" || $pin eq ""} {
      utl::error FLW 997 "[file tail $spef]: unannotated driver $name not in the netlist"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend bare [string trim $name]
    }
  }
  if {[llength $bare]} {
    utl::error FLW 998 "[file tail $spef]: unannotated nets with a load: [llength $bare], first [lindex $bare 0]"
  }
  utl::info FLW 991 "[file tail $spef]: every net with a load annotated ($count drivers without a load)"
}
