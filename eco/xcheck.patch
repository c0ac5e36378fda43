--- a/tb/mae_xcheck_tb.sv
+++ b/tb/mae_xcheck_tb.sv
@@ -1,4 +1,5 @@
-// Four-state check: no control output or macro enable is unknown once both resets have acted
+// Four-state check: no control output or macro enable is unknown once both resets have acted,
+// and the 96 counter bits of release 1.1 are known and zero
 `timescale 1ns/1ps
 
 module mae_xcheck_tb;
@@ -225,12 +226,202 @@
             end
         end
 
+    // The core may take one access from the unknown request registers
+    // before the management reset acts, and in release 1.1 that may be a
+    // write that loads a counter, so the counters are judged after a second
+    // core reset that follows the management reset.
+    task automatic core_reset_again();
+        @(posedge clk);
+        #0.05;
+        rst_n = 1'b0;
+        repeat (CORE_RESET_CYCLES) @(posedge clk);
+        #0.05;
+        rst_n = 1'b1;
+        repeat (4) @(posedge clk);
+    endtask
+
+`ifdef XCHECK_NETLIST
+    // counters in the netlists
+    // A register access in a four-state netlist run from power-up leaves
+    // reg_ack unknown, so the netlists are judged at the 96 counter flops,
+    // by the names that synthesis gives them. QN holds the complement, so a
+    // cleared counter reads all ones there.
+    wire [95:0] counter_qn = {
+        dut.\u_reg_port.g_counter[2].upper[15]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[2].upper[14]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[2].upper[13]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[2].upper[12]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[2].upper[11]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[2].upper[10]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[2].upper[9]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[2].upper[8]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[2].upper[7]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[2].upper[6]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[2].upper[5]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[2].upper[4]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[2].upper[3]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[2].upper[2]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[2].upper[1]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[2].upper[0]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[2].value[15]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[2].value[14]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[2].value[13]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[2].value[12]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[2].value[11]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[2].value[10]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[2].value[9]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[2].value[8]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[2].value[7]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[2].value[6]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[2].value[5]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[2].value[4]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[2].value[3]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[2].value[2]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[2].value[1]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[2].value[0]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[1].upper[15]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[1].upper[14]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[1].upper[13]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[1].upper[12]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[1].upper[11]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[1].upper[10]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[1].upper[9]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[1].upper[8]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[1].upper[7]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[1].upper[6]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[1].upper[5]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[1].upper[4]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[1].upper[3]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[1].upper[2]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[1].upper[1]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[1].upper[0]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[1].value[15]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[1].value[14]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[1].value[13]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[1].value[12]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[1].value[11]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[1].value[10]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[1].value[9]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[1].value[8]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[1].value[7]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[1].value[6]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[1].value[5]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[1].value[4]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[1].value[3]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[1].value[2]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[1].value[1]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[1].value[0]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[0].upper[15]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[0].upper[14]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[0].upper[13]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[0].upper[12]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[0].upper[11]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[0].upper[10]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[0].upper[9]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[0].upper[8]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[0].upper[7]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[0].upper[6]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[0].upper[5]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[0].upper[4]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[0].upper[3]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[0].upper[2]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[0].upper[1]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[0].upper[0]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[0].value[15]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[0].value[14]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[0].value[13]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[0].value[12]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[0].value[11]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[0].value[10]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[0].value[9]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[0].value[8]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[0].value[7]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[0].value[6]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[0].value[5]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[0].value[4]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[0].value[3]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[0].value[2]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[0].value[1]$_DFF_P_ .QN,
+        dut.\u_reg_port.g_counter[0].value[0]$_DFF_P_ .QN
+    };
+    localparam int STATUS_READS = 0;
+    int status_done = 0;
+    int status_failures = 0;
+
+    initial begin
+        wait (mgmt_judged_from < (1 << 30));
+        wait (mgmt_edges >= mgmt_judged_from + MGMT_RESET_CYCLES + 4);
+        core_reset_again();
+        for (int sample = 0; sample < 40; sample++) begin
+            @(negedge clk);
+            if (counter_qn !== '1) begin
+                status_failures++;
+                if (status_failures <= 3)
+                    $error("counter flops' QN %h after both resets, expected all ones", counter_qn);
+            end
+            status_done++;
+        end
+    end
+`else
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
+        core_reset_again();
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
+`endif
+
     // verdict
     int missing = 0;
     int unsampled = 0;
 
     initial begin
-        #300.0;
+        #700.0;
+`ifdef XCHECK_NETLIST
+        if (status_done < 40)
+            status_failures++;
+        $display("XCHECK counters: %0d samples of the 96 counter flops, %0d unknown or not cleared",
+                 status_done, status_failures);
+`else
+        for (int read = 0; read < STATUS_READS; read++)
+            if (read >= status_done || status_read[read] !== STATUS_EXPECTED[read]) begin
+                status_failures++;
+                $error("status register %h read %h, expected %h", 16'h4002 + read,
+                       read < status_done ? status_read[read] : 'x, STATUS_EXPECTED[read]);
+            end
+        $display("XCHECK status: %0d of %0d reads done, %0d wrong or unknown", status_done, STATUS_READS,
+                 status_failures);
+`endif
         for (int macro = 0; macro < MACROS; macro++) begin
             if (macro_probes[macro] != 1) begin
                 missing++;
@@ -248,7 +439,7 @@
                  address_unknown, data_unknown);
 
         if (failures == 0 && checks > 200 && macro_failures == 0 && missing == 0 && unsampled == 0
-                && stray_macros == 0)
+                && stray_macros == 0 && status_failures == 0)
             $display("XCHECK PASS (%0d samples, %0d of macro enables)", checks, macro_checks);
         else
             $display("XCHECK FAIL (%0d unknown samples of %0d, %0d unknown or active of %0d macro enable samples, %0d macros missing)",
