# =============================================================================
# corners.tcl           Two-corner sessions of the back-half stages
# =============================================================================

# -----------------------------------------------------------------------------
# Session
# -----------------------------------------------------------------------------
# Slow and fast Liberty in one session, so that repair sees both corners. The
# SRAMs have one view, read for each corner.
proc open_corners {name tree_built} {
  define_corners SS FF
  source [file join $::platform_dir liberty_suppressions.tcl]
  foreach lib $::slow_libs {
    read_liberty -corner SS $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner FF $lib
  }
  read_db [file join $::build_dir $name.odb]
  set ::clock_tree_built $tree_built
  read_constraints $::sdc_func
  set_wire_rc -clock -layer $::clock_wire_layer
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_dont_use $::dont_use
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
# The route stage and the ECO route in detail alike: the router's DRC report,
# its count of violations, and the antenna check, which stops the stage on a
# net that breaks the rules. Each stage keeps its own reports and messages.
proc detailed_route_checked {drc_name antenna_name count_id antenna_id {context ""}} {
  set drc_report [file join $::report_dir $drc_name]
  detailed_route \
    -output_drc $drc_report \
    -drc_report_iter_step 5 \
    -verbose 1
  step_done "detailed route"

  set channel [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  utl::info FLW $count_id "$violations routing violations$context"

  set antenna_nets [check_antennas -report_file [file join $::report_dir $antenna_name]]
  if {$antenna_nets} {
    utl::error FLW $antenna_id "$antenna_nets nets break antenna rules"
  }
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Setup by sizing and buffering first, then by swaps and sizes into SLVT on
# what still fails, since SLVT leaks most when the block idles
proc repair_setup {{margin 0}} {
  repair_timing -setup -repair_tns 100 -setup_margin $margin
  unset_dont_use $::slvt_cells
  repair_timing -setup -repair_tns 100 -setup_margin $margin -sequence $::slvt_moves -skip_last_gasp
  set_dont_use $::slvt_cells
}

# Hold with the delay cells that dont_use bars elsewhere: plain buffers give
# about 10 ps each at FF, and each SRAM input needs about 55 ps.
#
# Hold repair times the input ports without the reference pin of their
# delays, as if the tree had no insertion, and padded each input path by
# over 250 ps at SS in a trial; their hold, which holds with the reference
# pin, is left out of this session from here on. Later sessions time it.
proc repair_hold {{margin ""}} {
  if {$margin eq ""} {
    set margin $::hold_margin
  }
  set_false_path -hold -from [all_inputs]
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin -max_buffer_percent $::hold_buffer_percent
  set_dont_use $::hold_cells
}

# The input ports' budgets count from the tree's mean arrival, so a register
# on a late leaf misses hold by its lateness less its path. repair_hold
# leaves the input ports out (above), so each round here finds every path
# from an input that ends with less than the hold margin, at either corner,
# and puts one delay cell on it at the last pin that only the port's paths
# pass. Nearer the port, the cell would also slow the port's other loads,
# such as the enables of clock gates that stand at the root; at a register
# pin, it would slow the register paths into that pin. Each cell stands at
# the pin that it feeds. Call it ahead of repair_hold, which sets the
# inputs false.
#
# Where setup_room (ps) is given, a pin whose worst setup slack is under it
# is passed by, and a path whose port-only pins all lie on such setup paths
# takes its cell at the pin nearest its end that has the room, which the
# register paths into that pin then share. In release-1.3 the port-only
# stem of cap_valid fed the capture clock-gate enables too: its two cells,
# laid for the hold of capture_line_valid, cost those enables 34 ps at SS
# and setup missed by 21.8 ps.
proc pad_input_hold {cell rounds {margin ""} {setup_room ""}} {
  if {$margin eq ""} {
    set margin $::hold_margin
  }
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set padded 0
  for {set round 1} {$round <= $rounds} {incr round} {
    # Pins are kept as objects: their names hold brackets, which get_pins
    # would read as patterns
    # Every path's pins are read before any other query, since a slack
    # query searches again and frees the paths found
    set paths {}
    foreach path [find_timing_paths -from [all_inputs] -path_delay min -slack_max $margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
      lappend paths [lmap point [get_property $path points] {get_property $point pin}]
    }
    set pins {}
    foreach points $paths {
      set port [get_full_name [lindex $points 0]]
      set pin ""
      set roomy ""
      for {set index [expr {[llength $points] - 1}]} {$index > 1} {incr index -1} {
        set candidate [lindex $points $index]
        if {[get_property $candidate direction] ne "input"} continue
        if {$setup_room ne ""} {
          set slack [get_property $candidate slack_max]
          if {[string is double -strict $slack] && $slack < $setup_room} continue
          if {$roomy eq ""} {
            set roomy $candidate
          }
        }
        set starts [lsort -unique [lmap start [get_fanin -to $candidate -startpoints_only -flat] \
                                     {get_full_name $start}]]
        if {$starts eq [list $port]} {
          set pin $candidate
          break
        }
      }
      if {$pin eq ""} {
        set pin $roomy
      }
      if {$pin eq ""} continue
      dict set pins [get_full_name $pin] $pin
    }
    if {![dict size $pins]} break
    foreach pin [dict values $pins] {
      set name port_hold_[incr padded]
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name $name -net_name ${name}_net
    }
    utl::info FLW 77 "input hold round $round: [dict size $pins] pins padded"
  }
  set left [llength [find_timing_paths -from [all_inputs] -path_delay min -slack_max 0 \
                       -group_path_count 100000 -endpoint_path_count 1]]
  utl::info FLW 78 "$padded delay cells on input paths, $left input paths still missing hold"
}

# The lane outputs are balanced against the forwarded clocks, which a
# two-corner session times wrongly (slow data against a fast clock), so
# repair leaves each pin's net and its driver from here on
proc hold_lane_outputs {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp {^link[0-9]+_(data|frame)} [$bterm getName]]} continue
    set net [$bterm getNet]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 1
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Buffers for an input under case analysis
# -----------------------------------------------------------------------------
# repair_design leaves a port alone while case analysis holds it, and leaves
# the nets behind it alone too, so scan_mode would drive every clock gate's
# test enable straight from its pin (route-1: 1.9 ns at SS). It gets a tree
# of its own: a port buffer beside the pin, then the loads split by halves
# along the wider side, with a buffer at the centre of each part, down to
# parts of at most group_size loads; each net then spans one part only.
# Buffers that drive buffers are of the port buffer's size. The
# port keeps its net, whose name a Verilog netlist gives the port; the loads
# move to new nets. Detailed placement legalises the buffers.
proc held_input_tree {loads parent masters group_size name} {
  set block [ord::get_db_block]
  lassign $masters inner_master leaf_master
  set master [expr {[llength $loads] <= $group_size ? $leaf_master : $inner_master}]
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    incr sum_x [lindex $load 1]
    incr sum_y [lindex $load 2]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  if {[llength $loads] <= $group_size} {
    foreach load $loads {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    return 1
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set wide_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide_x >= $wide_y ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  set count 1
  incr count [held_input_tree [lrange $sorted 0 [expr {$half - 1}]] $net $masters $group_size ${name}0]
  incr count [held_input_tree [lrange $sorted $half end] $net $masters $group_size ${name}1]
  return $count
}

proc buffer_held_input {port port_master group_master group_size} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] == 0} {
    utl::error FLW 75 "$port has no loads to buffer"
  }

  # The port buffer stands at the pin, inside the core
  set core [$block getCoreArea]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set port_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set port_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $port_master] ${port}_port_buffer]
  $root setLocation $port_x $port_y
  $root setPlacementStatus PLACED
  set root_net [odb::dbNet_create $block ${port}_port_buffer_net]
  [$root findITerm A] connect $net
  [$root findITerm Y] connect $root_net
  set count [held_input_tree $loads $root_net [list $port_master $group_master] $group_size ${port}_tree_]
  utl::info FLW 76 "$port: port buffer and $count tree buffers for [llength $loads] loads"
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
proc corner_slack {corner min_max} {
  set scene [sta::find_scene $corner]
  return [list [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]] \
               [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]]
}

