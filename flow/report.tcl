# =============================================================================
# report.tcl            Timing, area and picture of a placed stage
# =============================================================================

set stage_name [expr {[info exists report_stage] ? $report_stage : "4_place"}]
proc report_file {suffix} {
  return [file join $::report_dir "${::stage_name}_$suffix"]
}

# -----------------------------------------------------------------------------
# Constraint coverage
# -----------------------------------------------------------------------------
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
set setup_log [utl::teeStringEnd]
set channel [open [report_file check_setup.txt] w]
puts $channel $setup_log
close $channel

# Unconstrained endpoints stop the flow. The forwarded lane clocks leave
# through output ports, which are clock sources and no data endpoints.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
set section ""
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> section]} {
    if {![string match "*unconstrained endpoints*" $section]} {
      utl::error FLW 40 "check_setup: $section"
    }
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && ![dict exists $clock_ports $name]} {
    utl::error FLW 41 "check_setup: $section $name"
  }
}

# -----------------------------------------------------------------------------
# Timing at SS
# -----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > [report_file paths.txt]
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > [report_file hold_paths.txt]

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

# Failing endpoints by unit: the first level of the instance path, or the
# signal's name where a register or port sits at the top level
set worst   {}
set failing {}
set path_ends [find_timing_paths -path_delay max -group_path_count 2000 \
                 -endpoint_path_count 1 -slack_max 0]
foreach path_end $path_ends {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set unit [lindex [split [string map {\\ {}} $endpoint] .] 0]
  regsub {\$.*$} $unit {} unit
  regsub -all {\[[0-9]+\]} $unit {} unit
  set slack [get_property $path_end slack]
  if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
    dict set worst $unit $slack
  }
  dict incr failing $unit
}

# -----------------------------------------------------------------------------
# Cells by threshold voltage
# -----------------------------------------------------------------------------
set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set counts {}
set total  0
set area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt
  dict incr counts $vt
  incr total
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($units * $units)}]

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
set lines {}
lappend lines [format "%-22s %10.1f ps" "setup WNS (SS)"  $setup_wns]
lappend lines [format "%-22s %10.1f ps" "setup TNS (SS)"  $setup_tns]
lappend lines [format "%-22s %10.1f ps" "hold WNS (SS)"   $hold_wns]
lappend lines [format "%-22s %10.1f ps" "hold TNS (SS)"   $hold_tns]
lappend lines [format "%-22s %10d"      "cells"           $total]
lappend lines [format "%-22s %10.0f um2" "cell area"      $area]
lappend lines [format "%-22s %10.0f um2" "core area"      $core_area]
foreach vt [lsort [dict keys $counts]] {
  set count [dict get $counts $vt]
  lappend lines [format "%-22s %10d %6.1f %%" "cells ${vt}VT" $count [expr {100.0 * $count / $total}]]
}
lappend lines ""
lappend lines "Failing endpoints by unit (worst slack, count)"
foreach {unit slack} [lsort -real -stride 2 -index 1 $worst] {
  lappend lines [format "  %-20s %10.1f ps %6d" $unit $slack [dict get $failing $unit]]
}

utl::teeStringBegin
report_design_area
set area_line [utl::teeStringEnd]
lappend lines "" [string trim $area_line]

set channel [open [report_file summary.txt] w]
puts $channel [join $lines "\n"]
close $channel
foreach line $lines {
  puts $line
}

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [report_file layout.png]
