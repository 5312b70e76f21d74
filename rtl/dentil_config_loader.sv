// Configuration loader: reads one word a cycle from the configuration SRAMs, rewrites its
// column and routing fields around the retired column and broadcasts it to every tile. The
// word reaches the tiles' south strip stage three edges after its read and the PE context
// five edges after it. Software writes into the SRAMs go through the same pins while idle.
module dentil_config_loader
  import dentil_pkg::*;
#(
  parameter int PE_ROWS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        load_start,
  input  logic [8:0]  load_address,
  input  logic [9:0]  load_count,
  input  logic [2:0]  retired,
  input  logic        remap_change,

  input  logic        config_write,
  input  logic [8:0]  config_write_address,
  input  logic [63:0] config_write_data,

  output logic [1:0]  ram_request,
  output logic        ram_write,
  output logic [7:0]  ram_address,
  output logic [63:0] ram_write_data,
  input  logic [63:0] ram_read_data [2],

  output logic [63:0] config_data,
  output logic        config_valid,

  output logic        load_busy,
  output logic        load_done,
  output logic [3:0]  context_loaded,
  output logic [3:0]  context_error
);

  // A word takes the read, capture and rewrite edges, then three more edges to its context.
  localparam int FLUSH_CYCLES = 7;

  logic [8:0]  read_address;
  logic [9:0]  remaining;
  logic        reading;
  logic        read_select;
  logic        write_request;
  logic [2:0]  flush;
  logic        flushing;

  logic [2:0]  word_valid;
  logic [2:0]  word_ram;
  logic [3:0]  touched;
  logic [3:0]  failed;

  config_word_t word;
  logic [2:0]  physical;
  logic        word_bad;

  assign reading = remaining != 10'd0;
  assign flushing = flush != 3'd0;

  // Software writes pass one more flop that rst_n clears. A reset that arrives around the edge
  // on which the core takes a write holds this flop clear by the next edge, which drops a write
  // taken with partly cleared values. A later reset can only drop the write, since its address
  // and data have no reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_request <= 1'b0;
    end else begin
      write_request <= config_write;
    end
  end

  // address select, without reset and 0 throughout any write
  always_ff @(posedge clk) begin
    read_select <= load_start || reading;
  end

  // SRAM requests: the loader owns the pins while it reads
  always_comb begin
    ram_request = '0;
    if (reading) begin
      ram_request[read_address[8]] = 1'b1;
    end else if (write_request) begin
      ram_request[config_write_address[8]] = 1'b1;
    end
  end

  assign ram_write = write_request;
  assign ram_address = read_select ? read_address[7:0] : config_write_address[7:0];
  assign ram_write_data = config_write_data;

  // read sequence
  // load_busy falls one edge after load_done rises, on the edge that sets the marks, so that
  // no start or STATUS read sees the load ended with the old marks.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= '0;
      remaining    <= '0;
      flush        <= '0;
      load_busy    <= 1'b0;
      load_done    <= 1'b0;
    end else begin
      load_done <= 1'b0;
      if (load_start) begin
        load_busy    <= 1'b1;
        read_address <= load_address;
        remaining    <= load_count;
      end else if (reading) begin
        read_address <= read_address + 9'd1;
        remaining    <= remaining - 10'd1;
        if (remaining == 10'd1) begin
          flush <= 3'(FLUSH_CYCLES);
        end
      end else if (flushing) begin
        flush <= flush - 3'd1;
        if (flush == 3'd1) begin
          load_done <= 1'b1;
        end
      end else if (load_done) begin
        load_busy <= 1'b0;
      end
    end
  end

  // pin, read and capture edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= '0;
      word_ram   <= '0;
    end else begin
      word_valid <= {word_valid[1:0], reading};
      word_ram   <= {word_ram[1:0], read_address[8]};
    end
  end

  // rewrite around the retired column
  assign word = word_ram[2] ? ram_read_data[1] : ram_read_data[0];
  assign word_bad = word.column >= 3'(NUM_LOGICAL_COLUMNS)
                 || {1'b0, word.row} >= 3'(PE_ROWS)
                 || word.fields.east_ft
                 || word.fields.west_ft;
  assign physical = word.column < retired ? word.column : word.column + 3'd1;

  always_ff @(posedge clk) begin
    config_data <= {physical, word.row, word.context_index,
                    {1'b0, physical} + 4'd1 == {1'b0, retired},
                    physical == retired + 3'd1,
                    word[CFG_EMIT_LAST:0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_valid <= 1'b0;
    end else begin
      config_valid <= word_valid[2] && !word_bad;
    end
  end

  // context state, settled when the last word is in place
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      touched        <= '0;
      failed         <= '0;
      context_loaded <= '0;
      context_error  <= '0;
    end else begin
      if (load_start) begin
        touched <= '0;
        failed  <= '0;
      end else if (word_valid[2]) begin
        touched[word.context_index] <= 1'b1;
        failed[word.context_index]  <= failed[word.context_index] || word_bad;
      end

      if (remap_change) begin
        context_loaded <= '0;
        context_error  <= '0;
      end else if (load_done) begin
        context_loaded <= context_loaded | touched;
        context_error  <= (context_error & ~touched) | (failed & touched);
      end
    end
  end

endmodule
