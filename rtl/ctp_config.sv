module ctp_config
  import ctp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic ring_commit,
  input  logic [TOP_CONFIG_W-1:0] ring_config,
  output logic commit_ack,
  output logic [STATUS_W-2:0] status_capture,
  input  logic beat_start,
  input  logic event_open,
  input  logic [3:0] feed_start,
  input  logic [3:0] feed_last,
  input  logic [3:0] tile_busy,
  input  logic [EVENT_NUMBER_W-1:0] event_number,
  input  logic [COUNTER_W-1:0] frame_errors,
  input  logic [COUNTER_W-1:0] window_drops,
  input  logic [COUNTER_W-1:0] queue_drops,
  output logic [GRID_TOWERS-1:0] tower_mask,
  output logic accept_enable,
  output logic [3:0] cfg_apply
);

  // the tiles synchronize ring_commit on their own, so the choice of the
  // switching event waits this many cycles after the local synchronizer to be
  // sure that every tile already sees the commit.
  localparam int SETTLE_CYCLES = 4;

  // a tile switches alone only this long after the last beat of its previous
  // event, when that event has left the code registers.
  localparam int QUIET_CYCLES = 20;

  typedef enum logic [1:0] {
    IDLE,
    SETTLE,
    ARMED,
    ACK
  } state_t;

  state_t state;
  logic commit_sync;
  logic [2:0] wait_count;
  logic top_switched;
  logic switch_now;
  logic [3:0] apply_pending;
  logic [3:0] load_pending;
  logic [3:0] apply_with_beat;
  logic [3:0] apply_alone;
  logic [3:0] tile_quiet;
  logic all_switched;
  logic capture;

  ctp_sync u_commit_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(ring_commit),
    .sync_out(commit_sync)
  );

  // per-tile quiet time
  logic [3:0][4:0] quiet_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= '1;
    end else begin
      for (int t = 0; t < 4; t++) begin
        if (feed_last[t]) begin
          quiet_count[t] <= '0;
        end else if (quiet_count[t] != '1) begin
          quiet_count[t] <= quiet_count[t] + 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      tile_quiet[t] = ~tile_busy[t] & (quiet_count[t] >= 5'(QUIET_CYCLES));
    end
  end

  // apply decisions
  logic armed;

  assign armed = (state == ARMED);
  assign switch_now = armed & ~top_switched & (beat_start | ~event_open);
  assign apply_with_beat = {4{armed}} & (apply_pending | load_pending) & feed_start;
  assign apply_alone = {4{armed}} & apply_pending & tile_quiet;
  assign cfg_apply = apply_with_beat | apply_alone;
  assign all_switched = top_switched & (apply_pending == '0) & (load_pending == '0);
  assign capture = armed & all_switched & (wait_count == 3'(SETTLE_CYCLES));

  // handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      top_switched <= 1'b0;
      apply_pending <= '0;
      load_pending <= '0;
      commit_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          wait_count <= '0;
          if (commit_sync) begin
            state <= SETTLE;
          end
        end

        SETTLE: begin
          wait_count <= wait_count + 1'b1;
          if (!commit_sync) begin
            state <= IDLE;
          end else if (wait_count == 3'(SETTLE_CYCLES - 1)) begin
            state <= ARMED;
            wait_count <= '0;
            top_switched <= 1'b0;
            apply_pending <= '1;
            load_pending <= '0;
          end
        end

        ARMED: begin
          apply_pending <= apply_pending & ~cfg_apply;
          load_pending <= (load_pending | apply_with_beat) & ~feed_last;
          if (switch_now) begin
            top_switched <= 1'b1;
          end
          if (!all_switched) begin
            wait_count <= '0;
          end else if (wait_count != 3'(SETTLE_CYCLES)) begin
            wait_count <= wait_count + 1'b1;
          end
          if (!commit_sync) begin
            state <= IDLE;
          end else if (capture) begin
            state <= ACK;
            commit_ack <= 1'b1;
          end
        end

        default: begin
          if (!commit_sync) begin
            state <= IDLE;
            commit_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // configuration held for the switch
  logic pending_clk;
  logic [TOP_CONFIG_W-1:0] pending_config;
  logic pending_load;

  assign pending_load = (state == SETTLE) & (wait_count == 3'(SETTLE_CYCLES - 1));

  ctp_clock_gate u_pending_gate (
    .clk(clk),
    .enable(pending_load),
    .test_enable(scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_config <= ring_config;
  end

  // shadow configuration
  // the gate is open during the reset so that a clock edge applies it too,
  // since a simulation that starts in reset never sees a reset edge.
  logic shadow_clk;
  logic [GRID_TOWERS-1:0] shadow_mask;
  logic [EVENT_NUMBER_W-1:0] switch_event;

  ctp_clock_gate u_shadow_gate (
    .clk(clk),
    .enable(switch_now | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_mask <= '0;
      accept_enable <= 1'b1;
      switch_event <= '0;
    end else begin
      shadow_mask <= pending_config[GRID_TOWERS-1:0];
      accept_enable <= pending_config[GRID_TOWERS];
      switch_event <= event_number;
    end
  end

  // the beat that switches already takes the new masks
  assign tower_mask = switch_now ? pending_config[GRID_TOWERS-1:0] : shadow_mask;

  // status capture
  // No reset, so that a core reset never changes the bus while ring_clk may load it.
  // The ring reads it only after commit_ack, which rises after a capture.
  logic status_clk;

  ctp_clock_gate u_status_gate (
    .clk(clk),
    .enable(capture),
    .test_enable(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_capture <= {queue_drops, window_drops, frame_errors, event_number, switch_event};
  end

endmodule
