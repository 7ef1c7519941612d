# =============================================================================
# check_scan_shift.tcl  Scan shift through every chain of the netlist
# =============================================================================

# Specification: chains of at most 500 flops
set max_chain_length 500

# Bits compared at scan_out beyond the longest chain
set extra_cycles 64

source [file join [file dirname [info script]] check_start.tcl]
check_start scan_shift {CHECK_ODB FLOW_HOME}
set out_dir [check_out_dir scan_shift]

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Chains, traced from scan_in through buffers and inverters
# -----------------------------------------------------------------------------
# Each hop from a net ends at exactly one scan input (SI) or at the chain's
# scan_out port; an inverter on the way, or a QN output, flips the data.
proc next_hop {net index} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parity
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$index\]"} {
        lappend found [list port $bterm $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $parity]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$parity ^ [string match INV* $master]}]]
          }
        }
      }
    }
  }
  return $found
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0} {
  fail "the netlist has no scan_in ports"
}

set lengths   {}
set inversion {}
for {set index 0} {$index < $chains} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$net eq "NULL"} {
    fail "scan_in\[$index\] is unconnected"
  }
  set length   0
  set inverted 0
  set visited  [dict create]
  while {1} {
    set found [next_hop $net $index]
    if {[llength $found] != 1} {
      fail "chain $index forks or ends after $length flops ([llength $found] next hops)"
    }
    lassign [lindex $found 0] kind object parity
    set inverted [expr {$inverted ^ $parity}]
    if {$kind eq "port"} break
    if {[dict exists $visited [$object getName]]} {
      fail "chain $index loops at [$object getName]"
    }
    dict set visited [$object getName] 1
    incr length
    set net "NULL"
    foreach iterm [$object getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
        set inverted [expr {$inverted ^ ([[$iterm getMTerm] getName] eq "QN")}]
      }
    }
    if {$net eq "NULL"} {
      fail "chain $index stops at [$object getName], whose output is unconnected"
    }
  }
  lappend lengths   $length
  lappend inversion $inverted
  puts [format "chain %2d  %4d flops%s" $index $length [expr {$inverted ? ", inverting" : ""}]]
}

set longest [tcl::mathfunc::max {*}$lengths]
puts "FIGURE scan_chains $chains"
puts "FIGURE scan_longest_chain $longest"
if {$longest > $max_chain_length} {
  fail "the longest chain has $longest flops, above $max_chain_length"
}

set header [open [file join $out_dir chains.svh] w]
set packed_lengths   {}
set packed_inversion {}
foreach length [lreverse $lengths] inverted [lreverse $inversion] {
  lappend packed_lengths   "16'd$length"
  lappend packed_inversion "1'b$inverted"
}
puts $header "localparam int                   CHAINS   = $chains;"
puts $header "localparam logic \[16*CHAINS-1:0\] LENGTHS  = {[join $packed_lengths {, }]};"
puts $header "localparam logic \[CHAINS-1:0\]    INVERTED = {[join $packed_inversion {, }]};"
puts $header "localparam int                   CYCLES   = [expr {$longest + $extra_cycles}];"
close $header

# -----------------------------------------------------------------------------
# Netlist and cell models
# -----------------------------------------------------------------------------
write_verilog [file join $out_dir netlist.v]

source [file join [file dirname [info script]] check_common.tcl]
set models [write_cell_models $out_dir]

# -----------------------------------------------------------------------------
# Shift simulation
# -----------------------------------------------------------------------------
set simulation [file join $out_dir shift.vvp]
run [file join $out_dir compile.log] iverilog -g2012 -o $simulation -I $out_dir \
  -s check_scan_shift_bench {*}$models [file join $out_dir netlist.v] \
  [file join [file dirname [info script]] check_scan_shift_bench.sv]
run [file join $out_dir simulation.log] vvp -n $simulation

set log [exec cat [file join $out_dir simulation.log]]
if {![regexp -line {^scan_shift done$} $log]} {
  fail "the simulation did not reach its end"
}

set broken 0
set seen   0
foreach {line index compared errors early} \
  [regexp -all -inline -line {^chain (\d+) length \d+ inverted \d compared (\d+) errors (\d+) early (\d+)$} $log] {
  incr seen
  if {$compared == 0 || $errors > 0 || $early > 0} {
    puts "chain $index: $compared bits compared, $errors wrong, $early known before the first bit arrived"
    incr broken
  }
}
puts "FIGURE scan_broken_chains $broken"
if {$seen != $chains} {
  fail "the simulation reported $seen of $chains chains"
}
if {$broken} {
  fail "$broken of $chains chains do not shift"
}
puts "PASS scan_shift: $chains chains shift, the longest has $longest flops"
