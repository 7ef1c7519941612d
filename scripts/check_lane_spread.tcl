# =============================================================================
# check_lane_spread.tcl  Pin arrival spread of the transmit lanes
# =============================================================================

# Specification: within a lane, data, frame and forwarded clock arrive within
# 60 ps of each other at SS and FF; all four lanes within 150 ps
set max_lane_spread_ps 60.0
set max_link_spread_ps 150.0
set lanes              4

proc fail {reason} {
  puts "FAIL lane_spread: $reason"
  exit 1
}

foreach name {CHECK_ODB CHECK_CORNER FLOW_HOME} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file exists $::env(CHECK_ODB)]} {
  fail "no database $::env(CHECK_ODB)"
}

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
# Pin arrivals
# -----------------------------------------------------------------------------
# Data and frame leave on the rising edge of clk_tx and may switch either way.
# The lane clock rises on the falling edge of clk_tx, so that edge's time is
# taken off its arrival. Arrivals are compared within the late view and
# within the early view, as a skew is.
set clock_fall [sta::time_sta_ui [lindex [[get_clocks clk_tx] waveform] 1]]
if {![string is double -strict $clock_fall]} {
  fail "no falling edge in the clk_tx waveform"
}

proc arrival {name view edges offset} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "no port $name"
  }
  set times {}
  foreach edge $edges {
    set time [get_property $pin arrival_${view}_$edge]
    if {![string is double -strict $time]} {
      fail "no $view $edge arrival at $name"
    }
    lappend times [expr {$time - $offset}]
  }
  return $times
}

proc lane_arrivals {lane view} {
  set times {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend times {*}[arrival "link${lane}_data\[$bit\]" $view {rise fall} 0.0]
  }
  lappend times {*}[arrival "link${lane}_frame" $view {rise fall} 0.0]
  lappend times {*}[arrival "link${lane}_clk" $view {rise} $::clock_fall]
  return $times
}

proc spread {times} {
  return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

# -----------------------------------------------------------------------------
# Spreads
# -----------------------------------------------------------------------------
set suffix [string tolower $corner]
set misses {}
set link   {max {} min {}}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set worst 0.0
  foreach view {max min} {
    set times [lane_arrivals $lane $view]
    dict lappend link $view {*}$times
    set worst [expr {max($worst, [spread $times])}]
    set clock [lindex $times end]
    puts [format "lane %d %s  data and frame %6.1f to %6.1f ps, clock %6.1f ps" $lane \
            [expr {$view eq "max" ? "late " : "early"}] \
            [tcl::mathfunc::min {*}[lrange $times 0 end-1]] \
            [tcl::mathfunc::max {*}[lrange $times 0 end-1]] $clock]
  }
  puts [format "FIGURE lane%d_spread_%s_ps %.1f" $lane $suffix $worst]
  if {$worst > $max_lane_spread_ps} {
    lappend misses [format "lane %d spread %.1f ps above %.0f" $lane $worst $max_lane_spread_ps]
  }
}

set link_spread [expr {max([spread [dict get $link max]], [spread [dict get $link min]])}]
puts [format "FIGURE link_spread_%s_ps %.1f" $suffix $link_spread]
if {$link_spread > $max_link_spread_ps} {
  lappend misses [format "lane to lane spread %.1f ps above %.0f" $link_spread $max_link_spread_ps]
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {[llength $misses]} {
  fail "at $corner: [join $misses {, }]"
}
puts "PASS lane_spread: at $corner, every lane and all four together within limits"
