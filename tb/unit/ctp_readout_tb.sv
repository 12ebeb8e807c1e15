`timescale 1ns/1ps
module ctp_readout_tb;
  import ctp_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic record_reserve;
  logic record_room;
  logic record_valid = 1'b0;
  logic [RECORD_W-1:0] record_data = '0;
  logic readout_valid;
  logic readout_last;
  logic [31:0] readout_data;
  logic readout_ready = 1'b0;
  logic want_records = 1'b1;
  int ready_percent = 50;
  int failures = 0;
  int sent_words = 0;
  int taken_words = 0;
  logic [1:0] reserve_delay = '0;
  logic held_valid = 1'b0;
  logic held_last;
  logic [31:0] held_data;

  // accept side at full input rate: a record write every four cycles blocks
  // the read in that cycle, and four of every five events are accepted
  localparam int QUEUE_DEPTH = 8;
  logic four_in_five = 1'b0;
  int rate_cycle = 0;
  int queued = 0;
  int queue_peak = 0;
  int queue_drops = 0;
  int write_port_busy = 0;
  logic write_slot;

  ctp_readout dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .record_reserve(record_reserve),
    .record_room(record_room),
    .record_valid(record_valid),
    .record_data(record_data),
    .readout_valid(readout_valid),
    .readout_last(readout_last),
    .readout_data(readout_data),
    .readout_ready(readout_ready)
  );

  always #3.75 clk = ~clk;

  // latency buffer model: the record arrives two cycles after its reservation
  always @(posedge clk) begin
    reserve_delay <= {reserve_delay[0], record_reserve};
    record_valid <= reserve_delay[0];
    if (reserve_delay[0]) begin
      for (int k = 0; k < WORDS; k++) begin
        record_data[32*k +: 32] <= 32'(sent_words + k);
      end
      sent_words += WORDS;
    end
  end

  assign write_slot = (rate_cycle % 4) == 0;
  assign record_reserve = rst_n & record_room & (four_in_five ? ((queued != 0) & ~write_slot) : want_records);

  always @(posedge clk) begin
    int next;
    if (four_in_five) begin
      next = queued - int'(record_reserve);
      if (write_slot && ((rate_cycle / 4) % 5 != 4)) begin
        if (queued == QUEUE_DEPTH) begin
          queue_drops++;
        end else begin
          next++;
        end
      end
      if (next > queue_peak) begin
        queue_peak = next;
      end
      queued <= next;
      rate_cycle <= rate_cycle + 1;
    end
  end

  always @(negedge clk) begin
    if (four_in_five) begin
      write_port_busy += int'(dut.fifo_write);
    end
  end

  // reader
  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && !(readout_valid && readout_data == held_data && readout_last == held_last)) begin
        failures++;
        $display("FAIL word changed while not taken at %0t", $time);
      end
      if (readout_valid && readout_ready) begin
        if (readout_data != 32'(taken_words) || readout_last != (taken_words % WORDS == WORDS - 1)) begin
          failures++;
          $display("FAIL word %0d: data %0d last %0b", taken_words, readout_data, readout_last);
        end
        taken_words++;
      end
      held_valid <= readout_valid && !readout_ready;
      held_data <= readout_data;
      held_last <= readout_last;
    end else begin
      held_valid <= 1'b0;
    end
    readout_ready <= ($urandom % 100) < ready_percent;
  end

  initial begin
    int start_words;
    int bubbles;

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    // random ready
    repeat (2000) @(posedge clk);

    // reader stalls: the FIFO fills and no record enters without five free words
    ready_percent = 0;
    repeat (1000) @(posedge clk);
    if (sent_words - taken_words > 256 + 3 || sent_words - taken_words < 250) begin
      failures++;
      $display("FAIL fill level %0d words", sent_words - taken_words);
    end

    // ready held high: one word every cycle until the FIFO is empty
    want_records = 1'b0;
    ready_percent = 100;
    repeat (3) @(posedge clk);
    start_words = taken_words;
    bubbles = 0;
    while (taken_words < sent_words && bubbles < 100) begin
      @(posedge clk);
      if (!readout_valid && taken_words < sent_words) begin
        $display("bubble at %0t taken %0d sent %0d", $time, taken_words, sent_words);
        bubbles++;
      end
    end
    if (bubbles != 0) begin
      failures++;
      $display("FAIL %0d bubbles while draining %0d words", bubbles, taken_words - start_words);
    end

    // sustained: ready high and records as fast as the readout takes them
    want_records = 1'b1;
    start_words = taken_words;
    repeat (1000) @(posedge clk);
    if (taken_words - start_words < 990) begin
      failures++;
      $display("FAIL sustained rate %0d words in 1000 cycles", taken_words - start_words);
    end

    // four accepts in every five events at full input rate, ready high
    want_records = 1'b0;
    repeat (20) @(posedge clk);
    four_in_five = 1'b1;
    repeat (400) @(posedge clk);
    write_port_busy = 0;
    start_words = taken_words;
    repeat (4000) @(posedge clk);
    if (queue_drops != 0) begin
      failures++;
      $display("FAIL four in five: %0d queue drops, queue peak %0d", queue_drops, queue_peak);
    end
    if (write_port_busy != 4000) begin
      failures++;
      $display("FAIL four in five: FIFO written in %0d of 4000 cycles", write_port_busy);
    end
    if (taken_words - start_words < 3990) begin
      failures++;
      $display("FAIL four in five: %0d words read out in 4000 cycles", taken_words - start_words);
    end
    $display("four in five: queue peak %0d, queue drops %0d, FIFO written in %0d of 4000 cycles",
             queue_peak, queue_drops, write_port_busy);
    four_in_five = 1'b0;
    want_records = 1'b1;

    // reset in mid-traffic empties the FIFO
    ready_percent = 50;
    repeat (100) @(posedge clk);
    rst_n <= 1'b0;
    @(posedge clk);
    if (readout_valid !== 1'b0) begin
      failures++;
      $display("FAIL readout_valid during reset");
    end
    want_records = 1'b0;
    repeat (3) @(posedge clk);
    sent_words = 0;
    taken_words = 0;
    rst_n <= 1'b1;
    repeat (20) @(posedge clk);
    if (readout_valid !== 1'b0) begin
      failures++;
      $display("FAIL FIFO not empty after reset");
    end
    want_records = 1'b1;
    repeat (500) @(posedge clk);
    if (taken_words < 100) begin
      failures++;
      $display("FAIL no traffic after reset");
    end

    if (failures == 0) begin
      $display("PASS ctp_readout_tb");
    end else begin
      $display("FAIL ctp_readout_tb: %0d checks", failures);
    end
    $finish;
  end

endmodule
