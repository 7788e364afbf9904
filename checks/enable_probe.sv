// ----------------------------------------------------------------
// enable_probe.sv
// Clock-gate enable fractions and the no-narrower check
// ----------------------------------------------------------------

`timescale 1ns/1ps
`default_nettype none

package enable_probe_pkg;

  int violations = 0;
  int unknowns   = 0;

endpackage

// ----------------------------------------------------------------
// One gate's enable and its registers
// ----------------------------------------------------------------

// Values are sampled on the falling edge, when the enable has settled
// from the registers of the last rising edge and the gate's latch is
// open. A register that changes over the next rising edge while the
// enable sampled here was low would have missed that edge behind a
// gate. Edges inside a reset are not judged, since the reset acts
// without the clock.
module enable_count #(
  parameter string NAME  = "",
  parameter string TAG   = "ENABLE",
  parameter int    FLOPS = 1,
  parameter bit    CHECK = 1'b1
) (
  input wire             clk,
  input wire             rst_n,
  input wire             scan_en,
  input wire             released,
  input wire             enable,
  input wire [FLOPS-1:0] value
);

  import enable_probe_pkg::*;

  realtime          from_ns = -1.0;
  realtime          to_ns   = -1.0;
  longint           window_cycles;
  longint           enabled_cycles;
  longint           changed_cycles;
  longint           enable_rises;
  longint           outside_cycles;
  longint           unknown_cycles;
  longint           toggled_bits;
  logic [FLOPS-1:0] last_value;
  logic             last_enable;
  logic             last_scan;
  bit               reset_seen;
  bit               reset_hit;
  bit               primed;

  initial begin
    void'($value$plusargs("enable_from_ns=%f", from_ns));
    void'($value$plusargs("enable_to_ns=%f", to_ns));
    window_cycles  = 0;
    enabled_cycles = 0;
    changed_cycles = 0;
    enable_rises   = 0;
    outside_cycles = 0;
    unknown_cycles = 0;
    toggled_bits   = 0;
    reset_seen     = 0;
    reset_hit      = 0;
    primed         = 0;
  end

  always @(negedge rst_n) begin
    reset_seen = 1;
    reset_hit  = 1;
  end

  function automatic bit in_window();
    return released && $realtime >= from_ns && (to_ns < 0.0 || $realtime < to_ns);
  endfunction

  always @(negedge clk) begin
    bit window;
    window = in_window();
    if (rst_n !== 1'b1)
      reset_hit = 1;

    // Change over the last rising edge
    if (primed && !reset_hit && value !== last_value) begin
      if (window) begin
        changed_cycles++;
        toggled_bits += $countones(value ^ last_value);
      end
      if (last_enable !== 1'b1 && last_scan !== 1'b1) begin
        outside_cycles++;
        if (CHECK) begin
          violations++;
          if (outside_cycles <= 4)
            $display("ERROR %0.0f ns enable %s: registers changed with the enable low (bits %h)",
                     $realtime, NAME, value ^ last_value);
          if (outside_cycles == 1)
            $error("enable %s is narrower than its loads", NAME);
        end
      end
    end

    // Enable for the next rising edge
    if (window) begin
      window_cycles++;
      if (enable === 1'b1)
        enabled_cycles++;
      if (enable === 1'b1 && last_enable !== 1'b1)
        enable_rises++;
    end
    if (reset_seen && $isunknown(enable)) begin
      unknowns++;
      unknown_cycles++;
      if (unknown_cycles == 1)
        $display("ERROR %0.0f ns enable %s is unknown", $realtime, NAME);
    end

    last_value  = value;
    last_enable = enable;
    last_scan   = scan_en;
    primed      = reset_seen;
    reset_hit   = (rst_n !== 1'b1);
  end

  function automatic string share(longint count);
    return $sformatf("%0.4f", window_cycles == 0 ? 0.0 : real'(count) / real'(window_cycles));
  endfunction

  final begin
    $display("%s %s %0d %0d %0d %s", TAG, NAME, FLOPS, enabled_cycles, window_cycles, share(enabled_cycles));
    $display("CHANGE %s %0d %0d %s %0d %0d %0d %0d", NAME, changed_cycles, window_cycles, share(changed_cycles),
             enable_rises, outside_cycles, unknown_cycles, toggled_bits);
  end

endmodule

// ----------------------------------------------------------------
// Groups of the core
// ----------------------------------------------------------------

// GROUP: a register group of the inventory, with the enable it is to
// be gated by, or with its exact enable where it stays ungated.
// ALTERNATIVE: an enable considered and measured, whose changes outside
// the enable are counted without failing the run.
`define GROUP(INSTANCE, LABEL, WIDTH, CLOCK, RESET, ENABLE, VALUE) \
  enable_count #(.NAME(LABEL), .FLOPS(WIDTH)) INSTANCE ( \
    .clk (CLOCK), .rst_n (RESET), .scan_en (scan_en), .released (released), \
    .enable (ENABLE), .value (VALUE)); \
  initial if ($bits(VALUE) != WIDTH) \
    $error("enable group %s holds %0d registers, not %0d", LABEL, $bits(VALUE), WIDTH);

`define ALTERNATIVE(INSTANCE, LABEL, WIDTH, CLOCK, RESET, ENABLE, VALUE) \
  enable_count #(.NAME(LABEL), .TAG("ALTERNATIVE"), .FLOPS(WIDTH), .CHECK(1'b0)) INSTANCE ( \
    .clk (CLOCK), .rst_n (RESET), .scan_en (scan_en), .released (released), \
    .enable (ENABLE), .value (VALUE)); \
  initial if ($bits(VALUE) != WIDTH) \
    $error("enable group %s holds %0d registers, not %0d", LABEL, $bits(VALUE), WIDTH);

module enable_probe (
  input wire core_clk,
  input wire link_in_clk,
  input wire apb_clk,
  input wire rst_core_n,
  input wire rst_xcore_n,
  input wire rst_rx_n,
  input wire rst_apb_n,
  input wire rst_xapb_n,
  input wire scan_en,
  input wire reset_clear,
  input wire clearing
);

  import enable_probe_pkg::*;

  // Windows start at the first release of the core reset
  logic released = 1'b0;
  bit   core_reset_seen = 0;

  always @(negedge rst_core_n)
    core_reset_seen = 1;

  always @(posedge rst_core_n)
    if (core_reset_seen)
      released = 1'b1;

  final begin
    if (violations == 0 && unknowns == 0)
      $display("ENABLE_PROBE PASS");
    else
      $display("ENABLE_PROBE FAIL %0d changes outside their enables, %0d unknown enables",
               violations, unknowns);
  end

  // ----------------------------------------------------------------
  // Link receiver
  // ----------------------------------------------------------------

  for (genvar i = 0; i < 16; i++) begin : g_rx_entry
    `GROUP(u_count, $sformatf("rx_entry[%0d]", i), 8, link_in_clk, rst_rx_n,
           u_rx.push && u_rx.write_bin[3:0] == 4'(i), u_rx.storage[i])
  end

  `GROUP(u_rx_write_pointer, "rx_write_pointer", 10, link_in_clk, rst_rx_n,
         u_rx.push, {u_rx.write_bin, u_rx.write_gray})

  `GROUP(u_rx_read_pointer, "rx_read_pointer", 10, core_clk, rst_core_n,
         u_rx.byte_pop && u_rx.byte_valid, {u_rx.read_bin, u_rx.read_gray})

  // ----------------------------------------------------------------
  // Record queue
  // ----------------------------------------------------------------

  `GROUP(u_queue_write, "queue_write", 12, core_clk, rst_core_n,
         u_queue.flush || u_queue.byte_pop, {u_queue.write_byte, u_queue.write_record})

  // The macro output changes only after a read, so its capture follows
  // the registered read flags, and the first edge after reset takes the
  // macro's power-up word as release 2.1 does.
  `GROUP(u_queue_read_word, "queue_read_word", 64, core_clk, rst_core_n,
         u_queue.issued_valid || u_bist.read_1 || reset_clear, u_queue.read_word)

  `GROUP(u_queue_fetch, "queue_fetch", 9, core_clk, rst_core_n,
         u_queue.flush || u_queue.blocked || u_queue.read_issue, u_queue.fetch_word)

  `GROUP(u_queue_head, "queue_head", 8, core_clk, rst_core_n,
         u_queue.flush || (u_queue.rec_valid && u_queue.rec_ready), u_queue.head_record)

  `GROUP(u_queue_low_word, "queue_low_word", 64, core_clk, rst_core_n,
         u_queue.arrived_valid && !u_queue.arrived_high, u_queue.low_word)

  `GROUP(u_queue_record, "queue_record", 128, core_clk, rst_core_n,
         u_queue.land, u_queue.rec_data)

  // ----------------------------------------------------------------
  // Edge stepper
  // ----------------------------------------------------------------

  `GROUP(u_stepper_fields, "stepper_fields", 52, core_clk, rst_core_n,
         u_stepper.take, {u_stepper.pitch, u_stepper.slope_left, u_stepper.slope_right})

  `GROUP(u_stepper_edges, "stepper_edges", 81, core_clk, rst_core_n,
         u_stepper.take || u_stepper.step,
         {u_stepper.active, u_stepper.lines_left, u_stepper.slot, u_stepper.edge_left,
          u_stepper.edge_right})

  `GROUP(u_stepper_line, "stepper_line", 36, core_clk, rst_core_n,
         u_stepper.step, {u_stepper.line_slot, u_stepper.span_first, u_stepper.span_end})

  // step without the span generator's line_ready
  `GROUP(u_stepper_edges_wide, "stepper_edges_wide", 81, core_clk, rst_core_n,
         u_stepper.rec_valid || u_stepper.active,
         {u_stepper.active, u_stepper.lines_left, u_stepper.slot, u_stepper.edge_left,
          u_stepper.edge_right})

  `GROUP(u_stepper_line_wide, "stepper_line_wide", 36, core_clk, rst_core_n,
         u_stepper.active, {u_stepper.line_slot, u_stepper.span_first, u_stepper.span_end})

  // ----------------------------------------------------------------
  // Span generator
  // ----------------------------------------------------------------

  `GROUP(u_span_group, "span_group", 38, core_clk, rst_core_n,
         u_span.line_valid && u_span.advance && !u_span.empty,
         {u_span.started, u_span.next_group, u_span.grp_slot, u_span.grp_index, u_span.grp_mask,
          u_span.live_count})

  // ----------------------------------------------------------------
  // Nozzle mapper
  // ----------------------------------------------------------------

  `GROUP(u_map_skid_head, "map_skid_head", 27, core_clk, rst_core_n,
         u_map.pop || (u_map.push && u_map.skid_count == 2'd0), u_map.skid_head)

  `GROUP(u_map_skid_tail, "map_skid_tail", 27, core_clk, rst_core_n,
         u_map.push && u_map.skid_count == 2'd1 && !u_map.pop, u_map.skid_tail)

  // A read of the calibration macros in the last cycle left B valid or
  // set cal_read.
  `GROUP(u_map_read_data, "map_read_data", 128, core_clk, rst_core_n,
         u_map.b_valid || u_map.cal_read || u_bist.read_1 || reset_clear,
         {u_map.read_lo, u_map.read_hi})

  `GROUP(u_map_cal_data, "map_cal_data", 16, core_clk, rst_core_n,
         u_map.cal_fetch, {u_map.cal_rdata_lo, u_map.cal_rdata_hi})

  `GROUP(u_map_stage_b, "map_stage_b", 44, core_clk, rst_core_n,
         u_map.front_move, {u_map.b_valid, u_map.b_group, u_map.b_tilt})

  `GROUP(u_map_copy, "map_copy", 128, core_clk, rst_core_n,
         !u_map.move && !u_map.c_from_copy, {u_map.copy_lo, u_map.copy_hi})

  `GROUP(u_map_stage_c, "map_stage_c", 66, core_clk, rst_core_n,
         u_map.move, {u_map.c_valid, u_map.c_group, u_map.c_base, u_map.c_tilt})

  `GROUP(u_map_stage_d, "map_stage_d", 160, core_clk, rst_core_n,
         u_map.move, {u_map.d_valid, u_map.d_group, u_map.d_dead, u_map.d_product, u_map.d_delay})

  `GROUP(u_map_stage_e, "map_stage_e", 72, core_clk, rst_core_n,
         u_map.move, {u_map.e_valid, u_map.e_group, u_map.e_dead, u_map.e_offset})

  `GROUP(u_map_stage_f, "map_stage_f", 80, core_clk, rst_core_n,
         u_map.move, {u_map.f_valid, u_map.f_index, u_map.f_live, u_map.f_dead, u_map.f_slot})

  `GROUP(u_map_stage_g, "map_stage_g", 80, core_clk, rst_core_n,
         u_map.move, {u_map.g_valid, u_map.g_index, u_map.g_live, u_map.g_dead, u_map.g_slot})

  // Stage registers loaded only with a valid group in or behind them
  `ALTERNATIVE(u_map_stage_c_valid, "map_stage_c_valid", 66, core_clk, rst_core_n,
               u_map.move && (u_map.b_valid || u_map.c_valid),
               {u_map.c_valid, u_map.c_group, u_map.c_base, u_map.c_tilt})

  `ALTERNATIVE(u_map_stage_d_valid, "map_stage_d_valid", 160, core_clk, rst_core_n,
               u_map.move && (u_map.c_valid || u_map.d_valid),
               {u_map.d_valid, u_map.d_group, u_map.d_dead, u_map.d_product, u_map.d_delay})

  `ALTERNATIVE(u_map_stage_e_valid, "map_stage_e_valid", 72, core_clk, rst_core_n,
               u_map.move && (u_map.d_valid || u_map.e_valid),
               {u_map.e_valid, u_map.e_group, u_map.e_dead, u_map.e_offset})

  `ALTERNATIVE(u_map_stage_f_valid, "map_stage_f_valid", 80, core_clk, rst_core_n,
               u_map.move && (u_map.e_valid || u_map.f_valid),
               {u_map.f_valid, u_map.f_index, u_map.f_live, u_map.f_dead, u_map.f_slot})

  `ALTERNATIVE(u_map_stage_g_valid, "map_stage_g_valid", 80, core_clk, rst_core_n,
               u_map.move && (u_map.f_valid || u_map.g_valid),
               {u_map.g_valid, u_map.g_index, u_map.g_live, u_map.g_dead, u_map.g_slot})

  // fire_slot moves only on the edges that clear settle_count, so
  // settle_count below 2 covers its copies one and two edges later.
  `GROUP(u_map_window_low, "map_window_low", 16, core_clk, rst_core_n,
         !u_seq.settle_count[1], u_map.window_low)

  // Loads every cycle: a change of clear_slot or TOL is held in no
  // register one edge later.
  `GROUP(u_map_window_top, "map_window_top", 18, core_clk, rst_core_n,
         1'b1, {u_map.window_top, u_map.budget})

  `GROUP(u_map_out, "map_out", 77, core_clk, rst_core_n,
         (!u_map.drop_valid || u_map.drop_ready) && (u_map.spare_valid || u_map.deliver),
         {u_map.drop_index, u_map.drop_mask, u_map.drop_slot, u_map.drop_budget})

  `GROUP(u_map_spare, "map_spare", 77, core_clk, rst_core_n,
         u_map.deliver && u_map.drop_valid && !u_map.drop_ready,
         {u_map.spare_index, u_map.spare_mask, u_map.spare_slot, u_map.spare_budget})

  // ----------------------------------------------------------------
  // Sorter
  // ----------------------------------------------------------------

  `GROUP(u_sort_spare, "sort_spare", 45, core_clk, rst_core_n,
         u_sort.drop_take, {u_sort.spare_index, u_sort.spare_mask, u_sort.spare_slot, u_sort.spare_budget})

  // Exact enable, which takes group_done from the credits
  `GROUP(u_sort_group, "sort_group", 41, core_clk, rst_core_n,
         u_sort.group_free, {u_sort.group_index, u_sort.group_slot, u_sort.group_budget})

  `ALTERNATIVE(u_sort_group_valid, "sort_group_valid", 41, core_clk, rst_core_n,
               u_sort.group_valid || u_sort.spare_valid || u_sort.drop_take,
               {u_sort.group_index, u_sort.group_slot, u_sort.group_budget})

  `GROUP(u_sort_xbar, "sort_xbar", 81, core_clk, rst_core_n,
         1'b1, {u_sort.xbar_slot, u_sort.xbar_mask, u_sort.xbar_index, u_sort.xbar_budget})

  `ALTERNATIVE(u_sort_xbar_valid, "sort_xbar_valid", 81, core_clk, rst_core_n,
               u_sort.group_valid,
               {u_sort.xbar_slot, u_sort.xbar_mask, u_sort.xbar_index, u_sort.xbar_budget})

  // Exact enable, which takes seq_pop from the banks' stage-M hit
  `GROUP(u_sort_seq_head, "sort_seq_head", 12, core_clk, rst_core_n,
         u_sort.seq_pop || !u_sort.seq_head_valid,
         {u_sort.seq_head_clear_only, u_sort.seq_head_bank, u_sort.seq_head_addr})

  // Widened over seq_pop
  `GROUP(u_sort_seq_tail, "sort_seq_tail", 12, core_clk, rst_core_n,
         u_sort.seq_push && u_sort.seq_head_valid,
         {u_sort.seq_tail_clear_only, u_sort.seq_tail_bank, u_sort.seq_tail_addr})

  `GROUP(u_sort_boundary, "sort_boundary", 8, core_clk, rst_core_n,
         !u_seq.settle_count[1], u_sort.boundary)

  `GROUP(u_sort_clear, "sort_clear", 10, core_clk, rst_core_n,
         u_sort.clear_start || u_sort.clear_active || u_sort.clear_tail,
         {u_sort.clear_active, u_sort.clear_tail, u_sort.clear_addr})

  `GROUP(u_sort_returns, "sort_returns", 37, core_clk, rst_core_n,
         u_sort.seq_rvalid || (|u_sort.bank_ret_valid),
         {u_sort.seq_rvalid, u_sort.seq_rdata, u_sort.seq_rparity})

  // A bank's counts are non-zero only in the cycle after W, with h0_valid
  logic [7:0] bank_h0_valid;

  for (genvar b = 0; b < 8; b++) begin : g_h0
    assign bank_h0_valid[b] = u_sort.g_bank[b].u_bank.h0_valid;
  end

  `GROUP(u_sort_counts, "sort_counts", 27, core_clk, rst_core_n,
         (|bank_h0_valid) || u_sort.placed_count != '0 || u_sort.discarded_count != '0
         || u_sort.late_count != '0,
         {u_sort.placed_count, u_sort.discarded_count, u_sort.late_count})

  // ----------------------------------------------------------------
  // Banks
  // ----------------------------------------------------------------

  for (genvar b = 0; b < 8; b++) begin : g_bank
    for (genvar e = 0; e < 4; e++) begin : g_fifo_entry
      `GROUP(u_count, $sformatf("bank_fifo_entry[%0d][%0d]", b, e), 18, core_clk, rst_core_n,
             u_sort.g_bank[b].u_bank.u_fifo.push && u_sort.g_bank[b].u_bank.u_fifo.write_pointer == 2'(e),
             u_sort.g_bank[b].u_bank.u_fifo.entry[e])
    end

    for (genvar k = 0; k < 3; k++) begin : g_move
      for (genvar e = 0; e < 2; e++) begin : g_entry
        `GROUP(u_count, $sformatf("bank_move_entry[%0d][%0d][%0d]", b, k, e), 16, core_clk, rst_core_n,
               u_sort.g_bank[b].u_bank.g_move[k].u_move.push
               && u_sort.g_bank[b].u_bank.g_move[k].u_move.write_pointer == 1'(e),
               u_sort.g_bank[b].u_bank.g_move[k].u_move.entry[e])
      end
    end

    `GROUP(u_clear, $sformatf("bank_clear[%0d]", b), 17, core_clk, rst_core_n,
           u_sort.clear_active || u_sort.clear_tail || !u_seq.settle_count[1],
           {u_sort.g_bank[b].u_bank.clear_now, u_sort.g_bank[b].u_bank.clear_addr_now,
            u_sort.g_bank[b].u_bank.boundary_now})

    for (genvar p = 0; p < 8; p++) begin : g_parity
      `GROUP(u_count, $sformatf("bank_parity_pair[%0d][%0d]", b, p), 8, core_clk, rst_core_n,
             u_sort.g_bank[b].u_bank.clear_now
             || (u_sort.g_bank[b].u_bank.w_valid && u_sort.g_bank[b].u_bank.w_addr[7:5] == 3'(p)),
             {u_sort.g_bank[b].u_bank.parity_table[2 * p], u_sort.g_bank[b].u_bank.parity_table[2 * p + 1]})
    end

    `GROUP(u_return_word, $sformatf("bank_return_word[%0d]", b), 32, core_clk, rst_core_n,
           u_sort.g_bank[b].u_bank.m_valid && u_sort.g_bank[b].u_bank.m_seq,
           u_sort.g_bank[b].u_bank.w_return_word)

    `GROUP(u_counts, $sformatf("bank_counts[%0d]", b), 9, core_clk, rst_core_n,
           u_sort.g_bank[b].u_bank.w_valid || u_sort.g_bank[b].u_bank.h0_valid,
           {u_sort.g_bank[b].u_bank.placed_count, u_sort.g_bank[b].u_bank.discarded_count,
            u_sort.g_bank[b].u_bank.late_count})

    // Read-modify-write stages by the bank's busy flag, the fallback for
    // idle power
    logic busy;

    assign busy = u_sort.g_bank[b].u_bank.fifo_valid || (|u_sort.g_bank[b].u_bank.move_valid)
               || u_sort.g_bank[b].u_bank.seq_valid || u_sort.g_bank[b].u_bank.r_valid
               || u_sort.g_bank[b].u_bank.d_valid || u_sort.g_bank[b].u_bank.m_valid
               || u_sort.g_bank[b].u_bank.w_valid || u_sort.g_bank[b].u_bank.h0_valid
               || u_sort.g_bank[b].u_bank.clear_now;

    `ALTERNATIVE(u_stage_r, $sformatf("bank_stage_r_busy[%0d]", b), 27, core_clk, rst_core_n, busy,
                 {u_sort.g_bank[b].u_bank.r_valid, u_sort.g_bank[b].u_bank.r_seq,
                  u_sort.g_bank[b].u_bank.r_clear_only, u_sort.g_bank[b].u_bank.r_slot,
                  u_sort.g_bank[b].u_bank.r_index, u_sort.g_bank[b].u_bank.r_mask,
                  u_sort.g_bank[b].u_bank.r_budget, u_sort.g_bank[b].u_bank.r_lower,
                  u_sort.g_bank[b].u_bank.r_upper, u_sort.g_bank[b].u_bank.r_adj_word})

    `ALTERNATIVE(u_stage_d, $sformatf("bank_stage_d_busy[%0d]", b), 27, core_clk, rst_core_n, busy,
                 {u_sort.g_bank[b].u_bank.d_valid, u_sort.g_bank[b].u_bank.d_seq,
                  u_sort.g_bank[b].u_bank.d_clear_only, u_sort.g_bank[b].u_bank.d_slot,
                  u_sort.g_bank[b].u_bank.d_index, u_sort.g_bank[b].u_bank.d_mask,
                  u_sort.g_bank[b].u_bank.d_budget, u_sort.g_bank[b].u_bank.d_lower,
                  u_sort.g_bank[b].u_bank.d_upper, u_sort.g_bank[b].u_bank.d_adj_word})

    `ALTERNATIVE(u_stage_m, $sformatf("bank_stage_m_busy[%0d]", b), 63, core_clk, rst_core_n, busy,
                 {u_sort.g_bank[b].u_bank.m_valid, u_sort.g_bank[b].u_bank.m_seq,
                  u_sort.g_bank[b].u_bank.m_clear_only, u_sort.g_bank[b].u_bank.m_slot,
                  u_sort.g_bank[b].u_bank.m_index, u_sort.g_bank[b].u_bank.m_mask,
                  u_sort.g_bank[b].u_bank.m_budget, u_sort.g_bank[b].u_bank.m_lower,
                  u_sort.g_bank[b].u_bank.m_upper, u_sort.g_bank[b].u_bank.m_read_word,
                  u_sort.g_bank[b].u_bank.m_read_bit0, u_sort.g_bank[b].u_bank.m_read_bit31,
                  u_sort.g_bank[b].u_bank.m_own_hit, u_sort.g_bank[b].u_bank.m_adj_hit})

    `ALTERNATIVE(u_stage_w, $sformatf("bank_stage_w_busy[%0d]", b), 108, core_clk, rst_core_n, busy,
                 {u_sort.g_bank[b].u_bank.w_valid, u_sort.g_bank[b].u_bank.w_seq,
                  u_sort.g_bank[b].u_bank.w_read, u_sort.g_bank[b].u_bank.w_addr,
                  u_sort.g_bank[b].u_bank.w_data, u_sort.g_bank[b].u_bank.w_write_mask,
                  u_sort.g_bank[b].u_bank.w_accepted, u_sort.g_bank[b].u_bank.w_refused,
                  u_sort.g_bank[b].u_bank.w_late, u_sort.g_bank[b].u_bank.w_last_chance,
                  u_sort.g_bank[b].u_bank.w_reserved, u_sort.g_bank[b].u_bank.w_toggle,
                  u_sort.g_bank[b].u_bank.ring_out_mask, u_sort.g_bank[b].u_bank.ring_out_level,
                  u_sort.g_bank[b].u_bank.ring_out_index, u_sort.g_bank[b].u_bank.ring_out_slot})

    `ALTERNATIVE(u_history, $sformatf("bank_history_busy[%0d]", b), 73, core_clk, rst_core_n, busy,
                 {u_sort.g_bank[b].u_bank.h0_valid, u_sort.g_bank[b].u_bank.h0_addr,
                  u_sort.g_bank[b].u_bank.h0_data, u_sort.g_bank[b].u_bank.h1_data})
  end

  // ----------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------

  `ifdef ENABLE_PROBE_BAD
  `GROUP(u_seq_slots, "seq_slots", 30, core_clk, rst_core_n,
         u_seq.start, {u_seq.fire_slot, u_seq.closed_slot, u_seq.stream_slot})
  `else
  `GROUP(u_seq_slots, "seq_slots", 30, core_clk, rst_core_n,
         u_seq.hold || u_seq.start || u_seq.abandon, {u_seq.fire_slot, u_seq.closed_slot, u_seq.stream_slot})
  `endif

  for (genvar j = 0; j < 4; j++) begin : g_word_buffer
    `GROUP(u_count, $sformatf("seq_word_buffer[%0d]", j), 32, core_clk, rst_core_n,
           (j < 2 && u_seq.start) || (u_seq.return_stream && u_seq.return_word[1:0] == 2'(j)),
           u_seq.word_buffer[j])
  end

  // Loads on stage_now change nothing once streaming has ended and the
  // staged byte is 0.
  `GROUP(u_seq_serializer, "seq_serializer", 16, core_clk, rst_core_n,
         u_seq.hold || u_seq.start
         || (u_seq.stage_now && (u_seq.streaming || u_seq.stage_frame || u_seq.stage_data != 8'd0)),
         {u_seq.streaming, u_seq.byte_count, u_seq.stage_data, u_seq.stage_frame})

  `GROUP(u_seq_serializer_phase, "seq_serializer_phase", 16, core_clk, rst_core_n,
         u_seq.hold || u_seq.start || u_seq.stage_now,
         {u_seq.streaming, u_seq.byte_count, u_seq.stage_data, u_seq.stage_frame})

  `GROUP(u_seq_stream, "seq_stream", 14, core_clk, rst_core_n,
         u_seq.hold || u_seq.start || u_seq.check_valid || u_seq.issue_stream || u_seq.return_stream,
         {u_seq.stream_open, u_seq.read_word, u_seq.return_word, u_seq.stream_pending})

  for (genvar j = 0; j < 2; j++) begin : g_prefetch_word
    `GROUP(u_count, $sformatf("seq_prefetch_word[%0d]", j), 32, core_clk, rst_core_n,
           u_seq.return_prefetch && !u_seq.prefetch_stale && u_seq.prefetch_returned[0] == 1'(j),
           u_seq.prefetch_word[j])
  end

  `GROUP(u_seq_wipe, "seq_wipe", 21, core_clk, rst_core_n,
         u_seq.hold || (u_seq.abandon && !u_seq.wipe_active) || u_seq.issue_wipe,
         {u_seq.wipe_active, u_seq.wipe_slot, u_seq.wipe_word})

  `GROUP(u_seq_request, "seq_request", 11, core_clk, rst_core_n,
         u_seq.issue_stream || u_seq.issue_prefetch || u_seq.issue_wipe, {u_seq.seq_bank, u_seq.seq_addr})

  `GROUP(u_seq_returns, "seq_returns", 37, core_clk, rst_core_n,
         u_seq.seq_rvalid || u_seq.return_valid,
         {u_seq.return_valid, u_seq.return_data, u_seq.return_prediction})

  `GROUP(u_seq_clear_slot, "seq_clear_slot", 16, core_clk, rst_core_n,
         u_seq.hold || u_seq.check_valid || u_seq.wipe_retire, u_seq.clear_slot)

  // ----------------------------------------------------------------
  // Registers, core clock
  // ----------------------------------------------------------------

  `GROUP(u_regs_access_in, "regs_access_in", 15, core_clk, rst_core_n,
         u_regs.access_state == 2'd0 && u_regs.request_seen != u_regs.ack_toggle && u_regs.core_run,
         {u_regs.access_addr, u_regs.access_wdata, u_regs.access_write})

  `GROUP(u_regs_access_out, "regs_access_out", 9, core_clk, rst_xcore_n,
         u_regs.access_run || u_regs.access_refused, {u_regs.core_rdata, u_regs.core_error})

  `GROUP(u_regs_config, "regs_config", 30, core_clk, rst_core_n,
         u_regs.access_store,
         {u_regs.print_enable, u_regs.tol, u_regs.tilt, u_regs.cal_index, u_regs.parity_group})

  `ifdef ENABLE_PROBE_BAD
  `GROUP(u_regs_cal_bytes, "regs_cal_bytes", 16, core_clk, rst_core_n,
         u_regs.access_store, {u_regs.cal_lo, u_regs.cal_hi})
  `else
  `GROUP(u_regs_cal_bytes, "regs_cal_bytes", 16, core_clk, rst_core_n,
         u_regs.access_store || u_regs.cal_read_done, {u_regs.cal_lo, u_regs.cal_hi})
  `endif

  `GROUP(u_regs_event_inputs, "regs_event_inputs", 42, core_clk, rst_core_n,
         u_regs.requested_count != '0 || u_regs.dead_count != '0 || u_regs.late_map_count != '0
         || u_regs.placed_count != '0 || u_regs.discarded_count != '0 || u_regs.late_bank_count != '0
         || u_regs.overrun || u_regs.parity_error || u_regs.bad_record
         || {u_regs.requested_in, u_regs.dead_in, u_regs.late_map_in, u_regs.placed_in,
             u_regs.discarded_in, u_regs.late_bank_in, u_regs.overrun_in, u_regs.parity_error_in,
             u_regs.bad_record_in} != '0,
         {u_regs.requested_in, u_regs.dead_in, u_regs.late_map_in, u_regs.placed_in,
          u_regs.discarded_in, u_regs.late_bank_in, u_regs.overrun_in, u_regs.parity_error_in,
          u_regs.bad_record_in})

  for (genvar i = 0; i < 8; i++) begin : g_counter
    `GROUP(u_count, $sformatf("regs_counter[%0d]", i), 24, core_clk, rst_core_n,
           u_regs.increment[i] != '0 || u_regs.counter_clear, u_regs.counter[i])
  end

  `ifdef ENABLE_PROBE_BAD
  `GROUP(u_regs_counter_high, "regs_counter_high", 16, core_clk, rst_core_n,
         u_regs.counter_snapshot, u_regs.counter_high)
  `else
  `GROUP(u_regs_counter_high, "regs_counter_high", 16, core_clk, rst_core_n,
         u_regs.counter_clear || u_regs.counter_snapshot, u_regs.counter_high)
  `endif

  `GROUP(u_regs_irq, "regs_irq", 14, core_clk, rst_core_n,
         u_regs.access_store || u_regs.irq_event != '0, {u_regs.irq_status, u_regs.irq_enable})

  // ----------------------------------------------------------------
  // Registers, APB clock
  // ----------------------------------------------------------------

  `GROUP(u_apb_request, "apb_request", 15, apb_clk, rst_xapb_n,
         u_regs.request_load,
         {u_regs.request_addr, u_regs.request_wdata, u_regs.request_write})

  // Exact enable, which takes psel from its pin
  `GROUP(u_apb_slave, "apb_slave", 15, apb_clk, rst_apb_n,
         u_regs.psel || u_regs.slave_state != 3'd0,
         {u_regs.slave_state, u_regs.core_wait, u_regs.pready, u_regs.pslverr, u_regs.prdata})

  // gpio_write widened over the bus pins to the DONE state
  `GROUP(u_apb_gpio, "apb_gpio", 24, apb_clk, rst_apb_n,
         u_regs.slave_state == 3'd4, {u_regs.gpio_out, u_regs.gpio_oe})

  // ----------------------------------------------------------------
  // MBIST
  // ----------------------------------------------------------------

  // The image clear covers the reset values of cal_window and expect_1,
  // which differ from what the first edges after reset load, and the
  // edge that drops finished.
  `ifdef ENABLE_PROBE_BAD
  `GROUP(u_bist_control, "bist_control", 32, core_clk, rst_core_n,
         u_bist.running,
         {u_bist.sweeping, u_bist.element, u_bist.address, u_bist.second, u_bist.a_men, u_bist.a_wen,
          u_bist.a_ren, u_bist.data_value, u_bist.cal_window, u_bist.read_1, u_bist.read_2,
          u_bist.expect_1, u_bist.expect_2, u_bist.cal_1, u_bist.cal_2, u_bist.running, u_bist.done,
          u_bist.fail, u_bist.fail_index, u_bist.finished})
  `else
  `GROUP(u_bist_control, "bist_control", 32, core_clk, rst_core_n,
         u_bist.start || u_bist.running || clearing,
         {u_bist.sweeping, u_bist.element, u_bist.address, u_bist.second, u_bist.a_men, u_bist.a_wen,
          u_bist.a_ren, u_bist.data_value, u_bist.cal_window, u_bist.read_1, u_bist.read_2,
          u_bist.expect_1, u_bist.expect_2, u_bist.cal_1, u_bist.cal_2, u_bist.running, u_bist.done,
          u_bist.fail, u_bist.fail_index, u_bist.finished})
  `endif

  // A bank's port A is read while r_valid is high and port B only
  // where no stall follows, so a read in the last cycle left d_valid or
  // r_valid set.
  for (genvar b = 0; b < 8; b++) begin : g_bist_bank
    `GROUP(u_count, $sformatf("bist_bank_words[%0d]", b), 64, core_clk, rst_core_n,
           u_sort.g_bank[b].u_bank.r_valid || u_sort.g_bank[b].u_bank.d_valid || u_bist.read_1 || reset_clear,
           {u_bist.bank_a_word[b], u_bist.bank_b_word[b]})
  end

  `GROUP(u_bist_cal_words, "bist_cal_words", 128, core_clk, rst_core_n,
         u_map.b_valid || u_map.cal_read || u_bist.read_1 || reset_clear,
         {u_bist.cal_lo_word, u_bist.cal_hi_word})

  `GROUP(u_bist_queue_word, "bist_queue_word", 64, core_clk, rst_core_n,
         u_queue.issued_valid || u_bist.read_1 || reset_clear, u_bist.queue_word)

  // Read data registers enabled only while MBIST runs
  `ALTERNATIVE(u_bist_words_run, "bist_words_run", 704, core_clk, rst_core_n,
               u_bist.start || u_bist.running,
               {u_bist.bank_a_word, u_bist.bank_b_word, u_bist.cal_lo_word, u_bist.cal_hi_word,
                u_bist.queue_word})

  // ----------------------------------------------------------------
  // Gates held open in the gating proof
  // ----------------------------------------------------------------

  // These rows take each gate's own enable net from the RTL. A gate in
  // the simulation passes no edge while its enable is low, which would
  // leave these rows nothing to find, so the gates are forced open and
  // their registers load on every edge, as in the ungated RTL. A load
  // that would change a register while its gate is closed then shows.
  for (genvar b = 0; b < 8; b++) begin : g_open_bank
    initial begin
      force u_bist.g_bank_word[b].u_cg_bank.gclk    = u_bist.g_bank_word[b].u_cg_bank.clk;
      force u_sort.g_bank[b].u_bank.u_cg_copy.gclk  = u_sort.g_bank[b].u_bank.u_cg_copy.clk;
      force u_sort.g_bank[b].u_bank.u_cg_count.gclk = u_sort.g_bank[b].u_bank.u_cg_count.clk;
      force u_sort.g_bank[b].u_bank.u_cg_stage.gclk = u_sort.g_bank[b].u_bank.u_cg_stage.clk;
    end
  end

  initial begin
    force u_bist.u_cg_cal.gclk      = u_bist.u_cg_cal.clk;
    force u_bist.u_cg_queue.gclk    = u_bist.u_cg_queue.clk;
    force u_sort.u_cg_boundary.gclk = u_sort.u_cg_boundary.clk;
    force u_sort.u_cg_return.gclk   = u_sort.u_cg_return.clk;
    force u_sort.u_cg_count.gclk    = u_sort.u_cg_count.clk;
  end

  // MBIST words
  for (genvar b = 0; b < 8; b++) begin : g_gate_bist_bank
    `GROUP(u_count, $sformatf("gate_bist_bank_word[%0d]", b), 64, core_clk, rst_core_n,
           u_bist.bank_enable[b], {u_bist.bank_a_word[b], u_bist.bank_b_word[b]})
  end

  `GROUP(u_gate_bist_cal, "gate_bist_cal_word", 128, core_clk, rst_core_n,
         u_bist.cal_enable, {u_bist.cal_lo_word, u_bist.cal_hi_word})

  `GROUP(u_gate_bist_queue, "gate_bist_queue_word", 64, core_clk, rst_core_n,
         u_bist.queue_enable, u_bist.queue_word)

  // Sorter
  `GROUP(u_gate_sort_boundary, "gate_sort_boundary", 8, core_clk, rst_core_n,
         u_sort.boundary_enable, u_sort.boundary)

  `GROUP(u_gate_sort_return, "gate_sort_return", 37, core_clk, rst_core_n,
         u_sort.return_enable, {u_sort.seq_rvalid, u_sort.seq_rdata, u_sort.seq_rparity})

  `GROUP(u_gate_sort_count, "gate_sort_count", 27, core_clk, rst_core_n,
         u_sort.count_enable, {u_sort.placed_count, u_sort.discarded_count, u_sort.late_count})

  // Banks
  for (genvar b = 0; b < 8; b++) begin : g_gate_bank
    `GROUP(u_copy, $sformatf("gate_bank_copy[%0d]", b), 17, core_clk, rst_core_n,
           u_sort.g_bank[b].u_bank.copy_enable,
           {u_sort.g_bank[b].u_bank.clear_now, u_sort.g_bank[b].u_bank.clear_addr_now,
            u_sort.g_bank[b].u_bank.boundary_now})

    `GROUP(u_count, $sformatf("gate_bank_count[%0d]", b), 9, core_clk, rst_core_n,
           u_sort.g_bank[b].u_bank.count_enable,
           {u_sort.g_bank[b].u_bank.placed_count, u_sort.g_bank[b].u_bank.discarded_count,
            u_sort.g_bank[b].u_bank.late_count})

    `GROUP(u_stage, $sformatf("gate_bank_stage[%0d]", b), 298, core_clk, rst_core_n,
           u_sort.g_bank[b].u_bank.stage_enable,
           {u_sort.g_bank[b].u_bank.r_valid, u_sort.g_bank[b].u_bank.r_seq,
            u_sort.g_bank[b].u_bank.r_clear_only, u_sort.g_bank[b].u_bank.r_slot,
            u_sort.g_bank[b].u_bank.r_index, u_sort.g_bank[b].u_bank.r_mask,
            u_sort.g_bank[b].u_bank.r_budget, u_sort.g_bank[b].u_bank.r_lower,
            u_sort.g_bank[b].u_bank.r_upper, u_sort.g_bank[b].u_bank.r_adj_word,
            u_sort.g_bank[b].u_bank.d_valid, u_sort.g_bank[b].u_bank.d_seq,
            u_sort.g_bank[b].u_bank.d_clear_only, u_sort.g_bank[b].u_bank.d_slot,
            u_sort.g_bank[b].u_bank.d_index, u_sort.g_bank[b].u_bank.d_mask,
            u_sort.g_bank[b].u_bank.d_budget, u_sort.g_bank[b].u_bank.d_lower,
            u_sort.g_bank[b].u_bank.d_upper, u_sort.g_bank[b].u_bank.d_adj_word,
            u_sort.g_bank[b].u_bank.m_valid, u_sort.g_bank[b].u_bank.m_own_hit,
            u_sort.g_bank[b].u_bank.m_adj_hit, u_sort.g_bank[b].u_bank.m_seq,
            u_sort.g_bank[b].u_bank.m_clear_only, u_sort.g_bank[b].u_bank.m_slot,
            u_sort.g_bank[b].u_bank.m_index, u_sort.g_bank[b].u_bank.m_mask,
            u_sort.g_bank[b].u_bank.m_budget, u_sort.g_bank[b].u_bank.m_lower,
            u_sort.g_bank[b].u_bank.m_upper, u_sort.g_bank[b].u_bank.m_read_word,
            u_sort.g_bank[b].u_bank.m_read_bit0, u_sort.g_bank[b].u_bank.m_read_bit31,
            u_sort.g_bank[b].u_bank.w_valid, u_sort.g_bank[b].u_bank.ring_out_mask,
            u_sort.g_bank[b].u_bank.w_seq, u_sort.g_bank[b].u_bank.w_read,
            u_sort.g_bank[b].u_bank.w_addr, u_sort.g_bank[b].u_bank.w_data,
            u_sort.g_bank[b].u_bank.w_write_mask, u_sort.g_bank[b].u_bank.w_accepted,
            u_sort.g_bank[b].u_bank.w_refused, u_sort.g_bank[b].u_bank.w_late,
            u_sort.g_bank[b].u_bank.w_last_chance, u_sort.g_bank[b].u_bank.w_reserved,
            u_sort.g_bank[b].u_bank.w_toggle, u_sort.g_bank[b].u_bank.ring_out_level,
            u_sort.g_bank[b].u_bank.ring_out_index, u_sort.g_bank[b].u_bank.ring_out_slot,
            u_sort.g_bank[b].u_bank.h0_valid, u_sort.g_bank[b].u_bank.h0_addr,
            u_sort.g_bank[b].u_bank.h0_data, u_sort.g_bank[b].u_bank.h1_data})
  end

endmodule

bind chicory_core enable_probe u_enable_probe (
  .core_clk    (core_clk),
  .link_in_clk (link_in_clk),
  .apb_clk     (apb_clk),
  .rst_core_n  (rst_core_n),
  .rst_xcore_n (rst_xcore_n),
  .rst_rx_n    (rst_rx_n),
  .rst_apb_n   (rst_apb_n),
  .rst_xapb_n  (rst_xapb_n),
  .scan_en     (scan_en),
  .reset_clear (reset_clear),
  .clearing    (clearing)
);

`default_nettype wire
