# =============================================================================
# floorplan_pin_side.tcl  Bad floorplan with cap_valid on the east edge
# =============================================================================

# cap_valid belongs on the west edge with the rest of the capture port.
set block [ord::get_db_block]
set die   [$block getDieArea]
foreach bpin [[$block findBTerm cap_valid] getBPins] {
  set box    [lindex [$bpin getBoxes] 0]
  set layer  [$box getTechLayer]
  set width  [expr {[$box xMax] - [$box xMin]}]
  set bottom [$box yMin]
  set top    [$box yMax]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $bottom [$die xMax] $top
}
