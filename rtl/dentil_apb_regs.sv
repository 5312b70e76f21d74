// APB slave in the pclk domain. ID is answered here; every other register lives in the core
// domain and is reached by a four-phase request and acknowledge through synchronizers, with
// the address and data held in registers that only load while no request is out. An access
// that finds the core in reset waits a few cycles for it, then ends with apb_pslverr.
module dentil_apb_regs (
  input  logic        pclk,
  input  logic        presetn,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // to and from the core domain
  output logic        request,
  output logic [9:0]  hold_address,
  output logic [31:0] hold_write_data,
  output logic        hold_write,
  input  logic        acknowledge,
  input  logic [31:0] read_data_hold,
  input  logic        error_hold,
  input  logic        core_ready,
  input  logic        core_irq
);

  localparam logic [31:0] ID_VALUE = 32'h4447_5241;
  // cycles that an access waits for the core to leave reset, enough for the reset release and
  // both synchronizers
  localparam int READY_WAIT = 4;

  typedef enum logic [2:0] {
    RECOVER,
    IDLE,
    CORE_WAIT,
    WAIT,
    RESPOND
  } state_t;

  state_t     state;
  logic [2:0] ready_wait;
  logic   acknowledge_sync;
  logic   core_ready_sync;
  logic   access;
  logic   hold_load;

  dentil_sync2 u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  dentil_sync2 u_core_ready_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  dentil_sync2 u_irq_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_irq),
    .q     (apb_irq)
  );

  assign access = apb_psel && apb_penable;

  // Holding registers have no reset. They follow the bus only in IDLE, which is left on the
  // edge that raises the request, and which is reached after presetn only once the
  // acknowledge is low, so a request that is still completing in the core keeps its data.
  assign hold_load = state == IDLE && !request && apb_psel;

  always_ff @(posedge pclk) begin
    if (hold_load) begin
      hold_address    <= apb_paddr[11:2];
      hold_write_data <= apb_pwdata;
      hold_write      <= apb_pwrite;
    end
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      state       <= RECOVER;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
      ready_wait  <= '0;
    end else begin
      apb_pready <= 1'b0;
      case (state)
        RECOVER: begin
          if (!acknowledge_sync) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (access) begin
            if (apb_paddr[11:2] == 10'h000) begin
              state       <= RESPOND;
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b0;
              apb_prdata  <= apb_pwrite ? 32'h0000_0000 : ID_VALUE;
            end else if (!core_ready_sync) begin
              state      <= CORE_WAIT;
              ready_wait <= 3'(READY_WAIT);
            end else begin
              state   <= WAIT;
              request <= 1'b1;
            end
          end
        end
        CORE_WAIT: begin
          ready_wait <= ready_wait - 3'd1;
          if (core_ready_sync) begin
            state   <= WAIT;
            request <= 1'b1;
          end else if (ready_wait == 3'd1) begin
            state       <= RESPOND;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
          end
        end
        WAIT: begin
          if (acknowledge_sync) begin
            state       <= RESPOND;
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= error_hold;
            apb_prdata  <= read_data_hold;
          end else if (!core_ready_sync) begin
            state       <= RESPOND;
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
          end
        end
        default: begin
          state <= RECOVER;
        end
      endcase
    end
  end

endmodule
