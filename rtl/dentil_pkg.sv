// Shared constants, configuration word layout and operation codes
package dentil_pkg;

  // Not every unit uses every constant
  /* verilator lint_off UNUSEDPARAM */

  // Array size
  // Every level takes its PE_ROWS from here, so the hardened tile is never instantiated with an override.
  localparam int ARRAY_ROWS = 4;
  localparam int NUM_COLUMNS = 6;
  localparam int NUM_LOGICAL_COLUMNS = 5;
  localparam int DATA_WIDTH = 16;
  localparam int LINK_WIDTH = 17;
  localparam int LINK_VALID = 16;
  localparam int PRODUCT_WIDTH = 32;
  localparam int ACCUMULATOR_WIDTH = 40;
  localparam int CONFIG_WIDTH = 64;
  localparam int CONTEXT_WIDTH = 57;
  localparam int NUM_CONTEXTS = 4;
  localparam int REGISTER_FILE_DEPTH = 4;
  localparam int COUNT_WIDTH = 6;
  localparam int SIGNATURE_WIDTH = 16;
  localparam int PATTERN_WIDTH = 32;
  localparam int SCAN_CHAINS = 4;

  // Configuration word fields (lsb and width)
  localparam int CFG_COLUMN_LSB = 61;
  localparam int CFG_COLUMN_WIDTH = 3;
  localparam int CFG_ROW_LSB = 59;
  localparam int CFG_ROW_WIDTH = 2;
  localparam int CFG_CONTEXT_LSB = 57;
  localparam int CFG_CONTEXT_WIDTH = 2;
  localparam int CFG_EAST_FT = 56;
  localparam int CFG_WEST_FT = 55;
  localparam int CFG_EMIT_LAST = 54;
  localparam int CFG_ACC_PERIOD_LSB = 48;
  localparam int CFG_ACC_PERIOD_WIDTH = 6;
  localparam int CFG_RF_WSRC = 47;
  localparam int CFG_RF_WI_LSB = 45;
  localparam int CFG_RF_WE = 44;
  localparam int CFG_SEL_SOUTH_LSB = 41;
  localparam int CFG_SEL_NORTH_LSB = 38;
  localparam int CFG_SEL_WEST_LSB = 35;
  localparam int CFG_SEL_EAST_LSB = 32;
  localparam int CFG_ACC_MODE_LSB = 30;
  localparam int CFG_ALU_OP_LSB = 26;
  localparam int CFG_RF_B_LSB = 24;
  localparam int CFG_SRC_B_LSB = 21;
  localparam int CFG_RF_A_LSB = 19;
  localparam int CFG_SRC_A_LSB = 16;
  localparam int CFG_IMM_LSB = 0;

  // Context fields, bits 56:0 of the configuration word
  typedef struct packed {
    logic east_ft;
    logic west_ft;
    logic emit_last;
    logic [5:0] acc_period;
    logic rf_wsrc;
    logic [1:0] rf_wi;
    logic rf_we;
    logic [2:0] sel_south;
    logic [2:0] sel_north;
    logic [2:0] sel_west;
    logic [2:0] sel_east;
    logic [1:0] acc_mode;
    logic [3:0] alu_op;
    logic [1:0] rf_b;
    logic [2:0] src_b;
    logic [1:0] rf_a;
    logic [2:0] src_a;
    logic [15:0] imm;
  } context_t;

  typedef struct packed {
    logic [2:0] column;
    logic [1:0] row;
    logic [1:0] context_index;
    context_t fields;
  } config_word_t;

  // Registered controls of one PE
  typedef struct packed {
    logic stall;
    logic bist;
    logic capture;
    logic inject;
    context_t fields;
  } pe_control_t;

  // Operand sources
  localparam logic [2:0] SRC_ZERO = 3'd0;
  localparam logic [2:0] SRC_WEST = 3'd1;
  localparam logic [2:0] SRC_EAST = 3'd2;
  localparam logic [2:0] SRC_NORTH = 3'd3;
  localparam logic [2:0] SRC_SOUTH = 3'd4;
  localparam logic [2:0] SRC_REGISTER = 3'd5;
  localparam logic [2:0] SRC_IMMEDIATE = 3'd6;
  localparam logic [2:0] SRC_ZERO_HIGH = 3'd7;

  // Output selects
  localparam logic [2:0] SEL_ZERO = 3'd0;
  localparam logic [2:0] SEL_RESULT = 3'd1;
  localparam logic [2:0] SEL_ALU = 3'd2;
  localparam logic [2:0] SEL_WEST = 3'd3;
  localparam logic [2:0] SEL_EAST = 3'd4;
  localparam logic [2:0] SEL_NORTH = 3'd5;
  localparam logic [2:0] SEL_SOUTH = 3'd6;
  localparam logic [2:0] SEL_ZERO_HIGH = 3'd7;

  // ALU operations
  localparam logic [3:0] ALU_PASS_A = 4'd0;
  localparam logic [3:0] ALU_PASS_B = 4'd1;
  localparam logic [3:0] ALU_ADD_SATURATE = 4'd2;
  localparam logic [3:0] ALU_SUB_SATURATE = 4'd3;
  localparam logic [3:0] ALU_ADD_WRAP = 4'd4;
  localparam logic [3:0] ALU_SUB_WRAP = 4'd5;
  localparam logic [3:0] ALU_AND = 4'd6;
  localparam logic [3:0] ALU_OR = 4'd7;
  localparam logic [3:0] ALU_XOR = 4'd8;
  localparam logic [3:0] ALU_MIN = 4'd9;
  localparam logic [3:0] ALU_MAX = 4'd10;
  localparam logic [3:0] ALU_ABS = 4'd11;
  localparam logic [3:0] ALU_NEGATE = 4'd12;
  localparam logic [3:0] ALU_SHIFT_RIGHT = 4'd13;
  localparam logic [3:0] ALU_SHIFT_LEFT = 4'd14;
  localparam logic [3:0] ALU_NOT = 4'd15;

  // Accumulator modes
  localparam logic [1:0] ACC_HOLD = 2'd0;
  localparam logic [1:0] ACC_MAC = 2'd1;
  localparam logic [1:0] ACC_ADD = 2'd2;
  localparam logic [1:0] ACC_LOAD = 2'd3;

  // Signature register and pattern generator polynomials
  localparam logic [15:0] MISR_POLYNOMIAL = 16'h002D;
  localparam logic [31:0] BIST_LFSR_TAPS = 32'h8020_0003;

  /* verilator lint_on UNUSEDPARAM */

endpackage
