module ctp_tile_unit_tb;
  import ctp_pkg::*;

  localparam int CLOCK_HALF = 4;
  localparam int RING_CLOCK_HALF = 27;
  localparam int LATENCY = 19;
  localparam int PROGRAM_W = STEPS * INSTRUCTION_W;

  typedef logic [EVENT_W-1:0] event_t;
  typedef logic [TOWERS*CODE_W-1:0] codes_t;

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

  int cycle = 0;
  int errors = 0;
  int events_checked = 0;
  int events_failed = 0;
  codes_t expected_codes [$];
  int expected_cycle [$];
  setup_t default_setup;
  setup_t mirrored_setup;
  setup_t strict_setup;
  setup_t active_setup;
  logic [TILE_SEGMENT_W-1:0] ring_model;

  always #CLOCK_HALF clk = !clk;
  always #RING_CLOCK_HALF ring_clk = !ring_clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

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

  // direct computation of the codes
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
    bit maximum;
    bit electromagnetic;
    bit candidate;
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
        electromagnetic = data[TOWER_W*(y*GRID_COLUMNS+x) +: 8] > data[TOWER_W*(y*GRID_COLUMNS+x)+8 +: 8];
        if (setup.em_at_equal) begin
          electromagnetic = data[TOWER_W*(y*GRID_COLUMNS+x) +: 8] >= data[TOWER_W*(y*GRID_COLUMNS+x)+8 +: 8];
        end
        candidate = maximum && (cluster >= setup.seed);
        code = '0;
        if (candidate) begin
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

  // the event at a switch shows a stale first word in its type (EM equal to HAD)
  // and stale thresholds in a tower of cluster Et 20.
  function automatic event_t switch_event();
    event_t data;
    data = '0;
    data[TOWER_W*(2*GRID_COLUMNS+2) +: TOWER_W] = {8'd20, 8'd20};
    data[TOWER_W*(2*GRID_COLUMNS+1) +: TOWER_W] = {8'd15, 8'd15};
    data[TOWER_W*(1*GRID_COLUMNS+2) +: TOWER_W] = {8'd15, 8'd15};
    data[TOWER_W*(3*GRID_COLUMNS+6) +: TOWER_W] = {8'd10, 8'd10};
    return data;
  endfunction

  // feed port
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

  // beats of one event with random idle cycles between them. The event is checked
  // against the setup that is active when its beat 3 is sent.
  task automatic send_event(event_t data, int max_gap, bit apply);
    for (int b = 0; b < BEATS; b++) begin
      if (b == BEATS - 1) begin
        expected_codes.push_back(reference_codes(data, active_setup));
        expected_cycle.push_back(cycle + LATENCY);
      end
      send_beat(data, b, b == 0, apply && b == 0);
      if (max_gap > 0) begin
        idle($urandom_range(max_gap));
      end
    end
    idle(0);
  endtask

  // a partial event is broken off by a new beat 0 and must leave no trace.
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

  // events every 16 cycles, the feeder's densest rate for one tile
  task automatic send_stream(int count, int apply_at, bit switches);
    event_t data;
    for (int k = 0; k < count; k++) begin
      data = (k == apply_at) ? switch_event() : random_event($urandom_range(4));
      if (k == apply_at && switches) begin
        active_setup = mirrored_setup;
      end
      send_event(data, 0, k == apply_at);
      idle(12);
    end
  endtask

  // wait until every event has left the tile
  task automatic drain();
    int limit;
    limit = 0;
    while (expected_codes.size() != 0 && limit < 200) begin
      @(negedge clk);
      limit++;
    end
    idle(8);
    if (expected_codes.size() != 0) begin
      $display("FAIL: %0d events never left the tile", expected_codes.size());
      errors++;
    end
  endtask

  // ring port
  function automatic logic [TILE_SEGMENT_W-1:0] segment_of(setup_t setup);
    logic [TILE_SEGMENT_W-1:0] segment;
    segment = '0;
    segment[PROGRAM_W-1:0] = setup.program_words;
    segment[PROGRAM_W +: ET_W] = ET_W'(setup.seed);
    segment[PROGRAM_W+ET_W +: ET_W] = ET_W'(setup.isolation);
    return segment;
  endfunction

  // the segment must shift out its previous contents, bit 0 first.
  task automatic ring_load(logic [TILE_SEGMENT_W-1:0] segment);
    for (int i = 0; i < TILE_SEGMENT_W; i++) begin
      @(negedge ring_clk);
      if (ring_out !== ring_model[i]) begin
        $display("FAIL: ring_out %b at shift %0d, expected %b", ring_out, i, ring_model[i]);
        errors++;
      end
      ring_in = segment[i];
      ring_shift = 1'b1;
      @(posedge ring_clk);
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_model = segment;
  endtask

  // ring loads that run beside the feed
  logic [TILE_SEGMENT_W-1:0] ring_job_segment;
  bit ring_job = 1'b0;

  always begin
    wait (ring_job);
    ring_load(ring_job_segment);
    ring_job = 1'b0;
  end

  // ring clock cycles, then back to a falling edge of the core clock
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

  task automatic check_segment(logic [TILE_SEGMENT_W-1:0] expected, string label);
    if (dut.u_ring.segment !== expected) begin
      $display("FAIL: segment after %s", label);
      errors++;
    end
  endtask

  // code monitor
  codes_t current;
  bit current_bad;
  int row = ROWS;

  always @(negedge clk) begin
    if (scan_out !== '0) begin
      $display("FAIL: scan_out is not tied low");
      errors++;
    end
    if (!rst_n) begin
      row = ROWS;
    end else begin
      if (code_valid && code_start) begin
        if (row != ROWS) begin
          $display("FAIL: code_start at row %0d", row);
          errors++;
        end
        if (expected_codes.size() == 0) begin
          $display("FAIL: codes at cycle %0d without an event", cycle);
          errors++;
          current = 'x;
        end else begin
          current = expected_codes.pop_front();
          if (expected_cycle[0] != cycle) begin
            $display("FAIL: row 0 at cycle %0d, expected %0d", cycle, expected_cycle[0]);
            errors++;
          end
          void'(expected_cycle.pop_front());
        end
        current_bad = 1'b0;
        row = 0;
      end else if (code_valid) begin
        if (row == ROWS) begin
          $display("FAIL: code_valid without code_start at cycle %0d", cycle);
          errors++;
        end else begin
          row++;
        end
      end else if (row != ROWS) begin
        $display("FAIL: gap in the code beats at cycle %0d", cycle);
        errors++;
        row = ROWS;
      end
      if (code_valid && row < ROWS) begin
        if (code_data !== current[CODE_BEAT_W*row +: CODE_BEAT_W]) begin
          $display("FAIL: row %0d at cycle %0d", row, cycle);
          for (int j = 0; j < COLUMNS; j++) begin
            if (code_data[CODE_W*j +: CODE_W] !== current[CODE_BEAT_W*row+CODE_W*j +: CODE_W]) begin
              $display("  position %0d: code %h, expected %h", COLUMNS * row + j, code_data[CODE_W*j +: CODE_W], current[CODE_BEAT_W*row+CODE_W*j +: CODE_W]);
            end
          end
          current_bad = 1'b1;
        end
        if (row == ROWS - 1) begin
          events_checked++;
          if (current_bad) begin
            events_failed++;
          end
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

  event_t data;

  initial begin
    default_setup.program_words = DEFAULT_PROGRAM;
    default_setup.seed = int'(DEFAULT_SEED_THRESHOLD);
    default_setup.isolation = int'(DEFAULT_ISOLATION_THRESHOLD);
    default_setup.mirrored = 1'b0;
    default_setup.em_at_equal = 1'b0;
    mirrored_setup.program_words = mirror_program(DEFAULT_PROGRAM);
    // step 1 sets G for EM >= HAD, so that a stale first word shows in the type
    mirrored_setup.program_words[INSTRUCTION_W-1:0] = 16'h5948;
    // steps 15 and 16 write R1 and R0, which the next load must overwrite
    mirrored_setup.program_words[INSTRUCTION_W*14 +: INSTRUCTION_W] = 16'h015A;
    mirrored_setup.program_words[INSTRUCTION_W*15 +: INSTRUCTION_W] = 16'h4108;
    mirrored_setup.seed = 30;
    mirrored_setup.isolation = 100;
    mirrored_setup.mirrored = 1'b1;
    mirrored_setup.em_at_equal = 1'b1;
    strict_setup = default_setup;
    strict_setup.seed = 200;
    strict_setup.isolation = 5;
    active_setup = default_setup;
    ring_model = '0;

    // both resets from time 0, the ring clears while no commit is pending
    ring_wait(4);
    check_segment('0, "ring reset");
    ring_rst_n = 1'b1;
    rst_n = 1'b1;

    // first beat in the first cycle after the reset
    $display("events with gaps between beats");
    for (int k = 0; k < 30; k++) begin
      send_event(random_event(k % 5), 3, 1'b0);
      idle(12 + $urandom_range(6));
    end

    $display("events every 16 cycles");
    send_stream(40, -1, 1'b0);

    $display("restarts and stray beats");
    send_partial(2);
    send_event(random_event(1), 2, 1'b0);
    idle(13);
    send_partial(3);
    send_event(random_event(0), 0, 1'b0);
    idle(13);
    for (int b = 0; b < BEATS; b++) begin
      send_beat(random_event(1), b, 1'b0, 1'b0);
    end
    idle(20);
    send_event(random_event(2), 1, 1'b0);
    idle(13);
    send_partial(1);
    idle(3);
    send_event(random_event(3), 0, 1'b0);
    drain();

    $display("ring shift while events run");
    ring_job_segment = segment_of(mirrored_setup);
    ring_job = 1'b1;
    send_stream(30, -1, 1'b0);
    wait (!ring_job);
    check_segment(segment_of(mirrored_setup), "shift");
    drain();

    $display("apply without a commit is ignored");
    idle(4);
    apply_alone();
    idle(25);
    send_stream(4, 1, 1'b0);
    drain();

    // switch at a load while the previous event forms its codes at the next edge,
    // with a gap after the event. The ring reset is asserted during the commit
    // and must leave the segment alone. A second apply in the same commit is
    // ignored.
    $display("switch at a load in a stream");
    commit_start();
    ring_rst_n = 1'b0;
    ring_wait(4);
    check_segment(segment_of(mirrored_setup), "ring reset during a commit");
    send_stream(12, 11, 1'b1);
    if (dut.u_sequencer.armed !== 1'b0 || dut.u_sequencer.pending !== 1'b0) begin
      $display("FAIL: still armed after the switch");
      errors++;
    end
    drain();
    send_stream(6, 2, 1'b0);
    drain();
    commit_end();
    check_segment('0, "ring reset at the end of a commit");
    ring_model = '0;
    ring_wait(1);
    ring_rst_n = 1'b1;
    ring_wait(1);
    send_stream(6, -1, 1'b0);
    drain();

    $display("switch at once while idle");
    ring_load(segment_of(strict_setup));
    ring_wait(0);
    commit_start();
    apply_alone();
    active_setup = strict_setup;
    idle(2);
    for (int k = 0; k < 10; k++) begin
      send_event(random_event(k % 5), 2, 1'b0);
      idle(13);
    end
    drain();
    commit_end();

    $display("core reset in mid-event and while an event runs");
    send_partial(2);
    rst_n = 1'b0;
    active_setup = default_setup;
    idle(3);
    rst_n = 1'b1;
    send_event(random_event(1), 0, 1'b0);
    idle(13);
    data = random_event(1);
    for (int b = 0; b < BEATS; b++) begin
      send_beat(data, b, b == 0, 1'b0);
    end
    idle(7);
    rst_n = 1'b0;
    idle(2);
    rst_n = 1'b1;
    send_stream(10, -1, 1'b0);
    drain();

    $display("mixed traffic");
    for (int k = 0; k < 60; k++) begin
      send_event(random_event($urandom_range(4)), $urandom_range(1) * 3, 1'b0);
      idle(12 + $urandom_range(1) * $urandom_range(8));
    end
    drain();

    $display("%0d events checked, %0d other errors", events_checked, errors);
    $display("%0d passed, %0d failed", events_checked - events_failed, events_failed + errors);
    if (events_failed + errors != 0) begin
      $fatal(1, "tile unit test failed");
    end
    $finish;
  end

endmodule
