# Partition supply pins in pieces, one for each via from the top's M7 straps
#
# The IR analysis draws a block's current into the grid at the centre of
# each of its pin rectangles. The partitions' M6 supply pins run their whole
# width, so each slice's 117 mA entered the top at one point a row, and most
# of the top's drop was the pin's own 5 um to the nearest strap. Pieces
# between the vias (the full rectangle stays, since a master's boxes can't be
# removed) spread the load over the vias, as the partition draws it.

source $::env(COMMON_DIR)/check_floorplan_stage.tcl

set block [ord::get_db_block]
set split {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$inst getOrient] ni {R0 MX}} {
    utl::error FLW 960 "[$inst getName] is placed [$inst getOrient]; pieces are cut along x in R0 and MX only"
  }
  set origin [lindex [$inst getLocation] 0]
  set box [$inst getBBox]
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
        if {[[$via getBottomLayer] getName] ne "M6"} {
          continue
        }
        lassign [$shape getViaXY] x y
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          dict set split [$master getName] $net_name [expr {$x - $origin}] 1
        }
      }
    }
  }
}

set tech [ord::get_db_tech]
set pieces 0
dict for {master_name nets} $split {
  set master [[ord::get_db] findMaster $master_name]
  dict for {net_name columns} $nets {
    set columns [lsort -integer [dict keys $columns]]
    foreach mpin [[$master findMTerm $net_name] getMPins] {
      set rectangles {}
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne "NULL" && [[$geometry getTechLayer] getName] eq "M6"} {
          lappend rectangles [list [$geometry getTechLayer] [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
        }
      }
      foreach rectangle $rectangles {
        lassign $rectangle layer x0 y0 x1 y1
        set inside [lmap x $columns {expr {$x > $x0 && $x < $x1 ? $x : [continue]}}]
        if {[llength $inside] < 2} {
          continue
        }
        set left $x0
        foreach x [lrange $inside 0 end-1] next [lrange $inside 1 end] {
          set right [expr {($x + $next) / 2}]
          odb::dbBox_create $mpin $layer $left $y0 $right $y1
          set left $right
          incr pieces
        }
        odb::dbBox_create $mpin $layer $left $y0 $x1 $y1
        incr pieces
      }
    }
  }
}
if {!$pieces} {
  utl::error FLW 961 "No partition supply pin was cut: no M6 via found over a partition"
}
utl::info FLW 962 "Partition supply pins: $pieces pieces"
