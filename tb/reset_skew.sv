// ----------------------------------------------------------------
// reset_skew.sv
// Late clear of one handshake state bit
// ----------------------------------------------------------------

`timescale 1ns/1ps

`define SKEW_REGS chicory_tb.dut.u_core.u_regs

module reset_skew;

  logic [2:0] slave_late;
  logic [1:0] access_late;
  bit         slave_window  = 0;
  bit         access_window = 0;

  initial chicory_tb.skew_bound = 1;

  // ----------------------------------------------------------------
  // State mirrors
  // ----------------------------------------------------------------

  always @(`SKEW_REGS.slave_state) begin
    chicory_tb.slave_code    = int'(`SKEW_REGS.slave_state);
    chicory_tb.slave_changed = $realtime;
  end

  always @(`SKEW_REGS.access_state) begin
    chicory_tb.access_code    = int'(`SKEW_REGS.access_state);
    chicory_tb.access_changed = $realtime;
    if (chicory_tb.access_code == chicory_tb.ACCESS_RUN)
      chicory_tb.skew_runs++;
  end

  // ----------------------------------------------------------------
  // Late bit
  // ----------------------------------------------------------------
  // The pin's fall runs ahead of the flops' own reset in its time step,
  // so the value read here is the one from before the reset. The enum
  // takes the partial value through a cast on its own type, since the
  // force must match the variable's type and the codes are all that is
  // fixed. The flop's reset holds it at zero from the next edge, where
  // the force is released.

  always @(negedge chicory_tb.presetn)
    if (chicory_tb.skew_register == chicory_tb.SKEW_SLAVE) begin
      chicory_tb.skew_held = int'(`SKEW_REGS.slave_state);
      slave_late = `SKEW_REGS.slave_state & (3'b001 << chicory_tb.skew_bit);
      force `SKEW_REGS.slave_state = type(`SKEW_REGS.slave_state)'(slave_late);
      slave_window = 1;
      #(chicory_tb.skew_ps / 1000.0);
      slave_window = 0;
      slave_late   = 3'b000;
      @(posedge chicory_tb.pclk or posedge chicory_tb.presetn);
      release `SKEW_REGS.slave_state;
    end

  always @(negedge chicory_tb.rst_n)
    if (chicory_tb.skew_register == chicory_tb.SKEW_ACCESS) begin
      chicory_tb.skew_held = int'(`SKEW_REGS.access_state);
      access_late = `SKEW_REGS.access_state & (2'b01 << chicory_tb.skew_bit);
      force `SKEW_REGS.access_state = type(`SKEW_REGS.access_state)'(access_late);
      access_window = 1;
      #(chicory_tb.skew_ps / 1000.0);
      access_window = 0;
      access_late   = 2'b00;
      @(posedge chicory_tb.clk or posedge chicory_tb.rst_n);
      release `SKEW_REGS.access_state;
    end

  // Clock edges that meet the partial value
  always @(posedge chicory_tb.pclk)
    if (slave_window)
      chicory_tb.skew_edges++;

  always @(posedge chicory_tb.clk)
    if (access_window)
      chicory_tb.skew_edges++;

endmodule

`undef SKEW_REGS

bind chicory_tb reset_skew u_reset_skew ();
