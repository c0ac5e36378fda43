--- a/model/mae_model.sv
+++ b/model/mae_model.sv
@@ -2,7 +2,7 @@
 package mae_model_pkg;
 
     localparam bit [31:0] MAE_ID = 32'h4D414531;
-    localparam bit [31:0] MAE_REVISION = 32'h0000_0101;
+    localparam bit [31:0] MAE_REVISION = 32'h0000_0102;
 
     // register map
     localparam bit [15:0] ADDR_ID        = 16'h4000;
@@ -11,6 +11,13 @@
     localparam bit [15:0] ADDR_MALFORMED = 16'h4003;
     localparam bit [15:0] ADDR_LIST_ERR  = 16'h4004;
     localparam bit [15:0] ADDR_REVISION  = 16'h4005;
+    localparam bit [15:0] ADDR_INTAKE    = 16'h4006;
+
+    // intake control and status word
+    localparam int INTAKE_PAUSE = 0;
+    localparam int INTAKE_IDLE  = 1;
+    localparam int CREDITS      = 6;
+    localparam int OPEN_EDGE    = 1 << 30;
 
     // opcodes
     localparam int OP_NOP  = 0;
@@ -109,12 +116,19 @@
         bit  length_error;
         int  out_length;
 
+        // intake pause, and the edges at which it took each value (2 where unknown)
+        bit pause;
+        int pause_from [$];
+        int pause_to [$];
+        int pause_value [$];
+
         function new(int n_slots);
             this.n_slots = n_slots;
             foreach (bundle_mem[i]) bundle_mem[i] = '0;
             foreach (action_mem[i]) action_mem[i] = '0;
             foreach (template_mem[i]) template_mem[i] = '0;
             foreach (staging[i]) staging[i] = '0;
+            pause = 1'b0;
         endfunction
 
         // slot field of one bundle, zero-extended
@@ -298,10 +312,12 @@
                         template_mem[row][32 * k +: 32] = staging[k];
                     template_mem[row][480 +: 32] = data;
                 end
+            end else if (addr == ADDR_INTAKE) begin
+                pause = data[INTAKE_PAUSE];
             end
         endfunction
 
-        // Read of a memory word, or of the fixed registers; counters are the bench's
+        // Read of a memory word, or of the fixed registers; counters and idle are the bench's
         function bit [31:0] reg_read(bit [15:0] addr);
             int row, word;
             if (addr < 16'h2000) begin
@@ -318,9 +334,100 @@
                 return n_slots;
             end else if (addr == ADDR_REVISION) begin
                 return MAE_REVISION;
+            end else if (addr == ADDR_INTAKE) begin
+                return intake_word(1'b0);
             end
             return 32'd0;
         endfunction
+
+        // Intake control and status (release 1.5)
+
+        function bit [31:0] intake_word(bit idle);
+            bit [31:0] word;
+            word = '0;
+            word[INTAKE_PAUSE] = pause;
+            word[INTAKE_IDLE] = idle;
+            return word;
+        endfunction
+
+        // idle as read at an access edge, from the state before that edge
+        function bit idle_from(bit waits_for_first_beat, int credits_back);
+            return waits_for_first_beat && credits_back == CREDITS;
+        endfunction
+
+        // A write of 0x4006 done at an access edge from first to last, which is one edge where
+        // the bench knows it, and OPEN_EDGE until the access is acknowledged. The core reset
+        // clears pause at every edge at which it acts.
+        function void pause_written(bit [31:0] data, int first, int last);
+            reg_write(ADDR_INTAKE, data);
+            pause_from.push_back(first);
+            pause_to.push_back(last);
+            pause_value.push_back(int'(data[INTAKE_PAUSE]));
+        endfunction
+
+        // pause as known from a read, or unknown (2) from power-up until the host's first
+        // write, because the spurious access may have set it
+        function void pause_state(int value, int edge_number);
+            if (value != 2)
+                pause = value[0];
+            pause_from.push_back(edge_number);
+            pause_to.push_back(edge_number);
+            pause_value.push_back(value);
+        endfunction
+
+        // the access edge of the last write, once the bench knows it lay at or before last
+        function void pause_done(int last);
+            for (int i = pause_to.size() - 1; i >= 0; i--)
+                if (pause_to[i] == OPEN_EDGE) begin
+                    pause_to[i] = last;
+                    return;
+                end
+        endfunction
+
+        function void core_reset(int acting_edge);
+            pause = 1'b0;
+            if (pause_value.size() != 0 && pause_value[$] == 0 && pause_to[$] <= acting_edge)
+                return;
+            pause_from.push_back(acting_edge);
+            pause_to.push_back(acting_edge);
+            pause_value.push_back(1'b0);
+        endfunction
+
+        // pause as it stood after edge, and as it may have stood where an access edge is not
+        // known to the edge: values 1 (certain), 0 (certain) or 2 (either)
+        function int pause_after(int edge_number);
+            int sure, maybe;
+            sure = 0;
+            maybe = 0;
+            foreach (pause_value[i]) begin
+                if (pause_to[i] <= edge_number)
+                    sure = pause_value[i];
+                if (pause_from[i] <= edge_number)
+                    maybe = pause_value[i];
+            end
+            return sure == maybe ? sure : 2;
+        endfunction
+
+        // The ready register samples pause one edge after it is written, so a first beat can
+        // move at edge e only if pause stood at 0 after edge e - 2.
+        function bit first_beat_allowed(int edge_number);
+            return pause_after(edge_number - 2) != 1;
+        endfunction
+
+        // hdr_in_tready after this edge stays low while the receiver waits for a first beat
+        function bit ready_shut(int edge_number);
+            return pause_after(edge_number - 1) == 1;
+        endfunction
+
+        // entries settled before edge_number no longer matter
+        function void forget_pauses(int edge_number);
+            while (pause_value.size() > 1 && pause_to[1] < edge_number && pause_from[1] < edge_number
+                   && pause_to[0] != OPEN_EDGE) begin
+                void'(pause_from.pop_front());
+                void'(pause_to.pop_front());
+                void'(pause_value.pop_front());
+            end
+        endfunction
     endclass
 
 endpackage
