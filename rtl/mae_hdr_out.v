// Header output link: the output register and a two-entry skid buffer.
// Headers from the realign stage enter whenever fewer than three are held,
// which depends on registered occupancy only. The output register sends
// each header as two beats and drives the link's data, keep, user and last
// straight from its flops, and the skid buffer refills it as the last beat
// moves.
module mae_hdr_out (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,

    input  wire          out_valid,
    output wire          out_ready,
    input  wire [1023:0] out_vector,
    input  wire [7:0]    out_length,
    input  wire [19:0]   out_tuser,
    input  wire          out_error,

    output wire [511:0]  hdr_out_tdata,
    output wire [63:0]   hdr_out_tkeep,
    output wire [19:0]   hdr_out_tuser,
    output wire          hdr_out_tlast,
    output wire          hdr_out_tvalid,
    input  wire          hdr_out_tready,

    output reg           header_sent
);

    // one header slot: vector, length, TUSER and error flag
    localparam SLOT = 1024 + 8 + 20 + 1;

    reg        head_valid;
    reg        head_last;
    reg  [1:0] skid_count;
    reg        skid_read;
    reg        skid_write;

    wire [SLOT-1:0] skid0;
    wire [SLOT-1:0] skid1;
    wire [511:0]    head_upper;
    wire [7:0]      head_length;
    wire            head_error;

    // beat moves
    wire move       = hdr_out_tvalid & hdr_out_tready;
    wire first_move = move & ~head_last;
    wire last_move  = move & head_last;

    // header flow
    wire head_free  = ~head_valid | last_move;
    wire skid_full  = skid_count[1];
    wire skid_empty = (skid_count == 2'd0);
    wire take       = out_valid & out_ready;
    wire head_load  = head_free & (~skid_empty | take);
    wire skid_pop   = head_free & ~skid_empty;
    wire skid_push  = take & ~(head_free & skid_empty);

    assign out_ready = ~(head_valid & skid_full);

    wire [SLOT-1:0] incoming = {out_error, out_tuser, out_length, out_vector};
    wire [SLOT-1:0] skid_head = skid_read ? skid1 : skid0;
    wire [SLOT-1:0] source    = skid_empty ? incoming : skid_head;

    wire [1023:0] source_vector = source[1023:0];
    wire [7:0]    source_length = source[1031:1024];
    wire [19:0]   source_tuser  = source[1051:1032];
    wire          source_error  = source[1052];

    always @(posedge clk) begin
        if (rst) begin
            head_valid  <= 1'b0;
            head_last   <= 1'b0;
            skid_count  <= 2'd0;
            skid_read   <= 1'b0;
            skid_write  <= 1'b0;
            header_sent <= 1'b0;
        end else begin
            if (head_load)
                head_valid <= 1'b1;
            else if (last_move)
                head_valid <= 1'b0;

            if (head_load)
                head_last <= 1'b0;
            else if (first_move)
                head_last <= 1'b1;

            if (skid_push & ~skid_pop)
                skid_count <= skid_count + 2'd1;
            else if (skid_pop & ~skid_push)
                skid_count <= skid_count - 2'd1;

            if (skid_pop)
                skid_read <= ~skid_read;
            if (skid_push)
                skid_write <= ~skid_write;

            header_sent <= last_move;
        end
    end

    assign hdr_out_tvalid = head_valid & ~rst;
    assign hdr_out_tlast  = head_last;

    // skid entries
    genvar g;
    generate
        for (g = 0; g < 33; g = g + 1) begin : g_skid
            localparam WIDTH = (g == 32) ? SLOT - 1024 : 32;

            wire             clk0;
            wire             clk1;
            reg  [WIDTH-1:0] entry0;
            reg  [WIDTH-1:0] entry1;

            mae_clock_gate u_gate0 (
                .clk       (clk),
                .enable    (skid_push & ~skid_write),
                .scan_en   (scan_en),
                .gated_clk (clk0)
            );

            mae_clock_gate u_gate1 (
                .clk       (clk),
                .enable    (skid_push & skid_write),
                .scan_en   (scan_en),
                .gated_clk (clk1)
            );

            always @(posedge clk0)
                entry0 <= incoming[32 * g +: WIDTH];

            always @(posedge clk1)
                entry1 <= incoming[32 * g +: WIDTH];

            assign skid0[32 * g +: WIDTH] = entry0;
            assign skid1[32 * g +: WIDTH] = entry1;
        end
    endgenerate

    // output beat data
    // An error header sends zero data on both beats.
    wire [511:0] first_data  = source_error ? 512'd0 : source_vector[511:0];
    wire [511:0] second_data = head_error ? 512'd0 : head_upper;
    wire [511:0] next_data   = head_load ? first_data : second_data;

    generate
        for (g = 0; g < 16; g = g + 1) begin : g_data
            wire        gated_clk;
            reg  [31:0] word;

            mae_clock_gate u_gate (
                .clk       (clk),
                .enable    (head_load | first_move),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            always @(posedge gated_clk)
                word <= next_data[32 * g +: 32];

            assign hdr_out_tdata[32 * g +: 32] = word;
        end

        for (g = 0; g < 16; g = g + 1) begin : g_upper
            wire        gated_clk;
            reg  [31:0] word;

            mae_clock_gate u_gate (
                .clk       (clk),
                .enable    (head_load),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            always @(posedge gated_clk)
                word <= source_vector[512 + 32 * g +: 32];

            assign head_upper[32 * g +: 32] = word;
        end
    endgenerate

    // output keep
    // The first beat marks min(L', 64) bytes and the second max(L' - 64, 0).
    // An error header sends keep 0 and then all ones.
    reg [63:0] first_keep;
    reg [63:0] second_keep;
    integer    i;

    always @(*) begin
        for (i = 0; i < 64; i = i + 1) begin
            first_keep[i]  = ~source_error & (source_length > i[7:0]);
            second_keep[i] = head_error | (head_length > i[7:0] + 8'd64);
        end
    end

    wire [63:0] next_keep = head_load ? first_keep : second_keep;

    generate
        for (g = 0; g < 2; g = g + 1) begin : g_keep
            wire        gated_clk;
            reg  [31:0] word;

            mae_clock_gate u_gate (
                .clk       (clk),
                .enable    (head_load | first_move | rst),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            always @(posedge gated_clk) begin
                if (rst)
                    word <= 32'd0;
                else
                    word <= next_keep[32 * g +: 32];
            end

            assign hdr_out_tkeep[32 * g +: 32] = word;
        end
    endgenerate

    // TUSER, length and error flag
    wire        meta_clk;
    reg  [19:0] tuser;
    reg  [7:0]  length;
    reg         error;

    mae_clock_gate u_meta_gate (
        .clk       (clk),
        .enable    (head_load | rst),
        .scan_en   (scan_en),
        .gated_clk (meta_clk)
    );

    always @(posedge meta_clk) begin
        if (rst)
            tuser <= 20'd0;
        else
            tuser <= source_tuser;
        length <= source_length;
        error  <= source_error;
    end

    assign hdr_out_tuser = tuser;
    assign head_length   = length;
    assign head_error    = error;

endmodule
