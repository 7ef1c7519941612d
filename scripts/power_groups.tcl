# =============================================================================
# power_groups.tcl      Cell power by unit, full load and idle
# =============================================================================

proc fail {reason} {
  puts "FAIL power_groups: $reason"
  exit 1
}

foreach name {CHECK_ODB CHECK_OUT FLOW_HOME} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set out_dir $::env(CHECK_OUT)
foreach window {full idle} {
  if {![file exists [file join $out_dir $window.saif]]} {
    fail "no activity [file join $out_dir $window.saif]; run check-idle_power first"
  }
}

source [file join [file dirname [info script]] check_common.tcl]
open_design TT 0

# -----------------------------------------------------------------------------
# Groups: the top-level unit of each instance
# -----------------------------------------------------------------------------
# Registers keep their unit in the flat netlist (u_log_manager.x); gates that
# synthesis names anew, port buffers and repair buffers count as top.
proc group_of {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+?)(_[0-9]+)?[.\\]} $name -> unit]} {
    return $unit
  }
  return top
}

set scene [sta::cmd_scene]
foreach window {full idle} {
  read_saif -scope check_idle_power_harness/bench/dut [file join $out_dir $window.saif]
  foreach inst [get_cells *] {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL" || $cell eq ""} continue
    if {[string match fakeram* [get_name $cell]]} continue
    set group [group_of [get_full_name $inst]]
    set power [lindex [sta::instance_power $inst $scene] 3]
    set key [list $window $group]
    if {![info exists total($key)]} {
      set total($key) 0.0
    }
    set total($key) [expr {$total($key) + $power}]
  }
}

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------
set groups [lsort -unique [lmap key [array names total] {lindex $key 1}]]
set sum_full 0.0
set sum_idle 0.0
puts [format "%-16s %12s %12s" group "full, mW" "idle, mW"]
foreach group $groups {
  set full [expr {1000.0 * $total([list full $group])}]
  set idle [expr {1000.0 * $total([list idle $group])}]
  set sum_full [expr {$sum_full + $full}]
  set sum_idle [expr {$sum_idle + $idle}]
  puts [format "%-16s %12.3f %12.3f" $group $full $idle]
}
puts [format "%-16s %12.3f %12.3f" total $sum_full $sum_idle]
