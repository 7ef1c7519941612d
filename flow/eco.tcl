# =============================================================================
# eco.tcl               Timing ECO on the routed nikau_cle database
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir corners.tcl]

open_corners 6_2_route 1
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Extraction and figures
# -----------------------------------------------------------------------------
# The SPEF reader takes a node such as clk_feed_287:8 for a pin of the
# instance clk_feed_287, so nets named like an instance are renamed first,
# as fill renames them. The kit has one set of extraction rules, read for
# both corners.
#
# Placement estimates go in ahead of the SPEF, which then replaces them on
# every net. Nets that repair adds or changes are estimated again from their
# Steiner trees, so hold buffers are sized for their wires. Without the
# estimates those nets had no wire at all (EST-0027). Hold repair then put
# in 865 buffers instead of 261, and SS setup after the route was 8 ps worse.
define_process_corner -ext_model_index 0 X

proc extract_corners {name} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename [$net getName]_net
      incr renamed
    }
  }
  extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
  set spef [file join $::build_dir $name.spef]
  write_spef $spef
  read_corner_parasitics $spef
  return $renamed
}

proc read_corner_parasitics {spef} {
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
}

proc log_figures {id label} {
  foreach corner {SS FF} {
    set setup [lindex [corner_slack $corner max] 0]
    set hold  [lindex [corner_slack $corner min] 0]
    utl::info FLW $id [format "%s at %s: setup WNS %.1f ps, hold WNS %.1f ps" \
                         $label $corner $setup $hold]
  }
  utl::info FLW $id [format "%s: %d slew and %d capacitance violations" $label \
                       [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# -----------------------------------------------------------------------------
# Cells and nets before the edits
# -----------------------------------------------------------------------------
proc net_pins {net} {
  set pins [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  return [lsort $pins]
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The output pin that drives a net (the last one found), or NULL
proc net_driver {net} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  return $driver
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Instance terminals ordered by their instance and pin names, so that what
# is laid for them comes in the same order in every run
proc iterms_by_name {iterms} {
  set named [dict create]
  foreach iterm $iterms {
    dict set named [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm
  }
  return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

# The mean place of a group of pins, in database units (integer division)
proc iterms_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [iterm_location $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# A chain of buffers of one master, one for each name, on the way from one
# place {x y} toward another: the k-th stands at k/shares of the way, inside
# box {x_min y_min x_max y_max} where one is given. The first takes feed at
# its input; each drives a new net named after it (of sig_type where one is
# given), and the last drives the net drive instead where one is given.
# Returns the net that the last buffer drives.
proc lay_repeaters {master names shares from to feed {drive ""} {sig_type ""} {box ""}} {
  set block [ord::get_db_block]
  lassign $from from_x from_y
  lassign $to to_x to_y
  set stage 0
  foreach name $names {
    set share [expr {[incr stage] / double($shares)}]
    set x [expr {int($from_x + ($to_x - $from_x) * $share)}]
    set y [expr {int($from_y + ($to_y - $from_y) * $share)}]
    if {$box ne ""} {
      lassign $box x_min y_min x_max y_max
      set x [expr {min(max($x, $x_min), $x_max - [$master getWidth])}]
      set y [expr {min(max($y, $y_min), $y_max - [$master getHeight])}]
    }
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {$drive ne "" && $stage == [llength $names]} {
      set net $drive
    } else {
      set net [odb::dbNet_create $block ${name}_net]
      if {$sig_type ne ""} {
        $net setSigType $sig_type
      }
    }
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    set feed $net
  }
  return $feed
}

# Repeaters from a net's driver toward the centre of some of its loads, at
# most reach_um apart, named prefix and the next value of the counter; the
# loads move onto the last repeater's net. Returns the repeaters' count and
# the distance in um.
proc repeat_to_loads {net driver iterms master prefix counter reach_um {sig_type ""}} {
  upvar #0 $counter count
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set from [iterm_location $driver]
  lassign $from driver_x driver_y
  set centre [iterms_centre $iterms]
  lassign $centre centre_x centre_y
  set distance [expr {(abs($centre_x - $driver_x) + abs($centre_y - $driver_y)) / double($dbu)}]
  set stages [expr {max(1, int(ceil($distance / $reach_um)))}]
  foreach iterm $iterms {
    $iterm disconnect
  }
  set names {}
  for {set stage 1} {$stage <= $stages} {incr stage} {
    lappend names $prefix[incr count]
  }
  set feed [lay_repeaters $master $names $stages $from $centre $net "" $sig_type]
  foreach iterm $iterms {
    $iterm connect $feed
  }
  return [list $stages $distance]
}

# The database pins of each SS setup path with less than margin (ps) of
# slack, start to end, a list a path; a port stands as NULL. Each path's
# points are read as soon as it is found.
proc setup_path_pins {margin} {
  set paths {}
  foreach path [find_timing_paths -path_delay max -scenes SS -slack_max $margin \
                  -group_path_count 100000 -endpoint_path_count 1] {
    lappend paths [lmap point [get_property $path points] {sta::sta_to_db_pin [get_property $point pin]}]
  }
  return $paths
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}

# -----------------------------------------------------------------------------
# Output pin buffers
# -----------------------------------------------------------------------------
# The driver and the block's own loads of a far output move to a new net, and
# a buffer beside the pin drives the port's net, which keeps its name for the
# Verilog netlist. The buffer stands inside the core at the pin's place;
# detailed placement legalises it. The port's net loses its routed wire, so
# that the extraction below leaves both nets to their placement estimates: a
# wire read from the routed SPEF by the port net's name would otherwise hang
# the old driver's wire on the new buffer (trial eco-8 left 18 slew
# violations after design repair that way). A far driver feeds the buffer
# through repeaters: left to design repair on Steiner estimates, the wires of
# 240 um to two port buffers reached 328 ps of slew once routed (eco-10).
proc buffer_output_pins {master_name reach_um repeater_um} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set core [$block getCoreArea]
  set inset [expr {$dbu * 1}]
  set inside [list [expr {[$core xMin] + $inset}] [expr {[$core yMin] + $inset}] \
                [expr {[$core xMax] - $inset}] [expr {[$core yMax] - $inset}]]
  set buffered 0
  set repeaters 0
  set far_um 0.0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set port [$bterm getName]
    if {[regexp {^link[0-9]+_} $port]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] != 1} {
      utl::warn FLW 131 "output $port shares its net with another port; left unbuffered"
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$bterm getFirstPinLocation] ok pin_x pin_y
    if {!$ok} {
      utl::error FLW 132 "output $port has no placed pin"
    }
    lassign [$driver getAvgXY] ok driver_x driver_y
    if {!$ok} {
      lassign [[$driver getInst] getLocation] driver_x driver_y
    }
    set distance [expr {(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / double($dbu)}]
    if {$distance <= $reach_um} continue
    set name port_out_[incr buffered]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set feed [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $feed
    }
    # Repeaters at most repeater_um apart from the driver, the last buffer
    # beside the pin
    set stages [expr {max(1, int(ceil($distance / $repeater_um)))}]
    set names {}
    for {set stage 1} {$stage < $stages} {incr stage} {
      lappend names ${name}_repeater_$stage
    }
    lappend names $name
    lay_repeaters $master $names $stages [list $driver_x $driver_y] [list $pin_x $pin_y] $feed $net "" $inside
    incr repeaters [expr {$stages - 1}]
    set far_um [expr {max($far_um, $distance)}]
  }
  return [list $buffered $repeaters $far_um]
}

lassign [buffer_output_pins $output_pin_buffer $output_pin_reach $output_repeater_reach] \
  port_buffers port_repeaters far_um
utl::info FLW 133 [format "%d output pins buffered beside their pins, with %d repeaters; farthest driver %.1f um away" \
                     $port_buffers $port_repeaters $far_um]
step_done "output pin buffers"

estimate_parasitics -placement
set renamed [extract_corners 6_3_eco_before]
utl::info FLW 110 "$renamed nets renamed apart from their instances"
report_corners 6_3_eco_before
log_figures 111 "before ECO, output pins buffered"
step_done "extraction"

# Nets before the edits, once extraction has renamed some
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# -----------------------------------------------------------------------------
# Clock repairs on extracted wires
# -----------------------------------------------------------------------------
# The tree stage times clock wires on estimates. On make-5's routed wires,
# three kinds of clock fault showed that the estimates hid: a delay cell of
# drive 2 that fed the whole free branch (78 ps of slew at SS, its 599
# registers 43 ps later than the gated ones on average); two clk_tx gates
# fed over 200 um by a BUFx4f (486 ps of slew at the gate); and leaves whose
# far sinks took 60 to 94 ps of slew at TT. A weak clock cell whose output
# slew exceeds clock_cell_slew takes the repair buffer's size. The clock pins
# still slower than clock_pin_slew, and clock buffer inputs slower than
# clock_buffer_slew, then get a buffer at the centre of each group of them,
# fed through repeaters at most clock_repeater_reach apart when their driver
# stands farther off. The placement estimates and the extracted wires are
# then read again, so that the new nets have Steiner estimates; an edited
# net keeps its extracted wire, old branches included, until the route after
# the repair.
proc clock_iterm_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    return NULL
  }
  return $net
}

# Each upsized cell's former master and place are kept in
# ::upsized_clock_cells by name, for the trimming below
set ::upsized_clock_cells [dict create]
proc upsize_clock_cells {master_name slew_limit} {
  set master [[ord::get_db] findMaster $master_name]
  set upsized 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^BUFx(2|3|4|4f)_ASAP7_75t_} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [clock_iterm_net $output] eq "NULL"} continue
    set slew [get_property [sta::find_pin [$inst getName]/Y] slew_max]
    if {$slew eq "" || $slew <= $slew_limit} continue
    dict set ::upsized_clock_cells [$inst getName] \
      [list [[$inst getMaster] getName] [iterm_location [$inst findITerm A]]]
    $inst swapMaster $master
    incr upsized
  }
  return $upsized
}

# Clock pins over their limit, by net: register, gate and SRAM clock pins
# over sink_limit, and clock buffer inputs over buffer_limit (make-5: a
# leaf's far feed buffer took 172 ps of slew and 52 ps of wire at SS). The
# lane clock buffers, and the register pins on their nets, are left out: the
# lanes' output registers hold their data paths by their clock alone (trial
# eco-6: a repeater ahead of lane 1's clock buffer cost 7.2 ps of hold at FF
# on 23 lane registers).
proc lane_clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match $::lane_clock_pattern [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

proc slow_clock_pins {sink_limit buffer_limit} {
  set by_net [dict create]
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $sink_limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
    set net [clock_iterm_net $iterm]
    if {$net eq "NULL" || [lane_clock_net $net]} continue
    dict lappend by_net [$net getName] $iterm
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      if {[string match $::lane_clock_pattern [$inst getName]]} continue
      set name [$inst getName]/[[$iterm getMTerm] getName]
      set pin [sta::find_pin $name]
      if {$pin in {"" NULL}} {
        utl::error FLW 130 "clock buffer pin $name not found in the timing graph"
      }
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $buffer_limit} continue
      dict lappend by_net [$net getName] $iterm
    }
  }
  return $by_net
}

