module ctp_tile_output
  import ctp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic capture,
  input  logic [ET_W-1:0] seed_threshold,
  input  logic [ET_W-1:0] isolation_threshold,
  input  logic [ROWS-1:0][COLUMNS-1:0][ET_W-1:0] cluster,
  input  logic [ROWS-1:0][COLUMNS-1:0][ET_W-1:0] isolation,
  input  logic [ROWS-1:0][COLUMNS-1:0] local_maximum,
  input  logic [ROWS-1:0][COLUMNS-1:0] electromagnetic,
  output logic code_valid,
  output logic code_start,
  output logic [CODE_BEAT_W-1:0] code_data
);

  logic [ROWS-1:0][CODE_BEAT_W-1:0] row_code;
  logic [CODE_BEAT_W-1:0] slot [ROWS];
  logic [1:0] beats_left;
  logic shift;
  logic slot_clk;

  // tower codes
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
      logic candidate;
      logic isolated;
      logic [1:0] kind;
      logic [ET_W-1:0] et;

      assign candidate = local_maximum[r][c] && (cluster[r][c] >= seed_threshold);
      assign isolated = candidate && (isolation[r][c] <= isolation_threshold);
      assign et = candidate ? cluster[r][c] : '0;

      always_comb begin
        if (!candidate) begin
          kind = 2'd0;
        end else if (cluster[r][c] == ET_W'(ET_MAX)) begin
          kind = 2'd3;
        end else if (electromagnetic[r][c]) begin
          kind = 2'd1;
        end else begin
          kind = 2'd2;
        end
      end

      assign row_code[r][c*CODE_W +: CODE_W] = {kind, isolated, et};
    end
  end

  // code registers, row 0 in front
  // The last slot also reloads at every shift. Its row has moved on by then, and
  // the gate is shared with the other slots.
  assign shift = (beats_left != 2'd0);

  ctp_clock_gate u_slot_gate (
    .clk(clk),
    .enable(capture || shift),
    .test_enable(scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    for (int r = 0; r < ROWS - 1; r++) begin
      slot[r] <= capture ? row_code[r] : slot[r+1];
    end
    slot[ROWS-1] <= row_code[ROWS-1];
  end

  assign code_data = slot[0];

  // beat control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
      code_start <= 1'b0;
      beats_left <= '0;
    end else if (capture) begin
      code_valid <= 1'b1;
      code_start <= 1'b1;
      beats_left <= 2'(ROWS - 1);
    end else begin
      code_valid <= shift;
      code_start <= 1'b0;
      beats_left <= shift ? beats_left - 2'd1 : beats_left;
    end
  end

endmodule
