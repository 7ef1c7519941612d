# =============================================================================
# restitch.tcl          Scan chains restitched in clock-leaf order
# =============================================================================

# Sourced by cts.tcl once the trees stand, with func.sdc read for the built
# tree. Each chain keeps its flops, ports and clock; only the order changes.

# Shift hold misses when the capture leaf is later than the launch leaf. On
# placement wires a pair on one leaf keeps at least 12 ps of SI hold slack at
# FF, so a step up to restitch_late_allowance later is free; beyond it each
# ps weighs as much as restitch_late_weight um of chain wire.
set restitch_late_allowance 3.0
set restitch_late_weight    5.0
set restitch_passes         100

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Chain tracing
# -----------------------------------------------------------------------------
# From a net through buffers and inverters to the scan inputs and the scan_out
# port it reaches; returns {SI terms} {ports} {repeaters passed}
proc chain_hop {net} {
  set inputs    {}
  set ports     {}
  set repeaters {}
  set pending   [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend ports $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend inputs $iterm
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend repeaters $inst
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [list $inputs $ports $repeaters]
}

proc flop_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

proc port_xy {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# -----------------------------------------------------------------------------
# Leaf order
# -----------------------------------------------------------------------------
# A step from leaf a to leaf b costs its length, and its lateness where b's
# clock comes later than a's. The two ends are the ports, timed at the mean
# arrival of the chain.
proc step_cost {a b} {
  lassign $a a_xy a_arrival
  lassign $b b_xy b_arrival
  set late [expr {$b_arrival - $a_arrival - $::restitch_late_allowance}]
  return [expr {[distance $a_xy $b_xy] + $::restitch_late_weight * max(0.0, $late)}]
}

# Segment reversals and moves of up to three leaves while either gains; the
# first and last stops are the ports and stay
proc order_stops {stops} {
  set count [llength $stops]
  for {set i 0} {$i < $count} {incr i} {
    for {set j 0} {$j < $count} {incr j} {
      set cost($i,$j) [step_cost [lindex $stops $i] [lindex $stops $j]]
    }
  }
  set tour {}
  for {set i 0} {$i < $count} {incr i} {
    lappend tour $i
  }

  for {set pass 0} {$pass < $::restitch_passes} {incr pass} {
    set gained 0

    # Reversals, with the reversed inner steps from running sums
    for {set i 1} {$i < $count - 2} {incr i} {
      set forward  [list 0.0]
      set backward [list 0.0]
      for {set k 0} {$k < $count - 1} {incr k} {
        set a [lindex $tour $k]
        set b [lindex $tour [expr {$k + 1}]]
        lappend forward  [expr {[lindex $forward end] + $cost($a,$b)}]
        lappend backward [expr {[lindex $backward end] + $cost($b,$a)}]
      }
      set before [lindex $tour [expr {$i - 1}]]
      set first  [lindex $tour $i]
      for {set j [expr {$i + 1}]} {$j < $count - 1} {incr j} {
        set last  [lindex $tour $j]
        set after [lindex $tour [expr {$j + 1}]]
        set inner [expr {[lindex $backward $j] - [lindex $backward $i] \
                           - [lindex $forward $j] + [lindex $forward $i]}]
        set delta [expr {$cost($before,$last) + $cost($first,$after) \
                           - $cost($before,$first) - $cost($last,$after) + $inner}]
        if {$delta < -1e-6} {
          set tour [concat [lrange $tour 0 [expr {$i - 1}]] \
                      [lreverse [lrange $tour $i $j]] [lrange $tour [expr {$j + 1}] end]]
          set gained 1
          break
        }
      }
    }

    # Moves of short runs to another gap
    for {set length 1} {$length <= 3} {incr length} {
      for {set i 1} {$i + $length < $count} {incr i} {
        set j      [expr {$i + $length - 1}]
        set before [lindex $tour [expr {$i - 1}]]
        set first  [lindex $tour $i]
        set last   [lindex $tour $j]
        set after  [lindex $tour [expr {$j + 1}]]
        set saved  [expr {$cost($before,$first) + $cost($last,$after) - $cost($before,$after)}]
        set rest   [concat [lrange $tour 0 [expr {$i - 1}]] [lrange $tour [expr {$j + 1}] end]]
        for {set k 0} {$k < [llength $rest] - 1} {incr k} {
          set a [lindex $rest $k]
          set b [lindex $rest [expr {$k + 1}]]
          set added [expr {$cost($a,$first) + $cost($last,$b) - $cost($a,$b)}]
          if {$added < $saved - 1e-6} {
            set tour [concat [lrange $rest 0 $k] [lrange $tour $i $j] [lrange $rest [expr {$k + 1}] end]]
            set gained 1
            break
          }
        }
      }
    }
    if {!$gained} break
  }
  return $tour
}

# -----------------------------------------------------------------------------
# Flop order inside a leaf
# -----------------------------------------------------------------------------
# Nearest neighbour from the entry, then reversals, on the open path from the
# entry point to the exit point
proc order_flops {flops entry exit} {
  set points {}
  foreach flop $flops {
    lappend points [flop_xy $flop]
  }
  set left {}
  for {set k 0} {$k < [llength $flops]} {incr k} {
    lappend left $k
  }
  set path {}
  set here $entry
  while {[llength $left]} {
    set best ""
    foreach k $left {
      set reach [distance $here [lindex $points $k]]
      if {$best eq "" || $reach < $best_reach} {
        set best $k
        set best_reach $reach
      }
    }
    lappend path $best
    set left [lsearch -all -inline -not -exact $left $best]
    set here [lindex $points $best]
  }

  set stops [concat [list $entry] [lmap k $path {lindex $points $k}] [list $exit]]
  set count [llength $stops]
  set gained 1
  while {$gained} {
    set gained 0
    for {set i 1} {$i < $count - 2} {incr i} {
      for {set j [expr {$i + 1}]} {$j < $count - 1} {incr j} {
        set delta [expr {[distance [lindex $stops [expr {$i - 1}]] [lindex $stops $j]] \
                           + [distance [lindex $stops $i] [lindex $stops [expr {$j + 1}]]] \
                           - [distance [lindex $stops [expr {$i - 1}]] [lindex $stops $i]] \
                           - [distance [lindex $stops $j] [lindex $stops [expr {$j + 1}]]]}]
        if {$delta < -1e-6} {
          set stops [concat [lrange $stops 0 [expr {$i - 1}]] [lreverse [lrange $stops $i $j]] \
                       [lrange $stops [expr {$j + 1}] end]]
          set path  [concat [lrange $path 0 [expr {$i - 2}]] \
                       [lreverse [lrange $path [expr {$i - 1}] [expr {$j - 1}]]] [lrange $path $j end]]
          set gained 1
        }
      }
    }
  }
  return [lmap k $path {lindex $flops $k}]
}

# -----------------------------------------------------------------------------
# Chains as scan.tcl stitched them
# -----------------------------------------------------------------------------
set synchronizers {}
set channel [open [file join $build_dir 1_synth_synchronizers.txt]]
foreach name [split [string trim [read $channel]] "\n"] {
  dict set synchronizers $name 1
}
close $channel

# Arrivals are the fast corner's early ones, where shift hold is tightest
proc clock_arrival {flop} {
  if {![info exists ::clock_arrivals($flop)]} {
    set arrival [get_property [get_pins "[$flop getName]/CLK"] arrival_min_rise]
    if {![string is double -strict $arrival]} {
      utl::error FLW 83 "no clock arrival at [$flop getName]/CLK"
    }
    set ::clock_arrivals($flop) $arrival
  }
  return $::clock_arrivals($flop)
}

# Late steps and length of a chain in its order
proc chain_figures {flops start finish} {
  set late   0
  set length [distance $start [flop_xy [lindex $flops 0]]]
  for {set k 1} {$k < [llength $flops]} {incr k} {
    set launch  [lindex $flops [expr {$k - 1}]]
    set capture [lindex $flops $k]
    set length  [expr {$length + [distance [flop_xy $launch] [flop_xy $capture]]}]
    if {[[$launch findITerm CLK] getNet] ne [[$capture findITerm CLK] getNet]
        && [clock_arrival $capture] - [clock_arrival $launch] > $::restitch_late_allowance} {
      incr late
    }
  }
  set length [expr {$length + [distance [flop_xy [lindex $flops end]] $finish]}]
  return [list $late $length]
}

set chains    {}
set passed    {}
for {set index 0} {$index < $scan_chain_ports} {incr index} {
  set scan_in    [$block findBTerm "scan_in\[$index\]"]
  set scan_out   [$block findBTerm "scan_out\[$index\]"]
  set in_buffer  [$block findInst scan_in_buffer_$index]
  set out_buffer [$block findInst scan_out_buffer_$index]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || $in_buffer eq "NULL" || $out_buffer eq "NULL"} {
    utl::error FLW 84 "chain $index lacks its ports or port buffers"
  }
  set feed [[$in_buffer findITerm Y] getNet]

  set flops {}
  set net   $feed
  while {1} {
    lassign [chain_hop $net] inputs ports repeaters
    if {[llength $inputs] + [llength $ports] != 1} {
      utl::error FLW 85 "chain $index branches or breaks after [llength $flops] flops"
    }
    foreach repeater $repeaters {
      if {$repeater ne $out_buffer} {
        dict set passed $repeater 1
      }
    }
    if {[llength $ports]} {
      if {[[lindex $ports 0] getName] ne "scan_out\[$index\]"} {
        utl::error FLW 85 "chain $index ends on [[lindex $ports 0] getName]"
      }
      break
    }
    set flop [[lindex $inputs 0] getInst]
    if {[dict exists $synchronizers [string map {\\ {}} [$flop getName]]]} {
      utl::error FLW 86 "synchronizer [$flop getName] is on chain $index"
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 85 "chain $index stops at [$flop getName], whose QN is open"
    }
  }
  set clocks [lsort -unique [lmap flop $flops {clock_port [$flop findITerm CLK]}]]
  if {[llength $clocks] != 1} {
    utl::error FLW 86 "chain $index mixes $clocks"
  }
  lappend chains [list $index [lindex $clocks 0] $flops $in_buffer $out_buffer $feed \
                    [port_xy $scan_in] [port_xy $scan_out]]
}

# -----------------------------------------------------------------------------
# New order
# -----------------------------------------------------------------------------
set report  {}
set orders  {}
set totals  {0 0 0 0 0.0 0.0}
foreach chain $chains {
  lassign $chain index clock flops in_buffer out_buffer feed start finish

  # Leaves in the order they first appear
  set leaves {}
  set sum 0.0
  foreach flop $flops {
    dict lappend leaves [[$flop findITerm CLK] getNet] $flop
    set sum [expr {$sum + [clock_arrival $flop]}]
  }
  set mean [expr {$sum / [llength $flops]}]

  set stops [list [list $start $mean]]
  foreach leaf [dict keys $leaves] {
    set members [dict get $leaves $leaf]
    set x 0.0
    set y 0.0
    set arrival 0.0
    foreach flop $members {
      lassign [flop_xy $flop] flop_x flop_y
      set x [expr {$x + $flop_x}]
      set y [expr {$y + $flop_y}]
      set arrival [expr {$arrival + [clock_arrival $flop]}]
    }
    set size [llength $members]
    lappend stops [list [list [expr {$x / $size}] [expr {$y / $size}]] [expr {$arrival / $size}]]
  }
  lappend stops [list $finish $mean]

  set tour [order_stops $stops]
  set leaf_names [dict keys $leaves]
  set order {}
  set here  $start
  for {set k 1} {$k < [llength $tour] - 1} {incr k} {
    set leaf [lindex $leaf_names [expr {[lindex $tour $k] - 1}]]
    set exit [lindex $stops [lindex $tour [expr {$k + 1}]] 0]
    set part [order_flops [dict get $leaves $leaf] $here $exit]
    lappend order {*}$part
    set here [flop_xy [lindex $part end]]
  }
  if {[llength $order] != [llength $flops]} {
    utl::error FLW 85 "chain $index lost flops while ordered"
  }

  lassign [chain_figures $flops $start $finish] late_before length_before
  lassign [chain_figures $order $start $finish] late_after length_after
  set steps_before 0
  for {set k 1} {$k < [llength $flops]} {incr k} {
    set leaf     [[[lindex $flops $k] findITerm CLK] getNet]
    set previous [[[lindex $flops [expr {$k - 1}]] findITerm CLK] getNet]
    if {$leaf ne $previous} {
      incr steps_before
    }
  }
  set steps_after [expr {[dict size $leaves] - 1}]
  lappend report [format "chain %-3d %-9s %5d flops %4d leaves  leaf steps %4d -> %4d\
                          late %4d -> %4d  length %6.0f -> %6.0f um" \
                    $index $clock [llength $flops] [dict size $leaves] $steps_before $steps_after \
                    $late_before $late_after $length_before $length_after]
  set totals [lmap total $totals value [list $steps_before $steps_after $late_before $late_after \
                                          $length_before $length_after] {expr {$total + $value}}]
  lappend orders [list $index $order $in_buffer $out_buffer $feed]
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------
set channel [open [file join $report_dir 5_1_scan_order.txt] w]
foreach entry $orders {
  lassign $entry index order in_buffer out_buffer feed
  set previous $feed
  set position 0
  foreach flop $order {
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    puts $channel [format "%-3d %4d  %s  %s" $index $position [$flop getName] \
                     [[[$flop findITerm CLK] getNet] getName]]
    incr position
  }
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $previous

  # Port buffers beside the ends, as scan.tcl placed them
  $in_buffer  setLocation {*}[[lindex $order 0] getLocation]
  $out_buffer setLocation {*}[[lindex $order end] getLocation]
  $in_buffer  setPlacementStatus PLACED
  $out_buffer setPlacementStatus PLACED
}
close $channel

# Repeaters that served only the old order
set removed 0
set idle 1
while {$idle} {
  set idle 0
  foreach repeater [dict keys $passed] {
    set output [$repeater findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} continue
    dict unset passed $repeater
    odb::dbInst_destroy $repeater
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set idle 1
  }
}

lassign $totals steps_before steps_after late_before late_after length_before length_after
lappend report [format "%-44s leaf steps %4d -> %4d  late %4d -> %4d  length %6.0f -> %6.0f um" \
                  all $steps_before $steps_after $late_before $late_after $length_before $length_after]
set channel [open [file join $report_dir 5_1_scan_chains.txt] w]
puts $channel [join $report "\n"]
close $channel
utl::info FLW 87 [format "%d chains restitched by leaf: %d leaf steps (before %d), %d late (before %d),\
                          %.0f um (before %.0f), %d repeaters removed" [llength $orders] $steps_after \
                    $steps_before $late_after $late_before $length_after $length_before $removed]
