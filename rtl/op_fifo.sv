// ----------------------------------------------------------------
// op_fifo.sv
// Register FIFO of bank operations
// ----------------------------------------------------------------

module op_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             scan_en
);

  localparam int PW = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [PW-1:0]    write_pointer;
  logic [PW-1:0]    read_pointer;
  logic [PW:0]      level;

  // Storage, one gate per entry
  // Entries carry no reset because nothing reads one before it is written.
  logic [DEPTH-1:0] entry_enable;
  logic [DEPTH-1:0] entry_clk;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    assign entry_enable[e] = push && write_pointer == PW'(e);

    clock_gate u_cg_entry (
      .clk         (clk),
      .enable      (entry_enable[e]),
      .test_enable (scan_en),
      .gclk        (entry_clk[e]),
      .reset_n     (1'b1)
    );

    always_ff @(posedge entry_clk[e]) begin
      entry[e] <= push_data;
    end
  end

  // Pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      level         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      level <= level + (PW+1)'(push) - (PW+1)'(pop);
    end
  end

  assign head_valid = (level != '0);
  assign head_data  = entry[read_pointer];

  // Credits and reservations keep both ends in range
  assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && level == (PW+1)'(DEPTH)));
  assert property (@(posedge clk) disable iff (!rst_n) !(pop && level == '0));

endmodule
