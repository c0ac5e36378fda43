// Reset synchronizer: active-low pin in, active-high synchronous reset out
module mae_reset_sync (
    input  wire clk,
    input  wire rst_n_pin,
    output wire rst
);

    // No ASAP7 scan flop has an asynchronous reset, so the pin is sampled
    // like data and the reset both asserts and releases on the second edge.
    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= rst_n_pin;
        stage2 <= stage1;
    end

    assign rst = ~stage2;

endmodule
