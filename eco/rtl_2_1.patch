--- rtl/apb_regs.sv
+++ rtl/apb_regs.sv
@@ -139,7 +139,7 @@
   logic [7:0] chip_version;
 
   revision_id #(
-    .VALUE (8'h01)
+    .VALUE (8'h02)
   ) u_revision (
     .revision (chip_version)
   );
@@ -539,18 +539,36 @@
   logic [COUNTERS-1:0][9:0]  increment;
   logic [COUNTERS-1:0][23:0] counter;
   logic                      counter_clear;
+  logic [1:0]                counter_full;
+  logic [1:0]                counter_held;
 
   assign increment[0] = {6'd0, requested_in};
   assign increment[1] = {1'b0, placed_in};
   assign increment[2] = {1'b0, discarded_in};
   assign increment[3] = {6'd0, dead_in};
   assign increment[4] = {6'd0, late_map_in} + {1'b0, late_bank_in};
-  assign increment[5] = {9'd0, overrun_in};
-  assign increment[6] = {9'd0, parity_error_in};
+  assign increment[5] = {9'd0, overrun_in && !counter_held[0]};
+  assign increment[6] = {9'd0, parity_error_in && !counter_held[1]};
   assign increment[7] = {9'd0, bad_record_in};
 
   assign counter_clear = access_store && (access_addr == ADDR_CNT_CLEAR);
 
+  // OVERRUNS and PARITY_ERRORS saturate. The flag is set by the event
+  // that reaches 0xFFFFFF and holds the count while the top bit is
+  // set, so the compare with the count lies on a path of its own. A
+  // clear drops the top bit at once and the flag one cycle later.
+  assign counter_held[0] = counter_full[0] && counter[5][23];
+  assign counter_held[1] = counter_full[1] && counter[6][23];
+
+  always_ff @(posedge core_clk or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      counter_full <= 2'b00;
+    end else begin
+      counter_full[0] <= (overrun_in && (counter[5] == 24'hFFFFFE)) || counter_held[0];
+      counter_full[1] <= (parity_error_in && (counter[6] == 24'hFFFFFE)) || counter_held[1];
+    end
+  end
+
   always_ff @(posedge core_clk or negedge rst_core_n) begin
     if (!rst_core_n) begin
       counter <= '0;
