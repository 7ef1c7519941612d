# =============================================================================
# clock_stages.tcl      Stages of the latest and earliest clk_core clock paths
# =============================================================================

# An analysis, not a check: it prints the latest and the earliest clk_core
# register clock pin at one corner, walked back stage by stage to the clock
# port, with the wire and cell delay of each stage. It reads the design as
# the clock-tree check does and takes its sinks from the same procedure
# (check_common.tcl), on late arrivals.

source [file join [file dirname [info script]] check_start.tcl]
check_start clock_stages {CHECK_ODB CHECK_CORNER FLOW_HOME}
source [file join [file dirname [info script]] check_common.tcl]

set corner [string toupper $::env(CHECK_CORNER)]
open_design $corner 1

proc arrival {pin edge} {
  set value [get_property $pin arrival_max_$edge]
  if {![string is double -strict $value]} {
    fail "no arrival at [get_full_name $pin]"
  }
  return $value
}

# The output pin on the net of pin, or "" where a port drives it
proc stage_driver {pin} {
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "output"} {
      return $other
    }
  }
  return ""
}

# The clock input of a stage's cell: CLK of a clock gate, else its only input
proc stage_input {cell} {
  set master [get_property $cell ref_name]
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {![string match *ICG* $master] || [get_property $pin lib_pin_name] eq "CLK"} {
      return $pin
    }
  }
  fail "no clock input on [get_full_name $cell]"
}

# Walks from a register clock pin back to the port, following the rising
# edge at the pin and its inversion through each inverter
proc walk {sink} {
  set pin $sink
  set edge rise
  set wire 0.0
  set cell 0.0
  set stages {}
  while {[set driver [stage_driver $pin]] ne ""} {
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    set input [stage_input $inst]
    set input_edge $edge
    if {[string match INV* $master]} {
      set input_edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    set wire_delay [expr {[arrival $pin $edge] - [arrival $driver $edge]}]
    set cell_delay [expr {[arrival $driver $edge] - [arrival $input $input_edge]}]
    set wire [expr {$wire + $wire_delay}]
    set cell [expr {$cell + $cell_delay}]
    lappend stages [format "  %-24s %-50s wire %6.1f  cell %6.1f  out at %6.1f" \
                      $master [get_full_name $inst] $wire_delay $cell_delay [arrival $driver $edge]]
    set pin $input
    set edge $input_edge
  }
  set wire_delay [arrival $pin $edge]
  set wire [expr {$wire + $wire_delay}]
  lappend stages [format "  %-24s %-50s wire %6.1f" port [get_full_name $pin] $wire_delay]
  foreach line [lreverse $stages] {
    puts $line
  }
  puts [format "  total %.1f ps: wire %.1f, cell %.1f" [arrival $sink rise] $wire $cell]
}

set sinks [sink_arrivals clk_core]
foreach {name sink} [list latest [lindex $sinks end 1] earliest [lindex $sinks 0 1]] {
  puts "$name clk_core sink at $corner: $sink"
  walk [get_pins $sink]
}
