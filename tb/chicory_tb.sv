// ----------------------------------------------------------------
// chicory_tb.sv
// Self-checking top-level testbench of Chicory-DPR
// ----------------------------------------------------------------

`timescale 1ns/1ps

module chicory_tb;

  import chicory_ref_pkg::*;

  // ----------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------

  localparam bit [7:0] ID            = 8'h00;
  localparam bit [7:0] VERSION       = 8'h01;
  localparam bit [7:0] CTRL          = 8'h02;
  localparam bit [7:0] STATUS        = 8'h03;
  localparam bit [7:0] TOL           = 8'h04;
  localparam bit [7:0] TILT_LO       = 8'h05;
  localparam bit [7:0] TILT_HI       = 8'h06;
  localparam bit [7:0] PARITY_INJECT = 8'h07;
  localparam bit [7:0] CAL_INDEX_LO  = 8'h08;
  localparam bit [7:0] CAL_INDEX_HI  = 8'h09;
  localparam bit [7:0] CAL_LO        = 8'h0A;
  localparam bit [7:0] CAL_HI        = 8'h0B;
  localparam bit [7:0] CAL_CMD       = 8'h0C;
  localparam bit [7:0] IRQ_STATUS    = 8'h0D;
  localparam bit [7:0] IRQ_ENABLE    = 8'h0E;
  localparam bit [7:0] MBIST_CTRL    = 8'h0F;
  localparam bit [7:0] REQUESTED     = 8'h10;
  localparam bit [7:0] PLACED        = 8'h14;
  localparam bit [7:0] DISCARDED     = 8'h18;
  localparam bit [7:0] DEAD          = 8'h1C;
  localparam bit [7:0] LATE          = 8'h20;
  localparam bit [7:0] OVERRUNS      = 8'h24;
  localparam bit [7:0] PARITY_ERRORS = 8'h28;
  localparam bit [7:0] BAD_RECORDS   = 8'h2C;
  localparam bit [7:0] CNT_CLEAR     = 8'h30;
  localparam bit [7:0] FIRE_SLOT_LO  = 8'h31;
  localparam bit [7:0] FIRE_SLOT_HI  = 8'h32;
  localparam bit [7:0] CLEAR_SLOT_LO = 8'h33;
  localparam bit [7:0] CLEAR_SLOT_HI = 8'h34;
  localparam bit [7:0] QUEUE_LEVEL   = 8'h35;
  localparam bit [7:0] GPIO_OUT_LO   = 8'h38;
  localparam bit [7:0] GPIO_OUT_HI   = 8'h39;
  localparam bit [7:0] GPIO_OE_LO    = 8'h3A;
  localparam bit [7:0] GPIO_OE_HI    = 8'h3B;
  localparam bit [7:0] GPIO_IN_LO    = 8'h3C;
  localparam bit [7:0] GPIO_IN_HI    = 8'h3D;

  localparam int LANES          = 4;
  localparam int SLOT_CYCLES    = 128;
  localparam int TICK_BOUND     = 9;
  localparam real RESET_NS      = 160.0;
  localparam real IN_CLK_NS     = 10.0;
  localparam real PCLK_NS       = 40.0;

  // ----------------------------------------------------------------
  // Pins
  // ----------------------------------------------------------------

  real        clk_period   = 7.518;
  logic       clk          = 1'b0;
  logic       in_clk       = 1'b0;
  logic       pclk         = 1'b0;
  logic       rst_n        = 1'b1;
  logic       presetn      = 1'b1;
  logic       test_mode    = 1'b0;
  logic       scan_en      = 1'b0;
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
  logic [11:0] gpio_value  = 12'h000;
  logic [11:0] gpio_enable = 12'h000;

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

  for (genvar i = 0; i < 12; i++) begin : g_gpio
    assign gpio[i] = gpio_enable[i] ? gpio_value[i] : 1'bz;
  end

  chicory dut (
    .in_clk       (in_clk),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_ready     (in_ready),
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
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

  stream_monitor monitor (
    .clk       (clk),
    .rst_n     (rst_n),
    .out_clk   (out_clk),
    .out_frame (out_frame),
    .out_data  (out_data),
    .chk_pair  (chk_pair)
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

  // pclk stops low while pclk_run is clear
  bit pclk_run = 1;

  initial begin
    #2.9;
    forever begin
      #(PCLK_NS / 2.0);
      if (pclk_run || pclk)
        pclk = ~pclk;
    end
  end

  // ----------------------------------------------------------------
  // Bench state
  // ----------------------------------------------------------------

  chicory_model model = new();

  string   test_name       = "workload";
  string   phase           = "set-up";
  int      errors          = 0;
  int      seed            = 1;
  realtime watchdog_ns     = 4.0e6;

  int      fire_count      = 0;
  int      slot_order [$];
  int      abandoned [$];
  bit      abandoned_drops = 0;
  int      overruns_model  = 0;
  realtime tick_pad_time [int];
  realtime last_tick_time  = 0;
  bit      printing        = 0;

  bit [511:0] streamed [int];
  longint  streamed_bits   = 0;
  int      slots_streamed  = 0;
  int      fire_errors     = 0;
  int      parity_expected = 0;
  int      late_allowed    = 0;

  int      max_tick_cycles = 0;
  int      max_slot_cycles = 0;
  realtime previous_frame  = -1.0;

  int      ticker_target   = 0;
  int      ticker_spacing  = 130;

  realtime virus_from_ns   = -1.0;
  realtime virus_to_ns     = -1.0;

  function automatic void fail(string message);
    errors = errors + 1;
    if (errors <= 60)
      $display("ERROR %0.0f ns [%s] %s", $realtime, test_name, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE %0.0f ns [%s] %s", $realtime, test_name, message);
  endfunction

  function automatic int pending_slots();
    return slot_order.size() - monitor.frames;
  endfunction

  // A computed delay that has already passed is skipped
  task automatic wait_ns(real length);
    if (length > 0.0)
      #(length);
  endtask

  // ----------------------------------------------------------------
  // Input link host
  // ----------------------------------------------------------------

  byte unsigned link_queue [$];
  bit           link_ready_seen  = 0;
  int           link_bytes_sent  = 0;
  bit           link_slack       = 0;
  int           link_allowance   = 4;
  int           link_slack_left  = 4;
  int           link_slack_bytes = 0;
  int           link_stops       = 0;
  bit           link_at_pin      = 0;
  real          link_pin_delay   = 0.0;

  // in_ready is a register on in_clk, so it is sampled half a period
  // after the edge that sets it. A byte goes where in_ready was high
  // through the previous period, and with link_slack set up to four more
  // after the first edge at which it is low. in_data carries noise while
  // in_valid is low.
  always @(negedge in_clk)
    if (!link_at_pin)
      link_ready_seen = (in_ready === 1'b1);

  realtime      link_taken_time  = 0.0;

  always @(posedge in_clk) begin
    if (in_valid === 1'b1 && rst_n === 1'b1)
      link_taken_time = $realtime;
    if (link_ready_seen)
      link_slack_left = link_allowance;
    if (rst_n !== 1'b1) begin
      link_queue.delete();
      in_valid <= 1'b0;
    end else if (link_queue.size() != 0 &&
                 (link_ready_seen || (link_slack && link_slack_left > 0))) begin
      if (!link_ready_seen) begin
        link_slack_left  = link_slack_left - 1;
        link_slack_bytes = link_slack_bytes + 1;
        if (link_slack_left == 0)
          link_stops = link_stops + 1;
      end
      in_valid <= 1'b1;
      in_data  <= link_queue.pop_front();
      link_bytes_sent = link_bytes_sent + 1;
    end else begin
      if (!link_ready_seen)
        link_slack_left = 0;
      in_valid <= 1'b0;
      in_data  <= 8'($urandom);
    end
  end

  task automatic send_record(record_t record, int budget = 0, bit exact = 1);
    record_bytes_t bytes;
    bytes = encode_record(record);
    model.draw(bytes, fire_count, budget, exact);
    foreach (bytes[i])
      link_queue.push_back(bytes[i]);
  endtask

  // Returns the time of the in_clk edge that takes the last queued byte
  task automatic wait_link_taken(output realtime taken);
    wait_link_idle();
    @(posedge in_clk);
    #0.001;
    taken = link_taken_time;
  endtask

  task automatic wait_link_idle();
    int guard;
    guard = 0;
    while (link_queue.size() != 0) begin
      @(posedge in_clk);
      guard++;
      if (guard == 400000) begin
        fail("input link stalled with bytes left to send");
        link_queue.delete();
      end
    end
  endtask

  // ----------------------------------------------------------------
  // APB master
  // ----------------------------------------------------------------

  typedef struct {
    bit       write;
    bit [7:0] address;
    bit [7:0] data;
    bit       now;
  } apb_request_t;

  apb_request_t apb_requests [$];
  int       apb_issued     = 0;
  int       apb_completed  = 0;
  bit       apb_now        = 0;
  bit [7:0] apb_read_data  = 8'h00;
  bit       apb_error      = 0;
  bit       apb_done       = 0;
  int       apb_length     = 0;

  // One process drives every transfer. The setup phase starts in the
  // next pclk cycle, or in the current one for a request marked now.
  // Signals change 1 ns after the rising edge, and pready is sampled on
  // the falling edge before the completing edge.
  initial begin : apb_engine
    apb_request_t request;
    int wait_cycles;
    forever begin
      wait (apb_requests.size() != 0);
      request       = apb_requests.pop_front();
      wait_cycles   = 0;
      apb_read_data = 8'h00;
      apb_error     = 1'b0;
      apb_done      = 1'b0;
      apb_length    = 0;
      if (!request.now)
        @(posedge pclk);
      #1.0;
      psel    = 1'b1;
      penable = 1'b0;
      pwrite  = request.write;
      paddr   = request.address;
      pwdata  = request.data;
      @(posedge pclk);
      #1.0;
      penable    = 1'b1;
      apb_length = 1;
      forever begin
        @(negedge pclk);
        if (presetn !== 1'b1) begin
          @(posedge pclk);
          #1.0;
          break;
        end
        if (pready === 1'b1) begin
          apb_read_data = prdata;
          apb_error     = (pslverr === 1'b1);
          if (pslverr !== 1'b0 && pslverr !== 1'b1)
            fail($sformatf("pslverr is %b at address %h", pslverr, request.address));
          if (!request.write && ^prdata === 1'bx)
            fail($sformatf("prdata is %h at address %h", prdata, request.address));
          @(posedge pclk);
          #1.0;
          apb_done   = 1'b1;
          apb_length = apb_length + 1;
          break;
        end
        if (pready !== 1'b0)
          fail($sformatf("pready is %b at address %h", pready, request.address));
        apb_length++;
        wait_cycles++;
        if (wait_cycles == 64) begin
          fail($sformatf("APB access to %h never ended", request.address));
          @(posedge pclk);
          #1.0;
          break;
        end
      end
      psel          = 1'b0;
      penable       = 1'b0;
      apb_completed = apb_completed + 1;
    end
  end

  task automatic apb_access(input bit write, input bit [7:0] address, input bit [7:0] data,
                            output bit [7:0] read_data, output bit error, output bit done,
                            output int length);
    int ticket;
    apb_requests.push_back('{write: write, address: address, data: data, now: apb_now});
    apb_now    = 0;
    apb_issued = apb_issued + 1;
    ticket     = apb_issued;

    // Wait on the shared counter, not on a condition. Each call site of
    // a task gets its own copy of a wait condition that names a local,
    // and the simulator evaluates every copy at every time step.
    while (apb_completed != ticket)
      @(apb_completed);
    read_data = apb_read_data;
    error     = apb_error;
    done      = apb_done;
    length    = apb_length;
  endtask

  task automatic reg_write(input bit [7:0] address, input bit [7:0] data);
    bit [7:0] read_data;
    bit error, done;
    int length;
    apb_access(1'b1, address, data, read_data, error, done, length);
    if (!done || error)
      fail($sformatf("write %h to %h: done %0d pslverr %0d", data, address, done, error));
  endtask

  task automatic reg_read(input bit [7:0] address, output bit [7:0] data);
    bit error, done;
    int length;
    apb_access(1'b0, address, 8'h00, data, error, done, length);
    if (!done || error)
      fail($sformatf("read of %h: done %0d pslverr %0d", address, done, error));
  endtask

  task automatic reg_expect(input bit [7:0] address, input bit [7:0] expected,
                            input bit [7:0] mask = 8'hFF);
    bit [7:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  task automatic read_counter(input bit [7:0] base, output int value);
    bit [7:0] data;
    value = 0;
    for (int i = 0; i < 3; i++) begin
      reg_read(base + 8'(i), data);
      value = value | (int'(data) << (8 * i));
    end
  endtask

  typedef struct {
    int requested;
    int placed;
    int discarded;
    int dead;
    int late;
    int overruns;
    int parity_errors;
    int bad_records;
  } counters_t;

  task automatic read_counters(output counters_t counters);
    int values [8];
    for (int i = 0; i < 8; i++)
      read_counter(REQUESTED + 8'(4 * i), values[i]);
    counters.requested     = values[0];
    counters.placed        = values[1];
    counters.discarded     = values[2];
    counters.dead          = values[3];
    counters.late          = values[4];
    counters.overruns      = values[5];
    counters.parity_errors = values[6];
    counters.bad_records   = values[7];
  endtask

  task automatic read_fire_slot(output int slot);
    bit [7:0] low, high;
    reg_read(FIRE_SLOT_LO, low);
    reg_read(FIRE_SLOT_HI, high);
    slot = {16'h0000, high, low};
  endtask

  // ----------------------------------------------------------------
  // Resets and set-up
  // ----------------------------------------------------------------

  task automatic reset_bench_state();
    model.clear();
    streamed.delete();
    slot_order.delete();
    abandoned.delete();
    tick_pad_time.delete();
    abandoned_drops = 0;
    fire_count      = 0;
    overruns_model  = 0;
    printing        = 0;
    streamed_bits   = 0;
    slots_streamed  = 0;
    parity_expected = 0;
    late_allowed    = 0;
    ticker_target   = 0;
    previous_frame  = -1.0;
    monitor.good_codes = 0;
    monitor.bad_codes  = 0;
  endtask

  // Core register reads may end with pslverr until the core side of
  // the crossing is out of reset, so STATUS is polled with retries.
  task automatic wait_clear_done(realtime limit_ns = 20000.0);
    bit [7:0] data;
    bit error, done;
    int length;
    realtime start;
    start = $realtime;
    forever begin
      apb_access(1'b0, STATUS, 8'h00, data, error, done, length);
      if (done && !error && data[1] == 1'b0)
        break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("image clear not done after %0.0f ns (STATUS %h, pslverr %0d)",
                       limit_ns, data, error));
        break;
      end
    end
    if (in_ready !== 1'b1) begin
      repeat (4) @(posedge in_clk);
      if (in_ready !== 1'b1)
        fail("in_ready low after the image clear");
    end
  endtask

  task automatic check_reset_outputs(string when);
    if (in_ready !== 1'b0)
      fail($sformatf("%s: in_ready is %b during rst_n", when, in_ready));
    if (out_frame !== 1'b0 || out_data !== 8'h00)
      fail($sformatf("%s: out_frame %b out_data %h during rst_n", when, out_frame, out_data));
    if (chk_pair !== 2'b01)
      fail($sformatf("%s: chk_pair is %b during rst_n", when, chk_pair));
    if (print_busy !== 1'b0 || irq !== 1'b0)
      fail($sformatf("%s: print_busy %b irq %b during rst_n", when, print_busy, irq));
  endtask

  // Outputs are not judged in the first reset. From a random start a
  // two-state simulation gives no edge to a flop whose reset net already
  // starts low, so that flop keeps its start value until a clock edge.
  // Later resets check them.
  task automatic power_up();
    #1.0;
    rst_n        = 1'b0;
    presetn      = 1'b0;
    enc_tick     = 1'b0;
    print_go     = 1'b0;
    head_fault_n = 1'b1;
    gpio_enable  = 12'h000;
    #(RESET_NS + 40.0);
    @(posedge pclk);
    presetn = 1'b1;
    #(3.1);
    rst_n = 1'b1;
    reset_bench_state();
    wait_clear_done();
  endtask

  task automatic configure(int tilt, int tolerance);
    model.tilt = tilt;
    reg_write(TILT_LO, tilt[7:0]);
    reg_write(TILT_HI, tilt[15:8]);
    reg_write(TOL, tolerance[7:0]);
  endtask

  // Calibration from the model's tables. Nozzles are loaded in order of
  // their value, and only registers that change are written, to keep
  // the load short.
  task automatic load_calibration(int first = 0, int last = 511);
    int order [$];
    int n;
    int low_value;
    int high_value;
    int previous_low;
    int previous_high;
    int previous_index_high;
    for (int i = first; i <= last; i++) begin
      high_value = ((model.delay[i] >> 8) & 8'h7F) | (model.dead[i] ? 8'h80 : 8'h00);
      order.push_back((high_value << 18) | ((model.delay[i] & 8'hFF) << 10) | i);
    end
    order.sort();
    previous_low        = -1;
    previous_high       = -1;
    previous_index_high = -1;
    foreach (order[i]) begin
      n          = order[i] & 10'h3FF;
      low_value  = (order[i] >> 10) & 8'hFF;
      high_value = (order[i] >> 18) & 8'hFF;
      if ((n >> 8) != previous_index_high) begin
        reg_write(CAL_INDEX_HI, 8'(n >> 8));
        previous_index_high = n >> 8;
      end
      reg_write(CAL_INDEX_LO, 8'(n));
      if (low_value != previous_low) begin
        reg_write(CAL_LO, 8'(low_value));
        previous_low = low_value;
      end
      if (high_value != previous_high) begin
        reg_write(CAL_HI, 8'(high_value));
        previous_high = high_value;
      end
      reg_write(CAL_CMD, 8'h01);
    end
  endtask

  task automatic check_calibration(int nozzle);
    bit [7:0] low, high;
    reg_write(CAL_INDEX_HI, 8'(nozzle >> 8));
    reg_write(CAL_INDEX_LO, 8'(nozzle));
    reg_write(CAL_LO, 8'h00);
    reg_write(CAL_HI, 8'h00);
    reg_write(CAL_CMD, 8'h02);
    reg_read(CAL_LO, low);
    reg_read(CAL_HI, high);
    if (low !== 8'(model.delay[nozzle]) ||
        high !== 8'(((model.delay[nozzle] >> 8) & 8'h7F) | (model.dead[nozzle] ? 8'h80 : 8'h00)))
      fail($sformatf("calibration of nozzle %0d reads %h%h, expected delay %h dead %0d",
                     nozzle, high, low, model.delay[nozzle], model.dead[nozzle]));
  endtask

  task automatic start_printing();
    bit [7:0] status;
    realtime start;
    print_go     = 1'b1;
    head_fault_n = 1'b1;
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
    if (print_busy !== 1'b1)
      fail("print_busy low while STATUS shows printing");
    printing = 1;
    monitor.watch_codes = 1;
  endtask

  // ----------------------------------------------------------------
  // Ticks
  // ----------------------------------------------------------------

  // A tick that meets a held slot is an overrun. Near the end of a
  // stream the held slot may or may not have started, so a tick that
  // could fall either way is moved past that boundary.
  task automatic issue_tick(bit random_phase, int high_cycles);
    realtime stream_end;
    bit overrun;
    bit idle;
    int guard;
    guard = 0;
    forever begin
      if (pending_slots() == 1 && monitor.in_stream) begin
        stream_end = monitor.frame_time + SLOT_CYCLES * clk_period;
        if ($realtime > stream_end - 24 * clk_period && $realtime < stream_end + 16 * clk_period) begin
          #(stream_end + 16 * clk_period - $realtime);
          continue;
        end
      end
      if (pending_slots() >= 1 && !monitor.in_stream) begin
        @(negedge clk);
        guard++;
        if (guard == 600) begin
          fail($sformatf("slot %0d not streamed after its tick", slot_order[slot_order.size()-1]));
          slot_order.delete();
          monitor.frames = 0;
        end
        continue;
      end
      break;
    end
    if (random_phase)
      #(($urandom_range(0, 999) / 1000.0) * clk_period);
    overrun = (pending_slots() == 1 && monitor.in_stream);
    idle    = (pending_slots() == 0 && !monitor.in_stream &&
               (previous_frame < 0 || $realtime > previous_frame + (SLOT_CYCLES + 12) * clk_period));
    enc_tick = 1'b1;
    last_tick_time = $realtime;
    fire_count = fire_count + 1;
    if (overrun) begin
      abandoned.push_back(slot_order.pop_back());
      overruns_model = overruns_model + 1;
    end
    slot_order.push_back(fire_count);
    if (idle)
      tick_pad_time[fire_count] = $realtime;
    #(high_cycles * clk_period);
    enc_tick = 1'b0;
  endtask

  typedef struct {
    bit random_phase;
    int high_cycles;
  } tick_request_t;

  tick_request_t tick_requests [$];
  int tick_issued    = 0;
  int tick_completed = 0;

  task automatic tick(bit random_phase = 1, int high_cycles = 3);
    int ticket;
    tick_requests.push_back('{random_phase: random_phase, high_cycles: high_cycles});
    tick_issued = tick_issued + 1;
    ticket      = tick_issued;
    while (tick_completed != ticket)
      @(tick_completed);
  endtask

  // Ticks that the chip must ignore
  task automatic tick_ignored();
    enc_tick = 1'b1;
    #(3 * clk_period);
    enc_tick = 1'b0;
    #(3 * clk_period);
  endtask

  // Requested ticks go first, the free-running ticker fills in
  initial begin : tick_engine
    tick_request_t request;
    realtime due;
    forever begin
      wait (tick_requests.size() != 0 || (printing && fire_count < ticker_target));
      if (tick_requests.size() != 0) begin
        request = tick_requests.pop_front();
        issue_tick(request.random_phase, request.high_cycles);
        tick_completed = tick_completed + 1;
      end else begin
        due = last_tick_time + ticker_spacing * clk_period;
        if ($realtime < due)
          #(due - $realtime);
        if (tick_requests.size() == 0 && printing && fire_count < ticker_target)
          issue_tick(1'b0, 3);
      end
    end
  end

  task automatic stream_through(int slot, int spacing = 130, realtime limit_ns = 0.0);
    realtime start;
    start = $realtime;
    if (limit_ns == 0.0)
      limit_ns = ((slot > fire_count ? slot - fire_count : 0) + 4) * (spacing + 140) * clk_period + 20000.0;
    ticker_spacing = spacing;
    ticker_target  = slot;
    while (fire_count < slot || pending_slots() != 0 || monitor.in_stream) begin
      #(50 * clk_period);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("streaming stopped at slot %0d of %0d", fire_count, slot));
        break;
      end
    end
    #(20 * clk_period);
  endtask

  function automatic bit is_abandoned(int slot);
    foreach (abandoned[i])
      if (abandoned[i] == slot)
        return 1;
    return 0;
  endfunction

  // ----------------------------------------------------------------
  // Streamed slot checks
  // ----------------------------------------------------------------

  function automatic int count_bits(bit [511:0] row);
    int total;
    total = 0;
    for (int n = 0; n < 512; n++)
      total += row[n];
    return total;
  endfunction

  task automatic check_slot(int slot, bit [511:0] row, realtime frame_time);
    bit [511:0] pairs;
    int interval;
    int latency;
    real cycles_exact;

    pairs = row & (row >> 1);
    if (pairs != '0)
      for (int n = 0; n < 511; n++)
        if (pairs[n]) begin
          fail($sformatf("slot %0d fires neighbors %0d and %0d", slot, n, n + 1));
          break;
        end

    if (streamed.exists(slot))
      fail($sformatf("slot %0d streamed twice", slot));
    streamed[slot] = row;
    streamed_bits  += count_bits(row);
    slots_streamed++;

    for (int n = 0; n < 512; n++)
      if (row[n] && !model.match_fire(n, slot)) begin
        fire_errors++;
        if (fire_errors <= 8)
          fail($sformatf("nozzle %0d fires in slot %0d with no request within its tolerance", n, slot));
      end
    model.retire_before(slot - 4);

    if (tick_pad_time.exists(slot)) begin
      cycles_exact = (frame_time - tick_pad_time[slot]) / clk_period;
      latency = int'($ceil(cycles_exact - 0.001));
      if (latency > max_tick_cycles)
        max_tick_cycles = latency;
      if (latency > TICK_BOUND)
        fail($sformatf("slot %0d starts %0d cycles after its tick", slot, latency));
    end

    if (previous_frame >= 0) begin
      interval = int'((frame_time - previous_frame) / clk_period);
      if (interval < SLOT_CYCLES)
        fail($sformatf("slot %0d starts %0d cycles after the previous one", slot, interval));
      else if (interval < SLOT_CYCLES + 8 && interval > max_slot_cycles)
        max_slot_cycles = interval;
    end
    previous_frame = frame_time;
  endtask

  initial begin : capture
    capture_t captured;
    int slot;
    forever begin
      wait (monitor.captured.size() != 0);
      captured = monitor.captured.pop_front();
      if (captured.generation != monitor.generation)
        continue;
      if (captured.index >= slot_order.size()) begin
        fail($sformatf("a slot is streamed with no tick (frame %0d)", captured.index));
        continue;
      end
      slot = slot_order[captured.index];
      check_slot(slot, captured.row, captured.frame_time);
    end
  end

  // ----------------------------------------------------------------
  // Drawing and final checks
  // ----------------------------------------------------------------

  task automatic wait_drawn(realtime limit_ns = 200000.0);
    counters_t counters;
    realtime start;
    start = $realtime;
    wait_link_idle();
    forever begin
      read_counter(REQUESTED, counters.requested);
      if (counters.requested == int'(model.requested & 24'hFFFFFF)) begin
        read_counters(counters);
        if (((counters.placed + counters.discarded + counters.dead + counters.late) & 24'hFFFFFF) ==
            counters.requested)
          break;
      end
      if ($realtime - start > limit_ns) begin
        read_counters(counters);
        fail($sformatf("drawing not done: REQUESTED %0d of %0d, PLACED %0d DISCARDED %0d DEAD %0d LATE %0d",
                       counters.requested, model.requested, counters.placed, counters.discarded,
                       counters.dead, counters.late));
        break;
      end
      #(1000.0);
    end
  endtask

  task automatic wait_requested(int target, realtime limit_ns = 500000.0);
    int value;
    realtime start;
    start = $realtime;
    value = 0;
    while (value < target) begin
      read_counter(REQUESTED, value);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("REQUESTED stays at %0d below %0d", value, target));
        break;
      end
    end
  endtask

  task automatic final_checks();
    counters_t counters;
    bit [7:0] level;
    int compared;
    int mismatched;
    int first_bad;

    wait_link_idle();
    #(200 * clk_period);
    read_counters(counters);
    reg_read(QUEUE_LEVEL, level);

    if (level != 0)
      fail($sformatf("QUEUE_LEVEL %0d at the end", level));
    if (((counters.placed + counters.discarded + counters.dead + counters.late) & 24'hFFFFFF) !=
        counters.requested)
      fail($sformatf("REQUESTED %0d != PLACED %0d + DISCARDED %0d + DEAD %0d + LATE %0d",
                     counters.requested, counters.placed, counters.discarded, counters.dead,
                     counters.late));
    if (counters.requested != int'(model.requested & 24'hFFFFFF))
      fail($sformatf("REQUESTED %0d, model %0d", counters.requested, model.requested));
    if (counters.dead != int'(model.dead_drops & 24'hFFFFFF))
      fail($sformatf("DEAD %0d, model %0d", counters.dead, model.dead_drops));
    if (counters.bad_records != model.bad_records)
      fail($sformatf("BAD_RECORDS %0d, model %0d", counters.bad_records, model.bad_records));
    if (counters.overruns != overruns_model)
      fail($sformatf("OVERRUNS %0d, bench counted %0d", counters.overruns, overruns_model));
    if (counters.parity_errors != parity_expected)
      fail($sformatf("PARITY_ERRORS %0d, expected %0d", counters.parity_errors, parity_expected));
    if (counters.late != 0 && !late_allowed)
      fail($sformatf("LATE %0d where no drop can be late", counters.late));
    if (!model.any_loose && counters.late == 0) begin
      if (counters.placed != int'(model.placed))
        fail($sformatf("PLACED %0d, model %0d", counters.placed, model.placed));
      if (counters.discarded != int'(model.discarded))
        fail($sformatf("DISCARDED %0d, model %0d", counters.discarded, model.discarded));
    end
    if (!abandoned_drops && streamed_bits != longint'(counters.placed))
      fail($sformatf("%0d drops streamed, PLACED %0d", streamed_bits, counters.placed));
    if (abandoned_drops && streamed_bits > longint'(counters.placed))
      fail($sformatf("%0d drops streamed, more than PLACED %0d", streamed_bits, counters.placed));

    // Exact image where no drop can move or be late
    compared   = 0;
    mismatched = 0;
    if (counters.late == 0 || late_allowed) begin
      foreach (model.image[slot]) begin
        if (!model.is_exact(slot) || is_abandoned(slot))
          continue;
        if (!streamed.exists(slot)) begin
          if (model.image[slot] != '0)
            fail($sformatf("slot %0d holds drops but was never streamed", slot));
          continue;
        end
        compared++;
        if (streamed[slot] != model.image[slot]) begin
          mismatched++;
          first_bad = -1;
          for (int n = 0; n < 512; n++)
            if (streamed[slot][n] != model.image[slot][n]) begin
              first_bad = n;
              break;
            end
          if (mismatched <= 8)
            fail($sformatf("slot %0d differs from the model at nozzle %0d (streamed %0d, model %0d)",
                           slot, first_bad, streamed[slot][first_bad], model.image[slot][first_bad]));
        end
      end
    end

    // Checker code moves once per streamed slot
    if (monitor.good_codes + monitor.bad_codes != slots_streamed && parity_expected <= 1)
      fail($sformatf("chk_pair changed %0d times over %0d streamed slots",
                     monitor.good_codes + monitor.bad_codes, slots_streamed));
    if (monitor.bad_codes != parity_expected)
      fail($sformatf("chk_pair showed an error code %0d times, expected %0d",
                     monitor.bad_codes, parity_expected));

    $display("SUMMARY [%s] requested %0d placed %0d discarded %0d dead %0d late %0d overruns %0d bad %0d",
             test_name, counters.requested, counters.placed, counters.discarded, counters.dead,
             counters.late, counters.overruns, counters.bad_records);
    $display("SUMMARY [%s] %0d slots streamed, %0d drops streamed, %0d slots compared exactly",
             test_name, slots_streamed, streamed_bits, compared);
  endtask

  // ----------------------------------------------------------------
  // Calibration patterns
  // ----------------------------------------------------------------

  task automatic set_calibration_zero();
    for (int n = 0; n < 512; n++) begin
      model.delay[n] = 0;
      model.dead[n]  = 0;
    end
  endtask

  // Integer delay of n mod 8 slots puts each lane of a group in its
  // own bank.
  task automatic set_calibration_lanes();
    for (int n = 0; n < 512; n++) begin
      model.delay[n] = (n % 8) << 8;
      model.dead[n]  = 0;
    end
  endtask

  // ----------------------------------------------------------------
  // Test: workload
  // ----------------------------------------------------------------

  task automatic test_workload();
    int requested_start, requested_end;
    realtime time_start, time_end;
    real rate;
    int first;

    watchdog_ns = 2.0e6;
    power_up();
    set_calibration_zero();
    load_calibration();
    check_calibration(0);
    check_calibration(511);
    configure(0, 0);
    start_printing();

    // Tick latency from an idle sequencer at random phases
    for (int i = 0; i < 8; i++) begin
      #((150 + $urandom_range(0, 20)) * clk_period);
      tick(1'b1);
    end
    stream_through(fire_count);

    // Full-width fill over the open window
    first = fire_count + 2;
    send_record(make_record(first,      32, 1, 0.0, 512.0));
    send_record(make_record(first + 32, 32, 1, -3.5, 515.25));
    send_record(make_record(first + 64, 32, 1, 0.0, 512.0));
    send_record(make_record(first + 96, 31, 1, 0.0, 512.0));

    requested_start = 0;
    while (requested_start == 0)
      read_counter(REQUESTED, requested_start);
    time_start = $realtime;
    #(6500 * clk_period);
    read_counter(REQUESTED, requested_end);
    time_end = $realtime;
    if (requested_end >= int'(model.requested))
      fail("drawing ended inside the rate window");
    rate = real'(requested_end - requested_start) / ((time_end - time_start) / clk_period);
    $display("FIGURE drops_per_cycle %0.3f", rate);
    $display("FIGURE lanes %0d", LANES);

    wait_drawn();

    // Maximum tick rate, back to back
    stream_through(first + 127, SLOT_CYCLES);
  endtask

  // ----------------------------------------------------------------
  // Test: virus
  // ----------------------------------------------------------------

  // Each group of four nozzles lands whole in one bank and the next group
  // one bank on, so a full-width line spreads over all eight banks. Lanes
  // in banks of their own would need half an insert per bank and cycle,
  // more than the move reservations of TOL 3 allow, and would wait most
  // of the time. The tilt and the delay fractions split some groups over
  // two slots.
  localparam int VIRUS_TILT          = 16'h0D55;
  localparam int VIRUS_RECORDS       = 5;
  localparam int VIRUS_AHEAD         = 40;
  localparam int VIRUS_OVERRUN_TICKS = 13;

  bit virus_drawing = 0;

  task automatic test_virus();
    int first;

    watchdog_ns = 2.5e6;
    power_up();
    for (int n = 0; n < 512; n++) begin
      model.delay[n] = (((n >> 2) % 8) << 8) | ((n % 2) ? 8'hAA : 8'h55);
      model.dead[n]  = 0;
    end
    load_calibration();
    configure(VIRUS_TILT, 3);
    start_printing();

    // Full-width records whose edges lie off the head and step every
    // line, with slopes and fractions of opposite bit patterns in turn
    first = fire_count + 3;
    for (int r = 0; r < VIRUS_RECORDS; r++)
      if (r % 2)
        send_record(make_record(first + 32 * r, 32, 1, -0.00390625, 512.99609375,
                                -0.000244140625, 0.999755859375), 3, 0);
      else
        send_record(make_record(first + 32 * r, 32, 1, -60.0, 571.5, 1.875, -1.875), 3, 0);

    // The window is drawn ahead first. Then ticks run at the maximum rate
    // while drawing goes on, and every 13th tick is followed by two more
    // in the next slot time, so one slot is abandoned and cleared, in
    // each bank in turn.
    wait_requested(VIRUS_AHEAD * 512, 1.0e6);
    virus_from_ns = $realtime;
    $display("FIGURE virus_from_ns %0.0f", virus_from_ns);
    virus_drawing   = 1;
    abandoned_drops = 1;
    fork
      begin
        int count;
        count = 0;
        while (virus_drawing) begin
          tick(1'b0);
          count++;
          if (count % VIRUS_OVERRUN_TICKS == 0) begin
            while (!monitor.in_stream)
              @(negedge clk);
            #(20 * clk_period);
            tick(1'b0);
            #(20 * clk_period);
            tick(1'b0);
          end
          #((SLOT_CYCLES - 3) * clk_period);
        end
      end
    join_none

    wait_requested(VIRUS_RECORDS * 32 * 512, 1.0e6);
    virus_drawing = 0;
    virus_to_ns = $realtime;
    $display("FIGURE virus_to_ns %0.0f", virus_to_ns);
    wait_drawn();
    stream_through(model.highest_slot + 1, SLOT_CYCLES);
    if (overruns_model == 0)
      fail("no slot was abandoned in the virus window");
  endtask

  // ----------------------------------------------------------------
  // Test: mbist
  // ----------------------------------------------------------------

  // Core clock edges counted from the first clk edge after the pclk edge
  // that ends the first access cycle of the start write
  localparam int MBIST_DONE_EDGE  = 2567;
  localparam int MBIST_IRQ_EDGE   = 2569;
  localparam int MBIST_CLEAR_EDGE = 2825;

  realtime mbist_access_edge = -1.0;
  realtime mbist_first_edge  = -1.0;
  realtime mbist_irq_rise    = -1.0;
  int      mbist_ready_edges = -1;

  function automatic int edges_after_start(realtime event_time);
    return int'((event_time - mbist_first_edge) / clk_period) + 1;
  endfunction

  // The write of MBIST_CTRL is traced at the pins. The edge is taken
  // 1 ps after the pclk edge, so a clk edge at the same time is not
  // counted, as the synchronizer would not see the request on it.
  task automatic trace_mbist_start();
    wait (psel === 1'b1 && penable === 1'b1 && pwrite === 1'b1 && paddr === MBIST_CTRL);
    @(posedge pclk);
    mbist_access_edge = $realtime;
    #0.001;
    @(posedge clk);
    mbist_first_edge = $realtime;
    @(posedge irq);
    mbist_irq_rise = $realtime;

    // accept rises on the core edge after the clear ends, and in_ready
    // follows on the third in_clk edge after it
    wait_ns(mbist_first_edge + MBIST_CLEAR_EDGE * clk_period + 0.001 - $realtime);
    mbist_ready_edges = 0;
    while (in_ready !== 1'b1 && mbist_ready_edges < 20) begin
      @(posedge in_clk);
      #0.001;
      mbist_ready_edges++;
    end
  endtask

  // Every calibration entry reads zero after a passing run. CAL_LO and
  // CAL_HI are set to ones first, so a read that has no effect fails.
  task automatic check_calibration_cleared(int nozzle);
    bit [7:0] low, high;
    reg_write(CAL_INDEX_HI, 8'(nozzle >> 8));
    reg_write(CAL_INDEX_LO, 8'(nozzle));
    reg_write(CAL_LO, 8'hFF);
    reg_write(CAL_HI, 8'hFF);
    reg_write(CAL_CMD, 8'h02);
    reg_read(CAL_LO, low);
    reg_read(CAL_HI, high);
    if (low !== 8'h00 || high !== 8'h00)
      fail($sformatf("calibration of nozzle %0d reads %h%h after MBIST, expected 0000", nozzle, high, low));
  endtask

  task automatic test_mbist();
    bit [7:0] data;
    bit error, done;
    int length;
    realtime start;
    int first;
    int edges;

    watchdog_ns = 3.0e6;
    power_up();

    // Nozzles 0 to 7 fill calibration word 0 with ones and zeros in every
    // byte, which MBIST must leave at zero
    set_calibration_zero();
    for (int n = 0; n < 8; n++) begin
      model.delay[n] = ((n % 2) ? 16'h2A55 : 16'h15AA) ^ (n << 4);
      model.dead[n]  = n == 6;
    end
    load_calibration(0, 63);
    configure(0, 0);
    start_printing();

    // Refused while printing
    apb_access(1'b1, MBIST_CTRL, 8'h01, data, error, done, length);
    if (!done || !error)
      fail($sformatf("MBIST start while printing ended with pslverr %0d", error));
    reg_expect(MBIST_CTRL, 8'h00, 8'h01);
    reg_expect(STATUS, 8'h01, 8'h05);

    // A print that MBIST must erase
    first = fire_count + 3;
    send_record(make_record(first, 8, 1, 0.0, 64.0));
    wait_drawn();

    // Run, timed at the pins
    phase = "MBIST run";
    reg_write(CTRL, 8'h00);
    reg_expect(STATUS, 8'h00, 8'h01);
    printing = 0;
    reg_write(IRQ_ENABLE, 8'h20);
    fork
      trace_mbist_start();
    join_none
    reg_write(MBIST_CTRL, 8'h01);
    reg_expect(STATUS, 8'h04, 8'h04);
    reg_expect(MBIST_CTRL, 8'h01, 8'h03);
    #(20 * clk_period);
    if (in_ready !== 1'b0)
      fail("in_ready high while MBIST runs");
    reg_write(CTRL, 8'h01);
    #(20 * clk_period);
    if (print_busy !== 1'b0)
      fail("print_busy high while MBIST runs");
    tick_ignored();

    start = $realtime;
    forever begin
      reg_read(MBIST_CTRL, data);
      if (data[1])
        break;
      if (out_frame !== 1'b0)
        fail("out_frame high during MBIST");
      if ($realtime - start > 2.5e6) begin
        fail($sformatf("MBIST not done (MBIST_CTRL %h)", data));
        break;
      end
      #(2000.0);
    end
    if (data[2])
      fail($sformatf("MBIST reports a failure in macro %0d", data[7:4]));
    if (data[0])
      fail("MBIST reads running after done");
    if (monitor.frames != 0 || monitor.captured.size() != 0)
      if (slot_order.size() != monitor.frames)
        fail("a slot was streamed during MBIST");
    wait_clear_done();

    // Run length: the irq edge is exact, in_ready follows the end of the
    // image clear through the accept register and the link synchronizer
    if (mbist_irq_rise < 0.0) begin
      fail("irq never rose for MBIST done");
    end else begin
      edges = edges_after_start(mbist_irq_rise);
      note($sformatf("MBIST done at edge %0d, irq at edge %0d (%0.0f ns after the write)",
                     edges - (MBIST_IRQ_EDGE - MBIST_DONE_EDGE), edges,
                     mbist_irq_rise - mbist_access_edge));
      if (edges != MBIST_IRQ_EDGE)
        fail($sformatf("irq for MBIST done at core edge %0d after the start write, expected %0d",
                       edges, MBIST_IRQ_EDGE));
    end
    if (mbist_ready_edges != 3)
      fail($sformatf("in_ready rose on in_clk edge %0d after core edge %0d, expected the third",
                     mbist_ready_edges, MBIST_CLEAR_EDGE + 1));
    phase = "after MBIST";

    reg_expect(IRQ_STATUS, 8'h20, 8'h20);
    if (irq !== 1'b1)
      fail("irq low with MBIST done enabled");
    reg_write(IRQ_STATUS, 8'h20);
    reg_expect(IRQ_STATUS, 8'h00, 8'h20);
    if (irq !== 1'b0)
      fail("irq high after MBIST done was cleared");
    reg_expect(QUEUE_LEVEL, 8'h00);
    reg_expect(MBIST_CTRL, 8'h02, 8'h07);
    reg_write(CTRL, 8'h00);

    // MBIST leaves the image and every calibration entry at zero. The
    // model forgets the erased print, and a full-width line drawn before
    // any reload must fire every nozzle at its line slot.
    model.clear();
    set_calibration_zero();
    reg_write(CNT_CLEAR, 8'h01);
    for (int n = 0; n < 8; n++)
      check_calibration_cleared(n);
    check_calibration_cleared(511);
    start_printing();
    first = fire_count + 3;
    send_record(make_record(first, 2, 1, 0.0, 512.0));
    send_record(make_record(first + 1, 1, 1, 1.0, 512.0));
    wait_drawn();
    stream_through(first + 1);
    reg_write(CTRL, 8'h00);
    printing = 0;

    for (int n = 0; n < 512; n++) begin
      model.delay[n] = ((n * 37) % 11) << 6;
      model.dead[n]  = (n % 97) == 13;
    end
    load_calibration();
    check_calibration(13);
    check_calibration(300);
    configure(16'h0C40, 0);
    start_printing();

    first = fire_count + 3;
    send_record(make_record(first,      20, 1, 10.25, 400.5, 0.75, -1.25));
    send_record(make_record(first + 5,  12, 2, 0.0, 512.0));
    send_record(make_record(first + 40, 16, 1, 200.0, 260.0, -2.5, 3.0));
    wait_drawn();
    stream_through(model.highest_slot + 1);
  endtask

  // ----------------------------------------------------------------
  // Test: resets
  // ----------------------------------------------------------------

  // Both resets from an unknown state, then the APB-side registers
  task automatic resets_power_up();
    #1.0;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    @(posedge pclk);
    presetn = 1'b1;
    rst_n   = 1'b1;
    reset_bench_state();
    apb_now = 1;
    reg_expect(ID, 8'hC5);
    wait_clear_done();
  endtask

  task automatic resets_registers();
    bit [7:0] data;
    bit error, done;
    int length;
    int value;

    reg_expect(ID, 8'hC5);
    reg_expect(VERSION, 8'h02);
    apb_access(1'b0, 8'h3E, 8'h00, data, error, done, length);
    if (!done || !error || data != 8'h00)
      fail($sformatf("unmapped read: pslverr %0d data %h", error, data));
    apb_access(1'b1, 8'hF0, 8'h55, data, error, done, length);
    if (!done || !error)
      fail("unmapped write ended without pslverr");

    // GPIO in both directions
    gpio_value  = 12'hA5C;
    gpio_enable = 12'hFFF;
    #(4 * PCLK_NS);
    reg_expect(GPIO_IN_LO, 8'h5C);
    reg_expect(GPIO_IN_HI, 8'h0A, 8'h0F);
    gpio_enable = 12'h000;
    reg_write(GPIO_OUT_LO, 8'h3C);
    reg_write(GPIO_OUT_HI, 8'h09);
    reg_write(GPIO_OE_LO, 8'hFF);
    reg_write(GPIO_OE_HI, 8'h0F);
    #(2 * PCLK_NS);
    if (gpio !== 12'h93C)
      fail($sformatf("gpio pins show %h, expected 93c", gpio));
    reg_expect(GPIO_IN_LO, 8'h3C);
    reg_write(GPIO_OE_LO, 8'h00);
    reg_write(GPIO_OE_HI, 8'h00);

    // Register defaults and reserved bits
    reg_expect(CTRL, 8'h00);
    reg_expect(TOL, 8'h00);
    reg_expect(TILT_LO, 8'h00);
    reg_expect(TILT_HI, 8'h00);
    reg_expect(IRQ_ENABLE, 8'h00);
    reg_expect(FIRE_SLOT_LO, 8'h00);
    reg_expect(CLEAR_SLOT_LO, 8'h00);
    reg_write(TOL, 8'hFF);
    reg_expect(TOL, 8'h03);
    reg_write(TOL, 8'h00);
    read_counter(REQUESTED, value);
    if (value != 0)
      fail($sformatf("REQUESTED %0d after reset", value));
  endtask

  // Drawing and printing in progress when a reset comes
  task automatic start_traffic();
    int first;
    first = fire_count + 4;
    send_record(make_record(first,      32, 1, 64.0, 256.0), 0, 1);
    send_record(make_record(first + 32, 32, 1, 64.0, 256.0), 0, 1);
    send_record(make_record(first + 64, 32, 1, 64.0, 256.0), 0, 1);
    ticker_spacing = 140;
    ticker_target  = fire_count + 200;
    #(1500 * clk_period);
  endtask

  task automatic resets_core_alone();
    bit [7:0] data;
    bit error, done;
    int length;
    counters_t counters;

    start_traffic();
    printing      = 0;
    ticker_target = 0;
    #(($urandom_range(0, 999) / 1000.0) * clk_period);
    rst_n = 1'b0;
    #(40.0);
    check_reset_outputs("rst_n mid-traffic");

    // APB side answers, core side refuses
    fork
      begin
        reg_expect(ID, 8'hC5);
        reg_write(GPIO_OUT_LO, 8'h81);
      end
      #(RESET_NS - 40.0);
    join
    apb_access(1'b0, STATUS, 8'h00, data, error, done, length);
    if (!done || !error || data != 8'h00)
      fail($sformatf("STATUS read in rst_n: done %0d pslverr %0d data %h", done, error, data));
    apb_access(1'b1, TOL, 8'h02, data, error, done, length);
    if (!done || !error)
      fail("TOL write in rst_n ended without pslverr");
    check_reset_outputs("rst_n late");

    // Release, then an access in the first pclk cycle
    @(posedge pclk);
    #(7.0);
    rst_n = 1'b1;
    reset_bench_state();
    @(posedge pclk);
    apb_now = 1;
    apb_access(1'b1, TOL, 8'h02, data, error, done, length);
    if (!done)
      fail("access in the first cycle after rst_n never ended");
    wait_clear_done();
    reg_expect(TOL, error ? 8'h00 : 8'h02);
    reg_write(TOL, 8'h00);
    reg_expect(CTRL, 8'h00);
    reg_expect(TILT_LO, 8'h00);
    reg_expect(GPIO_OUT_LO, 8'h81);
    read_counters(counters);
    if (counters.requested != 0 || counters.placed != 0 || counters.discarded != 0 ||
        counters.late != 0 || counters.overruns != 0)
      fail("counters not cleared by rst_n");
    reg_write(GPIO_OUT_LO, 8'h00);

    // Stale image must not fire
    start_printing();
    send_record(make_record(fire_count + 5, 16, 1, 100.0, 200.0));
    wait_drawn();
    stream_through(48);
  endtask

  task automatic resets_apb_alone();
    int requested_before, requested_after, frames_before;

    reg_write(GPIO_OUT_LO, 8'h77);
    reg_write(TOL, 8'h01);
    read_counter(REQUESTED, requested_before);
    send_record(make_record(fire_count + 6, 16, 1, 100.0, 200.0), 1, 0);
    ticker_spacing = 130;
    ticker_target  = fire_count + 40;
    #(800 * clk_period);
    frames_before = monitor.frames;

    @(posedge pclk);
    #(11.0);
    presetn = 1'b0;
    repeat (4) begin
      @(negedge pclk);
      if (pready !== 1'b0)
        fail("pready high while presetn is low");
    end
    #(RESET_NS - 4 * PCLK_NS + 3.0);
    @(posedge pclk);
    presetn = 1'b1;
    apb_now = 1;
    reg_expect(GPIO_OUT_LO, 8'h00);
    reg_expect(TOL, 8'h01);
    reg_expect(CTRL, 8'h01);
    read_counter(REQUESTED, requested_after);
    if (requested_after < requested_before)
      fail($sformatf("REQUESTED fell from %0d to %0d over presetn", requested_before, requested_after));
    stream_through(ticker_target);
    if (monitor.frames <= frames_before)
      fail("printing stopped over presetn");
    wait_drawn();
    reg_write(TOL, 8'h00);
  endtask

  task automatic resets_both();
    bit [7:0] data;
    bit error, done;
    int length;
    start_traffic();
    printing      = 0;
    ticker_target = 0;
    #(($urandom_range(0, 999) / 1000.0) * clk_period);
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(RESET_NS / 2.0);
    check_reset_outputs("both resets");
    #(RESET_NS / 2.0);
    @(posedge pclk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    reset_bench_state();
    apb_now = 1;
    apb_access(1'b0, TILT_LO, 8'h00, data, error, done, length);
    if (!done || data != 8'h00)
      fail($sformatf("read in the first cycle after both resets: done %0d data %h", done, data));
    wait_clear_done();
    reg_expect(GPIO_OUT_LO, 8'h00);
  endtask

  // One reset asserted in cycle k of a core register write
  task automatic resets_in_handshake(bit core_reset, bit write, int cycle);
    bit [7:0] data;
    bit error, done;
    int length;
    realtime asserted, ended;
    bit [7:0] old_value;
    bit [7:0] new_value;

    old_value = 8'h3C;
    new_value = 8'h5A;
    reg_write(TILT_LO, old_value);
    asserted = 0.0;
    ended    = 0.0;
    @(posedge pclk);
    fork
      begin
        apb_now = 1;
        apb_access(write, TILT_LO, new_value, data, error, done, length);
        ended = $realtime;
      end
      begin
        #(cycle * PCLK_NS + 5.0 + $urandom_range(0, 30));
        asserted = $realtime;
        if (core_reset)
          rst_n = 1'b0;
        else
          presetn = 1'b0;
        printing = 0;
      end
    join

    if (core_reset) begin
      if (!done)
        fail($sformatf("access with rst_n in cycle %0d never ended", cycle));
      else if (ended > asserted + 3 * PCLK_NS && !error)
        fail($sformatf("access with rst_n in cycle %0d ended without pslverr", cycle));
      else if (!write && !error && data != old_value)
        fail($sformatf("read with rst_n in cycle %0d returned %h", cycle, data));
    end

    // Release at the minimum length and access in the first cycle
    wait_ns(RESET_NS - ($realtime - asserted));
    @(posedge pclk);
    if (core_reset) begin
      rst_n = 1'b1;
      reset_bench_state();
    end else begin
      presetn = 1'b1;
    end
    apb_now = 1;
    apb_access(1'b0, TILT_LO, 8'h00, data, error, done, length);
    if (!done)
      fail($sformatf("first access after reset in cycle %0d never ended", cycle));
    if (core_reset) begin
      if (data != 8'h00)
        fail($sformatf("TILT_LO reads %h after rst_n in cycle %0d of the access", data, cycle));
      wait_clear_done();
      reg_expect(TILT_LO, 8'h00);
    end else begin
      if (error)
        fail($sformatf("first access after presetn in cycle %0d ended with pslverr", cycle));
      if (data != old_value && !(write && data == new_value))
        fail($sformatf("TILT_LO reads %h after presetn in cycle %0d of the %s", data, cycle,
                       write ? "write" : "read"));
    end
  endtask

  // rst_n after k bytes of a record: the next record must draw whole
  task automatic resets_in_link(int bytes_before);
    int start_count;
    int guard;
    int value;
    reg_write(CTRL, 8'h00);
    printing = 0;
    start_count = link_bytes_sent;
    send_record(make_record(fire_count + 10, 4, 1, 0.0, 512.0));
    guard = 0;
    while (link_bytes_sent - start_count < bytes_before && guard < 1000) begin
      @(posedge in_clk);
      guard++;
    end
    #($urandom_range(0, 9));
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    reset_bench_state();
    wait_clear_done();
    read_counter(REQUESTED, value);
    if (value != 0)
      fail($sformatf("REQUESTED %0d after rst_n at byte %0d", value, bytes_before));
    send_record(make_record(10, 2, 1, 64.0, 128.0));
    wait_drawn(50000.0);
    read_counter(BAD_RECORDS, value);
    if (value != 0)
      fail($sformatf("BAD_RECORDS %0d after rst_n at byte %0d", value, bytes_before));
  endtask

  task automatic resets_tick_across_release();
    enc_tick = 1'b1;
    rst_n    = 1'b0;
    printing = 0;
    #(RESET_NS);
    rst_n = 1'b1;
    reset_bench_state();
    wait_clear_done();
    reg_write(CTRL, 8'h01);
    #(300 * clk_period);
    reg_expect(FIRE_SLOT_LO, 8'h00);
    if (monitor.frames != 0)
      fail("a slot streamed for enc_tick held high across release");
    enc_tick = 1'b0;
    start_printing();
    #(10 * clk_period);
    tick();
    stream_through(fire_count);
    reg_expect(FIRE_SLOT_LO, 8'h01);

    // A tick during the image clear is ignored
    rst_n    = 1'b0;
    printing = 0;
    #(RESET_NS);
    rst_n = 1'b1;
    reset_bench_state();
    #(10 * clk_period);
    tick_ignored();
    wait_clear_done();
    reg_expect(FIRE_SLOT_LO, 8'h00);

    // Ticks are ignored while print_go is low
    reg_write(CTRL, 8'h01);
    print_go = 1'b0;
    #(10 * clk_period);
    reg_expect(STATUS, 8'h00, 8'h01);
    tick_ignored();
    #(200 * clk_period);
    reg_expect(FIRE_SLOT_LO, 8'h00);
    if (monitor.frames != 0)
      fail("a tick streamed a slot while print_go was low");

    // Head fault stops printing and raises its interrupt
    print_go = 1'b1;
    reg_write(IRQ_ENABLE, 8'h40);
    head_fault_n = 1'b0;
    #(10 * clk_period);
    reg_expect(STATUS, 8'h20, 8'h21);
    reg_expect(IRQ_STATUS, 8'h40, 8'h40);
    if (print_busy !== 1'b0 || irq !== 1'b1)
      fail($sformatf("head fault: print_busy %b irq %b", print_busy, irq));
    head_fault_n = 1'b1;
    #(10 * clk_period);
    reg_write(IRQ_STATUS, 8'h40);
    reg_expect(IRQ_STATUS, 8'h00, 8'h40);
    reg_write(IRQ_ENABLE, 8'h00);
    start_printing();
  endtask

  // APB transfer timed on clk, for test mode with pclk stopped
  task automatic apb_access_on_clk(input bit write, input bit [7:0] address, input bit [7:0] data,
                                   output bit [7:0] read_data, output bit done);
    done      = 0;
    read_data = 8'h00;
    @(posedge clk);
    #1.0;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(posedge clk);
    #1.0;
    penable = 1'b1;
    for (int i = 0; i < 64; i++) begin
      @(negedge clk);
      if (pready === 1'b1) begin
        read_data = prdata;
        done      = (pslverr === 1'b0);
        break;
      end
    end
    @(posedge clk);
    #1.0;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic expect_on_clk(input bit [7:0] address, input bit [7:0] expected);
    bit [7:0] data;
    bit done;
    apb_access_on_clk(1'b0, address, 8'h00, data, done);
    if (!done || data !== expected)
      fail($sformatf("test mode: read of %h done %0d data %h, expected %h", address, done, data, expected));
  endtask

  // Test mode clocks every register from clk. With pclk stopped, APB
  // and core registers still answer. The output link runs on clk, so
  // the monitor is paused.
  task automatic resets_test_mode();
    bit [7:0] data;
    bit done;

    phase = "test mode";
    ticker_target = 0;
    while (pending_slots() != 0 || monitor.in_stream)
      #(10 * clk_period);
    #(20 * clk_period);
    @(posedge pclk);
    pclk_run = 0;
    #(2 * PCLK_NS);
    monitor.paused = 1;
    test_mode = 1'b1;
    scan_en   = 1'b0;
    #(10 * clk_period);

    expect_on_clk(ID, 8'hC5);
    apb_access_on_clk(1'b1, GPIO_OUT_LO, 8'hA6, data, done);
    if (!done)
      fail("test mode: GPIO_OUT_LO write never ended");
    expect_on_clk(GPIO_OUT_LO, 8'hA6);
    apb_access_on_clk(1'b1, TILT_HI, 8'h5A, data, done);
    if (!done)
      fail("test mode: TILT_HI write never ended");
    expect_on_clk(TILT_HI, 8'h5A);

    test_mode = 1'b0;
    #(10 * clk_period);
    pclk_run = 1;
    #(4 * PCLK_NS);
    monitor.paused = 0;
    reg_expect(GPIO_OUT_LO, 8'hA6);
    reg_expect(TILT_HI, 8'h5A);
    reg_write(GPIO_OUT_LO, 8'h00);
    reg_write(TILT_HI, 8'h00);
  endtask

  task automatic test_resets();
    int length;
    bit [7:0] data;
    bit error, done;

    watchdog_ns = 3.0e6;
    resets_power_up();
    resets_registers();

    // Random image and calibration at start: clear the image, load the
    // nozzles in use, and stream the whole image once.
    set_calibration_zero();
    load_calibration(64, 255);
    configure(0, 0);
    start_printing();
    send_record(make_record(fire_count + 4, 32, 1, 64.0, 256.0, 0.5, -0.5));
    wait_drawn();

    // One drop in each parity group on 128 consecutive slots, so every
    // slot number modulo 128 streams odd parity in all four groups. The
    // last block lies above the window top until the first tick.
    load_calibration(400, 415);
    for (int block = 0; block < 4; block++)
      for (int group = 0; group < 4; group++)
        send_record(make_record(fire_count + 4 + 32 * block, 32, 1,
                                399.5 + 3 * group, 400.5 + 3 * group));
    stream_through(131);
    if (monitor.bad_codes != 0)
      fail($sformatf("chk_pair showed an error code %0d times over the first 131 slots",
                     monitor.bad_codes));

    resets_core_alone();
    resets_apb_alone();
    resets_both();
    start_printing();
    send_record(make_record(fire_count + 4, 8, 1, 64.0, 256.0));
    wait_drawn();
    stream_through(48);

    // Every cycle of a core access
    apb_access(1'b1, TILT_LO, 8'h00, data, error, done, length);
    note($sformatf("a core register write takes %0d pclk cycles", length));
    for (int cycle = 0; cycle <= length + 1; cycle++) begin
      resets_in_handshake(1'b1, 1'b1, cycle);
      resets_in_handshake(1'b1, 1'b0, cycle);
      resets_in_handshake(1'b0, 1'b1, cycle);
      resets_in_handshake(1'b0, 1'b0, cycle);
    end
    reg_write(TILT_LO, 8'h00);

    // Every few bytes of a record on the link
    for (int bytes = 0; bytes < 16; bytes += 3)
      resets_in_link(bytes);

    resets_tick_across_release();
    send_record(make_record(fire_count + 4, 4, 1, 64.0, 256.0));
    wait_drawn();
    stream_through(fire_count + 10);

    resets_test_mode();
  endtask

  // ----------------------------------------------------------------
  // Test: forwarding
  // ----------------------------------------------------------------

  // A pitch-1 span over nozzles 90 to 130 with delays of 0 to 3 slots
  // sends operations to one word a few cycles apart.
  task automatic test_forwarding();
    int first;

    watchdog_ns = 2.0e6;
    power_up();
    set_calibration_zero();
    for (int n = 88; n < 136; n++)
      model.delay[n] = ((n * 7 + (n >> 3) * 3) % 4) << 8 | ((n * 53) % 256);
    model.dead[117] = 1;
    load_calibration(64, 159);
    configure(0, 0);
    start_printing();

    // Exact part
    first = fire_count + 3;
    send_record(make_record(first,      32, 1, 90.0, 131.0));
    send_record(make_record(first,      32, 1, 89.5, 130.25, 0.125, -0.125));
    send_record(make_record(first + 8,  24, 1, 95.75, 104.0, 0.0, 0.25));
    send_record(make_record(first + 20, 32, 1, 90.0, 131.0, 0.03125, 0.0));
    wait_drawn();

    // Ring traffic behind the same spans
    reg_write(TOL, 8'h03);
    first = first + 60;
    send_record(make_record(first,      32, 1, 90.0, 131.0), 3, 0);
    send_record(make_record(first,      32, 1, 90.0, 131.0), 3, 0);
    send_record(make_record(first + 16, 32, 1, 92.5, 128.0, -0.0625, 0.0625), 3, 0);
    send_record(make_record(first + 30, 30, 1, 90.0, 131.0), 3, 0);
    stream_through(model.highest_slot + 1, SLOT_CYCLES);
  endtask

  // ----------------------------------------------------------------
  // Test: credits
  // ----------------------------------------------------------------

  // Drawing rate of a full-width fill at TOL above zero
  localparam real TOL_DROPS_PER_CYCLE = 1.17;

  // Uniform full-width lines into one bank while the sequencer reads
  // it and moved drops arrive over the ring.

  task automatic test_credits();
    int first;
    int requested_start, requested_end;
    realtime time_start;
    real rate;

    watchdog_ns = 2.0e6;
    power_up();
    set_calibration_zero();
    load_calibration();
    configure(0, 0);
    start_printing();

    // A full-width line takes 512 / LANES cycles to draw and a few more
    // to enter the pipeline; at four lanes that is the whole slot, so the
    // ticks come no faster than a line is drawn (Interface Datasheet,
    // drawing time).
    ticker_spacing = (512 / LANES + 16 > SLOT_CYCLES) ? 512 / LANES + 16 : SLOT_CYCLES;
    ticker_target  = 1000;
    first = fire_count + 16;
    send_record(make_record(first,      32, 1, 0.0, 512.0));
    send_record(make_record(first + 32, 32, 1, 0.0, 512.0));
    wait_drawn(500000.0);

    // Moves cut the drawing rate to TOL_DROPS_PER_CYCLE, a line every
    // 434 cycles, so the ticks slow down to keep every line ahead of its
    // slot. The rate is measured like drops_per_cycle of the workload.
    ticker_spacing = 400 * 8 / LANES;
    reg_write(TOL, 8'h03);
    send_record(make_record(first + 64, 32, 1, 0.0, 512.0), 3, 0);
    send_record(make_record(first + 96, 32, 1, 0.0, 512.0), 3, 0);
    send_record(make_record(first + 96, 32, 1, 0.0, 512.0), 3, 0);
    wait_requested(68 * 512);
    read_counter(REQUESTED, requested_start);
    time_start = $realtime;
    #(6500 * clk_period);
    read_counter(REQUESTED, requested_end);
    rate = real'(requested_end - requested_start) / (($realtime - time_start) / clk_period);
    $display("FIGURE tol_drops_per_cycle %0.3f", rate);
    if (rate < TOL_DROPS_PER_CYCLE - 0.01)
      fail($sformatf("a fill at TOL 3 draws %0.3f drops a cycle, below %0.2f", rate, TOL_DROPS_PER_CYCLE));
    wait_drawn(800000.0);
    stream_through(model.highest_slot + 1, SLOT_CYCLES);
  endtask

  // ----------------------------------------------------------------
  // Test: records
  // ----------------------------------------------------------------

  task automatic test_records();
    int first;
    int band;
    int value;

    watchdog_ns = 2.5e6;
    power_up();
    set_calibration_zero();
    for (int n = 0; n < 512; n++)
      model.delay[n] = (n * 29) % 256;
    model.dead[200] = 1;
    load_calibration();
    configure(16'h1E00, 0);
    start_printing();
    ticker_spacing = SLOT_CYCLES;
    ticker_target  = 1000;

    // Two records at one first line, pitch 8, at the bound
    first = fire_count + 8;
    send_record(make_record(first, 4, 8, 0.0, 512.0));
    send_record(make_record(first, 4, 8, 100.5, 300.25, 1.5, -0.75));
    wait_drawn(300000.0);
    read_counter(BAD_RECORDS, value);
    if (value != 0)
      fail($sformatf("BAD_RECORDS %0d for records at the bound", value));

    // One slot past the bound: counted and drawn
    first = fire_count + 8;
    send_record(make_record(first, 5, 8, 0.0, 256.0));
    send_record(make_record(first, 4, 8, 256.0, 512.0));
    wait_drawn(300000.0);
    read_counter(BAD_RECORDS, value);
    if (value != 1)
      fail($sformatf("BAD_RECORDS %0d after one record past the bound", value));

    // A record of no lines is skipped and counted
    send_record(make_record(fire_count + 8, 0, 1, 0.0, 512.0));

    // Three side-by-side records a band, in steady printing
    first = fire_count + 24;
    for (band = 0; band < 3; band++) begin
      send_record(make_record(first + 32 * band, 32, 1, 0.0, 170.6640625, 0.0, 0.25));
      send_record(make_record(first + 32 * band, 32, 1, 170.6640625, 341.33203125, 0.25, -0.125));
      send_record(make_record(first + 32 * band, 32, 1, 341.33203125, 512.0, -0.125, 0.0));
    end
    stream_through(model.highest_slot + 1, SLOT_CYCLES);
  endtask

  // ----------------------------------------------------------------
  // Test: ticks
  // ----------------------------------------------------------------

  // Core cycles from the last byte of a full-width line to its closing tick
  localparam int LINE_LEAD = 150;

  task automatic test_ticks();
    int first;
    int late_before, late_after;
    realtime taken;
    int gap;
    int gaps [9];
    int before_frames;

    watchdog_ns = 3.0e6;
    power_up();
    set_calibration_zero();
    load_calibration();
    configure(0, 0);
    reg_write(IRQ_ENABLE, 8'h07);
    start_printing();
    late_allowed = 1;
    tick();
    stream_through(fire_count);

    // Parity injection shows on chk_pair and in the counter
    phase = "parity injection";
    reg_write(PARITY_INJECT, 8'h05);
    reg_expect(PARITY_INJECT, 8'h04, 8'h04);
    send_record(make_record(fire_count + 4, 1, 1, 40.0, 41.0));
    parity_expected = 1;
    wait_drawn();
    reg_expect(PARITY_INJECT, 8'h00, 8'h04);

    // Two groups inverted in one slot give one error, one group inverted
    // twice in another slot cancels
    reg_write(PARITY_INJECT, 8'h06);
    send_record(make_record(fire_count + 4, 1, 1, 100.0, 101.0));
    wait_drawn();
    reg_write(PARITY_INJECT, 8'h07);
    send_record(make_record(fire_count + 5, 1, 1, 60.0, 61.0));
    wait_drawn();
    reg_write(PARITY_INJECT, 8'h07);
    send_record(make_record(fire_count + 5, 1, 1, 200.0, 201.0));
    wait_drawn();
    reg_expect(PARITY_INJECT, 8'h00, 8'h04);
    stream_through(fire_count + 6);
    reg_expect(IRQ_STATUS, 8'h01, 8'h07);
    if (irq !== 1'b1)
      fail("irq low with a parity error enabled");
    reg_write(IRQ_STATUS, 8'h01);
    reg_expect(IRQ_STATUS, 8'h00, 8'h01);
    if (irq !== 1'b0)
      fail("irq high after the parity status was cleared");
    phase = "line for fire_slot + 2 before a tick";

    // A line for fire_slot + 2 just before the tick that closes it
    for (gap = 0; gap < 64; gap += 2) begin
      wait_link_idle();
      send_record(make_record(fire_count + 2, 1, 1, 0.0, 512.0), 0, 0);
      wait_link_idle();
      #((gap + ($urandom_range(0, 999) / 1000.0)) * clk_period);
      tick(1'b0);
      #((SLOT_CYCLES + 20) * clk_period);
      while (pending_slots() != 0 || monitor.in_stream)
        #(10 * clk_period);
    end
    stream_through(fire_count + 2);

    // A full-width line whose last byte is taken LINE_LEAD cycles before
    // the tick that closes its slot is drawn whole
    phase = "full-width line ahead of its closing tick";
    for (int trial = 0; trial < 2; trial++) begin
      read_counter(LATE, late_before);
      send_record(make_record(fire_count + 2, 1, 1, 0.0, 512.0));
      wait_link_taken(taken);
      wait_ns((LINE_LEAD + $urandom_range(0, 999) / 1000.0) * clk_period - ($realtime - taken));
      tick(1'b0);
      #((SLOT_CYCLES + 20) * clk_period);
      while (pending_slots() != 0 || monitor.in_stream)
        #(10 * clk_period);
      read_counter(LATE, late_after);
      if (late_after != late_before)
        fail($sformatf("%0d drops late of a line sent %0d cycles before its closing tick",
                       late_after - late_before, LINE_LEAD));
    end

    // Ticks 127, 128 and 100 cycles apart with a drop at the window top
    phase = "ticks 127, 128 and 100 cycles apart";
    gaps = '{40, 127, 128, 100, 100, 100, 100, 100, 100};
    foreach (gaps[i]) begin
      send_record(make_record(fire_count + 128, 1, 1, 300.0, 304.0));
      #(gaps[i] * clk_period);
      tick(1'b0);
    end
    #(300 * clk_period);

    // A full-width line with moves, still drawing when its slot closes
    // and is abandoned by an overrun. Drops that reach the bank after the
    // slot is cleared must be counted late. A bit written there would
    // fire 128 slots on, and the streaming below reaches those slots.
    phase = "abandoned slot with drops in flight";
    reg_write(TOL, 8'h03);
    abandoned_drops = 1;
    for (int trial = 0; trial < 8; trial++) begin
      while (pending_slots() != 0 || monitor.in_stream)
        #(10 * clk_period);
      #(30 * clk_period);
      send_record(make_record(fire_count + 2, 1, 1, (trial % 2) ? 0.5 : 0.0, 512.0), 3, 0);
      wait_link_idle();
      #($urandom_range(30, 120) * clk_period);
      tick();
      tick(1'b0);
      #(6 * clk_period);
      tick(1'b0);
    end
    while (pending_slots() != 0 || monitor.in_stream)
      #(10 * clk_period);
    reg_write(TOL, 8'h00);
    #(300 * clk_period);

    // Overrun clear of a slot whose bank is busy. Delays of 0 and 8 slots
    // by group parity on nozzles 0 to 63 send their groups to two rows of
    // one bank in turn, so that bank writes port B in every cycle and
    // holds the last group of each word three cycles at stage R, where it
    // reads the word above. A clear that meets such a hold must wait in
    // the sequencer. The overrun moves by one cycle a trial to meet one,
    // and a word left uncleared fires 128 slots on.
    phase = "abandoned slot clear in a busy bank";
    for (int n = 0; n < 64; n++)
      model.delay[n] = (8 * ((n >> 2) % 2)) << 8;
    load_calibration(0, 63);
    for (int trial = 0; trial < 11; trial++) begin
      while (pending_slots() != 0 || monitor.in_stream)
        #(10 * clk_period);
      first = fire_count + 2;
      send_record(make_record(first, 1, 1, 0.0, 512.0), 0, 0);
      for (int r = 0; r < 3; r++)
        send_record(make_record(first + 8 + 32 * r, 4, 8, 0.0, 64.0));
      wait_link_idle();
      @(negedge clk);
      #((150 + trial) * clk_period);
      tick(1'b0);
      tick(1'b0);
      #(6 * clk_period);
      tick(1'b0);
    end
    while (pending_slots() != 0 || monitor.in_stream)
      #(10 * clk_period);
    #(300 * clk_period);

    // Overrun while drops wait at the window top
    phase = "overrun with drops at the window top";
    while (pending_slots() != 0 || monitor.in_stream)
      #(10 * clk_period);
    before_frames = monitor.frames;
    tick();
    while (monitor.frames == before_frames)
      @(negedge clk);
    send_record(make_record(fire_count + 127, 4, 1, 400.0, 411.0));
    #(20 * clk_period);
    tick(1'b0);
    #(20 * clk_period);
    tick(1'b0);
    #(20 * clk_period);
    tick(1'b0);
    reg_expect(IRQ_STATUS, 8'h02, 8'h02);

    // Stream every slot that a drop above can reach
    stream_through(model.highest_slot + 2, SLOT_CYCLES);
    reg_expect(IRQ_STATUS, 8'h06, 8'h07);
    if (irq !== 1'b1)
      fail("irq low with overrun and late drop enabled");
    reg_write(IRQ_STATUS, 8'h07);
    reg_expect(IRQ_STATUS, 8'h00, 8'h07);
    if (irq !== 1'b0)
      fail("irq high after its status was cleared");
  endtask

  // ----------------------------------------------------------------
  // Test: tolerance
  // ----------------------------------------------------------------

  task automatic test_tolerance();
    int first;

    watchdog_ns = 2.5e6;
    power_up();
    set_calibration_lanes();
    load_calibration();
    configure(0, 3);
    start_printing();
    late_allowed = 0;

    // A fill drawn over a filled area, with an overrun during it
    phase = "fill over a filled area";
    first = fire_count + 20;
    send_record(make_record(first, 32, 1, 0.0, 512.0), 3, 0);
    send_record(make_record(first, 32, 1, 0.0, 512.0), 3, 0);
    send_record(make_record(first, 32, 1, 0.0, 512.0), 3, 0);
    wait_requested(40 * 512);
    phase = "overrun during the refill";
    tick();
    while (monitor.in_stream == 0)
      @(negedge clk);
    #(20 * clk_period);
    tick(1'b0);
    #(20 * clk_period);
    tick(1'b0);
    wait_drawn(1.5e6);

    // Tolerance raised while drops wait at the window top
    phase = "tolerance written during a fill";
    reg_write(TOL, 8'h00);
    first = fire_count + 100;
    for (int r = 0; r < 4; r++)
      send_record(make_record(first + 8 * r, 8, 1, 200.0, 240.0), 3, 0);
    #(300 * clk_period);
    reg_write(TOL, 8'h03);
    #(200 * clk_period);
    reg_write(TOL, 8'h01);
    send_record(make_record(first + 40, 8, 1, 200.0, 240.0), 3, 0);
    stream_through(model.highest_slot + 1, SLOT_CYCLES);
  endtask

  // ----------------------------------------------------------------
  // Test: edges
  // ----------------------------------------------------------------

  task automatic test_edges();
    int first;
    int fires;
    bit wrap;

    watchdog_ns = 4.0e7;
    power_up();
    set_calibration_zero();
    load_calibration();
    configure(0, 0);
    start_printing();

    // End nozzles have one neighbor each
    first = fire_count + 3;
    send_record(make_record(first,     1, 1, 511.0, 512.0));
    send_record(make_record(first,     1, 1, 0.0, 1.0));
    send_record(make_record(first + 1, 1, 1, 0.0, 2.0));
    send_record(make_record(first + 1, 1, 1, 510.0, 600.0));
    send_record(make_record(first + 2, 4, 1, -20.0, 31.0, 0.0, 1.0));
    send_record(make_record(first + 2, 4, 1, 32.0, 64.0, -1.0, 0.0));
    send_record(make_record(first + 8, 8, 1, -100.0, 700.0, 30.0, -30.0));

    // Left edges one fraction step above an integer start at the next nozzle
    send_record(make_record(first + 30, 1, 1, 10.00390625, 20.0));
    send_record(make_record(first + 31, 2, 1, 299.00390625, 310.0, 1.0, 0.0));

    // Shared edge at x = 20.0 without moves
    send_record(make_record(first + 20, 8, 4, 10.0, 20.0));
    send_record(make_record(first + 20, 8, 4, 20.0, 30.0));
    wait_drawn();

    // Shared edge with tolerance 2
    reg_write(TOL, 8'h02);
    send_record(make_record(first + 60, 8, 4, 10.0, 20.0), 2, 0);
    send_record(make_record(first + 60, 8, 4, 20.0, 30.0), 2, 0);
    wait_drawn();
    stream_through(model.highest_slot + 1, SLOT_CYCLES);
    fires = 0;
    foreach (streamed[slot])
      if (slot >= first + 60)
        fires += streamed[slot][20];
    if (fires != 8)
      fail($sformatf("nozzle 20 fires %0d times over 8 lines of two records sharing x = 20.0", fires));
    reg_write(TOL, 8'h00);

    // Queue filled behind a record held at the window top, with the
    // four bytes of slack used each time in_ready falls
    phase = "queue full with input slack";
    link_slack = 1;
    first = fire_count + 140;
    send_record(make_record(first, 1, 1, 36.0, 37.0));
    for (int r = 0; r < 150; r++)
      send_record(make_record(first, 1, 1, 8.0 * (r % 64), 8.0 * (r % 64) + 3.0 + (r / 64)));
    #(4000 * clk_period);
    reg_expect(QUEUE_LEVEL, 8'd128);
    reg_expect(STATUS, 8'h10, 8'h18);
    if (link_slack_bytes == 0)
      fail("in_ready never fell with the queue full");
    stream_through(first + 1, SLOT_CYCLES);
    wait_drawn();
    link_slack = 0;
    note($sformatf("%0d bytes sent in the slack after in_ready fell", link_slack_bytes));

    // Across the slot wrap, reached with overrun ticks
    wrap = $test$plusargs("wrap");
    if (wrap) begin
      while (fire_count < 65536 - 200) begin
        tick(1'b0, 2);
        #(20 * clk_period);
      end
      while (pending_slots() != 0 || monitor.in_stream)
        #(10 * clk_period);
      first = fire_count + 20;
      send_record(make_record(first, 32, 1, 0.0, 512.0));
      send_record(make_record(first + 32, 32, 1, 0.0, 512.0, 0.5, -0.5));
      send_record(make_record(first + 64, 32, 1, 100.0, 400.0));
      wait_drawn();
      stream_through(model.highest_slot + 1, SLOT_CYCLES);
      read_fire_slot(first);
      if (first != (fire_count & 16'hFFFF))
        fail($sformatf("FIRE_SLOT %0d after %0d ticks", first, fire_count));
    end
  endtask

  // ----------------------------------------------------------------
  // Test: reset_edges
  // ----------------------------------------------------------------

  // A core request leaves on the second pclk edge of its transfer. Each
  // point of a sweep starts a transfer of its own and drops one reset at
  // an offset from a clk edge after that departure (edge 1 is the first),
  // or for rst_n also from a pclk edge after it while the read waits.
  // Windows are in ps, and -1 takes half a clk period, so the default clk
  // windows join up.
  int sweep_step_ps        = 250;
  int sweep_before_ps      = -1;
  int sweep_after_ps       = -1;
  int sweep_first_edge     = 1;
  int sweep_edges          = 6;
  int sweep_pclk_edges     = 3;
  int sweep_pclk_before_ps = 1000;
  int sweep_pclk_after_ps  = 1000;
  string sweep_parts       = "write,cal,read";

  // Transfer end counted from rst_n's fall: two synchronizer edges, one
  // more where rst_n meets an edge on its way in, the answer and the
  // completing edge
  localparam int PENDING_END_EDGES = 5;

  // pready low for up to about eight pclk cycles (Interface Datasheet,
  // section 7.1)
  localparam int CORE_WAIT_STATES  = 8;

  typedef struct {
    bit on_pclk;
    int number;
    int offset_ps;
  } sweep_point_t;

  sweep_point_t sweep_points [$];
  bit [7:0]     sweep_expected [bit [7:0]];

  realtime clk_rise_time   = 0.0;
  realtime clk_rise_period = 0.0;
  int      pclk_edges      = 0;
  bit      busy_watch      = 0;
  int      busy_drops      = 0;

  function automatic bit sweep_part(string name);
    for (int i = 0; i + name.len() <= sweep_parts.len(); i++)
      if (sweep_parts.substr(i, i + name.len() - 1) == name)
        return 1;
    return 0;
  endfunction

  function automatic void make_sweep(bit with_pclk);
    int lead;
    int lag;
    lead = (sweep_before_ps >= 0) ? sweep_before_ps : int'(clk_period * 500.0);
    lag  = (sweep_after_ps >= 0) ? sweep_after_ps : int'(clk_period * 500.0);
    sweep_points.delete();
    for (int number = sweep_first_edge; number <= sweep_edges; number++)
      for (int offset = -lead; offset < lag; offset += sweep_step_ps)
        sweep_points.push_back('{on_pclk: 1'b0, number: number, offset_ps: offset});
    if (with_pclk)
      for (int number = 1; number <= sweep_pclk_edges; number++)
        for (int offset = -sweep_pclk_before_ps; offset <= sweep_pclk_after_ps; offset += sweep_step_ps)
          sweep_points.push_back('{on_pclk: 1'b1, number: number, offset_ps: offset});
  endfunction

  // Fall time of a point, from the pclk edge that starts its transfer
  function automatic realtime sweep_time(sweep_point_t point, realtime start);
    realtime departure;
    realtime edge_time;
    departure = start + 2 * PCLK_NS;
    if (point.on_pclk)
      return departure + point.number * PCLK_NS + point.offset_ps / 1000.0;
    edge_time = clk_rise_time;
    while (edge_time <= departure)
      edge_time = edge_time + clk_rise_period;
    return edge_time + (point.number - 1) * clk_rise_period + point.offset_ps / 1000.0;
  endfunction

  function automatic string point_name(sweep_point_t point);
    return $sformatf("%0d ps from %s edge %0d after the departure", point.offset_ps,
                     point.on_pclk ? "pclk" : "clk", point.number);
  endfunction

  task automatic check_sweep_registers(string where, bit [7:0] written);
    bit [7:0] data;
    foreach (sweep_expected[address]) begin
      if (address == written)
        continue;
      reg_read(address, data);
      if (data !== sweep_expected[address])
        fail($sformatf("%s: register %h reads %h, expected %h", where, address, data,
                       sweep_expected[address]));
    end
  endtask

  // presetn alone for the minimum length across a write
  task automatic presetn_point(sweep_point_t point, bit [7:0] address, bit [7:0] value);
    bit [7:0] data;
    bit error, done;
    int length;
    realtime dropped;
    @(posedge pclk);
    dropped = sweep_time(point, $realtime);
    fork
      begin
        apb_now = 1;
        apb_access(1'b1, address, value, data, error, done, length);
      end
      begin
        wait_ns(dropped - $realtime);
        presetn = 1'b0;
        #(RESET_NS);
        presetn = 1'b1;
      end
    join
  endtask

  task automatic sweep_write(bit [7:0] address);
    bit [7:0] old_value;
    bit [7:0] new_value;
    bit [7:0] data;
    string where;
    int errors_before;
    int failing;
    failing = 0;
    make_sweep(1'b0);
    old_value = sweep_expected[address];
    foreach (sweep_points[i]) begin
      where     = $sformatf("presetn %s, write %h", point_name(sweep_points[i]), address);
      errors_before = errors;
      new_value = ~old_value;
      busy_drops = 0;
      presetn_point(sweep_points[i], address, new_value);
      reg_read(address, data);
      if (data !== old_value && data !== new_value)
        fail($sformatf("%s: reads %h, neither the old %h nor the new %h", where, data, old_value,
                       new_value));
      check_sweep_registers(where, address);
      if (busy_drops != 0)
        fail($sformatf("%s: print_busy fell", where));
      if (errors != errors_before)
        failing++;
      old_value = data;
      sweep_expected[address] = data;
    end
    $display("reset_edges: presetn across a write of %h, %0d points, %0d failing", address,
             sweep_points.size(), failing);
  endtask

  // CAL_CMD 2 returns the entry of CAL_INDEX into CAL_LO and CAL_HI
  task automatic read_entry(output bit [15:0] entry);
    bit [7:0] low, high;
    reg_write(CAL_CMD, 8'h02);
    reg_read(CAL_LO, low);
    reg_read(CAL_HI, high);
    entry = {high, low};
    sweep_expected[CAL_LO] = low;
    sweep_expected[CAL_HI] = high;
  endtask

  task automatic sweep_calibration();
    bit [15:0] old_entry;
    bit [15:0] new_entry;
    bit [15:0] entry;
    string where;
    int errors_before;
    int failing;
    failing = 0;
    make_sweep(1'b0);
    read_entry(old_entry);
    foreach (sweep_points[i]) begin
      where     = $sformatf("presetn %s, CAL_CMD 1", point_name(sweep_points[i]));
      errors_before = errors;
      new_entry = ~old_entry;
      reg_write(CAL_LO, new_entry[7:0]);
      reg_write(CAL_HI, new_entry[15:8]);
      sweep_expected[CAL_LO] = new_entry[7:0];
      sweep_expected[CAL_HI] = new_entry[15:8];
      busy_drops = 0;
      presetn_point(sweep_points[i], CAL_CMD, 8'h01);
      check_sweep_registers(where, CAL_CMD);
      read_entry(entry);
      if (entry !== old_entry && entry !== new_entry)
        fail($sformatf("%s: entry reads %h, neither the old %h nor the new %h", where, entry,
                       old_entry, new_entry));
      if (busy_drops != 0)
        fail($sformatf("%s: print_busy fell", where));
      if (errors != errors_before)
        failing++;
      old_entry = entry;
    end
    $display("reset_edges: presetn across CAL_CMD 1, %0d points, %0d failing",
             sweep_points.size(), failing);
  endtask

  // rst_n alone for the minimum length across a read of a register that
  // holds a value other than 0, from the departure on. A reset that falls
  // before clk edge 4 after the departure reaches the core before the
  // earliest edge that can send its answer, so the read must end with
  // pslverr and 0. Later, the answer may reach the APB side before the
  // reset is seen there, and the read may then end with the register's
  // value instead. Points of the clk windows that lie in or past the
  // first pclk window are left to that window.
  task automatic sweep_read(bit [7:0] address);
    bit [7:0] value;
    bit [7:0] data;
    bit error, done;
    int length;
    realtime start;
    realtime dropped;
    realtime answer_edge;
    int dropped_edge;
    int ended_edge;
    int edges;
    int edges_min;
    int edges_max;
    int edges_count [int];
    int edges_usual;
    int points;
    int answered;
    int failing;
    string where;

    make_sweep(1'b1);
    value     = 8'h12;
    edges_min = 1000;
    edges_max = 0;
    points    = 0;
    answered  = 0;
    failing   = 0;
    foreach (sweep_points[i]) begin
      value = ~value;
      reg_write(address, value);
      @(posedge pclk);
      start   = $realtime;
      dropped = sweep_time(sweep_points[i], start);
      if (dropped < start + 2 * PCLK_NS)
        continue;
      if (!sweep_points[i].on_pclk && dropped >= start + 3 * PCLK_NS - sweep_pclk_before_ps / 1000.0)
        continue;
      answer_edge = sweep_time(sweep_point_t'{on_pclk: 1'b0, number: 4, offset_ps: 0}, start);
      where = $sformatf("rst_n %s, read of %h", point_name(sweep_points[i]), address);
      points++;
      fork
        begin
          apb_now = 1;
          apb_access(1'b0, address, 8'h00, data, error, done, length);
          ended_edge = pclk_edges;
        end
        begin
          wait_ns(dropped - $realtime);
          rst_n        = 1'b0;
          dropped_edge = pclk_edges;
          #(RESET_NS);
          rst_n = 1'b1;
        end
      join
      reset_bench_state();

      if (!done) begin
        fail($sformatf("%s: never ended", where));
        failing++;
      end else if (!error && data === value && dropped >= answer_edge) begin
        answered++;
      end else if (!error || data !== 8'h00) begin
        fail($sformatf("%s: ended with pslverr %0d and prdata %h (register %h)", where, error,
                       data, value));
        failing++;
      end else begin
        edges = ended_edge - dropped_edge;
        edges_count[edges] = edges_count.exists(edges) ? edges_count[edges] + 1 : 1;
        if (edges < edges_min)
          edges_min = edges;
        if (edges > edges_max)
          edges_max = edges;
        if (edges > PENDING_END_EDGES) begin
          fail($sformatf("%s: ended %0d pclk edges after rst_n fell", where, edges));
          failing++;
        end
      end
    end

    edges_usual = 0;
    foreach (edges_count[n])
      if (!edges_count.exists(edges_usual) || edges_count[n] > edges_count[edges_usual])
        edges_usual = n;
    $display("reset_edges: rst_n across a read of %h, %0d points, %0d failing, %0d answered before the reset was seen",
             address, points, failing, answered);
    if (points == answered)
      fail("no read met rst_n while pending");
    else
      $display("reset_edges: pending read ended %0d pclk edges after rst_n fell (min %0d, max %0d)",
               edges_usual, edges_min, edges_max);
  endtask

  // Normal core accesses at many clk and pclk phases
  task automatic measure_wait_states();
    bit [7:0] data;
    bit error, done;
    int length;
    int read_max, write_max;
    int read_min, write_min;
    read_max  = 0;
    write_max = 0;
    read_min  = 1000;
    write_min = 1000;
    for (int i = 0; i < 96; i++) begin
      repeat ($urandom_range(0, 2))
        @(posedge pclk);
      apb_access(i % 2, TILT_LO, 8'(i), data, error, done, length);
      if (!done || error)
        fail($sformatf("core access %0d ended with done %0d pslverr %0d", i, done, error));
      if (i % 2) begin
        write_max = (length - 2 > write_max) ? length - 2 : write_max;
        write_min = (length - 2 < write_min) ? length - 2 : write_min;
      end else begin
        read_max = (length - 2 > read_max) ? length - 2 : read_max;
        read_min = (length - 2 < read_min) ? length - 2 : read_min;
        if (i > 0 && data !== 8'(i - 1))
          fail($sformatf("TILT_LO reads %h, expected %h", data, 8'(i - 1)));
      end
    end
    $display("reset_edges: a core read waits %0d to %0d pclk cycles, a write %0d to %0d (48 of each)",
             read_min, read_max, write_min, write_max);
    if (read_max > CORE_WAIT_STATES || write_max > CORE_WAIT_STATES)
      fail($sformatf("core access with %0d wait states", read_max > write_max ? read_max : write_max));
  endtask

  task automatic test_reset_edges();
    void'($value$plusargs("sweep_step_ps=%d", sweep_step_ps));
    void'($value$plusargs("sweep_before_ps=%d", sweep_before_ps));
    void'($value$plusargs("sweep_after_ps=%d", sweep_after_ps));
    void'($value$plusargs("sweep_first_edge=%d", sweep_first_edge));
    void'($value$plusargs("sweep_edges=%d", sweep_edges));
    void'($value$plusargs("sweep_pclk_edges=%d", sweep_pclk_edges));
    void'($value$plusargs("sweep_pclk_before_ps=%d", sweep_pclk_before_ps));
    void'($value$plusargs("sweep_pclk_after_ps=%d", sweep_pclk_after_ps));
    void'($value$plusargs("sweep_parts=%s", sweep_parts));
    if (sweep_step_ps <= 0)
      sweep_step_ps = 250;
    watchdog_ns = 4.0e6;
    void'($value$plusargs("sweep_watchdog_ns=%f", watchdog_ns));

    power_up();
    phase = "wait states";
    measure_wait_states();

    // Every core register that a write can reach at a known value,
    // with printing on
    phase = "set-up";
    sweep_expected[CTRL]         = 8'h01;
    sweep_expected[TOL]          = 8'h02;
    sweep_expected[TILT_LO]      = 8'hA6;
    sweep_expected[TILT_HI]      = 8'h12;
    sweep_expected[CAL_INDEX_LO] = 8'h2C;
    sweep_expected[CAL_INDEX_HI] = 8'h01;
    sweep_expected[CAL_LO]       = 8'h96;
    sweep_expected[CAL_HI]       = 8'h3B;
    sweep_expected[IRQ_STATUS]   = 8'h00;
    sweep_expected[IRQ_ENABLE]   = 8'h15;
    sweep_expected[MBIST_CTRL]   = 8'h00;
    foreach (sweep_expected[address])
      if (address != CTRL && address != IRQ_STATUS && address != MBIST_CTRL)
        reg_write(address, sweep_expected[address]);
    reg_write(CAL_CMD, 8'h01);
    start_printing();
    busy_watch = 1;

    if (sweep_part("write")) begin
      phase = "presetn across a write";
      sweep_write(TILT_HI);
    end
    if (sweep_part("cal")) begin
      phase = "presetn across CAL_CMD 1";
      sweep_calibration();
    end
    busy_watch = 0;
    reg_expect(STATUS, 8'h01, 8'h01);

    if (sweep_part("read")) begin
      phase = "rst_n across a read";
      printing = 0;
      sweep_read(TILT_LO);
      wait_clear_done();
    end
  endtask

  // ----------------------------------------------------------------
  // Test: link_full
  // ----------------------------------------------------------------

  // The host keeps the in_ready rule at the pin on every edge it allows,
  // while a record held at the window top keeps the queue full, three
  // times over. +link_extra=N sends N bytes more after each low sample.
  task automatic test_link_full();
    int first;
    int extra;
    int stops;
    real pin_delay;
    realtime start;

    watchdog_ns = 2.0e6;
    extra = 0;
    void'($value$plusargs("link_extra=%d", extra));
    if ($value$plusargs("link_pin_delay_ns=%f", pin_delay))
      link_pin_delay = pin_delay;
    if (link_pin_delay < 0.0 || link_pin_delay > 6.5)
      fail($sformatf("pin delay %0.2f ns outside 0 to 6.5 ns", link_pin_delay));
    link_at_pin    = 1;
    link_allowance = 4 + extra;

    power_up();
    set_calibration_zero();
    load_calibration(0, 63);
    configure(0, 0);
    start_printing();
    link_slack = 1;

    for (int round = 0; round < 3; round++) begin
      phase = $sformatf("queue full, round %0d", round);
      first = fire_count + 132;
      send_record(make_record(first, 1, 1, 36.0, 37.0));
      for (int r = 0; r < 150; r++)
        send_record(make_record(first, 1, 1, 8.0 * (r % 8), 8.0 * (r % 8) + 3.0 + (r / 8) % 3));
      stops = link_stops;
      start = $realtime;
      while (link_stops == stops && $realtime - start < 40000.0)
        @(posedge in_clk);
      if (link_stops == stops)
        fail("the host never sent its last byte after in_ready fell");
      #(20 * IN_CLK_NS);
      reg_expect(QUEUE_LEVEL, 8'd128);
      reg_expect(STATUS, 8'h10, 8'h18);
      if (in_ready !== 1'b0)
        fail("in_ready high with the queue full");
      stream_through(first + 1, SLOT_CYCLES);
      wait_drawn();
    end
    link_slack = 0;
    note($sformatf("%0d bytes sent after in_ready fell, %0d times all that the host may send",
                   link_slack_bytes, link_stops));
  endtask

  // ----------------------------------------------------------------
  // Test: reset_skew
  // ----------------------------------------------------------------

  // The skew injector is bound in by make bench-reset-skew alone. On the
  // fall of presetn (slave_state) or of rst_n (access_state) it keeps one
  // bit of that state at its value from before the reset for skew_ps,
  // while the other bits clear, and reports through the variables below.
  localparam int SKEW_NONE   = 0;
  localparam int SKEW_SLAVE  = 1;
  localparam int SKEW_ACCESS = 2;

  // State codes of the two handshake machines
  localparam int SLAVE_SEND  = 2;
  localparam int SLAVE_WAIT  = 3;
  localparam int ACCESS_RUN  = 1;
  localparam int ACCESS_CAL  = 3;

  localparam int SKEW_EDGES_MAX = 16;

  bit       skew_bound     = 0;
  int       skew_register  = SKEW_NONE;
  int       skew_bit       = 0;
  int       skew_ps        = 60;
  int       skew_step_ps   = 20;
  int       skew_held      = -1;
  int       skew_edges     = 0;
  int       skew_runs      = 0;
  int       slave_code     = 0;
  realtime  slave_changed  = 0.0;
  int       access_code    = 0;
  realtime  access_changed = 0.0;
  int       skew_offsets [$];

  function automatic string skew_point_name(string reset_name, string clock_name, int edge_number,
                                            int offset_ps, string state_name);
    return $sformatf("%s %0d ps before %s edge %0d, %s %0d with bit %0d late", reset_name, offset_ps,
                     clock_name, edge_number, state_name, skew_held, skew_bit);
  endfunction

  // presetn alone for the minimum length, offset_ps before pclk edge
  // edge_number after the slave enters SEND (edge 1 sends the request).
  // No other access is in flight until presetn rises, so every entry
  // into RUN up to then carries out this write. For IRQ_STATUS a head
  // fault follows the first clear, so its event must stay pending.
  task automatic skew_write_point(bit [7:0] address, bit [7:0] value, int edge_number, int offset_ps,
                                  output int runs);
    bit [7:0] data;
    bit error, done;
    int length;
    realtime start;
    realtime dropped;

    skew_runs  = 0;
    skew_held  = -1;
    skew_edges = 0;
    @(posedge pclk);
    start = $realtime;
    fork
      begin
        apb_now = 1;
        apb_access(1'b1, address, value, data, error, done, length);
      end
      begin
        while (!(slave_code == SLAVE_SEND && slave_changed >= start) && $realtime < start + 8 * PCLK_NS)
          @(negedge pclk);
        if (slave_code == SLAVE_SEND && slave_changed >= start) begin
          dropped = slave_changed + edge_number * PCLK_NS - offset_ps / 1000.0;
          wait_ns(dropped - $realtime);
          presetn = 1'b0;
          #(RESET_NS);
          presetn = 1'b1;
        end else begin
          fail($sformatf("write of %h: slave_state never reads SEND", address));
        end
      end
      begin
        if (address == IRQ_STATUS) begin
          while (skew_runs == 0 && $realtime < start + 12 * PCLK_NS)
            @(posedge clk);
          if (skew_runs != 0) begin
            #1.0;
            head_fault_n = 1'b0;
          end
        end
      end
    join
    runs = skew_runs;
  endtask

  task automatic skew_sweep_write(bit [7:0] address, bit [7:0] value, int first_bit, int last_bit,
                                  inout int points, inout int failing);
    bit [7:0] status;
    int runs;
    int errors_before;
    int bit_points;
    int bit_failing;
    int bit_cut;
    bit past_wait;
    string where;

    for (int late = first_bit; late <= last_bit; late++) begin
      skew_bit    = late;
      bit_points  = 0;
      bit_failing = 0;
      bit_cut     = 0;
      foreach (skew_offsets[i]) begin
        past_wait = 0;
        for (int edge_number = 1; edge_number <= SKEW_EDGES_MAX && !past_wait; edge_number++) begin
          errors_before = errors;
          skew_register = SKEW_SLAVE;
          skew_write_point(address, value, edge_number, skew_offsets[i], runs);
          skew_register = SKEW_NONE;
          reg_read(IRQ_STATUS, status);
          head_fault_n = 1'b1;
          repeat (4) @(posedge clk);
          where = $sformatf("%s, write %h", skew_point_name("presetn", "pclk", edge_number, skew_offsets[i],
                                                            "slave_state"), address);

          // Only falls in SEND and WAIT count
          if (skew_held != SLAVE_SEND && skew_held != SLAVE_WAIT) begin
            past_wait = 1;
            if (edge_number <= 2)
              fail($sformatf("%s: the slave was not in SEND or WAIT", where));
            continue;
          end
          if (edge_number == SKEW_EDGES_MAX)
            fail($sformatf("%s: the slave still waits", where));

          bit_points++;
          bit_cut += (runs == 0);
          if (skew_edges != 1)
            fail($sformatf("%s: %0d pclk edges inside the skew", where, skew_edges));
          if (skew_held == SLAVE_WAIT && runs != 1)
            fail($sformatf("%s: carried out %0d times in the core, sent before presetn", where, runs));
          if (skew_held == SLAVE_SEND && runs > 1)
            fail($sformatf("%s: carried out %0d times in the core", where, runs));
          if (address == IRQ_STATUS && (!status[6] || irq !== 1'b1))
            fail($sformatf("%s: IRQ_STATUS %h and irq %b after a head fault that followed the clear",
                           where, status, irq));
          if (errors != errors_before)
            bit_failing++;
        end
      end
      $display("reset_skew: presetn, slave_state bit %0d late, write of %h, %0d points, %0d failing, %0d cut before sending",
               late, address, bit_points, bit_failing, bit_cut);
      points  += bit_points;
      failing += bit_failing;
    end
  endtask

  // rst_n alone for the minimum length, offset_ps before clk edge
  // edge_number after the core enters RUN for a CAL_CMD 1 (edge 1
  // enters CAL)
  task automatic skew_cal_point(int edge_number, int offset_ps, output bit error, output bit done);
    bit [7:0] data;
    int length;
    realtime start;
    realtime dropped;

    skew_held  = -1;
    skew_edges = 0;
    @(posedge pclk);
    start = $realtime;
    fork
      begin
        apb_now = 1;
        apb_access(1'b1, CAL_CMD, 8'h01, data, error, done, length);
      end
      begin
        while (!(access_code == ACCESS_RUN && access_changed >= start) && $realtime < start + 8 * PCLK_NS)
          @(negedge clk);
        if (access_code == ACCESS_RUN && access_changed >= start) begin
          dropped = access_changed + edge_number * clk_period - offset_ps / 1000.0;
          wait_ns(dropped - $realtime);
          rst_n = 1'b0;
          #(RESET_NS);
          rst_n = 1'b1;
        end else begin
          fail("CAL_CMD 1: access_state never reads RUN");
        end
      end
    join
    reset_bench_state();
  endtask

  task automatic skew_set_entry(int nozzle, bit [15:0] entry);
    reg_write(CAL_INDEX_HI, 8'(nozzle >> 8));
    reg_write(CAL_INDEX_LO, 8'(nozzle));
    reg_write(CAL_LO, entry[7:0]);
    reg_write(CAL_HI, entry[15:8]);
  endtask

  task automatic skew_read_entry(int nozzle, output bit [15:0] entry);
    bit [7:0] low, high;
    reg_write(CAL_INDEX_HI, 8'(nozzle >> 8));
    reg_write(CAL_INDEX_LO, 8'(nozzle));
    reg_write(CAL_CMD, 8'h02);
    reg_read(CAL_LO, low);
    reg_read(CAL_HI, high);
    entry = {high, low};
  endtask

  // Entries and their complements are never 0, so a CAL_CMD 2 that has
  // no effect after rst_n cannot pass.
  localparam int        SKEW_NOZZLE = 300;
  localparam bit [15:0] SKEW_ENTRY  = 16'h5A3C;

  task automatic skew_sweep_calibration(int first_bit, int last_bit, inout int points, inout int failing);
    bit [15:0] old_entry;
    bit [15:0] new_entry;
    bit [15:0] entry;
    bit error, done;
    int errors_before;
    int bit_points;
    int bit_failing;
    int bit_refused;
    bit past_access;
    string where;

    skew_set_entry(SKEW_NOZZLE, SKEW_ENTRY);
    reg_write(CAL_CMD, 8'h01);
    skew_read_entry(SKEW_NOZZLE, old_entry);
    if (old_entry !== SKEW_ENTRY)
      fail($sformatf("entry of nozzle %0d reads %h, written %h", SKEW_NOZZLE, old_entry, SKEW_ENTRY));

    for (int late = first_bit; late <= last_bit; late++) begin
      skew_bit    = late;
      bit_points  = 0;
      bit_failing = 0;
      bit_refused = 0;
      foreach (skew_offsets[i]) begin
        past_access = 0;
        for (int edge_number = 1; edge_number <= SKEW_EDGES_MAX && !past_access; edge_number++) begin
          errors_before = errors;
          new_entry = ~old_entry;
          skew_set_entry(SKEW_NOZZLE, new_entry);
          skew_register = SKEW_ACCESS;
          skew_cal_point(edge_number, skew_offsets[i], error, done);
          skew_register = SKEW_NONE;
          wait_clear_done();
          skew_read_entry(SKEW_NOZZLE, entry);
          where = skew_point_name("rst_n", "clk", edge_number, skew_offsets[i], "access_state");

          // Only falls in RUN and CAL count
          if (skew_held != ACCESS_RUN && skew_held != ACCESS_CAL) begin
            past_access = 1;
            if (edge_number <= 2)
              fail($sformatf("%s: the core was not in RUN or CAL", where));
          end else begin
            if (edge_number == SKEW_EDGES_MAX)
              fail($sformatf("%s: the memory access still runs", where));
            bit_points++;
            bit_refused += (done && error);
            if (skew_edges != 1)
              fail($sformatf("%s: %0d clk edges inside the skew", where, skew_edges));
            if (!done)
              fail($sformatf("%s: CAL_CMD 1 never ended", where));
            else if (!error && entry !== new_entry)
              fail($sformatf("%s: CAL_CMD 1 ended without pslverr, entry reads %h, written %h", where,
                             entry, new_entry));
            if (entry !== old_entry && entry !== new_entry)
              fail($sformatf("%s: entry reads %h, neither the old %h nor the new %h", where, entry,
                             old_entry, new_entry));
            if (errors != errors_before)
              bit_failing++;
          end
          old_entry = entry;
        end
      end
      $display("reset_skew: rst_n, access_state bit %0d late, CAL_CMD 1, %0d points, %0d failing, %0d with pslverr",
               late, bit_points, bit_failing, bit_refused);
      points  += bit_points;
      failing += bit_failing;
    end
  endtask

  task automatic test_reset_skew();
    string register_name;
    int only_bit;
    int slave_first, slave_last;
    int access_first, access_last;
    int points;
    int failing;

    register_name = "";
    only_bit      = -1;
    void'($value$plusargs("skew_register=%s", register_name));
    void'($value$plusargs("skew_bit=%d", only_bit));
    void'($value$plusargs("skew_ps=%d", skew_ps));
    void'($value$plusargs("skew_step_ps=%d", skew_step_ps));
    if (skew_step_ps <= 0)
      skew_step_ps = 20;
    for (int offset = skew_step_ps / 2; offset < skew_ps; offset += skew_step_ps)
      skew_offsets.push_back(offset);
    slave_first  = (only_bit < 0) ? 0 : only_bit;
    slave_last   = (only_bit < 0) ? 2 : only_bit;
    access_first = (only_bit < 0) ? 0 : only_bit;
    access_last  = (only_bit < 0) ? 1 : only_bit;
    watchdog_ns  = 2.0e6;

    power_up();

    // Settings
    if (!skew_bound)
      fail("the skew injector is not bound in");
    if (skew_offsets.size() == 0)
      fail($sformatf("no %0d ps step lies inside a skew of %0d ps", skew_step_ps, skew_ps));
    if (register_name != "" && register_name != "slave_state" && register_name != "access_state")
      fail($sformatf("unknown register %s", register_name));
    if (register_name == "slave_state" && only_bit > 2)
      fail($sformatf("slave_state has no bit %0d", only_bit));
    if (register_name != "slave_state" && only_bit > 1)
      fail($sformatf("access_state has no bit %0d", only_bit));
    if (errors != 0)
      return;
    note($sformatf("skew %0d ps, falls %0d to %0d ps before each edge", skew_ps, skew_offsets[0],
                   skew_offsets[$]));

    // Part a: presetn across writes that must be carried out once
    if (register_name != "access_state") begin
      phase = "presetn with a late slave_state bit";
      reg_write(IRQ_ENABLE, 8'h40);
      head_fault_n = 1'b0;
      #(10 * clk_period);
      head_fault_n = 1'b1;
      #(10 * clk_period);
      reg_expect(IRQ_STATUS, 8'h40, 8'h40);
      points  = 0;
      failing = 0;
      skew_sweep_write(IRQ_STATUS, 8'h40, slave_first, slave_last, points, failing);
      skew_sweep_write(CNT_CLEAR, 8'h01, slave_first, slave_last, points, failing);
      $display("reset_skew: part a, presetn across IRQ_STATUS and CNT_CLEAR writes, %0d points, %0d failing",
               points, failing);
      if (points == 0)
        fail("no presetn fall met the slave in SEND or WAIT");
      reg_write(IRQ_STATUS, 8'h7F);
      reg_write(IRQ_ENABLE, 8'h00);
    end

    // Part b: rst_n across the memory access of CAL_CMD 1
    if (register_name != "slave_state") begin
      phase   = "rst_n with a late access_state bit";
      points  = 0;
      failing = 0;
      skew_sweep_calibration(access_first, access_last, points, failing);
      $display("reset_skew: part b, rst_n across CAL_CMD 1, %0d points, %0d failing", points, failing);
      if (points == 0)
        fail("no rst_n fall met the core in RUN or CAL");
    end
  endtask

  // ----------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------

  initial begin : watchdog
    forever begin
      #(10000.0);
      if ($realtime > watchdog_ns) begin
        $display("ERROR %0.0f ns [%s] watchdog: run did not finish in phase '%s'",
                 $realtime, test_name, phase);
        $display("ERROR watchdog state: %0d ticks, %0d slots framed, %0d pending, last frame %0.0f ns, %0d link bytes queued, %0d APB requests queued",
                 fire_count, monitor.frames, pending_slots(), monitor.frame_time, link_queue.size(),
                 apb_requests.size());
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  initial begin : main
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    $display("NOTE run %s, clk period %0.3f ns", test_name, clk_period);

    case (test_name)
      "workload":    test_workload();
      "virus":       test_virus();
      "mbist":       test_mbist();
      "resets":      test_resets();
      "forwarding":  test_forwarding();
      "credits":     test_credits();
      "records":     test_records();
      "ticks":       test_ticks();
      "tolerance":   test_tolerance();
      "edges":       test_edges();
      "reset_edges": test_reset_edges();
      "link_full":   test_link_full();
      "reset_skew":  test_reset_skew();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    final_checks();

    if (test_name == "workload") begin
      $display("FIGURE slot_cycles %0d", max_slot_cycles);
      $display("FIGURE tick_cycles %0d", max_tick_cycles);
      if (max_slot_cycles == 0)
        fail("no back-to-back slots were seen");
    end

    errors = errors + monitor.errors;
    $display("NOTE [%s] finished at %0.0f ns with %0d errors", test_name, $realtime, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // ----------------------------------------------------------------
  // Pin watchers
  // ----------------------------------------------------------------

  // These processes stay below all others, so that the random streams
  // of the processes above, which take their seeds in this order, are
  // those of the runs without them.

  // With link_at_pin the host reads in_ready as the pin shows it 10 ps
  // before the rising edge, link_pin_delay after the chip drives it.
  always @(posedge in_clk)
    if (link_at_pin) begin
      #(IN_CLK_NS - 0.01 - link_pin_delay);
      link_ready_seen = (in_ready === 1'b1);
    end

  always @(posedge clk) begin
    clk_rise_period = $realtime - clk_rise_time;
    clk_rise_time   = $realtime;
  end

  always @(posedge pclk)
    pclk_edges = pclk_edges + 1;

  always @(print_busy)
    if (busy_watch && print_busy !== 1'b1)
      busy_drops = busy_drops + 1;

endmodule
