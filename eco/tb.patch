--- a/tb/mansoura_ae_tb.sv
+++ b/tb/mansoura_ae_tb.sv
@@ -156,10 +156,23 @@
     int        out_headers = 0;
     bit        check_exact_latency = 1'b0;
 
-    // expected counters, cleared by a core reset
-    int exp_sent = 0;
-    int exp_malformed = 0;
-    int exp_list_errors = 0;
+    // expected counters, cleared by a core reset and loaded by a write
+    bit [31:0] exp_sent = 0;
+    bit [31:0] exp_malformed = 0;
+    bit [31:0] exp_list_errors = 0;
+
+    // port events behind each counter (0 headers sent, 1 malformed, 2 list-length errors) since
+    // the counter was last cleared or loaded, with the edges at which they moved
+    bit [31:0] counter_base [3] = '{0, 0, 0};
+    int        event_kind [$];
+    int        event_edge [$];
+
+    // edges from which the source may offer a new packet and the sink may take beats
+    int src_open_edge = 0;
+    int out_open_edge = 0;
+
+    localparam int EDGE_RING = 4096;
+    realtime edge_time [EDGE_RING];
 
     // a commit that may land while lists run: headers accepted meanwhile may see either row
     bit         pend_valid = 1'b0;
@@ -236,6 +249,11 @@
         $display("  seen     keep %h user %h data %h", s_out_keep, s_out_user, s_out_data);
     endfunction
 
+    function automatic void log_event(int kind);
+        event_kind.push_back(kind);
+        event_edge.push_back(cycle);
+    endfunction
+
     function automatic void input_moved();
         mae_packet p;
         p = src_cur;
@@ -248,10 +266,13 @@
             predict(p);
             exp_q.push_back(p);
             done_q.push_back(p);
-            if (p.malformed)
+            if (p.malformed) begin
                 exp_malformed++;
-            else if (p.length_error)
+                log_event(1);
+            end else if (p.length_error) begin
                 exp_list_errors++;
+                log_event(2);
+            end
             src_cur = null;
         end else begin
             src_beat++;
@@ -298,6 +319,7 @@
         end
         if (out_beat == 1) begin
             exp_sent++;
+            log_event(0);
             headers_finished++;
             out_beat = 0;
             out_cur = null;
@@ -316,6 +338,9 @@
         exp_sent = 0;
         exp_malformed = 0;
         exp_list_errors = 0;
+        counter_base = '{0, 0, 0};
+        event_kind.delete();
+        event_edge.delete();
     endfunction
 
     function automatic void drive_source();
@@ -330,7 +355,7 @@
             hdr_in_tlast = core_rng.next();
             return;
         end
-        if (src_cur == null && src_q.size() != 0) begin
+        if (src_cur == null && src_q.size() != 0 && cycle + 1 >= src_open_edge) begin
             src_cur = src_q.pop_front();
             src_beat = 0;
             src_idle = src_cur.gap[0];
@@ -396,6 +421,7 @@
 
             @(posedge clk);
             cycle++;
+            edge_time[cycle % EDGE_RING] = $realtime;
 
             // moves at this edge
             in_moved = hdr_in_tvalid && s_in_ready === 1'b1 && src_cur != null && src_idle == 0
