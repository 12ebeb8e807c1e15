`timescale 1ns / 1ps

module gls_scan_tb;
  import gls_timing::*;
  `include "ctp_core_chains.svh"

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  ctp_core_routed u_routed (
    .clk(clk), .rst_n(1'b1), .ring_clk(ring_clk), .ring_rst_n(1'b1),
    .tower_valid(1'b0), .tower_start(1'b0), .tower_data('0),
    .result_valid(), .result_start(), .result_data(),
    .accept_valid(1'b0), .accept_event('0),
    .readout_valid(), .readout_last(), .readout_data(), .readout_ready(1'b0),
    .ring_shift(1'b0), .ring_update(1'b0), .ring_in(1'b0), .ring_out(),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  bit slow;
  string clock_of[CHAINS];
  real drive_at[CHAINS];
  real sample_at[CHAINS];
  real change_from[CHAINS];
  int errors[CHAINS];
  int moves[CHAINS];
  int failures = 0;
  bit pattern[CHAINS][$];

  function automatic bit ring_chain(int chain);
    return chain == RING_CHAIN;
  endfunction

  initial begin
    load("shift");
    slow = slow_corner();
    for (int chain = 0; chain < CHAINS; chain++) begin
      port_delay_t input_row = input_delay("scan_in", chain);
      port_delay_t output_row = output_delay("scan_out", chain);
      clock_of[chain] = ring_chain(chain) ? "ring_clk" : "clk";
      if (input_row.clock != clock_of[chain] || output_row.clock != clock_of[chain])
        fatal($sformatf("chain %0d is timed on %s and %s, the netlist shifts it on %s", chain, input_row.clock,
                        output_row.clock, clock_of[chain]));
      drive_at[chain] = arrival(clock_of[chain]) + side(input_row, slow);
      sample_at[chain] = arrival(clock_of[chain]) + period(clock_of[chain]) - output_row.maximum;
      change_from[chain] = arrival(clock_of[chain]) + output_row.minimum;
      if (drive_at[chain] >= period(clock_of[chain]) || sample_at[chain] <= change_from[chain])
        fatal($sformatf("chain %0d: drive at %0.3f and sample at %0.3f ns do not fit a %0.3f ns period", chain,
                        drive_at[chain], sample_at[chain], period(clock_of[chain])));
    end
    $display("GLS scan %s: clk chains driven %0.4f and sampled %0.4f ns after the edge, ring_clk chain %0.4f and %0.4f ns",
             slow ? "slow" : "fast", drive_at[0], sample_at[0], drive_at[RING_CHAIN], sample_at[RING_CHAIN]);
  end

  // A chain output moves only between the arrival plus its minimum output delay and its sample
  // time after an edge of its own clock; with that clock stopped it never moves.
  realtime clk_edge = -1.0;
  realtime ring_edge = -1.0;
  bit shifting_ring = 0;
  bit started = 0;

  always @(posedge clk) clk_edge = $realtime;
  always @(posedge ring_clk) ring_edge = $realtime;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_watch
    always @(scan_out[chain]) if (started) begin
      realtime last_edge = ring_chain(chain) ? ring_edge : clk_edge;
      real offset = $realtime - last_edge;
      if (ring_chain(chain) != shifting_ring || last_edge < 0.0 || offset <= change_from[chain] ||
          offset >= sample_at[chain]) begin
        if (moves[chain] < 3)
          $display("GLS ERROR chain %0d: scan_out moved %0.3f ns after the edge of %s%s", chain, offset, clock_of[chain],
                   ring_chain(chain) != shifting_ring ? ", which is stopped" : "");
        moves[chain]++;
      end
    end
  end

  // The chains of one clock shift while the other clock is stopped, as a tester shifts them.
  // After n edges the output holds the bit that entered at edge n - LENGTH.
  task automatic flush(bit ring);
    string clock = ring ? "ring_clk" : "clk";
    real clock_period = period(clock);
    int cycles = 0;
    int first = ring ? RING_CHAIN : 0;

    shifting_ring = ring;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (ring_chain(chain) != ring) continue;
      pattern[chain].delete();
      for (int bit_index = 0; bit_index < LENGTH[chain] + EXTRA; bit_index++)
        pattern[chain].push_back(1'($urandom));
      if (2 * LENGTH[chain] + EXTRA > cycles)
        cycles = 2 * LENGTH[chain] + EXTRA;
      scan_in[chain] = pattern[chain][0];
    end
    #(clock_period);
    started = 1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      fork
        begin
          if (ring) ring_clk = 1'b1; else clk = 1'b1;
          #(clock_period / 2.0);
          if (ring) ring_clk = 1'b0; else clk = 1'b0;
        end
        begin
          #(drive_at[first]);
          for (int chain = 0; chain < CHAINS; chain++)
            if (ring_chain(chain) == ring)
              scan_in[chain] = cycle + 1 < pattern[chain].size() ? pattern[chain][cycle + 1] : 1'b0;
        end
        begin
          #(sample_at[first]);
          for (int chain = 0; chain < CHAINS; chain++) begin
            int entered = cycle + 1 - LENGTH[chain];
            if (ring_chain(chain) != ring || entered < 0 || entered >= pattern[chain].size()) continue;
            if (scan_out[chain] !== (pattern[chain][entered] ^ INVERTED[chain])) begin
              if (errors[chain] < 3)
                $display("GLS ERROR chain %0d: bit %0d out as %b after %0d edges, expected %b", chain, entered,
                         scan_out[chain], cycle + 1, pattern[chain][entered] ^ INVERTED[chain]);
              errors[chain]++;
            end
          end
        end
      join
      #(clock_period - sample_at[first]);
    end
    #(clock_period);
  endtask

  initial begin
    #1;
    flush(1'b0);
    flush(1'b1);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d %s length %0d pattern %0d mismatches %0d moves outside the window %0d", chain, clock_of[chain],
               LENGTH[chain], LENGTH[chain] + EXTRA, errors[chain], moves[chain]);
      if (errors[chain] || moves[chain]) failures++;
    end
    if (failures) $display("SCAN FAIL %0d chains", failures);
    else $display("SCAN PASS");
    $finish;
  end
endmodule
