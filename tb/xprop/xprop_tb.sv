`timescale 1ns / 1ps

module xprop_tb;
  import ctp_pkg::*;

  localparam real CLK_HALF = 3.75;
  localparam real RING_HALF = 25.0;
  localparam int RESET_RING_CYCLES = 4;
  localparam int SETTLE_RING_CYCLES = 3;
  localparam int CHECK_RING_CYCLES = 40;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic result_valid;
  logic result_start;
  logic readout_valid;
  logic readout_last;
  logic ring_out;
  logic [CORE_SCAN_CHAINS-1:0] scan_out;

  always #(CLK_HALF) clk = ~clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  // inputs idle and known, in the functional mode
  ctp_core dut (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .tower_valid(1'b0), .tower_start(1'b0), .tower_data('0),
    .result_valid(result_valid), .result_start(result_start), .result_data(),
    .accept_valid(1'b0), .accept_event('0),
    .readout_valid(readout_valid), .readout_last(readout_last), .readout_data(),
    .readout_ready(1'b1),
    .ring_shift(1'b0), .ring_update(1'b0), .ring_in(1'b0), .ring_out(ring_out),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out(scan_out)
  );

  int checks = 0;
  int unknown = 0;
  bit checking = 1'b0;

  task automatic check(string name, logic [CORE_SCAN_CHAINS-1:0] value);
    checks++;
    if ($isunknown(value)) begin
      if (unknown < 10) $display("%0.1f ns: %s is %0b after the reset sequence", $realtime, name, value);
      unknown++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check("result_valid", result_valid);
      check("result_start", result_start);
      check("readout_valid", readout_valid);
      check("readout_last", readout_last);
      check("scan_out", scan_out);
    end
  end

  always @(negedge ring_clk) begin
    if (checking) check("ring_out", ring_out);
  end

  // both resets asserted together with the clocks running, then released
  initial begin
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    #1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (SETTLE_RING_CYCLES) @(posedge ring_clk);
    checking = 1'b1;
    repeat (CHECK_RING_CYCLES) @(posedge ring_clk);
    checking = 1'b0;
    $display("XPROP %s: %0d samples, %0d unknown", unknown ? "FAIL" : "PASS", checks, unknown);
    if (unknown) $error("control outputs unknown after the reset sequence");
    $finish;
  end
endmodule
