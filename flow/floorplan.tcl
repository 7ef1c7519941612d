# =============================================================================
# floorplan.tcl         Outline, macro rows, taps and pins of nikau_cle
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

read_layouts
read_libraries
read_verilog [file join $build_dir 1_synth.v]
link_design $design
read_constraints $sdc_func

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Outline from the synthesized area
# -----------------------------------------------------------------------------
set db [ord::get_db]
proc master_area {name} {
  set master [$::db findMaster $name]
  return [expr {[$master getWidth] * [$master getHeight] / double($::units * $::units)}]
}

set macro_area 0.0
set cell_area  0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQN* [$master getName]]} {
    incr flop_count
  }
}

# Scan flops and one hold buffer on each SRAM input are added later
set scan_growth [expr {[master_area SDFHx1_ASAP7_75t_$primary_tag] \
                         - [master_area DFFHQNx1_ASAP7_75t_$primary_tag]}]
set macro_inputs 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      incr macro_inputs
    }
  }
}
set planned_area [expr {$cell_area + $flop_count * $scan_growth \
                          + $macro_inputs * [master_area BUFx2_ASAP7_75t_$primary_tag]}]

set core_area   [expr {($macro_area + $planned_area) / $utilization}]
set core_height [expr {ceil(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set core_width  [expr {ceil($core_height * $aspect_ratio / $site_width) * $site_width}]
set margin      [expr {8 * $row_height}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

odb::dbDoubleProperty_create $block planned_cell_area $planned_area
utl::info FLW 10 [format "cells %.0f um2 (%.0f planned), macros %.0f um2, core %.2f x %.2f um" \
                    $cell_area $planned_area $macro_area $core_width $core_height]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $site
source [file join $platform_dir openRoad make_tracks.tcl]

set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($units)}]
set core_y0 [expr {[$core yMin] / double($units)}]
set core_x1 [expr {[$core xMax] / double($units)}]
set core_y1 [expr {[$core yMax] / double($units)}]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
set log_banks   [by_index [macro_instances fakeram_256x128 {^(?!.*io_hold).*(log|bank)}]]
set data_srams  [by_index [macro_instances fakeram_256x128 {io_hold|data}]]
set desc_srams  [by_index [macro_instances fakeram_256x64 {.}]]
if {[llength $log_banks] != 12 || [llength $data_srams] != 4 || [llength $desc_srams] != 2} {
  utl::error FLW 11 "found [llength $log_banks] log banks, [llength $data_srams] data and\
                     [llength $desc_srams] descriptor SRAMs, expected 12, 4 and 2"
}

set macro_width  [expr {[[[lindex $log_banks 0] getMaster] getWidth] / double($units)}]
set macro_height [expr {[[[lindex $log_banks 0] getMaster] getHeight] / double($units)}]
set desc_height  [expr {[[[lindex $desc_srams 0] getMaster] getHeight] / double($units)}]
set pair_pitch   [expr {2 * $macro_width + $channel_width + $pair_gap}]
set band         [expr {$core_height - 2 * $macro_height}]
if {$band < 24.0} {
  utl::error FLW 12 [format "band between the macro rows is %.1f um" $band]
}

# place_macro puts the pins on M4 tracks, which can lift a flipped macro past
# the north core edge by a fraction of a track: one track lower then fits.
# The second call overlaps only the macro's own first place.
proc place_in_core {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  set top [expr {[[$inst getBBox] yMax] / double($::units)}]
  if {$top > $::core_y1} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x [expr {$y - 0.048}]] \
      -orientation $orient -allow_overlap
  }
}

# Pairs face each other across a channel: the left macro is mirrored so that
# both pin edges, which are on the macro's left side, face the channel.
proc place_pair {left right x y flipped} {
  set orient_left  [expr {$flipped ? "R180" : "MY"}]
  set orient_right [expr {$flipped ? "MX" : "R0"}]
  place_in_core $left $x $y $orient_left
  place_in_core $right [expr {$x + $::macro_width + $::channel_width}] $y $orient_right
}

# South row: log banks 0 to 7, then both descriptor SRAMs in one column
set south_x  [expr {$core_x0 + $west_strip}]
set channels {}
for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$south_x + $pair * $pair_pitch}]
  place_pair [lindex $log_banks [expr {2 * $pair}]] [lindex $log_banks [expr {2 * $pair + 1}]] \
    $x $core_y0 0
  lappend channels [list [expr {$x + $macro_width}] south]
}
set desc_x [expr {$south_x + 4 * $pair_pitch + $channel_width}]
lappend channels [list [expr {$desc_x - $channel_width}] south]

# The upper descriptor SRAM stands one M4 pitch clear of the lower one. Its
# rd_out[0] pin lies 0.048 um above its bottom edge, and the lower SRAM's M4
# obstruction counts as wide metal (USEMINSPACING OBS OFF), which needs 0.072.
# A whole pitch keeps its pins on the M4 tracks.
set desc_gap 0.048
foreach sram $desc_srams offset [list 0 [expr {$desc_height + $desc_gap}]] {
  place_in_core $sram $desc_x [expr {$core_y0 + $offset}] R0
}

