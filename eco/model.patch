--- a/model/mae_model.sv
+++ b/model/mae_model.sv
@@ -2,6 +2,7 @@
 package mae_model_pkg;
 
     localparam bit [31:0] MAE_ID = 32'h4D414531;
+    localparam bit [31:0] MAE_REVISION = 32'h0000_0101;
 
     // register map
     localparam bit [15:0] ADDR_ID        = 16'h4000;
@@ -9,6 +10,7 @@
     localparam bit [15:0] ADDR_SENT      = 16'h4002;
     localparam bit [15:0] ADDR_MALFORMED = 16'h4003;
     localparam bit [15:0] ADDR_LIST_ERR  = 16'h4004;
+    localparam bit [15:0] ADDR_REVISION  = 16'h4005;
 
     // opcodes
     localparam int OP_NOP  = 0;
@@ -314,6 +316,8 @@
                 return MAE_ID;
             end else if (addr == ADDR_N_SLOTS) begin
                 return n_slots;
+            end else if (addr == ADDR_REVISION) begin
+                return MAE_REVISION;
             end
             return 32'd0;
         endfunction
