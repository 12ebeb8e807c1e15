module ctp_halo
  import ctp_pkg::*;
(
  input  logic et_clk,
  input  logic output_clk,
  input  logic [7:0] em,
  input  logic [7:0] had,
  input  logic [ET_W-1:0] north,
  input  logic [ET_W-1:0] east,
  input  logic [ET_W-1:0] south,
  input  logic [ET_W-1:0] west,
  input  logic [3:0] operand_direction,
  input  logic take_et,
  output logic [ET_W-1:0] out_value
);

  logic [ET_W-1:0] et;
  logic [ET_W-1:0] passed;

  // tower et at the load
  always_ff @(posedge et_clk) begin
    et <= ET_W'(em) + ET_W'(had);
  end

  // pass from a neighbour, directions in the order n, e, s, w
  assign passed = ({ET_W{operand_direction[0]}} & north) | ({ET_W{operand_direction[1]}} & east) | ({ET_W{operand_direction[2]}} & south) | ({ET_W{operand_direction[3]}} & west);

  always_ff @(posedge output_clk) begin
    out_value <= take_et ? et : passed;
  end

endmodule
