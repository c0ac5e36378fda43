// Push and pop network: input register and two elastic register stages
//
// The clamps are worked out in front of the input register, where every
// operand comes from a flop. Stage 1 rotates the header bytes by the push or
// pop size, shifts the template to the push offset and merges head, template
// and tail in 2-byte units. Stage 2 zeroes every byte at or beyond the new
// length. Each slot holds its header until the next slot is free or moving.
module mae_realign (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,
    input  wire          in_load,
    input  wire [1023:0] in_vector,
    input  wire [6:0]    in_length,
    input  wire [19:0]   in_tuser,
    input  wire          in_error,
    input  wire [12:0]   in_realign,
    input  wire [511:0]  in_template,
    output wire          out_valid,
    input  wire          out_ready,
    output wire [1023:0] out_vector,
    output wire [7:0]    out_length,
    output wire [19:0]   out_tuser,
    output wire          out_error
);

    // handshake
    reg valid0;
    reg valid1;
    reg valid2;

    wire ready2 = ~valid2 | out_ready;
    wire ready1 = ~valid1 | ready2;
    wire move01 = valid0 & ready1;
    wire move12 = valid1 & ready2;

    always @(posedge clk) begin
        if (rst) begin
            valid0 <= 1'b0;
            valid1 <= 1'b0;
            valid2 <= 1'b0;
        end else begin
            valid0 <= in_load | (valid0 & ~ready1);
            valid1 <= move01 | (valid1 & ~ready2);
            valid2 <= move12 | (valid2 & ~out_ready);
        end
    end

    // clamps, in 2-byte units
    wire [1:0] mode = in_realign[1:0];
    wire [4:0] offset = in_realign[6:2];
    wire [5:0] size = in_realign[12:7];
    wire push = mode == 2'd1;
    wire pop = mode == 2'd2;

    wire [5:0] half = in_length[6:1];
    wire [5:0] offset_clamped = ({1'b0, offset} < half) ? {1'b0, offset} : half;
    wire [5:0] room = half - offset_clamped;
    wire [5:0] push_size = size[5] ? 6'd32 : size;
    wire [5:0] pop_size = (size < room) ? size : room;

    // with no push or pop the head covers the whole vector
    reg [6:0] start;
    reg [6:0] finish;
    reg [5:0] rotation;
    reg [7:0] new_length;

    always @* begin
        if (push) begin
            start = {1'b0, offset_clamped};
            finish = {1'b0, offset_clamped} + {1'b0, push_size};
            rotation = push_size;
            new_length = {1'b0, in_length} + {1'b0, push_size, 1'b0};
        end else if (pop) begin
            start = {1'b0, offset_clamped};
            finish = {1'b0, offset_clamped};
            rotation = 6'd0 - pop_size;
            new_length = {1'b0, in_length} - {1'b0, pop_size, 1'b0};
        end else begin
            start = 7'd64;
            finish = 7'd64;
            rotation = 6'd0;
            new_length = {1'b0, in_length};
        end
    end

    // input register: only bytes 0 to 63 can reach the output
    localparam BUS0 = 512 + 49;
    wire [BUS0-1:0] bus0_next = {in_error, in_tuser, new_length, rotation, finish, start, in_vector[511:0]};
    wire [BUS0-1:0] bus0;
    wire [511:0] template0;

    genvar g;
    generate
        for (g = 0; g < (BUS0 + 31) / 32; g = g + 1) begin : g_gate0
            localparam LOW = 32 * g;
            localparam HIGH = (32 * g + 31 < BUS0) ? 32 * g + 31 : BUS0 - 1;

            wire gated_clk;
            reg [HIGH-LOW:0] data;

            mae_clock_gate u_gate (
                .clk       (clk),
                .enable    (in_load),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            always @(posedge gated_clk) begin
                data <= bus0_next[HIGH:LOW];
            end

            assign bus0[HIGH:LOW] = data;
        end

        // the template read data is valid only in the cycle of a push
        for (g = 0; g < 16; g = g + 1) begin : g_template_gate
            wire gated_clk;
            reg [31:0] data;

            mae_clock_gate u_gate (
                .clk       (clk),
                .enable    (in_load & push),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            always @(posedge gated_clk) begin
                data <= in_template[32*g +: 32];
            end

            assign template0[32*g +: 32] = data;
        end
    endgenerate

    wire [511:0] vector0 = bus0[511:0];
    wire [6:0] start0 = bus0[518:512];
    wire [6:0] finish0 = bus0[525:519];
    wire [5:0] rotation0 = bus0[531:526];
    wire [28:0] header0 = bus0[560:532];

    // stage 1: rotate the tail up by the rotation, in 2-byte units
    wire [1023:0] rotate_in = {512'd0, vector0};
    wire [1023:0] rotate32 = rotation0[5] ? {rotate_in[511:0], rotate_in[1023:512]} : rotate_in;
    wire [1023:0] rotate16 = rotation0[4] ? {rotate32[767:0], rotate32[1023:768]} : rotate32;
    wire [1023:0] rotate8 = rotation0[3] ? {rotate16[895:0], rotate16[1023:896]} : rotate16;
    wire [1023:0] rotate4 = rotation0[2] ? {rotate8[959:0], rotate8[1023:960]} : rotate8;
    wire [1023:0] rotate2 = rotation0[1] ? {rotate4[991:0], rotate4[1023:992]} : rotate4;
    wire [1023:0] tail = rotation0[0] ? {rotate2[1007:0], rotate2[1023:1008]} : rotate2;

    // stage 1: template shifted up to the push offset
    wire [1023:0] shift_in = {512'd0, template0};
    wire [1023:0] shift32 = start0[5] ? {shift_in[511:0], 512'd0} : shift_in;
    wire [1023:0] shift16 = start0[4] ? {shift32[767:0], 256'd0} : shift32;
    wire [1023:0] shift8 = start0[3] ? {shift16[895:0], 128'd0} : shift16;
    wire [1023:0] shift4 = start0[2] ? {shift8[959:0], 64'd0} : shift8;
    wire [1023:0] shift2 = start0[1] ? {shift4[991:0], 32'd0} : shift4;
    wire [1023:0] template_shifted = start0[0] ? {shift2[1007:0], 16'd0} : shift2;

    // stage 1: merge head, template window and tail
    wire [1023:0] merged;

    genvar u;
    generate
        for (u = 0; u < 64; u = u + 1) begin : g_unit
            wire head = u < start0;
            wire window = ~head & (u < finish0);
            wire rest = ~head & ~window;
            wire [15:0] head_data;

            if (u < 32) begin : g_low
                assign head_data = vector0[16*u +: 16];
            end else begin : g_high
                assign head_data = 16'd0;
            end

            assign merged[16*u +: 16] = ({16{head}} & head_data)
                                      | ({16{window}} & template_shifted[16*u +: 16])
                                      | ({16{rest}} & tail[16*u +: 16]);
        end
    endgenerate

    // stage 1 register
    localparam BUS1 = 1024 + 29;
    wire [BUS1-1:0] bus1_next = {header0, merged};
    wire [BUS1-1:0] bus1;

    generate
        for (g = 0; g < (BUS1 + 31) / 32; g = g + 1) begin : g_gate1
            localparam LOW = 32 * g;
            localparam HIGH = (32 * g + 31 < BUS1) ? 32 * g + 31 : BUS1 - 1;

            wire gated_clk;
            reg [HIGH-LOW:0] data;

            mae_clock_gate u_gate (
                .clk       (clk),
                .enable    (move01),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            always @(posedge gated_clk) begin
                data <= bus1_next[HIGH:LOW];
            end

            assign bus1[HIGH:LOW] = data;
        end
    endgenerate

    wire [1023:0] merged1 = bus1[1023:0];
    wire [7:0] length1 = bus1[1031:1024];

    // stage 2: zero every byte at or beyond the new length
    wire [1023:0] trimmed;

    genvar j;
    generate
        for (j = 0; j < 128; j = j + 1) begin : g_byte
            assign trimmed[8*j +: 8] = merged1[8*j +: 8] & {8{j < length1}};
        end
    endgenerate

    // stage 2 register
    wire [BUS1-1:0] bus2_next = {bus1[BUS1-1:1024], trimmed};
    wire [BUS1-1:0] bus2;

    generate
        for (g = 0; g < (BUS1 + 31) / 32; g = g + 1) begin : g_gate2
            localparam LOW = 32 * g;
            localparam HIGH = (32 * g + 31 < BUS1) ? 32 * g + 31 : BUS1 - 1;

            wire gated_clk;
            reg [HIGH-LOW:0] data;

            mae_clock_gate u_gate (
                .clk       (clk),
                .enable    (move12),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            always @(posedge gated_clk) begin
                data <= bus2_next[HIGH:LOW];
            end

            assign bus2[HIGH:LOW] = data;
        end
    endgenerate

    assign out_valid = valid2;
    assign out_vector = bus2[1023:0];
    assign out_length = bus2[1031:1024];
    assign out_tuser = bus2[1051:1032];
    assign out_error = bus2[1052];

endmodule
