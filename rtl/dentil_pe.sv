// One processing element: operand select (S0), multiply and ALU (S1), accumulate (S2),
// then round, saturate and switch into the four output registers (S3).
// Every stage reads the same registered control word, control_q, which holds the
// selected context (or the BIST control during a sweep) and the stall. The stall freezes
// the datapath but not the contexts, control_q or the signature register.
module dentil_pe
  import dentil_pkg::*;
#(
  parameter int ROW = 0
) (
  input  logic clk,
  input  logic rst_n,

  input  logic cfg_valid_b,
  input  logic [CONFIG_WIDTH-1:0] cfg_data_b,
  input  logic stall_b,
  input  logic [1:0] ctx_sel_b,
  input  logic bist_en_b,
  input  logic capture_b,
  input  logic [PATTERN_WIDTH-1:0] pattern_b,
  input  logic inject_b,
  input  logic [2:0] col_id_b,

  input  logic [LINK_WIDTH-1:0] west_data_in,
  input  logic [LINK_WIDTH-1:0] west_ft_in,
  input  logic [LINK_WIDTH-1:0] east_data_in,
  input  logic [LINK_WIDTH-1:0] east_ft_in,
  input  logic [LINK_WIDTH-1:0] north_in,
  input  logic [LINK_WIDTH-1:0] south_in,

  output logic [LINK_WIDTH-1:0] out_east,
  output logic [LINK_WIDTH-1:0] out_west,
  output logic [LINK_WIDTH-1:0] out_north,
  output logic [LINK_WIDTH-1:0] out_south,
  output logic [SIGNATURE_WIDTH-1:0] signature
);

  localparam logic signed [DATA_WIDTH-1:0] MAX_VALUE = 16'sh7FFF;
  localparam logic signed [DATA_WIDTH-1:0] MIN_VALUE = 16'sh8000;
  localparam int FRACTION_BITS = 15;

  config_word_t config_word;
  logic context_write;
  context_t contexts [NUM_CONTEXTS];
  context_t bist_fields;
  pe_control_t control_q;
  context_t control;

  logic [LINK_WIDTH-1:0] west_link;
  logic [LINK_WIDTH-1:0] east_link;
  logic [LINK_WIDTH-1:0] north_link;
  logic [LINK_WIDTH-1:0] south_link;

  logic [DATA_WIDTH-1:0] register_file [REGISTER_FILE_DEPTH];
  logic [LINK_WIDTH-1:0] source_a;
  logic [LINK_WIDTH-1:0] source_b;
  logic fire;
  logic signed [DATA_WIDTH-1:0] operand_a;
  logic signed [DATA_WIDTH-1:0] operand_b;
  logic valid0;
  logic bist_exit;

  logic signed [DATA_WIDTH-1:0] alu_value;
  logic signed [PRODUCT_WIDTH-1:0] product;
  logic signed [DATA_WIDTH-1:0] alu_result;
  logic valid1;

  logic signed [ACCUMULATOR_WIDTH-1:0] product_extended;
  logic signed [ACCUMULATOR_WIDTH-1:0] alu_shifted;
  logic signed [ACCUMULATOR_WIDTH-1:0] accumulate_base;
  logic signed [ACCUMULATOR_WIDTH-1:0] accumulate_addend;
  logic signed [ACCUMULATOR_WIDTH-1:0] accumulate_sum;
  logic restart;
  logic last;
  logic signed [ACCUMULATOR_WIDTH-1:0] accumulator;
  logic [COUNT_WIDTH-1:0] count;
  logic valid2;

  logic signed [ACCUMULATOR_WIDTH-FRACTION_BITS:0] rounded;
  logic signed [DATA_WIDTH-1:0] result;
  logic [LINK_WIDTH-1:0] result_link;
  logic [LINK_WIDTH-1:0] alu_link;
  logic [LINK_WIDTH-1:0] next_east;
  logic [LINK_WIDTH-1:0] next_west;
  logic [LINK_WIDTH-1:0] next_north;
  logic [LINK_WIDTH-1:0] next_south;

  logic [SIGNATURE_WIDTH-1:0] misr_input;

  // Context write
  assign config_word = cfg_data_b;
  assign context_write = cfg_valid_b && config_word.column == col_id_b && config_word.row == 2'(ROW);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < NUM_CONTEXTS; index++) begin
        contexts[index] <= '0;
      end
    end else if (context_write) begin
      contexts[config_word.context_index] <= config_word.fields;
    end
  end

  // BIST control word
  always_comb begin
    bist_fields = '0;
    bist_fields.imm = pattern_b[15:0];
    bist_fields.src_a = pattern_b[18:16];
    bist_fields.rf_a = pattern_b[20:19];
    bist_fields.src_b = pattern_b[23:21];
    bist_fields.rf_b = pattern_b[25:24];
    bist_fields.alu_op = pattern_b[29:26];
    bist_fields.acc_mode = pattern_b[31:30];
    bist_fields.sel_east = SEL_RESULT;
    bist_fields.sel_west = SEL_ALU;
    bist_fields.sel_north = {pattern_b[0], pattern_b[5], pattern_b[10]};
    bist_fields.sel_south = {pattern_b[3], pattern_b[8], pattern_b[13]};
    bist_fields.rf_we = 1'b1;
    bist_fields.rf_wi = pattern_b[1:0] ^ pattern_b[17:16];
    bist_fields.rf_wsrc = pattern_b[4];
  end

  // Control register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_q <= '0;
      control_q.stall <= 1'b1;
    end else begin
      control_q.stall <= stall_b;
      control_q.bist <= bist_en_b;
      control_q.capture <= capture_b;
      control_q.inject <= inject_b;
      control_q.fields <= bist_en_b ? bist_fields : contexts[ctx_sel_b];
    end
  end

  assign control = control_q.fields;

  // Link inputs
  // In a sweep some pattern links are invalid now and then, so that stuck valid bits show.
  always_comb begin
    if (control_q.bist) begin
      west_link = {~(pattern_b[2] & pattern_b[7]), pattern_b[15:0]};
      east_link = {~(pattern_b[18] & pattern_b[23]), pattern_b[31:16]};
      north_link = {1'b1, pattern_b[7:0], pattern_b[15:8]};
      south_link = {~(pattern_b[11] & pattern_b[29]), ~pattern_b[15:0]};
    end else begin
      west_link = control.west_ft ? west_ft_in : west_data_in;
      east_link = control.east_ft ? east_ft_in : east_data_in;
      north_link = north_in;
      south_link = south_in;
    end
  end

  // S0 operand select
  always_comb begin
    case (control.src_a)
      SRC_WEST: source_a = west_link;
      SRC_EAST: source_a = east_link;
      SRC_NORTH: source_a = north_link;
      SRC_SOUTH: source_a = south_link;
      SRC_REGISTER: source_a = {1'b1, register_file[control.rf_a]};
      SRC_IMMEDIATE: source_a = {1'b1, control.imm};
      default: source_a = {1'b1, 16'h0000};
    endcase
  end

  always_comb begin
    case (control.src_b)
      SRC_WEST: source_b = west_link;
      SRC_EAST: source_b = east_link;
      SRC_NORTH: source_b = north_link;
      SRC_SOUTH: source_b = south_link;
      SRC_REGISTER: source_b = {1'b1, register_file[control.rf_b]};
      SRC_IMMEDIATE: source_b = {1'b1, control.imm};
      default: source_b = {1'b1, 16'h0000};
    endcase
  end

  assign fire = source_a[LINK_VALID] & source_b[LINK_VALID];

  // Sweep exit
  // The last BIST edge clears every valid bit, so no sweep result reaches the next kernel.
  assign bist_exit = control_q.bist & ~bist_en_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a <= '0;
      operand_b <= '0;
      valid0 <= 1'b0;
    end else if (!control_q.stall) begin
      if (fire) begin
        operand_a <= source_a[DATA_WIDTH-1:0];
        operand_b <= source_b[DATA_WIDTH-1:0];
      end
      valid0 <= fire & ~bist_exit;
    end
  end

  // S1 multiply and ALU
  dentil_pe_alu u_alu (
    .op(control.alu_op),
    .a(operand_a),
    .b(operand_b),
    .result(alu_value)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
      alu_result <= '0;
      valid1 <= 1'b0;
    end else if (!control_q.stall) begin
      if (valid0) begin
        product <= operand_a * operand_b;
        alu_result <= alu_value;
      end
      valid1 <= valid0 & ~bist_exit;
    end
  end

  // S2 accumulate
  assign product_extended = {{(ACCUMULATOR_WIDTH-PRODUCT_WIDTH){product[PRODUCT_WIDTH-1]}}, product};
  assign alu_shifted = {{(ACCUMULATOR_WIDTH-DATA_WIDTH-FRACTION_BITS){alu_result[DATA_WIDTH-1]}}, alu_result, {FRACTION_BITS{1'b0}}};
  assign restart = control.acc_period != '0 && count == '0;
  assign last = control.acc_period == '0 || count == control.acc_period - 1'b1;

  always_comb begin
    accumulate_base = accumulator;
    accumulate_addend = product_extended;
    case (control.acc_mode)
      ACC_MAC: begin
        if (restart) begin
          accumulate_base = '0;
        end
      end
      ACC_ADD: accumulate_base = alu_shifted;
      ACC_LOAD: begin
        accumulate_base = alu_shifted;
        accumulate_addend = '0;
      end
      default: ;
    endcase
  end

  assign accumulate_sum = accumulate_base + accumulate_addend;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      count <= '0;
      valid2 <= 1'b0;
    end else if (!control_q.stall) begin
      if (valid1) begin
        if (control.acc_mode != ACC_HOLD) begin
          accumulator <= accumulate_sum;
        end
        count <= last ? '0 : count + 1'b1;
      end
      valid2 <= valid1 && (!control.emit_last || last) && !bist_exit;
    end
  end

  // S3 round half up and saturate
  // Adding half an LSB and shifting equals adding bit 14 after the shift
  assign rounded = {accumulator[ACCUMULATOR_WIDTH-1], accumulator[ACCUMULATOR_WIDTH-1:FRACTION_BITS]} + {25'h0, accumulator[FRACTION_BITS-1]};

  always_comb begin
    if (rounded > 26'sd32767) begin
      result = MAX_VALUE;
    end else if (rounded < -26'sd32768) begin
      result = MIN_VALUE;
    end else begin
      result = rounded[DATA_WIDTH-1:0];
    end
  end

  // S3 switch
  function automatic logic [LINK_WIDTH-1:0] switch_output(
    input logic [2:0] select,
    input logic [LINK_WIDTH-1:0] result_choice,
    input logic [LINK_WIDTH-1:0] alu_choice,
    input logic [LINK_WIDTH-1:0] west,
    input logic [LINK_WIDTH-1:0] east,
    input logic [LINK_WIDTH-1:0] north,
    input logic [LINK_WIDTH-1:0] south
  );
    case (select)
      SEL_RESULT: return result_choice;
      SEL_ALU: return alu_choice;
      SEL_WEST: return west;
      SEL_EAST: return east;
      SEL_NORTH: return north;
      SEL_SOUTH: return south;
      default: return '0;
    endcase
  endfunction

  assign result_link = {valid2, result};
  assign alu_link = {valid1, alu_result};
  assign next_east = switch_output(control.sel_east, result_link, alu_link, west_link, east_link, north_link, south_link);
  assign next_west = switch_output(control.sel_west, result_link, alu_link, west_link, east_link, north_link, south_link);
  assign next_north = switch_output(control.sel_north, result_link, alu_link, west_link, east_link, north_link, south_link);
  assign next_south = switch_output(control.sel_south, result_link, alu_link, west_link, east_link, north_link, south_link);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_east <= '0;
      out_west <= '0;
      out_north <= '0;
      out_south <= '0;
    end else if (!control_q.stall) begin
      out_east <= {next_east[LINK_VALID] & ~bist_exit, next_east[DATA_WIDTH-1:0]};
      out_west <= {next_west[LINK_VALID] & ~bist_exit, next_west[DATA_WIDTH-1:0]};
      out_north <= {next_north[LINK_VALID] & ~bist_exit, next_north[DATA_WIDTH-1:0]};
      out_south <= {next_south[LINK_VALID] & ~bist_exit, next_south[DATA_WIDTH-1:0]};
    end
  end

  // S3 register file write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < REGISTER_FILE_DEPTH; index++) begin
        register_file[index] <= '0;
      end
    end else if (!control_q.stall && control.rf_we) begin
      if (!control.rf_wsrc && valid1) begin
        register_file[control.rf_wi] <= alu_result;
      end
      if (control.rf_wsrc && valid2) begin
        register_file[control.rf_wi] <= result;
      end
    end
  end

  // Signature register
  // The whole accumulator is folded in, because its low bits reach the outputs only through
  // rounding carries, which a short sweep seldom makes.
  assign misr_input = out_east[DATA_WIDTH-1:0] ^ out_west[DATA_WIDTH-1:0] ^ out_north[DATA_WIDTH-1:0] ^ out_south[DATA_WIDTH-1:0]
                    ^ {12'h000, out_east[LINK_VALID], out_west[LINK_VALID], out_north[LINK_VALID], out_south[LINK_VALID]}
                    ^ accumulator[15:0] ^ accumulator[31:16] ^ {8'h00, accumulator[39:32]}
                    ^ {15'h0000, control_q.inject};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      signature <= '0;
    end else if (!control_q.bist) begin
      signature <= '0;
    end else if (control_q.capture) begin
      signature <= {signature[SIGNATURE_WIDTH-2:0], 1'b0} ^ (signature[SIGNATURE_WIDTH-1] ? MISR_POLYNOMIAL : 16'h0000) ^ misr_input;
    end
  end

endmodule
