module ctp_feeder
  import ctp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic tower_valid,
  input  logic tower_start,
  input  logic [BEAT_W-1:0] tower_data,
  input  logic [GRID_TOWERS-1:0] tower_mask,
  output logic [3:0] feed_valid,
  output logic [3:0] feed_start,
  output logic [3:0] feed_last,
  output logic [BEAT_W-1:0] feed_data,
  output logic beat_start,
  output logic event_open,
  output logic [3:0] tile_busy,
  output logic [EVENT_NUMBER_W-1:0] event_number,
  output logic [COUNTER_W-1:0] frame_errors,
  output logic total_valid,
  output logic [TOTAL_W-1:0] total_et
);

  localparam int BEAT_BYTES = BEAT_W / 8;
  localparam int GROUP_BYTES = 6;
  localparam int GROUPS = (BEAT_BYTES + GROUP_BYTES - 1) / GROUP_BYTES;
  localparam int PARTIAL_W = $clog2(GROUP_BYTES * 255 + 1);

  function automatic logic region_byte(int beat, int index);
    int tower;
    int x;
    int y;
    tower = (beat * BEAT_BYTES + index) / 2;
    x = tower % GRID_COLUMNS;
    y = tower / GRID_COLUMNS;
    return (x >= 1) && (x <= COLUMNS) && (y >= 1) && (y <= ROWS);
  endfunction

  // input register
  logic in_valid;
  logic in_start;
  logic [BEAT_W-1:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_start <= 1'b0;
    end else begin
      in_valid <= tower_valid;
      in_start <= tower_start;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= tower_data;
  end

  // framing
  logic [1:0] beat_count;
  logic continue_beat;
  logic stray_beat;
  logic restart_beat;
  logic beat_accepted;
  logic [1:0] beat_index;
  logic beat_last;
  logic frame_error;
  logic [1:0] tile;

  assign beat_start = in_valid & in_start;
  assign continue_beat = in_valid & ~in_start & event_open;
  assign stray_beat = in_valid & ~in_start & ~event_open;
  assign restart_beat = beat_start & event_open;
  assign beat_accepted = beat_start | continue_beat;
  assign beat_index = beat_start ? 2'd0 : beat_count;
  assign beat_last = continue_beat & (beat_count == 2'd3);
  assign frame_error = stray_beat | restart_beat;
  assign tile = event_number[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_open <= 1'b0;
      beat_count <= 2'd0;
      event_number <= '0;
    end else if (beat_start) begin
      event_open <= 1'b1;
      beat_count <= 2'd1;
    end else if (beat_last) begin
      event_open <= 1'b0;
      beat_count <= 2'd0;
      event_number <= event_number + 1'b1;
    end else if (continue_beat) begin
      beat_count <= beat_count + 1'b1;
    end
  end

  // framing error count, clocked only to count
  logic error_clk;

  ctp_clock_gate u_error_gate (
    .clk(clk),
    .enable(frame_error && (frame_errors != '1)),
    .test_enable(scan_en),
    .gated_clk(error_clk)
  );

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_errors <= '0;
    end else begin
      frame_errors <= frame_errors + 1'b1;
    end
  end

  // tile rotation
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      feed_valid[t] = beat_accepted & (tile == t[1:0]);
      feed_start[t] = beat_start & (tile == t[1:0]);
      feed_last[t] = beat_last & (tile == t[1:0]);
      tile_busy[t] = (event_open | in_valid) & (tile == t[1:0]);
    end
  end

  // masks of each beat position
  logic [3:0][BEAT_BYTES-1:0] beat_mask;
  logic [3:0][BEAT_BYTES-1:0] beat_region;
  logic [BEAT_BYTES-1:0] byte_mask;
  logic [BEAT_BYTES-1:0] byte_region;

  for (genvar b = 0; b < 4; b++) begin : g_beat
    for (genvar j = 0; j < BEAT_BYTES; j++) begin : g_byte
      assign beat_mask[b][j] = tower_mask[(b * BEAT_BYTES + j) / 2];
      assign beat_region[b][j] = region_byte(b, j);
    end
  end

  assign byte_mask = beat_mask[beat_index];
  assign byte_region = beat_region[beat_index] & ~byte_mask;

  for (genvar j = 0; j < BEAT_BYTES; j++) begin : g_mask
    assign feed_data[8*j+7:8*j] = byte_mask[j] ? 8'd0 : in_data[8*j+7:8*j];
  end

  // region sum of the beat in groups
  logic [GROUPS-1:0][PARTIAL_W-1:0] group_sum;
  logic [GROUPS-1:0][PARTIAL_W-1:0] partial;
  logic part_valid;
  logic part_first;
  logic part_last;

  always_comb begin
    group_sum = '0;
    for (int j = 0; j < BEAT_BYTES; j++) begin
      if (byte_region[j]) begin
        group_sum[j / GROUP_BYTES] = group_sum[j / GROUP_BYTES] + PARTIAL_W'(in_data[8*j+:8]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      part_first <= 1'b0;
      part_last <= 1'b0;
    end else begin
      part_valid <= beat_accepted;
      part_first <= beat_start;
      part_last <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    partial <= group_sum;
  end

  // total Et
  logic [TOTAL_W-1:0] beat_sum;
  logic [TOTAL_W-1:0] total_next;

  always_comb begin
    beat_sum = '0;
    for (int g = 0; g < GROUPS; g++) begin
      beat_sum = beat_sum + TOTAL_W'(partial[g]);
    end
  end

  assign total_next = (part_first ? '0 : total_et) + beat_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
      total_et <= '0;
    end else begin
      total_valid <= part_valid & part_last;
      if (part_valid) begin
        total_et <= total_next;
      end
    end
  end

endmodule
