// Column tile reduced to its ports, with every output low

module dentil_tile
  import dentil_pkg::*;
#(
  parameter int PE_ROWS = ARRAY_ROWS
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  input  logic test_mode,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic [LINK_WIDTH*PE_ROWS-1:0] west_data_in,
  output logic [LINK_WIDTH*PE_ROWS-1:0] west_data_out,
  input  logic [LINK_WIDTH*PE_ROWS-1:0] west_ft_in,
  output logic [LINK_WIDTH*PE_ROWS-1:0] west_ft_out,
  input  logic [LINK_WIDTH*PE_ROWS-1:0] east_data_in,
  output logic [LINK_WIDTH*PE_ROWS-1:0] east_data_out,
  input  logic [LINK_WIDTH*PE_ROWS-1:0] east_ft_in,
  output logic [LINK_WIDTH*PE_ROWS-1:0] east_ft_out,
  input  logic [CONFIG_WIDTH-1:0] config_data,
  input  logic config_valid,
  input  logic stall,
  input  logic [1:0] ctx_sel,
  input  logic column_active,
  input  logic bist_en,
  input  logic bist_capture,
  input  logic [PATTERN_WIDTH-1:0] bist_pattern,
  input  logic [PE_ROWS-1:0] bist_inject,
  input  logic [2:0] col_id,
  output logic [SIGNATURE_WIDTH*PE_ROWS-1:0] bist_signature
);

  assign scan_out = '0;
  assign west_data_out = '0;
  assign west_ft_out = '0;
  assign east_data_out = '0;
  assign east_ft_out = '0;
  assign bist_signature = '0;

endmodule
