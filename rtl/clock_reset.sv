// ----------------------------------------------------------------
// clock_reset.sv
// Clock selection, output clock divider, reset synchronizers
// ----------------------------------------------------------------

module clock_reset (
  input  logic clk_pad,
  input  logic in_clk_pad,
  input  logic pclk_pad,
  input  logic rst_n_pad,
  input  logic presetn_pad,
  input  logic test_mode,
  output logic core_clk,
  output logic link_in_clk,
  output logic apb_clk,
  output logic link_out_clk,
  output logic out_clk_fwd,
  output logic link_phase,
  output logic rst_core_n,
  output logic rst_rx_n,
  output logic rst_out_n,
  output logic rst_apb_n,
  output logic rst_xcore_n,
  output logic rst_xapb_n,
  output logic core_run
);

  logic divide_state;
  logic core_sync_n;
  logic rx_sync_n;
  logic apb_sync_n;
  logic xcore_sync_n;
  logic xapb_sync_n;
  logic run_sync;
  logic both_rst_n;

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------

  assign core_clk = clk_pad;

  clock_mux u_mux_in_clk (
    .clk0    (in_clk_pad),
    .clk1    (clk_pad),
    .select  (test_mode),
    .clk_out (link_in_clk)
  );

  clock_mux u_mux_apb_clk (
    .clk0    (pclk_pad),
    .clk1    (clk_pad),
    .select  (test_mode),
    .clk_out (apb_clk)
  );

  // Divider runs from the core reset release, so its phase and
  // link_phase start together on one core edge.
  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      divide_state <= 1'b0;
    end else begin
      divide_state <= !divide_state;
    end
  end

  // link_phase is high in the cycle before each divider rising edge.
  // It is kept as its own register so that the output stage reads a
  // core register and not the divided clock net.
  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      link_phase <= 1'b1;
    end else begin
      link_phase <= divide_state;
    end
  end

  clock_mux u_mux_out_clk (
    .clk0    (divide_state),
    .clk1    (clk_pad),
    .select  (test_mode),
    .clk_out (link_out_clk)
  );

  // The pad takes the mux output, where the generated clock is defined
  assign out_clk_fwd = link_out_clk;

  // ----------------------------------------------------------------
  // Reset synchronizers
  // ----------------------------------------------------------------

  // The registers that carry the APB handshake between the two domains
  // are cleared only while both resets are low. Each reset alone reaches
  // the other half as data, through run_sync here and through the core
  // reset's own synchronizer on apb_clk, so it acts there on a clock edge.
  assign both_rst_n = rst_n_pad | presetn_pad;

  sync_cell u_sync_core (
    .clk   (core_clk),
    .rst_n (rst_n_pad),
    .d     (1'b1),
    .q     (core_sync_n)
  );

  sync_cell u_sync_rx (
    .clk   (link_in_clk),
    .rst_n (rst_n_pad),
    .d     (1'b1),
    .q     (rx_sync_n)
  );

  sync_cell u_sync_apb (
    .clk   (apb_clk),
    .rst_n (presetn_pad),
    .d     (1'b1),
    .q     (apb_sync_n)
  );

  sync_cell u_sync_xcore (
    .clk   (core_clk),
    .rst_n (both_rst_n),
    .d     (1'b1),
    .q     (xcore_sync_n)
  );

  sync_cell u_sync_xapb (
    .clk   (apb_clk),
    .rst_n (both_rst_n),
    .d     (1'b1),
    .q     (xapb_sync_n)
  );

  // rst_n sampled as data on core_clk, so that it falls on a clock edge
  sync_cell u_sync_run (
    .clk   (core_clk),
    .rst_n (both_rst_n),
    .d     (rst_n_pad),
    .q     (run_sync)
  );

  // Resets held inactive in test mode
  assign rst_core_n  = core_sync_n | test_mode;
  assign rst_rx_n    = rx_sync_n | test_mode;
  assign rst_apb_n   = apb_sync_n | test_mode;
  assign rst_xcore_n = xcore_sync_n | test_mode;
  assign rst_xapb_n  = xapb_sync_n | test_mode;
  assign core_run    = run_sync | test_mode;

  // The output link domain takes the core reset. Its release comes one
  // core cycle before the first divider edge, so it is synchronous
  // there, while a synchronizer on the held divider would see no edge.
  assign rst_out_n   = rst_core_n;

endmodule
