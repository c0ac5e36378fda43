// Self-checking top-level testbench of mansoura_ae, one run per +test=NAME
`timescale 1ns/1ps

module mansoura_ae_tb;
    import mae_model_pkg::*;
    import mae_tb_pkg::*;

    localparam real DRIVE_NS = 0.05;
    localparam real HOST_NS = 0.10;
    localparam int ACK_LIMIT = 16;

    // ports
    logic         clk = 1'b0;
    logic         mgmt_clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         mgmt_rst_n = 1'b0;
    logic         scan_en = 1'b0;
    logic [31:0]  scan_in = '0;
    wire  [31:0]  scan_out;
    logic [511:0] hdr_in_tdata = '0;
    logic [63:0]  hdr_in_tkeep = '0;
    logic [19:0]  hdr_in_tuser = '0;
    logic         hdr_in_tlast = 1'b0;
    logic         hdr_in_tvalid = 1'b0;
    wire          hdr_in_tready;
    wire  [511:0] hdr_out_tdata;
    wire  [63:0]  hdr_out_tkeep;
    wire  [19:0]  hdr_out_tuser;
    wire          hdr_out_tlast;
    wire          hdr_out_tvalid;
    logic         hdr_out_tready = 1'b0;
    logic [511:0] pay_in_data = '0;
    logic [15:0]  pay_in_side = '0;
    wire  [511:0] pay_out_data;
    wire  [15:0]  pay_out_side;
    logic         reg_req = 1'b0;
    logic         reg_we = 1'b0;
    logic [15:0]  reg_addr = '0;
    logic [31:0]  reg_wdata = '0;
    wire          reg_ack;
    wire  [31:0]  reg_rdata;

    mansoura_ae dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .mgmt_clk       (mgmt_clk),
        .mgmt_rst_n     (mgmt_rst_n),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .hdr_in_tdata   (hdr_in_tdata),
        .hdr_in_tkeep   (hdr_in_tkeep),
        .hdr_in_tuser   (hdr_in_tuser),
        .hdr_in_tlast   (hdr_in_tlast),
        .hdr_in_tvalid  (hdr_in_tvalid),
        .hdr_in_tready  (hdr_in_tready),
        .hdr_out_tdata  (hdr_out_tdata),
        .hdr_out_tkeep  (hdr_out_tkeep),
        .hdr_out_tuser  (hdr_out_tuser),
        .hdr_out_tlast  (hdr_out_tlast),
        .hdr_out_tvalid (hdr_out_tvalid),
        .hdr_out_tready (hdr_out_tready),
        .pay_in_data    (pay_in_data),
        .pay_in_side    (pay_in_side),
        .pay_out_data   (pay_out_data),
        .pay_out_side   (pay_out_side),
        .reg_req        (reg_req),
        .reg_we         (reg_we),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata)
    );

    // run settings
    string   test_name = "workload";
    int      seed = 1;
    real     period_ns = 1.111;
    int      errors = 0;
    mae_rng  core_rng;
    mae_rng  mgmt_rng;
    mae_rng  test_rng;
    mae_model model;
    int      n_slots = 4;

    function automatic void fail(string message);
        errors++;
        $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
        if (errors >= 20) begin
            $display("BENCH FAIL: too many errors");
            $finish;
        end
    endfunction

    // clocks
    initial begin
        real high_ns, low_ns;
        void'($value$plusargs("period_ns=%f", period_ns));
        high_ns = $floor(period_ns * 500.0) / 1000.0;
        low_ns = period_ns - high_ns;
        forever begin
            #(low_ns) clk = 1'b1;
            #(high_ns) clk = 1'b0;
        end
    end

    // mgmt_clk rises at edge m (from 0) at mgmt_rise_ps(m) and is high for the first half of
    // each period. Each period is 4.0 ns + or - MGMT_STEP_PS (0.5%): MGMT_RAMP periods long, then
    // MGMT_RAMP periods short. The edges' phase against clk therefore moves by at least
    // MGMT_STEP_PS a period over one of the two ramps at any clk period, and across 4.0 ns in
    // each ramp, so that no clk period holds the register port crossing at one phase. The bench
    // predicts the edges from the same sequence (mgmt_rise), and checks that it makes them.
    localparam longint MGMT_FIRST_PS = 2370;
    localparam longint MGMT_PERIOD_PS = 4000;
    localparam longint MGMT_STEP_PS = 20;
    localparam longint MGMT_RAMP = 200;

    function automatic longint mgmt_rise_ps(longint m);
        longint r;
        r = m % (2 * MGMT_RAMP);
        return MGMT_FIRST_PS + MGMT_PERIOD_PS * m + MGMT_STEP_PS * (r <= MGMT_RAMP ? r : 2 * MGMT_RAMP - r);
    endfunction

    function automatic realtime mgmt_rise(longint m);
        return mgmt_rise_ps(m) / 1000.0;
    endfunction

    // the mgmt_clk edge at or before t, -1 before the first
    function automatic longint mgmt_index(realtime t);
        longint t_ps, m;
        t_ps = $rtoi(t * 1000.0 + 0.5);
        if (t_ps < MGMT_FIRST_PS)
            return -1;
        m = (t_ps - MGMT_FIRST_PS) / MGMT_PERIOD_PS;
        while (m > 0 && mgmt_rise_ps(m) > t_ps)
            m--;
        while (mgmt_rise_ps(m + 1) <= t_ps)
            m++;
        return m;
    endfunction

    // the mgmt_clk edge steps edges after the edge at or before t
    function automatic realtime mgmt_edge_from(realtime t, int steps);
        return mgmt_rise(mgmt_index(t) + steps);
    endfunction

    initial begin
        longint period_ps;
        #(mgmt_rise_ps(0) / 1000.0);
        for (longint m = 0; ; m++) begin
            period_ps = mgmt_rise_ps(m + 1) - mgmt_rise_ps(m);
            mgmt_clk = 1'b1;
            #((period_ps / 2) / 1000.0);
            mgmt_clk = 1'b0;
            #((period_ps - period_ps / 2) / 1000.0);
        end
    end

    // every mgmt_clk edge where the bench predicts it, and every period within 1% of 4.0 ns
    initial begin
        real now;
        longint now_ps, last_ps;
        last_ps = -1;
        for (longint m = 0; ; m++) begin
            @(posedge mgmt_clk);
            now = $realtime;
            now_ps = $rtoi(now * 1000.0 + 0.5);
            if (now_ps != mgmt_rise_ps(m))
                fail($sformatf("mgmt_clk edge %0d at %0d ps, not at %0d ps where the bench predicts it",
                               m, now_ps, mgmt_rise_ps(m)));
            if (last_ps >= 0 && (100 * (now_ps - last_ps) > 101 * MGMT_PERIOD_PS
                                 || 100 * (now_ps - last_ps) < 99 * MGMT_PERIOD_PS))
                fail($sformatf("mgmt_clk period of %0d ps before edge %0d, over 1%% from %0d ps",
                               now_ps - last_ps, m, MGMT_PERIOD_PS));
            last_ps = now_ps;
        end
    end

    // ------------------------------------------------------------------
    // core domain: source, sink, payload and reset checks, one step per clk
    // ------------------------------------------------------------------

    int unsigned cycle = 0;

    // core reset: pin low after edge fall_edge, high after edge rise_edge;
    // the reset acts in cycles fall_edge+2 to rise_edge+1
    int  core_fall_edge = 0;
    int  core_rise_edge = 1 << 30;
    int  core_reset_request = 0;
    int  core_reset_at = -1;
    int  core_reset_length = 4;
    int  core_resets = 0;
    int  arm_event = -1;
    int  arm_delay = 0;
    realtime core_reset_seen = 0.0;

    function automatic bit core_acting(int k);
        return k >= core_fall_edge + 2 && k <= core_rise_edge + 1;
    endfunction

    function automatic bit core_pin_window(int k);
        return k >= core_fall_edge && k <= core_rise_edge + 1;
    endfunction

    // traffic
    mae_packet src_q [$];
    mae_packet src_cur;
    int        src_beat = 0;
    int        src_idle = 0;
    mae_packet exp_q [$];
    mae_packet done_q [$];
    mae_packet out_cur;
    int        out_beat = 0;
    bit        out_main_ok, out_alt_ok;
    int        out_ready_percent = 100;
    bit        out_stall = 1'b0;
    int        packet_ids = 0;
    int        headers_started = 0;
    int        headers_finished = 0;
    int        worst_latency = 0;
    int        first_out_edge = -1;
    int        last_out_edge = -1;
    int        out_headers = 0;
    bit        check_exact_latency = 1'b0;

    // expected counters, cleared by a core reset and loaded by a write
    bit [31:0] exp_sent = 0;
    bit [31:0] exp_malformed = 0;
    bit [31:0] exp_list_errors = 0;

    // port events behind each counter (0 headers sent, 1 malformed, 2 list-length errors) since
    // the counter was last cleared or loaded, with the edges at which they moved
    bit [31:0] counter_base [3] = '{0, 0, 0};
    int        event_kind [$];
    int        event_edge [$];

    // edges from which the source may offer a new packet and the sink may take beats
    int src_open_edge = 0;
    int out_open_edge = 0;

    localparam int EDGE_RING = 4096;
    realtime edge_time [EDGE_RING];

    // a commit that may land while lists run: headers accepted meanwhile may see either row
    bit         pend_valid = 1'b0;
    int         pend_kind = 0;
    int         pend_row = 0;
    bit [511:0] pend_value = '0;

    // negedge snapshot
    logic         s_in_ready, s_out_valid, s_out_last;
    logic [511:0] s_out_data;
    logic [63:0]  s_out_keep;
    logic [19:0]  s_out_user;
    logic         p_out_valid = 1'b0;
    logic         p_out_last;
    logic [511:0] p_out_data;
    logic [63:0]  p_out_keep;
    logic [19:0]  p_out_user;
    bit           p_out_moved = 1'b0;
    bit           p_out_first_moved = 1'b0;
    bit [527:0]   pay_history [4];

    function automatic bit [511:0] get_row(int kind, int row);
        case (kind)
            0: return {320'd0, model.bundle_mem[row]};
            1: return {384'd0, model.action_mem[row]};
            default: return model.template_mem[row];
        endcase
    endfunction

    function automatic void set_row(int kind, int row, bit [511:0] value);
        case (kind)
            0: model.bundle_mem[row] = value[191:0];
            1: model.action_mem[row] = value[127:0];
            default: model.template_mem[row] = value;
        endcase
    endfunction

    function automatic void predict(mae_packet p);
        bit [511:0] saved;
        if (p.malformed) begin
            p.expect_main = error_header(p.user[0]);
            p.bundles = 1;
            p.length_error = 1'b0;
            p.has_alt = 1'b0;
            return;
        end
        p.expect_main = model.run_header(p.data[0], p.keep[0], p.user[0]);
        p.bundles = model.bundles_run;
        p.length_error = model.length_error;
        p.has_alt = pend_valid;
        if (pend_valid) begin
            saved = get_row(pend_kind, pend_row);
            set_row(pend_kind, pend_row, pend_value);
            p.expect_alt = model.run_header(p.data[0], p.keep[0], p.user[0]);
            set_row(pend_kind, pend_row, saved);
        end
    endfunction

    function automatic bit beat_matches(mae_header_t h, int beat);
        return s_out_data === h.data[512 * beat +: 512] && s_out_keep === h.keep[64 * beat +: 64]
               && s_out_user === h.user;
    endfunction

    function automatic void report_beat(mae_packet p, int beat);
        mae_header_t h;
        h = p.expect_main;
        $display("  header %0d beat %0d (first beat in at edge %0d, out at edge %0d)", p.id, beat,
                 p.first_edge, cycle);
        $display("  expected keep %h user %h data %h", h.keep[64 * beat +: 64], h.user,
                 h.data[512 * beat +: 512]);
        if (p.has_alt)
            $display("  or       keep %h user %h data %h", p.expect_alt.keep[64 * beat +: 64],
                     p.expect_alt.user, p.expect_alt.data[512 * beat +: 512]);
        $display("  seen     keep %h user %h data %h", s_out_keep, s_out_user, s_out_data);
    endfunction

    function automatic void log_event(int kind);
        event_kind.push_back(kind);
        event_edge.push_back(cycle);
    endfunction

    function automatic void input_moved();
        mae_packet p;
        p = src_cur;
        if (src_beat == 0) begin
            p.first_edge = cycle;
            headers_started++;
        end
        if (src_beat == p.data.size() - 1) begin
            p.last_edge = cycle;
            predict(p);
            exp_q.push_back(p);
            done_q.push_back(p);
            if (p.malformed) begin
                exp_malformed++;
                log_event(1);
            end else if (p.length_error) begin
                exp_list_errors++;
                log_event(2);
            end
            src_cur = null;
        end else begin
            src_beat++;
            src_idle = p.gap[src_beat];
        end
    endfunction

    function automatic void output_moved();
        int latency;
        if (out_beat == 0) begin
            if (exp_q.size() == 0) begin
                fail("an output beat moved with no header expected");
                $display("  seen keep %h user %h last %b", s_out_keep, s_out_user, s_out_last);
                out_beat = 1;
                out_cur = null;
                return;
            end
            out_cur = exp_q.pop_front();
            out_cur.out_edge = cycle;
            latency = cycle - out_cur.first_edge;
            if (latency > worst_latency)
                worst_latency = latency;
            if (check_exact_latency && out_cur.bundles == 6 && !out_cur.malformed && latency != 13)
                fail($sformatf("header %0d left %0d cycles after its first beat, not 13", out_cur.id, latency));
            if (first_out_edge < 0)
                first_out_edge = cycle;
            last_out_edge = cycle;
            out_headers++;
            out_main_ok = 1'b1;
            out_alt_ok = out_cur.has_alt;
            if (s_out_last !== 1'b0)
                fail("TLAST set on the first output beat");
        end else if (s_out_last !== 1'b1)
            fail("TLAST clear on the second output beat");
        if (out_cur != null) begin
            out_main_ok &= beat_matches(out_cur.expect_main, out_beat);
            out_alt_ok &= out_cur.has_alt && beat_matches(out_cur.expect_alt, out_beat);
            if (!out_main_ok && !out_alt_ok) begin
                fail($sformatf("output header %0d beat %0d differs from the model", out_cur.id, out_beat));
                report_beat(out_cur, out_beat);
                out_main_ok = 1'b1;
                out_alt_ok = 1'b0;
            end
        end
        if (out_beat == 1) begin
            exp_sent++;
            log_event(0);
            headers_finished++;
            out_beat = 0;
            out_cur = null;
        end else
            out_beat = 1;
    endfunction

    // a core reset abandons every header inside the block and on either link
    function automatic void abandon();
        exp_q.delete();
        src_cur = null;
        out_cur = null;
        out_beat = 0;
        headers_started = 0;
        headers_finished = 0;
        exp_sent = 0;
        exp_malformed = 0;
        exp_list_errors = 0;
        counter_base = '{0, 0, 0};
        event_kind.delete();
        event_edge.delete();
    endfunction

    function automatic void drive_source();
        mae_packet p;
        if (rst_n == 1'b0 || core_acting(cycle)) begin
            // the match stage is in reset too; keep TVALID up in the acting window so a
            // beat taken in reset would be seen
            hdr_in_tvalid = core_acting(cycle) ? core_rng.chance(70) : 1'b0;
            hdr_in_tdata = core_rng.wide();
            hdr_in_tkeep = {core_rng.next(), core_rng.next()};
            hdr_in_tuser = core_rng.next();
            hdr_in_tlast = core_rng.next();
            return;
        end
        if (src_cur == null && src_q.size() != 0 && cycle + 1 >= src_open_edge) begin
            src_cur = src_q.pop_front();
            src_beat = 0;
            src_idle = src_cur.gap[0];
        end
        if (src_cur == null || src_idle > 0) begin
            if (src_idle > 0)
                src_idle--;
            hdr_in_tvalid = 1'b0;
            hdr_in_tdata = core_rng.wide();
            hdr_in_tkeep = {core_rng.next(), core_rng.next()};
            hdr_in_tuser = core_rng.next();
            hdr_in_tlast = core_rng.next();
            return;
        end
        p = src_cur;
        hdr_in_tvalid = 1'b1;
        hdr_in_tdata = p.data[src_beat];
        hdr_in_tkeep = p.keep[src_beat];
        hdr_in_tuser = p.user[src_beat];
        hdr_in_tlast = p.last[src_beat];
    endfunction

    task automatic core_loop();
        bit in_moved, out_moved;
        bit [527:0] payload;
        payload = {core_rng.next(), core_rng.wide()};
        {pay_in_side, pay_in_data} = payload;
        pay_history[0] = payload;
        forever begin
            @(negedge clk);
            s_in_ready = hdr_in_tready;
            s_out_valid = hdr_out_tvalid;
            s_out_last = hdr_out_tlast;
            s_out_data = hdr_out_tdata;
            s_out_keep = hdr_out_tkeep;
            s_out_user = hdr_out_tuser;

            // reset behaviour of the link outputs
            if (core_acting(cycle)) begin
                if (s_in_ready !== 1'b0)
                    fail($sformatf("hdr_in_tready is %b in cycle %0d while the core reset acts", s_in_ready, cycle));
                if (s_out_valid !== 1'b0)
                    fail($sformatf("hdr_out_tvalid is %b in cycle %0d while the core reset acts", s_out_valid, cycle));
            end else if (cycle >= 2) begin
                if ($isunknown(s_in_ready))
                    fail("hdr_in_tready is unknown");
                if ($isunknown(s_out_valid))
                    fail("hdr_out_tvalid is unknown");
                if (s_out_valid === 1'b1 && $isunknown({s_out_last, s_out_keep}))
                    fail("hdr_out_tlast or hdr_out_tkeep is unknown on a valid beat");
                // a beat once offered stays, unchanged, until it moves
                if (p_out_valid && !p_out_moved && !core_pin_window(cycle)
                        && (s_out_valid !== 1'b1 || s_out_data !== p_out_data || s_out_keep !== p_out_keep
                            || s_out_user !== p_out_user || s_out_last !== p_out_last))
                    fail("the output beat changed or was withdrawn before it moved");
                if (p_out_first_moved && !core_pin_window(cycle) && s_out_valid !== 1'b1)
                    fail("hdr_out_tvalid fell between the two beats of a header");
            end

            // payload: two clk edges later, in every cycle
            if (cycle >= 2 && {pay_out_side, pay_out_data} !== pay_history[(cycle - 2) % 4])
                fail($sformatf("payload in cycle %0d is not the input of two edges before", cycle));

            @(posedge clk);
            cycle++;
            edge_time[cycle % EDGE_RING] = $realtime;

            // moves at this edge
            in_moved = hdr_in_tvalid && s_in_ready === 1'b1 && src_cur != null && src_idle == 0
                       && rst_n && !core_acting(cycle - 1);
            out_moved = s_out_valid === 1'b1 && hdr_out_tready;
            if (in_moved)
                input_moved();
            if (out_moved) begin
                if (arm_event == 2 + out_beat) begin
                    core_reset_at = cycle + arm_delay;
                    arm_event = -1;
                end
                output_moved();
            end
            if (in_moved && arm_event >= 0 && arm_event < 2) begin
                if ((arm_event == 0 && src_cur != null && src_beat == 1) || (arm_event == 1 && src_cur == null)) begin
                    core_reset_at = cycle + arm_delay;
                    arm_event = -1;
                end
            end
            p_out_valid = s_out_valid === 1'b1;
            p_out_moved = out_moved;
            p_out_first_moved = out_moved && out_beat == 1;
            p_out_data = s_out_data;
            p_out_keep = s_out_keep;
            p_out_user = s_out_user;
            p_out_last = s_out_last;
            if (headers_started - headers_finished > 7)
                fail($sformatf("%0d headers inside the block, more than its six credits and one buffer",
                               headers_started - headers_finished));
            if (cycle == core_fall_edge + 2)
                abandon();

            #(DRIVE_NS);
            if (cycle == core_fall_edge + 3)
                unit_checks::armed = 1'b1;

            // core reset pin
            if (rst_n && (core_reset_request > 0 || cycle == core_reset_at)) begin
                if (core_reset_request > 0)
                    core_reset_length = core_reset_request;
                core_reset_request = 0;
                core_reset_at = -1;
                rst_n = 1'b0;
                core_fall_edge = cycle;
                core_rise_edge = 1 << 30;
                core_resets++;
            end else if (!rst_n && cycle >= core_fall_edge + core_reset_length) begin
                rst_n = 1'b1;
                core_rise_edge = cycle;
            end
            if (!rst_n || core_acting(cycle))
                core_reset_seen = $realtime;

            drive_source();
            if (rst_n == 1'b0 || core_acting(cycle))
                hdr_out_tready = core_rng.next();
            else
                hdr_out_tready = !out_stall && cycle + 1 >= out_open_edge && core_rng.chance(out_ready_percent);
            payload = {core_rng.next(), core_rng.wide()};
            {pay_in_side, pay_in_data} = payload;
            pay_history[cycle % 4] = payload;
            scan_in = core_rng.next();
        end
    endtask

    // ------------------------------------------------------------------
    // management domain: host tasks and reg_ack checks
    // ------------------------------------------------------------------

    int unsigned mcycle = 0;
    realtime mgmt_edge_time = 0.0;
    realtime req_time = 0.0;
    realtime req_edge = 0.0;
    int      req_cycle = 0;
    int      ack_cycle = 0;
    int  mgmt_fall_edge = 0;
    int  mgmt_rise_edge = 1 << 30;
    realtime mgmt_reset_seen = 0.0;
    logic m_ack, m_prev_ack = 1'b0;
    logic [31:0] m_rdata, m_prev_rdata;
    int  bundle_waits = 0;
    bit  traffic_busy = 1'b0;

    function automatic bit mgmt_acting(int k);
        return k >= mgmt_fall_edge + 2 && k <= mgmt_rise_edge + 1;
    endfunction

    task automatic mgmt_loop();
        forever begin
            @(negedge mgmt_clk);
            m_ack = reg_ack;
            m_rdata = reg_rdata;
            if (mgmt_acting(mcycle)) begin
                if (m_ack !== 1'b0)
                    fail($sformatf("reg_ack is %b in mgmt cycle %0d while the management reset acts", m_ack, mcycle));
            end else if (mcycle >= 2) begin
                if ($isunknown(m_ack))
                    fail("reg_ack is unknown");
                if (mgmt_rst_n && mcycle > mgmt_rise_edge + 1) begin
                    if (m_ack === 1'b1 && !m_prev_ack && !reg_req)
                        fail("reg_ack rose with no request");
                    if (m_ack === 1'b0 && m_prev_ack && reg_req)
                        fail("reg_ack fell while the request was still high");
                    if (m_ack === 1'b1 && m_prev_ack && !reg_we && m_rdata !== m_prev_rdata)
                        fail("reg_rdata changed while reg_ack was high");
                end
            end
            if (mgmt_acting(mcycle) || !mgmt_rst_n)
                mgmt_reset_seen = $realtime;
            m_prev_ack = m_ack === 1'b1;
            m_prev_rdata = m_rdata;
            @(posedge mgmt_clk);
            mcycle++;
            mgmt_edge_time = $realtime;
        end
    endtask

    task automatic host_step();
        @(posedge mgmt_clk);
        #(HOST_NS);
    endtask

    task automatic mgmt_reset_pulse(int length);
        @(posedge mgmt_clk);
        #(DRIVE_NS);
        mgmt_rst_n = 1'b0;
        mgmt_fall_edge = mcycle;
        mgmt_rise_edge = 1 << 30;
        repeat (length) @(posedge mgmt_clk);
        #(DRIVE_NS);
        mgmt_rst_n = 1'b1;
        mgmt_rise_edge = mcycle;
    endtask

    // One four-phase access. A management reset makes the host drop it and repeat it
    // in the first cycle after the reset ends.
    task automatic reg_access(bit we, bit [15:0] addr, bit [31:0] wdata, output bit [31:0] rdata,
                              input bit bundle_busy = 1'b0);
        int start, waited;
        realtime begun;
        bit aborted, done;
        done = 1'b0;
        while (!done) begin
            while (!mgmt_rst_n || mcycle < mgmt_rise_edge + 2 || m_ack !== 1'b0)
                host_step();
            reg_we = we;
            reg_addr = addr;
            reg_wdata = wdata;
            reg_req = 1'b1;
            req_time = $realtime;
            req_edge = mgmt_edge_time;
            req_cycle = cycle;
            start = mcycle;
            begun = $realtime;
            aborted = 1'b0;
            forever begin
                host_step();
                if (!mgmt_rst_n) begin
                    aborted = 1'b1;
                    break;
                end
                if (m_ack === 1'b1) begin
                    ack_cycle = cycle;
                    break;
                end
                if (mcycle - start > 4000) begin
                    fail($sformatf("no reg_ack for address %h after 4000 mgmt_clk cycles", addr));
                    $finish;
                end
            end
            if (aborted) begin
                reg_req = 1'b0;
                reg_we = mgmt_rng.next();
                reg_addr = mgmt_rng.next();
                reg_wdata = mgmt_rng.next();
                continue;
            end
            waited = mcycle - start;
            // the bound holds for a free memory with no reset near the access
            if (waited > ACK_LIMIT && !(bundle_busy && traffic_busy)
                    && core_reset_seen < begun - 200.0 && mgmt_reset_seen < begun - 200.0)
                fail($sformatf("reg_ack for address %h came %0d mgmt_clk cycles after the request", addr, waited));
            if (bundle_busy && traffic_busy && waited > ACK_LIMIT)
                bundle_waits++;
            rdata = m_rdata;
            reg_req = 1'b0;
            reg_we = mgmt_rng.next();
            reg_addr = mgmt_rng.next();
            reg_wdata = mgmt_rng.next();
            done = 1'b1;
            forever begin
                host_step();
                if (!mgmt_rst_n || m_ack === 1'b0)
                    break;
                if (mcycle - start > 4000) begin
                    fail("reg_ack stayed high after the request fell");
                    $finish;
                end
            end
        end
    endtask

    task automatic reg_write(bit [15:0] addr, bit [31:0] data);
        bit [31:0] unused;
        reg_access(1'b1, addr, data, unused, addr < 16'h2000);
        model.reg_write(addr, data);
        if (addr >= ADDR_SENT && addr <= ADDR_LIST_ERR)
            counter_loaded(addr - ADDR_SENT, data, cycle);
    endtask

    task automatic reg_read(bit [15:0] addr, output bit [31:0] data);
        reg_access(1'b0, addr, 32'd0, data, addr < 16'h2000);
    endtask

    task automatic check_read(bit [15:0] addr, bit [31:0] expected);
        bit [31:0] data;
        reg_read(addr, data);
        if (data !== expected)
            fail($sformatf("register %h read %h, expected %h", addr, data, expected));
    endtask

    task automatic check_model_read(bit [15:0] addr);
        check_read(addr, model.reg_read(addr));
    endtask

    // memory rows
    function automatic int commit_word(int kind);
        return kind == 0 ? 5 : kind == 1 ? 3 : 15;
    endfunction

    function automatic bit [15:0] row_addr(int kind, int row, int word);
        case (kind)
            0: return 16'(row * 8 + word);
            1: return 16'(16'h2000 + row * 4 + word);
            default: return 16'(16'h3000 + row * 16 + word);
        endcase
    endfunction

    task automatic load_row(int kind, int row, bit [511:0] value);
        for (int k = 0; k <= commit_word(kind); k++)
            reg_write(row_addr(kind, row, k), value[32 * k +: 32]);
    endtask

    task automatic check_row(int kind, int row);
        for (int k = 0; k <= commit_word(kind); k++)
            check_model_read(row_addr(kind, row, k));
    endtask

    // a commit while lists run: headers accepted around it may see the old or the new row
    task automatic load_row_live(int kind, int row, bit [511:0] value);
        for (int k = 0; k < commit_word(kind); k++)
            reg_write(row_addr(kind, row, k), value[32 * k +: 32]);
        pend_kind = kind;
        pend_row = row;
        pend_value = get_row(kind, row);
        for (int k = 0; k <= commit_word(kind); k++)
            pend_value[32 * k +: 32] = value[32 * k +: 32];
        pend_valid = 1'b1;
        repeat (20) @(posedge clk);
        reg_write(row_addr(kind, row, commit_word(kind)), value[32 * commit_word(kind) +: 32]);
        pend_valid = 1'b0;
    endtask

    task automatic check_counters();
        check_read(ADDR_SENT, exp_sent);
        check_read(ADDR_MALFORMED, exp_malformed);
        check_read(ADDR_LIST_ERR, exp_list_errors);
    endtask

    function automatic int events_before(int kind, int limit);
        int count;
        count = 0;
        foreach (event_kind[i])
            if (event_kind[i] == kind && event_edge[i] < limit)
                count++;
        return count;
    endfunction

    function automatic bit [31:0] expected_count(int kind);
        return counter_base[kind] + 32'(events_before(kind, 1 << 30));
    endfunction

    // A write whose access matches the port event at edge load_edge replaces that event and every
    // earlier one.
    function automatic void counter_loaded(int kind, bit [31:0] value, int load_edge);
        int kinds [$], edges [$];
        foreach (event_kind[i])
            if (event_kind[i] != kind || event_edge[i] > load_edge) begin
                kinds.push_back(event_kind[i]);
                edges.push_back(event_edge[i]);
            end
        event_kind = kinds;
        event_edge = edges;
        counter_base[kind] = value;
        case (kind)
            0: exp_sent = expected_count(0);
            1: exp_malformed = expected_count(1);
            default: exp_list_errors = expected_count(2);
        endcase
    endfunction

    // ------------------------------------------------------------------
    // lists, headers and traffic
    // ------------------------------------------------------------------

    int list_ptr [$];
    int list_len [$];
    int action_rows [$];
    int template_rows [$];
    int next_row = 16;

    function automatic bit [52:0] random_slot(int dest_words);
        int pick, opcode;
        pick = test_rng.below(100);
        opcode = pick < 14 ? OP_COPY : pick < 30 ? OP_ADD : pick < 40 ? OP_SUB : pick < 48 ? OP_AND
               : pick < 56 ? OP_OR : pick < 66 ? OP_XOR : pick < 74 ? OP_SHL : pick < 82 ? OP_SHR
               : pick < 93 ? OP_MSET : pick < 97 ? OP_NOP : test_rng.range(10, 15);
        return slot_field(opcode, test_rng.below(dest_words), test_rng.below(32), test_rng.below(4),
                          {test_rng.next(), test_rng.next()});
    endfunction

    function automatic bit [31:0] random_control(int length);
        int size;
        size = test_rng.chance(70) ? test_rng.below(12) : test_rng.below(64);
        return control_field(length, test_rng.below(4), template_rows[test_rng.below(template_rows.size())],
                             test_rng.below(32), size, test_rng.below(256));
    endfunction

    function automatic bit [191:0] random_bundle(bit [31:0] control, int dest_words);
        bit [52:0] slots [6];
        foreach (slots[i]) slots[i] = random_slot(dest_words);
        return make_bundle(n_slots, control, slots);
    endfunction

    // a list of random bundles; length_field 0 runs one bundle and 7 runs six
    task automatic add_random_list(int length_field, int dest_words = 32, int row = -1);
        int count;
        bit [31:0] control;
        count = length_field == 0 ? 1 : length_field == 7 ? 6 : length_field;
        if (row < 0) begin
            row = next_row;
            next_row += count;
        end
        for (int k = 0; k < count; k++) begin
            control = random_control(k == 0 ? length_field : test_rng.below(8));
            load_row(0, (row + k) % 1024, {320'd0, random_bundle(control, dest_words)});
        end
        list_ptr.push_back(row);
        list_len.push_back(count);
    endtask

    task automatic add_list(bit [191:0] bundles [$], int row = -1);
        if (row < 0) begin
            row = next_row;
            next_row += bundles.size();
        end
        foreach (bundles[k])
            load_row(0, (row + k) % 1024, {320'd0, bundles[k]});
        list_ptr.push_back(row);
        list_len.push_back(bundles.size());
    endtask

    // the speculative read of pointer+1 must find a loaded row
    task automatic pad_rows();
        load_row(0, next_row, {320'd0, random_bundle(control_field(1, 0, 0, 0, 0), 32)});
        next_row++;
    endtask

    task automatic add_action_rows(int count);
        for (int k = 0; k < count; k++) begin
            int row;
            row = test_rng.range(16, 1023);
            load_row(1, row, {384'd0, test_rng.wide()});
            action_rows.push_back(row);
        end
    endtask

    task automatic add_template_rows(int count);
        for (int k = 0; k < count; k++) begin
            int row;
            row = test_rng.below(256);
            load_row(2, row, test_rng.wide());
            template_rows.push_back(row);
        end
    endtask

    function automatic int random_length();
        int pick;
        pick = test_rng.below(100);
        return pick < 10 ? test_rng.below(14) : pick < 80 ? test_rng.range(14, 64) : 64;
    endfunction

    function automatic mae_packet make_header(int length, int list, int action_row, int idle = 0, int between = 0);
        mae_packet p;
        bit [19:0] user;
        p = new();
        p.id = packet_ids++;
        user = {10'(action_row), 10'(list_ptr[list])};
        p.add_beat(test_rng.wide(), length == 64 ? '1 : (64'd1 << length) - 64'd1, user, 1'b0, idle);
        p.add_beat(test_rng.wide(), {test_rng.next(), test_rng.next()}, test_rng.chance(50) ? user : 20'(test_rng.next()),
                   1'b1, between);
        p.classify();
        return p;
    endfunction

    function automatic mae_packet random_header(int idle = 0, int between = 0);
        return make_header(random_length(), test_rng.below(list_ptr.size()),
                           action_rows[test_rng.below(action_rows.size())], idle, between);
    endfunction

    task automatic wait_clk(int count);
        repeat (count) @(posedge clk);
    endtask

    // wait until every header has left, then check that nothing more comes out
    task automatic drain(int limit = 20000);
        int waited;
        waited = 0;
        out_stall = 1'b0;
        while (src_q.size() != 0 || src_cur != null || exp_q.size() != 0 || out_beat != 0) begin
            @(posedge clk);
            waited++;
            if (waited > limit) begin
                fail($sformatf("%0d headers still expected after %0d cycles", exp_q.size() + src_q.size(), limit));
                $finish;
            end
        end
        out_ready_percent = 100;
        wait_clk(40);
    endtask

    task automatic send(mae_packet p, bit interval = 1'b0);
        p.check_interval = interval;
        src_q.push_back(p);
    endtask

    task automatic setup(int lists, int length_low, int length_high, int actions, int templates);
        add_action_rows(actions);
        add_template_rows(templates);
        for (int k = 0; k < lists; k++)
            add_random_list(test_rng.range(length_low, length_high));
        pad_rows();
    endtask

    // latency of every header, and with the output always ready the interval between
    // consecutive first beats of back-to-back headers
    task automatic check_timing(bit exact_rate);
        int interval, expected, latency, minimum;
        for (int k = 0; k < done_q.size(); k++) begin
            latency = done_q[k].out_edge - done_q[k].first_edge;
            minimum = done_q[k].last_edge - done_q[k].first_edge + done_q[k].bundles + 6;
            if (latency < minimum)
                fail($sformatf("header %0d took %0d cycles, under the pipeline's %0d", done_q[k].id, latency, minimum));
            if (exact_rate && latency > 15)
                fail($sformatf("header %0d took %0d cycles, over 15", done_q[k].id, latency));
            if (k > 0 && exact_rate && done_q[k].check_interval) begin
                interval = done_q[k].first_edge - done_q[k - 1].first_edge;
                expected = done_q[k - 1].bundles < 3 ? 3 : done_q[k - 1].bundles;
                if (interval != expected)
                    fail($sformatf("header %0d came %0d cycles after one of %0d bundles, not %0d",
                                   done_q[k].id, interval, done_q[k - 1].bundles, expected));
            end
        end
    endtask

    // ------------------------------------------------------------------
    // runs
    // ------------------------------------------------------------------

    task automatic run_workload();
        int count;
        real mpps;
        check_exact_latency = 1'b1;
        setup(8, 6, 6, 8, 4);
        count = 600;
        done_q.delete();
        $display("FIGURE traffic_start_ns %0d", $time);
        for (int k = 0; k < count; k++)
            send(random_header(), k > 0);
        drain();
        $display("FIGURE traffic_end_ns %0d", $time);
        check_timing(1'b1);
        mpps = (out_headers - 1) * 1000.0 / ((last_out_edge - first_out_edge) * period_ns);
        $display("FIGURE mpps %0.2f", mpps);
        $display("FIGURE latency_cycles %0d", worst_latency);
        if (mpps < 148.8)
            fail($sformatf("%0.2f Mpps is under 148.8", mpps));
        if (worst_latency > 15)
            fail($sformatf("worst latency %0d cycles is over 15", worst_latency));
        if (out_headers != count)
            fail($sformatf("%0d headers left, %0d went in", out_headers, count));
        check_counters();
    endtask

    task automatic run_random();
        setup(14, 0, 7, 10, 4);
        add_scratch_lists();
        pad_rows();
        for (int k = 0; k < 260; k++) begin
            if (k % 40 == 0)
                out_ready_percent = test_rng.range(20, 100);
            send(random_header(test_rng.chance(30) ? test_rng.below(6) : 0,
                               test_rng.chance(30) ? test_rng.range(1, 5) : 0));
        end
        drain();
        check_timing(1'b0);
        check_counters();
    endtask

    task automatic run_short();
        int first [$];
        setup(0, 1, 1, 6, 3);
        for (int n = 1; n <= 6; n++)
            for (int k = 0; k < 2; k++)
                add_random_list(n);
        pad_rows();
        done_q.delete();
        // phases of one to three, of four, of five, then any mix, back to back
        for (int k = 0; k < 60; k++)
            send(make_header(random_length(), test_rng.below(6), action_rows[test_rng.below(6)]), k > 0);
        for (int k = 0; k < 30; k++)
            send(make_header(random_length(), 6 + test_rng.below(2), action_rows[test_rng.below(6)]), 1'b1);
        for (int k = 0; k < 30; k++)
            send(make_header(random_length(), 8 + test_rng.below(2), action_rows[test_rng.below(6)]), 1'b1);
        for (int k = 0; k < 80; k++)
            send(make_header(random_length(), test_rng.below(12), action_rows[test_rng.below(6)]), 1'b1);
        drain();
        check_timing(1'b1);
        check_counters();
    endtask

    task automatic run_stalls();
        int ready_cycles, stall_cycles, long_lists;
        setup(10, 1, 6, 6, 3);
        // full 128-byte outputs, so that every word of a header held in the skid buffer carries data
        long_lists = list_ptr.size();
        for (int k = 0; k < 3; k++)
            add_long_push_list(test_rng.range(1, 6));
        pad_rows();
        for (int k = 0; k < 240; k++)
            if (test_rng.chance(35))
                send(make_header(test_rng.range(60, 64), long_lists + test_rng.below(3),
                                 action_rows[test_rng.below(action_rows.size())]));
            else
                send(random_header(test_rng.chance(10) ? test_rng.below(3) : 0, 0));
        for (int phase = 0; phase < 6 && src_q.size() != 0; phase++) begin
            ready_cycles = test_rng.range(30, 120);
            stall_cycles = test_rng.range(150, 400);
            out_ready_percent = phase % 2 ? 100 : 60;
            out_stall = 1'b0;
            wait_clk(ready_cycles);
            out_stall = 1'b1;
            wait_clk(stall_cycles);
            // six credits: exactly six headers wait inside, none in the receiver
            if (src_q.size() != 0 && headers_started - headers_finished != 6)
                fail($sformatf("%0d headers inside after a stall of %0d cycles, not 6",
                               headers_started - headers_finished, stall_cycles));
        end
        out_stall = 1'b0;
        drain();
        check_timing(1'b0);
        check_counters();
    endtask

    function automatic bit [191:0] bundle_of(bit [31:0] control, bit [52:0] s0, bit [52:0] s1 = '0,
                                             bit [52:0] s2 = '0, bit [52:0] s3 = '0, bit [52:0] s4 = '0,
                                             bit [52:0] s5 = '0);
        bit [52:0] slots [6];
        slots[0] = s0;
        slots[1] = s1;
        slots[2] = s2;
        slots[3] = s3;
        slots[4] = s4;
        slots[5] = s5;
        return make_bundle(n_slots, control, slots);
    endfunction

    // immediate operands: bsel 2 zero-extends, 3 sign-extends
    function automatic bit [52:0] imm_slot(int opcode, int dest, int a, bit [36:0] value, bit signed_imm = 0);
        return slot_field(opcode, dest, a, signed_imm ? 3 : 2, value);
    endfunction

    function automatic bit [52:0] word_slot(int opcode, int dest, int a, int b_word);
        return slot_field(opcode, dest, a, 0, 37'(b_word));
    endfunction

    function automatic bit [52:0] action_slot(int opcode, int dest, int a, int b_word);
        return slot_field(opcode, dest, a, 1, 37'(b_word) | {test_rng.next(), 2'b00});
    endfunction

    // Bundles that write scratch words alternate with bundles that copy them into the header,
    // so that each slot's result in each scratch word reaches the output in one of the lists.
    task automatic add_scratch_lists();
        bit [191:0] list [$];
        bit [52:0] slots [6];
        int scratch [6];
        for (int g = 0; g < 6; g++) begin
            list = {};
            for (int phase = 0; phase < 3; phase++) begin
                foreach (slots[i]) begin
                    scratch[i] = 16 + (3 * g + phase + 5 * i) % 16;
                    slots[i] = random_slot(32);
                    slots[i][8:4] = 5'(scratch[i]);
                end
                list.push_back(make_bundle(n_slots, random_control(phase == 0 ? 6 : test_rng.below(8)), slots));
                foreach (slots[i])
                    slots[i] = word_slot(OP_COPY, (phase * n_slots + i) % 16, 0, scratch[i]);
                list.push_back(make_bundle(n_slots, random_control(test_rng.below(8)), slots));
            end
            add_list(list);
        end
    endtask

    // Each slot XORs one word after another into its own header word, from word 15 down, taking
    // it as operand B and then as A, so that over the 13 lists every slot reads every vector word
    // as either operand. The head bundle fills the scratch words that the list reads.
    task automatic add_operand_lists();
        bit [191:0] list [$];
        bit [52:0] slots [6];
        int step, word, own, a;
        for (int g = 0; g < 13; g++) begin
            list = {};
            foreach (slots[i]) begin
                a = test_rng.below(16);
                slots[i] = word_slot(OP_XOR, 16 + (5 * g / 2 + i) % 16, a, (a + test_rng.range(1, 15)) % 16);
            end
            list.push_back(make_bundle(n_slots, control_field(6, 0, 0, 0, 0), slots));
            for (int k = 0; k < 5; k++) begin
                step = 5 * g + k;
                word = (step / 2) % 32;
                foreach (slots[i]) begin
                    own = 15 - i;
                    if (word == own)
                        slots[i] = word_slot(OP_ADD, own, own, own);
                    else if (step % 2 == 0)
                        slots[i] = word_slot(OP_XOR, own, own, word);
                    else
                        slots[i] = word_slot(OP_XOR, own, word, own);
                end
                list.push_back(make_bundle(n_slots, control_field(0, 0, 0, 0, 0), slots));
            end
            add_list(list);
        end
    endtask

    // lists whose last bundle pushes 64 bytes, so that a long header fills all 128 output bytes
    task automatic add_long_push_list(int count);
        bit [191:0] list [$];
        bit [31:0] control;
        for (int k = 0; k < count; k++) begin
            control = random_control(k == 0 ? count : test_rng.below(8));
            if (k == count - 1) begin
                control[4:3] = 2'(RA_PUSH);
                control[23:18] = 6'(test_rng.range(32, 63));
            end
            list.push_back(random_bundle(control, 32));
        end
        add_list(list);
    endtask

    task automatic run_conflicts();
        bit [191:0] list [$];
        int last, operand_lists;
        add_action_rows(4);
        add_template_rows(2);
        last = n_slots - 1;

        // every slot writes word 3; the highest slot wins
        list = {};
        list.push_back(bundle_of(control_field(1, 0, 0, 0, 0),
                                 imm_slot(OP_COPY, 3, 0, 37'h111), imm_slot(OP_COPY, 3, 0, 37'h222),
                                 imm_slot(OP_COPY, 3, 0, 37'h333), imm_slot(OP_COPY, 3, 0, 37'h444),
                                 imm_slot(OP_COPY, 3, 0, 37'h555), imm_slot(OP_COPY, 3, 0, 37'h666)));
        add_list(list);
        // swap of words 1 and 2 and a read of a word that a lower slot writes: old values
        list = {};
        list.push_back(bundle_of(control_field(2, 0, 0, 0, 0),
                                 word_slot(OP_COPY, 1, 0, 2), word_slot(OP_COPY, 2, 0, 1),
                                 word_slot(OP_ADD, 4, 1, 2)));
        list.push_back(bundle_of(control_field(0, 0, 0, 0, 0),
                                 imm_slot(OP_ADD, 5, 5, 37'h1), word_slot(OP_SUB, 6, 5, 1),
                                 word_slot(OP_XOR, 5, 6, 5)));
        add_list(list);
        // forwarding: each bundle uses the previous one's result with no bubble
        list = {};
        for (int k = 0; k < 6; k++)
            list.push_back(bundle_of(control_field(6, 0, 0, 0, 0),
                                     imm_slot(OP_ADD, 0, 0, 37'(k + 1)), word_slot(OP_ADD, 1, 1, 0),
                                     word_slot(OP_XOR, 2, 2, 1), word_slot(OP_SHL, 3, 1, 0)));
        add_list(list);
        // scratch: word 20 computed in bundle 0, word 21 from it and an action word, copied into word 5
        list = {};
        list.push_back(bundle_of(control_field(4, 0, 0, 0, 0),
                                 word_slot(OP_XOR, 20, 1, 2), imm_slot(OP_OR, 31, 31, 37'h1FFFFFFFFF, 1)));
        list.push_back(bundle_of(control_field(0, 0, 0, 0, 0),
                                 action_slot(OP_ADD, 21, 20, 2), imm_slot(OP_SHR, 30, 31, 37'd4)));
        list.push_back(bundle_of(control_field(0, 0, 0, 0, 0),
                                 word_slot(OP_COPY, 5, 0, 21), word_slot(OP_COPY, 6, 0, 30)));
        list.push_back(bundle_of(control_field(0, 1, template_rows[0], 2, 3),
                                 imm_slot(OP_MSET, 7, 5'b01010, 37'h12345678), word_slot(OP_COPY, 8, 0, 31)));
        add_list(list);
        // zeroing at load: scratch and unused header bytes copied into the header before any write
        list = {};
        list.push_back(bundle_of(control_field(2, 0, 0, 0, 0),
                                 word_slot(OP_COPY, 0, 0, 25), word_slot(OP_COPY, 1, 0, 12),
                                 word_slot(OP_OR, 2, 2, 15), word_slot(OP_COPY, 3, 0, 16)));
        list.push_back(bundle_of(control_field(0, 2, 0, 1, 2),
                                 word_slot(OP_COPY, 25, 0, 0), word_slot(OP_COPY, 12, 0, 1),
                                 imm_slot(OP_COPY, 15, 0, 37'h0BADBEEF)));
        add_list(list);
        // opcodes 10 to 15, shifts by B[4:0], sign extension and masked sets in every slot
        list = {};
        list.push_back(bundle_of(control_field(3, 0, 0, 0, 0),
                                 imm_slot(10, 0, 0, 37'h5), imm_slot(15, 1, 1, 37'h7),
                                 imm_slot(OP_SHL, 2, 2, 37'h23), imm_slot(OP_SHR, 3, 3, 37'h3F),
                                 imm_slot(OP_MSET, 4, 5'b10001, 37'h1FFFFFFFFF, 1), imm_slot(OP_SUB, 5, 5, 37'h1000000, 1)));
        list.push_back(bundle_of(control_field(0, 0, 0, 0, 0),
                                 imm_slot(OP_MSET, 6, 5'b00110, 37'hAABBCCDD), action_slot(OP_AND, 7, 7, 0),
                                 action_slot(OP_OR, 8, 8, 1), action_slot(OP_COPY, 9, 0, 3),
                                 imm_slot(OP_ADD, 10, 10, 37'h1FFFFFFFF0, 1), imm_slot(12, 11, 0, 37'h1)));
        list.push_back(bundle_of(control_field(0, 0, 0, 0, 0),
                                 word_slot(OP_SHL, 12, 13, 14), word_slot(OP_SHR, 13, 14, 12),
                                 word_slot(OP_MSET, 14, 5'b11111, 3), imm_slot(OP_NOP, 15, 15, 37'h1)));
        add_list(list);
        // random lists whose slots crowd onto four words
        for (int k = 0; k < 4; k++)
            add_random_list(test_rng.range(3, 6), 4);
        for (int k = 0; k < 2; k++)
            add_random_list(6, 24);
        operand_lists = list_ptr.size();
        add_operand_lists();
        pad_rows();

        for (int k = 0; k < 220; k++) begin
            if (k == 120)
                out_ready_percent = 70;
            send(make_header(random_length(), k < list_ptr.size() ? k : test_rng.below(list_ptr.size()),
                             action_rows[test_rng.below(action_rows.size())],
                             k > 120 && test_rng.chance(20) ? test_rng.below(3) : 0, 0));
        end
        // full headers, so that every accumulating word leaves
        for (int k = 0; k < 39; k++)
            send(make_header(64, operand_lists + k % 13, action_rows[test_rng.below(action_rows.size())]));
        drain();
        check_timing(1'b0);
        check_counters();
    endtask

    task automatic run_realign();
        int offsets [4] = '{0, 1, 9, 31};
        int sizes [6] = '{0, 1, 7, 32, 33, 63};
        int lengths [14] = '{0, 1, 2, 3, 4, 19, 20, 21, 32, 33, 62, 63, 64, 64};
        bit [191:0] list [$];
        int sweep_lists;
        add_action_rows(2);
        add_template_rows(4);
        for (int mode = 1; mode <= 2; mode++)
            foreach (offsets[o])
                foreach (sizes[s]) begin
                    list = {};
                    list.push_back(bundle_of(control_field(1, mode, template_rows[(o + s) % 4], offsets[o], sizes[s]),
                                             imm_slot(OP_ADD, 0, 0, 37'h1), word_slot(OP_COPY, 17, 0, 1)));
                    add_list(list);
                end
        for (int mode = 0; mode < 4; mode += 3) begin
            list = {};
            list.push_back(bundle_of(control_field(1, mode, template_rows[0], 5, 9), imm_slot(OP_XOR, 15, 15, 37'h5A)));
            add_list(list);
        end
        // a two-bundle list whose realign fields come from its last bundle only
        list = {};
        list.push_back(bundle_of(control_field(2, 1, template_rows[1], 0, 32), imm_slot(OP_ADD, 1, 1, 37'h3)));
        list.push_back(bundle_of(control_field(0, 2, template_rows[2], 3, 5), imm_slot(OP_ADD, 2, 2, 37'h3)));
        add_list(list);
        // push and pop of one and of two units at every offset, so that each unit of the merge
        // takes the template while the tail would hold header bytes
        sweep_lists = list_ptr.size();
        for (int mode = 1; mode <= 2; mode++)
            for (int size = 1; size <= 2; size++)
                for (int offset = 0; offset < 32; offset++) begin
                    list = {};
                    list.push_back(bundle_of(control_field(1, mode, template_rows[offset % 4], offset, size),
                                             imm_slot(OP_XOR, offset % 16, offset % 16, 37'h3C)));
                    add_list(list);
                end
        pad_rows();

        for (int l = 0; l < sweep_lists; l++)
            for (int k = 0; k < 5; k++)
                send(make_header(lengths[test_rng.below(14)], l, action_rows[0],
                                 test_rng.chance(10) ? 1 : 0, test_rng.chance(10) ? 2 : 0));
        for (int l = sweep_lists; l < list_ptr.size(); l++) begin
            send(make_header(64, l, action_rows[1]));
            send(make_header(lengths[test_rng.below(14)], l, action_rows[1]));
        end
        out_ready_percent = 85;
        drain();
        check_timing(1'b0);
        check_counters();
    endtask

    function automatic mae_packet malformed_packet(int kind, int list);
        mae_packet p;
        bit [19:0] user;
        int beats;
        p = new();
        p.id = packet_ids++;
        user = {10'(action_rows[test_rng.below(action_rows.size())]), 10'(list_ptr[list])};
        case (kind)
            0: p.add_beat(test_rng.wide(), '1, user, 1'b1, test_rng.below(3));
            1: begin
                beats = test_rng.range(3, 5);
                for (int k = 0; k < beats; k++)
                    p.add_beat(test_rng.wide(), k == 0 ? 64'hFFFF : test_rng.next(), k == 0 ? user : 20'(test_rng.next()),
                               k == beats - 1, test_rng.chance(20) ? 1 : 0);
            end
            default: begin
                bit [63:0] keep;
                int length;
                // a hole in the run of ones, a run that starts at bit 1, a stray one
                // at bit 63, or random bits
                length = test_rng.range(2, 62);
                keep = (64'd1 << length) - 64'd1;
                case (test_rng.below(4))
                    0: keep[test_rng.below(length - 1)] = 1'b0;
                    1: keep = keep << 1;
                    2: keep[63] = 1'b1;
                    default: keep = {test_rng.next(), test_rng.next()};
                endcase
                if (keep_contiguous(keep))
                    keep = 64'h0000_0000_0000_0F0F;
                p.add_beat(test_rng.wide(), keep, user, 1'b0, 0);
                p.add_beat(test_rng.wide(), '1, user, 1'b1, test_rng.below(2));
            end
        endcase
        p.classify();
        if (!p.malformed)
            fail("the bench built a malformed packet that is well formed");
        return p;
    endfunction

    task automatic run_malformed();
        bit [191:0] list [$];
        setup(4, 1, 6, 4, 2);
        add_random_list(0);
        add_random_list(7);
        add_random_list(0);
        pad_rows();
        // lists that wrap from row 1,023 to row 0, two of them starting inside the first
        add_random_list(7, 32, 1020);
        for (int row = 2; row < 6; row++)
            load_row(0, row, {320'd0, random_bundle(random_control(test_rng.below(8)), 32)});
        list_ptr.push_back(1022);
        list_len.push_back(0);
        list_ptr.push_back(1023);
        list_len.push_back(0);

        for (int k = 0; k < 40; k++)
            send(random_header());
        for (int k = 0; k < 150; k++)
            if (test_rng.chance(35))
                send(malformed_packet(test_rng.below(3), test_rng.below(list_ptr.size())));
            else
                send(random_header(test_rng.chance(20) ? 2 : 0, test_rng.chance(20) ? 1 : 0));
        out_ready_percent = 80;
        drain();
        check_timing(1'b0);
        check_counters();
        // the counters count on after a read
        for (int k = 0; k < 10; k++)
            send(malformed_packet(k % 3, 0));
        drain();
        check_counters();
    endtask

    bit [15:0] reserved_addresses [8] = '{16'h4007, 16'h4006, 16'h40FF, 16'h4800, 16'h5000, 16'h7FFF, 16'h8000, 16'hFFFF};

    task automatic run_registers();
        bit [31:0] value;
        bit [511:0] row_value;
        int row, action_row;
        check_read(ADDR_ID, MAE_ID);
        check_read(ADDR_N_SLOTS, n_slots);
        check_read(ADDR_REVISION, MAE_REVISION);
        // reserved and read-only addresses
        foreach (reserved_addresses[k]) begin
            reg_write(reserved_addresses[k], test_rng.next());
            check_read(reserved_addresses[k], 32'd0);
        end
        reg_write(ADDR_ID, 32'h0);
        reg_write(ADDR_N_SLOTS, 32'h7);
        reg_write(ADDR_REVISION, 32'h0);
        reg_write(ADDR_SENT, 32'h1234);
        check_read(ADDR_ID, MAE_ID);
        check_read(ADDR_N_SLOTS, n_slots);
        check_read(ADDR_REVISION, MAE_REVISION);
        check_counters();

        setup(10, 1, 4, 6, 4);
        foreach (list_ptr[k])
            for (int j = 0; j < list_len[k]; j++)
                check_row(0, list_ptr[k] + j);
        foreach (action_rows[k])
            check_row(1, action_rows[k]);
        foreach (template_rows[k])
            check_row(2, template_rows[k]);

        // reserved bundle words read 0 and ignore writes
        row = list_ptr[0];
        reg_write(row_addr(0, row, 6), test_rng.next());
        reg_write(row_addr(0, row, 7), test_rng.next());
        for (int j = 0; j < 8; j++)
            check_model_read(row_addr(0, row, j));

        // one staging buffer: an action commit takes the words that bundle writes staged
        for (int k = 0; k < 5; k++)
            reg_write(row_addr(0, next_row, k), test_rng.next());
        reg_write(row_addr(1, action_rows[1], 3), test_rng.next());
        check_row(1, action_rows[1]);
        // a commit alone commits what staging holds
        reg_write(row_addr(2, template_rows[1], 15), test_rng.next());
        check_row(2, template_rows[1]);

        // rows at one address in all four banks, written upwards and then downwards
        row = test_rng.range(next_row + 8, 255);
        action_row = test_rng.below(256);
        for (int pass = 0; pass < 2; pass++) begin
            for (int k = 0; k < 4; k++) begin
                int bank;
                bank = pass == 0 ? k : 3 - k;
                row_value = test_rng.wide();
                load_row(0, row + 256 * bank, {320'd0, row_value[191:0]});
                load_row(1, action_row + 256 * bank, {384'd0, row_value[511:384]});
            end
            for (int bank = 0; bank < 4; bank++) begin
                check_row(0, row + 256 * bank);
                check_row(1, action_row + 256 * bank);
            end
        end

        // commits and read-backs while lists run
        traffic_busy = 1'b1;
        for (int k = 0; k < 300; k++)
            send(random_header(test_rng.chance(40) ? test_rng.below(8) : 0, test_rng.chance(20) ? 1 : 0));
        out_ready_percent = 80;
        for (int k = 0; k < 10 && src_q.size() > 30; k++) begin
            int pick;
            pick = test_rng.below(list_ptr.size());
            row = list_ptr[pick] + test_rng.below(list_len[pick]);
            // keep the head's length field so that the list-length count stays exact
            row_value = {320'd0, random_bundle(random_control(model.bundle_mem[row][2:0]), 32)};
            load_row_live(0, row, row_value);
            check_row(0, row);
            load_row_live(1, action_rows[test_rng.below(action_rows.size())], {384'd0, test_rng.wide()});
            load_row_live(2, template_rows[test_rng.below(template_rows.size())], test_rng.wide());
            check_row(2, template_rows[test_rng.below(template_rows.size())]);
            check_row(1, action_rows[test_rng.below(action_rows.size())]);
        end
        drain();
        traffic_busy = 1'b0;
        check_counters();
    endtask

    task automatic core_reset_now(int length = 4);
        core_reset_request = length;
        wait (rst_n == 1'b0);
        wait (rst_n == 1'b1);
        wait_clk(2);
    endtask

    // The specification's minimum reset length counts on one acting edge, so a pin low for one
    // cycle must leave the core as a full reset does. It comes right after a beat of a six-bundle
    // header, while the issue spacing is at its highest, and what follows must keep exact edges.
    task automatic single_edge_resets();
        mae_packet lone, next;
        int list, rise;
        add_random_list(6);
        pad_rows();
        list = list_ptr.size() - 1;
        out_ready_percent = 100;
        core_reset_length = 1;
        for (int k = 0; k < 12; k++) begin
            send(make_header(random_length(), list, action_rows[test_rng.below(action_rows.size())]));
            arm_delay = k / 4;
            arm_event = k % 4;
            wait (rst_n == 1'b0);
            wait (rst_n == 1'b1);
            arm_event = -1;
            rise = core_rise_edge;
            wait_clk(2);

            lone = new();
            lone.id = packet_ids++;
            lone.add_beat(test_rng.wide(), '1, {10'(action_rows[0]), 10'(list_ptr[list])}, 1'b1);
            lone.classify();
            next = make_header(random_length(), list, action_rows[test_rng.below(action_rows.size())]);
            send(lone);
            send(next);
            drain();

            // TREADY opens at the first edge after the reset stops acting, and an error header
            // takes the timing of a one-bundle list
            if (lone.first_edge != rise + 4)
                fail($sformatf("one-beat packet after a single-edge reset moved at edge %0d, not %0d",
                               lone.first_edge, rise + 4));
            if (lone.out_edge != lone.last_edge + 7)
                fail($sformatf("error header after a single-edge reset left %0d cycles after its packet, not 7",
                               lone.out_edge - lone.last_edge));
            if (next.first_edge != lone.last_edge + 2)
                fail($sformatf("header after the one-beat packet moved %0d cycles after it, not 2",
                               next.first_edge - lone.last_edge));
            if (next.out_edge != next.first_edge + 13)
                fail($sformatf("six-bundle header after a single-edge reset left %0d cycles after its first beat, not 13",
                               next.out_edge - next.first_edge));
        end
        core_reset_length = 4;
    endtask

    task automatic run_core_reset();
        bit [31:0] data;
        bit [191:0] bundle;
        int row;
        setup(8, 1, 6, 4, 3);
        for (int k = 0; k < 4; k++)
            load_row(1, k, {384'd0, test_rng.wide()});
        check_counters();

        // resets at each beat of an input and an output header, and mid-traffic
        for (int k = 0; k < 24; k++) begin
            for (int j = 0; j < 12; j++)
                send(random_header(test_rng.chance(30) ? 1 : 0, test_rng.chance(30) ? 1 : 0));
            out_ready_percent = test_rng.chance(50) ? 100 : 60;
            arm_delay = test_rng.below(3);
            arm_event = k % 5 == 4 ? -1 : k % 5;
            if (arm_event < 0)
                core_reset_at = cycle + test_rng.range(3, 30);
            wait (rst_n == 1'b0);
            wait (rst_n == 1'b1);
            arm_event = -1;
            // a header in the first cycle after the reset ends
            drain();
            check_counters();
        end
        single_edge_resets();
        check_counters();

        // staged words survive a core reset
        row = next_row;
        bundle = random_bundle(control_field(1, 0, 0, 0, 0), 32);
        for (int k = 0; k < 5; k++)
            reg_write(row_addr(0, row, k), bundle[32 * k +: 32]);
        core_reset_now();
        reg_write(row_addr(0, row, 5), bundle[160 +: 32]);
        check_row(0, row);

        // a core reset in each cycle of a register transfer, then a header and an access
        // as soon as it ends
        // action rows 0 to 3 are kept apart from the traffic's rows
        for (int step = 0; step < 64; step++) begin
            row = step % 4;
            for (int k = 0; k < 3; k++)
                reg_write(row_addr(1, row, k), test_rng.next());
            send(random_header());
            fork
                if (step % 2 == 0)
                    reg_write(row_addr(1, row, 3), test_rng.next());
                else
                    check_model_read(row_addr(1, row, test_rng.below(4)));
                begin
                    wait (reg_req == 1'b1);
                    repeat (step / 2) @(posedge clk);
                    core_reset_request = 4;
                end
            join
            send(random_header());
            wait (core_reset_request == 0 && rst_n == 1'b1);
            check_row(1, row);
            drain();
        end
        check_counters();
    endtask

    task automatic run_mgmt_reset();
        bit [31:0] data;
        int row;
        setup(6, 1, 6, 4, 2);
        for (int k = 0; k < 4; k++)
            load_row(1, k, {384'd0, test_rng.wide()});
        // traffic keeps flowing through management resets
        for (int k = 0; k < 120; k++)
            send(random_header(test_rng.chance(30) ? test_rng.below(20) : 0, 0));
        out_ready_percent = 90;

        // a management reset in each cycle of a transfer, alone and with a core reset
        for (int delay = 0; delay < 14; delay++)
            for (int kind = 0; kind < 3; kind++) begin
                bit both;
                both = (delay % 3) == 2;
                row = (delay + kind) % 4;
                if (kind == 1)
                    for (int k = 0; k < 3; k++)
                        reg_write(row_addr(1, row, k), test_rng.next());
                fork
                    begin
                        case (kind)
                            0: reg_write(row_addr(1, row, test_rng.below(3)), test_rng.next());
                            1: reg_write(row_addr(1, row, 3), test_rng.next());
                            default: check_model_read(row_addr(1, row, test_rng.below(4)));
                        endcase
                    end
                    begin
                        wait (reg_req == 1'b1);
                        repeat (delay) @(posedge mgmt_clk);
                        if (both)
                            core_reset_request = 4;
                        mgmt_reset_pulse(8);
                    end
                join
                // an access in the first cycle after the reset ends
                check_row(1, row);
                wait (rst_n == 1'b1 && core_reset_request == 0);
            end
        // a management reset with no access in progress
        mgmt_reset_pulse(8);
        check_read(ADDR_ID, MAE_ID);
        drain();
        check_counters();
    endtask

    // ------------------------------------------------------------------
    // status counters of release 1.1
    // ------------------------------------------------------------------

    localparam real EDGE_MARGIN_NS = 0.05;
    localparam int  CANDIDATES = 4;

    string counter_names [3] = '{"headers-sent", "malformed", "list-length"};
    int    list_one, list_three, list_zero;

    // The specification fixes the access edge from the clk edge at which the core's synchronizer
    // first shows the request level, but not the mgmt_clk edge at which that level rises after
    // reg_req. Candidate 0 takes reg_req itself, candidate j the j-th mgmt_clk edge after it. For
    // each candidate, every read during the calibration narrows the offset from the candidate's
    // first clk edge to the port event that the access just leaves out, and exactly one candidate
    // must fit every read. Where the core period makes two candidates lie a whole number of
    // clk periods apart to within the edge margin (mgmt_clk edges 1 and 2 at 1,000 ps), no
    // read whose candidates are clear can tell them apart. Such candidates count as one access
    // edge only if each fits every read exactly and they gave the same access edge on every
    // read in which they were clear; then a request has a clear access edge only where all of
    // them are clear and give the same one.
    int window_low [3][CANDIDATES];
    int window_high [3][CANDIDATES];
    bit calibrated = 1'b0;
    int access_candidate = -1;
    int access_offset [3];
    bit access_equal [CANDIDATES];
    // each calibration read: its counter, and each candidate's first clk edge, -1 where it is
    // not clear
    int calibration_kind [$];
    int calibration_first [$];

    function automatic realtime clk_edge(int n);
        realtime period;
        period = edge_time[cycle % EDGE_RING] - edge_time[(cycle - 1) % EDGE_RING];
        if (n <= cycle)
            return edge_time[n % EDGE_RING];
        return edge_time[cycle % EDGE_RING] + (n - cycle) * period;
    endfunction

    function automatic int first_edge_after(realtime t);
        int n;
        n = cycle;
        while (n > 1 && clk_edge(n - 1) > t)
            n--;
        while (clk_edge(n) <= t)
            n++;
        return n;
    endfunction

    // The distances are taken in whole ps, so that a time exactly at the margin is judged alike
    // whether its clk edges are recorded or predicted.
    function automatic bit near_clk_edge(realtime t);
        int n;
        n = first_edge_after(t);
        return $rtoi((clk_edge(n) - t) * 1000.0 + 0.5) < $rtoi(EDGE_MARGIN_NS * 1000.0 + 0.5)
            || $rtoi((t - clk_edge(n - 1)) * 1000.0 + 0.5) < $rtoi(EDGE_MARGIN_NS * 1000.0 + 0.5);
    endfunction

    function automatic realtime mgmt_edge_after(realtime t);
        return mgmt_edge_from(t, 1);
    endfunction

    function automatic realtime candidate_time(int j, realtime raised, realtime launch);
        return j == 0 ? raised : mgmt_edge_from(launch, j);
    endfunction

    // the port event edge whose count meets the access of a request raised just after launch
    function automatic int access_event_edge(int kind, realtime raised, realtime launch);
        return first_edge_after(candidate_time(access_candidate, raised, launch)) + access_offset[kind];
    endfunction

    function automatic bit access_clear(realtime raised, realtime launch);
        if (near_clk_edge(candidate_time(access_candidate, raised, launch)))
            return 1'b0;
        for (int j = 0; j < CANDIDATES; j++)
            if (access_equal[j] && j != access_candidate) begin
                if (near_clk_edge(candidate_time(j, raised, launch)))
                    return 1'b0;
                for (int k = 0; k < 3; k++)
                    if (first_edge_after(candidate_time(j, raised, launch)) + window_low[k][j]
                            != access_event_edge(k, raised, launch))
                        return 1'b0;
            end
        return 1'b1;
    endfunction

    function automatic void narrow(int kind, int count);
        int edges [$];
        int low, high, first;
        foreach (event_kind[i])
            if (event_kind[i] == kind)
                edges.push_back(event_edge[i]);
        low = count == 0 ? req_cycle - 100 : edges[count - 1] + 1;
        high = count < edges.size() && edges[count] < ack_cycle ? edges[count] : ack_cycle;
        calibration_kind.push_back(kind);
        for (int j = 0; j < CANDIDATES; j++) begin
            if (near_clk_edge(candidate_time(j, req_time, req_edge))) begin
                calibration_first.push_back(-1);
                continue;
            end
            first = first_edge_after(candidate_time(j, req_time, req_edge));
            calibration_first.push_back(first);
            if (low - first > window_low[kind][j])
                window_low[kind][j] = low - first;
            if (high - first < window_high[kind][j])
                window_high[kind][j] = high - first;
        end
    endfunction

    // the one candidate that fits every read of the given counters exactly, -1 if none fits,
    // -2 while more than one fits or the fit is not yet exact; with allow_equal set, candidates that
    // count as one access edge (see above) give the first of them, and equal marks them
    function automatic int fitting_candidate(bit [2:0] kinds, bit allow_equal = 1'b0);
        int found, fits, first_fit, expected, edge_of;
        bit fit, exact, found_exact, all_exact;
        bit fitting [CANDIDATES];
        found = -1;
        fits = 0;
        found_exact = 1'b0;
        all_exact = 1'b1;
        first_fit = -1;
        if (allow_equal)
            for (int j = 0; j < CANDIDATES; j++)
                access_equal[j] = 1'b0;
        for (int j = 0; j < CANDIDATES; j++) begin
            fitting[j] = 1'b0;
            fit = 1'b1;
            exact = 1'b1;
            for (int k = 0; k < 3; k++)
                if (kinds[k]) begin
                    fit &= window_low[k][j] <= window_high[k][j];
                    exact &= window_low[k][j] == window_high[k][j];
                end
            if (fit) begin
                fits++;
                found = j;
                found_exact = exact;
                all_exact &= exact;
                fitting[j] = 1'b1;
                if (first_fit < 0)
                    first_fit = j;
            end
        end
        if (fits == 0)
            return -1;
        if (fits == 1 || !allow_equal)
            return fits > 1 || !found_exact ? -2 : found;
        if (!all_exact)
            return -2;
        // the fitting candidates must give one access edge on every read in which they are clear
        for (int r = 0; r < calibration_kind.size(); r++) begin
            if (!kinds[calibration_kind[r]])
                continue;
            expected = -1;
            for (int j = 0; j < CANDIDATES; j++) begin
                if (!fitting[j] || calibration_first[r * CANDIDATES + j] < 0)
                    continue;
                edge_of = calibration_first[r * CANDIDATES + j] + window_low[calibration_kind[r]][j];
                if (expected < 0)
                    expected = edge_of;
                else if (edge_of != expected)
                    return -2;
            end
        end
        for (int j = 0; j < CANDIDATES; j++)
            access_equal[j] = fitting[j];
        return first_fit;
    endfunction

    // Every read of a counter must lie between its counts before the request and at reg_ack.
    // Once calibrated, it must be exactly the count before the access edge.
    task automatic status_read(int kind, string what, output bit [31:0] data);
        int count, lower, upper, expected;
        reg_access(1'b0, 16'(ADDR_SENT + kind), 32'd0, data);
        count = int'(data - counter_base[kind]);
        lower = events_before(kind, req_cycle);
        upper = events_before(kind, ack_cycle);
        if (count < lower || count > upper)
            fail($sformatf("%s counter read %h %s, outside %h to %h, its counts before the request and at reg_ack",
                           counter_names[kind], data, what, counter_base[kind] + lower, counter_base[kind] + upper));
        else if (!calibrated)
            narrow(kind, count);
        else if (access_clear(req_time, req_edge)) begin
            expected = events_before(kind, access_event_edge(kind, req_time, req_edge));
            if (count != expected)
                fail($sformatf("%s counter read %h %s, not %h, its count before the access edge",
                               counter_names[kind], data, what, counter_base[kind] + expected));
        end
    endtask

    task automatic status_write(int kind, bit [31:0] value);
        bit [31:0] unused;
        reg_access(1'b1, 16'(ADDR_SENT + kind), value, unused);
        if (!access_clear(req_time, req_edge))
            fail("the bench wrote a counter at an access edge that it cannot tell");
        counter_loaded(kind, value, access_event_edge(kind, req_time, req_edge));
    endtask

    // wait for a mgmt_clk edge after which a request has a clear access edge
    task automatic align_access(int steps = 1);
        repeat (steps) host_step();
        while (!access_clear(mgmt_edge_time + HOST_NS, mgmt_edge_time))
            host_step();
    endtask

    task automatic check_all(string what);
        bit [31:0] data;
        for (int k = 0; k < 3; k++) begin
            reg_read(16'(ADDR_SENT + k), data);
            if (data !== expected_count(k))
                fail($sformatf("%s: %s counter read %h, expected %h", what, counter_names[k], data, expected_count(k)));
        end
    endtask

    function automatic mae_packet fragment();
        mae_packet p;
        p = new();
        p.id = packet_ids++;
        p.add_beat(test_rng.wide(), '1, {10'(action_rows[0]), 10'(list_ptr[list_one])}, 1'b1);
        p.classify();
        return p;
    endfunction

    function automatic mae_packet holed_packet();
        mae_packet p;
        bit [19:0] user;
        p = new();
        p.id = packet_ids++;
        user = {10'(action_rows[1]), 10'(list_ptr[list_one])};
        p.add_beat(test_rng.wide(), 64'h0000_0000_00FF_00FF, user, 1'b0);
        p.add_beat(test_rng.wide(), '1, user, 1'b1);
        p.classify();
        return p;
    endfunction

    // a packet that makes one event of the counter: a header, a one-beat fragment, or a header
    // whose list head holds length 0
    function automatic mae_packet event_packet(int kind);
        case (kind)
            0: return make_header(random_length(), list_one, action_rows[0]);
            1: return fragment();
            default: return make_header(random_length(), list_zero, action_rows[1]);
        endcase
    endfunction

    function automatic mae_packet short_header();
        return make_header(random_length(), test_rng.range(list_one, list_three), action_rows[test_rng.below(2)]);
    endfunction

    function automatic mae_packet mixed_packet();
        return test_rng.chance(40) ? short_header() : event_packet(test_rng.below(3));
    endfunction

    task automatic calibrate();
        bit [31:0] data;
        int kind, found;
        string starts;
        for (int k = 0; k < 3; k++)
            for (int j = 0; j < CANDIDATES; j++) begin
                window_low[k][j] = -1000;
                window_high[k][j] = 1000;
            end
        for (int j = 0; j < CANDIDATES; j++)
            access_equal[j] = 1'b0;
        // fragments give the malformed and headers-sent counters an event every 3 cycles, and
        // then lists whose head holds 0 do so for the list-length counter
        // Candidates that the reads have not told apart count as one access edge only after 80
        // reads or more that span a whole sweep of mgmt_clk's phase; until then, or while they
        // disagree on a read, the calibration reads on, up to 1000 reads.
        for (int phase = 0; phase < 2; phase++) begin
            int unsigned begun;
            begun = mcycle;
            for (int n = 0; n < 1000; n++) begin
                while (src_q.size() < 16)
                    send(event_packet(phase == 0 ? 1 : 2));
                kind = phase == 0 ? n % 2 : (n % 2 == 0 ? 2 : 0);
                repeat (test_rng.range(2, 6)) host_step();
                status_read(kind, "during the calibration", data);
                found = fitting_candidate(phase == 0 ? 3'b011 : 3'b111);
                if (found == -1 || (found >= 0 && n >= 8))
                    break;
                if (n >= 79 && mcycle - begun >= 2 * MGMT_RAMP
                        && fitting_candidate(phase == 0 ? 3'b011 : 3'b111, 1'b1) >= 0)
                    break;
            end
            drain();
        end
        found = fitting_candidate(3'b111, 1'b1);
        if (found == -1) begin
            fail("status counter reads fit no single access edge");
            return;
        end
        if (found == -2) begin
            fail("status counter reads did not settle on one access edge");
            return;
        end
        calibrated = 1'b1;
        access_candidate = found;
        starts = found == 0 ? "reg_req" : $sformatf("mgmt_clk edge %0d after reg_req", found);
        for (int k = 0; k < 3; k++)
            access_offset[k] = window_low[k][found];
        for (int j = found + 1; j < CANDIDATES; j++)
            if (access_equal[j])
                starts = {starts, $sformatf(" or mgmt_clk edge %0d after reg_req", j)};
        $display("counters: the request starts at %s; a read leaves out the port event at its first clk edge + %0d (headers sent), + %0d (malformed), + %0d (list-length errors)",
                 starts,
                 access_offset[0], access_offset[1], access_offset[2]);
        for (int j = found + 1; j < CANDIDATES; j++)
            if (access_equal[j])
                $display("counters: at this clk period mgmt_clk edge %0d after reg_req (at its first clk edge + %0d, + %0d, + %0d) fits every read as well and gives the same access edge; a request counts as clear only where every such candidate is clear and gives that edge",
                         j, window_low[0][j], window_low[1][j], window_low[2][j]);
    endtask

    // An access of a counter with an event of the same counter placed shift edges after the one
    // that the access edge meets. A headers-sent event is a header held at the closed output and
    // let go so that its second beat moves on the planned edge.
    task automatic placed_access(bit we, int kind, bit [31:0] value, int shift, string what, output bit [31:0] data);
        realtime launch;
        int lead, target;
        mae_packet p;
        drain();
        if (kind == 0) begin
            out_open_edge = 1 << 30;
            p = event_packet(0);
            send(p);
            wait_clk(40);
        end
        align_access();
        lead = 3;
        launch = mgmt_edge_from(mgmt_edge_time, lead);
        while (!access_clear(launch + HOST_NS, launch)) begin
            lead++;
            launch = mgmt_edge_from(mgmt_edge_time, lead);
        end
        target = access_event_edge(kind, launch + HOST_NS, launch) + shift;
        case (kind)
            0: out_open_edge = target - 1;
            1: begin
                p = fragment();
                src_open_edge = target;
                send(p);
            end
            default: begin
                p = event_packet(2);
                src_open_edge = target - 1;
                send(p);
            end
        endcase
        repeat (lead) host_step();
        if (we)
            status_write(kind, value);
        else
            status_read(kind, what, data);
        if (req_edge - launch > 0.001 || launch - req_edge > 0.001)
            fail("the bench raised a placed request at another mgmt_clk edge");
        drain();
        out_open_edge = 0;
        src_open_edge = 0;
        if ((kind == 0 && p.out_edge + 1 != target) || (kind != 0 && p.last_edge != target))
            fail($sformatf("the bench could not place a %s event on edge %0d", counter_names[kind], target));
    endtask

    task automatic write_meets_event(int kind, int shift);
        bit [31:0] value, data, expected;
        value = {8'hA5, 8'(kind), 8'(shift + 2), 8'h3C};
        placed_access(1'b1, kind, value, shift, "", data);
        expected = expected_count(kind);
        reg_read(16'(ADDR_SENT + kind), data);
        if (data === expected)
            return;
        if (shift == 0 && data == expected + 1)
            fail($sformatf("%s counter counted the event at its write's edge on top of the written word (%h)",
                           counter_names[kind], data));
        else if (data - value > 32'd8)
            fail($sformatf("%s counter lost a write of %h during events, read %h", counter_names[kind], value, data));
        else
            fail($sformatf("%s counter read %h after a write of %h and an event %0d edges from the write's, expected %h",
                           counter_names[kind], data, value, shift, expected));
    endtask

    task automatic carry_sequence(int kind, bit [31:0] preset, string what);
        drain();
        align_access();
        status_write(kind, preset);
        check_all($sformatf("after a write of %h", preset));
        repeat (15) send(event_packet(kind));
        drain();
        wait_clk(100);
        check_all($sformatf("15 events after a write of %h", preset));
        send(event_packet(kind));
        drain();
        wait_clk(100);
        check_all($sformatf("%s %s", counter_names[kind], what));
        repeat (3) send(event_packet(kind));
        drain();
        check_all($sformatf("counting on %s", what));
    endtask

    task automatic read_at_carry(int kind, bit [31:0] preset, int shift);
        bit [31:0] data;
        drain();
        align_access();
        status_write(kind, preset);
        placed_access(1'b0, kind, 32'd0, shift, preset == '1 ? "at its wrap" : "at its carry into bit 16", data);
    endtask

    task automatic revision_and_reserved();
        bit [31:0] data;
        bit [15:0] address;
        drain();
        for (int k = 0; k < 3; k++) begin
            align_access();
            status_write(k, {4'(k + 1), 4'(k + 1), 24'h00_0F0F});
        end
        reg_read(ADDR_REVISION, data);
        if (data !== MAE_REVISION)
            fail($sformatf("revision register read %h, not %h", data, MAE_REVISION));
        reg_write(ADDR_REVISION, ~MAE_REVISION);
        reg_read(ADDR_REVISION, data);
        if (data !== MAE_REVISION)
            fail($sformatf("revision register read %h after a write, not %h", data, MAE_REVISION));
        check_all("after a write to the revision register");
        for (int k = 0; k < 2; k++) begin
            address = 16'h4006 + 16'(k);
            reg_read(address, data);
            if (data !== 32'd0)
                fail($sformatf("reserved register %h read %h, not 0", address, data));
            reg_write(address, test_rng.next() | 32'h8000_0001);
            reg_read(address, data);
            if (data !== 32'd0)
                fail($sformatf("reserved register %h read %h after a write, not 0", address, data));
        end
        check_all("after writes to 0x4006 and 0x4007");
        reg_read(ADDR_REVISION, data);
        if (data !== MAE_REVISION)
            fail($sformatf("revision register read %h after writes to 0x4006 and 0x4007, not %h", data, MAE_REVISION));
    endtask

    // Measured event intervals against the table of worst event rates: no two events closer than
    // shortest cycles, no more than burst events above one in 3 cycles over any stretch, and no
    // more than longest_run events in a row under 3 cycles apart. A longest_run of 0 leaves the
    // row unjudged: after a stall, headers that start while the held ones drain can join their
    // row of one in 2 cycles, so the six of the table bound the held headers, not the row.
    task automatic measure_events(int kind, string what, int from_edge, int shortest, int burst, int longest_run);
        int edges [$];
        int low, high, run, longest, excess, gap;
        real mean;
        foreach (event_kind[i])
            if (event_kind[i] == kind && event_edge[i] >= from_edge)
                edges.push_back(event_edge[i]);
        if (edges.size() < 10) begin
            fail($sformatf("%s events %s: only %0d measured", counter_names[kind], what, edges.size()));
            return;
        end
        low = 1 << 30;
        high = 0;
        run = 1;
        longest = 1;
        excess = 0;
        for (int i = 1; i < edges.size(); i++) begin
            gap = edges[i] - edges[i - 1];
            if (gap < low)
                low = gap;
            if (gap > high)
                high = gap;
            run = gap < 3 ? run + 1 : 1;
            if (run > longest)
                longest = run;
            for (int j = 0; j < i; j++)
                if ((i - j) - (edges[i] - edges[j]) / 3 > excess)
                    excess = (i - j) - (edges[i] - edges[j]) / 3;
        end
        mean = real'(edges[edges.size() - 1] - edges[0]) / (edges.size() - 1);
        $display("EVENTS %s %s: %0d events in %0d cycles, %0.1f M/s, intervals %0d to %0d cycles (mean %0.2f), %0d in a row under 3 cycles apart, at most %0d above one in 3 cycles",
                 counter_names[kind], what, edges.size(), edges[edges.size() - 1] - edges[0],
                 1000.0 / (mean * period_ns), low, high, mean, longest, excess);
        if (low < shortest)
            fail($sformatf("%s events %s: two came %0d cycles apart, under the %0d of the worst event rates",
                           counter_names[kind], what, low, shortest));
        if (excess > burst)
            fail($sformatf("%s events %s: %0d above one in 3 cycles, more than the burst of %0d in the worst event rates",
                           counter_names[kind], what, excess, burst));
        if (longest_run > 0 && longest > longest_run)
            fail($sformatf("%s events %s: %0d in a row under 3 cycles apart, more than the %0d of the worst event rates",
                           counter_names[kind], what, longest, longest_run));
    endtask

    task automatic event_rates();
        int from;
        drain();
        from = cycle;
        repeat (90) send(short_header());
        drain();
        measure_events(0, "with back-to-back lists of 1 to 3 bundles", from, 2, 6, 0);
        from = cycle;
        repeat (90) send(fragment());
        drain();
        measure_events(1, "with back-to-back one-beat fragments", from, 2, 1, 2);
        measure_events(0, "with back-to-back one-beat fragments", from, 2, 6, 0);
        from = cycle;
        repeat (40) begin
            send(holed_packet());
            send(fragment());
        end
        drain();
        measure_events(1, "with two-beat malformed packets and fragments in turn", from, 2, 1, 2);
        from = cycle;
        repeat (90) send(event_packet(2));
        drain();
        measure_events(2, "with back-to-back lists whose head holds 0", from, 3, 0, 1);
        check_all("after the event rates");

        // a stall with traffic queued behind it
        out_stall = 1'b1;
        repeat (60) send(short_header());
        wait_clk(300);
        if (headers_started - headers_finished != 6)
            fail($sformatf("%0d headers inside during a stall, not 6", headers_started - headers_finished));
        from = cycle;
        drain();
        measure_events(0, "after a stall of 300 cycles", from, 2, 6, 0);
        check_all("after a stall");
    endtask

    // Each reset alone in mid-count, with every counter preset high so that a counter cleared by
    // halves shows, then an access in the first cycle after the reset ends: a read after the
    // first of each kind, a write after the second.
    task automatic reset_in_count(bit core, bit first_write);
        bit [31:0] data, value;
        realtime ends, launch;
        int at;
        drain();
        for (int k = 0; k < 3; k++) begin
            align_access();
            status_write(k, 32'hFFFF_FF00 - 32'h0001_0000 * k);
        end
        check_all("after the presets");
        repeat (80) send(mixed_packet());
        wait_clk(50);
        align_access();
        status_read(first_write ? 1 : 2, "before a reset", data);
        value = 32'h7E57_0000 + 32'(core);
        if (core) begin
            // start the reset where the first mgmt_clk edge after it gives a clear access edge
            at = cycle + 12;
            forever begin
                ends = clk_edge(at + 5);
                launch = mgmt_edge_after(ends);
                if (launch - ends > EDGE_MARGIN_NS && access_clear(launch + HOST_NS, launch))
                    break;
                at++;
            end
            core_reset_length = 4;
            core_reset_at = at;
            wait (rst_n == 1'b0);
            wait (rst_n == 1'b1);
            wait (cycle >= core_rise_edge + 1);
            host_step();
        end else begin
            align_access();
            launch = mgmt_edge_from(mgmt_edge_time, 11);
            while (!access_clear(launch + HOST_NS, launch)) begin
                host_step();
                launch = mgmt_edge_from(mgmt_edge_time, 11);
            end
            mgmt_reset_pulse(8);
        end
        if (first_write)
            status_write(1, value);
        else
            status_read(0, core ? "in the first cycle after a core reset" : "in the first cycle after a management reset", data);
        if (req_edge - launch > 0.001 || launch - req_edge > 0.001)
            fail("the bench raised the access after a reset at another mgmt_clk edge");
        drain();
        wait_clk(100);
        check_all(core ? "after a core reset in mid-count" : "after a management reset in mid-count");
    endtask

    task automatic run_counters();
        bit [31:0] data;
        setup(0, 1, 1, 2, 2);
        list_one = list_ptr.size();
        add_random_list(1);
        add_random_list(2);
        add_random_list(3);
        list_three = list_one + 2;
        list_zero = list_ptr.size();
        add_random_list(0);
        pad_rows();
        check_all("before the counter tests");

        calibrate();
        if (!calibrated)
            return;
        for (int n = 0; n < 24; n++) begin
            while (src_q.size() < 12)
                send(mixed_packet());
            align_access(test_rng.range(1, 4));
            status_read(n % 3, "while counting", data);
        end
        drain();
        check_all("after the reads while counting");

        // a write and an event of the same counter one edge before, on and after the write's edge
        for (int k = 0; k < 3; k++)
            for (int shift = -1; shift <= 1; shift++)
                write_meets_event(k, shift);

        for (int k = 0; k < 3; k++) begin
            carry_sequence(k, 32'h0000_FFF0, "after its carry into bit 16");
            carry_sequence(k, 32'hFFFF_FFF0, "after its wrap to 0");
        end
        for (int k = 0; k < 3; k++)
            for (int shift = -1; shift <= 0; shift++) begin
                read_at_carry(k, 32'h0000_FFFF, shift);
                read_at_carry(k, 32'hFFFF_FFFF, shift);
            end

        revision_and_reserved();
        event_rates();

        reset_in_count(1'b1, 1'b0);
        reset_in_count(1'b1, 1'b1);
        reset_in_count(1'b0, 1'b0);
        reset_in_count(1'b0, 1'b1);
        drain();
        check_counters();
    endtask

    // ------------------------------------------------------------------

    // Where the unit checks are compiled in, both must be bound and must have seen loads.
    function automatic void report_unit_checks();
        errors += unit_checks::failures;
        if (!unit_checks::compiled) begin
            $display("unit checks not compiled in");
            return;
        end
        $display("unit checks: %0d loads in mae_execute, %0d in mae_realign, %0d failed",
                 unit_checks::execute_loads, unit_checks::realign_loads, unit_checks::failures);
        if (!unit_checks::execute_bound || !unit_checks::realign_bound)
            fail("a unit check is not bound into its unit");
        else if (unit_checks::execute_loads == 0 || unit_checks::realign_loads == 0)
            fail("a unit check saw no load");
    endfunction

    initial begin
        bit [31:0] data;
        bit minimum_resets;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        core_rng = new(64'(seed) * 3 + 1);
        mgmt_rng = new(64'(seed) * 5 + 2);
        test_rng = new(64'(seed) * 7 + 3);
        fork
            core_loop();
            mgmt_loop();
        join_none

        // both resets from time 0, released after their minimum lengths and more; the reset runs
        // use exactly the minimum lengths, so that a gate-level run from a random start tests them
        minimum_resets = test_name == "core_reset" || test_name == "mgmt_reset";
        core_reset_length = minimum_resets ? 4 : 6;
        core_fall_edge = 0;
        mgmt_fall_edge = 0;
        repeat (minimum_resets ? 8 : 10) @(posedge mgmt_clk);
        #(DRIVE_NS);
        mgmt_rst_n = 1'b1;
        mgmt_rise_edge = mcycle;
        wait (rst_n == 1'b1);
        wait_clk(4);

        reg_read(ADDR_ID, data);
        if (data !== MAE_ID)
            fail($sformatf("identification register read %h", data));
        reg_read(ADDR_N_SLOTS, data);
        if (data < 3 || data > 6) begin
            fail($sformatf("N_SLOTS register read %0d", data));
            data = 4;
        end
        n_slots = data;
        model = new(n_slots);
        $display("test %s seed %0d N_SLOTS %0d period %0.3f ns", test_name, seed, n_slots, period_ns);

        case (test_name)
            "workload":   run_workload();
            "random":     run_random();
            "short":      run_short();
            "stalls":     run_stalls();
            "conflicts":  run_conflicts();
            "realign":    run_realign();
            "malformed":  run_malformed();
            "registers":  begin
                run_registers();
                run_counters();
            end
            "core_reset": run_core_reset();
            "mgmt_reset": run_mgmt_reset();
            "counters":   run_counters();
            default:      fail({"unknown test ", test_name});
        endcase

        if (errors == 0 && out_headers == 0)
            fail("no header left the block");
        report_unit_checks();
        $display("%0d headers out, %0d cycles, %0d core resets", out_headers, cycle, core_resets);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

    // watchdog
    initial begin
        #(2000000.0);
        fail("watchdog: the run did not finish in 2 ms");
        $finish;
    end

endmodule
