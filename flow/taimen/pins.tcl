# Top pins: pixels on the north and south edges in line with the limiter's
# own pixel pins, everything else on the west edge beside the band it serves

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set ::top_tracks {}
set ::top_west {}

# Nearest free routing track of a layer, as a position in um
proc free_track {layer position} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$layer eq "M4"} {
    set offset [lindex [$grid getGridY] 0]
    set pitch [expr {[lindex [$grid getGridY] 1] - $offset}]
  } else {
    set offset [lindex [$grid getGridX] 0]
    set pitch [expr {[lindex [$grid getGridX] 1] - $offset}]
  }
  set track [expr {round(($position * 1000 - $offset) / double($pitch))}]
  for {set step 0} {$step < 1000} {incr step} {
    foreach candidate [list [expr {$track + $step}] [expr {$track - $step}]] {
      if {![dict exists $::top_tracks $layer:$candidate]} {
        dict set ::top_tracks $layer:$candidate 1
        return [expr {($offset + $candidate * $pitch) / 1000.0}]
      }
    }
  }
  utl::error FLW 976 "No free $layer track near $position um"
}

proc ports {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]
}
proc bits {name low high} {
  set names {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Pixels: each top pin stands over the limiter pin of the same name, so the
# bit runs straight north to south over the slices
set limiter [$block findInst u_limiter]
set limiter_box [$limiter getBBox]
foreach {pattern edge} {pix_in_* north pix_out_* south} {
  foreach name [ports $pattern] {
    set pin [$limiter findITerm $name]
    set box [$pin getBBox]
    set on_edge [expr {$edge eq "north" ? [$box yMax] == [$limiter_box yMax] : [$box yMin] == [$limiter_box yMin]}]
    if {!$on_edge} {
      utl::error FLW 977 "Limiter pin $name is not on its $edge edge"
    }
    set x [free_track M5 [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]]
    set y [expr {$edge eq "north" ? [$die yMax] / double($micron) : 0}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
  }
}

# Scan chains of the partitions, each at the height of the partition pin that it feeds or reads
foreach name [concat [ports scan_in*] [ports scan_out*]] {
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach pin [$net getITerms] {
    if {[[[$pin getInst] getMaster] isBlock]} {
      set box [$pin getBBox]
      dict set ::top_west $name [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    }
  }
}

# Groups spread over a band's height, north to south
proc band_span {band} {
  set box [[[ord::get_db_block] findInst $band] getBBox]
  list [expr {[$box yMin] / 1000.0 + 1}] [expr {[$box yMax] / 1000.0 - 1}]
}
proc spread {names low high} {
  set pitch [expr {($high - $low) / [llength $names]}]
  set y [expr {$high - $pitch / 2}]
  foreach name $names {
    dict set ::top_west $name $y
    set y [expr {$y - $pitch}]
  }
}

# APB, its clock and reset, and the top's own pclk chains beside u_slice1,
# where the register file and the crossing sit
set apb [concat pclk presetn [ports apb_*] [bits scan_in 101 103] [bits scan_out 101 103]]
spread $apb {*}[band_span u_slice1]

# The core clock at the limiter's middle, so that the tree reaches north and
# south alike, with the core reset, test controls and the top's clk chains below it
lassign [band_span u_limiter] low high
set middle [expr {($low + $high) / 2}]
dict set ::top_west clk $middle
set core [concat rst_n test_mode scan_en [bits scan_in 94 99] [bits scan_out 94 99]]
spread $core $low [expr {$middle - 1}]

# The clk chains through the pixel port registers, at the ends of the north
# and south strips. From the middle of the edge, a chain's last register in
# a strip missed the half period of scan_out by up to 118 ps.
set die_height [expr {[$die yMax] / double($micron)}]
spread [list {scan_in[100]} {scan_out[100]}] [expr {$die_height - 6}] [expr {$die_height - 1}]
spread [list {scan_out[93]} {scan_in[93]}] 1 6

# Every port is placed exactly once
set placed [concat [ports pix_*] [dict keys $::top_west]]
if {[llength [lsort -unique $placed]] != [llength [get_ports *]]} {
  utl::error FLW 978 "Pin plan covers [llength [lsort -unique $placed]] of [llength [get_ports *]] ports"
}

# West pins from north to south
foreach {name y} [lsort -stride 2 -index 1 -real -decreasing $::top_west] {
  place_pin -pin_name $name -layer M4 -location [list 0 [free_track M4 $y]] -pin_size {0.192 0.024} -force_to_die_boundary
}
