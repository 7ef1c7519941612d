# =============================================================================
# cts_repair.tcl        Setup and hold repair on the built trees
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir corners.tcl]

open_corners 5_1_tree 1
estimate_parasitics -placement
report_corners 5_1_tree

hold_lane_outputs
buffer_held_input scan_mode $held_input_port_buffer $held_input_group_buffer $held_input_group_size
estimate_parasitics -placement
repair_design
repair_setup
step_done "setup repair"
repair_hold
step_done "hold repair"

detailed_placement
check_placement
connect_supplies

estimate_parasitics -placement
report_corners 5_cts
save_stage 5_cts
