module ctp_sort_merge
  import ctp_pkg::*;
(
  input  logic [CANDIDATES-1:0][CANDIDATE_W-1:0] first_list,
  input  logic [CANDIDATES-1:0][CANDIDATE_W-1:0] second_list,
  output logic [CANDIDATES-1:0][CANDIDATE_W-1:0] merged
);

  localparam int WIRES = 1 << $clog2(CANDIDATES);
  localparam int HALVINGS = $clog2(WIRES);

  function automatic int round_up(int value, int step);
    return (value + step - 1) / step * step;
  endfunction

  logic [CANDIDATE_W-1:0] folded [WIRES];

  // fold into one bitonic sequence
  // Both lists are padded to WIRES with the lowest rank. Since 2 x CANDIDATES
  // is at least WIRES, every lane of the fold still gets a real candidate.
  for (genvar lane = 0; lane < WIRES; lane++) begin : fold
    if (lane < CANDIDATES && WIRES - 1 - lane < CANDIDATES) begin : pick
      logic keep;

      ctp_sort_rank u_rank (
        .first(first_list[lane]),
        .second(second_list[WIRES-1-lane]),
        .higher(keep)
      );

      assign folded[lane] = keep ? first_list[lane] : second_list[WIRES-1-lane];
    end else if (lane < CANDIDATES) begin : first_only
      assign folded[lane] = first_list[lane];
    end else begin : second_only
      assign folded[lane] = second_list[WIRES-1-lane];
    end
  end

  // half cleaners
  // Only lanes that can still reach the top CANDIDATES are built.
  for (genvar step = 0; step < HALVINGS; step++) begin : halvings
    localparam int SPAN = WIRES >> (step + 1);
    localparam int INPUTS = round_up(CANDIDATES, 2 * SPAN);
    localparam int KEPT = round_up(CANDIDATES, SPAN);

    logic [CANDIDATE_W-1:0] source [INPUTS];
    logic [CANDIDATE_W-1:0] result [KEPT];

    for (genvar lane = 0; lane < INPUTS; lane++) begin : sources
      if (step == 0) begin : from_fold
        assign source[lane] = folded[lane];
      end else begin : from_step
        assign source[lane] = halvings[step-1].result[lane];
      end
    end

    for (genvar lane = 0; lane < KEPT; lane++) begin : lane_cells
      if ((lane & SPAN) == 0) begin : exchange
        logic keep;

        ctp_sort_rank u_rank (
          .first(source[lane]),
          .second(source[lane+SPAN]),
          .higher(keep)
        );

        assign result[lane] = keep ? source[lane] : source[lane+SPAN];

        if (lane + SPAN < KEPT) begin : lower
          assign result[lane+SPAN] = keep ? source[lane+SPAN] : source[lane];
        end
      end
    end
  end

  for (genvar lane = 0; lane < CANDIDATES; lane++) begin : outputs
    assign merged[lane] = halvings[HALVINGS-1].result[lane];
  end

endmodule
