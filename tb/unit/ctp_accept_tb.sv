`timescale 1ns/1ps
module ctp_accept_tb;
  import ctp_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic accept_valid = 1'b0;
  logic [EVENT_NUMBER_W-1:0] accept_event = '0;
  logic accept_enable = 1'b1;
  logic record_write = 1'b0;
  logic record_room = 1'b1;
  logic read_request;
  logic [BUFFER_ADDRESS_W-1:0] read_address;
  logic [COUNTER_W-1:0] window_drops;
  logic [COUNTER_W-1:0] queue_drops;
  int failures = 0;
  int reads = 0;
  int written = 0;
  logic [BUFFER_ADDRESS_W-1:0] last_read;

  ctp_accept dut (
    .clk(clk),
    .rst_n(rst_n),
    .accept_valid(accept_valid),
    .accept_event(accept_event),
    .accept_enable(accept_enable),
    .record_write(record_write),
    .record_room(record_room),
    .read_request(read_request),
    .read_address(read_address),
    .window_drops(window_drops),
    .queue_drops(queue_drops)
  );

  always #3.75 clk = ~clk;

  always @(posedge clk) begin
    if (read_request) begin
      reads++;
      last_read = read_address;
    end
  end

  task automatic check(string name, logic condition);
    if (!condition) begin
      failures++;
      $display("FAIL %s: reads %0d window_drops %0d queue_drops %0d", name, reads, window_drops, queue_drops);
    end
  endtask

  // record_write high in the cycle before the write edge
  task automatic write_records(int count);
    for (int i = 0; i < count; i++) begin
      written++;
      record_write <= 1'b1;
      @(posedge clk);
      record_write <= 1'b0;
      repeat (3) @(posedge clk);
    end
  endtask

  // an accept sampled at the edge "offset" cycles after the write edge of one more record
  task automatic accept_near_write(int offset, int number);
    fork
      begin
        written++;
        record_write <= 1'b1;
        @(posedge clk);
        record_write <= 1'b0;
      end
      begin
        repeat (offset) @(posedge clk);
        accept_valid <= 1'b1;
        accept_event <= EVENT_NUMBER_W'(number);
        @(posedge clk);
        accept_valid <= 1'b0;
      end
    join
    repeat (6) @(posedge clk);
  endtask

  task automatic accept(int number);
    accept_valid <= 1'b1;
    accept_event <= EVENT_NUMBER_W'(number);
    @(posedge clk);
    accept_valid <= 1'b0;
  endtask

  initial begin
    int base_reads;
    int base_drops;

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // nothing written yet
    accept(0);
    repeat (4) @(posedge clk);
    check("unwritten", window_drops == 1 && reads == 0);

    // accept sampled at the write edge of record 0 is dropped
    accept_near_write(0, 0);
    check("at write edge", window_drops == 2 && reads == 0);

    // two edges after the write of record 1 it is queued and read
    accept_near_write(2, 1);
    check("two edges after", window_drops == 2 && reads == 1 && last_read == 8'd1);

    // one edge after the write of record 2 either outcome is allowed
    base_reads = reads;
    base_drops = window_drops;
    accept_near_write(1, 2);
    check("one edge after", (reads + window_drops) == (base_reads + base_drops + 1));

    // fill the buffer to 256 records (0 to 255)
    write_records(253);
    base_reads = reads;
    accept(0);
    repeat (4) @(posedge clk);
    check("oldest in window", reads == base_reads + 1 && last_read == 8'd0);

    // record 256 ends the window of record 0
    base_drops = window_drops;
    accept_near_write(2, 0);
    check("after overwrite", window_drops == base_drops + 1);

    // far in the past and in the future
    base_drops = window_drops;
    accept(4000);
    accept(300);
    repeat (4) @(posedge clk);
    check("outside", window_drops == base_drops + 2);

    // queue full with no room in the readout
    record_room <= 1'b0;
    base_reads = reads;
    for (int i = 0; i < 9; i++) begin
      accept(200 + i);
    end
    repeat (2) @(posedge clk);
    check("queue full", queue_drops == 1 && reads == base_reads);

    // the queue drains in order, the first read at the edge after the room returns
    record_room <= 1'b1;
    @(posedge clk);
    check("first of queue", reads == base_reads + 1 && last_read == 8'd200);
    repeat (12) @(posedge clk);
    check("queue drained", reads == base_reads + 8 && last_read == 8'd207);

    // a queued accept whose record is overwritten before the read
    record_room <= 1'b0;
    accept(1);
    repeat (2) @(posedge clk);
    base_drops = window_drops;
    write_records(1);
    record_room <= 1'b1;
    repeat (3) @(posedge clk);
    check("overwritten in queue", window_drops == base_drops + 1);

    // accepts are ignored while disabled
    accept_enable <= 1'b0;
    base_drops = window_drops;
    base_reads = reads;
    accept(4000);
    accept(250);
    repeat (4) @(posedge clk);
    check("disabled", window_drops == base_drops && reads == base_reads);
    accept_enable <= 1'b1;

    // two accepts for one event are both served
    accept(250);
    accept(250);
    repeat (4) @(posedge clk);
    check("twice", reads == base_reads + 2);

    // no read in a write cycle
    for (int i = 0; i < 8; i++) begin
      accept(251 + i % 4);
    end
    write_records(8);
    check("reads around writes", reads == base_reads + 10);

    // a wait of 255 records keeps the accept
    record_room <= 1'b0;
    base_reads = reads;
    accept(written - 1);
    write_records(255);
    record_room <= 1'b1;
    repeat (3) @(posedge clk);
    check("long wait in window", reads == base_reads + 1 && last_read == 8'(written - 256));

    // The head leaves the queue once its window ends, during the stall. A check
    // only at the read would see a 12-bit age of 11 after 4,096 + 10 records.
    record_room <= 1'b0;
    base_reads = reads;
    base_drops = window_drops;
    accept(written - 1);
    write_records(257);
    check("expired during the stall", window_drops == base_drops + 1);
    write_records(4096 + 10 - 257);
    record_room <= 1'b1;
    repeat (3) @(posedge clk);
    check("expired after the count wraps", window_drops == base_drops + 1 && reads == base_reads);

    // reset in mid-traffic empties the queue and the counters
    record_room <= 1'b0;
    accept(255);
    accept(255);
    rst_n <= 1'b0;
    @(posedge clk);
    rst_n <= 1'b1;
    record_room <= 1'b1;
    repeat (3) @(posedge clk);
    check("reset", window_drops == 0 && queue_drops == 0 && !read_request);
    accept(0);
    repeat (3) @(posedge clk);
    check("after reset", window_drops == 1);

    if (failures == 0) begin
      $display("PASS ctp_accept_tb");
    end else begin
      $display("FAIL ctp_accept_tb: %0d checks", failures);
    end
    $finish;
  end

  always @(posedge clk) begin
    if (read_request && record_write) begin
      failures++;
      $display("FAIL read in a write cycle");
    end
  end

endmodule
