module ctp_result_out
  import ctp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic record_valid,
  input  logic [RECORD_W-1:0] record_data,
  output logic result_valid,
  output logic result_start,
  output logic [RESULT_BEAT_W-1:0] result_data
);

  // record stage
  logic hold_clk;
  logic hold_valid;
  logic [BEATS-1:0][RESULT_BEAT_W-1:0] hold_data;

  ctp_clock_gate u_hold_gate (
    .clk(clk),
    .enable(record_valid),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= record_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= record_valid;
    end
  end

  // beat output registers
  logic sending;
  logic [1:0] beat;
  logic [1:0] beat_next;

  always_comb begin
    if (hold_valid) begin
      beat_next = 2'd0;
    end else if (sending) begin
      beat_next = beat + 1'b1;
    end else begin
      beat_next = beat;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      beat <= '0;
      result_valid <= 1'b0;
      result_start <= 1'b0;
      result_data <= '0;
    end else begin
      result_valid <= hold_valid | sending;
      result_start <= hold_valid;
      if (hold_valid || sending) begin
        beat <= beat_next;
        sending <= (beat_next != 2'd3);
        result_data <= hold_data[beat_next];
      end
    end
  end

  // records come at least four cycles apart, so the beats never overlap; in shift every clock gate
  // is open and every flip-flop takes scan data, so this holds in func alone
  assert property (@(posedge clk) disable iff (!rst_n || scan_en) hold_valid |-> !sending);

endmodule
