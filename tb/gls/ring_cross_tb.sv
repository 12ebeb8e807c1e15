`timescale 1ns / 1ps

module gls_ring_tb;
  import ctp_pkg::*;
  import gls_timing::*;

  localparam int EVENTS = 8;
  localparam int CASE_DEPTH = 600;
  localparam int COMMIT_LIMIT = 64;
  // ring_clk runs 3 ps slower than seven clk periods, so that over the commits its edges meet
  // clk's at every point of the clk period
  localparam int RING_RATIO = 7;
  localparam real RING_SLIP = 0.003;
  localparam int COMMITS = 300;
  localparam string CASE_FOLDER = "tests/cases/commit/";

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tower_valid = 1'b0;
  logic tower_start = 1'b0;
  logic [BEAT_W-1:0] tower_data = '0;
  wire result_valid;
  wire result_start;
  wire [RESULT_BEAT_W-1:0] result_data;
  wire readout_valid;
  wire readout_last;
  wire [31:0] readout_data;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic ring_in = 1'b0;
  wire ring_out;
  wire [CORE_SCAN_CHAINS-1:0] scan_out;

  ctp_core_routed u_routed (
    .clk(clk), .rst_n(rst_n),
    .tower_valid(tower_valid), .tower_start(tower_start), .tower_data(tower_data),
    .result_valid(result_valid), .result_start(result_start), .result_data(result_data),
    .accept_valid(1'b0), .accept_event('0),
    .readout_valid(readout_valid), .readout_last(readout_last), .readout_data(readout_data), .readout_ready(1'b1),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .ring_shift(ring_shift), .ring_update(ring_update),
    .ring_in(ring_in), .ring_out(ring_out),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out(scan_out)
  );

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("GLS ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic bit same(port_delay_t first, port_delay_t second);
    return first.clock == second.clock && first.minimum == second.minimum && first.maximum == second.maximum;
  endfunction

  // timing of the corner
  bit slow;
  real core_period;
  real core_arrival;
  real ring_period;
  real ring_arrival;
  real tower_drive;
  real ring_drive;
  real result_sample;
  real result_from;
  real ring_sample;
  real ring_from;
  real reset_release;
  real ring_reset_release;

  initial begin
    port_delay_t tower;
    port_delay_t ring_input;
    port_delay_t result;
    port_delay_t ring_output;
    load("func");
    slow = slow_corner();
    tower = input_delay("tower_valid");
    ring_input = input_delay("ring_shift");
    result = output_delay("result_valid");
    ring_output = output_delay("ring_out");
    core_period = period("clk");
    core_arrival = arrival("clk");
    ring_period = RING_RATIO * core_period + RING_SLIP;
    ring_arrival = arrival("ring_clk");
    if (ring_period < period("ring_clk"))
      fatal($sformatf("ring_clk at %0.3f ns is faster than its constraint", ring_period));
    if (!same(input_delay("tower_start"), tower) || !same(input_delay("tower_data"), tower) ||
        !same(input_delay("ring_update"), ring_input) || !same(input_delay("ring_in"), ring_input) ||
        !same(output_delay("result_data"), result) || output_delay("readout_valid").maximum > result.maximum)
      fatal("the ports driven or sampled together have different delays");
    tower_drive = core_arrival + side(tower, slow);
    ring_drive = ring_arrival + side(ring_input, slow);
    result_sample = core_arrival + core_period - result.maximum;
    result_from = core_arrival + result.minimum;
    ring_sample = ring_arrival + ring_period - ring_output.maximum;
    ring_from = ring_arrival + ring_output.minimum;
    reset_release = (late("clk") + core_period + early("clk")) / 2.0;
    ring_reset_release = (late("ring_clk") + ring_period + early("ring_clk")) / 2.0;
    $display("GLS ring %s: clk drive %0.4f sample %0.4f ns, ring_clk %0.3f ns drive %0.4f sample %0.4f ns after the edges",
             slow ? "slow" : "fast", tower_drive, result_sample, ring_period, ring_drive, ring_sample);
  end

  // Clocks start once the resets, asserted from time 0, have reached every register. A ring_clk
  // edge leaves its port after the clk edge that it meets, by the difference of their mean arrivals.
  localparam real CLOCK_START = 40.0;

  initial begin
    #(CLOCK_START);
    forever begin
      clk = 1'b1;
      #(core_period / 2.0);
      clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #(CLOCK_START + core_period + core_arrival - ring_arrival);
    forever begin
      ring_clk = 1'b1;
      #(ring_period / 2.0);
      ring_clk = 1'b0;
      #(ring_period / 2.0);
    end
  end

  // output windows and samples
  realtime clk_edge = -1.0;
  realtime ring_edge = -1.0;
  bit watching = 0;
  int window_misses = 0;

  always @(posedge clk) clk_edge = $realtime;
  int ring_edges = 0;

  always @(posedge ring_clk) begin
    ring_edge = $realtime;
    ring_edges++;
  end

  function automatic void moved(string name, realtime last_edge, real from, real to);
    real offset = $realtime - last_edge;
    if (!watching || offset > from && offset < to)
      return;
    window_misses++;
    fail($sformatf("%s moved %0.3f ns after its clock edge, outside %0.3f to %0.3f ns", name, offset, from, to));
  endfunction

  always @(result_valid or result_start or result_data) moved("result_*", clk_edge, result_from, result_sample);
  always @(readout_valid or readout_last or readout_data) moved("readout_*", clk_edge, result_from, result_sample);
  always @(ring_out) moved("ring_out", ring_edge, ring_from, ring_sample);

  // records, one beat at each sample
  logic [RECORD_W-1:0] records[$];
  logic [RECORD_W-1:0] record_buffer;
  int record_beat = 0;
  logic ring_seen;

  always @(posedge clk) if (watching) fork
    begin
      #(result_sample);
      if ($isunknown({result_valid, result_start}) || result_valid === 1'b1 && $isunknown(result_data))
        fail($sformatf("unknown result output: %b %b %h", result_valid, result_start, result_data));
      if (result_valid === 1'b1) begin
        if (result_start === 1'b1)
          record_beat = 0;
        record_buffer[record_beat * RESULT_BEAT_W +: RESULT_BEAT_W] = result_data;
        record_beat++;
        if (record_beat == BEATS) begin
          records.push_back(record_buffer);
          record_beat = 0;
        end
      end
    end
  join_none

  always @(posedge ring_clk) if (watching) fork
    begin
      #(ring_sample);
      ring_seen = ring_out;
      if ($isunknown(ring_out))
        fail("ring_out unknown");
    end
  join_none

  // test data
  logic [EVENT_W-1:0] events[CASE_DEPTH];
  logic [RECORD_W-1:0] records_a[CASE_DEPTH];
  logic [RECORD_W-1:0] records_b[CASE_DEPTH];
  logic [RING_W-1:0] ring_b[1];

  task automatic read_case();
    ring_b[0] = {RING_W{1'b1}};
    records_b[EVENTS * 2 - 1] = {RECORD_W{1'b1}};
    $readmemh({CASE_FOLDER, "events.hex"}, events);
    $readmemh({CASE_FOLDER, "records_a.hex"}, records_a);
    $readmemh({CASE_FOLDER, "records_b.hex"}, records_b);
    $readmemh({CASE_FOLDER, "ring_b.hex"}, ring_b);
    if ($isunknown(events[EVENTS * 2 - 1]) || $isunknown(records_a[EVENTS - 1]) || ring_b[0] === {RING_W{1'b1}} ||
        records_b[EVENTS * 2 - 1] === {RECORD_W{1'b1}})
      fatal($sformatf("%s not read", CASE_FOLDER));
  endtask

  // stimulus, each change at its port's drive time after a clock edge
  task automatic core_drive();
    @(posedge clk);
    #(tower_drive);
  endtask

  task automatic send_events(int first, int count);
    for (int number = first; number < first + count; number++)
      for (int beat = 0; beat < BEATS; beat++) begin
        core_drive();
        tower_valid = 1'b1;
        tower_start = beat == 0;
        tower_data = events[number][beat * BEAT_W +: BEAT_W];
      end
    core_drive();
    tower_valid = 1'b0;
    tower_start = 1'b0;
  endtask

  task automatic check_records(int first, int count, logic [RECORD_W-1:0] expected[CASE_DEPTH], string name);
    int waited = 0;
    while (records.size() < count && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    repeat (8) @(posedge clk);
    if (records.size() != count)
      fail($sformatf("%0d records for %0d events under configuration %s", records.size(), count, name));
    for (int i = 0; i < count && records.size() > 0; i++) begin
      logic [RECORD_W-1:0] record = records.pop_front();
      if (record !== expected[first + i])
        fail($sformatf("event %0d under configuration %s: record %h, expected %h", first + i, name, record,
                       expected[first + i]));
    end
    records.delete();
  endtask

  // one ring_clk cycle: the value on ring_out before the edge, and the inputs for the edge
  task automatic ring_cycle(bit shift, bit update, bit data, output logic seen);
    @(posedge ring_clk);
    fork
      begin
        #(ring_drive);
        ring_shift = shift;
        ring_update = update;
        ring_in = data;
      end
      begin
        #(ring_sample);
        seen = ring_out;
      end
    join
  endtask

  task automatic ring_transfer(logic [RING_W-1:0] data_in, output logic [RING_W-1:0] data_out);
    logic seen;
    for (int k = 0; k < RING_W; k++) begin
      ring_cycle(1'b1, 1'b0, data_in[k], seen);
      data_out[k] = seen;
    end
    ring_cycle(1'b0, 1'b0, 1'b0, seen);
  endtask

  task automatic ring_commit(output int cycles);
    logic seen;
    ring_cycle(1'b0, 1'b1, 1'b0, seen);
    ring_cycle(1'b0, 1'b0, 1'b0, seen);
    cycles = 1;
    if (seen !== 1'b1)
      fail("ring_out low on the first ring_clk cycle after ring_update");
    while (seen !== 1'b0 && cycles <= COMMIT_LIMIT) begin
      ring_cycle(1'b0, 1'b0, 1'b0, seen);
      cycles++;
    end
    if (seen !== 1'b0)
      fail($sformatf("commit did not end within %0d ring_clk cycles", COMMIT_LIMIT));
  endtask

  // Each reset is released midway between two arrival bands of its clock; rst_n also reaches
  // the ring_clk registers, whose edges arrive with those of clk.
  task automatic release_resets();
    repeat (4) @(posedge ring_clk);
    #(ring_reset_release);
    ring_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #(reset_release);
    rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
  endtask

  // where the last ring_clk edge fell in the clk period
  function automatic real ring_phase();
    real offset = ring_edge - clk_edge;
    return offset - core_period * $floor(offset / core_period);
  endfunction

  initial begin
    logic [RING_W-1:0] image;
    real first_phase;
    int first_edge;
    int cycles;
    read_case();
    release_resets();
    watching = 1;

    send_events(0, EVENTS);
    check_records(0, EVENTS, records_a, "A");

    ring_transfer(ring_b[0], image);
    if (image !== '0)
      fail("ring not all zero after the ring reset");
    ring_commit(cycles);
    $display("GLS commit of B took %0d ring_clk cycles", cycles);
    first_phase = ring_phase();
    first_edge = ring_edges;
    for (int commit = 1; commit < COMMITS; commit++)
      ring_commit(cycles);
    $display("GLS %0d commits over %0d ring_clk cycles: ring_clk edges from %0.3f ns after a clk edge, moving %0.3f ns",
             COMMITS, ring_edges - first_edge, first_phase, (ring_edges - first_edge) * RING_SLIP);
    if ((ring_edges - first_edge) * RING_SLIP < core_period)
      fail("the commits did not cover a whole clk period");

    send_events(EVENTS, EVENTS);
    check_records(EVENTS, EVENTS, records_b, "B");

    ring_transfer('0, image);
    if (image[RING_W-1:STATUS_W] !== ring_b[0][RING_W-1:STATUS_W])
      fail("configuration read back from the ring differs from B");
    if (image[0] !== 1'b0 || image[12:1] !== 12'(EVENTS) || image[24:13] !== 12'(EVENTS))
      fail($sformatf("status after the commit: done %b, switch_event %0d, event_count %0d, expected 0, %0d and %0d",
                     image[0], image[12:1], image[24:13], EVENTS, EVENTS));

    repeat (4) @(posedge ring_clk);
    $display("GLS ring: %0d outputs outside their windows, %0d errors", window_misses, errors);
    if (errors == 0) $display("RING PASS");
    else $display("RING FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    fail("watchdog: still running after 2 ms");
    $display("RING FAIL %0d errors", errors);
    $finish;
  end

endmodule
