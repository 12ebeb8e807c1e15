`timescale 1ns/1ps

module ctp_tile_tb;
  import ctp_pkg::*;

  localparam real RING_PERIOD_NS = 50.0;
  localparam real RING_PHASE_NS = 1.3;
  localparam int LATENCY = 19;
  localparam int PROGRAM_W = STEPS * INSTRUCTION_W;
  localparam int CASE_DEPTH = 640;
  localparam int CONFIGS = 4;
  localparam int MASK_PLACE = STATUS_W + 4 * TILE_SEGMENT_W;

  typedef logic [EVENT_W-1:0] event_t;
  typedef logic [TOWERS*CODE_W-1:0] codes_t;
  typedef logic [TILE_SEGMENT_W-1:0] segment_t;
  typedef logic [RECORD_W-1:0] record_t;
  typedef logic [RING_W-1:0] ring_t;
  typedef logic [GRID_TOWERS-1:0] mask_t;

  typedef struct {
    logic [PROGRAM_W-1:0] program_words;
    int seed;
    int isolation;
  } setup_t;

  typedef struct {
    event_t data;
    setup_t setup;
    int cycle;
    bit has_record;
    record_t record;
  } expectation_t;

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
  logic [TILE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  // scan_en and test_mode stay at their func values in every run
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
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name = "ports";
  real period_ns = 7.5;
  bit clock_enable = 1'b1;
  int cycle = 0;
  int error_count = 0;
  int events_checked = 0;
  int records_checked = 0;
  string first_error = "";

  // Loop bounds are held in variables. Verilator unrolls short loops of constant
  // bounds, and the bench then took a quarter of an hour to build.
  int grid_rows = GRID_ROWS;
  int grid_columns = GRID_COLUMNS;
  int grid_towers = GRID_TOWERS;
  int towers = TOWERS;
  int candidates = CANDIDATES;
  int steps = STEPS;
  int beats = BEATS;
  int tiles = 4;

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
      $display("%0d events checked, %0d of them against the model's records", events_checked, records_checked);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s, %0d errors, first: %s", test_name, error_count, first_error);
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  initial begin
    #2ms;
    fail("watchdog: still running after 2 ms");
    finish_run();
  end

  // clocks
  // ring_clk is offset so that its edges never meet an edge of clk. clk stops
  // low while clock_enable is 0.
  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) begin
      period_ns = text.atoreal();
    end
    forever begin
      #(period_ns / 2.0);
      if (clock_enable || clk) begin
        clk = !clk;
      end
    end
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

  // the scan inputs are don't-care in func
  always @(negedge clk) begin
    scan_in <= TILE_SCAN_CHAINS'($urandom);
  end

  // reference array
  // Runs the microprogram on the element and halo grid. It starts from zero
  // registers, which is exact for programs that write before they read.
  int element_register [4][GRID_ROWS][GRID_COLUMNS];
  int output_register [GRID_ROWS][GRID_COLUMNS];
  int halo_et [GRID_ROWS][GRID_COLUMNS];
  bit flag_f [GRID_ROWS][GRID_COLUMNS];
  bit flag_g [GRID_ROWS][GRID_COLUMNS];

  function automatic bit in_region(int x, int y);
    return x >= 1 && x <= COLUMNS && y >= 1 && y <= ROWS;
  endfunction

  function automatic int output_at(int x, int y);
    if (x < 0 || x >= GRID_COLUMNS || y < 0 || y >= GRID_ROWS) begin
      return 0;
    end
    return output_register[y][x];
  endfunction

  function automatic int operand(int sel, int x, int y);
    case (sel)
      0, 1, 2, 3: return element_register[sel][y][x];
      4: return output_at(x, y + 1);
      5: return output_at(x + 1, y);
      6: return output_at(x, y - 1);
      default: return output_at(x - 1, y);
    endcase
  endfunction

  function automatic codes_t reference_codes(event_t data, setup_t setup);
    int next_register [4][GRID_ROWS][GRID_COLUMNS];
    int next_output [GRID_ROWS][GRID_COLUMNS];
    bit next_f [GRID_ROWS][GRID_COLUMNS];
    bit next_g [GRID_ROWS][GRID_COLUMNS];
    instruction_t word;
    int a;
    int b;
    int c;
    int sum;
    bit compare;
    bit candidate;
    codes_t codes;
    logic [CODE_W-1:0] code;

    // load
    for (int y = 0; y < grid_rows; y++) begin
      for (int x = 0; x < grid_columns; x++) begin
        for (int k = 0; k < 4; k++) begin
          element_register[k][y][x] = 0;
        end
        element_register[0][y][x] = int'(data[TOWER_W*(y*GRID_COLUMNS+x) +: 8]);
        element_register[1][y][x] = int'(data[TOWER_W*(y*GRID_COLUMNS+x)+8 +: 8]);
        halo_et[y][x] = element_register[0][y][x] + element_register[1][y][x];
        output_register[y][x] = 0;
        flag_f[y][x] = 1'b0;
        flag_g[y][x] = 1'b0;
      end
    end

    // steps
    for (int s = 0; s < steps; s++) begin
      word = instruction_t'(setup.program_words[INSTRUCTION_W*s +: INSTRUCTION_W]);
      next_register = element_register;
      next_output = output_register;
      next_f = flag_f;
      next_g = flag_g;
      for (int y = 0; y < grid_rows; y++) begin
        for (int x = 0; x < grid_columns; x++) begin
          a = operand(int'(word.a_sel), x, y);
          if (in_region(x, y)) begin
            b = operand(int'(word.b_sel), x, y);
            c = element_register[word.c_reg][y][x];
            sum = (a + b > ET_MAX) ? ET_MAX : a + b;
            compare = word.cmp_gt ? (c > b) : (c >= b);
            if (word.wr) begin
              next_register[word.dst][y][x] = sum;
            end
            case (word.flag_op)
              FLAG_F_LOAD: next_f[y][x] = compare;
              FLAG_F_AND: next_f[y][x] = flag_f[y][x] && compare;
              FLAG_G_LOAD: next_g[y][x] = compare;
              default: ;
            endcase
            case (word.out)
              OUT_SUM: next_output[y][x] = sum;
              OUT_REG: next_output[y][x] = c;
              OUT_PASS: next_output[y][x] = a;
              default: ;
            endcase
          end else begin
            case (word.out)
              OUT_SUM, OUT_REG: next_output[y][x] = halo_et[y][x];
              OUT_PASS: next_output[y][x] = word.a_sel[2] ? a : halo_et[y][x];
              default: ;
            endcase
          end
        end
      end
      element_register = next_register;
      output_register = next_output;
      flag_f = next_f;
      flag_g = next_g;
    end

    // codes
    codes = '0;
    for (int p = 0; p < towers; p++) begin
      int x = p % COLUMNS + 1;
      int y = p / COLUMNS + 1;
      int cluster = element_register[2][y][x];
      candidate = flag_f[y][x] && cluster >= setup.seed;
      code = '0;
      if (candidate) begin
        code[ET_W-1:0] = ET_W'(cluster);
        code[ET_W] = element_register[3][y][x] <= setup.isolation;
        code[CODE_W-1:ET_W+1] = (cluster == ET_MAX) ? 2'd3 : (flag_g[y][x] ? 2'd1 : 2'd2);
      end
      codes[CODE_W*p +: CODE_W] = code;
    end
    return codes;
  endfunction

  // the seven highest codes of the tile must be the candidates of the record
  function automatic void check_record(codes_t codes, record_t record);
    bit taken [TOWERS];
    int best;
    logic [CODE_W-1:0] code;
    for (int p = 0; p < towers; p++) begin
      taken[p] = 1'b0;
    end
    for (int rank = 0; rank < candidates; rank++) begin
      best = -1;
      for (int p = 0; p < towers; p++) begin
        if (!taken[p] && (best < 0 || codes[CODE_W*p +: ET_W] > codes[CODE_W*best +: ET_W])) begin
          best = p;
        end
      end
      taken[best] = 1'b1;
      code = codes[CODE_W*best +: CODE_W];
      if (code !== record[CANDIDATE_W*rank +: CODE_W] || POSITION_W'(best) !== record[CANDIDATE_W*rank+CODE_W +: POSITION_W]) begin
        fail($sformatf("rank %0d: code %h at position %0d, the record has %h at position %0d", rank, code, best,
                       record[CANDIDATE_W*rank +: CODE_W], record[CANDIDATE_W*rank+CODE_W +: POSITION_W]));
      end
    end
    records_checked++;
  endfunction

  // test events
  function automatic event_t with_tower(event_t data, int x, int y, int em, int had);
    data[TOWER_W*(y*GRID_COLUMNS+x) +: TOWER_W] = {8'(had), 8'(em)};
    return data;
  endfunction

  function automatic event_t with_et(event_t data, int x, int y, int et);
    return with_tower(data, x, y, (et + 1) / 2, et / 2);
  endfunction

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
        for (int k = 0; k < grid_towers; k++) begin
          data[TOWER_W*k +: TOWER_W] = TOWER_W'($urandom);
        end
      end
      2: begin
        level = $urandom_range(4, 40);
        for (int k = 0; k < grid_towers; k++) begin
          if ($urandom_range(2) != 0) begin
            data[TOWER_W*k +: 8] = 8'(level);
            data[TOWER_W*k+8 +: 8] = 8'(level);
          end
        end
      end
      3: begin
        for (int k = 0; k < grid_towers; k++) begin
          data[TOWER_W*k +: 8] = 8'($urandom_range(12));
          data[TOWER_W*k+8 +: 8] = 8'($urandom_range(12));
        end
      end
      default: begin
        for (int y = 0; y < grid_rows; y++) begin
          for (int x = 0; x < grid_columns; x++) begin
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

  function automatic event_t masked(event_t data, mask_t mask);
    for (int i = 0; i < grid_towers; i++) begin
      if (mask[i]) begin
        data[TOWER_W*i +: TOWER_W] = '0;
      end
    end
    return data;
  endfunction

  // feed port
  expectation_t expected [$];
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

  function automatic void expect_event(event_t data, bit has_record, record_t record);
    expectation_t entry;
    entry.data = data;
    entry.setup = active_setup;
    entry.cycle = cycle + LATENCY;
    entry.has_record = has_record;
    entry.record = record;
    expected.push_back(entry);
  endfunction

  // stray_at puts a stray start in front of that beat (-1 for none)
  task automatic send_event(event_t data, int max_gap, bit apply, int stray_at = -1, bit has_record = 1'b0,
                            record_t record = '0);
    for (int b = 0; b < beats; b++) begin
      if (b == stray_at) begin
        stray_start(1'b0);
      end
      if (b == BEATS - 1) begin
        expect_event(data, has_record, record);
      end
      send_beat(data, b, b == 0, apply && b == 0);
      if (max_gap > 0) begin
        idle($urandom_range(max_gap));
      end
    end
    idle(0);
  endtask

  task automatic send_partial(int count);
    event_t junk;
    junk = random_event(1);
    for (int b = 0; b < count; b++) begin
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
    expected.delete();
  endfunction

  task automatic drain();
    int limit;
    limit = 0;
    while (expected.size() != 0 && limit < 200) begin
      @(negedge clk);
      limit++;
    end
    idle(8);
    if (expected.size() != 0) begin
      fail($sformatf("%0d events never left the tile", expected.size()));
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

  function automatic setup_t setup_of(segment_t segment);
    setup_t setup;
    setup.program_words = segment[PROGRAM_W-1:0];
    setup.seed = int'(segment[PROGRAM_W +: ET_W]);
    setup.isolation = int'(segment[PROGRAM_W+ET_W +: ET_W]);
    return setup;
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

  // The top's keep register drives ring_rst_n and holds it high while a commit
  // runs, so a ring reset requested during a commit falls with ring_commit.
  task automatic commit_end(bit ring_reset = 1'b0);
    @(negedge ring_clk);
    ring_commit = 1'b0;
    if (ring_reset) begin
      ring_rst_n = 1'b0;
      ring_model = '0;
    end
    @(posedge ring_clk);
    repeat (6) begin
      @(negedge clk);
    end
  endtask

  // switch an idle tile to what the segment holds
  task automatic switch_alone(setup_t setup);
    if (ring_model !== segment_of(setup)) begin
      fail("the segment does not hold the setup to switch to");
    end
    commit_start();
    apply_alone();
    active_setup = setup;
    idle(2);
    commit_end();
  endtask

  task automatic release_resets();
    ring_wait(4);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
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
  codes_t received;
  bit current_has_record;
  record_t current_record;
  int row = ROWS;

  always @(negedge clk) begin
    if (!rst_n) begin
      row = ROWS;
      forget_events();
    end else begin
      if (code_valid && code_start) begin
        if (row != ROWS) begin
          fail($sformatf("code_start at row %0d", row));
        end
        if (expected.size() == 0) begin
          fail("codes without an event");
          current = 'x;
          current_has_record = 1'b0;
        end else begin
          current = reference_codes(expected[0].data, expected[0].setup);
          current_has_record = expected[0].has_record;
          current_record = expected[0].record;
          if (expected[0].cycle != cycle) begin
            fail($sformatf("row 0 at cycle %0d, expected %0d", cycle, expected[0].cycle));
          end
          void'(expected.pop_front());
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
        received[CODE_BEAT_W*row +: CODE_BEAT_W] = code_data;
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
          if (current_has_record) begin
            check_record(received, current_record);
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
    for (int s = 0; s < steps; s++) begin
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

  // test cases of the reference model
  event_t case_events [CASE_DEPTH];
  record_t case_records [CONFIGS][CASE_DEPTH];
  bit case_has_records [CONFIGS];
  ring_t case_rings [CONFIGS];
  bit case_has_ring [CONFIGS];
  int case_count;
  event_t file_events [CASE_DEPTH];
  record_t file_records [CASE_DEPTH];
  ring_t file_ring [1];

  // rows that the file does not fill keep this pattern
  localparam logic [31:0] UNFILLED = 32'hdead_beef;

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic int meta_events(string path);
    int fd;
    int value;
    int count;
    string line;
    count = -1;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return -1;
    end
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "events %d", value) == 1) begin
        count = value;
      end
    end
    $fclose(fd);
    return count;
  endfunction

  task automatic load_case(string name);
    string folder;
    string letter;
    int filled;
    folder = {"tests/cases/", name, "/"};
    case_count = meta_events({folder, "meta.txt"});
    if (case_count <= 0 || case_count > CASE_DEPTH) begin
      fail($sformatf("%smeta.txt missing or without a usable event count (%0d)", folder, case_count));
      case_count = 0;
      return;
    end
    if (!file_exists({folder, "events.hex"})) begin
      fail($sformatf("%sevents.hex missing", folder));
      case_count = 0;
      return;
    end
    for (int i = 0; i < CASE_DEPTH; i++) begin
      file_events[i] = {(EVENT_W / 32){UNFILLED}};
    end
    $readmemh({folder, "events.hex"}, file_events);
    filled = 0;
    while (filled < CASE_DEPTH && file_events[filled] !== {(EVENT_W / 32){UNFILLED}}) begin
      filled++;
    end
    if (filled != case_count) begin
      fail($sformatf("%sevents.hex holds %0d events, meta.txt says %0d", folder, filled, case_count));
    end
    case_events = file_events;

    for (int k = 0; k < CONFIGS; k++) begin
      letter = $sformatf("%c", 8'd97 + 8'(k));
      case_has_records[k] = file_exists({folder, "records_", letter, ".hex"});
      if (case_has_records[k]) begin
        for (int i = 0; i < CASE_DEPTH; i++) begin
          file_records[i] = {(RECORD_W / 32){UNFILLED}};
        end
        $readmemh({folder, "records_", letter, ".hex"}, file_records);
        filled = 0;
        while (filled < CASE_DEPTH && file_records[filled] !== {(RECORD_W / 32){UNFILLED}}) begin
          filled++;
        end
        if (filled != case_count) begin
          fail($sformatf("%srecords_%s.hex holds %0d records, expected %0d", folder, letter, filled, case_count));
        end
        case_records[k] = file_records;
      end
      case_has_ring[k] = file_exists({folder, "ring_", letter, ".hex"});
      if (case_has_ring[k]) begin
        file_ring[0] = {RING_W{1'b1}};
        $readmemh({folder, "ring_", letter, ".hex"}, file_ring);
        if (file_ring[0] === {RING_W{1'b1}}) begin
          fail($sformatf("%sring_%s.hex could not be read", folder, letter));
        end
        case_rings[k] = file_ring[0];
      end
    end
    if (!case_has_records[0]) begin
      fail($sformatf("%srecords_a.hex missing", folder));
    end
  endtask

  // configuration a is the default, the others come from the ring files
  function automatic setup_t case_setup(int letter, int tile);
    if (letter == 0) begin
      return default_setup;
    end
    return setup_of(case_rings[letter][STATUS_W+(3-tile)*TILE_SEGMENT_W +: TILE_SEGMENT_W]);
  endfunction

  function automatic mask_t case_mask(int letter);
    if (letter == 0) begin
      return '0;
    end
    return case_rings[letter][MASK_PLACE +: GRID_TOWERS];
  endfunction

  // the feeder masks the towers, the tile gets the masked beats
  task automatic send_case_event(int number, int letter, int max_gap = 0, bit apply = 1'b0);
    send_event(masked(case_events[number], case_mask(letter)), max_gap, apply, -1, 1'b1, case_records[letter][number]);
  endtask

  // test sequences
  event_t data;

  task automatic run_ports();
    // both resets from time 0, the segment clears while no commit is pending
    release_resets();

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
    for (int b = 1; b < beats; b++) begin
      send_event(random_event(b % 4), 0, 1'b0, b);
      idle(13);
    end
    send_event(random_event(1), 2, 1'b0, 2);
    idle(13);
    stray_start(1'b0);
    idle(2);
    for (int b = 1; b < beats; b++) begin
      send_beat(random_event(1), b, 1'b0, 1'b0);
    end
    idle(20);
    stray_start(1'b0);
    for (int b = 1; b < beats; b++) begin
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

    // a second apply in the same commit is ignored, and a ring reset requested
    // during the commit clears the segment only as the commit ends
    $display("switch at a load in a stream");
    commit_start();
    ring_wait(4);
    send_stream(10, 9, mirrored_setup, 1'b1);
    drain();
    send_stream(4, 1, default_setup, 1'b0);
    apply_alone();
    idle(4);
    send_stream(4, -1, default_setup, 1'b0);
    drain();
    commit_end(1'b1);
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
    for (int b = 0; b < beats; b++) begin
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

  // the model's mixed workload at the full rate of a tile
  task automatic run_workload();
    int start;
    release_resets();
    load_case("workload");
    start = cycle;
    for (int n = 0; n < case_count; n++) begin
      send_case_event(n, 0);
      idle(12);
    end
    drain();
    $display("FIGURE cycles %0d", cycle - start);
  endtask

  // the other cases of the model with the default program, beats and events
  // spaced at random in every other case
  task automatic run_cases();
    string names [$] = '{"edges", "halo", "outside", "saturate", "masks", "commit"};
    release_resets();
    for (int k = 0; k < names.size(); k++) begin
      load_case(names[k]);
      $display("case %s, %0d events", names[k], case_count);
      for (int n = 0; n < case_count; n++) begin
        send_case_event(n, 0, (k % 2) * 2);
        idle(12 + (k % 2) * $urandom_range(8));
      end
      drain();
    end

    // configuration b of the masks case changes only masks, which the feeder applies
    load_case("masks");
    for (int t = 0; t < tiles; t++) begin
      if (segment_of(case_setup(1, t)) !== segment_of(default_setup)) begin
        fail($sformatf("configuration b of the masks case changes the setup of tile %0d", t));
      end
    end
    for (int n = 0; n < case_count; n++) begin
      send_case_event(n, 1);
      idle(12);
    end
    drain();
  endtask

  // Each tile's events of the switch case run through configurations a, b, c, d
  // and back to a. The switching event follows the previous load after 16 to 33
  // cycles, so the codes of that event are formed at a varied distance from the
  // switch of the thresholds.
  task automatic run_switch();
    int order [$];
    int stretch;
    int from;
    int to;
    int first;
    int repeated;
    int extra [6] = '{0, 1, 2, 3, 4, 17};
    int letters [$] = '{0, 1, 2, 3, 0};
    release_resets();
    load_case("switch");
    for (int t = 0; t < tiles; t++) begin
      order.delete();
      for (int n = t; n < case_count; n += 4) begin
        order.push_back(n);
      end
      stretch = order.size() / 5;
      active_setup = default_setup;
      for (int i = 0; i < stretch; i++) begin
        send_case_event(order[i], 0);
        idle(12);
      end
      for (int k = 0; k < letters.size() - 1; k++) begin
        from = letters[k];
        to = letters[k+1];
        first = (k + 1) * stretch;
        $display("tile %0d: configuration %0d to %0d", t, from, to);

        // the old configuration runs while the segment shifts
        ring_job_segment = segment_of(case_setup(to, t));
        ring_job = 1'b1;
        repeated = 0;
        while (ring_job) begin
          send_case_event(order[k*stretch+repeated%stretch], from);
          idle(12);
          repeated++;
        end
        commit_start();
        send_case_event(order[first-1], from);

        if (k == 3 && t % 2 == 1) begin
          drain();
          idle(12);
          apply_alone();
          active_setup = case_setup(to, t);
          idle(2);
          send_case_event(order[first], to);
        end else begin
          idle(12 + extra[(4 * t + k) % 6]);
          active_setup = case_setup(to, t);
          send_case_event(order[first], to, (t == 2) ? 2 : 0, 1'b1);
        end
        idle(12);
        for (int i = first + 1; i < first + stretch && i < order.size(); i++) begin
          send_case_event(order[i], to);
          idle(12);
        end
        drain();
        commit_end();
      end
    end
  endtask

  // Order of neighbours in every direction at every position, the EM flag near
  // EM equal to HAD, and both thresholds at their edges.
  task automatic run_compare();
    int dx [8] = '{0, 1, 0, -1, 1, -1, 1, -1};
    int dy [8] = '{1, 0, -1, 0, 1, 1, -1, -1};
    int levels [9] = '{6, 9, 30, 63, 64, 126, 129, 198, 254};
    int p;
    int d;
    int x;
    int y;
    int et;
    int delta;
    release_resets();

    $display("neighbours equal and one apart");
    for (int n = 0; n < towers * 48; n++) begin
      p = n / 48;
      d = n / 6 % 8;
      delta = n % 3 - 1;
      x = p % COLUMNS + 1;
      y = p / COLUMNS + 1;
      et = (n / 3 % 2 == 1) ? 257 + 2 * ((5 * p + 3 * d) % 120) : 11 + 2 * ((p + 7 * d) % 40);
      data = with_et('0, x, y, et);
      data = with_et(data, x + dx[d], y + dy[d], et + delta);
      send_event(data, 0, 1'b0);
      idle(12);
    end

    $display("EM and HAD one apart");
    for (int n = 0; n < towers * 27; n++) begin
      p = n / 27;
      delta = n % 3 - 1;
      data = with_tower('0, p % COLUMNS + 1, p / COLUMNS + 1, levels[n / 3 % 9] + delta, levels[n / 3 % 9]);
      send_event(data, 0, 1'b0);
      idle(12);
    end

    $display("threshold edges");
    for (int n = 0; n < towers * 3; n++) begin
      p = n / 3;
      delta = n % 3 - 1;
      x = p % COLUMNS + 1;
      y = p / COLUMNS + 1;
      data = with_et('0, x, y, default_setup.seed + delta);
      send_event(data, 0, 1'b0);
      idle(12);
      data = with_et('0, x, y, 200);
      data = with_et(data, x - 1, y, default_setup.isolation + delta);
      send_event(data, 0, 1'b0);
      idle(12);
    end
    drain();
  endtask

  // core reset asserted between edges
  // The codes of the event in progress are lost, code_valid and code_start fall
  // at once, and the tile takes a beat at the first rising edge after the reset.
  task automatic core_reset_assert();
    rst_n = 1'b0;
    ring_commit = 1'b0;
    active_setup = default_setup;
    forget_events();
    row = ROWS;
    #(period_ns / 8.0);
    if (code_valid !== 1'b0 || code_start !== 1'b0) begin
      fail("code_valid or code_start still high after the core reset is asserted");
    end
  endtask

  task automatic run_core_reset();
    int delays [$] = '{0, 2, 4, 5, 6, 7, 8, 9, 12, 20};
    int stops [$] = '{2, 6, 8};
    release_resets();
    ring_load(segment_of(strict_setup));

    $display("core reset at each stage of an event, with the clock running");
    for (int k = 0; k < delays.size(); k++) begin
      switch_alone(strict_setup);
      send_stream(2, -1, strict_setup, 1'b0);
      if (k == 0) begin
        send_partial(2);
      end
      repeat (delays[k]) begin
        @(negedge clk);
      end
      @(posedge clk);
      #(period_ns / 4.0);
      core_reset_assert();
      // k = 1: a pulse without a rising edge in it
      repeat ((k == 1) ? 0 : k % 3 + 1) begin
        @(posedge clk);
      end
      @(negedge clk);
      #(period_ns / 8.0);
      rst_n = 1'b1;
      send_event(random_event(k % 5), 0, 1'b0);
      idle(12);
      send_event(marker_event(), 0, 1'b0);
      idle(12);
      drain();
    end

    $display("core reset with the clock stopped");
    for (int k = 0; k < stops.size(); k++) begin
      switch_alone(strict_setup);
      send_stream(1, -1, strict_setup, 1'b0);
      repeat (stops[k]) begin
        @(negedge clk);
      end
      clock_enable = 1'b0;
      #(2 * period_ns);
      core_reset_assert();
      #(2 * period_ns);
      rst_n = 1'b1;
      #(period_ns / 4.0);
      clock_enable = 1'b1;
      send_event(marker_event(), 0, 1'b0);
      idle(12);
      send_stream(3, -1, default_setup, 1'b0);
      drain();
    end

    $display("core reset during a commit");
    commit_start();
    send_stream(2, -1, default_setup, 1'b0);
    @(posedge clk);
    #(period_ns / 4.0);
    core_reset_assert();
    repeat (2) begin
      @(posedge clk);
    end
    @(negedge clk);
    #(period_ns / 8.0);
    rst_n = 1'b1;
    send_event(marker_event(), 0, 1'b1);
    idle(12);
    idle(20);
    apply_alone();
    send_stream(3, -1, default_setup, 1'b0);
    drain();
    switch_alone(strict_setup);
    send_stream(3, -1, strict_setup, 1'b0);
    drain();

    $display("segment kept through the core resets");
    ring_load('0);
  endtask

  task automatic run_ring_reset();
    release_resets();
    ring_load(segment_of(mirrored_setup));
    switch_alone(mirrored_setup);

    $display("ring reset in mid-traffic");
    fork
      send_stream(40, -1, mirrored_setup, 1'b0);
      begin
        repeat (3) begin
          @(posedge ring_clk);
        end
        #(RING_PERIOD_NS / 4.0);
        ring_rst_n = 1'b0;
        ring_in = 1'b1;
        ring_shift = 1'b1;
        @(posedge ring_clk);
        #1;
        if (ring_out !== 1'b0) begin
          fail("ring_out not low after the first edge of the ring reset");
        end
        repeat (3) begin
          @(posedge ring_clk);
        end
        // the first edge with the reset released shifts a one in
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        @(posedge ring_clk);
        @(negedge ring_clk);
        ring_shift = 1'b0;
        ring_in = 1'b0;
        ring_model = '0;
        ring_model[TILE_SEGMENT_W-1] = 1'b1;
      end
    join
    drain();

    $display("segment after the ring reset, then a switch at a load");
    ring_load(segment_of(strict_setup));
    commit_start();
    send_stream(6, 3, strict_setup, 1'b1);
    drain();
    commit_end();

    // A ring reset that falls and rises again during a commit never reaches the
    // tile, since the top holds ring_rst_n high until the commit ends.
    $display("switch back at a load");
    ring_load(segment_of(default_setup));
    commit_start();
    ring_wait(4);
    send_stream(6, 2, default_setup, 1'b1);
    drain();
    commit_end();

    $display("ring reset held past the end of a commit");
    ring_load(segment_of(mirrored_setup));
    commit_start();
    send_stream(6, 4, mirrored_setup, 1'b1);
    drain();
    commit_end(1'b1);
    ring_wait(2);
    ring_rst_n = 1'b1;
    send_stream(4, -1, mirrored_setup, 1'b0);
    drain();
    ring_load('0);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    default_setup.program_words = DEFAULT_PROGRAM;
    default_setup.seed = int'(DEFAULT_SEED_THRESHOLD);
    default_setup.isolation = int'(DEFAULT_ISOLATION_THRESHOLD);
    mirrored_setup.program_words = mirror_program(DEFAULT_PROGRAM);
    // step 1 sets G for EM >= HAD, so a stale first word shows in the type
    mirrored_setup.program_words[INSTRUCTION_W-1:0] = 16'h5948;
    // steps 15 and 16 write R1 and R0, which the next load must overwrite
    mirrored_setup.program_words[INSTRUCTION_W*14 +: INSTRUCTION_W] = 16'h015A;
    mirrored_setup.program_words[INSTRUCTION_W*15 +: INSTRUCTION_W] = 16'h4108;
    mirrored_setup.seed = 30;
    mirrored_setup.isolation = 100;
    // an isolation threshold above 511 uses the top bit of the field
    strict_setup = default_setup;
    strict_setup.seed = 90;
    strict_setup.isolation = 600;
    active_setup = default_setup;
    if (reference_codes(marker_event(), default_setup) == reference_codes(marker_event(), strict_setup)) begin
      fail("the marker event gives the same codes with the default and the strict setup");
    end

    case (test_name)
      "workload": run_workload();
      "ports": run_ports();
      "cases": run_cases();
      "switch": run_switch();
      "compare": run_compare();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
