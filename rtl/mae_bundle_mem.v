// Bundle memory: four banks of three 256x64 macros, the bundle register and
// the register port's write and read-back path.
module mae_bundle_mem (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         list_read,
    input  wire [9:0]   list_row,

    input  wire         port_go,
    input  wire         port_write,
    input  wire [9:0]   port_row,
    input  wire [2:0]   port_word,
    input  wire [191:0] port_data,

    output wire [2:0]   head_length,
    output wire [191:0] bundle,
    output reg  [31:0]  port_read_data
);

    // address and bank enables
    // The port only takes a cycle in which no list can read, so the select
    // comes from registers and never from the input link.
    wire [9:0] row  = port_go ? port_row : list_row;
    wire       read = list_read | port_go;
    wire       we   = port_go & port_write;

    reg [1:0] read_bank;
    reg       list_read_last;

    always @(posedge clk) begin
        read_bank <= row[9:8];
        if (rst)
            list_read_last <= 1'b0;
        else
            list_read_last <= list_read;
    end

    // macros
    wire [191:0] bank_data [0:3];

    genvar bank;
    genvar slice;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            wire ce = read & (row[9:8] == bank);

            for (slice = 0; slice < 3; slice = slice + 1) begin : g_slice
                mae_sram_256x64 u_sram (
                    .clk        (clk),
                    .scan_en    (scan_en),
                    .ce         (ce),
                    .we         (we),
                    .addr       (row[7:0]),
                    .write_data (port_data[64 * slice +: 64]),
                    .read_data  (bank_data[bank][64 * slice +: 64])
                );
            end
        end
    endgenerate

    // bank select
    reg [191:0] list_data;

    always @(*) begin
        case (read_bank)
            2'd0:    list_data = bank_data[0];
            2'd1:    list_data = bank_data[1];
            2'd2:    list_data = bank_data[2];
            default: list_data = bank_data[3];
        endcase
    end

    assign head_length = list_data[2:0];

    // read-back word
    always @(*) begin
        case (port_word)
            3'd0:    port_read_data = list_data[31:0];
            3'd1:    port_read_data = list_data[63:32];
            3'd2:    port_read_data = list_data[95:64];
            3'd3:    port_read_data = list_data[127:96];
            3'd4:    port_read_data = list_data[159:128];
            3'd5:    port_read_data = list_data[191:160];
            default: port_read_data = 32'd0;
        endcase
    end

    // bundle register
    genvar g;
    generate
        for (g = 0; g < 6; g = g + 1) begin : g_bundle
            wire        gated_clk;
            reg  [31:0] word;

            mae_clock_gate u_gate (
                .clk       (clk),
                .enable    (list_read_last),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            always @(posedge gated_clk)
                word <= list_data[32 * g +: 32];

            assign bundle[32 * g +: 32] = word;
        end
    endgenerate

endmodule
