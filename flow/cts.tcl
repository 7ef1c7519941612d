# =============================================================================
# cts.tcl               Clock trees of nikau_cle
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir corners.tcl]

open_corners 4_place 0
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set db    [ord::get_db]

set scope [odb::dbStringProperty_find $block placement_scope]
if {$scope eq "NULL" || [$scope getValue] ne "full"} {
  utl::error FLW 60 "4_place.odb was not repaired in full (ci-place?): run make place"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Buffers and inverters: one signal input and one output
proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isBlock]}]
}

proc register_clock_terms {inst} {
  set found {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_register_clock]} {
      lappend found [$inst findITerm [get_property $pin lib_pin_name]]
    }
  }
  return $found
}

proc micron_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [expr {$x / double($::units)}] [expr {$y / double($::units)}]]
}

# Output registers of a lane: back from each data and frame pin through
# buffers and inverters
proc lane_registers {lane} {
  set clocks {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp "^link${lane}_(data|frame)" [$bterm getName]]} continue
    set inst [[driver_of [$bterm getNet]] getInst]
    while {[$inst findITerm CLK] eq "NULL"} {
      set inst [[driver_of [[$inst findITerm A] getNet]] getInst]
    }
    lappend clocks [$inst findITerm CLK]
  }
  return $clocks
}

# Forwarding delay cell of a lane: two cells back from its clock pin
proc forwarding_input {lane} {
  set block [ord::get_db_block]
  set inverter [[driver_of [[$block findBTerm link${lane}_clk] getNet]] getInst]
  return [[[driver_of [[$inverter findITerm A] getNet]] getInst] findITerm A]
}

proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  $inst setDoNotTouch $held
}

# The forwarding cells are buffers too, but sinks of the tree
proc is_tree_buffer {inst} {
  return [expr {[is_repeater $inst] && ![$inst isDoNotTouch]}]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Nets of a tree from its root net down through buffers, above any clock gate
proc tree_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_tree_buffer $inst]} continue
      set output [driver_of_inst $inst]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return $nets
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A chain of buffers from a net to some pins, one for each master named;
# the first stands at the origin where one is given (the whole chain, with
# whole_chain set), the others at the pins
set fed 0
proc feed {iterms net masters {origin {}} {whole_chain 0}} {
  lassign [micron_xy [lindex $iterms 0]] x y
  foreach master_name $masters {
    set name clk_feed_[incr ::fed]
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
    if {[llength $origin]} {
      lassign $origin x y
      if {!$whole_chain} {
        set origin {}
      }
    } else {
      lassign [micron_xy [lindex $iterms 0]] x y
    }
    $buffer setLocation [expr {round($x * $::units)}] [expr {round($y * $::units)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  foreach iterm $iterms {
    reconnect $iterm $net
  }
}

proc pin_arrival {iterm} {
  set arrival [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
                 arrival_max_rise]
  return [expr {[string is double -strict $arrival] ? $arrival : 0.0}]
}

# Groups of sinks: a clock gate with everything behind it, fed at its clock
# pin, or the registers of one tree net, fed as a set
proc clock_groups {root} {
  set groups {}
  foreach net [tree_nets $root] {
    set registers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [is_tree_buffer $inst]} continue
      if {[is_gate $inst]} {
        set sinks {}
        foreach branch [tree_nets [[driver_of_inst $inst] getNet]] {
          foreach sink [$branch getITerms] {
            if {[$sink isInputSignal] && ![is_tree_buffer [$sink getInst]]} {
              lappend sinks $sink
            }
          }
        }
        lappend groups [list gate $net [list $iterm] $sinks]
      } else {
        lappend registers $iterm
      }
    }
    if {[llength $registers] && [driver_of $net] ne ""} {
      lappend groups [list free $net $registers $registers]
    }
  }
  return $groups
}

proc group_arrivals {sinks} {
  set arrivals [lsort -real [lmap sink $sinks {pin_arrival $sink}]]
  return [list [lindex $arrivals 0] [lindex $arrivals end]]
}

# Tree buffers left without loads
proc remove_idle_buffers {} {
  while {1} {
    set idle {}
    foreach net [[ord::get_db_block] getNets] {
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
      set driver [driver_of $net]
      if {$driver ne "" && [is_repeater [$driver getInst]]} {
        lappend idle $net
      }
    }
    if {![llength $idle]} break
    foreach net $idle {
      odb::dbInst_destroy [[driver_of $net] getInst]
      odb::dbNet_destroy $net
    }
  }
}

# -----------------------------------------------------------------------------
# SRAM clock pins off the tree
# -----------------------------------------------------------------------------
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers; they join the register tree once it stands
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [register_clock_terms $inst] {
    lappend sram_clocks $term
    $term disconnect
  }
}
utl::info FLW 61 "[llength $sram_clocks] SRAM clock pins held off the tree"

