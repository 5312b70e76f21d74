// South strip stage under one tile: registers every south-edge input once, and compares the
// tile's signatures with the golden value
module dentil_strip_stage
  import dentil_bist_pkg::*;
#(
  parameter int PE_ROWS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [63:0]           config_data_in,
  input  logic                  config_valid_in,
  input  logic                  array_stall_in,
  input  logic [1:0]            ctx_sel_in,
  input  logic                  column_active_in,
  input  logic                  bist_en_in,
  input  logic                  bist_capture_in,
  input  logic [31:0]           bist_pattern_in,
  input  logic [PE_ROWS-1:0]    bist_inject_in,
  input  logic [16*PE_ROWS-1:0] bist_signature_in,

  output logic [63:0]           config_data,
  output logic                  config_valid,
  output logic                  stall,
  output logic [1:0]            ctx_sel,
  output logic                  column_active,
  output logic                  bist_en,
  output logic                  bist_capture,
  output logic [31:0]           bist_pattern,
  output logic [PE_ROWS-1:0]    bist_inject,
  output logic [PE_ROWS-1:0]    signature_fail
);

  // The sweep runs the array, so the stall is dropped for exactly the cycles of bist_en.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_valid   <= 1'b0;
      stall          <= 1'b1;
      ctx_sel        <= '0;
      column_active  <= 1'b0;
      bist_en        <= 1'b0;
      bist_capture   <= 1'b0;
      bist_pattern   <= '0;
      bist_inject    <= '0;
      signature_fail <= '0;
    end else begin
      config_valid  <= config_valid_in;
      stall         <= array_stall_in && !bist_en_in;
      ctx_sel       <= ctx_sel_in;
      column_active <= column_active_in;
      bist_en       <= bist_en_in;
      bist_capture  <= bist_capture_in;
      bist_pattern  <= bist_pattern_in;
      bist_inject   <= bist_inject_in;
      for (int row = 0; row < PE_ROWS; row++) begin
        signature_fail[row] <= bist_signature_in[16 * row +: 16] != BIST_GOLDEN;
      end
    end
  end

  always_ff @(posedge clk) begin
    config_data <= config_data_in;
  end

endmodule
