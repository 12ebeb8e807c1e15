module ctp_pe
  import ctp_pkg::*;
(
  input  logic clk,
  input  logic [3:0] register_clk,
  input  logic output_clk,
  input  logic flag_g_clk,
  input  logic load,
  input  logic [7:0] em,
  input  logic [7:0] had,
  input  logic [ET_W-1:0] north,
  input  logic [ET_W-1:0] east,
  input  logic [ET_W-1:0] south,
  input  logic [ET_W-1:0] west,
  input  logic [7:0] operand_a,
  input  logic [7:0] operand_b,
  input  logic [3:0] compare_register,
  input  logic compare_greater,
  input  logic flag_f_load,
  input  logic flag_f_and,
  input  logic out_sum,
  input  logic out_register,
  input  logic out_pass,
  output logic [ET_W-1:0] out_value,
  output logic [ET_W-1:0] r2,
  output logic [ET_W-1:0] r3,
  output logic flag_f,
  output logic flag_g
);

  logic [ET_W-1:0] r0;
  logic [ET_W-1:0] r1;
  logic [ET_W-1:0] source [8];
  logic [ET_W-1:0] a_value;
  logic [ET_W-1:0] b_value;
  logic [ET_W:0] full_sum;
  logic [ET_W-1:0] sum;
  logic [ET_W-1:0] compare_value;
  logic compare;

  // operand select, one-hot from the column control
  assign source[SEL_R0] = r0;
  assign source[SEL_R1] = r1;
  assign source[SEL_R2] = r2;
  assign source[SEL_R3] = r3;
  assign source[SEL_N] = north;
  assign source[SEL_E] = east;
  assign source[SEL_S] = south;
  assign source[SEL_W] = west;

  always_comb begin
    a_value = '0;
    b_value = '0;
    for (int i = 0; i < 8; i++) begin
      a_value = a_value | ({ET_W{operand_a[i]}} & source[i]);
      b_value = b_value | ({ET_W{operand_b[i]}} & source[i]);
    end
  end

  always_comb begin
    compare_value = '0;
    for (int i = 0; i < 4; i++) begin
      compare_value = compare_value | ({ET_W{compare_register[i]}} & source[i]);
    end
  end

  // saturating adder and comparator
  assign full_sum = {1'b0, a_value} + {1'b0, b_value};
  assign sum = full_sum[ET_W] ? ET_W'(ET_MAX) : full_sum[ET_W-1:0];
  assign compare = compare_greater ? (compare_value > b_value) : (compare_value >= b_value);

  // register file, each register on its own column clock
  always_ff @(posedge register_clk[0]) begin
    r0 <= load ? ET_W'(em) : sum;
  end

  always_ff @(posedge register_clk[1]) begin
    r1 <= load ? ET_W'(had) : sum;
  end

  always_ff @(posedge register_clk[2]) begin
    r2 <= sum;
  end

  always_ff @(posedge register_clk[3]) begin
    r3 <= sum;
  end

  always_ff @(posedge output_clk) begin
    out_value <= ({ET_W{out_sum}} & sum) | ({ET_W{out_register}} & compare_value) | ({ET_W{out_pass}} & a_value);
  end

  // flags
  always_ff @(posedge clk) begin
    if (flag_f_load) begin
      flag_f <= compare;
    end else if (flag_f_and) begin
      flag_f <= flag_f && compare;
    end
  end

  always_ff @(posedge flag_g_clk) begin
    flag_g <= compare;
  end

endmodule
