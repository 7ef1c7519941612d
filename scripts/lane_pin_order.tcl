# =============================================================================
# lane_pin_order.tcl    Pin order of the backup-link lanes
# =============================================================================

set problems {}

proc fail {reason} {
  puts "FAIL lane_pin_order: $reason"
  exit 1
}

# Every problem is counted, and the first twenty are shown
proc problem {reason} {
  if {[llength $::problems] < 20} {
    puts "FAIL lane_pin_order: $reason"
  }
  lappend ::problems $reason
}

# -----------------------------------------------------------------------------
# Plan
# -----------------------------------------------------------------------------
# One line a group, south to north: lane, edge, order within the group, ports.
# name[a:b] stands for bits a to b in that order. The transmit lanes are
# placed pin by pin in this order by flow/floorplan.tcl; the return lane's
# pins are ordered by the pin placer within their region, so only the group
# is held.
set plan_text {
  0       east  fixed  link0_data[0:15] link0_clk link0_frame link0_data[16:31]
  1       east  fixed  link1_data[0:15] link1_clk link1_frame link1_data[16:31]
  clk_tx  east  fixed  clk_tx
  2       east  fixed  link2_data[0:15] link2_clk link2_frame link2_data[16:31]
  3       east  fixed  link3_data[0:15] link3_clk link3_frame link3_data[16:31]
  return  east  free   ack_data[0:7] ack_frame clk_ack
}
set plan_name "the plan"
if {[info exists ::env(LANE_PIN_PLAN)] && $::env(LANE_PIN_PLAN) ne ""} {
  set plan_name $::env(LANE_PIN_PLAN)
  if {[catch {open $plan_name} channel]} {
    fail "cannot read the plan $plan_name"
  }
  set plan_text [read $channel]
  close $channel
}

set groups {}
set planned [dict create]
set number 0
foreach line [split $plan_text "\n"] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[catch {llength $line} count] || $count < 4} {
    fail "line $number of $plan_name not understood: $line"
  }
  lassign $line lane edge order
  if {$edge ni {north east south west} || $order ni {fixed free}} {
    fail "line $number of $plan_name not understood: $line"
  }
  set ports {}
  foreach item [lrange $line 3 end] {
    if {[regexp {^([A-Za-z_][A-Za-z0-9_]*)\[([0-9]+):([0-9]+)\]$} $item -> base from to]} {
      set step [expr {$to >= $from ? 1 : -1}]
      for {set bit $from} {$bit != $to + $step} {incr bit $step} {
        lappend ports "$base\[$bit\]"
      }
    } elseif {[regexp {^[A-Za-z_][A-Za-z0-9_]*(\[[0-9]+\])?$} $item]} {
      lappend ports $item
    } else {
      fail "line $number of $plan_name not understood: $item"
    }
  }
  foreach port $ports {
    if {[dict exists $planned $port]} {
      fail "$port appears twice in $plan_name"
    }
    dict set planned $port [list $lane $edge]
  }
  lappend groups [list $lane $edge $order $ports]
}
if {[llength $groups] == 0} {
  fail "$plan_name holds no lane"
}

# -----------------------------------------------------------------------------
# Pins in the database
# -----------------------------------------------------------------------------
if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  fail "no database (CHECK_ODB)"
}
if {[catch {read_db $::env(CHECK_ODB)} message]} {
  fail "cannot read $::env(CHECK_ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(CHECK_ODB) holds no block"
}
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc micron {value} {
  return [expr {$value / double($::units)}]
}

# Lane ports that the plan does not name
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(link[0-9]+_|ack_)} $name] && ![dict exists $planned $name]} {
    problem "$name is a lane port that $plan_name does not name"
  }
}

