// Row collector: takes the east edge of the last tile on every array edge and writes each
// valid result into its output buffer, two results a word.
module dentil_row_collector (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        kernel_start,
  input  logic        collect_go,
  input  logic        row_enabled,
  input  logic        select_feedthrough,

  input  logic [16:0] east_data,
  input  logic [16:0] east_feedthrough,

  output logic        buffer_write,
  output logic [7:0]  buffer_address,
  output logic [31:0] buffer_data,
  output logic [31:0] buffer_mask,
  output logic [9:0]  write_pointer
);

  logic [2:0]  go_delay;
  logic        use_feedthrough;
  logic [16:0] selected;
  logic [15:0] result;
  logic        take;

  // stages 2 to 4 of the plan
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      go_delay <= '0;
    end else begin
      go_delay <= {go_delay[1:0], collect_go};
    end
  end

  // edge capture
  // The source only changes after a sweep, so a local copy of it drives the 17 selects.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      use_feedthrough <= 1'b0;
    end else begin
      use_feedthrough <= select_feedthrough;
    end
  end

  assign selected = use_feedthrough ? east_feedthrough : east_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take <= 1'b0;
    end else begin
      take <= go_delay[2] && row_enabled && selected[16];
    end
  end

  always_ff @(posedge clk) begin
    result <= selected[15:0];
  end

  // buffer port A requests
  assign buffer_write = take;
  assign buffer_address = write_pointer[8:1];
  assign buffer_data = {result, result};
  assign buffer_mask = write_pointer[0] ? 32'hFFFF_0000 : 32'h0000_FFFF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (kernel_start) begin
      write_pointer <= '0;
    end else if (buffer_write) begin
      write_pointer <= write_pointer + 10'd1;
    end
  end

endmodule
