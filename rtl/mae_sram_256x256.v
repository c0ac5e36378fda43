// fakeram7_256x256 with its enables held off during scan shift and its clock
// gated to the cycles in which it is enabled
module mae_sram_256x256 (
    input  wire clk,
    input  wire scan_en,
    input  wire ce,
    input  wire we,
    input  wire [7:0] addr,
    input  wire [255:0] write_data,
    output wire [255:0] read_data
);

    wire macro_clk;

    // A macro's clock pin draws power at every edge, enabled or not, and most
    // macros are idle in most cycles. The gate passes only the edges at which
    // the macro is enabled, and those are the only edges at which it acts.
    mae_clock_gate u_gate (
        .clk       (clk),
        .enable    (ce),
        .scan_en   (scan_en),
        .gated_clk (macro_clk)
    );

    fakeram7_256x256 u_macro (
        .clk     (macro_clk),
        .ce_in   (ce & ~scan_en),
        .we_in   (we & ~scan_en),
        .addr_in (addr),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
