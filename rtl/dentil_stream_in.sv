// Input stream: accepts beats for the running kernel and writes one sample per row into the
// input buffers, two samples a word. It stops at the programmed count or at s_axis_tlast.
// Each beat is registered first and written on the next edge, so that only s_axis_tready and
// the end of input depend on the port timing.
module dentil_stream_in (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,

  input  logic        kernel_start,
  input  logic [15:0] kernel_count,
  input  logic [1:0]  input_claim,

  output logic        buffer_write,
  output logic [7:0]  buffer_address,
  output logic [31:0] buffer_mask,
  output logic [63:0] buffer_lanes,

  output logic        input_beat,
  output logic        input_end
);

  localparam int BUFFER_SAMPLES = 512;

  logic        accepting;
  logic [8:0]  write_pointer;
  logic [15:0] remaining;
  logic        final_by_count;
  logic [9:0]  used;

  logic        accept;
  logic        end_now;
  logic        accepting_next;
  logic [9:0]  used_before;
  logic        room_after_accept;
  logic        room_without_accept;
  logic        one_left;
  logic        two_left;

  assign accept = s_axis_tvalid && s_axis_tready;
  assign end_now = accept && (s_axis_tlast || final_by_count);
  assign accepting_next = kernel_start || (accepting && !end_now);

  // beat register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_beat <= 1'b0;
      input_end  <= 1'b0;
    end else begin
      input_beat <= accept;
      input_end  <= end_now;
    end
  end

  // The data register loads on every edge to keep the port's fan-out at one flop a bit.
  always_ff @(posedge clk) begin
    buffer_lanes <= s_axis_tdata;
  end

  // buffer port A requests
  assign buffer_write = input_beat;
  assign buffer_address = write_pointer[8:1];
  assign buffer_mask = write_pointer[0] ? 32'hFFFF_0000 : 32'h0000_FFFF;

  // Counters follow the beat register, one edge after the acceptance. The checks below add
  // the registered beat back in, and the port only selects between two precomputed answers.
  assign used_before = used + {9'h000, input_beat} - {8'h00, input_claim};
  assign room_after_accept = used_before < 10'(BUFFER_SAMPLES - 1);
  assign room_without_accept = used_before < 10'(BUFFER_SAMPLES);
  assign one_left = input_beat ? remaining == 16'd2 : remaining == 16'd1;
  assign two_left = input_beat ? remaining == 16'd3 : remaining == 16'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepting      <= 1'b0;
      s_axis_tready  <= 1'b0;
      write_pointer  <= '0;
      remaining      <= '0;
      final_by_count <= 1'b0;
      used           <= '0;
    end else if (kernel_start) begin
      accepting      <= 1'b1;
      s_axis_tready  <= 1'b1;
      write_pointer  <= '0;
      remaining      <= kernel_count;
      final_by_count <= kernel_count == 16'd1;
      used           <= '0;
    end else begin
      accepting      <= accepting_next;
      s_axis_tready  <= accepting_next && (accept ? room_after_accept : room_without_accept);
      write_pointer  <= write_pointer + {8'h00, input_beat};
      remaining      <= remaining - {15'h0000, input_beat};
      final_by_count <= kernel_count != 16'd0 && (accept ? two_left : one_left);
      used           <= used_before;
    end
  end

endmodule
