# =============================================================================
# settings.tcl          Flow settings of nikau_cle, by stage
# =============================================================================

# -----------------------------------------------------------------------------
# Design and folders
# -----------------------------------------------------------------------------
set design      nikau_cle
set flow_dir    [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]

if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir [file normalize $::env(FLOW_BUILD)]
} else {
  set build_dir [file join $project_dir build flow]
}
set report_dir [file join $build_dir reports]
file mkdir $build_dir $report_dir

# The package comes first, the other sources in name order
set rtl_package [file join $project_dir rtl cle_pkg.sv]
set rtl_files   [concat [list $rtl_package] \
                   [lsearch -all -inline -not -exact \
                      [lsort [glob [file join $project_dir rtl *.sv]]] $rtl_package]]

set sdc_func [file join $project_dir constraints func.sdc]

# Results repeat exactly at one thread count; FLOW_THREADS serves side runs
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# -----------------------------------------------------------------------------
# Kit
# -----------------------------------------------------------------------------
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir      [file join $platform_dir lib NLDM]
set lef_dir      [file join $platform_dir lef]

# LVT first: it gives the flops, ties and clock buffers. SLVT is loaded for
# repair only: dont_use below keeps it out of synthesis and first repair.
set vt_tags      {L R SL}
set vt_names     {L LVT R RVT SL SLVT}
set primary_tag  [lindex $vt_tags 0]

proc cell_libs {corner tags} {
  set files {}
  foreach tag $tags {
    set vt [dict get $::vt_names $tag]
    foreach {group date ext} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz
                              SIMPLE 211120 .gz SEQ 220123 {}} {
      lappend files [file join $::lib_dir \
                       asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib$ext]
    }
  }
  return $files
}

set macro_masters {fakeram_256x128 fakeram_256x64}
set macro_libs    {}
set macro_lefs    {}
foreach master $macro_masters {
  lappend macro_libs [file join $lib_dir $master.lib]
  lappend macro_lefs [file join $lef_dir $master.lef]
}

# The ICGs that cle_clock_gate instantiates are RVT, so RVT stays loaded
set slow_libs [concat [cell_libs SS $vt_tags] $macro_libs]
set fast_libs [concat [cell_libs FF $vt_tags] $macro_libs]

set tech_lef  [file join $lef_dir asap7_tech_1x_201209.lef]
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs [file join $lef_dir asap7sc7p5t_28_${tag}_1x_220121a.lef]
}

set slvt_cells *_ASAP7_75t_SL
set dont_use   [list DFFHQx4_ASAP7* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* $slvt_cells]

set site        asap7sc7p5t
set tap_master  TAPCELL_ASAP7_75t_$primary_tag
set tie_high    [list TIEHIx1_ASAP7_75t_$primary_tag H]
set tie_low     [list TIELOx1_ASAP7_75t_$primary_tag L]
set buffer_cell [list BUFx2_ASAP7_75t_$primary_tag A Y]

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
set synth_period_ps 943
set abc_driver      BUFx2_ASAP7_75t_$primary_tag
set abc_load_ff     3.898

# Delay-driven mapping without the kit's adder map
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
set utilization  0.52
set aspect_ratio 1.6
set row_height   0.27
set site_width   0.054

# Macro rows abut the core's south and north edges
set channel_width  12.0
set pair_gap       0.0
set west_strip     64.0
set macro_halo     2.0
set channel_mouth  6.0

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set pin_corner_keepout   4.0

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
set rail_width     0.018
set rail_pitch     0.54
set m5_width       0.12
set m5_pitch       5.4
set m6_width       0.288
set m6_pitch       10.8
set m7_width       0.544
set m7_pitch       21.6
set m8_width       1.6
set m8_pitch       21.6
set m9_width       1.6
set m9_pitch       21.6
set cut_pitch_m6m7 0.078
set cut_pitch_m8m9 0.114

