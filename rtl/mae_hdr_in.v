// Header input link receiver and header buffer.
// We frame on TLAST: a packet's first beat loads the header buffer, and the
// beat with TLAST starts its list. A one-beat packet, a packet without TLAST on
// its second beat, or a first beat whose TKEEP is not contiguous from bit 0
// becomes an error header with a null list. TREADY is a register that opens
// for a first beat only when the sequencer allows it at the next edge and the
// intake is not paused.
module mae_hdr_in (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire [511:0] hdr_in_tdata,
    input  wire [63:0]  hdr_in_tkeep,
    input  wire [19:0]  hdr_in_tuser,
    input  wire         hdr_in_tlast,
    input  wire         hdr_in_tvalid,
    output wire         hdr_in_tready,

    input  wire         first_allowed,
    input  wire         issue_ok,
    input  wire         pause,
    output wire         waiting,
    output wire         start,
    output wire         start_null,
    output wire         read_pending,
    output wire         malformed,

    output wire [511:0] header_data,
    output wire [6:0]   header_length,
    output wire [19:0]  header_tuser,
    output reg          header_error
);

    localparam FIRST  = 2'd0;
    localparam SECOND = 2'd1;
    localparam DROP   = 2'd2;
    localparam HOLD   = 2'd3;

    reg [1:0] state;
    reg [1:0] state_next;
    reg       ready;

    // beat moves
    wire move        = hdr_in_tvalid & hdr_in_tready;
    wire first_move  = move & (state == FIRST);
    wire second_move = move & (state == SECOND);
    wire drop_move   = move & (state == DROP);

    // TKEEP contiguity and length
    wire       keep_gap = |(hdr_in_tkeep[63:1] & ~hdr_in_tkeep[62:0]);
    wire [6:0] keep_length;

    // The length is the binary code of a thermometer, so bit b is set where a
    // run of ones ends inside an odd block of 2^b positions.
    genvar b;
    genvar m;
    generate
        for (b = 0; b < 6; b = b + 1) begin : g_length_bit
            wire [(32 >> b) - 1:0] run_end;
            for (m = 0; m < (32 >> b); m = m + 1) begin : g_block
                assign run_end[m] = hdr_in_tkeep[(2 * m + 1) * (1 << b) - 1] & ~hdr_in_tkeep[(2 * m + 2) * (1 << b) - 1];
            end
            assign keep_length[b] = |run_end;
        end
    endgenerate

    assign keep_length[6] = hdr_in_tkeep[63];

    // list start
    // A one-beat packet can arrive one edge before the running list allows a
    // new start, so its null list then waits one cycle in HOLD.
    wire one_beat     = first_move & hdr_in_tlast;
    wire second_last  = second_move & hdr_in_tlast;
    wire drop_last    = drop_move & hdr_in_tlast;
    wire one_beat_now = one_beat & issue_ok;

    assign start        = one_beat_now | (state == HOLD) | second_last | drop_last;
    assign start_null   = ~second_last | header_error;
    assign read_pending = (state == SECOND) & ~header_error;
    assign malformed    = one_beat | (second_last & header_error) | drop_last;

    // framing
    always @(*) begin
        state_next = state;
        case (state)
            FIRST: begin
                if (first_move & ~hdr_in_tlast)
                    state_next = SECOND;
                else if (one_beat & ~issue_ok)
                    state_next = HOLD;
            end
            SECOND: begin
                if (second_move)
                    state_next = hdr_in_tlast ? FIRST : DROP;
            end
            DROP: begin
                if (drop_last)
                    state_next = FIRST;
            end
            default: state_next = FIRST;
        endcase
    end

    always @(posedge clk) begin
        if (rst) begin
            state <= FIRST;
            ready <= 1'b0;
        end else begin
            state <= state_next;
            if (state_next == SECOND || state_next == DROP)
                ready <= 1'b1;
            else if (state_next == HOLD)
                ready <= 1'b0;
            else
                ready <= first_allowed & ~pause;
        end
    end

    assign hdr_in_tready = ready & ~rst;
    assign waiting       = (state == FIRST);

    // error flag
    always @(posedge clk) begin
        if (first_move)
            header_error <= keep_gap | hdr_in_tlast;
        else if (second_move & ~hdr_in_tlast)
            header_error <= 1'b1;
    end

    // header buffer
    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : g_data
            wire        gated_clk;
            reg  [31:0] word;

            mae_clock_gate u_gate (
                .clk       (clk),
                .enable    (first_move),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            always @(posedge gated_clk)
                word <= hdr_in_tdata[32 * g +: 32];

            assign header_data[32 * g +: 32] = word;
        end
    endgenerate

    wire        meta_clk;
    reg  [6:0]  length;
    reg  [19:0] tuser;

    mae_clock_gate u_meta_gate (
        .clk       (clk),
        .enable    (first_move),
        .scan_en   (scan_en),
        .gated_clk (meta_clk)
    );

    always @(posedge meta_clk) begin
        length <= keep_length;
        tuser  <= hdr_in_tuser;
    end

    assign header_length = length;
    assign header_tuser  = tuser;

endmodule