proc feed_slow_clock_pins {master_name slew_limit buffer_slew_limit reach_um} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set buffers 0
  set nets 0
  set reach_dbu [expr {$reach_um * $dbu}]
  dict for {net_name net_iterms} [slow_clock_pins $slew_limit $buffer_slew_limit] {
    set net [$block findNet $net_name]
    # Pins within half a reach of a group's first pin join that group
    set groups {}
    foreach iterm $net_iterms {
      lassign [iterm_location $iterm] x y
      set placed 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index 0] first_x first_y
        if {abs($x - $first_x) + abs($y - $first_y) <= $reach_dbu / 2} {
          lset groups $index 1 [concat [lindex $groups $index 1] [list $iterm]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list [list $x $y] [list $iterm]]
      }
    }
    foreach group $groups {
      incr buffers [feed_clock_group $net [lindex $group 1] $master_name $reach_um]
    }
    incr nets
  }
  return [list $nets $buffers]
}

proc feed_clock_group {net iterms master_name reach_um} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    utl::warn FLW 125 "clock net [$net getName] has no cell driver; its [llength $iterms] slow pins are left"
    return 0
  }
  lassign [repeat_to_loads $net $driver $iterms [[ord::get_db] findMaster $master_name] \
             clock_repair_ ::clock_repairs $reach_um CLOCK] stages
  return $stages
}

proc clock_arrivals {} {
  set arrivals [dict create clk_core {} clk_tx {}]
  foreach pin [get_pins -hierarchical */CLK] {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} continue
    set clock [get_property [lindex $clocks 0] full_name]
    if {![dict exists $arrivals $clock]} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[string match *u_icg [$inst getName]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      dict lappend arrivals $clock $arrival
    }
  }
  set result {}
  dict for {clock values} $arrivals {
    if {![llength $values]} {
      utl::error FLW 134 "no register clock pin of $clock has an arrival"
    }
    lappend result $clock [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
  }
  return $result
}

