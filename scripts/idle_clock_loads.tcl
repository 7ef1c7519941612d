# =============================================================================
# idle_clock_loads.tcl  Idle power of the ungated clock network by its loads
# =============================================================================

# An analysis, not a check. Under the idle window's activity that the
# idle-power check wrote (CHECK_SAIF), it sums the power of every clock
# buffer that no gate stops (the classes "clock, trunk" and "clock, chains"
# of power_classes.tcl) by what lies below it: clock gates, registers
# without a gate, SRAM clock pins, or a mix of them; then the power of the
# registers that no gate stops, by clock. It reads the design as the
# idle-power check does, at the typical corner with clocks propagated.

source [file join [file dirname [info script]] check_start.tcl]
check_start idle_clock_loads {CHECK_ODB CHECK_SAIF FLOW_HOME}
if {![file exists $::env(CHECK_SAIF)]} {
  fail "no idle activity $::env(CHECK_SAIF): run make check-idle_power first"
}
source [file join [file dirname [info script]] check_common.tcl]
source [file join [file dirname [info script]] power_classes.tcl]

open_design TT 1
set clock_class [clock_classes]
read_saif -scope check_idle_power_harness/bench/dut $::env(CHECK_SAIF)
set scene [sta::cmd_scene]

proc cell_power {name} {
  lassign [sta::instance_power [get_cells $name] $::scene] internal switching leakage total
  return $total
}

# What lies below a net, down through the clock buffers that no gate stops:
# a dict of gates, ungated registers and SRAM clock pins. Each ungated clock
# buffer on the way is recorded with what lies below it.
proc loads_below {net clock} {
  set below [dict create gates 0 registers 0 srams 0]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
      dict incr below srams
    } elseif {[string match ICG* [$master getName]]} {
      dict incr below gates
    } elseif {[dict exists $::clock_class $name]} {
      set own [dict create gates 0 registers 0 srams 0]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set own [loads_below [$out getNet] $clock]
        }
      }
      lappend ::buffers [list $clock $name $own]
      foreach kind {gates registers srams} {
        dict incr below $kind [dict get $own $kind]
      }
    } elseif {[power_class $::clock_class $name [$master getName]] eq "registers"} {
      dict incr below registers
      lappend ::registers [list $clock $name]
    }
  }
  return $below
}

set clocks $power_clock_ports
set buffers {}
set registers {}
set block [ord::get_db_block]
foreach clock $clocks {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no clock port $clock"
  }
  loads_below [$bterm getNet] $clock
}
if {![llength $buffers] || ![llength $registers]} {
  fail "no ungated clock buffer or register found"
}

# -----------------------------------------------------------------------------
# Buffers by what lies below them
# -----------------------------------------------------------------------------
set groups [dict create]
set buffer_total 0.0
foreach item $buffers {
  lassign $item clock name below
  set kinds {}
  foreach kind {gates registers srams} {
    if {[dict get $below $kind]} {
      lappend kinds $kind
    }
  }
  set key [list $clock [join $kinds " and "]]
  set power [cell_power $name]
  set buffer_total [expr {$buffer_total + $power}]
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 0.0]
  }
  lassign [dict get $groups $key] count sum
  dict set groups $key [list [incr count] [expr {$sum + $power}]]
}
puts "Ungated clock buffers at idle, by what lies below them"
puts [format "  %-9s %-30s %7s %9s" clock below buffers mW]
foreach clock $clocks {
  dict for {key figures} $groups {
    if {[lindex $key 0] ne $clock} continue
    puts [format "  %-9s %-30s %7d %9.3f" $clock [lindex $key 1] [lindex $figures 0] \
            [expr {1000.0 * [lindex $figures 1]}]]
  }
}
puts [format "  %-40s %7d %9.3f" total [llength $buffers] [expr {1000.0 * $buffer_total}]]

# -----------------------------------------------------------------------------
# Registers without a gate
# -----------------------------------------------------------------------------
puts "Ungated registers at idle, by clock"
puts [format "  %-9s %9s %9s" clock registers mW]
set register_total 0.0
foreach clock $clocks {
  set count 0
  set sum 0.0
  foreach item $registers {
    lassign $item owner name
    if {$owner ne $clock} continue
    incr count
    set sum [expr {$sum + [cell_power $name]}]
  }
  set register_total [expr {$register_total + $sum}]
  puts [format "  %-9s %9d %9.3f" $clock $count [expr {1000.0 * $sum}]]
}
puts [format "  %-9s %9d %9.3f" total [llength $registers] [expr {1000.0 * $register_total}]]
