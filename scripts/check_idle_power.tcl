# =============================================================================
# check_idle_power.tcl  Standard-cell power, idle against full load
# =============================================================================

# Specification: idle standard-cell power at most 15% of full load
set max_idle_ratio_pct 15.0

# Least share of the netlist's pins that the simulation must annotate
set min_annotated_pct 95.0

source [file join [file dirname [info script]] check_start.tcl]
check_start idle_power {CHECK_ODB FLOW_HOME}
set out_dir [check_out_dir idle_power]

source [file join [file dirname [info script]] check_common.tcl]
source [file join [file dirname [info script]] check_report.tcl]
source [file join [file dirname [info script]] power_classes.tcl]
set report [report_wanted]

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
  set ::annotated_pct($saif) $share
  if {$share < $::min_annotated_pct} {
    fail [format "%s annotates %.1f%% of the pins, below %.0f%%" $saif $share $::min_annotated_pct]
  }

  report_power
  set powers [sta::design_power [sta::cmd_scene]]
  return [expr {1000.0 * ([lindex $powers 3] - [lindex $powers 19] - [lindex $powers 23])}]
}

# The report splits each window's power while its activity is the last read
if {$report} {
  set clock_class [clock_classes]
}
set full_mw [cell_power_mw $full_saif]
if {$report} {
  set parts(full) [power_by_cell $clock_class]
}
set idle_mw [cell_power_mw $idle_saif]
if {$report} {
  set parts(idle) [power_by_cell $clock_class]
}
if {$full_mw <= 0.0} {
  fail "no full-load power"
}
set ratio [expr {100.0 * $idle_mw / $full_mw}]

puts [format "full load  %8.1f to %8.1f ns  %8.3f mW" $window(full_start_ns) $window(full_end_ns) $full_mw]
puts [format "idle       %8.1f to %8.1f ns  %8.3f mW" $window(idle_start_ns) $window(idle_end_ns) $idle_mw]
puts [format "FIGURE full_load_cell_power_mw %.3f" $full_mw]
puts [format "FIGURE idle_cell_power_mw %.3f" $idle_mw]
puts [format "FIGURE idle_power_ratio_pct %.2f" $ratio]

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
proc milliwatts {watts} {
  return [report_figure [expr {1000.0 * $watts}] %.3f]
}

proc idle_share {full idle} {
  if {$full <= 0.0} {
    return "--"
  }
  return [report_figure [expr {100.0 * $idle / $full}] %.1f]
}

