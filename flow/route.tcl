# =============================================================================
# route.tcl             Detailed route and fill of nikau_cle
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir corners.tcl]

open_corners 6_1_grt 1
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
detailed_route_checked 6_2_route_drc.rpt 6_2_antennas.txt 80 81

# The routed database is saved ahead of fill, so that fill can be redone alone
save_stage 6_2_route
