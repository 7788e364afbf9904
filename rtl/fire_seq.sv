// ----------------------------------------------------------------
// fire_seq.sv
// Streams one image slot per encoder tick
// ----------------------------------------------------------------

module fire_seq (
  input  logic        core_clk,
  input  logic        rst_core_n,
  input  logic        link_out_clk,
  input  logic        rst_out_n,
  input  logic        scan_en,
  input  logic        link_phase,
  input  logic        enc_tick,
  input  logic        printing,
  input  logic        hold,
  output logic [15:0] fire_slot,
  output logic [15:0] clear_slot,
  output logic        tick_held,
  output logic        seq_req,
  output logic        seq_clear_only,
  output logic [2:0]  seq_bank,
  output logic [7:0]  seq_addr,
  input  logic        seq_ack,
  input  logic        seq_rvalid,
  input  logic [31:0] seq_rdata,
  input  logic [3:0]  seq_rparity,
  output logic [7:0]  out_data,
  output logic        out_frame,
  output logic [1:0]  chk_pair,
  output logic        overrun,
  output logic        parity_error,
  output logic        slot_settled
);

  // ----------------------------------------------------------------
  // Declarations
  // ----------------------------------------------------------------

  logic        tick_level;
  logic        tick_history;
  logic        tick_edge;
  logic        tick_pending;
  logic        can_start;
  logic        start;
  logic        abandon;
  logic        stage_now;
  logic        stream_tail;

  logic        streaming;
  logic [5:0]  byte_count;
  logic [31:0] head_word;
  logic [7:0]  head_byte;
  logic [7:0]  stage_data;
  logic        stage_frame;
  logic [3:0][31:0] word_buffer;

  logic [6:0]  closed_slot;
  logic [6:0]  stream_slot;
  logic        stream_open;
  logic [4:0]  read_word;
  logic [4:0]  return_word;
  logic [4:0]  words_ahead;
  logic [2:0]  stream_pending;
  logic        stream_reads_done;

  logic [1:0]  settle_count;
  logic [1:0]  prefetch_issued;
  logic [1:0]  prefetch_returned;
  logic [1:0]  prefetch_outstanding;
  logic [1:0]  prefetch_outstanding_next;
  logic        prefetch_stale;
  logic        prefetch_valid;
  logic [1:0][31:0] prefetch_word;
  logic [3:0]  prefetch_parity;

  logic        wipe_active;
  logic [15:0] wipe_slot;
  logic [3:0]  wipe_word;
  logic        wipe_slot_last;
  logic        wipe_done;
  logic [4:0]  wiped_count;
  logic        wipe_retire;

  logic        issue_free;
  logic        want_stream;
  logic        want_prefetch;
  logic        issue_stream;
  logic        issue_prefetch;
  logic        issue_wipe;

  logic        return_valid;
  logic [31:0] return_data;
  logic [3:0]  return_prediction;
  logic [3:0]  return_parity;
  logic        return_prefetch;
  logic        return_stream;
  logic        return_last;

  logic [3:0]  slot_parity;
  logic        check_valid;
  logic [3:0]  check_actual;
  logic [3:0]  check_predicted;
  logic [3:0]  rail_true;
  logic [3:0]  rail_false;
  logic [1:0]  pair_low;
  logic [1:0]  pair_high;
  logic [1:0]  checker_code;
  logic        code_flip;
  logic [1:0]  chk_next;
  logic        chk_phase;
  logic        check_good;

  logic        slot_enable;
  logic        slot_clk;
  logic [3:0]  word_enable;
  logic [3:0]  word_clk;
  logic        stage_enable;
  logic        stage_clk;
  logic        stream_enable;
  logic        stream_clk;
  logic [1:0]  prefetch_enable;
  logic [1:0]  prefetch_clk;
  logic        wipe_enable;
  logic        wipe_clk;
  logic        request_enable;
  logic        request_clk;
  logic        return_enable;
  logic        return_clk;
  logic        clear_enable;
  logic        clear_clk;

  // ----------------------------------------------------------------
  // Tick synchronizer and edge detector
  // ----------------------------------------------------------------

  // Resets high, so a level that is already high at release is no edge
  sync_cell #(.WIDTH(1), .RESET_VALUE(1'b1)) u_tick_sync (
    .clk   (core_clk),
    .rst_n (rst_core_n),
    .d     (enc_tick),
    .q     (tick_level)
  );

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tick_history <= 1'b1;
      tick_edge    <= 1'b0;
    end else begin
      tick_history <= tick_level;
      tick_edge    <= tick_level & !tick_history & printing & !hold;
    end
  end

  // ----------------------------------------------------------------
  // Start, held tick and overrun
  // ----------------------------------------------------------------

  // Staging registers change only on core edges that are not output
  // clock rising edges, so the output register sees a whole core
  // cycle of setup and of hold against them.
  assign stage_now   = !link_phase;
  assign stream_tail = streaming & stage_now & (byte_count == 6'd63);

  assign tick_pending = tick_edge | tick_held;
  assign can_start    = prefetch_valid & (clear_slot == fire_slot) & (!streaming | stream_tail);
  assign start        = tick_pending & can_start & !hold;
  assign abandon      = tick_edge & tick_held & !can_start & !hold;

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tick_held <= 1'b0;
      overrun   <= 1'b0;
    end else begin
      overrun <= abandon;
      if (hold) begin
        tick_held <= 1'b0;
      end else if (tick_edge) begin
        tick_held <= tick_held | !can_start;
      end else if (start) begin
        tick_held <= 1'b0;
      end
    end
  end

  // A tick that finds the slot still held abandons it without a start,
  // and hold returns the slots to 0, so the gate opens on all three.
  // Opened on start alone, fire_slot would stop after an abandon or
  // after MBIST.
  assign slot_enable = hold | start | abandon;

  clock_gate u_cg_slot (
    .clk         (core_clk),
    .enable      (slot_enable),
    .test_enable (scan_en),
    .gclk        (slot_clk),
    .reset_n     (rst_core_n)
  );

  // An abandoned slot counts as passed, so the slot behind it closes
  // and can be prefetched while the current one still streams.
  always_ff @(posedge slot_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fire_slot   <= '0;
      closed_slot <= 7'd1;
      stream_slot <= '0;
    end else if (hold) begin
      fire_slot   <= '0;
      closed_slot <= 7'd1;
      stream_slot <= '0;
    end else begin
      fire_slot   <= fire_slot + 16'd1;
      closed_slot <= closed_slot + 7'd1;
      if (start) begin
        stream_slot <= closed_slot;
      end
    end
  end

  // ----------------------------------------------------------------
  // Word buffer
  // ----------------------------------------------------------------

  // Word w of the streaming slot sits in entry w mod 4. The two
  // prefetched words enter entries 0 and 1 at the start.
  for (genvar j = 0; j < 4; j++) begin : g_word_buffer
    if (j < 2) begin : g_prefetched
      assign word_enable[j] = start | (return_stream & (return_word[1:0] == 2'(j)));

      always_ff @(posedge word_clk[j]) begin
        word_buffer[j] <= start ? prefetch_word[j] : return_data;
      end
    end else begin : g_streamed
      assign word_enable[j] = return_stream & (return_word[1:0] == 2'(j));

      // A start wins over a return in the same cycle
      always_ff @(posedge word_clk[j]) begin
        if (!start) begin
          word_buffer[j] <= return_data;
        end
      end
    end

    clock_gate u_cg_word (
      .clk         (core_clk),
      .enable      (word_enable[j]),
      .test_enable (scan_en),
      .gclk        (word_clk[j]),
      .reset_n     (1'b1)
    );
  end

  assign head_word = word_buffer[byte_count[3:2]];

  always_comb begin
    case (byte_count[1:0])
      2'd0:    head_byte = head_word[7:0];
      2'd1:    head_byte = head_word[15:8];
      2'd2:    head_byte = head_word[23:16];
      default: head_byte = head_word[31:24];
    endcase
  end

  // ----------------------------------------------------------------
  // Output staging and output register
  // ----------------------------------------------------------------

  // A staging load once the stream has ended and the staged byte is 0
  // changes nothing, so the gate stays closed for it.
  assign stage_enable = hold | start | (stage_now & (streaming | stage_frame | (stage_data != 8'd0)));

  clock_gate u_cg_stage (
    .clk         (core_clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gclk        (stage_clk),
    .reset_n     (rst_core_n)
  );

  always_ff @(posedge stage_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      streaming   <= 1'b0;
      byte_count  <= '0;
      stage_data  <= '0;
      stage_frame <= 1'b0;
    end else if (hold) begin
      streaming   <= 1'b0;
      byte_count  <= '0;
      stage_data  <= '0;
      stage_frame <= 1'b0;
    end else begin
      if (stage_now) begin
        stage_data  <= streaming ? head_byte : 8'd0;
        stage_frame <= streaming & (byte_count == 6'd0);
        byte_count  <= byte_count + {5'd0, streaming};
      end
      if (start) begin
        streaming  <= 1'b1;
        byte_count <= '0;
      end else if (stream_tail) begin
        streaming <= 1'b0;
      end
    end
  end

  always_ff @(posedge link_out_clk or negedge rst_out_n) begin
    if (!rst_out_n) begin
      out_data  <= '0;
      out_frame <= 1'b0;
    end else begin
      out_data  <= stage_data;
      out_frame <= stage_frame;
    end
  end

  // ----------------------------------------------------------------
  // Stream reads
  // ----------------------------------------------------------------

  assign words_ahead       = read_word - {1'b0, byte_count[5:2]};
  assign stream_reads_done = !stream_open | (read_word[4] & (stream_pending == 3'd0));
  assign want_stream       = stream_open & !read_word[4] & (words_ahead < 5'd4) & (prefetch_outstanding == 2'd0);

  assign stream_enable = hold | start | check_valid | issue_stream | return_stream;

  clock_gate u_cg_stream (
    .clk         (core_clk),
    .enable      (stream_enable),
    .test_enable (scan_en),
    .gclk        (stream_clk),
    .reset_n     (rst_core_n)
  );

  always_ff @(posedge stream_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stream_open    <= 1'b0;
      read_word      <= '0;
      return_word    <= '0;
      stream_pending <= '0;
    end else if (hold) begin
      stream_open    <= 1'b0;
      read_word      <= '0;
      return_word    <= '0;
      stream_pending <= '0;
    end else begin
      stream_pending <= stream_pending + {2'd0, issue_stream} - {2'd0, return_stream};
      if (start) begin
        stream_open <= 1'b1;
        read_word   <= 5'd2;
        return_word <= 5'd2;
      end else begin
        if (check_valid) begin
          stream_open <= 1'b0;
        end
        if (issue_stream) begin
          read_word <= read_word + 5'd1;
        end
        if (return_stream) begin
          return_word <= return_word + 5'd1;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Prefetch of the closed slot
  // ----------------------------------------------------------------

  // The first read of a newly closed slot waits three cycles after
  // fire_slot moves, so the banks already discard late drops for it.
  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      settle_count <= '0;
    end else if (hold | start | abandon) begin
      settle_count <= '0;
    end else if (settle_count != 2'd3) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  // fire_slot moves only on the edges that clear settle_count
  assign slot_settled = settle_count[1];

  assign want_prefetch = (settle_count == 2'd3) & (prefetch_issued != 2'd2) & !prefetch_stale
                       & stream_reads_done;
  assign prefetch_valid = (prefetch_returned == 2'd2);
  assign prefetch_outstanding_next = prefetch_outstanding + {1'b0, issue_prefetch}
                                   - {1'b0, return_prefetch};

  // Reads still in flight for an abandoned slot come back as stale
  // and are dropped before the next closed slot is read.
  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      prefetch_issued      <= '0;
      prefetch_returned    <= '0;
      prefetch_outstanding <= '0;
      prefetch_stale       <= 1'b0;
    end else if (hold) begin
      prefetch_issued      <= '0;
      prefetch_returned    <= '0;
      prefetch_outstanding <= '0;
      prefetch_stale       <= 1'b0;
    end else begin
      prefetch_outstanding <= prefetch_outstanding_next;
      if (abandon) begin
        prefetch_stale <= (prefetch_outstanding_next != 2'd0);
      end else if (prefetch_outstanding_next == 2'd0) begin
        prefetch_stale <= 1'b0;
      end
      if (start | abandon) begin
        prefetch_issued   <= '0;
        prefetch_returned <= '0;
      end else begin
        if (issue_prefetch) begin
          prefetch_issued <= prefetch_issued + 2'd1;
        end
        if (return_prefetch & !prefetch_stale) begin
          prefetch_returned <= prefetch_returned + 2'd1;
        end
      end
    end
  end

  for (genvar j = 0; j < 2; j++) begin : g_prefetch_word
    assign prefetch_enable[j] = return_prefetch & !prefetch_stale & (prefetch_returned[0] == 1'(j));

    clock_gate u_cg_prefetch (
      .clk         (core_clk),
      .enable      (prefetch_enable[j]),
      .test_enable (scan_en),
      .gclk        (prefetch_clk[j]),
      .reset_n     (rst_core_n)
    );

    always_ff @(posedge prefetch_clk[j] or negedge rst_core_n) begin
      if (!rst_core_n) begin
        prefetch_word[j] <= '0;
      end else begin
        prefetch_word[j] <= return_data;
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      prefetch_parity <= '0;
    end else if (return_prefetch & !prefetch_stale) begin
      if (prefetch_returned[0]) begin
        prefetch_parity <= prefetch_parity ^ return_parity;
      end else begin
        prefetch_parity <= return_parity;
      end
    end
  end

  // ----------------------------------------------------------------
  // Abandoned slot clear
  // ----------------------------------------------------------------

  // Abandoned slots are contiguous up to fire_slot, and are cleared
  // in slot order at one word a cycle.
  assign wipe_slot_last = (wipe_slot == fire_slot) & !abandon;
  assign wipe_enable    = hold | (abandon & !wipe_active) | issue_wipe;

  clock_gate u_cg_wipe (
    .clk         (core_clk),
    .enable      (wipe_enable),
    .test_enable (scan_en),
    .gclk        (wipe_clk),
    .reset_n     (rst_core_n)
  );

  always_ff @(posedge wipe_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      wipe_active <= 1'b0;
      wipe_slot   <= '0;
      wipe_word   <= '0;
    end else if (hold) begin
      wipe_active <= 1'b0;
      wipe_slot   <= '0;
      wipe_word   <= '0;
    end else if (abandon & !wipe_active) begin
      wipe_active <= 1'b1;
      wipe_slot   <= fire_slot + 16'd1;
      wipe_word   <= '0;
    end else begin
      wipe_word <= wipe_word + 4'd1;
      if (wipe_word == 4'd15) begin
        wipe_slot <= wipe_slot + 16'd1;
        if (wipe_slot_last) begin
          wipe_active <= 1'b0;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Request to the banks
  // ----------------------------------------------------------------

  assign issue_free     = !seq_req | seq_ack;
  assign issue_stream   = issue_free & !hold & want_stream;
  assign issue_prefetch = issue_free & !hold & !want_stream & want_prefetch;
  assign issue_wipe     = issue_free & !hold & !want_stream & !want_prefetch & wipe_active;

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      seq_req        <= 1'b0;
      seq_clear_only <= 1'b0;
    end else if (hold) begin
      seq_req        <= 1'b0;
      seq_clear_only <= 1'b0;
    end else if (issue_free) begin
      seq_req        <= issue_stream | issue_prefetch | issue_wipe;
      seq_clear_only <= issue_wipe;
    end
  end

  assign request_enable = issue_stream | issue_prefetch | issue_wipe;

  clock_gate u_cg_request (
    .clk         (core_clk),
    .enable      (request_enable),
    .test_enable (scan_en),
    .gclk        (request_clk),
    .reset_n     (rst_core_n)
  );

  always_ff @(posedge request_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      seq_bank <= '0;
      seq_addr <= '0;
    end else if (issue_stream) begin
      seq_bank <= stream_slot[2:0];
      seq_addr <= {stream_slot[6:3], read_word[3:0]};
    end else if (issue_prefetch) begin
      seq_bank <= closed_slot[2:0];
      seq_addr <= {closed_slot[6:3], 3'd0, prefetch_issued[0]};
    end else begin
      seq_bank <= wipe_slot[2:0];
      seq_addr <= {wipe_slot[6:3], wipe_word};
    end
  end

  // ----------------------------------------------------------------
  // Read returns
  // ----------------------------------------------------------------

  // The sorter's return word is 0 between returns, so these registers
  // change only while a return arrives or leaves. Any non-zero word
  // also opens the gate, which adds no open cycle but makes the gate
  // hold from any power-up state.
  assign return_enable = seq_rvalid | return_valid | (seq_rdata != 32'd0) | (seq_rparity != 4'd0)
                       | (return_data != 32'd0) | (return_prediction != 4'd0);

  clock_gate u_cg_return (
    .clk         (core_clk),
    .enable      (return_enable),
    .test_enable (scan_en),
    .gclk        (return_clk),
    .reset_n     (rst_core_n)
  );

  always_ff @(posedge return_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      return_valid      <= 1'b0;
      return_data       <= '0;
      return_prediction <= '0;
    end else begin
      return_valid      <= seq_rvalid;
      return_data       <= seq_rdata;
      return_prediction <= seq_rparity;
    end
  end

  // Group k holds bits k, k + 4, ..., k + 28 of a word
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      return_parity[k] = ^(return_data & (32'h11111111 << k));
    end
  end

  // Only one kind of read is ever in flight, so a return belongs to
  // the prefetch whenever a prefetch is outstanding.
  assign return_prefetch = return_valid & !hold & (prefetch_outstanding != 2'd0);
  assign return_stream   = return_valid & !hold & (prefetch_outstanding == 2'd0)
                         & (stream_pending != 3'd0);
  assign return_last     = return_stream & (return_word == 5'd15);

  // ----------------------------------------------------------------
  // Parity check
  // ----------------------------------------------------------------

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slot_parity     <= '0;
      check_valid     <= 1'b0;
      check_actual    <= '0;
      check_predicted <= '0;
    end else begin
      check_valid <= return_last;
      if (start) begin
        slot_parity <= prefetch_parity;
      end else if (return_stream) begin
        slot_parity <= slot_parity ^ return_parity;
      end
      if (return_last) begin
        check_actual    <= slot_parity ^ return_parity;
        check_predicted <= return_prediction;
      end
    end
  end

  // Two-rail checker over the pairs (actual, not predicted)
  assign rail_true  = check_actual;
  assign rail_false = ~check_predicted;

  assign pair_low[0]     = (rail_true[0] & rail_true[1]) | (rail_false[0] & rail_false[1]);
  assign pair_low[1]     = (rail_true[0] & rail_false[1]) | (rail_false[0] & rail_true[1]);
  assign pair_high[0]    = (rail_true[2] & rail_true[3]) | (rail_false[2] & rail_false[3]);
  assign pair_high[1]    = (rail_true[2] & rail_false[3]) | (rail_false[2] & rail_true[3]);
  assign checker_code[0] = (pair_low[0] & pair_high[0]) | (pair_low[1] & pair_high[1]);
  assign checker_code[1] = (pair_low[0] & pair_high[1]) | (pair_low[1] & pair_high[0]);

  // A good code carries the parity of the actual groups. Both rails
  // are inverted by that parity and the phase, which keeps a bad code
  // bad and makes good slots alternate between 10 and 01.
  assign code_flip  = ^check_actual ^ chk_phase;
  assign chk_next   = checker_code ^ {2{code_flip}};
  assign check_good = chk_next[1] ^ chk_next[0];

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      chk_pair     <= 2'b01;
      chk_phase    <= 1'b1;
      parity_error <= 1'b0;
    end else begin
      parity_error <= check_valid & !check_good;
      if (check_valid) begin
        chk_pair  <= chk_next;
        chk_phase <= chk_phase ^ check_good;
      end
    end
  end

  // ----------------------------------------------------------------
  // Clear slot
  // ----------------------------------------------------------------

  // A wiped slot retires only once the streaming slot below it has
  // been checked, so clear_slot moves in slot order.
  assign wipe_done   = seq_req & seq_ack & seq_clear_only & (seq_addr[3:0] == 4'd15);
  assign wipe_retire = !stream_open & (wiped_count != 5'd0);

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      wiped_count <= '0;
    end else if (hold) begin
      wiped_count <= '0;
    end else begin
      wiped_count <= wiped_count + {4'd0, wipe_done} - {4'd0, wipe_retire};
    end
  end

  assign clear_enable = hold | check_valid | wipe_retire;

  clock_gate u_cg_clear_slot (
    .clk         (core_clk),
    .enable      (clear_enable),
    .test_enable (scan_en),
    .gclk        (clear_clk),
    .reset_n     (rst_core_n)
  );

  always_ff @(posedge clear_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      clear_slot <= '0;
    end else if (hold) begin
      clear_slot <= '0;
    end else begin
      clear_slot <= clear_slot + 16'd1;
    end
  end

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------

  no_underrun : assert property (@(posedge core_clk) disable iff (!rst_core_n)
    (stage_now & streaming) |-> ({1'b0, byte_count[5:2]} < return_word));

  one_buffer_write : assert property (@(posedge core_clk) disable iff (!rst_core_n)
    !(start & return_stream));

endmodule
