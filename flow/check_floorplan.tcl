# =============================================================================
# check_floorplan.tcl   Floorplan and scan rules on the placed database
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 4_place
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# A case from tests/cases spoils the database in memory before the checks
if {[info exists ::env(FLOW_CHECK_CASE)]} {
  source $::env(FLOW_CHECK_CASE)
}

set failures 0
proc fail {rule message} {
  utl::warn FLW 50 "$rule fails: $message"
  incr ::failures
}
proc micron {value} {
  return [expr {$value / double($::units)}]
}

set die     [$block getDieArea]
set core    [$block getCoreArea]
set core_x0 [micron [$core xMin]]
set core_y0 [micron [$core yMin]]
set core_x1 [micron [$core xMax]]
set core_y1 [micron [$core yMax]]

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------
set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set placed    [expr {($macro_area + $cell_area) / $core_area}]
set planned   [expr {($macro_area + [[odb::dbDoubleProperty_find $block planned_cell_area] getValue]) / $core_area}]
if {abs($planned - $utilization) > 0.01} {
  fail utilization [format "starting utilization %.3f, planned %.2f" $planned $utilization]
}
if {$placed > $place_utilization_max} {
  fail utilization [format "placed utilization %.3f above %.2f" $placed $place_utilization_max]
}
set outline_ratio [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
if {abs($outline_ratio - $aspect_ratio) > 0.05} {
  fail outline [format "core aspect ratio %.2f" $outline_ratio]
}

# -----------------------------------------------------------------------------
# Macros: rows, orientation, channels and keep-outs
# -----------------------------------------------------------------------------
set log_banks  [by_index [macro_instances fakeram_256x128 {^(?!.*io_hold).*(log|bank)}]]
set data_srams [by_index [macro_instances fakeram_256x128 {io_hold|data}]]
set desc_srams [by_index [macro_instances fakeram_256x64 {.}]]
set macros     [concat $log_banks $data_srams $desc_srams]
if {[llength $log_banks] != 12 || [llength $data_srams] != 4 || [llength $desc_srams] != 2} {
  fail macros "found [llength $log_banks] log banks, [llength $data_srams] data and\
               [llength $desc_srams] descriptor SRAMs"
}

proc box {inst} {
  set bbox [$inst getBBox]
  return [list [micron [$bbox xMin]] [micron [$bbox yMin]] [micron [$bbox xMax]] [micron [$bbox yMax]]]
}

# Planned orientations
set south [concat [lrange $log_banks 0 7] $desc_srams]
set north [concat [lrange $log_banks 8 11] $data_srams]
set orientations {}
foreach inst [lrange $log_banks 0 7] orient {MY R0 MY R0 MY R0 MY R0} {
  dict set orientations $inst $orient
}
foreach inst $north orient {R180 MX R180 MX R180 MX R180 MX} {
  dict set orientations $inst $orient
}
foreach inst $desc_srams {
  dict set orientations $inst R0
}

foreach inst $macros {
  set name [$inst getName]
  lassign [box $inst] x0 y0 x1 y1
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    fail macros "$name lies outside the core"
  }
  set orient [$inst getOrient]
  if {$orient ne [dict get $orientations $inst]} {
    fail orientation "$name is $orient, planned [dict get $orientations $inst]"
  }
  if {$inst in [lrange $south 0 7] && abs($y0 - $core_y0) > 0.05} {
    fail macros "$name does not abut the south core edge"
  }
  if {$inst in $north && abs($y1 - $core_y1) > 0.05} {
    fail macros "$name does not abut the north core edge"
  }

  # The pin edge, west in R0 and MX, must face an open channel
  set pins_west [expr {$orient in {R0 MX}}]
  set edge [expr {$pins_west ? $x0 : $x1}]
  foreach other $macros {
    if {$other eq $inst} continue
    lassign [box $other] ox0 oy0 ox1 oy1
    if {$oy1 <= $y0 || $oy0 >= $y1} continue
    if {$ox0 < $x1 && $ox1 > $x0} {
      fail macros "$name overlaps [$other getName]"
    }
    set gap [expr {$pins_west ? $edge - $ox1 : $ox0 - $edge}]
    if {$gap >= 0 && $gap < $channel_width - 0.05} {
      fail orientation [format "%s faces %s across %.2f um" $name [$other getName] $gap]
    }
  }
}

