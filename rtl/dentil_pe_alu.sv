// PE arithmetic and logic unit, Q1.15 operands
module dentil_pe_alu
  import dentil_pkg::*;
(
  input  logic [3:0] op,
  input  logic signed [DATA_WIDTH-1:0] a,
  input  logic signed [DATA_WIDTH-1:0] b,
  output logic signed [DATA_WIDTH-1:0] result
);

  localparam logic signed [DATA_WIDTH-1:0] MAX_VALUE = 16'sh7FFF;
  localparam logic signed [DATA_WIDTH-1:0] MIN_VALUE = 16'sh8000;

  logic signed [DATA_WIDTH:0] sum;
  logic signed [DATA_WIDTH:0] difference;
  logic signed [DATA_WIDTH:0] negated;
  logic sum_overflow;
  logic difference_overflow;
  logic negated_overflow;
  logic a_less;

  assign sum = {a[DATA_WIDTH-1], a} + {b[DATA_WIDTH-1], b};
  assign difference = {a[DATA_WIDTH-1], a} - {b[DATA_WIDTH-1], b};
  assign negated = -{a[DATA_WIDTH-1], a};
  assign sum_overflow = sum[DATA_WIDTH] != sum[DATA_WIDTH-1];
  assign difference_overflow = difference[DATA_WIDTH] != difference[DATA_WIDTH-1];
  assign negated_overflow = negated[DATA_WIDTH] != negated[DATA_WIDTH-1];
  // The 17-bit difference never overflows, so its sign is the comparison
  assign a_less = difference[DATA_WIDTH];

  always_comb begin
    case (op)
      ALU_PASS_A: result = a;
      ALU_PASS_B: result = b;
      ALU_ADD_SATURATE: begin
        if (sum_overflow) begin
          result = sum[DATA_WIDTH] ? MIN_VALUE : MAX_VALUE;
        end else begin
          result = sum[DATA_WIDTH-1:0];
        end
      end
      ALU_SUB_SATURATE: begin
        if (difference_overflow) begin
          result = difference[DATA_WIDTH] ? MIN_VALUE : MAX_VALUE;
        end else begin
          result = difference[DATA_WIDTH-1:0];
        end
      end
      ALU_ADD_WRAP: result = sum[DATA_WIDTH-1:0];
      ALU_SUB_WRAP: result = difference[DATA_WIDTH-1:0];
      ALU_AND: result = a & b;
      ALU_OR: result = a | b;
      ALU_XOR: result = a ^ b;
      ALU_MIN: result = a_less ? a : b;
      ALU_MAX: result = a_less ? b : a;
      ALU_ABS: begin
        if (!a[DATA_WIDTH-1]) begin
          result = a;
        end else if (negated_overflow) begin
          result = MAX_VALUE;
        end else begin
          result = negated[DATA_WIDTH-1:0];
        end
      end
      ALU_NEGATE: result = negated_overflow ? MAX_VALUE : negated[DATA_WIDTH-1:0];
      ALU_SHIFT_RIGHT: result = a >>> b[3:0];
      ALU_SHIFT_LEFT: result = a << b[3:0];
      default: result = ~a;
    endcase
  end

endmodule
