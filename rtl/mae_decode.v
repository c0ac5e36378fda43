// Bundle predecode: slot fields into one-hot selects, one register stage
//
// Every slot field is expanded into one-hot word selects, a one-hot opcode,
// the extended immediate and the MSET byte mask, so that the execute stage
// only ANDs and ORs. A NOP, a reserved opcode or a null bundle decodes to all
// zeros, and such a slot writes nothing. The realign fields are kept only for
// the last bundle of a list.
module mae_decode #(
    parameter N_SLOTS = 5
) (
    input  wire                   clk,
    input  wire                   rst,
    input  wire                   scan_en,
    input  wire                   bundle_valid,
    input  wire                   bundle_null,
    input  wire                   bundle_last,
    input  wire [191:0]           bundle,
    output reg                    dec_valid,
    output reg                    dec_last,
    output wire [N_SLOTS*173-1:0] dec_slots,
    output wire [12:0]            dec_realign
);

    localparam WIDTH = 160 / N_SLOTS;
    localparam IMMEDIATE = (WIDTH - 16 < 32) ? WIDTH - 16 : 32;
    localparam TOTAL = N_SLOTS * 173;
    localparam GATES = (TOTAL + 31) / 32;

    wire [TOTAL-1:0] slots_next;

    // slot fields
    genvar i;
    generate
        for (i = 0; i < N_SLOTS; i = i + 1) begin : g_field
            wire [WIDTH-1:0] field = bundle[32 + WIDTH*i +: WIDTH];
            wire [3:0] opcode = field[3:0];
            wire [4:0] dest = field[8:4];
            wire [4:0] a = field[13:9];
            wire [1:0] bsel = field[15:14];
            wire [WIDTH-17:0] b = field[WIDTH-1:16];
            wire [IMMEDIATE-1:0] immediate = b[IMMEDIATE-1:0];

            wire [15:0] opcode_onehot = 16'd1 << opcode;
            wire active = ~bundle_null & (|opcode_onehot[9:1]);
            wire copy = opcode_onehot[1];
            wire mset = opcode_onehot[9];

            // COPY has no A operand, so A reads as zero and COPY can share the OR path
            wire [31:0] dest_onehot = 32'd1 << dest;
            wire [31:0] a_word_onehot = 32'd1 << a;
            wire [31:0] write_onehot = active ? dest_onehot : 32'd0;
            wire [31:0] a_onehot = (active & ~copy) ? (mset ? dest_onehot : a_word_onehot) : 32'd0;

            // operand B
            wire [31:0] b_word_onehot = 32'd1 << b[4:0];
            wire [3:0] b_action_word_onehot = 4'd1 << b[1:0];
            wire [31:0] b_onehot = (active & (bsel == 2'd0)) ? b_word_onehot : 32'd0;
            wire [3:0] b_action_onehot = (active & (bsel == 2'd1)) ? b_action_word_onehot : 4'd0;

            // immediate extension
            wire [31:0] extended;

            if (IMMEDIATE < 32) begin : g_extend
                assign extended = {{(32 - IMMEDIATE){bsel[0] & immediate[IMMEDIATE-1]}}, immediate};
            end else begin : g_full
                assign extended = immediate;
            end

            wire [31:0] b_immediate = (active & bsel[1]) ? extended : 32'd0;

            wire [31:0] byte_mask = {{8{a[3]}}, {8{a[2]}}, {8{a[1]}}, {8{a[0]}}};
            wire [31:0] mset_mask = (active & mset) ? byte_mask : 32'd0;

            wire [8:0] op_onehot = active ? opcode_onehot[9:1] : 9'd0;

            assign slots_next[173*i +: 173] = {mset_mask, op_onehot, b_immediate, b_action_onehot, b_onehot, a_onehot, write_onehot};
        end
    endgenerate

    // predecode register, no reset: execute acts only on dec_valid
    genvar g;
    generate
        for (g = 0; g < GATES; g = g + 1) begin : g_gate
            localparam LOW = 32 * g;
            localparam HIGH = (32 * g + 31 < TOTAL) ? 32 * g + 31 : TOTAL - 1;

            wire gated_clk;
            reg [HIGH-LOW:0] data;

            mae_clock_gate u_gate (
                .clk       (clk),
                .enable    (bundle_valid),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            always @(posedge gated_clk) begin
                data <= slots_next[HIGH:LOW];
            end

            assign dec_slots[HIGH:LOW] = data;
        end
    endgenerate

    // realign fields of the last bundle
    wire keep_realign = bundle_valid & bundle_last & ~bundle_null;
    wire [12:0] realign_fields = {bundle[23:18], bundle[17:13], bundle[4:3]};
    reg [12:0] realign;

    always @(posedge clk) begin
        if (rst) begin
            realign <= 13'd0;
        end else begin
            realign <= keep_realign ? realign_fields : 13'd0;
        end
    end

    assign dec_realign = realign;

    // a null bundle is always its list's last
    always @(posedge clk) begin
        if (rst) begin
            dec_valid <= 1'b0;
            dec_last <= 1'b0;
        end else begin
            dec_valid <= bundle_valid;
            dec_last <= bundle_valid & (bundle_last | bundle_null);
        end
    end

endmodule
