module ctp_ring
  import ctp_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_mask_rst_n,
  input  logic core_rst_n,
  input  logic core_mask_rst_n,
  input  logic scan_en,
  input  logic ring_shift,
  input  logic ring_update,
  input  logic ring_in,
  output logic ring_out,
  output logic tile_shift,
  output logic tile_keep,
  output logic ring_commit,
  output logic tile_ring_in,
  input  logic tile_ring_out,
  output logic [TOP_CONFIG_W-1:0] top_config,
  input  logic commit_ack,
  input  logic [STATUS_W-2:0] status_capture
);

  // Every register input and gate enable below reads the resets only through keep
  // and core_ok, the two registers that sample them. The resets that fall between
  // edges reach nothing else but the output copies of the handshake and the mask
  // of ring_out.
  logic keep;
  logic core_ok;
  logic request;
  logic busy;
  logic commit;
  logic ack_sync;
  logic idle;
  logic shift;
  logic start;
  logic status_load;
  logic commit_next;
  logic busy_next;
  logic clear;
  logic status_clear;

  // core reset as sampled on ring_clk, one edge after the synchronizer
  always_ff @(posedge ring_clk) begin
    core_ok <= core_rst_n;
  end

  // the acknowledgment falls at the core reset by itself, so its synchronizer needs none
  ctp_sync u_ack_sync (
    .clk(ring_clk),
    .rst_n(1'b1),
    .async_in(commit_ack),
    .sync_out(ack_sync)
  );

  assign idle = ~request & ~busy;
  assign shift = ring_shift & keep & idle;
  assign start = request & keep & core_ok;
  assign status_load = commit & ack_sync & core_ok;
  assign tile_shift = shift;

  // An update is held for one edge before the commit starts, so that the commit
  // starts only if the ring reset was still released at the update's own edge.
  always_ff @(posedge ring_clk) begin
    request <= ring_update & keep & core_ok & idle;
  end

  // handshake
  always_comb begin
    commit_next = commit;
    busy_next = busy;
    if (!core_ok) begin
      commit_next = 1'b0;
      busy_next = 1'b0;
    end else if (start) begin
      commit_next = 1'b1;
      busy_next = 1'b1;
    end else if (status_load) begin
      commit_next = 1'b0;
    end else if (!commit && !ack_sync) begin
      busy_next = 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    commit <= commit_next;
    busy <= busy_next;
  end

  // Copies for the core and ring_out. They fall as soon as the core reset is
  // asserted, so that the core never acts on a commit that it has abandoned.
  logic busy_out;

  always_ff @(posedge ring_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ring_commit <= 1'b0;
      busy_out <= 1'b0;
    end else begin
      ring_commit <= commit_next;
      busy_out <= busy_next;
    end
  end

  // The one decision to clear the ring, for the top and every tile. It samples the
  // ring reset, and a commit that has started masks the sample.
  always_ff @(posedge ring_clk) begin
    keep <= ring_rst_n | commit_next;
  end

  assign clear = ~keep;
  assign tile_keep = keep;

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
  // It holds the core's status, so the core reset clears it as well.
  logic status_clk;
  logic [STATUS_W-1:0] status;

  assign status_clear = clear | ~core_ok;

  ctp_clock_gate u_status_gate (
    .clk(ring_clk),
    .enable(shift | status_clear | status_load),
    .test_enable(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (status_clear) begin
      status <= '0;
    end else if (status_load) begin
      status <= {status_capture, 1'b0};
    end else begin
      status <= {tile_ring_out, status[STATUS_W-1:1]};
    end
  end

  // low at once while either reset is applied, except during a commit
  assign ring_out = busy_out | ((request | status[0]) & ring_mask_rst_n & core_mask_rst_n);

  // the core and the tiles read the ring only while a commit holds it; in shift every clock gate is
  // open and every flip-flop takes scan data, so this holds in func alone
  assert property (@(posedge ring_clk) disable iff (!core_rst_n || scan_en) commit |-> !shift && keep);

endmodule
