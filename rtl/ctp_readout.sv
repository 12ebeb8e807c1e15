module ctp_readout
  import ctp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic record_reserve,
  output logic record_room,
  input  logic record_valid,
  input  logic [BUFFER_RECORD_W-1:0] record_data,
  output logic readout_valid,
  output logic readout_last,
  output logic [31:0] readout_data,
  input  logic readout_ready
);

  localparam int FIFO_DEPTH = 256;
  localparam int FIFO_ADDRESS_W = $clog2(FIFO_DEPTH);
  localparam int WORD_INDEX_W = $clog2(WORDS);

  // three places after the memory (output, two skid entries) cover the two
  // cycles of read latency, so the port runs without a bubble.
  localparam int QUEUE_PLACES = 3;

  // space and schedule of records
  // a reserved record reaches the latency buffer's read registers two cycles
  // later and waits there until the writer is free. The next reservation is
  // allowed once the record before it will have started by the time the read
  // registers load again, so schedule counts the cycles until the writer has
  // written every reserved word, idle gaps included.
  localparam int SCHEDULE_W = $clog2(2 * WORDS + 1);
  localparam int READ_DELAY = 2;
  localparam int ROOM_LIMIT = WORDS + 1;

  logic [FIFO_ADDRESS_W:0] free_words;
  logic [SCHEDULE_W-1:0] schedule;
  logic [SCHEDULE_W-1:0] schedule_base;
  logic sram_read;
  logic [FIFO_ADDRESS_W:0] free_less;
  logic [FIFO_ADDRESS_W:0] free_more;

  assign record_room = (free_words >= (FIFO_ADDRESS_W + 1)'(WORDS)) & (schedule <= SCHEDULE_W'(ROOM_LIMIT));
  assign free_less = free_words - (record_reserve ? (FIFO_ADDRESS_W + 1)'(WORDS) : '0);
  assign free_more = free_less + 1'b1;
  assign schedule_base = (schedule > SCHEDULE_W'(READ_DELAY)) ? schedule : SCHEDULE_W'(READ_DELAY);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_words <= (FIFO_ADDRESS_W + 1)'(FIFO_DEPTH);
      schedule <= '0;
    end else begin
      free_words <= sram_read ? free_more : free_less;
      if (record_reserve) begin
        schedule <= schedule_base + SCHEDULE_W'(WORDS - 1);
      end else if (schedule != '0) begin
        schedule <= schedule - 1'b1;
      end
    end
  end

  // record waiting in the read registers
  logic held;
  logic start;
  logic writing;

  assign start = (record_valid | held) & ~writing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= (record_valid | held) & writing;
    end
  end

  // drain buffer
  // word 0 goes straight from the read registers, the rest from here, so the
  // read registers are free for the next record after the first word.
  logic drain_clk;
  logic [WORDS-1:0][31:0] record_words;
  logic [WORDS-1:1][31:0] drain_words;

  assign record_words = record_data;

  ctp_clock_gate u_drain_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_words <= record_words[WORDS-1:1];
  end

  // word writer
  logic [WORD_INDEX_W-1:0] write_word;
  logic [WORD_INDEX_W-1:0] word;
  logic fifo_write;
  logic [FIFO_ADDRESS_W-1:0] write_pointer;
  logic [31:0] write_data;

  assign fifo_write = start | writing;
  assign word = start ? '0 : write_word;

  always_comb begin
    write_data = record_words[0];
    for (int k = 1; k < WORDS; k++) begin
      if (!start && (write_word == WORD_INDEX_W'(k))) begin
        write_data = drain_words[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
      write_word <= '0;
      write_pointer <= '0;
    end else if (fifo_write) begin
      writing <= (word != WORD_INDEX_W'(WORDS - 1));
      write_word <= word + 1'b1;
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // memory
  logic [FIFO_ADDRESS_W:0] stored;
  logic [FIFO_ADDRESS_W-1:0] read_pointer;
  logic [WORD_INDEX_W-1:0] read_word;
  logic [31:0] sram_data;
  logic [FIFO_ADDRESS_W:0] stored_more;
  logic [FIFO_ADDRESS_W:0] stored_less;

  assign stored_more = stored + (FIFO_ADDRESS_W + 1)'(fifo_write);
  assign stored_less = stored_more - 1'b1;

  ctp_sram_tp u_fifo (
    .clk(clk),
    .write(fifo_write),
    .write_address(write_pointer),
    .write_data(write_data),
    .read(sram_read),
    .read_address(read_pointer),
    .read_data(sram_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
      read_pointer <= '0;
      read_word <= '0;
    end else begin
      stored <= sram_read ? stored_less : stored_more;
      if (sram_read) begin
        read_pointer <= read_pointer + 1'b1;
        read_word <= (read_word == WORD_INDEX_W'(WORDS - 1)) ? '0 : read_word + 1'b1;
      end
    end
  end

  // fetch register beside the memory
  logic fetch_pending;
  logic fetch_pending_last;
  logic fetch_valid;
  logic fetch_last;
  logic fetch_clk;
  logic [31:0] fetch_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pending <= 1'b0;
      fetch_pending_last <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_last <= 1'b0;
    end else begin
      fetch_pending <= sram_read;
      fetch_pending_last <= (read_word == WORD_INDEX_W'(WORDS - 1));
      fetch_valid <= fetch_pending;
      fetch_last <= fetch_pending_last;
    end
  end

  ctp_clock_gate u_fetch_gate (
    .clk(clk),
    .enable(fetch_pending),
    .test_enable(scan_en),
    .gated_clk(fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_data <= sram_data;
  end

  // output queue: readout registers and two skid entries
  logic pop;
  logic [1:0] queue_count;
  logic [2:0] in_flight;
  logic skid0_valid;
  logic skid1_valid;
  logic skid0_last;
  logic skid1_last;
  logic [31:0] skid0_data;
  logic [31:0] skid1_data;
  logic keep0_valid;
  logic keep1_valid;
  logic keep2_valid;
  logic keep0_last;
  logic keep1_last;
  logic [31:0] keep0_data;
  logic [31:0] keep1_data;

  // readout_ready arrives late, so it only picks between precomputed terms
  assign pop = readout_valid & readout_ready;
  assign queue_count = 2'(readout_valid) + 2'(skid0_valid) + 2'(skid1_valid);
  assign in_flight = 3'(queue_count) + 3'(fetch_pending) + 3'(fetch_valid);
  assign sram_read = (stored != '0) & ((in_flight < 3'(QUEUE_PLACES)) | (pop & (in_flight == 3'(QUEUE_PLACES))));

  // entries left after the pop, moved to the front
  assign keep0_valid = pop ? skid0_valid : readout_valid;
  assign keep0_last = pop ? skid0_last : readout_last;
  assign keep0_data = pop ? skid0_data : readout_data;
  assign keep1_valid = pop ? skid1_valid : skid0_valid;
  assign keep1_last = pop ? skid1_last : skid0_last;
  assign keep1_data = pop ? skid1_data : skid0_data;
  assign keep2_valid = pop ? 1'b0 : skid1_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_valid <= 1'b0;
      readout_last <= 1'b0;
      readout_data <= '0;
      skid0_valid <= 1'b0;
      skid1_valid <= 1'b0;
    end else begin
      readout_valid <= keep0_valid | fetch_valid;
      skid0_valid <= keep1_valid | (fetch_valid & keep0_valid);
      skid1_valid <= keep2_valid | (fetch_valid & keep1_valid);
      if (keep0_valid) begin
        readout_last <= keep0_last;
        readout_data <= keep0_data;
      end else begin
        readout_last <= fetch_last;
        readout_data <= fetch_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (keep1_valid) begin
      skid0_last <= keep1_last;
      skid0_data <= keep1_data;
    end else begin
      skid0_last <= fetch_last;
      skid0_data <= fetch_data;
    end
    if (!keep2_valid) begin
      skid1_last <= fetch_last;
      skid1_data <= fetch_data;
    end
  end

  // in shift every clock gate is open and every flip-flop takes scan data, so the assertions hold
  // in func alone
  assert property (@(posedge clk) disable iff (!rst_n || scan_en) fetch_valid |-> !keep2_valid);
  assert property (@(posedge clk) disable iff (!rst_n || scan_en) record_valid |-> !held);

endmodule
