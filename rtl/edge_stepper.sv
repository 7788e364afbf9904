// ----------------------------------------------------------------
// edge_stepper.sv
// Steps trapezoid edges once per scan line
// ----------------------------------------------------------------

module edge_stepper (
  input  logic         core_clk,
  input  logic         rst_core_n,
  input  logic         rec_valid,
  input  logic [127:0] rec_data,
  output logic         rec_ready,
  output logic         line_valid,
  input  logic         line_ready,
  output logic [15:0]  line_slot,
  output logic [9:0]   span_first,
  output logic [9:0]   span_end,
  output logic         bad_record,
  input  logic         scan_en
);

  // Ceiling of an edge with 12 fraction bits, clipped to 0..512. The sum is
  // one bit wider than the integer part, so it cannot wrap.
  function automatic logic [9:0] span_limit(input logic [27:0] edge_value);
    logic [16:0] ceiling;
    ceiling = {edge_value[27], edge_value[27:12]} + 17'(|edge_value[11:0]);
    if (ceiling[16]) begin
      return 10'd0;
    end else if (ceiling > 17'd512) begin
      return 10'd512;
    end else begin
      return ceiling[9:0];
    end
  endfunction

  // ----------------------------------------------------------------
  // Record fields
  // ----------------------------------------------------------------

  logic [15:0] field_first_slot;
  logic [7:0]  field_lines;
  logic [3:0]  field_pitch;
  logic [23:0] field_x_left;
  logic [23:0] field_x_right;
  logic [23:0] field_dx_left;
  logic [23:0] field_dx_right;

  assign field_first_slot = rec_data[15:0];
  assign field_lines      = rec_data[23:16];
  assign field_pitch      = {1'b0, rec_data[26:24]} + 4'd1;
  assign field_x_left     = rec_data[55:32];
  assign field_x_right    = rec_data[79:56];
  assign field_dx_left    = rec_data[103:80];
  assign field_dx_right   = rec_data[127:104];

  // record rules
  logic [7:0] last_line;
  logic [8:0] extent;
  logic       too_long;

  assign last_line = field_lines - 1'b1;
  assign extent    = last_line[4:0] * field_pitch;
  assign too_long  = (last_line[7:5] != 3'd0) || (extent > 9'd31);

  // ----------------------------------------------------------------
  // Record state
  // ----------------------------------------------------------------

  logic        active;
  logic [7:0]  lines_left;
  logic [15:0] slot;
  logic [3:0]  pitch;
  logic [27:0] edge_left;
  logic [27:0] edge_right;
  logic [23:0] slope_left;
  logic [23:0] slope_right;
  logic        take;
  logic        step;

  assign rec_ready = !active;
  assign take      = rec_valid && !active;
  assign step      = active && (!line_valid || line_ready);

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bad_record <= 1'b0;
    end else begin
      bad_record <= take && ((field_lines == 8'd0) || too_long);
    end
  end

  // record fields
  logic fields_enable;
  logic fields_clk;

  assign fields_enable = take;

  clock_gate u_cg_fields (
    .clk         (core_clk),
    .enable      (fields_enable),
    .test_enable (scan_en),
    .gclk        (fields_clk),
    .reset_n     (rst_core_n)
  );

  always_ff @(posedge fields_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pitch       <= 4'd0;
      slope_left  <= 24'd0;
      slope_right <= 24'd0;
    end else begin
      pitch       <= field_pitch;
      slope_left  <= field_dx_left;
      slope_right <= field_dx_right;
    end
  end

  // edge state
  logic edges_enable;
  logic edges_clk;

  assign edges_enable = take || step;

  clock_gate u_cg_edges (
    .clk         (core_clk),
    .enable      (edges_enable),
    .test_enable (scan_en),
    .gclk        (edges_clk),
    .reset_n     (rst_core_n)
  );

  always_ff @(posedge edges_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      active     <= 1'b0;
      lines_left <= 8'd0;
    end else if (take) begin
      active     <= (field_lines != 8'd0);
      lines_left <= field_lines;
    end else begin
      active     <= (lines_left != 8'd1);
      lines_left <= lines_left - 1'b1;
    end
  end

  // The next line's edges are stepped in the cycle that hands out the
  // current one.
  always_ff @(posedge edges_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slot       <= 16'd0;
      edge_left  <= 28'd0;
      edge_right <= 28'd0;
    end else if (take) begin
      slot       <= field_first_slot;
      edge_left  <= {field_x_left, 4'h0};
      edge_right <= {field_x_right, 4'h0};
    end else begin
      slot       <= slot + 16'(pitch);
      edge_left  <= edge_left + {{4{slope_left[23]}}, slope_left};
      edge_right <= edge_right + {{4{slope_right[23]}}, slope_right};
    end
  end

  // ----------------------------------------------------------------
  // Line output
  // ----------------------------------------------------------------

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      line_valid <= 1'b0;
    end else if (!line_valid || line_ready) begin
      line_valid <= active;
    end
  end

  logic line_enable;
  logic line_clk;

  assign line_enable = step;

  clock_gate u_cg_line (
    .clk         (core_clk),
    .enable      (line_enable),
    .test_enable (scan_en),
    .gclk        (line_clk),
    .reset_n     (rst_core_n)
  );

  always_ff @(posedge line_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      line_slot  <= 16'd0;
      span_first <= 10'd0;
      span_end   <= 10'd0;
    end else begin
      line_slot  <= slot;
      span_first <= span_limit(edge_left);
      span_end   <= span_limit(edge_right);
    end
  end

endmodule
