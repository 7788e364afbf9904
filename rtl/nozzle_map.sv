// ----------------------------------------------------------------
// nozzle_map.sv
// Drop slots from tilt and nozzle calibration
// ----------------------------------------------------------------

module nozzle_map #(
  parameter int LANES = 8
) (
  input  logic                           core_clk,
  input  logic                           rst_core_n,
  input  logic                           grp_valid,
  output logic                           grp_ready,
  input  logic [15:0]                    grp_slot,
  input  logic [8-$clog2(LANES):0]       grp_index,
  input  logic [LANES-1:0]               grp_mask,
  input  logic [15:0]                    tilt,
  input  logic [1:0]                     tol,
  input  logic [15:0]                    fire_slot,
  input  logic [15:0]                    clear_slot,
  output logic                           drop_valid,
  input  logic                           drop_ready,
  output logic [8-$clog2(LANES):0]       drop_index,
  output logic [LANES-1:0]               drop_mask,
  output logic [LANES-1:0][15:0]         drop_slot,
  output logic [1:0]                     drop_budget,
  output logic [$clog2(LANES):0]         dead_count,
  output logic [$clog2(LANES):0]         late_count,
  input  logic                           cal_req,
  input  logic                           cal_write,
  input  logic [8:0]                     cal_index,
  input  logic [7:0]                     cal_wdata_lo,
  input  logic [7:0]                     cal_wdata_hi,
  output logic                           cal_ack,
  output logic [7:0]                     cal_rdata_lo,
  output logic [7:0]                     cal_rdata_hi,
  input  logic                           bist_en,
  input  logic                           bist_men,
  input  logic                           bist_wen,
  input  logic                           bist_ren,
  input  logic [5:0]                     bist_addr,
  input  logic [63:0]                    bist_din,
  input  logic [63:0]                    bist_bm,
  output logic [63:0]                    bist_dout_lo,
  output logic [63:0]                    bist_dout_hi,
  output logic                           cal_word_load,
  input  logic                           scan_en
);

  localparam int LB = $clog2(LANES);
  localparam int IW = 9 - LB;
  localparam int CW = LB + 1;

  typedef struct packed {
    logic [15:0]      slot;
    logic [IW-1:0]    index;
    logic [LANES-1:0] mask;
  } group_t;

  typedef logic [LANES-1:0][15:0] slots_t;

  function automatic logic [CW-1:0] ones(input logic [LANES-1:0] mask);
    logic [CW-1:0] count;
    count = '0;
    for (int i = 0; i < LANES; i++) begin
      count = count + CW'(mask[i]);
    end
    return count;
  endfunction

  // Nozzle bits 2:0 of a lane, which select its byte of the calibration word
  function automatic logic [2:0] nozzle_low(input logic [IW-1:0] index, input int lane);
    logic [8:0] nozzle;
    nozzle = {index, LB'(lane)};
    return nozzle[2:0];
  endfunction

  function automatic logic [5:0] word_address(input logic [IW-1:0] index);
    logic [8:0] nozzle;
    nozzle = {index, {LB{1'b0}}};
    return nozzle[8:3];
  endfunction

  // ----------------------------------------------------------------
  // Input skid, stage A
  // ----------------------------------------------------------------

  // Two entries keep grp_ready a register
  group_t     skid_head;
  group_t     skid_tail;
  logic [1:0] skid_count;
  group_t     incoming;
  logic       push;
  logic       pop;
  logic       front_move;

  assign incoming  = '{slot: grp_slot, index: grp_index, mask: grp_mask};
  assign grp_ready = !skid_count[1];
  assign push      = grp_valid && grp_ready;
  assign pop       = front_move && (skid_count != 2'd0);

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count + 2'(push) - 2'(pop);
    end
  end

  // head entry
  logic skid_head_enable;
  logic skid_head_clk;

  assign skid_head_enable = pop || (push && (skid_count == 2'd0));

  clock_gate u_cg_skid_head (
    .clk         (core_clk),
    .enable      (skid_head_enable),
    .test_enable (scan_en),
    .gclk        (skid_head_clk),
    .reset_n     (rst_core_n)
  );

  always_ff @(posedge skid_head_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      skid_head <= '0;
    end else begin
      skid_head <= (skid_count == 2'd2) ? skid_tail : incoming;
    end
  end

  // tail entry
  logic skid_tail_enable;
  logic skid_tail_clk;

  assign skid_tail_enable = push && (skid_count == 2'd1) && !pop;

  clock_gate u_cg_skid_tail (
    .clk         (core_clk),
    .enable      (skid_tail_enable),
    .test_enable (scan_en),
    .gclk        (skid_tail_clk),
    .reset_n     (rst_core_n)
  );

  always_ff @(posedge skid_tail_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      skid_tail <= '0;
    end else begin
      skid_tail <= incoming;
    end
  end

  // ----------------------------------------------------------------
  // Calibration access
  // ----------------------------------------------------------------

  logic cal_req_seen;
  logic cal_op;
  logic cal_read;
  logic cal_fetch;

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cal_req_seen <= 1'b0;
      cal_op       <= 1'b0;
      cal_read     <= 1'b0;
      cal_fetch    <= 1'b0;
    end else begin
      cal_req_seen <= cal_req;
      cal_op       <= cal_req && !cal_req_seen;
      cal_read     <= cal_op;
      cal_fetch    <= cal_read;
    end
  end

  // ----------------------------------------------------------------
  // Pipeline control
  // ----------------------------------------------------------------

  // B holds the group whose read is on the macro outputs. dout_ok is low
  // after a calibration access took the port, and B is read again first.
  logic   b_valid;
  group_t b_group;
  logic [15:0] b_tilt;
  logic   dout_ok;
  logic   move;

  assign front_move = move && !cal_op && (!b_valid || dout_ok);

  // ----------------------------------------------------------------
  // Calibration memories
  // ----------------------------------------------------------------

  logic [5:0]  mem_addr;
  logic        mem_read;
  logic [63:0] mem_mask;
  logic [63:0] dout_lo;
  logic [63:0] dout_hi;

  always_comb begin
    if (cal_op) begin
      mem_addr = cal_index[8:3];
    end else if (front_move) begin
      mem_addr = word_address(skid_head.index);
    end else begin
      mem_addr = word_address(b_group.index);
    end
  end

  assign mem_read = cal_op || (front_move ? (skid_count != 2'd0) : b_valid);
  assign mem_mask = {56'h0, 8'hFF} << {cal_index[2:0], 3'b000};

  sram_1p #(.WORDS(64), .BITS(64)) u_cal_lo (
    .clk       (core_clk),
    .men       (mem_read),
    .wen       (cal_op && cal_write),
    .ren       (mem_read),
    .addr      (mem_addr),
    .din       ({8{cal_wdata_lo}}),
    .bm        (mem_mask),
    .dout      (dout_lo),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  sram_1p #(.WORDS(64), .BITS(64)) u_cal_hi (
    .clk       (core_clk),
    .men       (mem_read),
    .wen       (cal_op && cal_write),
    .ren       (mem_read),
    .addr      (mem_addr),
    .din       ({8{cal_wdata_hi}}),
    .bm        (mem_mask),
    .dout      (dout_hi),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  assign bist_dout_lo = dout_lo;
  assign bist_dout_hi = dout_hi;

  // read data registers, straight from the macros
  logic [63:0] read_lo;
  logic [63:0] read_hi;

  // A group read leaves b_valid set, a calibration access cal_read
  assign cal_word_load = b_valid || cal_read;

  // Loads on every edge. An enable from the read flags would rest on
  // the macro outputs holding between reads.
  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_lo <= 64'h0;
      read_hi <= 64'h0;
    end else begin
      read_lo <= dout_lo;
      read_hi <= dout_hi;
    end
  end

  // calibration result
  logic [2:0] cal_byte;

  assign cal_byte = cal_index[2:0];

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cal_ack <= 1'b0;
    end else begin
      cal_ack <= cal_fetch;
    end
  end

  logic cal_data_enable;
  logic cal_data_clk;

  assign cal_data_enable = cal_fetch;

  clock_gate u_cg_cal_data (
    .clk         (core_clk),
    .enable      (cal_data_enable),
    .test_enable (scan_en),
    .gclk        (cal_data_clk),
    .reset_n     (rst_core_n)
  );

  always_ff @(posedge cal_data_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cal_rdata_lo <= 8'h00;
      cal_rdata_hi <= 8'h00;
    end else begin
      cal_rdata_lo <= read_lo[8*cal_byte +: 8];
      cal_rdata_hi <= read_hi[8*cal_byte +: 8];
    end
  end

  // ----------------------------------------------------------------
  // Stage B, tilt times the word address
  // ----------------------------------------------------------------

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      b_valid <= 1'b0;
      b_group <= '0;
      b_tilt  <= 16'd0;
      dout_ok <= 1'b1;
    end else begin
      dout_ok <= !cal_op;
      if (front_move) begin
        b_valid <= (skid_count != 2'd0);
        b_group <= skid_head;
        b_tilt  <= tilt;
      end
    end
  end

  logic [21:0] b_base;

  assign b_base = b_tilt * word_address(b_group.index);

  // ----------------------------------------------------------------
  // Stage C, lane products and calibration fields
  // ----------------------------------------------------------------

  // The read data registers load every cycle. While C waits, its word is
  // kept in a copy, because the macros are read again for B.
  logic        c_valid;
  group_t      c_group;
  logic [21:0] c_base;
  logic [15:0] c_tilt;
  logic        c_from_copy;
  logic [63:0] copy_lo;
  logic [63:0] copy_hi;
  logic [63:0] cal_lo;
  logic [63:0] cal_hi;

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      c_valid     <= 1'b0;
      c_group     <= '0;
      c_base      <= 22'd0;
      c_tilt      <= 16'd0;
      c_from_copy <= 1'b0;
    end else if (move) begin
      c_valid     <= front_move && b_valid;
      c_group     <= b_group;
      c_base      <= b_base;
      c_tilt      <= b_tilt;
      c_from_copy <= 1'b0;
    end else begin
      c_from_copy <= 1'b1;
    end
  end

  logic copy_enable;
  logic copy_clk;

  assign copy_enable = !move && !c_from_copy;

  clock_gate u_cg_copy (
    .clk         (core_clk),
    .enable      (copy_enable),
    .test_enable (scan_en),
    .gclk        (copy_clk),
    .reset_n     (rst_core_n)
  );

  always_ff @(posedge copy_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      copy_lo <= 64'h0;
      copy_hi <= 64'h0;
    end else begin
      copy_lo <= read_lo;
      copy_hi <= read_hi;
    end
  end

  assign cal_lo = c_from_copy ? copy_lo : read_lo;
  assign cal_hi = c_from_copy ? copy_hi : read_hi;

  logic [LANES-1:0][16:0] c_product;
  logic [LANES-1:0][14:0] c_delay;
  logic [LANES-1:0]       c_dead;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [2:0]  low;
      logic [24:0] product;
      low     = nozzle_low(c_group.index, lane);
      product = {c_base, 3'b000}
              + (low[0] ? 25'(c_tilt) : 25'd0)
              + (low[1] ? 25'({c_tilt, 1'b0}) : 25'd0)
              + (low[2] ? 25'({c_tilt, 2'b00}) : 25'd0);
      c_product[lane] = product[24:8];
      c_delay[lane]   = {cal_hi[8*low +: 7], cal_lo[8*low +: 8]};
      c_dead[lane]    = cal_hi[8*low + 7] && c_group.mask[lane];
    end
  end

  // ----------------------------------------------------------------
  // Stage D, offset
  // ----------------------------------------------------------------

  logic                   d_valid;
  group_t                 d_group;
  logic [LANES-1:0]       d_dead;
  logic [LANES-1:0][16:0] d_product;
  logic [LANES-1:0][14:0] d_delay;

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      d_valid   <= 1'b0;
      d_group   <= '0;
      d_dead    <= '0;
      d_product <= '0;
      d_delay   <= '0;
    end else if (move) begin
      d_valid      <= c_valid;
      d_group      <= c_group;
      d_group.mask <= c_group.mask & ~c_dead;
      d_dead       <= c_dead;
      d_product    <= c_product;
      d_delay      <= c_delay;
    end
  end

  logic [LANES-1:0][9:0] d_offset;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [17:0] sum;
      sum            = 18'(d_product[lane]) + 18'(d_delay[lane]);
      d_offset[lane] = sum[17:8];
    end
  end

  // ----------------------------------------------------------------
  // Stage E, slot of each drop
  // ----------------------------------------------------------------

  logic                  e_valid;
  group_t                e_group;
  logic [LANES-1:0]      e_dead;
  logic [LANES-1:0][9:0] e_offset;

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      e_valid  <= 1'b0;
      e_group  <= '0;
      e_dead   <= '0;
      e_offset <= '0;
    end else if (move) begin
      e_valid  <= d_valid;
      e_group  <= d_group;
      e_dead   <= d_dead;
      e_offset <= d_offset;
    end
  end

  slots_t e_slot;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      e_slot[lane] = e_group.slot + 16'(e_offset[lane]);
    end
  end

  // ----------------------------------------------------------------
  // Stage F, slots registered
  // ----------------------------------------------------------------

  logic             f_valid;
  logic [IW-1:0]    f_index;
  logic [LANES-1:0] f_live;
  logic [LANES-1:0] f_dead;
  slots_t           f_slot;

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      f_valid <= 1'b0;
      f_index <= '0;
      f_live  <= '0;
      f_dead  <= '0;
      f_slot  <= '0;
    end else if (move) begin
      f_valid <= e_valid;
      f_index <= e_group.index;
      f_live  <= e_group.mask;
      f_dead  <= e_dead;
      f_slot  <= e_slot;
    end
  end

  // ----------------------------------------------------------------
  // Window
  // ----------------------------------------------------------------

  // Window edges registered from the inputs. They only move up, so a
  // decision one cycle old holds a group at most one cycle longer, and a
  // drop that turns late in between is caught at its bank.
  logic [15:0] window_low;
  logic [15:0] window_top;
  logic [1:0]  budget;

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      window_low <= 16'd2;
      window_top <= 16'd128;
      budget     <= 2'd0;
    end else begin
      window_low <= fire_slot + 16'd2;
      window_top <= clear_slot + 16'd128 - 16'(tol);
      budget     <= tol;
    end
  end

  // ----------------------------------------------------------------
  // Stage G, decision
  // ----------------------------------------------------------------

  // The flags are worked out as a group enters G and again every cycle
  // that it waits there.
  logic             g_valid;
  logic [IW-1:0]    g_index;
  logic [LANES-1:0] g_live;
  logic [LANES-1:0] g_dead;
  slots_t           g_slot;
  logic [LANES-1:0] g_late;
  logic             g_hold;
  logic             g_send;
  logic [1:0]       g_budget;
  logic             g_leave;
  logic             g_stays;
  logic             out_room;

  assign g_leave = g_valid && !g_hold && (!g_send || out_room);
  assign g_stays = g_valid && !g_leave;
  assign move    = !g_stays;

  slots_t           judged_slot;
  logic [LANES-1:0] judged_live;
  logic [LANES-1:0] late;
  logic [LANES-1:0] hold;

  assign judged_slot = g_stays ? g_slot : f_slot;
  assign judged_live = g_stays ? g_live : f_live;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [15:0] below;
      logic [15:0] above;
      below      = judged_slot[lane] - window_low;
      above      = judged_slot[lane] - window_top;
      late[lane] = judged_live[lane] && below[15];
      hold[lane] = judged_live[lane] && !below[15] && !above[15] && (above != 16'd0);
    end
  end

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      g_valid <= 1'b0;
      g_index <= '0;
      g_live  <= '0;
      g_dead  <= '0;
      g_slot  <= '0;
    end else if (move) begin
      g_valid <= f_valid;
      g_index <= f_index;
      g_live  <= f_live;
      g_dead  <= f_dead;
      g_slot  <= f_slot;
    end
  end

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      g_late   <= '0;
      g_hold   <= 1'b0;
      g_send   <= 1'b0;
      g_budget <= 2'd0;
    end else begin
      g_late   <= late;
      g_hold   <= |hold;
      g_send   <= |(judged_live & ~late);
      g_budget <= budget;
    end
  end

  // counts of removed drops
  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dead_count <= '0;
      late_count <= '0;
    end else begin
      dead_count <= g_leave ? ones(g_dead) : '0;
      late_count <= g_leave ? ones(g_late) : '0;
    end
  end

  // ----------------------------------------------------------------
  // Output skid
  // ----------------------------------------------------------------

  logic             spare_valid;
  logic [IW-1:0]    spare_index;
  logic [LANES-1:0] spare_mask;
  slots_t           spare_slot;
  logic [1:0]       spare_budget;
  logic             deliver;

  assign out_room = !spare_valid;
  assign deliver  = g_leave && g_send;

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      drop_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!drop_valid || drop_ready) begin
      drop_valid  <= spare_valid || deliver;
      spare_valid <= 1'b0;
    end else if (deliver) begin
      spare_valid <= 1'b1;
    end
  end

  // output drop
  logic drop_enable;
  logic drop_clk;

  assign drop_enable = (!drop_valid || drop_ready) && (spare_valid || deliver);

  clock_gate u_cg_drop (
    .clk         (core_clk),
    .enable      (drop_enable),
    .test_enable (scan_en),
    .gclk        (drop_clk),
    .reset_n     (rst_core_n)
  );

  always_ff @(posedge drop_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      drop_index  <= '0;
      drop_mask   <= '0;
      drop_slot   <= '0;
      drop_budget <= 2'd0;
    end else if (spare_valid) begin
      drop_index  <= spare_index;
      drop_mask   <= spare_mask;
      drop_slot   <= spare_slot;
      drop_budget <= spare_budget;
    end else begin
      drop_index  <= g_index;
      drop_mask   <= g_live & ~g_late;
      drop_slot   <= g_slot;
      drop_budget <= g_budget;
    end
  end

  // spare drop
  logic spare_enable;
  logic spare_clk;

  assign spare_enable = deliver && drop_valid && !drop_ready;

  clock_gate u_cg_spare (
    .clk         (core_clk),
    .enable      (spare_enable),
    .test_enable (scan_en),
    .gclk        (spare_clk),
    .reset_n     (rst_core_n)
  );

  always_ff @(posedge spare_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      spare_index  <= '0;
      spare_mask   <= '0;
      spare_slot   <= '0;
      spare_budget <= 2'd0;
    end else begin
      spare_index  <= g_index;
      spare_mask   <= g_live & ~g_late;
      spare_slot   <= g_slot;
      spare_budget <= g_budget;
    end
  end

endmodule
