// ----------------------------------------------------------------
// saturate_tb.sv
// Fault counter saturation and CNT_CLEAR testbench
// ----------------------------------------------------------------

`timescale 1ns/1ps

module saturate_tb;

  // ----------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------

  localparam bit [7:0] ID            = 8'h00;
  localparam bit [7:0] VERSION       = 8'h01;
  localparam bit [7:0] CTRL          = 8'h02;
  localparam bit [7:0] STATUS        = 8'h03;
  localparam bit [7:0] PARITY_INJECT = 8'h07;
  localparam bit [7:0] CAL_INDEX_LO  = 8'h08;
  localparam bit [7:0] CAL_INDEX_HI  = 8'h09;
  localparam bit [7:0] CAL_LO        = 8'h0A;
  localparam bit [7:0] CAL_HI        = 8'h0B;
  localparam bit [7:0] CAL_CMD       = 8'h0C;
  localparam bit [7:0] REQUESTED     = 8'h10;
  localparam bit [7:0] PLACED        = 8'h14;
  localparam bit [7:0] OVERRUNS      = 8'h24;
  localparam bit [7:0] PARITY_ERRORS = 8'h28;
  localparam bit [7:0] BAD_RECORDS   = 8'h2C;
  localparam bit [7:0] CNT_CLEAR     = 8'h30;
  localparam bit [7:0] FIRE_SLOT_LO  = 8'h31;
  localparam bit [7:0] FIRE_SLOT_HI  = 8'h32;

  localparam bit [7:0]  CHIP_ID       = 8'hC5;
  localparam bit [7:0]  CHIP_VERSION  = 8'h02;
  localparam bit [23:0] COUNT_NEAR    = 24'hFFFFFD;
  localparam bit [23:0] COUNT_FULL    = 24'hFFFFFF;

  localparam int  NOZZLE        = 40;
  localparam int  SLOT_CYCLES   = 128;
  localparam int  TICK_SPACING  = 200;
  localparam int  OVERRUN_GAP   = 20;
  localparam int  EVENTS        = 5;
  localparam real RESET_NS      = 160.0;
  localparam real IN_CLK_NS     = 10.0;
  localparam real PCLK_NS       = 40.0;
  localparam real WATCHDOG_NS   = 1.5e6;

  // ----------------------------------------------------------------
  // Pins
  // ----------------------------------------------------------------

  real        clk_period   = 7.518;
  logic       clk          = 1'b0;
  logic       in_clk       = 1'b0;
  logic       pclk         = 1'b0;
  logic       rst_n        = 1'b1;
  logic       presetn      = 1'b1;
  logic       enc_tick     = 1'b0;
  logic       print_go     = 1'b0;
  logic       head_fault_n = 1'b1;
  logic       in_valid     = 1'b0;
  logic [7:0] in_data      = 8'h00;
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

  chicory dut (
    .in_clk       (in_clk),
    .in_valid     (in_valid),
    .in_data      (in_data),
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
    .enc_tick     (enc_tick),
    .print_go     (print_go),
    .head_fault_n (head_fault_n),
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

  string phase      = "set-up";
  int    errors     = 0;
  int    fire_count = 0;
  int    ticks      = 0;

  function automatic void fail(string message);
    errors = errors + 1;
    if (errors <= 60)
      $display("ERROR %0.0f ns [%s] %s", $realtime, phase, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE %0.0f ns [%s] %s", $realtime, phase, message);
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  initial begin : watchdog
    forever begin
      #(10000.0);
      if ($realtime > WATCHDOG_NS) begin
        $display("ERROR %0.0f ns [%s] watchdog: run did not finish, %0d ticks given",
                 $realtime, phase, fire_count);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // ----------------------------------------------------------------
  // APB master
  // ----------------------------------------------------------------

  // Signals change 1 ns after the rising pclk edge, and pready is
  // sampled on the falling edge before the completing edge.
  task automatic apb_access(input bit write, input bit [7:0] address, input bit [7:0] data,
                            output bit [7:0] read_data, output bit error);
    int waited;
    @(posedge pclk);
    #1.0;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(posedge pclk);
    #1.0;
    penable = 1'b1;
    waited  = 0;
    forever begin
      @(negedge pclk);
      if (pready === 1'b1)
        break;
      waited++;
      if (waited == 64) begin
        fail($sformatf("APB access to %h never ended", address));
        break;
      end
    end
    read_data = prdata;
    error     = (pslverr !== 1'b0);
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
      fail($sformatf("write %h to %h ends with pslverr", data, address));
  endtask

  task automatic reg_read(input bit [7:0] address, output bit [7:0] data);
    bit error;
    apb_access(1'b0, address, 8'h00, data, error);
    if (error)
      fail($sformatf("read of %h ends with pslverr", address));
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

  // Byte 0 first, so that bytes 1 and 2 come from the holding register
  task automatic counter_expect(input bit [7:0] base, input string name, input bit [23:0] expected);
    bit [7:0] data [3];
    bit [23:0] value;
    for (int i = 0; i < 3; i++)
      reg_read(base + 8'(i), data[i]);
    value = {data[2], data[1], data[0]};
    if (value !== expected)
      fail($sformatf("%s reads %h, expected %h", name, value, expected));
    else
      note($sformatf("%s reads %h", name, value));
  endtask

  task automatic fire_slot_expect();
    bit [7:0] low, high;
    reg_read(FIRE_SLOT_LO, low);
    reg_read(FIRE_SLOT_HI, high);
    if ({high, low} !== 16'(fire_count))
      fail($sformatf("FIRE_SLOT %0d after %0d ticks", {high, low}, fire_count));
  endtask

  // ----------------------------------------------------------------
  // Input link host
  // ----------------------------------------------------------------

  // A byte goes on an in_clk edge where in_ready was high through the
  // previous period.
  task automatic link_send(input byte unsigned bytes [16]);
    int index;
    bit ready;
    index = 0;
    while (index < 16) begin
      @(negedge in_clk);
      ready = (in_ready === 1'b1);
      @(posedge in_clk);
      if (ready) begin
        in_valid <= 1'b1;
        in_data  <= bytes[index];
        index++;
      end else begin
        in_valid <= 1'b0;
      end
    end
    @(posedge in_clk);
    in_valid <= 1'b0;
    in_data  <= 8'h00;
  endtask

  // One nozzle wide, zero slopes and pitch 1; lines 0 makes a bad record
  task automatic send_record(input int first_slot, input int lines);
    byte unsigned bytes [16];
    bit [23:0] x_left, x_right;
    x_left  = 24'(NOZZLE * 256);
    x_right = 24'((NOZZLE + 1) * 256);
    bytes = '{default: 8'h00};
    bytes[0] = first_slot[7:0];
    bytes[1] = first_slot[15:8];
    bytes[2] = lines[7:0];
    bytes[4] = x_left[7:0];
    bytes[5] = x_left[15:8];
    bytes[6] = x_left[23:16];
    bytes[7] = x_right[7:0];
    bytes[8] = x_right[15:8];
    bytes[9] = x_right[23:16];
    link_send(bytes);
  endtask

  // ----------------------------------------------------------------
  // Ticks
  // ----------------------------------------------------------------

  task automatic tick();
    @(negedge clk);
    enc_tick   = 1'b1;
    fire_count = fire_count + 1;
    ticks      = ticks + 1;
    wait_cycles(3);
    enc_tick   = 1'b0;
  endtask

  // ----------------------------------------------------------------
  // Counter deposit
  // ----------------------------------------------------------------

`ifdef SATURATE_GATES
  // The netlist's counter flops take the value through D on one core
  // clock edge. The include is written from the netlist's flop names.
  bit [23:0] deposit_value;

  `include "saturate_deposit.svh"

  task automatic deposit(input int index, input bit [23:0] value);
    @(negedge clk);
    deposit_value = value;
    force_counter(index);
    @(posedge clk);
    #(clk_period / 4.0);
    release_counter(index);
    note($sformatf("counter %0d loaded with %h on its flops", index, value));
  endtask
`else
  task automatic deposit(input int index, input bit [23:0] value);
    @(negedge clk);
    dut.u_core.u_regs.counter[index] = value;
    note($sformatf("counter %0d loaded with %h", index, value));
  endtask
