// Two-port 256x32 buffer SRAM: registered pins, port A writes, port B reads
module dentil_sram_2p (
  input  logic        clk,

  input  logic        write_request,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [31:0] write_mask,

  input  logic        read_request,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic        write_enable_pin;
  logic [7:0]  write_address_pin;
  logic [31:0] write_data_pin;
  logic [31:0] write_mask_pin;
  logic        read_enable_pin;
  logic [7:0]  read_address_pin;
  logic [31:0] read_dout;

  // Pin registers have no reset, so an asynchronous rst_n never moves a macro pin between
  // clock edges. Every request is low while the core is in reset, which clears the enables
  // on the first edge of the reset.
  always_ff @(posedge clk) begin
    write_enable_pin <= write_request;
    read_enable_pin  <= read_request;
  end

  // Address, data and mask load on every edge, so the requests drive the enables alone. The
  // macro ignores them while its enable is low.
  always_ff @(posedge clk) begin
    write_address_pin <= write_address;
    write_data_pin    <= write_data;
    write_mask_pin    <= write_mask;
    read_address_pin  <= read_address;
  end

  // read capture, straight from the pins
  always_ff @(posedge clk) begin
    read_data <= read_dout;
  end

  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (write_enable_pin),
    .A_WEN       (write_enable_pin),
    .A_REN       (1'b0),
    .A_ADDR      (write_address_pin),
    .A_DIN       (write_data_pin),
    .A_DLY       (1'b1),
    /* verilator lint_off PINCONNECTEMPTY */
    .A_DOUT      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .A_BM        (write_mask_pin),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  (32'h0000_0000),
    .A_BIST_BM   (32'h0000_0000),
    .B_CLK       (clk),
    .B_MEN       (read_enable_pin),
    .B_WEN       (1'b0),
    .B_REN       (read_enable_pin),
    .B_ADDR      (read_address_pin),
    .B_DIN       (32'h0000_0000),
    .B_DLY       (1'b1),
    .B_DOUT      (read_dout),
    .B_BM        (32'h0000_0000),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'h00),
    .B_BIST_DIN  (32'h0000_0000),
    .B_BIST_BM   (32'h0000_0000)
  );

  // The ports never meet on one word. The requests are checked rather than the pins, since the
  // pin registers hold anything until their first edge after power-up.
  a_ports_apart: assert property (@(posedge clk)
    !(write_request === 1'b1 && read_request === 1'b1 && write_address === read_address));

endmodule
