# =============================================================================
# floorplan_macro_flipped.tcl  Bad floorplan with a south log bank unmirrored
# =============================================================================

# Log bank 0 keeps its place but loses its mirror, so its pins face the west
# strip instead of the channel it shares with bank 1.
set bank [lindex [by_index [macro_instances fakeram_256x128 {^(?!.*io_hold).*(log|bank)}]] 0]
set box  [$bank getBBox]
set left [$box xMin]
$bank setPlacementStatus PLACED
$bank setOrient R0
lassign [$bank getLocation] x y
$bank setLocation [expr {$x + $left - [[$bank getBBox] xMin]}] $y