# Extraction rules' values for the upper mesh, which the platform leaves at zero
set m8_resistance  8.4e-3
set m9_resistance  8.9e-3

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place_density    0.62
set signal_layers    M2-M7
set clock_layers     M4-M7
set layer_adjustment 0.25

# Setup repair after scan: every failing endpoint, or the worst tenth in CI.
# The pass that may use SLVT only swaps and sizes.
set repair_tns_percent    100
set ci_repair_tns_percent 10
set slvt_moves            vt_swap,sizeup

# Cells, taps and macros over the core once scan and repair are in
set place_utilization_max 0.70

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
set scan_chain_ports 28
set scan_chain_max   500

# Chains by clock, in port order; the SDCs give the scan ports the same clocks
set scan_chains {clk_core 25 clk_tx 1 clk_ack 1 pclk 1}

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um; the trunks run on M5, which
# has 19
set clock_wire_layer    M5
set clock_root_buffer   BUFx16f_ASAP7_75t_SL
set clock_buffers       {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set sram_buffer         BUFx12f_ASAP7_75t_SL
set lane_buffer         BUFx6f_ASAP7_75t_SL

# Balancing of gated and free branches, ps at SS: a gate moved up the tree
# takes a tap buffer beside its new net, then delay buffers; the wire delay
# is per um of branch, and the groups aim at a window of clock_skew_aim. A
# delay chain that feeds several pins ends in a clock buffer.
set clock_tap_buffer    BUFx4f_ASAP7_75t_SL
set clock_tap_delay     20.0
set clock_delay_buffer  BUFx2_ASAP7_75t_R
set clock_feed_buffer   BUFx8_ASAP7_75t_SL
set clock_wire_delay    0.2
set clock_delay_step    25.0
set clock_skew_aim      40.0

# clk_core gates stand on a grid of this pitch around the root, each with a
# driver; a branch is delayed once it is clock_branch_slack early. Its delay
# cells are SLVT like the tree, so that they shrink with it at FF. A gate
# whose enable has less setup slack than clock_enable_slack (ps) takes the
# delay ahead of it instead.
set clock_gate_pitch    2.0
set clock_gate_driver   BUFx12f_ASAP7_75t_SL
set clock_free_buffer   BUFx12f_ASAP7_75t_SL
set clock_branch_slack  12.0
set clock_branch_step   18.0
set clock_branch_delay  BUFx2_ASAP7_75t_SL
set clock_enable_slack  0.0
set clock_root_inset    1.0
set balance_passes      3

# Sinks farther than this from their leaf buffer get one of their own, um
set clock_leaf_reach    60.0

# Lane outputs: one cell from each output register to its pin, like the
# forwarding inverter, this far from the east core edge (um)
set lane_inverter       INVx2_ASAP7_75t_R
set lane_repeater       BUFx2_ASAP7_75t_R
set lane_edge_offset    1.0

# Buffers for scan_mode, which case analysis keeps from repair: a port
# buffer, then one buffer for each group of loads
set held_input_port_buffer  BUFx12f_ASAP7_75t_R
set held_input_group_buffer BUFx4f_ASAP7_75t_R
set held_input_group_size   16

# Hold repair, ps. The two short half buffers are freed for it: in a trial
# with all four, HB4 cells on input paths took 300 ps at SS once placed.
set hold_margin         8
set hold_buffer_percent 40
set hold_cells          {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}

# Input-port paths that miss hold take one delay cell a round after their
# port buffer, on global-route wires
set input_hold_cell   HB2xp67_ASAP7_75t_R
set input_hold_rounds 4

# Timing ECO on the routed wires (the design repair margin follows the
# setup and hold aims below). A clock cell whose output slew at SS exceeds clock_cell_slew (ps) takes the
# repair buffer's size; clock pins slower than clock_pin_slew at SS (the
# specification's 60 ps at TT reads 2 to 5% higher at SS), and clock
# buffer inputs slower than clock_buffer_slew, get a buffer beside them, with
# repeaters at most clock_repeater_reach (um) apart from their driver. On
# make-5's final database, buffer-input limits of 100, 120, 150 and 200 ps
# put the clk_core registers at 254.8-343.6, 277.6-343.6, 277.6-352.9 and
# 285.9-375.0 ps at SS: 120 meets the skew and insertion limits without
# moving the early end of the gated branches as far as 100 does. Routed in
# trial eco-6, though, the two repeaters that the 120 ps limit put ahead of
# the compressor stage's far feed buffer made its registers later (375.0 to
# 395.3 ps): the limit is set above every buffer input of make-5 until the
# rule sizes its chains by routed delay.
set lane_clock_pattern   clk_tx_lane*
set clock_repair_buffer  BUFx12f_ASAP7_75t_SL
set clock_cell_slew      60.0
set clock_pin_slew       55.0
set clock_buffer_slew    200.0
set clock_repeater_reach 80.0

# The delay cells of a branch whose registers end after clock_trim_target
# (ps at SS, 350 allowed) on the route's extracted wires go, nearest to the
# late register first, in up to clock_trim_rounds rounds (eco.tcl, Late
# branches trimmed on the routed wires); a clock-tree feed whose driver
# stands farther than clock_trim_reach (um) stays. The ECO's own clock
# repair and trimming are estimated until the route: in trial late-trim,
# with a 338 ps target, the compressor select's field-gate registers came
# out of the route at 355.2 ps behind a clock-repair buffer fed over 47 um,
# so the target leaves 18 ps. A register clock pin on a tree net that drives
# clock_inner_buffers or more clock buffers first moves down to the nearest
# of them (eco.tcl). The trimming reads the registers below the clock
# repair's own buffers clock_estimate_margin (ps) later: 25 ps is what the
# route added, in trial free-trim-2, to the one such branch that ended late
# with delay cells above it (the compressor stage, 24.7 ps). The compressor
# select's data registers came out 53 ps later but have no delay cell; a
# margin of that size would trim every repaired branch.
set clock_inner_buffers   4
set clock_estimate_margin 25.0
set clock_trim_target    332.0
set clock_trim_rounds    4
set clock_trim_reach     10.0

# A tree buffer that drives clock_relocate_loads or more clock pins, the
# slowest of them over clock_relocate_slew (ps at SS on the route's
# extracted wires), and that stands more than clock_relocate_reach (um) from
# their mean place, moves there ahead of the clock repair (eco.tcl, Tree
# buffers moved to their loads). In release-1.3 the free subtree's third
# level stood 50 to 80 um from its leaf buffers, which took 140 to 200 ps of
# slew and ended 25 to 45 ps later than their neighbours.
set clock_relocate_loads 3
set clock_relocate_slew  100.0
set clock_relocate_reach 20.0

# After the route, register and SRAM endpoints under this hold slack (ps)
# take slower flavours on their paths
set hold_swap_target     2.0

# The ECO routes every net afresh after its repair, which moves slack (trial
# eco-7: input-port hold, padded to 8 ps, ended at -0.9 ps at FF; setup
# ended at -15.0 ps). Setup repair aims eco_setup_margin (ps) above zero, and
# input-port paths are padded up to eco_input_hold_margin. Padded to 14 ps
# in trial eco-9, cap_addr[23] lost 12 ps in the route, came out at +2.0 ps
# in the flow's two-corner timing and at -1.6 ps in sign-off's, which
# extracts each corner itself; padded to 20 ps in eco-12, hold held by
# 0.4 ps. The cap_valid clock-gate enables met setup with the 10 ps aim in
# eco-8 and eco-9 and missed by 17.9 ps in eco-10, whose repair differed
# only in the order of the port buffers; with the 20 ps aim, eco-12 still
# missed by 17.7 ps, so the aim alone does not close that path: its enable
# net kept make-6's detoured route, which the ECO now routes anew with the
# other nets of the setup paths under the aim (eco.tcl, Routing).
# In trial far-leaves the cap_addr paths into capture_addr, padded to
# 20 ps, came out of the route at -6.7 ps in sign-off's hold at FF, so the
# input padding aims 30 ps.
# Hold repair in the ECO aims eco_hold_margin (ps): in trial free-trim-3,
# SRAM bank 8's write-data path, repaired to the 8 ps of hold_margin on
# estimates, came out of the route at -3.8 ps at FF behind a clock branch
# that the ECO had trimmed, all its cells RVT already.
set eco_setup_margin      20
set eco_input_hold_margin 30
set eco_hold_margin       14

# Input-hold cells of earlier stages that lie on SS setup paths under
# eco_setup_margin go ahead of setup repair, and the ECO's input padding
# passes by pins with less than eco_input_hold_room (ps) of setup slack
# (corners.tcl, pad_input_hold): the aim and about one cell's delay at SS.
set eco_input_hold_room   40

# Design repair in the ECO aims eco_slew_margin (%) under the slew limit,
# since the final route differs from the one extracted (at 15%, trial eco-6
# left two pins 2.4% over behind a 115 um wire). On make-6's route, the net from u_log_manager.channel_data[167] to
# _58555_/A2 was at 273 ps extracted (17.1 fF of wire); after design repair
# it carried 15.0 fF, an estimate, and 224 ps, under the 240 ps that a 25%
# margin sets, and the ECO's route took it to 319 to 321 ps (eco-12 to
# eco-14). 35% sets the target at 208 ps (eco-16: 0 pins over, 581 buffers
# more than eco-14).
set eco_slew_margin       35

# Long nets of the setup paths that repair leaves under its aim get
# repeaters at most critical_repeater_reach (um) apart, where the path's
# loads on the net lie within critical_group_reach (um) of their centre
# (eco.tcl, Repeaters on long nets of the setup paths)
set critical_repeater       BUFx12f_ASAP7_75t_SL
set critical_repeater_reach 80.0
set critical_group_reach    20.0

# A net over the slew limit on the route's extracted wires that design
# repair leaves (it judges on estimates) gets those repeaters ahead of its
# loads beyond slew_group_reach (um) of its driver (eco.tcl, Repair on
# extracted wires). A net counts as slow from slow_net_slew (ps) on those
# wires, under the specification's data slew limit slew_limit (ps), since
# the ECO's route moves a wire's slew (trial free-trim: 312 ps at FF before,
# 360 ps after).
set slew_group_reach        30.0
set slow_net_slew           280.0
set slew_limit              320.0

# An output port whose driver stands more than output_pin_reach (um) from
# its pin gets a buffer beside the pin. A timing model gives the wire behind
# a port only as the pin's capacitance, which a long resistive wire is not
# (make-6: the models of scan_out[0] and scan_out[27] were 28.4 and 17.8 ps
# early at SS), and the pin's slew no longer depends on the block's wire
# (plan, section 9.1). The lane ports are left to the lane stage.
set output_pin_buffer     BUFx4f_ASAP7_75t_R
set output_pin_reach      10.0
set output_repeater_reach 80.0

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# Capacity that global route leaves to the detailed router, by layer
set route_layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# The ECO's global route leaves less of M2 and M3 to the nets that it routes
# anew. Routed anew in trials eco-13 and eco-14, the cap_valid clock-gate
# enable nets and their repeater nets took 40 to 57 um of M2 each, whose
# resistance cost about 50 ps a 75 um segment at SS, while M2 and M3 were
# 22% used and M5 and M7 12% and 4% (make-6's global route). The nets that
# keep their wires keep their routes.
set eco_route_layer_adjustments {M2 0.5 M3 0.5 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# Every row is filled; decaps would add leakage to the idle budget. The
# filler placer wants fillers of each threshold voltage that stands in a row
# (DPL-0050 with the LVT ones alone).
set fill_cells {}
foreach tag $vt_tags {
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
