--- a/rtl/mae_hdr_in.v
+++ b/rtl/mae_hdr_in.v
@@ -3,7 +3,8 @@
 // beat with TLAST starts its list. A one-beat packet, a packet without TLAST on
 // its second beat, or a first beat whose TKEEP is not contiguous from bit 0
 // becomes an error header with a null list. TREADY is a register that opens
-// for a first beat only when the sequencer allows it at the next edge.
+// for a first beat only when the sequencer allows it at the next edge and the
+// intake is not paused.
 module mae_hdr_in (
     input  wire         clk,
     input  wire         rst,
@@ -18,6 +19,8 @@
 
     input  wire         first_allowed,
     input  wire         issue_ok,
+    input  wire         pause,
+    output wire         waiting,
     output wire         start,
     output wire         start_null,
     output wire         read_pending,
@@ -110,11 +113,12 @@
             else if (state_next == HOLD)
                 ready <= 1'b0;
             else
-                ready <= first_allowed;
+                ready <= first_allowed & ~pause;
         end
     end
 
     assign hdr_in_tready = ready & ~rst;
+    assign waiting       = (state == FIRST);
 
     // error flag
     always @(posedge clk) begin
--- a/rtl/mae_reg_port.v
+++ b/rtl/mae_reg_port.v
@@ -1,6 +1,7 @@
 // Register port: management-side request registers, the handshake into the
 // core, the register map, the row staging buffer and the status counters
-// (release 1.1: 32-bit writable counters and the revision register).
+// (release 1.1: 32-bit writable counters and the revision register;
+// release 1.5: the intake control and status word).
 // The management side raises a request level and holds address and data
 // while it is high. The core copies them when it sees the level, does the
 // access when the memory is free, and holds a done level until the request
@@ -44,7 +45,10 @@
 
     input  wire         header_sent,
     input  wire         malformed,
-    input  wire         length_error
+    input  wire         length_error,
+
+    input  wire         intake_idle,
+    output reg          pause
 );
 
     // management side
@@ -337,6 +341,18 @@
     assign malformed_count    = counts[63:32];
     assign length_error_count = counts[95:64];
 
+    // intake pause
+    // It has no asynchronous path and clears through the synchronized core
+    // reset, which acts for at least two edges.
+    wire pause_write = status_write & (addr[2:0] == 3'd6);
+
+    always @(posedge clk) begin
+        if (rst)
+            pause <= 1'b0;
+        else if (pause_write)
+            pause <= wdata[0];
+    end
+
     // read data
     reg [31:0] status_value;
 
@@ -347,7 +363,8 @@
             3'd2:    status_value = sent_count;
             3'd3:    status_value = malformed_count;
             3'd4:    status_value = length_error_count;
-            3'd5:    status_value = 32'h0000_0101;
+            3'd5:    status_value = 32'h0000_0102;
+            3'd6:    status_value = {30'd0, intake_idle, pause};
             default: status_value = 32'd0;
         endcase
     end
--- a/rtl/mae_sequencer.v
+++ b/rtl/mae_sequencer.v
@@ -20,6 +20,7 @@
 
     output wire        first_allowed,
     output wire        issue_ok,
+    output wire        credits_full,
 
     output wire        bundle_read,
     output wire [9:0]  bundle_row,
@@ -164,6 +165,7 @@
 
     assign issue_ok      = (issue_count == 3'd0);
     assign first_allowed = (issue_next <= 3'd1) & (credits_next != 3'd0);
+    assign credits_full  = (credits == 3'd6);
 
     // memory cycles the register port must leave alone
     assign bundle_busy   = reading | read_pending;
--- a/rtl/mansoura_ae.v
+++ b/rtl/mansoura_ae.v
@@ -59,6 +59,8 @@
     // receiver
     wire         first_allowed;
     wire         issue_ok;
+    wire         pause;
+    wire         waiting;
     wire         start;
     wire         start_null;
     wire         read_pending;
@@ -80,6 +82,8 @@
         .hdr_in_tready (hdr_in_tready),
         .first_allowed (first_allowed),
         .issue_ok      (issue_ok),
+        .pause         (pause),
+        .waiting       (waiting),
         .start         (start),
         .start_null    (start_null),
         .read_pending  (read_pending),
@@ -108,6 +112,7 @@
     wire         action_busy;
     wire         template_busy;
     wire         length_error;
+    wire         credits_full;
 
     mae_sequencer u_sequencer (
         .clk            (clk),
@@ -123,6 +128,7 @@
         .credit_return  (header_sent),
         .first_allowed  (first_allowed),
         .issue_ok       (issue_ok),
+        .credits_full   (credits_full),
         .bundle_read    (bundle_read),
         .bundle_row     (bundle_row),
         .action_read    (action_read),
@@ -157,6 +163,9 @@
     wire [31:0]  action_read_word;
     wire [31:0]  template_read_word;
 
+    // intake status
+    wire intake_idle = waiting & credits_full;
+
     mae_reg_port #(
         .N_SLOTS (N_SLOTS)
     ) u_reg_port (
@@ -192,7 +201,9 @@
         .template_read_data  (template_read_word),
         .header_sent         (header_sent),
         .malformed           (malformed),
-        .length_error        (length_error)
+        .length_error        (length_error),
+        .intake_idle         (intake_idle),
+        .pause               (pause)
     );
 
     // memories
