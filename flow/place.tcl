# =============================================================================
# place.tcl             Placement and scan insertion of nikau_cle
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 3_pdn
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set_dont_use $dont_use

# The forwarding cells between clk_tx and each lane clock pin keep their size,
# since the lane timing is balanced on them
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
foreach bterm [$block getBTerms] {
  if {![string match link*_clk [$bterm getName]]} continue
  set driver [net_driver [$bterm getNet]]
  while {$driver ne ""} {
    $driver setDoNotTouch 1
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
}

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
remove_buffers

# Instances before the port buffers
set unbuffered {}
foreach inst [$block getInsts] {
  dict set unbuffered [$inst getName] 1
}
buffer_ports -inputs -outputs

# -----------------------------------------------------------------------------
# Lane outputs at the east edge
# -----------------------------------------------------------------------------
# Each data and frame pin is driven like the lane clock pin: by one cell at
# the pin, an inverter where the path inverts, else a buffer, with its
# register beside it at the edge. The port buffer and the inverters between
# go. Global placement then places the logic ahead for the edge.
set db           [ord::get_db]
set units        [$block getDbUnitsPerMicron]
set core         [$block getCoreArea]
set held         {}
set lane_outputs 0
set lane_edge_x  [expr {[$core xMax] - round($lane_edge_offset * $units)}]
foreach bterm [$block getBTerms] {
  if {![regexp {^link[0-9]+_(data|frame)} [$bterm getName]]} continue
  set chain {}
  set inverted 0
  set register [net_driver [$bterm getNet]]
  while {[$register findITerm CLK] eq "NULL"} {
    lappend chain $register
    if {[get_property [get_lib_cells -of_objects [get_cells [$register getName]]] is_inverter]} {
      incr inverted
    }
    set register [net_driver [[$register findITerm A] getNet]]
  }
  foreach iterm [$register getITerms] {
    if {[$iterm isOutputSignal]} {
      set register_net [$iterm getNet]
    }
  }

  set master [$db findMaster [expr {$inverted % 2 ? $lane_inverter : $lane_repeater}]]
  set name   lane_output_[incr lane_outputs]
  set cell   [odb::dbInst_create $block $master $name]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_y  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $register setLocation [expr {$lane_edge_x - [[$register getMaster] getWidth]}] $pin_y
  $register setPlacementStatus LOCKED
  $cell setLocation $lane_edge_x $pin_y
  $cell setPlacementStatus LOCKED
  lappend held [$register getName] $name

  [$cell findITerm A] connect $register_net
  $bterm disconnect
  set net [odb::dbNet_create $block ${name}_net]
  [$cell findITerm Y] connect $net
  $bterm connect $net

  foreach inst $chain {
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getBTerms]] || [llength [$output getITerms]] > 1} break
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}
utl::info FLW 42 "$lane_outputs lane outputs driven from the east edge"

# Repair leaves the lane outputs alone: each pin's net, its cell and the net
# from the register. Scan swaps the registers, which a held net refuses, so
# the holds are let go while it runs.
proc hold_lane_cells {state} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp {^link[0-9]+_(data|frame)} [$bterm getName]]} continue
    set net  [$bterm getNet]
    set cell [net_driver $net]
    $net setDoNotTouch $state
    $cell setDoNotTouch $state
    [[$cell findITerm A] getNet] setDoNotTouch $state
  }
}
hold_lane_cells 1

# -----------------------------------------------------------------------------
# Port buffers at their pins
# -----------------------------------------------------------------------------
# Each port buffer takes the free site nearest its pin just inside the core.
# Where a macro abuts the edge under the pin, that is in the nearest channel
# beside it, since nothing may stand in a macro halo. Buffers are placed one
# by one along each edge, clear of each other, the taps and the lane cells.
set site [expr {round($site_width * $units)}]
set row  [expr {round($row_height * $units)}]
set halo [expr {round($macro_halo * $units)}]

set row_orients  {}
set row_segments {}
set row_taken    {}
foreach block_row [$block getRows] {
  set box   [$block_row getBBox]
  set index [expr {([$box yMin] - [$core yMin]) / $row}]
  dict set row_orients $index [$block_row getOrient]
  dict lappend row_segments $index [list [$box xMin] [$box xMax]]
  dict set row_taken $index {}
}

proc occupy {x0 y0 x1 y1} {
  set first [expr {max(0, ($y0 - [$::core yMin]) / $::row)}]
  set last  [expr {($y1 - 1 - [$::core yMin]) / $::row}]
  for {set index $first} {$index <= $last} {incr index} {
    if {![dict exists $::row_taken $index]} continue
    dict set ::row_taken $index \
      [lsort -integer -index 0 [concat [dict get $::row_taken $index] [list [list $x0 $x1]]]]
  }
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    occupy [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  } else {
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Free x of a row nearest ideal_x, on the site grid, or nothing
proc row_slot {index ideal_x width} {
  set best ""
  foreach segment [dict get $::row_segments $index] {
    lassign $segment start end
    set gaps {}
    set cursor $start
    foreach interval [dict get $::row_taken $index] {
      lassign $interval x0 x1
      if {$x1 <= $cursor} continue
      lappend gaps [list $cursor [expr {min($x0, $end)}]]
      set cursor [expr {max($cursor, $x1)}]
    }
    lappend gaps [list $cursor $end]
    foreach gap $gaps {
      lassign $gap x0 x1
      set low  [expr {$start + (($x0 - $start + $::site - 1) / $::site) * $::site}]
      set high [expr {$start + (($x1 - $width - $start) / $::site) * $::site}]
      if {$low > $high} continue
      set x [expr {$start + round(double($ideal_x - $start) / $::site) * $::site}]
      set x [expr {min(max($x, $low), $high)}]
      if {$best eq "" || abs($x - $ideal_x) < abs($best - $ideal_x)} {
        set best $x
      }
    }
  }
  return $best
}

set port_buffers {}
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [regexp {^link[0-9]+_(data|frame)} [$bterm getName]]} continue
  set box  [$bterm getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set y    [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [lindex [lsort -integer -stride 2 -index 1 \
                      [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                            south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]] 0]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $unbuffered [$inst getName]]} {
      lappend port_buffers [list $edge [expr {$edge in {north south} ? $x : $y}] $inst $x $y]
    }
  }
}