# The forwarding cells join their lanes' leaves after the tree, as the tree
# builder cannot take a dont_touch cell for a sink
set forwarding {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend forwarding [forwarding_input $lane]
  reconnect [lindex $forwarding end] NULL
}

# -----------------------------------------------------------------------------
# Band between the macro rows
# -----------------------------------------------------------------------------
set core     [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set band_y0  [$core yMin]
set band_y1  [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] < $middle_y} {
    set band_y0 [expr {max($band_y0, [$box yMax])}]
  } else {
    set band_y1 [expr {min($band_y1, [$box yMin])}]
  }
}
set clock_pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_x [expr {([$clock_pin_box xMin] + [$clock_pin_box xMax]) / 2}]
set root_y [expr {($band_y0 + $band_y1) / 2}]

# -----------------------------------------------------------------------------
# clk_core gates and free tap at the root
# -----------------------------------------------------------------------------
# Every clk_core gate stands in a block around the root, one level below
# it, and the registers without a gate hang on one free tap buffer there.
# Each gate and the tap then get a tree of their own, balanced behind the
# gate, so that no buffer ahead of a gate exists only to delay a free leaf.
set core_net [[$block findBTerm clk_core] getNet]
set core_gates {}
set core_free {}
foreach iterm [$core_net getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[is_gate [$iterm getInst]]} {
    lappend core_gates [$iterm getInst]
  } else {
    lappend core_free $iterm
  }
}
set columns [expr {int(ceil(sqrt([llength $core_gates])))}]
set index 0
foreach gate $core_gates {
  set x [expr {$root_x + round((($index % $columns) - $columns / 2.0) * $clock_gate_pitch * $units)}]
  set y [expr {$root_y + round((($index / $columns) - $columns / 2.0) * $clock_gate_pitch * $units)}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr index
}
set free_tap [odb::dbInst_create $block [$db findMaster $clock_free_buffer] clk_core_free]
set free_net [odb::dbNet_create $block clk_core_free_net]
$free_net setSigType CLOCK
[$free_tap findITerm A] connect $core_net
[$free_tap findITerm Y] connect $free_net
$free_tap setLocation $root_x $root_y
$free_tap setPlacementStatus PLACED
foreach iterm $core_free {
  reconnect $iterm $free_net
}
utl::info FLW 67 [format "clk_core: %d gates around the root at %.1f %.1f um, %d free sinks on clk_core_free" \
                    [llength $core_gates] [expr {$root_x / double($units)}] [expr {$root_y / double($units)}] \
                    [llength $core_free]]
detailed_placement

# The ICG is too weak for the wire to its branch, so a clock buffer beside
# it drives the branch
set index 0
foreach gate $core_gates {
  set gated_net [[driver_of_inst $gate] getNet]
  set loads [lmap iterm [$gated_net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  set driver [odb::dbInst_create $block [$db findMaster $clock_gate_driver] clk_drive_[incr index]]
  set driven [odb::dbNet_create $block clk_drive_net_$index]
  $driven setSigType CLOCK
  [$driver findITerm A] connect $gated_net
  [$driver findITerm Y] connect $driven
  $driver setLocation {*}[$gate getLocation]
  $driver setPlacementStatus PLACED
  foreach iterm $loads {
    reconnect $iterm $driven
  }
}
detailed_placement

# The tree builder moves clock gates toward their sinks unless they are fixed
foreach gate $core_gates {
  $gate setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------
# Gates are balanced by hand below, so the builder adds no delay of its own
# for them, nor dummy loads, which would draw power at idle. The trees are SLVT, whose leakage is small beside their
# switching.
unset_dont_use [concat $clock_root_buffer $clock_buffers]
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -repair_clock_nets \
  -no_insertion_delay \
  -dont_use_dummy_load \
  -apply_ndr none
step_done "clock trees"
foreach gate $core_gates {
  $gate setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Leaves that reach too far
# -----------------------------------------------------------------------------
# The builder can give one leaf buffer sinks far apart (route-2: flops
# 125 um from their leaf buffer, whose edges reached 199 ps at TT). Sinks
# beyond clock_leaf_reach of their leaf buffer get a buffer of the same size
# of their own, beside them, fed from the leaf buffer's input, so the depth
# of the tree stays as it was.
set split 0
set far_feeds {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver eq "" || ![string match clkbuf* [[$driver getInst] getName]]} continue
  set leaf [$driver getInst]
  lassign [$leaf getLocation] leaf_x leaf_y
  # Leaves only: nets that feed no further buffer (the builder's dummy
  # loads drive nothing)
  set far {}
  set leaf_net 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
      set output [driver_of_inst [$iterm getInst]]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        set leaf_net 0
      }
    }
  }
  if {!$leaf_net} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    if {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($units) > $clock_leaf_reach} {
      lappend far $iterm
    }
  }
  if {![llength $far]} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $far {
    lassign [micron_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  feed $far [[$leaf findITerm A] getNet] [list [[$leaf getMaster] getName]] \
    [list [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]]
  lappend far_feeds [list clk_feed_$::fed [$leaf getName]]
  incr split
  utl::info FLW 73 [format "%s: %d sinks beyond %.0f um fed apart" [$net getName] [llength $far] \
                      $clock_leaf_reach]
}
utl::info FLW 74 "$split leaves split"

# -----------------------------------------------------------------------------
# clk_core root at its pin
# -----------------------------------------------------------------------------
# The port's weak driver would take 50 ps to cross the south row, so the
# root buffer stands at the pin. Through one repeater halfway across the
# row, it drives the builder's last level above the gates directly, without
# the two levels between.
set root [[lindex [[[$block findBTerm clk_core] getNet] getITerms] 0] getInst]
$root setLocation $root_x [expr {[$core yMin] + round($clock_root_inset * $units)}]
set root_net [[$root findITerm Y] getNet]
set top_buffers {}
foreach net [tree_nets $root_net] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ([is_gate $inst] || $inst eq $free_tap)} {
      set driver [driver_of $net]
      if {[$driver getInst] ne $root && [lsearch -exact $top_buffers [$driver getInst]] < 0} {
        lappend top_buffers [$driver getInst]
      }
    }
  }
}
# The builder spreads its last level over the die (make-4: 53 ps of wire
# behind the repeater), so each buffer moves to the middle of its gates
foreach buffer $top_buffers {
  reconnect [$buffer findITerm A] $root_net
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach iterm [[[driver_of_inst $buffer] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [micron_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr loads
  }
  $buffer setLocation [expr {round($sum_x / $loads * $units)}] [expr {round($sum_y / $loads * $units)}]
}
remove_idle_buffers
feed [lmap buffer $top_buffers {$buffer findITerm A}] $root_net [list $clock_root_buffer] \
  [list [expr {$root_x / double($units)}] [expr {($root_y + [$core yMin]) / 2.0 / $units}]] 1
utl::info FLW 62 [format "clk_core root %s at its pin drives %d buffers above the gates" [$root getName] \
                    [llength $top_buffers]]

# -----------------------------------------------------------------------------
# Lane leaves
# -----------------------------------------------------------------------------
# Each lane's output registers and its forwarding delay cell share one leaf
# buffer, driven from the net that feeds the tree's leaves for most of them
set lane_master [$db findMaster $lane_buffer]
for {set lane 0} {$lane < 4} {incr lane} {
  set registers [lane_registers $lane]
  set parents {}
  set sum_x 0.0
  set sum_y 0.0
  foreach clock $registers {
    set leaf_driver [driver_of [$clock getNet]]
    if {$leaf_driver ne "" && [is_repeater [$leaf_driver getInst]]} {
      dict incr parents [[[$leaf_driver getInst] findITerm A] getNet]
    }
    lassign [micron_xy $clock] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set parent [lindex [lsort -integer -decreasing -stride 2 -index 1 $parents] 0]

  set buffer [odb::dbInst_create $block $lane_master clk_tx_lane$lane]
  set net [odb::dbNet_create $block clk_tx_lane_net$lane]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($sum_x / [llength $registers] * $units)}] \
    [expr {round($sum_y / [llength $registers] * $units)}]
  $buffer setPlacementStatus PLACED
  foreach sink [concat $registers [list [lindex $forwarding $lane]]] {
    reconnect $sink $net
  }
  utl::info FLW 64 "lane $lane: [llength $registers] registers and the forwarding cell on\
                    clk_tx_lane$lane, from [$parent getName]"
}

remove_idle_buffers

detailed_placement

# -----------------------------------------------------------------------------
# clk_tx gates level with the free leaves
# -----------------------------------------------------------------------------
# The tree builder reaches every clk_tx gate at about the same time, so the
# gated registers come later than the free ones. Each gate moves up to the
# tree net whose arrival leaves its own branch ending level with the free
# leaves, with delay buffers for the rest; then every group that is still
# early is delayed at its feed. Arrivals are the slow corner's.
#
# The SDC read here serves the clock arrivals only: a second read in one
# session keeps the port delays taken before the tree beside the new ones,
# so repair runs in a session of its own.
set ::clock_tree_built 1
read_constraints $sdc_func
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Far sinks fed from near them
# -----------------------------------------------------------------------------
# A group of far sinks fed from its leaf's input net hangs on a wire from
# the builder's buffer above the leaf, which can stand across the die from
# the group. In release-1.1 three groups of eight registers (the
# compressor's stage epochs and two capture epoch registers) were fed over
# 127 to 130 um of wire, and were the latest clk_core registers at SS
# (356.1 to 377.5 ps, against 349.1 ps for every other one) and at FF.
# A group whose feed stands beyond clock_leaf_reach is fed instead from
# the net of its own branch that stands within clock_leaf_reach of it and
# reaches it latest without passing its leaf's input, through a tap buffer
# and delay buffers up to that arrival. The branch ends at a clock gate, the
# free tap or the clock port, so a gated group stays behind its gate.
proc branch_top {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    if {![is_tree_buffer $inst] || [$inst getName] eq "clk_core_free"} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

set refed 0
foreach item $far_feeds {
  lassign $item buffer_name leaf_name
  set buffer [$block findInst $buffer_name]
  set leaf   [$block findInst $leaf_name]
  if {$buffer eq "NULL" || $leaf eq "NULL"} continue
  set input [$buffer findITerm A]
  lassign [micron_xy $input] x y
  set feed_net [$input getNet]
  lassign [micron_xy [driver_of $feed_net]] feed_x feed_y
  set feed_distance [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
  if {$feed_distance <= $clock_leaf_reach} continue
  set wanted [pin_arrival [$leaf findITerm A]]
  set best ""
  foreach net [tree_nets [branch_top $feed_net]] {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_tree_buffer [$driver getInst]] || [$driver getInst] eq $buffer} continue
    lassign [micron_xy $driver] tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance > $clock_leaf_reach} continue
    set reach [expr {[pin_arrival $driver] + $clock_tap_delay + $clock_wire_delay * $distance}]
    if {$reach > $wanted} continue
    if {$best eq "" || $reach > [lindex $best 1]} {
      set best [list $net $reach $tap_x $tap_y]
    }
  }
  if {$best eq ""} {
    utl::warn FLW 69 [format "%s: no net of its branch within %.0f um reaches it before %.1f ps, fed\
                               from %.0f um" $buffer_name $clock_leaf_reach $wanted $feed_distance]
    continue
  }
  lassign $best net reach tap_x tap_y
  set masters [list $clock_tap_buffer]
  for {set step 0} {$step < int(($wanted - $reach) / $clock_branch_step)} {incr step} {
    lappend masters $clock_branch_delay
  }
  feed [list $input] $net $masters [list $tap_x $tap_y]
  incr refed
  utl::info FLW 63 [format "%s: fed from %s over %d cells, not from %.0f um; %.1f ps at %s's input" \
                      $buffer_name [$net getName] [llength $masters] $feed_distance $wanted $leaf_name]
}
utl::info FLW 72 "$refed of [llength $far_feeds] far groups fed from near them"
remove_idle_buffers
detailed_placement
estimate_parasitics -placement

