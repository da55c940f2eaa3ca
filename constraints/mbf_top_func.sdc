# Hongze-MBF top, functional mode

set period 7.5

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# aclk, the chip's divide-by-two of clk
# Its rising edges line up with every other rising edge of clk, so both
# clocks are timed together and the handoff registers need no exception.
create_clock -name aclk -period [expr {2 * $period}] -waveform [list 0 $period] [get_ports aclk]
set_clock_uncertainty -setup 0.225 [get_clocks aclk]
set_clock_uncertainty -hold 0.05 [get_clocks aclk]
# The interface allows aclk's rising edges to lie up to 0.1 ns either side
# of clk's at the block's pins, since the chip's divider adds its own delay.
# That offset is added to the uncertainty of every path between the two
# clocks, each way, for setup and for hold. A range of source latency on
# aclk would model it too, but would also count 0.2 ns against the aclk
# output ports, whose outside budgets already follow aclk itself.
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
# Functional operation: the scan muxes select D, the clock gates follow their
# enables and the reset synchronizers are in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# AXI4-Lite on aclk, half of its period outside the block each way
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
# rst_n and aresetn are asynchronous and reach only the first stage of their
# two-flop synchronizers on aclk. The bound keeps each pin's change within one
# clk period of that stage, and hold does not apply to an asynchronous input.
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]
