`timescale 1ns / 1ps

module ctp_core
  import ctp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic tower_valid,
  input  logic tower_start,
  input  logic [BEAT_W-1:0] tower_data,
  output logic result_valid,
  output logic result_start,
  output logic [RESULT_BEAT_W-1:0] result_data,
  input  logic accept_valid,
  input  logic [EVENT_NUMBER_W-1:0] accept_event,
  output logic readout_valid,
  output logic readout_last,
  output logic [31:0] readout_data,
  input  logic readout_ready,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_shift,
  input  logic ring_update,
  input  logic ring_in,
  output logic ring_out,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [CORE_SCAN_CHAINS-1:0] scan_in,
  output logic [CORE_SCAN_CHAINS-1:0] scan_out
);
  import gls_timing::*;

  // the bench drives its clk inputs 20% into the cycle and samples at the falling edge
  localparam real BENCH_DRIVE_FRACTION = 0.2;
  localparam real TOLERANCE = 0.001;

  // netlist side
  logic routed_clk;
  logic routed_rst_n;
  logic routed_tower_valid;
  logic routed_tower_start;
  logic [BEAT_W-1:0] routed_tower_data;
  logic routed_accept_valid;
  logic [EVENT_NUMBER_W-1:0] routed_accept_event;
  logic routed_readout_ready;
  logic routed_ring_clk;
  logic routed_ring_rst_n;
  logic routed_ring_shift;
  logic routed_ring_update;
  logic routed_ring_in;
  logic [CORE_SCAN_CHAINS-1:0] routed_scan_in;

  ctp_core_routed u_routed (
    .clk(routed_clk),
    .rst_n(routed_rst_n),
    .tower_valid(routed_tower_valid),
    .tower_start(routed_tower_start),
    .tower_data(routed_tower_data),
    .result_valid(result_valid),
    .result_start(result_start),
    .result_data(result_data),
    .accept_valid(routed_accept_valid),
    .accept_event(routed_accept_event),
    .readout_valid(readout_valid),
    .readout_last(readout_last),
    .readout_data(readout_data),
    .readout_ready(routed_readout_ready),
    .ring_clk(routed_ring_clk),
    .ring_rst_n(routed_ring_rst_n),
    .ring_shift(routed_ring_shift),
    .ring_update(routed_ring_update),
    .ring_in(routed_ring_in),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(routed_scan_in),
    .scan_out(scan_out)
  );

  // the reset pins of the netlist's registers and the reset synchronizers' first stages
  `include "reset_probe.svh"

  // figures of the corner
  bit slow;
  real core_period;
  real core_arrival;
  real ring_period;
  real ring_arrival;
  real core_lead;
  real ring_lead;
  real core_clock_delay;
  real ring_clock_delay;
  real tower_delay;
  real accept_delay;
  real ready_delay;
  real scan_delay;
  real ring_input_delay[3];
  real ring_scan_delay;
  real reset_delay;
  real ring_reset_delay;
  real reset_bound;
  real reset_least_width;
  bit ready = 0;
  int errors = 0;
  realtime core_reset_fall = -1.0;
  realtime port_fall_time[string];

  function automatic void harness_error(string text);
    errors++;
    if (errors <= 20)
      $display("GLS ERROR %0.3f ns: %s", $realtime, text);
    $error("gls harness: %s", text);
  endfunction

  // x mod period, in [0, period)
  function automatic real wrap(real value, real period);
    return value - period * $floor(value / period);
  endfunction

  function automatic real least_input(string clock, bit slow_side);
    real least = 1.0e9;
    foreach (inputs[port, i])
      if (inputs[port][i].clock == clock && side(inputs[port][i], slow_side) < least)
        least = side(inputs[port][i], slow_side);
    if (least > 1.0e8)
      fatal($sformatf("no input delay on %s", clock));
    return least;
  endfunction

  // the middle between the arrival bands of two edges, from the netlist's edge
  function automatic real between_bands(string clock);
    return (late(clock) + period(clock) + early(clock)) / 2.0;
  endfunction

  // output windows, from the netlist edge that launched the value
  typedef enum int {OUT_RESULT, OUT_READOUT, OUT_SCAN, OUT_RING_SCAN, OUT_RING, OUTPUTS} output_t;
  string output_names[OUTPUTS] = '{"result_*", "readout_*", "scan_out[19:0]", "scan_out[20]", "ring_out"};
  real change_from[OUTPUTS];
  real change_until[OUTPUTS];
  bit output_on_ring[OUTPUTS] = '{0, 0, 0, 1, 1};

  function automatic void set_window(output_t index, port_delay_t delay, real clock_period, real clock_arrival,
                                     real lead);
    real sample = lead + clock_period / 2.0;
    change_from[index] = clock_arrival + delay.minimum;
    change_until[index] = clock_period + clock_arrival - delay.maximum;
    if (sample < change_until[index])
      change_until[index] = sample;
    if (sample <= change_from[index] || change_until[index] <= change_from[index])
      fatal($sformatf("%s: the bench samples %0.3f ns after the netlist's edge, outside %0.3f to %0.3f",
                      output_names[index], sample, change_from[index], clock_period + clock_arrival - delay.maximum));
  endfunction

  initial begin
    real core_reference;
    real ring_reference;
    load("func");
    slow = slow_corner();
    core_period = period("clk");
    core_arrival = arrival("clk");
    ring_period = period("ring_clk");
    ring_arrival = arrival("ring_clk");

    // The netlist's clk edges lead the bench's by L + Dref - 0.2 P, with L the mean arrival and
    // Dref the least input delay of the corner's side, so an input delayed by D - Dref changes at
    // L + D after the netlist's edge.
    core_reference = least_input("clk", slow);
    core_lead = core_arrival + core_reference - BENCH_DRIVE_FRACTION * core_period;
    core_clock_delay = wrap(-core_lead, core_period);
    tower_delay = side(input_delay("tower_valid"), slow) - core_reference;
    if (side(input_delay("tower_start"), slow) != side(input_delay("tower_valid"), slow) ||
        side(input_delay("tower_data"), slow) != side(input_delay("tower_valid"), slow))
      fatal("the tower port's bits have different input delays");
    accept_delay = side(input_delay("accept_valid"), slow) - core_reference;
    if (side(input_delay("accept_event"), slow) != side(input_delay("accept_valid"), slow))
      fatal("the accept port's bits have different input delays");
    ready_delay = side(input_delay("readout_ready"), slow) - core_reference;
    scan_delay = side(input_delay("scan_in", 0), slow) - core_reference;

    // The bench drives and samples the ring port at the same falling edge, so ring_out follows a
    // shift driven at the minimum delay a cycle later than it expects. The ring inputs take their
    // maximum at both corners here.
    ring_reference = least_input("ring_clk", 1);
    ring_lead = ring_arrival + ring_reference - ring_period / 2.0;
    ring_clock_delay = wrap(-ring_lead, ring_period);
    ring_input_delay[0] = input_delay("ring_shift").maximum - ring_reference;
    ring_input_delay[1] = input_delay("ring_update").maximum - ring_reference;
    ring_input_delay[2] = input_delay("ring_in").maximum - ring_reference;
    ring_scan_delay = input_delay("scan_in", CORE_SCAN_CHAINS - 1).maximum - ring_reference;

    // a reset released at the bench's drive time lands between two arrival bands
    reset_delay = between_bands("clk") - core_arrival - core_reference;
    if (reset_delay < 0.0)
      reset_delay = 0.0;
    ring_reset_delay = between_bands("ring_clk") - ring_arrival - ring_reference;
    if (ring_reset_delay < 0.0)
      ring_reset_delay = 0.0;

    // the specification's bound from the core reset's fall at the port to the outputs that its
    // clear reaches, and the least pulse at a synchronizer
    if (!$value$plusargs("gls_reset_bound=%f", reset_bound) || reset_bound <= 0.0)
      fatal("no +gls_reset_bound=NS");
    if (!$value$plusargs("gls_reset_width=%f", reset_least_width) || reset_least_width <= 0.0)
      fatal("no +gls_reset_width=NS");
    open_probe();

    set_window(OUT_RESULT, output_delay("result_valid"), core_period, core_arrival, core_lead);
    set_window(OUT_READOUT, output_delay("readout_valid"), core_period, core_arrival, core_lead);
    set_window(OUT_SCAN, output_delay("scan_out", 0), core_period, core_arrival, core_lead);
    set_window(OUT_RING_SCAN, output_delay("scan_out", CORE_SCAN_CHAINS - 1), ring_period, ring_arrival, ring_lead);
    set_window(OUT_RING, output_delay("ring_out"), ring_period, ring_arrival, ring_lead);
    if (output_delay("result_data").maximum != output_delay("result_valid").maximum ||
        output_delay("readout_data").maximum != output_delay("readout_valid").maximum)
      fatal("an output port's bits have different output delays");

    $display("GLS corner %s: clk arrival %0.4f ns, netlist edges lead the bench by %0.4f ns (clock delayed %0.4f ns)",
             slow ? "slow" : "fast", core_arrival, core_lead, core_clock_delay);
    $display("GLS inputs after the bench's drive: tower %0.4f, accept %0.4f, readout_ready %0.4f, rst_n %0.4f ns",
             tower_delay, accept_delay, ready_delay, reset_delay);
    $display("GLS ring_clk arrival %0.4f ns, netlist edges lead the bench by %0.4f ns (clock delayed %0.4f ns), ring_rst_n %0.4f ns",
             ring_arrival, ring_lead, ring_clock_delay, ring_reset_delay);
    $display("GLS outputs cleared within %0.3f ns of the fall of rst_n at the port, reset pulses of %0.3f ns or more",
             reset_bound, reset_least_width);
    foreach (output_names[i])
      $display("GLS %s changes only from %0.4f to %0.4f ns after the netlist's edge", output_names[i], change_from[i],
               change_until[i]);

    routed_clk = clk;
    routed_rst_n = 1'b0;
    routed_tower_valid = tower_valid;
    routed_tower_start = tower_start;
    routed_tower_data = tower_data;
    routed_accept_valid = accept_valid;
    routed_accept_event = accept_event;
    routed_readout_ready = readout_ready;
    routed_ring_clk = ring_clk;
    routed_ring_rst_n = 1'b0;
    routed_ring_shift = ring_shift;
    routed_ring_update = ring_update;
    routed_ring_in = ring_in;
    routed_scan_in = scan_in;
    ready = 1;
    core_reset_fall = 0.0;
    port_fall_time["rst_n"] = 0.0;
    port_fall_time["ring_rst_n"] = 0.0;
    probe_port("rst_n", 1'b0);
    probe_port("ring_rst_n", 1'b0);
  end

  // bench edges, and the period they keep
  realtime bench_edge = -1.0;
  realtime bench_ring_edge = -1.0;

  always @(posedge clk) begin
    if (ready && bench_edge >= 0.0 && ($realtime - bench_edge > core_period + TOLERANCE ||
                                      $realtime - bench_edge < core_period - TOLERANCE))
      harness_error($sformatf("the bench's clk period is %0.3f ns, the constraints' %0.3f ns", $realtime - bench_edge,
                              core_period));
    bench_edge = $realtime;
  end

  always @(posedge ring_clk) begin
    if (ready && bench_ring_edge >= 0.0 && ($realtime - bench_ring_edge > ring_period + TOLERANCE ||
                                           $realtime - bench_ring_edge < ring_period - TOLERANCE))
      harness_error($sformatf("the bench's ring_clk period is %0.3f ns, the constraints' %0.3f ns",
                              $realtime - bench_ring_edge, ring_period));
    bench_ring_edge = $realtime;
  end

  // Every input offset above counts from the bench's drive time, so a change at any other time fails.
  function automatic void bench_drive(string port);
    real offset;
    if (!ready || bench_edge < 0.0)
      return;
    offset = $realtime - bench_edge;
    if (offset < BENCH_DRIVE_FRACTION * core_period - TOLERANCE || offset > BENCH_DRIVE_FRACTION * core_period + TOLERANCE)
      harness_error($sformatf("%s changed %0.3f ns after the bench's clk edge, not at its drive time", port, offset));
  endfunction

  function automatic void bench_ring_drive(string port);
    real offset;
    if (!ready || bench_ring_edge < 0.0)
      return;
    offset = $realtime - bench_ring_edge;
    if (offset < ring_period / 2.0 - TOLERANCE || offset > ring_period / 2.0 + TOLERANCE)
      harness_error($sformatf("%s changed %0.3f ns after the bench's ring_clk edge, not at its falling edge", port, offset));
  endfunction

  // clocks and inputs into the netlist
  always @(clk) if (ready) routed_clk <= #(core_clock_delay) clk;
  always @(ring_clk) if (ready) routed_ring_clk <= #(ring_clock_delay) ring_clk;

  always @(tower_valid) if (ready) begin
    bench_drive("tower_valid");
    routed_tower_valid <= #(tower_delay) tower_valid;
  end
  always @(tower_start) if (ready) begin
    bench_drive("tower_start");
    routed_tower_start <= #(tower_delay) tower_start;
  end
  always @(tower_data) if (ready) begin
    bench_drive("tower_data");
    routed_tower_data <= #(tower_delay) tower_data;
  end
  always @(accept_valid) if (ready) begin
    bench_drive("accept_valid");
    routed_accept_valid <= #(accept_delay) accept_valid;
  end
  always @(accept_event) if (ready) begin
    bench_drive("accept_event");
    routed_accept_event <= #(accept_delay) accept_event;
  end
  always @(readout_ready) if (ready) begin
    bench_drive("readout_ready");
    routed_readout_ready <= #(ready_delay) readout_ready;
  end
  always @(scan_in[CORE_SCAN_CHAINS-2:0]) if (ready) begin
    bench_drive("scan_in");
    routed_scan_in[CORE_SCAN_CHAINS-2:0] <= #(scan_delay) scan_in[CORE_SCAN_CHAINS-2:0];
  end
  always @(scan_in[CORE_SCAN_CHAINS-1]) if (ready) begin
    bench_ring_drive("scan_in[20]");
    routed_scan_in[CORE_SCAN_CHAINS-1] <= #(ring_scan_delay) scan_in[CORE_SCAN_CHAINS-1];
  end
  always @(ring_shift) if (ready) begin
    bench_ring_drive("ring_shift");
    routed_ring_shift <= #(ring_input_delay[0]) ring_shift;
  end
  always @(ring_update) if (ready) begin
    bench_ring_drive("ring_update");
    routed_ring_update <= #(ring_input_delay[1]) ring_update;
  end
  always @(ring_in) if (ready) begin
    bench_ring_drive("ring_in");
    routed_ring_in <= #(ring_input_delay[2]) ring_in;
  end
  always @(rst_n) if (ready) routed_rst_n <= #(reset_delay) rst_n;
  always @(ring_rst_n) if (ready) routed_ring_rst_n <= #(ring_reset_delay) ring_rst_n;

  // netlist edges
  realtime routed_edge = -1.0;
  realtime routed_ring_edge = -1.0;

  always @(posedge routed_clk) routed_edge = $realtime;
  always @(posedge routed_ring_clk) routed_ring_edge = $realtime;

  // reset probe: every change of a register's RESET_B and of the netlist's reset ports, for the
  // verdict's rules on timing-check violations during a reset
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
  endfunction

  function automatic void probe_reset(int number, logic value);
    if (probe_file != 0)
      $fdisplay(probe_file, "R %0d %0d %b", picoseconds(), number, value);
  endfunction

  function automatic void probe_port(string port, logic value);
    if (probe_file != 0)
      $fdisplay(probe_file, "F %0d %s %b", picoseconds(), port, value);
  endfunction

  always @(routed_rst_n) if (ready) begin
    probe_port("rst_n", routed_rst_n);
    if (routed_rst_n === 1'b0)
      core_reset_fall = $realtime;
  end
  always @(routed_ring_rst_n) if (ready) probe_port("ring_rst_n", routed_ring_rst_n);

  // The netlist's fall of rst_n that stands for the bench's latest one: the next one after it, or
  // the present one if the netlist's reset is still low, as at power-up. The bench holds the
  // outputs at 0 from that fall plus the bound.
  realtime matched_fall = -1.0;

  always @(negedge rst_n) if (ready) matched_fall = routed_rst_n === 1'b0 ? core_reset_fall : -1.0;
  always @(negedge routed_rst_n) if (ready && matched_fall < 0.0) matched_fall = $realtime;

  function automatic bit reset_outputs_due();
    return matched_fall >= 0.0 && $realtime >= matched_fall + reset_bound;
  endfunction

  // Releases at the synchronizers' first stage. Their timing checks are off, so a release must
  // stay this far from the stage's clock edges, and the edge that samples it must stand for the
  // bench's first edge after its own release.
  localparam real RELEASE_MARGIN = 0.5;
  localparam real RELEASE_SEARCH_MARGIN = 0.8;
  localparam int SYNCHRONIZER_SLOTS = 4;
  string synchronizer_instance[SYNCHRONIZER_SLOTS];
  string synchronizer_port[SYNCHRONIZER_SLOTS];
  string synchronizer_clock[SYNCHRONIZER_SLOTS];
  real synchronizer_offset[SYNCHRONIZER_SLOTS];
  real synchronizer_delay[SYNCHRONIZER_SLOTS];
  bit synchronizer_timed[SYNCHRONIZER_SLOTS];
  bit synchronizer_known_delay[SYNCHRONIZER_SLOTS];
  realtime synchronizer_last_edge[SYNCHRONIZER_SLOTS] = '{default: -1.0};
  realtime synchronizer_last_fall[SYNCHRONIZER_SLOTS] = '{default: -1.0};
  realtime synchronizer_release_time[SYNCHRONIZER_SLOTS];
  realtime synchronizer_expected[SYNCHRONIZER_SLOTS];
  bit synchronizer_pending[SYNCHRONIZER_SLOTS];
  int synchronizer_releases[SYNCHRONIZER_SLOTS] = '{default: 0};
  realtime bench_release_time[string];
  int moved_releases = 0;
  real moved_most = 0.0;

  function automatic void synchronizer_name(int index, string register_name, string port, string clock);
    synchronizer_instance[index] = register_name;
    synchronizer_port[index] = port;
    synchronizer_clock[index] = clock;
  endfunction

  function automatic real clock_lead(string clock);
    return clock == "clk" ? core_lead : ring_lead;
  endfunction

  function automatic realtime routed_clock_edge(string clock);
    return clock == "clk" ? routed_edge : routed_ring_edge;
  endfunction

  function automatic realtime bench_clock_edge(string clock);
    return clock == "clk" ? bench_edge : bench_ring_edge;
  endfunction

  // the bench's first edge of a clock after a time
  function automatic realtime bench_edge_after(string clock, realtime time_ns);
    realtime last = bench_clock_edge(clock);
    real clock_period = period(clock);
    return last + clock_period * ($floor((time_ns - last) / clock_period) + 1.0);
  endfunction

  function automatic void synchronizer_fall(int index);
    synchronizer_last_fall[index] = $realtime;
    if (port_fall_time.exists(synchronizer_port[index])) begin
      synchronizer_delay[index] = $realtime - port_fall_time[synchronizer_port[index]];
      synchronizer_known_delay[index] = 1;
    end
  endfunction

  // true if a time, taken after the netlist's edge of a clock, lies outside the arrival bands of
  // that clock widened by a margin
  function automatic bit outside_bands(string clock, real offset, real margin);
    real phase = wrap(offset, period(clock));
    return !(phase >= early(clock) - margin && phase <= late(clock) + margin) &&
           !(phase + period(clock) >= early(clock) - margin && phase + period(clock) <= late(clock) + margin);
  endfunction

  function automatic void synchronizer_release(int index);
    string name = synchronizer_instance[index];
    string port = synchronizer_port[index];
    string clock = synchronizer_clock[index];
    if (!ready)
      return;
    synchronizer_releases[index]++;
    if (routed_clock_edge(clock) >= 0.0 && !outside_bands(clock, $realtime - routed_clock_edge(clock), 0.0))
      harness_error($sformatf("%s released %0.3f ns after the netlist's %s edge, inside the arrival band %0.3f to %0.3f ns",
                              name, $realtime - routed_clock_edge(clock), clock, early(clock), late(clock)));
    if (synchronizer_last_edge[index] >= 0.0 && $realtime - synchronizer_last_edge[index] < RELEASE_MARGIN)
      harness_error($sformatf("%s released %0.3f ns after its clock edge", name, $realtime - synchronizer_last_edge[index]));
    if (synchronizer_last_fall[index] >= 0.0 && $realtime - synchronizer_last_fall[index] < reset_least_width)
      harness_error($sformatf("%s held in reset for %0.3f ns only", name, $realtime - synchronizer_last_fall[index]));
    if (!synchronizer_timed[index] || !bench_release_time.exists(port)) begin
      harness_error($sformatf("%s released before its clock ran or before the bench released %s", name, port));
      return;
    end
    synchronizer_release_time[index] = $realtime;
    synchronizer_expected[index] = bench_edge_after(clock, bench_release_time[port]) + synchronizer_offset[index];
    synchronizer_pending[index] = 1;
  endfunction

  function automatic void synchronizer_edge(int index);
    string clock = synchronizer_clock[index];
    if (!ready)
      return;
    if (routed_clock_edge(clock) >= 0.0) begin
      synchronizer_offset[index] = $realtime - routed_clock_edge(clock) - clock_lead(clock);
      synchronizer_timed[index] = 1;
    end
    if (synchronizer_pending[index]) begin
      synchronizer_pending[index] = 0;
      if ($realtime - synchronizer_release_time[index] < RELEASE_MARGIN)
        harness_error($sformatf("%s released %0.3f ns before its clock edge", synchronizer_instance[index],
                                $realtime - synchronizer_release_time[index]));
      if ($realtime - synchronizer_expected[index] > period(clock) / 4.0 ||
          synchronizer_expected[index] - $realtime > period(clock) / 4.0)
        harness_error($sformatf("%s samples the release of %s at %0.3f ns, the bench's model at the edge standing for %0.3f ns",
                                synchronizer_instance[index], synchronizer_port[index], $realtime,
                                synchronizer_expected[index]));
    end
    synchronizer_last_edge[index] = $realtime;
  endfunction

  always @(negedge routed_rst_n) if (ready) port_fall_time["rst_n"] = $realtime;
  always @(negedge routed_ring_rst_n) if (ready) port_fall_time["ring_rst_n"] = $realtime;
  always @(posedge rst_n) bench_release_time["rst_n"] = $realtime;
  always @(posedge ring_rst_n) bench_release_time["ring_rst_n"] = $realtime;

  // True if a release by the bench at this time reaches every synchronizer of the port clear of
  // its clock edges, and at the edge that stands for the bench's first edge after it.
  function automatic bit release_fits(string port, realtime time_ns);
    real delay = port == "rst_n" ? reset_delay : ring_reset_delay;
    for (int index = 0; index < SYNCHRONIZERS; index++) begin
      string clock = synchronizer_clock[index];
      realtime first;
      realtime edge_time;
      realtime reaches;
      if (synchronizer_port[index] != port)
        continue;
      if (!synchronizer_timed[index] || !synchronizer_known_delay[index])
        fatal($sformatf("%s: release of %s before its clock and reset delay are known", synchronizer_instance[index],
                        port));
      first = bench_edge_after(clock, time_ns);
      if (first - time_ns < 0.05 || time_ns - (first - period(clock)) < 0.05)
        return 0;
      edge_time = first + synchronizer_offset[index];
      reaches = time_ns + delay + synchronizer_delay[index];
      if (edge_time - reaches < RELEASE_SEARCH_MARGIN || reaches - (edge_time - period(clock)) < RELEASE_SEARCH_MARGIN)
        return 0;
      if (!outside_bands(clock, reaches - (first - clock_lead(clock)), RELEASE_SEARCH_MARGIN - RELEASE_MARGIN))
        return 0;
    end
    return 1;
  endfunction

  // how long the bench waits before it releases a reset at gate level
  function automatic real release_delay(string port);
`ifdef GLS_RELEASE_UNPLACED
    return 0.0;
`endif
    for (real wait_ns = 0.0; wait_ns < 2.0 * ring_period; wait_ns += 0.05)
      if (release_fits(port, $realtime + wait_ns)) begin
        if (wait_ns > 0.0) begin
          moved_releases++;
          if (wait_ns > moved_most)
            moved_most = wait_ns;
        end
        return wait_ns;
      end
    fatal($sformatf("no time found to release %s", port));
    return 0.0;
  endfunction

  // Outputs move only inside their window. From the core reset's fall at the port until the
  // bound, its clear moves them at any time.
  int window_misses[OUTPUTS] = '{default: 0};

  function automatic void output_moved(output_t index);
    real offset;
    realtime last_edge = output_on_ring[index] ? routed_ring_edge : routed_edge;
    if (!ready || last_edge < 0.0 || core_reset_fall >= 0.0 && $realtime - core_reset_fall <= reset_bound)
      return;
    offset = $realtime - last_edge;
    if (offset > change_from[index] && offset < change_until[index])
      return;
    window_misses[index]++;
    harness_error($sformatf("%s changed %0.3f ns after the netlist's edge, outside %0.3f to %0.3f ns", output_names[index],
                            offset, change_from[index], change_until[index]));
  endfunction

  always @(result_valid or result_start or result_data) output_moved(OUT_RESULT);
  always @(readout_valid or readout_last or readout_data) output_moved(OUT_READOUT);
  always @(scan_out[CORE_SCAN_CHAINS-2:0]) output_moved(OUT_SCAN);
  always @(scan_out[CORE_SCAN_CHAINS-1]) output_moved(OUT_RING_SCAN);
  always @(ring_out) output_moved(OUT_RING);

  // Once the resets have acted, no control or ring output is unknown, and no data output while
  // its valid is high. The readout register loads the FIFO's read data while idle, which is
  // unknown until the SRAM has been written, in the RTL too.
  bit core_known = 0;
  bit ring_known = 0;
  int unknown_samples = 0;

  always @(negedge clk) if (ready) begin
    if (core_known && ($isunknown({result_valid, result_start, readout_valid, readout_last}) ||
                       result_valid === 1'b1 && $isunknown(result_data) ||
                       readout_valid === 1'b1 && $isunknown(readout_data))) begin
      unknown_samples++;
      harness_error($sformatf("unknown output: result %b %b %h, readout %b %b %h", result_valid, result_start, result_data,
                              readout_valid, readout_last, readout_data));
    end
    if (routed_rst_n === 1'b0)
      core_known = 1;
  end

  always @(negedge ring_clk) if (ready) begin
    if (ring_known && $isunknown(ring_out)) begin
      unknown_samples++;
      harness_error("ring_out unknown");
    end
    if (routed_rst_n === 1'b0 && routed_ring_rst_n === 1'b0)
      ring_known = 1;
  end

  final begin
    $display("GLS outputs outside their windows: %0d result, %0d readout, %0d scan, %0d ring scan, %0d ring_out",
             window_misses[OUT_RESULT], window_misses[OUT_READOUT], window_misses[OUT_SCAN], window_misses[OUT_RING_SCAN],
             window_misses[OUT_RING]);
    $display("GLS unknown samples %0d, checks %s", unknown_samples, core_known && ring_known ? "on" : "never on");
    for (int index = 0; index < SYNCHRONIZERS; index++)
      $display("GLS %s: %0d releases of %s checked", synchronizer_instance[index], synchronizer_releases[index],
               synchronizer_port[index]);
    $display("GLS releases moved by the bench: %0d, by %0.2f ns at most", moved_releases, moved_most);
    if (probe_file != 0)
      $fclose(probe_file);
    if (errors == 0 && core_known && ring_known)
      $display("GLS HARNESS PASS");
    else
      $display("GLS HARNESS FAIL %0d errors", errors);
  end

`ifdef GLS_FORCE_GUARD
  `include "force_guard.svh"
`endif

endmodule
