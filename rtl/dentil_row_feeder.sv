// Row feeder: reads its input buffer a word at a time and drives one sample per array cycle
// onto the west edge of the first tile. Array control plans every read and load at stage 1,
// and the feeder applies the load three registers later, on the edge where the array moves.
module dentil_row_feeder (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        kernel_start,
  input  logic        feed_read,
  input  logic        feed_load,
  input  logic [1:0]  feed_kind,

  output logic        buffer_read,
  output logic [7:0]  buffer_address,
  input  logic [31:0] buffer_data,

  output logic [16:0] west_data
);

  localparam logic [1:0] FEED_ZERO    = 2'd0;
  localparam logic [1:0] FEED_LOW     = 2'd1;
  localparam logic [1:0] FEED_PENDING = 2'd2;

  logic [7:0]  read_pointer;
  logic [2:0]  load_delay;
  logic [1:0]  kind_delay [3];
  logic [15:0] pending;

  // buffer port B
  assign buffer_read = feed_read;
  assign buffer_address = read_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (kernel_start) begin
      read_pointer <= '0;
    end else if (feed_read) begin
      read_pointer <= read_pointer + 8'd1;
    end
  end

  // stages 2 to 4 of the plan
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_delay <= '0;
      kind_delay <= '{default: FEED_ZERO};
    end else begin
      load_delay <= {load_delay[1:0], feed_load};
      kind_delay[0] <= feed_kind;
      kind_delay[1] <= kind_delay[0];
      kind_delay[2] <= kind_delay[1];
    end
  end

  // output register and the second half of the word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_data <= '0;
      pending   <= '0;
    end else if (load_delay[2]) begin
      case (kind_delay[2])
        FEED_LOW: begin
          west_data <= {1'b1, buffer_data[15:0]};
          pending   <= buffer_data[31:16];
        end
        FEED_PENDING: begin
          west_data <= {1'b1, pending};
        end
        default: begin
          west_data <= '0;
        end
      endcase
    end
  end

endmodule
