module ctp_sort_rank
  import ctp_pkg::*;
(
  input  logic [CANDIDATE_W-1:0] first,
  input  logic [CANDIDATE_W-1:0] second,
  output logic higher
);

  // higher Et first, then the lower position
  localparam int KEY_W = ET_W + POSITION_W;
  localparam int LEVELS = $clog2(KEY_W);
  localparam int LEAVES = 1 << LEVELS;

  logic [KEY_W-1:0] first_key;
  logic [KEY_W-1:0] second_key;
  logic unused_flags;

  assign first_key = {first[ET_W-1:0], ~first[CANDIDATE_W-1 -: POSITION_W]};
  assign second_key = {second[ET_W-1:0], ~second[CANDIDATE_W-1 -: POSITION_W]};
  assign unused_flags = ^{first[CODE_W-1:ET_W], second[CODE_W-1:ET_W]};

  // The compare is written as a tree of bit groups, since synthesis maps a
  // plain magnitude compare to a ripple chain that sets the sort's cycle.
  // Each group tells whether the first key is greater over its bits, and
  // whether the two are equal there. Padding bits below the key are equal.
  logic [LEAVES-1:0] greater [LEVELS+1];
  logic [LEAVES-1:0] equal [LEVELS+1];

  assign greater[0] = {first_key & ~second_key, {(LEAVES - KEY_W){1'b0}}};
  assign equal[0] = {~(first_key ^ second_key), {(LEAVES - KEY_W){1'b1}}};

  for (genvar level = 0; level < LEVELS; level++) begin : tree
    for (genvar group = 0; group < (LEAVES >> (level + 1)); group++) begin : groups
      assign greater[level+1][group] = greater[level][2*group+1]
          | (equal[level][2*group+1] & greater[level][2*group]);
      assign equal[level+1][group] = equal[level][2*group+1] & equal[level][2*group];
    end
    for (genvar group = LEAVES >> (level + 1); group < LEAVES; group++) begin : unused
      assign greater[level+1][group] = 1'b0;
      assign equal[level+1][group] = 1'b0;
    end
  end

  assign higher = greater[LEVELS][0];

endmodule
