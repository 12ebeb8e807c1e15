module ctp_sort_merge
  import ctp_pkg::*;
(
  input  logic [CANDIDATES-1:0][CANDIDATE_W-1:0] first_list,
  input  logic [CANDIDATES-1:0][CANDIDATE_W-1:0] second_list,
  output logic [CANDIDATES-1:0][CANDIDATE_W-1:0] merged
);

  // Merge by rank, so that the top list loop holds one level of compares
  // and one select instead of a chain of compare-exchange stages. Both lists
  // come in descending order, so first_list[i] lands in lane i plus the
  // number of second_list entries that rank above it, and second_list[j] in
  // lane j plus the number of first_list entries that rank above it. Only
  // pairs with i + j below CANDIDATES can decide a lane that is kept.
  logic first_higher [CANDIDATES][CANDIDATES];

  for (genvar first = 0; first < CANDIDATES; first++) begin : compares
    for (genvar second = 0; second < CANDIDATES; second++) begin : pairs
      if (first + second < CANDIDATES) begin : used
        ctp_sort_rank u_rank (
          .first(first_list[first]),
          .second(second_list[second]),
          .higher(first_higher[first][second])
        );
      end else begin : unused
        assign first_higher[first][second] = 1'b1;
      end
    end
  end

  // lane selects
  // first_list[i] sits below exactly m entries of second_list when it loses
  // to entry m - 1 and beats entry m, and second_list[j] below exactly m
  // entries of first_list when entry m - 1 beats it and entry m does not.
  logic take_first [CANDIDATES][CANDIDATES];
  logic take_second [CANDIDATES][CANDIDATES];

  for (genvar lane = 0; lane < CANDIDATES; lane++) begin : selects
    for (genvar index = 0; index <= lane; index++) begin : sources
      localparam int ABOVE = lane - index;

      if (ABOVE == 0) begin : top
        assign take_first[lane][index] = first_higher[index][0];
        assign take_second[lane][index] = !first_higher[0][index];
      end else begin : below
        assign take_first[lane][index] = !first_higher[index][ABOVE-1] && first_higher[index][ABOVE];
        assign take_second[lane][index] = first_higher[ABOVE-1][index] && !first_higher[ABOVE][index];
      end
    end

    for (genvar index = lane + 1; index < CANDIDATES; index++) begin : never
      assign take_first[lane][index] = 1'b0;
      assign take_second[lane][index] = 1'b0;
    end
  end

  // lane multiplexers
  always_comb begin
    for (int lane = 0; lane < CANDIDATES; lane++) begin
      merged[lane] = '0;
      for (int index = 0; index < CANDIDATES; index++) begin
        merged[lane] = merged[lane]
            | (first_list[index] & {CANDIDATE_W{take_first[lane][index]}})
            | (second_list[index] & {CANDIDATE_W{take_second[lane][index]}});
      end
    end
  end

endmodule
