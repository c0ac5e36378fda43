// Four-state check: no control output or macro enable is unknown once both resets have acted,
// the 96 counter bits of release 1.1 are known and zero, and the intake word of release 1.5
// reads idle
`timescale 1ns/1ps

module mae_xcheck_tb;

    localparam int CORE_RESET_CYCLES = 4;
    localparam int MGMT_RESET_CYCLES = 8;

    logic         clk = 1'b0;
    logic         mgmt_clk = 1'b0;
    logic         rst_n = 1'bx;
    logic         mgmt_rst_n = 1'bx;
    logic         scan_en = 1'b0;
    logic [31:0]  scan_in = 'x;
    wire  [31:0]  scan_out;
    logic [511:0] hdr_in_tdata = 'x;
    logic [63:0]  hdr_in_tkeep = 'x;
    logic [19:0]  hdr_in_tuser = 'x;
    logic         hdr_in_tlast = 1'bx;
    logic         hdr_in_tvalid = 1'bx;
    wire          hdr_in_tready;
    wire  [511:0] hdr_out_tdata;
    wire  [63:0]  hdr_out_tkeep;
    wire  [19:0]  hdr_out_tuser;
    wire          hdr_out_tlast;
    wire          hdr_out_tvalid;
    logic         hdr_out_tready = 1'bx;
    logic [511:0] pay_in_data = 'x;
    logic [15:0]  pay_in_side = 'x;
    wire  [511:0] pay_out_data;
    wire  [15:0]  pay_out_side;
    logic         reg_req = 1'bx;
    logic         reg_we = 1'bx;
    logic [15:0]  reg_addr = 'x;
    logic [31:0]  reg_wdata = 'x;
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

    // Every fakeram instance gets a probe that reports its own path, so the
    // list of macros below is held against the hierarchy of the RTL or of a
    // flat netlist alike.
    bind fakeram_256x64   mae_xcheck_probe #(.BITS(64))  u_xcheck_probe (.ce_in(ce_in), .we_in(we_in), .addr_in(addr_in), .wd_in(wd_in));
    bind fakeram_256x128  mae_xcheck_probe #(.BITS(128)) u_xcheck_probe (.ce_in(ce_in), .we_in(we_in), .addr_in(addr_in), .wd_in(wd_in));
    bind fakeram7_256x256 mae_xcheck_probe #(.BITS(256)) u_xcheck_probe (.ce_in(ce_in), .we_in(we_in), .addr_in(addr_in), .wd_in(wd_in));

    always #0.5555 clk = ~clk;

    initial begin
        #0.37;
        forever #2.0 mgmt_clk = ~mgmt_clk;
    end

    int core_edges = 0;
    int mgmt_edges = 0;
    int core_judged_from = 1 << 30;
    int mgmt_judged_from = 1 << 30;
    int ready_judged_from = 1 << 30;
    int failures = 0;
    int checks = 0;

    always @(posedge clk) core_edges <= core_edges + 1;
    always @(posedge mgmt_clk) mgmt_edges <= mgmt_edges + 1;

    // The reset pins fall after the edges counted here, so the synchronized reset is up
    // after the second edge and every reset flop is cleared at the third.
    initial begin
        repeat (3) @(posedge clk);
        #0.05;
        rst_n = 1'b0;
        hdr_in_tvalid = 1'b0;
        core_judged_from = core_edges + 3;
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #0.05;
        rst_n = 1'b1;
    end

    initial begin
        repeat (3) @(posedge mgmt_clk);
        #0.05;
        mgmt_rst_n = 1'b0;
        reg_req = 1'b0;
        mgmt_judged_from = mgmt_edges + 3;
        repeat (MGMT_RESET_CYCLES) @(posedge mgmt_clk);
        #0.05;
        mgmt_rst_n = 1'b1;
    end

    // the sink's ready toggles; every data input stays unknown
    always @(posedge clk)
        if (rst_n !== 1'bx)
            hdr_out_tready <= core_edges[0];

    // macro enables
    // A listed macro without exactly one probe, or a probe outside the list, fails.
    localparam int MACROS = 18;
    localparam string MACRO_NAME [MACROS] = '{
        "u_bundle_mem.g_bank[0].g_slice[0].u_sram.u_macro",
        "u_bundle_mem.g_bank[0].g_slice[1].u_sram.u_macro",
        "u_bundle_mem.g_bank[0].g_slice[2].u_sram.u_macro",
        "u_bundle_mem.g_bank[1].g_slice[0].u_sram.u_macro",
        "u_bundle_mem.g_bank[1].g_slice[1].u_sram.u_macro",
        "u_bundle_mem.g_bank[1].g_slice[2].u_sram.u_macro",
        "u_bundle_mem.g_bank[2].g_slice[0].u_sram.u_macro",
        "u_bundle_mem.g_bank[2].g_slice[1].u_sram.u_macro",
        "u_bundle_mem.g_bank[2].g_slice[2].u_sram.u_macro",
        "u_bundle_mem.g_bank[3].g_slice[0].u_sram.u_macro",
        "u_bundle_mem.g_bank[3].g_slice[1].u_sram.u_macro",
        "u_bundle_mem.g_bank[3].g_slice[2].u_sram.u_macro",
        "u_action_mem.g_bank[0].u_sram.u_macro",
        "u_action_mem.g_bank[1].u_sram.u_macro",
        "u_action_mem.g_bank[2].u_sram.u_macro",
        "u_action_mem.g_bank[3].u_sram.u_macro",
        "u_template_mem.g_half[0].u_sram.u_macro",
        "u_template_mem.g_half[1].u_sram.u_macro"
    };
    localparam string PROBE_PREFIX = "mae_xcheck_tb.dut.";
    localparam string PROBE_SUFFIX = ".u_xcheck_probe";
    localparam int    PRINTED_FAULTS = 4;

    int macro_probes [MACROS] = '{default: 0};
    int macro_samples [MACROS] = '{default: 0};
    int macro_faults [MACROS] = '{default: 0};
    int address_unknown = 0;
    int data_unknown = 0;
    int stray_macros = 0;
    int macro_checks = 0;
    int macro_failures = 0;
    int macro_judged_from = 1 << 30;
    bit macros_judged = 1'b0;

    function automatic int macro_found(string probe);
        string name = probe;
        if (name.len() > PROBE_PREFIX.len() + PROBE_SUFFIX.len()
                && name.substr(0, PROBE_PREFIX.len() - 1) == PROBE_PREFIX
                && name.substr(name.len() - PROBE_SUFFIX.len(), name.len() - 1) == PROBE_SUFFIX)
            name = name.substr(PROBE_PREFIX.len(), name.len() - PROBE_SUFFIX.len() - 1);
        for (int macro = 0; macro < MACROS; macro++)
            if (name == MACRO_NAME[macro]) begin
                macro_probes[macro]++;
                return macro;
            end
        stray_macros++;
        $error("macro %s is not in the list of %0d", name, MACROS);
        return -1;
    endfunction

    function automatic void macro_sample(int macro, logic ce, logic we, bit address_x, bit data_x);
        if (macro < 0)
            return;
        macro_checks++;
        macro_samples[macro]++;
        if (address_x)
            address_unknown++;
        if (data_x)
            data_unknown++;
        if (ce !== 1'b0 || we !== 1'b0) begin
            macro_failures++;
            macro_faults[macro]++;
            if (macro_faults[macro] <= PRINTED_FAULTS)
                $error("macro %s: ce_in %b we_in %b in cycle %0d after the core reset fell",
                       MACRO_NAME[macro], ce, we, core_edges - core_judged_from + 3);
        end
    endfunction

    // The core leaves its reset before the management reset acts, so it may take
    // an unknown request level from power-up and start an access on it. Enables
    // are judged from the third clk edge after the management reset has acted,
    // when the cleared request level has passed the synchronizer and the core
    // has dropped whatever it took.
    always @(negedge mgmt_clk)
        if (mgmt_edges == mgmt_judged_from)
            macro_judged_from = core_edges + 3;

    always @(negedge clk)
        macros_judged = core_edges >= core_judged_from && core_edges >= macro_judged_from;

    // The spurious access from the power-up request registers may write 0x4006 and leave
    // pause unknown, and pause has no reset of its own until the core reset acts again. So
    // hdr_in_tready is judged only from the core reset that follows the management reset.
    always @(negedge clk)
        if (core_edges >= core_judged_from) begin
            checks++;
            if ($isunknown({hdr_out_tvalid, hdr_out_tlast, hdr_out_tkeep})
                    || (core_edges >= ready_judged_from && $isunknown(hdr_in_tready))) begin
                failures++;
                $error("cycle %0d after the core reset fell: hdr_in_tready %b hdr_out_tvalid %b hdr_out_tlast %b hdr_out_tkeep %h",
                       core_edges - core_judged_from + 3, hdr_in_tready, hdr_out_tvalid, hdr_out_tlast, hdr_out_tkeep);
            end
        end

    always @(negedge mgmt_clk)
        if (mgmt_edges >= mgmt_judged_from) begin
            checks++;
            if ($isunknown(reg_ack)) begin
                failures++;
                $error("mgmt cycle %0d after the management reset fell: reg_ack %b",
                       mgmt_edges - mgmt_judged_from + 3, reg_ack);
            end
        end

    // A second core reset follows the management reset, because before it the core
    // may have taken an access, a counter write among them, from the unknown request
    // registers. In the netlists that access leaves the port's state flops unknown,
    // and the x-pessimism of their enable-feedback multiplexers holds them so until a
    // reset.
    task automatic core_reset_again();
        @(posedge clk);
        #0.05;
        rst_n = 1'b0;
        ready_judged_from = core_edges + 3;
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #0.05;
        rst_n = 1'b1;
        repeat (4) @(posedge clk);
    endtask

    // status registers
    // Once both resets have acted the host reads 0x4002 to 0x4006 through the
    // register port: the counters' 96 bits must be known and zero, the revision
    // 0x102, and the intake word 2 (idle, not paused). It then writes 0 to 0x4006,
    // as after every power-up, and reads it again. Status accesses reach no macro,
    // so the enables stay judged. The host drives its write data known for them,
    // as it does in a system.
    localparam int STATUS_READS = 7;
    localparam logic [15:0] STATUS_ADDRESS [STATUS_READS] = '{16'h4002, 16'h4003, 16'h4004, 16'h4005, 16'h4006,
                                                               16'h4006, 16'h4006};
    localparam bit STATUS_WRITE [STATUS_READS] = '{0, 0, 0, 0, 0, 1, 0};
    localparam logic [31:0] STATUS_EXPECTED [STATUS_READS] = '{32'h0, 32'h0, 32'h0, 32'h0000_0102, 32'h2,
                                                               32'h0, 32'h2};
    logic [31:0] status_read [STATUS_READS];
    int status_done = 0;
    int status_failures = 0;

    initial begin
        wait (mgmt_judged_from < (1 << 30));
        wait (mgmt_edges >= mgmt_judged_from + MGMT_RESET_CYCLES + 4);
        core_reset_again();
        for (int read = 0; read < STATUS_READS; read++) begin
            @(posedge mgmt_clk);
            #0.1;
            reg_we = STATUS_WRITE[read];
            reg_wdata = '0;
            reg_addr = STATUS_ADDRESS[read];
            reg_req = 1'b1;
            fork
                wait (reg_ack === 1'b1);
                repeat (40) @(posedge mgmt_clk);
            join_any
            disable fork;
            status_read[read] = reg_ack !== 1'b1 ? 'x : STATUS_WRITE[read] ? 32'h0 : reg_rdata;
            @(posedge mgmt_clk);
            #0.1;
            reg_req = 1'b0;
            wait (reg_ack === 1'b0);
            status_done++;
        end
    end

    // verdict
    int missing = 0;
    int unsampled = 0;

    initial begin
        #700.0;
        for (int read = 0; read < STATUS_READS; read++)
            if (read >= status_done || status_read[read] !== STATUS_EXPECTED[read]) begin
                status_failures++;
                $error("status register %h read %h, expected %h", 32'(STATUS_ADDRESS[read]),
                       read < status_done ? status_read[read] : 'x, STATUS_EXPECTED[read]);
            end
        $display("XCHECK status: %0d of %0d accesses done, %0d wrong or unknown", status_done, STATUS_READS,
                 status_failures);
        for (int macro = 0; macro < MACROS; macro++) begin
            if (macro_probes[macro] != 1) begin
                missing++;
                $error("macro %s found %0d times in the design, expected once",
                       MACRO_NAME[macro], macro_probes[macro]);
            end else if (macro_samples[macro] < 200) begin
                unsampled++;
                $error("macro %s: enables sampled in %0d cycles, expected 200 or more",
                       MACRO_NAME[macro], macro_samples[macro]);
            end
        end
        $display("XCHECK macros: %0d of %0d found once, %0d not listed, %0d enable samples, %0d unknown or active",
                 MACROS - missing, MACROS, stray_macros, macro_checks, macro_failures);
        $display("XCHECK macros: addr_in unknown in %0d and wd_in in %0d of the samples, which is allowed while ce_in is low",
                 address_unknown, data_unknown);

        if (failures == 0 && checks > 200 && macro_failures == 0 && missing == 0 && unsampled == 0
                && stray_macros == 0 && status_failures == 0)
            $display("XCHECK PASS (%0d samples, %0d of macro enables)", checks, macro_checks);
        else
            $display("XCHECK FAIL (%0d unknown samples of %0d, %0d unknown or active of %0d macro enable samples, %0d macros missing)",
                     failures, checks, macro_failures, macro_checks, missing + unsampled + stray_macros);
        $finish;
    end

endmodule

// One probe in each fakeram instance, whichever of the three sizes
module mae_xcheck_probe #(
    parameter BITS = 64
) (
    input wire            ce_in,
    input wire            we_in,
    input wire [7:0]      addr_in,
    input wire [BITS-1:0] wd_in
);

    int macro = -1;

    initial macro = mae_xcheck_tb.macro_found($sformatf("%m"));

    always @(negedge mae_xcheck_tb.clk)
        if (mae_xcheck_tb.macros_judged)
            mae_xcheck_tb.macro_sample(macro, ce_in, we_in, $isunknown(addr_in), $isunknown(wd_in));

endmodule
