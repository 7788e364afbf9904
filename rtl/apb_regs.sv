// ----------------------------------------------------------------
// apb_regs.sv
// APB slave, core registers and counters
// ----------------------------------------------------------------

module apb_regs (
  input  logic        apb_clk,
  input  logic        rst_apb_n,
  input  logic        rst_xapb_n,
  input  logic        scan_en,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [7:0]  paddr,
  input  logic [7:0]  pwdata,
  output logic [7:0]  prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic [11:0] gpio_in,
  output logic [11:0] gpio_out,
  output logic [11:0] gpio_oe,
  input  logic        core_clk,
  input  logic        rst_core_n,
  input  logic        rst_xcore_n,
  input  logic        core_run,
  input  logic        print_go,
  input  logic        head_fault_n,
  output logic        printing,
  output logic        print_busy,
  output logic        irq,
  output logic [15:0] tilt,
  output logic [1:0]  tol,
  output logic        parity_inject,
  output logic [1:0]  parity_group,
  output logic        cal_req,
  output logic        cal_write,
  output logic [8:0]  cal_index,
  output logic [7:0]  cal_wdata_lo,
  output logic [7:0]  cal_wdata_hi,
  input  logic        cal_ack,
  input  logic [7:0]  cal_rdata_lo,
  input  logic [7:0]  cal_rdata_hi,
  output logic        mbist_start,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic        mbist_fail,
  input  logic [3:0]  mbist_fail_index,
  input  logic        clear_busy,
  input  logic        parity_armed,
  input  logic        tick_held,
  input  logic [15:0] fire_slot,
  input  logic [15:0] clear_slot,
  input  logic [7:0]  queue_level,
  input  logic [3:0]  requested_count,
  input  logic [3:0]  dead_count,
  input  logic [3:0]  late_map_count,
  input  logic [8:0]  placed_count,
  input  logic [8:0]  discarded_count,
  input  logic [8:0]  late_bank_count,
  input  logic        overrun,
  input  logic        parity_error,
  input  logic        bad_record
);

  // ----------------------------------------------------------------
  // Register addresses
  // ----------------------------------------------------------------

  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_VERSION       = 8'h01;
  localparam logic [7:0] ADDR_GPIO_OUT_LO   = 8'h38;
  localparam logic [7:0] ADDR_GPIO_OUT_HI   = 8'h39;
  localparam logic [7:0] ADDR_GPIO_OE_LO    = 8'h3A;
  localparam logic [7:0] ADDR_GPIO_OE_HI    = 8'h3B;
  localparam logic [7:0] ADDR_GPIO_IN_LO    = 8'h3C;
  localparam logic [7:0] ADDR_GPIO_IN_HI    = 8'h3D;

  localparam logic [5:0] ADDR_CTRL          = 6'h02;
  localparam logic [5:0] ADDR_STATUS        = 6'h03;
  localparam logic [5:0] ADDR_TOL           = 6'h04;
  localparam logic [5:0] ADDR_TILT_LO       = 6'h05;
  localparam logic [5:0] ADDR_TILT_HI       = 6'h06;
  localparam logic [5:0] ADDR_PARITY_INJECT = 6'h07;
  localparam logic [5:0] ADDR_CAL_INDEX_LO  = 6'h08;
  localparam logic [5:0] ADDR_CAL_INDEX_HI  = 6'h09;
  localparam logic [5:0] ADDR_CAL_LO        = 6'h0A;
  localparam logic [5:0] ADDR_CAL_HI        = 6'h0B;
  localparam logic [5:0] ADDR_CAL_CMD       = 6'h0C;
  localparam logic [5:0] ADDR_IRQ_STATUS    = 6'h0D;
  localparam logic [5:0] ADDR_IRQ_ENABLE    = 6'h0E;
  localparam logic [5:0] ADDR_MBIST_CTRL    = 6'h0F;
  localparam logic [5:0] ADDR_CNT_CLEAR     = 6'h30;
  localparam logic [5:0] ADDR_FIRE_SLOT_LO  = 6'h31;
  localparam logic [5:0] ADDR_FIRE_SLOT_HI  = 6'h32;
  localparam logic [5:0] ADDR_CLEAR_SLOT_LO = 6'h33;
  localparam logic [5:0] ADDR_CLEAR_SLOT_HI = 6'h34;
  localparam logic [5:0] ADDR_QUEUE_LEVEL   = 6'h35;

  localparam logic [7:0] CHIP_ID            = 8'hC5;

  // ================================================================
  // APB clock domain
  // ================================================================

  // ----------------------------------------------------------------
  // Synchronizers into apb_clk
  // ----------------------------------------------------------------
  // The core reset view starts high after presetn, so an access in the
  // first cycle waits for the crossing instead of failing.

  logic [11:0] gpio_level;
  logic        core_up;
  logic        ack_seen;
  logic        ack_toggle;

  sync_cell #(.WIDTH(12), .RESET_VALUE(1'b0)) u_sync_gpio (
    .clk   (apb_clk),
    .rst_n (rst_apb_n),
    .d     (gpio_in),
    .q     (gpio_level)
  );

  sync_cell #(.WIDTH(1), .RESET_VALUE(1'b1)) u_sync_core_up (
    .clk   (apb_clk),
    .rst_n (rst_apb_n),
    .d     (rst_core_n),
    .q     (core_up)
  );

  sync_cell #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_ack (
    .clk   (apb_clk),
    .rst_n (rst_xapb_n),
    .d     (ack_toggle),
    .q     (ack_seen)
  );

  // ----------------------------------------------------------------
  // Revision number
  // ----------------------------------------------------------------

  logic [7:0] chip_version;

  revision_id #(
    .VALUE (8'h02)
  ) u_revision (
    .revision (chip_version)
  );

  // ----------------------------------------------------------------
  // Address decode
  // ----------------------------------------------------------------

  logic apb_side;
  logic core_side;
  logic counter_byte;

  assign apb_side = (paddr == ADDR_ID) || (paddr == ADDR_VERSION)
                 || ((paddr >= ADDR_GPIO_OUT_LO) && (paddr <= ADDR_GPIO_IN_HI));

  assign counter_byte = (paddr >= 8'h10) && (paddr <= 8'h2F) && (paddr[1:0] != 2'b11);

  assign core_side = ((paddr >= 8'h02) && (paddr <= 8'h0F))
                  || counter_byte
                  || ((paddr >= 8'h30) && (paddr <= 8'h35));

  logic [7:0] apb_rdata;

  always_comb begin
    case (paddr)
      ADDR_ID:          apb_rdata = CHIP_ID;
      ADDR_VERSION:     apb_rdata = chip_version;
      ADDR_GPIO_OUT_LO: apb_rdata = gpio_out[7:0];
      ADDR_GPIO_OUT_HI: apb_rdata = {4'h0, gpio_out[11:8]};
      ADDR_GPIO_OE_LO:  apb_rdata = gpio_oe[7:0];
      ADDR_GPIO_OE_HI:  apb_rdata = {4'h0, gpio_oe[11:8]};
      ADDR_GPIO_IN_LO:  apb_rdata = gpio_level[7:0];
      ADDR_GPIO_IN_HI:  apb_rdata = {4'h0, gpio_level[11:8]};
      default:          apb_rdata = 8'h00;
    endcase
  end

  // ----------------------------------------------------------------
  // Crossing, APB half
  // ----------------------------------------------------------------
  // A request toggle carries the held address, data and direction. The
  // toggle and the held request are cleared only while both resets are
  // low, so presetn alone never changes what the core may be reading.
  // The toggle flips only on request_send, a register of its own that is
  // set for the sending cycle and that presetn can only clear. A state
  // decode would read as a sending state while presetn clears some of
  // its bits before others. The held request follows the bus only while
  // the acknowledge seen here equals the toggle, when the core holds no
  // request, so its enable reads no register that presetn clears.

  logic       request_toggle;
  logic [5:0] request_addr;
  logic [7:0] request_wdata;
  logic       request_write;
  logic       request_pending;
  logic       crossing_ready;
  logic       crossing_idle;
  logic       crossing_done;
  logic       request_go;
  logic       request_load;
  logic       request_send;

  assign crossing_idle = crossing_ready && !request_pending && (request_toggle == ack_seen);
  assign crossing_done = request_pending && (request_toggle == ack_seen);

  logic       request_clk;

  always_ff @(posedge apb_clk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      request_pending <= 1'b0;
      crossing_ready  <= 1'b0;
    end else begin
      crossing_ready <= 1'b1;
      if (request_send) begin
        request_pending <= 1'b1;
      end else if (crossing_done) begin
        request_pending <= 1'b0;
      end
    end
  end

  assign request_load = psel && core_side && (request_toggle == ack_seen);

  clock_gate u_cg_request (
    .clk         (apb_clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gclk        (request_clk),
    .reset_n     (rst_xapb_n)
  );

  always_ff @(posedge request_clk or negedge rst_xapb_n) begin
    if (!rst_xapb_n) begin
      request_addr  <= 6'h00;
      request_wdata <= 8'h00;
      request_write <= 1'b0;
    end else begin
      request_addr  <= paddr[5:0];
      request_wdata <= pwdata;
      request_write <= pwrite;
    end
  end

  always_ff @(posedge apb_clk or negedge rst_xapb_n) begin
    if (!rst_xapb_n) begin
      request_toggle <= 1'b0;
    end else if (request_send) begin
      request_toggle <= !request_toggle;
    end
  end

  // ----------------------------------------------------------------
  // APB slave
  // ----------------------------------------------------------------
  // A transfer is taken on psel alone, so that one whose setup cycle
  // fell inside presetn still completes. A new core access fails only
  // after the core has been seen in reset for four cycles, because the
  // view of rst_core_n lags its release by up to three pclk cycles and
  // an access may start in the first cycle after rst_n ends.

  typedef enum logic [2:0] {
    SLAVE_IDLE,
    SLAVE_CORE,
    SLAVE_SEND,
    SLAVE_WAIT,
    SLAVE_DONE
  } slave_state_t;

  slave_state_t slave_state;
  logic [1:0]   core_wait;

  logic [7:0] core_rdata;
  logic       core_error;

  assign request_go = (((slave_state == SLAVE_IDLE) && psel && core_side) || (slave_state == SLAVE_CORE))
                   && core_up && crossing_idle;

  always_ff @(posedge apb_clk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      slave_state <= SLAVE_IDLE;
      core_wait   <= 2'd0;
      pready      <= 1'b0;
      pslverr     <= 1'b0;
      prdata      <= 8'h00;
    end else begin
      case (slave_state)
        SLAVE_IDLE: begin
          if (psel) begin
            if (core_side) begin
              slave_state <= request_go ? SLAVE_SEND : SLAVE_CORE;
              core_wait   <= 2'd0;
            end else begin
              slave_state <= SLAVE_DONE;
              pready      <= 1'b1;
              pslverr     <= !apb_side;
              prdata      <= apb_rdata;
            end
          end
        end
        SLAVE_CORE: begin
          core_wait <= core_wait + 2'd1;
          if (!core_up && (core_wait == 2'd3)) begin
            slave_state <= SLAVE_DONE;
            pready      <= 1'b1;
            pslverr     <= 1'b1;
          end else if (request_go) begin
            slave_state <= SLAVE_SEND;
          end
        end
        SLAVE_SEND: begin
          slave_state <= SLAVE_WAIT;
        end
        SLAVE_WAIT: begin
          if (!core_up) begin
            slave_state <= SLAVE_DONE;
            pready      <= 1'b1;
            pslverr     <= 1'b1;
          end else if (crossing_done) begin
            slave_state <= SLAVE_DONE;
            pready      <= 1'b1;
            pslverr     <= core_error;
            prdata      <= core_rdata;
          end
        end
        default: begin
          slave_state <= SLAVE_IDLE;
          pready      <= 1'b0;
          pslverr     <= 1'b0;
          prdata      <= 8'h00;
        end
      endcase
    end
  end

  // Request send, set for the SEND cycle
  always_ff @(posedge apb_clk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      request_send <= 1'b0;
    end else begin
      request_send <= request_go;
    end
  end

  // ----------------------------------------------------------------
  // GPIO
  // ----------------------------------------------------------------

  logic gpio_write;
  logic gpio_enable;
  logic gpio_clk;

  assign gpio_write = (slave_state == SLAVE_DONE) && psel && penable && pwrite && !pslverr;

  // Opened for every DONE cycle, since the rest of gpio_write comes
  // straight from the bus pins.
  assign gpio_enable = (slave_state == SLAVE_DONE);

  clock_gate u_cg_gpio (
    .clk         (apb_clk),
    .enable      (gpio_enable),
    .test_enable (scan_en),
    .gclk        (gpio_clk),
    .reset_n     (rst_apb_n)
  );

  always_ff @(posedge gpio_clk or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      gpio_out <= 12'h000;
      gpio_oe  <= 12'h000;
    end else if (gpio_write) begin
      case (paddr)
        ADDR_GPIO_OUT_LO: gpio_out[7:0]  <= pwdata;
        ADDR_GPIO_OUT_HI: gpio_out[11:8] <= pwdata[3:0];
        ADDR_GPIO_OE_LO:  gpio_oe[7:0]   <= pwdata;
        ADDR_GPIO_OE_HI:  gpio_oe[11:8]  <= pwdata[3:0];
        default:          ;
      endcase
    end
  end

  // ================================================================
  // Core clock domain
  // ================================================================

  // ----------------------------------------------------------------
  // Synchronizers into core_clk
  // ----------------------------------------------------------------

  logic request_seen;
  logic print_go_level;
  logic head_ok;

  sync_cell #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_request (
    .clk   (core_clk),
    .rst_n (rst_xcore_n),
    .d     (request_toggle),
    .q     (request_seen)
  );

  sync_cell #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_print_go (
    .clk   (core_clk),
    .rst_n (rst_core_n),
    .d     (print_go),
    .q     (print_go_level)
  );

  sync_cell #(.WIDTH(1), .RESET_VALUE(1'b1)) u_sync_head (
    .clk   (core_clk),
    .rst_n (rst_core_n),
    .d     (head_fault_n),
    .q     (head_ok)
  );

  // ----------------------------------------------------------------
  // Crossing, core half
  // ----------------------------------------------------------------
  // The held request is copied once the toggle is seen, then the access
  // runs from the copy. The acknowledge, read data and error flag are
  // cleared only while both resets are low. Read data and the error flag
  // are loaded on access_run and the acknowledge is sent on ack_send one
  // cycle later. Both are registers of their own that rst_n can only
  // clear, because a decode of access_state would read as the run or
  // acknowledge state while rst_n clears its bits one after the other.
  // While the core is held in reset, seen as core_run low on clk, a
  // pending request is acknowledged with the error flag set.

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_RUN,
    ACCESS_ACK,
    ACCESS_CAL
  } access_state_t;

  access_state_t access_state;

  logic [5:0] access_addr;
  logic [7:0] access_wdata;
  logic       access_write;
  logic       access_read;
  logic       access_store;
  logic       cal_command;
  logic       cal_read_done;
  logic [7:0] read_value;
  logic       mbist_refused;
  logic       access_enable;
  logic       access_clk;
  logic       access_refused;
  logic       access_run;
  logic       ack_send;
  logic       result_enable;
  logic       result_clk;

  assign access_read  = (access_state == ACCESS_RUN) && !access_write;
  assign access_store = (access_state == ACCESS_RUN) && access_write;
  assign cal_command  = access_store && (access_addr == ADDR_CAL_CMD)
                     && ((access_wdata == 8'h01) || (access_wdata == 8'h02));
  assign cal_read_done = (access_state == ACCESS_CAL) && cal_ack && !cal_write;
  assign mbist_refused = access_store && (access_addr == ADDR_MBIST_CTRL) && access_wdata[0] && printing;

  assign access_refused = !core_run && (request_seen != ack_toggle);

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      access_state <= ACCESS_IDLE;
      cal_req      <= 1'b0;
      cal_write    <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (access_enable) begin
            access_state <= ACCESS_RUN;
          end
        end
        ACCESS_RUN: begin
          if (cal_command) begin
            access_state <= ACCESS_CAL;
            cal_req      <= 1'b1;
            cal_write    <= !access_wdata[1];
          end else begin
            access_state <= ACCESS_ACK;
          end
        end
        ACCESS_ACK: begin
          access_state <= ACCESS_IDLE;
        end
        default: begin
          if (cal_ack) begin
            access_state <= ACCESS_ACK;
            cal_req      <= 1'b0;
          end
        end
      endcase
    end
  end

  // Run and acknowledge cycles
  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      access_run <= 1'b0;
      ack_send   <= 1'b0;
    end else begin
      access_run <= access_enable;
      ack_send   <= ((access_state == ACCESS_RUN) && !cal_command) || ((access_state == ACCESS_CAL) && cal_ack);
    end
  end

  always_ff @(posedge core_clk or negedge rst_xcore_n) begin
    if (!rst_xcore_n) begin
      ack_toggle <= 1'b0;
    end else if (ack_send || access_refused) begin
      ack_toggle <= !ack_toggle;
    end
  end

  // Held request
  assign access_enable = (access_state == ACCESS_IDLE) && (request_seen != ack_toggle) && core_run;

  clock_gate u_cg_access (
    .clk         (core_clk),
    .enable      (access_enable),
    .test_enable (scan_en),
    .gclk        (access_clk),
    .reset_n     (rst_core_n)
  );

  always_ff @(posedge access_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      access_addr  <= 6'h00;
      access_wdata <= 8'h00;
      access_write <= 1'b0;
    end else begin
      access_addr  <= request_addr;
      access_wdata <= request_wdata;
      access_write <= request_write;
    end
  end

  // Read data and error
  assign result_enable = access_run || access_refused;

  clock_gate u_cg_result (
    .clk         (core_clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gclk        (result_clk),
    .reset_n     (rst_xcore_n)
  );

  always_ff @(posedge result_clk or negedge rst_xcore_n) begin
    if (!rst_xcore_n) begin
      core_rdata <= 8'h00;
      core_error <= 1'b0;
    end else if (access_refused) begin
      core_rdata <= 8'h00;
      core_error <= 1'b1;
    end else begin
      core_rdata <= access_write ? 8'h00 : read_value;
      core_error <= mbist_refused;
    end
  end

  // ----------------------------------------------------------------
  // Control registers
  // ----------------------------------------------------------------

  logic       print_enable;
  logic [7:0] cal_lo;
  logic [7:0] cal_hi;
  logic       config_clk;
  logic       cal_enable;
  logic       cal_clk;

  // Pulses
  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      parity_inject <= 1'b0;
      mbist_start   <= 1'b0;
    end else begin
      parity_inject <= 1'b0;
      mbist_start   <= 1'b0;
      if (access_store) begin
        case (access_addr)
          ADDR_PARITY_INJECT: parity_inject <= access_wdata[2];
          ADDR_MBIST_CTRL:    mbist_start   <= access_wdata[0] && !printing;
          default:            ;
        endcase
      end
    end
  end

  // Configuration
  clock_gate u_cg_config (
    .clk         (core_clk),
    .enable      (access_store),
    .test_enable (scan_en),
    .gclk        (config_clk),
    .reset_n     (rst_core_n)
  );

  always_ff @(posedge config_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      print_enable <= 1'b0;
      tol          <= 2'd0;
      tilt         <= 16'h0000;
      cal_index    <= 9'd0;
      parity_group <= 2'd0;
    end else begin
      case (access_addr)
        ADDR_CTRL:          print_enable   <= access_wdata[0];
        ADDR_TOL:           tol            <= access_wdata[1:0];
        ADDR_TILT_LO:       tilt[7:0]      <= access_wdata;
        ADDR_TILT_HI:       tilt[15:8]     <= access_wdata;
        ADDR_CAL_INDEX_LO:  cal_index[7:0] <= access_wdata;
        ADDR_CAL_INDEX_HI:  cal_index[8]   <= access_wdata[0];
        ADDR_PARITY_INJECT: parity_group   <= access_wdata[1:0];
        default:            ;
      endcase
    end
  end

  // Calibration bytes. CAL_CMD 0x02 returns the entry into the same
  // bytes, so the gate opens on that return as well as on a write.
  assign cal_enable = access_store || cal_read_done;

  clock_gate u_cg_cal (
    .clk         (core_clk),
    .enable      (cal_enable),
    .test_enable (scan_en),
    .gclk        (cal_clk),
    .reset_n     (rst_core_n)
  );

  always_ff @(posedge cal_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cal_lo <= 8'h00;
      cal_hi <= 8'h00;
    end else begin
      if (access_store) begin
        case (access_addr)
          ADDR_CAL_LO: cal_lo <= access_wdata;
          ADDR_CAL_HI: cal_hi <= access_wdata;
          default:     ;
        endcase
      end
      if (cal_read_done) begin
        cal_lo <= cal_rdata_lo;
        cal_hi <= cal_rdata_hi;
      end
    end
  end

  assign cal_wdata_lo = cal_lo;
  assign cal_wdata_hi = cal_hi;

  // ----------------------------------------------------------------
  // Printing state
  // ----------------------------------------------------------------

  assign printing = print_enable && print_go_level && head_ok && !clear_busy && !mbist_busy;

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      print_busy <= 1'b0;
    end else begin
      print_busy <= printing;
    end
  end

  // ----------------------------------------------------------------
  // Event counters
  // ----------------------------------------------------------------
  // Per-cycle counts are registered at the port, since they come from
  // far across the core. LATE adds the mapper's and the banks' counts.

  localparam int COUNTERS = 8;

  logic [3:0]  requested_in;
  logic [3:0]  dead_in;
  logic [3:0]  late_map_in;
  logic [8:0]  placed_in;
  logic [8:0]  discarded_in;
  logic [8:0]  late_bank_in;
  logic        overrun_in;
  logic        parity_error_in;
  logic        bad_record_in;
  logic        event_enable;
  logic        event_clk;

  // The registers load every cycle, so they change only while a count
  // arrives or one held here returns to 0.
  assign event_enable = (requested_count != 4'd0) || (dead_count != 4'd0) || (late_map_count != 4'd0)
                     || (placed_count != 9'd0) || (discarded_count != 9'd0) || (late_bank_count != 9'd0)
                     || overrun || parity_error || bad_record
                     || (requested_in != 4'd0) || (dead_in != 4'd0) || (late_map_in != 4'd0)
                     || (placed_in != 9'd0) || (discarded_in != 9'd0) || (late_bank_in != 9'd0)
                     || overrun_in || parity_error_in || bad_record_in;

  clock_gate u_cg_event (
    .clk         (core_clk),
    .enable      (event_enable),
    .test_enable (scan_en),
    .gclk        (event_clk),
    .reset_n     (rst_core_n)
  );

  always_ff @(posedge event_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      requested_in    <= 4'd0;
      dead_in         <= 4'd0;
      late_map_in     <= 4'd0;
      placed_in       <= 9'd0;
      discarded_in    <= 9'd0;
      late_bank_in    <= 9'd0;
      overrun_in      <= 1'b0;
      parity_error_in <= 1'b0;
      bad_record_in   <= 1'b0;
    end else begin
      requested_in    <= requested_count;
      dead_in         <= dead_count;
      late_map_in     <= late_map_count;
      placed_in       <= placed_count;
      discarded_in    <= discarded_count;
      late_bank_in    <= late_bank_count;
      overrun_in      <= overrun;
      parity_error_in <= parity_error;
      bad_record_in   <= bad_record;
    end
  end

  // Order as in the register map, from REQUESTED at 0x10
  logic [COUNTERS-1:0][9:0]  increment;
  logic [COUNTERS-1:0][23:0] counter;
  logic                      counter_clear;
  logic [1:0]                counter_full;
  logic [1:0]                counter_held;
  logic [COUNTERS-1:0]       counter_enable;
  logic [COUNTERS-1:0]       counter_clk;

  assign increment[0] = {6'd0, requested_in};
  assign increment[1] = {1'b0, placed_in};
  assign increment[2] = {1'b0, discarded_in};
  assign increment[3] = {6'd0, dead_in};
  assign increment[4] = {6'd0, late_map_in} + {1'b0, late_bank_in};
  assign increment[5] = {9'd0, overrun_in && !counter_held[0]};
  assign increment[6] = {9'd0, parity_error_in && !counter_held[1]};
  assign increment[7] = {9'd0, bad_record_in};

  assign counter_clear = access_store && (access_addr == ADDR_CNT_CLEAR);

  // OVERRUNS and PARITY_ERRORS saturate. The flag is set by the event
  // that reaches 0xFFFFFF and holds the count while the top bit is
  // set, so the compare with the count lies on a path of its own. A
  // clear drops the top bit at once and the flag one cycle later.
  assign counter_held[0] = counter_full[0] && counter[5][23];
  assign counter_held[1] = counter_full[1] && counter[6][23];

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      counter_full <= 2'b00;
    end else begin
      counter_full[0] <= (overrun_in && (counter[5] == 24'hFFFFFE)) || counter_held[0];
      counter_full[1] <= (parity_error_in && (counter[6] == 24'hFFFFFE)) || counter_held[1];
    end
  end

  // One gate per counter
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    assign counter_enable[i] = (increment[i] != 10'd0) || counter_clear;

    clock_gate u_cg_counter (
      .clk         (core_clk),
      .enable      (counter_enable[i]),
      .test_enable (scan_en),
      .gclk        (counter_clk[i]),
      .reset_n     (rst_core_n)
    );

    always_ff @(posedge counter_clk[i] or negedge rst_core_n) begin
      if (!rst_core_n) begin
        counter[i] <= 24'd0;
      end else if (counter_clear) begin
        counter[i] <= 24'd0;
      end else begin
        counter[i] <= counter[i] + {14'd0, increment[i]};
      end
    end
  end

  // One holding register serves every counter
  logic [2:0]  counter_select;
  logic [23:0] counter_value;
  logic [15:0] counter_high;
  logic        counter_address;
  logic        counter_snapshot;
  logic        holding_enable;
  logic        holding_clk;

  assign counter_select   = {!access_addr[4], access_addr[3:2]};
  assign counter_value    = counter[counter_select];
  assign counter_address  = (access_addr >= 6'h10) && (access_addr <= 6'h2F);
  assign counter_snapshot = access_read && counter_address && (access_addr[1:0] == 2'b00);

  // CNT_CLEAR empties the holding register too, so the gate opens on
  // a clear as well as on a low-byte read.
  assign holding_enable = counter_clear || counter_snapshot;

  clock_gate u_cg_holding (
    .clk         (core_clk),
    .enable      (holding_enable),
    .test_enable (scan_en),
    .gclk        (holding_clk),
    .reset_n     (rst_core_n)
  );

  always_ff @(posedge holding_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      counter_high <= 16'h0000;
    end else if (counter_clear) begin
      counter_high <= 16'h0000;
    end else begin
      counter_high <= counter_value[23:8];
    end
  end

  // ----------------------------------------------------------------
  // Interrupt
  // ----------------------------------------------------------------

  logic [6:0] irq_status;
  logic [6:0] irq_enable;
  logic [6:0] irq_event;
  logic       mbist_done_last;
  logic       head_ok_last;
  logic       irq_load;
  logic       irq_clk;

  assign irq_event[0] = parity_error_in;
  assign irq_event[1] = overrun_in;
  assign irq_event[2] = (late_map_in != 4'd0) || (late_bank_in != 9'd0);
  assign irq_event[3] = discarded_in != 9'd0;
  assign irq_event[4] = bad_record_in;
  assign irq_event[5] = mbist_done && !mbist_done_last;
  assign irq_event[6] = head_ok_last && !head_ok;

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mbist_done_last <= 1'b0;
      head_ok_last    <= 1'b1;
      irq             <= 1'b0;
    end else begin
      mbist_done_last <= mbist_done;
      head_ok_last    <= head_ok;
      irq             <= (irq_status & irq_enable) != 7'h00;
    end
  end

  assign irq_load = access_store || (irq_event != 7'h00);

  clock_gate u_cg_irq (
    .clk         (core_clk),
    .enable      (irq_load),
    .test_enable (scan_en),
    .gclk        (irq_clk),
    .reset_n     (rst_core_n)
  );

  always_ff @(posedge irq_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      irq_status <= 7'h00;
      irq_enable <= 7'h00;
    end else begin
      if (access_store && (access_addr == ADDR_IRQ_STATUS)) begin
        irq_status <= (irq_status & ~access_wdata[6:0]) | irq_event;
      end else begin
        irq_status <= irq_status | irq_event;
      end
      if (access_store && (access_addr == ADDR_IRQ_ENABLE)) begin
        irq_enable <= access_wdata[6:0];
      end
    end
  end

  // ----------------------------------------------------------------
  // Core read data
  // ----------------------------------------------------------------

  logic [7:0] status;

  assign status = {1'b0,
                   tick_held,
                   !head_ok,
                   queue_level == 8'd128,
                   queue_level == 8'd0,
                   mbist_busy,
                   clear_busy,
                   printing};

  always_comb begin
    read_value = 8'h00;
    if (counter_address) begin
      case (access_addr[1:0])
        2'b00:   read_value = counter_value[7:0];
        2'b01:   read_value = counter_high[7:0];
        2'b10:   read_value = counter_high[15:8];
        default: read_value = 8'h00;
      endcase
    end else begin
      case (access_addr)
        ADDR_CTRL:          read_value = {7'd0, print_enable};
        ADDR_STATUS:        read_value = status;
        ADDR_TOL:           read_value = {6'd0, tol};
        ADDR_TILT_LO:       read_value = tilt[7:0];
        ADDR_TILT_HI:       read_value = tilt[15:8];
        ADDR_CAL_INDEX_LO:  read_value = cal_index[7:0];
        ADDR_CAL_INDEX_HI:  read_value = {7'd0, cal_index[8]};
        ADDR_CAL_LO:        read_value = cal_lo;
        ADDR_CAL_HI:        read_value = cal_hi;
        ADDR_PARITY_INJECT: read_value = {5'd0, parity_armed, 2'd0};
        ADDR_IRQ_STATUS:    read_value = {1'b0, irq_status};
        ADDR_IRQ_ENABLE:    read_value = {1'b0, irq_enable};
        ADDR_MBIST_CTRL:    read_value = {mbist_fail_index, 1'b0, mbist_fail, mbist_done, mbist_busy};
        ADDR_FIRE_SLOT_LO:  read_value = fire_slot[7:0];
        ADDR_FIRE_SLOT_HI:  read_value = fire_slot[15:8];
        ADDR_CLEAR_SLOT_LO: read_value = clear_slot[7:0];
        ADDR_CLEAR_SLOT_HI: read_value = clear_slot[15:8];
        ADDR_QUEUE_LEVEL:   read_value = queue_level;
        default:            read_value = 8'h00;
      endcase
    end
  end

endmodule
