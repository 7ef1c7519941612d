# =============================================================================
# lane_spread_far_flop.tcl  Bad case with the link2_frame flop far west
# =============================================================================

# The register behind link2_frame moves to the far edge of the core, so the
# frame bit arrives late at its pin and the lane check must report lane 2.
read_db $::env(CASE_INPUT)

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set inst [driver_of [[$block findBTerm link2_frame] getNet]]
while {$inst ne "" && [$inst findITerm CLK] eq "NULL"} {
  set inst [driver_of [[$inst findITerm A] getNet]]
}
if {$inst eq ""} {
  error "no register drives link2_frame in $::env(CASE_INPUT)"
}

set core [$block getCoreArea]
lassign [$inst getLocation] x y
$inst setLocation [expr {[$core xMin] + 1000}] $y
puts "moved [$inst getName] from $x to [expr {[$core xMin] + 1000}]"

write_db $::env(CASE_OUTPUT)