# Halo keep-outs
set keepouts {}
foreach inst $macros {
  lassign [box $inst] x0 y0 x1 y1
  lappend keepouts [list [expr {$x0 - $macro_halo + 0.001}] [expr {$y0 - $macro_halo + 0.001}] \
                         [expr {$x1 + $macro_halo - 0.001}] [expr {$y1 + $macro_halo - 0.001}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [box $inst] x0 y0 x1 y1
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
      if {[incr intruders] <= 5} {
        fail keepout "[$inst getName] lies in a macro halo"
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Pins by interface and edge
# -----------------------------------------------------------------------------
set edges {
  west  {cap_*}
  north {io_*}
  east  {link* ack_* clk_ack clk_tx}
  south {psel penable pwrite paddr* pwdata* prdata* pready pslverr irq scan_* clk_core pclk rst_* presetn}
}
set die_x0 [micron [$die xMin]]
set die_y0 [micron [$die yMin]]
set die_x1 [micron [$die xMax]]
set die_y1 [micron [$die yMax]]
set east_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  foreach {edge patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  set bbox [$bterm getBBox]
  set x [micron [expr {([$bbox xMin] + [$bbox xMax]) / 2}]]
  set y [micron [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
  set distances [list west [expr {$x - $die_x0}] east [expr {$die_x1 - $x}] \
                      south [expr {$y - $die_y0}] north [expr {$die_y1 - $y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  if {$expected eq ""} {
    fail pins "$name belongs to no interface"
  } elseif {$side ne $expected} {
    fail pins "$name is on the $side edge, not $expected"
  }
  foreach box [$bterm getBPins] {
    foreach shape [$box getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > 7} {
        fail layers "$name has a pin on [[$shape getTechLayer] getName]"
      }
    }
  }
  if {$side eq "east"} {
    lappend east_pins [list $y $name]
  }
}

# Lane order and clock position
set east_pins [lsort -real -index 0 $east_pins]
set names [lmap pin $east_pins {lindex $pin 1}]
set previous -1
for {set lane 0} {$lane < 4} {incr lane} {
  set positions [lsearch -all -regexp $names "^link${lane}_"]
  if {[llength $positions] != 34} {
    fail lanes "lane $lane has [llength $positions] pins on the east edge"
    continue
  }
  set first [lindex $positions 0]
  if {[lindex $positions end] - $first != 33} {
    fail lanes "lane $lane is not contiguous"
  }
  if {$first <= $previous} {
    fail lanes "lane $lane is not north of lane [expr {$lane - 1}]"
  }
  set previous [lindex $positions end]
  set clock [expr {[lsearch -exact $names link${lane}_clk] - $first}]
  if {$clock < 16 || $clock > 17} {
    fail lanes "link${lane}_clk is pin $clock of its lane"
  }
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
# The flow routes signals and clocks on M7 at most; pins are checked above
foreach {name value} [list signal $signal_layers clock $clock_layers] {
  set top [lindex [split $value -] 1]
  if {[[[ord::get_db_tech] findLayer $top] getRoutingLevel] > 7} {
    fail layers "$name routing reaches $top"
  }
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
set synchronizers {}
set channel [open [file join $build_dir 1_synth_synchronizers.txt]]
foreach name [split [string trim [read $channel]] "\n"] {
  dict set synchronizers $name 1
}
close $channel

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set plain [string map {\\ {}} [$inst getName]]
  if {[string match DFFHQN* $master] && ![dict exists $synchronizers $plain]} {
    fail scan "[$inst getName] is not a scan flop"
  }
  if {[string match SDFH* $master] && [dict exists $synchronizers $plain]} {
    fail scan "synchronizer [$inst getName] is a scan flop"
  }
}

# Chain loads through buffers
proc chain_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

set chained  {}
set chains   0
for {set index 0} {$index < $scan_chain_ports} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail scan "scan_in\[$index\] drives nothing"
    continue
  }
  set net    [$port getNet]
  set length 0
  set clocks {}
  set ending ""
  while {1} {
    set loads [chain_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] + [llength $ports] != 1} {
      fail scan "chain $index branches or breaks after $length flops"
      break
    }
    if {[llength $ports]} {
      set ending [lindex $ports 0 1]
      break
    }
    set flop [lindex $flops 0 1]
    if {[dict exists $chained $flop]} {
      fail scan "chain $index loops at [$flop getName]"
      break
    }
    dict set chained $flop $index
    dict set clocks [clock_port [$flop findITerm CLK]] 1
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {$ending ne "" && $ending ne "scan_out\[$index\]"} {
    fail scan "chain $index ends on $ending"
  }
  if {$length == 0 || $length > $scan_chain_max} {
    fail scan "chain $index holds $length flops"
  }
  if {[dict size $clocks] > 1} {
    fail scan "chain $index mixes [dict keys $clocks]"
  }

  # Port clock against chain clock
  set clock [lindex [dict keys $clocks] 0]
  foreach path_end [find_timing_paths -from [get_ports "scan_in\[$index\]"] -path_delay max] {
    set launch [get_name [get_property $path_end startpoint_clock]]
    if {$launch ne $clock} {
      fail scan "scan_in\[$index\] is timed on $launch, its chain on $clock"
    }
  }
  incr chains
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $chained $inst]} {
      fail scan "[$inst getName] is on no chain"
    }
  }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
utl::info FLW 51 [format "utilization %.1f %% (planned %.1f %%), %d chains, %d scan flops" \
                    [expr {100 * $placed}] [expr {100 * $planned}] $chains $scan_flops]
if {$failures} {
  utl::error FLW 52 "$failures floorplan rules fail"
}
utl::info FLW 53 "floorplan rules pass"
