// ----------------------------------------------------------------
// clock_gate.sv
// Latch-based clock gate from the kit
// ----------------------------------------------------------------

// The gate stays open while its registers' reset is asserted, so that
// a register with an asynchronous reset also takes clock edges in
// reset, as an ungated one does, whatever state it powered up in. The
// gating proof synthesizes the gate without that term.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset_n,
  output logic gclk
);

  logic gate_enable;

`ifdef GATING_PROOF
  assign gate_enable = enable;
`else
  assign gate_enable = enable || !reset_n;
`endif

  sg13g2_slgcp_1 u_gate (
    .GATE (gate_enable),
    .SCE  (test_enable),
    .CLK  (clk),
    .GCLK (gclk)
  );

endmodule
