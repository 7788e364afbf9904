// ----------------------------------------------------------------
// reset_x_tb.sv
// Control outputs known after reset from an unknown state
// ----------------------------------------------------------------

`timescale 1ns / 1ps

module reset_x_tb;

  localparam real LINK_HALF_NS = 10.0 / 2.0;
  localparam real APB_HALF_NS  = 40.0 / 2.0;

  // Image clear (256 core cycles) and the synchronizers fit well inside
  localparam int WATCH_NS = 4000;

  logic        clk = 1'b0;
  logic        in_clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n;
  logic        presetn;
  wire         in_ready;
  wire  [7:0]  prdata;
  wire         pready;
  wire         pslverr;
  wire         out_clk;
  wire         out_frame;
  wire  [7:0]  out_data;
  wire         print_busy;
  wire         irq;
  wire  [1:0]  chk_pair;
  wire  [11:0] gpio;

  int  rst_ns;
  int  presetn_ns;
  int  errors;
  int  gate_errors;
  int  gates;
  bit  watching;

  chicory dut (
    .in_clk       (in_clk),
    .in_valid     (1'b0),
    .in_data      (8'h00),
    .in_ready     (in_ready),
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .pclk         (pclk),
    .presetn      (presetn),
    .psel         (1'b0),
    .penable      (1'b0),
    .pwrite       (1'b0),
    .paddr        (8'h00),
    .pwdata       (8'h00),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .out_clk      (out_clk),
    .out_frame    (out_frame),
    .out_data     (out_data),
    .enc_tick     (1'b0),
    .print_go     (1'b0),
    .head_fault_n (1'b1),
    .print_busy   (print_busy),
    .irq          (irq),
    .chk_pair     (chk_pair),
    .gpio         (gpio)
  );

  // ----------------------------------------------------------------
  // Clocks from time zero
  // ----------------------------------------------------------------

  // Core clock at the period of the grade (+core_period_ns)
  real core_half_ns = 0.0;

  initial begin
    real core_period_ns;
    if (!$value$plusargs("core_period_ns=%f", core_period_ns)) begin
      $display("reset_x: ERROR no +core_period_ns given");
      $finish;
    end
    core_half_ns = core_period_ns / 2.0;
    forever #(core_half_ns) clk = !clk;
  end

  always #(LINK_HALF_NS) in_clk = !in_clk;
  always #(APB_HALF_NS) pclk = !pclk;

  // ----------------------------------------------------------------
  // Resets at their minimum length
  // ----------------------------------------------------------------

  initial begin
    rst_ns = 160;
    presetn_ns = 160;
    void'($value$plusargs("rst_ns=%d", rst_ns));
    void'($value$plusargs("presetn_ns=%d", presetn_ns));
    rst_n = (rst_ns > 0) ? 1'b0 : 1'bx;
    presetn = (presetn_ns > 0) ? 1'b0 : 1'bx;
    fork
      #(rst_ns) rst_n = 1'b1;
      #(presetn_ns) presetn = 1'b1;
    join
  end

  // ----------------------------------------------------------------
  // Control outputs
  // ----------------------------------------------------------------

  // gpio is not driven here, so a pin floats while its output enable
  // is low and shows X while the enable is unknown.
  task automatic check_controls(string when);
    logic [7:0] controls;
    bit         unknown;
    controls = {in_ready, pready, pslverr, out_frame, out_clk, chk_pair, print_busy, irq};
    unknown = $isunknown(controls);
    foreach (gpio[i]) begin
      if (gpio[i] === 1'bx) begin
        unknown = 1'b1;
      end
    end
    if (unknown) begin
      if (errors < 20) begin
        $display("reset_x: at %0t (%s) in_ready %b pready %b pslverr %b out_frame %b out_clk %b chk_pair %b print_busy %b irq %b gpio %b",
                 $time, when, in_ready, pready, pslverr, out_frame, out_clk, chk_pair, print_busy, irq, gpio);
      end
      errors++;
    end
  endtask

  always @(negedge clk) if (watching) check_controls("clk");
  always @(negedge in_clk) if (watching) check_controls("in_clk");
  always @(negedge pclk) if (watching) check_controls("pclk");

  initial begin
    int longest;

    $timeformat(-9, 1, " ns", 0);
    errors = 0;
    gate_errors = 0;
    watching = 1'b0;
    longest = 160;
    if (rst_ns > longest) longest = rst_ns;
    if (presetn_ns > longest) longest = presetn_ns;

    // Asserted resets clear asynchronously, so watching starts just
    // before the release.
    #(longest - 1);
    check_controls("end of reset");
    watching = 1'b1;
    #(WATCH_NS);
    watching = 1'b0;

    $display("reset_x: %0d clock gates watched", gates);
    if (errors > 0 || gate_errors > 0) begin
      $error("reset_x: %0d samples with an unknown control output, %0d with an unknown gated clock or enable", errors, gate_errors);
    end else begin
      $display("reset_x: PASS, no unknown control output, gated clock or gate enable for %0d ns after reset", WATCH_NS);
    end
    $finish;
  end

  // Called by every clock gate's watcher
  function automatic void gate_unknown(string gate, logic gclk, logic enable);
    if (gate_errors < 20) begin
      $display("reset_x: at %0t gate %s gclk %b enable %b", $time, gate, gclk, enable);
    end
    gate_errors++;
  endfunction

endmodule

// ----------------------------------------------------------------
// Gated clocks
// ----------------------------------------------------------------

// Bound into the kit's clock gate cell, which the RTL wrapper holds and
// the netlist keeps, so both are watched the same way. From the release
// of reset on, the gated clock and the enable must be known at each
// edge of the gate's clock.
module gate_watch (
  input logic clk,
  input logic enable,
  input logic gclk
);

  initial reset_x_tb.gates++;

  always @(clk) begin
    if (reset_x_tb.watching && ($isunknown(gclk) || $isunknown(enable))) begin
      reset_x_tb.gate_unknown($sformatf("%m"), gclk, enable);
    end
  end

endmodule

bind sg13g2_slgcp_1 gate_watch u_gate_watch (
  .clk    (CLK),
  .enable (GATE),
  .gclk   (GCLK)
);
