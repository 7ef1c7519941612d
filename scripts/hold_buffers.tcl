# =============================================================================
# hold_buffers.tcl      Hold buffers by the endpoints they delay
# =============================================================================

proc fail {reason} {
  puts "FAIL hold_buffers: $reason"
  exit 1
}

if {![info exists ::env(CHECK_ODB)]} {
  fail "CHECK_ODB is not set"
}
if {![file exists $::env(CHECK_ODB)]} {
  fail "no database $::env(CHECK_ODB)"
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Hold buffers
# -----------------------------------------------------------------------------
# repair_timing -hold names its buffers holdN and the flow's input padding
# port_hold_N. The two half buffers are dont_use outside hold repair, so any
# other instance of them is taken for a hold buffer too.
set hold_names   {^(hold[0-9]+|port_hold_[0-9]+)$}
set hold_masters {^HB[12]xp67_ASAP7_75t_}

proc signal_terms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[[$iterm getMTerm] getIoType] eq $direction} {
      lappend found $iterm
    }
  }
  return $found
}

proc is_repeater {inst} {
  return [expr {![[$inst getMaster] isBlock]
                && [llength [signal_terms $inst INPUT]] == 1
                && [llength [signal_terms $inst OUTPUT]] == 1}]
}

set buffers {}
foreach inst [$block getInsts] {
  set by_name   [regexp $hold_names [$inst getName]]
  set by_master [regexp $hold_masters [[$inst getMaster] getName]]
  if {!$by_name && !$by_master} continue
  if {![is_repeater $inst]} {
    fail "cannot classify [$inst getName]: [[$inst getMaster] getName] is not a buffer"
  }
  lappend buffers $inst
}
if {![llength $buffers]} {
  fail "no hold buffers in $::env(CHECK_ODB)"
}

# -----------------------------------------------------------------------------
# Endpoints reached
# -----------------------------------------------------------------------------
# Classes as bits: a scan input, an SRAM pin, any other register or clock
# gate pin or an output port. Combinational cells, buffers included, are
# passed through, and each net's answer is kept.
set si_bit         1
set sram_bit       2
set functional_bit 4

proc is_endpoint {inst} {
  return [expr {[[$inst getMaster] isBlock]
                || [regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG)} [[$inst getMaster] getName]]}]
}

proc reached {net} {
  if {[info exists ::reached($net)]} {
    return $::reached($net)
  }
  set ::reached($net) 0
  set bits 0
  if {[llength [$net getBTerms]]} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        set bits [expr {$bits | $::functional_bit}]
      }
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set bits [expr {$bits | $::sram_bit}]
    } elseif {[is_endpoint $inst]} {
      set bit [expr {[[$iterm getMTerm] getName] eq "SI" ? $::si_bit : $::functional_bit}]
      set bits [expr {$bits | $bit}]
    } else {
      foreach output [signal_terms $inst OUTPUT] {
        if {[$output getNet] ne "NULL"} {
          set bits [expr {$bits | [reached [$output getNet]]}]
        }
      }
    }
  }
  set ::reached($net) $bits
  return $bits
}

# Back through buffers and inverters: 1 where an input port drives the net
proc from_input_port {net} {
  set seen {}
  while {![dict exists $seen $net]} {
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return -1
    }
    if {![is_repeater $driver]} {
      return 0
    }
    set net [[lindex [signal_terms $driver INPUT] 0] getNet]
    if {$net eq "NULL"} {
      return -1
    }
  }
  return 0
}

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------
# A buffer behind an input port counts there, since the port's budget, not a
# register, sets its need. Any other counts under the first class it reaches
# of SI, SRAM input and functional; shared counts those that reach a later
# class as well.
interp recursionlimit {} 100000
set classes {"SI" "SRAM input" "input port" "functional"}
foreach class $classes {
  set count($class)  0
  set shared($class) 0
}
foreach inst $buffers {
  set name   [$inst getName]
  set input  [[lindex [signal_terms $inst INPUT] 0] getNet]
  set output [[lindex [signal_terms $inst OUTPUT] 0] getNet]
  if {$input eq "NULL" || $output eq "NULL"} {
    fail "cannot classify $name: a pin is unconnected"
  }
  set port [from_input_port $input]
  if {$port < 0} {
    fail "cannot classify $name: its input has no driver"
  }
  set bits [reached $output]
  if {$bits == 0} {
    fail "cannot classify $name: it reaches no endpoint"
  }
  if {$port} {
    set class "input port"
    set others 0
  } elseif {$bits & $si_bit} {
    set class "SI"
    set others [expr {$bits & ~$si_bit}]
  } elseif {$bits & $sram_bit} {
    set class "SRAM input"
    set others [expr {$bits & $functional_bit}]
  } else {
    set class "functional"
    set others 0
  }
  incr count($class)
  if {$others} {
    incr shared($class)
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
puts [format "%-12s %8s %8s" class buffers shared]
set total 0
foreach class $classes {
  puts [format "%-12s %8d %8d" $class $count($class) $shared($class)]
  incr total $count($class)
}
puts [format "%-12s %8d" all $total]
foreach class $classes {
  puts "FIGURE hold_buffers_[string map {{ } _} [string tolower $class]] $count($class)"
}
puts "FIGURE hold_buffers $total"
