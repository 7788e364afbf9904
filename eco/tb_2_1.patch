# ------------------------------------------------------------------
# tb_2_1.patch
# Release 2.1 VERSION expectation of the testbench
# ------------------------------------------------------------------

--- tb/chicory_tb.sv
+++ tb/chicory_tb.sv
@@ -1337,7 +1337,7 @@
     int value;
 
     reg_expect(ID, 8'hC5);
-    reg_expect(VERSION, 8'h01);
+    reg_expect(VERSION, 8'h02);
     apb_access(1'b0, 8'h3E, 8'h00, data, error, done, length);
     if (!done || !error || data != 8'h00)
       fail($sformatf("unmapped read: pslverr %0d data %h", error, data));
