module ctp_ring
  import ctp_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic ring_shift,
  input  logic ring_update,
  input  logic ring_in,
  output logic ring_out,
  output logic tile_shift,
  output logic ring_commit,
  output logic tile_ring_in,
  input  logic tile_ring_out,
  output logic [TOP_CONFIG_W-1:0] top_config,
  input  logic commit_ack,
  input  logic [STATUS_W-2:0] status_capture
);

  logic busy;
  logic ack_sync;
  logic ring_enable;
  logic shift;
  logic update;
  logic clear;
  logic status_load;

  ctp_sync u_ack_sync (
    .clk(ring_clk),
    .rst_n(core_rst_n),
    .async_in(commit_ack),
    .sync_out(ack_sync)
  );

  assign ring_enable = ring_rst_n & ~busy;
  assign shift = ring_enable & ring_shift;
  assign update = ring_enable & ring_update;
  assign clear = ~ring_rst_n & ~ring_commit;
  assign status_load = ring_commit & ack_sync;
  assign tile_shift = shift;

  // handshake state takes the core reset only. A ring reset during a commit
  // must not split it, and a core reset must abandon it.
  always_ff @(posedge ring_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      ring_commit <= 1'b0;
    end else if (update) begin
      busy <= 1'b1;
      ring_commit <= 1'b1;
    end else if (status_load) begin
      ring_commit <= 1'b0;
    end else if (!ring_commit && !ack_sync) begin
      busy <= 1'b0;
    end
  end

  // top configuration segment
  logic config_clk;

  ctp_clock_gate u_config_gate (
    .clk(ring_clk),
    .enable(shift | clear),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (clear) begin
      top_config <= '0;
    end else begin
      top_config <= {ring_in, top_config[TOP_CONFIG_W-1:1]};
    end
  end

  assign tile_ring_in = top_config[0];

  // status segment
  logic status_clk;
  logic [STATUS_W-1:0] status;

  ctp_clock_gate u_status_gate (
    .clk(ring_clk),
    .enable(shift | clear | status_load),
    .test_enable(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (clear) begin
      status <= '0;
    end else if (status_load) begin
      status <= {status_capture, 1'b0};
    end else begin
      status <= {tile_ring_out, status[STATUS_W-1:1]};
    end
  end

  assign ring_out = busy | status[0];

  // the core reads the top segment only while a commit holds it
  assert property (@(posedge ring_clk) disable iff (!core_rst_n) ring_commit |-> !shift && !clear);

endmodule
