--- a/tb/mae_xcheck_tb.sv
+++ b/tb/mae_xcheck_tb.sv
@@ -1,4 +1,5 @@
-// Four-state check: no control output or macro enable is unknown once both resets have acted
+// Four-state check: no control output or macro enable is unknown once both resets have acted,
+// and the 96 counter bits of release 1.1 read back known and zero
 `timescale 1ns/1ps
 
 module mae_xcheck_tb;
@@ -225,12 +226,55 @@
             end
         end
 
+    // status registers
+    // Once both resets have acted the host reads 0x4002 to 0x4005 through the
+    // register port: the counters' 96 bits must be known and zero, and the
+    // revision 0x101. Status reads reach no macro, so the enables stay judged.
+    // The host drives its write data known for them, as it does in a system.
+    localparam int STATUS_READS = 4;
+    localparam logic [31:0] STATUS_EXPECTED [STATUS_READS] = '{32'h0, 32'h0, 32'h0, 32'h0000_0101};
+    logic [31:0] status_read [STATUS_READS];
+    int status_done = 0;
+    int status_failures = 0;
+
+    initial begin
+        wait (mgmt_judged_from < (1 << 30));
+        wait (mgmt_edges >= mgmt_judged_from + MGMT_RESET_CYCLES + 4);
+        for (int read = 0; read < STATUS_READS; read++) begin
+            @(posedge mgmt_clk);
+            #0.1;
+            reg_we = 1'b0;
+            reg_wdata = '0;
+            reg_addr = 16'h4002 + read;
+            reg_req = 1'b1;
+            fork
+                wait (reg_ack === 1'b1);
+                repeat (40) @(posedge mgmt_clk);
+            join_any
+            disable fork;
+            status_read[read] = reg_ack === 1'b1 ? reg_rdata : 'x;
+            @(posedge mgmt_clk);
+            #0.1;
+            reg_req = 1'b0;
+            wait (reg_ack === 1'b0);
+            status_done++;
+        end
+    end
+
     // verdict
     int missing = 0;
     int unsampled = 0;
 
     initial begin
-        #300.0;
+        #700.0;
+        for (int read = 0; read < STATUS_READS; read++)
+            if (read >= status_done || status_read[read] !== STATUS_EXPECTED[read]) begin
+                status_failures++;
+                $error("status register %h read %h, expected %h", 16'h4002 + read,
+                       read < status_done ? status_read[read] : 'x, STATUS_EXPECTED[read]);
+            end
+        $display("XCHECK status: %0d of %0d reads done, %0d wrong or unknown", status_done, STATUS_READS,
+                 status_failures);
         for (int macro = 0; macro < MACROS; macro++) begin
             if (macro_probes[macro] != 1) begin
                 missing++;
@@ -248,7 +292,7 @@
                  address_unknown, data_unknown);
 
         if (failures == 0 && checks > 200 && macro_failures == 0 && missing == 0 && unsampled == 0
-                && stray_macros == 0)
+                && stray_macros == 0 && status_failures == 0)
             $display("XCHECK PASS (%0d samples, %0d of macro enables)", checks, macro_checks);
         else
             $display("XCHECK FAIL (%0d unknown samples of %0d, %0d unknown or active of %0d macro enable samples, %0d macros missing)",
