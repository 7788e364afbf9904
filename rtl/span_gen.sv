// ----------------------------------------------------------------
// span_gen.sv
// Splits spans into aligned lane groups
// ----------------------------------------------------------------

module span_gen #(
  parameter int LANES = 8
) (
  input  logic                    core_clk,
  input  logic                    rst_core_n,
  input  logic                    line_valid,
  output logic                    line_ready,
  input  logic [15:0]             line_slot,
  input  logic [9:0]              span_first,
  input  logic [9:0]              span_end,
  output logic                    grp_valid,
  input  logic                    grp_ready,
  output logic [15:0]             grp_slot,
  output logic [8-$clog2(LANES):0] grp_index,
  output logic [LANES-1:0]        grp_mask,
  output logic [$clog2(LANES):0]  requested_count,
  input  logic                    scan_en
);

  localparam int LB = $clog2(LANES);
  localparam int IW = 9 - LB;
  localparam int CW = LB + 1;

  function automatic logic [CW-1:0] ones(input logic [LANES-1:0] mask);
    logic [CW-1:0] count;
    count = '0;
    for (int i = 0; i < LANES; i++) begin
      count = count + CW'(mask[i]);
    end
    return count;
  endfunction

  // ----------------------------------------------------------------
  // Group of the current line
  // ----------------------------------------------------------------

  logic          started;
  logic [IW-1:0] next_group;
  logic [IW-1:0] group;
  logic [IW-1:0] first_group;
  logic [IW-1:0] last_group;
  logic [IW:0]   end_group;
  logic [9:0]    span_last;
  logic          empty;
  logic          final_group;
  logic          advance;
  logic [LANES-1:0] mask;

  assign span_last   = span_end - 1'b1;
  assign first_group = span_first[8:LB];
  assign last_group  = span_last[8:LB];
  assign end_group   = span_end[9:LB];
  assign empty       = (span_first >= span_end);
  assign group       = started ? next_group : first_group;
  assign final_group = (group == last_group);
  assign advance     = !grp_valid || grp_ready;
  assign line_ready  = advance && (empty || final_group);

  // Only the first and the end group of a span are cut
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      mask[lane] = ((group != first_group) || (LB'(lane) >= span_first[LB-1:0]))
                && (({1'b0, group} != end_group) || (LB'(lane) < span_end[LB-1:0]));
    end
  end

  logic group_enable;
  logic group_clk;

  assign group_enable = line_valid && advance && !empty;

  clock_gate u_cg_group (
    .clk         (core_clk),
    .enable      (group_enable),
    .test_enable (scan_en),
    .gclk        (group_clk),
    .reset_n     (rst_core_n)
  );

  always_ff @(posedge group_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      started    <= 1'b0;
      next_group <= '0;
    end else begin
      started    <= !final_group;
      next_group <= group + 1'b1;
    end
  end

  // ----------------------------------------------------------------
  // Group output
  // ----------------------------------------------------------------

  logic [CW-1:0] live_count;

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      grp_valid <= 1'b0;
    end else if (advance) begin
      grp_valid <= line_valid && !empty;
    end
  end

  always_ff @(posedge group_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      grp_slot   <= 16'd0;
      grp_index  <= '0;
      grp_mask   <= '0;
      live_count <= '0;
    end else begin
      grp_slot   <= line_slot;
      grp_index  <= group;
      grp_mask   <= mask;
      live_count <= ones(mask);
    end
  end

  assign requested_count = (grp_valid && grp_ready) ? live_count : '0;

endmodule
