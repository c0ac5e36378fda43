// Check bound into the SRAM wrappers of the RTL: the macro's gated clock
`timescale 1ns/1ps

module mae_sram_clock_checks (
    input wire clk,
    input wire scan_en,
    input wire ce,
    input wire macro_clk
);
    import mae_tb_pkg::*;

    bit enabled;
    int macro_edges;

    // The gate latches ce while clk is low, so ce as it stands at the clk
    // edge decides whether the macro sees that edge.
    always @(posedge clk)
        enabled = ce === 1'b1;

    always @(posedge macro_clk)
        macro_edges++;

    // one macro edge in each enabled cycle, and none in any other
    always @(negedge clk) begin
        if (unit_checks::armed && scan_en === 1'b0) begin
            if (enabled && macro_edges != 1)
                unit_checks::fail("mae_sram", $sformatf("%m: %0d macro clock edges in an enabled cycle", macro_edges));
            if (!enabled && macro_edges != 0)
                unit_checks::fail("mae_sram", $sformatf("%m: a macro clock edge without its enable"));
        end
        macro_edges = 0;
    end

endmodule

bind mae_sram_256x64 mae_sram_clock_checks u_clock_checks (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (ce),
    .macro_clk (macro_clk)
);

bind mae_sram_256x128 mae_sram_clock_checks u_clock_checks (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (ce),
    .macro_clk (macro_clk)
);

bind mae_sram_256x256 mae_sram_clock_checks u_clock_checks (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (ce),
    .macro_clk (macro_clk)
);
