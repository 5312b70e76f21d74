// Core-side register file: executes one APB access per request from the APB side and holds
// the read data and error flag stable until the request is withdrawn
module dentil_core_regs (
  input  logic        clk,
  input  logic        rst_n,

  // request from the APB side
  input  logic        request,
  input  logic [9:0]  hold_address,
  input  logic [31:0] hold_write_data,
  input  logic        hold_write,
  output logic        acknowledge,
  output logic [31:0] read_data_hold,
  output logic        error_hold,
  output logic        core_ready,

  // status
  input  logic        kernel_busy,
  input  logic        load_busy,
  input  logic        sweep_busy,
  input  logic        untested,
  input  logic        fatal,
  input  logic [2:0]  retired,
  input  logic [3:0]  context_loaded,
  input  logic [3:0]  context_error,
  input  logic [23:0] fault_map,
  input  logic        sweep_result,
  input  logic [23:0] sweep_fault_map,

  // events
  input  logic [5:0]  refusal,
  input  logic        kernel_done,
  input  logic        load_done,
  input  logic        sweep_done,

  // settings
  output logic        command_valid,
  output logic [2:0]  command,
  output logic [1:0]  kernel_context,
  output logic [3:0]  kernel_row_mask,
  output logic [15:0] kernel_count,
  output logic [7:0]  drain_length,
  output logic [8:0]  load_address,
  output logic [9:0]  load_count,
  output logic [23:0] bist_inject,

  output logic        config_write,
  output logic [8:0]  config_write_address,
  output logic [63:0] config_write_data,

  output logic        irq
);

  localparam logic [31:0] ID_VALUE = 32'h4447_5241;

  localparam logic [9:0] ADDRESS_ID               = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS           = 10'h001;
  localparam logic [9:0] ADDRESS_COMMAND          = 10'h002;
  localparam logic [9:0] ADDRESS_KERNEL_CONFIG    = 10'h003;
  localparam logic [9:0] ADDRESS_KERNEL_COUNT     = 10'h004;
  localparam logic [9:0] ADDRESS_DRAIN_LENGTH     = 10'h005;
  localparam logic [9:0] ADDRESS_LOAD_ADDRESS     = 10'h006;
  localparam logic [9:0] ADDRESS_LOAD_COUNT       = 10'h007;
  localparam logic [9:0] ADDRESS_CONFIG_ADDRESS   = 10'h008;
  localparam logic [9:0] ADDRESS_CONFIG_DATA_LOW  = 10'h009;
  localparam logic [9:0] ADDRESS_CONFIG_DATA_HIGH = 10'h00A;
  localparam logic [9:0] ADDRESS_FAULT_MAP        = 10'h00B;
  localparam logic [9:0] ADDRESS_BIST_INJECT      = 10'h00C;
  localparam logic [9:0] ADDRESS_ERROR            = 10'h00D;
  localparam logic [9:0] ADDRESS_IRQ_STATUS       = 10'h00E;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE       = 10'h00F;
  localparam logic [9:0] ADDRESS_FAULT_HISTORY    = 10'h010;

  logic        request_sync;
  logic        served;
  logic        access;
  logic        write_access;
  logic [9:0]  word_address;
  logic        mapped;
  logic        config_refused;
  logic        config_store;

  logic [8:0]  config_address;
  logic [31:0] config_data_low;
  logic [6:0]  error_status;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [6:0]  error_set;
  logic [6:0]  error_clear;
  logic [3:0]  irq_set;
  logic [3:0]  irq_clear;
  logic [23:0] fault_history;
  logic [23:0] history_set;
  logic [23:0] history_clear;
  logic [31:0] read_value;

  dentil_sync2 u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // The held address and data are stable while the request is high, so one access is
  // executed on the first cycle that the synchronized request is seen.
  assign access = request_sync && !served;
  assign write_access = access && hold_write;
  assign word_address = hold_address;
  assign mapped = word_address <= ADDRESS_FAULT_HISTORY;
  assign config_refused = write_access && word_address == ADDRESS_CONFIG_DATA_HIGH && load_busy;
  assign config_store = write_access && word_address == ADDRESS_CONFIG_DATA_HIGH && !load_busy;

  // read multiplexer
  always_comb begin
    read_value = '0;
    case (word_address)
      ADDRESS_ID:             read_value = ID_VALUE;
      ADDRESS_STATUS:         read_value = {16'h0000, context_error, context_loaded, retired,
                                            fatal, untested, sweep_busy, load_busy, kernel_busy};
      ADDRESS_KERNEL_CONFIG:  read_value = {24'h000000, kernel_row_mask, 2'b00, kernel_context};
      ADDRESS_KERNEL_COUNT:   read_value = {16'h0000, kernel_count};
      ADDRESS_DRAIN_LENGTH:   read_value = {24'h000000, drain_length};
      ADDRESS_LOAD_ADDRESS:   read_value = {23'h000000, load_address};
      ADDRESS_LOAD_COUNT:     read_value = {22'h000000, load_count};
      ADDRESS_CONFIG_ADDRESS: read_value = {23'h000000, config_address};
      ADDRESS_FAULT_MAP:      read_value = {8'h00, fault_map};
      ADDRESS_BIST_INJECT:    read_value = {8'h00, bist_inject};
      ADDRESS_ERROR:          read_value = {25'h0000000, error_status};
      ADDRESS_IRQ_STATUS:     read_value = {28'h0000000, irq_status};
      ADDRESS_IRQ_ENABLE:     read_value = {28'h0000000, irq_enable};
      ADDRESS_FAULT_HISTORY:  read_value = {8'h00, fault_history};
      default:                read_value = '0;
    endcase
  end

  // handshake
  // The served flag has no reset and falls only after the synchronized request, which rst_n
  // clears, has been seen low. A reset that reaches the flops in any order therefore never
  // starts a request twice. The acknowledge is cleared by rst_n and rises one edge after the
  // access, so an access taken on an edge that rst_n may already have reached is never
  // acknowledged.
  always_ff @(posedge clk) begin
    if (access) begin
      served <= 1'b1;
    end else if (!request_sync) begin
      served <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= served && request_sync;
    end
  end

  // Held read data and error have no reset and change only with an access, so they stay put
  // until the APB side has taken them, also across rst_n.
  always_ff @(posedge clk) begin
    if (access) begin
      read_data_hold <= hold_write ? 32'h0000_0000 : read_value;
      error_hold     <= !mapped || config_refused;
    end
  end

  // reset status for the APB side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid        <= 1'b0;
      command              <= '0;
      kernel_context       <= '0;
      kernel_row_mask      <= 4'hF;
      kernel_count         <= '0;
      drain_length         <= '0;
      load_address         <= '0;
      load_count           <= '0;
      config_address       <= '0;
      config_data_low      <= '0;
      bist_inject          <= '0;
      irq_enable           <= '0;
      config_write         <= 1'b0;
    end else begin
      command_valid <= 1'b0;
      config_write  <= 1'b0;
      if (write_access) begin
        case (word_address)
          ADDRESS_COMMAND: begin
            command_valid <= 1'b1;
            command       <= hold_write_data[2:0];
          end
          ADDRESS_KERNEL_CONFIG: begin
            kernel_context  <= hold_write_data[1:0];
            kernel_row_mask <= hold_write_data[7:4];
          end
          ADDRESS_KERNEL_COUNT:   kernel_count <= hold_write_data[15:0];
          ADDRESS_DRAIN_LENGTH:   drain_length <= hold_write_data[7:0];
          ADDRESS_LOAD_ADDRESS:   load_address <= hold_write_data[8:0];
          ADDRESS_LOAD_COUNT:     load_count <= hold_write_data[9:0];
          ADDRESS_CONFIG_ADDRESS: config_address <= hold_write_data[8:0];
          ADDRESS_CONFIG_DATA_LOW: config_data_low <= hold_write_data;
          ADDRESS_CONFIG_DATA_HIGH: begin
            if (!load_busy) begin
              config_write   <= 1'b1;
              config_address <= config_address + 9'd1;
            end
          end
          ADDRESS_BIST_INJECT:    bist_inject <= hold_write_data[23:0];
          ADDRESS_IRQ_ENABLE:     irq_enable <= hold_write_data[3:0];
          default: begin
          end
        endcase
      end
    end
  end

  // SRAM write word
  // No reset, so that rst_n can never change the address or data of a write on its way to the
  // SRAM pins.
  always_ff @(posedge clk) begin
    if (config_store) begin
      config_write_address <= config_address;
      config_write_data    <= {hold_write_data, config_data_low};
    end
  end

  // error and interrupt status, a new event wins over a clear in the same cycle
  assign error_set = {refusal[5], config_refused, refusal[4:0]};
  assign error_clear = (write_access && word_address == ADDRESS_ERROR) ? hold_write_data[6:0] : 7'h00;
  assign irq_set = {|error_set, sweep_done, load_done, kernel_done};
  assign irq_clear = (write_access && word_address == ADDRESS_IRQ_STATUS) ? hold_write_data[3:0] : 4'h0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_status <= '0;
      irq_status   <= '0;
      irq          <= 1'b0;
    end else begin
      error_status <= (error_status & ~error_clear) | error_set;
      irq_status   <= (irq_status & ~irq_clear) | irq_set;
      irq          <= |(irq_status & irq_enable);
    end
  end

  // fault history, set with the fault map's load so that a sweep wins over a clear
  assign history_set = sweep_result ? sweep_fault_map : 24'h000000;
  assign history_clear = (write_access && word_address == ADDRESS_FAULT_HISTORY) ? hold_write_data[23:0] : 24'h000000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault_history <= '0;
    end else begin
      fault_history <= (fault_history & ~history_clear) | history_set;
    end
  end

endmodule
