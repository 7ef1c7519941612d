# =============================================================================
# fill.tcl              Fill, supplies and the final database of nikau_cle
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db [file join $build_dir 6_3_eco.odb]

# -----------------------------------------------------------------------------
# Fill and supplies
# -----------------------------------------------------------------------------
# The placer fills each gap with fillers of its neighbours' threshold
# voltage, so every flavour's fillers are offered
filler_placement $fill_cells
check_placement
connect_supplies

# A net named like an instance cannot stand in a Verilog netlist beside it:
# the tree's own buffers and their nets were given one name
set renamed 0
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
utl::info FLW 82 "$renamed nets renamed apart from their instances"

# extract_parasitics drops the router's patches, so the database and the DEF
# are written first
write_db [file join $build_dir 6_final.odb]
write_def [file join $build_dir 6_final.def]
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file join $report_dir 6_final_layout.png]
step_done "6_final written"