proc log_clocks {label} {
  set over 0
  dict for {net iterms} [slow_clock_pins $::clock_pin_slew $::clock_buffer_slew] {
    incr over [llength $iterms]
  }
  lassign [clock_arrivals] - core_min core_max - tx_min tx_max
  utl::info FLW 124 [format "%s: clk_core registers at %.1f to %.1f ps, clk_tx up to %.1f ps at SS;\
                            %d clock pins over %.0f ps" $label $core_min $core_max $tx_max \
                       $over $::clock_pin_slew]
  foreach clock {clk_core clk_tx} {
    set rows {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      lappend rows [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
    foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 2] {
      utl::info FLW 143 [format "%s: %s latest: %.1f ps %s" $label $clock {*}$row]
    }
  }
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [clock_iterm_net $iterm] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# A register or SRAM clock pin on a tree net that drives clock_inner_buffers
# or more clock buffers stands levels above its neighbours, and holds the
# earliest arrival of its branch: in make-12, the free register
# u_log_manager.stage4_north hung on the free subtree's third level beside
# 14 leaf buffers, at 299.9 ps at SS against 330 ps and later for every
# other free register, so that the trimming below kept the free branch's
# delay cell and its far leaves ended at 352.4 ps. Each such pin joins the
# net of the nearest of those buffers, one level down.
proc lower_inner_sinks {min_buffers} {
  set lowered 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set buffers {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set output [clock_output [$iterm getInst]]
      if {$output ne "NULL"} {
        lappend buffers $output
      } else {
        lappend sinks $iterm
      }
    }
    if {[llength $buffers] < $min_buffers || ![llength $sinks]} continue
    foreach sink [iterms_by_name $sinks] {
      lassign [iterm_location $sink] x y
      set nearest NULL
      foreach output $buffers {
        lassign [iterm_location $output] buffer_x buffer_y
        set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
        if {$nearest eq "NULL" || $distance < $best} {
          set nearest $output
          set best $distance
        }
      }
      $sink disconnect
      $sink connect [$nearest getNet]
      utl::info FLW 145 [format "%s/%s moved from %s to %s, %.1f um away" [[$sink getInst] getName] \
                           [[$sink getMTerm] getName] [$net getName] [[$nearest getNet] getName] \
                           [expr {$best / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
      incr lowered
    }
  }
  return $lowered
}

# -----------------------------------------------------------------------------
# Tree buffers moved to their loads
# -----------------------------------------------------------------------------
# The tree stage places a buffer on placement estimates, and some stand far
# from what they drive: in release-1.3, clkbuf_3_4_0_clk_core_free_net drove
# 14 leaf buffers from 50 um above their mean place (leaf input slew 140 to
# 177 ps at SS, 54 ps of wire, 46 ps in the leaf), and its registers ended
# at 366 to 387 ps at SS with no delay cell above them; the free subtree's
# clkbuf_3_0_0 stood 80 um from its leaves, whose slew then took two clock
# repair buffers (clk_core sinks at 376 ps). A tree buffer whose net drives
# clock_relocate_loads or more pins, the slowest over clock_relocate_slew,
# moves to their mean place where it stands more than clock_relocate_reach
# from it. Its wire then lies mostly on its input, which carries one pin.
# Lane clock nets, nets with a port and gate drivers (fewer loads) stay.
# Both nets of a moved buffer are made anew, so that placement estimates
# time them until the route instead of the old extracted wires.
proc renew_net {net} {
  set block [ord::get_db_block]
  if {[llength [$net getBTerms]]} {
    return $net
  }
  set name [$net getName]_eco
  while {[$block findNet $name] ne "NULL"} {
    append name _
  }
  set fresh [odb::dbNet_create $block $name]
  $fresh setSigType [$net getSigType]
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    $fresh setNonDefaultRule $rule
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $fresh
  }
  odb::dbNet_destroy $net
  return $fresh
}

proc relocate_clock_drivers {min_loads slew_limit reach_um} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set chosen {}
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend names [$net getName]
    }
  }
  foreach name [lsort $names] {
    set net [$block findNet $name]
    if {[llength [$net getBTerms]] || [lane_clock_net $net]} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {[string match $::lane_clock_pattern [[$driver getInst] getName]]} continue
    set loads {}
    set worst 0.0
    set lane 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match $::lane_clock_pattern [[$iterm getInst] getName]]} {
        set lane 1
      }
      lappend loads $iterm
      set slew [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
    if {$lane || [llength $loads] < $min_loads || $worst <= $slew_limit} continue
    lassign [iterms_centre $loads] centre_x centre_y
    lassign [iterm_location $driver] x y
    set distance [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / double($dbu)}]
    if {$distance <= $reach_um} continue
    lappend chosen [list [$driver getInst] $centre_x $centre_y $distance $worst [llength $loads]]
  }
  foreach entry $chosen {
    lassign $entry inst centre_x centre_y distance worst count
    set master [$inst getMaster]
    $inst setLocation [expr {$centre_x - [$master getWidth] / 2}] \
                      [expr {$centre_y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        renew_net $net
      }
    }
    utl::info FLW 149 [format "%s moved %.1f um to the mean place of its %d loads (slowest %.1f ps)" \
                         [$inst getName] $distance $count $worst]
  }
  return [llength $chosen]
}

set ::clock_repairs 0
log_clocks "clocks before repair"
utl::info FLW 146 "[lower_inner_sinks $clock_inner_buffers] register clock pins moved down from inner tree nets"
set relocated [relocate_clock_drivers $clock_relocate_loads $clock_relocate_slew $clock_relocate_reach]
utl::info FLW 150 "$relocated tree buffers moved to their loads"
if {$relocated} {
  estimate_parasitics -placement
  read_corner_parasitics [file join $build_dir 6_3_eco_before.spef]
  log_clocks "clocks after moves"
}
set upsized [upsize_clock_cells $clock_repair_buffer $clock_cell_slew]
lassign [feed_slow_clock_pins $clock_repair_buffer $clock_pin_slew $clock_buffer_slew \
                                      $clock_repeater_reach] fed_nets fed_buffers
utl::info FLW 126 "$upsized weak clock cells upsized; $fed_buffers buffers on $fed_nets clock nets with slow pins"
estimate_parasitics -placement
read_corner_parasitics [file join $build_dir 6_3_eco_before.spef]
log_clocks "clocks after repair"
step_done "clock repair"

