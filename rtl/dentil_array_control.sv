// Array control starts and ends kernels and plans every array edge at stage 1, four edges
// before the PE slices, the feeders and the collectors act on it. An edge is granted only
// when the sample that the feeders load on it is already in a complete buffer word (or the
// kernel has no more samples), and every masked output buffer has room for all results that
// can still be in flight. A kernel runs exactly its sample count plus the drain length in
// array cycles, and stays busy until stream out has sent its last beat.
module dentil_array_control #(
  parameter int PE_ROWS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // commands and settings
  input  logic        command_valid,
  input  logic [2:0]  command,
  input  logic [1:0]  kernel_context,
  input  logic [3:0]  kernel_row_mask,
  input  logic [15:0] kernel_count,
  input  logic [7:0]  drain_length,
  input  logic [9:0]  load_count,

  // state of the other units
  input  logic        load_busy,
  input  logic        sweep_busy,
  input  logic        untested,
  input  logic        fatal,
  input  logic [3:0]  context_loaded,
  input  logic [3:0]  context_error,
  input  logic        input_beat,
  input  logic        input_end,
  input  logic [3:0]  output_room,
  input  logic        output_overrun,
  input  logic        output_drained,

  // unit starts and events
  output logic        kernel_start,
  output logic        load_start,
  output logic        bist_start,
  output logic        kernel_busy,
  output logic        kernel_complete,
  output logic        kernel_done,
  output logic [5:0]  refusal,
  output logic [15:0] active_count,
  output logic [3:0]  active_row_mask,

  // stage 1 of the array plan
  output logic        stall,
  output logic [1:0]  ctx_sel,
  output logic        feed_read,
  output logic        feed_load,
  output logic [1:0]  feed_kind,
  output logic [1:0]  input_claim,
  output logic        collect_go
);

  localparam logic [1:0] FEED_ZERO    = 2'd0;
  localparam logic [1:0] FEED_LOW     = 2'd1;
  localparam logic [1:0] FEED_PENDING = 2'd2;
  // the last result reaches its output buffer pointer five edges after its plan
  localparam int FLUSH_CYCLES = 8;

  typedef enum logic [2:0] {
    IDLE,
    PRIME,
    RUN,
    FLUSH,
    STREAM
  } state_t;

  state_t      state;
  logic [9:0]  buffered;
  logic        end_known;
  logic        pending_half;
  logic [7:0]  drain_left;
  logic [3:0]  flush_left;

  logic        kernel_request;
  logic        load_request;
  logic        bist_request;
  logic        several;
  logic        any_busy;
  logic        kernel_accept;
  logic        load_count_bad;
  logic        load_accept;
  logic        bist_accept;

  logic        word_full;
  logic        word_sealed;
  logic        samples_done;
  logic        prime;
  logic        go;
  logic        read;
  logic        last_go;
  logic [1:0]  claim;
  logic [1:0]  kind;
  logic [9:0]  buffered_kept;
  logic [9:0]  buffered_less_one;
  logic [9:0]  buffered_less_two;

  // command checks
  assign kernel_request = command_valid && command[0];
  assign load_request = command_valid && command[1];
  assign bist_request = command_valid && command[2];
  assign several = (command[0] && command[1]) || (command[0] && command[2]) || (command[1] && command[2]);
  assign any_busy = kernel_busy || load_busy || sweep_busy;
  assign load_count_bad = load_count == 10'd0 || load_count > 10'd512;

  assign kernel_accept = kernel_request && !several && !any_busy && !untested && !fatal
                      && context_loaded[kernel_context] && !context_error[kernel_context];
  assign load_accept = load_request && !several && !any_busy && !load_count_bad;
  assign bist_accept = bist_request && !several && !any_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kernel_start <= 1'b0;
      load_start   <= 1'b0;
      bist_start   <= 1'b0;
      refusal      <= '0;
    end else begin
      kernel_start <= kernel_accept;
      load_start   <= load_accept;
      bist_start   <= bist_accept;
      refusal[0]   <= command_valid && (command != 3'b000) && (several || any_busy);
      refusal[1]   <= kernel_request && untested;
      refusal[2]   <= kernel_request && fatal;
      refusal[3]   <= kernel_request && !context_loaded[kernel_context];
      refusal[4]   <= kernel_request && context_error[kernel_context];
      refusal[5]   <= load_request && load_count_bad;
    end
  end

  // feed plan
  // The feeder reads a word on the plan edge itself, so the buffer only has to hold the
  // next complete word (two samples), or the last word once the end of input is known.
  assign word_full = buffered >= 10'd2;
  assign word_sealed = end_known && buffered == 10'd1;
  assign samples_done = !pending_half && end_known && buffered == 10'd0;

  assign prime = state == PRIME && (word_full || word_sealed);
  assign go = state == RUN && (&output_room)
           && (pending_half || samples_done || word_full || word_sealed);
  assign read = prime || (go && !pending_half && !samples_done);
  assign claim = !read ? 2'd0 : (word_full ? 2'd2 : 2'd1);
  assign kind = read ? FEED_LOW : (pending_half ? FEED_PENDING : FEED_ZERO);
  assign last_go = go && samples_done && drain_left == 8'd0;

  // The three possible counts are formed from registers only, and the plan picks one.
  assign buffered_kept = buffered + {9'h000, input_beat};
  assign buffered_less_one = buffered_kept - 10'd1;
  assign buffered_less_two = buffered_kept - 10'd2;

  // After an output overrun the array runs on and the collectors keep nothing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall       <= 1'b1;
      collect_go  <= 1'b0;
      feed_read   <= 1'b0;
      feed_load   <= 1'b0;
      feed_kind   <= FEED_ZERO;
      input_claim <= '0;
    end else begin
      stall       <= !go;
      collect_go  <= go && !output_overrun;
      feed_read   <= read;
      feed_load   <= go || prime;
      feed_kind   <= kind;
      input_claim <= claim;
    end
  end

  // kernel sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      buffered        <= '0;
      end_known       <= 1'b0;
      pending_half    <= 1'b0;
      drain_left      <= '0;
      flush_left      <= '0;
      kernel_done     <= 1'b0;
      ctx_sel         <= '0;
      active_count    <= '0;
      active_row_mask <= '0;
    end else begin
      kernel_done <= 1'b0;
      if (kernel_accept) begin
        buffered     <= '0;
        end_known    <= 1'b0;
        pending_half <= 1'b0;
        drain_left   <= drain_length;
        ctx_sel      <= kernel_context;
        active_count <= kernel_count;
        for (int row = 0; row < 4; row++) begin
          active_row_mask[row] <= kernel_row_mask[row] && row < PE_ROWS;
        end
      end else begin
        case (claim)
          2'd2:    buffered <= buffered_less_two;
          2'd1:    buffered <= buffered_less_one;
          default: buffered <= buffered_kept;
        endcase
        end_known <= end_known || input_end;
        if (read) begin
          pending_half <= word_full;
        end else if (go && pending_half) begin
          pending_half <= 1'b0;
        end
        if (go && samples_done && drain_left != 8'd0) begin
          drain_left <= drain_left - 8'd1;
        end
      end

      case (state)
        IDLE: begin
          if (kernel_accept) begin
            state <= PRIME;
          end
        end
        PRIME: begin
          if (prime) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (last_go) begin
            state      <= FLUSH;
            flush_left <= 4'(FLUSH_CYCLES);
          end
        end
        FLUSH: begin
          flush_left <= flush_left - 4'd1;
          if (flush_left == 4'd1) begin
            state <= STREAM;
          end
        end
        default: begin
          if (output_drained) begin
            state       <= IDLE;
            kernel_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // kernel_busy falls with the kernel_done pulse, on the edge that sets IRQ_STATUS.kernel_done
  assign kernel_busy = state != IDLE || kernel_done;
  assign kernel_complete = state == STREAM;

endmodule
