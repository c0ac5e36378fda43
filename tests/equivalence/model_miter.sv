// One locked fakeram model in four-state form beside its proof copy (BITS, COPY)
module model_miter (
    input  wire             clk,
    input  wire             ce,
    input  wire             we,
    input  wire [7:0]       addr,
    input  wire [`BITS-1:0] write_data,
    output wire [`BITS-1:0] mismatch
);

    wire [`BITS-1:0] locked_data;
    wire [`BITS-1:0] locked_unknown;
    wire [`BITS-1:0] copy_data;

    // Two-state inputs: every unknown mask is held at 0
    locked_model locked (
        .clk_d     (clk),
        .clk_x     (1'b0),
        .ce_in_d   (ce),
        .ce_in_x   (1'b0),
        .we_in_d   (we),
        .we_in_x   (1'b0),
        .addr_in_d (addr),
        .addr_in_x (8'b0),
        .wd_in_d   (write_data),
        .wd_in_x   ({`BITS{1'b0}}),
        .rd_out_d  (locked_data),
        .rd_out_x  (locked_unknown)
    );

    `COPY copy (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (write_data),
        .rd_out  (copy_data)
    );

    wire known = copy.u_model.read_known;
    wire [`BITS-1:0] free_data = copy.u_model.unknown_data;

    // Unknown in the locked model exactly where the copy holds no value, the
    // same value where it holds one, and the copy's free value otherwise
    assign mismatch = ~(locked_unknown ^ {`BITS{known}})
                    | ({`BITS{known}} & (copy_data ^ locked_data))
                    | ({`BITS{~known}} & (copy_data ^ free_data));

endmodule
