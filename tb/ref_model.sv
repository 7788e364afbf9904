// ----------------------------------------------------------------
// ref_model.sv
// Reference model of drawing and drop placement
// ----------------------------------------------------------------

`timescale 1ns/1ps

package chicory_ref_pkg;

  localparam int NOZZLES = 512;

  typedef byte unsigned record_bytes_t [16];

  typedef struct {
    int slot;
    int limit;
    bit used;
  } request_t;

  typedef struct {
    bit [NOZZLES-1:0] row;
    realtime          frame_time;
    int               index;
    int               generation;
  } capture_t;

  typedef struct {
    int first_slot;
    int lines;
    int pitch;
    int x_left;
    int x_right;
    int dx_left;
    int dx_right;
  } record_t;

  // ----------------------------------------------------------------
  // Fixed-point helpers
  // ----------------------------------------------------------------

  function automatic int sign_extend24(int value);
    value = value & 32'h00FF_FFFF;
    if (value[23])
      value = value | 32'hFF00_0000;
    return value;
  endfunction

  function automatic int wrap28(longint value);
    int low;
    low = int'(value & 64'h0FFF_FFFF);
    if (low[27])
      low = low | 32'hF000_0000;
    return low;
  endfunction

  function automatic int edge_ceiling(int edge_value);
    return (edge_value + 4095) >>> 12;
  endfunction

  function automatic int q15_8(real nozzles);
    return int'(nozzles * 256.0);
  endfunction

  function automatic int q11_12(real nozzles_per_line);
    return int'(nozzles_per_line * 4096.0);
  endfunction

  // Unwrapped slot of a 16-bit slot number near a reference slot
  function automatic int unwrap_slot(int slot16, int reference);
    int difference;
    difference = (slot16 - reference) & 16'hFFFF;
    if (difference >= 32768)
      difference = difference - 65536;
    return reference + difference;
  endfunction

  // ----------------------------------------------------------------
  // Record encoding
  // ----------------------------------------------------------------

  function automatic record_bytes_t encode_record(record_t record);
    record_bytes_t bytes;
    bytes[0]  = record.first_slot[7:0];
    bytes[1]  = record.first_slot[15:8];
    bytes[2]  = record.lines[7:0];
    bytes[3]  = 8'(record.pitch - 1) & 8'h07;
    bytes[4]  = record.x_left[7:0];
    bytes[5]  = record.x_left[15:8];
    bytes[6]  = record.x_left[23:16];
    bytes[7]  = record.x_right[7:0];
    bytes[8]  = record.x_right[15:8];
    bytes[9]  = record.x_right[23:16];
    bytes[10] = record.dx_left[7:0];
    bytes[11] = record.dx_left[15:8];
    bytes[12] = record.dx_left[23:16];
    bytes[13] = record.dx_right[7:0];
    bytes[14] = record.dx_right[15:8];
    bytes[15] = record.dx_right[23:16];
    return bytes;
  endfunction

  function automatic record_t make_record(int first_slot, int lines, int pitch,
                                          real x_left, real x_right,
                                          real dx_left = 0.0, real dx_right = 0.0);
    record_t record;
    record.first_slot = first_slot;
    record.lines      = lines;
    record.pitch      = pitch;
    record.x_left     = q15_8(x_left);
    record.x_right    = q15_8(x_right);
    record.dx_left    = q11_12(dx_left);
    record.dx_right   = q11_12(dx_right);
    return record;
  endfunction

  // ----------------------------------------------------------------
  // Model
  // ----------------------------------------------------------------

  class chicory_model;

    int tilt;
    int delay [NOZZLES];
    bit dead [NOZZLES];

    longint requested;
    longint dead_drops;
    longint placed;
    longint discarded;
    int     bad_records;
    int     records;
    int     highest_slot;
    bit     any_loose;

    bit [NOZZLES-1:0] image [int];
    bit               loose [int];
    request_t         requests [NOZZLES][$];

    function new();
      tilt = 0;
      for (int n = 0; n < NOZZLES; n++) begin
        delay[n] = 0;
        dead[n]  = 0;
      end
      clear();
    endfunction

    function void clear();
      requested    = 0;
      dead_drops   = 0;
      placed       = 0;
      discarded    = 0;
      bad_records  = 0;
      records      = 0;
      highest_slot = 0;
      any_loose    = 0;
      image.delete();
      loose.delete();
      for (int n = 0; n < NOZZLES; n++)
        requests[n].delete();
    endfunction

    function int offset(int nozzle);
      int tilt_part;
      tilt_part = (tilt * nozzle) >>> 8;
      return (tilt_part + delay[nozzle]) >>> 8;
    endfunction

    // Decode and draw one record in mapper order. With budget 0 and
    // exact set, its drops are placed into the predicted image; else
    // their slots are left out of the exact compare.
    function void draw(record_bytes_t bytes, int reference_slot, int budget, bit exact);
      int first_slot;
      int lines;
      int pitch;
      int left_edge;
      int right_edge;
      int left_slope;
      int right_slope;
      int line_slot;
      int span_start;
      int span_end;
      int slot;
      bit [NOZZLES-1:0] row;

      first_slot  = unwrap_slot({bytes[1], bytes[0]}, reference_slot);
      lines       = bytes[2];
      pitch       = (bytes[3] & 7) + 1;
      left_edge   = sign_extend24({bytes[6], bytes[5], bytes[4]}) <<< 4;
      right_edge  = sign_extend24({bytes[9], bytes[8], bytes[7]}) <<< 4;
      left_slope  = sign_extend24({bytes[12], bytes[11], bytes[10]});
      right_slope = sign_extend24({bytes[15], bytes[14], bytes[13]});
      records++;

      if (lines == 0) begin
        bad_records++;
        return;
      end
      if ((lines - 1) * pitch > 31)
        bad_records++;

      for (int line = 0; line < lines; line++) begin
        line_slot  = first_slot + line * pitch;
        span_start = edge_ceiling(left_edge);
        span_end   = edge_ceiling(right_edge);
        if (span_start < 0)
          span_start = 0;
        if (span_end > NOZZLES)
          span_end = NOZZLES;

        for (int n = span_start; n < span_end; n++) begin
          requested++;
          if (dead[n]) begin
            dead_drops++;
            continue;
          end
          slot = line_slot + offset(n);
          requests[n].push_back('{slot: slot, limit: slot + budget, used: 0});
          if (slot + budget > highest_slot)
            highest_slot = slot + budget;
          if (budget != 0 || !exact) begin
            any_loose = 1;
            for (int s = slot; s <= slot + budget; s++)
              loose[s] = 1;
            continue;
          end
          if (!image.exists(slot))
            image[slot] = '0;
          row = image[slot];
          if (row[n] || (n > 0 && row[n-1]) || (n < NOZZLES - 1 && row[n+1])) begin
            discarded++;
          end else begin
            row[n] = 1'b1;
            image[slot] = row;
            placed++;
          end
        end

        left_edge  = wrap28(longint'(left_edge) + longint'(left_slope));
        right_edge = wrap28(longint'(right_edge) + longint'(right_slope));
      end
    endfunction

    function bit is_exact(int slot);
      return !loose.exists(slot);
    endfunction

    function bit [NOZZLES-1:0] expected_row(int slot);
      if (image.exists(slot))
        return image[slot];
      return '0;
    endfunction

    // Match a fired drop to an unused request whose tolerance window
    // holds the slot, taking the earliest limit first.
    function bit match_fire(int nozzle, int slot);
      int best;
      best = -1;
      for (int i = 0; i < requests[nozzle].size(); i++) begin
        if (requests[nozzle][i].used)
          continue;
        if (requests[nozzle][i].slot > slot || requests[nozzle][i].limit < slot)
          continue;
        if (best < 0 || requests[nozzle][i].limit < requests[nozzle][best].limit)
          best = i;
      end
      if (best < 0)
        return 0;
      requests[nozzle][best].used = 1;
      return 1;
    endfunction

    // Drop requests that no later slot can match
    function void retire_before(int slot);
      for (int n = 0; n < NOZZLES; n++)
        while (requests[n].size() != 0 && requests[n][0].limit < slot)
          void'(requests[n].pop_front());
    endfunction

  endclass

endpackage
