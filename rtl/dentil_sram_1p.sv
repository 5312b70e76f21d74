// Single-port 256x64 configuration SRAM with registered pins and read capture
module dentil_sram_1p (
  input  logic        clk,

  input  logic        request,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        enable_pin;
  logic        write_pin;
  logic        read_pin;
  logic [7:0]  address_pin;
  logic [63:0] data_pin;
  logic [63:0] dout;

  // no reset on the pins, as in the buffer wrapper
  always_ff @(posedge clk) begin
    enable_pin <= request;
    write_pin  <= request && write;
    read_pin   <= request && !write;
  end

  // Address and data load on every edge, so the requests drive the enables alone.
  always_ff @(posedge clk) begin
    address_pin <= address;
    data_pin    <= write_data;
  end

  // read capture, straight from the pins
  always_ff @(posedge clk) begin
    read_data <= dout;
  end

  RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (enable_pin),
    .A_WEN       (write_pin),
    .A_REN       (read_pin),
    .A_ADDR      (address_pin),
    .A_DIN       (data_pin),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  (64'h0),
    .A_BIST_BM   (64'h0)
  );

endmodule
