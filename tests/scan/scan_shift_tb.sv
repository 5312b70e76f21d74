// Scan shift through every chain of a stitched netlist, with both resets held off

`timescale 1ns/1ps

module scan_shift_tb;
  import scan_chains_pkg::*;

  localparam int CYCLES = MAX_LENGTH + DATA_BITS;
  // pclk shifts at the same period, a quarter period after clk, so the two domains never
  // share an edge.
  localparam realtime PCLK_DELAY_NS = PERIOD_NS / 4.0;

  logic                   clk;
  logic                   pclk;
  logic                   rst_n;
  logic                   presetn;
  logic                   scan_en;
  logic                   test_mode;
  logic [CHAINS-1:0]      scan_in;
  wire  [CHAINS-1:0]      scan_out;
  logic [DATA_INPUTS-1:0] data_in;

  scan_dut dut (
    .clk       (clk),
    .pclk      (pclk),
    .rst_n     (rst_n),
    .presetn   (presetn),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .data_in   (data_in)
  );

  logic shifted [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];
  int unsigned seed;

  function automatic int unsigned next_random(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // One clock domain: sample each chain's output, drive its next input bit, then clock it
  task automatic shift_domain(input int domain);
    int unsigned state;

    // An odd start keeps the generator off its all-zero state
    state = (seed << 1) | 1;
    if (domain != 0) state ^= 32'h5A5A_0000;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_CLOCK[chain] != domain) continue;
        seen[chain][cycle] = scan_out[chain];
        state = next_random(state);
        shifted[chain][cycle] = state[16];
        scan_in[chain] = state[16];
      end
      if (domain == 0) begin
        for (int bit_index = 0; bit_index < DATA_INPUTS; bit_index++) begin
          state = next_random(state);
          data_in[bit_index] = state[16];
        end
      end

      #(PERIOD_NS / 4.0);
      if (domain == 0) clk = 1'b1;
      else pclk = 1'b1;
      #(PERIOD_NS / 2.0);
      if (domain == 0) clk = 1'b0;
      else pclk = 1'b0;
      #(PERIOD_NS / 4.0);
    end
  endtask

  // Smallest delay at which the output repeats the input to the end of the run
  function automatic int measured_length(int chain);
    for (int delay = 0; delay <= CYCLES - DATA_BITS; delay++) begin
      int cycle;

      cycle = delay;
      while (cycle < CYCLES && seen[chain][cycle] === shifted[chain][cycle - delay]) cycle++;
      if (cycle == CYCLES) return delay;
    end
    return -1;
  endfunction

  initial begin
    int failures;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $display("seed %0d, %0d chains, %0d cycles at %0.1f ns", seed, CHAINS, CYCLES, PERIOD_NS);

    // Hold both resets off for the whole run. In test mode every reset pin follows its port,
    // so shifting through the reset stage flops must not clear anything.
    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b1;
    presetn = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    data_in = '0;
    #(PERIOD_NS);

    fork
      shift_domain(0);
      begin
        #(PCLK_DELAY_NS);
        shift_domain(1);
      end
    join

    // Compare
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int expected;
      int measured;
      int mismatches;
      int first;

      expected = CHAIN_LENGTH[chain];
      measured = measured_length(chain);
      mismatches = 0;
      first = -1;
      for (int cycle = expected; cycle < CYCLES; cycle++) begin
        if (seen[chain][cycle] !== shifted[chain][cycle - expected]) begin
          mismatches++;
          if (first < 0) first = cycle;
        end
      end
      $display("chain %2d  clock %s  expected %4d  measured %4d  bits %4d  mismatches %4d  first %0d",
               chain, CHAIN_CLOCK[chain] == 0 ? "clk " : "pclk", expected, measured,
               CYCLES - expected, mismatches, first);
      if (mismatches != 0 || measured != expected) begin
        failures++;
        $error("chain %0d does not shift its own length", chain);
      end
    end

    if (failures == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL (%0d of %0d chains)", failures, CHAINS);
    $finish;
  end

endmodule
