# Hand-off SDC of one level and mode, with every port delay as a number

source [file dirname [info script]]/handoff_parasitics.tcl
suppress_message STA 1212
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
if {$corner ni {slow fast}} {
  utl::error FLW 982 "Unknown corner $corner"
}
set side [dict get {slow max fast min} $corner]

# The final netlist with the parasitics that sign-off timed. The flow's own
# limiter database keeps a hierarchy under which its clock gates' delay
# cells miss their parasitics, which moved the reference pin.
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $level
set spef $::env(SPEF)
read_handoff_parasitics $spef

# Source comments
#
# The nearest comment above a command in the project's SDC becomes the
# -comment of an exception and the label of a group of port delays.
proc source_comment {} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] ne "source" || ![string match *.sdc [dict get $frame file]]} {
      continue
    }
    set stream [open [dict get $frame file]]
    set lines [split [read $stream] "\n"]
    close $stream
    set words {}
    for {set index [expr {[dict get $frame line] - 2}]} {$index >= 0} {incr index -1} {
      set text [string trim [lindex $lines $index]]
      if {[string index $text 0] eq "#"} {
        set words [linsert $words 0 [string trim [string range $text 1 end]]]
      } elseif {[llength $words]} {
        break
      }
    }
    return [string trim [regsub -all {\s+} [join $words " "] " "]]
  }
  return ""
}

set ::exception_files {}
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups group_path} {
  rename ::$command {}
  proc ::$command {args} [format {
    set comment [source_comment]
    if {$comment ne "" && "-comment" ni $args} {
      lappend args -comment $comment
    }
    set frame [info frame -1]
    if {[dict exists $frame file]} {
      dict set ::exception_files [dict get $frame file] 1
    }
    uplevel 1 [linsert $args 0 ::sta::%s]
  } $command]
}

set ::delay_sources {}
set ::delay_calls 0
foreach {command kind} {set_input_delay input set_output_delay output} {
  rename ::$command {}
  proc ::$command {args} [format {
    set source [list [incr ::delay_calls] [source_comment]]
    foreach object [lindex $args end] {
      if {![catch {get_full_name $object} name] && ![dict exists $::delay_sources %s,$name]} {
        dict set ::delay_sources %s,$name $source
      }
    }
    uplevel 1 [linsert $args 0 ::sta::%s]
  } $kind $kind $command]
}

# Mode constraints as sign-off reads them
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source constraints/$level/$mode.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation

# Sign-off reads the parasitics again after the SDC, because a net whose
# delay an SDC asked for keeps its reduced model when a later set_load
# changes its load. The arrivals below must be those that sign-off timed.
read_spef $spef
sta::worst_slack_cmd max

set effective $::env(WORK)/${mode}_${corner}_effective.sdc
write_sdc -no_timestamp -digits 3 $effective

# Effective constraints, a command with its continuation lines each
set stream [open $effective]
set commands {}
set command ""
foreach line [split [read $stream] "\n"] {
  append command $line
  if {[string index $line end] eq "\\"} {
    append command "\n"
    continue
  }
  if {[string trim $command] ne "" && [string index $command 0] ne "#"} {
    lappend commands $command
  }
  set command ""
}
close $stream

# Port delays
#
# A port delay with -reference_pin counts from the clock's arrival at that
# pin, the late arrival for -max and the early one for -min, with no clock
# reconvergence credit. Adding that arrival to an input delay, or taking it
# from an output delay, gives the same check against the clock's edge.
set reader [interp create -safe]
foreach kind {ports pins clocks} {
  $reader eval [list proc get_$kind {names} "return \[list $kind \$names\]"]
}
proc parse_delay {kind args} {
  set delay [dict create kind $kind value [lindex $args 0] ports [lindex $args end 1] \
    sides {max min} flags {} clock "" reference ""]
  set words [lrange $args 1 end-1]
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
      -clock { dict set delay clock [lindex $words [incr index] 1] }
      -reference_pin { dict set delay reference [lindex $words [incr index] 1] }
      -max - -min { dict set delay sides [string range $word 1 end] }
      default { dict lappend delay flags $word }
    }
  }
  return $delay
}
$reader alias set_input_delay parse_delay input
$reader alias set_output_delay parse_delay output

proc reference_arrival {pin_name clock_name side} {
  set pin [lindex [get_pins $pin_name] 0]
  if {$pin eq ""} {
    error "Reference pin $pin_name not found"
  }
  set clock [sta::find_clock $clock_name]
  set arrivals {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name mark] && $name eq $clock_name} {
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      lappend arrivals [list [sta::time_sta_ui [expr {[$path arrival] - [$clock time $edge]}]] $edge]
    }
  }
  $paths finish
  if {![llength $arrivals]} {
    error "$clock_name does not reach the reference pin $pin_name"
  }
  set arrivals [lsort -real -index 0 $arrivals]
  return [lindex $arrivals [expr {$side eq "max" ? "end" : 0}]]
}

