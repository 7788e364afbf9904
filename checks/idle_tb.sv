// ----------------------------------------------------------------
// idle_tb.sv
// Configured chip with clocks running and nothing to print
// ----------------------------------------------------------------

`timescale 1ns/1ps

module idle_tb;

  // ----------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------

  localparam bit [7:0] ID           = 8'h00;
  localparam bit [7:0] VERSION      = 8'h01;
  localparam bit [7:0] CTRL         = 8'h02;
  localparam bit [7:0] STATUS       = 8'h03;
  localparam bit [7:0] TOL          = 8'h04;
  localparam bit [7:0] TILT_LO      = 8'h05;
  localparam bit [7:0] TILT_HI      = 8'h06;
  localparam bit [7:0] CAL_INDEX_LO = 8'h08;
  localparam bit [7:0] CAL_INDEX_HI = 8'h09;
  localparam bit [7:0] CAL_LO       = 8'h0A;
  localparam bit [7:0] CAL_HI       = 8'h0B;
  localparam bit [7:0] CAL_CMD      = 8'h0C;
  localparam bit [7:0] IRQ_STATUS   = 8'h0D;
  localparam bit [7:0] REQUESTED    = 8'h10;
  localparam bit [7:0] FIRE_SLOT_LO = 8'h31;
  localparam bit [7:0] QUEUE_LEVEL  = 8'h35;

  localparam real RESET_NS  = 160.0;
  localparam real IN_CLK_NS = 10.0;
  localparam real PCLK_NS   = 40.0;
  localparam real SETTLE_NS = 2000.0;

  // ----------------------------------------------------------------
  // Pins
  // ----------------------------------------------------------------

  real        clk_period   = 7.518;
  logic       clk          = 1'b0;
  logic       in_clk       = 1'b0;
  logic       pclk         = 1'b0;
  logic       rst_n        = 1'b1;
  logic       presetn      = 1'b1;
  logic       print_go     = 1'b0;
  logic       psel         = 1'b0;
  logic       penable      = 1'b0;
  logic       pwrite       = 1'b0;
  logic [7:0] paddr        = 8'h00;
  logic [7:0] pwdata       = 8'h00;

  wire        in_ready;
  wire [7:0]  prdata;
  wire        pready;
  wire        pslverr;
  wire        out_clk;
  wire        out_frame;
  wire [7:0]  out_data;
  wire        print_busy;
  wire        irq;
  wire [1:0]  chk_pair;
  wire [11:0] gpio;

  // The host sends nothing and the encoder stands still, so the link
  // inputs and enc_tick are held low.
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
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .out_clk      (out_clk),
    .out_frame    (out_frame),
    .out_data     (out_data),
    .enc_tick     (1'b0),
    .print_go     (print_go),
    .head_fault_n (1'b1),
    .print_busy   (print_busy),
    .irq          (irq),
    .chk_pair     (chk_pair),
    .gpio         (gpio)
  );

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------

  initial begin
    real period_plusarg;
    if ($value$plusargs("period_ns=%f", period_plusarg))
      clk_period = period_plusarg;
    #(clk_period / 2.0);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #1.3;
    forever #(IN_CLK_NS / 2.0) in_clk = ~in_clk;
  end

  initial begin
    #2.9;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // ----------------------------------------------------------------
  // Bench state
  // ----------------------------------------------------------------

  int      errors       = 0;
  realtime window_ns    = 25000.0;
  realtime idle_from_ns = -1.0;
  realtime idle_to_ns   = -1.0;

  function automatic void fail(string message);
    errors = errors + 1;
    if (errors <= 40)
      $display("ERROR %0.0f ns [idle] %s", $realtime, message);
  endfunction

  // ----------------------------------------------------------------
  // APB master
  // ----------------------------------------------------------------

  // Signals change 1 ns after the rising edge, and pready is sampled
  // on the falling edge before the completing edge.
  task automatic apb_access(input bit write, input bit [7:0] address, input bit [7:0] data,
                            output bit [7:0] read_data, output bit error);
    int wait_cycles;
    read_data = 8'h00;
    error     = 1'b1;
    @(posedge pclk);
    #1.0;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(posedge pclk);
    #1.0;
    penable     = 1'b1;
    wait_cycles = 0;
    forever begin
      @(negedge pclk);
      if (pready === 1'b1) begin
        read_data = prdata;
        error     = (pslverr !== 1'b0);
        break;
      end
      if (pready !== 1'b0)
        fail($sformatf("pready is %b at address %h", pready, address));
      wait_cycles++;
      if (wait_cycles == 64) begin
        fail($sformatf("APB access to %h never ended", address));
        break;
      end
    end
    @(posedge pclk);
    #1.0;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic reg_write(input bit [7:0] address, input bit [7:0] data);
    bit [7:0] read_data;
    bit error;
    apb_access(1'b1, address, data, read_data, error);
    if (error)
      fail($sformatf("write %h to %h ended with pslverr", data, address));
  endtask

  task automatic reg_read(input bit [7:0] address, output bit [7:0] data);
    bit error;
    apb_access(1'b0, address, 8'h00, data, error);
    if (error)
      fail($sformatf("read of %h ended with pslverr", address));
    if ($isunknown(data))
      fail($sformatf("read of %h gives %h", address, data));
  endtask

  task automatic reg_expect(input bit [7:0] address, input bit [7:0] expected,
                            input bit [7:0] mask = 8'hFF);
    bit [7:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  // ----------------------------------------------------------------
  // Set-up as the workload run
  // ----------------------------------------------------------------

  task automatic power_up();
    realtime start;
    bit [7:0] status;
    bit error;
    #1.0;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(RESET_NS + 40.0);
    @(posedge pclk);
    presetn = 1'b1;
    #3.1;
    rst_n = 1'b1;

    // Core reads end with pslverr until the crossing leaves reset
    start = $realtime;
    forever begin
      apb_access(1'b0, STATUS, 8'h00, status, error);
      if (!error && status[1] === 1'b0)
        break;
      if ($realtime - start > 20000.0) begin
        fail($sformatf("image clear not done (STATUS %h, pslverr %0d)", status, error));
        break;
      end
    end
  endtask

  // Zero delay on every nozzle, every nozzle live
  task automatic load_calibration();
    reg_write(CAL_LO, 8'h00);
    reg_write(CAL_HI, 8'h00);
    for (int n = 0; n < 512; n++) begin
      if (n % 256 == 0)
        reg_write(CAL_INDEX_HI, 8'(n >> 8));
      reg_write(CAL_INDEX_LO, 8'(n));
      reg_write(CAL_CMD, 8'h01);
    end
  endtask

  // CAL_LO and CAL_HI are set to a pattern first, so a read that
  // returns nothing is seen.
  task automatic check_calibration(int nozzle);
    reg_write(CAL_INDEX_HI, 8'(nozzle >> 8));
    reg_write(CAL_INDEX_LO, 8'(nozzle));
    reg_write(CAL_LO, 8'hA5);
    reg_write(CAL_HI, 8'h5A);
    reg_write(CAL_CMD, 8'h02);
    reg_expect(CAL_LO, 8'h00);
    reg_expect(CAL_HI, 8'h00);
  endtask

  task automatic configure();
    reg_write(TILT_LO, 8'h00);
    reg_write(TILT_HI, 8'h00);
    reg_write(TOL, 8'h00);
    print_go = 1'b1;
    reg_write(CTRL, 8'h01);
  endtask

  task automatic check_setup();
    bit [7:0] data;
    reg_expect(ID, 8'hC5);
    reg_read(VERSION, data);
    if (data !== 8'h01 && data !== 8'h02)
      fail($sformatf("VERSION reads %h", data));
    reg_expect(CTRL, 8'h01);
    reg_expect(TOL, 8'h00);
    reg_expect(TILT_LO, 8'h00);
    reg_expect(TILT_HI, 8'h00);
    reg_expect(STATUS, 8'h09, 8'h7F);
    reg_expect(IRQ_STATUS, 8'h00);
    reg_expect(QUEUE_LEVEL, 8'h00);
    if (print_busy !== 1'b1)
      fail("print_busy low with printing enabled");
    if (in_ready !== 1'b1)
      fail("in_ready low after the image clear");
  endtask

  // ----------------------------------------------------------------
  // Idle window
  // ----------------------------------------------------------------

  // Nothing may leave the chip while it is idle. chk_pair keeps the
  // code it has, since no slot is checked.
  logic [1:0] chk_start;

  always @(negedge clk) begin
    if (idle_from_ns >= 0.0 && idle_to_ns < 0.0) begin
      if (out_frame !== 1'b0 || out_data !== 8'h00)
        fail($sformatf("out_frame %b out_data %h while idle", out_frame, out_data));
      if (print_busy !== 1'b1 || irq !== 1'b0 || in_ready !== 1'b1)
        fail($sformatf("print_busy %b irq %b in_ready %b while idle", print_busy, irq, in_ready));
      if (chk_pair !== chk_start)
        fail($sformatf("chk_pair %b while idle, %b before", chk_pair, chk_start));
    end
  end

  int out_clk_edges = 0;

  always @(posedge out_clk)
    if (idle_from_ns >= 0.0 && idle_to_ns < 0.0)
      out_clk_edges++;

  // ----------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------

  initial begin : watchdog
    #(2.0e6);
    $display("ERROR %0.0f ns [idle] watchdog: run did not finish", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    bit [7:0] data;
    real window_plusarg;
    int expected_edges;

    if ($value$plusargs("window_ns=%f", window_plusarg))
      window_ns = window_plusarg;
    if (window_ns < 20000.0)
      fail($sformatf("window of %0.0f ns is shorter than 20 us", window_ns));
    $display("NOTE run idle, clk period %0.3f ns", clk_period);

    power_up();
    load_calibration();
    check_calibration(0);
    check_calibration(255);
    check_calibration(256);
    check_calibration(511);
    configure();
    check_setup();

    // The last access, its handshake and the synchronizers settle
    #(SETTLE_NS);
    chk_start    = chk_pair;
    idle_from_ns = $realtime;
    $display("FIGURE idle_from_ns %0.0f", idle_from_ns);
    #(window_ns);
    idle_to_ns = $realtime;
    $display("FIGURE idle_to_ns %0.0f", idle_to_ns);

    // out_clk is clk divided by two
    expected_edges = int'(window_ns / (2.0 * clk_period));
    if (out_clk_edges < expected_edges - 1 || out_clk_edges > expected_edges + 1)
      fail($sformatf("%0d out_clk edges in the window, expected %0d", out_clk_edges, expected_edges));

    // Nothing was drawn or streamed
    reg_expect(STATUS, 8'h09, 8'h7F);
    reg_expect(FIRE_SLOT_LO, 8'h00);
    reg_read(REQUESTED, data);
    if (data !== 8'h00)
      fail($sformatf("REQUESTED byte 0 reads %h after the window", data));
    reg_expect(IRQ_STATUS, 8'h00);

    $display("NOTE [idle] finished at %0.0f ns with %0d errors", $realtime, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