set distances {}
foreach entry [lsort -index 0 [lsort -integer -index 1 $port_buffers]] {
  lassign $entry edge along inst pin_x pin_y
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  switch $edge {
    north {set ideal_x [expr {$pin_x - $width / 2}];  set ideal_y [expr {[$core yMax] - $height}]}
    south {set ideal_x [expr {$pin_x - $width / 2}];  set ideal_y [$core yMin]}
    east  {set ideal_x [expr {[$core xMax] - $width}]; set ideal_y [expr {$pin_y - $height / 2}]}
    west  {set ideal_x [$core xMin];                  set ideal_y [expr {$pin_y - $height / 2}]}
  }
  set ideal_x [expr {min(max($ideal_x, [$core xMin]), [$core xMax] - $width)}]
  set ideal_y [expr {min(max($ideal_y, [$core yMin]), [$core yMax] - $height)}]

  set centre [expr {round(double($ideal_y - [$core yMin]) / $row)}]
  set best ""
  for {set step 0} {$step < [dict size $row_orients]} {incr step} {
    set reach [expr {abs([$core yMin] + ($centre - $step) * $row - $ideal_y)}]
    if {$best ne "" && min($reach, abs([$core yMin] + ($centre + $step) * $row - $ideal_y)) >= $best_cost} break
    foreach index [lsort -unique [list [expr {$centre - $step}] [expr {$centre + $step}]]] {
      if {![dict exists $row_orients $index]} continue
      set x [row_slot $index $ideal_x $width]
      if {$x eq ""} continue
      set y [expr {[$core yMin] + $index * $row}]
      set cost [expr {abs($x - $ideal_x) + abs($y - $ideal_y)}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $index $x $y]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 43 "no free site for port buffer [$inst getName]"
  }
  lassign $best index x y
  $inst setOrient [dict get $row_orients $index]
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  occupy $x $y [expr {$x + $width}] [expr {$y + $height}]
  lappend held [$inst getName]
  lappend distances [expr {(abs($x + $width / 2 - $pin_x) + abs($y + $height / 2 - $pin_y)) / double($units)}]
}
utl::info FLW 44 [format "%d port buffers at their pins, farthest %.1f um" [llength $distances] \
                    [tcl::mathfunc::max {*}$distances]]

# The lane cells and port buffers stay fixed while the rest is placed and
# repaired, and are freed for each legalization
proc hold_cells {names status} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $status
    }
  }
}

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
# One timing-driven pass, sized and buffered virtually, keeps the stage within
# the CI budget; repair_design then buffers for real
global_placement \
  -timing_driven \
  -timing_driven_net_reweight_overflow {40} \
  -keep_resize_below_overflow 0 \
  -routability_driven \
  -density $place_density \
  -pad_left 1 \
  -pad_right 1
step_done "global placement"

estimate_parasitics -placement
repair_design
step_done "repair_design"

hold_cells $held PLACED
detailed_placement
check_placement
save_stage 4_1_global
hold_cells $held LOCKED

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
hold_lane_cells 0
source [file join $flow_dir scan.tcl]
hold_lane_cells 1
step_done "scan"

hold_cells $held PLACED
detailed_placement
hold_cells $held LOCKED
estimate_parasitics -placement
repair_design

# The full flow repairs every endpoint, first by sizing and buffering and then
# by swaps and sizes into SLVT on what still fails, since SLVT leaks most
# when the block idles.
# ci-place keeps its time budget and leaves SLVT out.
set place_scope [expr {[info exists ::env(FLOW_PLACE_SCOPE)] ? $::env(FLOW_PLACE_SCOPE) : "full"}]
if {$place_scope eq "ci"} {
  repair_timing -setup -skip_last_gasp -repair_tns $ci_repair_tns_percent
} else {
  repair_timing -setup -repair_tns $repair_tns_percent
  step_done "repair without SLVT"
  unset_dont_use $slvt_cells
  repair_timing -setup -repair_tns $repair_tns_percent -sequence $slvt_moves -skip_last_gasp
}
odb::dbStringProperty_create $block placement_scope $place_scope
step_done "repair after scan"

# The clock tree stages hold the lane outputs again for their own repair
hold_lane_cells 0
hold_cells $held PLACED
detailed_placement
optimize_mirroring
check_placement
connect_supplies
step_done "detailed placement"

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
source [file join $flow_dir report.tcl]
save_stage 4_place
