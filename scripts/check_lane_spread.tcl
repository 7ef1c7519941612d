# =============================================================================
# check_lane_spread.tcl  Pin arrival spread of the transmit lanes
# =============================================================================

# Specification: within a lane, data, frame and forwarded clock arrive within
# 60 ps of each other at SS and FF; all four lanes within 150 ps
set max_lane_spread_ps 60.0
set max_link_spread_ps 150.0
set lanes              4

source [file join [file dirname [info script]] check_start.tcl]
check_start lane_spread {CHECK_ODB CHECK_CORNER FLOW_HOME}

source [file join [file dirname [info script]] check_report.tcl]
set report [report_wanted]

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
set suffix   [string tolower $corner]
set misses   {}
set link     {max {} min {}}
set arrivals [dict create]
set worsts   {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set worst 0.0
  foreach view {max min} {
    set times [lane_arrivals $lane $view]
    dict set arrivals $lane $view $times
    dict lappend link $view {*}$times
    set worst [expr {max($worst, [spread $times])}]
    set clock [lindex $times end]
    puts [format "lane %d %s  data and frame %6.1f to %6.1f ps, clock %6.1f ps" $lane \
            [expr {$view eq "max" ? "late " : "early"}] \
            [tcl::mathfunc::min {*}[lrange $times 0 end-1]] \
            [tcl::mathfunc::max {*}[lrange $times 0 end-1]] $clock]
  }
  puts [format "FIGURE lane%d_spread_%s_ps %.1f" $lane $suffix $worst]
  lappend worsts $worst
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
# Report
# -----------------------------------------------------------------------------
# Each lane's times come in the order of lane_arrivals: the 32 data bits
# rising then falling, the frame rising and falling, then the lane clock.
proc pin_at {lane index} {
  if {$index < 64} {
    return "link${lane}_data\[[expr {$index / 2}]\] [lindex {rise fall} [expr {$index % 2}]]"
  }
  if {$index < 66} {
    return "link${lane}_frame [lindex {rise fall} [expr {$index - 64}]]"
  }
  return "link${lane}_clk rise"
}

proc result {value limit} {
  return [expr {$value > $limit ? "miss" : "pass"}]
}

if {$report} {
  set arrival_rows {}
  set spread_rows  {}
  set link_rows    {}
  foreach view {max min} {
    set view_name [expr {$view eq "max" ? "late" : "early"}]
    set earliest {}
    set latest   {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
      set times [dict get $arrivals $lane $view]
      if {[llength $times] != 67} {
        fail "report: lane $lane has [llength $times] $view arrivals, not 67"
      }
      set data  [lrange $times 0 63]
      set frame [lrange $times 64 65]
      set row   [list $lane $view_name]
      foreach group [list $data $frame] {
        lappend row [report_figure [tcl::mathfunc::min {*}$group]] [report_figure [tcl::mathfunc::max {*}$group]]
      }
      lappend row [report_figure [lindex $times 66]] [report_figure [spread $times]]
      lappend arrival_rows $row

      set index 0
      foreach time $times {
        if {$earliest eq "" || $time < [lindex $earliest 1]} {
          set earliest [list [pin_at $lane $index] $time]
        }
        if {$latest eq "" || $time > [lindex $latest 1]} {
          set latest [list [pin_at $lane $index] $time]
        }
        incr index
      }
    }
    lappend link_rows [list $view_name "``[lindex $earliest 0]``" [report_figure [lindex $earliest 1]] \
                         "``[lindex $latest 0]``" [report_figure [lindex $latest 1]] \
                         [report_figure [expr {[lindex $latest 1] - [lindex $earliest 1]}]]]
  }
  set arrival_rows [lsort -index 0 -integer $arrival_rows]

  for {set lane 0} {$lane < $lanes} {incr lane} {
    set worst [lindex $worsts $lane]
    lappend spread_rows [list $lane [report_figure $worst] [report_figure $max_lane_spread_ps %.0f] \
                           [result $worst $max_lane_spread_ps]]
  }
  lappend spread_rows [list "0 to [expr {$lanes - 1}]" [report_figure $link_spread] [report_figure $max_link_spread_ps %.0f] \
                         [result $link_spread $max_link_spread_ps]]

  set header [report_header "Transmit lane skew at the pins" scripts/check_lane_spread.tcl [join [list \
    "Pin arrivals of the four transmit lanes are timed on the database above with" \
    "propagated clocks, at each corner in an OpenROAD session of its own. Data and" \
    "frame are launched by the rising edge of ``clk_tx`` and may switch either" \
    "way. The lane clock rises on the falling edge of ``clk_tx``, so that edge's" \
    "time is taken off its arrival. Late arrivals are compared with late ones and" \
    "early with early, as for a skew, and the spread of a lane is the worse of" \
    "the two views. The specification limits the spread of a lane's data, frame" \
    [format "and clock arrivals to %.0f ps, and that of all four lanes to %.0f ps, at SS" \
       $max_lane_spread_ps $max_link_spread_ps] \
    "and FF." \
  ] \n]]

  set body    "The arrivals at the lane ports are given below in ps. Data covers the 32\n"
  append body "bits rising and falling, frame both edges, and clock its rising edge.\n\n"
  append body [report_table {Lane View "Data min" "Data max" "Frame min" "Frame max" Clock Spread} \
                 $arrival_rows]
  append body "\nThe earliest and the latest pin of all four lanes are given below in ps.\n\n"
  append body [report_table {View "Earliest pin" Arrival "Latest pin" Arrival Spread} $link_rows]
  append body "\nThe spreads are held against the specification's limits below, in ps.\n\n"
  append body [report_table {Lane Spread Limit Result} $spread_rows]
  append body [format "\nThe check's verdict at %s is %s.\n" $corner [expr {[llength $misses] ? "FAIL" : "PASS"}]]
  report_add_section $::env(CHECK_REPORT) $header "$corner corner" $body
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {[llength $misses]} {
  fail "at $corner: [join $misses {, }]"
}
puts "PASS lane_spread: at $corner, every lane and all four together within limits"
