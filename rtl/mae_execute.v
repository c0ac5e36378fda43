// Working vector and the bundle execute loop
//
// The vector holds 32 words in network byte order and runs one bundle per
// edge through N_SLOTS ALU slots, the highest writing slot taking each word.
// The last bundle's result leaves on done_vector without passing the vector
// flops, so the next header can load at the same edge.
module mae_execute #(
    parameter N_SLOTS = 5
) (
    input  wire                   clk,
    input  wire                   rst,
    input  wire                   scan_en,
    input  wire                   load,
    input  wire [511:0]           load_data,
    input  wire [6:0]             load_length,
    input  wire [19:0]            load_tuser,
    input  wire                   load_error,
    input  wire [127:0]           load_action,
    input  wire                   dec_valid,
    input  wire                   dec_last,
    input  wire [N_SLOTS*173-1:0] dec_slots,
    output wire                   done,
    output wire [1023:0]          done_vector,
    output wire [6:0]             done_length,
    output wire [19:0]            done_tuser,
    output wire                   done_error
);

    // header registers
    wire header_clk;
    reg [6:0] length;
    reg [19:0] tuser;
    reg error;

    mae_clock_gate u_header_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (header_clk)
    );

    always @(posedge header_clk) begin
        length <= load_length;
        tuser <= load_tuser;
        error <= load_error;
    end

    assign done_length = length;
    assign done_tuser = tuser;
    assign done_error = error;

    wire [127:0] action;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_action
            wire gated_clk;
            reg [31:0] data;

            mae_clock_gate u_gate (
                .clk       (clk),
                .enable    (load),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            always @(posedge gated_clk) begin
                data <= load_action[32*k +: 32];
            end

            assign action[32*k +: 32] = data;
        end
    endgenerate

    // slots
    wire [1023:0] vector;
    wire [N_SLOTS*32-1:0] results;

    genvar i;
    generate
        for (i = 0; i < N_SLOTS; i = i + 1) begin : g_slot
            mae_alu_slot u_slot (
                .vector    (vector),
                .action    (action),
                .predecode (dec_slots[173*i +: 173]),
                .result    (results[32*i +: 32])
            );
        end
    endgenerate

    // load bytes below the header length, zero the rest
    wire [63:0] keep;

    genvar j;
    generate
        for (j = 0; j < 64; j = j + 1) begin : g_keep
            assign keep[j] = j < load_length;
        end
    endgenerate

    // words with write select
    genvar w;
    generate
        for (w = 0; w < 32; w = w + 1) begin : g_word
            wire [31:0] load_word;

            if (w < 16) begin : g_header
                assign load_word[31:24] = load_data[32*w +: 8] & {8{keep[4*w]}};
                assign load_word[23:16] = load_data[32*w+8 +: 8] & {8{keep[4*w+1]}};
                assign load_word[15:8] = load_data[32*w+16 +: 8] & {8{keep[4*w+2]}};
                assign load_word[7:0] = load_data[32*w+24 +: 8] & {8{keep[4*w+3]}};
            end else begin : g_scratch
                assign load_word = 32'd0;
            end

            // the write enables come from flops, so the priority stays off the ALU path
            reg [N_SLOTS-1:0] write_enable;
            reg [N_SLOTS-1:0] select;
            reg taken;
            reg [31:0] written;
            integer s;

            always @* begin
                taken = 1'b0;
                written = 32'd0;
                for (s = N_SLOTS - 1; s >= 0; s = s - 1) begin
                    write_enable[s] = dec_valid & dec_slots[173*s + w];
                    select[s] = write_enable[s] & ~taken;
                    taken = taken | write_enable[s];
                    written = written | ({32{select[s]}} & results[32*s +: 32]);
                end
            end

            wire gated_clk;
            reg [31:0] data;

            mae_clock_gate u_gate (
                .clk       (clk),
                .enable    (load | taken),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            always @(posedge gated_clk) begin
                data <= load ? load_word : written;
            end

            assign vector[32*w +: 32] = data;

            // result of the bundle, in byte order
            wire [31:0] next_word = taken ? written : data;

            assign done_vector[32*w +: 8] = next_word[31:24];
            assign done_vector[32*w+8 +: 8] = next_word[23:16];
            assign done_vector[32*w+16 +: 8] = next_word[15:8];
            assign done_vector[32*w+24 +: 8] = next_word[7:0];
        end
    endgenerate

    assign done = dec_valid & dec_last;

endmodule
