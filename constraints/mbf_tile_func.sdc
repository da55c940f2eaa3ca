# Beam tile, functional mode

set period 7.5

# clk
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# Shift is off in functional operation: the scan muxes select D and the
# clock gates follow their enables alone.
set_case_analysis 0 [get_ports scan_en]

# port drivers and loads
# Timing views for the top are written without the drivers, because the top
# drives these pins with its own cells.
if {![info exists ::env(ABSTRACT_VIEW)]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# port budgets from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# feed, configuration and scan inputs, registered at the pins
set registered [get_ports {feed_data[*] feed_beat[*] feed_valid feed_start cfg_write cfg_read cfg_addr[*] cfg_wdata[*] scan_in[*]}]
set_input_delay {*}$outside -max 3.0 $registered
set_input_delay {*}$outside -min 0.0 $registered

# feed_advance drives the clock-gate enables directly
set_input_delay {*}$outside -max 1.5 [get_ports feed_advance]
set_input_delay {*}$outside -min 0.0 [get_ports feed_advance]

# rst_n comes from the top's reset synchronizer, which changes on clk edges,
# so its assertion and release are timed like a registered input (recovery
# and removal at every flop).
set_input_delay {*}$outside -max 3.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# sums, read data and scan outputs leave within 1.5 ns
set_output_delay {*}$outside -max [expr {$period - 1.5}] [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
