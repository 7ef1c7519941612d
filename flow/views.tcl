# =============================================================================
# views.tcl             Hand-off views of nikau_cle, one session each
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

set view      $::env(FLOW_VIEW)
set views_dir [file join $build_dir views]
file mkdir $views_dir

set spef      [file join $build_dir 6_final.spef]
set model_sdc [file join $build_dir 6_final_model.sdc]
set ::clock_tree_built 1

# -----------------------------------------------------------------------------
# Abstract and mode constraints
# -----------------------------------------------------------------------------
# Each mode is written as the timer holds it once the tree is built, with the
# shift enable held as sign-off holds it. The timing models take the functional one without its driving cells, which
# write_timing_model would count into every arc.
if {$view in {func shift}} {
  read_libraries
  read_db [file join $build_dir 6_final.odb]
  read_spef $spef
  read_sdc [file join $project_dir constraints $view.sdc]
  set sdc [file join $views_dir ${design}_$view.sdc]
  write_sdc -no_timestamp $sdc
  if {$view eq "func"} {
    write_abstract_lef -bloat_occupied_layers [file join $views_dir $design.lef]
    set channel [open $sdc]
    set lines [split [read $channel] "\n"]
    close $channel
    set channel [open $model_sdc w]
    puts $channel [join [lsearch -all -inline -not -regexp $lines {^set_driving_cell}] "\n"]
    close $channel
  }
  utl::info FLW 95 "$view constraints written"
  exit 0
}

# -----------------------------------------------------------------------------
# Timing model and parasitics of one corner
# -----------------------------------------------------------------------------
# One corner a session: with two loaded, the fast model takes the slow
# clock-to-output
define_corners $view
source [file join $platform_dir liberty_suppressions.tcl]
foreach lib [concat [cell_libs $view $vt_tags] $macro_libs] {
  read_liberty -corner $view $lib
}
read_db [file join $build_dir 6_final.odb]
read_spef -corner $view $spef
read_sdc $model_sdc

set scene [sta::find_scene $view]
set lines {}
foreach {name min_max} {setup max hold min} {
  lappend lines [format "%-22s %10.1f ps %12.1f ps TNS" "$name WNS ($view)" \
                   [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]] \
                   [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]]
}
set report [file join $report_dir 6_final_[string tolower $view]]
set channel [open ${report}_summary.txt w]
puts $channel [join $lines "\n"]
close $channel
foreach line $lines {
  utl::info FLW 96 $line
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 > ${report}_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > ${report}_hold.txt
report_clock_latency -include_internal_latency -digits 1 > ${report}_clocks.txt

# write_timing_model adds the source latency into the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$view [file join $views_dir ${design}_$view.lib]
file copy -force $spef [file join $views_dir ${design}_$view.spef]
utl::info FLW 97 "$view timing model written"