# -----------------------------------------------------------------------------
# Late branches trimmed on the routed wires
# -----------------------------------------------------------------------------
# The tree stage sets its delay cells on placement estimates. On the route's
# extracted wires some branches end later than that: in trial far-leaves, 136
# clk_core registers ended between 350 and 354.9 ps at SS, the latest behind
# three delay cells of the compressor select's field gate, and the clk_tx
# register cfg_tx_hold ended at 377.6 ps behind three delay cells of its far
# feed. While a register of clk_core or clk_tx ends after clock_trim_target
# (ps at SS), the delay cell nearest to it on its clock path goes, as long as
# the earliest register below that cell stays at or after its clock's
# earliest register once the cell's delay is gone, so that skew does not
# grow. The lane clocks are left alone. A delay cell is a clock-tree feed
# (clk_feed_*) of one of the tree's delay masters. A feed that the clock
# repair above upsized is judged by its former master and place: in make-12
# the free branch's one delay cell (clk_feed_305, a BUFx2 behind the free
# tap) was upsized for its 90 ps output slew and moved 3.8 um by the
# legalizer, so the trimming passed it by, and the free branch's far leaves
# ended at 352.4 ps at SS with no delay cell left above them. Such a feed
# was upsized for the wire it drives, so it goes only where its driver is
# not itself a delay cell: in trial free-trim, an upsized feed of SRAM bank
# 9's branch went, its BUFx2 driver took its 45 um wire, and the SRAM clock
# came out of the route at 358.7 ps.
proc is_delay_cell {inst} {
  if {![string match clk_feed_* [$inst getName]]} {
    return 0
  }
  set delay_masters [list $::clock_branch_delay $::clock_delay_buffer $::clock_feed_buffer]
  set driver [net_driver [[$inst findITerm A] getNet]]
  if {$driver eq "NULL"} {
    return 0
  }
  set master [[$inst getMaster] getName]
  set input_at [iterm_location [$inst findITerm A]]
  if {[dict exists $::upsized_clock_cells [$inst getName]]} {
    lassign [dict get $::upsized_clock_cells [$inst getName]] master input_at
    if {[[[$driver getInst] getMaster] getName] in $delay_masters} {
      return 0
    }
  }
  if {$master ni $delay_masters} {
    return 0
  }
  # A feed whose driver stands farther than clock_trim_reach carries its
  # sinks' clock over a long wire, and stays
  lassign [iterm_location $driver] driver_x driver_y
  lassign $input_at x y
  set reach [expr {$::clock_trim_reach * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  return [expr {abs($x - $driver_x) + abs($y - $driver_y) <= $reach}]
}

# The clock pins of registers and SRAMs below a clock cell's output, or NULL
# when a lane clock cell or a port lies below it
proc sinks_below {output} {
  set sinks {}
  foreach net [tree_nets_below [$output getNet]] {
    if {[llength [$net getBTerms]]} {
      return NULL
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match $::lane_clock_pattern [$inst getName]]} {
        return NULL
      }
      if {[clock_output $inst] eq "NULL"} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc iterm_sta_pin {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin [sta::find_pin $name]
  if {$pin in {"" NULL}} {
    utl::error FLW 137 "clock pin $name not found in the timing graph"
  }
  return $pin
}

proc iterm_arrival {iterm} {
  set arrival [get_property [iterm_sta_pin $iterm] arrival_max_rise]
  if {$arrival eq ""} {
    utl::error FLW 137 "clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no arrival"
  }
  return $arrival
}

# Register and SRAM clock pins of clk_core and clk_tx at SS, latest first,
# and each clock's earliest arrival
proc clock_sinks {} {
  set sinks {}
  set earliest [dict create]
  foreach clock {clk_core clk_tx} {
    set values {}
    foreach net [tree_nets_below [[[ord::get_db_block] findBTerm $clock] getNet]] {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [clock_output [$iterm getInst]] ne "NULL"} continue
        set arrival [iterm_arrival $iterm]
        lappend sinks [list $arrival $iterm $clock]
        lappend values $arrival
      }
    }
    dict set earliest $clock [tcl::mathfunc::min {*}$values]
  }
  return [list [lsort -real -decreasing -index 0 $sinks] $earliest]
}

# Every clock net from a root net down, through buffers and gates
proc tree_nets_below {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set next [clock_output [$iterm getInst]]
      if {$next ne "NULL"} {
        lappend pending [$next getNet]
      }
    }
  }
  return $nets
}

# The delay cells on a clock pin's path to its port, nearest first
proc delay_cells_above {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[is_delay_cell $inst]} {
      lappend cells $inst
    }
    set input NULL
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [clock_iterm_net $candidate] ne "NULL"} {
        set input $candidate
      }
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $cells
}

# A delay cell goes: its loads join its input net. Where that net fed the
# cell alone, both nets give way to one new net, which placement estimates
# until the route; else the loads join the input net, whose extracted wire
# reached the cell beside them.
proc remove_delay_cell {inst} {
  set block [ord::get_db_block]
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  set in_net [$input getNet]
  set out_net [$output getNet]
  set loads [lmap iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {set iterm} else continue
  }]
  set others [expr {[llength [$in_net getITerms]] + [llength [$in_net getBTerms]] - 2}]
  $input disconnect
  $output disconnect
  foreach iterm $loads {
    $iterm disconnect
  }
  if {$others == 0 && ![llength [$in_net getBTerms]]} {
    set driver [net_driver $in_net]
    $driver disconnect
    set net [odb::dbNet_create $block [$inst getName]_trim]
    $net setSigType CLOCK
    $driver connect $net
    odb::dbNet_destroy $in_net
  } else {
    set net $in_net
  }
  foreach iterm $loads {
    $iterm connect $net
  }
  odb::dbNet_destroy $out_net
  odb::dbInst_destroy $inst
}

# The clock pins below the clock repair's own buffers (clock_repair_*),
# whose nets are estimated until the route, and the trimming reads them
# clock_estimate_margin (ps) later. In trial free-trim-2, the 722 such
# registers came out of the route 7 ps earlier to 59 ps later than the
# trimming had them at SS: the compressor stage's slice_addr registers 24.7
# ps later (351.1 ps, behind three delay cells that stayed), the compressor
# select's data registers 53 ps later (345.5 ps, no delay cell above them).
proc estimated_sinks {} {
  set sinks [dict create]
  for {set repair 1} {$repair <= $::clock_repairs} {incr repair} {
    set inst [[ord::get_db_block] findInst clock_repair_$repair]
    if {$inst eq "NULL"} {
      utl::error FLW 148 "clock repair buffer clock_repair_$repair not found"
    }
    set output [clock_output $inst]
    if {$output eq "NULL"} continue
    set below [sinks_below $output]
    if {$below eq "NULL"} continue
    foreach iterm $below {
      dict set sinks $iterm 1
    }
  }
  return $sinks
}

