// ----------------------------------------------------------------
// trap_queue.sv
// Record FIFO of 128 trapezoids in SRAM
// ----------------------------------------------------------------

module trap_queue (
  input  logic         core_clk,
  input  logic         rst_core_n,
  input  logic         byte_valid,
  input  logic [7:0]   byte_data,
  output logic         byte_pop,
  output logic         rec_valid,
  output logic [127:0] rec_data,
  input  logic         rec_ready,
  output logic [7:0]   level,
  input  logic         flush,
  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [7:0]   bist_addr,
  input  logic [63:0]  bist_din,
  input  logic [63:0]  bist_bm,
  output logic [63:0]  bist_dout,
  output logic         queue_word_load,
  input  logic         scan_en
);

  // Record pointers carry a wrap bit above the 128 record slots
  logic [7:0] write_record;
  logic [3:0] write_byte;
  logic [7:0] head_record;
  logic [8:0] fetch_word;

  // ----------------------------------------------------------------
  // Port schedule
  // ----------------------------------------------------------------

  logic read_issue;
  logic fetch_ready;
  logic slot_free;

  assign level       = write_record - head_record;
  assign slot_free   = !level[7];
  assign fetch_ready = (fetch_word[8:1] != write_record);

  // Reads are issued only while the output register can take a record,
  // so they never hold off bytes for long.
  assign read_issue = fetch_ready && (!rec_valid || rec_ready) && !flush;
  assign byte_pop   = byte_valid && slot_free && !read_issue && !flush;

  // ----------------------------------------------------------------
  // Memory
  // ----------------------------------------------------------------

  logic [7:0]  mem_addr;
  logic [63:0] mem_mask;
  logic [63:0] mem_dout;

  assign mem_addr = read_issue ? {fetch_word[7:0]} : {write_record[6:0], write_byte[3]};
  assign mem_mask = {56'h0, 8'hFF} << {write_byte[2:0], 3'b000};

  sram_1p #(.WORDS(256), .BITS(64)) u_mem (
    .clk       (core_clk),
    .men       (read_issue || byte_pop),
    .wen       (byte_pop),
    .ren       (read_issue),
    .addr      (mem_addr),
    .din       ({8{byte_data}}),
    .bm        (mem_mask),
    .dout      (mem_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  assign bist_dout = mem_dout;

  // ----------------------------------------------------------------
  // Write side
  // ----------------------------------------------------------------

  logic write_pointer_enable;
  logic write_pointer_clk;

  assign write_pointer_enable = flush || byte_pop;

  clock_gate u_cg_write_pointer (
    .clk         (core_clk),
    .enable      (write_pointer_enable),
    .test_enable (scan_en),
    .gclk        (write_pointer_clk),
    .reset_n     (rst_core_n)
  );

  always_ff @(posedge write_pointer_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_byte   <= 4'd0;
      write_record <= 8'd0;
    end else if (flush) begin
      write_byte   <= 4'd0;
      write_record <= 8'd0;
    end else begin
      write_byte <= write_byte + 1'b1;
      if (write_byte == 4'd15) begin
        write_record <= write_record + 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Read side
  // ----------------------------------------------------------------

  // read pipeline tags
  logic        issued_valid;
  logic        issued_high;
  logic        arrived_valid;
  logic        arrived_high;
  logic [63:0] read_word;
  logic [63:0] low_word;
  logic        land;
  logic        blocked;

  assign land    = arrived_valid && arrived_high && (!rec_valid || rec_ready);
  assign blocked = arrived_valid && arrived_high && rec_valid && !rec_ready;

  // Loads on every edge. An enable from the read flags would rest on
  // the macro output holding between reads.
  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_word <= 64'h0;
    end else begin
      read_word <= mem_dout;
    end
  end

  // A second word that finds the output full is dropped, and the whole
  // record is fetched again once the output drains.
  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      issued_valid  <= 1'b0;
      issued_high   <= 1'b0;
      arrived_valid <= 1'b0;
      arrived_high  <= 1'b0;
    end else if (flush) begin
      issued_valid  <= 1'b0;
      issued_high   <= 1'b0;
      arrived_valid <= 1'b0;
      arrived_high  <= 1'b0;
    end else begin
      issued_valid  <= read_issue;
      issued_high   <= fetch_word[0];
      arrived_valid <= issued_valid && !blocked;
      arrived_high  <= issued_high;
    end
  end

  // a read word is on the macro output
  assign queue_word_load = issued_valid;

  // fetch pointer
  logic fetch_enable;
  logic fetch_clk;

  assign fetch_enable = flush || blocked || read_issue;

  clock_gate u_cg_fetch (
    .clk         (core_clk),
    .enable      (fetch_enable),
    .test_enable (scan_en),
    .gclk        (fetch_clk),
    .reset_n     (rst_core_n)
  );

  always_ff @(posedge fetch_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fetch_word <= 9'd0;
    end else if (flush) begin
      fetch_word <= 9'd0;
    end else if (blocked) begin
      fetch_word <= {head_record + 1'b1, 1'b0};
    end else begin
      fetch_word <= fetch_word + 1'b1;
    end
  end

  // low word of the record
  logic low_word_enable;
  logic low_word_clk;

  assign low_word_enable = arrived_valid && !arrived_high;

  clock_gate u_cg_low_word (
    .clk         (core_clk),
    .enable      (low_word_enable),
    .test_enable (scan_en),
    .gclk        (low_word_clk),
    .reset_n     (rst_core_n)
  );

  always_ff @(posedge low_word_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      low_word <= 64'h0;
    end else begin
      low_word <= read_word;
    end
  end

  // output record
  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rec_valid <= 1'b0;
    end else if (flush) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= land || (rec_valid && !rec_ready);
    end
  end

  logic head_enable;
  logic head_clk;

  assign head_enable = flush || (rec_valid && rec_ready);

  clock_gate u_cg_head (
    .clk         (core_clk),
    .enable      (head_enable),
    .test_enable (scan_en),
    .gclk        (head_clk),
    .reset_n     (rst_core_n)
  );

  always_ff @(posedge head_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      head_record <= 8'd0;
    end else if (flush) begin
      head_record <= 8'd0;
    end else begin
      head_record <= head_record + 1'b1;
    end
  end

  logic record_enable;
  logic record_clk;

  assign record_enable = land;

  clock_gate u_cg_record (
    .clk         (core_clk),
    .enable      (record_enable),
    .test_enable (scan_en),
    .gclk        (record_clk),
    .reset_n     (rst_core_n)
  );

  always_ff @(posedge record_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rec_data <= 128'h0;
    end else begin
      rec_data <= {read_word, low_word};
    end
  end

endmodule
