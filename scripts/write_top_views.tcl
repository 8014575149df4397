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
# and overstate the insertion delay that the top balances against. A
# database with its tree and no routes is estimated with the flow's wire RC
# and the clock on M5, and a placed one as placed, with the clock ideal.
set database $::env(ABSTRACT_DATABASE)
if {[regexp {/[56]_[^/]*\.odb$} $database]} {
  set spef [file rootname $database].spef
  if {![file exists $spef]} {
    utl::error FLW 961 "No parasitics beside $database"
  }
  read_spef $spef
  report_parasitic_annotation
} elseif {[regexp {/4_[^/]*\.odb$} $database]} {
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  estimate_parasitics -placement
}
if {![regexp {/[123]_[^/]*\.odb$} $database]} {
  set_propagated_clock [all_clocks]
}

# Supply pins in pieces, one around each of the partition's M5-M6 vias,
# where its current leaves the M6 pins. The top's IR analysis draws a block's
# current at the centre of each pin rectangle; with the whole pin as one
# rectangle, a slice's 117 mA entered the top's grid at one point a row. The
# whole rectangle stays, and the pieces lie over it.
proc write_supply_pieces {lef} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set columns {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M5" && [[$via getTopLayer] getName] eq "M6"} {
          dict set columns $net_name [lindex [$shape getViaXY] 0] 1
        }
      }
    }
  }
  set stream [open $lef]
  set lines [split [read $stream] "\n"]
  close $stream
  set output {}
  set pin ""
  set layer ""
  set pieces 0
  foreach line $lines {
    lappend output $line
    if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
      set layer ""
    } elseif {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    } elseif {[dict exists $columns $pin] && $layer eq "M6"
        && [regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x0 y0 x1 y1]} {
      set inside {}
      foreach x [lsort -integer [dict keys [dict get $columns $pin]]] {
        set x [expr {double($x) / $micron}]
        if {$x > $x0 && $x < $x1} {
          lappend inside $x
        }
      }
      if {[llength $inside] < 2} {
        continue
      }
      set left $x0
      foreach x [lrange $inside 0 end-1] next [lrange $inside 1 end] {
        set right [expr {round(($x + $next) / 2 * 1000) / 1000.0}]
        lappend output [format "%sRECT  %g %s %g %s ;" $indent $left $y0 $right $y1]
        set left $right
        incr pieces
      }
      lappend output [format "%sRECT  %g %s %s %s ;" $indent $left $y0 $x1 $y1]
      incr pieces
    }
  }
  if {!$pieces} {
    utl::error FLW 962 "No supply pin of $lef was cut: no M5-M6 via under an M6 pin"
  }
  set stream [open $lef w]
  puts -nonewline $stream [join $output "\n"]
  close $stream
  utl::info FLW 963 "Supply pins of $lef: $pieces pieces"
}

# Input transition limit. A hand-off view (VIEW_INPUT_LIMIT=1) carries the
# input transition budget of the partition's own SDC (set
# input_transition_budget in constraints/NAME/ports.sdc) as each data input
# pin's max_transition, since write_timing_model writes no slew limit. The
# top's own views leave it out: with it, the top's timing-driven global
# placement diverged (GPL-0305), at 50 ps in r21 and at 150 ps in r25.
proc input_transition_budget {name} {
  set sdc $::env(PROJECT_DIR)/constraints/$name/ports.sdc
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  if {![regexp -line {^set input_transition_budget ([0-9.]+)\s*$} $text -> budget]} {
    utl::error FLW 964 "No input transition budget in $sdc"
  }
  return $budget
}

proc write_input_transition_limits {lib budget} {
  set stream [open $lib]
  set lines [split [read $stream] "\n"]
  close $stream
  set output {}
  set pin ""
  set limited 0
  foreach line $lines {
    lappend output $line
    if {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> pin]} {
      continue
    }
    if {$pin ne "" && [regexp {^(\s*)direction : input;} $line -> indent]} {
      if {$pin ni {clk VDD VSS}} {
        lappend output "${indent}max_transition : $budget;"
        incr limited
      }
    }
    if {[regexp {^\s*(bus|pin)\(} $line] == 0 && [regexp {direction :} $line]} {
      set pin ""
    }
  }
  if {!$limited} {
    utl::error FLW 965 "No data input pin in $lib took a max_transition"
  }
  set stream [open $lib w]
  puts -nonewline $stream [join $output "\n"]
  close $stream
  utl::info FLW 966 "$lib: max_transition $budget ps on $limited input pins"
}

file mkdir $output
write_timing_model -library_name ${name}_$corner -cell_name $name $output/${name}_$corner.lib
if {[info exists ::env(VIEW_INPUT_LIMIT)] && $::env(VIEW_INPUT_LIMIT)} {
  write_input_transition_limits $output/${name}_$corner.lib [input_transition_budget $name]
}
# Clock arrival at the registers on the partition's functional port paths,
# as in func (test controls off, collars on the functional side), from the
# clock pin. The top balances each partition's clock pin on this window, since
# the port registers, not the registers at large, have to lie near the top's
# mean arrival.
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_case_analysis 1 [get_pins -quiet u_*/u_collar/select*/QN]

# The top's clock trunk ends in a BUFx12 beside the pin, which drives the
# partition's port root and line buffer there, an edge of about 14 ps at SS
# and 8 ps at FF (specification, section Clock distribution)
set_input_transition [dict get {slow 14 fast 8 typical 11} $corner] [get_ports clk]
proc functional_ports {ports} {
  lmap port $ports {expr {[regexp {^(scan_|test_mode|clk$)} [get_name $port]] ? [continue] : $port}}
}
source /opt/signoff/sdc.tcl
::clock_arrival::measure clk
set port_registers [concat \
  [get_fanout -from [functional_ports [all_inputs -no_clocks]] -flat -only_cells -endpoints_only -trace_arcs enabled] \
  [get_fanin -to [functional_ports [all_outputs]] -flat -only_cells -startpoints_only -trace_arcs enabled]]
set flip_flops {}
foreach cell [all_registers -edge_triggered -cells] {
  dict set flip_flops [get_full_name $cell] 1
}
# Before the partition's tree (a placed database) the clock is ideal, and
# every port register's latency is zero
set ideal_clock [regexp {/[123]_[^/]*\.odb$} $database]
set latencies {}
foreach register [lsort -unique [lmap cell $port_registers {get_full_name $cell}]] {
  if {![dict exists $flip_flops $register]} {
    continue
  }
  if {$ideal_clock} {
    lappend latencies 0.0
    continue
  }
  set clock_pins [get_pins -quiet $register/CLK]
  if {![llength $clock_pins]} {
    continue
  }
  set vertex [lindex [[lindex $clock_pins 0] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $found clk]} {
    utl::error FLW 967 "No clock arrival at $register/CLK"
  }
  lappend latencies [expr {[lindex [dict values [dict get $found clk]] 0] * 1e12}]
}
if {[llength $latencies] < 10} {
  utl::error FLW 968 "Only [llength $latencies] port registers found in $name"
}
set stream [open $output/${name}_$corner.ports w]
puts $stream [format "port_registers %d %.2f %.2f %.2f" [llength $latencies] \
  [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] \
  [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]
close $stream
utl::info FLW 969 [format "%s at %s: %d port registers, clock latency %.1f to %.1f ps" $name $corner \
  [llength $latencies] [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]

if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $output/$name.lef
  write_supply_pieces $output/$name.lef
}
