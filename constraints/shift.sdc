# =============================================================================
# shift.sdc             Scan shift constraints of nikau_cle
# =============================================================================

# Times in ps, capacitances in fF

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# The tester runs every clock at 200 MHz while shifting
create_clock -name clk_core -period 5000 [get_ports clk_core]
create_clock -name clk_tx   -period 5000 [get_ports clk_tx]
create_clock -name clk_ack  -period 5000 [get_ports clk_ack]
create_clock -name pclk     -period 5000 [get_ports pclk]

# Lane clocks leave through the forwarding inverters, so each is clk_tx inverted
create_generated_clock -name link0_clk -source [get_ports clk_tx] -divide_by 1 -invert [get_ports link0_clk]
create_generated_clock -name link1_clk -source [get_ports clk_tx] -divide_by 1 -invert [get_ports link1_clk]
create_generated_clock -name link2_clk -source [get_ports clk_tx] -divide_by 1 -invert [get_ports link2_clk]
create_generated_clock -name link3_clk -source [get_ports clk_tx] -divide_by 1 -invert [get_ports link3_clk]

set_clock_uncertainty -setup 150.0 [all_clocks]
set_clock_uncertainty -hold  8.0   [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# In shift mode the reset synchronizers pass the reset pins through, every
# clock gate is open and every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Drivers, loads and derates
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views are typical only, so their delays carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# clk_core: capture and epoch close, west edge
# -----------------------------------------------------------------------------
set core_outside    [at_mean_arrival clk_core]
set capture_inputs  [get_ports {cap_valid cap_data[*] cap_addr[*] cap_close_valid}]
set capture_outputs [get_ports {cap_ready cap_close_ready}]

set_input_delay  {*}$core_outside -max 1000 $capture_inputs
set_input_delay  {*}$core_outside -min 0    $capture_inputs
set_output_delay {*}$core_outside -max 1000 $capture_outputs
set_output_delay {*}$core_outside -min 0    $capture_outputs

# -----------------------------------------------------------------------------
# clk_core: posted write in and released write out, north edge
# -----------------------------------------------------------------------------
set posted_inputs  [get_ports {io_in_valid io_in_data[*] io_in_strb[*] io_in_addr[*] io_in_last io_out_ready}]
set posted_outputs [get_ports {io_in_ready io_out_valid io_out_data[*] io_out_strb[*] io_out_addr[*] io_out_last}]

set_input_delay  {*}$core_outside -max 1000 $posted_inputs
set_input_delay  {*}$core_outside -min 0    $posted_inputs
set_output_delay {*}$core_outside -max 1000 $posted_outputs
set_output_delay {*}$core_outside -min 0    $posted_outputs

# -----------------------------------------------------------------------------
# link0_clk to link3_clk: transmit lanes, east edge
# -----------------------------------------------------------------------------
# The receiver samples each lane on its forwarded clock, which leaves the
# block beside the data, so the budget is taken at the pins and the board adds
# no skew between them. A 430 ps setup and a 430 ps hold with no wire before
# the pin give output delays of +430 ps (setup) and -430 ps (hold), as derived
# in "I/O Constraints, Lecture 3: Input and Output Delay", sections 3.2 and
# 3.3. Each lane is referred to its own forwarded clock, after section 3.5.
set_output_delay -clock link0_clk -max  430 [get_ports {link0_data[*] link0_frame}]
set_output_delay -clock link0_clk -min -430 [get_ports {link0_data[*] link0_frame}]
set_output_delay -clock link1_clk -max  430 [get_ports {link1_data[*] link1_frame}]
set_output_delay -clock link1_clk -min -430 [get_ports {link1_data[*] link1_frame}]
set_output_delay -clock link2_clk -max  430 [get_ports {link2_data[*] link2_frame}]
set_output_delay -clock link2_clk -min -430 [get_ports {link2_data[*] link2_frame}]
set_output_delay -clock link3_clk -max  430 [get_ports {link3_data[*] link3_frame}]
set_output_delay -clock link3_clk -min -430 [get_ports {link3_data[*] link3_frame}]

# -----------------------------------------------------------------------------
# clk_ack: return lane, east edge
# -----------------------------------------------------------------------------
# The backup forwards clk_ack with the return lane, and the data is valid from
# 300 ps to 1,100 ps after the clk_ack edge at the pins. The latest arrival
# gives the maximum input delay and the earliest the minimum, after "I/O
# Constraints, Lecture 3: Input and Output Delay", section 3.1. The board skew
# is already inside the window measured at the pins (sections 3.3 and 3.5).
set_input_delay -clock clk_ack -max 1100 [get_ports {ack_data[*] ack_frame}]
set_input_delay -clock clk_ack -min 300  [get_ports {ack_data[*] ack_frame}]

# -----------------------------------------------------------------------------
# pclk: register bus, south edge
# -----------------------------------------------------------------------------
set apb_outside [at_mean_arrival pclk]
set apb_inputs  [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]

set_input_delay  {*}$apb_outside -max 1000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 1000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# -----------------------------------------------------------------------------
# Scan ports, south edge
# -----------------------------------------------------------------------------
set_input_delay {*}$core_outside -max 1000 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -min 0    [get_ports {scan_en scan_mode}]

# Chains by clock, in port order, as the scan stitching assigns them
set scan_chains {clk_core 25 clk_tx 1 clk_ack 1 pclk 1}
set chain 0
foreach {clock count} $scan_chains {
  set outside [at_mean_arrival $clock]
  for {set last [expr {$chain + $count}]} {$chain < $last} {incr chain} {
    set_input_delay  {*}$outside -max 1000 [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$outside -min 0    [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 1000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0    [get_ports "scan_out\[$chain\]"]
  }
}

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
# Resets assert asynchronously, and in shift mode they pass the synchronizers
# to every register. The tester holds them still while it shifts, so one shift
# period bounds them and hold is not checked.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_core_n rst_tx_n rst_ack_n presetn}]
set_false_path -hold -from [get_ports {rst_core_n rst_tx_n rst_ack_n presetn}]

# -----------------------------------------------------------------------------
# Crossings between the asynchronous clocks
# -----------------------------------------------------------------------------
# Chains stay within one clock, so no shift path crosses. The functional
# crossings are bounded by one shift period, and hold is not checked because
# the tester's clocks have no set phase relation. The core reset reaches the
# return-lane synchronizers from its pin here, so that pair has no crossing.

# FIFO words, Gray write pointer and the core reset of the tx synchronizers
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tx]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tx]

# Gray read pointer and the tx reset copy
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks clk_core]

# Acknowledge toggle, held epoch and the return-lane reset copy
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk_ack] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ack] -to [get_clocks clk_core]

# Core configuration and the register-bus reset copy
set_max_delay 5000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]

# Transmit configuration and the register-bus reset copy
set_max_delay 5000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_tx]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_tx]

# Core status and the core reset copy
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# Transmit status and the tx reset copy
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks pclk]
