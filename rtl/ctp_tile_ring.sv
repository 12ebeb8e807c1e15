module ctp_tile_ring
  import ctp_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_shift,
  input  logic ring_commit,
  input  logic ring_in,
  output logic ring_out,
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic [TILE_SEGMENT_W-1:0] segment,
  output logic commit
);

  logic clear;
  logic segment_clk;

  // The segment has no asynchronous reset. ring_rst_n comes from a ring_clk
  // register at the top that already holds it high during a commit.
  assign clear = !ring_rst_n;

  ctp_clock_gate u_segment_gate (
    .clk(ring_clk),
    .enable(ring_shift || clear),
    .test_enable(scan_en),
    .gated_clk(segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    if (clear) begin
      segment <= '0;
    end else begin
      segment <= {ring_in, segment[TILE_SEGMENT_W-1:1]};
    end
  end

  assign ring_out = segment[0];

  // commit into the core clock
  ctp_sync u_commit_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(ring_commit),
    .sync_out(commit)
  );

endmodule
