// Fault map and remap table: which physical column is retired, from the last sweep
module dentil_remap_table #(
  parameter int PE_ROWS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sweep_result,
  input  logic [23:0] sweep_fault_map,

  output logic [23:0] fault_map,
  output logic [2:0]  retired,
  output logic [5:0]  column_active,
  output logic        untested,
  output logic        fatal,
  output logic        remap_change
);

  localparam logic [2:0] SPARE_COLUMN = 3'd5;

  logic [5:0] column_failed;
  logic       none_failed;
  logic       several_failed;
  logic [2:0] failed_column;
  logic [2:0] retired_next;

  // failed columns of the new map
  always_comb begin
    column_failed = '0;
    for (int column = 0; column < 6; column++) begin
      for (int row = 0; row < PE_ROWS; row++) begin
        column_failed[column] |= sweep_fault_map[4 * column + row];
      end
    end
  end

  always_comb begin
    failed_column = SPARE_COLUMN;
    several_failed = 1'b0;
    for (int column = 5; column >= 0; column--) begin
      if (column_failed[column]) begin
        failed_column = 3'(column);
      end
    end
    for (int first = 0; first < 6; first++) begin
      for (int second = first + 1; second < 6; second++) begin
        several_failed |= column_failed[first] && column_failed[second];
      end
    end
  end

  assign none_failed = column_failed == 6'b000000;
  assign retired_next = none_failed ? SPARE_COLUMN : failed_column;

  // The loader clears its marks on the edge that changes the retired column, which is also
  // the edge that STATUS.sweep_busy falls on.
  assign remap_change = sweep_result && !several_failed && retired_next != retired;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault_map <= '0;
      retired   <= SPARE_COLUMN;
      untested  <= 1'b1;
      fatal     <= 1'b0;
    end else if (sweep_result) begin
      fault_map <= sweep_fault_map;
      if (several_failed) begin
        fatal <= 1'b1;
      end else begin
        fatal    <= 1'b0;
        untested <= 1'b0;
        retired  <= retired_next;
      end
    end
  end

  for (genvar column = 0; column < 6; column++) begin : g_active
    assign column_active[column] = retired != 3'(column);
  end

endmodule
