// Integrated clock gate for one register group of up to about 32 flops
module mae_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_en,
    output wire gated_clk
);

    // ICGx4 drives its group directly as the leaf of the tree, so gated and
    // free leaves sit at the same depth.
    ICGx4_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (scan_en),
        .GCLK (gated_clk)
    );

endmodule
