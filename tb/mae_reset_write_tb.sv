// Resets that land during a status counter access (release 1.1 counters) or an access of
// the intake word (release 1.5)
`timescale 1ns/1ps

module mae_reset_write_tb;

    localparam bit [15:0] ADDR_ID       = 16'h4000;
    localparam bit [15:0] ADDR_COUNTER  = 16'h4002;
    localparam bit [15:0] ADDR_REVISION = 16'h4005;
    localparam int CORE_RESET_CYCLES = 4;
    localparam int MGMT_RESET_CYCLES = 8;
    localparam longint DRIVE_PS = 50;
    localparam longint SAMPLE_PS = 50;
    localparam longint HOST_PS = 100;
    localparam int ACK_LIMIT = 400;

    // A mgmt_clk edge must be MARGIN_PS clear of the clk edges around it. Any gap orders
    // the two edges in a zero-delay simulation; 20 ps keeps part of the first and last
    // phase bin open to the request edges.
    localparam longint MARGIN_PS = 20;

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
    int          seed = 1;
    real         period_ns = 1.111;
    longint      clk_period_ps;
    longint      clk_low_ps;
    int          errors = 0;
    int          checks = 0;
    bit [31:0]   rng_state;

    function automatic void fail(string message);
        errors++;
        $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    endfunction

    function automatic bit [31:0] random32();
        rng_state ^= rng_state << 13;
        rng_state ^= rng_state >> 17;
        rng_state ^= rng_state << 5;
        return rng_state;
    endfunction

    function automatic int random_below(int limit);
        return int'(random32() % limit);
    endfunction

    // clocks
    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        clk_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
        clk_low_ps = clk_period_ps - clk_period_ps / 2;
        forever begin
            #(clk_low_ps / 1000.0) clk = 1'b1;
            #((clk_period_ps / 2) / 1000.0) clk = 1'b0;
        end
    end

    // mgmt_clk edge m (from 0) rises at mgmt_time(m) and the clock is high for the first half
    // of each period. The periods are 4.0 ns + or - MGMT_STEP_PS in ramps of MGMT_RAMP long
    // and MGMT_RAMP short periods, the sequence of the main bench, so that the edges sweep
    // the whole clk period at any clk period. The bench places its accesses and resets from
    // the same sequence.
    localparam longint MGMT_FIRST_PS = 2370;
    localparam longint MGMT_PERIOD_PS = 4000;
    localparam longint MGMT_STEP_PS = 20;
    localparam longint MGMT_RAMP = 200;

    initial begin
        longint period;
        #(mgmt_time(0) / 1000.0);
        for (int m = 0; ; m++) begin
            period = mgmt_time(m + 1) - mgmt_time(m);
            mgmt_clk = 1'b1;
            #((period / 2) / 1000.0);
            mgmt_clk = 1'b0;
            #((period - period / 2) / 1000.0);
        end
    end

    // edge arithmetic
    // clk edge e (from 1) and mgmt_clk edge m (from 0), in ps
    // The time goes through a real variable first, because Verilator 5.046 reads
    // $realtime as whole ns where it stands in a product inside a function.
    function automatic longint now_ps();
        real now = $realtime;
        return $rtoi(now * 1000.0 + 0.5);
    endfunction

    function automatic longint clk_time(int e);
        return clk_low_ps + longint'(e - 1) * clk_period_ps;
    endfunction

    function automatic longint mgmt_time(int m);
        longint r = longint'(m) % (2 * MGMT_RAMP);
        return MGMT_FIRST_PS + longint'(m) * MGMT_PERIOD_PS
               + MGMT_STEP_PS * (r <= MGMT_RAMP ? r : 2 * MGMT_RAMP - r);
    endfunction

    function automatic int clk_edge_after(longint t);
        int e = int'((t - clk_low_ps) / clk_period_ps) + 1;
        while (clk_time(e) <= t)
            e++;
        while (e > 1 && clk_time(e - 1) > t)
            e--;
        return e;
    endfunction

    function automatic int mgmt_edge_at_or_before(longint t);
        int m = int'((t - MGMT_FIRST_PS) / MGMT_PERIOD_PS);
        while (mgmt_time(m) > t)
            m--;
        while (mgmt_time(m + 1) <= t)
            m++;
        return m;
    endfunction

    // time since the last clk rise at or before t
    function automatic longint clk_phase(longint t);
        return t - clk_time(clk_edge_after(t) - 1);
    endfunction

    // A mgmt_clk edge is clear of the clk edges around it by MARGIN_PS.
    function automatic bit mgmt_edge_clear(int m);
        longint t = mgmt_time(m);
        int e = clk_edge_after(t);
        return clk_time(e) - t >= MARGIN_PS && t - clk_time(e - 1) >= MARGIN_PS;
    endfunction

    task automatic wait_until_ps(longint t);
        longint now = now_ps();
        if (t > now)
            #((t - now) / 1000.0);
    endtask

    // mgmt_clk edges as simulated
    // Every edge must come where mgmt_time puts it, and every period within 1% of 4.0 ns.
    // The phase of each edge against clk is kept for the last PHASE_MEMORY edges.
    // It is taken 1 ps after the edge, so that a clk rise at the same time is counted in
    // either simulator; a rise 1 ps later may or may not have been seen by then, hence the
    // rise before it.
    localparam int PHASE_MEMORY = 4096;
    longint clk_rise_ps = 0;
    longint clk_rise_before_ps = 0;
    longint edge_phases [PHASE_MEMORY];
    int     phase_edges [PHASE_MEMORY];

    always @(posedge clk) begin
        clk_rise_before_ps = clk_rise_ps;
        clk_rise_ps = now_ps();
    end

    initial begin
        longint now, last;
        last = -1;
        for (int m = 0; ; m++) begin
            @(posedge mgmt_clk);
            now = now_ps();
            if (now != mgmt_time(m))
                fail($sformatf("mgmt_clk edge %0d at %0d ps, not at %0d ps where the bench predicts it",
                               m, now, mgmt_time(m)));
            if (last >= 0 && (100 * (now - last) > 101 * MGMT_PERIOD_PS || 100 * (now - last) < 99 * MGMT_PERIOD_PS))
                fail($sformatf("mgmt_clk period of %0d ps before edge %0d, over 1%% from %0d ps",
                               now - last, m, MGMT_PERIOD_PS));
            last = now;
            #0.001;
            edge_phases[m % PHASE_MEMORY] = now - (clk_rise_ps <= now ? clk_rise_ps : clk_rise_before_ps);
            phase_edges[m % PHASE_MEMORY] = m;
        end
    end

    // phase bins
    // Bins are PHASE_BIN_PS wide from the clk rise, and the last one takes the rest of the
    // period. Each case aims one of its mgmt_clk edges at a bin drawn from a shuffled deck,
    // so that every bin is aimed at once before any is aimed at again. The read cases have
    // a deck and a histogram of their own.
    localparam longint PHASE_BIN_PS = 50;
    localparam int PHASE_BINS_MAX = 64;
    localparam int WRITE_DECK = 0;
    localparam int RESET_DECK = 1;
    localparam int READ_DECK = 2;
    int phase_bins;
    int write_phases [PHASE_BINS_MAX];
    int reset_phases [PHASE_BINS_MAX];
    int read_phases [PHASE_BINS_MAX];
    int write_deck [$];
    int reset_deck [$];
    int read_deck [$];

    function automatic int phase_bin(longint phase);
        int bin = int'(phase / PHASE_BIN_PS);
        return bin < phase_bins ? bin : phase_bins - 1;
    endfunction

    function automatic longint edge_phase(int m);
        if (m < 0 || phase_edges[m % PHASE_MEMORY] != m) begin
            fail($sformatf("no phase kept for mgmt_clk edge %0d", m));
            return 0;
        end
        return edge_phases[m % PHASE_MEMORY];
    endfunction

    function automatic int draw_bin(int kind);
        int deck [$];
        case (kind)
            RESET_DECK: deck = reset_deck;
            READ_DECK:  deck = read_deck;
            default:    deck = write_deck;
        endcase
        if (deck.size() == 0) begin
            for (int bin = 0; bin < phase_bins; bin++)
                deck.push_back(bin);
            for (int i = phase_bins - 1; i > 0; i--) begin
                int j = random_below(i + 1);
                int swap = deck[i];
                deck[i] = deck[j];
                deck[j] = swap;
            end
        end
        draw_bin = deck.pop_front();
        case (kind)
            RESET_DECK: reset_deck = deck;
            READ_DECK:  read_deck = deck;
            default:    write_deck = deck;
        endcase
    endfunction

    // count the write and reset edges of one case, and check the one aimed at aimed_bin
    function automatic void count_phases(int write_edge, int reset_edge, int aimed_bin, bit aimed_at_reset,
                                         string name);
        int write_bin = phase_bin(edge_phase(write_edge));
        int reset_bin = phase_bin(edge_phase(reset_edge));
        write_phases[write_bin]++;
        reset_phases[reset_bin]++;
        if ((aimed_at_reset ? reset_bin : write_bin) != aimed_bin)
            fail($sformatf("%s: the %s edge fell in phase bin %0d, not in bin %0d where it was placed", name,
                           aimed_at_reset ? "reset" : "write", aimed_at_reset ? reset_bin : write_bin, aimed_bin));
    endfunction

    function automatic void count_read_phase(int request_edge, int aimed_bin, string name);
        int read_bin = phase_bin(edge_phase(request_edge));
        read_phases[read_bin]++;
        if (read_bin != aimed_bin)
            fail($sformatf("%s: the read edge fell in phase bin %0d, not in bin %0d where it was placed", name,
                           read_bin, aimed_bin));
    endfunction

    function automatic string histogram(int counts [PHASE_BINS_MAX], output int hit);
        string line = "";
        hit = 0;
        for (int bin = 0; bin < phase_bins; bin++) begin
            line = {line, $sformatf(" %0d", counts[bin])};
            if (counts[bin] > 0)
                hit++;
        end
        return line;
    endfunction

    // resets
    // The pin falls DRIVE_PS after edge e and rises DRIVE_PS after edge e + length, so
    // the reset acts at edges e + 3 to e + length + 2.
    int mgmt_acting_from = 0;
    int mgmt_acting_to = 0;
    bit core_pulse_busy = 1'b0;
    bit mgmt_pulse_busy = 1'b0;

    task automatic core_reset_pulse(int e, int length);
        wait_until_ps(clk_time(e) + DRIVE_PS);
        rst_n = 1'b0;
        wait_until_ps(clk_time(e + length) + DRIVE_PS);
        rst_n = 1'b1;
        core_pulse_busy = 1'b0;
    endtask

    task automatic mgmt_reset_pulse(int m, int length);
        wait_until_ps(mgmt_time(m) + DRIVE_PS);
        mgmt_rst_n = 1'b0;
        mgmt_acting_from = m + 2;
        mgmt_acting_to = m + length + 1;
        wait_until_ps(mgmt_time(m + length) + DRIVE_PS);
        mgmt_rst_n = 1'b1;
        mgmt_pulse_busy = 1'b0;
    endtask

    // register port monitor
    // reg_ack is sampled SAMPLE_PS after each mgmt_clk edge; that sample is what the
    // host sees, and the host acts HOST_PS after the edge.
    logic   ack_now = 1'b0;
    logic   ack_before = 1'b0;
    logic [31:0] rdata_now;
    int     ack_rises = 0;
    longint ack_seen_ps = 0;
    bit     judging = 1'b0;

    always @(posedge mgmt_clk) begin
        int m;
        #(SAMPLE_PS / 1000.0);
        m = mgmt_edge_at_or_before(now_ps());
        ack_now = reg_ack;
        rdata_now = reg_rdata;
        if (judging && $isunknown(ack_now))
            fail($sformatf("reg_ack is %b after mgmt_clk edge %0d", ack_now, m));
        if (judging && m >= mgmt_acting_from && m <= mgmt_acting_to && ack_now !== 1'b0)
            fail($sformatf("reg_ack is %b after mgmt_clk edge %0d while the management reset acts", ack_now, m));
        if (ack_now === 1'b1 && ack_before !== 1'b1) begin
            ack_rises++;
            ack_seen_ps = now_ps();
        end
        ack_before = ack_now;
    end

    task automatic host_step();
        @(posedge mgmt_clk);
        #(HOST_PS / 1000.0);
    endtask

    // one whole four-phase access; returns the read data and the reg_ack rises it saw
    task automatic reg_access(bit we, bit [15:0] addr, bit [31:0] data, output bit [31:0] rdata, output int acks);
        int waited = 0;
        int rises_before;
        host_step();
        while (ack_now !== 1'b0 || mgmt_rst_n !== 1'b1
               || mgmt_edge_at_or_before(now_ps()) <= mgmt_acting_to + 1) begin
            host_step();
            if (++waited > ACK_LIMIT) begin
                fail("reg_ack stayed high before an access");
                finish_run();
            end
        end
        rises_before = ack_rises;
        reg_we = we;
        reg_addr = addr;
        reg_wdata = data;
        reg_req = 1'b1;
        waited = 0;
        while (ack_now !== 1'b1) begin
            host_step();
            if (++waited > ACK_LIMIT) begin
                fail($sformatf("no reg_ack for address %h after %0d mgmt_clk cycles", addr, ACK_LIMIT));
                finish_run();
            end
        end
        rdata = rdata_now;
        release_request();
        acks = ack_rises - rises_before;
    endtask

    // drop the request and wait for reg_ack to fall
    task automatic release_request();
        int waited = 0;
        reg_req = 1'b0;
        reg_we = random32();
        reg_addr = random32();
        reg_wdata = random32();
        while (ack_now !== 1'b0) begin
            host_step();
            if (++waited > ACK_LIMIT) begin
                fail("reg_ack stayed high after the request fell");
                finish_run();
            end
        end
    endtask

    task automatic reg_write(bit [15:0] addr, bit [31:0] data);
        bit [31:0] unused;
        int acks;
        reg_access(1'b1, addr, data, unused, acks);
        if (acks != 1)
            fail($sformatf("write of %h saw %0d reg_ack pulses", addr, acks));
    endtask

    task automatic reg_read(bit [15:0] addr, output bit [31:0] data);
        int acks;
        reg_access(1'b0, addr, 32'd0, data, acks);
        if (acks != 1)
            fail($sformatf("read of %h saw %0d reg_ack pulses", addr, acks));
    endtask

    // core side: source, sink and counted port events
    // expected counters: 0 headers sent, 1 malformed packets, 2 list-length errors
    bit [31:0] expected [3];
    int        headers_in = 0;
    int        headers_out = 0;
    logic      in_ready, out_valid, out_last;

    always @(negedge clk) begin
        in_ready = hdr_in_tready;
        out_valid = hdr_out_tvalid;
        out_last = hdr_out_tlast;
    end

    always @(posedge clk)
        if (out_valid === 1'b1 && hdr_out_tready && out_last === 1'b1) begin
            headers_out++;
            expected[0]++;
        end

    // one packet: a one-beat packet (malformed) or a two-beat header for the
    // length-0 list at row 0 (a list-length error)
    task automatic send_packet(bit one_beat);
        int beats = one_beat ? 1 : 2;
        int waited = 0;
        for (int beat = 0; beat < beats; beat++) begin
            hdr_in_tdata = {16{random32()}};
            hdr_in_tkeep = beat == 0 ? 64'h0000_0000_0000_00FF : '0;
            hdr_in_tuser = '0;
            hdr_in_tlast = beat == beats - 1;
            hdr_in_tvalid = 1'b1;
            forever begin
                @(posedge clk);
                if (in_ready === 1'b1)
                    break;
                if (++waited > 200) begin
                    fail("the receiver took no beat in 200 cycles");
                    finish_run();
                end
            end
            #(DRIVE_PS / 1000.0);
        end
        hdr_in_tvalid = 1'b0;
        hdr_in_tlast = 1'b0;
        headers_in++;
        if (one_beat)
            expected[1]++;
        else
            expected[2]++;
    endtask

    // a few events on every counter, after which the block is empty again
    task automatic send_events();
        int waited = 0;
        int packets = 2 + random_below(3);
        @(posedge clk);
        #(DRIVE_PS / 1000.0);
        for (int packet = 0; packet < packets; packet++)
            send_packet(packet == 0 ? 1'b1 : packet == 1 ? 1'b0 : random32() & 1);
        while (headers_out < headers_in) begin
            @(posedge clk);
            if (++waited > 500) begin
                fail($sformatf("%0d headers in, %0d out after 500 cycles", headers_in, headers_out));
                finish_run();
            end
        end
        repeat (12) @(posedge clk);
    endtask

    // counters
    function automatic string counter_name(int counter);
        return $sformatf("%h", ADDR_COUNTER + 16'(counter));
    endfunction

    task automatic check_counters(string when, int written = -1, bit [31:0] other_outcome = '0);
        bit [31:0] data;
        for (int counter = 0; counter < 3; counter++) begin
            reg_read(ADDR_COUNTER + 16'(counter), data);
            checks++;
            if (data !== expected[counter]) begin
                string note = "";
                if (counter == written && data === other_outcome)
                    note = " (the other outcome)";
                else if (counter == written && data[31:16] === expected[counter][31:16])
                    note = " (upper half as expected, lower half not)";
                else if (counter == written && data[15:0] === expected[counter][15:0])
                    note = " (lower half as expected, upper half not)";
                fail($sformatf("%s: counter %s read %h, expected %h%s", when, counter_name(counter),
                               data, expected[counter], note));
            end
        end
    endtask

    task automatic preset_counters();
        for (int counter = 0; counter < 3; counter++) begin
            expected[counter] = {random32() | 32'h0001_0000};
            reg_write(ADDR_COUNTER + 16'(counter), expected[counter]);
        end
        check_counters("preset");
    endtask

    // case setup
    // Wait for a mgmt_clk edge m such that the request level rises at edge m + lead, the
    // edges first and second after that one are clear of the clk edges, and edge aimed
    // after it lies in phase bin bin. A wait longer than two whole ramps of mgmt_clk up
    // and down means that the clock does not sweep the phase.
    localparam int PLACE_LIMIT = 4 * MGMT_RAMP;

    task automatic wait_for_clear_edge(int lead, int first, int second, int aimed, int bin, output int request_edge);
        int skip = random_below(3);
        int waited = 0;
        forever begin
            int m;
            host_step();
            m = mgmt_edge_at_or_before(now_ps());
            if (mgmt_edge_clear(m + lead + first) && mgmt_edge_clear(m + lead + second)
                    && phase_bin(clk_phase(mgmt_time(m + lead + aimed))) == bin) begin
                if (skip == 0) begin
                    request_edge = m + lead;
                    return;
                end
                skip--;
            end
            if (++waited > PLACE_LIMIT) begin
                fail($sformatf("no request edge clear of clk with edge %0d after it in phase bin %0d in %0d mgmt_clk cycles",
                               aimed, bin, PLACE_LIMIT));
                finish_run();
            end
        end
    endtask

    // The request level rises at the first mgmt_clk edge after reg_req, the synchronizer
    // shows it after the second clk edge, and the core does a status access at the second
    // edge after that one.
    function automatic int access_edge(int request_edge);
        return clk_edge_after(mgmt_time(request_edge)) + 3;
    endfunction

    function automatic string phase_name(int offset);
        string side = "after";
        if (offset < 0)
            side = "before";
        if (offset == 0)
            return "the access cycle";
        if (offset == 1 || offset == -1)
            return {"1 cycle ", side, " the access cycle"};
        return $sformatf("%0d cycles %s the access cycle", offset < 0 ? -offset : offset, side);
    endfunction

    function automatic string request_phase_name(int lead);
        if (lead < 0)
            return "the mgmt_clk edge before the request edge";
        if (lead == 0)
            return "the request edge";
        if (lead == 1)
            return "1 mgmt_clk edge after the request edge";
        return $sformatf("%0d mgmt_clk edges after the request edge", lead);
    endfunction

    // core reset during a counter write
    // The reset's first acting edge is offset edges after the access edge. At the access
    // edge or earlier it finds the write not done, and the core does the write after the
    // reset. Later, the done level has risen and is kept through the reset, so the write
    // is lost with the cleared counter.
    task automatic core_reset_case(int counter, int offset);
        int request_edge, access, pin_edge, first_acting, acks, rises_before, waited, bin;
        bit [31:0] word = random32() | 32'h0002_0000;
        bit cleared;
        bit [15:0] addr = ADDR_COUNTER + 16'(counter);
        string name, outcome;

        preset_counters();
        bin = draw_bin(WRITE_DECK);
        wait_for_clear_edge(1, 0, 0, 0, bin, request_edge);
        access = access_edge(request_edge);
        pin_edge = access - 3 + offset;
        first_acting = pin_edge + 3;
        cleared = offset > 0;
        name = $sformatf("core reset acting from %s, write %h to %s", phase_name(offset), word,
                         counter_name(counter));

        rises_before = ack_rises;
        reg_we = 1'b1;
        reg_addr = addr;
        reg_wdata = word;
        reg_req = 1'b1;
        core_pulse_busy = 1'b1;
        fork
            core_reset_pulse(pin_edge, CORE_RESET_CYCLES + random_below(2));
        join_none
        waited = 0;
        while (ack_now !== 1'b1) begin
            host_step();
            if (++waited > ACK_LIMIT) begin
                fail($sformatf("%s: no reg_ack", name));
                finish_run();
            end
        end
        release_request();
        wait (!core_pulse_busy);
        acks = ack_rises - rises_before;
        checks++;
        if (acks != 1)
            fail($sformatf("%s: the host saw %0d reg_ack pulses", name, acks));

        for (int other = 0; other < 3; other++)
            expected[other] = 0;
        if (!cleared)
            expected[counter] = word;
        repeat (4) host_step();

        outcome = cleared ? "must be cleared" : "must hold the written word";
        $display("%s: request edge at %0d ps of clk, access edge %0d at %0.3f ns, first acting edge %0d at %0.3f ns, reg_ack seen at %0.3f ns, %s",
                 name, edge_phase(request_edge), access, clk_time(access) / 1000.0, first_acting,
                 clk_time(first_acting) / 1000.0, ack_seen_ps / 1000.0, outcome);
        count_phases(request_edge, mgmt_edge_at_or_before(clk_time(first_acting - 1)) + 1, bin, 1'b0, name);
        check_counters(name, counter, cleared ? word : 32'd0);

        send_events();
        check_counters({name, ", then events"});
    endtask

    // management reset alone during a counter write
    // The reset acts from edge request_edge + lead. Its synchronized level is up after
    // that edge, so the request registers clear at the next one: at edge request_edge it
    // still takes the request when lead is 0 or more.
    task automatic mgmt_reset_case(int counter, int lead);
        int request_edge, reset_edge, access, fall_seen, acks, rises_before, bin;
        bit [31:0] word = random32() | 32'h0002_0000;
        bit [31:0] kept [3];
        bit done, aborted;
        bit [15:0] addr = ADDR_COUNTER + 16'(counter);
        string name, outcome;

        preset_counters();
        kept = expected;
        bin = draw_bin(RESET_DECK);
        wait_for_clear_edge(4, 0, lead + 1, lead, bin, request_edge);
        reset_edge = request_edge + lead;
        access = access_edge(request_edge);

        // The core sees the request fall after the second clk edge that follows its fall.
        fall_seen = clk_edge_after(mgmt_time(reset_edge + 1)) + 1;
        done = lead >= 0 && fall_seen >= access;
        name = $sformatf("management reset acting from %s, write %h to %s", request_phase_name(lead), word,
                         counter_name(counter));

        mgmt_pulse_busy = 1'b1;
        fork
            mgmt_reset_pulse(reset_edge - 2, MGMT_RESET_CYCLES + random_below(2));
        join_none
        repeat (3) host_step();
        rises_before = ack_rises;
        reg_we = 1'b1;
        reg_addr = addr;
        reg_wdata = word;
        reg_req = 1'b1;

        // The host drops the request once the reset acts or the access is acknowledged.
        aborted = 1'b0;
        forever begin
            host_step();
            if (ack_now === 1'b1)
                break;
            if (mgmt_edge_at_or_before(now_ps()) >= reset_edge) begin
                aborted = 1'b1;
                break;
            end
        end
        release_request();
        outcome = "write not done";
        if (done)
            outcome = "write done";
        if (!aborted)
            outcome = {outcome, ", acknowledged before the reset"};
        if (lead < 0)
            $display("%s: reset acts from %0d ps of clk, the request level never rises, %s", name,
                     edge_phase(reset_edge), outcome);
        else
            $display("%s: reset acts from %0d ps of clk, access edge %0d at %0.3f ns, request level cleared at %0.3f ns, core sees it low from edge %0d, %s",
                     name, edge_phase(reset_edge), access, clk_time(access) / 1000.0, mgmt_time(reset_edge + 1) / 1000.0,
                     fall_seen, outcome);
        count_phases(request_edge, reset_edge, bin, 1'b1, name);

        // events while the reset acts, clear of the access edge
        wait_until_ps(clk_time(access + 4));
        if (done)
            expected[counter] = word;
        send_events();
        wait (!mgmt_pulse_busy);
        acks = ack_rises - rises_before;
        checks++;
        if (acks != (aborted ? 0 : 1))
            fail($sformatf("%s: the host saw %0d reg_ack pulses", name, acks));
        check_counters(name, counter, done ? kept[counter] + (expected[counter] - word) : word + (expected[counter] - kept[counter]));

        // the host repeats the write
        reg_write(addr, word);
        expected[counter] = word;
        check_counters({name, ", write repeated"});
    endtask

    // intake control and status (release 1.5)
    // A write of 0x4006 that meets a reset has the outcomes of a counter write. Pause is
    // checked by a read, with idle 1 and bits 31:2 at 0 since the block is empty, and by
    // the intake itself: shut while pause is 1, open again after a write of 0.
    localparam bit [15:0] ADDR_INTAKE = 16'h4006;
    localparam int INTAKE_WAIT = 100;

    task automatic check_intake(string when, bit pause);
        bit [31:0] data;
        int offered;
        reg_read(ADDR_INTAKE, data);
        checks++;
        if (data !== {30'd0, 1'b1, pause})
            fail($sformatf("%s: 0x4006 read %h, expected %h", when, data, {30'd0, 1'b1, pause}));
        if (data[0] === 1'b1) begin
            @(posedge clk);
            #(DRIVE_PS / 1000.0);
            hdr_in_tdata = {16{random32()}};
            hdr_in_tkeep = 64'h0000_0000_0000_00FF;
            hdr_in_tlast = 1'b1;
            hdr_in_tvalid = 1'b1;
            offered = 0;
            repeat (INTAKE_WAIT) begin
                @(posedge clk);
                if (in_ready !== 1'b0)
                    offered++;
            end
            hdr_in_tvalid = 1'b0;
            hdr_in_tlast = 1'b0;
            checks++;
            if (offered != 0)
                fail($sformatf("%s: pause read 1, and hdr_in_tready was high in %0d of %0d cycles with a first beat offered",
                               when, offered, INTAKE_WAIT));
            reg_write(ADDR_INTAKE, 32'd0);
        end
        // a shut intake fails here, since no beat is taken
        send_events();
    endtask

    // core reset during a write of 1 to 0x4006, with pause at 0 before it
    task automatic core_intake_case(int offset);
        int request_edge, access, pin_edge, first_acting, acks, rises_before, waited, bin;
        bit [31:0] word = random32() | 32'h1;
        bit cleared;
        string name, outcome;

        preset_counters();
        reg_write(ADDR_INTAKE, 32'd0);
        bin = draw_bin(WRITE_DECK);
        wait_for_clear_edge(1, 0, 0, 0, bin, request_edge);
        access = access_edge(request_edge);
        pin_edge = access - 3 + offset;
        first_acting = pin_edge + 3;
        cleared = offset > 0;
        name = $sformatf("core reset acting from %s, write %h to 4006", phase_name(offset), word);

        rises_before = ack_rises;
        reg_we = 1'b1;
        reg_addr = ADDR_INTAKE;
        reg_wdata = word;
        reg_req = 1'b1;
        core_pulse_busy = 1'b1;
        fork
            core_reset_pulse(pin_edge, CORE_RESET_CYCLES + random_below(2));
        join_none
        waited = 0;
        while (ack_now !== 1'b1) begin
            host_step();
            if (++waited > ACK_LIMIT) begin
                fail($sformatf("%s: no reg_ack", name));
                finish_run();
            end
        end
        release_request();
        wait (!core_pulse_busy);
        acks = ack_rises - rises_before;
        checks++;
        if (acks != 1)
            fail($sformatf("%s: the host saw %0d reg_ack pulses", name, acks));
        expected = '{0, 0, 0};
        repeat (4) host_step();

        check_intake(name, !cleared);
        outcome = cleared ? "must be cleared" : "must hold pause";
        $display("%s: request edge at %0d ps of clk, access edge %0d at %0.3f ns, first acting edge %0d at %0.3f ns, reg_ack seen at %0.3f ns, %s",
                 name, edge_phase(request_edge), access, clk_time(access) / 1000.0, first_acting,
                 clk_time(first_acting) / 1000.0, ack_seen_ps / 1000.0, outcome);
        count_phases(request_edge, mgmt_edge_at_or_before(clk_time(first_acting - 1)) + 1, bin, 1'b0, name);
        check_counters({name, ", then events"});
    endtask

    // core reset of the minimum length during a read of 0x4002 or 0x4006
    // The reset's first acting edge is offset edges after the read's access edge. From
    // offset 1 on, the done level rose before the reset and the host must get the word
    // loaded at the access edge: the written counter, or 3 (pause and idle) after a write
    // of 1 to 0x4006. Otherwise the core does the read after the reset, and it returns 0
    // for the cleared counter (no events come) or 2 with pause cleared.
    // The mgmt_clk edge after the request edge, which first samples done, is kept clear
    // of clk as well, so that both simulators take the same handshake.
    task automatic core_read_case(bit intake, int offset);
        int request_edge, access, pin_edge, first_acting, acks, rises_before, waited, bin;
        bit [15:0] addr = intake ? ADDR_INTAKE : ADDR_COUNTER;
        bit [31:0] word = intake ? 32'd1 : random32() | 32'h0002_0000;
        bit [31:0] loaded = intake ? 32'd3 : word;
        bit [31:0] after_reset = intake ? 32'd2 : 32'd0;
        bit [31:0] data, wanted;
        string name, note;

        reg_write(addr, word);
        bin = draw_bin(READ_DECK);
        wait_for_clear_edge(1, 0, 1, 0, bin, request_edge);
        access = access_edge(request_edge);
        pin_edge = access - 3 + offset;
        first_acting = pin_edge + 3;
        wanted = offset > 0 ? loaded : after_reset;
        name = $sformatf("core reset acting from %s, read of %h after a write of %h", phase_name(offset), addr, word);

        rises_before = ack_rises;
        reg_we = 1'b0;
        reg_addr = addr;
        reg_wdata = random32();
        reg_req = 1'b1;
        core_pulse_busy = 1'b1;
        fork
            core_reset_pulse(pin_edge, CORE_RESET_CYCLES);
        join_none
        waited = 0;
        while (ack_now !== 1'b1) begin
            host_step();
            if (++waited > ACK_LIMIT) begin
                fail($sformatf("%s: no reg_ack", name));
                finish_run();
            end
        end
        data = rdata_now;
        release_request();
        wait (!core_pulse_busy);
        repeat (4) host_step();

        acks = ack_rises - rises_before;
        checks++;
        if (acks != 1)
            fail($sformatf("%s: the host saw %0d reg_ack pulses", name, acks));
        checks++;
        note = data === (offset > 0 ? after_reset : loaded) ? " (the other outcome)" : "";
        if ($isunknown(data))
            fail($sformatf("%s: reg_rdata is %h with reg_ack high", name, data));
        else if (data !== wanted)
            fail($sformatf("%s: the host read %h, expected %h%s", name, data, wanted, note));
        $display("%s: request edge at %0d ps of clk, access edge %0d at %0.3f ns, first acting edge %0d at %0.3f ns, reg_ack seen at %0.3f ns, read %h",
                 name, edge_phase(request_edge), access, clk_time(access) / 1000.0, first_acting,
                 clk_time(first_acting) / 1000.0, ack_seen_ps / 1000.0, data);
        count_read_phase(request_edge, bin, name);

        expected = '{0, 0, 0};
        check_intake(name, 1'b0);
        check_counters({name, ", then events"});
    endtask

    // management reset alone during a write of 0x4006 that flips pause: done, the write is in
    // force; not done, pause keeps its value. Either way the host then repeats the write.
    task automatic mgmt_intake_case(int lead, bit was_paused);
        int request_edge, reset_edge, access, fall_seen, acks, rises_before, bin;
        bit [31:0] word = {random32()} & ~32'h1 | 32'(!was_paused);
        bit done, aborted;
        string name, outcome;

        preset_counters();
        reg_write(ADDR_INTAKE, 32'(was_paused));
        bin = draw_bin(RESET_DECK);
        wait_for_clear_edge(4, 0, lead + 1, lead, bin, request_edge);
        reset_edge = request_edge + lead;
        access = access_edge(request_edge);
        fall_seen = clk_edge_after(mgmt_time(reset_edge + 1)) + 1;
        done = lead >= 0 && fall_seen >= access;
        name = $sformatf("management reset acting from %s, write %h to 4006", request_phase_name(lead), word);

        mgmt_pulse_busy = 1'b1;
        fork
            mgmt_reset_pulse(reset_edge - 2, MGMT_RESET_CYCLES + random_below(2));
        join_none
        repeat (3) host_step();
        rises_before = ack_rises;
        reg_we = 1'b1;
        reg_addr = ADDR_INTAKE;
        reg_wdata = word;
        reg_req = 1'b1;
        aborted = 1'b0;
        forever begin
            host_step();
            if (ack_now === 1'b1)
                break;
            if (mgmt_edge_at_or_before(now_ps()) >= reset_edge) begin
                aborted = 1'b1;
                break;
            end
        end
        release_request();
        outcome = done ? "write done" : "write not done";
        if (!aborted)
            outcome = {outcome, ", acknowledged before the reset"};
        $display("%s: reset acts from %0d ps of clk, access edge %0d at %0.3f ns, %s", name,
                 edge_phase(reset_edge), access, clk_time(access) / 1000.0, outcome);
        count_phases(request_edge, reset_edge, bin, 1'b1, name);
        wait (!mgmt_pulse_busy);
        acks = ack_rises - rises_before;
        checks++;
        if (acks != (aborted ? 0 : 1))
            fail($sformatf("%s: the host saw %0d reg_ack pulses", name, acks));
        check_intake(name, done ? !was_paused : was_paused);
        check_counters(name);

        reg_write(ADDR_INTAKE, word);
        check_intake({name, ", write repeated"}, !was_paused);
    endtask

    // memories: the length-0 list at row 0, the row read after it and action-data row 0
    task automatic load_memories();
        for (int word = 0; word < 6; word++) begin
            reg_write(16'h0000 + 16'(word), 32'd0);
            reg_write(16'h0008 + 16'(word), 32'd0);
        end
        for (int word = 0; word < 4; word++)
            reg_write(16'h2000 + 16'(word), 32'd0);
    endtask

    // end of run
    task automatic finish_run();
        int write_hit, reset_hit, read_hit;
        string write_line = histogram(write_phases, write_hit);
        string reset_line = histogram(reset_phases, reset_hit);
        string read_line = histogram(read_phases, read_hit);
        $display("write edges against clk in %0d ps bins:%s", PHASE_BIN_PS, write_line);
        $display("reset edges against clk in %0d ps bins:%s", PHASE_BIN_PS, reset_line);
        $display("read edges against clk in %0d ps bins:%s", PHASE_BIN_PS, read_line);
        $display("FIGURE phase_bins=%0d write_bins_hit=%0d reset_bins_hit=%0d", phase_bins, write_hit, reset_hit);
        $display("%0d checks, %0d headers through the block", checks, headers_out);
        if (errors == 0 && checks > 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    endtask

    initial begin
        bit [31:0] data;
        int order [3];
        void'($value$plusargs("seed=%d", seed));
        rng_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
        if (rng_state == 0)
            rng_state = 1;
        wait (clk_period_ps > 0);
        $display("reset and counter write bench, seed %0d, clk period %0d ps", seed, clk_period_ps);
        phase_bins = int'(clk_period_ps / PHASE_BIN_PS);
        if (phase_bins < 1 || phase_bins > PHASE_BINS_MAX) begin
            fail($sformatf("a clk period of %0d ps gives %0d phase bins", clk_period_ps, phase_bins));
            finish_run();
        end

        // both resets from time 0; the core leaves its reset after the management reset
        // has acted, so it takes no access from the power-up request registers
        wait_until_ps(mgmt_time(10) + DRIVE_PS);
        mgmt_rst_n = 1'b1;
        mgmt_acting_from = 0;
        mgmt_acting_to = 11;
        wait_until_ps(mgmt_time(12));
        @(posedge clk);
        #(DRIVE_PS / 1000.0);
        rst_n = 1'b1;
        repeat (4) @(posedge clk);
        hdr_out_tready = 1'b1;
        judging = 1'b1;

        reg_read(ADDR_ID, data);
        if (data !== 32'h4D41_4531)
            fail($sformatf("identification register read %h", data));
        reg_read(ADDR_REVISION, data);
        if (data !== 32'h0000_0102)
            fail($sformatf("revision register read %h, expected 00000102 (intake pause)", data));
        load_memories();
        reg_write(ADDR_INTAKE, 32'd0);
        expected = '{0, 0, 0};
        check_counters("after both resets");

        for (int i = 0; i < 3; i++)
            order[i] = i;
        for (int i = 2; i > 0; i--) begin
            int j, swap;
            j = random_below(i + 1);
            swap = order[i];
            order[i] = order[j];
            order[j] = swap;
        end

        foreach (order[i])
            for (int offset = -3; offset <= 12; offset++)
                core_reset_case(order[i], offset);

        foreach (order[i])
            for (int lead = -1; lead <= 3; lead++)
                mgmt_reset_case(order[i], lead);

        for (int offset = -3; offset <= 12; offset++)
            core_intake_case(offset);
        for (int lead = -1; lead <= 3; lead++)
            for (int paused = 0; paused < 2; paused++)
                mgmt_intake_case(lead, paused[0]);

        for (int offset = -3; offset <= 12; offset++)
            for (int intake = 0; intake < 2; intake++)
                core_read_case(intake[0], offset);

        finish_run();
    end

    // watchdog
    initial begin
        #(500000.0);
        fail("watchdog: the run did not finish in 500 us");
        finish_run();
    end

endmodule
