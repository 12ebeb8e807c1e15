`timescale 1ns / 1ps

module gls_race_tb;
  import ctp_pkg::*;
  import gls_timing::*;

  localparam int COMMIT_LIMIT = 64;
  localparam string CASE_FOLDER = "tests/cases/commit/";

  // An assertion placed before or after the windows lands this far outside them, and clear of
  // every other window in the table by the second figure.
  localparam real RACE_MARGIN = 0.25;
  localparam real CLEAR_MARGIN = 0.1;
  // windows whose middles lie closer than this are taken as one, and of the points inside and
  // between their clusters at most INNER_POINTS are run, spread over them
  localparam real CLUSTER = 0.05;
  localparam int INNER_POINTS = 6;
  // A release reaches each synchronizer's first stage this far from its clock edges and outside
  // its clock's arrival band by the second figure.
  localparam real RELEASE_MARGIN = 0.8;
  localparam real BAND_MARGIN = 0.3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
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
    .tower_valid(1'b0), .tower_start(1'b0), .tower_data('0),
    .result_valid(result_valid), .result_start(result_start), .result_data(result_data),
    .accept_valid(1'b0), .accept_event('0),
    .readout_valid(readout_valid), .readout_last(readout_last), .readout_data(readout_data), .readout_ready(1'b1),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .ring_shift(ring_shift), .ring_update(ring_update),
    .ring_in(ring_in), .ring_out(ring_out),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out(scan_out)
  );

  // configuration shadow registers of the top and the tiles, by their bit of the ring segment
  wire [TOP_CONFIG_W-1:0] shadow_top;
  wire [TILE_SEGMENT_W-1:0] shadow_tile[4];
  `include "shadow_probe.svh"

  // reset pins of every register and the reset synchronizers' first stages
  `include "reset_probe.svh"

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("GLS ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // timing of the corner
  bit slow;
  real core_period;
  real ring_period;
  real ring_drive;
  real ring_sample;
  real reset_least_width;

  initial begin
    port_delay_t ring_input;
    port_delay_t ring_output;
    load("func");
    slow = slow_corner();
    ring_input = input_delay("ring_shift");
    ring_output = output_delay("ring_out");
    core_period = period("clk");
    ring_period = period("ring_clk");
    ring_drive = arrival("ring_clk") + side(ring_input, slow);
    ring_sample = arrival("ring_clk") + ring_period - ring_output.maximum;
    if (!$value$plusargs("gls_reset_width=%f", reset_least_width) || reset_least_width <= 0.0)
      fatal("no +gls_reset_width=NS");
    if (SHADOW_BITS != TOP_CONFIG_W + 4 * TILE_SEGMENT_W)
      fatal($sformatf("%0d shadow registers probed, expected %0d", SHADOW_BITS, TOP_CONFIG_W + 4 * TILE_SEGMENT_W));
    open_probe();
  end

  // clocks, from CLOCK_START; ring_clk edges fall at a fixed phase of clk
  localparam real CLOCK_START = 40.0;
  localparam real RING_START = CLOCK_START + 3.3;

  initial begin
    #(CLOCK_START);
    forever begin
      clk = 1'b1;
      #(core_period / 2.0);
      clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  int ring_edges = 0;
  realtime ring_edge = -1.0;
  realtime clk_edge = -1.0;
  logic ring_samples[int];

  initial begin
    #(RING_START);
    forever begin
      ring_clk = 1'b1;
      #(ring_period / 2.0);
      ring_clk = 1'b0;
      #(ring_period / 2.0);
    end
  end

  // the edge count, and ring_out as sampled before each edge
  always @(posedge ring_clk) begin
    int index;
    ring_edges++;
    ring_edge = $realtime;
    index = ring_edges + 1;
    fork
      begin
        #(ring_sample);
        ring_samples[index] = ring_out;
      end
    join_none
  end
  always @(posedge clk) clk_edge = $realtime;

  function automatic realtime edge_time(int index);
    return RING_START + (index - 1) * ring_period;
  endfunction

  task automatic wait_edge(int index);
    wait (ring_edges >= index);
  endtask

  // reset probe, read by the reset rules
  int probe_file = 0;

  function automatic longint picoseconds();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  function automatic void open_probe();
    string path;
    if (!$value$plusargs("gls_probe=%s", path))
      fatal("no +gls_probe=FILE");
    probe_file = $fopen(path, "w");
    if (probe_file == 0)
      fatal($sformatf("%s can't be written", path));
    $fdisplay(probe_file, "# reset probe: R time_ps register value, F time_ps port value");
    $fdisplay(probe_file, "F 0 rst_n 0");
    $fdisplay(probe_file, "F 0 ring_rst_n 0");
  endfunction

  function automatic void probe_reset(int number, logic value);
    if (probe_file != 0)
      $fdisplay(probe_file, "R %0d %0d %b", picoseconds(), number, value);
  endfunction

  always @(rst_n) if (probe_file != 0 && $realtime > 0.0) $fdisplay(probe_file, "F %0d rst_n %b", picoseconds(), rst_n);
  always @(ring_rst_n) if (probe_file != 0 && $realtime > 0.0)
    $fdisplay(probe_file, "F %0d ring_rst_n %b", picoseconds(), ring_rst_n);

  // synchronizers: the delay from the port to the first stage's reset, and the offset of the
  // stage's clock edges from the port's
  localparam int SLOTS = 4;
  string synchronizer_instance[SLOTS];
  string synchronizer_port[SLOTS];
  string synchronizer_clock[SLOTS];
  real synchronizer_delay[SLOTS];
  real synchronizer_offset[SLOTS];
  bit synchronizer_timed[SLOTS];
  bit synchronizer_known[SLOTS];
  realtime port_fall[string];

  initial begin
    port_fall["rst_n"] = 0.0;
    port_fall["ring_rst_n"] = 0.0;
  end
  always @(negedge rst_n) port_fall["rst_n"] = $realtime;
  always @(negedge ring_rst_n) port_fall["ring_rst_n"] = $realtime;

  function automatic void synchronizer_name(int index, string register_name, string port, string clock);
    synchronizer_instance[index] = register_name;
    synchronizer_port[index] = port;
    synchronizer_clock[index] = clock;
  endfunction

  function automatic void synchronizer_fall(int index);
    if (!synchronizer_known[index]) begin
      synchronizer_delay[index] = $realtime - port_fall[synchronizer_port[index]];
      synchronizer_known[index] = 1;
    end
  endfunction

  function automatic void synchronizer_release(int index);
  endfunction

  function automatic void synchronizer_edge(int index);
    realtime last = synchronizer_clock[index] == "clk" ? clk_edge : ring_edge;
    if (last < 0.0)
      return;
    synchronizer_offset[index] = $realtime - last;
    synchronizer_timed[index] = 1;
  endfunction

  function automatic real clock_start(string clock);
    return clock == "clk" ? CLOCK_START : RING_START;
  endfunction

  function automatic real wrap(real value, real span);
    return value - span * $floor(value / span);
  endfunction

  // True if a release of the port at this time reaches every synchronizer of the port clear of
  // its clock edges and outside its clock's arrival band.
  function automatic bit release_fits(string port, realtime time_ns);
    for (int index = 0; index < SYNCHRONIZERS; index++) begin
      string clock = synchronizer_clock[index];
      real reaches;
      real phase;
      real band;
      if (synchronizer_port[index] != port)
        continue;
      if (!synchronizer_timed[index] || !synchronizer_known[index])
        fatal($sformatf("%s: release of %s before its clock and reset delay are known", synchronizer_instance[index],
                        port));
      reaches = time_ns + synchronizer_delay[index];
      phase = wrap(reaches - clock_start(clock) - synchronizer_offset[index], period(clock));
      if (phase < RELEASE_MARGIN || period(clock) - phase < RELEASE_MARGIN)
        return 0;
      band = wrap(reaches - clock_start(clock), period(clock));
      if (band >= early(clock) - BAND_MARGIN && band <= late(clock) + BAND_MARGIN ||
          band + period(clock) >= early(clock) - BAND_MARGIN && band + period(clock) <= late(clock) + BAND_MARGIN)
        return 0;
    end
    return 1;
  endfunction

  // releases a reset at the first fitting time from now, and at least the least pulse after its fall
  task automatic release_reset(string port);
    real wait_ns = 0.0;
    real earliest = port_fall[port] + reset_least_width + 0.5 - $realtime;
    if (earliest > 0.0)
      wait_ns = earliest;
    while (!release_fits(port, $realtime + wait_ns) && wait_ns < 2.0 * ring_period)
      wait_ns += 0.05;
    if (!release_fits(port, $realtime + wait_ns))
      fatal($sformatf("no time found to release %s", port));
    #(wait_ns);
    if (port == "rst_n")
      rst_n = 1'b1;
    else
      ring_rst_n = 1'b1;
  endtask

  // the timer's figures: for each reset port, the window of every pin that its fall reaches,
  // as the times of the fall at the port against the ring_clk edge there
  typedef struct {
    string pin;
    string kind;
    real start;
    real finish;
  } window_t;
  window_t windows[string][$];

  task automatic read_race();
    string path;
    string line;
    string word;
    string port;
    string pin;
    string kind;
    real clock_min;
    real clock_max;
    real arrival_min;
    real arrival_max;
    real setup;
    real hold;
    int fd;
    if (!$value$plusargs("gls_race=%s", path))
      fatal("no +gls_race=FILE");
    fd = $fopen(path, "r");
    if (fd == 0)
      fatal($sformatf("%s can't be read", path));
    while ($fgets(line, fd) > 0) begin
      window_t window;
      real clock;
      real arrival;
      if (line.len() == 0 || line[0] == "#" || line == "\n")
        continue;
      if ($sscanf(line, "%s %s %s %s %f %f %f %f %f %f", word, port, pin, kind, clock_min, clock_max, arrival_min,
                  arrival_max, setup, hold) != 10 || word != "race")
        fatal($sformatf("%s: row not read: %s", path, line));
      clock = slow ? clock_max : clock_min;
      arrival = slow ? arrival_max : arrival_min;
      window.pin = pin;
      window.kind = kind;
      window.start = clock - setup - arrival;
      window.finish = clock + hold - arrival;
      if (window.finish < window.start) begin
        window.finish = window.start;
        window.start = clock + hold - arrival;
      end
      windows[port].push_back(window);
    end
    $fclose(fd);
    foreach (windows[name])
      $display("GLS race figures: %s reaches %0d pins", name, windows[name].size());
    if (!windows.exists("rst_n") || !windows.exists("ring_rst_n"))
      fatal($sformatf("%s lacks a reset port", path));
  endtask

  function automatic bit clear_of_all(string port, real point);
    foreach (windows[port][i])
      if (point > windows[port][i].start - CLEAR_MARGIN && point < windows[port][i].finish + CLEAR_MARGIN)
        return 0;
    return 1;
  endfunction

  // the assertion times of a port's trials: before and after every window of its sampling pins
  // (clock-gate enables and control registers), the middle of each cluster of those windows and
  // the middle between two clusters
  typedef struct {
    string label;
    real offset;
  } point_t;

  function automatic void race_points(string port, ref point_t points[$]);
    real middles[$];
    real clusters[$];
    point_t inner[$];
    real low = 1.0e9;
    real high = -1.0e9;
    real point;
    foreach (windows[port][i])
      if (windows[port][i].kind == "enable" || windows[port][i].kind == "control") begin
        middles.push_back((windows[port][i].start + windows[port][i].finish) / 2.0);
        if (windows[port][i].start < low)
          low = windows[port][i].start;
        if (windows[port][i].finish > high)
          high = windows[port][i].finish;
        $display("GLS race window: %s %s %s from %0.4f to %0.4f ns after the ring_clk edge at the port", port,
                 windows[port][i].kind, windows[port][i].pin, windows[port][i].start, windows[port][i].finish);
      end
    if (middles.size() == 0)
      fatal($sformatf("%s reaches no clock-gate enable or control register of the ring", port));
    middles.sort();
    foreach (middles[i])
      if (clusters.size() == 0 || middles[i] - clusters[$] > CLUSTER)
        clusters.push_back(middles[i]);
    foreach (clusters[i]) begin
      if (i > 0 && clusters[i] - clusters[i - 1] > 2.0 * CLUSTER)
        inner.push_back('{$sformatf("between %0d", i), (clusters[i] + clusters[i - 1]) / 2.0});
      inner.push_back('{$sformatf("inside %0d", i + 1), clusters[i]});
    end
    point = low - RACE_MARGIN;
    while (!clear_of_all(port, point))
      point -= 0.01;
    points.push_back('{"before", point});
    for (int k = 0; k < INNER_POINTS && k < inner.size(); k++)
      points.push_back(inner[inner.size() <= INNER_POINTS ? k : k * (inner.size() - 1) / (INNER_POINTS - 1)]);
    point = high + RACE_MARGIN;
    while (!clear_of_all(port, point))
      point += 0.01;
    points.push_back('{"after", point});
  endfunction

  // images and segments
  localparam int TOP_LOW = RING_W - TOP_CONFIG_W;
  localparam int SEGMENTS = 6;
  string segment_names[SEGMENTS] = '{"top", "tile 0", "tile 1", "tile 2", "tile 3", "status"};

  function automatic int segment_low(int segment);
    if (segment == 0)
      return TOP_LOW;
    if (segment == SEGMENTS - 1)
      return 0;
    return TOP_LOW - segment * TILE_SEGMENT_W;
  endfunction

  function automatic int segment_width(int segment);
    if (segment == 0)
      return TOP_CONFIG_W;
    if (segment == SEGMENTS - 1)
      return STATUS_W;
    return TILE_SEGMENT_W;
  endfunction

  logic [RING_W-1:0] ring_b[1];
  logic [RING_W-1:0] images[2];

  task automatic read_images();
    logic [STATUS_W-1:0] status;
    ring_b[0] = {RING_W{1'bx}};
    $readmemh({CASE_FOLDER, "ring_b.hex"}, ring_b);
    if ($isunknown(ring_b[0]))
      fatal($sformatf("%s not read", CASE_FOLDER));
    for (int k = 0; k < STATUS_W; k++)
      status[k] = k % 2 == 0;
    images[0] = {ring_b[0][RING_W-1:STATUS_W], status};
    images[1] = {~ring_b[0][RING_W-1:STATUS_W], status ^ {{(STATUS_W - 1){1'b1}}, 1'b0}};
  endtask

  // configuration shadows
  logic [TOP_CONFIG_W-1:0] default_top;
  logic [TILE_SEGMENT_W-1:0] default_tile;
  logic [TOP_CONFIG_W-1:0] model_top;
  logic [TILE_SEGMENT_W-1:0] model_tile[4];

  function automatic void set_model(logic [RING_W-1:0] image, bit defaults);
    model_top = defaults ? default_top : image[TOP_LOW +: TOP_CONFIG_W];
    for (int t = 0; t < 4; t++)
      model_tile[t] = defaults ? default_tile : image[segment_low(t + 1) +: TILE_SEGMENT_W];
  endfunction

  function automatic bit shadows_are(logic [RING_W-1:0] image, bit defaults);
    if (shadow_top !== (defaults ? default_top : image[TOP_LOW +: TOP_CONFIG_W]))
      return 0;
    for (int t = 0; t < 4; t++)
      if (shadow_tile[t] !== (defaults ? default_tile : image[segment_low(t + 1) +: TILE_SEGMENT_W]))
        return 0;
    return 1;
  endfunction

  function automatic bit shadows_model();
    if (shadow_top !== model_top)
      return 0;
    for (int t = 0; t < 4; t++)
      if (shadow_tile[t] !== model_tile[t])
        return 0;
    return 1;
  endfunction

  function automatic void report_shadows(string trial, string expected);
    $display("GLS %s: shadows, expected %s: top %s, tiles %s %s %s %s", trial, expected,
             shadow_top === model_top ? "as before" : $isunknown(shadow_top) ? "unknown" : "changed",
             shadow_tile[0] === model_tile[0] ? "as before" : $isunknown(shadow_tile[0]) ? "unknown" : "changed",
             shadow_tile[1] === model_tile[1] ? "as before" : $isunknown(shadow_tile[1]) ? "unknown" : "changed",
             shadow_tile[2] === model_tile[2] ? "as before" : $isunknown(shadow_tile[2]) ? "unknown" : "changed",
             shadow_tile[3] === model_tile[3] ? "as before" : $isunknown(shadow_tile[3]) ? "unknown" : "changed");
  endfunction

  // ring port: one ring_clk cycle drives the inputs for the next edge and samples ring_out before it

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

  // drives the ring inputs for the edges from first to last
  task automatic drive_edges(int first, int last, bit shift, bit update, bit data);
    for (int index = first; index <= last; index++) begin
      wait_edge(index - 1);
      fork
        begin
          #(ring_drive);
          ring_shift = shift;
          ring_update = update;
          ring_in = data;
        end
      join_none
    end
  endtask

  // the reset's fall at the port, at an offset from the ring_clk edge at the port
  task automatic assert_at(string port, int index, real offset);
    realtime when = edge_time(index) + offset;
    if (when <= $realtime)
      fatal($sformatf("assertion of %s at %0.3f ns is already past", port, when));
    #(when - $realtime);
    port_fall[port] = $realtime;
    if (port == "rst_n")
      rst_n = 1'b0;
    else
      ring_rst_n = 1'b0;
    $display("GLS %s falls at %0.3f ns, %0.4f ns from ring_clk edge %0d at the port", port, $realtime, offset, index);
  endtask

  // outcomes: each is a whole ring, and a segment matches it or not
  typedef struct {
    string name;
    logic [RING_W-1:0] ring;
  } outcome_t;

  function automatic logic [RING_W-1:0] shifted(logic [RING_W-1:0] image, int count);
    logic [RING_W-1:0] result = '0;
    for (int p = STATUS_W; p < RING_W; p++)
      result[p] = p + count < RING_W ? image[p + count] : 1'b1;
    return result;
  endfunction

  function automatic bit segment_equal(logic [RING_W-1:0] first, logic [RING_W-1:0] second, int segment);
    for (int k = segment_low(segment); k < segment_low(segment) + segment_width(segment); k++)
      if (first[k] !== second[k])
        return 0;
    return 1;
  endfunction

  // Compares the ring read back with each allowed outcome and returns the one that every
  // segment matches, or -1 after a report of each segment against each outcome.
  function automatic int judge_ring(string trial, logic [RING_W-1:0] read, outcome_t outcomes[$]);
    foreach (outcomes[j]) begin
      bit all = 1;
      for (int s = 0; s < SEGMENTS; s++)
        if (!segment_equal(read, outcomes[j].ring, s))
          all = 0;
      if (all)
        return j;
    end
    foreach (outcomes[j]) begin
      string line = "";
      for (int s = 0; s < SEGMENTS; s++)
        line = {line, $sformatf(" %s %s", segment_names[s], segment_equal(read, outcomes[j].ring, s) ? "matches" : "differs")};
      fail($sformatf("%s: ring read back is no stated outcome; against '%s':%s", trial, outcomes[j].name, line));
    end
    return -1;
  endfunction

  // for each configuration segment, the count of shifts that it shows, for the report
  function automatic string shift_counts(logic [RING_W-1:0] read, logic [RING_W-1:0] image);
    string line = "";
    for (int s = 0; s < SEGMENTS - 1; s++) begin
      int found = -1;
      for (int count = 0; count <= 8 && found < 0; count++) begin
        if (segment_equal(read, shifted(image, count), s))
          found = count;
      end
      line = {line, found < 0 ? $sformatf(" %s none", segment_names[s]) : $sformatf(" %s %0d", segment_names[s], found)};
    end
    return line;
  endfunction

  // ring_out sampled before each edge from first to last must be low
  function automatic void ring_out_low(string trial, int first, int last);
    for (int index = first; index <= last; index++)
      if (!ring_samples.exists(index) || ring_samples[index] !== 1'b0) begin
        fail($sformatf("%s: ring_out %b before ring_clk edge %0d, expected 0 while the reset acts", trial,
                       ring_samples.exists(index) ? ring_samples[index] : 1'bx, index));
        return;
      end
  endfunction

  // trial bookkeeping
  string race_case;
  int image_index = 0;
  int trials = 0;
  int resolved[string];

  function automatic void note(string trial, string label, string outcome, string wanted);
    $display("GLS %s: outcome '%s'", trial, outcome);
    if (wanted != "" && outcome != wanted)
      fail($sformatf("%s: outcome '%s', but an assertion %s the window must give '%s'", trial, outcome, label, wanted));
    resolved[outcome]++;
  endfunction

  // R1: the ring reset falls at the edge that takes ring_update. Either the update starts a
  // commit of the whole ring, which completes before the ring is cleared, or no commit starts
  // and the ring is cleared; the ring reads all zero after the reset either way.
  task automatic race_update(point_t point, output outcome_t outcomes[$]);
    string trial = $sformatf("update %s", point.label);
    int update_edge = ring_edges + 3;
    logic [RING_W-1:0] image = images[image_index];
    bit committed;
    int first_high;
    int last_high;
    fork
      begin
        drive_edges(update_edge, update_edge, 1'b0, 1'b1, 1'b0);
        drive_edges(update_edge + 1, update_edge + 1, 1'b0, 1'b0, 1'b0);
      end
      assert_at("ring_rst_n", update_edge, point.offset);
    join
    wait_edge(update_edge + 30);
    committed = shadows_are(image, 0);
    report_shadows(trial, "the image or as before");
    if (!committed && !shadows_model())
      fail($sformatf("%s: the shadow registers hold neither the committed image nor what they held", trial));
    if (committed)
      set_model(image, 0);
    first_high = 0;
    last_high = 0;
    for (int index = update_edge + 1; index <= update_edge + 30; index++) begin
      if (!ring_samples.exists(index) || $isunknown(ring_samples[index]))
        fail($sformatf("%s: ring_out unknown before ring_clk edge %0d", trial, index));
      else if (ring_samples[index] === 1'b1) begin
        if (first_high == 0)
          first_high = index;
        else if (index != last_high + 1)
          fail($sformatf("%s: ring_out high again before ring_clk edge %0d", trial, index));
        last_high = index;
      end
    end
    if (committed && (first_high == 0 || first_high > update_edge + 2 || last_high - first_high < 2))
      fail($sformatf("%s: commit taken, but ring_out high from edge %0d to %0d after the update at %0d", trial,
                     first_high, last_high, update_edge));
    if (!committed && first_high > update_edge + 1)
      fail($sformatf("%s: no commit taken, but ring_out high from edge %0d to %0d", trial, first_high, last_high));
    release_reset("ring_rst_n");
    wait_edge(ring_edges + 6);
    note(trial, point.label, committed ? "commit, then cleared" : "no commit, cleared",
         point.label == "before" ? "no commit, cleared" : point.label == "after" ? "commit, then cleared" : "");
    outcomes.push_back('{committed ? "commit, then cleared" : "no commit, cleared", '0});
  endtask

  // the start of a commit of the present image, whose update is taken at the returned edge
  task automatic start_commit(output int update_edge);
    update_edge = ring_edges + 3;
    drive_edges(update_edge, update_edge, 1'b0, 1'b1, 1'b0);
    drive_edges(update_edge + 1, update_edge + 1, 1'b0, 1'b0, 1'b0);
  endtask

  // the core must not apply the abandoned commit: the defaults stay in every shadow register
  task automatic core_defaults(string trial, int until_edge);
    wait_edge(until_edge);
    report_shadows(trial, "the defaults");
    set_model(images[image_index], 1);
    if (!shadows_are(images[image_index], 1))
      fail($sformatf("%s: the shadow registers do not hold the defaults after the core reset", trial));
  endtask

  localparam int SHIFT_LAST = 4;

  // R2: the core reset falls at edge E = U + 2 of a commit with ring_shift high from E to E + 4.
  // Edge S, E or E + 1, samples the fall; the handshake is cleared at S + 1 and every segment
  // shifts together from S + 2, while the status is held at 0.
  task automatic race_shift(point_t point, output outcome_t outcomes[$]);
    string trial = $sformatf("shift %s", point.label);
    int update_edge;
    int race_edge;
    logic [RING_W-1:0] image = images[image_index];
    start_commit(update_edge);
    race_edge = update_edge + 2;
    fork
      begin
        drive_edges(race_edge, race_edge + SHIFT_LAST, 1'b1, 1'b0, 1'b1);
        drive_edges(race_edge + SHIFT_LAST + 1, race_edge + SHIFT_LAST + 1, 1'b0, 1'b0, 1'b0);
      end
      assert_at("rst_n", race_edge, point.offset);
    join
    wait_edge(race_edge + SHIFT_LAST + 4);
    release_reset("rst_n");
    core_defaults(trial, ring_edges + 30);
    ring_out_low(trial, race_edge + 1, ring_edges);
    for (int sampled = 0; sampled < 2; sampled++)
      outcomes.push_back('{$sformatf("edge E + %0d samples the reset, %0d shifts", sampled, SHIFT_LAST - 1 - sampled),
                           shifted(image, SHIFT_LAST - 1 - sampled)});
  endtask

  // R3: the core reset falls at edge E = U + 2 of a commit while a ring reset is applied and its
  // release is sampled at edge R = E - 1 or E by its synchronizer's first stage. keep samples the
  // synchronizer's output, which rises at R + 1, at S + 1, so either every segment is cleared
  // from S + 2 or none is. With R = E the two sides of the core reset's window differ.
  task automatic race_overlap(point_t point, int release_from, output outcome_t outcomes[$]);
    string trial = $sformatf("overlap R = E%s, %s", release_from < 0 ? " - 1" : "", point.label);
    int update_edge;
    int race_edge;
    logic [RING_W-1:0] image = images[image_index];
    start_commit(update_edge);
    race_edge = update_edge + 2;
    fork
      begin
        realtime fall = release_from < 0 ? edge_time(update_edge) + 0.3 * ring_period
                                         : edge_time(update_edge + 1) + 0.1 * ring_period;
        realtime rise = release_from < 0 ? edge_time(update_edge) + 0.6 * ring_period
                                         : edge_time(update_edge + 1) + 0.6 * ring_period;
        #(fall - $realtime);
        port_fall["ring_rst_n"] = $realtime;
        ring_rst_n = 1'b0;
        #(rise - $realtime);
        if (!release_fits("ring_rst_n", $realtime))
          fatal("the ring reset's release does not fit mid-cycle");
        ring_rst_n = 1'b1;
      end
      assert_at("rst_n", race_edge, point.offset);
    join
    wait_edge(race_edge + 6);
    release_reset("rst_n");
    core_defaults(trial, ring_edges + 30);
    ring_out_low(trial, race_edge + 1, ring_edges);
    outcomes.push_back('{"none cleared", {image[RING_W-1:STATUS_W], {STATUS_W{1'b0}}}});
    outcomes.push_back('{"all cleared", '0});
  endtask

  // a core reset pulse shorter than a ring_clk cycle during a commit: as a longer core reset, the
  // commit is abandoned, the configuration segments keep the image and the status is cleared
  task automatic race_pulse(point_t point, output outcome_t outcomes[$]);
    string trial = $sformatf("pulse %s", point.label);
    int update_edge;
    int race_edge;
    realtime fall;
    logic [RING_W-1:0] image = images[image_index];
    start_commit(update_edge);
    race_edge = update_edge + 2;
    assert_at("rst_n", race_edge, point.offset);
    fall = $realtime;
    release_reset("rst_n");
    $display("GLS %s: rst_n low for %0.3f ns", trial, $realtime - fall);
    if ($realtime - fall >= ring_period)
      fail($sformatf("%s: the pulse is not shorter than a ring_clk cycle", trial));
    core_defaults(trial, race_edge + 40);
    ring_out_low(trial, race_edge + 1, ring_edges);
    outcomes.push_back('{"configuration kept, status cleared", {image[RING_W-1:STATUS_W], {STATUS_W{1'b0}}}});
  endtask

  // power-up: both resets from time 0, released once the clocks run
  task automatic power_up();
    wait_edge(4);
    release_reset("ring_rst_n");
    wait_edge(ring_edges + 1);
    release_reset("rst_n");
    wait_edge(ring_edges + 6);
    foreach (synchronizer_instance[index])
      if (index < SYNCHRONIZERS)
        $display("GLS %s: reset %0.4f ns after the port, clock edges %0.4f ns after the port's", synchronizer_instance[index],
                 synchronizer_delay[index], synchronizer_offset[index]);
  endtask

  initial begin
    point_t points[$];
    string port;
    logic [RING_W-1:0] read;
    outcome_t outcomes[$];
    default_top = {1'b1, {GRID_TOWERS{1'b0}}};
    default_tile = {DEFAULT_ISOLATION_THRESHOLD, DEFAULT_SEED_THRESHOLD, DEFAULT_PROGRAM};
    if (!$value$plusargs("race=%s", race_case) || !(race_case inside {"update", "shift", "overlap", "pulse"}))
      fatal("no +race=update|shift|overlap|pulse");
    read_images();
    wait (probe_file != 0);
    read_race();
    port = race_case == "update" ? "ring_rst_n" : "rst_n";
    race_points(port, points);
    foreach (points[i])
      $display("GLS race %s: %s at %0.4f ns from the ring_clk edge at the port", race_case, points[i].label, points[i].offset);

    power_up();
    set_model(images[0], 1);
    if (!shadows_model())
      fatal("the shadow probe does not read the defaults after power-up");
    ring_transfer(images[image_index], read);
    if (read !== '0)
      fail("ring not all zero after power-up");

    foreach (points[i])
      for (int variant = 0; variant < (race_case == "overlap" ? 2 : 1); variant++) begin
        int found;
        string trial;
        string wanted;
        trial = $sformatf("%s %s%s", race_case, points[i].label,
                          race_case == "overlap" ? (variant == 0 ? " R = E - 1" : " R = E") : "");
        wanted = "";
        outcomes.delete();
        case (race_case)
          "update": race_update(points[i], outcomes);
          "shift": race_shift(points[i], outcomes);
          "overlap": race_overlap(points[i], variant == 0 ? -1 : 0, outcomes);
          "pulse": race_pulse(points[i], outcomes);
        endcase
        trials++;
        image_index = 1 - image_index;
        ring_transfer(images[image_index], read);
        found = judge_ring(trial, read, outcomes);
        if (race_case == "shift")
          $display("GLS %s: shifts seen by segment:%s", trial, shift_counts(read, images[1 - image_index]));
        if (found >= 0 && race_case != "update") begin
          if (race_case == "shift" && points[i].label inside {"before", "after"})
            wanted = outcomes[points[i].label == "before" ? 0 : 1].name;
          if (race_case == "overlap" && variant == 1 && points[i].label inside {"before", "after"})
            wanted = points[i].label == "before" ? "all cleared" : "none cleared";
          if (race_case == "overlap" && variant == 0)
            wanted = "none cleared";
          note(trial, points[i].label, outcomes[found].name, wanted);
        end
        if (found >= 0 && race_case == "update")
          $display("GLS %s: ring read back all zero", trial);
        if (!shadows_model())
          fail($sformatf("%s: the shadow registers changed during the read-back", trial));
      end

    $display("GLS race %s: %0d trials, outcomes:", race_case, trials);
    foreach (resolved[name])
      $display("GLS   %s: %0d", name, resolved[name]);
    if (probe_file != 0)
      $fclose(probe_file);
    if (errors == 0) $display("RACE PASS");
    else $display("RACE FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #20000000;
    fail("watchdog: still running after 20 ms");
    $display("RACE FAIL %0d errors", errors);
    $finish;
  end

endmodule