# North row, flipped so that address and clock pins face the band: log banks
# 8 to 11, then the data SRAMs under the posted-write pins
set north_y  [expr {$core_y1 - $macro_height}]
set north_macros [concat [lrange $log_banks 8 11] $data_srams]
for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$south_x + $pair * $pair_pitch}]
  place_pair [lindex $north_macros [expr {2 * $pair}]] [lindex $north_macros [expr {2 * $pair + 1}]] \
    $x $north_y 1
  lappend channels [list [expr {$x + $macro_width}] north]
}
set data_x [expr {$south_x + 2 * $pair_pitch}]

set macros [concat $log_banks $data_srams $desc_srams]
foreach inst $macros {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 13 "[$inst getName] lies outside the core"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
        [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      utl::error FLW 14 "[$inst getName] overlaps [$other getName]"
    }
  }
}

# -----------------------------------------------------------------------------
# Rows, halos and taps
# -----------------------------------------------------------------------------
tapcell \
  -distance       25 \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# Soft blockages keep global placement out of each channel's mouth on the band,
# where the spine enters; repair and legalization may still use them.
proc dbu {value} {
  return [expr {round($value * $::units)}]
}
foreach channel $channels {
  lassign $channel x side
  if {$side eq "south"} {
    set y0 [expr {$core_y0 + $macro_height - $channel_mouth}]
    set y1 [expr {$core_y0 + $macro_height}]
  } else {
    set y0 $north_y
    set y1 [expr {$north_y + $channel_mouth}]
  }
  set blockage [odb::dbBlockage_create $block [dbu $x] [dbu $y0] \
                  [dbu [expr {$x + $channel_width}]] [dbu $y1]]
  $blockage setSoft
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
proc port_names {patterns} {
  set names {}
  foreach term [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$term getName]]} {
        lappend names [$term getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc pin_region {edge from to} {
  return [format "%s:%.3f-%.3f" $edge $from $to]
}

set west_x1    [expr {$core_x0 + $west_strip}]
set apb_ports  [port_names {psel penable pwrite paddr* pwdata* prdata* pready pslverr irq}]
set scan_ports [port_names {scan_*}]

set_io_pin_constraint -pin_names [port_names {cap_*}] -region left:*
set_io_pin_constraint -pin_names [port_names {io_*}] \
  -region [pin_region top [expr {$data_x - 4.0}] [expr {$die_width - $pin_corner_keepout}]]
set_io_pin_constraint -pin_names [concat $apb_ports [port_names {pclk rst_* presetn}]] \
  -region [pin_region bottom $pin_corner_keepout $west_x1]

# Scan ports at the south channel mouths
set south_channels [lsearch -all -inline -index 1 $channels south]
set share [expr {int(ceil([llength $scan_ports] / double([llength $south_channels])))}]
for {set i 0} {$i < [llength $south_channels]} {incr i} {
  set x [lindex $south_channels $i 0]
  set names [lrange $scan_ports [expr {$i * $share}] [expr {($i + 1) * $share - 1}]]
  if {[llength $names]} {
    set_io_pin_constraint -pin_names $names \
      -region [pin_region bottom [expr {$x + 1.0}] [expr {$x + $channel_width - 1.0}]]
  }
}

# Lanes, south to north, clock mid-lane
set pin_pitch  0.288
set lane_gap   1.92
set lane_span  [expr {34 * $pin_pitch + $lane_gap}]
set lane_y0    [expr {($core_y0 + $core_y1) / 2.0 - 2 * $lane_span - $lane_gap}]
proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}
proc place_port {name layer x y} {
  if {$layer eq $::pin_layer_horizontal} {
    set size {0.192 0.024}
    set y [on_track $y 0.012 0.048]
  } else {
    set size {0.024 0.192}
    set x [on_track $x 0.012 0.048]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}
for {set lane 0} {$lane < 4} {incr lane} {
  set order {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend order link${lane}_data\[$bit\]
  }
  lappend order link${lane}_clk link${lane}_frame
  for {set bit 16} {$bit < 32} {incr bit} {
    lappend order link${lane}_data\[$bit\]
  }
  set y [expr {$lane_y0 + $lane * $lane_span + ($lane >= 2 ? 2 * $lane_gap : 0)}]
  foreach name $order {
    place_port $name $pin_layer_horizontal $die_width $y
    set y [expr {$y + $pin_pitch}]
  }
}
place_port clk_tx $pin_layer_horizontal $die_width [expr {$lane_y0 + 2 * $lane_span + 0.5 * $lane_gap}]

# Return lane
set ack_ports [port_names {ack_* clk_ack}]
set ack_y1    [expr {$core_y1 - 12.0}]
set_io_pin_constraint -pin_names $ack_ports \
  -region [pin_region right [expr {$ack_y1 - [llength $ack_ports] * 0.5}] $ack_y1]

# clk_core at the middle channel mouth
set middle [expr {$die_width / 2.0}]
set best {}
foreach channel $south_channels {
  set centre [expr {[lindex $channel 0] + $channel_width / 2.0}]
  if {$best eq "" || abs($centre - $middle) < abs($best - $middle)} {
    set best $centre
  }
}
place_port clk_core $pin_layer_vertical $best 0

place_pins \
  -hor_layers        $pin_layer_horizontal \
  -ver_layers        $pin_layer_vertical \
  -corner_avoidance  $pin_corner_keepout \
  -min_distance      2 \
  -min_distance_in_tracks

save_stage 2_floorplan
