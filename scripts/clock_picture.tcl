# Clock nets of clk over the floorplan, as segments from each driver to its loads, for scripts/clock_picture.py

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_PICTURE_STAGE).odb $::env(CLOCK_PICTURE_STAGE).sdc

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc centre {box} {
  global micron
  format "%.2f %.2f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}
proc corners {box} {
  global micron
  format "%.2f %.2f %.2f %.2f" [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
    [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]
}

set stream [open $::env(CLOCK_PICTURE_OUT) w]
puts $stream "die [corners [$block getDieArea]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $stream "block [corners [$inst getBBox]] [$inst getName]"
  }
}

# Every net reached from clk through buffers and clock gates
set queue [list [[$block findBTerm clk] getNet]]
set seen [dict create]
set count 0
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set driver [$net getFirstOutput]
  set from [expr {$driver eq "NULL" ? [centre [[$block findBTerm clk] getBBox]] : [centre [$driver getBBox]]}]
  set kind [expr {$driver eq "NULL" ? "port" : [regsub {_\d+_(hop\d+|end|gated)$|_(root|tap_load\d+)$} [[$driver getInst] getName] ""]}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    puts $stream "wire $kind $from [centre [$iterm getBBox]]"
    incr count
    set type [[$load getMaster] getName]
    if {[regexp {^(BUF|ICG)} $type]} {
      set output [$load findITerm [expr {[string match ICG* $type] ? "GCLK" : "Y"}]]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
close $stream
utl::info FLW 820 "Clock picture: $count wires of clk written"
