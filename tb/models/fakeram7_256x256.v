// Behavioral model of the fakeram7_256x256 macro: a write replaces the row, read data lasts one cycle
module fakeram7_256x256 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);
    parameter BITS = 256;
    parameter WORD_DEPTH = 256;
    parameter ADDR_WIDTH = 8;

    output reg [BITS-1:0]   rd_out;
    input  [ADDR_WIDTH-1:0] addr_in;
    input                   we_in;
    input  [BITS-1:0]       wd_in;
    input                   clk;
    input                   ce_in;

    reg [BITS-1:0] mem [0:WORD_DEPTH-1];
    integer row;

    // An unknown enable, write enable or address may have written any row, so every
    // row is corrupted. Read data is unknown except in the cycle after a read.
    always @(posedge clk) begin
        rd_out <= {BITS{1'bx}};
        if (ce_in !== 1'b0) begin
            if (ce_in !== 1'b1 || (we_in !== 1'b0 && we_in !== 1'b1) || ^addr_in === 1'bx) begin
                if (we_in !== 1'b0)
                    for (row = 0; row < WORD_DEPTH; row = row + 1)
                        mem[row] <= {BITS{1'bx}};
            end else if (we_in)
                mem[addr_in] <= wd_in;
            else
                rd_out <= mem[addr_in];
        end
    end

endmodule
