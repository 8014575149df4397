# Clock chain in front of each partition's clock pin in a top database: cells, places and reach of each net (r47)

read_db $::env(DATABASE)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  puts [format "%s clk pin at (%.1f, %.1f)" [$inst getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
  set net [$pin getNet]
  for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    lassign [$cell getLocation] x y

    # Manhattan reach from the driver to its farthest load
    set from [$driver getBBox]
    set reach 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set to [$load getBBox]
      set reach [expr {max($reach, abs([$to xMin] - [$from xMin]) + abs([$to yMin] - [$from yMin]))}]
    }
    puts [format "  %-40s %-22s at (%.1f, %.1f), net %s loads %d reach %.1f um" [$cell getName] [[$cell getMaster] getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$net getName] [expr {[llength [$net getITerms]] - 1}] [expr {$reach / 1000.0}]]

    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
}