proc trim_late_branches {target} {
  set removed 0
  set kept [dict create]
  while {1} {
    lassign [clock_sinks] sinks earliest
    set sinks [lsort -real -decreasing -index 0 [lmap sink $sinks {
      lassign $sink arrival iterm clock
      if {[dict exists $::estimated_clock_sinks $iterm]} {
        set arrival [expr {$arrival + $::clock_estimate_margin}]
      }
      list $arrival $iterm $clock
    }]]
    set cell NULL
    foreach sink $sinks {
      lassign $sink arrival iterm clock
      if {$arrival <= $target} break
      foreach inst [delay_cells_above $iterm] {
        if {[dict exists $kept [$inst getName]]} continue
        set below [sinks_below [clock_output $inst]]
        if {$below eq "NULL"} {
          dict set kept [$inst getName] 1
          continue
        }
        set delay [expr {[get_property [iterm_sta_pin [$inst findITerm Y]] arrival_max_rise]
                         - [get_property [iterm_sta_pin [$inst findITerm A]] arrival_max_rise]}]
        set first [tcl::mathfunc::min {*}[lmap load $below {iterm_arrival $load}]]
        if {$first - $delay < [dict get $earliest $clock]} {
          dict set kept [$inst getName] 1
          continue
        }
        set cell $inst
        break
      }
      if {$cell ne "NULL"} break
    }
    if {$cell eq "NULL"} {
      foreach sink [lrange $sinks 0 9] {
        lassign $sink arrival iterm clock
        if {$arrival <= $target} break
        utl::info FLW 144 [format "%s at %.1f ps: no delay cell above it can go" \
                             [[$iterm getInst] getName] $arrival]
      }
      break
    }
    utl::info FLW 138 [format "%s removed: %s at %.1f ps behind it" [$cell getName] \
                         [[$iterm getInst] getName] $arrival]
    remove_delay_cell $cell
    incr removed
  }
  return $removed
}

# Between removals a new net has no wire in the timing, so a round ends with
# the estimates and the extracted wires read again, and the next round trims
# what then still ends late
set ::estimated_clock_sinks [estimated_sinks]
utl::info FLW 147 "[dict size $::estimated_clock_sinks] clock pins below the clock repair's buffers read\
                   $clock_estimate_margin ps later"
set trimmed 0
for {set round 1} {$round <= $clock_trim_rounds} {incr round} {
  set removed [trim_late_branches $clock_trim_target]
  estimate_parasitics -placement
  read_corner_parasitics [file join $build_dir 6_3_eco_before.spef]
  incr trimmed $removed
  log_clocks "clocks after trim round $round"
  if {!$removed} break
}
utl::info FLW 139 "$trimmed delay cells removed from branches ending after $clock_trim_target ps"
step_done "late branches"

# -----------------------------------------------------------------------------
# Input-hold cells off the setup paths
# -----------------------------------------------------------------------------
# The global-route stage pads an input path at its last pin that only the
# port's paths pass, which can be a stem that setup-critical loads share
# (corners.tcl, pad_input_hold). Each such cell (port_hold_*) on an SS setup
# path under eco_setup_margin goes, its loads joining its input net, ahead
# of design repair, so that the extracted wires are read again after it; the
# ECO's own padding below then lays the hold cells at pins with setup room.
proc remove_input_hold_cells {margin} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {![string match port_hold_* [$inst getName]]} continue
    set slack [get_property [sta::find_pin [$inst getName]/Y] slack_max]
    if {![string is double -strict $slack] || $slack >= $margin} continue
    lappend names [$inst getName]
  }
  set removed 0
  foreach name [lsort $names] {
    set inst [$block findInst $name]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {[llength [$out_net getBTerms]]} continue
    set loads [lmap iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} {set iterm} else continue
    }]
    [$inst findITerm A] disconnect
    [$inst findITerm Y] disconnect
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $in_net
    }
    odb::dbNet_destroy $out_net
    odb::dbInst_destroy $inst
    renew_net $in_net
    utl::info FLW 151 "$name removed from an SS setup path under $margin ps"
    incr removed
  }
  return $removed
}

if {[remove_input_hold_cells $eco_setup_margin]} {
  estimate_parasitics -placement
  read_corner_parasitics [file join $build_dir 6_3_eco_before.spef]
}

# -----------------------------------------------------------------------------
# Repeaters on long nets of the setup paths
# -----------------------------------------------------------------------------
# Setup repair leaves a long net that it cannot mend as one wire, and the
# route then decides its delay: the cap_valid clock-gate enables cross about
# 150 um from the west-edge logic to the gates, and a BUFx12f driving that
# wire took 106 to 114 ps at SS (make-6, eco-12, eco-13), more where the
# route ran on M2-M3. A net on an SS setup path still under the aim after
# repair, whose loads on the path lie within group_um of their centre and
# whose driver stands more than reach_um from it, gets repeaters at even
# shares of the way, at most reach_um apart; the net's loads near that centre
# move to the last repeater's net, its other loads stay with the driver.
# The new nets have no parasitics until the route, while the driver's net
# keeps its extracted wire to the far loads, so these paths are not timed
# on their new wires until then. Estimating the new nets from placement and
# reading the extracted wires again, as the clock repair does, would put the
# extracted wires back on the nets that design repair has split (132 slew
# violations on make-6's route), so it is not done here. They are routed
# anew, being new.
proc repeat_critical_nets {master_name margin reach_um group_um} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set group_dbu [expr {$group_um * $dbu}]
  # The loads that each path takes from its nets
  set path_loads [dict create]
  foreach pins [setup_path_pins $margin] {
    set previous NULL
    foreach iterm $pins {
      if {$iterm ne "NULL" && $previous ne "NULL" && [$previous isOutputSignal]
          && [$iterm isInputSignal] && [$iterm getNet] eq [$previous getNet]} {
        set net [$iterm getNet]
        if {[$net getSigType] ne "CLOCK" && ![llength [$net getBTerms]]} {
          dict lappend path_loads [$net getName] $iterm
        }
      }
      set previous $iterm
    }
  }
  set nets 0
  set repeaters 0
  dict for {net_name loads} $path_loads {
    set net [$block findNet $net_name]
    set loads [iterms_by_name $loads]
    set driver [net_driver $net]
    if {$driver eq "NULL" || [[$driver getInst] isDoNotTouch]} continue
    set centre [iterms_centre $loads]
    lassign $centre centre_x centre_y
    set spread 0
    foreach iterm $loads {
      lassign [iterm_location $iterm] x y
      set spread [expr {max($spread, abs($x - $centre_x) + abs($y - $centre_y))}]
    }
    if {$spread > $group_dbu} continue
    set from [iterm_location $driver]
    lassign $from driver_x driver_y
    set distance [expr {(abs($centre_x - $driver_x) + abs($centre_y - $driver_y)) / double($dbu)}]
    set segments [expr {int(ceil($distance / $reach_um))}]
    if {$segments < 2} continue
    set moved {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      lassign [iterm_location $iterm] x y
      if {abs($x - $centre_x) + abs($y - $centre_y) <= $group_dbu} {
        lappend moved $iterm
      }
    }
    foreach iterm $moved {
      $iterm disconnect
    }
    set names {}
    for {set stage 1} {$stage < $segments} {incr stage} {
      lappend names critical_repeater_[incr ::critical_repeaters]
    }
    set feed [lay_repeaters $master $names $segments $from $centre $net]
    foreach iterm $moved {
      $iterm connect $feed
    }
    incr repeaters [llength $names]
    incr nets
  }
  return [list $nets $repeaters]
}

