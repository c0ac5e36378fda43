// Action-data memory: four banks of one 256x128 macro, the action-data
// register and the register port's write and read-back path.
module mae_action_mem (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         list_read,
    input  wire [9:0]   list_row,

    input  wire         port_go,
    input  wire         port_write,
    input  wire [9:0]   port_row,
    input  wire [1:0]   port_word,
    input  wire [127:0] port_data,

    output wire [127:0] action,
    output reg  [31:0]  port_read_data
);

    // address and bank enables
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
    wire [127:0] bank_data [0:3];

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            mae_sram_256x128 u_sram (
                .clk        (clk),
                .scan_en    (scan_en),
                .ce         (read & (row[9:8] == bank)),
                .we         (we),
                .addr       (row[7:0]),
                .write_data (port_data),
                .read_data  (bank_data[bank])
            );
        end
    endgenerate

    // bank select
    reg [127:0] read_data;

    always @(*) begin
        case (read_bank)
            2'd0:    read_data = bank_data[0];
            2'd1:    read_data = bank_data[1];
            2'd2:    read_data = bank_data[2];
            default: read_data = bank_data[3];
        endcase
    end

    // read-back word
    always @(*) begin
        case (port_word)
            2'd0:    port_read_data = read_data[31:0];
            2'd1:    port_read_data = read_data[63:32];
            2'd2:    port_read_data = read_data[95:64];
            default: port_read_data = read_data[127:96];
        endcase
    end

    // action-data register
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_action
            wire        gated_clk;
            reg  [31:0] word;

            mae_clock_gate u_gate (
                .clk       (clk),
                .enable    (list_read_last),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            always @(posedge gated_clk)
                word <= read_data[32 * g +: 32];

            assign action[32 * g +: 32] = word;
        end
    endgenerate

endmodule
