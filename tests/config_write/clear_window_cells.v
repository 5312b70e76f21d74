// Reset flops of the cell library with a clear that lands anywhere in its window

`timescale 1ns/1ps

// A fall of RESET_B opens a window of one core period. A flop that holds anything but 0 reads
// unknown until the window closes, and so does one whose data differs from it at a clock edge in
// the window, since its own reset may not have arrived yet. The window opens on the first fall
// of RESET_B, to 0 or to unknown, so flops behind the reset stage open theirs with the stage's.
module config_write_clear_flop (
  output reg q,
  input      clk,
  input      d,
  input      reset_n
);

  localparam int RUNNING  = 0;
  localparam int CLEARING = 1;
  localparam int CLEARED  = 2;

  int state = RUNNING;
  int unsigned window;

  initial q = 1'bx;

  always @(reset_n) begin
    if (reset_n === 1'b1) begin
      state = RUNNING;
    end else if (state == RUNNING) begin
      state = CLEARING;
      window++;
      config_write_pkg::windows_opened++;
      if (q !== 1'b0) begin
        q = 1'bx;
      end
      close_window(window);
    end
  end

  task automatic close_window(int unsigned opened);
    fork
      begin
        #(config_write_pkg::clear_window);
        if (state == CLEARING && window == opened) begin
          q = 1'b0;
          state = CLEARED;
        end
      end
    join_none
  endtask

  // A flop in its window takes unknown at once, so that a reader on the same edge sees it too.
  always @(posedge clk) begin
    if (state == RUNNING && reset_n === 1'b1) begin
      q <= d;
    end else if (state == CLEARING && q !== d) begin
      q = 1'bx;
    end
  end

endmodule

module sg13g2_dfrbpq_1 (Q, CLK, D, RESET_B);
  output Q;
  input CLK, D, RESET_B;
  config_write_clear_flop u_flop (.q(Q), .clk(CLK), .d(D), .reset_n(RESET_B));
endmodule

module sg13g2_dfrbpq_2 (Q, CLK, D, RESET_B);
  output Q;
  input CLK, D, RESET_B;
  config_write_clear_flop u_flop (.q(Q), .clk(CLK), .d(D), .reset_n(RESET_B));
endmodule

module sg13g2_dfrbp_1 (Q, Q_N, CLK, D, RESET_B);
  output Q, Q_N;
  input CLK, D, RESET_B;
  config_write_clear_flop u_flop (.q(Q), .clk(CLK), .d(D), .reset_n(RESET_B));
  assign Q_N = ~Q;
endmodule

module sg13g2_dfrbp_2 (Q, Q_N, CLK, D, RESET_B);
  output Q, Q_N;
  input CLK, D, RESET_B;
  config_write_clear_flop u_flop (.q(Q), .clk(CLK), .d(D), .reset_n(RESET_B));
  assign Q_N = ~Q;
endmodule

module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK, D, RESET_B, SCD, SCE;
  config_write_clear_flop u_flop (.q(Q), .clk(CLK), .d(SCE ? SCD : D), .reset_n(RESET_B));
endmodule

module sg13g2_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK, D, RESET_B, SCD, SCE;
  config_write_clear_flop u_flop (.q(Q), .clk(CLK), .d(SCE ? SCD : D), .reset_n(RESET_B));
endmodule

module sg13g2_sdfrbp_1 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
  output Q, Q_N;
  input CLK, D, RESET_B, SCD, SCE;
  config_write_clear_flop u_flop (.q(Q), .clk(CLK), .d(SCE ? SCD : D), .reset_n(RESET_B));
  assign Q_N = ~Q;
endmodule

module sg13g2_sdfrbp_2 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
  output Q, Q_N;
  input CLK, D, RESET_B, SCD, SCE;
  config_write_clear_flop u_flop (.q(Q), .clk(CLK), .d(SCE ? SCD : D), .reset_n(RESET_B));
  assign Q_N = ~Q;
endmodule
