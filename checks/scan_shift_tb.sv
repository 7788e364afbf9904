// ----------------------------------------------------------------
// scan_shift_tb.sv
// Flush test of the eight scan chains
// ----------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS     = 8;
  localparam int PERIOD_NS  = 40;
  localparam int CHECKED    = 512;

  logic        clk = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire  [11:0] gpio;

  int lengths [CHAINS];
  int longest;
  int errors;
  int checked [CHAINS];
  bit pattern [CHAINS][$];

  // ----------------------------------------------------------------
  // Chip in shift mode
  // ----------------------------------------------------------------

  chicory dut (
    .in_clk       (1'b0),
    .in_valid     (1'b0),
    .in_data      (scan_in),
    .in_ready     (),
    .clk          (clk),
    .rst_n        (1'b1),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .pclk         (1'b0),
    .presetn      (1'b1),
    .psel         (1'b0),
    .penable      (1'b0),
    .pwrite       (1'b0),
    .paddr        (8'h00),
    .pwdata       (8'h00),
    .prdata       (),
    .pready       (),
    .pslverr      (),
    .out_clk      (),
    .out_frame    (),
    .out_data     (scan_out),
    .enc_tick     (1'b0),
    .print_go     (1'b0),
    .head_fault_n (1'b1),
    .print_busy   (),
    .irq          (),
    .chk_pair     (),
    .gpio         (gpio)
  );

  always #(PERIOD_NS / 2) clk = !clk;

  // ----------------------------------------------------------------
  // Chain lengths
  // ----------------------------------------------------------------

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), lengths[chain])) begin
        $fatal(1, "scan_shift: no length given for chain %0d", chain);
      end
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end
  end

  // ----------------------------------------------------------------
  // Shift and compare
  // ----------------------------------------------------------------

  // A bit goes in on a falling edge, so a chain of length L shows it
  // on scan_out from the falling edge L clock cycles later.
  initial begin
    int seed;
    int edges;
    bit bit_in;

    seed = 1;
    errors = 0;
    #1;
    for (edges = 0; edges < longest + CHECKED; edges++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= lengths[chain]) begin
          if (scan_out[chain] !== pattern[chain][edges - lengths[chain]]) begin
            if (errors < 10) begin
              $display("scan_shift: chain %0d after %0d edges reads %b, %b went in %0d edges before",
                       chain, edges, scan_out[chain], pattern[chain][edges - lengths[chain]], lengths[chain]);
            end
            errors++;
          end
          checked[chain]++;
        end
        bit_in = $random(seed);
        pattern[chain].push_back(bit_in);
        scan_in[chain] = bit_in;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d, length %0d, %0d bits compared", chain, lengths[chain], checked[chain]);
    end
    if (errors > 0) begin
      $error("scan_shift: %0d bits differ", errors);
    end else begin
      $display("scan_shift: PASS, %0d chains flushed", CHAINS);
    end
    $finish;
  end

endmodule
