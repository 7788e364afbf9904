// ----------------------------------------------------------------
// sram_1p.sv
// Single-port SRAM wrapper with BIST port
// ----------------------------------------------------------------

module sram_1p #(
  parameter int WORDS = 64,
  parameter int BITS  = 64,
  parameter int AW    = $clog2(WORDS)
) (
  input  logic            clk,
  input  logic            men,
  input  logic            wen,
  input  logic            ren,
  input  logic [AW-1:0]   addr,
  input  logic [BITS-1:0] din,
  input  logic [BITS-1:0] bm,
  output logic [BITS-1:0] dout,
  input  logic            bist_en,
  input  logic            bist_men,
  input  logic            bist_wen,
  input  logic            bist_ren,
  input  logic [AW-1:0]   bist_addr,
  input  logic [BITS-1:0] bist_din,
  input  logic [BITS-1:0] bist_bm
);

  // A_DLY is tied high as the macro datasheet asks
  if (WORDS == 256 && BITS == 64) begin : g_macro
    RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
      .A_CLK       (clk),
      .A_MEN       (men),
      .A_WEN       (wen),
      .A_REN       (ren),
      .A_ADDR      (addr),
      .A_DIN       (din),
      .A_DLY       (1'b1),
      .A_DOUT      (dout),
      .A_BM        (bm),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_men),
      .A_BIST_WEN  (bist_wen),
      .A_BIST_REN  (bist_ren),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  (bist_din),
      .A_BIST_BM   (bist_bm)
    );
  end else if (WORDS == 64 && BITS == 64) begin : g_macro
    RM_IHPSG13_1P_64x64_c2_bm_bist u_sram (
      .A_CLK       (clk),
      .A_MEN       (men),
      .A_WEN       (wen),
      .A_REN       (ren),
      .A_ADDR      (addr),
      .A_DIN       (din),
      .A_DLY       (1'b1),
      .A_DOUT      (dout),
      .A_BM        (bm),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_men),
      .A_BIST_WEN  (bist_wen),
      .A_BIST_REN  (bist_ren),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  (bist_din),
      .A_BIST_BM   (bist_bm)
    );
  end

endmodule
