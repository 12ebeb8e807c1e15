module ctp_tile_input
  import ctp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic beat_valid,
  input  logic beat_start,
  input  logic [BEAT_W-1:0] beat_data,
  output logic load,
  output logic [EVENT_W-1:0] event_data
);

  logic receiving;
  logic [1:0] beat_count;
  logic first_beat;
  logic next_beat;
  logic [BEATS-2:0] stage_enable;
  logic [BEATS-2:0] stage_clk;

  // beat tracking
  assign first_beat = beat_valid && beat_start;
  assign next_beat = beat_valid && !beat_start && receiving;
  assign load = next_beat && (beat_count == 2'(BEATS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      beat_count <= '0;
    end else if (first_beat) begin
      receiving <= 1'b1;
      beat_count <= 2'd1;
    end else if (load) begin
      receiving <= 1'b0;
      beat_count <= '0;
    end else if (next_beat) begin
      beat_count <= beat_count + 2'd1;
    end
  end

  // staging of beats 0 to 2
  for (genvar b = 0; b < BEATS - 1; b++) begin : g_stage
    logic [BEAT_W-1:0] stage;

    if (b == 0) begin : g_first
      assign stage_enable[b] = first_beat;
    end else begin : g_later
      assign stage_enable[b] = next_beat && (beat_count == 2'(b));
    end

    ctp_clock_gate u_stage_gate (
      .clk(clk),
      .enable(stage_enable[b]),
      .test_enable(scan_en),
      .gated_clk(stage_clk[b])
    );

    always_ff @(posedge stage_clk[b]) begin
      stage <= beat_data;
    end

    assign event_data[b*BEAT_W +: BEAT_W] = stage;
  end

  // beat 3 straight from the port register
  assign event_data[(BEATS-1)*BEAT_W +: BEAT_W] = beat_data;

endmodule