`endif

  // ----------------------------------------------------------------
  // Set-up
  // ----------------------------------------------------------------

  // Core reads end with pslverr until the crossing is out of reset
  task automatic wait_clear_done();
    bit [7:0] data;
    bit error;
    realtime start;
    start = $realtime;
    forever begin
      apb_access(1'b0, STATUS, 8'h00, data, error);
      if (!error && data[1] === 1'b0)
        break;
      if ($realtime - start > 20000.0) begin
        fail($sformatf("image clear not done (STATUS %h, pslverr %0d)", data, error));
        break;
      end
    end
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    #(RESET_NS + 40.0);
    rst_n = 1'b1;
    fire_count = 0;
    wait_clear_done();
  endtask

  task automatic power_up();
    #1.0;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(RESET_NS + 40.0);
    @(posedge pclk);
    presetn = 1'b1;
    #3.1;
    rst_n = 1'b1;
    wait_clear_done();
  endtask

  // The group of four around NOZZLE gets delay 0 and live; the other
  // calibration words are never read.
  task automatic load_calibration();
    reg_write(CAL_INDEX_HI, 8'h00);
    reg_write(CAL_LO, 8'h00);
    reg_write(CAL_HI, 8'h00);
    for (int n = NOZZLE & ~3; n < (NOZZLE & ~3) + 4; n++) begin
      reg_write(CAL_INDEX_LO, 8'(n));
      reg_write(CAL_CMD, 8'h01);
    end
  endtask

  task automatic start_printing();
    bit [7:0] status;
    realtime start;
    print_go = 1'b1;
    reg_write(CTRL, 8'h01);
    start = $realtime;
    forever begin
      reg_read(STATUS, status);
      if (status[0])
        break;
      if ($realtime - start > 5000.0) begin
        fail($sformatf("printing not active (STATUS %h)", status));
        break;
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Events
  // ----------------------------------------------------------------

  // One drop with an inverted parity prediction, streamed alone in its
  // slot. Ticks are far enough apart that none is held.
  task automatic parity_event();
    int slot;
    slot = fire_count + 3;
    reg_write(PARITY_INJECT, 8'h04);
    reg_expect(PARITY_INJECT, 8'h04, 8'h04);
    send_record(slot, 1);
    wait_cycles(200);
    reg_expect(PARITY_INJECT, 8'h00, 8'h04);
    while (fire_count < slot) begin
      tick();
      wait_cycles(TICK_SPACING - 3);
    end
    wait_cycles(SLOT_CYCLES);
    if (chk_pair !== 2'b00 && chk_pair !== 2'b11)
      fail($sformatf("chk_pair %b after slot %0d with an injected error", chk_pair, slot));
  endtask

  // The first tick streams, the second is held and the third finds it
  // held, which is one overrun.
  task automatic overrun_event();
    tick();
    wait_cycles(OVERRUN_GAP - 3);
    tick();
    wait_cycles(OVERRUN_GAP - 3);
    tick();
    wait_cycles(2 * SLOT_CYCLES + 100);
  endtask

  function automatic bit [23:0] saturated(bit [23:0] value);
    return (value == COUNT_FULL) ? COUNT_FULL : value + 24'd1;
  endfunction

  // ----------------------------------------------------------------
  // Saturating counters
  // ----------------------------------------------------------------

  task automatic saturate_counter(input int index, input bit [7:0] base, input string name);
    bit [23:0] expected;
    bit [7:0] data;

    deposit(index, COUNT_NEAR);
    counter_expect(base, name, COUNT_NEAR);
    expected = COUNT_NEAR;
    for (int event_index = 1; event_index <= EVENTS; event_index++) begin
      if (index == 6)
        parity_event();
      else
        overrun_event();
      expected = saturated(expected);
      counter_expect(base, $sformatf("%s after event %0d", name, event_index), expected);
    end
    fire_slot_expect();

    // The holding register is shared, so byte 1 of another counter
    // returns the snapshot
    reg_read(base, data);
    reg_expect(REQUESTED + 8'd1, COUNT_FULL[15:8]);
    reg_expect(BAD_RECORDS + 8'd2, COUNT_FULL[23:16]);

    reg_write(CNT_CLEAR, 8'h01);
    reg_expect(base + 8'd1, 8'h00);
    reg_expect(base + 8'd2, 8'h00);
    counter_expect(base, $sformatf("%s after CNT_CLEAR", name), 24'h000000);

    // A cleared counter counts again
    if (index == 6)
      parity_event();
    else
      overrun_event();
    counter_expect(base, $sformatf("%s after CNT_CLEAR and one event", name), 24'h000001);
    fire_slot_expect();
    reg_write(CNT_CLEAR, 8'h01);
    counter_expect(base, $sformatf("%s after the second CNT_CLEAR", name), 24'h000000);
  endtask

  // ----------------------------------------------------------------
  // Wrapping counters
  // ----------------------------------------------------------------

  // A bad record and a one-drop record raise BAD_RECORDS, REQUESTED
  // and PLACED by one each
  task automatic wrap_counters();
    bit [23:0] expected;

    deposit(0, COUNT_NEAR);
    deposit(1, COUNT_NEAR);
    deposit(7, COUNT_NEAR);
    counter_expect(REQUESTED, "REQUESTED", COUNT_NEAR);
    counter_expect(PLACED, "PLACED", COUNT_NEAR);
    counter_expect(BAD_RECORDS, "BAD_RECORDS", COUNT_NEAR);
    expected = COUNT_NEAR;
    for (int round = 1; round <= 4; round++) begin
      send_record(fire_count + 2 + round, 0);
      send_record(fire_count + 2 + round, 1);
      wait_cycles(200);
      expected = expected + 24'd1;
      counter_expect(REQUESTED, $sformatf("REQUESTED after round %0d", round), expected);
      counter_expect(PLACED, $sformatf("PLACED after round %0d", round), expected);
      counter_expect(BAD_RECORDS, $sformatf("BAD_RECORDS after round %0d", round), expected);
    end
    counter_expect(OVERRUNS, "OVERRUNS", 24'h000000);
    counter_expect(PARITY_ERRORS, "PARITY_ERRORS", 24'h000000);
  endtask

`ifndef SATURATE_GATES
  // ----------------------------------------------------------------
  // CNT_CLEAR meeting events
  // ----------------------------------------------------------------

