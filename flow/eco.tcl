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
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
  return $renamed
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

estimate_parasitics -placement
set renamed [extract_corners 6_3_eco_before]
utl::info FLW 110 "$renamed nets renamed apart from their instances"
report_corners 6_3_eco_before
log_figures 111 "before ECO"
step_done "extraction"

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

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# -----------------------------------------------------------------------------
# Repair on extracted wires
# -----------------------------------------------------------------------------
# Changed nets are estimated from their Steiner trees while repair runs. The
# incremental global router is left out, since it stopped on a pin that its
# guide missed (make-4: GRT-0703 in the first setup move, with fresh guides
# too); every net is routed afresh after the repair instead.
hold_lane_outputs
repair_design
repair_setup
step_done "setup repair"
pad_input_hold $input_hold_cell $input_hold_rounds
repair_hold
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

foreach {layer adjustment} $route_layer_adjustments {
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
utl::info FLW 113 "wires of $untouched untouched nets removed too, [expr {$changed_nets + $untouched}] nets to route"

set drc_report [file join $report_dir 6_3_eco_drc.rpt]
detailed_route \
  -output_drc $drc_report \
  -drc_report_iter_step 5 \
  -verbose 1
step_done "detailed route"

set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
utl::info FLW 114 "$violations routing violations after the ECO"

set antenna_nets [check_antennas -report_file [file join $report_dir 6_3_antennas.txt]]
if {$antenna_nets} {
  utl::error FLW 115 "$antenna_nets nets break antenna rules"
}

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

proc hold_paths {} {
  set slacks [dict create]
  foreach corner {SS FF} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max 0 \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set endpoint [get_full_name [get_property $path endpoint]]
      dict set slacks $corner/$endpoint [list [get_property $path slack] $path]
    }
  }
  return $slacks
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

  set reverted 0
  while {1} {
    set undo {}
    dict for {key entry} [hold_paths] {
      set slack [lindex $entry 0]
      set limit [expr {[dict exists $hold_before $key] ? [lindex [dict get $hold_before $key] 0] : 0.0}]
      if {$slack >= $limit - 0.1} continue
      foreach inst [path_cells [lindex $entry 1]] {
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
  if {![regexp {^(.*)_(R|L)$} $old_master -> stem old_vt]
      || ![regexp {^(.*)_(L|SL)$} $master -> new_stem new_vt] || $stem ne $new_stem} {
    utl::error FLW 120 "[$inst getName] changed from $old_master to $master, not a faster flavour"
  }
  $inst swapMaster [$routed findMaster $master]
  dict incr moves "$old_vt to $new_vt"
}
odb::write_db $routed [file join $build_dir 6_3_eco.odb]
odb::dbDatabase_destroy $routed
step_done "swaps written"

foreach move {{R to L} {R to SL} {L to SL}} {
  if {![dict exists $moves $move]} {
    dict set moves $move 0
  }
}
utl::info FLW 119 [format "cells swapped: %d R to L, %d R to SL, %d L to SL, %d put back for hold" \
                    [dict get $moves {R to L}] [dict get $moves {R to SL}] [dict get $moves {L to SL}] \
                    $reverted]

# A swap can have the nets of the cell estimated again from placement, so the
# figures come from the SPEF read again
write_spef [file join $build_dir 6_3_eco.spef]
foreach corner {SS FF} {
  read_spef -corner $corner [file join $build_dir 6_3_eco.spef]
}

report_corners 6_3_eco
log_figures 111 "after ECO"
step_done "ECO report"
