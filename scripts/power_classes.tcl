# =============================================================================
# power_classes.tcl     Cell power by class and by unit
# =============================================================================

# Each script defines fail, which ends the run with the reason.

set power_class_order {"clock, trunk" "clock, chains" "clock gates" "clock, gated" registers \
                         "hold buffers" "other cells"}

# -----------------------------------------------------------------------------
# Units: the top-level unit of each instance
# -----------------------------------------------------------------------------
# Registers keep their unit in the flat netlist (u_log_manager.x); gates that
# synthesis names anew, port buffers and repair buffers count as top.
proc power_unit {name} {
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
set power_clock_ports {clk_core clk_tx clk_ack pclk}

proc clock_classes {} {
  set block [ord::get_db_block]
  set clock_class [dict create]
  set pending {}
  foreach port $::power_clock_ports {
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
  return $clock_class
}

proc power_class {clock_class inst_name master} {
  if {[dict exists $clock_class $inst_name]} {
    return [dict get $clock_class $inst_name]
  }
  if {[regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $master]} {
    return registers
  }
  if {[string match HB* $master]} {
    return "hold buffers"
  }
  return "other cells"
}

# -----------------------------------------------------------------------------
# Power of every cell under the activity last read
# -----------------------------------------------------------------------------
# SRAM macros are left out. Returns a dict in W: by class, the cell count, the
# dynamic and the leakage power; by unit, the cell count and the total.
proc power_by_cell {clock_class} {
  set scene [sta::cmd_scene]
  foreach inst [get_cells *] {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL" || $cell eq ""} continue
    if {[string match fakeram* [get_name $cell]]} continue
    lassign [sta::instance_power $inst $scene] internal switching leakage power

    set unit [power_unit [get_full_name $inst]]
    if {![info exists unit_power($unit)]} {
      set unit_power($unit) 0.0
      set unit_cells($unit) 0
    }
    set unit_power($unit) [expr {$unit_power($unit) + $power}]
    incr unit_cells($unit)

    set class [power_class $clock_class [[sta::sta_to_db_inst $inst] getName] [get_name $cell]]
    if {![info exists dynamic($class)]} {
      set dynamic($class) 0.0
      set leak($class)    0.0
      set cells($class)   0
    }
    set dynamic($class) [expr {$dynamic($class) + $internal + $switching}]
    set leak($class)    [expr {$leak($class) + $leakage}]
    incr cells($class)
  }

  set result [dict create class {} unit {}]
  foreach class [array names cells] {
    dict set result class $class [dict create cells $cells($class) dynamic $dynamic($class) \
                                    leakage $leak($class)]
  }
  foreach unit [array names unit_cells] {
    dict set result unit $unit [dict create cells $unit_cells($unit) total $unit_power($unit)]
  }
  return $result
}
