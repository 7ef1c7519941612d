# =============================================================================
# finish.tcl            Netlist, parasitics and final timing of nikau_cle
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir corners.tcl]

open_corners 6_final 1

write_verilog [file join $build_dir 6_final.v]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# The kit has one set of extraction rules, read for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set spef [file join $build_dir 6_final.spef]
write_spef $spef
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}

report_corners 6_final
step_done "final report"
