# =============================================================================
# check_utilization.tcl  Starting utilization of the floorplan
# =============================================================================

# Specification: starting utilization of 52%, within two points
set target_pct    52.0
set tolerance_pct 2.0

source [file join [file dirname [info script]] check_start.tcl]
check_start utilization CHECK_ODB
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Areas
# -----------------------------------------------------------------------------
set core      [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($units * $units)}]
if {$core_area <= 0.0} {
  fail "the database has no core area"
}

# Taps, end caps and spacers come with the floorplan, so they are not counted
set cell_area  0.0
set macro_area 0.0
set cells      0
set macros     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * double([$master getHeight]) / ($units * $units)}]
  set type   [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    continue
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$cells == 0} {
  fail "the database holds no standard cells"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts [format "cells           %8d  %10.1f um2" $cells $cell_area]
puts [format "macros          %8d  %10.1f um2" $macros $macro_area]
puts [format "core                      %10.1f um2" $core_area]
puts [format "FIGURE utilization_pct %.2f" $utilization]

if {abs($utilization - $target_pct) > $tolerance_pct} {
  fail [format "%.2f%% is outside %.0f%% +/- %.0f points" $utilization $target_pct $tolerance_pct]
}
puts [format "PASS utilization: %.2f%% is within %.0f%% +/- %.0f points" \
        $utilization $target_pct $tolerance_pct]