# Timing at both corners, the trees, cells by threshold voltage, area and a
# picture, under reports/STAGE_*
proc report_corners {stage} {
  set file [file join $::report_dir $stage]
  set lines {}
  foreach corner {SS FF} {
    lassign [corner_slack $corner max] wns tns
    lappend lines [format "%-22s %10.1f ps %12.1f ps TNS" "setup WNS ($corner)" $wns $tns]
    lassign [corner_slack $corner min] wns tns
    lappend lines [format "%-22s %10.1f ps %12.1f ps TNS" "hold WNS ($corner)" $wns $tns]
  }

  set block  [ord::get_db_block]
  set units  [$block getDbUnitsPerMicron]
  set counts {}
  set total  0
  set area   0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $size}]
      continue
    }
    if {[$master getType] ne "CORE"} continue
    regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt
    dict incr counts $vt
    incr total
    set area [expr {$area + $size}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($units * $units)}]
  lappend lines [format "%-22s %10d" "cells" $total]
  lappend lines [format "%-22s %10.0f um2" "cell area" $area]
  lappend lines [format "%-22s %10.1f %%" "utilization" [expr {100.0 * ($area + $macros) / $core_area}]]
  foreach vt [lsort [dict keys $counts]] {
    set count [dict get $counts $vt]
    lappend lines [format "%-22s %10d %6.1f %%" "cells ${vt}VT" $count [expr {100.0 * $count / $total}]]
  }
  lappend lines [format "%-22s %10.0f s" "runtime" \
                   [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]

  set channel [open ${file}_summary.txt w]
  puts $channel [join $lines "\n"]
  close $channel
  foreach line $lines {
    utl::info FLW 92 $line
  }

  foreach corner {SS FF} {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
      -fields {slew capacitance fanout} -digits 1 > ${file}_paths_[string tolower $corner].txt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
      -fields {slew capacitance fanout} -digits 1 > ${file}_hold_[string tolower $corner].txt
    report_clock_latency -clocks {clk_core clk_tx clk_ack pclk} -scenes $corner \
      -include_internal_latency -digits 1 > ${file}_clocks_[string tolower $corner].txt
  }

  save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    ${file}_layout.png
}
