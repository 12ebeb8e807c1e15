module ctp_core
  import ctp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic tower_valid,
  input  logic tower_start,
  input  logic [BEAT_W-1:0] tower_data,
  output logic result_valid,
  output logic result_start,
  output logic [RESULT_BEAT_W-1:0] result_data,
  input  logic accept_valid,
  input  logic [EVENT_NUMBER_W-1:0] accept_event,
  output logic readout_valid,
  output logic readout_last,
  output logic [31:0] readout_data,
  input  logic readout_ready,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_shift,
  input  logic ring_update,
  input  logic ring_in,
  output logic ring_out,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [CORE_SCAN_CHAINS-1:0] scan_in,
  output logic [CORE_SCAN_CHAINS-1:0] scan_out
);

  // size checks
  if (BEAT_W * BEATS != EVENT_W) begin : g_beat_check
    $error("four beats must carry the whole event");
  end
  if (CODE_BEAT_W * BEATS != TOWERS * CODE_W) begin : g_code_beat_check
    $error("four code beats must carry every tower's code");
  end
  if ((1 << POSITION_W) < TOWERS) begin : g_position_check
    $error("positions must be unique");
  end
  if ((1 << TOTAL_W) <= TOWERS * 510) begin : g_total_check
    $error("the total Et must hold the largest region sum exactly");
  end
  if (RECORD_W < RECORD_USED_W || RECORD_W % 32 != 0) begin : g_record_check
    $error("the record must hold its fields in whole 32-bit words");
  end
  if (RESULT_BEAT_W * BEATS != RECORD_W) begin : g_result_beat_check
    $error("the result beats must hold the whole record");
  end
  if (BUFFER_RECORD_W < RECORD_USED_W + EVENT_NUMBER_W || WORDS * 32 != BUFFER_RECORD_W) begin : g_word_check
    $error("the SRAM words must hold the whole record and its event number");
  end

  // resets
  logic core_rst_n;
  logic ring_reset_n;
  logic core_ring_rst_n;
  logic ring_mask_rst_n;
  logic core_ring_mask_rst_n;

  ctp_reset_sync u_core_reset (
    .clk(clk),
    .async_rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n(core_rst_n),
    .mask_rst_n()
  );

  ctp_reset_sync u_ring_reset (
    .clk(ring_clk),
    .async_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_n(ring_reset_n),
    .mask_rst_n(ring_mask_rst_n)
  );

  // the core reset also reaches the commit handshake on ring_clk
  ctp_reset_sync u_core_ring_reset (
    .clk(ring_clk),
    .async_rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n(core_ring_rst_n),
    .mask_rst_n(core_ring_mask_rst_n)
  );

  // feeder
  logic [GRID_TOWERS-1:0] tower_mask;
  logic [3:0] feed_valid;
  logic [3:0] feed_start;
  logic [3:0] feed_last;
  logic [BEAT_W-1:0] feed_data;
  logic beat_start;
  logic event_open;
  logic [3:0] tile_busy;
  logic [EVENT_NUMBER_W-1:0] event_number;
  logic [COUNTER_W-1:0] frame_errors;
  logic total_valid;
  logic [TOTAL_W-1:0] total_et;

  ctp_feeder u_feeder (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .tower_valid(tower_valid),
    .tower_start(tower_start),
    .tower_data(tower_data),
    .tower_mask(tower_mask),
    .feed_valid(feed_valid),
    .feed_start(feed_start),
    .feed_last(feed_last),
    .feed_data(feed_data),
    .beat_start(beat_start),
    .event_open(event_open),
    .tile_busy(tile_busy),
    .event_number(event_number),
    .frame_errors(frame_errors),
    .total_valid(total_valid),
    .total_et(total_et)
  );

  // configuration
  logic ring_commit;
  logic [TOP_CONFIG_W-1:0] top_config;
  logic commit_ack;
  logic [STATUS_W-2:0] status_capture;
  logic accept_enable;
  logic [3:0] cfg_apply;
  logic [COUNTER_W-1:0] window_drops;
  logic [COUNTER_W-1:0] queue_drops;

  ctp_config u_config (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ring_commit(ring_commit),
    .ring_config(top_config),
    .commit_ack(commit_ack),
    .status_capture(status_capture),
    .beat_start(beat_start),
    .event_open(event_open),
    .feed_start(feed_start),
    .feed_last(feed_last),
    .tile_busy(tile_busy),
    .event_number(event_number),
    .frame_errors(frame_errors),
    .window_drops(window_drops),
    .queue_drops(queue_drops),
    .tower_mask(tower_mask),
    .accept_enable(accept_enable),
    .cfg_apply(cfg_apply)
  );

  // ring
  logic tile_shift;
  logic tile_ring_rst_n;
  logic [4:0] tile_ring;

  ctp_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .ring_mask_rst_n(ring_mask_rst_n),
    .core_rst_n(core_ring_rst_n),
    .core_mask_rst_n(core_ring_mask_rst_n),
    .scan_en(scan_en),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .tile_shift(tile_shift),
    .tile_keep(tile_ring_rst_n),
    .ring_commit(ring_commit),
    .tile_ring_in(tile_ring[0]),
    .tile_ring_out(tile_ring[4]),
    .top_config(top_config),
    .commit_ack(commit_ack),
    .status_capture(status_capture)
  );

  // tiles
  logic [3:0] code_valid;
  logic [3:0] code_start;
  logic [3:0][CODE_BEAT_W-1:0] code_data;
  logic [4:0] tile_scan;

  assign tile_scan[0] = scan_in[20];

  ctp_tile u_tile0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(tile_ring_rst_n),
    .feed_valid(feed_valid[0]),
    .feed_start(feed_start[0]),
    .feed_data(feed_data),
    .cfg_apply(cfg_apply[0]),
    .code_valid(code_valid[0]),
    .code_start(code_start[0]),
    .code_data(code_data[0]),
    .ring_shift(tile_shift),
    .ring_commit(ring_commit),
    .ring_in(tile_ring[0]),
    .ring_out(tile_ring[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({tile_scan[0], scan_in[3:0]}),
    .scan_out({tile_scan[1], scan_out[3:0]})
  );

  ctp_tile u_tile1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(tile_ring_rst_n),
    .feed_valid(feed_valid[1]),
    .feed_start(feed_start[1]),
    .feed_data(feed_data),
    .cfg_apply(cfg_apply[1]),
    .code_valid(code_valid[1]),
    .code_start(code_start[1]),
    .code_data(code_data[1]),
    .ring_shift(tile_shift),
    .ring_commit(ring_commit),
    .ring_in(tile_ring[1]),
    .ring_out(tile_ring[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({tile_scan[1], scan_in[7:4]}),
    .scan_out({tile_scan[2], scan_out[7:4]})
  );

  ctp_tile u_tile2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(tile_ring_rst_n),
    .feed_valid(feed_valid[2]),
    .feed_start(feed_start[2]),
    .feed_data(feed_data),
    .cfg_apply(cfg_apply[2]),
    .code_valid(code_valid[2]),
    .code_start(code_start[2]),
    .code_data(code_data[2]),
    .ring_shift(tile_shift),
    .ring_commit(ring_commit),
    .ring_in(tile_ring[2]),
    .ring_out(tile_ring[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({tile_scan[2], scan_in[11:8]}),
    .scan_out({tile_scan[3], scan_out[11:8]})
  );

  ctp_tile u_tile3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(tile_ring_rst_n),
    .feed_valid(feed_valid[3]),
    .feed_start(feed_start[3]),
    .feed_data(feed_data),
    .cfg_apply(cfg_apply[3]),
    .code_valid(code_valid[3]),
    .code_start(code_start[3]),
    .code_data(code_data[3]),
    .ring_shift(tile_shift),
    .ring_commit(ring_commit),
    .ring_in(tile_ring[3]),
    .ring_out(tile_ring[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({tile_scan[3], scan_in[15:12]}),
    .scan_out({tile_scan[4], scan_out[15:12]})
  );

  // top chains are stitched after placement
  logic [3:0] unused_scan_in;

  assign unused_scan_in = scan_in[19:16];
  assign scan_out[19:16] = '0;
  assign scan_out[20] = tile_scan[4];

  // sort network
  logic record_valid;
  logic [RECORD_W-1:0] record_data;
  logic [EVENT_NUMBER_W-1:0] record_event;

  ctp_sort #(
    .CLOCK_GATES(1'b1)
  ) u_sort (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .code_valid(code_valid),
    .code_start(code_start),
    .code_data(code_data),
    .total_valid(total_valid),
    .total_et(total_et),
    .record_valid(record_valid),
    .record_data(record_data),
    .record_event(record_event)
  );

  // result port
  ctp_result_out u_result_out (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .record_valid(record_valid),
    .record_data(record_data),
    .result_valid(result_valid),
    .result_start(result_start),
    .result_data(result_data)
  );

  // latency buffer and accepts
  logic record_write;
  logic read_request;
  logic [BUFFER_ADDRESS_W-1:0] read_address;
  logic read_valid;
  logic [BUFFER_RECORD_W-1:0] read_data;
  logic record_room;

  ctp_latency_buffer u_latency_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .record_valid(record_valid),
    .record_data(record_data),
    .record_event(record_event),
    .record_write(record_write),
    .read_request(read_request),
    .read_address(read_address),
    .read_valid(read_valid),
    .read_data(read_data)
  );

  ctp_accept #(
    .CLOCK_GATES(1'b1)
  ) u_accept (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .accept_valid(accept_valid),
    .accept_event(accept_event),
    .accept_enable(accept_enable),
    .record_write(record_write),
    .record_room(record_room),
    .read_request(read_request),
    .read_address(read_address),
    .window_drops(window_drops),
    .queue_drops(queue_drops)
  );

  // readout
  ctp_readout u_readout (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .record_reserve(read_request),
    .record_room(record_room),
    .record_valid(read_valid),
    .record_data(read_data),
    .readout_valid(readout_valid),
    .readout_last(readout_last),
    .readout_data(readout_data),
    .readout_ready(readout_ready)
  );

endmodule