# Returns the edge, centre, position along the edge and layers of a port's
# pin, or one word when it is not placed or touches no single die edge
proc pin_place {bterm} {
  set bpins [$bterm getBPins]
  set layers {}
  foreach bpin $bpins {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
      return unplaced
    }
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $layers} {
        lappend layers $layer
      }
    }
  }
  if {[llength $layers] == 0} {
    return unplaced
  }
  set box [$bterm getBBox]
  set die $::die
  set x [micron [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set y [micron [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  set touching {}
  if {[$box xMin] <= [$die xMin]} { lappend touching west }
  if {[$box xMax] >= [$die xMax]} { lappend touching east }
  if {[$box yMin] <= [$die yMin]} { lappend touching south }
  if {[$box yMax] >= [$die yMax]} { lappend touching north }
  if {[llength $touching] != 1} {
    return inside
  }
  set side [lindex $touching 0]
  set along [expr {$side in {east west} ? $y : $x}]
  return [list $side $x $y $along [join $layers ,]]
}

set pins   [dict create]
set others {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set place [pin_place $bterm]
  if {![dict exists $planned $port]} {
    if {[llength $place] > 1} {
      lappend others [list $port {*}$place]
    }
    continue
  }
  lassign [dict get $planned $port] lane edge
  if {$place eq "unplaced"} {
    problem "$port is not placed"
    continue
  }
  lassign $place side x y along layers
  if {$place eq "inside"} {
    set box [$bterm getBBox]
    problem [format "%s at %.3f %.3f um does not lie on exactly one die edge" $port \
               [micron [$box xMin]] [micron [$box yMin]]]
    continue
  }
  if {$side ne $edge} {
    problem "$port is on the $side edge, planned $edge"
  }
  dict set pins $port [list $lane $side $layers $x $y $along]
}
dict for {port where} $planned {
  if {[$block findBTerm $port] eq "NULL"} {
    problem "$port is missing from the database"
  }
}

# -----------------------------------------------------------------------------
# Order along each edge
# -----------------------------------------------------------------------------
# East and west edges run south to north, north and south edges west to east
foreach edge {south west east north} {
  set expected {}
  foreach group $groups {
    lassign $group lane group_edge order ports
    if {$group_edge eq $edge} {
      lappend expected $group
    }
  }
  set found {}
  dict for {port pin} $pins {
    if {[lindex $pin 1] eq $edge} {
      lappend found [list [lindex $pin 5] $port]
    }
  }
  set found [lsort -real -index 0 $found]
  for {set i 1} {$i < [llength $found]} {incr i} {
    lassign [lindex $found [expr {$i - 1}]] before lower
    lassign [lindex $found $i] after upper
    if {abs($after - $before) < 0.001} {
      problem [format "%s and %s share the position %.3f um on the %s edge" $lower $upper $after $edge]
    }
  }
  set names [lmap item $found {lindex $item 1}]

  set position 0
  foreach group $expected {
    lassign $group lane group_edge order ports
    set stretch [lrange $names $position [expr {$position + [llength $ports] - 1}]]
    if {$order eq "fixed"} {
      foreach port $ports actual $stretch {
        if {$actual eq ""} {
          problem "lane $lane: $port is not in its place on the $edge edge"
        } elseif {$actual ne $port} {
          problem "lane $lane: $actual stands where $plan_name has $port"
        }
      }
    } else {
      foreach port $ports {
        if {$port ni $stretch} {
          problem "lane $lane: $port is not within its group on the $edge edge"
        }
      }
    }
    incr position [llength $ports]

    # No other port may stand inside a group
    set spans [lmap port $ports {
      if {![dict exists $pins $port] || [lindex [dict get $pins $port] 1] ne $edge} continue
      lindex [dict get $pins $port] 5
    }]
    if {[llength $spans] < 2} continue
    set low  [tcl::mathfunc::min {*}$spans]
    set high [tcl::mathfunc::max {*}$spans]
    foreach other $others {
      lassign $other port side x y along
      if {$side eq $edge && $along > $low && $along < $high} {
        problem "lane $lane: $port stands among its pins on the $edge edge"
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------
set rows {}
foreach edge {south west east north} {
  set found {}
  dict for {port pin} $pins {
    lassign $pin lane side layer x y along
    if {$side eq $edge} {
      lappend found [list $along $lane "``$port``" $side $layer [format %.3f $x] [format %.3f $y]]
    }
  }
  foreach item [lsort -real -index 0 $found] {
    lappend rows [lrange $item 1 end]
  }
}
set header {Lane Port Edge Layer {x, um} {y, um}}
set widths {}
foreach column $header {
  lappend widths [string length $column]
}
foreach row $rows {
  set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
proc table_line {cells} {
  return [string trimright [join [lmap width $::widths cell $cells {format "%-*s" $width $cell}] "  "]]
}
set table [list $rule [table_line $header] $rule]
foreach row $rows {
  lappend table [table_line $row]
}
lappend table $rule
foreach line $table {
  puts $line
}

if {[llength $problems]} {
  fail "[llength $problems] problems in the pin order of $::env(CHECK_ODB), table not written"
}

# The table is written only when the order holds, so that the document never
# shows an order that failed
if {![info exists ::env(LANE_PIN_OUT)] || $::env(LANE_PIN_OUT) eq ""} {
  fail "no output file (LANE_PIN_OUT)"
}
set source $::env(CHECK_ODB)
if {[info exists ::env(LANE_PIN_SOURCE)] && $::env(LANE_PIN_SOURCE) ne ""} {
  set source $::env(LANE_PIN_SOURCE)
}
file mkdir [file dirname $::env(LANE_PIN_OUT)]
set channel [open $::env(LANE_PIN_OUT) w]
puts $channel ".. Generated by scripts/lane_pin_order.tcl (make lane-pin-order) from"
puts $channel ".. $::env(CHECK_ODB); regenerate it rather than edit it."
puts $channel ""
puts $channel "Pins read from $source."
puts $channel ""
puts $channel [join $table "\n"]
close $channel
puts "PASS lane_pin_order: [llength $rows] lane pins in the planned order, table in $::env(LANE_PIN_OUT)"
