# =============================================================================
# check_clock_tree.tcl  Clock insertion delay and skew at one corner
# =============================================================================

# Specification: clk_core skew at most 80 ps and insertion at most 350 ps,
# gating included; clk_tx insertion at most 350 ps
set max_core_skew_ps      80.0
set max_core_insertion_ps 350.0
set max_tx_insertion_ps   350.0

source [file join [file dirname [info script]] check_start.tcl]
check_start clock_tree {CHECK_ODB CHECK_CORNER FLOW_HOME}

# -----------------------------------------------------------------------------
# Design at the corner, clocks propagated
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] check_common.tcl]

set corner [string toupper $::env(CHECK_CORNER)]
if {$corner ni {SS FF}} {
  fail "unknown corner $corner"
}
open_design $corner 1

# -----------------------------------------------------------------------------
# Arrivals of the rising edge at register and SRAM clock pins
# -----------------------------------------------------------------------------
# Clock gates are not sinks: their delay is inside the arrival at the
# registers behind them (sink_arrivals in check_common.tcl).
set core      [sink_arrivals clk_core]
set tx        [sink_arrivals clk_tx]
set core_min  [lindex $core 0]
set core_max  [lindex $core end]
set tx_max    [lindex $tx end]

set core_insertion [lindex $core_max 0]
set core_skew      [expr {[lindex $core_max 0] - [lindex $core_min 0]}]
set tx_insertion   [lindex $tx_max 0]

puts [format "clk_core  %5d sinks  earliest %6.1f ps  %s" [llength $core] {*}$core_min]
puts [format "clk_core  %5d sinks  latest   %6.1f ps  %s" [llength $core] {*}$core_max]
puts [format "clk_tx    %5d sinks  latest   %6.1f ps  %s" [llength $tx] {*}$tx_max]

set suffix [string tolower $corner]
puts [format "FIGURE clk_core_insertion_%s_ps %.1f" $suffix $core_insertion]
puts [format "FIGURE clk_core_skew_%s_ps %.1f" $suffix $core_skew]
puts [format "FIGURE clk_tx_insertion_%s_ps %.1f" $suffix $tx_insertion]

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
set misses {}
if {$core_skew > $max_core_skew_ps} {
  lappend misses [format "clk_core skew %.1f ps above %.0f" $core_skew $max_core_skew_ps]
}
if {$core_insertion > $max_core_insertion_ps} {
  lappend misses [format "clk_core insertion %.1f ps above %.0f" $core_insertion $max_core_insertion_ps]
}
if {$tx_insertion > $max_tx_insertion_ps} {
  lappend misses [format "clk_tx insertion %.1f ps above %.0f" $tx_insertion $max_tx_insertion_ps]
}
if {[llength $misses]} {
  fail "at $corner: [join $misses {, }]"
}
puts "PASS clock_tree: at $corner, clk_core skew and insertion and clk_tx insertion within limits"
