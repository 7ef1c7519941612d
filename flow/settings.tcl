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

set threads 8

# -----------------------------------------------------------------------------
# Kit
# -----------------------------------------------------------------------------
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir      [file join $platform_dir lib NLDM]
set lef_dir      [file join $platform_dir lef]

# LVT first: it gives the flops, ties and clock buffers
set vt_tags      {L R}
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

set tech_lef  [file join $lef_dir asap7_tech_1x_201209.lef]
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs [file join $lef_dir asap7sc7p5t_28_${tag}_1x_220121a.lef]
}

set dont_use {DFFHQx4_ASAP7* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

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

# Setup repair after scan works on the worst tenth of the failing endpoints
set repair_tns_percent 10

# Cells, taps and macros over the core once scan and repair are in
set place_utilization_max 0.70

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
set scan_chain_ports 28
set scan_chain_max   500

# Chains by clock, in port order; the SDCs give the scan ports the same clocks
set scan_chains {clk_core 25 clk_tx 1 clk_ack 1 pclk 1}
