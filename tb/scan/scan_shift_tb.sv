`timescale 1ns / 1ps

module scan_shift_tb;
  `ifdef CORE
    `include "ctp_core_chains.svh"
  `else
    `include "ctp_tile_chains.svh"
  `endif

  localparam real HALF_PERIOD = 25.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // every reset port released and the test ports asserted
  `ifdef CORE
    ctp_core dut (
      .clk(clk), .rst_n(1'b1), .ring_clk(ring_clk), .ring_rst_n(1'b1),
      .tower_valid(1'b0), .tower_start(1'b0), .tower_data('0),
      .result_valid(), .result_start(), .result_data(),
      .accept_valid(1'b0), .accept_event('0),
      .readout_valid(), .readout_last(), .readout_data(), .readout_ready(1'b0),
      .ring_shift(1'b0), .ring_update(1'b0), .ring_in(1'b0), .ring_out(),
      .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
    );
  `else
    ctp_tile dut (
      .clk(clk), .rst_n(1'b1), .ring_clk(ring_clk), .ring_rst_n(1'b1),
      .feed_valid(1'b0), .feed_start(1'b0), .feed_data('0), .cfg_apply(1'b0),
      .code_valid(), .code_start(), .code_data(),
      .ring_shift(1'b0), .ring_commit(1'b0), .ring_in(1'b0), .ring_out(),
      .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
    );
  `endif

  // A chain's pattern is random, so that a chain one flop short or long fails.
  bit pattern [CHAINS][$];
  int errors [CHAINS];
  int known_early [CHAINS];
  int failures = 0;

  function automatic bit ring_chain(int chain);
    return chain == RING_CHAIN;
  endfunction

  // Shift the chains of one clock for the longest chain and its pattern, the other clock
  // stopped. After n edges the output holds the bit that entered at edge n - LENGTH.
  task automatic flush(bit ring);
    int cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (ring_chain(chain) != ring) continue;
      pattern[chain].delete();
      for (int bit_index = 0; bit_index < LENGTH[chain] + EXTRA; bit_index++)
        pattern[chain].push_back(1'($urandom));
      cycles = (2 * LENGTH[chain] + EXTRA > cycles) ? 2 * LENGTH[chain] + EXTRA : cycles;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        if (ring_chain(chain) == ring)
          scan_in[chain] = cycle < pattern[chain].size() ? pattern[chain][cycle] : 1'b0;
      #(HALF_PERIOD);
      if (ring) ring_clk = 1'b1; else clk = 1'b1;
      #(HALF_PERIOD);
      if (ring) ring_clk = 1'b0; else clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        if (ring_chain(chain) != ring) continue;
        entered = cycle + 1 - LENGTH[chain];
        if (entered < 0) begin
          if (!$isunknown(scan_out[chain])) known_early[chain]++;
        end else if (entered < pattern[chain].size()) begin
          if (scan_out[chain] !== (pattern[chain][entered] ^ INVERTED[chain])) begin
            if (errors[chain] < 3)
              $display("chain %0d: bit %0d out as %b after %0d edges, expected %b", chain, entered,
                       scan_out[chain], cycle + 1, pattern[chain][entered] ^ INVERTED[chain]);
            errors[chain]++;
          end
        end
      end
    end
  endtask

  initial begin
    flush(1'b0);
    flush(1'b1);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d %s length %0d pattern %0d mismatches %0d known before arrival %0d",
               chain, ring_chain(chain) ? "ring_clk" : "clk", LENGTH[chain], LENGTH[chain] + EXTRA,
               errors[chain], known_early[chain]);
      if (errors[chain]) failures++;
    end
    if (failures) $display("SCAN FAIL %0d chains", failures);
    else $display("SCAN PASS");
    $finish;
  end
endmodule
