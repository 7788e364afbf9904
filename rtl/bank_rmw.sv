// ----------------------------------------------------------------
// bank_rmw.sv
// Read-modify-write pipeline of one image bank
// ----------------------------------------------------------------

module bank_rmw #(
  parameter int LANES = 8,
  parameter int BANK  = 0,
  parameter int IW    = 9 - $clog2(LANES),
  parameter int CW    = $clog2(LANES) + 1
) (
  input  logic             clk,
  input  logic             rst_n,

  // Crossbar and credit
  input  logic             in_valid,
  input  logic [4:0]       in_slot,
  input  logic [IW-1:0]    in_index,
  input  logic [LANES-1:0] in_mask,
  input  logic [1:0]       in_budget,
  output logic             credit,

  // Sequencer
  input  logic             seq_valid,
  input  logic             seq_clear_only,
  input  logic [7:0]       seq_addr,
  output logic             seq_take,
  output logic             ret_valid,
  output logic [31:0]      ret_data,
  output logic [3:0]       ret_parity,

  // Window boundary, fire_slot + 2
  input  logic [7:0]       boundary,
  input  logic             slot_settled,

  // Move ring from the previous bank
  input  logic [LANES-1:0] ring_in_mask,
  input  logic [1:0]       ring_in_level,
  input  logic [4:0]       ring_in_slot,
  input  logic [IW-1:0]    ring_in_index,
  output logic [2:0]       ring_in_pop,

  // Move ring to the next bank
  output logic [LANES-1:0] ring_out_mask,
  output logic [1:0]       ring_out_level,
  output logic [4:0]       ring_out_slot,
  output logic [IW-1:0]    ring_out_index,
  input  logic [2:0]       ring_out_pop,

  // Image clear
  input  logic             clear_write,
  input  logic [7:0]       clear_addr,
  input  logic             clear_tail,

  // Parity
  input  logic [3:0]       parity_invert,
  output logic             placing,

  // Counts and status
  output logic [CW-1:0]    placed_count,
  output logic [CW-1:0]    discarded_count,
  output logic [CW-1:0]    late_count,
  output logic             h0_valid,
  output logic             busy,

  // BIST
  input  logic             bist_en,
  input  logic             a_bist_men,
  input  logic             a_bist_wen,
  input  logic             a_bist_ren,
  input  logic             b_bist_men,
  input  logic             b_bist_wen,
  input  logic             b_bist_ren,
  input  logic [7:0]       a_bist_addr,
  input  logic [7:0]       b_bist_addr,
  input  logic [31:0]      a_bist_din,
  input  logic [31:0]      a_bist_bm,
  input  logic [31:0]      b_bist_din,
  input  logic [31:0]      b_bist_bm,
  output logic [31:0]      bist_a_dout,
  output logic [31:0]      bist_b_dout,
  output logic             word_load,
  input  logic             scan_en
);

  localparam int PW        = IW - 4;
  localparam int OPW       = 5 + IW + LANES + 2;
  localparam int MVW       = 5 + IW + LANES;
  localparam int LAST_POS  = 32 / LANES - 1;

  // ------------------------------------------------------------------
  // Input FIFO and move buffers
  // ------------------------------------------------------------------

  logic             fifo_valid;
  logic [OPW-1:0]   fifo_head;
  logic             fifo_take;
  logic [4:0]       fifo_slot;
  logic [IW-1:0]    fifo_index;
  logic [LANES-1:0] fifo_mask;
  logic [1:0]       fifo_budget;

  op_fifo #(
    .WIDTH (OPW),
    .DEPTH (4)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (in_valid),
    .push_data  ({in_slot, in_index, in_mask, in_budget}),
    .pop        (fifo_take),
    .head_valid (fifo_valid),
    .head_data  (fifo_head),
    .scan_en    (scan_en)
  );

  assign {fifo_slot, fifo_index, fifo_mask, fifo_budget} = fifo_head;

  logic             ring_in_valid;
  logic [2:0]       move_valid;
  logic [MVW-1:0]   move_head [3];
  logic [2:0]       move_take;

  assign ring_in_valid = |ring_in_mask;

  for (genvar k = 0; k < 3; k++) begin : g_move
    op_fifo #(
      .WIDTH (MVW),
      .DEPTH (2)
    ) u_move (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (ring_in_valid && ring_in_level == 2'(k)),
      .push_data  ({ring_in_slot, ring_in_index, ring_in_mask}),
      .pop        (move_take[k]),
      .head_valid (move_valid[k]),
      .head_data  (move_head[k]),
      .scan_en    (scan_en)
    );
  end

  // Free entries of the next bank's move buffers not yet reserved
  logic [1:0] reserve_free [3];

  // ------------------------------------------------------------------
  // Pipeline registers
  // ------------------------------------------------------------------

  // Stage R
  logic             r_valid;
  logic             r_seq;
  logic             r_clear_only;
  logic [4:0]       r_slot;
  logic [IW-1:0]    r_index;
  logic [LANES-1:0] r_mask;
  logic [1:0]       r_budget;
  logic             r_lower;
  logic             r_upper;
  logic [3:0]       r_adj_word;

  // Stage D
  logic             d_valid;
  logic             d_seq;
  logic             d_clear_only;
  logic [4:0]       d_slot;
  logic [IW-1:0]    d_index;
  logic [LANES-1:0] d_mask;
  logic [1:0]       d_budget;
  logic             d_lower;
  logic             d_upper;
  logic [3:0]       d_adj_word;

  // Stage M
  logic             m_valid;
  logic             m_seq;
  logic             m_clear_only;
  logic [4:0]       m_slot;
  logic [IW-1:0]    m_index;
  logic [LANES-1:0] m_mask;
  logic [1:0]       m_budget;
  logic             m_lower;
  logic             m_upper;
  logic [31:0]      m_read_word;
  logic             m_read_bit0;
  logic             m_read_bit31;
  logic [2:0]       m_own_hit;
  logic [2:0]       m_adj_hit;

  // Stage W
  logic             w_valid;
  logic             w_seq;
  logic             w_read;
  logic [7:0]       w_addr;
  logic [31:0]      w_data;
  logic [31:0]      w_write_mask;
  logic [LANES-1:0] w_accepted;
  logic [LANES-1:0] w_refused;
  logic             w_late;
  logic             w_last_chance;
  logic             w_reserved;
  logic [3:0]       w_toggle;
  logic [31:0]      w_return_word;

  // Last two written words
  logic [7:0]       h0_addr;
  logic [31:0]      h0_data;
  logic [31:0]      h1_data;

  logic [7:0] r_addr;
  logic [7:0] r_adj_addr;
  logic [7:0] d_addr;
  logic [7:0] d_adj_addr;
  logic [7:0] m_addr;

  assign r_addr     = {r_slot[3:0], r_index[IW-1:PW]};
  assign r_adj_addr = {r_slot[3:0], r_adj_word};
  assign d_addr     = {d_slot[3:0], d_index[IW-1:PW]};
  assign d_adj_addr = {d_slot[3:0], d_adj_word};
  assign m_addr     = {m_slot[3:0], m_index[IW-1:PW]};

  // ------------------------------------------------------------------
  // Image clear and macro ownership
  // ------------------------------------------------------------------

  logic       clear_now;
  logic [7:0] clear_addr_now;
  logic [7:0] boundary_now;

  // Copies of the sorter's clear and boundary registers. The boundary
  // moves only on the edges that clear the sequencer's settle count, so
  // !slot_settled covers its copy one edge later.
  logic copy_enable;
  logic copy_clk;

  assign copy_enable = clear_write || clear_tail || !slot_settled;

  clock_gate u_cg_copy (
    .clk         (clk),
    .enable      (copy_enable),
    .test_enable (scan_en),
    .gclk        (copy_clk),
    .reset_n     (rst_n)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_now      <= 1'b0;
      clear_addr_now <= '0;
    end else begin
      clear_now      <= clear_write;
      clear_addr_now <= clear_addr;
    end
  end

  // Operations wait in the FIFO and the buffers while the clear or MBIST owns the macro
  logic hold_off;

  assign hold_off = clear_write || clear_now || bist_en;

  // ------------------------------------------------------------------
  // Port B schedule
  // ------------------------------------------------------------------

  // W hands its write to M when both hold one address, so runs of one word write once
  logic w_write;
  logic r_needs_adj;
  logic r_covered;
  logic port_b_busy;
  logic r_stall;
  logic r_adj_read;

  assign w_write     = w_valid && (|w_write_mask) && !m_own_hit[0];
  assign r_needs_adj = r_valid && (r_lower || r_upper);
  assign r_covered   = (d_valid && d_addr == r_adj_addr)
                    || (m_valid && m_addr == r_adj_addr)
                    || (w_valid && w_addr == r_adj_addr);
  assign port_b_busy = clear_now || w_write;
  assign r_stall     = r_needs_adj && !r_covered && port_b_busy;
  assign r_adj_read  = r_needs_adj && !r_covered && !port_b_busy;

  // ------------------------------------------------------------------
  // Stage A
  // ------------------------------------------------------------------

  logic             a_take;
  logic             a_valid;
  logic             a_seq;
  logic [4:0]       a_slot;
  logic [IW-1:0]    a_index;
  logic [LANES-1:0] a_mask;
  logic [1:0]       a_budget;
  logic [2:0]       move_ready;
  logic             fifo_ready;
  logic [3:0]       a_word;
  logic [PW-1:0]    a_pos;

  assign a_take = !r_stall && !hold_off;

  // An op of budget k needs a reserved entry in the next bank's buffer k-1
  assign move_ready[0] = move_valid[0];
  assign move_ready[1] = move_valid[1] && reserve_free[0] != 2'd0;
  assign move_ready[2] = move_valid[2] && reserve_free[1] != 2'd0;

  always_comb begin
    case (fifo_budget)
      2'd0:    fifo_ready = fifo_valid;
      2'd1:    fifo_ready = fifo_valid && reserve_free[0] != 2'd0;
      2'd2:    fifo_ready = fifo_valid && reserve_free[1] != 2'd0;
      default: fifo_ready = fifo_valid && reserve_free[2] != 2'd0;
    endcase
  end

  always_comb begin
    seq_take  = 1'b0;
    move_take = '0;
    fifo_take = 1'b0;
    a_valid   = 1'b0;
    a_seq     = 1'b0;
    a_slot    = fifo_slot;
    a_index   = fifo_index;
    a_mask    = fifo_mask;
    a_budget  = fifo_budget;
    if (seq_valid) begin
      seq_take = a_take;
      a_valid  = 1'b1;
      a_seq    = 1'b1;
      a_slot   = {1'b0, seq_addr[7:4]};
      a_index  = {seq_addr[3:0], {PW{1'b0}}};
      a_mask   = '0;
      a_budget = 2'd0;
    end else if (move_ready[0]) begin
      move_take[0] = a_take;
      a_valid      = 1'b1;
      {a_slot, a_index, a_mask} = move_head[0];
      a_budget     = 2'd0;
    end else if (move_ready[1]) begin
      move_take[1] = a_take;
      a_valid      = 1'b1;
      {a_slot, a_index, a_mask} = move_head[1];
      a_budget     = 2'd1;
    end else if (move_ready[2]) begin
      move_take[2] = a_take;
      a_valid      = 1'b1;
      {a_slot, a_index, a_mask} = move_head[2];
      a_budget     = 2'd2;
    end else if (fifo_ready) begin
      fifo_take = a_take;
      a_valid   = 1'b1;
    end
  end

  assign a_word = a_index[IW-1:PW];
  assign a_pos  = a_index[PW-1:0];

  // Reservation taken at A, returned at W when no move was made
  logic [2:0] reserve_take;
  logic [2:0] reserve_release;

  always_comb begin
    reserve_take    = '0;
    reserve_release = '0;
    if (a_take && a_valid && !a_seq && a_budget != 2'd0) begin
      reserve_take[a_budget - 2'd1] = 1'b1;
    end
    if (w_valid && w_reserved && ring_out_mask == '0) begin
      reserve_release[ring_out_level] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        reserve_free[k] <= 2'd2;
      end
    end else begin
      for (int k = 0; k < 3; k++) begin
        reserve_free[k] <= reserve_free[k] - 2'(reserve_take[k])
                         + 2'(reserve_release[k]) + 2'(ring_out_pop[k]);
      end
    end
  end

  // Credits and pops back to their senders
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit      <= 1'b0;
      ring_in_pop <= '0;
    end else begin
      credit      <= fifo_take;
      ring_in_pop <= move_take;
    end
  end

  // ------------------------------------------------------------------
  // Stage clock
  // ------------------------------------------------------------------

  // Stages R to W and the last two words load on every edge, also with
  // no op in them, so the gate stays open wider than the valid bits.
  // The sequencer head's clear_only reaches r_clear_only in every bank,
  // and !slot_settled covers the two edges after each end of hold_off
  // and the boundary copy. Once every source is still, stale values
  // settle through D, M, W and the last two words within four edges,
  // so the flag is held for four cycles after its last source.
  logic       stage_source;
  logic [2:0] stage_tail;
  logic       stage_enable;
  logic       stage_clk;

  assign stage_source = fifo_valid || (|move_valid) || seq_valid || r_valid || d_valid || m_valid
                     || w_valid || h0_valid || clear_now || seq_clear_only || !slot_settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_tail <= '0;
    end else if (stage_source) begin
      stage_tail <= 3'd4;
    end else if (stage_tail != '0) begin
      stage_tail <= stage_tail - 3'd1;
    end
  end

  assign stage_enable = stage_source || stage_tail != '0;

  clock_gate u_cg_stage (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gclk        (stage_clk),
    .reset_n     (rst_n)
  );

  // ------------------------------------------------------------------
  // Stage R
  // ------------------------------------------------------------------

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else if (a_take) begin
      r_valid <= a_valid;
    end else if (!r_stall) begin
      r_valid <= 1'b0;
    end
  end

  // Nozzles 0 and 511 have no neighbour in another word
  always_ff @(posedge stage_clk) begin
    if (a_take) begin
      r_seq        <= a_seq;
      r_clear_only <= seq_clear_only;
      r_slot       <= a_slot;
      r_index      <= a_index;
      r_mask       <= a_mask;
      r_budget     <= a_budget;
      r_lower      <= a_pos == '0 && a_mask[0] && a_word != 4'd0;
      r_upper      <= a_pos == PW'(LAST_POS) && a_mask[LANES-1] && a_word != 4'd15;
      r_adj_word   <= (a_pos == '0) ? a_word - 4'd1 : a_word + 4'd1;
    end
  end

  // ------------------------------------------------------------------
  // Macro
  // ------------------------------------------------------------------

  logic        b_men;
  logic        b_wen;
  logic [7:0]  b_addr;
  logic [31:0] b_din;
  logic [31:0] b_bm;
  logic [31:0] a_dout;
  logic [31:0] b_dout;

  always_comb begin
    b_men  = clear_now || w_write || r_adj_read;
    b_wen  = clear_now || w_write;
    b_addr = r_adj_addr;
    b_din  = w_data;
    b_bm   = w_write_mask;
    if (clear_now) begin
      b_addr = clear_addr_now;
      b_din  = '0;
      b_bm   = '1;
    end else if (w_write) begin
      b_addr = w_addr;
    end
  end

  sram_2p #(
    .WORDS (256),
    .BITS  (32)
  ) u_mem (
    .clk         (clk),
    .a_men       (r_valid),
    .a_wen       (1'b0),
    .a_ren       (r_valid),
    .b_men       (b_men),
    .b_wen       (b_wen),
    .b_ren       (r_adj_read),
    .a_addr      (r_addr),
    .b_addr      (b_addr),
    .a_din       (32'd0),
    .a_bm        (32'd0),
    .b_din       (b_din),
    .b_bm        (b_bm),
    .a_dout      (a_dout),
    .b_dout      (b_dout),
    .bist_en     (bist_en),
    .a_bist_men  (a_bist_men),
    .a_bist_wen  (a_bist_wen),
    .a_bist_ren  (a_bist_ren),
    .b_bist_men  (b_bist_men),
    .b_bist_wen  (b_bist_wen),
    .b_bist_ren  (b_bist_ren),
    .a_bist_addr (a_bist_addr),
    .b_bist_addr (b_bist_addr),
    .a_bist_din  (a_bist_din),
    .a_bist_bm   (a_bist_bm),
    .b_bist_din  (b_bist_din),
    .b_bist_bm   (b_bist_bm)
  );

  assign bist_a_dout = a_dout;
  assign bist_b_dout = b_dout;

  // ------------------------------------------------------------------
  // Stage D
  // ------------------------------------------------------------------

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= r_valid && !r_stall;
    end
  end

  always_ff @(posedge stage_clk) begin
    d_seq        <= r_seq;
    d_clear_only <= r_clear_only;
    d_slot       <= r_slot;
    d_index      <= r_index;
    d_mask       <= r_mask;
    d_budget     <= r_budget;
    d_lower      <= r_lower;
    d_upper      <= r_upper;
    d_adj_word   <= r_adj_word;
  end

  // ------------------------------------------------------------------
  // Stage M
  // ------------------------------------------------------------------

  // Address matches against the ops ahead are taken one stage early. At M
  // they select W, the last write and the one before (bits 0, 1, 2).
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_valid   <= 1'b0;
      m_own_hit <= '0;
      m_adj_hit <= '0;
    end else begin
      m_valid      <= d_valid;
      m_own_hit[0] <= d_valid && m_valid  && m_addr  == d_addr;
      m_own_hit[1] <= d_valid && w_valid  && w_addr  == d_addr;
      m_own_hit[2] <= d_valid && h0_valid && h0_addr == d_addr;
      m_adj_hit[0] <= m_valid  && m_addr  == d_adj_addr;
      m_adj_hit[1] <= w_valid  && w_addr  == d_adj_addr;
      m_adj_hit[2] <= h0_valid && h0_addr == d_adj_addr;
    end
  end

  always_ff @(posedge stage_clk) begin
    m_seq        <= d_seq;
    m_clear_only <= d_clear_only;
    m_slot       <= d_slot;
    m_index      <= d_index;
    m_mask       <= d_mask;
    m_budget     <= d_budget;
    m_lower      <= d_lower;
    m_upper      <= d_upper;
  end

  // Read data goes straight from the macro pins into registers
  always_ff @(posedge stage_clk) begin
    m_read_word  <= a_dout;
    m_read_bit0  <= b_dout[0];
    m_read_bit31 <= b_dout[31];
  end

  // Forwarding
  logic [31:0] own_word;
  logic        adj_bit;

  always_comb begin
    if (m_own_hit[0]) begin
      own_word = w_data;
    end else if (m_own_hit[1]) begin
      own_word = h0_data;
    end else if (m_own_hit[2]) begin
      own_word = h1_data;
    end else begin
      own_word = m_read_word;
    end
  end

  always_comb begin
    if (m_adj_hit[0]) begin
      adj_bit = m_lower ? w_data[31] : w_data[0];
    end else if (m_adj_hit[1]) begin
      adj_bit = m_lower ? h0_data[31] : h0_data[0];
    end else if (m_adj_hit[2]) begin
      adj_bit = m_lower ? h1_data[31] : h1_data[0];
    end else begin
      adj_bit = m_lower ? m_read_bit31 : m_read_bit0;
    end
  end

  // Neighbour check
  logic [PW-1:0]    m_pos;
  logic [33:0]      extended_word;
  logic [LANES+1:0] window;
  logic [LANES-1:0] eligible;
  logic [LANES-1:0] decided;

  assign m_pos         = m_index[PW-1:0];
  assign extended_word = {m_upper && adj_bit, own_word, m_lower && adj_bit};
  assign window        = extended_word[LANES*m_pos +: LANES+2];

  for (genvar i = 0; i < LANES; i++) begin : g_eligible
    assign eligible[i] = m_mask[i] && !window[i] && !window[i+1] && !window[i+2];
  end

  // Ascending order: within a run of eligible bits the 1st, 3rd, 5th... are taken
  assign decided[0] = eligible[0];

  for (genvar i = 1; i < LANES; i++) begin : g_decided
    assign decided[i] = eligible[i] && !decided[i-1];
  end

  // Window boundary register next to the bank
  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary_now <= 8'd2;
    end else begin
      boundary_now <= boundary;
    end
  end

  // Window check
  logic signed [7:0] slot_distance;
  logic        late;

  assign slot_distance = {m_slot, 3'(BANK)} - boundary_now;
  assign late          = !m_seq && slot_distance < 0;

  // Decision
  logic [LANES-1:0] accepted;
  logic [LANES-1:0] refused;
  logic [31:0]      accepted_word;
  logic [31:0]      new_word;
  logic [31:0]      new_mask;
  logic [3:0]       toggle;

  assign accepted      = late ? '0 : decided;
  assign refused       = m_mask & ~accepted;
  assign accepted_word = 32'(accepted) << (LANES*m_pos);
  assign new_word      = m_seq ? 32'd0 : own_word | accepted_word;
  assign new_mask      = m_seq ? '1 : (m_own_hit[0] ? w_write_mask : 32'd0) | accepted_word;

  always_comb begin
    toggle = '0;
    for (int i = 0; i < LANES; i++) begin
      toggle[i%4] = toggle[i%4] ^ accepted[i];
    end
  end

  // ------------------------------------------------------------------
  // Stage W
  // ------------------------------------------------------------------

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      w_valid       <= 1'b0;
      ring_out_mask <= '0;
    end else begin
      w_valid       <= m_valid;
      ring_out_mask <= (m_valid && !late && m_budget != 2'd0) ? refused : '0;
    end
  end

  always_ff @(posedge stage_clk) begin
    w_seq         <= m_seq;
    w_read        <= m_seq && !m_clear_only;
    w_addr        <= m_addr;
    w_data        <= new_word;
    w_write_mask  <= new_mask;
    w_accepted    <= accepted;
    w_refused     <= refused;
    w_late        <= late;
    w_last_chance <= m_budget == 2'd0;
    w_reserved    <= !m_seq && m_budget != 2'd0;
    w_toggle      <= toggle;
    ring_out_level <= m_budget - 2'd1;
    ring_out_index <= m_index;
    ring_out_slot  <= (BANK == 7) ? m_slot + 5'd1 : m_slot;
  end

  // Word returned to the sequencer
  logic return_enable;
  logic return_clk;

  assign return_enable = m_valid && m_seq;

  clock_gate u_cg_return (
    .clk         (clk),
    .enable      (return_enable),
    .test_enable (scan_en),
    .gclk        (return_clk),
    .reset_n     (1'b1)
  );

  always_ff @(posedge return_clk) begin
    w_return_word <= own_word;
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      h0_valid <= 1'b0;
    end else begin
      h0_valid <= w_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    h0_addr <= w_addr;
    h0_data <= w_data;
    h1_data <= h0_data;
  end

  // Parity table, one entry per slot row
  logic [15:0][3:0] parity_table;
  logic [3:0] w_row;
  logic       w_word_last;

  assign w_row       = w_addr[7:4];
  assign w_word_last = w_addr[3:0] == 4'd15;
  assign placing     = w_valid && (|w_accepted);

  // One gate per pair of rows
  logic [7:0] parity_enable;
  logic [7:0] parity_clk;

  for (genvar p = 0; p < 8; p++) begin : g_parity
    assign parity_enable[p] = clear_now || (w_valid && w_addr[7:5] == 3'(p));

    clock_gate u_cg_parity (
      .clk         (clk),
      .enable      (parity_enable[p]),
      .test_enable (scan_en),
      .gclk        (parity_clk[p]),
      .reset_n     (rst_n)
    );

    always_ff @(posedge parity_clk[p] or negedge rst_n) begin
      if (!rst_n) begin
        parity_table[2*p]   <= '0;
        parity_table[2*p+1] <= '0;
      end else begin
        for (int e = 2*p; e < 2*p + 2; e++) begin
          if (clear_now) begin
            parity_table[e] <= '0;
          end else if (w_valid && w_seq && w_word_last && w_row == 4'(e)) begin
            parity_table[e] <= '0;
          end else if (w_valid && !w_seq && w_row == 4'(e)) begin
            parity_table[e] <= parity_table[e] ^ w_toggle ^ parity_invert;
          end
        end
      end
    end
  end

  assign ret_valid  = w_valid && w_read;
  assign ret_data   = ret_valid ? w_return_word : 32'd0;
  assign ret_parity = (ret_valid && w_word_last) ? parity_table[w_row] : 4'd0;

  // Counts
  logic [CW-1:0] refused_count;

  always_comb begin
    refused_count = '0;
    for (int i = 0; i < LANES; i++) begin
      refused_count = refused_count + CW'(w_refused[i]);
    end
  end

  // Counts are non-zero only in the cycle after W
  logic count_enable;
  logic count_clk;

  assign count_enable = w_valid || h0_valid;

  clock_gate u_cg_count (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gclk        (count_clk),
    .reset_n     (rst_n)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      placed_count    <= '0;
      discarded_count <= '0;
      late_count      <= '0;
    end else begin
      placed_count    <= w_valid ? CW'($countones(w_accepted)) : '0;
      discarded_count <= (w_valid && !w_late && w_last_chance) ? refused_count : '0;
      late_count      <= (w_valid && w_late) ? refused_count : '0;
    end
  end

  // Port reads in flight, for the MBIST word registers
  assign word_load = r_valid || d_valid;

  assign busy = fifo_valid || (|move_valid) || r_valid || d_valid || m_valid || w_valid
             || (|ring_out_mask) || placed_count != '0 || discarded_count != '0
             || late_count != '0;

endmodule
