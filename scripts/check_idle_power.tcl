# =============================================================================
# check_idle_power.tcl  Standard-cell power, idle against full load
# =============================================================================

# Specification: idle standard-cell power at most 15% of full load
set max_idle_ratio_pct 15.0

# Least share of the netlist's pins that the simulation must annotate
set min_annotated_pct 95.0

proc fail {reason} {
  puts "FAIL idle_power: $reason"
  exit 1
}

proc run {log args} {
  if {[catch {exec {*}$args >& $log}]} {
    puts [exec tail -20 $log]
    fail "[file tail [lindex $args 0]] failed, see $log"
  }
}

foreach name {CHECK_ODB FLOW_HOME} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file exists $::env(CHECK_ODB)]} {
  fail "no database $::env(CHECK_ODB)"
}
set out_dir [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks/idle_power"}]
file mkdir $out_dir

source [file join [file dirname [info script]] check_common.tcl]

# -----------------------------------------------------------------------------
# Netlist, cell models and bench
# -----------------------------------------------------------------------------
read_db $::env(CHECK_ODB)
write_verilog [file join $out_dir netlist.v]
set models [write_cell_models $out_dir]

if {[catch {exec python3 -c {
import json
design = json.load(open("design.json"))
print(design["clocks"][0]["period_ns"])
print(design["bench"].get("timescale") or "1ns/1ps")
print(" ".join(design["bench"]["files"]))
}} settings]} {
  fail "design.json has no bench or clocks"
}
lassign [split $settings "\n"] period_ns timescale bench_files

# Most cells carry Yosys names that begin with an underscore, which Verilator
# leaves out of the trace unless told otherwise. Verilator 5.046 also stops
# with an internal error in V3Localize when it traces the bench, unless its
# gate optimization is off.
set harness [file join [file dirname [info script]] check_idle_power_harness.sv]
run [file join $out_dir verilator.log] verilator --binary --timing --trace-saif --trace-underscore \
  -Wno-fatal -Wno-lint -Wno-style -fno-gate --timescale $timescale --build-jobs 3 \
  --top-module check_idle_power_harness --Mdir [file join $out_dir obj] -o workload \
  {*}$models [file join $out_dir netlist.v] {*}$bench_files $harness
set simulation [file join $out_dir obj workload]

# -----------------------------------------------------------------------------
# Workload on the netlist, then one run for each window
# -----------------------------------------------------------------------------
set plusargs [list +test=workload +period_ns=$period_ns]
run [file join $out_dir workload.log] $simulation {*}$plusargs
set log [exec cat [file join $out_dir workload.log]]
if {![regexp -line {^BENCH PASS$} $log] || [regexp -line {^BENCH FAIL} $log]} {
  fail "the workload does not pass on the netlist, see $out_dir/workload.log"
}
foreach name {full_start_ns full_end_ns idle_start_ns idle_end_ns} {
  if {![regexp -line "^FIGURE $name (\[0-9.\]+)\$" $log -> window($name)]} {
    fail "the workload printed no $name"
  }
}

# Verilator counts the SAIF duration from time zero even when the dump opens
# later, so the duration is set to the window's length before it is read.
proc window_activity {name from to} {
  global out_dir simulation plusargs
  set file [file join $out_dir $name.saif]
  run [file join $out_dir $name.log] $simulation {*}$plusargs \
    +power_from_ns=$from +power_to_ns=$to +power_file=$file
  set duration [expr {round(($to - $from) * 1000.0)}]
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {\(TIMESCALE 1ps\)} $text] || [regsub {\(DURATION \d+\)} $text "(DURATION $duration)" text] != 1} {
    fail "$file has no duration in ps"
  }
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
  return $file
}

set full_saif [window_activity full $window(full_start_ns) $window(full_end_ns)]
set idle_saif [window_activity idle $window(idle_start_ns) $window(idle_end_ns)]

# -----------------------------------------------------------------------------
# Power at the typical corner
# -----------------------------------------------------------------------------
set clock_tree [expr {[info exists ::env(CHECK_CLOCK_TREE)] && $::env(CHECK_CLOCK_TREE)}]
open_design TT $clock_tree

# The SAIF gives the activity of cell pins, which the timer matches by
# instance and pin name. Macros and pads are left out of the power: the total
# less the macro and pad groups.
proc cell_power_mw {saif} {
  utl::teeStringBegin
  read_saif -scope check_idle_power_harness/bench/dut $saif
  report_activity_annotation
  set report [utl::teeStringEnd]
  if {![regexp -line {^saif\s+(\d+)$} $report -> annotated] ||
      ![regexp -line {^unannotated\s+(\d+)$} $report -> unannotated]} {
    fail "no activity annotation report for $saif"
  }
  set share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
  puts [format "%s annotates %.1f%% of the pins" [file tail $saif] $share]
  if {$share < $::min_annotated_pct} {
    fail [format "%s annotates %.1f%% of the pins, below %.0f%%" $saif $share $::min_annotated_pct]
  }

  report_power
  set powers [sta::design_power [sta::cmd_scene]]
  return [expr {1000.0 * ([lindex $powers 3] - [lindex $powers 19] - [lindex $powers 23])}]
}

set full_mw [cell_power_mw $full_saif]
set idle_mw [cell_power_mw $idle_saif]
if {$full_mw <= 0.0} {
  fail "no full-load power"
}
set ratio [expr {100.0 * $idle_mw / $full_mw}]

puts [format "full load  %8.1f to %8.1f ns  %8.3f mW" $window(full_start_ns) $window(full_end_ns) $full_mw]
puts [format "idle       %8.1f to %8.1f ns  %8.3f mW" $window(idle_start_ns) $window(idle_end_ns) $idle_mw]
puts [format "FIGURE full_load_cell_power_mw %.3f" $full_mw]
puts [format "FIGURE idle_cell_power_mw %.3f" $idle_mw]
puts [format "FIGURE idle_power_ratio_pct %.2f" $ratio]

if {$ratio > $max_idle_ratio_pct} {
  fail [format "idle power is %.2f%% of full load, above %.0f%%" $ratio $max_idle_ratio_pct]
}
puts [format "PASS idle_power: idle power is %.2f%% of full load, at most %.0f%%" $ratio $max_idle_ratio_pct]
