// PE arithmetic and logic unit, Q1.15 operands
// The sum and difference come from prefix adders, and saturation looks only at the sign bits:
// an overflow always saturates towards the sign of a, so its value is known before the carry.
// The negation is the complement of a - 1, which the sum's adder gives with b forced to all ones,
// and the comparison is the difference's carry out.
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
  localparam int SIGN = DATA_WIDTH - 1;

  logic negate;
  logic [DATA_WIDTH-1:0] sum_addend;
  logic [DATA_WIDTH-1:0] sum;
  logic [DATA_WIDTH-1:0] difference;
  logic [DATA_WIDTH-1:0] negated;
  logic [DATA_WIDTH-1:0] limit;
  logic difference_carry;
  logic sum_overflow;
  logic difference_overflow;
  logic negated_overflow;
  logic a_less;

  assign negate = op == ALU_ABS || op == ALU_NEGATE;
  assign sum_addend = b | {DATA_WIDTH{negate}};

  dentil_prefix_adder #(.WIDTH(DATA_WIDTH)) u_sum (
    .a(a),
    .b(sum_addend),
    .carry_in(1'b0),
    .sum(sum),
    .carry_out()
  );

  dentil_prefix_adder #(.WIDTH(DATA_WIDTH)) u_difference (
    .a(a),
    .b(~b),
    .carry_in(1'b1),
    .sum(difference),
    .carry_out(difference_carry)
  );

  assign negated = ~sum;

  assign limit = a[SIGN] ? MIN_VALUE : MAX_VALUE;
  assign sum_overflow = a[SIGN] == b[SIGN] && sum[SIGN] != a[SIGN];
  assign difference_overflow = a[SIGN] != b[SIGN] && difference[SIGN] != a[SIGN];
  // Of the negative values only -32768 has a - 1 positive
  assign negated_overflow = a[SIGN] && !sum[SIGN];
  // Sign of the 17-bit difference, which never overflows
  assign a_less = (a[SIGN] ~^ b[SIGN]) ^ difference_carry;

  always_comb begin
    case (op)
      ALU_PASS_A: result = a;
      ALU_PASS_B: result = b;
      ALU_ADD_SATURATE: result = sum_overflow ? limit : sum;
      ALU_SUB_SATURATE: result = difference_overflow ? limit : difference;
      ALU_ADD_WRAP: result = sum;
      ALU_SUB_WRAP: result = difference;
      ALU_AND: result = a & b;
      ALU_OR: result = a | b;
      ALU_XOR: result = a ^ b;
      ALU_MIN: result = a_less ? a : b;
      ALU_MAX: result = a_less ? b : a;
      ALU_ABS: result = !a[SIGN] ? a : negated_overflow ? MAX_VALUE : negated;
      ALU_NEGATE: result = negated_overflow ? MAX_VALUE : negated;
      ALU_SHIFT_RIGHT: result = a >>> b[3:0];
      ALU_SHIFT_LEFT: result = a << b[3:0];
      default: result = ~a;
    endcase
  end

endmodule
