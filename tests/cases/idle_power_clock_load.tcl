# =============================================================================
# idle_power_clock_load.tcl  Bad case with an ungated buffer chain on clk_core
# =============================================================================

# A chain of buffers hangs off clk_core and switches with it in every cycle,
# busy or idle, as an ungated clock spine would. It adds the same power to both
# windows, so the idle share rises and the idle-power check must fail.
read_db $::env(CASE_INPUT)

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port   [$block findBTerm clk_core]
set box    [$port getBBox]

set net [$port getNet]
for {set stage 0} {$stage < 4000} {incr stage} {
  set cell [odb::dbInst_create $block $master case_clock_load_$stage]
  $cell setLocation [$box xMin] [$box yMin]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block case_clock_load_net_$stage]
  [$cell findITerm Y] connect $net
}
puts "4000 buffers chained from clk_core"

write_db $::env(CASE_OUTPUT)
