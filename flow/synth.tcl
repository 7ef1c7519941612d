# =============================================================================
# synth.tcl             Flat synthesis of nikau_cle at the SS corner
# =============================================================================

yosys -import
source [file join [file dirname [info script]] settings.tcl]

# -----------------------------------------------------------------------------
# Libraries and sources
# -----------------------------------------------------------------------------
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Cells and macros as black boxes, so that the instantiated ICGs and SRAMs stay
foreach lib $slow_libs {
  read_liberty -lib -overwrite $lib
}

read_slang --top $design --keep-hierarchy --compat=vcs --ignore-assertions -D SYNTHESIS {*}$rtl_files
hierarchy -check -top $design

# Synchronizer flops are marked so that scan insertion can leave them out
setattr -set synchronizer 1 cle_sync/t:\$*dff* cle_sync\$*/t:\$*dff*
setattr -set synchronizer 1 cle_reset_sync/t:\$*dff* cle_reset_sync\$*/t:\$*dff*

# Each lane keeps its own output flops, which the merge of equal registers
# would otherwise share between the lanes and pull away from their pins
setattr -set keep 1 cle_lane_tx/t:\$*dff* cle_lane_tx\$*/t:\$*dff*

# -----------------------------------------------------------------------------
# Generic synthesis, flat
# -----------------------------------------------------------------------------
synth -top $design -flatten -noabc

# A memory written from several gated clocks is left whole by synth
memory_map
opt -full
opt_clean -purge

# Registers take the names of the RTL signals they drive, for equivalence
splitnets
yosys rename -wire t:\$*DFF* t:\$*dff*
opt_clean -purge

# -----------------------------------------------------------------------------
# Mapping
# -----------------------------------------------------------------------------
dfflibmap {*}$liberty_args {*}$dont_use_args
opt

setundef -zero

set constraints [file join $build_dir abc.constr]
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel

abc -script $abc_script -D $synth_period_ps -constr $constraints \
  {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell
opt_clean -purge

# -----------------------------------------------------------------------------
# Checks, reports and netlist
# -----------------------------------------------------------------------------
check -assert -mapped
tee -o [file join $report_dir 1_synth_stat.txt] stat {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec [file join $build_dir 1_synth.v]

set names {}
foreach cell [split [string trim [tee -q -s result.string select -list a:synchronizer]] "\n"] {
  lappend names [lindex [split $cell /] 1]
}
set channel [open [file join $build_dir 1_synth_synchronizers.txt] w]
puts $channel [join [lsort $names] "\n"]
close $channel
