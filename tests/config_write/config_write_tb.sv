// Configuration SRAM writes across rst_n, on the top's netlist in four states
//
// Rule: when rst_n is asserted at any time, and every flop that rst_n clears takes its cleared
// value at any moment within one core period after the fall, in any order, a configuration SRAM
// (u_config_ram_0 or u_config_ram_1) either takes no write or takes exactly the word and address
// of the write that was under way, and no other address is written. The bench runs the top's
// synthesized netlist with the tiles as stubs, and the reset flops are modelled so that a flop
// holding anything but 0 reads unknown through that window, which stands for the unordered clears
// and for logic that has not settled at a clock edge. Every edge at which a configuration SRAM may
// write (enable and write pins at 1 or unknown) must then see known address, data and mask pins,
// equal to the write that the bench expects. rst_n falls at the middle of every sixteenth of a
// core period across a CONFIG_DATA_HIGH write (from six cycles before the SRAM's write edge to one
// after it) and across a six-word load that crosses from one SRAM into the other (from three
// cycles before its first read to eleven after), at the 155 MHz period. This covers every path
// from a reset flop into the configuration SRAM pins, through any unreset registers between, as
// synthesis builds them. It does not cover a reset tree slower than one period, glitches on the
// clock or reset nets, the tiles, or other programs than these two. The input and output buffer
// SRAMs are not checked, because rst_n empties every FIFO, so a word written there across the
// reset is never read before it is written again.

