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
set drc_report [file join $report_dir 6_2_route_drc.rpt]
detailed_route \
  -output_drc $drc_report \
  -drc_report_iter_step 5 \
  -verbose 1
step_done "detailed route"

set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
utl::info FLW 80 "$violations routing violations"

set antenna_nets [check_antennas -report_file [file join $report_dir 6_2_antennas.txt]]
if {$antenna_nets} {
  utl::error FLW 81 "$antenna_nets nets break antenna rules"
}

# The routed database is saved ahead of fill, so that fill can be redone alone
save_stage 6_2_route
