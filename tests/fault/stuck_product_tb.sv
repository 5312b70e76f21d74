// Stuck bits inside the PE of physical column 2, row 1 during one BIST sweep

`timescale 1ns/1ps

module stuck_product_tb;
  import dentil_tb_pkg::*;

  localparam int FAULT_COLUMN = 2;
  localparam int NEIGHBOUR_COLUMN = 3;
  localparam int FAULT_ROW = 1;
  localparam int SPARE_COLUMN = 5;
  localparam realtime WATCHDOG_NS = 200_000.0;
  localparam int unsigned SWEEP_LIMIT_PCLK = 2000;

  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;

  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        s_axis_tlast;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        m_axis_tlast;

  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

  logic [31:0] scan_out;

  dentil_cgra dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (32'h0),
    .scan_out      (scan_out)
  );

  dentil_apb_master apb (
    .pclk    (pclk),
    .presetn (presetn),
    .paddr   (apb_paddr),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  assign s_axis_tdata = '0;
  assign s_axis_tvalid = 1'b0;
  assign s_axis_tlast = 1'b0;
  assign m_axis_tready = 1'b1;

  // Clocks
  initial begin
    clk = 1'b0;
    forever #3.225 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.7;
    forever #10.0 pclk = ~pclk;
  end

  // Verdict
  string fault_name;
  string expect_name;
  string reasons [$];

  function automatic void fail(input string reason);
    reasons.push_back(reason);
  endfunction

  task automatic finish_run();
    if (dentil_tb_pkg::error_count != 0) begin
      fail($sformatf("%0d APB errors", dentil_tb_pkg::error_count));
    end
    if (reasons.size() == 0) begin
      $display("FAULT TEST PASS fault=%s expect=%s", fault_name, expect_name);
    end else begin
      foreach (reasons[index]) begin
        $display("FAULT TEST FAIL fault=%s expect=%s: %s", fault_name, expect_name, reasons[index]);
      end
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog expired at %0t", $time));
    finish_run();
  end

  // Register access
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    logic aborted;
    @(posedge pclk);
    apb.transfer(1'b1, address, data, unused, error, aborted);
    if (error !== 1'b0 || aborted) begin
      fail($sformatf("APB write 0x%08h to 0x%03h: pslverr %b, aborted %b", data, address, error, aborted));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    logic aborted;
    @(posedge pclk);
    apb.transfer(1'b0, address, '0, data, error, aborted);
    if (error !== 1'b0 || aborted) begin
      fail($sformatf("APB read of 0x%03h: pslverr %b, aborted %b", address, error, aborted));
    end
  endtask

  // Faults
  // A force on one bit of a flop output holds that bit while the flop keeps loading the others.
  task automatic force_faults();
    case (fault_name)
      "none": ;
      "product": begin
        force dut.u_tile_2.g_row[1].u_pe.product[20] = 1'b1;
      end
      "out_east": begin
        force dut.u_tile_2.g_row[1].u_pe.out_east[3] = 1'b1;
      end
      "out_west": begin
        force dut.u_tile_2.g_row[1].u_pe.out_west[3] = 1'b1;
      end
      "two_columns": begin
        force dut.u_tile_2.g_row[1].u_pe.product[20] = 1'b1;
        force dut.u_tile_3.g_row[1].u_pe.product[20] = 1'b1;
      end
`include "scan_faults.svh"
      default: fail($sformatf("unknown fault %s", fault_name));
    endcase
  endtask

  // Expected results
  logic [23:0] map_expected;
  bit          fatal_expected;
  int          retired_expected;
  bit          untested_expected;

  function automatic logic [23:0] pe_bit(input int column, input int row);
    return 24'h1 << (4 * column + row);
  endfunction

  function automatic void set_expectation();
    case (expect_name)
      "clean": begin
        map_expected = '0;
        fatal_expected = 1'b0;
        retired_expected = SPARE_COLUMN;
        untested_expected = 1'b0;
      end
      "column": begin
        map_expected = pe_bit(FAULT_COLUMN, FAULT_ROW);
        fatal_expected = 1'b0;
        retired_expected = FAULT_COLUMN;
        untested_expected = 1'b0;
      end
      "fatal": begin
        map_expected = pe_bit(FAULT_COLUMN, FAULT_ROW) | pe_bit(NEIGHBOUR_COLUMN, FAULT_ROW);
        fatal_expected = 1'b1;
        retired_expected = SPARE_COLUMN;
        untested_expected = 1'b1;
      end
      default: fail($sformatf("unknown expectation %s", expect_name));
    endcase
  endfunction

  function automatic string failed_pes(input logic [23:0] map);
    string text;
    text = "";
    for (int index = 0; index < 24; index++) begin
      if (map[index]) begin
        text = {text, $sformatf(" (%0d,%0d)", index / 4, index % 4)};
      end
    end
    return text == "" ? " none" : text;
  endfunction

  // Run
  initial begin
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] map;
    int unsigned waited;
    int retired;

    if (!$value$plusargs("fault=%s", fault_name)) begin
      fault_name = "none";
    end
    case (fault_name)
      "product", "out_east", "out_west": expect_name = "column";
      "two_columns": expect_name = "fatal";
      "none": expect_name = "clean";
      default: expect_name = "column";
    endcase
    void'($value$plusargs("expect=%s", expect_name));
    set_expectation();

    // Resets
    rst_n = 1'b0;
    presetn = 1'b0;
    #101.3;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (6) @(posedge pclk);

    apb_read(REG_ID, data);
    if (data !== ID_VALUE) begin
      fail($sformatf("ID reads 0x%08h", data));
    end
    apb_read(REG_STATUS, status);
    if (status !== STATUS_RESET) begin
      fail($sformatf("STATUS after reset 0x%08h, expected 0x%08h", status, STATUS_RESET));
    end

    force_faults();

    // Sweep
    apb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    apb_write(REG_IRQ_ENABLE, 32'h1 << IRQ_SWEEP_DONE);
    apb_write(REG_ERROR, 32'hFFFF_FFFF);
    apb_write(REG_COMMAND, COMMAND_BIST_START);
    apb_read(REG_ERROR, data);
    if (data !== 32'h0) begin
      fail($sformatf("sweep refused, ERROR 0x%08h", data));
    end

    waited = 0;
    while (apb_irq !== 1'b1 && waited <= SWEEP_LIMIT_PCLK) begin
      @(posedge pclk);
      waited++;
    end
    if (apb_irq !== 1'b1) begin
      fail($sformatf("no sweep interrupt within %0d pclk cycles", SWEEP_LIMIT_PCLK));
    end
    apb_read(REG_IRQ_STATUS, data);
    if (data[IRQ_SWEEP_DONE] !== 1'b1) begin
      fail($sformatf("IRQ_STATUS 0x%08h without sweep done", data));
    end

    // Results
    apb_read(REG_STATUS, status);
    apb_read(REG_FAULT_MAP, map);
    retired = int'(status[STATUS_RETIRED +: 3]);
    $display("sweep done after %0d pclk cycles: FAULT_MAP 0x%06h, failed PEs%s", waited, map[23:0],
             failed_pes(map[23:0]));
    $display("STATUS 0x%08h: retired %0d, fatal %b, untested %b", status, retired, status[STATUS_FATAL],
             status[STATUS_UNTESTED]);

    if (status[STATUS_BUSY_SWEEP] !== 1'b0) begin
      fail($sformatf("STATUS 0x%08h still shows the sweep busy", status));
    end
    if (map[23:0] !== map_expected) begin
      fail($sformatf("FAULT_MAP 0x%06h, expected 0x%06h; failed PEs%s, expected%s", map[23:0], map_expected,
                     failed_pes(map[23:0]), failed_pes(map_expected)));
    end
    if (map[31:24] !== 8'h0) begin
      fail($sformatf("FAULT_MAP bits 31:24 read 0x%02h", map[31:24]));
    end
    if (status[STATUS_FATAL] !== fatal_expected) begin
      fail($sformatf("fatal %b, expected %b", status[STATUS_FATAL], fatal_expected));
    end
    if (retired != retired_expected) begin
      fail($sformatf("retired column %0d, expected %0d", retired, retired_expected));
    end
    if (status[STATUS_UNTESTED] !== untested_expected) begin
      fail($sformatf("untested %b, expected %b", status[STATUS_UNTESTED], untested_expected));
    end

    finish_run();
  end

endmodule
