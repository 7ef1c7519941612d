# =============================================================================
# clock_tree_slow_root.tcl  Bad case with delay cells at the clk_tx root
# =============================================================================

# Twelve half buffers in series between the clk_tx port and its tree delay
# every clk_tx sink by far more than the insertion limit leaves, so the
# clock-tree check must report the clk_tx insertion delay.
read_db $::env(CASE_INPUT)

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set port   [$block findBTerm clk_tx]
set root   [$port getNet]
set loads  [$root getITerms]
set box    [$port getBBox]

set net $root
for {set stage 0} {$stage < 12} {incr stage} {
  set cell [odb::dbInst_create $block $master case_clk_tx_delay_$stage]
  $cell setLocation [$box xMin] [$box yMin]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block case_clk_tx_delayed_$stage]
  $net setSigType CLOCK
  [$cell findITerm Y] connect $net
}

foreach iterm $loads {
  $iterm disconnect
  $iterm connect $net
}
puts "[llength $loads] clk_tx loads moved behind 12 delay cells"

write_db $::env(CASE_OUTPUT)
