// Dentil-CGRA top: six column tiles, the ten buffer and configuration SRAMs, and the units of
// the west, east and south strips that feed, drain, configure and test the array.
module dentil_cgra
  import dentil_pkg::*;
#(
  parameter int PE_ROWS = ARRAY_ROWS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  input  logic        scan_en,
  input  logic        test_mode,
  // scan chains are stitched into the netlist
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] scan_out
);

  localparam int LINKS = LINK_WIDTH * PE_ROWS;

  // resets
  logic core_rst_n;
  logic apb_rst_n;

  // APB crossing
  logic        request;
  logic [9:0]  hold_address;
  logic [31:0] hold_write_data;
  logic        hold_write;
  logic        acknowledge;
  logic [31:0] read_data_hold;
  logic        error_hold;
  logic        core_ready;
  logic        core_irq;

  // settings and commands
  logic        command_valid;
  logic [2:0]  command;
  logic [1:0]  kernel_context;
  logic [3:0]  kernel_row_mask;
  logic [15:0] kernel_count;
  logic [7:0]  drain_length;
  logic [8:0]  load_address;
  logic [9:0]  load_count;
  logic [23:0] bist_inject;
  logic        config_write;
  logic [8:0]  config_write_address;
  logic [63:0] config_write_data;

  // unit status and events
  logic        kernel_start;
  logic        load_start;
  logic        bist_start;
  logic        kernel_busy;
  logic        kernel_complete;
  logic        kernel_done;
  logic [5:0]  refusal;
  logic [15:0] active_count;
  logic [3:0]  active_row_mask;
  logic        load_busy;
  logic        load_done;
  logic [3:0]  context_loaded;
  logic [3:0]  context_error;
  logic        sweep_busy;
  logic        sweep_result;
  logic        sweep_done;
  logic [23:0] sweep_fault_map;
  logic [23:0] fault_map;
  logic [2:0]  retired;
  logic [5:0]  column_active;
  logic        untested;
  logic        fatal;
  logic        remap_change;

  // stage 1 of the array plan and the sweep
  logic        plan_stall;
  logic [1:0]  plan_ctx_sel;
  logic        feed_read;
  logic        feed_load;
  logic [1:0]  feed_kind;
  logic [1:0]  input_claim;
  logic        collect_go;
  logic        bist_en;
  logic        bist_capture;
  logic [31:0] bist_pattern;
  logic [63:0] config_data;
  logic        config_valid;

  // stream in and the input buffers
  logic        input_beat;
  logic        input_end;
  logic        in_buffer_write;
  logic [3:0]  in_write;
  logic [7:0]  in_write_address;
  logic [31:0] in_write_mask;
  logic [63:0] in_lanes;
  logic [3:0]  in_read;
  logic [7:0]  in_read_address [4];
  logic [31:0] in_read_data [4];
  logic [LINKS-1:0] feeder_bus;

  // output buffers and stream out
  logic [3:0]  out_write;
  logic [7:0]  out_write_address [4];
  logic [31:0] out_write_data [4];
  logic [31:0] out_write_mask [4];
  logic [9:0]  out_write_pointer [4];
  logic        out_read;
  logic [7:0]  out_read_address;
  logic [31:0] out_read_data [4];
  logic [3:0]  output_room;
  logic        output_overrun;
  logic        output_drained;

  // configuration SRAMs
  logic [1:0]  config_ram_request;
  logic        config_ram_write;
  logic [7:0]  config_ram_address;
  logic [63:0] config_ram_write_data;
  logic [63:0] config_ram_read_data [2];

  // tile links and south edges
  logic [LINKS-1:0]              tile_west_data [NUM_COLUMNS];
  logic [LINKS-1:0]              tile_west_ft [NUM_COLUMNS];
  logic [LINKS-1:0]              tile_east_data [NUM_COLUMNS];
  logic [LINKS-1:0]              tile_east_ft [NUM_COLUMNS];
  logic [SIGNATURE_WIDTH*PE_ROWS-1:0] tile_signature [NUM_COLUMNS];
  logic [63:0]                   band_config_data [NUM_COLUMNS];
  logic                          band_config_valid [NUM_COLUMNS];
  logic                          band_stall [NUM_COLUMNS];
  logic [1:0]                    band_ctx_sel [NUM_COLUMNS];
  logic                          band_column_active [NUM_COLUMNS];
  logic                          band_bist_en [NUM_COLUMNS];
  logic                          band_bist_capture [NUM_COLUMNS];
  logic [31:0]                   band_bist_pattern [NUM_COLUMNS];
  logic [PE_ROWS-1:0]            band_bist_inject [NUM_COLUMNS];
  logic [23:0]                   signature_fail;

  // resets
  dentil_reset_sync #(
    .STAGE (1'b1)
  ) u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n_out   (core_rst_n)
  );

  dentil_reset_sync #(
    .STAGE (1'b0)
  ) u_apb_reset (
    .clk         (pclk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .rst_n_out   (apb_rst_n)
  );

  // APB register block
  dentil_apb_regs u_apb_regs (
    .pclk            (pclk),
    .presetn         (apb_rst_n),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq),
    .request         (request),
    .hold_address    (hold_address),
    .hold_write_data (hold_write_data),
    .hold_write      (hold_write),
    .acknowledge     (acknowledge),
    .read_data_hold  (read_data_hold),
    .error_hold      (error_hold),
    .core_ready      (core_ready),
    .core_irq        (core_irq)
  );

  dentil_core_regs u_core_regs (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .request              (request),
    .hold_address         (hold_address),
    .hold_write_data      (hold_write_data),
    .hold_write           (hold_write),
    .acknowledge          (acknowledge),
    .read_data_hold       (read_data_hold),
    .error_hold           (error_hold),
    .core_ready           (core_ready),
    .kernel_busy          (kernel_busy),
    .load_busy            (load_busy),
    .sweep_busy           (sweep_busy),
    .untested             (untested),
    .fatal                (fatal),
    .retired              (retired),
    .context_loaded       (context_loaded),
    .context_error        (context_error),
    .fault_map            (fault_map),
    .sweep_result         (sweep_result),
    .sweep_fault_map      (sweep_fault_map),
    .refusal              (refusal),
    .kernel_done          (kernel_done),
    .load_done            (load_done),
    .sweep_done           (sweep_done),
    .command_valid        (command_valid),
    .command              (command),
    .kernel_context       (kernel_context),
    .kernel_row_mask      (kernel_row_mask),
    .kernel_count         (kernel_count),
    .drain_length         (drain_length),
    .load_address         (load_address),
    .load_count           (load_count),
    .bist_inject          (bist_inject),
    .config_write         (config_write),
    .config_write_address (config_write_address),
    .config_write_data    (config_write_data),
    .irq                  (core_irq)
  );

  // array control
  dentil_array_control #(
    .PE_ROWS (PE_ROWS)
  ) u_array_control (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .command_valid   (command_valid),
    .command         (command),
    .kernel_context  (kernel_context),
    .kernel_row_mask (kernel_row_mask),
    .kernel_count    (kernel_count),
    .drain_length    (drain_length),
    .load_count      (load_count),
    .load_busy       (load_busy),
    .sweep_busy      (sweep_busy),
    .untested        (untested),
    .fatal           (fatal),
    .context_loaded  (context_loaded),
    .context_error   (context_error),
    .input_beat      (input_beat),
    .input_end       (input_end),
    .output_room     (output_room),
    .output_overrun  (output_overrun),
    .output_drained  (output_drained),
    .kernel_start    (kernel_start),
    .load_start      (load_start),
    .bist_start      (bist_start),
    .kernel_busy     (kernel_busy),
    .kernel_complete (kernel_complete),
    .kernel_done     (kernel_done),
    .refusal         (refusal),
    .active_count    (active_count),
    .active_row_mask (active_row_mask),
    .stall           (plan_stall),
    .ctx_sel         (plan_ctx_sel),
    .feed_read       (feed_read),
    .feed_load       (feed_load),
    .feed_kind       (feed_kind),
    .input_claim     (input_claim),
    .collect_go      (collect_go)
  );

  // configuration loader, remap table and BIST
  dentil_config_loader #(
    .PE_ROWS (PE_ROWS)
  ) u_config_loader (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .load_start           (load_start),
    .load_address         (load_address),
    .load_count           (load_count),
    .retired              (retired),
    .remap_change         (remap_change),
    .config_write         (config_write),
    .config_write_address (config_write_address),
    .config_write_data    (config_write_data),
    .ram_request          (config_ram_request),
    .ram_write            (config_ram_write),
    .ram_address          (config_ram_address),
    .ram_write_data       (config_ram_write_data),
    .ram_read_data        (config_ram_read_data),
    .config_data          (config_data),
    .config_valid         (config_valid),
    .load_busy            (load_busy),
    .load_done            (load_done),
    .context_loaded       (context_loaded),
    .context_error        (context_error)
  );

  dentil_remap_table #(
    .PE_ROWS (PE_ROWS)
  ) u_remap_table (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .sweep_result    (sweep_result),
    .sweep_fault_map (sweep_fault_map),
    .fault_map       (fault_map),
    .retired         (retired),
    .column_active   (column_active),
    .untested        (untested),
    .fatal           (fatal),
    .remap_change    (remap_change)
  );

  dentil_bist_sequencer u_bist_sequencer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .start           (bist_start),
    .signature_fail  (signature_fail),
    .bist_en         (bist_en),
    .bist_capture    (bist_capture),
    .bist_pattern    (bist_pattern),
    .sweep_busy      (sweep_busy),
    .sweep_result    (sweep_result),
    .sweep_fault_map (sweep_fault_map),
    .sweep_done      (sweep_done)
  );

  // stream in
  dentil_stream_in u_stream_in (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .kernel_start   (kernel_start),
    .kernel_count   (active_count),
    .input_claim    (input_claim),
    .buffer_write   (in_buffer_write),
    .buffer_address (in_write_address),
    .buffer_mask    (in_write_mask),
    .buffer_lanes   (in_lanes),
    .input_beat     (input_beat),
    .input_end      (input_end)
  );

  // row feeders and collectors
  for (genvar row = 0; row < 4; row++) begin : g_row
    if (row < PE_ROWS) begin : g_used
      assign in_write[row] = in_buffer_write;

      dentil_row_feeder u_feeder (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .kernel_start   (kernel_start),
        .feed_read      (feed_read),
        .feed_load      (feed_load),
        .feed_kind      (feed_kind),
        .buffer_read    (in_read[row]),
        .buffer_address (in_read_address[row]),
        .buffer_data    (in_read_data[row]),
        .west_data      (feeder_bus[LINK_WIDTH*row +: LINK_WIDTH])
      );

      dentil_row_collector u_collector (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .kernel_start       (kernel_start),
        .collect_go         (collect_go),
        .row_enabled        (active_row_mask[row]),
        .select_feedthrough (retired == 3'd5),
        .east_data          (tile_east_data[NUM_COLUMNS-1][LINK_WIDTH*row +: LINK_WIDTH]),
        .east_feedthrough   (tile_east_ft[NUM_COLUMNS-1][LINK_WIDTH*row +: LINK_WIDTH]),
        .buffer_write       (out_write[row]),
        .buffer_address     (out_write_address[row]),
        .buffer_data        (out_write_data[row]),
        .buffer_mask        (out_write_mask[row]),
        .write_pointer      (out_write_pointer[row])
      );
    end else begin : g_unused
      assign in_write[row] = 1'b0;
      assign in_read[row] = 1'b0;
      assign in_read_address[row] = '0;
      assign out_write[row] = 1'b0;
      assign out_write_address[row] = '0;
      assign out_write_data[row] = '0;
      assign out_write_mask[row] = '0;
      assign out_write_pointer[row] = '0;
    end
  end

  // stream out
  dentil_stream_out u_stream_out (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .kernel_start    (kernel_start),
    .kernel_complete (kernel_complete),
    .row_mask        (active_row_mask),
    .write_pointer   (out_write_pointer),
    .buffer_read     (out_read),
    .buffer_address  (out_read_address),
    .buffer_data     (out_read_data),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tlast    (m_axis_tlast),
    .output_room     (output_room),
    .output_overrun  (output_overrun),
    .output_drained  (output_drained)
  );

  // south strip stage, one under each tile
  for (genvar column = 0; column < NUM_COLUMNS; column++) begin : g_strip
    dentil_strip_stage #(
      .PE_ROWS (PE_ROWS)
    ) u_strip_stage (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .config_data_in    (config_data),
      .config_valid_in   (config_valid),
      .array_stall_in    (plan_stall),
      .ctx_sel_in        (plan_ctx_sel),
      .column_active_in  (column_active[column]),
      .bist_en_in        (bist_en),
      .bist_capture_in   (bist_capture),
      .bist_pattern_in   (bist_pattern),
      .bist_inject_in    (bist_inject[4*column +: PE_ROWS]),
      .bist_signature_in (tile_signature[column]),
      .config_data       (band_config_data[column]),
      .config_valid      (band_config_valid[column]),
      .stall             (band_stall[column]),
      .ctx_sel           (band_ctx_sel[column]),
      .column_active     (band_column_active[column]),
      .bist_en           (band_bist_en[column]),
      .bist_capture      (band_bist_capture[column]),
      .bist_pattern      (band_bist_pattern[column]),
      .bist_inject       (band_bist_inject[column]),
      .signature_fail    (signature_fail[4*column +: PE_ROWS])
    );

    if (PE_ROWS < 4) begin : g_unused_rows
      assign signature_fail[4*column+PE_ROWS +: 4-PE_ROWS] = '0;
    end
  end

  // tiles, west to east
  dentil_tile u_tile_0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .west_data_in   (feeder_bus),
    .west_data_out  (tile_west_data[0]),
    .west_ft_in     ('0),
    .west_ft_out    (tile_west_ft[0]),
    .east_data_in   (tile_west_data[1]),
    .east_data_out  (tile_east_data[0]),
    .east_ft_in     (tile_west_ft[1]),
    .east_ft_out    (tile_east_ft[0]),
    .config_data    (band_config_data[0]),
    .config_valid   (band_config_valid[0]),
    .stall          (band_stall[0]),
    .ctx_sel        (band_ctx_sel[0]),
    .column_active  (band_column_active[0]),
    .bist_en        (band_bist_en[0]),
    .bist_capture   (band_bist_capture[0]),
    .bist_pattern   (band_bist_pattern[0]),
    .bist_inject    (band_bist_inject[0]),
    .col_id         (3'd0),
    .bist_signature (tile_signature[0])
  );

  dentil_tile u_tile_1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .west_data_in   (tile_east_data[0]),
    .west_data_out  (tile_west_data[1]),
    .west_ft_in     (tile_east_ft[0]),
    .west_ft_out    (tile_west_ft[1]),
    .east_data_in   (tile_west_data[2]),
    .east_data_out  (tile_east_data[1]),
    .east_ft_in     (tile_west_ft[2]),
    .east_ft_out    (tile_east_ft[1]),
    .config_data    (band_config_data[1]),
    .config_valid   (band_config_valid[1]),
    .stall          (band_stall[1]),
    .ctx_sel        (band_ctx_sel[1]),
    .column_active  (band_column_active[1]),
    .bist_en        (band_bist_en[1]),
    .bist_capture   (band_bist_capture[1]),
    .bist_pattern   (band_bist_pattern[1]),
    .bist_inject    (band_bist_inject[1]),
    .col_id         (3'd1),
    .bist_signature (tile_signature[1])
  );

  dentil_tile u_tile_2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .west_data_in   (tile_east_data[1]),
    .west_data_out  (tile_west_data[2]),
    .west_ft_in     (tile_east_ft[1]),
    .west_ft_out    (tile_west_ft[2]),
    .east_data_in   (tile_west_data[3]),
    .east_data_out  (tile_east_data[2]),
    .east_ft_in     (tile_west_ft[3]),
    .east_ft_out    (tile_east_ft[2]),
    .config_data    (band_config_data[2]),
    .config_valid   (band_config_valid[2]),
    .stall          (band_stall[2]),
    .ctx_sel        (band_ctx_sel[2]),
    .column_active  (band_column_active[2]),
    .bist_en        (band_bist_en[2]),
    .bist_capture   (band_bist_capture[2]),
    .bist_pattern   (band_bist_pattern[2]),
    .bist_inject    (band_bist_inject[2]),
    .col_id         (3'd2),
    .bist_signature (tile_signature[2])
  );

  dentil_tile u_tile_3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .west_data_in   (tile_east_data[2]),
    .west_data_out  (tile_west_data[3]),
    .west_ft_in     (tile_east_ft[2]),
    .west_ft_out    (tile_west_ft[3]),
    .east_data_in   (tile_west_data[4]),
    .east_data_out  (tile_east_data[3]),
    .east_ft_in     (tile_west_ft[4]),
    .east_ft_out    (tile_east_ft[3]),
    .config_data    (band_config_data[3]),
    .config_valid   (band_config_valid[3]),
    .stall          (band_stall[3]),
    .ctx_sel        (band_ctx_sel[3]),
    .column_active  (band_column_active[3]),
    .bist_en        (band_bist_en[3]),
    .bist_capture   (band_bist_capture[3]),
    .bist_pattern   (band_bist_pattern[3]),
    .bist_inject    (band_bist_inject[3]),
    .col_id         (3'd3),
    .bist_signature (tile_signature[3])
  );

  dentil_tile u_tile_4 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .west_data_in   (tile_east_data[3]),
    .west_data_out  (tile_west_data[4]),
    .west_ft_in     (tile_east_ft[3]),
    .west_ft_out    (tile_west_ft[4]),
    .east_data_in   (tile_west_data[5]),
    .east_data_out  (tile_east_data[4]),
    .east_ft_in     (tile_west_ft[5]),
    .east_ft_out    (tile_east_ft[4]),
    .config_data    (band_config_data[4]),
    .config_valid   (band_config_valid[4]),
    .stall          (band_stall[4]),
    .ctx_sel        (band_ctx_sel[4]),
    .column_active  (band_column_active[4]),
    .bist_en        (band_bist_en[4]),
    .bist_capture   (band_bist_capture[4]),
    .bist_pattern   (band_bist_pattern[4]),
    .bist_inject    (band_bist_inject[4]),
    .col_id         (3'd4),
    .bist_signature (tile_signature[4])
  );

  dentil_tile u_tile_5 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20]),
    .west_data_in   (tile_east_data[4]),
    .west_data_out  (tile_west_data[5]),
    .west_ft_in     (tile_east_ft[4]),
    .west_ft_out    (tile_west_ft[5]),
    .east_data_in   ('0),
    .east_data_out  (tile_east_data[5]),
    .east_ft_in     ('0),
    .east_ft_out    (tile_east_ft[5]),
    .config_data    (band_config_data[5]),
    .config_valid   (band_config_valid[5]),
    .stall          (band_stall[5]),
    .ctx_sel        (band_ctx_sel[5]),
    .column_active  (band_column_active[5]),
    .bist_en        (band_bist_en[5]),
    .bist_capture   (band_bist_capture[5]),
    .bist_pattern   (band_bist_pattern[5]),
    .bist_inject    (band_bist_inject[5]),
    .col_id         (3'd5),
    .bist_signature (tile_signature[5])
  );
  // buffers
  dentil_sram_2p u_in_buffer_0 (
    .clk           (clk),
    .write_request (in_write[0]),
    .write_address (in_write_address),
    .write_data    ({2{in_lanes[15:0]}}),
    .write_mask    (in_write_mask),
    .read_request  (in_read[0]),
    .read_address  (in_read_address[0]),
    .read_data     (in_read_data[0])
  );

  dentil_sram_2p u_in_buffer_1 (
    .clk           (clk),
    .write_request (in_write[1]),
    .write_address (in_write_address),
    .write_data    ({2{in_lanes[31:16]}}),
    .write_mask    (in_write_mask),
    .read_request  (in_read[1]),
    .read_address  (in_read_address[1]),
    .read_data     (in_read_data[1])
  );

  dentil_sram_2p u_in_buffer_2 (
    .clk           (clk),
    .write_request (in_write[2]),
    .write_address (in_write_address),
    .write_data    ({2{in_lanes[47:32]}}),
    .write_mask    (in_write_mask),
    .read_request  (in_read[2]),
    .read_address  (in_read_address[2]),
    .read_data     (in_read_data[2])
  );

  dentil_sram_2p u_in_buffer_3 (
    .clk           (clk),
    .write_request (in_write[3]),
    .write_address (in_write_address),
    .write_data    ({2{in_lanes[63:48]}}),
    .write_mask    (in_write_mask),
    .read_request  (in_read[3]),
    .read_address  (in_read_address[3]),
    .read_data     (in_read_data[3])
  );

  dentil_sram_2p u_out_buffer_0 (
    .clk           (clk),
    .write_request (out_write[0]),
    .write_address (out_write_address[0]),
    .write_data    (out_write_data[0]),
    .write_mask    (out_write_mask[0]),
    .read_request  (out_read),
    .read_address  (out_read_address),
    .read_data     (out_read_data[0])
  );

  dentil_sram_2p u_out_buffer_1 (
    .clk           (clk),
    .write_request (out_write[1]),
    .write_address (out_write_address[1]),
    .write_data    (out_write_data[1]),
    .write_mask    (out_write_mask[1]),
    .read_request  (out_read),
    .read_address  (out_read_address),
    .read_data     (out_read_data[1])
  );

  dentil_sram_2p u_out_buffer_2 (
    .clk           (clk),
    .write_request (out_write[2]),
    .write_address (out_write_address[2]),
    .write_data    (out_write_data[2]),
    .write_mask    (out_write_mask[2]),
    .read_request  (out_read),
    .read_address  (out_read_address),
    .read_data     (out_read_data[2])
  );

  dentil_sram_2p u_out_buffer_3 (
    .clk           (clk),
    .write_request (out_write[3]),
    .write_address (out_write_address[3]),
    .write_data    (out_write_data[3]),
    .write_mask    (out_write_mask[3]),
    .read_request  (out_read),
    .read_address  (out_read_address),
    .read_data     (out_read_data[3])
  );

  dentil_sram_1p u_config_ram_0 (
    .clk        (clk),
    .request    (config_ram_request[0]),
    .write      (config_ram_write),
    .address    (config_ram_address),
    .write_data (config_ram_write_data),
    .read_data  (config_ram_read_data[0])
  );

  dentil_sram_1p u_config_ram_1 (
    .clk        (clk),
    .request    (config_ram_request[1]),
    .write      (config_ram_write),
    .address    (config_ram_address),
    .write_data (config_ram_write_data),
    .read_data  (config_ram_read_data[1])
  );
  assign scan_out[31:24] = '0;

endmodule
