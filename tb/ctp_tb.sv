`timescale 1ns/1ps

module ctp_tb;
  import ctp_pkg::*;

  localparam real RING_PERIOD_NS = 50.0;
  localparam real RING_PHASE_NS = 17.3;
  localparam real RING_RESET_DELAY_NS = 12.0;
  localparam real CORE_RESET_DELAY_NS = 0.9;
  localparam int LATENCY = 30;
  localparam int LATENCY_LIMIT = 32;
  localparam int COMMIT_LIMIT = 64;
  localparam int EVENT_SLOTS = 8192;
  localparam int NEVER = 32'h3fff_ffff;
  localparam int TOP_BASE = STATUS_W + 4 * TILE_SEGMENT_W;
  localparam int ENABLE_PLACE = TOP_BASE + GRID_TOWERS;

  // the lowest place of a tile's ring segment: tile 0's lies next to the top's, tile 3's next to
  // the status segment
  function automatic int segment_base(int tile);
    return STATUS_W + (3 - tile) * TILE_SEGMENT_W;
  endfunction
  localparam int COUNTER_MAX = (1 << COUNTER_W) - 1;
  localparam int FIFO_WORDS = 256;
  localparam int FIFO_RECORDS = FIFO_WORDS / WORDS;
  localparam int NUMBER_WRAP = 1 << EVENT_NUMBER_W;

  // test cases
  localparam int CASES = 8;
  localparam int CASE_DEPTH = 600;
  localparam int WORKLOAD = 0;
  localparam int COMMIT = 1;
  localparam int HALO = 2;
  localparam int OUTSIDE = 3;
  localparam int SATURATE = 4;
  localparam int MASKS = 5;
  localparam int EDGES = 6;
  localparam int SWITCH = 7;
  localparam int CONFIGS = 4;

  // accept expectations
  localparam int KEEP = 0;
  localparam int MUST_DROP = 1;
  localparam int MAY_WINDOW = 2;
  localparam int MAY_QUEUE = 4;
  localparam int MAY_EITHER = MAY_WINDOW | MAY_QUEUE;

  // commit end
  localparam int END_KEPT = 0;
  localparam int END_CLEARED = 1;
  localparam int END_EITHER = 2;
  localparam int END_ABANDONED = 3;

  // readout_ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_STALLS = 1;
  localparam int READY_LOW = 2;
  localparam int READY_MANUAL = 3;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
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
  logic readout_ready = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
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

  // run control
  string test_name = "workload";
  initial
    void'($value$plusargs("test=%s", test_name));
  real period_ns = 7.5;
  real drive_delay_ns = 1.5;
  real watchdog_us = 400.0;
  int cycle = 0;
  int error_count = 0;
  string first_error = "";

  function automatic void fail(string text);
    error_count++;
    if (error_count == 1)
      first_error = text;
    if (error_count <= 20)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL test=%s, %0d errors, first: %s", test_name, error_count, first_error);
      $error("test %s failed", test_name);
      $finish;
    end
  endtask

  // stop shortly after the first error so that a few more are printed
  initial begin
    wait (error_count > 0);
    repeat (40) @(posedge clk);
    finish_run();
  end

  initial begin
    #1;
    case (test_name)
      "workload": watchdog_us = 60.0;
      "framing": watchdog_us = 40.0;
      "idle_commit": watchdog_us = 1800.0;
      "accept": watchdog_us = 700.0;
      "core_reset": watchdog_us = 900.0;
      "ring_reset": watchdog_us = 900.0;
      "ring_reset_commit": watchdog_us = 900.0;
      "switch": watchdog_us = 1200.0;
      "stall": watchdog_us = 450.0;
      "commit_reset": watchdog_us = 1200.0;
      "shift_mode": watchdog_us = 300.0;
      default: watchdog_us = 250.0;
    endcase
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
    finish_run();
  end

  // clocks
  // clk_held and ring_clk_held stop their clock low at its next falling edge
  bit clk_held = 0;
  bit ring_clk_held = 0;
  real func_period_ns = 7.5;

  // ring_clk is offset so that its edges never meet an edge of clk or a drive time
  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    func_period_ns = period_ns;
    drive_delay_ns = period_ns * 0.2;
    forever begin
      #(period_ns / 2.0);
      if (!clk_held || clk)
        clk = ~clk;
    end
  end

  initial begin
    #(RING_PHASE_NS);
    forever begin
      if (!ring_clk_held)
        ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  int ring_clk_count = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge ring_clk)
    ring_clk_count++;

  // inputs change 20% into the cycle and the monitors sample at the falling edge, away from every design edge
  task automatic tick();
    @(posedge clk);
    #(drive_delay_ns);
  endtask

  task automatic ticks(int count);
    repeat (count) tick();
  endtask

  // stimulus random streams
  int unsigned random_state[4] = '{32'h2545f491, 32'h9e3779b9, 32'h6a09e667, 32'hbb67ae85};
  localparam int RANDOM_TOWER = 0;
  localparam int RANDOM_ACCEPT = 1;
  localparam int RANDOM_READY = 2;
  localparam int RANDOM_TEST = 3;

  function automatic int unsigned random_next(int stream);
    int unsigned state = random_state[stream];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    random_state[stream] = state;
    return state;
  endfunction

  function automatic int random_below(int stream, int limit);
    return int'(random_next(stream) % limit);
  endfunction

  // test data
  string case_names[CASES] = '{"workload", "commit", "halo", "outside", "saturate", "masks", "edges", "switch"};
  int case_events[CASES];
  logic [EVENT_W-1:0] event_data[CASES][CASE_DEPTH];
  logic [RECORD_W-1:0] record_data[CASES][CONFIGS][CASE_DEPTH];
  bit records_present[CASES][CONFIGS];
  logic [RING_W-1:0] ring_data[CASES][CONFIGS];
  bit ring_present[CASES][CONFIGS];
  logic [RING_W-1:0] default_ring;

  logic [EVENT_W-1:0] load_events[CASE_DEPTH];
  logic [RECORD_W-1:0] load_records[CASE_DEPTH];
  logic [RING_W-1:0] load_ring[1];

  function automatic bit file_exists(string path);
    int fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  function automatic int read_event_count(string path);
    int fd;
    int value;
    int count = -1;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "events %d", value) == 1)
        count = value;
    end
    $fclose(fd);
    return count;
  endfunction

  // entries that the file does not fill keep this pattern
  localparam logic [31:0] UNFILLED = 32'hdead_beef;

  function automatic int count_events_loaded();
    for (int i = 0; i < CASE_DEPTH; i++)
      if (load_events[i] === {(EVENT_W / 32){UNFILLED}})
        return i;
    return CASE_DEPTH;
  endfunction

  function automatic int count_records_loaded();
    for (int i = 0; i < CASE_DEPTH; i++)
      if (load_records[i] === {(RECORD_W / 32){UNFILLED}})
        return i;
    return CASE_DEPTH;
  endfunction

  task automatic load_case(int index);
    string folder = {"tests/cases/", case_names[index], "/"};
    string letters[CONFIGS] = '{"a", "b", "c", "d"};
    int count;

    count = read_event_count({folder, "meta.txt"});
    if (count <= 0 || count > CASE_DEPTH) begin
      fail($sformatf("%smeta.txt missing or without a usable event count (%0d)", folder, count));
      return;
    end
    case_events[index] = count;

    if (!file_exists({folder, "events.hex"})) begin
      fail($sformatf("%sevents.hex missing", folder));
      return;
    end
    for (int i = 0; i < CASE_DEPTH; i++)
      load_events[i] = {(EVENT_W / 32){UNFILLED}};
    $readmemh({folder, "events.hex"}, load_events);
    if (count_events_loaded() != count)
      fail($sformatf("%sevents.hex holds %0d events, meta.txt says %0d", folder, count_events_loaded(), count));
    for (int i = 0; i < CASE_DEPTH; i++)
      event_data[index][i] = load_events[i];

    for (int letter = 0; letter < CONFIGS; letter++) begin
      string records_file = {folder, "records_", letters[letter], ".hex"};
      string ring_file = {folder, "ring_", letters[letter], ".hex"};
      records_present[index][letter] = file_exists(records_file);
      if (letter == 0 && !records_present[index][letter])
        fail($sformatf("%s missing", records_file));
      if (records_present[index][letter]) begin
        for (int i = 0; i < CASE_DEPTH; i++)
          load_records[i] = {(RECORD_W / 32){UNFILLED}};
        $readmemh(records_file, load_records);
        if (count_records_loaded() != count)
          fail($sformatf("%s holds %0d records, expected %0d", records_file, count_records_loaded(), count));
        for (int i = 0; i < count; i++) begin
          record_data[index][letter][i] = load_records[i];
          if (load_records[i][RECORD_USED_W-1 -: TAG_W] !== i[TAG_W-1:0])
            fail($sformatf("%s line %0d: tag is not the event number mod 4", records_file, i));
          if (load_records[i] >> RECORD_USED_W !== '0)
            fail($sformatf("%s line %0d: padding bits are not zero", records_file, i));
        end
      end
      ring_present[index][letter] = file_exists(ring_file);
      if (ring_present[index][letter]) begin
        load_ring[0] = {RING_W{1'b1}};
        $readmemh(ring_file, load_ring);
        if (load_ring[0] === {RING_W{1'b1}})
          fail($sformatf("%s could not be read", ring_file));
        ring_data[index][letter] = load_ring[0];
      end
    end
  endtask

  function automatic logic [RING_W-1:0] make_default_ring();
    logic [RING_W-1:0] value = '0;
    for (int tile = 0; tile < 4; tile++) begin
      int base = segment_base(tile);
      value[base +: STEPS * INSTRUCTION_W] = DEFAULT_PROGRAM;
      value[base + STEPS * INSTRUCTION_W +: ET_W] = DEFAULT_SEED_THRESHOLD;
      value[base + STEPS * INSTRUCTION_W + ET_W +: ET_W] = DEFAULT_ISOLATION_THRESHOLD;
    end
    value[ENABLE_PLACE] = 1'b1;
    return value;
  endfunction

  // a record depends on the masks, programs and thresholds, not on accept_enable
  function automatic bit same_processing(logic [RING_W-1:0] first, logic [RING_W-1:0] second);
    return first[ENABLE_PLACE-1:STATUS_W] === second[ENABLE_PLACE-1:STATUS_W];
  endfunction

  function automatic bit config_key(int index, int letter, output logic [RING_W-1:0] key);
    if (!records_present[index][letter])
      return 0;
    if (ring_present[index][letter])
      key = ring_data[index][letter];
    else if (letter == 0)
      key = default_ring;
    else
      return 0;
    return 1;
  endfunction

  function automatic bit lookup_record(int index, int position, logic [RING_W-1:0] configuration, int number,
                                       output logic [RECORD_W-1:0] record);
    logic [RING_W-1:0] key;
    record = '0;
    for (int letter = CONFIGS - 1; letter >= 0; letter--) begin
      if (config_key(index, letter, key) && same_processing(configuration, key)) begin
        record = record_data[index][letter][position];
        record[RECORD_USED_W-1 -: TAG_W] = number[TAG_W-1:0];
        return 1;
      end
    end
    return 0;
  endfunction

  // configuration switches seen by the records
  typedef struct {
    logic [RING_W-1:0] old_config;
    logic [RING_W-1:0] new_config;
    int low;
    int high;
    int end_events;
    bit ended;
  } switch_t;

  switch_t switches[$];
  logic [RING_W-1:0] reset_config;

  function automatic logic [RING_W-1:0] latest_config();
    if (switches.size() > 0)
      return switches[switches.size() - 1].new_config;
    return reset_config;
  endfunction

  // core-side model
  int rst_high_edges = 0;
  bit core_checks_on = 0;
  int core_reset_edges = 0;
  int event_next = 0;
  bit in_event = 0;
  int beats_seen = 0;
  int current_case = 0;
  int current_index = 0;
  int frame_errors = 0;
  int launched = 0;
  int ev_case[EVENT_SLOTS];
  int ev_index[EVENT_SLOTS];
  int ev_last[EVENT_SLOTS];
  int ev_launch[EVENT_SLOTS];
  logic [RECORD_W-1:0] ev_record[EVENT_SLOTS];
  bit ev_checked[EVENT_SLOTS];
  int drive_case = 0;
  int drive_index = 0;
  int latency_min = NEVER;
  int latency_max = -1;
  int first_launch = -1;
  int last_launch = -1;
  int records_seen = 0;
  bit print_latency = 0;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      rst_high_edges <= 0;
    else if (rst_high_edges < 1000)
      rst_high_edges <= rst_high_edges + 1;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      core_reset_edges <= core_reset_edges + 1;
    else
      core_reset_edges <= 0;

  // the event table keeps the most recent events only
  function automatic int slot(int number);
    return number % EVENT_SLOTS;
  endfunction

  // a port takes a transfer at the third edge that samples rst_n high
  function automatic bit core_transfer_allowed();
    return rst_n === 1'b1 && rst_high_edges >= 2;
  endfunction

  function automatic int events_started();
    return event_next + (in_event ? 1 : 0);
  endfunction

  // accept side
  typedef struct {
    int target;
    int flags;
    int phase;
    int cycle;
  } accept_entry_t;

  typedef struct {
    int due;
    int target;
    int flags;
    bit exact;
  } accept_request_t;

  accept_entry_t accept_list[$];
  accept_request_t accept_requests[$];
  bit accept_driver_on = 1;
  int drive_accept_target = -1;
  int drive_accept_flags = KEEP;
  int accept_phase = 0;
  int accepts_sent = 0;
  int ignored_accepts = 0;

  // accepts that were not read out, by what may have dropped them
  typedef struct {
    int must;
    int window;
    int queue;
    int either;
  } drops_t;

  drops_t drops = '{0, 0, 0, 0};
  int accepted_in_phase[8] = '{default: 0};
  int read_in_phase[8] = '{default: 0};
  int skipped_in_phase[8] = '{default: 0};
  int readout_records = 0;

  // accept policy applied when a record is launched
  localparam int POLICY_NONE = 0;
  localparam int POLICY_WORKLOAD = 1;
  localparam int POLICY_EVERY = 2;
  localparam int POLICY_FOUR_IN_FIVE = 3;
  localparam int POLICY_THREE_IN_FIVE = 4;
  int accept_policy = POLICY_NONE;
  int accept_policy_flags = KEEP;
  int keep_budget = 0;

  function automatic void request_accept(int due, int target, int flags, bit exact);
    int position = accept_requests.size();
    accept_request_t request;
    request.due = due;
    request.target = target;
    request.flags = flags;
    request.exact = exact;
    while (position > 0 && accept_requests[position - 1].due > due)
      position--;
    accept_requests.insert(position, request);
  endfunction

  function automatic void apply_accept_policy(int number);
    bit take = 0;
    int delay = 2 + random_below(RANDOM_ACCEPT, 6);
    int flags = accept_policy_flags;
    case (accept_policy)
      POLICY_WORKLOAD: begin
        if (number < 300)
          take = (number % 5) != 4;
        else
          take = (number % 5) == 0 || (number % 5) == 2 || (number % 100) >= 50 && (number % 100) < 58;
      end
      POLICY_EVERY: take = 1;
      POLICY_FOUR_IN_FIVE: take = (number % 5) != 4;
      POLICY_THREE_IN_FIVE: take = (number % 5) < 3;
      default: take = 0;
    endcase
    if (!take)
      return;
    if (keep_budget > 0) begin
      keep_budget--;
      flags = KEEP;
    end
    request_accept(cycle + delay, number, flags, 0);
  endfunction

  // record checks
  function automatic void check_record(int number, logic [RECORD_W-1:0] record);
    logic [RING_W-1:0] configuration = reset_config;
    logic [RECORD_W-1:0] expected_old;
    logic [RECORD_W-1:0] expected_new;
    bit known_old;
    bit known_new;
    bit old_match;
    bit new_match;
    int index = ev_case[slot(number)];
    int position = ev_index[slot(number)];

    for (int i = 0; i < switches.size(); i++) begin
      if (number >= switches[i].high) begin
        configuration = switches[i].new_config;
        continue;
      end
      if (number < switches[i].low)
        break;

      known_old = lookup_record(index, position, switches[i].old_config, number, expected_old);
      known_new = lookup_record(index, position, switches[i].new_config, number, expected_new);
      if (!known_old || !known_new) begin
        fail($sformatf("bench: no expected record for case %s event %0d across a commit", case_names[index], position));
        return;
      end
      old_match = record === expected_old;
      new_match = record === expected_new;
      if (!old_match && !new_match) begin
        fail($sformatf("event %0d (%s %0d) during a commit matches neither configuration: got %h, old %h, new %h",
                       number, case_names[index], position, record, expected_old, expected_new));
        return;
      end
      if (old_match && !new_match)
        switches[i].low = number + 1;
      if (new_match && !old_match)
        switches[i].high = number;
      if (switches[i].low > switches[i].high)
        fail($sformatf("event %0d uses the old configuration after an event that used the new one", number));
      ev_record[slot(number)] = record;
      ev_checked[slot(number)] = 1;
      return;
    end

    if (!lookup_record(index, position, configuration, number, expected_new)) begin
      fail($sformatf("bench: no expected record for case %s under the active configuration", case_names[index]));
      return;
    end
    if (record !== expected_new)
      fail($sformatf("event %0d (%s %0d) record mismatch: got %h expected %h",
                     number, case_names[index], position, record, expected_new));
    ev_record[slot(number)] = expected_new;
    ev_checked[slot(number)] = 1;
  endfunction

  // result port
  int result_beat = 0;
  int result_event = 0;
  logic [RECORD_W-1:0] result_buffer = '0;

  function automatic void monitor_result();
    int latency;
    if (result_valid !== 1'b1) begin
      if (result_beat != 0)
        fail($sformatf("result_valid fell after %0d beats", result_beat));
      result_beat = 0;
      return;
    end

    if (result_start === 1'b1) begin
      if (result_beat != 0)
        fail($sformatf("result_start after %0d beats of a record", result_beat));
      result_beat = 0;
      if (launched >= event_next) begin
        fail($sformatf("record launched with no complete event (launched %0d, events %0d)", launched, event_next));
        return;
      end
      result_event = launched;
      launched++;
      ev_launch[slot(result_event)] = cycle;
      latency = cycle - ev_last[slot(result_event)];
      if (print_latency)
        $display("latency event %0d cycles %0d", result_event, latency);
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
      if (latency != LATENCY)
        fail($sformatf("event %0d latency %0d cycles, specified %0d (limit %0d)", result_event, latency, LATENCY, LATENCY_LIMIT));
      if (first_launch < 0)
        first_launch = cycle;
      last_launch = cycle;
      records_seen++;
      result_buffer[0 +: RESULT_BEAT_W] = result_data;
      result_beat = 1;
      apply_accept_policy(result_event);
      return;
    end

    if (result_beat == 0) begin
      fail("result_valid without result_start outside a record");
      return;
    end
    result_buffer[result_beat * RESULT_BEAT_W +: RESULT_BEAT_W] = result_data;
    result_beat++;
    if (result_beat == BEATS) begin
      // the event number goes into the latency buffer only, so every bit above the tag is 0 here
      if (result_buffer >> RECORD_USED_W !== '0)
        fail($sformatf("event %0d: bits %0d to %0d of the record on result_data are %0h, expected 0",
                       result_event, RECORD_W - 1, RECORD_USED_W, result_buffer >> RECORD_USED_W));
      check_record(result_event, result_buffer);
      result_beat = 0;
    end
  endfunction

  // tower port
  function automatic void monitor_tower();
    if (tower_valid !== 1'b1 || !core_transfer_allowed())
      return;
    if (tower_start === 1'b1) begin
      if (in_event)
        frame_errors++;
      in_event = 1;
      beats_seen = 1;
      current_case = drive_case;
      current_index = drive_index;
      return;
    end
    if (!in_event) begin
      frame_errors++;
      return;
    end
    beats_seen++;
    if (beats_seen == BEATS) begin
      ev_case[slot(event_next)] = current_case;
      ev_index[slot(event_next)] = current_index;
      ev_last[slot(event_next)] = cycle;
      ev_launch[slot(event_next)] = -1;
      ev_checked[slot(event_next)] = 0;
      event_next++;
      in_event = 0;
      beats_seen = 0;
    end
  endfunction

  // accept port
  function automatic bit accept_enabled(output bit unsure);
    logic [RING_W-1:0] configuration = reset_config;
    int started = events_started();
    unsure = 0;
    for (int i = 0; i < switches.size(); i++) begin
      if (started > switches[i].high) begin
        configuration = switches[i].new_config;
        continue;
      end
      if (started < switches[i].low)
        break;
      if (switches[i].old_config[ENABLE_PLACE] !== switches[i].new_config[ENABLE_PLACE])
        unsure = 1;
      break;
    end
    return configuration[ENABLE_PLACE];
  endfunction

  function automatic void monitor_accept();
    accept_entry_t entry;
    bit unsure;
    int later;
    if (accept_valid !== 1'b1 || !core_transfer_allowed())
      return;
    entry.target = drive_accept_target;
    entry.flags = drive_accept_flags;
    entry.phase = accept_phase;
    entry.cycle = cycle;
    if (entry.target < 0 || entry.target[EVENT_NUMBER_W-1:0] != accept_event) begin
      fail("bench: accept_event differs from the intended event");
      return;
    end
    if (!accept_enabled(unsure)) begin
      ignored_accepts++;
      return;
    end
    if (unsure)
      fail("bench: accept sent while accept_enable switches");

    // arrival check against the write of the event and of the event 256 later
    if (entry.target >= launched)
      entry.flags = MUST_DROP;
    else if (ev_launch[slot(entry.target)] == cycle)
      entry.flags |= MAY_WINDOW;
    later = entry.target + BUFFER_DEPTH;
    if (entry.flags != MUST_DROP && later < launched) begin
      if (ev_launch[slot(later)] == cycle)
        entry.flags |= MAY_WINDOW;
      else
        entry.flags = MUST_DROP;
    end
    if (entry.flags == MUST_DROP)
      drops.must++;
    accepted_in_phase[entry.phase]++;
    accept_list.push_back(entry);
  endfunction

  // readout port
  logic readout_valid_before = 1'b0;
  logic readout_ready_before = 1'b0;
  logic readout_last_before = 1'b0;
  logic [31:0] readout_data_before = '0;
  bit readout_reset_before = 1;
  bit readout_moved_before = 0;
  int readout_word = 0;
  logic [WORDS*32-1:0] readout_buffer = '0;

  function automatic void account_skip(accept_entry_t entry);
    skipped_in_phase[entry.phase]++;
    if (entry.flags & MUST_DROP)
      return;
    if (entry.flags == KEEP)
      fail($sformatf("accept for event %0d (cycle %0d) was never read out", entry.target, entry.cycle));
    else if ((entry.flags & MAY_EITHER) == MAY_EITHER)
      drops.either++;
    else if (entry.flags & MAY_WINDOW)
      drops.window++;
    else
      drops.queue++;
  endfunction

  // the buffered record is the result record with the event number in the top bits of its last word
  function automatic logic [WORDS*32-1:0] buffered_record(int number);
    logic [WORDS*32-1:0] value = '0;
    value[RECORD_USED_W-1:0] = ev_record[slot(number)][RECORD_USED_W-1:0];
    value[WORDS*32-1 -: EVENT_NUMBER_W] = number[EVENT_NUMBER_W-1:0];
    return value;
  endfunction

  // Records are matched to accepts by their event number, and every accept passed over counts as a drop.
  function automatic void match_readout(logic [WORDS*32-1:0] record);
    accept_entry_t entry;
    int number = int'(record[WORDS*32-1 -: EVENT_NUMBER_W]);
    while (accept_list.size() > 0) begin
      entry = accept_list.pop_front();
      if (!(entry.flags & MUST_DROP) && entry.target[EVENT_NUMBER_W-1:0] == number[EVENT_NUMBER_W-1:0]) begin
        if (entry.target >= launched || !ev_checked[slot(entry.target)])
          fail($sformatf("readout record of event %0d before its result record was checked", entry.target));
        else if (record !== buffered_record(entry.target))
          fail($sformatf("readout record for the accept of event %0d (cycle %0d) differs: got %h expected %h",
                         entry.target, entry.cycle, record, buffered_record(entry.target)));
        readout_records++;
        read_in_phase[entry.phase]++;
        return;
      end
      account_skip(entry);
    end
    fail($sformatf("readout record of event number %0d matches no outstanding accept: %h", number, record));
  endfunction

  function automatic void resolve_accepts();
    while (accept_list.size() > 0)
      account_skip(accept_list.pop_front());
  endfunction

  function automatic void monitor_readout(bit in_reset);
    if (!in_reset && !readout_reset_before && readout_valid_before === 1'b1 && readout_ready_before === 1'b0) begin
      if (readout_valid !== 1'b1)
        fail("readout_valid fell before the word was taken");
      else if (readout_data !== readout_data_before || readout_last !== readout_last_before)
        fail("readout word changed while readout_ready was low");
    end
    // the words of one record enter the FIFO in consecutive cycles, so the port has no gap inside a record
    if (!in_reset && !readout_reset_before && readout_moved_before && readout_word != 0 && readout_valid !== 1'b1)
      fail($sformatf("readout_valid fell after word %0d of a record", readout_word - 1));
    readout_moved_before = 0;
    if (!in_reset && readout_valid === 1'b1 && readout_ready === 1'b1) begin
      readout_moved_before = 1;
      if ($isunknown(readout_data))
        fail("readout_data unknown while readout_valid");
      readout_buffer[readout_word * 32 +: 32] = readout_data;
      if (readout_last !== (readout_word == WORDS - 1)) begin
        fail($sformatf("readout_last is %b on word %0d", readout_last, readout_word));
        readout_word = 0;
      end else begin
        readout_word++;
        if (readout_word == WORDS) begin
          match_readout(readout_buffer);
          readout_word = 0;
        end
      end
    end
    readout_valid_before = readout_valid;
    readout_ready_before = readout_ready;
    readout_last_before = readout_last;
    readout_data_before = readout_data;
    readout_reset_before = in_reset;
  endfunction

  // core reset clears what the bench expects from the core
  function automatic void core_model_reset();
    event_next = 0;
    in_event = 0;
    beats_seen = 0;
    frame_errors = 0;
    launched = 0;
    result_beat = 0;
    readout_word = 0;
    accept_list.delete();
    drops = '{0, 0, 0, 0};
    switches.delete();
    reset_config = default_ring;
  endfunction

  // The outputs are low from the first edge after the fall of rst_n. At gate level the clear
  // reaches them within the specification's bound after the fall at the netlist's port.
`ifdef CTP_GATE_LEVEL
  function automatic bit reset_outputs_due();
    return dut.reset_outputs_due();
  endfunction

  always @(negedge dut.routed_rst_n) begin
    #(dut.reset_bound);
    if (core_checks_on && {result_valid, result_start, result_data, readout_valid, readout_last, readout_data} !== '0)
      fail($sformatf("result %b %b %h, readout %b %b %h, %0.3f ns after the fall of rst_n at the netlist's port",
                     result_valid, result_start, result_data, readout_valid, readout_last, readout_data,
                     dut.reset_bound));
  end
`else
  function automatic bit reset_outputs_due();
    return core_reset_edges >= 1;
  endfunction
`endif

  // A pulse shorter than half a period can fall between two samples, so it is noted as it starts.
  bit core_reset_seen = 0;

  always @(negedge rst_n)
    core_reset_seen = 1;

  always @(negedge clk) begin
    bit in_reset;
    if (core_checks_on) begin
      in_reset = rst_n !== 1'b1 || core_reset_seen;
      core_reset_seen = 0;
      if (in_reset) begin
        core_model_reset();
        if (reset_outputs_due() && (result_valid !== 1'b0 || readout_valid !== 1'b0))
          fail($sformatf("result_valid %b, readout_valid %b during the core reset", result_valid, readout_valid));
      end else begin
        if ($isunknown({result_valid, result_start, readout_valid, readout_last}))
          fail($sformatf("control output unknown: result_valid %b result_start %b readout_valid %b readout_last %b",
                         result_valid, result_start, readout_valid, readout_last));
        if (result_valid === 1'b1 && $isunknown(result_data))
          fail("result_data unknown while result_valid");
        monitor_result();
        monitor_accept();
        monitor_tower();
      end
      monitor_readout(in_reset);
    end
  end

  // traffic pace
  localparam int PACE_FULL = 0;
  localparam int PACE_SPREAD = 1;
  localparam int PACE_BURST = 2;

  // tower driver
  bit traffic_run = 0;
  int traffic_pace = PACE_FULL;
  bit traffic_active = 0;
  bit traffic_abort = 0;
  int traffic_case = WORKLOAD;
  int traffic_position = 0;
  int traffic_limit = NEVER;
  bit traffic_align = 0;

  // The records of a case are for event number = position, and the tile of an event follows
  // from its number. After a core reset the numbers restart at 0, so the position is moved on
  // to the next one that falls on the same tile.
  function automatic void align_position();
    int number = core_reset_seen || rst_n !== 1'b1 ? 0 : events_started();
    traffic_position += (number - traffic_position) & 3;
    if (traffic_position >= case_events[traffic_case])
      traffic_position = number & 3;
  endfunction

  function automatic logic [BEAT_W-1:0] beat_of(int index, int position, int beat);
    return event_data[index][position][beat * BEAT_W +: BEAT_W];
  endfunction

  function automatic logic [BEAT_W-1:0] random_beat();
    logic [BEAT_W-1:0] value;
    for (int i = 0; i < BEAT_W; i += 32)
      value[i +: 32] = random_next(RANDOM_TOWER);
    return value;
  endfunction

  task automatic drive_idle();
    tower_valid = 1'b0;
    tower_start = random_next(RANDOM_TOWER) & 1;
    tower_data = random_beat();
  endtask

  task automatic drive_beat(int index, int position, int beat, bit start);
    tower_valid = 1'b1;
    tower_start = start;
    tower_data = beat_of(index, position, beat);
    drive_case = index;
    drive_index = position;
  endtask

  task automatic idle_cycles(int count);
    repeat (count) begin
      drive_idle();
      tick();
    end
    tower_valid = 1'b0;
  endtask

  task automatic send_event(int index, int position, int max_gap);
    for (int beat = 0; beat < BEATS; beat++) begin
      if (traffic_abort)
        break;
      if (beat > 0 && max_gap > 0)
        idle_cycles(random_below(RANDOM_TOWER, max_gap + 1));
      drive_beat(index, position, beat, beat == 0);
      tick();
    end
    tower_valid = 1'b0;
    tower_start = 1'b0;
  endtask

  // A spread pace sends one event every 10 to 20 cycles with gaps between its beats. A
  // burst pace sends 2 to 12 events at full rate and then waits 20 to 60 cycles.
  task automatic traffic_loop();
    int sent = 0;
    int burst_left = 0;
    traffic_active = 1;
    while (traffic_run && !traffic_abort && sent < traffic_limit) begin
      if (traffic_align)
        align_position();
      case (traffic_pace)
        PACE_SPREAD: begin
          send_event(traffic_case, traffic_position, 2);
          idle_cycles(6 + random_below(RANDOM_TEST, 9));
        end
        PACE_BURST: begin
          if (burst_left == 0) begin
            idle_cycles(20 + random_below(RANDOM_TEST, 41));
            burst_left = 2 + random_below(RANDOM_TEST, 11);
          end
          send_event(traffic_case, traffic_position, 0);
          burst_left--;
        end
        default: send_event(traffic_case, traffic_position, 0);
      endcase
      traffic_position = (traffic_position + 1) % case_events[traffic_case];
      sent++;
    end
    tower_valid = 1'b0;
    traffic_active = 0;
  endtask

  task automatic start_traffic(int index, int limit);
    traffic_case = index;
    traffic_position = 0;
    traffic_limit = limit;
    traffic_run = 1;
    traffic_abort = 0;
    fork
      traffic_loop();
    join_none
    #0;
  endtask

  task automatic stop_traffic();
    traffic_run = 0;
    wait (!traffic_active);
  endtask

  task automatic wait_records();
    int waited = 0;
    while ((launched < event_next || result_beat != 0) && waited < 200) begin
      tick();
      waited++;
    end
    ticks(4);
    if (launched < event_next)
      fail($sformatf("%0d events never produced a record", event_next - launched));
  endtask

  // accept driver
  initial begin
    wait (core_checks_on);
    forever begin
      tick();
      if (accept_driver_on) begin
        if (accept_requests.size() > 0 && accept_requests[0].due <= cycle) begin
          if (accept_requests[0].exact && accept_requests[0].due != cycle)
            fail($sformatf("bench: timed accept for event %0d is %0d cycles late",
                           accept_requests[0].target, cycle - accept_requests[0].due));
          accept_valid = 1'b1;
          accept_event = accept_requests[0].target[EVENT_NUMBER_W-1:0];
          drive_accept_target = accept_requests[0].target;
          drive_accept_flags = accept_requests[0].flags;
          accepts_sent++;
          void'(accept_requests.pop_front());
        end else begin
          accept_valid = 1'b0;
          accept_event = random_next(RANDOM_ACCEPT);
          drive_accept_target = -1;
        end
      end
    end
  end

  // readout_ready driver
  int ready_mode = READY_HIGH;
  int stall_left = 0;

  initial begin
    wait (core_checks_on);
    forever begin
      tick();
      case (ready_mode)
        READY_HIGH: readout_ready = 1'b1;
        READY_LOW: readout_ready = 1'b0;
        READY_STALLS: begin
          if (stall_left > 0) begin
            stall_left--;
            readout_ready = 1'b0;
          end else if (random_below(RANDOM_READY, 150) == 0) begin
            stall_left = random_below(RANDOM_READY, 8);
            readout_ready = 1'b0;
          end else begin
            readout_ready = random_below(RANDOM_READY, 40) != 0;
          end
        end
        default: ;
      endcase
    end
  end

  task automatic wait_readout_drain();
    int quiet = 0;
    while (quiet < 80) begin
      tick();
      if (readout_valid === 1'b1 || accept_requests.size() > 0 || accept_valid === 1'b1 || readout_word != 0)
        quiet = 0;
      else
        quiet++;
    end
    resolve_accepts();
  endtask

  // ring model
  // Each reset reaches the ring through a two-stage synchronizer and one sampling register
  // without a reset (keep, core_ok), so the model keeps the same registers, from the ports.
  logic [RING_W-1:0] ring_model = '0;
  logic [RING_W-1:0] ring_known = '0;
  int ring_high_edges = 0;
  bit ring_checks_on = 0;
  bit ring_busy = 0;
  bit ring_request = 0;
  int ring_busy_cycles = 0;
  int last_end_kind = END_KEPT;
  bit commit_abandoned = 0;
  bit ring_stage1 = 0;
  bit ring_stage2 = 0;
  bit core_stage1 = 0;
  bit core_stage2 = 0;
  bit ring_keep = 0;
  bit ring_core_ok = 0;
  bit ring_sampled = 0;

  // edge numbers: S is the first edge that samples a fall, R the first that samples a rise
  int ring_edges = 0;
  int update_edge = -1;
  int start_edge = -1;
  int ring_fall_edge = -1;
  int ring_rise_edge = -1;
  int core_fall_edge = -1;
  int core_rise_edge = -1;
  bit ring_fall_pending = 0;
  bit core_fall_pending = 0;
  bit shift_log[int];
  logic in_log[int];
  realtime ring_fall_time = -1.0e9;
  realtime core_fall_time = -1.0e9;

  always @(negedge ring_rst_n) begin
    ring_stage1 = 0;
    ring_stage2 = 0;
    ring_fall_pending = 1;
    ring_fall_time = $realtime;
  end

  always @(negedge rst_n) begin
    core_stage1 = 0;
    core_stage2 = 0;
    core_fall_pending = 1;
    core_fall_time = $realtime;
    if (ring_busy)
      commit_abandoned = 1;
  end

  function automatic void ring_clear_model();
    ring_model = '0;
    ring_known = '1;
  endfunction

  function automatic bit ring_in_commit();
    return ring_request || ring_busy;
  endfunction

  // ctp_config sees the commit only if the core reset has been released on ring_clk by then
  function automatic void commit_started(bit live);
    switch_t entry;
    entry.old_config = latest_config();
    entry.new_config = ring_model;
    entry.low = events_started();
    entry.high = NEVER;
    entry.end_events = NEVER;
    entry.ended = 0;
    if (live && rst_n === 1'b1)
      switches.push_back(entry);
    commit_abandoned = !live || rst_n !== 1'b1;
  endfunction

  // The end shows at ring_out only, some edges after the one that lowers ring_commit and loads the
  // status. From that edge on keep samples the ring reset again.
  function automatic void commit_ended();
    int last = switches.size() - 1;
    ring_busy = 0;
    ring_keep = ring_sampled;
    if (last >= 0 && !switches[last].ended) begin
      if (events_started() < switches[last].high)
        switches[last].high = events_started();
      switches[last].end_events = event_next;
      switches[last].ended = 1;
    end
    // the ring reset is applied at the end of a commit only if it is still asserted then
    if (ring_rst_n !== 1'b1) begin
      last_end_kind = END_CLEARED;
      ring_clear_model();
    end else if (ring_high_edges <= 4) begin
      last_end_kind = END_EITHER;
      ring_known = '0;
    end else begin
      last_end_kind = END_KEPT;
      ring_known[STATUS_W-1:0] = '0;
    end
  endfunction

  // the model stops with the ring checks
  always @(posedge ring_clk iff ring_checks_on) begin
    bit keep;
    bit core_ok;
    bit idle;
    bit request;

    keep = ring_keep;
    core_ok = ring_core_ok;
    idle = !ring_request && !ring_busy;
    request = ring_request;
    ring_edges++;
    shift_log[ring_edges] = ring_shift === 1'b1;
    in_log[ring_edges] = ring_in;
    if (ring_fall_pending)
      ring_fall_edge = ring_edges;
    if (core_fall_pending)
      core_fall_edge = ring_edges;
    ring_fall_pending = 0;
    core_fall_pending = 0;
    if (ring_rst_n === 1'b1 && !ring_stage1)
      ring_rise_edge = ring_edges;
    if (rst_n === 1'b1 && !core_stage1)
      core_rise_edge = ring_edges;

    // handshake: the core reset clears it, else a held update starts the commit
    if (!core_ok) begin
      if (ring_busy) begin
        ring_busy = 0;
        last_end_kind = END_ABANDONED;
      end
    end else if (request && keep) begin
      ring_busy = 1;
      ring_busy_cycles = ring_edges - update_edge - 1;
      start_edge = ring_edges;
      commit_started(core_stage2);
    end
    ring_request = ring_update === 1'b1 && keep && core_ok && idle;
    if (ring_request)
      update_edge = ring_edges;

    // ring bits: the clear, else a shift, and the core reset's clear of the status segment
    if (!keep) begin
      ring_clear_model();
    end else if (ring_shift === 1'b1 && idle) begin
      ring_model = {ring_in, ring_model[RING_W-1:1]};
      ring_known = {1'b1, ring_known[RING_W-1:1]};
    end
    if (!core_ok) begin
      ring_model[STATUS_W-1:0] = '0;
      ring_known[STATUS_W-1:0] = '1;
    end

    // sampling registers and synchronizers
    ring_sampled = ring_stage2;
    ring_keep = ring_stage2 || ring_busy;
    ring_core_ok = core_stage2;
    ring_stage2 = ring_stage1;
    ring_stage1 = ring_rst_n === 1'b1;
    core_stage2 = core_stage1;
    core_stage1 = rst_n === 1'b1;

    if (ring_rst_n !== 1'b1)
      ring_high_edges = 0;
    else if (ring_high_edges < 1000)
      ring_high_edges++;
    if (ring_busy)
      ring_busy_cycles++;
  end

  // At gate level the clear of ring_out comes within the specification's bound of a fall at the
  // netlist's port.
  function automatic bit ring_out_settled();
`ifdef CTP_GATE_LEVEL
    return $realtime - core_fall_time >= dut.reset_delay + dut.reset_bound &&
           $realtime - ring_fall_time >= dut.ring_reset_delay + dut.reset_bound;
`else
    return 1;
`endif
  endfunction

  // ring_out is high from the update's edge to the end of the commit, and 0 while either reset is
  // applied outside a commit; a core reset ends the commit at once
  always @(negedge ring_clk) begin
    if (ring_checks_on) begin
      if ($isunknown(ring_out)) begin
        fail("ring_out unknown");
      end else if (!ring_out_settled()) begin
      end else if (ring_busy && core_stage2 && !commit_abandoned) begin
        if (ring_busy_cycles <= 1) begin
          if (ring_out !== 1'b1)
            fail("ring_out low on the first ring_clk cycle of a commit");
        end else if (ring_out === 1'b0) begin
          commit_ended();
        end else if (ring_busy_cycles >= COMMIT_LIMIT) begin
          fail($sformatf("commit still busy %0d ring_clk cycles after ring_update", ring_busy_cycles));
          ring_busy = 0;
        end
      end else if (!core_stage2) begin
        if (ring_out !== 1'b0)
          fail("ring_out high during the core reset");
      end else if (!ring_stage2) begin
        if (ring_out !== 1'b0)
          fail("ring_out high during the ring reset");
      end else if (ring_request) begin
        if (ring_out !== 1'b1)
          fail("ring_out low on the first ring_clk cycle after ring_update");
      end else if (ring_known[0] && ring_out !== ring_model[0]) begin
        fail($sformatf("ring_out %b, ring place holds %b", ring_out, ring_model[0]));
      end
    end
  end

  // ring driver; these tasks start and end at a falling edge of ring_clk
  function automatic bit at_ring_negedge();
    real offset = $realtime - RING_PHASE_NS - RING_PERIOD_NS / 2.0;
    real phase = offset - RING_PERIOD_NS * $floor(offset / RING_PERIOD_NS);
    return offset >= 0.0 && (phase < 0.001 || phase > RING_PERIOD_NS - 0.001);
  endfunction

  task automatic ring_align();
    if (!at_ring_negedge())
      @(negedge ring_clk);
  endtask

  task automatic ring_idle(int count);
    ring_shift = 1'b0;
    ring_update = 1'b0;
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic ring_transfer(logic [RING_W-1:0] data_in, int count, bit update_last,
                               output logic [RING_W-1:0] data_out);
    ring_align();
    data_out = '0;
    for (int k = 0; k < count; k++) begin
      data_out[k] = ring_out;
      ring_shift = 1'b1;
      ring_in = data_in[k];
      ring_update = update_last && k == count - 1;
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_in = 1'b0;
  endtask

  task automatic ring_load(logic [RING_W-1:0] data_in);
    logic [RING_W-1:0] data_out;
    ring_transfer(data_in, RING_W, 0, data_out);
  endtask

  // reset_at and release_at count ring_clk cycles after ring_update, and a negative release_at releases after the end
  task automatic ring_commit(output int cycles, input int reset_at = -1, input int release_at = -1);
    bit release_pending = 0;
    ring_align();
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    cycles = 1;
    while (ring_out !== 1'b0 && cycles <= COMMIT_LIMIT) begin
      if (cycles == reset_at) begin
        fork
          begin
            @(posedge ring_clk);
            #(RING_RESET_DELAY_NS);
            ring_rst_n = 1'b0;
          end
        join_none
        release_pending = 1;
      end
      if (cycles == release_at && release_pending) begin
        fork
          begin
            @(posedge ring_clk);
            #(RING_RESET_DELAY_NS);
            release_ring_reset();
          end
        join_none
        release_pending = 0;
      end
      @(negedge ring_clk);
      cycles++;
    end
    if (ring_out !== 1'b0)
      fail($sformatf("commit did not end within %0d ring_clk cycles", COMMIT_LIMIT));
    if (release_pending) begin
      repeat (3) @(negedge ring_clk);
      ring_reset_set(1'b1);
    end
  endtask

  task automatic ring_reset_set(logic value);
    @(posedge ring_clk);
    #(RING_RESET_DELAY_NS);
    if (value)
      release_ring_reset();
    else
      ring_rst_n = 1'b0;
    @(negedge ring_clk);
  endtask

  task automatic read_status(output logic [STATUS_W-1:0] status);
    logic [RING_W-1:0] data_out;
    ring_transfer('0, STATUS_W, 0, data_out);
    status = data_out[STATUS_W-1:0];
  endtask

  // status segment
  function automatic bit matches_number(int value, int low, int high, output int found);
    for (int n = low; n <= high; n++) begin
      if (n[EVENT_NUMBER_W-1:0] == value[EVENT_NUMBER_W-1:0]) begin
        found = n;
        return 1;
      end
    end
    found = -1;
    return 0;
  endfunction

  function automatic int saturate(int value);
    return value > COUNTER_MAX ? COUNTER_MAX : value;
  endfunction

  // switch window and event count are checked against the commit that loaded the status
  function automatic void check_status(logic [STATUS_W-1:0] status, switch_t commit, int expected_frame_errors,
                                       drops_t expected, string where);
    int switch_event = status[12:1];
    int event_count = status[24:13];
    int status_frame_errors = status[40:25];
    int window_drops = status[56:41];
    int queue_drops = status[72:57];
    int switch_found;
    int count_found;
    int window_low = saturate(expected.must + expected.window);
    int window_high = saturate(expected.must + expected.window + expected.either);
    int queue_low = saturate(expected.queue);
    int queue_high = saturate(expected.queue + expected.either);
    int dropped = expected.must + expected.window + expected.queue + expected.either;

    $display("status %s: switch_event %0d event_count %0d frame_errors %0d window_drops %0d queue_drops %0d",
             where, switch_event, event_count, status_frame_errors, window_drops, queue_drops);
    if (status[0] !== 1'b0)
      fail($sformatf("%s: status done bit is 1", where));
    if (!matches_number(switch_event, commit.low, commit.high, switch_found))
      fail($sformatf("%s: switch_event %0d outside the events %0d to %0d that the records allow",
                     where, switch_event, commit.low, commit.high));
    else if (!matches_number(event_count, switch_found, commit.end_events, count_found))
      fail($sformatf("%s: event_count %0d outside %0d to %0d", where, event_count, switch_found, commit.end_events));
    if (status_frame_errors != saturate(expected_frame_errors))
      fail($sformatf("%s: frame_errors %0d, expected %0d", where, status_frame_errors, saturate(expected_frame_errors)));
    if (dropped <= COUNTER_MAX && window_drops + queue_drops != dropped)
      fail($sformatf("%s: window_drops %0d + queue_drops %0d, but %0d accepts were not read out",
                     where, window_drops, queue_drops, dropped));
    if (window_drops < window_low || window_drops > window_high)
      fail($sformatf("%s: window_drops %0d outside %0d to %0d", where, window_drops, window_low, window_high));
    if (queue_drops < queue_low || queue_drops > queue_high)
      fail($sformatf("%s: queue_drops %0d outside %0d to %0d", where, queue_drops, queue_low, queue_high));
  endfunction

  function automatic switch_t last_switch();
    switch_t none;
    if (switches.size() == 0) begin
      fail("bench: no commit recorded");
      none.low = 0;
      none.high = 0;
      none.end_events = 0;
      return none;
    end
    return switches[switches.size() - 1];
  endfunction

  // compare a ring image read out with what was expected, status places excluded
  function automatic void check_ring_image(logic [RING_W-1:0] image, logic [RING_W-1:0] expected, string where);
    if (image[RING_W-1:STATUS_W] !== expected[RING_W-1:STATUS_W])
      fail($sformatf("%s: ring configuration read back differs from the one shifted in", where));
  endfunction

  // each segment of a ring image on its own
  function automatic void check_segments(logic [RING_W-1:0] image, logic [RING_W-1:0] expected, string where);
    if (image[RING_W-1:TOP_BASE] !== expected[RING_W-1:TOP_BASE])
      fail($sformatf("%s: top configuration segment %h, expected %h", where, image[RING_W-1:TOP_BASE],
                     expected[RING_W-1:TOP_BASE]));
    for (int tile = 0; tile < 4; tile++) begin
      int base = segment_base(tile);
      if (image[base +: TILE_SEGMENT_W] !== expected[base +: TILE_SEGMENT_W])
        fail($sformatf("%s: tile %0d segment %h, expected %h", where, tile, image[base +: TILE_SEGMENT_W],
                       expected[base +: TILE_SEGMENT_W]));
    end
    if (image[STATUS_W-1:0] !== expected[STATUS_W-1:0])
      fail($sformatf("%s: status segment %h, expected %h", where, image[STATUS_W-1:0], expected[STATUS_W-1:0]));
  endfunction

  // The ring after the edges first to last, from its image before them and the shifts driven at
  // them. A shift counts from the edge shift_from on, every bit is cleared at the edges clear_from
  // to clear_to, and the status segment at status_from to status_to.
  function automatic logic [RING_W-1:0] ring_after(logic [RING_W-1:0] image, int first, int last, int shift_from,
                                                   int clear_from, int clear_to, int status_from, int status_to);
    for (int edge_number = first; edge_number <= last; edge_number++) begin
      if (edge_number >= clear_from && edge_number <= clear_to)
        image = '0;
      else if (edge_number >= shift_from && shift_log[edge_number])
        image = {in_log[edge_number], image[RING_W-1:1]};
      if (edge_number >= status_from && edge_number <= status_to)
        image[STATUS_W-1:0] = '0;
    end
    return image;
  endfunction

  // A commit with ring_shift high from the edge after its update, for the given count of edges.
  // A reset falls 12 ns after the edge U + N given for it, U being the update's edge, and rises
  // likewise (or, for the core reset, core_width_ns after its fall). Negative N: not at all.
  task automatic commit_with_resets(int count, logic [RING_W-1:0] bits, int core_fall, int core_rise,
                                    real core_width_ns, int ring_fall, int ring_rise);
    ring_align();
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    for (int k = 0; k < count; k++) begin
      if (k + 1 == core_fall)
        fork
          begin
            @(posedge ring_clk);
            #(RING_RESET_DELAY_NS);
            rst_n = 1'b0;
            if (core_width_ns > 0.0) begin
              #(core_width_ns);
              release_core_reset();
            end
          end
        join_none
      if (k + 1 == core_rise)
        fork
          begin
            @(posedge ring_clk);
            #(RING_RESET_DELAY_NS);
            release_core_reset();
          end
        join_none
      if (k + 1 == ring_fall)
        fork
          begin
            @(posedge ring_clk);
            #(RING_RESET_DELAY_NS);
            ring_rst_n = 1'b0;
          end
        join_none
      if (k + 1 == ring_rise)
        fork
          begin
            @(posedge ring_clk);
            #(RING_RESET_DELAY_NS);
            release_ring_reset();
          end
        join_none
      ring_shift = 1'b1;
      ring_in = bits[k];
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_in = 1'b0;
  endtask

  function automatic logic [RING_W-1:0] shift_pattern();
    logic [RING_W-1:0] bits;
    for (int i = 0; i < RING_W; i++)
      bits[i] = i % 5 == 1 || i % 7 == 3;
    return bits;
  endfunction

  // a known status segment, so that its clear shows
  function automatic logic [RING_W-1:0] with_status_pattern(logic [RING_W-1:0] image);
    for (int i = 0; i < STATUS_W; i++)
      image[i] = i % 3 != 1;
    return image;
  endfunction

  // At gate level a release waits until the netlist samples it at the edge that the model expects,
  // clear of the synchronizers' clock edges.
  task automatic release_core_reset();
`ifdef CTP_GATE_LEVEL
    #(dut.release_delay("rst_n"));
`endif
    rst_n = 1'b1;
  endtask

  task automatic release_ring_reset();
`ifdef CTP_GATE_LEVEL
    #(dut.release_delay("ring_rst_n"));
`endif
    ring_rst_n = 1'b1;
  endtask

  // resets at the start of every run
  task automatic reset_all();
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_clear_model();
    core_model_reset();
    ring_checks_on = 1;
    core_checks_on = 1;

    // test_mode passes both reset ports straight to the reset pins, so the outputs stay at 0
    repeat (2) @(posedge ring_clk);
    test_mode = 1'b1;
    @(negedge ring_clk);
    if ({ring_out, result_valid, readout_valid} !== '0)
      fail($sformatf("ring_out %b, result_valid %b, readout_valid %b with both resets and test_mode applied", ring_out,
                     result_valid, readout_valid));
    test_mode = 1'b0;
    repeat (2) @(posedge ring_clk);
    #(RING_RESET_DELAY_NS);
    release_ring_reset();
    tick();
    #(CORE_RESET_DELAY_NS);
    release_core_reset();
    ticks(3);
  endtask

  // sustained workload
  task automatic test_workload();
    int count = case_events[WORKLOAD];
    logic [STATUS_W-1:0] status;
    int cycles;

    print_latency = 1;
    ready_mode = READY_STALLS;
    accept_policy = POLICY_WORKLOAD;
    accept_policy_flags = KEEP;
    for (int i = 0; i < count; i++)
      send_event(WORKLOAD, i, 0);
    wait_records();
    accept_policy = POLICY_NONE;
    ready_mode = READY_HIGH;
    wait_readout_drain();

    $display("FIGURE cycles_per_event %0.2f", real'(last_launch - first_launch) / real'(records_seen - 1));
    $display("FIGURE latency_min_cycles %0d", latency_min);
    $display("FIGURE latency_max_cycles %0d", latency_max);
    $display("workload: %0d events, %0d accepts, %0d records read out", records_seen, accepts_sent, readout_records);
    if (records_seen != count)
      fail($sformatf("%0d records for %0d events", records_seen, count));
    if (latency_max != latency_min)
      fail($sformatf("latency varies from %0d to %0d cycles", latency_min, latency_max));
    if (latency_max > LATENCY_LIMIT)
      fail($sformatf("latency %0d cycles over the limit of %0d", latency_max, LATENCY_LIMIT));

    // counters through an idle commit of the cleared ring
    ring_align();
    ring_commit(cycles);
    read_status(status);
    check_status(status, last_switch(), frame_errors, drops, "workload");
  endtask

  // core reset alone in mid-traffic
  task automatic test_core_reset();
    logic [RING_W-1:0] image;
    logic [RING_W-1:0] config_off = ring_data[COMMIT][1];
    logic [STATUS_W-1:0] status;
    int ignored;
    int cycles;

    ready_mode = READY_HIGH;
    accept_policy = POLICY_THREE_IN_FIVE;
    accept_policy_flags = KEEP;
    start_traffic(COMMIT, NEVER);

    // configuration B in the shadow registers and in the ring
    ring_align();
    ring_load(ring_data[COMMIT][1]);
    ring_commit(cycles);
    ticks(100);

    // fill the FIFO and the accept queue, then let a few words move
    accept_policy = POLICY_FOUR_IN_FIVE;
    accept_policy_flags = MAY_QUEUE;
    ready_mode = READY_LOW;
    ticks(400);
    ready_mode = READY_HIGH;
    ticks(7);

    // reset in the middle of an event, with transfers offered on every port while it lasts
    accept_policy = POLICY_NONE;
    accept_driver_on = 0;
    ready_mode = READY_MANUAL;
    traffic_abort = 1;
    wait (!traffic_active);
    accept_requests.delete();
    for (int i = 0; i < 10; i++) begin
      drive_beat(COMMIT, 9, i % BEATS, i % BEATS == 0);
      accept_valid = 1'b1;
      accept_event = 12'(i);
      drive_accept_target = i;
      drive_accept_flags = MUST_DROP;
      readout_ready = 1'b1;
      if (i == 0) begin
        #(CORE_RESET_DELAY_NS);
        rst_n = 1'b0;
      end
      tick();
    end

    // the first two edges after the release ignore transfers, the third takes them
    drive_beat(COMMIT, 7, 0, 1);
    accept_event = 12'd5;
    drive_accept_target = 5;
    #(CORE_RESET_DELAY_NS);
    release_core_reset();
    tick();
    drive_beat(COMMIT, 7, 1, 0);
    tick();
    drive_beat(COMMIT, 0, 0, 1);
    accept_event = 12'd0;
    drive_accept_target = 0;
    tick();
    accept_valid = 1'b0;
    drive_accept_target = -1;
    for (int beat = 1; beat < BEATS; beat++) begin
      drive_beat(COMMIT, 0, beat, 0);
      tick();
    end
    tower_valid = 1'b0;
    if (event_next != 1 || frame_errors != 0 || drops.must != 1)
      fail("bench: transfers after the core reset not taken as planned");

    accept_driver_on = 1;
    ready_mode = READY_HIGH;
    accept_policy = POLICY_THREE_IN_FIVE;
    accept_policy_flags = KEEP;
    traffic_case = COMMIT;
    traffic_position = 1;
    traffic_limit = NEVER;
    traffic_run = 1;
    traffic_abort = 0;
    fork
      traffic_loop();
    join_none
    ticks(400);
    accept_policy = POLICY_NONE;
    wait_readout_drain();

    // the ring kept configuration B, and the core reset cleared the status segment
    ring_align();
    ring_transfer(ring_data[COMMIT][0], RING_W, 0, image);
    check_ring_image(image, ring_data[COMMIT][1], "ring after the core reset");
    if (image[STATUS_W-1:0] !== '0)
      fail($sformatf("status segment after the core reset is %h, expected 0", image[STATUS_W-1:0]));

    // counters since the core reset
    ring_commit(cycles);
    read_status(status);
    check_status(status, last_switch(), frame_errors, drops, "after the core reset");

    // a core reset abandons a commit in progress, which then captures no status
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    @(negedge ring_clk);
    tick();
    #(CORE_RESET_DELAY_NS);
    rst_n = 1'b0;
    ticks(20);
    release_core_reset();
    ring_align();
    ring_wait_end(3, cycles);
    if (last_end_kind != END_ABANDONED)
      fail("commit ended before the core reset could abandon it");
    ring_transfer('0, 2 * STATUS_W, 0, image);
    stop_traffic();
    wait_records();

    // a commit that turns accept_enable off
    config_off[ENABLE_PLACE] = 1'b0;
    traffic_align = 1;
    start_traffic(COMMIT, NEVER);
    ring_align();
    ring_load(config_off);
    ring_commit(cycles);
    ticks(60);
    ignored = ignored_accepts;
    for (int i = 0; i < 3; i++)
      request_accept(cycle + 2 + 3 * i, launched - 1 - i, KEEP, 0);
    ticks(40);
    if (ignored_accepts != ignored + 3)
      fail($sformatf("bench: %0d accepts sent with accept_enable 0, expected 3", ignored_accepts - ignored));

    // commits abandoned with ring_shift high, by a core reset over five edges and by a 20 ns pulse
    core_reset_in_commit(6, 0.0, "core reset in a commit with ring_shift high");
    accepts_read_out(6, "core reset in a commit");
    ring_commit(cycles);
    ticks(60);
    core_reset_in_commit(-1, 20.0, "core reset pulse in a commit with ring_shift high");
    accepts_read_out(7, "core reset pulse in a commit");
    ring_commit(cycles);
    ticks(60);
    read_status(status);
    check_status(status, last_switch(), frame_errors, drops, "after the core resets in commits");
    stop_traffic();
    wait_records();
  endtask

  // A commit abandoned by a core reset that falls after the edge U + 1, with ring_shift high from
  // U + 1. The ring takes no shift up to S + 1 and shifts from S + 2, and the status segment is
  // cleared from S + 1 to R + 2. The commit would have turned accept_enable off.
  task automatic core_reset_in_commit(int rise_after, real width_ns, string where);
    logic [RING_W-1:0] loaded = with_status_pattern(ring_data[COMMIT][1]);
    logic [RING_W-1:0] expected;
    logic [RING_W-1:0] image;

    loaded[ENABLE_PLACE] = 1'b0;
    ring_load(loaded);
    commit_with_resets(24, shift_pattern(), 1, rise_after, width_ns, -1, -1);
    if (core_fall_edge != update_edge + 2 || core_rise_edge <= core_fall_edge - 1 || core_rise_edge > update_edge + 20)
      fail($sformatf("bench: %s: core reset sampled from edge %0d to %0d, update at %0d", where, core_fall_edge,
                     core_rise_edge, update_edge));
    if (width_ns > 0.0 && core_rise_edge != core_fall_edge)
      fail($sformatf("bench: %s: the pulse was sampled from edge %0d to %0d", where, core_fall_edge, core_rise_edge));
    if (last_end_kind != END_ABANDONED)
      fail($sformatf("%s: the commit was not abandoned", where));
    expected = ring_after(loaded, update_edge + 1, update_edge + 24, core_fall_edge + 2, NEVER, NEVER,
                          core_fall_edge + 1, core_rise_edge + 2);
    ring_transfer(ring_data[COMMIT][1], RING_W, 0, image);
    check_segments(image, expected, where);
  endtask

  // accept_enable at its default after a core reset: every accept is read out
  task automatic accepts_read_out(int phase, string where);
    accept_phase = phase;
    accept_policy = POLICY_THREE_IN_FIVE;
    accept_policy_flags = KEEP;
    ticks(300);
    accept_policy = POLICY_NONE;
    wait_readout_drain();
    if (accepted_in_phase[phase] == 0 || read_in_phase[phase] != accepted_in_phase[phase])
      fail($sformatf("%s: %0d of %0d accepts read out", where, read_in_phase[phase], accepted_in_phase[phase]));
  endtask

  // ring reset alone in mid-traffic
  task automatic test_ring_reset();
    logic [RING_W-1:0] image;
    logic [STATUS_W-1:0] status;
    int cycles;

    ready_mode = READY_STALLS;
    accept_policy = POLICY_THREE_IN_FIVE;
    accept_policy_flags = KEEP;
    start_traffic(WORKLOAD, NEVER);
    ticks(50);

    ring_align();
    ring_transfer(ring_data[COMMIT][1], 300, 0, image);
    ring_idle(3);

    // shifts and updates during the reset are ignored
    ring_reset_set(1'b0);
    ring_shift = 1'b1;
    ring_update = 1'b1;
    ring_in = 1'b1;
    repeat (5) @(negedge ring_clk);
    ring_reset_set(1'b1);
    @(negedge ring_clk);
    ring_update = 1'b0;
    @(negedge ring_clk);

    // the third edge after the release takes the first shift
    ring_transfer(ring_data[COMMIT][1], RING_W, 0, image);
    if (image !== '0)
      fail("ring not all zero after the ring reset");
    ring_transfer(ring_data[COMMIT][1], RING_W, 0, image);
    if (image !== ring_data[COMMIT][1])
      fail("ring content differs from the bits shifted in after the ring reset");

    accept_policy = POLICY_NONE;
    stop_traffic();
    wait_records();
    ready_mode = READY_HIGH;
    wait_readout_drain();

    // the ring reset in the cycle of a ring_update, on a ring that holds B
    accept_policy = POLICY_THREE_IN_FIVE;
    accept_policy_flags = KEEP;
    traffic_align = 1;
    start_traffic(COMMIT, NEVER);
    ring_reset_at_update(0, '0, "ring reset sampled at the update's edge");
    ring_reset_at_update(1, ring_data[COMMIT][0], "ring reset sampled one edge after the update");

    // the ring works again: A went in as the cleared ring came out, and its commit applies it
    ring_commit(cycles);
    ticks(60);
    read_status(status);
    check_status(status, last_switch(), frame_errors, drops, "after the ring resets at updates");
    accept_policy = POLICY_NONE;
    stop_traffic();
    wait_records();
    wait_readout_drain();
  endtask

  // The ring reset falls 12 ns after the edge before the update's edge U (after = 0) or after U
  // itself (after = 1). Sampled at U, the shift of U is taken, no commit starts and the ring is
  // cleared from U + 1. Sampled at U + 1, the commit starts there, completes with B, and the ring
  // is cleared at its end, since the reset is still asserted then. The ring then reads 0 as the
  // next bits go in.
  task automatic ring_reset_at_update(int after, logic [RING_W-1:0] next, string where);
    logic [RING_W-1:0] config_b = ring_data[COMMIT][1];
    logic [RING_W-1:0] image;
    int switches_before = switches.size();
    int cycles;

    ring_align();
    ring_transfer(config_b, RING_W - 1, 0, image);
    fork
      begin
        @(posedge ring_clk);
        #(RING_RESET_DELAY_NS);
        ring_rst_n = 1'b0;
      end
    join_none
    if (after == 0)
      @(negedge ring_clk);
    ring_shift = 1'b1;
    ring_in = config_b[RING_W-1];
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_in = 1'b0;
    ring_update = 1'b0;
    @(negedge ring_clk);
    if (ring_fall_edge != update_edge + after)
      fail($sformatf("bench: %s: ring reset sampled at edge %0d, update at %0d", where, ring_fall_edge, update_edge));
    if (after == 0) begin
      ring_idle(5);
      if (start_edge > update_edge || switches.size() != switches_before)
        fail($sformatf("bench: %s: the model started a commit", where));
    end else begin
      ring_wait_end(2, cycles);
      ring_idle(1);
      if (start_edge != update_edge + 1 || last_end_kind != END_CLEARED)
        fail($sformatf("%s: the commit of edge %0d did not end with the ring cleared", where, start_edge));
    end
    ring_reset_set(1'b1);
    ring_idle(3);
    ticks(200);
    ring_transfer(next, RING_W, 0, image);
    check_segments(image, '0, where);
  endtask

  // ring reset around the apply of a commit
  task automatic test_ring_reset_commit();
    logic [RING_W-1:0] image;
    logic [STATUS_W-1:0] status;
    logic [RING_W-1:0] config_a = ring_data[COMMIT][0];
    logic [RING_W-1:0] config_b = ring_data[COMMIT][1];
    int length;
    int cycles;

    ready_mode = READY_HIGH;
    start_traffic(COMMIT, NEVER);
    ticks(20);
    ring_align();

    // undisturbed commit to B gives the commit length
    ring_load(config_b);
    ring_commit(length);
    $display("commit length %0d ring_clk cycles", length);

    // a pulse just after ring_update and released long before the end leaves B and the status in the ring
    ring_transfer(config_a, RING_W, 0, image);
    check_ring_image(image, config_b, "after an undisturbed commit");
    check_status(image[STATUS_W-1:0], last_switch(), frame_errors, drops, "undisturbed commit");
    ring_commit(cycles, 1, 2);
    if (cycles < length - 3)
      fail($sformatf("commit with a ring reset pulse took %0d cycles, undisturbed %0d", cycles, length));
    ring_transfer(config_b, RING_W, 0, image);
    if (last_end_kind == END_KEPT || image !== '0) begin
      check_ring_image(image, config_a, "after a ring reset pulse early in a commit");
      check_status(image[STATUS_W-1:0], last_switch(), frame_errors, drops, "ring reset pulse early in a commit");
    end

    // reset during the apply and still asserted at the end clears the ring
    ring_commit(cycles, length / 2, -1);
    if (last_end_kind != END_CLEARED)
      fail("ring reset during the apply did not last until the end of the commit");
    ring_transfer(config_a, RING_W, 0, image);
    if (image !== '0)
      fail("ring not cleared at the end of a commit with the ring reset asserted");

    // reset near the acknowledgment
    ring_commit(cycles, length - 2, -1);
    if (cycles < length - 3)
      fail($sformatf("commit with a ring reset near its end took %0d cycles, undisturbed %0d", cycles, length));
    ring_transfer('0, 200, 0, image);

    // both resets in one commit, the ring reset still sampled low at S + 1 of the core reset or not
    traffic_align = 1;
    accept_policy = POLICY_THREE_IN_FIVE;
    accept_policy_flags = KEEP;
    both_resets_in_commit(8, 2, 5, 1, '0, "both resets in a commit");
    both_resets_in_commit(2, 3, 6, 0, config_b, "ring reset released before the core reset in a commit");
    ring_commit(cycles);
    ticks(60);
    read_status(status);
    check_status(status, last_switch(), frame_errors, drops, "after both resets in commits");
    accept_policy = POLICY_NONE;

    ticks(60);
    stop_traffic();
    wait_records();
    wait_readout_drain();
  endtask

  // The ring reset falls after the edge U + 1 of a commit and rises after U + ring_rise, the core
  // reset falls after U + core_fall and rises after U + core_rise, with ring_shift high from U + 1.
  // The commit is abandoned, the ring takes no shift up to S + 1 of the core reset and its status
  // segment is cleared from S + 1 to R + 2. keep samples the released ring reset at S + 1, which
  // rises at R + 1 of the ring reset: low there, every segment is cleared from S + 2 to R + 2 of the
  // ring reset, else none is.
  task automatic both_resets_in_commit(int ring_rise, int core_fall, int core_rise, bit cleared,
                                       logic [RING_W-1:0] next, string where);
    logic [RING_W-1:0] loaded = with_status_pattern(ring_data[COMMIT][1]);
    logic [RING_W-1:0] expected;
    logic [RING_W-1:0] image;
    int first_clear = NEVER;
    int last_clear = NEVER;

    ring_load(loaded);
    commit_with_resets(24, shift_pattern(), core_fall, core_rise, 0.0, 1, ring_rise);
    if (ring_fall_edge != update_edge + 2 || core_fall_edge != update_edge + core_fall + 1 ||
        (ring_rise_edge >= core_fall_edge) != cleared || core_rise_edge > update_edge + 20 ||
        ring_rise_edge > update_edge + 20)
      fail($sformatf("bench: %s: ring reset sampled from edge %0d to %0d, core reset from %0d to %0d, update at %0d",
                     where, ring_fall_edge, ring_rise_edge, core_fall_edge, core_rise_edge, update_edge));
    if (last_end_kind != END_ABANDONED)
      fail($sformatf("%s: the commit was not abandoned", where));
    if (cleared) begin
      first_clear = core_fall_edge + 2;
      last_clear = ring_rise_edge + 2;
    end
    expected = ring_after(loaded, update_edge + 1, update_edge + 24, core_fall_edge + 2, first_clear, last_clear,
                          core_fall_edge + 1, core_rise_edge + 2);
    ring_transfer(next, RING_W, 0, image);
    check_segments(image, expected, where);
  endtask

  // waits at a falling edge of ring_clk until ring_out shows the end of a commit
  task automatic ring_wait_end(input int started, output int cycles);
    cycles = started;
    while (ring_out !== 1'b0 && cycles <= COMMIT_LIMIT) begin
      @(negedge ring_clk);
      cycles++;
    end
    if (ring_out !== 1'b0)
      fail($sformatf("commit did not end within %0d ring_clk cycles", COMMIT_LIMIT));
  endtask

  // commit of B in mid-traffic and back to A
  task automatic test_commit();
    logic [RING_W-1:0] image;
    logic [STATUS_W-1:0] status;
    int cycles;

    ready_mode = READY_HIGH;

    // a stray beat, a restarted event and an accept for an unwritten event
    drive_beat(WORKLOAD, 0, 1, 0);
    tick();
    drive_beat(COMMIT, 0, 0, 1);
    tick();
    drive_beat(COMMIT, 0, 1, 0);
    tick();
    send_event(COMMIT, 0, 0);
    request_accept(cycle + 2, 50, KEEP, 0);
    start_traffic(COMMIT, NEVER);
    traffic_position = 1;

    ring_align();
    ring_load(ring_data[COMMIT][1]);

    // a shift and a second ring_update while the commit is busy are ignored
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    if (ring_out !== 1'b1)
      fail("ring_out not high after ring_update");
    ring_shift = 1'b1;
    ring_in = 1'b1;
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_in = 1'b0;
    if (ring_out !== 1'b1)
      fail("commit ended before the test could shift during it");
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_wait_end(3, cycles);
    $display("commit to B took %0d ring_clk cycles", cycles);

    // shifts at once after the end read the status and B
    ring_transfer(ring_data[COMMIT][0], RING_W, 0, image);
    check_ring_image(image, ring_data[COMMIT][1], "after the commit to B");
    check_status(image[STATUS_W-1:0], last_switch(), frame_errors, drops, "commit to B");

    ring_commit(cycles);
    $display("commit to A took %0d ring_clk cycles", cycles);
    ticks(60);
    read_status(status);
    check_status(status, last_switch(), frame_errors, drops, "commit to A");
    stop_traffic();
    wait_records();
  endtask

  // commit with no events at all
  task automatic test_idle_commit();
    logic [RING_W-1:0] image;
    logic [RING_W-1:0] shifted = ring_data[MASKS][1];
    logic [STATUS_W-1:0] status;
    int cycles;

    // status places hold a pattern so that the load shows
    for (int i = 0; i < STATUS_W; i++)
      shifted[i] = i % 3 != 1;
    ready_mode = READY_HIGH;
    ring_align();
    ring_transfer(shifted, RING_W, 1, image);
    ring_wait_end(1, cycles);
    $display("idle commit took %0d ring_clk cycles", cycles);

    ring_transfer(shifted, RING_W, 0, image);
    check_ring_image(image, shifted, "after the idle commit");
    if (image[STATUS_W-1:0] !== '0)
      fail($sformatf("status after an idle commit from reset is %h, expected 0", image[STATUS_W-1:0]));
    check_status(image[STATUS_W-1:0], last_switch(), frame_errors, drops, "idle commit");

    // events use the masks of the new configuration
    tick();
    for (int i = 0; i < case_events[MASKS]; i++)
      send_event(MASKS, i, 0);
    wait_records();

    // a second idle commit after traffic
    ring_align();
    ring_commit(cycles);
    read_status(status);
    check_status(status, last_switch(), frame_errors, drops, "idle commit after traffic");
    if (status[12:1] != 12'(case_events[MASKS]) || status[24:13] != 12'(case_events[MASKS]))
      fail("idle commit after traffic: switch_event and event_count differ from the events sent");

`ifndef CTP_GATE_LEVEL
    // clk stopped at each ring_clk cycle of an idle commit in turn. The gate-level harness keeps clk
    // at the constraints' period, so this part runs in RTL only.
    for (int stop = 1; stop <= cycles + 1; stop++)
      commit_with_clock_stop(stop, ring_data[MASKS][stop % 2], ring_data[MASKS][1 - stop % 2]);
`endif
  endtask

  // clk stops stop ring_clk cycles after ring_update, for eight ring_clk cycles. Without clk the
  // acknowledgment can neither rise nor fall, so a commit ends meanwhile only if ctp_config had
  // already lowered it, and a commit started then must wait for clk. Every commit that ends applies
  // its configuration, which the next events show.
  task automatic commit_with_clock_stop(int stop, logic [RING_W-1:0] first, logic [RING_W-1:0] second);
    int waited = 0;
    int cycles;

    ring_align();
    ring_load(first);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    repeat (stop - 1) @(negedge ring_clk);
    clk_held = 1;
    while (ring_out !== 1'b0 && waited < 8) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_out === 1'b0)
      $display("clk stopped %0d ring_clk cycles after ring_update: the commit ended while clk was stopped", stop);
    else
      $display("clk stopped %0d ring_clk cycles after ring_update: the commit waited for clk", stop);
    if (ring_out === 1'b0) begin
      ring_load(second);
      ring_update = 1'b1;
      @(negedge ring_clk);
      ring_update = 1'b0;
      repeat (4) @(negedge ring_clk);
      if (ring_out !== 1'b1)
        fail($sformatf("clk stopped %0d ring_clk cycles after ring_update: the next commit ended without clk", stop));
    end
    clk_held = 0;
    ring_wait_end(1, cycles);
    tick();
    for (int i = 0; i < 8; i++)
      send_event(MASKS, 40 + (event_next + i) % 48, 0);
    wait_records();
  endtask

  // accept rate, window, queue, stall and accept_enable
  task automatic test_accept();
    logic [STATUS_W-1:0] status;
    logic [RING_W-1:0] disabled = default_ring;
    bit ring_loaded = 0;
    int cycles;
    int target;
    int base;
    int launch;
    int accepted;

    disabled[ENABLE_PLACE] = 1'b0;
    ready_mode = READY_HIGH;
    start_traffic(WORKLOAD, NEVER);
    fork
      begin
        ring_align();
        ring_load(disabled);
        ring_loaded = 1;
      end
    join_none

    // every event accepted
    accept_phase = 1;
    accept_policy = POLICY_EVERY;
    accept_policy_flags = MAY_QUEUE;
    ticks(5000);
    accept_policy = POLICY_NONE;
    wait_readout_drain();
    accepted = accepted_in_phase[1];
    $display("every event accepted: %0d accepts, %0d read out, %0d dropped",
             accepted, read_in_phase[1], skipped_in_phase[1]);
    if (read_in_phase[1] * 5 > accepted * 4 + 45)
      fail("more than four in five accepts read out at an accept for every event");
    if (read_in_phase[1] * 100 < accepted * 70)
      fail("readout far below four in five accepts");

    // arrival window
    accept_phase = 2;
    request_accept(cycle + 2, event_next + 2, KEEP, 0);
    request_accept(cycle + 5, launched - 300, KEEP, 0);
    target = event_next + 2;
    wait (event_next > target + 2);
    tick();
    request_accept(ev_last[slot(target)] + LATENCY - 1, target, KEEP, 1);
    request_accept(ev_last[slot(target + 1)] + LATENCY + 1, target + 1, KEEP, 1);
    request_accept(ev_last[slot(target + 2)] + LATENCY, target + 2, KEEP, 1);
    request_accept(ev_last[slot(target + 2)] + LATENCY + 8, target - 1, KEEP, 1);
    request_accept(ev_last[slot(target + 2)] + LATENCY + 9, target - 1, KEEP, 1);

    // end of the window at the write 256 events later
    base = launched - 4;
    wait (event_next > base + BUFFER_DEPTH);
    tick();
    launch = ev_last[slot(base + BUFFER_DEPTH)] + LATENCY;
    request_accept(launch - 20, base, KEEP, 1);
    wait (event_next > base + BUFFER_DEPTH + 1);
    tick();
    launch = ev_last[slot(base + BUFFER_DEPTH + 1)] + LATENCY;
    request_accept(launch - 1, base + 1, MAY_WINDOW, 1);
    wait (event_next > base + BUFFER_DEPTH + 2);
    tick();
    launch = ev_last[slot(base + BUFFER_DEPTH + 2)] + LATENCY;
    request_accept(launch, base + 2, KEEP, 1);
    wait (event_next > base + BUFFER_DEPTH + 3);
    tick();
    launch = ev_last[slot(base + BUFFER_DEPTH + 3)] + LATENCY;
    request_accept(launch + 1, base + 3, KEEP, 1);
    wait_readout_drain();

    // readout stalled until the FIFO and the queue are full
    accept_phase = 3;
    keep_budget = 30;
    accept_policy = POLICY_FOUR_IN_FIVE;
    accept_policy_flags = MAY_EITHER;
    ready_mode = READY_LOW;
    ticks(400);

    // no accepts until the queued ones are 256 records old, so that they must be dropped at the read
    accept_policy = POLICY_NONE;
    ticks(1100);
    ready_mode = READY_HIGH;
    accept_phase = 4;
    accept_policy = POLICY_FOUR_IN_FIVE;
    accept_policy_flags = MAY_QUEUE;
    ticks(200);
    accept_policy = POLICY_NONE;
    wait_readout_drain();
    $display("stall: %0d accepts, %0d read out, %0d dropped", accepted_in_phase[3], read_in_phase[3], skipped_in_phase[3]);
    if (read_in_phase[3] != 51)
      fail($sformatf("%0d records read out after the stall, the FIFO holds 51", read_in_phase[3]));

    // window_drops holds at 65535, with accepts for events 2000 ahead
    accept_phase = 5;
    for (int chunk = 0; chunk * 256 <= COUNTER_MAX; chunk++) begin
      for (int i = 0; i < 256; i++)
        request_accept(cycle + 2 + i, event_next + 2000, KEEP, 0);
      ticks(256);
    end
    wait_readout_drain();
    if (drops.must + drops.window <= COUNTER_MAX)
      fail($sformatf("bench: only %0d accepts dropped outside the window", drops.must + drops.window));

    // accept_enable = 0 ignores accepts without counting them
    wait (ring_loaded);
    ring_commit(cycles);
    ticks(20);
    accept_phase = 6;
    for (int i = 0; i < 5; i++)
      request_accept(cycle + 2 + 3 * i, launched - 3 - i, KEEP, 0);
    request_accept(cycle + 20, event_next + 3, KEEP, 0);
    ticks(80);
    if (ignored_accepts != 6)
      fail($sformatf("bench: %0d accepts sent with accept_enable 0, expected 6", ignored_accepts));
    ring_align();
    ring_commit(cycles);
    read_status(status);
    check_status(status, last_switch(), frame_errors, drops, "accept");
    stop_traffic();
    wait_records();
  endtask

  // input framing, gaps and the special cases
  task automatic test_framing();
    logic [STATUS_W-1:0] status;
    int cycles;
    int cases[4] = '{HALO, OUTSIDE, SATURATE, EDGES};

    ready_mode = READY_HIGH;
    for (int i = 0; i < 24; i++) begin
      send_event(WORKLOAD, i, 3);
      idle_cycles(random_below(RANDOM_TEST, 6));
    end

    // restarts after one, two and three beats, on every tile
    for (int restart = 0; restart < 4 * (BEATS - 1); restart++) begin
      int kept = 1 + restart / 4;
      for (int beat = 0; beat < kept; beat++) begin
        drive_beat(WORKLOAD, 30 + restart, beat, beat == 0);
        tick();
      end
      idle_cycles(kept - 1);

      // the rest of the event comes late, so that a load wrongly taken at the restart would run its program to the end
      drive_beat(WORKLOAD, 60 + restart, 0, 1);
      tick();
      idle_cycles(20);
      for (int beat = 1; beat < BEATS; beat++) begin
        drive_beat(WORKLOAD, 60 + restart, beat, 0);
        tick();
      end
      tower_valid = 1'b0;
    end

    // stray beats
    idle_cycles(3);
    drive_beat(WORKLOAD, 50, 2, 0);
    tick();
    idle_cycles(2);
    drive_beat(WORKLOAD, 51, 1, 0);
    tick();
    drive_beat(WORKLOAD, 51, 3, 0);
    tick();
    send_event(WORKLOAD, 52, 0);
    drive_beat(WORKLOAD, 53, 1, 0);
    tick();
    send_event(WORKLOAD, 54, 0);
    idle_cycles(4);

    // halo-only energy, energy outside the windows, saturation and threshold edges
    foreach (cases[c]) begin
      for (int i = 0; i < case_events[cases[c]]; i++)
        send_event(cases[c], i, i % 7 == 3 ? 2 : 0);
      idle_cycles(c);
    end
    wait_records();

    ring_align();
    ring_commit(cycles);
    read_status(status);
    check_status(status, last_switch(), frame_errors, drops, "framing");
    if (frame_errors != 16)
      fail($sformatf("bench: %0d framing errors sent, expected 16", frame_errors));
  endtask

  // short core resets at every phase of the event rhythm, so that records are inside the sort network
  task automatic test_core_pulse();
    logic [STATUS_W-1:0] status;
    int cycles;

    ready_mode = READY_HIGH;
    for (int pulse = 0; pulse < 8; pulse++) begin
      traffic_case = WORKLOAD;
      traffic_position = 70 * pulse;
      traffic_limit = NEVER;
      traffic_run = 1;
      traffic_abort = 0;
      fork
        traffic_loop();
      join_none
      ticks(45 + pulse);

      // low for one edge, so that the synchronized reset lasts three
      #(CORE_RESET_DELAY_NS);
      rst_n = 1'b0;
      tick();
      #(CORE_RESET_DELAY_NS);
      release_core_reset();
      ticks(40);
      stop_traffic();
      wait_records();
    end

    ring_align();
    ring_commit(cycles);
    read_status(status);
    check_status(status, last_switch(), frame_errors, drops, "core pulse");
  endtask

  // the next configuration goes in as the status and the configuration of the last commit come out
  task automatic switch_load(int letter, int previous, string where);
    logic [RING_W-1:0] image;
    ring_align();
    ring_transfer(ring_data[SWITCH][letter], RING_W, 0, image);
    if (previous >= 0) begin
      check_ring_image(image, ring_data[SWITCH][previous], where);
      check_status(image[STATUS_W-1:0], last_switch(), frame_errors, drops, where);
    end
  endtask

  task automatic next_switch_event();
    traffic_position = (traffic_position + 1) % case_events[SWITCH];
  endtask

  // commits among configurations A to D of the switch case
  task automatic test_switch();
    localparam int FREE_COMMITS = 6;
    int order[FREE_COMMITS + 4] = '{3, 0, 2, 3, 2, 1, 2, 3, 1, 0};
    int pace[FREE_COMMITS] = '{PACE_FULL, PACE_FULL, PACE_SPREAD, PACE_FULL, PACE_FULL, PACE_BURST};
    string pace_names[3] = '{"full rate", "spread", "bursts"};
    string letters = "ABCD";
    int previous = 0;
    int cycles;

    ready_mode = READY_HIGH;
    traffic_pace = PACE_FULL;
    start_traffic(SWITCH, NEVER);

    // free traffic at each pace
    for (int step = 0; step < FREE_COMMITS; step++) begin
      switch_load(order[step], step == 0 ? -1 : previous, $sformatf("commit %0d", step - 1));
      traffic_pace = pace[step];
      ring_commit(cycles);
      $display("commit %0d, %s to %s at %s, took %0d ring_clk cycles", step, letters.substr(previous, previous),
               letters.substr(order[step], order[step]), pace_names[pace[step]], cycles);
      previous = order[step];
    end
    stop_traffic();

    // One commit for each tile, with an event of that tile open when N is chosen. The
    // other tiles are idle and switch at once, and this one must wait for its event.
    for (int tile = 0; tile < 4; tile++) begin
      switch_load(order[FREE_COMMITS + tile], previous, $sformatf("commit %0d", FREE_COMMITS - 1 + tile));
      tick();
      while (event_next % 4 != tile) begin
        send_event(SWITCH, traffic_position, 0);
        next_switch_event();
      end
      idle_cycles(40);
      fork
        ring_commit(cycles);
        begin
          wait (ring_update === 1'b1);
          @(posedge ring_clk);
          tick();
          for (int beat = 0; beat < BEATS; beat++) begin
            if (beat > 0)
              idle_cycles(12);
            drive_beat(SWITCH, traffic_position, beat, beat == 0);
            tick();
          end
          tower_valid = 1'b0;
          next_switch_event();
          for (int i = 0; i < 8; i++) begin
            send_event(SWITCH, traffic_position, 0);
            next_switch_event();
            idle_cycles(3);
          end
        end
      join
      $display("commit %0d, %s to %s with tile %0d busy, took %0d ring_clk cycles", FREE_COMMITS + tile,
               letters.substr(previous, previous), letters.substr(order[FREE_COMMITS + tile], order[FREE_COMMITS + tile]),
               tile, cycles);
      previous = order[FREE_COMMITS + tile];
    end

    switch_load(0, previous, $sformatf("commit %0d", FREE_COMMITS + 3));
    wait_records();
  endtask

  task automatic wait_launched(int count);
    while (launched < count)
      tick();
  endtask

  // accepts for the latest record, one every other event at full rate
  task automatic accept_latest(int count, int flags, output int last_target);
    repeat (count) begin
      last_target = launched - 1;
      request_accept(cycle + 2, last_target, flags, 0);
      ticks(8);
    end
  endtask

  // The FIFO fills while readout_ready is low, and the accepts behind it wait in the queue.
  // Those that wait until their address has been written again must all be dropped.
  task automatic long_stall(int phase, int wait_records_after, int queue_full_accepts, string where);
    int first;
    int last;
    int target;

    accept_phase = phase;
    ready_mode = READY_LOW;
    accept_latest(FIFO_RECORDS, KEEP, target);
    accept_latest(1, MUST_DROP, first);
    accept_latest(ACCEPT_QUEUE_DEPTH - 1, MUST_DROP, last);
    accept_latest(queue_full_accepts, MAY_QUEUE, target);
    wait_launched(last + wait_records_after);
    $display("%s: queued accepts for events %0d to %0d, readout resumes after %0d to %0d later records",
             where, first, last, launched - 1 - last, launched - 1 - first);
    ready_mode = READY_HIGH;

    accept_phase = phase + 1;
    accept_policy = POLICY_THREE_IN_FIVE;
    accept_policy_flags = KEEP;
    ticks(240);
    accept_policy = POLICY_NONE;
    wait_readout_drain();
    $display("%s: %0d accepts, %0d read out, %0d dropped, then %0d of %0d read out", where, accepted_in_phase[phase],
             read_in_phase[phase], skipped_in_phase[phase], read_in_phase[phase + 1], accepted_in_phase[phase + 1]);
    if (read_in_phase[phase] != FIFO_RECORDS || skipped_in_phase[phase] != ACCEPT_QUEUE_DEPTH + queue_full_accepts)
      fail($sformatf("%s: %0d records read out and %0d accepts dropped, expected %0d and %0d", where,
                     read_in_phase[phase], skipped_in_phase[phase], FIFO_RECORDS, ACCEPT_QUEUE_DEPTH + queue_full_accepts));
    if (read_in_phase[phase + 1] != accepted_in_phase[phase + 1] || accepted_in_phase[phase + 1] == 0)
      fail($sformatf("%s: %0d of %0d later accepts read out", where, read_in_phase[phase + 1], accepted_in_phase[phase + 1]));
  endtask

  // readout stalls shorter and much longer than the latency buffer holds a record
  task automatic test_stall();
    logic [STATUS_W-1:0] status;
    int target;
    int cycles;

    ready_mode = READY_HIGH;
    start_traffic(WORKLOAD, NEVER);
    ticks(60);

    accept_phase = 1;
    accept_policy = POLICY_THREE_IN_FIVE;
    accept_policy_flags = KEEP;
    ticks(400);
    accept_policy = POLICY_NONE;
    wait_readout_drain();

    // one accept waits behind a full FIFO until its record is 250 records old, and is read before 256
    accept_phase = 2;
    ready_mode = READY_LOW;
    accept_latest(FIFO_RECORDS, KEEP, target);
    accept_latest(1, KEEP, target);
    wait_launched(target + BUFFER_DEPTH - 6);
    ready_mode = READY_HIGH;
    wait_readout_drain();
    $display("short stall: %0d accepts, %0d read out", accepted_in_phase[2], read_in_phase[2]);
    if (read_in_phase[2] != FIFO_RECORDS + 1)
      fail($sformatf("short stall: %0d records read out, expected %0d", read_in_phase[2], FIFO_RECORDS + 1));

    // the queued accepts are 4,352 or more records old when read, beyond the wrap of the event number
    long_stall(3, NUMBER_WRAP + BUFFER_DEPTH + 16, 2, "long stall");

    // read where a record of the same 12-bit number, 4,096 events later, sits at the address; three
    // accepts meet the full queue here, so that queue_drops ends odd
    long_stall(5, NUMBER_WRAP + 64, 3, "stall across the wrap");

    stop_traffic();
    wait_records();
    wait_readout_drain();
    ring_align();
    ring_commit(cycles);
    read_status(status);
    check_status(status, last_switch(), frame_errors, drops, "stall");
    if (status[72:57] != 5 || drops.queue != 5 || drops.either != 0)
      fail($sformatf("stall: queue_drops %0d, expected the 5 accepts that met a full queue", status[72:57]));
  endtask

  // A core reset pulse at each point of a commit and of its handshake, and up to some
  // microseconds after it. The commit is abandoned or undone, and every tile returns to
  // the defaults even though the ring still holds configuration B. The offsets end in
  // 0.03 ns and the widths in whole tenths, so that no pulse edge meets an edge of either
  // clock or a drive time.
  localparam real PULSE_START_NS = 0.93;
  localparam real PULSE_STEP_NS = 21.6;
  localparam real PULSE_AFTER_NS = 2500.0;

  task automatic commit_with_pulse(real offset_ns, real width_ns);
    int cycles;
    ring_align();
    ring_update = 1'b1;
    @(posedge ring_clk);
    fork
      begin
        bit busy;
        #(offset_ns);
        busy = ring_in_commit();
        rst_n = 1'b0;
        #(width_ns);
        release_core_reset();
        if (busy) begin
          @(posedge ring_clk);
          @(negedge ring_clk);
          if (ring_out !== 1'b0)
            fail($sformatf("ring_out still high a ring_clk cycle after a core reset %0.2f ns into a commit", offset_ns));
        end
      end
      begin
        @(negedge ring_clk);
        ring_update = 1'b0;
        ring_wait_end(1, cycles);
      end
    join
  endtask

  task automatic idle_core_reset();
    tick();
    #(CORE_RESET_DELAY_NS);
    rst_n = 1'b0;
    ticks(2);
    #(CORE_RESET_DELAY_NS);
    release_core_reset();
    ticks(30);
  endtask

  task automatic test_commit_reset();
    real widths[4] = '{3.1, 5.9, 2.2, 30.9};
    logic [STATUS_W-1:0] status;
    int pulses = 0;
    int records_before;
    int length;
    int cycles;

    if (ring_data[COMMIT][1][0] !== 1'b0)
      fail("bench: commit/ring_b.hex has the done bit set");
    ready_mode = READY_HIGH;
    accept_policy = POLICY_THREE_IN_FIVE;
    accept_policy_flags = KEEP;
    traffic_align = 1;
    start_traffic(COMMIT, NEVER);
    ring_align();
    ring_load(ring_data[COMMIT][1]);
    ring_commit(length);
    ticks(40);
    idle_core_reset();

    while (PULSE_START_NS + pulses * PULSE_STEP_NS < length * RING_PERIOD_NS + PULSE_AFTER_NS) begin
      real offset = PULSE_START_NS + pulses * PULSE_STEP_NS;

      // each pulse interrupts a commit from the defaults to B
      commit_with_pulse(offset, widths[pulses % 4]);
      pulses++;

      records_before = records_seen;
      ticks(120);
      if (records_seen - records_before < 16)
        fail($sformatf("only %0d records after the reset pulse %0.2f ns after ring_update", records_seen - records_before, offset));
      if (switches.size() != 0)
        fail("bench: a commit is still recorded after the reset pulse");

      // the next commit applies B, and a reset outside any commit brings back the defaults
      ring_commit(cycles);
      ticks(80);
      idle_core_reset();
    end
    $display("commit_reset: %0d pulses from %0.2f to %0.2f ns after ring_update, commit length %0d ring_clk cycles",
             pulses, PULSE_START_NS, PULSE_START_NS + (pulses - 1) * PULSE_STEP_NS, length);

    ring_align();
    ring_commit(cycles);
    ticks(60);
    read_status(status);
    check_status(status, last_switch(), frame_errors, drops, "commit after the reset pulses");
    accept_policy = POLICY_NONE;
    stop_traffic();
    wait_records();
    wait_readout_drain();
  endtask

  // shift mode
  localparam real SHIFT_PERIOD_NS = 50.0;

  // both clocks stop low before the mode changes
  task automatic stop_clocks();
    ring_clk_held = 1;
    if (ring_clk === 1'b1)
      @(negedge ring_clk);
    clk_held = 1;
    if (clk === 1'b1)
      @(negedge clk);
  endtask

  // The outputs are don't-care while the chains shift, so the port monitors, the ring checks and
  // the ring model are held off from here until the reset that returns to func re-arms them.
  task automatic enter_shift();
    core_checks_on = 0;
    ring_checks_on = 0;
    tower_valid = 1'b0;

    stop_clocks();
    scan_en = 1'b1;
    test_mode = 1'b1;
    period_ns = SHIFT_PERIOD_NS;
    drive_delay_ns = SHIFT_PERIOD_NS * 0.2;
  endtask

  // the tower port takes random beats too, since every gated bank loads while scan_en is 1
  task automatic shift_clk(int count);
    int first_cycle;
    int first_ring;
    realtime start;

    clk_held = 0;
    tick();
    first_cycle = cycle;
    first_ring = ring_clk_count;
    start = $realtime;
    repeat (count) begin
      scan_in = CORE_SCAN_CHAINS'(random_next(RANDOM_TEST));
      tower_valid = random_next(RANDOM_TOWER) & 1;
      tower_start = random_next(RANDOM_TOWER) & 1;
      tower_data = random_beat();
      tick();
    end
    tower_valid = 1'b0;
    $display("shift on clk: %0d cycles in %0.1f ns, %0d ring_clk edges, rst_n %b", cycle - first_cycle,
             $realtime - start, ring_clk_count - first_ring, rst_n);
    if ($realtime - start - count * SHIFT_PERIOD_NS > 0.01 || count * SHIFT_PERIOD_NS - ($realtime - start) > 0.01 ||
        ring_clk_count != first_ring)
      fail("bench: clk not at 20 MHz or ring_clk not stopped in shift");
  endtask

  task automatic shift_ring_clk(int count);
    int first_cycle;
    int first_ring;
    realtime start;

    clk_held = 1;
    if (clk === 1'b1)
      @(negedge clk);
    ring_clk_held = 0;
    @(negedge ring_clk);
    first_cycle = cycle;
    first_ring = ring_clk_count;
    start = $realtime;
    repeat (count) begin
      scan_in = CORE_SCAN_CHAINS'(random_next(RANDOM_TEST));
      @(negedge ring_clk);
    end
    $display("shift on ring_clk: %0d cycles in %0.1f ns, %0d clk edges", ring_clk_count - first_ring,
             $realtime - start, cycle - first_cycle);
    if ($realtime - start - count * RING_PERIOD_NS > 0.01 || count * RING_PERIOD_NS - ($realtime - start) > 0.01 ||
        cycle != first_cycle)
      fail("bench: clk not stopped in shift");
  endtask

  // both resets go low in shift, and the clocks stop while the mode changes
  task automatic leave_shift();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    stop_clocks();
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    period_ns = func_period_ns;
    drive_delay_ns = func_period_ns * 0.2;
    clk_held = 0;
    ring_clk_held = 0;
    reset_all();
  endtask

  // A configuration waits in the ring with no update, so every tile's segment differs from its
  // shadow program; the one clk edge in shift reloads each shadow through its open clock gate.
  // scan_en then falls with rst_n still high, as at a scan capture, and clk runs on.
  task automatic capture_after_shift(logic capture_test_mode, int edges);
    logic [RING_W-1:0] waiting = shift_pattern();
    logic [RING_W-1:0] in_use = latest_config();
    int first_cycle;

    for (int tile = 0; tile < 4; tile++) begin
      int base = segment_base(tile);
      if (waiting[base +: STEPS * INSTRUCTION_W] === in_use[base +: STEPS * INSTRUCTION_W])
        fail($sformatf("bench: the waiting configuration repeats tile %0d's program", tile));
    end
    ring_load(waiting);
    idle_cycles(20);

    enter_shift();
    clk_held = 0;
    first_cycle = cycle;
    tick();
    scan_en = 1'b0;
    test_mode = capture_test_mode;
    ticks(edges);
    $display("capture after shift: one clk edge in shift, then %0d with scan_en 0, test_mode %b, rst_n %b",
             cycle - first_cycle - 1, test_mode, rst_n);
    if (cycle - first_cycle != edges + 1 || rst_n !== 1'b1 || ring_rst_n !== 1'b1)
      fail("bench: the capture did not run as planned");
  endtask

  task automatic send_spaced(int count, string where);
    for (int i = 0; i < count; i++) begin
      send_event(WORKLOAD, i, 2);
      idle_cycles(random_below(RANDOM_TEST, 6));
    end
    wait_records();
    if (launched != count)
      fail($sformatf("%s: %0d records for %0d events", where, launched, count));
  endtask

  // records, readout, a commit and the status after the return to func
  task automatic check_func(int phase, string where);
    logic [STATUS_W-1:0] status;
    int cycles;

    accept_phase = phase;
    accept_policy = POLICY_THREE_IN_FIVE;
    accept_policy_flags = KEEP;
    send_spaced(30, where);
    accept_policy = POLICY_NONE;
    wait_readout_drain();
    $display("%s: %0d records, %0d accepts, %0d read out", where, launched, accepted_in_phase[phase],
             read_in_phase[phase]);
    if (accepted_in_phase[phase] == 0 || read_in_phase[phase] != accepted_in_phase[phase])
      fail($sformatf("%s: %0d of %0d accepts read out", where, read_in_phase[phase], accepted_in_phase[phase]));

    ring_align();
    ring_commit(cycles);
    read_status(status);
    check_status(status, last_switch(), frame_errors, drops, where);
  endtask

  task automatic test_shift_mode();
    ready_mode = READY_HIGH;
    send_spaced(20, "before shift");
    idle_cycles(50);

    // clk chains with ring_clk stopped, then the ring_clk chain with clk stopped
    enter_shift();
    shift_clk(300);
    shift_ring_clk(300);
    leave_shift();
    check_func(1, "func after shift");

    // rst_n held low into shift and released there
    tick();
    #(CORE_RESET_DELAY_NS);
    rst_n = 1'b0;
    ticks(4);
    enter_shift();
    shift_clk(40);
    release_core_reset();
    shift_clk(200);
    leave_shift();
    check_func(2, "func after a core reset released in shift");

    // capture edges straight after one shift edge, in func and with test_mode still 1
    capture_after_shift(1'b0, 4);
    leave_shift();
    check_func(3, "func after a capture in func");
    capture_after_shift(1'b1, 4);
    leave_shift();
    check_func(4, "func after a capture with test_mode 1");
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "ring_reset_commit": test_ring_reset_commit();
      "commit": test_commit();
      "idle_commit": test_idle_commit();
      "accept": test_accept();
      "framing": test_framing();
      "switch": test_switch();
      "core_pulse": test_core_pulse();
      "stall": test_stall();
      "commit_reset": test_commit_reset();
      "shift_mode": test_shift_mode();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    default_ring = make_default_ring();
    reset_config = default_ring;
    for (int i = 0; i < CASES; i++)
      load_case(i);
    for (int i = 0; i < CASES; i++)
      if (ring_present[i][0] && !same_processing(ring_data[i][0], default_ring))
        fail($sformatf("%s/ring_a.hex is not the default configuration", case_names[i]));
    if (!ring_present[COMMIT][1] || !ring_present[MASKS][1])
      fail("commit/ring_b.hex or masks/ring_b.hex missing");
    if (!ring_present[SWITCH][1] || !ring_present[SWITCH][2] || !ring_present[SWITCH][3])
      fail("switch/ring_b.hex, ring_c.hex or ring_d.hex missing");
    if (error_count > 0)
      finish_run();
    reset_all();
    run_test();
    ticks(10);
    finish_run();
  end

endmodule
