--- a/rtl/mae_reg_port.v
+++ b/rtl/mae_reg_port.v
@@ -1,5 +1,6 @@
 // Register port: management-side request registers, the handshake into the
-// core, the register map, the row staging buffer and the status counters.
+// core, the register map, the row staging buffer and the status counters
+// (release 1.1: 32-bit writable counters and the revision register).
 // The management side raises a request level and holds address and data
 // while it is high. The core copies them when it sees the level, does the
 // access when the memory is free, and holds a done level until the request
@@ -275,20 +276,30 @@
     assign template_write_data = {wdata, staging};
 
     // status counters
-    wire [15:0] sent_count;
-    wire [15:0] malformed_count;
-    wire [15:0] length_error_count;
+    // Each counter is 32 bits. The lower half keeps its own gate, enabled
+    // by the counter's event, a write to the counter or the reset; the
+    // upper half has a gate of its own, enabled by the lower half's carry
+    // with the event, the write or the reset, so it clocks once in 65,536
+    // events. A write loads the written word, and an event in the same
+    // cycle is not counted. A write finishes in the cycle that it is done.
+    wire [31:0] sent_count;
+    wire [31:0] malformed_count;
+    wire [31:0] length_error_count;
     wire [2:0]  count_events = {length_error, malformed, header_sent};
-    wire [47:0] counts;
+    wire        status_write = finish & we & is_status;
+    wire [95:0] counts;
 
     generate
         for (g = 0; g < 3; g = g + 1) begin : g_counter
+            wire        count_write = status_write & (addr[2:0] == g + 2);
             wire        gated_clk;
+            wire        upper_clk;
             reg  [15:0] value;
+            reg  [15:0] upper;
 
             mae_clock_gate u_gate (
                 .clk       (clk),
-                .enable    (count_events[g] | rst),
+                .enable    (count_events[g] | count_write | rst),
                 .scan_en   (scan_en),
                 .gated_clk (gated_clk)
             );
@@ -296,17 +307,35 @@
             always @(posedge gated_clk) begin
                 if (rst)
                     value <= 16'd0;
+                else if (count_write)
+                    value <= wdata[15:0];
                 else
                     value <= value + 16'd1;
             end
 
-            assign counts[16 * g +: 16] = value;
+            mae_clock_gate u_upper_gate (
+                .clk       (clk),
+                .enable    ((count_events[g] & (&value)) | count_write | rst),
+                .scan_en   (scan_en),
+                .gated_clk (upper_clk)
+            );
+
+            always @(posedge upper_clk) begin
+                if (rst)
+                    upper <= 16'd0;
+                else if (count_write)
+                    upper <= wdata[31:16];
+                else
+                    upper <= upper + 16'd1;
+            end
+
+            assign counts[32 * g +: 32] = {upper, value};
         end
     endgenerate
 
-    assign sent_count         = counts[15:0];
-    assign malformed_count    = counts[31:16];
-    assign length_error_count = counts[47:32];
+    assign sent_count         = counts[31:0];
+    assign malformed_count    = counts[63:32];
+    assign length_error_count = counts[95:64];
 
     // read data
     reg [31:0] status_value;
@@ -315,9 +344,10 @@
         case (addr[2:0])
             3'd0:    status_value = 32'h4D41_4531;
             3'd1:    status_value = N_SLOTS;
-            3'd2:    status_value = {16'd0, sent_count};
-            3'd3:    status_value = {16'd0, malformed_count};
-            3'd4:    status_value = {16'd0, length_error_count};
+            3'd2:    status_value = sent_count;
+            3'd3:    status_value = malformed_count;
+            3'd4:    status_value = length_error_count;
+            3'd5:    status_value = 32'h0000_0101;
             default: status_value = 32'd0;
         endcase
     end
