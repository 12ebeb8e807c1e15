module ctp_sequencer
  import ctp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic load,
  input  logic apply_with_event,
  input  logic apply_alone,
  input  logic commit,
  input  logic [TILE_SEGMENT_W-1:0] segment,
  output logic [COLUMNS-1:0][7:0] operand_a,
  output logic [COLUMNS-1:0][7:0] operand_b,
  output logic [COLUMNS-1:0][3:0] compare_register,
  output logic [COLUMNS-1:0] compare_greater,
  output logic [COLUMNS-1:0] flag_f_load,
  output logic [COLUMNS-1:0] flag_f_and,
  output logic [COLUMNS-1:0] flag_g_load,
  output logic [COLUMNS-1:0] out_sum,
  output logic [COLUMNS-1:0] out_register,
  output logic [COLUMNS-1:0] out_pass,
  output logic [COLUMNS-1:0][3:0] register_write,
  output logic [COLUMNS-1:0] output_write,
  output logic [COLUMNS-1:0] halo_take_et,
  output logic code_capture,
  output logic [ET_W-1:0] seed_threshold,
  output logic [ET_W-1:0] isolation_threshold
);

  localparam int PROGRAM_W = STEPS * INSTRUCTION_W;
  localparam int INDEX_W = $clog2(STEPS);
  localparam int SEED_LSB = PROGRAM_W;
  localparam int ISOLATION_LSB = PROGRAM_W + ET_W;

  logic commit_seen;
  logic armed;
  logic pending;
  logic switch_at_load;
  logic switch_alone;
  logic shadow_write;
  logic shadow_clk;
  logic [PROGRAM_W-1:0] program_shadow;
  logic [ET_W-1:0] seed_shadow;
  logic [ET_W-1:0] isolation_shadow;
  logic running;
  logic [INDEX_W-1:0] fetch_index;
  logic last_step;
  logic load_seen;
  logic [INSTRUCTION_W-1:0] first_word;
  logic [INSTRUCTION_W-1:0] step_word;

  typedef struct packed {
    logic [7:0] operand_a;
    logic [7:0] operand_b;
    logic [3:0] compare_register;
    logic compare_greater;
    logic flag_f_load;
    logic flag_f_and;
    logic flag_g_load;
    logic out_sum;
    logic out_register;
    logic out_pass;
    logic [3:0] register_write;
    logic output_write;
    logic halo_take_et;
  } control_t;

  control_t next_control;
  control_t control [COLUMNS];

  function automatic control_t decode(instruction_t word);
    control_t result;
    result.operand_a = 8'(1) << word.a_sel;
    result.operand_b = 8'(1) << word.b_sel;
    result.compare_register = 4'(1) << word.c_reg;
    result.compare_greater = word.cmp_gt;
    result.flag_f_load = (word.flag_op == FLAG_F_LOAD);
    result.flag_f_and = (word.flag_op == FLAG_F_AND);
    result.flag_g_load = (word.flag_op == FLAG_G_LOAD);
    result.out_sum = (word.out == OUT_SUM);
    result.out_register = (word.out == OUT_REG);
    result.out_pass = (word.out == OUT_PASS);
    result.register_write = word.wr ? (4'(1) << word.dst) : 4'b0000;
    result.output_write = (word.out != OUT_HOLD);
    result.halo_take_et = (word.out == OUT_SUM) || (word.out == OUT_REG) || ((word.out == OUT_PASS) && !word.a_sel[2]);
    return result;
  endfunction

  // configuration switch, once a commit
  assign switch_at_load = pending && load;
  assign switch_alone = armed && apply_alone;
  assign shadow_write = switch_at_load || switch_alone;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_seen <= 1'b0;
      armed <= 1'b0;
      pending <= 1'b0;
    end else begin
      commit_seen <= commit;
      armed <= commit && !shadow_write && (armed || !commit_seen);
      pending <= commit && !load && (pending || (armed && apply_with_event));
    end
  end

  // shadow configuration
  // The gate also opens during the reset. A two-state simulation that starts in
  // reset sees no edge of rst_n, and the defaults would never load.
  ctp_clock_gate u_shadow_gate (
    .clk(clk),
    .enable(shadow_write || !rst_n),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      program_shadow <= DEFAULT_PROGRAM;
      seed_shadow <= DEFAULT_SEED_THRESHOLD;
      isolation_shadow <= DEFAULT_ISOLATION_THRESHOLD;
    end else begin
      program_shadow <= segment[PROGRAM_W-1:0];
      seed_shadow <= segment[SEED_LSB +: ET_W];
      isolation_shadow <= segment[ISOLATION_LSB +: ET_W];
    end
  end

  // thresholds of the event in the array
  // Copied one edge after the load, because the codes of the previous event are
  // formed at that edge with its own thresholds.
  logic threshold_clk;

  ctp_clock_gate u_threshold_gate (
    .clk(clk),
    .enable(load_seen),
    .test_enable(scan_en),
    .gated_clk(threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    seed_threshold <= seed_shadow;
    isolation_threshold <= isolation_shadow;
  end

  // step counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      fetch_index <= '0;
      last_step <= 1'b0;
      code_capture <= 1'b0;
      load_seen <= 1'b0;
    end else begin
      if (load) begin
        running <= 1'b1;
        fetch_index <= INDEX_W'(1);
      end else if (running) begin
        running <= (fetch_index != INDEX_W'(STEPS - 1));
        fetch_index <= fetch_index + INDEX_W'(1);
      end
      last_step <= running && !load && (fetch_index == INDEX_W'(STEPS - 1));
      code_capture <= last_step;
      load_seen <= load;
    end
  end

  // fetch and decode
  // Word 0 is fetched at the load edge itself, so a switch at this load takes
  // it from the ring segment, which the shadow receives at the same edge. Both
  // words are decoded ahead and the late load picks one of them.
  assign first_word = pending ? segment[INSTRUCTION_W-1:0] : program_shadow[INSTRUCTION_W-1:0];
  assign step_word = running ? program_shadow[fetch_index*INSTRUCTION_W +: INSTRUCTION_W] : '0;
  assign next_control = load ? decode(instruction_t'(first_word)) : decode(instruction_t'(step_word));

  // column control registers
  // Every column keeps its own copy to bound the fan-out into the array.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        control[c] <= '0;
      end else begin
        control[c] <= next_control;
      end
    end

    assign operand_a[c] = control[c].operand_a;
    assign operand_b[c] = control[c].operand_b;
    assign compare_register[c] = control[c].compare_register;
    assign compare_greater[c] = control[c].compare_greater;
    assign flag_f_load[c] = control[c].flag_f_load;
    assign flag_f_and[c] = control[c].flag_f_and;
    assign flag_g_load[c] = control[c].flag_g_load;
    assign out_sum[c] = control[c].out_sum;
    assign out_register[c] = control[c].out_register;
    assign out_pass[c] = control[c].out_pass;
    assign register_write[c] = control[c].register_write;
    assign output_write[c] = control[c].output_write;
    assign halo_take_et[c] = control[c].halo_take_et;
  end

  // in func the program shadow moves only at a load or at an apply without an event; in shift
  // every clock gate is open and every flip-flop takes scan data, so the property is off at the
  // edges where scan_en is 1 and does not judge, at the first edge after, a change that a shift
  // edge made
  // verilator lint_off SYNCASYNCNET
  shadow_load_only : assert property (@(posedge clk) disable iff (!rst_n || scan_en) $changed(program_shadow) |-> $past(load || apply_alone || scan_en));
  // verilator lint_on SYNCASYNCNET

endmodule
