// Release 1.1 logic that the ECO adds to the release 1.0 database, written
// against the 1.0 nets it connects to. Register outputs come in as the scan
// flops' QN, and the old_* inputs are the 1.0 nets that the ECO cuts off
// the pins it now drives. Counter g is 0 headers sent, 1 malformed packets,
// 2 list-length errors.
module mae_counter_eco (
    input  wire        rst,
    input  wire        finish,
    input  wire        we_n,
    input  wire [15:0] addr_n,
    input  wire [31:0] wdata_n,
    input  wire [1:0]  state_n,
    input  wire [47:0] value_n,
    input  wire [47:0] upper_n,

    input  wire [2:0]  old_lower_enable,
    input  wire [47:0] old_lower_d,
    input  wire [17:0] old_rdata_d,

    output wire [2:0]  lower_enable,
    output wire [47:0] lower_d,
    output wire [2:0]  upper_enable,
    output wire [47:0] upper_d,
    output wire [17:0] rdata_d
);

    wire        we      = ~we_n;
    wire [15:0] addr    = ~addr_n;
    wire [31:0] wdata   = ~wdata_n;
    wire [47:0] value   = ~value_n;
    wire [47:0] upper   = ~upper_n;
    wire        reading = ~state_n[1] & state_n[0];

    wire is_status    = (addr[15:3] == 13'h0800);
    wire status_write = finish & we & is_status;
    wire status_read  = ~reading & is_status & ~we;

    // old_lower_enable is the 1.0 gate enable, the event or the reset
    genvar g;
    generate
        for (g = 0; g < 3; g = g + 1) begin : g_counter
            wire        write = status_write & (addr[2:0] == g + 2);
            wire        carry = &value[16 * g +: 16];
            wire [15:0] half  = upper[16 * g +: 16];

            assign lower_enable[g]       = old_lower_enable[g] | write;
            assign lower_d[16 * g +: 16] = (write & ~rst) ? wdata[15:0] : old_lower_d[16 * g +: 16];
            assign upper_enable[g]       = (old_lower_enable[g] & carry) | write | rst;
            assign upper_d[16 * g +: 16] = rst ? 16'd0 : (write ? wdata[31:16] : half + 16'd1);
        end
    endgenerate

    // read data bits 0, 8 and 31:16, the ones that 1.1 changes
    wire [15:0] upper_read = (addr[2:0] == 3'd2) ? upper[15:0]
                           : (addr[2:0] == 3'd3) ? upper[31:16]
                           : (addr[2:0] == 3'd4) ? upper[47:32] : 16'd0;
    wire        revision   = (addr[2:0] == 3'd5);

    assign rdata_d[0]    = old_rdata_d[0] | (status_read & revision);
    assign rdata_d[1]    = old_rdata_d[1] | (status_read & revision);
    assign rdata_d[17:2] = old_rdata_d[17:2] | ({16{status_read}} & upper_read);

endmodule
