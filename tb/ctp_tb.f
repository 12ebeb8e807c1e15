rtl/ctp_pkg.sv
rtl/ctp_accept.sv
rtl/ctp_clock_gate.sv
rtl/ctp_config.sv
rtl/ctp_core.sv
rtl/ctp_feeder.sv
rtl/ctp_halo.sv
rtl/ctp_latency_buffer.sv
rtl/ctp_pe.sv
rtl/ctp_readout.sv
rtl/ctp_reset_sync.sv
rtl/ctp_result_out.sv
rtl/ctp_ring.sv
rtl/ctp_sequencer.sv
rtl/ctp_sort.sv
rtl/ctp_sort_merge.sv
rtl/ctp_sort_network.sv
rtl/ctp_sort_rank.sv
rtl/ctp_sram_sp.sv
rtl/ctp_sram_tp.sv
rtl/ctp_sync.sv
rtl/ctp_tile.sv
rtl/ctp_tile_input.sv
rtl/ctp_tile_output.sv
rtl/ctp_tile_ring.sv
+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
tb/models/sg13g2_slgcp_1.v
tb/ctp_tb.sv