foreach clock {clk_tx} {
  set clock_net [[$block findBTerm $clock] getNet]
  set free_end 0.0
  set gates {}
  foreach group [clock_groups $clock_net] {
    lassign $group kind net pins sinks
    lassign [group_arrivals $sinks] first last
    if {$kind eq "gate"} {
      lappend gates [list [lindex $pins 0] [expr {$last - [pin_arrival [lindex $pins 0]]}]]
    } else {
      set free_end [expr {max($free_end, $last)}]
    }
  }
  set taps {}
  foreach net [tree_nets $clock_net] {
    set driver [driver_of $net]
    if {$driver ne "" && [is_repeater [$driver getInst]]} {
      lappend taps [list $net [pin_arrival $driver] {*}[micron_xy $driver]]
    }
  }
  set moved 0
  foreach gate $gates {
    lassign $gate feed branch
    set wanted [expr {$free_end - $branch}]
    lassign [micron_xy $feed] x y
    set best ""
    set earliest ""
    foreach tap $taps {
      lassign $tap net arrival tap_x tap_y
      set reach [expr {$arrival + $clock_tap_delay + $clock_wire_delay * (abs($tap_x - $x) + abs($tap_y - $y))}]
      if {$earliest eq "" || $reach < [lindex $earliest 1]} {
        set earliest [list $net $reach [list $tap_x $tap_y]]
      }
      if {$reach > $wanted} continue
      if {$best eq "" || $reach > $best_reach} {
        set best $net
        set best_reach $reach
        set best_origin [list $tap_x $tap_y]
      }
    }
    # A branch too long for any tap takes the earliest one
    if {$best eq ""} {
      lassign $earliest best best_reach best_origin
    }
    if {[pin_arrival $feed] <= $best_reach} continue
    set masters [list $clock_tap_buffer]
    for {set step 0} {$step < int(($wanted - $best_reach) / $clock_delay_step)} {incr step} {
      lappend masters $clock_delay_buffer
    }
    feed [list $feed] $best $masters $best_origin
    incr moved
  }
  utl::info FLW 65 [format "%s: %d of %d gates moved up the tree, free leaves end at %.1f ps" \
                      $clock $moved [llength $gates] $free_end]
}

