# =============================================================================
# common.tcl            Session set-up shared by the OpenROAD stages
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads
set stage_start [clock milliseconds]

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
proc read_libraries {} {
  source [file join $::platform_dir liberty_suppressions.tcl]
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc read_layouts {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
proc open_stage {name} {
  read_libraries
  read_db [file join $::build_dir $name.odb]
  read_constraints $::sdc_func
}

proc step_done {name} {
  set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
  utl::info FLW 91 [format "%s done after %.0f s" $name $seconds]
}

proc save_stage {name} {
  write_db [file join $::build_dir $name.odb]
  set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
  utl::info FLW 90 [format "%s written after %.0f s" $name $seconds]
}

# Any warning or error while the SDC is read stops the stage, so that a
# constraint that matches nothing never passes unseen. The flow times the
# shift enable as well, which func.sdc allows for.
proc read_constraints {sdc} {
  set ::scan_enable_free 1
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "reading $sdc failed: $message"
  }
  if {[regexp -line {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $log line]} {
    utl::error FLW 2 "reading $sdc: $line"
  }
  source [file join $::platform_dir setRC.tcl]
  set_layer_rc -layer M8 -resistance $::m8_resistance -capacitance 1e-10
  set_layer_rc -layer M9 -resistance $::m9_resistance -capacitance 1e-10
}

# Supply connections
proc connect_supplies {} {
  global_connect
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      if {[$term getSigType] ni {POWER GROUND}} continue
      if {[$term getNet] eq "NULL"} {
        utl::warn FLW 20 "[$inst getName]/[[$term getMTerm] getName] has no supply net"
        incr unconnected
      }
    }
  }
  if {$unconnected} {
    utl::error FLW 21 "$unconnected supply pins are unconnected"
  }
}

# -----------------------------------------------------------------------------
# Queries
# -----------------------------------------------------------------------------
proc macro_instances {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![regexp -nocase $pattern [$inst getName]]} continue
    lappend found $inst
  }
  return $found
}

# Sorts by the first index in the path; SRAM sizes such as 256x128 don't count
proc by_index {insts} {
  set keyed {}
  foreach inst $insts {
    set name [regsub -all {[0-9]+x[0-9]+} [$inst getName] {}]
    if {![regexp {([0-9]+)} $name -> index]} {
      utl::error FLW 3 "no index in macro name [$inst getName]"
    }
    lappend keyed [list $index $inst]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# Clock port of a clock pin
proc clock_port {term} {
  set net [$term getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}
