# =============================================================================
# check_slvt_share.tcl  Share of SLVT cells in the final database
# =============================================================================

# Specification: SLVT cells are at most 32% of all standard cells
set max_share_pct 32.0

source [file join [file dirname [info script]] check_start.tcl]
check_start slvt_share CHECK_ODB
read_db $::env(CHECK_ODB)

# -----------------------------------------------------------------------------
# Cells by threshold voltage
# -----------------------------------------------------------------------------
# Taps, spacers, fill and decaps carry no logic, so they are left out of both counts
set cells 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {[$master isBlock]} continue
  if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  fail "the database holds no standard cells"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
set share [expr {100.0 * $slvt / $cells}]

puts [format "cells   %8d" $cells]
puts [format "slvt    %8d" $slvt]
puts [format "FIGURE slvt_share_pct %.2f" $share]

if {$share > $max_share_pct} {
  fail [format "%.2f%% of the cells are SLVT, above %.0f%%" $share $max_share_pct]
}
puts [format "PASS slvt_share: %.2f%% of the cells are SLVT, at most %.0f%%" $share $max_share_pct]
