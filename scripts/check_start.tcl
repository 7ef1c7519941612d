# =============================================================================
# check_start.tcl       The start shared by the project checks
# =============================================================================

# Defines fail, which ends the run with the check's name and the reason, and
# fails at once where one of the environment variables in names is not set,
# or where CHECK_ODB is among them and names no file
proc check_start {check names} {
  proc ::fail {reason} [format {
    puts "FAIL %s: $reason"
    exit 1
  } $check]
  foreach name $names {
    if {![info exists ::env($name)]} {
      fail "$name is not set"
    }
  }
  if {"CHECK_ODB" in $names && ![file exists $::env(CHECK_ODB)]} {
    fail "no database $::env(CHECK_ODB)"
  }
}

# The folder for a check's own files: CHECK_OUT, else build/checks/CHECK
proc check_out_dir {check} {
  set out_dir [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks/$check"}]
  file mkdir $out_dir
  return $out_dir
}

# Runs a program with its output into log; where it fails, prints the log's
# last 20 lines and fails
proc run {log args} {
  if {[catch {exec {*}$args >& $log}]} {
    puts [exec tail -20 $log]
    fail "[file tail [lindex $args 0]] failed, see $log"
  }
}
