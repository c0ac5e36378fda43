// Four-state check: no control output is unknown once both resets have acted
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

    always #0.5555 clk = ~clk;

    initial begin
        #0.37;
        forever #2.0 mgmt_clk = ~mgmt_clk;
    end

    int core_edges = 0;
    int mgmt_edges = 0;
    int core_judged_from = 1 << 30;
    int mgmt_judged_from = 1 << 30;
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

    always @(negedge clk)
        if (core_edges >= core_judged_from) begin
            checks++;
            if ($isunknown({hdr_in_tready, hdr_out_tvalid, hdr_out_tlast, hdr_out_tkeep})) begin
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

    initial begin
        #300.0;
        if (failures == 0 && checks > 200)
            $display("XCHECK PASS (%0d samples)", checks);
        else
            $display("XCHECK FAIL (%0d unknown samples of %0d)", failures, checks);
        $finish;
    end

endmodule
