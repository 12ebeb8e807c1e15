module ctp_sort_network
  import ctp_pkg::*;
#(
  parameter int FIRST_LEVEL = 0,
  parameter int LAST_LEVEL = 1
) (
  input  logic [CANDIDATES-1:0][CANDIDATE_W-1:0] data_in,
  output logic [CANDIDATES-1:0][CANDIDATE_W-1:0] data_out
);

  // Batcher odd-even merge sort, descending. Lanes from CANDIDATES up to the
  // next power of two would hold the lowest rank and never move, so every
  // exchange that touches them is left out.
  localparam int LEVELS = LAST_LEVEL - FIRST_LEVEL;

  function automatic int group_of(int level);
    int group;
    group = 0;
    for (int index = 1; index < 8; index++) begin
      if (index * (index + 1) / 2 <= level) begin
        group = index;
      end
    end
    return group;
  endfunction

  function automatic int span_of(int level);
    int group;
    group = group_of(level);
    return (1 << group) >> (level - group * (group + 1) / 2);
  endfunction

  function automatic bit leads_exchange(int level, int lane);
    int block;
    int span;
    int offset;
    block = 1 << group_of(level);
    span = span_of(level);
    offset = span % block;
    return lane >= offset
        && (lane - offset) % (2 * span) < span
        && lane + span < CANDIDATES
        && lane / (2 * block) == (lane + span) / (2 * block);
  endfunction

  for (genvar level = 0; level < LEVELS; level++) begin : levels
    localparam int SPAN = span_of(FIRST_LEVEL + level);

    logic [CANDIDATE_W-1:0] source [CANDIDATES];
    logic [CANDIDATE_W-1:0] result [CANDIDATES];

    for (genvar lane = 0; lane < CANDIDATES; lane++) begin : lane_cells
      if (level == 0) begin : from_input
        assign source[lane] = data_in[lane];
      end else begin : from_level
        assign source[lane] = levels[level-1].result[lane];
      end

      if (leads_exchange(FIRST_LEVEL + level, lane)) begin : exchange
        logic keep;

        ctp_sort_rank u_rank (
          .first(source[lane]),
          .second(source[lane+SPAN]),
          .higher(keep)
        );

        assign result[lane] = keep ? source[lane] : source[lane+SPAN];
        assign result[lane+SPAN] = keep ? source[lane+SPAN] : source[lane];
      end else if (lane < SPAN || !leads_exchange(FIRST_LEVEL + level, lane - SPAN)) begin : idle
        assign result[lane] = source[lane];
      end
    end
  end

  for (genvar lane = 0; lane < CANDIDATES; lane++) begin : outputs
    assign data_out[lane] = levels[LEVELS-1].result[lane];
  end

endmodule
