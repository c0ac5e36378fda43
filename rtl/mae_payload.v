// Payload bus pass-through, two register stages
module mae_payload (
    input  wire         clk,
    input  wire [511:0] pay_in_data,
    input  wire [15:0]  pay_in_side,
    output reg  [511:0] pay_out_data,
    output reg  [15:0]  pay_out_side
);

    reg [511:0] stage_data;
    reg [15:0]  stage_side;

    always @(posedge clk) begin
        stage_data   <= pay_in_data;
        stage_side   <= pay_in_side;
        pay_out_data <= stage_data;
        pay_out_side <= stage_side;
    end

endmodule
