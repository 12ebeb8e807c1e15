`timescale 1ns/1ps

module ctp_power_up_tb;
  import ctp_pkg::*;

  localparam real CLK_PERIOD_NS = 7.5;
  localparam real DRIVE_DELAY_NS = 1.5;
  localparam real RING_PERIOD_NS = 50.0;
  localparam real RING_PHASE_NS = 17.3;
  localparam real RING_RESET_DELAY_NS = 12.0;
  localparam real WATCHDOG_US = 300.0;
  localparam int COMMIT_LIMIT = 64;
  localparam int CASE_DEPTH = 300;
  localparam int EVENTS_BEFORE = 40;
  localparam int EVENTS_AFTER = 40;
  localparam string CASE_FOLDER = "tests/cases/commit/";

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tower_valid = 1'b0;
  logic tower_start = 1'b0;
  logic [BEAT_W-1:0] tower_data = '0;
  wire result_valid;
  wire result_start;
  wire [RESULT_BEAT_W-1:0] result_data;
  logic accept_valid = 1'b0;
  logic [EVENT_NUMBER_W-1:0] accept_event = '0;
  wire readout_valid;
  wire readout_last;
  wire [31:0] readout_data;
  logic readout_ready = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic ring_in = 1'b0;
  wire ring_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CORE_SCAN_CHAINS-1:0] scan_in = '0;
  wire [CORE_SCAN_CHAINS-1:0] scan_out;

  ctp_core dut (
    .clk(clk),
    .rst_n(rst_n),
    .tower_valid(tower_valid),
    .tower_start(tower_start),
    .tower_data(tower_data),
    .result_valid(result_valid),
    .result_start(result_start),
    .result_data(result_data),
    .accept_valid(accept_valid),
    .accept_event(accept_event),
    .readout_valid(readout_valid),
    .readout_last(readout_last),
    .readout_data(readout_data),
    .readout_ready(readout_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int error_count = 0;
  string first_error = "";

  function automatic void fail(string text);
    error_count++;
    if (error_count == 1)
      first_error = text;
    if (error_count <= 20)
      $display("ERROR %0t ns: %s", $realtime, text);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL power_up, %0d errors, first: %s", error_count, first_error);
      $error("power-up bench failed");
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_US * 1000.0);
    fail($sformatf("watchdog: still running after %0.0f us", WATCHDOG_US));
    finish_run();
  end

  // clocks; ring_clk edges never meet an edge of clk or a drive time
  initial
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  task automatic tick();
    @(posedge clk);
    #(DRIVE_DELAY_NS);
  endtask

  // test data
  logic [EVENT_W-1:0] events[CASE_DEPTH];
  logic [RECORD_W-1:0] records_a[CASE_DEPTH];
  logic [RECORD_W-1:0] records_b[CASE_DEPTH];
  logic [RING_W-1:0] ring_b[1];

  function automatic bit file_exists(string path);
    int fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic load_case();
    string names[4] = '{"events.hex", "records_a.hex", "records_b.hex", "ring_b.hex"};
    foreach (names[i])
      if (!file_exists({CASE_FOLDER, names[i]}))
        fail($sformatf("%s%s missing", CASE_FOLDER, names[i]));
    for (int i = 0; i < CASE_DEPTH; i++) begin
      events[i] = 'x;
      records_a[i] = 'x;
      records_b[i] = 'x;
    end
    ring_b[0] = 'x;
    $readmemh({CASE_FOLDER, "events.hex"}, events);
    $readmemh({CASE_FOLDER, "records_a.hex"}, records_a);
    $readmemh({CASE_FOLDER, "records_b.hex"}, records_b);
    $readmemh({CASE_FOLDER, "ring_b.hex"}, ring_b);
    for (int i = 0; i < EVENTS_BEFORE + EVENTS_AFTER; i++)
      if ($isunknown({events[i], records_a[i], records_b[i]}))
        fail($sformatf("test case line %0d could not be read", i));
    if ($isunknown(ring_b[0]))
      fail("ring_b.hex could not be read");
  endtask

  // random power-up contents
  int unsigned random_state = 32'h6a09e667;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [RING_W-1:0] random_ring();
    logic [RING_W-1:0] value;
    for (int i = 0; i < RING_W; i += 32)
      value[i +: 32] = random_next();
    return value;
  endfunction

  logic [RING_W-1:0] pattern;

  // The handshake and sampling registers and every ring register power up in an arbitrary state. The
  // forces are released at once, so the design keeps the values until it overwrites them.
  initial begin
    void'($value$plusargs("seed=%d", random_state));
    pattern = random_ring();
    force dut.u_ring.request = 1'b1;
    force dut.u_ring.busy = 1'b1;
    force dut.u_ring.commit = 1'b1;
    force dut.u_ring.keep = 1'b1;
    force dut.u_ring.core_ok = 1'b1;
    force dut.u_ring.u_ack_sync.stage1 = 1'b1;
    force dut.u_ring.u_ack_sync.stage2 = 1'b1;
    force dut.u_ring.busy_out = 1'b1;
    force dut.u_ring.ring_commit = 1'b1;
    force dut.u_ring.status = pattern[0 +: STATUS_W];
    force dut.u_tile3.u_ring.segment = pattern[STATUS_W +: TILE_SEGMENT_W];
    force dut.u_tile2.u_ring.segment = pattern[STATUS_W + TILE_SEGMENT_W +: TILE_SEGMENT_W];
    force dut.u_tile1.u_ring.segment = pattern[STATUS_W + 2 * TILE_SEGMENT_W +: TILE_SEGMENT_W];
    force dut.u_tile0.u_ring.segment = pattern[STATUS_W + 3 * TILE_SEGMENT_W +: TILE_SEGMENT_W];
    force dut.u_ring.top_config = pattern[STATUS_W + 4 * TILE_SEGMENT_W +: TOP_CONFIG_W];
    #0.5;
    release dut.u_ring.request;
    release dut.u_ring.busy;
    release dut.u_ring.commit;
    release dut.u_ring.keep;
    release dut.u_ring.core_ok;
    release dut.u_ring.u_ack_sync.stage1;
    release dut.u_ring.u_ack_sync.stage2;
    release dut.u_ring.busy_out;
    release dut.u_ring.ring_commit;
    release dut.u_ring.status;
    release dut.u_tile3.u_ring.segment;
    release dut.u_tile2.u_ring.segment;
    release dut.u_tile1.u_ring.segment;
    release dut.u_tile0.u_ring.segment;
    release dut.u_ring.top_config;

    // the forced state must still be there, or the run proves nothing
    #0.5;
    if (dut.u_ring.busy !== 1'b1 || dut.u_ring.commit !== 1'b1 || dut.u_ring.ring_commit !== 1'b1
        || ring_out !== 1'b1
        || dut.u_tile0.u_ring.segment !== pattern[STATUS_W + 3 * TILE_SEGMENT_W +: TILE_SEGMENT_W]
        || dut.u_ring.top_config !== pattern[STATUS_W + 4 * TILE_SEGMENT_W +: TOP_CONFIG_W])
      fail("bench: the power-up state did not hold after the forces were released");
  end

  // result port
  int records_seen = 0;
  int result_beat = 0;
  bit expect_b = 0;
  logic [RECORD_W-1:0] result_buffer;

  always @(negedge clk) begin
    if (rst_n === 1'b1 && result_valid === 1'b1) begin
      if (result_start === 1'b1)
        result_beat = 0;
      result_buffer[result_beat * RESULT_BEAT_W +: RESULT_BEAT_W] = result_data;
      result_beat++;
      if (result_beat == BEATS) begin
        check_record(records_seen, result_buffer);
        records_seen++;
        result_beat = 0;
      end
    end
  end

  function automatic void check_record(int number, logic [RECORD_W-1:0] record);
    logic [RECORD_W-1:0] expected = number < EVENTS_BEFORE ? records_a[number] : records_b[number];
    if (record !== expected)
      fail($sformatf("event %0d record %h, expected %h (configuration %s)", number, record, expected,
                     number < EVENTS_BEFORE ? "default" : "B"));
  endfunction

  task automatic send_event(int position);
    for (int beat = 0; beat < BEATS; beat++) begin
      tower_valid = 1'b1;
      tower_start = beat == 0;
      tower_data = events[position][beat * BEAT_W +: BEAT_W];
      tick();
    end
    tower_valid = 1'b0;
    tower_start = 1'b0;
  endtask

  task automatic wait_records(int count);
    int waited = 0;
    while (records_seen < count && waited < 200) begin
      tick();
      waited++;
    end
    if (records_seen != count)
      fail($sformatf("%0d records for %0d events", records_seen, count));
  endtask

  // ring tasks start and end at a falling edge of ring_clk
  task automatic ring_transfer(logic [RING_W-1:0] data_in, output logic [RING_W-1:0] data_out);
    @(negedge ring_clk);
    for (int k = 0; k < RING_W; k++) begin
      data_out[k] = ring_out;
      ring_shift = 1'b1;
      ring_in = data_in[k];
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_in = 1'b0;
  endtask

  task automatic ring_commit();
    int cycles = 0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    if (ring_out !== 1'b1)
      fail("ring_out low after ring_update");
    while (ring_out !== 1'b0 && cycles < COMMIT_LIMIT) begin
      @(negedge ring_clk);
      cycles++;
    end
    if (ring_out !== 1'b0)
      fail($sformatf("commit did not end within %0d ring_clk cycles", COMMIT_LIMIT));
  endtask

  initial begin
    logic [RING_W-1:0] image;

    load_case();
    if (error_count > 0)
      finish_run();

    // both resets from time 0, released a few ring_clk cycles later
    repeat (4) @(posedge ring_clk);
    #(RING_RESET_DELAY_NS);
    ring_rst_n = 1'b1;
    tick();
    rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);

    // the ring reads all zero
    if (ring_out !== 1'b0)
      fail("ring_out high after the resets, a commit is still in progress");
    ring_transfer(ring_b[0], image);
    if (image !== '0)
      fail($sformatf("ring not all zero after power-up: %0d bits set", $countones(image)));

    // events run with the default configuration in every tile
    tick();
    for (int i = 0; i < EVENTS_BEFORE; i++)
      send_event(i);
    wait_records(EVENTS_BEFORE);

    // a commit of B applies to the events that follow it
    ring_commit();
    tick();
    for (int i = EVENTS_BEFORE; i < EVENTS_BEFORE + EVENTS_AFTER; i++)
      send_event(i);
    wait_records(EVENTS_BEFORE + EVENTS_AFTER);

    finish_run();
  end

endmodule