`define REGS dut.u_core.u_regs

  localparam int COUNTERS = 8;

  string counter_names [COUNTERS] = '{"REQUESTED", "PLACED", "DISCARDED", "DEAD",
                                      "LATE", "OVERRUNS", "PARITY_ERRORS", "BAD_RECORDS"};

  // The fault counters' increment is gated while they are held at the
  // top, so their event is taken ahead of that gate.
  wire [COUNTERS-1:0][9:0] event_count;

  assign event_count[0] = `REGS.increment[0];
  assign event_count[1] = `REGS.increment[1];
  assign event_count[2] = `REGS.increment[2];
  assign event_count[3] = `REGS.increment[3];
  assign event_count[4] = `REGS.increment[4];
  assign event_count[5] = {9'd0, `REGS.overrun_in};
  assign event_count[6] = {9'd0, `REGS.parity_error_in};
  assign event_count[7] = `REGS.increment[7];

  int        coincidences [COUNTERS];
  bit [23:0] since_clear  [COUNTERS];
  bit [9:0]  events_last  [COUNTERS];
  bit        clear_last  = 1'b0;
  bit        resume_last = 1'b0;

  // Each edge checks the result of the one before. The counters change
  // by nonblocking assignment, so the values read here are those the
  // edge sampled.
  always @(posedge `REGS.core_clk) begin
    if (`REGS.rst_core_n !== 1'b1) begin
      clear_last  = 1'b0;
      resume_last = 1'b0;
      since_clear = '{default: 24'd0};
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (clear_last)
          assert (`REGS.counter[i] === 24'd0)
            else fail($sformatf("%s holds %h after a CNT_CLEAR that met an event count of %0d",
                                counter_names[i], `REGS.counter[i], events_last[i]));
        if (resume_last)
          assert (`REGS.counter[i] === 24'(events_last[i]))
            else fail($sformatf("%s holds %h one edge after CNT_CLEAR, expected %h",
                                counter_names[i], `REGS.counter[i], 24'(events_last[i])));
        if (`REGS.counter_clear === 1'b1 && event_count[i] != 10'd0)
          coincidences[i]++;
        since_clear[i] = (`REGS.counter_clear === 1'b1) ? 24'd0 : since_clear[i] + 24'(event_count[i]);
        events_last[i] = event_count[i];
      end
      resume_last = clear_last && (`REGS.counter_clear !== 1'b1);
      clear_last  = (`REGS.counter_clear === 1'b1);
    end
  end

  // Every event input of the register block is held at a non-zero
  // count around the write, so the clear meets an event of each
  // counter whatever the latency of the crossing.
  task automatic force_events();
    force `REGS.requested_count = 4'd1;
    force `REGS.placed_count    = 9'd3;
    force `REGS.discarded_count = 9'd5;
    force `REGS.dead_count      = 4'd2;
    force `REGS.late_map_count  = 4'd1;
    force `REGS.late_bank_count = 9'd2;
    force `REGS.overrun         = 1'b1;
    force `REGS.parity_error    = 1'b1;
    force `REGS.bad_record      = 1'b1;
  endtask

  task automatic release_events();
    release `REGS.requested_count;
    release `REGS.placed_count;
    release `REGS.discarded_count;
    release `REGS.dead_count;
    release `REGS.late_map_count;
    release `REGS.late_bank_count;
    release `REGS.overrun;
    release `REGS.parity_error;
    release `REGS.bad_record;
  endtask

  // With near_top every counter starts from 0xFFFFFD, so that the
  // clear meets OVERRUNS and PARITY_ERRORS held at 0xFFFFFF while
  // their events go on.
  task automatic clear_meets_events(input bit near_top);
    int previous [COUNTERS];

    previous = coincidences;
    force_events();
    wait_cycles(4);
    if (near_top) begin
      for (int i = 0; i < COUNTERS; i++)
        deposit(i, COUNT_NEAR);
      counter_expect(OVERRUNS, "OVERRUNS with events at the top", COUNT_FULL);
      counter_expect(PARITY_ERRORS, "PARITY_ERRORS with events at the top", COUNT_FULL);
    end

    reg_write(CNT_CLEAR, 8'h01);
    wait_cycles(6);
    release_events();
    wait_cycles(4);

    // Counts since the clear, read through APB
    for (int i = 0; i < COUNTERS; i++) begin
      if (coincidences[i] == previous[i])
        fail($sformatf("CNT_CLEAR met no event of %s", counter_names[i]));
      counter_expect(REQUESTED + 8'(4 * i), $sformatf("%s counted on after CNT_CLEAR", counter_names[i]),
                     since_clear[i]);
    end
  endtask

  task automatic report_coincidences();
    string counts;
    int total;
    total = 0;
    counts = "";
    for (int i = 0; i < COUNTERS; i++) begin
      total += coincidences[i];
      counts = {counts, $sformatf(" %s %0d", counter_names[i], coincidences[i])};
      if (coincidences[i] == 0)
        fail($sformatf("CNT_CLEAR never met an event of %s", counter_names[i]));
    end
    note($sformatf("CNT_CLEAR met an event %0d times:%s", total, counts));
  endtask

`undef REGS
`endif

  // ----------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------

  initial begin : main
    $display("NOTE saturate_tb, VERSION %h, clk period %0.3f ns", CHIP_VERSION, clk_period);

    phase = "power-up";
    power_up();
    reg_expect(ID, CHIP_ID);
    reg_expect(VERSION, CHIP_VERSION);
    load_calibration();
    start_printing();

    phase = "PARITY_ERRORS";
    counter_expect(PARITY_ERRORS, "PARITY_ERRORS", 24'h000000);
    saturate_counter(6, PARITY_ERRORS, "PARITY_ERRORS");
    counter_expect(OVERRUNS, "OVERRUNS after the parity errors", 24'h000000);

    phase = "OVERRUNS";
    saturate_counter(5, OVERRUNS, "OVERRUNS");
    counter_expect(PARITY_ERRORS, "PARITY_ERRORS after the overruns", 24'h000000);

    phase = "wrapping counters";
    wrap_counters();

    // rst_n clears a full count
    phase = "rst_n";
    deposit(5, COUNT_FULL);
    deposit(6, COUNT_FULL);
    counter_expect(OVERRUNS, "OVERRUNS before rst_n", COUNT_FULL);
    counter_expect(PARITY_ERRORS, "PARITY_ERRORS before rst_n", COUNT_FULL);
    core_reset();
    counter_expect(OVERRUNS, "OVERRUNS after rst_n", 24'h000000);
    counter_expect(PARITY_ERRORS, "PARITY_ERRORS after rst_n", 24'h000000);
    reg_expect(VERSION, CHIP_VERSION);

`ifndef SATURATE_GATES
    phase = "CNT_CLEAR with events";
    clear_meets_events(1'b0);
    clear_meets_events(1'b1);
    report_coincidences();
`endif

    $display("NOTE finished at %0.0f ns with %0d errors, %0d ticks", $realtime, errors, ticks);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