`timescale 1ns/1ps

module config_write_tb;

  localparam logic [11:0] ADDRESS_COMMAND          = 12'h008;
  localparam logic [11:0] ADDRESS_LOAD_ADDRESS     = 12'h018;
  localparam logic [11:0] ADDRESS_LOAD_COUNT       = 12'h01C;
  localparam logic [11:0] ADDRESS_CONFIG_ADDRESS   = 12'h020;
  localparam logic [11:0] ADDRESS_CONFIG_DATA_LOW  = 12'h024;
  localparam logic [11:0] ADDRESS_CONFIG_DATA_HIGH = 12'h028;

  // The earlier write and the one under test share SRAM 1, with every address bit and most data
  // bits changing, so that a mix of the two or of either with the cleared value shows.
  localparam logic [8:0]  EARLIER_ADDRESS = 9'h1C3;
  localparam logic [63:0] EARLIER_DATA    = 64'h0123_4567_89AB_CDEF;
  localparam logic [8:0]  WRITE_ADDRESS   = 9'h13C;
  localparam logic [63:0] WRITE_DATA      = 64'hFEDC_BA98_7654_3210;
  localparam logic [8:0]  LOAD_ADDRESS    = 9'h0FD;
  localparam logic [9:0]  LOAD_COUNT      = 10'd6;

  localparam int STEPS = 16;
  localparam int WRITE_FIRST_CYCLE = -6;
  localparam int WRITE_CYCLES = 7;
  localparam int LOAD_FIRST_CYCLE = -3;
  localparam int LOAD_CYCLES = 14;
  localparam realtime RESET_LENGTH = 100.0;
  localparam realtime PCLK_PERIOD = 20.0;

  realtime period = 6.45;
  realtime round_length;
  realtime base;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;

  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [31:0] scan_out;

  dentil_cgra u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (64'h0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tlast  (m_axis_tlast),
    .apb_paddr     (paddr),
    .apb_psel      (psel),
    .apb_penable   (penable),
    .apb_pwrite    (pwrite),
    .apb_pwdata    (pwdata),
    .apb_prdata    (prdata),
    .apb_pready    (pready),
    .apb_pslverr   (pslverr),
    .apb_irq       (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (32'h0),
    .scan_out      (scan_out)
  );

  // Clocks: a round lasts a common multiple of both periods, so every round sees the same phases.
  initial begin
    void'($value$plusargs("period_ns=%f", period));
    config_write_pkg::clear_window = period;
    #1.0;
    forever begin
      clk = 1'b1;
      #(period / 2);
      clk = 1'b0;
      #(period / 2);
    end
  end

  initial begin
    #3.7;
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2);
    end
  end

  function automatic realtime common_period(realtime first, realtime second);
    longint a;
    longint b;
    longint x;
    longint y;
    longint r;
    a = $rtoi(first * 1000.0 + 0.5);
    b = $rtoi(second * 1000.0 + 0.5);
    x = a;
    y = b;
    while (y != 0) begin
      r = x % y;
      x = y;
      y = r;
    end
    return real'(a / x * b) / 1000.0;
  endfunction

  // APB transfer
  // A transfer cut by rst_n may leave an unknown acknowledge in the APB block's synchronizer,
  // which a four-state run never resolves. It is then dropped without a fault, and every round
  // starts with presetn, so that the next one begins from a known APB block.
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          input bit may_hang, output logic error);
    int unsigned waits = 0;
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    do begin
      @(posedge pclk);
      waits++;
      if (waits > 40) begin
        if (!may_hang) begin
          config_write_pkg::fault($sformatf("APB: no pready for address 0x%03h", address));
        end
        break;
      end
    end while (pready !== 1'b1);
    error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic error;
    transfer(1'b1, address, data, 1'b0, error);
    if (error !== 1'b0) begin
      config_write_pkg::fault($sformatf("APB: write to 0x%03h ended with pslverr %b", address, error));
    end
  endtask

  task automatic expect_write(input logic [8:0] address, input logic [63:0] data);
    config_write_pkg::write_expected = 1'b1;
    config_write_pkg::expected_ram = address[8];
    config_write_pkg::expected_address = address[7:0];
    config_write_pkg::expected_data = data;
  endtask

  task automatic fall_at(realtime fall);
    if (fall < $realtime) begin
      config_write_pkg::fault($sformatf("rst_n placement %0.3f ns lies before its transfer", fall - base));
      fall = $realtime;
    end
    #(fall - $realtime);
    rst_n = 1'b0;
  endtask

  // One round: out of reset, an earlier write, then the write or the load under test, with rst_n
  // falling at the placement. The round ends with rst_n low.
  task automatic run_round(input bit load, input bit with_reset, input realtime fall);
    logic error;
    int unsigned writes_before;

    config_write_pkg::placement_faults = 0;
    if (base < $realtime) begin
      config_write_pkg::fault("the round starts late");
      return;
    end
    #(base - $realtime);
    presetn = 1'b0;
    #(4 * PCLK_PERIOD);
    presetn = 1'b1;
    #10.0;
    rst_n = 1'b1;
    #200.0;

    expect_write(EARLIER_ADDRESS, EARLIER_DATA);
    write_register(ADDRESS_CONFIG_ADDRESS, {23'h0, EARLIER_ADDRESS});
    write_register(ADDRESS_CONFIG_DATA_LOW, EARLIER_DATA[31:0]);
    writes_before = config_write_pkg::writes_seen;
    write_register(ADDRESS_CONFIG_DATA_HIGH, EARLIER_DATA[63:32]);
    #(4 * period);
    if (config_write_pkg::writes_seen != writes_before + 1) begin
      config_write_pkg::fault("the earlier write did not reach its SRAM");
    end

    if (!load) begin
      write_register(ADDRESS_CONFIG_ADDRESS, {23'h0, WRITE_ADDRESS});
      write_register(ADDRESS_CONFIG_DATA_LOW, WRITE_DATA[31:0]);
      expect_write(WRITE_ADDRESS, WRITE_DATA);
      fork
        transfer(1'b1, ADDRESS_CONFIG_DATA_HIGH, WRITE_DATA[63:32], with_reset, error);
        if (with_reset) fall_at(fall);
      join
    end else begin
      write_register(ADDRESS_LOAD_ADDRESS, {23'h0, LOAD_ADDRESS});
      write_register(ADDRESS_LOAD_COUNT, {22'h0, LOAD_COUNT});
      config_write_pkg::reads_seen = 0;
      fork
        transfer(1'b1, ADDRESS_COMMAND, 32'h2, with_reset, error);
        if (with_reset) fall_at(fall);
      join
    end

    // settle, then leave the core in reset until the next round
    if (with_reset) begin
      if (fall + 2 * period > $realtime) #(fall + 2 * period - $realtime);
    end else begin
      #(24 * period);
    end
    if ($realtime + RESET_LENGTH > base + round_length) begin
      config_write_pkg::fault("the round overruns its length");
    end
    rst_n = 1'b0;
    #(2 * period);
    config_write_pkg::write_expected = 1'b0;
  endtask

  initial begin
    realtime write_edge;
    realtime read_edge;
    int unsigned write_fails;
    int unsigned load_fails;
    int unsigned setup_faults;

    #0.5;
    rst_n = 1'b0;
    presetn = 1'b0;
    #200.0;
    presetn = 1'b1;
    config_write_pkg::checking = 1'b1;

    write_fails = 0;
    load_fails = 0;
    round_length = common_period(period, PCLK_PERIOD);
    while (round_length < 2400.0) round_length += common_period(period, PCLK_PERIOD);
    base = round_length;

    if (config_write_pkg::ram_models != 2) begin
      config_write_pkg::fault($sformatf("%0d configuration SRAM models in the netlist, not 2",
                                        config_write_pkg::ram_models));
    end
    if (config_write_pkg::windows_opened == 0) begin
      config_write_pkg::fault("no reset flop model in the netlist");
    end
    setup_faults = config_write_pkg::placement_faults;

    // Reference rounds without a reset give the write edge E2 and the load's first read edge.
    config_write_pkg::placement = "reference write";
    run_round(1'b0, 1'b0, 0.0);
    write_edge = config_write_pkg::last_write_time - base;
    if (config_write_pkg::writes_seen != 2) begin
      config_write_pkg::fault("the reference write did not reach its SRAM");
    end
    setup_faults += config_write_pkg::placement_faults;
    base += round_length;

    config_write_pkg::placement = "reference load";
    run_round(1'b1, 1'b0, 0.0);
    read_edge = config_write_pkg::first_read_time - base;
    if (config_write_pkg::reads_seen != LOAD_COUNT) begin
      config_write_pkg::fault($sformatf("the reference load made %0d reads, not %0d",
                                        config_write_pkg::reads_seen, LOAD_COUNT));
    end
    setup_faults += config_write_pkg::placement_faults;
    base += round_length;
    $display("reference: write edge E2 at %0.3f ns, first read edge R0 at %0.3f ns of a %0.1f ns round",
             write_edge, read_edge, round_length);

    // rst_n across the write, placed by its offset from E1, the edge where the pins capture it
    for (int step = 0; step < WRITE_CYCLES * STEPS; step++) begin
      automatic realtime offset = (WRITE_FIRST_CYCLE + (step + 0.5) / STEPS) * period;
      automatic int unsigned writes_before = config_write_pkg::writes_seen;
      config_write_pkg::placement = $sformatf("write, rst_n at E1%+0.3f ns", offset + period);
      run_round(1'b0, 1'b1, base + write_edge + offset);
      if (offset > 0.0 && (config_write_pkg::writes_seen != writes_before + 2
                           || config_write_pkg::last_write_time != base + write_edge)) begin
        config_write_pkg::fault("the write left its reference edge");
      end
      if (config_write_pkg::placement_faults != 0) begin
        write_fails++;
      end
      base += round_length;
    end

    // rst_n across the load, placed by its offset from R0
    for (int step = 0; step < LOAD_CYCLES * STEPS; step++) begin
      automatic realtime offset = (LOAD_FIRST_CYCLE + (step + 0.5) / STEPS) * period;
      config_write_pkg::placement = $sformatf("load, rst_n at R0%+0.3f ns", offset);
      run_round(1'b1, 1'b1, base + read_edge + offset);
      if (config_write_pkg::placement_faults != 0) begin
        load_fails++;
      end
      base += round_length;
    end

    $display("write: %0d of %0d placements fail", write_fails, WRITE_CYCLES * STEPS);
    $display("load: %0d of %0d placements fail", load_fails, LOAD_CYCLES * STEPS);
    if (setup_faults == 0 && write_fails == 0 && load_fails == 0) begin
      $display("CONFIG WRITE PASS");
    end else begin
      $display("CONFIG WRITE FAIL");
    end
    $finish;
  end

endmodule
