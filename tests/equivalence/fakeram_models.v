// Proof copies of the fakeram models in tb/models

// The bench models cannot go into the proof as they are, because they test their
// inputs with === and !== and assign x to the read data. For inputs of 0 and 1 this
// copy does exactly what they do: a write stores the row, a read puts the row on
// rd_out after the edge, and rd_out is unknown after every other edge and before the
// first one. A row that was never written reads as unknown, as the bench model's x
// rows do. The bench models' x tests only lead to the branch that corrupts every
// row, which no input of 0 or 1 reaches, so that branch is left out.
//
// Each unknown of the bench model is unknown_data here. It is left undriven, and the
// proof script makes it a free value at every step. read_known is set exactly where
// the bench model holds a value, so the proof can tell release 1.1's x from its data.
// The stored rows start at 0 only to give them a start value, which never shows.
//
// prove_models.sh proves each size of this copy against its bench model read in four
// states, from power-up and for every input sequence of 0 and 1.
module fakeram_proof_model #(
    parameter BITS = 64
) (
    input  wire            clk,
    input  wire            ce_in,
    input  wire            we_in,
    input  wire [7:0]      addr_in,
    input  wire [BITS-1:0] wd_in,
    output wire [BITS-1:0] rd_out
);

    wire write = ce_in & we_in;
    wire read = ce_in & ~we_in;

    wire [BITS-1:0] row_data [0:255];
    wire [255:0] row_known;
    reg  [BITS-1:0] read_row = {BITS{1'b0}};
    reg  read_known = 1'b0;
    wire [BITS-1:0] unknown_data;

    // Rows and their written flags
    for (genvar row = 0; row < 256; row = row + 1) begin : rows
        reg [BITS-1:0] data = {BITS{1'b0}};
        reg known = 1'b0;

        always @(posedge clk)
            if (write && addr_in == row) begin
                data <= wd_in;
                known <= 1'b1;
            end

        assign row_data[row] = data;
        assign row_known[row] = known;
    end

    // Read port
    always @(posedge clk) begin
        read_known <= read & row_known[addr_in];
        if (read)
            read_row <= row_data[addr_in];
    end

    assign rd_out = read_known ? read_row : unknown_data;

endmodule

module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
    output [63:0] rd_out;
    input  [7:0]  addr_in;
    input         we_in;
    input  [63:0] wd_in;
    input         clk;
    input         ce_in;

    fakeram_proof_model #(.BITS(64)) u_model (
        .clk (clk), .ce_in (ce_in), .we_in (we_in), .addr_in (addr_in), .wd_in (wd_in), .rd_out (rd_out)
    );
endmodule

module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
    output [127:0] rd_out;
    input  [7:0]   addr_in;
    input          we_in;
    input  [127:0] wd_in;
    input          clk;
    input          ce_in;

    fakeram_proof_model #(.BITS(128)) u_model (
        .clk (clk), .ce_in (ce_in), .we_in (we_in), .addr_in (addr_in), .wd_in (wd_in), .rd_out (rd_out)
    );
endmodule

module fakeram7_256x256 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
    output [255:0] rd_out;
    input  [7:0]   addr_in;
    input          we_in;
    input  [255:0] wd_in;
    input          clk;
    input          ce_in;

    fakeram_proof_model #(.BITS(256)) u_model (
        .clk (clk), .ce_in (ce_in), .we_in (we_in), .addr_in (addr_in), .wd_in (wd_in), .rd_out (rd_out)
    );
endmodule
