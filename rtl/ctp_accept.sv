module ctp_accept
  import ctp_pkg::*;
#(
  parameter bit CLOCK_GATES = 1'b0
)
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en = 1'b0,
  input  logic accept_valid,
  input  logic [EVENT_NUMBER_W-1:0] accept_event,
  input  logic accept_enable,
  input  logic record_write,
  input  logic record_room,
  output logic read_request,
  output logic [BUFFER_ADDRESS_W-1:0] read_address,
  output logic [COUNTER_W-1:0] window_drops,
  output logic [COUNTER_W-1:0] queue_drops
);

  localparam int WRITTEN_W = BUFFER_ADDRESS_W + 1;
  localparam int QUEUE_W = $clog2(ACCEPT_QUEUE_DEPTH);

  function automatic logic in_window(
    logic [EVENT_NUMBER_W-1:0] next_record,
    logic [WRITTEN_W-1:0] written,
    logic [EVENT_NUMBER_W-1:0] event_number
  );
    logic [EVENT_NUMBER_W-1:0] age;
    age = next_record - event_number;
    return (age != '0) && (age <= EVENT_NUMBER_W'(written));
  endfunction

  // accept input registers
  logic in_valid;
  logic [EVENT_NUMBER_W-1:0] in_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_event <= accept_event;
  end

  // written records
  // the arrival check uses a copy delayed by one cycle, so that an accept
  // sampled at the write edge still finds its record unwritten. The read
  // check uses the current count because a read follows the write at once.
  logic [EVENT_NUMBER_W-1:0] next_record;
  logic [WRITTEN_W-1:0] written;
  logic [EVENT_NUMBER_W-1:0] arrival_next_record;
  logic [WRITTEN_W-1:0] arrival_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_record <= '0;
      written <= '0;
      arrival_next_record <= '0;
      arrival_written <= '0;
    end else begin
      arrival_next_record <= next_record;
      arrival_written <= written;
      if (record_write) begin
        next_record <= next_record + 1'b1;
        if (written != WRITTEN_W'(BUFFER_DEPTH)) begin
          written <= written + 1'b1;
        end
      end
    end
  end

  // arrival check
  logic arrival;
  logic arrival_in_window;
  logic queue_full;
  logic push;
  logic arrival_window_drop;
  logic arrival_queue_drop;

  assign arrival = in_valid & accept_enable;
  assign arrival_in_window = in_window(arrival_next_record, arrival_written, in_event);
  assign push = arrival & arrival_in_window & ~queue_full;
  assign arrival_window_drop = arrival & ~arrival_in_window;
  assign arrival_queue_drop = arrival & arrival_in_window & queue_full;

  // accept queue
  logic [EVENT_NUMBER_W-1:0] queue [ACCEPT_QUEUE_DEPTH];
  logic [QUEUE_W-1:0] write_pointer;
  logic [QUEUE_W-1:0] read_pointer;
  logic [QUEUE_W:0] queue_count;
  logic [EVENT_NUMBER_W-1:0] head;
  logic head_valid;
  logic head_in_window;
  logic pop;
  logic read_window_drop;

  assign queue_full = (queue_count == (QUEUE_W + 1)'(ACCEPT_QUEUE_DEPTH));
  assign head = queue[read_pointer];
  assign head_valid = (queue_count != '0);
  assign head_in_window = in_window(next_record, written, head);

  // no read in a write cycle, nor while the readout has no room
  assign read_request = head_valid & head_in_window & ~record_write & record_room;
  assign read_window_drop = head_valid & ~head_in_window;
  assign pop = read_request | read_window_drop;
  assign read_address = head[BUFFER_ADDRESS_W-1:0];

  // The core gates each entry. Without CLOCK_GATES the entries load through their
  // enables, and need no cell of the kit, so that the unit compiles alone.
  if (CLOCK_GATES) begin : g_gated
    for (genvar entry = 0; entry < ACCEPT_QUEUE_DEPTH; entry++) begin : g_queue_entry
      logic entry_clk;

      ctp_clock_gate u_entry_gate (
        .clk(clk),
        .enable(push && write_pointer == QUEUE_W'(entry)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      logic [EVENT_NUMBER_W-1:0] entry_event;

      always_ff @(posedge entry_clk) begin
        entry_event <= in_event;
      end

      assign queue[entry] = entry_event;
    end
  end else begin : g_enabled
    always_ff @(posedge clk) begin
      if (push) begin
        queue[write_pointer] <= in_event;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_W + 1)'(push) - (QUEUE_W + 1)'(pop);
    end
  end

  // drop counters
  logic [1:0] window_increment;
  logic [COUNTER_W:0] window_sum;

  assign window_increment = 2'(arrival_window_drop) + 2'(read_window_drop);
  assign window_sum = {1'b0, window_drops} + (COUNTER_W + 1)'(window_increment);

  // In the core each count is clocked only to count.
  if (CLOCK_GATES) begin : g_gated_drops
    logic window_clk;
    logic queue_clk;

    ctp_clock_gate u_window_gate (
      .clk(clk),
      .enable(window_increment != 2'd0),
      .test_enable(scan_en),
      .gated_clk(window_clk)
    );

    ctp_clock_gate u_queue_gate (
      .clk(clk),
      .enable(arrival_queue_drop && (queue_drops != '1)),
      .test_enable(scan_en),
      .gated_clk(queue_clk)
    );

    always_ff @(posedge window_clk or negedge rst_n) begin
      if (!rst_n) begin
        window_drops <= '0;
      end else begin
        window_drops <= window_sum[COUNTER_W] ? '1 : window_sum[COUNTER_W-1:0];
      end
    end

    always_ff @(posedge queue_clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_drops <= '0;
      end else begin
        queue_drops <= queue_drops + 1'b1;
      end
    end
  end else begin : g_enabled_drops
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        window_drops <= '0;
        queue_drops <= '0;
      end else begin
        window_drops <= window_sum[COUNTER_W] ? '1 : window_sum[COUNTER_W-1:0];
        if (arrival_queue_drop && (queue_drops != '1)) begin
          queue_drops <= queue_drops + 1'b1;
        end
      end
    end
  end

  // in shift every clock gate is open and every flip-flop takes scan data, so the assertion holds
  // in func alone
  assert property (@(posedge clk) disable iff (!rst_n || scan_en) queue_count <= (QUEUE_W + 1)'(ACCEPT_QUEUE_DEPTH));

endmodule
