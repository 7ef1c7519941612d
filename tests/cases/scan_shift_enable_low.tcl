# =============================================================================
# scan_shift_enable_low.tcl  Bad case with one scan enable tied low
# =============================================================================

# The flop captures its functional input in shift mode, so its chain loses the
# pattern and the scan shift check must reject the copy.
read_db $::env(CASE_INPUT)

set block [ord::get_db_block]
set flop  "NULL"
foreach inst [$block getInsts] {
  if {[$inst findITerm SE] ne "NULL" && [$inst findITerm SI] ne "NULL"} {
    set flop $inst
    break
  }
}
if {$flop eq "NULL"} {
  error "no scan flop in $::env(CASE_INPUT)"
}

set master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
set tie    [odb::dbInst_create $block $master case_scan_enable_tie]
set net    [odb::dbNet_create $block case_scan_enable_low]
$tie setLocation {*}[$flop getLocation]
$tie setPlacementStatus PLACED
[$tie findITerm L] connect $net
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $net
puts "scan enable of [$flop getName] tied low"

write_db $::env(CASE_OUTPUT)