# -----------------------------------------------------------------------------
# Repair on extracted wires
# -----------------------------------------------------------------------------
# Nets over their slew limit, from the checker's report on the timing as it
# stands, one pin name a line
proc slew_violators {} {
  set block [ord::get_db_block]
  set nets [dict create]
  set file [file join $::report_dir 6_3_eco_slew.txt]
  report_check_types -max_slew -violators > $file
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {![string match {*(VIOLATED)*} $line]} continue
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> name]} {
      close $channel
      utl::error FLW 127 "unread line in $file: $line"
    }
    set slash [string last / $name]
    if {$slash < 0} {
      set bterm [$block findBTerm $name]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    } else {
      set pin [sta::find_pin $name]
      set iterm [expr {$pin in {"" NULL} ? "NULL" : [sta::sta_to_db_pin $pin]}]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
    if {$net eq "NULL"} {
      close $channel
      utl::error FLW 127 "no net found for $name in $file"
    }
    dict set nets [$net getName] $net
  }
  close $channel
  # By name, so that the repeaters and swaps that follow come in the same
  # order in every run (sorted by object handle, a second ECO run on
  # make-12's routed database laid two nets' repeaters in another order)
  return [lmap name [lsort [dict keys $nets]] {dict get $nets $name}]
}

# Nets over the slew limit on the extracted wires that design repair leaves
# as they were: design repair judges a net on its placement estimate, and in
# trial far-leaves a 93 um net that reached 336.7 ps at SS on the route's
# wires (320 allowed) kept one buffer driving its seven loads, and failed
# sign-off at 365.2 ps after the ECO's route. The loads of such a net that
# lie more than slew_group_reach (um) from its driver move behind
# repeaters laid toward their centre, at most critical_repeater_reach apart.
# A net counts from slow_net_slew (ps), under the limit, since the ECO's
# route moves a wire's slew: in trial free-trim, the tx FIFO read-address
# branch net3404 (60 loads over 40 um behind a BUFx24) was at 312 ps at FF
# on the route's wires and reached 360 ps after the ECO's route. The
# checker's limit is lowered for the listing and then set to the
# specification's data slew limit, slew_limit (ps), which the Liberty
# files also give.
proc extracted_slow_nets {} {
  set nets [dict create]
  set_max_transition $::slow_net_slew [current_design]
  set slow [slew_violators]
  set_max_transition $::slew_limit [current_design]
  foreach net $slow {
    if {[$net getSigType] eq "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || [[$driver getInst] isDoNotTouch] || [$net isDoNotTouch]} continue
    dict set nets [$net getName] [list [net_pins $net] [cell_state [$driver getInst]]]
  }
  return $nets
}

proc repeat_slow_nets {slow_before master_name reach_um group_um} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set nets 0
  set repeaters 0
  dict for {name state} $slow_before {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    if {[list [net_pins $net] [cell_state [$driver getInst]]] ne $state} continue
    lassign [iterm_location $driver] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} continue
      lassign [iterm_location $iterm] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $group_um * $dbu} {
        lappend far $iterm
      }
    }
    if {![llength $far]} {
      utl::warn FLW 140 "$name is over the slew limit on its extracted wire with no load beyond $group_um um; left to the swaps"
      continue
    }
    lassign [repeat_to_loads $net $driver $far $master slew_repeater_ ::slew_repeaters $reach_um] \
      stages distance
    incr repeaters $stages
    incr nets
    utl::info FLW 141 [format "%s: %d of its loads %.0f um away behind %d repeaters" \
                         $name [llength $far] $distance $stages]
  }
  return [list $nets $repeaters]
}

# Changed nets are estimated from their Steiner trees while repair runs. The
# incremental global router is left out, since it stopped on a pin that its
# guide missed (make-4: GRT-0703 in the first setup move, with fresh guides
# too); every net is detail-routed afresh after the repair instead, along
# guides that the global router takes from a net's old wire where the net
# keeps it (Routing, below).
hold_lane_outputs
set slow_extracted [extracted_slow_nets]
repair_design -slew_margin $eco_slew_margin

# scan_mode's case analysis holds nets constant in the functional mode that
# switch in shift, and repair_design leaves them alone: in make-5, a NAND2x1
# driving two reset-bypass cells 250 um away reached 918 ps at SS. They are
# repaired with the case analysis lifted for a moment.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $eco_slew_margin
set_case_analysis 0 [get_ports scan_mode]
set ::slew_repeaters 0
lassign [repeat_slow_nets $slow_extracted $critical_repeater $critical_repeater_reach \
           $slew_group_reach] slow_nets slow_repeaters
utl::info FLW 142 "[dict size $slow_extracted] nets over $slow_net_slew ps on extracted wires before design repair;\
                   $slow_repeaters repeaters on $slow_nets of them that it left"
log_figures 111 "after design repair"
repair_setup $eco_setup_margin
set ::critical_repeaters 0
lassign [repeat_critical_nets $critical_repeater $eco_setup_margin $critical_repeater_reach \
           $critical_group_reach] repeated_nets critical_repeaters
utl::info FLW 136 "$critical_repeaters repeaters on $repeated_nets long nets of SS setup paths under $eco_setup_margin ps"
step_done "setup repair"
pad_input_hold $input_hold_cell $input_hold_rounds $eco_input_hold_margin $eco_input_hold_room
repair_hold $eco_hold_margin
step_done "hold repair"

# repair_hold sets the input ports false for hold, and the figures after the
# route time them again. Unsetting that exception takes the SDC's reset
# exception with it, which is set again.
unset_path_exceptions -hold -from [all_inputs]
set_false_path -hold -from [get_ports {rst_core_n rst_tx_n rst_ack_n presetn}]

# -----------------------------------------------------------------------------
# Legalisation of new and resized cells
# -----------------------------------------------------------------------------
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  if {$status ni {PLACED FIRM}} continue
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst $status
}
detailed_placement
foreach {inst status} $held {
  $inst setPlacementStatus $status
}
check_placement
connect_supplies

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set changed_nets 0
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$changed} break
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    set changed [expr {![dict exists $cells_before $inst_name]
                       || [dict get $cells_before $inst_name] ne [cell_state $inst]}]
  }
  if {!$changed} continue
  incr changed_nets
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
utl::info FLW 112 "$changed_nets nets changed pins or moved, $cleared of them had wires, now removed"

