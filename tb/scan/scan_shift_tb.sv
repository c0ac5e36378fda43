// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

    localparam real PERIOD = 10.0;

    logic clk = 1'b0;
    logic scan_en = 1'b1;
    logic [31:0] scan_in = '0;
    wire  [31:0] scan_out;

    logic hdr_in_tlast, hdr_in_tvalid, hdr_out_tready;
    logic [511:0] hdr_in_tdata;
    logic [63:0] hdr_in_tkeep;
    logic [19:0] hdr_in_tuser;
    logic [511:0] pay_in_data;
    logic [15:0] pay_in_side;
    logic reg_req, reg_we, rst_n, mgmt_rst_n;
    logic [15:0] reg_addr;
    logic [31:0] reg_wdata;

    wire hdr_in_tready, hdr_out_tlast, hdr_out_tvalid, reg_ack;
    wire [511:0] hdr_out_tdata, pay_out_data;
    wire [63:0] hdr_out_tkeep;
    wire [19:0] hdr_out_tuser;
    wire [15:0] pay_out_side;
    wire [31:0] reg_rdata;

    // Both clock pins take the tester's clock in phase.
    mansoura_ae dut (
        .clk(clk), .mgmt_clk(clk), .rst_n(rst_n), .mgmt_rst_n(mgmt_rst_n),
        .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
        .hdr_in_tdata(hdr_in_tdata), .hdr_in_tkeep(hdr_in_tkeep), .hdr_in_tuser(hdr_in_tuser),
        .hdr_in_tlast(hdr_in_tlast), .hdr_in_tvalid(hdr_in_tvalid), .hdr_in_tready(hdr_in_tready),
        .hdr_out_tdata(hdr_out_tdata), .hdr_out_tkeep(hdr_out_tkeep), .hdr_out_tuser(hdr_out_tuser),
        .hdr_out_tlast(hdr_out_tlast), .hdr_out_tvalid(hdr_out_tvalid), .hdr_out_tready(hdr_out_tready),
        .pay_in_data(pay_in_data), .pay_in_side(pay_in_side),
        .pay_out_data(pay_out_data), .pay_out_side(pay_out_side),
        .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
        .reg_ack(reg_ack), .reg_rdata(reg_rdata)
    );

    `include "scan_chain_map.svh"

    // Stimulus phases, each a little longer than the longest chain:
    // 0011 flush, zeros with a single one, random bits, ones.
    localparam int PHASE = LONGEST + 8;
    localparam int CYCLES = 5 * PHASE;
    localparam int WALK_CYCLE = 2 * PHASE;

    bit stimulus [CHAINS][CYCLES];
    int seed = 1;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        for (int chain = 0; chain < CHAINS; chain++)
            for (int cycle = 0; cycle < CYCLES; cycle++)
                if (cycle < PHASE)
                    stimulus[chain][cycle] = ((cycle + chain) >> 1) & 1;
                else if (cycle < 3 * PHASE)
                    stimulus[chain][cycle] = cycle == WALK_CYCLE;
                else if (cycle < 4 * PHASE)
                    stimulus[chain][cycle] = $urandom() & 1;
                else
                    stimulus[chain][cycle] = 1'b1;
    end

    // The functional inputs change at random every cycle, resets included,
    // because shifting must not depend on them.
    task automatic randomize_inputs();
        hdr_in_tdata = {16{$urandom()}};
        hdr_in_tkeep = {$urandom(), $urandom()};
        hdr_in_tuser = $urandom();
        hdr_in_tlast = $urandom();
        hdr_in_tvalid = $urandom();
        hdr_out_tready = $urandom();
        pay_in_data = {16{$urandom()}};
        pay_in_side = $urandom();
        reg_req = $urandom();
        reg_we = $urandom();
        reg_addr = $urandom();
        reg_wdata = $urandom();
        rst_n = $urandom();
        mgmt_rst_n = $urandom();
    endtask

    // Macro enables must stay low throughout.
    int enable_faults = 0;
    bit watching = 1'b0;

    always @(macro_ce or macro_we)
        if (watching)
            check_enables();

    function automatic void check_enables();
        for (int macro = 0; macro < MACROS; macro++)
            if (macro_ce[macro] !== 1'b0 || macro_we[macro] !== 1'b0) begin
                if (enable_faults < 10)
                    $display("SCAN FAIL %s ce_in=%b we_in=%b at %0t", MACRO_NAME[macro],
                             macro_ce[macro], macro_we[macro], $time);
                enable_faults++;
            end
    endfunction

    // Chain contents and outputs are sampled just before each rising edge,
    // when the lockup latch is transparent. At sample n an element of depth d
    // shows the bit shifted in at cycle n - 1 - d.
    int stream_faults [CHAINS];
    int element_faults = 0;
    int chain_element_faults [CHAINS];
    int element_checks = 0;
    int stream_checks = 0;
    int first_change [CHAINS];
    logic walk_level [CHAINS];

    function automatic void check_sample(int cycle);
        for (int chain = 0; chain < CHAINS; chain++) begin
            int shifted = cycle - LENGTH[chain];
            if (shifted >= 0)
                stream_checks++;
            if (shifted >= 0 && scan_out[chain] !== (stimulus[chain][shifted] ^ OUT_INVERTED[chain])) begin
                if (stream_faults[chain] < 3)
                    $display("SCAN FAIL chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                             scan_out[chain], stimulus[chain][shifted] ^ OUT_INVERTED[chain]);
                stream_faults[chain]++;
            end
            if (cycle == WALK_CYCLE + 1)
                walk_level[chain] = scan_out[chain];
            else if (cycle > WALK_CYCLE + 1 && first_change[chain] < 0 && scan_out[chain] !== walk_level[chain])
                first_change[chain] = cycle;
        end

        for (int element = 0; element < ELEMENTS; element++) begin
            int shifted = cycle - 1 - ELEMENT_DEPTH[element];
            bit expected;
            if (shifted < 0)
                continue;
            expected = stimulus[ELEMENT_CHAIN[element]][shifted] ^ ELEMENT_INVERTED[element];
            element_checks++;
            if (element_out[element] !== expected) begin
                if (chain_element_faults[ELEMENT_CHAIN[element]]++ < 3)
                    $display("SCAN FAIL chain %0d depth %0d %s: %b, expected %b at cycle %0d",
                             ELEMENT_CHAIN[element], ELEMENT_DEPTH[element], ELEMENT_NAME[element],
                             element_out[element], expected, cycle);
                element_faults++;
            end
        end
    endfunction

    initial begin
        int length_faults;
        int failed_chains;
        int shortest;

        length_faults = 0;
        failed_chains = 0;
        shortest = LONGEST;

        for (int chain = 0; chain < CHAINS; chain++) begin
            stream_faults[chain] = 0;
            chain_element_faults[chain] = 0;
            first_change[chain] = -1;
        end

        // Inputs change on the falling edge, so every rising edge sees them settled.
        for (int cycle = 0; cycle <= CYCLES; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = cycle < CYCLES ? stimulus[chain][cycle] : 1'b0;
            randomize_inputs();
            #(PERIOD / 2 - 1.0);
            if (cycle == 0) begin
                watching = 1'b1;
                check_enables();
            end
            check_sample(cycle);
            #1.0 clk = 1'b1;
            #(PERIOD / 2) clk = 1'b0;
        end

        // The single one leaves the chain as many cycles after it entered as
        // the chain has flops.
        for (int chain = 0; chain < CHAINS; chain++) begin
            int measured = first_change[chain] < 0 ? -1 : first_change[chain] - WALK_CYCLE;
            if (measured != LENGTH[chain] || walk_level[chain] !== OUT_INVERTED[chain]) begin
                $display("SCAN FAIL chain %0d: measured length %0d, listed %0d; inverted %b, listed %b",
                         chain, measured, LENGTH[chain], walk_level[chain], OUT_INVERTED[chain]);
                length_faults++;
            end
            if (stream_faults[chain] != 0 || measured != LENGTH[chain])
                failed_chains++;
            if (LENGTH[chain] < shortest)
                shortest = LENGTH[chain];
        end

        $display("SCAN chains %0d, flops %0d to %0d, cycles %0d", CHAINS, shortest, LONGEST, CYCLES);
        $display("SCAN checks: %0d at scan_out, %0d of chain elements, %0d macro enables watched",
                 stream_checks, element_checks, 2 * MACROS);
        $display("SCAN chains failing %0d, length faults %0d, element faults %0d, macro enable faults %0d",
                 failed_chains, length_faults, element_faults, enable_faults);
        if (failed_chains == 0 && length_faults == 0 && element_faults == 0 && enable_faults == 0
                && stream_checks > 0 && element_checks > 0 && MACROS > 0)
            $display("SCAN PASS");
        else
            $display("SCAN FAIL");
        $finish;
    end

endmodule
