# clocks
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan shift
# scan_en is 1 so that every flip-flop takes the chain and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# test_mode is 1 as at the top, where it bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

# drive, load and variation
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# clk: feed, apply, codes and released reset
# The data ports keep their functional budgets while the chains shift at 20 MHz.
set core_clock [at_mean_arrival clk]
set core_inputs [get_ports {feed_* cfg_apply rst_n}]
set core_outputs [get_ports code_*]
set_input_delay {*}$core_clock -max 4.5 $core_inputs
set_input_delay {*}$core_clock -min 0.1 $core_inputs
set_output_delay {*}$core_clock -max 4.5 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# clk chains
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_clock -max 20.0 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.1 $core_scan_inputs
set_output_delay {*}$core_clock -max 20.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs

# ring_clk: segment and released ring reset
set ring_clock [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_shift ring_in ring_rst_n}]
set_input_delay {*}$ring_clock -max 30.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.1 $ring_inputs
set_output_delay {*}$ring_clock -max 30.0 [get_ports ring_out]
set_output_delay {*}$ring_clock -min 0.0 [get_ports ring_out]

# ring_clk chain
set_input_delay {*}$ring_clock -max 20.0 [get_ports {scan_in[4]}]
set_input_delay {*}$ring_clock -min 0.1 [get_ports {scan_in[4]}]
set_output_delay {*}$ring_clock -max 20.0 [get_ports {scan_out[4]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[4]}]

# ring_commit
# The crossing into the synchronizer is bounded at 7.5 ns below. The top's wire from
# ctp_ring takes 4.5 ns of it, so ring_commit counts as arriving 4.5 ns after ring_clk.
set_input_delay {*}$ring_clock -max 4.5 [get_ports ring_commit]
set_input_delay {*}$ring_clock -min 0.1 [get_ports ring_commit]

# ring to core
# ring_commit enters through ctp_sync, and the shadow copies the segment only while the
# synchronized ring_commit is high and the segment holds still. Bound both at one clk period.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# held data has no hold requirement across the asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