# The global router takes the guide of a net that still has its wire from
# that wire, so an untouched net keeps the route it had. The nets of the SS
# setup paths under the repair's aim lose their wires too and are routed
# anew. In make-6 and trial eco-12 the cap_valid clock-gate enable net kept
# make-6's route: 195 um for a 136 um span, 61 um of it on M2-M3 (setup
# -17.7 ps); routed anew from the same database it took 150 um on M4-M6.
set critical_nets [dict create]
foreach pins [setup_path_pins $eco_setup_margin] {
  foreach iterm $pins {
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    dict set critical_nets [$net getName] $net
  }
}
set critical_cleared 0
foreach net [dict values $critical_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr critical_cleared
  }
}
utl::info FLW 135 "[dict size $critical_nets] nets on SS setup paths under $eco_setup_margin ps, $critical_cleared of them had wires, now removed"

foreach {layer adjustment} $eco_route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 \
  -congestion_report_file [file join $report_dir 6_3_congestion.rpt]
step_done "global route"

# The router assigns tracks to every net from its guide and keeps any old
# wire as part of the net beside the new one. An ECO that kept the untouched
# nets' wires so left 1,971 nets of this block open. Every signal wire
# therefore goes, and the guides of the global route lead a full detailed
# route.
set untouched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr untouched
  }
}
utl::info FLW 113 "wires of $untouched untouched nets removed too, [expr {$changed_nets + $critical_cleared + $untouched}] nets to route"

detailed_route_checked 6_3_eco_drc.rpt 6_3_antennas.txt 114 115 " after the ECO"

# -----------------------------------------------------------------------------
# Connectivity, database and figures
# -----------------------------------------------------------------------------
# extract_parasitics drops the router's patches, so the database is written
# ahead of it, and an open net removes the database again
save_stage 6_3_eco
extract_corners 6_3_eco

# A net is open when the extraction leaves one of its pins out of the SPEF or
# its resistors fall apart between pins. The SPEF names each net by its
# database id.
set channel [open [file join $build_dir 6_3_eco.spef]]
set open_list {}
set extracted [dict create]
set section   ""
while {[gets $channel line] >= 0} {
  switch -glob -- $line {
    {\*D_NET *} {
      set id [string range [lindex $line 1] 1 end]
      set pins {}
      set parent [dict create]
      set section ""
    }
    {\*CONN*} { set section conn }
    {\*CAP*}  { set section cap }
    {\*RES*}  { set section res }
    {\*END*} {
      dict set extracted $id [llength $pins]
      set roots [dict create]
      foreach pin $pins {
        while {[dict exists $parent $pin] && [dict get $parent $pin] ne $pin} {
          set pin [dict get $parent $pin]
        }
        dict set roots $pin 1
      }
      if {[dict size $roots] > 1} {
        lappend open_list [[odb::dbNet_getNet $block $id] getName]
      }
      set section ""
    }
    default {
      if {$section eq "conn" && [string match {\*[IP] *} $line]} {
        lappend pins [lindex $line 1]
      } elseif {$section eq "res" && [llength $line] >= 3} {
        set ends {}
        foreach node [lrange $line 1 2] {
          while {[dict exists $parent $node] && [dict get $parent $node] ne $node} {
            set node [dict get $parent $node]
          }
          lappend ends $node
        }
        lassign $ends first second
        if {$first ne $second} {
          dict set parent $first $second
        }
        if {![dict exists $parent $second]} {
          dict set parent $second $second
        }
      }
    }
  }
}
close $channel

# A net with no wire has no entry at all
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set terms [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      incr terms
    }
  }
  if {$terms < 2} continue
  set id [$net getId]
  if {![dict exists $extracted $id] || [dict get $extracted $id] < $terms} {
    lappend open_list [$net getName]
  }
}
set open_list [lsort -unique $open_list]
if {[llength $open_list]} {
  file delete [file join $build_dir 6_3_eco.odb]
  utl::error FLW 116 "[llength $open_list] open nets after the ECO:\
                     [join [lrange $open_list 0 9] {, }]"
}
utl::info FLW 117 "no open nets after the ECO"
step_done "connectivity check"
log_figures 111 "after route"

# -----------------------------------------------------------------------------
# Threshold-voltage swaps on the routed wires
# -----------------------------------------------------------------------------
# repair_timing -sequence vt_swap ended in a segmentation fault in the
# global router's callback on the routed database, so the swaps are made
# here by swapMaster. The R, L and SL cells of one function and drive share their
# layout, so neither placement nor routing changes. No hold path at either
# corner may end worse than before the swaps, the lane outputs included.
proc faster_master {master allow_slvt} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem vt]} {
    return NULL
  }
  set next [dict get {R L L SL SL {}} $vt]
  if {$next eq "" || ($next eq "SL" && !$allow_slvt)} {
    return NULL
  }
  return [[ord::get_db] findMaster $stem$next]
}

proc slower_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem vt]} {
    return NULL
  }
  set next [dict get {SL L L R R {}} $vt]
  if {$next eq ""} {
    return NULL
  }
  return [[ord::get_db] findMaster $stem$next]
}

# Failing paths by corner and endpoint, with their slack and cells. A path
# found is read at once: the next search frees it
proc failing_paths {delay corners} {
  set slacks [dict create]
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set endpoint [get_full_name [get_property $path endpoint]]
      dict set slacks $corner/$endpoint [list [get_property $path slack] [path_cells $path]]
    }
  }
  return $slacks
}

proc hold_paths {} {
  return [failing_paths min {SS FF}]
}

proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch] || [[$iterm getNet] getSigType] eq "CLOCK"} continue
    lappend cells $inst
  }
  return $cells
}

# One step faster on every cell of the failing SS paths, worst first, then
# back again on the cells of any hold path that got worse
proc swap_round {allow_slvt slvt_left hold_before} {
  set swapped [dict create]
  foreach path [find_timing_paths -path_delay max -scenes SS -slack_max 0 \
                  -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    foreach inst [path_cells $path] {
      if {[dict exists $swapped $inst]} continue
      set master [faster_master [$inst getMaster] $allow_slvt]
      if {$master eq "NULL"} continue
      if {[string match *_SL [$master getName]]} {
        if {$slvt_left <= 0} continue
        incr slvt_left -1
      }
      dict set swapped $inst [$inst getMaster]
      $inst swapMaster $master
    }
  }

  return [put_back $swapped hold_paths $hold_before]
}