remove_idle_buffers

proc balance_groups {} {
  set block [ord::get_db_block]
  detailed_placement
  estimate_parasitics -placement
  foreach clock {clk_tx} {
    set groups {}
    set latest 0.0
    set earliest ""
    foreach group [clock_groups [[$block findBTerm $clock] getNet]] {
      lassign $group kind net pins sinks
      lassign [group_arrivals $sinks] first last
      lappend groups [list $net $pins $last]
      set latest [expr {max($latest, $last)}]
      if {$earliest eq "" || $last < $earliest} {
        set earliest $last
      }
    }
    set delayed 0
    foreach group $groups {
      lassign $group net pins last
      set steps [expr {int(($latest - $::clock_skew_aim - $last) / $::clock_delay_step)}]
      if {$steps <= 0} continue
      set masters [lrepeat $steps $::clock_delay_buffer]
      if {[llength $pins] > 1} {
        lset masters end $::clock_feed_buffer
      }
      feed $pins $net $masters
      incr delayed
    }
    utl::info FLW 66 [format "%s: groups end from %.1f to %.1f ps, %d delayed" \
                        $clock $earliest $latest $delayed]
  }
}

for {set pass 0} {$pass < $balance_passes} {incr pass} {
  balance_groups
}

# -----------------------------------------------------------------------------
# clk_core branches level
# -----------------------------------------------------------------------------
# Each gated branch and the free branch is delayed right behind its gate or
# tap, where the delay stops with the clock, until the middles of all
# branches meet.
proc branch_roots {} {
  set roots {}
  foreach net [tree_nets [[[ord::get_db_block] findBTerm clk_core] getNet]] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ([is_gate $inst] || [$inst getName] eq "clk_core_free")} {
        lappend roots [driver_of_inst $inst]
      }
    }
  }
  return $roots
}

