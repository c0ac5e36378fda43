// One ALU slot: one-hot operand select and the 32-bit operations
module mae_alu_slot (
    input  wire [1023:0] vector,
    input  wire [127:0]  action,
    input  wire [172:0]  predecode,
    output wire [31:0]   result
);

    wire [31:0] a_onehot = predecode[63:32];
    wire [31:0] b_onehot = predecode[95:64];
    wire [3:0] b_action_onehot = predecode[99:96];
    wire [31:0] b_immediate = predecode[131:100];
    wire [8:0] op = predecode[140:132];
    wire [31:0] mset_mask = predecode[172:141];

    // operand select
    reg [31:0] a_operand;
    reg [31:0] b_operand;
    integer w;
    integer k;

    always @* begin
        a_operand = 32'd0;
        b_operand = b_immediate;
        for (w = 0; w < 32; w = w + 1) begin
            a_operand = a_operand | ({32{a_onehot[w]}} & vector[32*w +: 32]);
            b_operand = b_operand | ({32{b_onehot[w]}} & vector[32*w +: 32]);
        end
        for (k = 0; k < 4; k = k + 1) begin
            b_operand = b_operand | ({32{b_action_onehot[k]}} & action[32*k +: 32]);
        end
    end

    // ADD and SUB share one adder with a carry in
    wire subtract = op[2];
    wire [32:0] sum = {a_operand, 1'b1} + {b_operand ^ {32{subtract}}, subtract};

    wire [4:0] amount = b_operand[4:0];
    wire [31:0] shifted_left = a_operand << amount;
    wire [31:0] shifted_right = a_operand >> amount;

    wire [31:0] masked_set = (a_operand & ~mset_mask) | (b_operand & mset_mask);

    // COPY sees A as zero, so it takes the OR result
    assign result = ({32{op[1] | op[2]}} & sum[32:1])
                  | ({32{op[3]}} & (a_operand & b_operand))
                  | ({32{op[0] | op[4]}} & (a_operand | b_operand))
                  | ({32{op[5]}} & (a_operand ^ b_operand))
                  | ({32{op[6]}} & shifted_left)
                  | ({32{op[7]}} & shifted_right)
                  | ({32{op[8]}} & masked_set);

endmodule
