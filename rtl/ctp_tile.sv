module ctp_tile
  import ctp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic feed_valid,
  input  logic feed_start,
  input  logic [BEAT_W-1:0] feed_data,
  input  logic cfg_apply,
  output logic code_valid,
  output logic code_start,
  output logic [CODE_BEAT_W-1:0] code_data,
  input  logic ring_shift,
  input  logic ring_commit,
  input  logic ring_in,
  output logic ring_out,
  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic test_mode,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  // size checks
  if (ROWS != BEATS) begin : g_row_beat_check
    $error("one code beat carries one row, so ROWS must equal BEATS");
  end
  if (BEATS != 4) begin : g_beat_count_check
    $error("the beat counters are two bits wide");
  end

  logic beat_valid;
  logic beat_start;
  logic apply_request;
  logic [BEAT_W-1:0] beat_data;
  logic feed_clk;
  logic load;
  logic [EVENT_W-1:0] event_data;
  logic [TILE_SEGMENT_W-1:0] segment;
  logic commit;
  logic [COLUMNS-1:0][7:0] operand_a;
  logic [COLUMNS-1:0][7:0] operand_b;
  logic [COLUMNS-1:0][3:0] compare_register;
  logic [COLUMNS-1:0] compare_greater;
  logic [COLUMNS-1:0] flag_f_load;
  logic [COLUMNS-1:0] flag_f_and;
  logic [COLUMNS-1:0] flag_g_load;
  logic [COLUMNS-1:0] out_sum;
  logic [COLUMNS-1:0] out_register;
  logic [COLUMNS-1:0] out_pass;
  logic [COLUMNS-1:0][3:0] register_write;
  logic [COLUMNS-1:0] output_write;
  logic [COLUMNS-1:0] halo_take_et;
  logic [COLUMNS-1:0][3:0] register_clk;
  logic [COLUMNS-1:0] output_clk;
  logic [COLUMNS-1:0] flag_g_clk;
  logic halo_et_clk;
  logic code_capture;
  logic [ET_W-1:0] seed_threshold;
  logic [ET_W-1:0] isolation_threshold;
  logic [ROWS-1:0][COLUMNS-1:0][ET_W-1:0] cluster;
  logic [ROWS-1:0][COLUMNS-1:0][ET_W-1:0] isolation;
  logic [ROWS-1:0][COLUMNS-1:0] local_maximum;
  logic [ROWS-1:0][COLUMNS-1:0] electromagnetic;
  logic [ET_W-1:0] grid_out [GRID_ROWS+2][GRID_COLUMNS+2];

  // port registers
  ctp_clock_gate u_feed_gate (
    .clk(clk),
    .enable(feed_valid),
    .test_enable(scan_en),
    .gated_clk(feed_clk)
  );

  always_ff @(posedge feed_clk) begin
    beat_data <= feed_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_start <= 1'b0;
      apply_request <= 1'b0;
    end else begin
      beat_valid <= feed_valid;
      beat_start <= feed_start;
      apply_request <= cfg_apply;
    end
  end

  // staging and load
  ctp_tile_input u_input (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_start(beat_start),
    .beat_data(beat_data),
    .load(load),
    .event_data(event_data)
  );

  // ring segment
  ctp_tile_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_shift(ring_shift),
    .ring_commit(ring_commit),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .segment(segment),
    .commit(commit)
  );

  // program and configuration
  ctp_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(load),
    .apply_with_event(apply_request && beat_valid && beat_start),
    .apply_alone(apply_request && !beat_valid),
    .commit(commit),
    .segment(segment),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .compare_register(compare_register),
    .compare_greater(compare_greater),
    .flag_f_load(flag_f_load),
    .flag_f_and(flag_f_and),
    .flag_g_load(flag_g_load),
    .out_sum(out_sum),
    .out_register(out_register),
    .out_pass(out_pass),
    .register_write(register_write),
    .output_write(output_write),
    .halo_take_et(halo_take_et),
    .code_capture(code_capture),
    .seed_threshold(seed_threshold),
    .isolation_threshold(isolation_threshold)
  );

  // column clock gates
  // R0 and R1 also open at the load, which wins over a step write in the same cycle.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column_gate
    for (genvar k = 0; k < 4; k++) begin : g_register
      ctp_clock_gate u_register_gate (
        .clk(clk),
        .enable(register_write[c][k] || (load && (k < 2))),
        .test_enable(scan_en),
        .gated_clk(register_clk[c][k])
      );
    end

    ctp_clock_gate u_output_gate (
      .clk(clk),
      .enable(output_write[c]),
      .test_enable(scan_en),
      .gated_clk(output_clk[c])
    );

    ctp_clock_gate u_flag_g_gate (
      .clk(clk),
      .enable(flag_g_load[c]),
      .test_enable(scan_en),
      .gated_clk(flag_g_clk[c])
    );
  end

  ctp_clock_gate u_halo_et_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(halo_et_clk)
  );

  // element and halo grid
  // grid_out holds the output register of position (x, y) at [y+1][x+1], with a
  // border of zeros for neighbours outside the grid.
  for (genvar x = 0; x < GRID_COLUMNS + 2; x++) begin : g_border_column
    assign grid_out[0][x] = '0;
    assign grid_out[GRID_ROWS+1][x] = '0;
  end

  for (genvar y = 1; y <= GRID_ROWS; y++) begin : g_border_row
    assign grid_out[y][0] = '0;
    assign grid_out[y][GRID_COLUMNS+1] = '0;
  end

  for (genvar y = 0; y < GRID_ROWS; y++) begin : g_y
    for (genvar x = 0; x < GRID_COLUMNS; x++) begin : g_x
      localparam int TOWER = y * GRID_COLUMNS + x;
      localparam int COLUMN = (x == 0) ? 0 : ((x > COLUMNS) ? COLUMNS - 1 : x - 1);

      if (x >= 1 && x <= COLUMNS && y >= 1 && y <= ROWS) begin : g_element
        ctp_pe u_pe (
          .clk(clk),
          .register_clk(register_clk[COLUMN]),
          .output_clk(output_clk[COLUMN]),
          .flag_g_clk(flag_g_clk[COLUMN]),
          .load(load),
          .em(event_data[TOWER*TOWER_W +: 8]),
          .had(event_data[TOWER*TOWER_W+8 +: 8]),
          .north(grid_out[y+2][x+1]),
          .east(grid_out[y+1][x+2]),
          .south(grid_out[y][x+1]),
          .west(grid_out[y+1][x]),
          .operand_a(operand_a[COLUMN]),
          .operand_b(operand_b[COLUMN]),
          .compare_register(compare_register[COLUMN]),
          .compare_greater(compare_greater[COLUMN]),
          .flag_f_load(flag_f_load[COLUMN]),
          .flag_f_and(flag_f_and[COLUMN]),
          .out_sum(out_sum[COLUMN]),
          .out_register(out_register[COLUMN]),
          .out_pass(out_pass[COLUMN]),
          .out_value(grid_out[y+1][x+1]),
          .r2(cluster[y-1][x-1]),
          .r3(isolation[y-1][x-1]),
          .flag_f(local_maximum[y-1][x-1]),
          .flag_g(electromagnetic[y-1][x-1])
        );
      end else begin : g_halo
        ctp_halo u_halo (
          .et_clk(halo_et_clk),
          .output_clk(output_clk[COLUMN]),
          .em(event_data[TOWER*TOWER_W +: 8]),
          .had(event_data[TOWER*TOWER_W+8 +: 8]),
          .north(grid_out[y+2][x+1]),
          .east(grid_out[y+1][x+2]),
          .south(grid_out[y][x+1]),
          .west(grid_out[y+1][x]),
          .operand_direction(operand_a[COLUMN][7:4]),
          .take_et(halo_take_et[COLUMN]),
          .out_value(grid_out[y+1][x+1])
        );
      end
    end
  end

  // codes
  ctp_tile_output u_output (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .capture(code_capture),
    .seed_threshold(seed_threshold),
    .isolation_threshold(isolation_threshold),
    .cluster(cluster),
    .isolation(isolation),
    .local_maximum(local_maximum),
    .electromagnetic(electromagnetic),
    .code_valid(code_valid),
    .code_start(code_start),
    .code_data(code_data)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
