// Output stream: reads one word from every output buffer at once and sends its two samples
// as two beats. A word is read only when every masked row holds a sample beyond it, or once
// the kernel is complete, so that m_axis_tlast can be set on the last beat as it is queued.
// The row checks are registered, and a read waits one cycle for checks made after the last
// one, which still allows a word every two cycles, or one beat a cycle.
module dentil_stream_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        kernel_start,
  input  logic        kernel_complete,
  input  logic [3:0]  row_mask,
  input  logic [9:0]  write_pointer [4],

  output logic        buffer_read,
  output logic [7:0]  buffer_address,
  input  logic [31:0] buffer_data [4],

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  output logic [3:0]  output_room,
  output logic        output_overrun,
  output logic        output_drained
);

  localparam int BUFFER_SAMPLES = 512;
  // results that array control can have in flight before a row's pointer shows them
  localparam int ROOM_MARGIN = 7;
  localparam int QUEUE_DEPTH = 8;

  logic [9:0]  read_pointer;
  logic [9:0]  occupancy [4];
  logic [3:0]  row_ready;
  logic [3:0]  row_single;
  logic [3:0]  row_final;
  logic        word_ready;
  logic        word_single;
  logic        word_final;
  logic [3:0]  row_room;
  logic        overrun_next;
  logic        checks_fresh;
  logic        ready_checked;
  logic        single_checked;
  logic        final_checked;
  logic        complete_checked;
  logic        issue;

  logic [2:0]  flight_valid;
  logic [2:0]  flight_single;
  logic [2:0]  flight_final;
  logic [2:0]  flight_beats;

  logic [64:0] queue [QUEUE_DEPTH];
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [3:0]  queue_count;
  logic [1:0]  push_count;
  logic [3:0]  count_pushed;
  logic        pop;
  logic [64:0] low_beat;
  logic [64:0] high_beat;
  logic        output_load;
  logic [64:0] output_next;

  // row checks
  for (genvar row = 0; row < 4; row++) begin : g_row
    assign occupancy[row] = write_pointer[row] - read_pointer;
    assign row_ready[row] = !row_mask[row] || (kernel_complete ? occupancy[row] >= 10'd1
                                                             : occupancy[row] >= 10'd3);
    assign row_single[row] = row_mask[row] && occupancy[row] == 10'd1;
    assign row_final[row] = row_mask[row] && occupancy[row] <= 10'd2;
    assign row_room[row] = !row_mask[row] || occupancy[row] <= 10'(BUFFER_SAMPLES - ROOM_MARGIN);
  end

  assign word_ready = (|row_mask) && (&row_ready);
  assign word_single = kernel_complete && (|row_single);
  assign word_final = kernel_complete && (|row_final);

  // read issue, keeping room in the queue for every word in flight
  assign flight_beats = {1'b0, flight_valid[0]} + {1'b0, flight_valid[1]} + {1'b0, flight_valid[2]};
  assign issue = checks_fresh && ready_checked
              && ({1'b0, queue_count} + {1'b0, flight_beats, 1'b0} <= 5'(QUEUE_DEPTH - 2));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_fresh   <= 1'b0;
      ready_checked  <= 1'b0;
      single_checked <= 1'b0;
      final_checked  <= 1'b0;
      complete_checked <= 1'b0;
    end else begin
      checks_fresh   <= !issue && !kernel_start;
      ready_checked  <= word_ready;
      single_checked <= word_single;
      final_checked  <= word_final;
      complete_checked <= kernel_complete;
    end
  end

  assign buffer_read = issue;
  assign buffer_address = read_pointer[8:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      flight_valid  <= '0;
      flight_single <= '0;
      flight_final  <= '0;
    end else begin
      if (kernel_start) begin
        read_pointer <= '0;
      end else if (issue) begin
        read_pointer <= read_pointer + (single_checked ? 10'd1 : 10'd2);
      end
      flight_valid  <= {flight_valid[1:0], issue};
      flight_single <= {flight_single[1:0], single_checked};
      flight_final  <= {flight_final[1:0], final_checked};
    end
  end

  // beats of the captured words
  always_comb begin
    low_beat = '0;
    high_beat = '0;
    low_beat[64] = flight_final[2] && flight_single[2];
    high_beat[64] = flight_final[2];
    for (int row = 0; row < 4; row++) begin
      if (row_mask[row]) begin
        low_beat[16 * row +: 16] = buffer_data[row][15:0];
        high_beat[16 * row +: 16] = buffer_data[row][31:16];
      end
    end
  end

  assign push_count = !flight_valid[2] ? 2'd0 : (flight_single[2] ? 2'd1 : 2'd2);
  assign pop = (queue_count != 4'd0) && (!m_axis_tvalid || m_axis_tready);
  assign count_pushed = queue_count + {2'b00, push_count};

  // beat queue
  always_ff @(posedge clk) begin
    if (flight_valid[2]) begin
      queue[queue_tail] <= low_beat;
      if (!flight_single[2]) begin
        queue[queue_tail + 3'd1] <= high_beat;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      queue_head  <= queue_head + {2'b00, pop};
      queue_tail  <= queue_tail + {1'b0, push_count};
      queue_count <= pop ? count_pushed - 4'd1 : count_pushed;
    end
  end

  // output register
  // m_axis_tready arrives late in the cycle, so the load choice is made in the last gate before
  // each register
  assign output_load = !m_axis_tvalid || m_axis_tready;

  dentil_output_select u_output_select (
    .load(output_load),
    .next_value(queue[queue_head]),
    .current_value({m_axis_tlast, m_axis_tdata}),
    .selected(output_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata  <= '0;
      m_axis_tlast  <= 1'b0;
    end else begin
      if (output_load) begin
        m_axis_tvalid <= pop;
      end
      m_axis_tdata  <= output_next[63:0];
      m_axis_tlast  <= output_next[64];
    end
  end

  // room and end of stream for array control
  // A masked row without room while another can't complete a word would stall the array for
  // good, because only array cycles can fill the short row. The kernel then keeps no further
  // results, and every row reports room so that the array runs to the end of the kernel.
  // The mark holds until the next start, because collecting again after dropped array
  // cycles would pair results of different indices.
  assign overrun_next = !kernel_start
                     && (output_overrun || (checks_fresh && !ready_checked && !(&output_room)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_room    <= '0;
      output_overrun <= 1'b0;
      output_drained <= 1'b0;
    end else begin
      output_room    <= row_room | {4{overrun_next}};
      output_overrun <= overrun_next;
      output_drained <= complete_checked && checks_fresh && !ready_checked && flight_valid == 3'b000
                        && queue_count == 4'd0 && !m_axis_tvalid;
    end
  end

endmodule
