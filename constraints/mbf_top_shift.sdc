# Hongze-MBF top, scan shift

set period 40.0

# clk, 25 MHz scan shift
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# aclk
# The chip bypasses its aclk divider in test, so aclk runs at the shift
# period in phase with clk.
create_clock -name aclk -period $period [get_ports aclk]
set_clock_uncertainty -setup 0.225 [get_clocks aclk]
set_clock_uncertainty -hold 0.05 [get_clocks aclk]
# As in functional mode, aclk's rising edges may lie up to 0.1 ns either
# side of clk's at the block's pins, which the uncertainty between the two
# clocks takes in, each way.
set_clock_uncertainty -from [get_clocks aclk] -to [get_clocks clk] -setup [expr {0.225 + 0.1}]
set_clock_uncertainty -from [get_clocks aclk] -to [get_clocks clk] -hold [expr {0.05 + 0.1}]
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks aclk] -setup [expr {0.225 + 0.1}]
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks aclk] -hold [expr {0.05 + 0.1}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# Shift: the scan muxes select SCD, every clock gate is held open and
# scan_mode takes the reset synchronizers out of the path.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival aclk]

# AFE data, valid and receive gate
set_input_delay {*}$core -max 3.0 [get_ports {afe_data[*] afe_valid afe_gate}]
set_input_delay {*}$core -min 0.0 [get_ports {afe_data[*] afe_valid afe_gate}]

# serializer stream
set_output_delay {*}$core -max 3.4 [get_ports {ser_data[*] ser_valid ser_first}]
set_output_delay {*}$core -min 0.0 [get_ports {ser_data[*] ser_valid ser_first}]

# AXI4-Lite on aclk, with the functional budgets
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi -max 7.5 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 7.5 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# scan chains, which start and end in the clk domain
set_input_delay {*}$core -max 3.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 3.4 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# resets
# With the synchronizers bypassed, rst_n and aresetn reach every flop's reset
# and the synchronously cleared flops' data directly. The bound keeps their
# changes within half a shift period, and hold does not apply to an
# asynchronous input.
set_max_delay [expr {$period / 2}] -ignore_clock_latency -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]
