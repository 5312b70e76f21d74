// Signed 16 x 16 multiplier: radix-4 Booth digits of b select eight partial products of a, a tree of
// carry-save adders reduces them to two rows, and a prefix adder resolves the product.
// Each partial product's sign extension is replaced by its inverted sign bit and one constant row
// (the sum of -2^(16+2j)), and the +1 of a negative digit rides in the next row's free low bits.
(* dont_touch *)
module dentil_pe_multiplier
  import dentil_pkg::*;
(
  input  logic signed [DATA_WIDTH-1:0] a,
  input  logic signed [DATA_WIDTH-1:0] b,
  output logic signed [PRODUCT_WIDTH-1:0] product
);

  localparam int DIGITS = DATA_WIDTH / 2;
  localparam int ROWS = DIGITS + 1;
  localparam logic [PRODUCT_WIDTH-1:0] SIGN_CONSTANT = 32'hAAAB_0000;

  logic [DATA_WIDTH:0] a_extended;
  logic [DATA_WIDTH:0] a_doubled;
  logic [DATA_WIDTH:0] b_shifted;
  logic [DIGITS-1:0] negative;
  logic [DIGITS-1:0] one_times;
  logic [DIGITS-1:0] two_times;
  logic [DATA_WIDTH:0] partial [DIGITS];
  logic [PRODUCT_WIDTH-1:0] rows [ROWS];

  logic [PRODUCT_WIDTH-1:0] level1 [6];
  logic [PRODUCT_WIDTH-1:0] level2 [4];
  logic [PRODUCT_WIDTH-1:0] level3 [3];
  logic [PRODUCT_WIDTH-1:0] level4 [2];

  function automatic logic [PRODUCT_WIDTH-1:0] carry_save_sum(
    input logic [PRODUCT_WIDTH-1:0] x,
    input logic [PRODUCT_WIDTH-1:0] y,
    input logic [PRODUCT_WIDTH-1:0] z
  );
    return x ^ y ^ z;
  endfunction

  function automatic logic [PRODUCT_WIDTH-1:0] carry_save_carry(
    input logic [PRODUCT_WIDTH-1:0] x,
    input logic [PRODUCT_WIDTH-1:0] y,
    input logic [PRODUCT_WIDTH-1:0] z
  );
    return {(x[PRODUCT_WIDTH-2:0] & y[PRODUCT_WIDTH-2:0]) | (x[PRODUCT_WIDTH-2:0] & z[PRODUCT_WIDTH-2:0])
            | (y[PRODUCT_WIDTH-2:0] & z[PRODUCT_WIDTH-2:0]), 1'b0};
  endfunction

  assign a_extended = {a[DATA_WIDTH-1], a};
  assign a_doubled = {a, 1'b0};
  assign b_shifted = {b, 1'b0};

  // Booth digits and partial products
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0] bits;
    assign bits = b_shifted[2*digit+2:2*digit];
    assign negative[digit] = bits[2];
    assign one_times[digit] = bits[1] ^ bits[0];
    assign two_times[digit] = (bits == 3'b100) || (bits == 3'b011);
    assign partial[digit] = ((a_extended & {(DATA_WIDTH+1){one_times[digit]}})
                           | (a_doubled & {(DATA_WIDTH+1){two_times[digit]}})) ^ {(DATA_WIDTH+1){negative[digit]}};
  end

  // Rows: the sign bit inverted, and the previous digit's +1 two places below the row
  assign rows[0] = PRODUCT_WIDTH'({~partial[0][DATA_WIDTH], partial[0][DATA_WIDTH-1:0]});
  for (genvar digit = 1; digit < DIGITS; digit++) begin : g_row
    assign rows[digit] = PRODUCT_WIDTH'({~partial[digit][DATA_WIDTH], partial[digit][DATA_WIDTH-1:0], 1'b0,
                                         negative[digit-1]}) << (2*digit - 2);
  end
  assign rows[DIGITS] = SIGN_CONSTANT | (PRODUCT_WIDTH'(negative[DIGITS-1]) << (2*DIGITS - 2));

  // Carry-save tree, nine rows to two
  for (genvar group = 0; group < 3; group++) begin : g_level1
    assign level1[2*group] = carry_save_sum(rows[3*group], rows[3*group+1], rows[3*group+2]);
    assign level1[2*group+1] = carry_save_carry(rows[3*group], rows[3*group+1], rows[3*group+2]);
  end
  for (genvar group = 0; group < 2; group++) begin : g_level2
    assign level2[2*group] = carry_save_sum(level1[3*group], level1[3*group+1], level1[3*group+2]);
    assign level2[2*group+1] = carry_save_carry(level1[3*group], level1[3*group+1], level1[3*group+2]);
  end
  assign level3[0] = carry_save_sum(level2[0], level2[1], level2[2]);
  assign level3[1] = carry_save_carry(level2[0], level2[1], level2[2]);
  assign level3[2] = level2[3];
  assign level4[0] = carry_save_sum(level3[0], level3[1], level3[2]);
  assign level4[1] = carry_save_carry(level3[0], level3[1], level3[2]);

  dentil_prefix_adder #(.WIDTH(PRODUCT_WIDTH)) u_adder (
    .a(level4[0]),
    .b(level4[1]),
    .carry_in(1'b0),
    .sum(product),
    .carry_out()
  );

endmodule