proc branch_sinks {output} {
  set sinks {}
  foreach net [tree_nets [$output getNet]] {
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal] && ![is_tree_buffer [$sink getInst]]} {
        lappend sinks $sink
      }
    }
  }
  return $sinks
}

# The first pass sets the target, so that a branch delayed too far does
# not pull the others after it. A delay cell can take more than its
# nominal step on a slow edge, so each pass fills the gap from below.
set ::branch_target ""
proc balance_branches {} {
  set block [ord::get_db_block]
  detailed_placement
  estimate_parasitics -placement
  set branches {}
  set target ""
  foreach output [branch_roots] {
    set sinks [branch_sinks $output]
    if {![llength $sinks]} continue
    lassign [group_arrivals $sinks] first last
    set middle [expr {($first + $last) / 2.0}]
    lappend branches [list $output $middle $first $last]
    if {$target eq "" || $middle > $target} {
      set target $middle
    }
  }
  if {$::branch_target eq ""} {
    set ::branch_target $target
  }
  set target $::branch_target
  set delayed 0
  set ahead 0
  set spread 0.0
  foreach branch $branches {
    lassign $branch output middle first last
    set spread [expr {max($spread, $last - $first)}]
    set gap [expr {$target - $middle}]
    if {$gap < $::clock_branch_slack} continue
    set steps [expr {int($gap / $::clock_branch_step)}]
    if {$steps == 0} continue
    set masters [lrepeat $steps $::clock_branch_delay]
    set gate [$output getInst]
    set enable [$gate findITerm ENA]
    if {[is_gate $gate] && $enable ne "NULL"
        && [get_property [get_pins "[$gate getName]/ENA"] slack_max] < $::clock_enable_slack} {
      # An enable that misses setup takes the delay ahead of its gate, where
      # it gives the enable the same time; only such gates pay its idle power
      set clock [$gate findITerm CLK]
      feed [list $clock] [$clock getNet] $masters [micron_xy $clock] 1
      incr ahead
    } else {
      set net [$output getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      feed $loads $net $masters [micron_xy $output] 1
    }
    incr delayed
  }
  utl::info FLW 68 [format "clk_core: %d branches, latest middle %.1f ps, target %.1f ps, widest branch %.1f ps, %d delayed, %d ahead of the gate" \
                      [llength $branches] [lindex [lsort -real -index 1 $branches] end 1] $target $spread $delayed $ahead]
}

for {set pass 0} {$pass < $balance_passes} {incr pass} {
  balance_branches
}

# -----------------------------------------------------------------------------
# SRAM clocks level with their writers
# -----------------------------------------------------------------------------
# A late SRAM clock makes hold at its inputs, and the hold buffers then sit
# in the write paths (make-4: SRAM clocks up to 440 ps at SS against writers
# at 340 to 400 ps). Each SRAM gets a branch of its own from the free tap, a
# BUFx12f halfway and one at its pin, with delay cells beside the tap until
# it meets the mean clock arrival of the registers that write it. The 25 fF
# pin would slow a shared leaf.
proc sram_writers_arrival {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
    lappend inputs [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
  set arrivals {}
  foreach cell [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
          lappend arrivals $arrival
        }
      }
    }
  }
  if {![llength $arrivals]} {
    utl::error FLW 121 "no clocked writer found for [$inst getName]"
  }
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  return [list [expr {$sum / [llength $arrivals]}] [llength $arrivals]]
}