# Each record: call order, label, kind, side, clock, flags, budget, reference
# pin, arrival, delay, port
set kept {}
set records {}
set other_side {}
foreach command $commands {
  if {![regexp {^set_(input|output)_delay } $command]} {
    lappend kept $command
    continue
  }
  set delay [$reader eval $command]
  dict with delay {
    foreach port $ports {
      set key $kind,$port
      if {![dict exists $::delay_sources $key]} {
        error "No set_${kind}_delay call on $port"
      }
      lassign [dict get $::delay_sources $key] order label
      foreach delay_side $sides {
        if {$delay_side ne $side} {
          lappend other_side [list $kind $port $clock]
          continue
        }
        set arrival 0.0
        set delay_flags $flags
        if {$reference ne ""} {
          lassign [reference_arrival $reference $clock $side] arrival edge
          if {$edge eq "fall"} {
            lappend delay_flags -clock_fall
          }
        }
        set number [expr {$kind eq "input" ? $value + $arrival : $value - $arrival}]
        lappend records [list $order $label $kind $side $clock $delay_flags $value $reference \
          [format %.3f $arrival] [format %.3f $number] $port]
      }
    }
  }
}
if {![llength $records]} {
  error "No -$side port delay in $effective"
}

# The fast session leaves its -min delays for the slow one, which writes the file
if {$corner eq "fast"} {
  set stream [open $::env(OUTPUT) w]
  puts $stream [join $records "\n"]
  close $stream
  utl::info FLW 980 "$level $mode: [llength $records] -min port delays at FF"
  exit
}

set stream [open $::env(MIN_DELAYS)]
set min_records [split [string trim [read $stream]] "\n"]
close $stream
set min_ports [lsort [lmap record $min_records { list [lindex $record 2] [lindex $record 10] [lindex $record 4] }]]
if {$min_ports ne [lsort $other_side]} {
  error "$level $mode: the -min port delays at FF are not on the ports that have them at SS"
}

proc write_delays {stream records} {
  set groups {}
  foreach record $records {
    dict lappend groups [lrange $record 0 end-1] [lindex $record end]
  }
  set previous ""
  # Call order, then clock, then -max ahead of -min
  set keys [lsort -index 3 [dict keys $groups]]
  set keys [lsort -index 4 $keys]
  foreach key [lsort -integer -index 0 $keys] {
    lassign $key order label kind side clock flags value reference arrival number
    puts $stream ""
    if {$label ne $previous && $label ne ""} {
      set line "#"
      foreach word [split $label " "] {
        if {[string length $line] + [string length $word] > 76} {
          puts $stream $line
          set line "#"
        }
        append line " " $word
      }
      puts $stream $line
    }
    set previous $label
    if {$reference ne ""} {
      set timing [dict get {max late min early} $side]
      set corner [dict get {max SS min FF} $side]
      set operator [expr {$kind eq "input" ? "+" : "-"}]
      puts $stream "# $value $operator $arrival, the $timing arrival of $clock at $reference at $corner"
    } else {
      puts $stream "# $value from the edge of $clock"
    }
    set lines {}
    set line ""
    foreach port [lsort -dictionary [dict get $groups $key]] {
      if {$line ne "" && [string length $line] + [string length $port] > 90} {
        lappend lines $line
        set line ""
      }
      append line [expr {$line eq "" ? "" : " "}] $port
    }
    lappend lines $line
    puts $stream "set_${kind}_delay $number -clock \[get_clocks {$clock}\] -$side [join $flags] \[get_ports {[join $lines "\n    "]}\]"
  }
}

# Hand-off SDC
set output $::env(OUTPUT)
set stream [open $output w]
puts $stream "# $level, $mode mode, constraints for chip integration (ps, fF)
#
# Written by make handoff from constraints/$level/$mode.sdc, which sign-off
# reads with its helper script /opt/signoff/sdc.tcl. This file needs no
# helper. It holds what the timer held after reading that SDC on the final
# netlist with the parasitics of sign-off (write_sdc), with the clocks
# propagated, and the port delays rewritten as plain numbers.
#
# The project's SDC counts every port delay from the clock's mean arrival at
# the registers, as the arrival at one register's clock pin (the reference
# pin). Here each delay counts from the clock's edge at the port. A -max
# delay adds the reference pin's late clock arrival at the slow corner (SS)
# to an input delay and takes it from an output delay, a -min delay does the
# same with the early arrival at the fast corner (FF). The comment above each
# group names the reference pin and the arrival. Setup at SS and hold at FF
# are then timed as sign-off timed them, on chip variation with recovery,
# removal and clock gating checks. At other corners the port delays keep the
# SS and FF arrivals.

set_units -time ps -capacitance fF
set_operating_conditions -analysis_type on_chip_variation"

set delays_written 0
set exceptions_written 0
foreach command $kept {
  if {!$exceptions_written && [regexp {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path|set_clock_groups|group_path)} $command]} {
    foreach file [dict keys $::exception_files] {
      set source [open $file]
      set header {}
      foreach line [split [read $source] "\n"] {
        if {[string index $line 0] ne "#"} {
          break
        }
        lappend header $line
      }
      close $source
      puts $stream "\n# Timing exceptions of [file tail [file dirname $file]]/[file tail $file]:"
      puts $stream [join $header "\n"]
    }
    set exceptions_written 1
  }
  if {!$delays_written && [regexp {^(set_load|set_driving_cell|set_timing_derate|set_case_analysis|set_input_transition)} $command]} {
    puts $stream "\n# Port delays"
    write_delays $stream [concat $records $min_records]
    puts $stream "\n# Environment"
    set delays_written 1
  }
  puts $stream $command
}
if {!$delays_written} {
  puts $stream "\n# Port delays"
  write_delays $stream [concat $records $min_records]
}
close $stream
utl::info FLW 981 "$level $mode: $output, [llength $records] -max and [llength $min_records] -min port delays"
