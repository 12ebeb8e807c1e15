`timescale 1ns/1ps

module ctp_tile_tb;
  import ctp_pkg::*;

  localparam real RING_PERIOD_NS = 50.0;
  localparam real RING_PHASE_NS = 1.3;
  localparam int LATENCY = 19;
  localparam int PROGRAM_W = STEPS * INSTRUCTION_W;

  typedef logic [EVENT_W-1:0] event_t;
  typedef logic [TOWERS*CODE_W-1:0] codes_t;
  typedef logic [TILE_SEGMENT_W-1:0] segment_t;

  typedef struct {
    logic [PROGRAM_W-1:0] program_words;
    int seed;
    int isolation;
    bit mirrored;
    bit em_at_equal;
  } setup_t;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic feed_valid = 1'b0;
  logic feed_start = 1'b0;
  logic [BEAT_W-1:0] feed_data = '0;
  logic cfg_apply = 1'b0;
  logic code_valid;
  logic code_start;
  logic [CODE_BEAT_W-1:0] code_data;
  logic ring_shift = 1'b0;
  logic ring_commit = 1'b0;
  logic ring_in = 1'b0;
  logic ring_out;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  ctp_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .feed_valid(feed_valid),
    .feed_start(feed_start),
    .feed_data(feed_data),
    .cfg_apply(cfg_apply),
    .code_valid(code_valid),
    .code_start(code_start),
    .code_data(code_data),
    .ring_shift(ring_shift),
    .ring_commit(ring_commit),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // run control
  string test_name = "ports";
  real period_ns = 7.5;
  int cycle = 0;
  int error_count = 0;
  int events_checked = 0;
  string first_error = "";

  function automatic void fail(string text);
    error_count++;
    if (error_count == 1) begin
      first_error = text;
    end
    if (error_count <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("%0d events checked", events_checked);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s, %0d errors, first: %s", test_name, error_count, first_error);
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  initial begin
    #400us;
    fail("watchdog: still running after 400 us");
    finish_run();
  end

  // clocks
  // ring_clk is offset so that its edges never meet an edge of clk
  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) begin
      period_ns = text.atoreal();
    end
    forever #(period_ns / 2.0) clk = !clk;
  end

  initial begin
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // reference codes
  function automatic int tower_et(event_t data, int x, int y);
    int i;
    if (x < 0 || x >= GRID_COLUMNS || y < 0 || y >= GRID_ROWS) begin
      return 0;
    end
    i = y * GRID_COLUMNS + x;
    return int'(data[TOWER_W*i +: 8]) + int'(data[TOWER_W*i+8 +: 8]);
  endfunction

  function automatic codes_t reference_codes(event_t data, setup_t setup);
    codes_t codes;
    int d;
    int x;
    int y;
    int t;
    int n;
    int e;
    int s;
    int w;
    int ne;
    int nw;
    int se;
    int sw;
    int cluster;
    int isolation;
    int em;
    int had;
    bit maximum;
    bit electromagnetic;
    logic [CODE_W-1:0] code;
    codes = '0;
    d = setup.mirrored ? -1 : 1;
    for (int r = 0; r < ROWS; r++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        x = c + 1;
        y = r + 1;
        t = tower_et(data, x, y);
        n = tower_et(data, x, y + d);
        e = tower_et(data, x + d, y);
        s = tower_et(data, x, y - d);
        w = tower_et(data, x - d, y);
        ne = tower_et(data, x + d, y + d);
        nw = tower_et(data, x - d, y + d);
        se = tower_et(data, x + d, y - d);
        sw = tower_et(data, x - d, y - d);
        cluster = t + n + e + ne;
        if (cluster > ET_MAX) begin
          cluster = ET_MAX;
        end
        isolation = w + s + nw + se + sw;
        if (isolation > ET_MAX) begin
          isolation = ET_MAX;
        end
        maximum = (t >= n) && (t >= e) && (t > s) && (t > w) && (t >= ne) && (t >= nw) && (t > se) && (t > sw);
        em = int'(data[TOWER_W*(y*GRID_COLUMNS+x) +: 8]);
        had = int'(data[TOWER_W*(y*GRID_COLUMNS+x)+8 +: 8]);
        electromagnetic = setup.em_at_equal ? (em >= had) : (em > had);
        code = '0;
        if (maximum && cluster >= setup.seed) begin
          code[ET_W-1:0] = ET_W'(cluster);
          code[ET_W] = (isolation <= setup.isolation);
          code[CODE_W-1:ET_W+1] = (cluster == ET_MAX) ? 2'd3 : (electromagnetic ? 2'd1 : 2'd2);
        end
        codes[CODE_W*(r*COLUMNS+c) +: CODE_W] = code;
      end
    end
    return codes;
  endfunction

  // test events
  function automatic event_t random_event(int kind);
    event_t data;
    int hot;
    int i;
    int level;
    data = '0;
    case (kind)
      0: begin
        hot = 1 + $urandom_range(5);
        for (int k = 0; k < hot; k++) begin
          i = $urandom_range(GRID_TOWERS - 1);
          data[TOWER_W*i +: TOWER_W] = TOWER_W'($urandom);
        end
      end
      1: begin
        for (int k = 0; k < GRID_TOWERS; k++) begin
          data[TOWER_W*k +: TOWER_W] = TOWER_W'($urandom);
        end
      end
      2: begin
        level = $urandom_range(4, 40);
        for (int k = 0; k < GRID_TOWERS; k++) begin
          if ($urandom_range(2) != 0) begin
            data[TOWER_W*k +: 8] = 8'(level);
            data[TOWER_W*k+8 +: 8] = 8'(level);
          end
        end
      end
      3: begin
        for (int k = 0; k < GRID_TOWERS; k++) begin
          data[TOWER_W*k +: 8] = 8'($urandom_range(12));
          data[TOWER_W*k+8 +: 8] = 8'($urandom_range(12));
        end
      end
      default: begin
        for (int y = 0; y < GRID_ROWS; y++) begin
          for (int x = 0; x < GRID_COLUMNS; x++) begin
            if ((x == 0 || x == GRID_COLUMNS - 1 || y == 0 || y == GRID_ROWS - 1) && $urandom_range(3) == 0) begin
              data[TOWER_W*(y*GRID_COLUMNS+x) +: TOWER_W] = TOWER_W'($urandom);
            end
          end
        end
        i = (1 + $urandom_range(ROWS - 1)) * GRID_COLUMNS + 1 + $urandom_range(COLUMNS - 1);
        data[TOWER_W*i +: TOWER_W] = TOWER_W'($urandom_range(40));
      end
    endcase
    return data;
  endfunction

  // A tower of cluster Et 40 with EM equal to HAD and an isolation sum of 60.
  // Every setup below gives it another code.
  function automatic event_t marker_event();
    event_t data;
    data = '0;
    data[TOWER_W*(2*GRID_COLUMNS+2) +: TOWER_W] = {8'd20, 8'd20};
    data[TOWER_W*(2*GRID_COLUMNS+3) +: TOWER_W] = {8'd0, 8'd0};
    data[TOWER_W*(1*GRID_COLUMNS+2) +: TOWER_W] = {8'd15, 8'd15};
    data[TOWER_W*(1*GRID_COLUMNS+1) +: TOWER_W] = {8'd10, 8'd10};
    data[TOWER_W*(2*GRID_COLUMNS+1) +: TOWER_W] = {8'd5, 8'd5};
    data[TOWER_W*(3*GRID_COLUMNS+5) +: TOWER_W] = {8'd9, 8'd3};
    return data;
  endfunction

  // feed port
  event_t expected_events [$];
  setup_t expected_setups [$];
  int expected_cycle [$];
  setup_t default_setup;
  setup_t mirrored_setup;
  setup_t strict_setup;
  setup_t active_setup;

  task automatic idle(int count);
    feed_valid = 1'b0;
    feed_start = 1'b0;
    cfg_apply = 1'b0;
    feed_data = BEAT_W'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  task automatic send_beat(event_t data, int beat, bit start, bit apply);
    feed_valid = 1'b1;
    feed_start = start;
    feed_data = data[BEAT_W*beat +: BEAT_W];
    cfg_apply = apply;
    @(negedge clk);
  endtask

  // feed_start without feed_valid, which the tile must ignore
  task automatic stray_start(bit apply);
    feed_valid = 1'b0;
    feed_start = 1'b1;
    feed_data = BEAT_W'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    cfg_apply = apply;
    @(negedge clk);
  endtask

  function automatic void expect_event(event_t data);
    expected_events.push_back(data);
    expected_setups.push_back(active_setup);
    expected_cycle.push_back(cycle + LATENCY);
  endfunction

  // stray_at puts a stray start in front of that beat (-1 for none)
  task automatic send_event(event_t data, int max_gap, bit apply, int stray_at = -1);
    for (int b = 0; b < BEATS; b++) begin
      if (b == stray_at) begin
        stray_start(1'b0);
      end
      if (b == BEATS - 1) begin
        expect_event(data);
      end
      send_beat(data, b, b == 0, apply && b == 0);
      if (max_gap > 0) begin
        idle($urandom_range(max_gap));
      end
    end
    idle(0);
  endtask

  task automatic send_partial(int beats);
    event_t junk;
    junk = random_event(1);
    for (int b = 0; b < beats; b++) begin
      send_beat(junk, b, b == 0, 1'b0);
    end
  endtask

  task automatic apply_alone();
    feed_valid = 1'b0;
    feed_start = 1'b0;
    cfg_apply = 1'b1;
    @(negedge clk);
    cfg_apply = 1'b0;
  endtask

  // events every 16 cycles, the densest rate for one tile
  task automatic send_stream(int count, int apply_at, setup_t next_setup, bit switches);
    event_t data;
    for (int k = 0; k < count; k++) begin
      data = (k == apply_at) ? marker_event() : random_event($urandom_range(4));
      if (k == apply_at && switches) begin
        active_setup = next_setup;
      end
      send_event(data, 0, k == apply_at);
      idle(12);
    end
  endtask

  function automatic void forget_events();
    expected_events.delete();
    expected_setups.delete();
    expected_cycle.delete();
  endfunction

  task automatic drain();
    int limit;
    limit = 0;
    while (expected_events.size() != 0 && limit < 200) begin
      @(negedge clk);
      limit++;
    end
    idle(8);
    if (expected_events.size() != 0) begin
      fail($sformatf("%0d events never left the tile", expected_events.size()));
      forget_events();
    end
  endtask

  // ring port
  segment_t ring_model = '0;

  function automatic segment_t segment_of(setup_t setup);
    segment_t segment;
    segment = '0;
    segment[PROGRAM_W-1:0] = setup.program_words;
    segment[PROGRAM_W +: ET_W] = ET_W'(setup.seed);
    segment[PROGRAM_W+ET_W +: ET_W] = ET_W'(setup.isolation);
    return segment;
  endfunction

  // the previous contents must come out on ring_out, bit 0 first
  task automatic ring_load(segment_t segment);
    for (int i = 0; i < TILE_SEGMENT_W; i++) begin
      @(negedge ring_clk);
      if (ring_out !== ring_model[i]) begin
        fail($sformatf("ring_out %b at shift %0d, expected %b", ring_out, i, ring_model[i]));
      end
      ring_in = segment[i];
      ring_shift = 1'b1;
      @(posedge ring_clk);
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_model = segment;
  endtask

  segment_t ring_job_segment;
  bit ring_job = 1'b0;

  always begin
    wait (ring_job);
    ring_load(ring_job_segment);
    ring_job = 1'b0;
  end

  task automatic ring_wait(int count);
    repeat (count) begin
      @(negedge ring_clk);
    end
    @(negedge clk);
  endtask

  task automatic commit_start();
    @(negedge ring_clk);
    ring_commit = 1'b1;
    @(posedge ring_clk);
    repeat (6) begin
      @(negedge clk);
    end
  endtask

  task automatic commit_end();
    @(negedge ring_clk);
    ring_commit = 1'b0;
    @(posedge ring_clk);
    repeat (6) begin
      @(negedge clk);
    end
  endtask

  // core reset
  // The pulse spans one falling edge of clk and no rising edge, so no edge moves
  // the synchronizer while rst_n is low. A second stage that missed the reset
  // then still holds the old commit. The task returns a quarter period before
  // the first rising edge after the reset.
  task automatic short_reset();
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    active_setup = default_setup;
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  // code monitor
  codes_t current;
  int row = ROWS;

  always @(negedge clk) begin
    if (scan_out !== '0) begin
      fail("scan_out is not tied low");
    end
    if (!rst_n) begin
      row = ROWS;
      forget_events();
    end else begin
      if (code_valid && code_start) begin
        if (row != ROWS) begin
          fail($sformatf("code_start at row %0d", row));
        end
        if (expected_events.size() == 0) begin
          fail("codes without an event");
          current = 'x;
        end else begin
          current = reference_codes(expected_events.pop_front(), expected_setups.pop_front());
          if (expected_cycle[0] != cycle) begin
            fail($sformatf("row 0 at cycle %0d, expected %0d", cycle, expected_cycle[0]));
          end
          void'(expected_cycle.pop_front());
        end
        row = 0;
      end else if (code_valid) begin
        if (row == ROWS) begin
          fail("code_valid without code_start");
        end else begin
          row++;
        end
      end else if (row != ROWS) begin
        fail("gap in the code beats");
        row = ROWS;
      end
      if (code_valid && row < ROWS) begin
        if (code_data !== current[CODE_BEAT_W*row +: CODE_BEAT_W]) begin
          for (int j = 0; j < COLUMNS; j++) begin
            if (code_data[CODE_W*j +: CODE_W] !== current[CODE_BEAT_W*row+CODE_W*j +: CODE_W]) begin
              fail($sformatf("position %0d: code %h, expected %h", COLUMNS * row + j,
                             code_data[CODE_W*j +: CODE_W], current[CODE_BEAT_W*row+CODE_W*j +: CODE_W]));
            end
          end
        end
        if (row == ROWS - 1) begin
          events_checked++;
          row = ROWS;
        end
      end
    end
  end

  // the mirrored program swaps north with south and east with west
  function automatic logic [PROGRAM_W-1:0] mirror_program(logic [PROGRAM_W-1:0] words);
    logic [PROGRAM_W-1:0] result;
    instruction_t word;
    result = words;
    for (int s = 0; s < STEPS; s++) begin
      word = instruction_t'(words[INSTRUCTION_W*s +: INSTRUCTION_W]);
      if (word.a_sel[2]) begin
        word.a_sel[1] = !word.a_sel[1];
      end
      if (word.b_sel[2]) begin
        word.b_sel[1] = !word.b_sel[1];
      end
      result[INSTRUCTION_W*s +: INSTRUCTION_W] = word;
    end
    return result;
  endfunction

  // test sequence
  event_t data;

  task automatic run_ports();
    // both resets from time 0, the segment clears while no commit is pending
    ring_wait(4);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;

    $display("events with gaps between beats");
    for (int k = 0; k < 20; k++) begin
      send_event(random_event(k % 5), 3, 1'b0);
      idle(12 + $urandom_range(6));
    end

    $display("events every 16 cycles");
    send_stream(30, -1, default_setup, 1'b0);
    drain();

    $display("restarts, stray starts and stray beats");
    send_partial(2);
    send_event(random_event(1), 2, 1'b0);
    idle(13);
    send_partial(3);
    send_event(random_event(0), 0, 1'b0);
    idle(13);
    for (int b = 1; b < BEATS; b++) begin
      send_event(random_event(b % 4), 0, 1'b0, b);
      idle(13);
    end
    send_event(random_event(1), 2, 1'b0, 2);
    idle(13);
    stray_start(1'b0);
    idle(2);
    for (int b = 1; b < BEATS; b++) begin
      send_beat(random_event(1), b, 1'b0, 1'b0);
    end
    idle(20);
    stray_start(1'b0);
    for (int b = 1; b < BEATS; b++) begin
      send_beat(random_event(1), b, 1'b0, 1'b0);
    end
    idle(20);
    send_event(random_event(3), 1, 1'b0);
    idle(13);
    send_partial(1);
    idle(3);
    send_event(random_event(2), 0, 1'b0);
    drain();

    $display("ring shift while events run");
    ring_job_segment = segment_of(mirrored_setup);
    ring_job = 1'b1;
    send_stream(24, -1, default_setup, 1'b0);
    wait (!ring_job);
    drain();

    $display("apply without a commit is ignored");
    apply_alone();
    idle(20);
    send_stream(4, 1, mirrored_setup, 1'b0);
    drain();

    // the ring reset during a commit must leave the segment alone, and a second
    // apply in the same commit is ignored
    $display("switch at a load in a stream");
    commit_start();
    ring_rst_n = 1'b0;
    ring_wait(4);
    send_stream(10, 9, mirrored_setup, 1'b1);
    drain();
    send_stream(4, 1, default_setup, 1'b0);
    apply_alone();
    idle(4);
    send_stream(4, -1, default_setup, 1'b0);
    drain();
    commit_end();
    ring_model = '0;
    ring_wait(1);
    ring_rst_n = 1'b1;
    ring_wait(1);

    // A reset that spans no rising edge must not change the program shadow, or
    // the sequencer's shadow assertion fires. A full reset first loads the default.
    $display("apply right after a core reset during a commit");
    rst_n = 1'b0;
    active_setup = default_setup;
    idle(2);
    rst_n = 1'b1;
    ring_load(segment_of(strict_setup));
    ring_wait(0);
    // The reset pulse comes while ring_commit is already synchronized. The applies
    // at the first two rising edges after it must be ignored, and the shadow keeps
    // the default that the reset loaded.
    commit_start();
    short_reset();
    cfg_apply = 1'b1;
    @(negedge clk);
    @(negedge clk);
    idle(3);
    send_event(marker_event(), 0, 1'b0);
    idle(12);
    send_stream(4, -1, default_setup, 1'b0);
    drain();
    $display("apply once the commit is synchronized");
    apply_alone();
    active_setup = strict_setup;
    idle(2);
    send_event(marker_event(), 0, 1'b0);
    idle(12);
    for (int k = 0; k < 12; k++) begin
      send_event(random_event(k % 5), 2, 1'b0);
      idle(13);
    end
    drain();
    commit_end();

    $display("core reset in mid-event and while an event runs");
    send_partial(2);
    short_reset();
    idle(1);
    send_event(random_event(1), 0, 1'b0);
    idle(13);
    data = random_event(1);
    for (int b = 0; b < BEATS; b++) begin
      send_beat(data, b, b == 0, 1'b0);
    end
    idle(7);
    rst_n = 1'b0;
    active_setup = default_setup;
    idle(2);
    rst_n = 1'b1;
    send_stream(8, -1, default_setup, 1'b0);
    drain();

    $display("segment read back");
    ring_load('0);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    default_setup.program_words = DEFAULT_PROGRAM;
    default_setup.seed = int'(DEFAULT_SEED_THRESHOLD);
    default_setup.isolation = int'(DEFAULT_ISOLATION_THRESHOLD);
    default_setup.mirrored = 1'b0;
    default_setup.em_at_equal = 1'b0;
    mirrored_setup.program_words = mirror_program(DEFAULT_PROGRAM);
    // step 1 sets G for EM >= HAD, so a stale first word shows in the type
    mirrored_setup.program_words[INSTRUCTION_W-1:0] = 16'h5948;
    // steps 15 and 16 write R1 and R0, which the next load must overwrite
    mirrored_setup.program_words[INSTRUCTION_W*14 +: INSTRUCTION_W] = 16'h015A;
    mirrored_setup.program_words[INSTRUCTION_W*15 +: INSTRUCTION_W] = 16'h4108;
    mirrored_setup.seed = 30;
    mirrored_setup.isolation = 100;
    mirrored_setup.mirrored = 1'b1;
    mirrored_setup.em_at_equal = 1'b1;
    // an isolation threshold above 511 uses the top bit of the field
    strict_setup = default_setup;
    strict_setup.seed = 90;
    strict_setup.isolation = 600;
    active_setup = default_setup;
    if (reference_codes(marker_event(), default_setup) == reference_codes(marker_event(), strict_setup)) begin
      fail("the marker event gives the same codes with the default and the strict setup");
    end

    case (test_name)
      "ports": run_ports();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
