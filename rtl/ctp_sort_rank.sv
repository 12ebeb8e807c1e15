module ctp_sort_rank
  import ctp_pkg::*;
(
  input  logic [CANDIDATE_W-1:0] first,
  input  logic [CANDIDATE_W-1:0] second,
  output logic higher
);

  // higher Et first, then the lower position
  logic [ET_W+POSITION_W-1:0] first_key;
  logic [ET_W+POSITION_W-1:0] second_key;
  logic unused_flags;

  assign first_key = {first[ET_W-1:0], ~first[CANDIDATE_W-1 -: POSITION_W]};
  assign second_key = {second[ET_W-1:0], ~second[CANDIDATE_W-1 -: POSITION_W]};
  assign higher = first_key > second_key;
  assign unused_flags = ^{first[CODE_W-1:ET_W], second[CODE_W-1:ET_W]};

endmodule
