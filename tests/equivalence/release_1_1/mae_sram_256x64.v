// Copied unchanged from commit 676d575 (release 1.1)
// fakeram_256x64 with its enables held off during scan shift
module mae_sram_256x64 (
    input  wire clk,
    input  wire scan_en,
    input  wire ce,
    input  wire we,
    input  wire [7:0] addr,
    input  wire [63:0] write_data,
    output wire [63:0] read_data
);

    fakeram_256x64 u_macro (
        .clk     (clk),
        .ce_in   (ce & ~scan_en),
        .we_in   (we & ~scan_en),
        .addr_in (addr),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