@@ -454,7 +480,7 @@
             if (rst_n == 1'b0 || core_acting(cycle))
                 hdr_out_tready = core_rng.next();
             else
-                hdr_out_tready = !out_stall && core_rng.chance(out_ready_percent);
+                hdr_out_tready = !out_stall && cycle + 1 >= out_open_edge && core_rng.chance(out_ready_percent);
             payload = {core_rng.next(), core_rng.wide()};
             {pay_in_side, pay_in_data} = payload;
             pay_history[cycle % 4] = payload;
@@ -467,6 +493,11 @@
     // ------------------------------------------------------------------
 
     int unsigned mcycle = 0;
+    realtime mgmt_edge_time = 0.0;
+    realtime req_time = 0.0;
+    realtime req_edge = 0.0;
+    int      req_cycle = 0;
+    int      ack_cycle = 0;
     int  mgmt_fall_edge = 0;
     int  mgmt_rise_edge = 1 << 30;
     realtime mgmt_reset_seen = 0.0;
@@ -505,6 +536,7 @@
             m_prev_rdata = m_rdata;
             @(posedge mgmt_clk);
             mcycle++;
+            mgmt_edge_time = $realtime;
         end
     endtask
 
@@ -540,6 +572,9 @@
             reg_addr = addr;
             reg_wdata = wdata;
             reg_req = 1'b1;
+            req_time = $realtime;
+            req_edge = mgmt_edge_time;
+            req_cycle = cycle;
             start = mcycle;
             begun = $realtime;
             aborted = 1'b0;
@@ -549,8 +584,10 @@
                     aborted = 1'b1;
                     break;
                 end
-                if (m_ack === 1'b1)
+                if (m_ack === 1'b1) begin
+                    ack_cycle = cycle;
                     break;
+                end
                 if (mcycle - start > 4000) begin
                     fail($sformatf("no reg_ack for address %h after 4000 mgmt_clk cycles", addr));
                     $finish;
@@ -592,6 +629,8 @@
         bit [31:0] unused;
         reg_access(1'b1, addr, data, unused, addr < 16'h2000);
         model.reg_write(addr, data);
+        if (addr >= ADDR_SENT && addr <= ADDR_LIST_ERR)
+            counter_loaded(addr - ADDR_SENT, data, cycle);
     endtask
 
     task automatic reg_read(bit [15:0] addr, output bit [31:0] data);
@@ -648,11 +687,43 @@
     endtask
 
     task automatic check_counters();
-        check_read(ADDR_SENT, exp_sent & 32'hFFFF);
-        check_read(ADDR_MALFORMED, exp_malformed & 32'hFFFF);
-        check_read(ADDR_LIST_ERR, exp_list_errors & 32'hFFFF);
+        check_read(ADDR_SENT, exp_sent);
+        check_read(ADDR_MALFORMED, exp_malformed);
+        check_read(ADDR_LIST_ERR, exp_list_errors);
     endtask
 
+    function automatic int events_before(int kind, int limit);
+        int count;
+        count = 0;
+        foreach (event_kind[i])
+            if (event_kind[i] == kind && event_edge[i] < limit)
+                count++;
+        return count;
+    endfunction
+
+    function automatic bit [31:0] expected_count(int kind);
+        return counter_base[kind] + 32'(events_before(kind, 1 << 30));
+    endfunction
+
+    // A write whose access matches the port event at edge load_edge replaces that event and every
+    // earlier one.
+    function automatic void counter_loaded(int kind, bit [31:0] value, int load_edge);
+        int kinds [$], edges [$];
+        foreach (event_kind[i])
+            if (event_kind[i] != kind || event_edge[i] > load_edge) begin
+                kinds.push_back(event_kind[i]);
+                edges.push_back(event_edge[i]);
+            end
+        event_kind = kinds;
+        event_edge = edges;
+        counter_base[kind] = value;
+        case (kind)
+            0: exp_sent = expected_count(0);
+            1: exp_malformed = expected_count(1);
+            default: exp_list_errors = expected_count(2);
+        endcase
+    endfunction
+
     // ------------------------------------------------------------------
     // lists, headers and traffic
     // ------------------------------------------------------------------
@@ -1227,7 +1298,7 @@
         check_counters();
     endtask
 
-    bit [15:0] reserved_addresses [8] = '{16'h4005, 16'h4006, 16'h40FF, 16'h4800, 16'h5000, 16'h7FFF, 16'h8000, 16'hFFFF};
+    bit [15:0] reserved_addresses [8] = '{16'h4007, 16'h4006, 16'h40FF, 16'h4800, 16'h5000, 16'h7FFF, 16'h8000, 16'hFFFF};
 
     task automatic run_registers();
         bit [31:0] value;
@@ -1235,6 +1306,7 @@
         int row, action_row;
         check_read(ADDR_ID, MAE_ID);
         check_read(ADDR_N_SLOTS, n_slots);
+        check_read(ADDR_REVISION, MAE_REVISION);
         // reserved and read-only addresses
         foreach (reserved_addresses[k]) begin
             reg_write(reserved_addresses[k], test_rng.next());
@@ -1242,9 +1314,11 @@
         end
         reg_write(ADDR_ID, 32'h0);
         reg_write(ADDR_N_SLOTS, 32'h7);
+        reg_write(ADDR_REVISION, 32'h0);
         reg_write(ADDR_SENT, 32'h1234);
         check_read(ADDR_ID, MAE_ID);
         check_read(ADDR_N_SLOTS, n_slots);
+        check_read(ADDR_REVISION, MAE_REVISION);
         check_counters();
 
         setup(10, 1, 4, 6, 4);
@@ -1479,6 +1553,557 @@
     endtask
 
     // ------------------------------------------------------------------
+    // status counters of release 1.1
+    // ------------------------------------------------------------------
+
+    localparam real MGMT_PERIOD_NS = 4.0;
+    localparam real EDGE_MARGIN_NS = 0.05;
+    localparam int  CANDIDATES = 4;
+
+    string counter_names [3] = '{"headers-sent", "malformed", "list-length"};
+    int    list_one, list_three, list_zero;
+
+    // The specification fixes the access edge from the clk edge at which the core's synchronizer
+    // first shows the request level, but not the mgmt_clk edge at which that level rises after
+    // reg_req. Candidate 0 takes reg_req itself, candidate j the j-th mgmt_clk edge after it. For
+    // each candidate, every read during the calibration narrows the offset from the candidate's
+    // first clk edge to the port event that the access just leaves out, and exactly one candidate
+    // must fit every read.
+    int window_low [3][CANDIDATES];
+    int window_high [3][CANDIDATES];
+    bit calibrated = 1'b0;
+    int access_candidate = -1;
+    int access_offset [3];
+
+    function automatic realtime clk_edge(int n);
+        realtime period;
+        period = edge_time[cycle % EDGE_RING] - edge_time[(cycle - 1) % EDGE_RING];
+        if (n <= cycle)
+            return edge_time[n % EDGE_RING];
+        return edge_time[cycle % EDGE_RING] + (n - cycle) * period;
+    endfunction
+
+    function automatic int first_edge_after(realtime t);
+        int n;
+        n = cycle;
+        while (n > 1 && clk_edge(n - 1) > t)
+            n--;
+        while (clk_edge(n) <= t)
+            n++;
+        return n;
+    endfunction
+
+    function automatic bit near_clk_edge(realtime t);
+        int n;
+        n = first_edge_after(t);
+        return clk_edge(n) - t < EDGE_MARGIN_NS || t - clk_edge(n - 1) < EDGE_MARGIN_NS;
+    endfunction
+
+    function automatic realtime mgmt_edge_after(realtime t);
+        return mgmt_edge_time + MGMT_PERIOD_NS * ($floor((t - mgmt_edge_time) / MGMT_PERIOD_NS) + 1);
+    endfunction
+
+    function automatic realtime candidate_time(int j, realtime raised, realtime launch);
+        return j == 0 ? raised : launch + j * MGMT_PERIOD_NS;
+    endfunction
+
+    // the port event edge whose count meets the access of a request raised just after launch
+    function automatic int access_event_edge(int kind, realtime raised, realtime launch);
+        return first_edge_after(candidate_time(access_candidate, raised, launch)) + access_offset[kind];
+    endfunction
+
+    function automatic bit access_clear(realtime raised, realtime launch);
+        return !near_clk_edge(candidate_time(access_candidate, raised, launch));
+    endfunction
+
+    function automatic void narrow(int kind, int count);
+        int edges [$];
+        int low, high, first;
+        foreach (event_kind[i])
+            if (event_kind[i] == kind)
+                edges.push_back(event_edge[i]);
+        low = count == 0 ? req_cycle - 100 : edges[count - 1] + 1;
+        high = count < edges.size() && edges[count] < ack_cycle ? edges[count] : ack_cycle;
+        for (int j = 0; j < CANDIDATES; j++) begin
+            if (near_clk_edge(candidate_time(j, req_time, req_edge)))
+                continue;
+            first = first_edge_after(candidate_time(j, req_time, req_edge));
+            if (low - first > window_low[kind][j])
+                window_low[kind][j] = low - first;
+            if (high - first < window_high[kind][j])
+                window_high[kind][j] = high - first;
+        end
+    endfunction
+
+    // the one candidate that fits every read of the given counters exactly, -1 if none fits,
+    // -2 while more than one fits or the fit is not yet exact
+    function automatic int fitting_candidate(bit [2:0] kinds);
+        int found, fits;
+        bit fit, exact, found_exact;
+        found = -1;
+        fits = 0;
+        found_exact = 1'b0;
+        for (int j = 0; j < CANDIDATES; j++) begin
+            fit = 1'b1;
+            exact = 1'b1;
+            for (int k = 0; k < 3; k++)
+                if (kinds[k]) begin
+                    fit &= window_low[k][j] <= window_high[k][j];
+                    exact &= window_low[k][j] == window_high[k][j];
+                end
+            if (fit) begin
+                fits++;
+                found = j;
+                found_exact = exact;
+            end
+        end
+        if (fits == 0)
+            return -1;
+        return fits > 1 || !found_exact ? -2 : found;
+    endfunction
+
+    // Every read of a counter must lie between its counts before the request and at reg_ack.
+    // Once calibrated, it must be exactly the count before the access edge.
+    task automatic status_read(int kind, string what, output bit [31:0] data);
+        int count, lower, upper, expected;
+        reg_access(1'b0, 16'(ADDR_SENT + kind), 32'd0, data);
+        count = int'(data - counter_base[kind]);
+        lower = events_before(kind, req_cycle);
+        upper = events_before(kind, ack_cycle);
+        if (count < lower || count > upper)
+            fail($sformatf("%s counter read %h %s, outside %h to %h, its counts before the request and at reg_ack",
+                           counter_names[kind], data, what, counter_base[kind] + lower, counter_base[kind] + upper));
+        else if (!calibrated)
+            narrow(kind, count);
+        else if (access_clear(req_time, req_edge)) begin
+            expected = events_before(kind, access_event_edge(kind, req_time, req_edge));
+            if (count != expected)
+                fail($sformatf("%s counter read %h %s, not %h, its count before the access edge",
+                               counter_names[kind], data, what, counter_base[kind] + expected));
+        end
+    endtask
+
+    task automatic status_write(int kind, bit [31:0] value);
+        bit [31:0] unused;
+        reg_access(1'b1, 16'(ADDR_SENT + kind), value, unused);
+        if (!access_clear(req_time, req_edge))
+            fail("the bench wrote a counter at an access edge that it cannot tell");
+        counter_loaded(kind, value, access_event_edge(kind, req_time, req_edge));
+    endtask
+
+    // wait for a mgmt_clk edge after which a request has a clear access edge
+    task automatic align_access(int steps = 1);
+        repeat (steps) host_step();
+        while (!access_clear(mgmt_edge_time + HOST_NS, mgmt_edge_time))
+            host_step();
+    endtask
+
+    task automatic check_all(string what);
+        bit [31:0] data;
+        for (int k = 0; k < 3; k++) begin
+            reg_read(16'(ADDR_SENT + k), data);
+            if (data !== expected_count(k))
+                fail($sformatf("%s: %s counter read %h, expected %h", what, counter_names[k], data, expected_count(k)));
+        end
+    endtask
+
+    function automatic mae_packet fragment();
+        mae_packet p;
+        p = new();
+        p.id = packet_ids++;
+        p.add_beat(test_rng.wide(), '1, {10'(action_rows[0]), 10'(list_ptr[list_one])}, 1'b1);
+        p.classify();
+        return p;
+    endfunction
+
+    function automatic mae_packet holed_packet();
+        mae_packet p;
+        bit [19:0] user;
+        p = new();
+        p.id = packet_ids++;
+        user = {10'(action_rows[1]), 10'(list_ptr[list_one])};
+        p.add_beat(test_rng.wide(), 64'h0000_0000_00FF_00FF, user, 1'b0);
+        p.add_beat(test_rng.wide(), '1, user, 1'b1);
+        p.classify();
+        return p;
+    endfunction
+
+    // a packet that makes one event of the counter: a header, a one-beat fragment, or a header
+    // whose list head holds length 0
+    function automatic mae_packet event_packet(int kind);
+        case (kind)
+            0: return make_header(random_length(), list_one, action_rows[0]);
+            1: return fragment();
+            default: return make_header(random_length(), list_zero, action_rows[1]);
+        endcase
+    endfunction
+
+    function automatic mae_packet short_header();
+        return make_header(random_length(), test_rng.range(list_one, list_three), action_rows[test_rng.below(2)]);
+    endfunction
+
+    function automatic mae_packet mixed_packet();
+        return test_rng.chance(40) ? short_header() : event_packet(test_rng.below(3));
+    endfunction
+
+    task automatic calibrate();
+        bit [31:0] data;
+        int kind, found;
+        for (int k = 0; k < 3; k++)
+            for (int j = 0; j < CANDIDATES; j++) begin
+                window_low[k][j] = -1000;
+                window_high[k][j] = 1000;
+            end
+        // fragments give the malformed and headers-sent counters an event every 3 cycles, and
+        // then lists whose head holds 0 do so for the list-length counter
+        for (int phase = 0; phase < 2; phase++) begin
+            for (int n = 0; n < 80; n++) begin
+                while (src_q.size() < 16)
+                    send(event_packet(phase == 0 ? 1 : 2));
+                kind = phase == 0 ? n % 2 : (n % 2 == 0 ? 2 : 0);
+                repeat (test_rng.range(2, 6)) host_step();
+                status_read(kind, "during the calibration", data);
+                found = fitting_candidate(phase == 0 ? 3'b011 : 3'b111);
+                if (found == -1 || (found >= 0 && n >= 8))
+                    break;
+            end
+            drain();
+        end
+        found = fitting_candidate(3'b111);
+        if (found == -1) begin
+            fail("status counter reads fit no single access edge");
+            return;
+        end
+        if (found == -2) begin
+            fail("status counter reads did not settle on one access edge");
+            return;
+        end
+        calibrated = 1'b1;
+        access_candidate = found;
+        for (int k = 0; k < 3; k++)
+            access_offset[k] = window_low[k][found];
+        $display("counters: the request starts at %s; a read leaves out the port event at its first clk edge + %0d (headers sent), + %0d (malformed), + %0d (list-length errors)",
+                 found == 0 ? "reg_req" : $sformatf("mgmt_clk edge %0d after reg_req", found),
+                 access_offset[0], access_offset[1], access_offset[2]);
+    endtask
+
+    // An access of a counter with an event of the same counter placed shift edges after the one
+    // that the access edge meets. A headers-sent event is a header held at the closed output and
+    // let go so that its second beat moves on the planned edge.
+    task automatic placed_access(bit we, int kind, bit [31:0] value, int shift, string what, output bit [31:0] data);
+        realtime launch;
+        int lead, target;
+        mae_packet p;
+        drain();
+        if (kind == 0) begin
+            out_open_edge = 1 << 30;
+            p = event_packet(0);
+            send(p);
+            wait_clk(40);
+        end
+        align_access();
+        lead = 3;
+        launch = mgmt_edge_time + lead * MGMT_PERIOD_NS;
+        while (!access_clear(launch + HOST_NS, launch)) begin
+            lead++;
+            launch += MGMT_PERIOD_NS;
+        end
+        target = access_event_edge(kind, launch + HOST_NS, launch) + shift;
+        case (kind)
+            0: out_open_edge = target - 1;
+            1: begin
+                p = fragment();
+                src_open_edge = target;
+                send(p);
+            end
+            default: begin
+                p = event_packet(2);
+                src_open_edge = target - 1;
+                send(p);
+            end
+        endcase
+        repeat (lead) host_step();
+        if (we)
+            status_write(kind, value);
+        else
+            status_read(kind, what, data);
+        if (req_edge - launch > 0.001 || launch - req_edge > 0.001)
+            fail("the bench raised a placed request at another mgmt_clk edge");
+        drain();
+        out_open_edge = 0;
+        src_open_edge = 0;
+        if ((kind == 0 && p.out_edge + 1 != target) || (kind != 0 && p.last_edge != target))
+            fail($sformatf("the bench could not place a %s event on edge %0d", counter_names[kind], target));
+    endtask
+
+    task automatic write_meets_event(int kind, int shift);
+        bit [31:0] value, data, expected;
+        value = {8'hA5, 8'(kind), 8'(shift + 2), 8'h3C};
+        placed_access(1'b1, kind, value, shift, "", data);
+        expected = expected_count(kind);
+        reg_read(16'(ADDR_SENT + kind), data);
+        if (data === expected)
+            return;
+        if (shift == 0 && data == expected + 1)
+            fail($sformatf("%s counter counted the event at its write's edge on top of the written word (%h)",
+                           counter_names[kind], data));
+        else if (data - value > 32'd8)
+            fail($sformatf("%s counter lost a write of %h during events, read %h", counter_names[kind], value, data));
+        else
+            fail($sformatf("%s counter read %h after a write of %h and an event %0d edges from the write's, expected %h",
+                           counter_names[kind], data, value, shift, expected));
+    endtask
+
+    task automatic carry_sequence(int kind, bit [31:0] preset, string what);
+        drain();
+        align_access();
+        status_write(kind, preset);
+        check_all($sformatf("after a write of %h", preset));
+        repeat (15) send(event_packet(kind));
+        drain();
+        wait_clk(100);
+        check_all($sformatf("15 events after a write of %h", preset));
+        send(event_packet(kind));
+        drain();
+        wait_clk(100);
+        check_all($sformatf("%s %s", counter_names[kind], what));
+        repeat (3) send(event_packet(kind));
+        drain();
+        check_all($sformatf("counting on %s", what));
+    endtask
+
+    task automatic read_at_carry(int kind, bit [31:0] preset, int shift);
+        bit [31:0] data;
+        drain();
+        align_access();
+        status_write(kind, preset);
+        placed_access(1'b0, kind, 32'd0, shift, preset == '1 ? "at its wrap" : "at its carry into bit 16", data);
+    endtask
+
+    task automatic revision_and_reserved();
+        bit [31:0] data;
+        bit [15:0] address;
+        drain();
+        for (int k = 0; k < 3; k++) begin
+            align_access();
+            status_write(k, {4'(k + 1), 4'(k + 1), 24'h00_0F0F});
+        end
+        reg_read(ADDR_REVISION, data);
+        if (data !== MAE_REVISION)
+            fail($sformatf("revision register read %h, not %h", data, MAE_REVISION));
+        reg_write(ADDR_REVISION, ~MAE_REVISION);
+        reg_read(ADDR_REVISION, data);
+        if (data !== MAE_REVISION)
+            fail($sformatf("revision register read %h after a write, not %h", data, MAE_REVISION));
+        check_all("after a write to the revision register");
+        for (int k = 0; k < 2; k++) begin
+            address = 16'h4006 + 16'(k);
+            reg_read(address, data);
+            if (data !== 32'd0)
+                fail($sformatf("reserved register %h read %h, not 0", address, data));
+            reg_write(address, test_rng.next() | 32'h8000_0001);
+            reg_read(address, data);
+            if (data !== 32'd0)
+                fail($sformatf("reserved register %h read %h after a write, not 0", address, data));
+        end
+        check_all("after writes to 0x4006 and 0x4007");
+        reg_read(ADDR_REVISION, data);
+        if (data !== MAE_REVISION)
+            fail($sformatf("revision register read %h after writes to 0x4006 and 0x4007, not %h", data, MAE_REVISION));
+    endtask
+
+    // Measured event intervals against the table of worst event rates: no two events closer than
+    // shortest cycles, no more than burst events above one in 3 cycles over any stretch, and no
+    // more than longest_run events in a row under 3 cycles apart. A longest_run of 0 leaves the
+    // row unjudged: after a stall, headers that start while the held ones drain can join their
+    // row of one in 2 cycles, so the six of the table bound the held headers, not the row.
+    task automatic measure_events(int kind, string what, int from_edge, int shortest, int burst, int longest_run);
+        int edges [$];
+        int low, high, run, longest, excess, gap;
+        real mean;
+        foreach (event_kind[i])
+            if (event_kind[i] == kind && event_edge[i] >= from_edge)
+                edges.push_back(event_edge[i]);
+        if (edges.size() < 10) begin
+            fail($sformatf("%s events %s: only %0d measured", counter_names[kind], what, edges.size()));
+            return;
+        end
+        low = 1 << 30;
+        high = 0;
+        run = 1;
+        longest = 1;
+        excess = 0;
+        for (int i = 1; i < edges.size(); i++) begin
+            gap = edges[i] - edges[i - 1];
+            if (gap < low)
+                low = gap;
+            if (gap > high)
+                high = gap;
+            run = gap < 3 ? run + 1 : 1;
+            if (run > longest)
+                longest = run;
+            for (int j = 0; j < i; j++)
+                if ((i - j) - (edges[i] - edges[j]) / 3 > excess)
+                    excess = (i - j) - (edges[i] - edges[j]) / 3;
+        end
+        mean = real'(edges[edges.size() - 1] - edges[0]) / (edges.size() - 1);
+        $display("EVENTS %s %s: %0d events in %0d cycles, %0.1f M/s, intervals %0d to %0d cycles (mean %0.2f), %0d in a row under 3 cycles apart, at most %0d above one in 3 cycles",
+                 counter_names[kind], what, edges.size(), edges[edges.size() - 1] - edges[0],
+                 1000.0 / (mean * period_ns), low, high, mean, longest, excess);
+        if (low < shortest)
+            fail($sformatf("%s events %s: two came %0d cycles apart, under the %0d of the worst event rates",
+                           counter_names[kind], what, low, shortest));
+        if (excess > burst)
+            fail($sformatf("%s events %s: %0d above one in 3 cycles, more than the burst of %0d in the worst event rates",
+                           counter_names[kind], what, excess, burst));
+        if (longest_run > 0 && longest > longest_run)
+            fail($sformatf("%s events %s: %0d in a row under 3 cycles apart, more than the %0d of the worst event rates",
+                           counter_names[kind], what, longest, longest_run));
+    endtask
+
+    task automatic event_rates();
+        int from;
+        drain();
+        from = cycle;
+        repeat (90) send(short_header());
+        drain();
+        measure_events(0, "with back-to-back lists of 1 to 3 bundles", from, 2, 6, 0);
+        from = cycle;
+        repeat (90) send(fragment());
+        drain();
+        measure_events(1, "with back-to-back one-beat fragments", from, 2, 1, 2);
+        measure_events(0, "with back-to-back one-beat fragments", from, 2, 6, 0);
+        from = cycle;
+        repeat (40) begin
+            send(holed_packet());
+            send(fragment());
+        end
+        drain();
+        measure_events(1, "with two-beat malformed packets and fragments in turn", from, 2, 1, 2);
+        from = cycle;
+        repeat (90) send(event_packet(2));
+        drain();
+        measure_events(2, "with back-to-back lists whose head holds 0", from, 3, 0, 1);
+        check_all("after the event rates");
+
+        // a stall with traffic queued behind it
+        out_stall = 1'b1;
+        repeat (60) send(short_header());
+        wait_clk(300);
+        if (headers_started - headers_finished != 6)
+            fail($sformatf("%0d headers inside during a stall, not 6", headers_started - headers_finished));
+        from = cycle;
+        drain();
+        measure_events(0, "after a stall of 300 cycles", from, 2, 6, 0);
+        check_all("after a stall");
+    endtask
+
+    // Each reset alone in mid-count, with every counter preset high so that a counter cleared by
+    // halves shows, then an access in the first cycle after the reset ends: a read after the
+    // first of each kind, a write after the second.
+    task automatic reset_in_count(bit core, bit first_write);
+        bit [31:0] data, value;
+        realtime ends, launch;
+        int at;
+        drain();
+        for (int k = 0; k < 3; k++) begin
+            align_access();
+            status_write(k, 32'hFFFF_FF00 - 32'h0001_0000 * k);
+        end
+        check_all("after the presets");
+        repeat (80) send(mixed_packet());
+        wait_clk(50);
+        align_access();
+        status_read(first_write ? 1 : 2, "before a reset", data);
+        value = 32'h7E57_0000 + 32'(core);
+        if (core) begin
+            // start the reset where the first mgmt_clk edge after it gives a clear access edge
+            at = cycle + 12;
+            forever begin
+                ends = clk_edge(at + 5);
+                launch = mgmt_edge_after(ends);
+                if (launch - ends > EDGE_MARGIN_NS && access_clear(launch + HOST_NS, launch))
+                    break;
+                at++;
+            end
+            core_reset_length = 4;
+            core_reset_at = at;
+            wait (rst_n == 1'b0);
+            wait (rst_n == 1'b1);
+            wait (cycle >= core_rise_edge + 1);
+            host_step();
+        end else begin
+            align_access();
+            launch = mgmt_edge_time + 11 * MGMT_PERIOD_NS;
+            while (!access_clear(launch + HOST_NS, launch)) begin
+                host_step();
+                launch = mgmt_edge_time + 11 * MGMT_PERIOD_NS;
+            end
+            mgmt_reset_pulse(8);
+        end
+        if (first_write)
+            status_write(1, value);
+        else
+            status_read(0, core ? "in the first cycle after a core reset" : "in the first cycle after a management reset", data);
+        if (req_edge - launch > 0.001 || launch - req_edge > 0.001)
+            fail("the bench raised the access after a reset at another mgmt_clk edge");
+        drain();
+        wait_clk(100);
+        check_all(core ? "after a core reset in mid-count" : "after a management reset in mid-count");
+    endtask
+
+    task automatic run_counters();
+        bit [31:0] data;
+        setup(0, 1, 1, 2, 2);
+        list_one = list_ptr.size();
+        add_random_list(1);
+        add_random_list(2);
+        add_random_list(3);
+        list_three = list_one + 2;
+        list_zero = list_ptr.size();
+        add_random_list(0);
+        pad_rows();
+        check_all("before the counter tests");
+
+        calibrate();
+        if (!calibrated)
+            return;
+        for (int n = 0; n < 24; n++) begin
+            while (src_q.size() < 12)
+                send(mixed_packet());
+            align_access(test_rng.range(1, 4));
+            status_read(n % 3, "while counting", data);
+        end
+        drain();
+        check_all("after the reads while counting");
+
+        // a write and an event of the same counter one edge before, on and after the write's edge
+        for (int k = 0; k < 3; k++)
+            for (int shift = -1; shift <= 1; shift++)
+                write_meets_event(k, shift);
+
+        for (int k = 0; k < 3; k++) begin
+            carry_sequence(k, 32'h0000_FFF0, "after its carry into bit 16");
+            carry_sequence(k, 32'hFFFF_FFF0, "after its wrap to 0");
+        end
+        for (int k = 0; k < 3; k++)
+            for (int shift = -1; shift <= 0; shift++) begin
+                read_at_carry(k, 32'h0000_FFFF, shift);
+                read_at_carry(k, 32'hFFFF_FFFF, shift);
+            end
+
+        revision_and_reserved();
+        event_rates();
+
+        reset_in_count(1'b1, 1'b0);
+        reset_in_count(1'b1, 1'b1);
+        reset_in_count(1'b0, 1'b0);
+        reset_in_count(1'b0, 1'b1);
+        drain();
+        check_counters();
+    endtask
+
+    // ------------------------------------------------------------------
 
     // Where the unit checks are compiled in, both must be bound and must have seen loads.
     function automatic void report_unit_checks();
@@ -1541,9 +2166,13 @@
             "conflicts":  run_conflicts();
             "realign":    run_realign();
             "malformed":  run_malformed();
-            "registers":  run_registers();
+            "registers":  begin
+                run_registers();
+                run_counters();
+            end
             "core_reset": run_core_reset();
             "mgmt_reset": run_mgmt_reset();
+            "counters":   run_counters();
             default:      fail({"unknown test ", test_name});
         endcase
 
