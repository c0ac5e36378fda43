// Checks bound into the execute and realign units of the RTL
`timescale 1ns/1ps

module mae_execute_checks (
    input wire clk,
    input wire rst,
    input wire load,
    input wire dec_valid,
    input wire dec_last
);
    import mae_tb_pkg::*;

    initial unit_checks::execute_bound = 1'b1;

    // a load may meet only the last bundle of the running list
    always @(posedge clk) begin
        if (unit_checks::armed && !rst && load) begin
            unit_checks::execute_loads++;
            if (dec_valid)
                assert (dec_last)
                else unit_checks::fail("mae_execute", "a load met a bundle that is not the last of its list");
        end
    end
endmodule

module mae_realign_checks (
    input wire clk,
    input wire rst,
    input wire in_load,
    input wire valid0,
    input wire ready1
);
    import mae_tb_pkg::*;

    initial unit_checks::realign_bound = 1'b1;

    // the sequencer's credits keep the input register free for every load
    always @(posedge clk) begin
        if (unit_checks::armed && !rst && in_load) begin
            unit_checks::realign_loads++;
            assert (!valid0 || ready1)
            else unit_checks::fail("mae_realign", "a load found the input register still holding a header");
        end
    end
endmodule

module mae_unit_checks_present;
    import mae_tb_pkg::*;

    initial unit_checks::compiled = 1'b1;
endmodule

bind mansoura_ae_tb mae_unit_checks_present u_unit_checks_present ();

bind mae_execute mae_execute_checks u_execute_checks (
    .clk       (clk),
    .rst       (rst),
    .load      (load),
    .dec_valid (dec_valid),
    .dec_last  (dec_last)
);

bind mae_realign mae_realign_checks u_realign_checks (
    .clk     (clk),
    .rst     (rst),
    .in_load (in_load),
    .valid0  (valid0),
    .ready1  (ready1)
);
