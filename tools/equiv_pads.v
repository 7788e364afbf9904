// ----------------------------------------------------------------
// equiv_pads.v
// Signal pads as buffers for the equivalence check
// ----------------------------------------------------------------

// The input pads must pass scan_en and test_mode, which the job holds
// at the pins, so they are buffers and not black boxes.

module sg13g2_IOPadIn (
  input  pad,
  output p2c
);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut4mA (
  input  c2p,
  output pad
);
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut16mA (
  input  c2p,
  output pad
);
  assign pad = c2p;
endmodule
