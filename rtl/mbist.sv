// ----------------------------------------------------------------
// mbist.sv
// March C- test of every SRAM macro
// ----------------------------------------------------------------

module mbist (
  input  logic                core_clk,
  input  logic                rst_core_n,
  input  logic                scan_en,
  input  logic                start,
  input  logic                reset_clear,
  input  logic                clearing,
  output logic                busy,
  output logic                done,
  output logic                fail,
  output logic [3:0]          fail_index,
  output logic                bist_en,
  output logic                a_men,
  output logic                a_wen,
  output logic                a_ren,
  output logic                b_men,
  output logic                b_wen,
  output logic                b_ren,
  output logic [7:0]          a_addr,
  output logic [7:0]          b_addr,
  output logic [63:0]         a_din,
  output logic [63:0]         a_bm,
  output logic [63:0]         b_din,
  output logic [63:0]         b_bm,
  input  logic [7:0][31:0]    bank_a_dout,
  input  logic [7:0][31:0]    bank_b_dout,
  input  logic [63:0]         cal_lo_dout,
  input  logic [63:0]         cal_hi_dout,
  input  logic [63:0]         queue_dout,
  input  logic [7:0]          bank_word_load,
  input  logic                cal_word_load,
  input  logic                queue_word_load,
  output logic                finished,
  output logic                bist_read_1
);

  // ----------------------------------------------------------------
  // March elements
  // ----------------------------------------------------------------
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0.
  // The state names the operation on the macro pins in this cycle.

  logic       control_clk;
  logic       running;
  logic       sweeping;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic       data_value;
  logic       cal_window;

  logic       paired;
  logic       descending;
  logic       address_end;
  logic       element_end;
  logic       march_end;
  logic       hold_address;

  logic       next_sweeping;
  logic [2:0] next_element;
  logic [7:0] next_address;
  logic       next_second;
  logic       next_descending;

  assign paired       = (element != 3'd0) && (element != 3'd5);
  assign descending   = (element == 3'd3) || (element == 3'd4);
  assign address_end  = descending ? (address == 8'h00) : (address == 8'hFF);
  assign element_end  = address_end && (!paired || second);
  assign march_end    = element_end && (element == 3'd5);

  // Elements 2 and 4 end on the first address of the next element
  assign hold_address = element_end && ((element == 3'd2) || (element == 3'd4));

  always_comb begin
    next_sweeping = sweeping;
    next_element  = element;
    next_address  = address;
    next_second   = second;
    if (start && !running) begin
      next_sweeping = 1'b1;
      next_element  = 3'd0;
      next_address  = 8'h00;
      next_second   = 1'b0;
    end else if (sweeping) begin
      next_second = paired && !second;
      if (march_end) begin
        next_sweeping = 1'b0;
      end else if (element_end) begin
        next_element = element + 3'd1;
      end
      if ((!paired || second) && !hold_address) begin
        next_address = descending ? address - 8'd1 : address + 8'd1;
      end
    end
  end

  assign next_descending = (next_element == 3'd3) || (next_element == 3'd4);

  always_ff @(posedge control_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sweeping <= 1'b0;
      element  <= 3'd0;
      address  <= 8'h00;
      second   <= 1'b0;
    end else begin
      sweeping <= next_sweeping;
      element  <= next_element;
      address  <= next_address;
      second   <= next_second;
    end
  end

  // ----------------------------------------------------------------
  // Macro controls
  // ----------------------------------------------------------------
  // Writes carry the element's new value (w1 in elements 1 and 3).
  // Reads expect the inverse of that value. The 64-word macros see
  // the address modulo 64, so they are compared only in the first
  // quarter that the element visits and are rewritten with the same
  // value in the other three.

  always_ff @(posedge control_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      a_men      <= 1'b0;
      a_wen      <= 1'b0;
      a_ren      <= 1'b0;
      data_value <= 1'b0;
      cal_window <= 1'b0;
    end else begin
      a_men      <= next_sweeping;
      a_wen      <= next_sweeping && ((next_element == 3'd0) || next_second);
      a_ren      <= next_sweeping && (next_element != 3'd0) && !next_second;
      data_value <= next_element[0];
      cal_window <= next_descending ? (next_address[7:6] == 2'b11) : (next_address[7:6] == 2'b00);
    end
  end

  assign a_addr = address;
  assign a_din  = {64{data_value}};
  assign a_bm   = {64{running}};

  // Port B reads every bank word together with port A and never writes
  assign b_men  = a_ren;
  assign b_ren  = a_ren;
  assign b_wen  = 1'b0;
  assign b_addr = address;
  assign b_din  = '0;
  assign b_bm   = '0;

  // ----------------------------------------------------------------
  // Read pipeline
  // ----------------------------------------------------------------
  // Stage 1: the macros drive the word read at the last edge.
  // Stage 2: the words sit in registers taken straight from the pins.

  logic read_1;
  logic read_2;
  logic expect_1;
  logic expect_2;
  logic cal_1;
  logic cal_2;

  always_ff @(posedge control_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_1   <= 1'b0;
      read_2   <= 1'b0;
      expect_1 <= 1'b0;
      expect_2 <= 1'b0;
      cal_1    <= 1'b0;
      cal_2    <= 1'b0;
    end else begin
      read_1   <= a_ren;
      read_2   <= read_1;
      expect_1 <= !data_value;
      expect_2 <= expect_1;
      cal_1    <= cal_window;
      cal_2    <= cal_1;
    end
  end

  assign bist_read_1 = read_1;

  // Read data registers, no logic in front of the macro pins. They are
  // only judged while read_2 is high, so they take no reset.
  logic [7:0][31:0] bank_a_word;
  logic [7:0][31:0] bank_b_word;
  logic [63:0]      cal_lo_word;
  logic [63:0]      cal_hi_word;
  logic [63:0]      queue_word;
  logic [7:0]       bank_enable;
  logic [7:0]       bank_clk;
  logic             cal_enable;
  logic             cal_clk;
  logic             queue_enable;
  logic             queue_clk;

  // A macro output changes only on the edge after a read of it, by the
  // owning unit or by the BIST, and on the first edge after reset,
  // when the macro's power-up word appears.
  for (genvar b = 0; b < 8; b++) begin : g_bank_word
    assign bank_enable[b] = bank_word_load[b] || read_1 || reset_clear;

    clock_gate u_cg_bank (
      .clk         (core_clk),
      .enable      (bank_enable[b]),
      .test_enable (scan_en),
      .gclk        (bank_clk[b]),
      .reset_n     (1'b1)
    );

    always_ff @(posedge bank_clk[b]) begin
      bank_a_word[b] <= bank_a_dout[b];
      bank_b_word[b] <= bank_b_dout[b];
    end
  end

  assign cal_enable = cal_word_load || read_1 || reset_clear;

  clock_gate u_cg_cal (
    .clk         (core_clk),
    .enable      (cal_enable),
    .test_enable (scan_en),
    .gclk        (cal_clk),
    .reset_n     (1'b1)
  );

  always_ff @(posedge cal_clk) begin
    cal_lo_word <= cal_lo_dout;
    cal_hi_word <= cal_hi_dout;
  end

  assign queue_enable = queue_word_load || read_1 || reset_clear;

  clock_gate u_cg_queue (
    .clk         (core_clk),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gclk        (queue_clk),
    .reset_n     (1'b1)
  );

  always_ff @(posedge queue_clk) begin
    queue_word <= queue_dout;
  end

  // ----------------------------------------------------------------
  // Control clock gate
  // ----------------------------------------------------------------
  // The start pulse comes while running is still 0, and finished rises
  // on the edge that clears running, so both open the gate besides the
  // run itself. After a reset, cal_window and expect_1 load 1 on the
  // first edge and the read pipeline takes two more edges, which the
  // image clear covers. The clear after a run also covers the edge
  // that drops finished.

  logic idle_window;
  logic settling;
  logic control_enable;

  // settling is 1 only where a register still differs from the value
  // it keeps while no run is on. That adds no open cycle after a reset
  // or a run, but makes the gate hold from any power-up state.
  assign idle_window = descending ? (address[7:6] == 2'b11) : (address[7:6] == 2'b00);

  assign settling = sweeping || a_men || a_wen || a_ren || read_1 || read_2 || finished
                 || (data_value != element[0]) || (cal_window != idle_window)
                 || (expect_1 == data_value) || (expect_2 != expect_1)
                 || (cal_1 != cal_window) || (cal_2 != cal_1);

  assign control_enable = start || running || clearing || settling;

  clock_gate u_cg_control (
    .clk         (core_clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gclk        (control_clk),
    .reset_n     (rst_core_n)
  );

  // ----------------------------------------------------------------
  // Compare
  // ----------------------------------------------------------------

  logic [10:0] mismatch;
  logic [3:0]  first_index;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      mismatch[i] = (bank_a_word[i] != {32{expect_2}}) || (bank_b_word[i] != {32{expect_2}});
    end
    mismatch[8]  = cal_2 && (cal_lo_word != {64{expect_2}});
    mismatch[9]  = cal_2 && (cal_hi_word != {64{expect_2}});
    mismatch[10] = queue_word != {64{expect_2}};
  end

  always_comb begin
    first_index = 4'd0;
    for (int i = 10; i >= 0; i--) begin
      if (mismatch[i]) begin
        first_index = 4'(i);
      end
    end
  end

  // ----------------------------------------------------------------
  // Status
  // ----------------------------------------------------------------
  // The run ends when the last read has been compared.

  logic last_compare;

  assign last_compare = running && !sweeping && !read_1 && read_2;

  always_ff @(posedge control_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      running    <= 1'b0;
      done       <= 1'b0;
      fail       <= 1'b0;
      fail_index <= 4'd0;
      finished   <= 1'b0;
    end else begin
      finished <= last_compare;
      if (start && !running) begin
        running    <= 1'b1;
        done       <= 1'b0;
        fail       <= 1'b0;
        fail_index <= 4'd0;
      end else begin
        if (last_compare) begin
          running <= 1'b0;
          done    <= 1'b1;
        end
        if (read_2 && !fail && (mismatch != 11'd0)) begin
          fail       <= 1'b1;
          fail_index <= first_index;
        end
      end
    end
  end

  assign busy    = running;
  assign bist_en = running;

endmodule
