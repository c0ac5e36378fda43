--- a/rtl/mae_reg_port.v
+++ b/rtl/mae_reg_port.v
@@ -337,6 +337,16 @@
     assign malformed_count    = counts[63:32];
     assign length_error_count = counts[95:64];
 
+    // scratch bit
+    // It has no reset, because the layout takes it from a spare flop, which
+    // holds its bit through a multiplexer on its own output.
+    wire scratch_write = status_write & (addr[2:0] == 3'd6);
+    reg  scratch;
+
+    always @(posedge clk)
+        if (scratch_write)
+            scratch <= wdata[0];
+
     // read data
     reg [31:0] status_value;
 
@@ -347,7 +357,8 @@
             3'd2:    status_value = sent_count;
             3'd3:    status_value = malformed_count;
             3'd4:    status_value = length_error_count;
-            3'd5:    status_value = 32'h0000_0101;
+            3'd5:    status_value = 32'h0000_0103;
+            3'd6:    status_value = {31'd0, scratch};
             default: status_value = 32'd0;
         endcase
     end
