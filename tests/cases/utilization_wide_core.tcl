# =============================================================================
# utilization_wide_core.tcl  Bad case with core and die a fifth wider
# =============================================================================

# The copy looks like an outline drawn for about 42% utilization, so the
# utilization check must reject it.
read_db $::env(CASE_INPUT)

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set grow  [expr {[$core dx] / 5}]

$block setDieArea  [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $grow}] [$die yMax]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $grow}] [$core yMax]]

write_db $::env(CASE_OUTPUT)