# The classes must add up to the figure the verdict is taken on
if {$report} {
  foreach key {full idle} {
    set sum($key) 0.0
    dict for {class figures} [dict get $parts($key) class] {
      set sum($key) [expr {$sum($key) + [dict get $figures dynamic] + [dict get $figures leakage]}]
    }
  }
  foreach {key total_mw} [list full $full_mw idle $idle_mw] {
    set sum_mw [expr {1000.0 * $sum($key)}]
    if {abs($sum_mw - $total_mw) > 0.001 * $total_mw + 0.001} {
      fail [format "report: the %s window's cells add up to %.3f mW, its cell power is %.3f mW" \
              $key $sum_mw $total_mw]
    }
  }

  set window_rows {}
  foreach {key name total_mw} [list full "full load" $full_mw idle idle $idle_mw] {
    set saif [set ${key}_saif]
    lappend window_rows [list $name [report_figure $window(${key}_start_ns)] \
                           [report_figure $window(${key}_end_ns)] \
                           [report_figure $::annotated_pct($saif)] [report_figure $total_mw %.3f]]
  }

  set class_rows {}
  set absent     {}
  set total      [dict create cells 0 full_dynamic 0.0 full_leakage 0.0 idle_dynamic 0.0 idle_leakage 0.0]
  foreach class $power_class_order {
    if {![dict exists $parts(full) class $class]} {
      lappend absent $class
      continue
    }
    set row   [list [string totitle $class 0 0] [dict get $parts(full) class $class cells]]
    set power {}
    foreach key {full idle} {
      set dynamic [dict get $parts($key) class $class dynamic]
      set leakage [dict get $parts($key) class $class leakage]
      lappend row [milliwatts $dynamic] [milliwatts $leakage] [milliwatts [expr {$dynamic + $leakage}]]
      lappend power [expr {$dynamic + $leakage}]
      dict set total ${key}_dynamic [expr {[dict get $total ${key}_dynamic] + $dynamic}]
      dict set total ${key}_leakage [expr {[dict get $total ${key}_leakage] + $leakage}]
    }
    lappend row [idle_share {*}$power]
    lappend class_rows $row
    dict incr total cells [dict get $parts(full) class $class cells]
  }
  set full_total [expr {[dict get $total full_dynamic] + [dict get $total full_leakage]}]
  set idle_total [expr {[dict get $total idle_dynamic] + [dict get $total idle_leakage]}]
  lappend class_rows [list Total [dict get $total cells] \
                        [milliwatts [dict get $total full_dynamic]] [milliwatts [dict get $total full_leakage]] \
                        [milliwatts $full_total] \
                        [milliwatts [dict get $total idle_dynamic]] [milliwatts [dict get $total idle_leakage]] \
                        [milliwatts $idle_total] [idle_share $full_total $idle_total]]

  set unit_rows {}
  set ranked    {}
  dict for {unit figures} [dict get $parts(full) unit] {
    lappend ranked [list $unit [dict get $figures total]]
  }
  foreach unit [lmap item [lsort -real -decreasing -index 1 [lsort -index 0 $ranked]] {lindex $item 0}] {
    set full [dict get $parts(full) unit $unit total]
    set idle [dict get $parts(idle) unit $unit total]
    lappend unit_rows [list "``$unit``" [dict get $parts(full) unit $unit cells] \
                         [milliwatts $full] [milliwatts $idle] [idle_share $full $idle]]
  }
  lappend unit_rows [list Total [dict get $total cells] [milliwatts $full_total] [milliwatts $idle_total] \
                       [idle_share $full_total $idle_total]]

  set text [report_header "Standard-cell power at full load and idle" scripts/check_idle_power.tcl [join [list \
    "Cell power is computed at the typical corner (TT) from the activity of the" \
    "workload bench ([join [lmap file $bench_files {string cat ``$file``}] {, }]), simulated with Verilator on the" \
    "netlist of the database above, in a full-load window and an idle window." \
    "The SRAM macros are left out. Cells are classed as in" \
    "``scripts/power_classes.tcl``. The specification allows idle cell power of" \
    "at most [format %.0f $max_idle_ratio_pct]% of full load." \
  ] \n]]

  append text [report_section 1 Windows [string cat \
    "The two windows of the workload and their cell power are listed below.\n\n" \
    [report_table {Window "From, ns" "To, ns" "Pins annotated, %" "Cell power, mW"} $window_rows] \
    [format "\nIdle power is %s%% of full load, against the specification's limit of %.0f%%.\n" \
       [report_figure $ratio %.2f] $max_idle_ratio_pct] \
    [format "The check's verdict is %s.\n" [expr {$ratio > $max_idle_ratio_pct ? "FAIL" : "PASS"}]]]]

  set class_text "Cell power by class is listed below in mW, with idle as a share of full load.\n"
  append class_text "Clock buffers are split by where they stand: ahead of every gate from the tree\n"
  append class_text "builder (trunk), ahead of every gate in the flow's delay and feed chains\n"
  append class_text "(chains), and behind a gate (gated). The totals are sums over the cells, held\n"
  append class_text "within 0.1% or 1 uW of the cell power of section 1. They can differ from it in\n"
  append class_text "the last digit because the timer rounds its own design totals.\n\n"
  append class_text [report_table {Class Cells "Full, dyn" "Full, leak" Full "Idle, dyn" "Idle, leak" Idle \
                                     "Idle/full, %"} $class_rows]
  if {[llength $absent]} {
    append class_text "\nNo cell of this database falls in [join [lmap class $absent {string cat \"$class\"}] { or }].\n"
  }
  append text [report_section 2 "By class" $class_text]

  set unit_text "Cell power by top-level unit is listed below in mW, largest first. The row\n"
  append unit_text "``top`` holds the clock trees, repair and hold buffers, gates that synthesis\n"
  append unit_text "named anew, and registers whose unit name synthesis dropped.\n\n"
  append unit_text [report_table {Unit Cells "Full load" Idle "Idle/full, %"} $unit_rows]
  append text [report_section 3 "By unit" $unit_text]

  report_replace $::env(CHECK_REPORT) $text
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {$ratio > $max_idle_ratio_pct} {
  fail [format "idle power is %.2f%% of full load, above %.0f%%" $ratio $max_idle_ratio_pct]
}
puts [format "PASS idle_power: idle power is %.2f%% of full load, at most %.0f%%" $ratio $max_idle_ratio_pct]
