# clocks
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan shift
# scan_en is 1 so that every flip-flop takes the chain and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# test_mode is 1 so that the reset ports reach the reset pins past the synchronizers
set_case_analysis 1 [get_ports test_mode]

# drive, load and variation
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# tower input
# The data ports keep their functional budgets while the chains shift at 20 MHz.
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max 3.0 [get_ports tower_*]
set_input_delay {*}$core_clock -min 0.1 [get_ports tower_*]

# result output
set_output_delay {*}$core_clock -max 3.75 [get_ports result_*]
set_output_delay {*}$core_clock -min 0.0 [get_ports result_*]

# accept input
set_input_delay {*}$core_clock -max 3.4 [get_ports accept_*]
set_input_delay {*}$core_clock -min 0.1 [get_ports accept_*]

# readout
set_input_delay {*}$core_clock -max 3.0 [get_ports readout_ready]
set_input_delay {*}$core_clock -min 0.1 [get_ports readout_ready]
set_output_delay {*}$core_clock -max 3.0 [get_ports {readout_valid readout_last readout_data*}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {readout_valid readout_last readout_data*}]

# clk chains
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max 20.0 [get_ports $core_scan_inputs]
set_input_delay {*}$core_clock -min 0.1 [get_ports $core_scan_inputs]
set_output_delay {*}$core_clock -max 20.0 [get_ports $core_scan_outputs]
set_output_delay {*}$core_clock -min 0.0 [get_ports $core_scan_outputs]

# ring port
set ring_clock [at_mean_arrival ring_clk]
set_input_delay {*}$ring_clock -max 20.0 [get_ports {ring_shift ring_update ring_in}]
set_input_delay {*}$ring_clock -min 0.1 [get_ports {ring_shift ring_update ring_in}]
set_output_delay {*}$ring_clock -max 20.0 [get_ports ring_out]
set_output_delay {*}$ring_clock -min 0.0 [get_ports ring_out]

# ring_clk chain
set_input_delay {*}$ring_clock -max 20.0 [get_ports {scan_in[20]}]
set_input_delay {*}$ring_clock -min 0.1 [get_ports {scan_in[20]}]
set_output_delay {*}$ring_clock -max 20.0 [get_ports {scan_out[20]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[20]}]

# resets
# rst_n and ring_rst_n are asserted asynchronously and, with the synchronizers bypassed
# by test_mode, reach every reset pin. Bound them like a crossing.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# the bound above replaces the hold check of an asynchronous input
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring to core
# ring_commit enters ctp_config and every tile through a synchronizer, and the
# configuration segment is copied only while the synchronized ring_commit is high and the
# segment holds still.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# held data has no hold requirement across the asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# core to ring
# The acknowledgment enters ctp_ring through a synchronizer, and the status words are
# loaded only on the synchronized acknowledgment, after they were captured.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# held data has no hold requirement across the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
