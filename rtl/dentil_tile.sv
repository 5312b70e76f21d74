// One hardened column of the array: PE_ROWS PEs, row 0 at the south edge.
// Every south input but the reset is registered once in the control band on the ungated clock.
// Each PE runs on its own gated clock, open while the column is in service or a BIST sweep runs.
// The feedthrough bus crosses the tile unregistered in both directions, so a retired column is skipped in one hop.
module dentil_tile
  import dentil_pkg::*;
#(
  parameter int PE_ROWS = ARRAY_ROWS
) (
  input  logic clk,
  input  logic rst_n,

  // Scan enable and scan inputs reach the flops only once the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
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

  logic [CONFIG_WIDTH-1:0] config_data_band;
  logic config_valid_band;
  logic stall_band;
  logic [1:0] ctx_sel_band;
  logic column_active_band;
  logic bist_en_band;
  logic bist_capture_band;
  logic [PATTERN_WIDTH-1:0] bist_pattern_band;
  logic [PE_ROWS-1:0] bist_inject_band;
  logic [2:0] col_id_band;
  logic [1:0] bist_tail_band;
  logic pe_clock_enable;

  logic [LINK_WIDTH-1:0] out_north [PE_ROWS];
  logic [LINK_WIDTH-1:0] out_south [PE_ROWS];

  // South control band
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_data_band <= '0;
      config_valid_band <= 1'b0;
      stall_band <= 1'b1;
      ctx_sel_band <= '0;
      column_active_band <= 1'b1;
      bist_en_band <= 1'b0;
      bist_capture_band <= 1'b0;
      bist_pattern_band <= '0;
      bist_inject_band <= '0;
      col_id_band <= '0;
      bist_tail_band <= '0;
    end else begin
      config_data_band <= config_data;
      config_valid_band <= config_valid;
      stall_band <= stall;
      ctx_sel_band <= ctx_sel;
      column_active_band <= column_active;
      bist_en_band <= bist_en;
      bist_capture_band <= bist_capture;
      bist_pattern_band <= bist_pattern;
      bist_inject_band <= bist_inject;
      col_id_band <= col_id;
      bist_tail_band <= {bist_tail_band[0], bist_en_band};
    end
  end

  // A retired column keeps its clock for two edges after the sweep ends, so
  // that each PE first clears its BIST flag and then its signature register.
  assign pe_clock_enable = column_active_band | bist_en_band | (|bist_tail_band);

  // Feedthrough bus
  assign east_ft_out = west_data_in;
  assign west_ft_out = east_data_in;

  assign scan_out = '0;

  for (genvar row = 0; row < PE_ROWS; row++) begin : g_row
    logic pe_clk;
    logic [LINK_WIDTH-1:0] north_in;
    logic [LINK_WIDTH-1:0] south_in;

    dentil_clock_gate u_clock_gate (
      .clk(clk),
      .enable(pe_clock_enable),
      .test_enable(test_mode),
      .gated_clk(pe_clk)
    );

    if (row == PE_ROWS - 1) begin : g_top_edge
      assign north_in = '0;
    end else begin : g_north
      assign north_in = out_south[row+1];
    end

    if (row == 0) begin : g_bottom_edge
      assign south_in = '0;
    end else begin : g_south
      assign south_in = out_north[row-1];
    end

    dentil_pe #(
      .ROW(row)
    ) u_pe (
      .clk(pe_clk),
      .rst_n(rst_n),
      .cfg_valid_b(config_valid_band),
      .cfg_data_b(config_data_band),
      .stall_b(stall_band),
      .ctx_sel_b(ctx_sel_band),
      .bist_en_b(bist_en_band),
      .capture_b(bist_capture_band),
      .pattern_b(bist_pattern_band),
      .inject_b(bist_inject_band[row]),
      .col_id_b(col_id_band),
      .west_data_in(west_data_in[LINK_WIDTH*row +: LINK_WIDTH]),
      .west_ft_in(west_ft_in[LINK_WIDTH*row +: LINK_WIDTH]),
      .east_data_in(east_data_in[LINK_WIDTH*row +: LINK_WIDTH]),
      .east_ft_in(east_ft_in[LINK_WIDTH*row +: LINK_WIDTH]),
      .north_in(north_in),
      .south_in(south_in),
      .out_east(east_data_out[LINK_WIDTH*row +: LINK_WIDTH]),
      .out_west(west_data_out[LINK_WIDTH*row +: LINK_WIDTH]),
      .out_north(out_north[row]),
      .out_south(out_south[row]),
      .signature(bist_signature[SIGNATURE_WIDTH*row +: SIGNATURE_WIDTH])
    );
  end

endmodule
