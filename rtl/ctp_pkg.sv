`ifndef CTP_COLUMNS
`define CTP_COLUMNS 7
`endif

package ctp_pkg;

  // array size
  localparam int COLUMNS = `CTP_COLUMNS;
  localparam int ROWS = 4;
  localparam int TOWERS = ROWS * COLUMNS;
  localparam int GRID_COLUMNS = COLUMNS + 2;
  localparam int GRID_ROWS = ROWS + 2;
  localparam int GRID_TOWERS = GRID_ROWS * GRID_COLUMNS;
  localparam int HALO_TOWERS = GRID_TOWERS - TOWERS;

  // input beats
  localparam int BEATS = 4;
  localparam int TOWER_W = 16;
  localparam int EVENT_W = GRID_TOWERS * TOWER_W;
  localparam int BEAT_W = EVENT_W / BEATS;

  // datapath and codes
  localparam int ET_W = 10;
  localparam int ET_MAX = (1 << ET_W) - 1;
  localparam int CODE_W = 13;
  localparam int CODE_BEAT_W = TOWERS * CODE_W / BEATS;

  // record
  localparam int POSITION_W = $clog2(TOWERS);
  localparam int CANDIDATES = COLUMNS;
  localparam int CANDIDATE_W = CODE_W + POSITION_W;
  localparam int TOTAL_W = $clog2(TOWERS * 510 + 1);
  localparam int TAG_W = 2;
  localparam int RECORD_USED_W = CANDIDATES * CANDIDATE_W + TOTAL_W + TAG_W;
  localparam int RECORD_W = (RECORD_USED_W + 31) / 32 * 32;
  localparam int RESULT_BEAT_W = RECORD_W / BEATS;

  // events and buffers
  localparam int EVENT_NUMBER_W = 12;
  localparam int BUFFER_RECORD_W = (RECORD_USED_W + EVENT_NUMBER_W + 31) / 32 * 32;
  localparam int WORDS = BUFFER_RECORD_W / 32;
  localparam int BUFFER_DEPTH = 256;
  localparam int BUFFER_ADDRESS_W = 8;
  localparam int ACCEPT_QUEUE_DEPTH = 8;
  localparam int COUNTER_W = 16;

  // microinstruction
  localparam int STEPS = 16;
  localparam int INSTRUCTION_W = 16;

  typedef enum logic [2:0] {
    SEL_R0 = 3'd0,
    SEL_R1 = 3'd1,
    SEL_R2 = 3'd2,
    SEL_R3 = 3'd3,
    SEL_N = 3'd4,
    SEL_E = 3'd5,
    SEL_S = 3'd6,
    SEL_W = 3'd7
  } operand_sel_t;

  typedef enum logic [1:0] {
    FLAG_NONE = 2'd0,
    FLAG_F_LOAD = 2'd1,
    FLAG_F_AND = 2'd2,
    FLAG_G_LOAD = 2'd3
  } flag_op_t;

  typedef enum logic [1:0] {
    OUT_HOLD = 2'd0,
    OUT_SUM = 2'd1,
    OUT_REG = 2'd2,
    OUT_PASS = 2'd3
  } out_sel_t;

  typedef struct packed {
    logic [1:0] out;
    logic cmp_gt;
    logic [1:0] flag_op;
    logic [1:0] c_reg;
    logic wr;
    logic [1:0] dst;
    logic [2:0] b_sel;
    logic [2:0] a_sel;
  } instruction_t;

  // default configuration
  localparam logic [STEPS*INSTRUCTION_W-1:0] DEFAULT_PROGRAM = {
    16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000,
    16'h33FB, 16'h33EB, 16'hC006, 16'h93FB, 16'h13AA,
    16'hF23C, 16'h33F7, 16'h13AA, 16'h0BA1, 16'h7948
  };
  localparam logic [ET_W-1:0] DEFAULT_SEED_THRESHOLD = 10'd10;
  localparam logic [ET_W-1:0] DEFAULT_ISOLATION_THRESHOLD = 10'd40;

  // ring segments
  localparam int TILE_SEGMENT_W = STEPS * INSTRUCTION_W + 2 * ET_W;
  localparam int TOP_CONFIG_W = GRID_TOWERS + 1;
  localparam int STATUS_W = 1 + 2 * EVENT_NUMBER_W + 3 * COUNTER_W;
  localparam int RING_W = TOP_CONFIG_W + 4 * TILE_SEGMENT_W + STATUS_W;

  // scan chains
  localparam int TILE_SCAN_CHAINS = 5;
  localparam int CORE_SCAN_CHAINS = 21;

endpackage
