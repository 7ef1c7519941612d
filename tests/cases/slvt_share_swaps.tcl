# =============================================================================
# slvt_share_swaps.tcl  Bad case with 40% of cells swapped to SLVT
# =============================================================================

# The copy has 40% SLVT cells, far above the allowed share, so the SLVT
# check must reject it. Cells under dont_touch (the lane outputs after the
# clock tree) refuse a new master and are passed over.
read_db $::env(CASE_INPUT)
read_lef [file join $::env(FLOW_HOME) platforms asap7 lef asap7sc7p5t_28_SL_1x_220121a.lef]

set db     [ord::get_db]
set logic  {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$inst isDoNotTouch]} continue
  if {![$master isBlock] && [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    lappend logic $inst
  }
}

set wanted  [expr {int(0.4 * [llength $logic])}]
set swapped 0
foreach inst $logic {
  if {$swapped >= $wanted} break
  set name [regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] {_ASAP7_75t_SL}]
  set slvt [$db findMaster $name]
  if {$slvt ne "NULL" && [$inst swapMaster $slvt]} {
    incr swapped
  }
}
puts "swapped $swapped of [llength $logic] cells"

write_db $::env(CASE_OUTPUT)
