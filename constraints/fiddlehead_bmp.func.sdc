# CLOCKS

create_clock -name core_clk -period 941.176 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]

foreach member {0 1 2 3} {
  create_clock -name mrx_clk$member -period 1241.088 [get_ports mrx_clk$member]
}
set_clock_uncertainty -setup 37 [get_clocks mrx_clk*]

create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 120 [get_clocks reg_clk]

set_clock_uncertainty -hold 10 [all_clocks]

# Every pin of every clock tree, about a tenth of the core period (plan, Clock trees).
set_max_transition -clock_path 100 [all_clocks]

# MODE

# Clock gates follow their enables and scan flops take D in functional mode.
set_case_analysis 0 [get_ports test_mode]
# The scan enable is low in functional mode.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS

set clock_ports [get_ports {core_clk mrx_clk* reg_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]
set_load 10 [get_ports ctx_*]

# DERATES

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM and register file have a typical view only, so their arcs take 10% each way.
foreach macro {fakeram7_256x256 fakeregfile_64x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
  set_timing_derate -late -cell_check 1.10 [get_lib_cells */$macro]
}

# PORT BUDGETS

source /opt/signoff/sdc.tcl

# Container ports, core_clk, 40% each way
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 376.5 [get_ports {odu_rx_valid* odu_rx_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {odu_rx_valid* odu_rx_data*}]
set_output_delay {*}$core_outside -max 376.5 [get_ports {odu_tx_valid* odu_tx_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {odu_tx_valid* odu_tx_data*}]

# Client transmit and frequency words, core_clk, 50% out
set_output_delay {*}$core_outside -max 470.6 [get_ports ctx_*]
set_output_delay {*}$core_outside -min 0 [get_ports ctx_*]

# Member receive ports, own mrx_clk, 45% in
foreach member {0 1 2 3} {
  set member_outside [at_mean_arrival mrx_clk$member]
  set member_inputs [get_ports "mrx_valid$member mrx_data$member*"]
  set_input_delay {*}$member_outside -max 558.5 $member_inputs
  set_input_delay {*}$member_outside -min 0 $member_inputs
}

# Register port, reg_clk, 50% each way
set reg_outside [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_outside -max 2000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 2000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# Scan ports, 50% of the clock of their chain (chains 0 to 3 on the member clocks, 4 on reg_clk, 5 to 15 on core_clk)
set chain_clocks {mrx_clk0 mrx_clk1 mrx_clk2 mrx_clk3 reg_clk}
for {set chain 5} {$chain < 16} {incr chain} {
  lappend chain_clocks core_clk
}
for {set chain 0} {$chain < 16} {incr chain} {
  set chain_clock [lindex $chain_clocks $chain]
  set half_period [expr {0.5 * [get_property [get_clocks $chain_clock] period]}]
  set chain_outside [at_mean_arrival $chain_clock]
  set_input_delay {*}$chain_outside -max $half_period [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$chain_outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_outside -max $half_period [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# RESETS

# The reset ports take a zero input delay on the clock they mainly serve, so that their paths are
# timed, and a maximum delay then bounds them as asynchronous inputs.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
foreach member {0 1 2 3} {
  set_input_delay 0 -clock mrx_clk$member [get_ports mrx_rst_n$member]
}
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]

# core_rst_n is asynchronous and reaches only reset synchronizers in core_clk, so it is bounded by one core period.
set_max_delay 941.176 -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n has no hold relation to any clock, and its synchronizer takes the release.
set_false_path -hold -from [get_ports core_rst_n]

# Each member reset is asynchronous and feeds synchronizers in its member clock and in core_clk, so the shorter period bounds it.
set_max_delay 941.176 -ignore_clock_latency -from [get_ports mrx_rst_n*]
# The member resets have no hold relation to any clock, and their synchronizers take the release.
set_false_path -hold -from [get_ports mrx_rst_n*]

# reg_rst_n is asynchronous and reaches only the reset synchronizer in reg_clk, so it is bounded by one reg_clk period.
set_max_delay 4000 -ignore_clock_latency -from [get_ports reg_rst_n]
# reg_rst_n has no hold relation to any clock, and its synchronizer takes the release.
set_false_path -hold -from [get_ports reg_rst_n]

# CROSSINGS

# FIFO Gray pointers, the flush handshake and member status cross into core_clk through two-flop synchronizers, and one core period keeps the skew between bits under a cycle.
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks mrx_clk*] -to [get_clocks core_clk]
# The same crossings have no hold relation between unrelated clocks.
set_false_path -hold -from [get_clocks mrx_clk*] -to [get_clocks core_clk]

# The read pointer and flush request cross from core_clk into each member clock through two-flop synchronizers, and core_clk has the smaller period.
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mrx_clk*]
# The same crossings have no hold relation between unrelated clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mrx_clk*]

# The register request and its held address and data cross into core_clk under the four-phase handshake, and core_clk has the smaller period.
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The same crossings have no hold relation between unrelated clocks.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# The acknowledge and its held read data cross back into reg_clk under the same handshake, and core_clk has the smaller period.
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# The same crossings have no hold relation between unrelated clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