detailed_placement
estimate_parasitics -placement
set free_net [[driver_of_inst $free_tap] getNet]
lassign [micron_xy [driver_of_inst $free_tap]] tap_x tap_y
set sram_wanted {}
foreach term $sram_clocks {
  set inst [$term getInst]
  lassign [sram_writers_arrival $inst] wanted writers
  dict set sram_wanted $term $wanted
  lassign [micron_xy $term] x y
  feed [list $term] $free_net [list $sram_buffer $sram_buffer] \
    [list [expr {($tap_x + $x) / 2.0}] [expr {($tap_y + $y) / 2.0}]]
  utl::info FLW 122 [format "%s: %d writers at %.1f ps mean" [$inst getName] $writers $wanted]
}
remove_idle_buffers

# Each SRAM branch then takes delay cells beside the free tap until it
# meets its writers, two passes as for the gated branches
for {set pass 0} {$pass < 2} {incr pass} {
  detailed_placement
  estimate_parasitics -placement
  foreach term $sram_clocks {
    set gap [expr {[dict get $sram_wanted $term] - [pin_arrival $term]}]
    if {$gap < $clock_branch_slack} continue
    set steps [expr {int($gap / $clock_branch_step)}]
    if {$steps == 0} continue
    # First buffer of the SRAM branch: walk up from the pin to the free tap
    set iterm $term
    while {[[set driver [driver_of [$iterm getNet]]] getInst] ne $free_tap} {
      set iterm [[$driver getInst] findITerm A]
    }
    feed [list $iterm] $free_net [lrepeat $steps $clock_branch_delay] [list $tap_x $tap_y] 1
  }
}
detailed_placement
estimate_parasitics -placement
foreach term $sram_clocks {
  utl::info FLW 123 [format "%s clock at %.1f ps, writers at %.1f ps" [[$term getInst] getName] \
                      [pin_arrival $term] [dict get $sram_wanted $term]]
}

source [file join $flow_dir restitch.tcl]

detailed_placement
check_placement
connect_supplies
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file join $report_dir 5_1_tree_layout.png]
save_stage 5_1_tree

