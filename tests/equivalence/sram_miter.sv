// Release 1.1 and release 1.2 of one SRAM wrapper side by side (GOLDEN, CANDIDATE, BITS)
module sram_miter (
    input  wire             clk,
    input  wire             scan_en,
    input  wire             ce,
    input  wire             we,
    input  wire [7:0]       addr,
    input  wire [`BITS-1:0] write_data,
    output wire [`BITS-1:0] mismatch
);

    wire [`BITS-1:0] golden_data;
    wire [`BITS-1:0] candidate_data;

    `GOLDEN golden (
        .clk        (clk),
        .scan_en    (scan_en),
        .ce         (ce),
        .we         (we),
        .addr       (addr),
        .write_data (write_data),
        .read_data  (golden_data)
    );

    `CANDIDATE candidate (
        .clk        (clk),
        .scan_en    (scan_en),
        .ce         (ce),
        .we         (we),
        .addr       (addr),
        .write_data (write_data),
        .read_data  (candidate_data)
    );

    // Release 1.1's read data is compared only where its model holds a value: an x
    // of release 1.1 may be any value, so release 1.2 may show anything there.
    assign mismatch = {`BITS{golden.u_macro.u_model.read_known}} & (candidate_data ^ golden_data);

endmodule
