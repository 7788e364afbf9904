// ----------------------------------------------------------------
// equiv_boxes.v
// Pads compared at their pins
// ----------------------------------------------------------------

// gatesyn ref refuses logic that drives an inout pin (UTIL-011), also
// with --three-state, so the GPIO pad is a black box whose pad pin is
// an input. Its data and enable are compared at the box pins.

module sg13g2_IOPadInOut4mA (
  input  c2p,
  input  c2p_en,
  output p2c,
  input  pad
);
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule
