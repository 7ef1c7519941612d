# =============================================================================
# place.tcl             Placement and scan insertion of nikau_cle
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 3_pdn
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set_dont_use $dont_use

# The forwarding cells between clk_tx and each lane clock pin keep their size,
# since the lane timing is balanced on them
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
foreach bterm [$block getBTerms] {
  if {![string match link*_clk [$bterm getName]]} continue
  set driver [net_driver [$bterm getNet]]
  while {$driver ne ""} {
    $driver setDoNotTouch 1
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
}

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
remove_buffers
buffer_ports -inputs -outputs

# One timing-driven pass, sized and buffered virtually, keeps the stage within
# the CI budget; repair_design then buffers for real
global_placement \
  -timing_driven \
  -timing_driven_net_reweight_overflow {40} \
  -keep_resize_below_overflow 0 \
  -routability_driven \
  -density $place_density \
  -pad_left 1 \
  -pad_right 1
step_done "global placement"

estimate_parasitics -placement
repair_design
step_done "repair_design"

detailed_placement
check_placement
save_stage 4_1_global

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
source [file join $flow_dir scan.tcl]
step_done "scan"

detailed_placement
estimate_parasitics -placement
repair_design

# The full flow repairs every endpoint, first by sizing and buffering and then
# by swaps and sizes into SLVT on what still fails, since SLVT leaks most
# when the block idles.
# ci-place keeps its time budget and leaves SLVT out.
set place_scope [expr {[info exists ::env(FLOW_PLACE_SCOPE)] ? $::env(FLOW_PLACE_SCOPE) : "full"}]
if {$place_scope eq "ci"} {
  repair_timing -setup -skip_last_gasp -repair_tns $ci_repair_tns_percent
} else {
  repair_timing -setup -repair_tns $repair_tns_percent
  step_done "repair without SLVT"
  unset_dont_use $slvt_cells
  repair_timing -setup -repair_tns $repair_tns_percent -sequence $slvt_moves -skip_last_gasp
}
odb::dbStringProperty_create $block placement_scope $place_scope
step_done "repair after scan"

detailed_placement
optimize_mirroring
check_placement
connect_supplies
step_done "detailed placement"

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
source [file join $flow_dir report.tcl]
save_stage 4_place
