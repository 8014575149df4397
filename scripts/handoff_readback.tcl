# Read-back of one level's hand-off views, as chip integration reads them

source [file dirname [info script]]/handoff_parasitics.tcl
suppress_message STA 1212
set level $::env(LEVEL)
set views $::env(VIEWS)
set folder $views/$level
set mode $::env(MODE)
set corner $::env(CORNER)

proc fail {message} {
  utl::error FLW 990 "handoff read-back of $::level: $message"
}

# Files
set needed [list $folder/$level.gds $folder/$level.lef $folder/$level.v]
foreach view_corner {slow typical fast} {
  lappend needed $folder/${level}_$view_corner.lib
}
foreach extraction {slow fast} {
  lappend needed $folder/${level}_$extraction.spef
}
foreach sdc_mode {func shift mbist} {
  lappend needed $folder/${level}_$sdc_mode.sdc
}
foreach partition $::env(PARTITIONS) {
  lappend needed $views/$partition/$partition.lef $views/$partition/${partition}_$corner.lib
}
set missing [lmap file $needed {
  if {[file isfile $file] && [file size $file] > 0} continue
  set file
}]
if {[llength $missing]} {
  fail "missing or empty: [join $missing {, }]"
}
set strays [lmap file [glob -nocomplain -directory $folder *] {
  if {$file in $needed} continue
  file tail $file
}]
if {[llength $strays]} {
  fail "files that are no view in $folder: [join $strays {, }]"
}

# Netlist on the kit's cells and macros, and the partitions' views
foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
foreach partition $::env(PARTITIONS) {
  read_lef $views/$partition/$partition.lef
}
foreach library $::env(KIT_LIBERTY) {
  read_liberty $library
}
foreach partition $::env(PARTITIONS) {
  if {[catch {read_liberty $views/$partition/${partition}_$corner.lib} message]} {
    fail "${partition}_$corner.lib does not read: $message"
  }
}
if {[catch {read_verilog $folder/$level.v} message] || [catch {link_design $level} message]} {
  fail "$level.v does not link: $message"
}
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]

if {$mode eq ""} {
  # Layout
  set stream [open $folder/$level.gds rb]
  binary scan [read $stream 4] H8 header
  close $stream
  if {$header ne "00060002"} {
    fail "$level.gds does not begin with a GDSII header record"
  }

  # Own abstract and timing views, against the netlist's ports
  if {[catch {read_lef -library $folder/$level.lef} message]} {
    fail "$level.lef does not read: $message"
  }
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    fail "$level.lef has no macro $level"
  }
  set pins {}
  set supplies {}
  foreach terminal [$master getMTerms] {
    if {[$terminal getSigType] in {POWER GROUND}} {
      lappend supplies [$terminal getName]
    } else {
      lappend pins [$terminal getName]
    }
  }
  if {[lsort $pins] ne $ports} {
    fail "the pins of $level.lef differ from the ports of $level.v"
  }
  foreach view_corner {slow typical fast} {
    set file $folder/${level}_$view_corner.lib
    if {[catch {read_liberty $file} message]} {
      fail "[file tail $file] does not read: $message"
    }
    set library [sta::find_liberty ${level}_$view_corner]
    if {$library eq "NULL" || [$library find_liberty_cell $level] eq "NULL"} {
      fail "[file tail $file] has no cell $level in a library ${level}_$view_corner"
    }

    # Pin groups of the view, and each data input's slew limit. The view
    # keeps the supplies as plain pins, which the netlist does not have.
    set stream [open $file]
    set pins {}
    set unlimited {}
    set pin ""
    foreach line [concat [split [read $stream] "\n"] {pin("")}] {
      if {[regexp {^\s*(pin|bus)\("([^"]*)"\)} $line -> group name]} {
        if {$pin ne "" && $input && !$limited && $pin ni [concat clk $supplies]} {
          lappend unlimited $pin
        }
        set pin [expr {$group eq "pin" ? $name : ""}]
        set input 0
        set limited 0
        if {$pin ni [concat {{}} $supplies]} {
          lappend pins $pin
        }
      } elseif {[regexp {^\s*direction : input;} $line]} {
        set input 1
      } elseif {[regexp {^\s*max_transition :} $line]} {
        set limited 1
      }
    }
    close $stream
    if {[lsort $pins] ne $ports} {
      fail "the pins of [file tail $file] differ from the ports of $level.v"
    }
    if {$level ne "taimen" && [llength $unlimited]} {
      fail "[file tail $file]: [llength $unlimited] data inputs without max_transition, first [lindex $unlimited 0]"
    }
  }
  utl::info FLW 992 "$level.lef and the Liberty at slow, typical and fast: [llength $ports] pins, as in $level.v"

  foreach extraction {slow fast} {
    read_handoff_parasitics $folder/${level}_$extraction.spef $extraction
  }
  exit
}

# One mode at one corner, timed as sign-off times it
read_handoff_parasitics $folder/${level}_$corner.spef
rename ::sta::sta_warn ::sta::sdc_warn
proc ::sta::sta_warn {id message} {
  lappend ::sdc_warnings "$id $message"
  ::sta::sdc_warn $id $message
}
set ::sdc_warnings {}

# Chip integration has neither the sign-off helper nor the project's tree,
# so the SDC may source nothing
rename ::source ::project_source
proc ::source {args} {
  error "sources [lindex $args end], but a hand-off SDC must stand alone"
}
set sdc $folder/${level}_$mode.sdc
if {[catch {read_sdc $sdc} message]} {
  fail "[file tail $sdc] does not read: $message"
}
rename ::source {}
rename ::project_source ::source
if {[llength $::sdc_warnings]} {
  fail "[file tail $sdc]: [llength $::sdc_warnings] warnings, first [lindex $::sdc_warnings 0]"
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Worst slack of all paths and of the paths to output ports, for
# scripts/handoff_slacks.py to hold against sign-off's own figures
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set output_slack [tcl::mathfunc::min {*}[lmap end [find_timing_paths -path_delay $side -to [all_outputs] -group_path_count 1] {
  sta::time_sta_ui [$end slack]
}]]
set stream [open $::env(RESULT) w]
puts $stream "worst $slack\noutput $output_slack"
close $stream
utl::info FLW 993 [format "%s %s: worst %s slack %.3f ps, %.3f ps to an output, at %s" $level $mode $check $slack \
  $output_slack [dict get {slow SS fast FF} $corner]]
