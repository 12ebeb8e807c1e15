module ctp_sort
  import ctp_pkg::*;
#(
  parameter bit CLOCK_GATES = 1'b0
)
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en = 1'b0,
  input  logic [3:0] code_valid,
  input  logic [3:0] code_start,
  input  logic [3:0][CODE_BEAT_W-1:0] code_data,
  input  logic total_valid,
  input  logic [TOTAL_W-1:0] total_et,
  output logic record_valid,
  output logic [RECORD_W-1:0] record_data,
  output logic [EVENT_NUMBER_W-1:0] record_event
);

  localparam int WIRES = 1 << $clog2(CANDIDATES);
  localparam int SORT_LEVELS = $clog2(WIRES) * ($clog2(WIRES) + 1) / 2;
  localparam int SPLIT_LEVEL = SORT_LEVELS / 2;
  localparam int TOTAL_LSB = CANDIDATES * CANDIDATE_W;
  localparam int TAG_LSB = TOTAL_LSB + TOTAL_W;

  typedef logic [CANDIDATES-1:0][CANDIDATE_W-1:0] list_t;

  // start_line[k] is high k cycles after beat 0 entered the input register
  logic [6:0] start_line;

  // tile select
  logic [CODE_BEAT_W-1:0] selected_codes;
  logic selected_start;

  always_comb begin
    selected_codes = '0;
    for (int tile = 0; tile < 4; tile++) begin
      selected_codes = selected_codes | (code_data[tile] & {CODE_BEAT_W{code_valid[tile]}});
    end
  end

  assign selected_start = |(code_valid & code_start);

  // input register
  logic beat_valid;
  logic [1:0] beat_row;
  logic [CODE_BEAT_W-1:0] beat_codes;

  always_ff @(posedge clk) begin
    beat_codes <= selected_codes;
    beat_row <= selected_start ? 2'd0 : beat_row + 2'd1;
  end

  // sort of one beat, first half
  list_t beat_list;
  list_t part_next;
  list_t part_list;

  for (genvar column = 0; column < COLUMNS; column++) begin : beat_lanes
    assign beat_list[column] = {POSITION_W'(int'(beat_row) * COLUMNS + column), beat_codes[CODE_W*column +: CODE_W]};
  end

  ctp_sort_network #(
    .FIRST_LEVEL(0),
    .LAST_LEVEL(SPLIT_LEVEL)
  ) u_network_first (
    .data_in(beat_list),
    .data_out(part_next)
  );

  always_ff @(posedge clk) begin
    part_list <= part_next;
  end

  // sort of one beat, second half
  list_t sorted_next;
  list_t sorted_list;

  ctp_sort_network #(
    .FIRST_LEVEL(SPLIT_LEVEL),
    .LAST_LEVEL(SORT_LEVELS)
  ) u_network_second (
    .data_in(part_list),
    .data_out(sorted_next)
  );

  always_ff @(posedge clk) begin
    sorted_list <= sorted_next;
  end

  // running top list
  list_t merged_list;
  list_t top_list;

  ctp_sort_merge u_merge (
    .first_list(top_list),
    .second_list(sorted_list),
    .merged(merged_list)
  );

  always_ff @(posedge clk) begin
    top_list <= start_line[2] ? sorted_list : merged_list;
  end

  // record
  logic [TOTAL_W-1:0] total_table [8];
  logic [3:0] total_count;
  logic [EVENT_NUMBER_W-1:0] next_event;
  logic [RECORD_W-1:0] record_next;

  always_comb begin
    record_next = '0;
    record_next[TOTAL_LSB-1:0] = top_list;
    record_next[TOTAL_LSB +: TOTAL_W] = total_table[next_event[2:0]];
    record_next[TAG_LSB +: TAG_W] = next_event[TAG_W-1:0];
  end

  // The core gates the record register and each slot of the total table. Without
  // CLOCK_GATES the same registers load through their enables, and need no cell
  // of the kit, so that the unit compiles alone.
  if (CLOCK_GATES) begin : g_gated
    logic record_clk;

    ctp_clock_gate u_record_gate (
      .clk(clk),
      .enable(start_line[6]),
      .test_enable(scan_en),
      .gated_clk(record_clk)
    );

    always_ff @(posedge record_clk) begin
      record_data <= record_next;
      record_event <= next_event;
    end

    for (genvar slot = 0; slot < 8; slot++) begin : g_total_slot
      logic slot_clk;

      ctp_clock_gate u_slot_gate (
        .clk(clk),
        .enable(total_valid && total_count[2:0] == 3'(slot)),
        .test_enable(scan_en),
        .gated_clk(slot_clk)
      );

      logic [TOTAL_W-1:0] slot_total;

      always_ff @(posedge slot_clk) begin
        slot_total <= total_et;
      end

      assign total_table[slot] = slot_total;
    end
  end else begin : g_enabled
    always_ff @(posedge clk) begin
      if (start_line[6]) begin
        record_data <= record_next;
        record_event <= next_event;
      end
    end

    always_ff @(posedge clk) begin
      if (total_valid) begin
        total_table[total_count[2:0]] <= total_et;
      end
    end
  end

  // valid pipeline and counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      start_line <= '0;
      record_valid <= 1'b0;
      total_count <= '0;
      next_event <= '0;
    end else begin
      beat_valid <= |code_valid;
      start_line <= {start_line[5:0], selected_start};
      record_valid <= start_line[6];
      if (total_valid) begin
        total_count <= total_count + 4'd1;
      end
      if (start_line[6]) begin
        next_event <= next_event + 1'b1;
      end
    end
  end

  // input framing
  // The checks wait for a register that leaves reset as well as for rst_n, so
  // that a random start state before the first edge in reset cannot fire them.
  logic checking;
  logic beat_expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  assign beat_expected = |start_line[3:1];

  // in shift every clock gate is open and every flip-flop takes scan data, so the assertions hold
  // in func alone
  assert property (@(posedge clk) disable iff (!rst_n || scan_en || !checking) $onehot0(code_valid));
  assert property (@(posedge clk) disable iff (!rst_n || scan_en || !checking) start_line[0] |-> !beat_expected);
  assert property (@(posedge clk) disable iff (!rst_n || scan_en || !checking) !start_line[0] |-> beat_valid == beat_expected);

  // total Et written before its record is built, and never more than eight ahead
  assert property (@(posedge clk) disable iff (!rst_n || scan_en || !checking) start_line[6] |-> total_count != next_event[3:0]);
  assert property (@(posedge clk) disable iff (!rst_n || scan_en || !checking) total_valid && !start_line[6] |-> 4'(total_count - next_event[3:0]) < 4'd8);

endmodule
