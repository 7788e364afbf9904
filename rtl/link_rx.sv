// ----------------------------------------------------------------
// link_rx.sv
// Input link capture and clock-crossing byte FIFO
// ----------------------------------------------------------------

module link_rx (
  input  logic       link_in_clk,
  input  logic       rst_rx_n,
  input  logic       in_valid,
  input  logic [7:0] in_data,
  output logic       in_ready,
  input  logic       core_clk,
  input  logic       rst_core_n,
  input  logic       accept,
  output logic       byte_valid,
  output logic [7:0] byte_data,
  input  logic       byte_pop,
  input  logic       scan_en
);

  localparam int DEPTH = 16;
  localparam int PW    = $clog2(DEPTH) + 1;

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [PW-1:0] to_binary(input logic [PW-1:0] gray);
    logic [PW-1:0] binary;
    binary[PW-1] = gray[PW-1];
    for (int i = PW - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // ----------------------------------------------------------------
  // Link clock side
  // ----------------------------------------------------------------

  // pad registers
  logic       pad_valid;
  logic [7:0] pad_data;

  always_ff @(posedge link_in_clk or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      pad_valid <= 1'b0;
      pad_data  <= 8'h00;
    end else begin
      pad_valid <= in_valid;
      pad_data  <= in_data;
    end
  end

  // crossings into the link clock
  logic [PW-1:0] read_gray;
  logic [PW-1:0] read_gray_seen;
  logic          accept_seen;

  sync_cell #(.WIDTH(PW)) u_read_sync (
    .clk   (link_in_clk),
    .rst_n (rst_rx_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  sync_cell #(.WIDTH(1)) u_accept_sync (
    .clk   (link_in_clk),
    .rst_n (rst_rx_n),
    .d     (accept),
    .q     (accept_seen)
  );

  // write pointer and storage
  logic [PW-1:0] write_bin;
  logic [PW-1:0] write_gray;
  logic [PW-1:0] write_next;
  logic [PW-1:0] used;
  logic          full;
  logic          push;
  logic [DEPTH-1:0][7:0] storage;

  assign write_next = write_bin + 1'b1;
  assign used       = write_bin - to_binary(read_gray_seen);
  assign full       = used[PW-1];
  assign push       = pad_valid && !full;

  logic write_pointer_enable;
  logic write_pointer_clk;

  assign write_pointer_enable = push;

  clock_gate u_cg_write_pointer (
    .clk         (link_in_clk),
    .enable      (write_pointer_enable),
    .test_enable (scan_en),
    .gclk        (write_pointer_clk),
    .reset_n     (rst_rx_n)
  );

  always_ff @(posedge write_pointer_clk or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else begin
      write_bin  <= write_next;
      write_gray <= to_gray(write_next);
    end
  end

  // one gate per entry
  logic [DEPTH-1:0] entry_enable;
  logic [DEPTH-1:0] entry_clk;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_enable[i] = push && (write_bin[PW-2:0] == (PW-1)'(i));

    clock_gate u_cg_entry (
      .clk         (link_in_clk),
      .enable      (entry_enable[i]),
      .test_enable (scan_en),
      .gclk        (entry_clk[i]),
      .reset_n     (rst_rx_n)
    );

    always_ff @(posedge entry_clk[i] or negedge rst_rx_n) begin
      if (!rst_rx_n) begin
        storage[i] <= 8'h00;
      end else begin
        storage[i] <= pad_data;
      end
    end
  end

  // Ready needs eight free entries because up to eight bytes can still
  // arrive: the one in the pad register, the two in flight while ready
  // falls, and the four that the host may send after it sees ready low.
  always_ff @(posedge link_in_clk or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= accept_seen && (used <= PW'(DEPTH / 2));
    end
  end

  // ----------------------------------------------------------------
  // Core clock side
  // ----------------------------------------------------------------

  logic [PW-1:0] write_gray_seen;
  logic [PW-1:0] read_bin;
  logic [PW-1:0] read_next;

  sync_cell #(.WIDTH(PW)) u_write_sync (
    .clk   (core_clk),
    .rst_n (rst_core_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  assign read_next  = read_bin + 1'b1;
  assign byte_valid = (read_gray != write_gray_seen);
  assign byte_data  = storage[read_bin[PW-2:0]];

  logic read_pointer_enable;
  logic read_pointer_clk;

  assign read_pointer_enable = byte_pop && byte_valid;

  clock_gate u_cg_read_pointer (
    .clk         (core_clk),
    .enable      (read_pointer_enable),
    .test_enable (scan_en),
    .gclk        (read_pointer_clk),
    .reset_n     (rst_core_n)
  );

  always_ff @(posedge read_pointer_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else begin
      read_bin  <= read_next;
      read_gray <= to_gray(read_next);
    end
  end

endmodule
