# =============================================================================
# global_route.tcl      Global route and repair of nikau_cle
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir corners.tcl]

open_corners 5_cts 1

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow stops the stage, with the congestion map and a picture to read
if {[catch {global_route -congestion_iterations 100 -verbose \
              -congestion_report_file [file join $report_dir 6_1_congestion.rpt]} message]} {
  save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    [file join $report_dir 6_1_grt_failed_layout.png]
  write_db [file join $build_dir 6_1_grt_failed.odb]
  utl::error FLW 70 "global route overflows: $message"
}
step_done "global route"

estimate_parasitics -global_routing
report_corners 6_1_grt_before_repair

# -----------------------------------------------------------------------------
# Repair on routed wires
# -----------------------------------------------------------------------------
hold_lane_outputs
repair_design
repair_setup
pad_input_hold $input_hold_cell $input_hold_rounds
repair_hold
step_done "repair"

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $report_dir 6_1_congestion_repair.rpt]
check_placement
connect_supplies

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
# The kit has neither antenna rules nor a diode cell, so there is nothing to
# repair; the check must still come out clean
set antenna_nets [check_antennas -report_file [file join $report_dir 6_1_antennas.txt]]
if {$antenna_nets} {
  utl::error FLW 71 "$antenna_nets nets break antenna rules"
}

estimate_parasitics -global_routing
report_corners 6_1_grt
save_stage 6_1_grt
