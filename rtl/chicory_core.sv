// ----------------------------------------------------------------
// chicory_core.sv
// Core of Chicory-DPR without the pad ring
// ----------------------------------------------------------------

module chicory_core #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        in_clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        in_ready,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [7:0]  paddr,
  input  logic [7:0]  pwdata,
  output logic [7:0]  prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        out_clk,
  output logic        out_frame,
  output logic [7:0]  out_data,
  input  logic        enc_tick,
  input  logic        print_go,
  input  logic        head_fault_n,
  output logic        print_busy,
  output logic        irq,
  output logic [1:0]  chk_pair,
  input  logic [11:0] gpio_in,
  output logic [11:0] gpio_out,
  output logic [11:0] gpio_oe,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int GW = 9 - $clog2(LANES);
  localparam int CW = $clog2(LANES) + 1;

  // ----------------------------------------------------------------
  // Declarations
  // ----------------------------------------------------------------

  logic                    core_clk;
  logic                    link_in_clk;
  logic                    apb_clk;
  logic                    link_out_clk;
  logic                    link_phase;
  logic                    rst_core_n;
  logic                    rst_rx_n;
  logic                    rst_out_n;
  logic                    rst_apb_n;
  logic                    rst_xcore_n;
  logic                    rst_xapb_n;
  logic                    core_run;

  logic                    byte_valid;
  logic [7:0]              byte_data;
  logic                    byte_pop;
  logic                    rec_valid;
  logic [127:0]            rec_data;
  logic                    rec_ready;
  logic [7:0]              queue_level;
  logic                    line_valid;
  logic                    line_ready;
  logic [15:0]             line_slot;
  logic [9:0]              span_first;
  logic [9:0]              span_end;
  logic                    bad_record;
  logic                    grp_valid;
  logic                    grp_ready;
  logic [15:0]             grp_slot;
  logic [GW-1:0]           grp_index;
  logic [LANES-1:0]        grp_mask;
  logic [CW-1:0]           requested_count;
  logic                    drop_valid;
  logic                    drop_ready;
  logic [GW-1:0]           drop_index;
  logic [LANES-1:0]        drop_mask;
  logic [LANES-1:0][15:0]  drop_slot;
  logic [1:0]              drop_budget;
  logic [CW-1:0]           dead_count;
  logic [CW-1:0]           late_map_count;
  logic [8:0]              placed_count;
  logic [8:0]              discarded_count;
  logic [8:0]              late_bank_count;

  logic [15:0]             fire_slot;
  logic [15:0]             clear_slot;
  logic                    tick_held;
  logic                    seq_req;
  logic                    seq_clear_only;
  logic [2:0]              seq_bank;
  logic [7:0]              seq_addr;
  logic                    seq_ack;
  logic                    seq_rvalid;
  logic [31:0]             seq_rdata;
  logic [3:0]              seq_rparity;
  logic                    overrun;
  logic                    parity_error;
  logic                    slot_settled;

  logic                    printing;
  logic [15:0]             tilt;
  logic [1:0]              tol;
  logic                    parity_inject;
  logic [1:0]              parity_group;
  logic                    parity_armed;
  logic                    cal_req;
  logic                    cal_write;
  logic [8:0]              cal_index;
  logic [7:0]              cal_wdata_lo;
  logic [7:0]              cal_wdata_hi;
  logic                    cal_ack;
  logic [7:0]              cal_rdata_lo;
  logic [7:0]              cal_rdata_hi;

  logic                    mbist_start;
  logic                    mbist_busy;
  logic                    mbist_done;
  logic                    mbist_fail;
  logic [3:0]              mbist_fail_index;
  logic                    mbist_finished;
  logic                    bist_en;
  logic                    bist_a_men;
  logic                    bist_a_wen;
  logic                    bist_a_ren;
  logic                    bist_b_men;
  logic                    bist_b_wen;
  logic                    bist_b_ren;
  logic [7:0]              bist_a_addr;
  logic [7:0]              bist_b_addr;
  logic [63:0]             bist_a_din;
  logic [63:0]             bist_a_bm;
  logic [63:0]             bist_b_din;
  logic [63:0]             bist_b_bm;
  logic [7:0][31:0]        bank_a_dout;
  logic [7:0][31:0]        bank_b_dout;
  logic [63:0]             cal_lo_dout;
  logic [63:0]             cal_hi_dout;
  logic [63:0]             queue_dout;

  logic                    reset_clear;
  logic                    clear_start;
  logic                    sort_clear_busy;
  logic                    clearing;
  logic                    hold;
  logic                    accept;
  logic                    queue_flush;

  // ----------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------

  clock_reset u_clk (
    .clk_pad      (clk),
    .in_clk_pad   (in_clk),
    .pclk_pad     (pclk),
    .rst_n_pad    (rst_n),
    .presetn_pad  (presetn),
    .test_mode    (test_mode),
    .core_clk     (core_clk),
    .link_in_clk  (link_in_clk),
    .apb_clk      (apb_clk),
    .link_out_clk (link_out_clk),
    .out_clk_fwd  (out_clk),
    .link_phase   (link_phase),
    .rst_core_n   (rst_core_n),
    .rst_rx_n     (rst_rx_n),
    .rst_out_n    (rst_out_n),
    .rst_apb_n    (rst_apb_n),
    .rst_xcore_n  (rst_xcore_n),
    .rst_xapb_n   (rst_xapb_n),
    .core_run     (core_run)
  );

  // ----------------------------------------------------------------
  // Image clear and hold
  // ----------------------------------------------------------------

  // Starts the image clear in the first cycle after the core reset
  // ends. The image clear after MBIST starts on its finished pulse.
  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reset_clear <= 1'b1;
    end else begin
      reset_clear <= 1'b0;
    end
  end

  assign clear_start = reset_clear | mbist_finished;
  assign clearing    = clear_start | sort_clear_busy;
  assign hold        = clearing | mbist_busy;

  // accept crosses into link_in_clk, so it leaves from a register to
  // keep the decode glitches of hold out of the synchronizer.
  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      accept <= 1'b0;
    end else begin
      accept <= !hold;
    end
  end

  // The queue stays empty for the whole MBIST run, because its macro
  // belongs to the BIST until the run ends.
  assign queue_flush = mbist_busy | mbist_finished;

  // ----------------------------------------------------------------
  // Front end
  // ----------------------------------------------------------------

  link_rx u_rx (
    .link_in_clk (link_in_clk),
    .rst_rx_n    (rst_rx_n),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_ready    (in_ready),
    .core_clk    (core_clk),
    .rst_core_n  (rst_core_n),
    .accept      (accept),
    .byte_valid  (byte_valid),
    .byte_data   (byte_data),
    .byte_pop    (byte_pop),
    .scan_en     (scan_en)
  );

  logic queue_word_load;

  trap_queue u_queue (
    .core_clk        (core_clk),
    .rst_core_n      (rst_core_n),
    .byte_valid      (byte_valid),
    .byte_data       (byte_data),
    .byte_pop        (byte_pop),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .rec_ready       (rec_ready),
    .level           (queue_level),
    .flush           (queue_flush),
    .bist_en         (bist_en),
    .bist_men        (bist_a_men),
    .bist_wen        (bist_a_wen),
    .bist_ren        (bist_a_ren),
    .bist_addr       (bist_a_addr),
    .bist_din        (bist_a_din),
    .bist_bm         (bist_a_bm),
    .bist_dout       (queue_dout),
    .queue_word_load (queue_word_load),
    .scan_en         (scan_en)
  );

  edge_stepper u_stepper (
    .core_clk   (core_clk),
    .rst_core_n (rst_core_n),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_ready  (rec_ready),
    .line_valid (line_valid),
    .line_ready (line_ready),
    .line_slot  (line_slot),
    .span_first (span_first),
    .span_end   (span_end),
    .bad_record (bad_record),
    .scan_en    (scan_en)
  );

  span_gen #(.LANES(LANES)) u_span (
    .core_clk        (core_clk),
    .rst_core_n      (rst_core_n),
    .line_valid      (line_valid),
    .line_ready      (line_ready),
    .line_slot       (line_slot),
    .span_first      (span_first),
    .span_end        (span_end),
    .grp_valid       (grp_valid),
    .grp_ready       (grp_ready),
    .grp_slot        (grp_slot),
    .grp_index       (grp_index),
    .grp_mask        (grp_mask),
    .requested_count (requested_count),
    .scan_en         (scan_en)
  );

  logic cal_word_load;

  nozzle_map #(.LANES(LANES)) u_map (
    .core_clk      (core_clk),
    .rst_core_n    (rst_core_n),
    .grp_valid     (grp_valid),
    .grp_ready     (grp_ready),
    .grp_slot      (grp_slot),
    .grp_index     (grp_index),
    .grp_mask      (grp_mask),
    .tilt          (tilt),
    .tol           (tol),
    .fire_slot     (fire_slot),
    .clear_slot    (clear_slot),
    .drop_valid    (drop_valid),
    .drop_ready    (drop_ready),
    .drop_index    (drop_index),
    .drop_mask     (drop_mask),
    .drop_slot     (drop_slot),
    .drop_budget   (drop_budget),
    .dead_count    (dead_count),
    .late_count    (late_map_count),
    .cal_req       (cal_req),
    .cal_write     (cal_write),
    .cal_index     (cal_index),
    .cal_wdata_lo  (cal_wdata_lo),
    .cal_wdata_hi  (cal_wdata_hi),
    .cal_ack       (cal_ack),
    .cal_rdata_lo  (cal_rdata_lo),
    .cal_rdata_hi  (cal_rdata_hi),
    .bist_en       (bist_en),
    .bist_men      (bist_a_men),
    .bist_wen      (bist_a_wen),
    .bist_ren      (bist_a_ren),
    .bist_addr     (bist_a_addr[5:0]),
    .bist_din      (bist_a_din),
    .bist_bm       (bist_a_bm),
    .bist_dout_lo  (cal_lo_dout),
    .bist_dout_hi  (cal_hi_dout),
    .cal_word_load (cal_word_load),
    .scan_en       (scan_en)
  );

  // ----------------------------------------------------------------
  // Sorter and sequencer
  // ----------------------------------------------------------------

  logic [7:0]              bank_word_load;

  // The idle flag is left open, because no register reads it
  bucket_sort #(.LANES(LANES)) u_sort (
    .core_clk        (core_clk),
    .rst_core_n      (rst_core_n),
    .drop_valid      (drop_valid),
    .drop_ready      (drop_ready),
    .drop_index      (drop_index),
    .drop_mask       (drop_mask),
    .drop_slot       (drop_slot),
    .drop_budget     (drop_budget),
    .fire_slot       (fire_slot),
    .slot_settled    (slot_settled),
    .seq_req         (seq_req),
    .seq_clear_only  (seq_clear_only),
    .seq_bank        (seq_bank),
    .seq_addr        (seq_addr),
    .seq_ack         (seq_ack),
    .seq_rvalid      (seq_rvalid),
    .seq_rdata       (seq_rdata),
    .seq_rparity     (seq_rparity),
    .clear_start     (clear_start),
    .clear_busy      (sort_clear_busy),
    .parity_inject   (parity_inject),
    .parity_group    (parity_group),
    .parity_armed    (parity_armed),
    .placed_count    (placed_count),
    .discarded_count (discarded_count),
    .late_count      (late_bank_count),
    .idle            (),
    .bist_en         (bist_en),
    .a_bist_men      (bist_a_men),
    .a_bist_wen      (bist_a_wen),
    .a_bist_ren      (bist_a_ren),
    .b_bist_men      (bist_b_men),
    .b_bist_wen      (bist_b_wen),
    .b_bist_ren      (bist_b_ren),
    .a_bist_addr     (bist_a_addr),
    .b_bist_addr     (bist_b_addr),
    .a_bist_din      (bist_a_din[31:0]),
    .a_bist_bm       (bist_a_bm[31:0]),
    .b_bist_din      (bist_b_din[31:0]),
    .b_bist_bm       (bist_b_bm[31:0]),
    .bist_a_dout     (bank_a_dout),
    .bist_b_dout     (bank_b_dout),
    .bank_word_load  (bank_word_load),
    .scan_en         (scan_en)
  );

  fire_seq u_seq (
    .core_clk       (core_clk),
    .rst_core_n     (rst_core_n),
    .link_out_clk   (link_out_clk),
    .rst_out_n      (rst_out_n),
    .scan_en        (scan_en),
    .link_phase     (link_phase),
    .enc_tick       (enc_tick),
    .printing       (printing),
    .hold           (hold),
    .fire_slot      (fire_slot),
    .clear_slot     (clear_slot),
    .tick_held      (tick_held),
    .seq_req        (seq_req),
    .seq_clear_only (seq_clear_only),
    .seq_bank       (seq_bank),
    .seq_addr       (seq_addr),
    .seq_ack        (seq_ack),
    .seq_rvalid     (seq_rvalid),
    .seq_rdata      (seq_rdata),
    .seq_rparity    (seq_rparity),
    .out_data       (out_data),
    .out_frame      (out_frame),
    .chk_pair       (chk_pair),
    .overrun        (overrun),
    .parity_error   (parity_error),
    .slot_settled   (slot_settled)
  );

  // ----------------------------------------------------------------
  // Registers and BIST
  // ----------------------------------------------------------------

  apb_regs u_regs (
    .apb_clk          (apb_clk),
    .rst_apb_n        (rst_apb_n),
    .rst_xapb_n       (rst_xapb_n),
    .scan_en          (scan_en),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .paddr            (paddr),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .gpio_in          (gpio_in),
    .gpio_out         (gpio_out),
    .gpio_oe          (gpio_oe),
    .core_clk         (core_clk),
    .rst_core_n       (rst_core_n),
    .rst_xcore_n      (rst_xcore_n),
    .core_run         (core_run),
    .print_go         (print_go),
    .head_fault_n     (head_fault_n),
    .printing         (printing),
    .print_busy       (print_busy),
    .irq              (irq),
    .tilt             (tilt),
    .tol              (tol),
    .parity_inject    (parity_inject),
    .parity_group     (parity_group),
    .parity_armed     (parity_armed),
    .cal_req          (cal_req),
    .cal_write        (cal_write),
    .cal_index        (cal_index),
    .cal_wdata_lo     (cal_wdata_lo),
    .cal_wdata_hi     (cal_wdata_hi),
    .cal_ack          (cal_ack),
    .cal_rdata_lo     (cal_rdata_lo),
    .cal_rdata_hi     (cal_rdata_hi),
    .mbist_start      (mbist_start),
    .mbist_busy       (mbist_busy),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .mbist_fail_index (mbist_fail_index),
    .clear_busy       (clearing),
    .tick_held        (tick_held),
    .fire_slot        (fire_slot),
    .clear_slot       (clear_slot),
    .queue_level      (queue_level),
    .requested_count  (4'(requested_count)),
    .dead_count       (4'(dead_count)),
    .late_map_count   (4'(late_map_count)),
    .placed_count     (placed_count),
    .discarded_count  (discarded_count),
    .late_bank_count  (late_bank_count),
    .overrun          (overrun),
    .parity_error     (parity_error),
    .bad_record       (bad_record)
  );

  logic                    bist_read_1;

  mbist u_bist (
    .core_clk        (core_clk),
    .rst_core_n      (rst_core_n),
    .scan_en         (scan_en),
    .start           (mbist_start),
    .clearing        (clearing),
    .busy            (mbist_busy),
    .done            (mbist_done),
    .fail            (mbist_fail),
    .fail_index      (mbist_fail_index),
    .bist_en         (bist_en),
    .a_men           (bist_a_men),
    .a_wen           (bist_a_wen),
    .a_ren           (bist_a_ren),
    .b_men           (bist_b_men),
    .b_wen           (bist_b_wen),
    .b_ren           (bist_b_ren),
    .a_addr          (bist_a_addr),
    .b_addr          (bist_b_addr),
    .a_din           (bist_a_din),
    .a_bm            (bist_a_bm),
    .b_din           (bist_b_din),
    .b_bm            (bist_b_bm),
    .bank_a_dout     (bank_a_dout),
    .bank_b_dout     (bank_b_dout),
    .cal_lo_dout     (cal_lo_dout),
    .cal_hi_dout     (cal_hi_dout),
    .queue_dout      (queue_dout),
    .reset_clear     (reset_clear),
    .bank_word_load  (bank_word_load),
    .cal_word_load   (cal_word_load),
    .queue_word_load (queue_word_load),
    .finished        (mbist_finished),
    .bist_read_1     (bist_read_1)
  );

  // ----------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------

  // Chains are stitched after placement, so the RTL ties scan_out low
  assign scan_out = '0;

endmodule
