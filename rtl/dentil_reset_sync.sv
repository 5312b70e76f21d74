// Reset synchronizer: asynchronous assertion, synchronized release
module dentil_reset_sync #(
  parameter bit STAGE = 1'b1
) (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic synchronized;
  logic released;

  dentil_sync2 u_sync (
    .clk   (clk),
    .rst_n (async_rst_n),
    .d     (1'b1),
    .q     (synchronized)
  );

  // distribution stage
  if (STAGE) begin : g_stage
    logic staged;

    always_ff @(posedge clk or negedge async_rst_n) begin
      if (!async_rst_n) begin
        staged <= 1'b0;
      end else begin
        staged <= synchronized;
      end
    end

    assign released = staged;
  end else begin : g_direct
    assign released = synchronized;
  end

  // The synchronizer and the stage are scan flops, so in test mode every reset pin takes
  // the port directly, to keep a shift from clearing the chains.
  assign rst_n_out = test_mode ? async_rst_n : released;

endmodule
