// ----------------------------------------------------------------
// revision_id.sv
// Revision number held in tie cells
// ----------------------------------------------------------------

// One tie cell per bit. The layout puts the opposite tie cell beside
// each one, so that a metal change can flip any bit.
module revision_id #(
  parameter logic [7:0] VALUE = 8'h01
) (
  output logic [7:0] revision
);

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    if (VALUE[bit_index]) begin : g_high
      sg13g2_tiehi u_tie (
        .L_HI (revision[bit_index])
      );
    end else begin : g_low
      sg13g2_tielo u_tie (
        .L_LO (revision[bit_index])
      );
    end
  end

endmodule
