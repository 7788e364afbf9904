// ----------------------------------------------------------------
// bucket_sort.sv
// Lane-to-bank crossbar and the eight image banks
// ----------------------------------------------------------------

module bucket_sort #(
  parameter int LANES = 8
) (
  input  logic                     core_clk,
  input  logic                     rst_core_n,
  input  logic                     drop_valid,
  output logic                     drop_ready,
  input  logic [8-$clog2(LANES):0] drop_index,
  input  logic [LANES-1:0]         drop_mask,
  input  logic [LANES-1:0][15:0]   drop_slot,
  input  logic [1:0]               drop_budget,
  input  logic [15:0]              fire_slot,
  input  logic                     slot_settled,
  input  logic                     seq_req,
  input  logic                     seq_clear_only,
  input  logic [2:0]               seq_bank,
  input  logic [7:0]               seq_addr,
  output logic                     seq_ack,
  output logic                     seq_rvalid,
  output logic [31:0]              seq_rdata,
  output logic [3:0]               seq_rparity,
  input  logic                     clear_start,
  output logic                     clear_busy,
  input  logic                     parity_inject,
  input  logic [1:0]               parity_group,
  output logic                     parity_armed,
  output logic [8:0]               placed_count,
  output logic [8:0]               discarded_count,
  output logic [8:0]               late_count,
  output logic                     idle,
  input  logic                     bist_en,
  input  logic                     a_bist_men,
  input  logic                     a_bist_wen,
  input  logic                     a_bist_ren,
  input  logic                     b_bist_men,
  input  logic                     b_bist_wen,
  input  logic                     b_bist_ren,
  input  logic [7:0]               a_bist_addr,
  input  logic [7:0]               b_bist_addr,
  input  logic [31:0]              a_bist_din,
  input  logic [31:0]              a_bist_bm,
  input  logic [31:0]              b_bist_din,
  input  logic [31:0]              b_bist_bm,
  output logic [7:0][31:0]         bist_a_dout,
  output logic [7:0][31:0]         bist_b_dout,
  output logic [7:0]               bank_word_load,
  input  logic                     scan_en
);

  localparam int IW = 9 - $clog2(LANES);
  localparam int CW = $clog2(LANES) + 1;

  // ------------------------------------------------------------------
  // Group register and spare
  // ------------------------------------------------------------------

  // The spare entry lets drop_ready come straight from registers
  logic                   group_valid;
  logic [IW-1:0]          group_index;
  logic [LANES-1:0]       group_pending;
  logic [LANES-1:0][7:0]  group_slot;
  logic [1:0]             group_budget;

  logic                   spare_valid;
  logic [IW-1:0]          spare_index;
  logic [LANES-1:0]       spare_mask;
  logic [LANES-1:0][7:0]  spare_slot;
  logic [1:0]             spare_budget;

  logic             drop_take;
  logic             group_done;
  logic             group_free;
  logic [LANES-1:0] lane_go;
  logic             issue;

  assign drop_ready = !spare_valid && !clear_busy;
  assign drop_take  = drop_valid && drop_ready;
  assign group_free = !group_valid || group_done;

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      group_valid   <= 1'b0;
      group_pending <= '0;
      spare_valid   <= 1'b0;
    end else begin
      if (group_free) begin
        group_valid   <= spare_valid || drop_take;
        group_pending <= spare_valid ? spare_mask : drop_mask;
        spare_valid   <= 1'b0;
      end else begin
        if (issue) begin
          group_pending <= group_pending & ~lane_go;
        end
        spare_valid <= spare_valid || drop_take;
      end
    end
  end

  // Operations carry slot bits 7:0 only. Every op in flight lies within
  // 128 slots of the window boundary, so the 8-bit signed difference gives
  // the same result as the 16-bit one.
  logic [LANES-1:0][7:0] drop_slot_low;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      drop_slot_low[j] = drop_slot[j][7:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (group_free) begin
      group_index  <= spare_valid ? spare_index : drop_index;
      group_slot   <= spare_valid ? spare_slot : drop_slot_low;
      group_budget <= spare_valid ? spare_budget : drop_budget;
    end
  end

  // Spare entry
  logic spare_enable;
  logic spare_clk;

  assign spare_enable = drop_take;

  clock_gate u_cg_spare (
    .clk         (core_clk),
    .enable      (spare_enable),
    .test_enable (scan_en),
    .gclk        (spare_clk),
    .reset_n     (1'b1)
  );

  always_ff @(posedge spare_clk) begin
    spare_index  <= drop_index;
    spare_mask   <= drop_mask;
    spare_slot   <= drop_slot_low;
    spare_budget <= drop_budget;
  end

  // ------------------------------------------------------------------
  // Lane to bank issue
  // ------------------------------------------------------------------

  // A lane waits while a lower pending lane holds another word of its bank.
  // Slots of one group lie within the 128-slot window, so equal bank and
  // row mean equal slot.
  logic [LANES-1:0][2:0] lane_bank;
  logic [LANES-1:0]      lane_blocked;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_bank[j]    = group_slot[j][2:0];
      lane_blocked[j] = 1'b0;
      for (int i = 0; i < j; i++) begin
        if (group_pending[i] && group_slot[i][2:0] == group_slot[j][2:0]
            && group_slot[i][6:3] != group_slot[j][6:3]) begin
          lane_blocked[j] = 1'b1;
        end
      end
    end
    lane_go = group_pending & ~lane_blocked;
  end

  logic [7:0][LANES-1:0] bank_lanes;
  logic [7:0][4:0]       bank_slot;
  logic [7:0]            bank_used;
  logic [7:0]            credit_ok;

  // The lowest pending lane of a bank is never blocked, so a bank is used
  // exactly when one of its lanes is pending.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_slot[b] = '0;
      bank_used[b] = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        bank_lanes[b][j] = lane_go[j] && lane_bank[j] == 3'(b);
        if (bank_lanes[b][j]) begin
          bank_slot[b] = bank_slot[b] | group_slot[j][7:3];
        end
        if (group_pending[j] && lane_bank[j] == 3'(b)) begin
          bank_used[b] = 1'b1;
        end
      end
    end
  end

  // The group issues only while it holds a credit for every bank it uses
  assign issue      = group_valid && ((bank_used & ~credit_ok) == 8'd0);
  assign group_done = issue && (group_pending & lane_blocked) == '0;

  // Crossbar source registers
  logic [7:0]            xbar_valid;
  logic [7:0][4:0]       xbar_slot;
  logic [7:0][LANES-1:0] xbar_mask;
  logic [IW-1:0]         xbar_index;
  logic [1:0]            xbar_budget;

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      xbar_valid <= '0;
    end else begin
      xbar_valid <= issue ? bank_used : 8'd0;
    end
  end

  // Data registers load every cycle because xbar_valid qualifies them
  always_ff @(posedge core_clk) begin
    xbar_slot   <= bank_slot;
    xbar_mask   <= bank_lanes;
    xbar_index  <= group_index;
    xbar_budget <= group_budget;
  end

  // Credits, four per bank FIFO
  logic [7:0]      credit_return;
  logic [7:0]      bank_credit;
  logic [7:0][2:0] credit_count;

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      credit_return <= '0;
      for (int b = 0; b < 8; b++) begin
        credit_count[b] <= 3'd4;
      end
    end else begin
      credit_return <= bank_credit;
      for (int b = 0; b < 8; b++) begin
        credit_count[b] <= credit_count[b] - 3'(issue && bank_used[b]) + 3'(credit_return[b]);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      credit_ok[b] = credit_count[b] != 3'd0 || credit_return[b];
    end
  end

  // ------------------------------------------------------------------
  // Sequencer queue, two entries
  // ------------------------------------------------------------------

  logic        seq_head_valid;
  logic        seq_head_clear_only;
  logic [2:0]  seq_head_bank;
  logic [7:0]  seq_head_addr;
  logic        seq_tail_valid;
  logic        seq_tail_clear_only;
  logic [2:0]  seq_tail_bank;
  logic [7:0]  seq_tail_addr;
  logic [7:0]  bank_seq_take;
  logic        seq_push;
  logic        seq_pop;

  assign seq_ack  = seq_req && !seq_tail_valid;
  assign seq_push = seq_ack;
  assign seq_pop  = |bank_seq_take;

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      seq_head_valid <= 1'b0;
      seq_tail_valid <= 1'b0;
    end else begin
      if (seq_pop) begin
        seq_head_valid <= seq_tail_valid || seq_push;
        seq_tail_valid <= seq_tail_valid && seq_push;
      end else if (seq_push) begin
        seq_head_valid <= 1'b1;
        seq_tail_valid <= seq_head_valid;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (seq_pop ? seq_tail_valid : !seq_head_valid) begin
      seq_head_clear_only <= seq_pop ? seq_tail_clear_only : seq_clear_only;
      seq_head_bank       <= seq_pop ? seq_tail_bank : seq_bank;
      seq_head_addr       <= seq_pop ? seq_tail_addr : seq_addr;
    end else if (seq_pop) begin
      seq_head_clear_only <= seq_clear_only;
      seq_head_bank       <= seq_bank;
      seq_head_addr       <= seq_addr;
    end
  end

  // The tail gate leaves seq_pop out, because it comes from the banks'
  // stage-M hit. A push never meets a pop with the tail valid.
  logic tail_enable;
  logic tail_clk;

  assign tail_enable = seq_push && seq_head_valid;

  clock_gate u_cg_tail (
    .clk         (core_clk),
    .enable      (tail_enable),
    .test_enable (scan_en),
    .gclk        (tail_clk),
    .reset_n     (1'b1)
  );

  always_ff @(posedge tail_clk) begin
    if (seq_push && (seq_pop ? seq_tail_valid : seq_head_valid)) begin
      seq_tail_clear_only <= seq_clear_only;
      seq_tail_bank       <= seq_bank;
      seq_tail_addr       <= seq_addr;
    end
  end

  // ------------------------------------------------------------------
  // Window boundary and image clear
  // ------------------------------------------------------------------

  logic [7:0] boundary;

  // fire_slot moves only on the edges that clear the sequencer's settle
  // count, so !slot_settled covers its copy one edge later.
  logic boundary_enable;
  logic boundary_clk;

  assign boundary_enable = !slot_settled;

  clock_gate u_cg_boundary (
    .clk         (core_clk),
    .enable      (boundary_enable),
    .test_enable (scan_en),
    .gclk        (boundary_clk),
    .reset_n     (rst_core_n)
  );

  always_ff @(posedge boundary_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      boundary <= 8'd2;
    end else begin
      boundary <= fire_slot[7:0] + 8'd2;
    end
  end

  logic       clear_active;
  logic       clear_tail;
  logic [7:0] clear_addr;

  logic clear_enable;
  logic clear_clk;

  assign clear_enable = clear_start || clear_active || clear_tail;

  clock_gate u_cg_clear (
    .clk         (core_clk),
    .enable      (clear_enable),
    .test_enable (scan_en),
    .gclk        (clear_clk),
    .reset_n     (rst_core_n)
  );

  always_ff @(posedge clear_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      clear_active <= 1'b0;
      clear_tail   <= 1'b0;
      clear_addr   <= '0;
    end else begin
      clear_tail <= clear_active;
      if (clear_start) begin
        clear_active <= 1'b1;
        clear_addr   <= '0;
      end else if (clear_active) begin
        clear_active <= clear_addr != 8'd255;
        clear_addr   <= clear_addr + 8'd1;
      end
    end
  end

  assign clear_busy = clear_active || clear_tail;

  // ------------------------------------------------------------------
  // Parity injection
  // ------------------------------------------------------------------

  // Only the lowest bank that places a drop in the cycle takes the inversion
  logic       inject_armed;
  logic [1:0] inject_group;
  logic [7:0] bank_placing;
  logic [7:0] inject_grant;

  always_comb begin
    inject_grant = '0;
    for (int b = 7; b >= 0; b--) begin
      if (bank_placing[b]) begin
        inject_grant    = '0;
        inject_grant[b] = inject_armed;
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      inject_armed <= 1'b0;
      inject_group <= '0;
    end else if (parity_inject) begin
      inject_armed <= 1'b1;
      inject_group <= parity_group;
    end else if (inject_grant != 8'd0) begin
      inject_armed <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------------

  logic [7:0][LANES-1:0] ring_mask;
  logic [7:0][1:0]       ring_level;
  logic [7:0][4:0]       ring_slot;
  logic [7:0][IW-1:0]    ring_index;
  logic [7:0][2:0]       ring_pop;
  logic [7:0]            bank_ret_valid;
  logic [7:0][31:0]      bank_ret_data;
  logic [7:0][3:0]       bank_ret_parity;
  logic [7:0][CW-1:0]    bank_placed;
  logic [7:0][CW-1:0]    bank_discarded;
  logic [7:0][CW-1:0]    bank_late;
  logic [7:0]            bank_h0_valid;
  logic [7:0]            bank_busy;

  for (genvar i = 0; i < 8; i++) begin : g_bank
    localparam int PREVIOUS = (i + 7) % 8;
    localparam int NEXT     = (i + 1) % 8;

    bank_rmw #(
      .LANES (LANES),
      .BANK  (i)
    ) u_bank (
      .clk             (core_clk),
      .rst_n           (rst_core_n),
      .in_valid        (xbar_valid[i]),
      .in_slot         (xbar_slot[i]),
      .in_index        (xbar_index),
      .in_mask         (xbar_mask[i]),
      .in_budget       (xbar_budget),
      .credit          (bank_credit[i]),
      .seq_valid       (seq_head_valid && seq_head_bank == 3'(i)),
      .seq_clear_only  (seq_head_clear_only),
      .seq_addr        (seq_head_addr),
      .seq_take        (bank_seq_take[i]),
      .ret_valid       (bank_ret_valid[i]),
      .ret_data        (bank_ret_data[i]),
      .ret_parity      (bank_ret_parity[i]),
      .boundary        (boundary),
      .slot_settled    (slot_settled),
      .ring_in_mask    (ring_mask[PREVIOUS]),
      .ring_in_level   (ring_level[PREVIOUS]),
      .ring_in_slot    (ring_slot[PREVIOUS]),
      .ring_in_index   (ring_index[PREVIOUS]),
      .ring_in_pop     (ring_pop[i]),
      .ring_out_mask   (ring_mask[i]),
      .ring_out_level  (ring_level[i]),
      .ring_out_slot   (ring_slot[i]),
      .ring_out_index  (ring_index[i]),
      .ring_out_pop    (ring_pop[NEXT]),
      .clear_write     (clear_active),
      .clear_addr      (clear_addr),
      .clear_tail      (clear_tail),
      .parity_invert   (inject_grant[i] ? 4'(1 << inject_group) : 4'd0),
      .placing         (bank_placing[i]),
      .placed_count    (bank_placed[i]),
      .discarded_count (bank_discarded[i]),
      .late_count      (bank_late[i]),
      .h0_valid        (bank_h0_valid[i]),
      .busy            (bank_busy[i]),
      .bist_en         (bist_en),
      .a_bist_men      (a_bist_men),
      .a_bist_wen      (a_bist_wen),
      .a_bist_ren      (a_bist_ren),
      .b_bist_men      (b_bist_men),
      .b_bist_wen      (b_bist_wen),
      .b_bist_ren      (b_bist_ren),
      .a_bist_addr     (a_bist_addr),
      .b_bist_addr     (b_bist_addr),
      .a_bist_din      (a_bist_din),
      .a_bist_bm       (a_bist_bm),
      .b_bist_din      (b_bist_din),
      .b_bist_bm       (b_bist_bm),
      .bist_a_dout     (bist_a_dout[i]),
      .bist_b_dout     (bist_b_dout[i]),
      .word_load       (bank_word_load[i]),
      .scan_en         (scan_en)
    );
  end

  // ------------------------------------------------------------------
  // Returns, counts and idle
  // ------------------------------------------------------------------

  logic [31:0] ret_data_any;
  logic [3:0]  ret_parity_any;
  logic [8:0]  placed_sum;
  logic [8:0]  discarded_sum;
  logic [8:0]  late_sum;

  always_comb begin
    ret_data_any   = '0;
    ret_parity_any = '0;
    placed_sum     = '0;
    discarded_sum  = '0;
    late_sum       = '0;
    for (int b = 0; b < 8; b++) begin
      ret_data_any   = ret_data_any | bank_ret_data[b];
      ret_parity_any = ret_parity_any | bank_ret_parity[b];
      placed_sum     = placed_sum + 9'(bank_placed[b]);
      discarded_sum  = discarded_sum + 9'(bank_discarded[b]);
      late_sum       = late_sum + 9'(bank_late[b]);
    end
  end

  // Returns
  logic return_enable;
  logic return_clk;

  assign return_enable = seq_rvalid || (|bank_ret_valid);

  clock_gate u_cg_return (
    .clk         (core_clk),
    .enable      (return_enable),
    .test_enable (scan_en),
    .gclk        (return_clk),
    .reset_n     (rst_core_n)
  );

  always_ff @(posedge return_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      seq_rvalid  <= 1'b0;
      seq_rdata   <= '0;
      seq_rparity <= '0;
    end else begin
      seq_rvalid  <= |bank_ret_valid;
      seq_rdata   <= ret_data_any;
      seq_rparity <= ret_parity_any;
    end
  end

  // Counts. A bank's counts are non-zero only in the cycle after its W,
  // while its h0_valid is high.
  logic count_enable;
  logic count_clk;

  assign count_enable = (|bank_h0_valid) || placed_count != '0 || discarded_count != '0
                     || late_count != '0;

  clock_gate u_cg_count (
    .clk         (core_clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gclk        (count_clk),
    .reset_n     (rst_core_n)
  );

  always_ff @(posedge count_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      placed_count    <= '0;
      discarded_count <= '0;
      late_count      <= '0;
    end else begin
      placed_count    <= placed_sum;
      discarded_count <= discarded_sum;
      late_count      <= late_sum;
    end
  end

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !(drop_take || group_valid || spare_valid || (|xbar_valid)
                || (|bank_busy) || seq_head_valid || clear_busy);
    end
  end

  assign parity_armed = inject_armed;

endmodule
