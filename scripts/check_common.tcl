# =============================================================================
# check_common.tcl      Design set-up shared by the project checks
# =============================================================================

# Each check defines fail by check_start (check_start.tcl), which ends the run
# with the reason.

# -----------------------------------------------------------------------------
# Design at one corner
# -----------------------------------------------------------------------------
# Every threshold flavour of the kit is read, so that swapped cells are timed
proc kit_libraries {corner} {
  set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
  set libs {}
  foreach vt {LVT RVT SLVT} {
    foreach {group date ext} {AO     211120 .gz
                              INVBUF 220122 .gz
                              OA     211120 .gz
                              SIMPLE 211120 .gz
                              SEQ    220123 {}} {
      set lib [file join $lib_dir asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib$ext]
      if {![file exists $lib]} {
        fail "no Liberty file $lib"
      }
      lappend libs $lib
    }
  }
  return $libs
}

# Reads CHECK_ODB unless it is open, the corner's Liberty, the macros' only
# view and the functional constraints, with parasitics from CHECK_SPEF where
# it exists
proc open_design {corner clock_tree} {
  set platform [file join $::env(FLOW_HOME) platforms asap7]
  if {[[ord::get_db] getChip] eq "NULL"} {
    read_db $::env(CHECK_ODB)
  }

  source [file join $platform liberty_suppressions.tcl]
  foreach lib [kit_libraries $corner] {
    read_liberty $lib
  }
  set macros [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macros [[$inst getMaster] getName] 1
    }
  }
  foreach macro [dict keys $macros] {
    read_liberty [file join $platform lib NLDM $macro.lib]
  }

  set ::clock_tree_built $clock_tree
  read_sdc constraints/func.sdc

  if {[info exists ::env(CHECK_SPEF)] && [file exists $::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
  } else {
    puts "note: no SPEF, parasitics estimated from placement"
    source [file join $platform setRC.tcl]
    estimate_parasitics -placement
  }
}

# -----------------------------------------------------------------------------
# Clock arrivals at the sinks
# -----------------------------------------------------------------------------
# Late arrivals of the rising edge at every register and SRAM clock pin of a
# clock, as {arrival pin_name}, earliest first. Late arrivals are used
# throughout, so that a skew is the tree's own and not the spread between
# early and late derates. The clock-tree check and the clock-stage analysis
# both take their sinks from here.
proc sink_arrivals {clock} {
  set pins [all_registers -clock $clock -clock_pins]
  if {[llength $pins] == 0} {
    fail "clock $clock reaches no register"
  }
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "no arrival of $clock at [get_full_name $pin]"
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
  }
  return [lsort -real -index 0 $arrivals]
}

# -----------------------------------------------------------------------------
# Cell models for netlist simulation
# -----------------------------------------------------------------------------
# Writes models of every master in the open database to out_dir: the kit's
# typical Liberty through Yosys, a latch-based model of each clock gate, empty
# modules for physical cells, and the project's model of each macro. Returns
# the files.
proc write_cell_models {out_dir} {
  set script {}
  foreach lib [kit_libraries TT] {
    append script "read_liberty -ignore_miss_func $lib; "
  }
  set models [file join $out_dir cells.v]
  if {[catch {exec yosys -q -p "${script}write_verilog -noattr $models" >& [file join $out_dir yosys.log]}]} {
    fail "Yosys could not read the Liberty files"
  }
  set modeled [dict create]
  foreach {line name} [regexp -all -inline -line {^module (\S+)\(} [exec cat $models]] {
    dict set modeled $name 1
  }

  # Clock gates have no function in the Liberty, and physical cells no pins
  set extra_file   [file join $out_dir extra_cells.v]
  set extra        [open $extra_file w]
  set macro_models {}
  set masters      [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
  }
  dict for {name master} $masters {
    if {[dict exists $modeled $name]} continue
    set pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr pins
      }
    }
    if {[$master isBlock]} {
      set model [file join tb models $name.sv]
      if {![file exists $model]} {
        fail "no model of macro $name"
      }
      lappend macro_models $model
    } elseif {$pins == 0} {
      puts $extra "module $name;\nendmodule\n"
    } elseif {[string match ICG* $name]} {
      puts $extra "module $name (input CLK, input ENA, input SE, output GCLK);"
      puts $extra "  reg enable_held;"
      puts $extra "  always @(CLK or ENA or SE) if (!CLK) enable_held = ENA | SE;"
      puts $extra "  assign GCLK = CLK & enable_held;"
      puts $extra "endmodule\n"
    } else {
      fail "no model of cell $name"
    }
  }
  close $extra

  return [concat [list $models $extra_file] $macro_models]
}
