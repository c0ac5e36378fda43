// Template memory: two 256x256 macros side by side form one 512-bit row
module mae_template_mem (
    input  wire         clk,
    input  wire         scan_en,

    input  wire         list_read,
    input  wire [7:0]   list_row,

    input  wire         port_go,
    input  wire         port_write,
    input  wire [7:0]   port_row,
    input  wire [3:0]   port_word,
    input  wire [511:0] port_data,

    output wire [511:0] read_data,
    output wire [31:0]  port_read_data
);

    // The realign stage captures read_data itself in the cycle after a list
    // read, so this module has no output register.
    wire [7:0] row  = port_go ? port_row : list_row;
    wire       read = list_read | port_go;
    wire       we   = port_go & port_write;

    genvar half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : g_half
            mae_sram_256x256 u_sram (
                .clk        (clk),
                .scan_en    (scan_en),
                .ce         (read),
                .we         (we),
                .addr       (row),
                .write_data (port_data[256 * half +: 256]),
                .read_data  (read_data[256 * half +: 256])
            );
        end
    endgenerate

    assign port_read_data = read_data[32 * port_word +: 32];

endmodule
