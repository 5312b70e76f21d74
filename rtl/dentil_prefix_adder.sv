// Parallel-prefix adder. Synthesis left to itself builds ripple carries in the PE, which miss the
// 165 MHz period, so the carry network is written out here: log2(WIDTH) levels of generate and
// propagate pairs, with the carry in folded into bit 0. The network is Kogge-Stone, or with SKLANSKY
// set the Sklansky tree, which needs about a third fewer cells for a higher fan-out where a stage has time.
// The module is kept whole, because synthesis otherwise folds the tree back into a chain.
(* dont_touch *)
module dentil_prefix_adder #(
  parameter int WIDTH = 16,
  parameter bit SKLANSKY = 1'b0
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic carry_in,
  output logic [WIDTH-1:0] sum,
  output logic carry_out
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] generates [LEVELS+1];
  logic [WIDTH-1:0] propagates [LEVELS+1];
  logic [WIDTH:0] carries;

  // The carries propagate through a | b, which is faster than the half sum and gives the same carries
  assign half_sum = a ^ b;
  assign generates[0] = (a & b) | {{(WIDTH-1){1'b0}}, (a[0] | b[0]) & carry_in};
  assign propagates[0] = a | b;

  // Prefix levels
  // A bit combines with the group below it: DISTANCE bits down (Kogge-Stone), or the top bit of the
  // block of DISTANCE bits below its own block (Sklansky).
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int DISTANCE = 1 << level;
    for (genvar index = 0; index < WIDTH; index++) begin : g_bit
      localparam int PARTNER = SKLANSKY ? (index / DISTANCE) * DISTANCE - 1 : index - DISTANCE;
      if (SKLANSKY ? (index / DISTANCE) % 2 == 1 : index >= DISTANCE) begin : g_combine
        assign generates[level+1][index] = generates[level][index]
                                         | (propagates[level][index] & generates[level][PARTNER]);
        assign propagates[level+1][index] = propagates[level][index] & propagates[level][PARTNER];
      end else begin : g_pass
        assign generates[level+1][index] = generates[level][index];
        assign propagates[level+1][index] = propagates[level][index];
      end
    end
  end

  assign carries = {generates[LEVELS], carry_in};
  assign sum = half_sum ^ carries[WIDTH-1:0];
  assign carry_out = carries[WIDTH];

endmodule
