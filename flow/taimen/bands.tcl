# Partitions as bands from north to south, west pins facing the west strip,
# and the pixel port registers at the north and south edges
#
# place_macro keeps the partitions' pins on the routing grid, which can push
# a band up to half a track past the core's east edge: it then goes one
# track back west.

set block [ord::get_db_block]
set core [$block getCoreArea]

dict for {band origin} $::top_band_origins {
  set inst [$block findInst $band]
  if {$inst eq "NULL"} {
    utl::error FLW 975 "No partition $band in the netlist"
  }
  place_macro -macro_name $band -location $origin -orientation R0
  set box [$inst getBBox]
  if {[$box xMax] > [$core xMax]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - ([$box xMax] - [$core xMax] + 47) / 48 * 48}] $y
  }
  $inst setPlacementStatus LOCKED
}

# No M7 just inside a partition's west edge. The router took an M7 track
# there to reach a limiter pin and left the via's M6 landing on the
# partition's obstruction, a short that fifty iterations kept. Its pins
# are on M4 at the edge, and every track of this strip would land inside.
set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
set edge_width [expr {round(0.4 * $micron)}]
foreach band [dict keys $::top_band_origins] {
  set box [[$block findInst $band] getBBox]
  odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] [expr {[$box xMin] + $edge_width}] [$box yMax]
}

# Pixel port registers in thin strips along the north and south edges, each
# under or over its own pin, because the 578 ps budgets leave no time for a
# wire from the middle of the die. The fence takes the outer quarter of the
# strip (five rows), and the port buffers and inverters, the clock group's
# tree and the hold buffers, which join no group, the rest. The partitions'
# halo leaves 15 rows of the 20 beside a partition, and the registers fill
# under two rows' worth of the fence. With the outer half fenced, the five
# rows left held 73 to 92% of their length at the east end after the tree
# stage, and the global route's hold repair could not place its buffers
# there (DPL-0036, r54).
set strip [expr {round($::env(EDGE_STRIP_HEIGHT) / 4 * $micron)}]
foreach {name pattern low high} [list \
  north_registers u_pixel_path/input_* [expr {[$core yMax] - $strip}] [$core yMax] \
  south_registers u_pixel_path/pix_out_* [$core yMin] [expr {[$core yMin] + $strip}]] {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [$core xMin] $low [$core xMax] $high
  set group [odb::dbGroup_create $region $name]
  foreach cell [get_cells $pattern] {
    $group addInst [sta::sta_to_db_inst $cell]
  }
  utl::info FLW 979 "[llength [get_cells $pattern]] registers in $name"
}
