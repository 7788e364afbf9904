// ----------------------------------------------------------------
// power_window.sv
// Chip activity dumped over one workload window
// ----------------------------------------------------------------

`timescale 1ns/1ps

// The dump opens when from_ns is set and closes when to_ns is set. The
// chip instance is found by its name, dut, in the bench it is bound in.
module power_window (
  input var realtime from_ns,
  input var realtime to_ns
);

  string file_name;

  initial begin
    if (!$value$plusargs("vcd=%s", file_name)) begin
      $display("ERROR power_window: no +vcd=FILE given");
      $finish;
    end
    wait (from_ns >= 0.0);
    $dumpfile(file_name);
    $dumpvars(2, dut);
    $display("NOTE power_window: dump opened at %0.0f ns", $realtime);
    wait (to_ns >= 0.0);
    $dumpoff;
    $dumpflush;
    $display("NOTE power_window: dump closed at %0.0f ns", $realtime);
  end

endmodule

// ----------------------------------------------------------------
// Window of the sustained workload
// ----------------------------------------------------------------

// The print job of the workload run: from the first byte of the
// full-width fill on the input link to the end of the back-to-back
// slots that print it. The run ends when no frame follows the last one
// within a slot time and eight cycles.
module typical_window #(
  parameter int SLOT_CYCLES = 128,
  parameter int MIN_SLOTS   = 100
) ();

  realtime typical_from_ns = -1.0;
  realtime typical_to_ns   = -1.0;
  realtime last_frame      = -1.0;
  realtime frame_spacing   = 0.0;
  int      run_slots       = 0;
  logic    frame_before    = 1'b0;

  always @(posedge chicory_tb.in_clk)
    if (typical_from_ns < 0.0 && chicory_tb.in_valid === 1'b1 && chicory_tb.rst_n === 1'b1) begin
      typical_from_ns = $realtime;
      $display("FIGURE typical_from_ns %0.0f", typical_from_ns);
    end

  always @(negedge chicory_tb.clk) begin
    if (typical_from_ns >= 0.0 && typical_to_ns < 0.0) begin
      if (chicory_tb.out_frame === 1'b1 && frame_before !== 1'b1) begin
        frame_spacing = $realtime - last_frame;
        if (last_frame >= 0.0
            && frame_spacing > (SLOT_CYCLES - 0.5) * chicory_tb.clk_period
            && frame_spacing < (SLOT_CYCLES + 0.5) * chicory_tb.clk_period)
          run_slots++;
        else
          run_slots = 0;
        last_frame = $realtime;
      end else if (run_slots >= MIN_SLOTS
                   && $realtime > last_frame + (SLOT_CYCLES + 8) * chicory_tb.clk_period) begin
        typical_to_ns = $realtime;
        $display("FIGURE typical_to_ns %0.0f", typical_to_ns);
        $display("FIGURE typical_slots %0d", run_slots + 1);
      end
    end
    frame_before = chicory_tb.out_frame;
  end

  power_window u_dump (.from_ns(typical_from_ns), .to_ns(typical_to_ns));

endmodule

// ----------------------------------------------------------------
// Binding by workload
// ----------------------------------------------------------------

`ifdef POWER_IDLE
bind idle_tb power_window u_power_window (.from_ns(idle_from_ns), .to_ns(idle_to_ns));
`endif

`ifdef POWER_VIRUS
bind chicory_tb power_window u_power_window (.from_ns(virus_from_ns), .to_ns(virus_to_ns));
`endif

`ifdef POWER_TYPICAL
bind chicory_tb typical_window u_typical_window ();
`endif
