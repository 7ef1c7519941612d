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
source [file join [file dirname [info script]] power_classes.tcl]
open_design TT 0

set clock_class [clock_classes]
foreach window {full idle} {
  read_saif -scope check_idle_power_harness/bench/dut [file join $out_dir $window.saif]
  set power($window) [power_by_cell $clock_class]
}

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------
set groups [lsort [dict keys [dict get $power(full) unit]]]
set sum_full 0.0
set sum_idle 0.0
puts [format "%-16s %12s %12s" group "full, mW" "idle, mW"]
foreach group $groups {
  set full [expr {1000.0 * [dict get $power(full) unit $group total]}]
  set idle [expr {1000.0 * [dict get $power(idle) unit $group total]}]
  set sum_full [expr {$sum_full + $full}]
  set sum_idle [expr {$sum_idle + $idle}]
  puts [format "%-16s %12.3f %12.3f" $group $full $idle]
}
puts [format "%-16s %12.3f %12.3f" total $sum_full $sum_idle]

# -----------------------------------------------------------------------------
# Second table: by class, dynamic and leakage
# -----------------------------------------------------------------------------
puts ""
puts [format "%-16s %8s %12s %12s %12s %12s" class cells "full dyn" "full leak" "idle dyn" "idle leak"]
foreach class $power_class_order {
  set row {}
  foreach window {full idle} {
    foreach part {dynamic leakage} {
      lappend row [expr {[dict exists $power($window) class $class] ?
                         1000.0 * [dict get $power($window) class $class $part] : 0.0}]
    }
  }
  set cells [expr {[dict exists $power(full) class $class] ? [dict get $power(full) class $class cells] : 0}]
  puts [format "%-16s %8d %12.3f %12.3f %12.3f %12.3f" $class $cells {*}$row]
}
