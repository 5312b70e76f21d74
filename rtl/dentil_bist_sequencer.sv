// BIST sequencer: runs one sweep of every column. It drives the pattern bus from the LFSR,
// opens the capture window after the warm-up, and holds bist_en until the signatures have
// been compared under each tile, then hands the 24 results to the remap table.
module dentil_bist_sequencer
  import dentil_pkg::*;
  import dentil_bist_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [23:0] signature_fail,

  output logic        bist_en,
  output logic        bist_capture,
  output logic [31:0] bist_pattern,

  output logic        sweep_busy,
  output logic        sweep_result,
  output logic [23:0] sweep_fault_map,
  output logic        sweep_done
);

  // Step counts the cycles since the first pattern at this stage. The compare registers under
  // the tiles see a signature four cycles after the last capture edge, and we sample them with
  // four more cycles of margin before bist_en falls. sweep_busy falls one edge after
  // sweep_result, on the edge that the remap table, the fault registers and the loader's
  // marks take the result.
  localparam int CAPTURE_END = BIST_WARMUP + BIST_LENGTH;
  localparam int SAMPLE_STEP = CAPTURE_END + 8;
  localparam int LAST_STEP = SAMPLE_STEP + 1;
  localparam int RESULT_STEP = LAST_STEP + 4;

  logic [8:0]  step;
  logic [8:0]  step_next;
  logic        running;

  assign step_next = step + 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running      <= 1'b0;
      step         <= '0;
      bist_en      <= 1'b0;
      bist_capture <= 1'b0;
      sweep_busy   <= 1'b0;
      sweep_result <= 1'b0;
      sweep_done   <= 1'b0;
    end else begin
      sweep_result <= 1'b0;
      sweep_done   <= 1'b0;
      if (start) begin
        running      <= 1'b1;
        step         <= '0;
        bist_en      <= 1'b1;
        bist_capture <= BIST_WARMUP == 0;
        sweep_busy   <= 1'b1;
      end else if (running) begin
        step         <= step_next;
        bist_capture <= step_next >= 9'(BIST_WARMUP) && step_next < 9'(CAPTURE_END);
        if (step == 9'(LAST_STEP)) begin
          bist_en <= 1'b0;
        end
        if (step == 9'(RESULT_STEP)) begin
          running      <= 1'b0;
          sweep_result <= 1'b1;
          sweep_done   <= 1'b1;
        end
      end else if (sweep_result) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  // pattern bus, one LFSR step a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_pattern <= '0;
    end else if (start) begin
      bist_pattern <= BIST_SEED;
    end else if (running) begin
      bist_pattern <= (bist_pattern >> 1) ^ (bist_pattern[0] ? BIST_LFSR_TAPS : 32'h0000_0000);
    end
  end

  always_ff @(posedge clk) begin
    if (running && step == 9'(SAMPLE_STEP)) begin
      sweep_fault_map <= signature_fail;
    end
  end

endmodule
