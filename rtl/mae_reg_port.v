// Register port: management-side request registers, the handshake into the
// core, the register map, the row staging buffer, the status counters and
// the intake control and status word.
// The management side raises a request level and holds address and data
// while it is high. The core copies them when it sees the level, does the
// access when the memory is free, and holds a done level until the request
// falls, through a core reset too. The management side then answers the
// host on reg_ack.
module mae_reg_port #(
    parameter N_SLOTS = 5
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         mgmt_clk,
    input  wire         mgmt_rst,
    input  wire         scan_en,

    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [15:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,

    input  wire         bundle_busy,
    input  wire         action_busy,
    input  wire         template_busy,

    output wire         bundle_go,
    output wire         action_go,
    output wire         template_go,
    output wire         port_write,
    output wire [9:0]   bundle_row,
    output wire [2:0]   bundle_word,
    output wire [9:0]   action_row,
    output wire [1:0]   action_word,
    output wire [7:0]   template_row,
    output wire [3:0]   template_word,
    output wire [191:0] bundle_write_data,
    output wire [127:0] action_write_data,
    output wire [511:0] template_write_data,
    input  wire [31:0]  bundle_read_data,
    input  wire [31:0]  action_read_data,
    input  wire [31:0]  template_read_data,

    input  wire         header_sent,
    input  wire         malformed,
    input  wire         length_error,

    input  wire         intake_idle,
    output reg          pause
);

    // management side

    reg  request;
    reg  ack;
    wire done_sync;
    reg  done;

    mae_sync u_done_sync (
        .clk      (mgmt_clk),
        .rst      (mgmt_rst),
        .async_in (done),
        .sync_out (done_sync)
    );

    wire take      = reg_req & ~request & ~ack & ~done_sync;
    wire done_seen = request & done_sync;

    always @(posedge mgmt_clk) begin
        if (mgmt_rst) begin
            request <= 1'b0;
            ack     <= 1'b0;
        end else begin
            if (take)
                request <= 1'b1;
            else if (done_sync)
                request <= 1'b0;

            if (done_seen)
                ack <= 1'b1;
            else if (~reg_req)
                ack <= 1'b0;
        end
    end

    assign reg_ack = ack & ~mgmt_rst;

    // request registers
    wire        request_data_clk;
    wire        request_addr_clk;
    reg  [31:0] request_wdata;
    reg  [15:0] request_addr;
    reg         request_we;

    mae_clock_gate u_request_data_gate (
        .clk       (mgmt_clk),
        .enable    (take),
        .scan_en   (scan_en),
        .gated_clk (request_data_clk)
    );

    mae_clock_gate u_request_addr_gate (
        .clk       (mgmt_clk),
        .enable    (take),
        .scan_en   (scan_en),
        .gated_clk (request_addr_clk)
    );

    always @(posedge request_data_clk)
        request_wdata <= reg_wdata;

    always @(posedge request_addr_clk) begin
        request_addr <= reg_addr;
        request_we   <= reg_we;
    end

    // read data towards the host
    wire        answer_clk;
    reg  [31:0] answer;
    reg  [31:0] core_rdata;  // core side, loaded before done rises

    mae_clock_gate u_answer_gate (
        .clk       (mgmt_clk),
        .enable    (done_seen),
        .scan_en   (scan_en),
        .gated_clk (answer_clk)
    );

    // core_rdata is stable while done is high, which done_sync follows.
    always @(posedge answer_clk)
        answer <= core_rdata;

    assign reg_rdata = answer;

    // core side

    localparam IDLE    = 2'd0;
    localparam PENDING = 2'd1;
    localparam READING = 2'd2;
    localparam DONE    = 2'd3;

    wire      request_sync;
    reg [1:0] state;

    // The core reset leaves this synchronizer running, so the core still
    // sees the request fall while it is in reset. It refills from the
    // request level within two edges of any start state.
    mae_sync u_request_sync (
        .clk      (clk),
        .rst      (1'b0),
        .async_in (request),
        .sync_out (request_sync)
    );

    // copies of the request
    wire        copy      = (state == IDLE) & request_sync;
    wire        copy_data_clk;
    wire        copy_addr_clk;
    reg  [31:0] wdata;
    reg  [15:0] addr;
    reg         we;

    mae_clock_gate u_copy_data_gate (
        .clk       (clk),
        .enable    (copy),
        .scan_en   (scan_en),
        .gated_clk (copy_data_clk)
    );

    mae_clock_gate u_copy_addr_gate (
        .clk       (clk),
        .enable    (copy),
        .scan_en   (scan_en),
        .gated_clk (copy_addr_clk)
    );

    always @(posedge copy_data_clk)
        wdata <= request_wdata;

    always @(posedge copy_addr_clk) begin
        addr <= request_addr;
        we   <= request_we;
    end

    // address decode
    wire is_bundle   = (addr[15:13] == 3'b000);
    wire is_action   = (addr[15:12] == 4'h2);
    wire is_template = (addr[15:12] == 4'h3);
    wire is_status   = (addr[15:3] == 13'h0800);

    wire [3:0] word = is_bundle ? {1'b0, addr[2:0]} : (is_action ? {2'b00, addr[1:0]} : addr[3:0]);

    wire bundle_reserved = (addr[2:1] == 2'b11);
    wire commit_word     = (is_bundle & (addr[2:0] == 3'd5)) | (is_action & (addr[1:0] == 2'd3)) | (is_template & (addr[3:0] == 4'd15));
    wire staged_word     = (is_bundle & (addr[2:0] < 3'd5)) | (is_action & (addr[1:0] < 2'd3)) | (is_template & (addr[3:0] < 4'd15));

    wire commit      = we & commit_word;
    wire stage       = we & staged_word;
    wire memory_read = ~we & ((is_bundle & ~bundle_reserved) | is_action | is_template);
    wire busy        = (is_bundle & bundle_busy) | (is_action & action_busy) | (is_template & template_busy);

    // access
    wire active  = (state == PENDING) & request_sync;
    wire go      = active & (commit | memory_read) & ~busy;
    wire finish  = (active & ~commit & ~memory_read) | (go & commit) | ((state == READING) & request_sync);

    assign bundle_go   = go & is_bundle;
    assign action_go   = go & is_action;
    assign template_go = go & is_template;
    assign port_write  = we;

    // A done level may already have reached the management side, which
    // then takes the read data and drops the request. The core reset
    // therefore keeps a done level until the request falls, so the access
    // is never served twice and core_rdata never reloads under the
    // management side's capture edge.
    wire done_held = (state == DONE) & request_sync;

    always @(posedge clk) begin
        if (rst) begin
            if (done_held) begin
                state <= DONE;
                done  <= 1'b1;
            end else begin
                state <= IDLE;
                done  <= 1'b0;
            end
        end else begin
            case (state)
                IDLE: begin
                    if (request_sync)
                        state <= PENDING;
                end
                PENDING: begin
                    if (~request_sync)
                        state <= IDLE;
                    else if (go & memory_read)
                        state <= READING;
                    else if (finish)
                        state <= DONE;
                end
                READING: begin
                    state <= request_sync ? DONE : IDLE;
                end
                default: begin
                    if (~request_sync)
                        state <= IDLE;
                end
            endcase

            if (finish)
                done <= 1'b1;
            else if (~request_sync)
                done <= 1'b0;
        end
    end

    // rows and words
    assign bundle_row    = addr[12:3];
    assign bundle_word   = addr[2:0];
    assign action_row    = addr[11:2];
    assign action_word   = addr[1:0];
    assign template_row  = addr[11:4];
    assign template_word = addr[3:0];

    // staging buffer
    // Word 15 of a template row is only ever the commit word, so it is
    // never staged.
    wire [479:0] staging;

    genvar g;
    generate
        for (g = 0; g < 15; g = g + 1) begin : g_staging
            wire        gated_clk;
            reg  [31:0] value;

            mae_clock_gate u_gate (
                .clk       (clk),
                .enable    (active & stage & (word == g)),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            always @(posedge gated_clk)
                value <= wdata;

            assign staging[32 * g +: 32] = value;
        end
    endgenerate

    assign bundle_write_data   = {wdata, staging[159:0]};
    assign action_write_data   = {wdata, staging[95:0]};
    assign template_write_data = {wdata, staging};

    // status counters
    // Each counter is 32 bits. The lower half keeps its own gate, enabled
    // by the counter's event, a write to the counter or the reset; the
    // upper half has a gate of its own, enabled by the lower half's carry
    // with the event, the write or the reset, so it clocks once in 65,536
    // events. A write loads the written word, and an event in the same
    // cycle is not counted. A write finishes in the cycle that it is done.
    wire [31:0] sent_count;
    wire [31:0] malformed_count;
    wire [31:0] length_error_count;
    wire [2:0]  count_events = {length_error, malformed, header_sent};
    wire        status_write = finish & we & is_status;
    wire [95:0] counts;

    generate
        for (g = 0; g < 3; g = g + 1) begin : g_counter
            wire        count_write = status_write & (addr[2:0] == g + 2);
            wire        gated_clk;
            wire        upper_clk;
            reg  [15:0] value;
            reg  [15:0] upper;

            mae_clock_gate u_gate (
                .clk       (clk),
                .enable    (count_events[g] | count_write | rst),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            always @(posedge gated_clk) begin
                if (rst)
                    value <= 16'd0;
                else if (count_write)
                    value <= wdata[15:0];
                else
                    value <= value + 16'd1;
            end

            mae_clock_gate u_upper_gate (
                .clk       (clk),
                .enable    ((count_events[g] & (&value)) | count_write | rst),
                .scan_en   (scan_en),
                .gated_clk (upper_clk)
            );

            always @(posedge upper_clk) begin
                if (rst)
                    upper <= 16'd0;
                else if (count_write)
                    upper <= wdata[31:16];
                else
                    upper <= upper + 16'd1;
            end

            assign counts[32 * g +: 32] = {upper, value};
        end
    endgenerate

    assign sent_count         = counts[31:0];
    assign malformed_count    = counts[63:32];
    assign length_error_count = counts[95:64];

    // intake pause
    // It has no asynchronous path and clears through the synchronized core
    // reset, which acts for at least two edges.
    wire pause_write = status_write & (addr[2:0] == 3'd6);

    always @(posedge clk) begin
        if (rst)
            pause <= 1'b0;
        else if (pause_write)
            pause <= wdata[0];
    end

    // read data
    reg [31:0] status_value;

    always @(*) begin
        case (addr[2:0])
            3'd0:    status_value = 32'h4D41_4531;
            3'd1:    status_value = N_SLOTS;
            3'd2:    status_value = sent_count;
            3'd3:    status_value = malformed_count;
            3'd4:    status_value = length_error_count;
            3'd5:    status_value = 32'h0000_0102;
            3'd6:    status_value = {30'd0, intake_idle, pause};
            default: status_value = 32'd0;
        endcase
    end

    wire [31:0] memory_value = is_bundle ? bundle_read_data : (is_action ? action_read_data : template_read_data);
    wire [31:0] read_value   = (state == READING) ? memory_value : ((is_status & ~we) ? status_value : 32'd0);
    wire        rdata_clk;

    mae_clock_gate u_rdata_gate (
        .clk       (clk),
        .enable    (finish),
        .scan_en   (scan_en),
        .gated_clk (rdata_clk)
    );

    always @(posedge rdata_clk)
        core_rdata <= read_value;

endmodule
