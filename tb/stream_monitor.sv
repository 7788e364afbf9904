// ----------------------------------------------------------------
// stream_monitor.sv
// Output link capture and checker code watch
// ----------------------------------------------------------------

`timescale 1ns/1ps

module stream_monitor
  import chicory_ref_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       out_clk,
  input logic       out_frame,
  input logic [7:0] out_data,
  input logic [1:0] chk_pair
);

  capture_t captured [$];

  int       generation    = 0;
  int       frames        = 0;
  int       errors        = 0;
  bit       in_stream     = 0;
  int       byte_count    = 0;
  bit [511:0] row         = '0;
  realtime  frame_time    = 0;
  realtime  frame_rise    = 0;

  int       good_codes    = 0;
  int       bad_codes     = 0;
  bit [1:0] last_code     = 2'b01;
  bit       watch_codes   = 0;
  bit       paused        = 0;
  bit       reset_seen    = 0;

  // Frame rise time at the pad
  always @(posedge out_frame)
    frame_rise = $realtime;

  // Restart on reset
  always @(negedge rst_n) begin
    reset_seen = 1;
    generation = generation + 1;
    frames     = 0;
    in_stream  = 0;
    byte_count = 0;
    last_code  = 2'b01;
  end

  // Bytes change after the rising edge of out_clk, so the falling edge
  // samples each byte once and away from its change.
  always @(negedge out_clk) begin
    // Outputs are not defined before the first reset.
    if (rst_n === 1'b1 && reset_seen && !paused) begin
      if (out_frame === 1'b1) begin
        if (in_stream) begin
          $display("ERROR %0.0f ns monitor: out_frame after %0d bytes of a slot", $realtime, byte_count);
          errors = errors + 1;
        end
        in_stream  = 1;
        frames     = frames + 1;
        frame_time = frame_rise;
        row        = '0;
        row[7:0]   = out_data;
        byte_count = 1;
      end else if (out_frame !== 1'b0) begin
        $display("ERROR %0.0f ns monitor: out_frame is %b", $realtime, out_frame);
        errors = errors + 1;
      end else if (in_stream) begin
        row[byte_count*8 +: 8] = out_data;
        byte_count = byte_count + 1;
        if (byte_count == 64) begin
          captured.push_back('{row: row, frame_time: frame_time, index: frames - 1,
                               generation: generation});
          in_stream = 0;
        end
      end else if (out_data !== 8'h00) begin
        $display("ERROR %0.0f ns monitor: out_data %h between slots", $realtime, out_data);
        errors = errors + 1;
      end
    end
  end

  // out_clk toggles on every core clock edge out of reset
  bit out_clk_last   = 0;
  int out_of_reset   = 0;

  always @(negedge clk) begin
    if (rst_n !== 1'b1 || paused) begin
      out_of_reset = 0;
    end else begin
      if (out_of_reset > 8 && out_clk === out_clk_last) begin
        $display("ERROR %0.0f ns monitor: out_clk did not toggle", $realtime);
        errors = errors + 1;
      end
      if (out_of_reset <= 8)
        out_of_reset = out_of_reset + 1;
    end
    out_clk_last = out_clk;
  end

  // Checker code: alternates on every good slot
  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      last_code = 2'b01;
    end else if (watch_codes && chk_pair !== last_code) begin
      if (chk_pair === 2'b01 || chk_pair === 2'b10) begin
        good_codes = good_codes + 1;
      end else begin
        bad_codes = bad_codes + 1;
        $display("NOTE %0.0f ns monitor: chk_pair shows %b", $realtime, chk_pair);
      end
      last_code = chk_pair;
    end
  end

endmodule
