module ctp_sort_tb
  import ctp_pkg::*;
#(
  parameter int FIRST_RUN = 4200,
  parameter int EVENTS = 4800,
  parameter int TOTAL_LEAD = 5
);

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] code_valid = '0;
  logic [3:0] code_start = '0;
  logic [3:0][CODE_BEAT_W-1:0] code_data = '0;
  logic total_valid = 1'b0;
  logic [TOTAL_W-1:0] total_et = '0;
  logic record_valid;
  logic [RECORD_W-1:0] record_data;
  logic [EVENT_NUMBER_W-1:0] record_event;

  ctp_sort u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .code_valid(code_valid),
    .code_start(code_start),
    .code_data(code_data),
    .total_valid(total_valid),
    .total_et(total_et),
    .record_valid(record_valid),
    .record_data(record_data),
    .record_event(record_event)
  );

  always #5 clk = ~clk;

  // event data
  logic [CODE_W-1:0] codes [EVENTS][TOWERS];
  logic [TOTAL_W-1:0] totals [EVENTS];

  // expected records
  logic [RECORD_W-1:0] expect_data [$];
  int expect_due [$];
  int expect_event [$];

  int cycle = 0;
  int errors = 0;
  int records = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [CODE_W-1:0] random_code();
    logic [ET_W-1:0] et;
    int choice;
    choice = $urandom_range(0, 9);
    if (choice < 4) begin
      et = '0;
    end else if (choice < 6) begin
      et = ET_W'($urandom_range(1, 3));
    end else if (choice < 7) begin
      et = '1;
    end else begin
      et = ET_W'($urandom);
    end
    return {2'($urandom), 1'($urandom), et};
  endfunction

  function automatic logic [RECORD_W-1:0] reference(int index, int number);
    logic [RECORD_W-1:0] record;
    bit taken [TOWERS];
    int best;
    record = '0;
    for (int position = 0; position < TOWERS; position++) begin
      taken[position] = 1'b0;
    end
    for (int rank = 0; rank < CANDIDATES; rank++) begin
      best = -1;
      for (int position = 0; position < TOWERS; position++) begin
        if (!taken[position] && (best < 0 || codes[index][position][ET_W-1:0] > codes[index][best][ET_W-1:0])) begin
          best = position;
        end
      end
      taken[best] = 1'b1;
      record[CANDIDATE_W*rank +: CANDIDATE_W] = {POSITION_W'(best), codes[index][best]};
    end
    record[CANDIDATES*CANDIDATE_W +: TOTAL_W] = totals[index];
    record[CANDIDATES*CANDIDATE_W+TOTAL_W +: TAG_W] = TAG_W'(number);
    return record;
  endfunction

  task automatic idle();
    @(negedge clk);
    code_valid = '0;
    code_start = '0;
    total_valid = 1'b0;
    for (int tile = 0; tile < 4; tile++) begin
      code_data[tile] = {(CODE_BEAT_W + 31) / 32 {$urandom}};
    end
  endtask

  task automatic send_total(int index);
    total_valid = 1'b1;
    total_et = totals[index];
  endtask

  // one event from tile number mod 4, with the total of a later event beside it
  task automatic send_event(int index, int number, int count);
    for (int beat = 0; beat < BEATS; beat++) begin
      idle();
      code_valid[number % 4] = 1'b1;
      code_start[number % 4] = beat == 0;
      for (int column = 0; column < COLUMNS; column++) begin
        code_data[number % 4][CODE_W*column +: CODE_W] = codes[index][COLUMNS*beat+column];
      end
      if (beat == 0) begin
        expect_data.push_back(reference(index, number));
        expect_due.push_back(cycle + 8);
        expect_event.push_back(number);
      end
      if (beat == 1 && index + TOTAL_LEAD < count) begin
        send_total(index + TOTAL_LEAD);
      end
    end
  endtask

  // a run from reset, back-to-back events mixed with gaps
  task automatic run(int first, int count);
    for (int index = first; index < count; index++) begin
      if (index - first < TOTAL_LEAD) begin
        idle();
        send_total(index);
      end
    end
    for (int index = first; index < count; index++) begin
      if ($urandom_range(0, 2) != 0) begin
        repeat ($urandom_range(1, 6)) idle();
      end
      send_event(index, index - first, count);
    end
    repeat (12) idle();
  endtask

  always @(negedge clk) begin
    if (record_valid) begin
      records++;
      if (expect_due.size() == 0) begin
        $display("ERROR cycle %0d: record without an event", cycle);
        errors++;
      end else begin
        if (expect_due[0] != cycle) begin
          $display("ERROR cycle %0d: record of event %0d due at cycle %0d", cycle, expect_event[0], expect_due[0]);
          errors++;
        end
        if (record_data !== expect_data[0] || record_event !== EVENT_NUMBER_W'(expect_event[0])) begin
          $display("ERROR cycle %0d: event %0d record %h, expected event %0d record %h", cycle, record_event, record_data, expect_event[0], expect_data[0]);
          errors++;
        end
        void'(expect_data.pop_front());
        void'(expect_due.pop_front());
        void'(expect_event.pop_front());
      end
    end else if (expect_due.size() != 0 && expect_due[0] <= cycle) begin
      $display("ERROR cycle %0d: record of event %0d missing", cycle, expect_event[0]);
      errors++;
      void'(expect_data.pop_front());
      void'(expect_due.pop_front());
      void'(expect_event.pop_front());
    end
  end

  initial begin
    for (int index = 0; index < EVENTS; index++) begin
      for (int position = 0; position < TOWERS; position++) begin
        codes[index][position] = random_code();
      end
      totals[index] = TOTAL_W'($urandom);
    end

    repeat (3) idle();
    rst_n = 1'b1;
    run(0, FIRST_RUN);

    // a reset between events restarts the numbering
    idle();
    rst_n = 1'b0;
    repeat (2) idle();
    rst_n = 1'b1;
    run(FIRST_RUN, EVENTS);

    if (expect_due.size() != 0) begin
      $display("ERROR %0d records missing at the end", expect_due.size());
      errors++;
    end
    if (errors == 0 && records == EVENTS) begin
      $display("PASS ctp_sort_tb: %0d records at %0d columns", records, COLUMNS);
    end else begin
      $display("FAIL ctp_sort_tb: %0d errors, %0d of %0d records", errors, records, EVENTS);
      $fatal(1);
    end
    $finish;
  end

endmodule
