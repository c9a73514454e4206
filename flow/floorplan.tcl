# Keep-out and scan flops

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Centre the 20 x 20 um monitor keep-out 40% in from the west edge and 55% up from the south edge
set keepout_size [expr {20.0 * $dbu}]
set center_x [expr {[$die xMin] + 0.40 * [$die dx]}]
set center_y [expr {[$die yMin] + 0.55 * [$die dy]}]
set keepout_x1 [expr {round($center_x - $keepout_size / 2)}]
set keepout_y1 [expr {round($center_y - $keepout_size / 2)}]
set keepout_x2 [expr {$keepout_x1 + round($keepout_size)}]
set keepout_y2 [expr {$keepout_y1 + round($keepout_size)}]
puts "floorplan: keep-out [expr {$keepout_x1 / double($dbu)}] [expr {$keepout_y1 / double($dbu)}]\
  [expr {$keepout_x2 / double($dbu)}] [expr {$keepout_y2 / double($dbu)}] um"

# Cut every row that comes within 0.54 um of it, so that it gets no cells and no followpins, and the grid's vias at
# the ends of the followpins stay outside it
set margin [expr {round(0.54 * $dbu)}]
set cut_x1 [expr {$keepout_x1 - $margin}]
set cut_x2 [expr {$keepout_x2 + $margin}]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y1 || [$box yMin] >= $keepout_y2} continue
  if {[$box xMax] <= $cut_x1 || [$box xMin] >= $cut_x2} continue
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set row_x [lindex [$row getOrigin] 0]
  set row_y [lindex [$row getOrigin] 1]
  set sites [$row getSiteCount]
  set left_sites [expr {max(0, ($cut_x1 - $row_x) / $spacing)}]
  set right_start [expr {($cut_x2 - $row_x + $spacing - 1) / $spacing}]
  set right_sites [expr {$sites - $right_start}]
  odb::dbRow_destroy $row
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $left_sites $spacing
  }
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $site [expr {$row_x + $right_start * $spacing}] $row_y $orient \
      HORIZONTAL $right_sites $spacing
  }
  incr cut
}
puts "floorplan: cut $cut rows at the keep-out"

# Block placement and the routing layers below M5 over it
odb::dbBlockage_create $block $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
foreach layer_name {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
}

# Swap in the scan flops
source $::env(DESIGN_DIR)/scan_swap.tcl
