# =============================================================================
# scan.tcl              Scan flop swap and chain stitching by placement
# =============================================================================

# SDFH has only QN, like the DFFHQN flops it replaces, so each swap keeps the
# function and the shift data is inverted at every stage. Every scan port
# carries a chain, so none is tied off.

set block [ord::get_db_block]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# Flops and their clocks
# -----------------------------------------------------------------------------
set synchronizers {}
set channel [open [file join $build_dir 1_synth_synchronizers.txt]]
foreach name [split [string trim [read $channel]] "\n"] {
  dict set synchronizers $name 1
}
close $channel

set flops {}
set skipped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> drive vt]} continue
  if {[dict exists $synchronizers [string map {\\ {}} [$inst getName]]]} {
    incr skipped
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock eq ""} {
    utl::error FLW 30 "no clock port reaches [$inst getName]"
  }
  dict lappend flops $clock $inst
}

# -----------------------------------------------------------------------------
# Chains in columns of equal count
# -----------------------------------------------------------------------------
# A chain climbs the west half of its column and comes down the east half, so
# that both of its ends lie near the scan ports on the south edge.
set chains {}
foreach {clock count} $scan_chains {
  if {![dict exists $flops $clock]} {
    utl::error FLW 31 "no scan flops on $clock"
  }
  set members [dict get $flops $clock]
  set length  [expr {int(ceil([llength $members] / double($count)))}]
  if {$length > $scan_chain_max} {
    utl::error FLW 32 "$clock has [llength $members] flops: $count chains would be $length long"
  }
  set placed {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend placed [list $x $y $inst]
  }
  set placed [lsort -integer -index 0 $placed]
  for {set column 0} {$column < $count} {incr column} {
    set first  [expr {($column * [llength $placed]) / $count}]
    set last   [expr {(($column + 1) * [llength $placed]) / $count - 1}]
    set middle [expr {($first + $last) / 2}]
    set up     [lsort -integer -index 1 [lrange $placed $first $middle]]
    set down   [lsort -integer -decreasing -index 1 [lrange $placed [expr {$middle + 1}] $last]]
    set chain  {}
    foreach item [concat $up $down] {
      lappend chain [lindex $item 2]
    }
    lappend chains [list $clock $chain]
  }
}
foreach clock [dict keys $flops] {
  if {$clock ni [dict keys $scan_chains]} {
    utl::error FLW 33 "$clock has flops but no scan chains"
  }
}
if {[llength $chains] != $scan_chain_ports} {
  utl::error FLW 34 "[llength $chains] chains for $scan_chain_ports scan ports"
}

# -----------------------------------------------------------------------------
# Swap to scan flops
# -----------------------------------------------------------------------------
# An SDFH flop of the same drive replaces each one in place, under the same
# name, with D, CLK and QN on the same nets.
proc swap_to_scan {inst} {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> drive vt
  set scan_master [$::db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set location    [$inst getLocation]
  set orient      [$inst getOrient]
  set nets        {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $::block $scan_master $name]
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus PLACED
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  return $scan
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    utl::error FLW 35 "net $name exists already"
  }
  return $net
}

# Port net, created if missing
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $name]
    $bterm connect $net
  }
  return $net
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set buffer_master [$db findMaster [lindex $buffer_cell 0]]
set scan_enable   [port_net scan_en]

# scan_out was tied low in the RTL: free each port of its tie cell first
proc free_output {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} return
  $bterm disconnect
  if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

set index 0
set report {}
foreach entry $chains {
  lassign $entry clock chain
  set scan_in_name  "scan_in\[$index\]"
  set scan_out_name "scan_out\[$index\]"

  # Input buffer beside the first flop
  set first [lindex $chain 0]
  lassign [$first getLocation] x y
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  place_near $in_buffer $x $y
  [$in_buffer findITerm A] connect [port_net $scan_in_name]
  set previous [new_net "scan_in_buffered_$index"]
  [$in_buffer findITerm Y] connect $previous

  set position 0
  foreach inst $chain {
    set scan [swap_to_scan $inst]
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect $previous
    set previous [[$scan findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [new_net "scan_chain_${index}_$position"]
      [$scan findITerm QN] connect $previous
    }
    incr position
  }

  # Output buffer beside the last flop
  lassign [$scan getLocation] x y
  free_output $scan_out_name
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  place_near $out_buffer $x $y
  [$out_buffer findITerm A] connect $previous
  set out_net [new_net "scan_out_buffered_$index"]
  [$out_buffer findITerm Y] connect $out_net
  [$block findBTerm $scan_out_name] connect $out_net

  lappend report [format "%-9s %-9s %5d flops" "chain $index" $clock [llength $chain]]
  incr index
}

set channel [open [file join $report_dir 4_scan_chains.txt] w]
puts $channel [join $report "\n"]
close $channel
utl::info FLW 36 "[expr {$index}] scan chains stitched, $skipped synchronizer flops left out"
