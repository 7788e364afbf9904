// ----------------------------------------------------------------
// activity_probe.sv
// Lane and bank busy counts over the virus window
// ----------------------------------------------------------------

`timescale 1ns/1ps

module activity_probe #(
  parameter int LANES = 4
);

  int cycles;
  int lane_requested [LANES];
  int lane_issued [LANES];
  int bank_taken [8];
  int bank_inserts [8];
  int bank_moves [8];
  int bank_reads [8];
  int bank_clears [8];
  bit reported = 0;

  wire in_window = chicory_tb.virus_from_ns >= 0.0 && chicory_tb.virus_to_ns < 0.0;

  // Lanes: a live drop leaving the span generator, and its issue to a
  // bank channel at the sorter
  wire             group_taken = chicory_tb.dut.u_core.grp_valid && chicory_tb.dut.u_core.grp_ready;
  wire [LANES-1:0] group_mask  = chicory_tb.dut.u_core.grp_mask;
  wire             sort_issue  = chicory_tb.dut.u_core.u_sort.issue;
  wire [LANES-1:0] lane_go     = chicory_tb.dut.u_core.u_sort.lane_go;

  // Banks: the operation that stage A hands to stage R
  wire [7:0] insert_take;
  wire [7:0] move_take;
  wire [7:0] read_take;
  wire [7:0] clear_take;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    assign insert_take[b] = chicory_tb.dut.u_core.u_sort.g_bank[b].u_bank.fifo_take;
    assign move_take[b]   = |chicory_tb.dut.u_core.u_sort.g_bank[b].u_bank.move_take;
    assign read_take[b]   = chicory_tb.dut.u_core.u_sort.g_bank[b].u_bank.seq_take
                         && !chicory_tb.dut.u_core.u_sort.g_bank[b].u_bank.seq_clear_only;
    assign clear_take[b]  = chicory_tb.dut.u_core.u_sort.g_bank[b].u_bank.seq_take
                         && chicory_tb.dut.u_core.u_sort.g_bank[b].u_bank.seq_clear_only;
  end

  initial begin
    cycles = 0;
    for (int l = 0; l < LANES; l++) begin
      lane_requested[l] = 0;
      lane_issued[l]    = 0;
    end
    for (int b = 0; b < 8; b++) begin
      bank_taken[b]   = 0;
      bank_inserts[b] = 0;
      bank_moves[b]   = 0;
      bank_reads[b]   = 0;
      bank_clears[b]  = 0;
    end
  end

  // Sampled on the falling edge, half a cycle after the core edge that
  // settles the enables
  always @(negedge chicory_tb.clk) begin
    if (in_window) begin
      cycles++;
      for (int l = 0; l < LANES; l++) begin
        lane_requested[l] += (group_taken && group_mask[l]) ? 1 : 0;
        lane_issued[l]    += (sort_issue && lane_go[l]) ? 1 : 0;
      end
      for (int b = 0; b < 8; b++) begin
        bank_inserts[b] += insert_take[b];
        bank_moves[b]   += move_take[b];
        bank_reads[b]   += read_take[b];
        bank_clears[b]  += clear_take[b];
        bank_taken[b]   += (insert_take[b] || move_take[b] || read_take[b] || clear_take[b]) ? 1 : 0;
      end
    end else if (!reported && chicory_tb.virus_to_ns >= 0.0 && cycles > 0) begin
      reported = 1;
      report();
    end
  end

  function automatic string share(int count);
    return $sformatf("%0.3f", real'(count) / real'(cycles));
  endfunction

  task automatic report();
    $display("FIGURE activity_cycles %0d", cycles);
    for (int l = 0; l < LANES; l++)
      $display("FIGURE activity_lane%0d busy %s requested %s", l, share(lane_issued[l]),
               share(lane_requested[l]));
    for (int b = 0; b < 8; b++)
      $display("FIGURE activity_bank%0d busy %s inserts %s moves %s reads %s clears %s", b,
               share(bank_taken[b]), share(bank_inserts[b]), share(bank_moves[b]),
               share(bank_reads[b]), share(bank_clears[b]));
  endtask

endmodule

bind chicory_tb activity_probe #(.LANES(LANES)) u_activity_probe ();