# Puts back the swapped cells of every path that ends worse than before, or
# below zero where it met; paths_proc gives the paths by corner and endpoint
proc put_back {swapped paths_proc before} {
  set reverted 0
  while {1} {
    set undo {}
    dict for {key entry} [$paths_proc] {
      set slack [lindex $entry 0]
      set limit [expr {[dict exists $before $key] ? [lindex [dict get $before $key] 0] : 0.0}]
      if {$slack >= $limit - 0.1} continue
      foreach inst [lindex $entry 1] {
        if {[dict exists $swapped $inst]} {
          lappend undo $inst
        }
      }
    }
    if {![llength $undo]} break
    foreach inst [lsort -unique $undo] {
      $inst swapMaster [dict get $swapped $inst]
      dict unset swapped $inst
      incr reverted
    }
  }
  return [list $swapped $reverted]
}

proc vt_swaps {max_rounds slvt_limit} {
  set hold_before [hold_paths]
  set reverted 0
  set slvt_used 0
  foreach allow_slvt {0 1} {
    for {set round 1} {$round <= $max_rounds} {incr round} {
      lassign [corner_slack SS max] wns tns
      if {$wns >= 0} break
      lassign [swap_round $allow_slvt [expr {$slvt_limit - $slvt_used}] $hold_before] swapped put_back
      lassign [corner_slack SS max] new_wns new_tns
      if {![dict size $swapped] || $new_tns <= $tns} {
        dict for {inst master} $swapped {
          $inst swapMaster $master
        }
        break
      }
      dict for {inst master} $swapped {
        if {[string match *_SL [[$inst getMaster] getName]]} {
          incr slvt_used
        }
      }
      incr reverted $put_back
      utl::info FLW 118 [format "Vt swap round %d%s: %d cells, %d put back for hold,\
                                SS setup WNS %.1f ps, TNS %.1f ps" $round \
                          [expr {$allow_slvt ? " into SLVT" : ""}] [dict size $swapped] \
                          $put_back $new_wns $new_tns]
    }
  }
  return $reverted
}

set slvt_swap_limit 400
set reverted [vt_swaps 10 $slvt_swap_limit]
step_done "Vt swaps"

# Pins over their slew limit after the route: the driver of each goes one
# flavour faster, twice at most, and back where a hold path got worse. The
# pins come from the checker's report, one name a line.
proc slew_swaps {rounds slvt_limit} {
  set hold_before [hold_paths]
  set swapped [dict create]
  set slvt_used 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set count 0
    foreach net [slew_violators] {
      if {[$net getSigType] eq "CLOCK"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch]} continue
        set master [faster_master [$inst getMaster] [expr {$slvt_used < $slvt_limit}]]
        if {$master eq "NULL"} continue
        if {[string match *_SL [$master getName]]} {
          incr slvt_used
        }
        if {![dict exists $swapped $inst]} {
          dict set swapped $inst [$inst getMaster]
        }
        $inst swapMaster $master
        incr count
      }
    }
    if {!$count} break
  }
  lassign [put_back $swapped hold_paths $hold_before] swapped reverted
  utl::info FLW 128 [format "slew swaps: %d drivers faster, %d put back for hold; %d slew violations left" \
                       [dict size $swapped] $reverted [sta::max_slew_violation_count]]
}

# Register and SRAM endpoints under the hold target after the route: the
# cells of each path go one flavour slower a round, and back where a setup
# path at SS got worse or newly missed. The lane outputs are left to
# sign-off's view, in which the forwarded clock times them.
proc setup_paths {} {
  return [failing_paths max SS]
}

proc hold_swaps {target rounds} {
  set setup_before [setup_paths]
  for {set round 1} {$round <= $rounds} {incr round} {
    set cells {}
    set endpoints 0
    foreach corner {SS FF} {
      foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $target \
                      -group_path_count 100000 -endpoint_path_count 1] {
        if {[sta::sta_to_db_pin [get_property $path endpoint]] eq "NULL"} continue
        incr endpoints
        lappend cells {*}[path_cells $path]
      }
    }
    set swapped [dict create]
    foreach inst [lsort -unique $cells] {
      set master [slower_master [$inst getMaster]]
      if {$master eq "NULL"} continue
      dict set swapped $inst [$inst getMaster]
      $inst swapMaster $master
    }
    if {![dict size $swapped]} break
    lassign [put_back $swapped setup_paths $setup_before] swapped reverted
    utl::info FLW 129 [format "hold swap round %d: %d endpoints under %.1f ps, %d cells slower,\
                              %d put back for setup" $round $endpoints $target [dict size $swapped] $reverted]
    if {![dict size $swapped]} break
  }
}

slew_swaps 2 100
hold_swaps $hold_swap_target 3
log_figures 111 "after swaps"
step_done "slew and hold swaps"

# The database in memory has lost the router's patches to the extraction, so
# the swaps go into the one written after the route, read into a second
# database. Any change there other than a flavour is an error.
set routed [odb::dbDatabase_create]
odb::read_db $routed [file join $build_dir 6_3_eco.odb]
set moves [dict create]
foreach inst [[[$routed getChip] getBlock] getInsts] {
  set master [[[$block findInst [$inst getName]] getMaster] getName]
  set old_master [[$inst getMaster] getName]
  if {$master eq $old_master} continue
  if {![regexp {^(.*)_(R|L|SL)$} $old_master -> stem old_vt]
      || ![regexp {^(.*)_(R|L|SL)$} $master -> new_stem new_vt] || $stem ne $new_stem} {
    utl::error FLW 120 "[$inst getName] changed from $old_master to $master, not another flavour"
  }
  $inst swapMaster [$routed findMaster $master]
  dict incr moves "$old_vt to $new_vt"
}
odb::write_db $routed [file join $build_dir 6_3_eco.odb]
odb::dbDatabase_destroy $routed
step_done "swaps written"

foreach move {{R to L} {R to SL} {L to SL} {SL to L} {SL to R} {L to R}} {
  if {![dict exists $moves $move]} {
    dict set moves $move 0
  }
}
utl::info FLW 119 [format "cells swapped: %d R to L, %d R to SL, %d L to SL, %d SL to L, %d SL to R,\
                          %d L to R; %d put back for hold in the setup swaps" \
                    [dict get $moves {R to L}] [dict get $moves {R to SL}] [dict get $moves {L to SL}] \
                    [dict get $moves {SL to L}] [dict get $moves {SL to R}] [dict get $moves {L to R}] \
                    $reverted]

# A swap can have the nets of the cell estimated again from placement, so the
# figures come from the SPEF read again
write_spef [file join $build_dir 6_3_eco.spef]
read_corner_parasitics [file join $build_dir 6_3_eco.spef]

report_corners 6_3_eco
log_figures 111 "after ECO"
step_done "ECO report"
