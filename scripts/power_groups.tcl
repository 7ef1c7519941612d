# =============================================================================
# power_groups.tcl      Cell power by unit, full load and idle
# =============================================================================

proc fail {reason} {
  puts "FAIL power_groups: $reason"
  exit 1
}

foreach name {CHECK_ODB CHECK_OUT FLOW_HOME} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set out_dir $::env(CHECK_OUT)
foreach window {full idle} {
  if {![file exists [file join $out_dir $window.saif]]} {
    fail "no activity [file join $out_dir $window.saif]; run check-idle_power first"
  }
}

source [file join [file dirname [info script]] check_common.tcl]
open_design TT 0

# -----------------------------------------------------------------------------
# Groups: the top-level unit of each instance
# -----------------------------------------------------------------------------
# Registers keep their unit in the flat netlist (u_log_manager.x); gates that
# synthesis names anew, port buffers and repair buffers count as top.
proc group_of {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+?)(_[0-9]+)?[.\\]} $name -> unit]} {
    return $unit
  }
  return top
}

# -----------------------------------------------------------------------------
# Classes: what each cell does, whatever its unit
# -----------------------------------------------------------------------------
# Clock buffers and clock gates are found from the clock ports down through
# buffers, inverters and gates; registers and hold buffers by their masters.
# Clock buffers are split by where they stand: the tree builder's ahead of
# any gate (trunk), the flow's delay and feed chains ahead of any gate
# (named clk_feed_*), and every buffer behind a gate, which the gate stops.
set block [ord::get_db_block]
set clock_class [dict create]
set pending {}
foreach port {clk_core clk_tx clk_ack pclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no clock port $port"
  }
  lappend pending [list [$bterm getNet] 0]
}
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net gated
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [dict exists $clock_class [$inst getName]]} continue
    set name [$master getName]
    set behind $gated
    if {[string match ICG* $name]} {
      set class "clock gates"
      set behind 1
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $name] && ![$inst isDoNotTouch]} {
      if {$gated} {
        set class "clock, gated"
      } elseif {[string match clk_feed_* [$inst getName]]} {
        set class "clock, chains"
      } else {
        set class "clock, trunk"
      }
    } else {
      continue
    }
    dict set clock_class [$inst getName] $class
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend pending [list [$out getNet] $behind]
      }
    }
  }
}

proc class_of {inst_name master} {
  if {[dict exists $::clock_class $inst_name]} {
    return [dict get $::clock_class $inst_name]
  }
  if {[regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $master]} {
    return registers
  }
  if {[string match HB* $master]} {
    return "hold buffers"
  }
  return "other cells"
}

set scene [sta::cmd_scene]
set count [dict create]
foreach window {full idle} {
  read_saif -scope check_idle_power_harness/bench/dut [file join $out_dir $window.saif]
  foreach inst [get_cells *] {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL" || $cell eq ""} continue
    if {[string match fakeram* [get_name $cell]]} continue
    set name [get_full_name $inst]
    set group [group_of $name]
    lassign [sta::instance_power $inst $scene] internal switching leakage power
    set key [list $window $group]
    if {![info exists total($key)]} {
      set total($key) 0.0
    }
    set total($key) [expr {$total($key) + $power}]
    set class [class_of [[sta::sta_to_db_inst $inst] getName] [get_name $cell]]
    foreach {part value} [list dynamic [expr {$internal + $switching}] leakage $leakage] {
      set key [list $window $class $part]
      if {![info exists by_class($key)]} {
        set by_class($key) 0.0
      }
      set by_class($key) [expr {$by_class($key) + $value}]
    }
    dict incr count $class
  }
}

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------
set groups [lsort -unique [lmap key [array names total] {lindex $key 1}]]
set sum_full 0.0
set sum_idle 0.0
puts [format "%-16s %12s %12s" group "full, mW" "idle, mW"]
foreach group $groups {
  set full [expr {1000.0 * $total([list full $group])}]
  set idle [expr {1000.0 * $total([list idle $group])}]
  set sum_full [expr {$sum_full + $full}]
  set sum_idle [expr {$sum_idle + $idle}]
  puts [format "%-16s %12.3f %12.3f" $group $full $idle]
}
puts [format "%-16s %12.3f %12.3f" total $sum_full $sum_idle]

# -----------------------------------------------------------------------------
# Second table: by class, dynamic and leakage
# -----------------------------------------------------------------------------
puts ""
puts [format "%-16s %8s %12s %12s %12s %12s" class cells "full dyn" "full leak" "idle dyn" "idle leak"]
foreach class {"clock, trunk" "clock, chains" "clock gates" "clock, gated" registers "hold buffers" \
                 "other cells"} {
  set row {}
  foreach window {full idle} {
    foreach part {dynamic leakage} {
      set key [list $window $class $part]
      lappend row [expr {[info exists by_class($key)] ? 1000.0 * $by_class($key) : 0.0}]
    }
  }
  set cells [expr {[dict exists $count $class] ? [dict get $count $class] / 2 : 0}]
  puts [format "%-16s %8d %12.3f %12.3f %12.3f %12.3f" $class $cells {*}$row]
}
