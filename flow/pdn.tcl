# =============================================================================
# pdn.tcl               Power grid of nikau_cle
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 2_floorplan
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid: rails, M5 and M6 mesh, upper mesh whose M9 straps are the pins
# -----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins

# M6 straps stand twice as far apart as the M5 ones, leaving most M6 tracks
# over the south macro row to the log record bus
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.544 -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing 1.6   -pitch $m8_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing 1.6   -pitch $m9_pitch -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# pdngen's default via arrays break the kit's via spacing above M6
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6m7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8m9

# -----------------------------------------------------------------------------
# SRAMs: their M4 supply pins join the M5 straps that cross them
# -----------------------------------------------------------------------------
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
connect_supplies
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
