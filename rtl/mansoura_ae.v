// Mansoura-AE header action engine, top level
module mansoura_ae #(
    parameter N_SLOTS = 5
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         mgmt_clk,
    input  wire         mgmt_rst_n,
    input  wire         scan_en,
    input  wire [31:0]  scan_in,
    output wire [31:0]  scan_out,

    input  wire [511:0] hdr_in_tdata,
    input  wire [63:0]  hdr_in_tkeep,
    input  wire [19:0]  hdr_in_tuser,
    input  wire         hdr_in_tlast,
    input  wire         hdr_in_tvalid,
    output wire         hdr_in_tready,

    output wire [511:0] hdr_out_tdata,
    output wire [63:0]  hdr_out_tkeep,
    output wire [19:0]  hdr_out_tuser,
    output wire         hdr_out_tlast,
    output wire         hdr_out_tvalid,
    input  wire         hdr_out_tready,

    input  wire [511:0] pay_in_data,
    input  wire [15:0]  pay_in_side,
    output wire [511:0] pay_out_data,
    output wire [15:0]  pay_out_side,

    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [15:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata
);

    // The layout flow stitches the scan chains and connects these pins.
    assign scan_out = 32'b0;

    // resets
    wire rst;
    wire mgmt_rst;

    mae_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_pin (rst_n),
        .rst       (rst)
    );

    mae_reset_sync u_mgmt_reset_sync (
        .clk       (mgmt_clk),
        .rst_n_pin (mgmt_rst_n),
        .rst       (mgmt_rst)
    );

    // receiver
    wire         first_allowed;
    wire         issue_ok;
    wire         pause;
    wire         waiting;
    wire         start;
    wire         start_null;
    wire         read_pending;
    wire         malformed;
    wire [511:0] header_data;
    wire [6:0]   header_length;
    wire [19:0]  header_tuser;
    wire         header_error;

    mae_hdr_in u_hdr_in (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .hdr_in_tdata  (hdr_in_tdata),
        .hdr_in_tkeep  (hdr_in_tkeep),
        .hdr_in_tuser  (hdr_in_tuser),
        .hdr_in_tlast  (hdr_in_tlast),
        .hdr_in_tvalid (hdr_in_tvalid),
        .hdr_in_tready (hdr_in_tready),
        .first_allowed (first_allowed),
        .issue_ok      (issue_ok),
        .pause         (pause),
        .waiting       (waiting),
        .start         (start),
        .start_null    (start_null),
        .read_pending  (read_pending),
        .malformed     (malformed),
        .header_data   (header_data),
        .header_length (header_length),
        .header_tuser  (header_tuser),
        .header_error  (header_error)
    );

    // sequencer
    wire [2:0]   head_length;
    wire [191:0] bundle;
    wire         header_sent;
    wire         bundle_read;
    wire [9:0]   bundle_row;
    wire         action_read;
    wire [9:0]   action_row;
    wire         template_read;
    wire [7:0]   template_row;
    wire         bundle_valid;
    wire         bundle_last;
    wire         bundle_null;
    wire         load;
    wire         bundle_busy;
    wire         action_busy;
    wire         template_busy;
    wire         length_error;
    wire         credits_full;

    mae_sequencer u_sequencer (
        .clk            (clk),
        .rst            (rst),
        .start          (start),
        .start_null     (start_null),
        .read_pending   (read_pending),
        .list_pointer   (header_tuser[9:0]),
        .action_index   (header_tuser[19:10]),
        .head_length    (head_length),
        .last_realign   (bundle[4:3]),
        .last_template  (bundle[12:5]),
        .credit_return  (header_sent),
        .first_allowed  (first_allowed),
        .issue_ok       (issue_ok),
        .credits_full   (credits_full),
        .bundle_read    (bundle_read),
        .bundle_row     (bundle_row),
        .action_read    (action_read),
        .action_row     (action_row),
        .template_read  (template_read),
        .template_row   (template_row),
        .bundle_valid   (bundle_valid),
        .bundle_last    (bundle_last),
        .bundle_null    (bundle_null),
        .load           (load),
        .bundle_busy    (bundle_busy),
        .action_busy    (action_busy),
        .template_busy  (template_busy),
        .length_error   (length_error)
    );

    // register port
    wire         bundle_go;
    wire         action_go;
    wire         template_go;
    wire         port_write;
    wire [9:0]   port_bundle_row;
    wire [2:0]   port_bundle_word;
    wire [9:0]   port_action_row;
    wire [1:0]   port_action_word;
    wire [7:0]   port_template_row;
    wire [3:0]   port_template_word;
    wire [191:0] bundle_write_data;
    wire [127:0] action_write_data;
    wire [511:0] template_write_data;
    wire [31:0]  bundle_read_word;
    wire [31:0]  action_read_word;
    wire [31:0]  template_read_word;

    // intake status
    wire intake_idle = waiting & credits_full;

    mae_reg_port #(
        .N_SLOTS (N_SLOTS)
    ) u_reg_port (
        .clk                 (clk),
        .rst                 (rst),
        .mgmt_clk            (mgmt_clk),
        .mgmt_rst            (mgmt_rst),
        .scan_en             (scan_en),
        .reg_req             (reg_req),
        .reg_we              (reg_we),
        .reg_addr            (reg_addr),
        .reg_wdata           (reg_wdata),
        .reg_ack             (reg_ack),
        .reg_rdata           (reg_rdata),
        .bundle_busy         (bundle_busy),
        .action_busy         (action_busy),
        .template_busy       (template_busy),
        .bundle_go           (bundle_go),
        .action_go           (action_go),
        .template_go         (template_go),
        .port_write          (port_write),
        .bundle_row          (port_bundle_row),
        .bundle_word         (port_bundle_word),
        .action_row          (port_action_row),
        .action_word         (port_action_word),
        .template_row        (port_template_row),
        .template_word       (port_template_word),
        .bundle_write_data   (bundle_write_data),
        .action_write_data   (action_write_data),
        .template_write_data (template_write_data),
        .bundle_read_data    (bundle_read_word),
        .action_read_data    (action_read_word),
        .template_read_data  (template_read_word),
        .header_sent         (header_sent),
        .malformed           (malformed),
        .length_error        (length_error),
        .intake_idle         (intake_idle),
        .pause               (pause)
    );

    // memories
    wire [127:0] action;
    wire [511:0] template_data;

    mae_bundle_mem u_bundle_mem (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .list_read      (bundle_read),
        .list_row       (bundle_row),
        .port_go        (bundle_go),
        .port_write     (port_write),
        .port_row       (port_bundle_row),
        .port_word      (port_bundle_word),
        .port_data      (bundle_write_data),
        .head_length    (head_length),
        .bundle         (bundle),
        .port_read_data (bundle_read_word)
    );

    mae_action_mem u_action_mem (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .list_read      (action_read),
        .list_row       (action_row),
        .port_go        (action_go),
        .port_write     (port_write),
        .port_row       (port_action_row),
        .port_word      (port_action_word),
        .port_data      (action_write_data),
        .action         (action),
        .port_read_data (action_read_word)
    );

    mae_template_mem u_template_mem (
        .clk            (clk),
        .scan_en        (scan_en),
        .list_read      (template_read),
        .list_row       (template_row),
        .port_go        (template_go),
        .port_write     (port_write),
        .port_row       (port_template_row),
        .port_word      (port_template_word),
        .port_data      (template_write_data),
        .read_data      (template_data),
        .port_read_data (template_read_word)
    );

    // decode and execute
    wire                   dec_valid;
    wire                   dec_last;
    wire [N_SLOTS*173-1:0] dec_slots;
    wire [12:0]            dec_realign;
    wire                   done;
    wire [1023:0]          done_vector;
    wire [6:0]             done_length;
    wire [19:0]            done_tuser;
    wire                   done_error;

    mae_decode #(
        .N_SLOTS (N_SLOTS)
    ) u_decode (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .bundle_valid (bundle_valid),
        .bundle_null  (bundle_null),
        .bundle_last  (bundle_last),
        .bundle       (bundle),
        .dec_valid    (dec_valid),
        .dec_last     (dec_last),
        .dec_slots    (dec_slots),
        .dec_realign  (dec_realign)
    );

    mae_execute #(
        .N_SLOTS (N_SLOTS)
    ) u_execute (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .load         (load),
        .load_data    (header_data),
        .load_length  (header_length),
        .load_tuser   (header_tuser),
        .load_error   (header_error),
        .load_action  (action),
        .dec_valid    (dec_valid),
        .dec_last     (dec_last),
        .dec_slots    (dec_slots),
        .done         (done),
        .done_vector  (done_vector),
        .done_length  (done_length),
        .done_tuser   (done_tuser),
        .done_error   (done_error)
    );

    // realign
    wire          out_valid;
    wire          out_ready;
    wire [1023:0] out_vector;
    wire [7:0]    out_length;
    wire [19:0]   out_tuser;
    wire          out_error;

    mae_realign u_realign (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .in_load     (done),
        .in_vector   (done_vector),
        .in_length   (done_length),
        .in_tuser    (done_tuser),
        .in_error    (done_error),
        .in_realign  (dec_realign),
        .in_template (template_data),
        .out_valid   (out_valid),
        .out_ready   (out_ready),
        .out_vector  (out_vector),
        .out_length  (out_length),
        .out_tuser   (out_tuser),
        .out_error   (out_error)
    );

    // output link
    mae_hdr_out u_hdr_out (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .out_valid      (out_valid),
        .out_ready      (out_ready),
        .out_vector     (out_vector),
        .out_length     (out_length),
        .out_tuser      (out_tuser),
        .out_error      (out_error),
        .hdr_out_tdata  (hdr_out_tdata),
        .hdr_out_tkeep  (hdr_out_tkeep),
        .hdr_out_tuser  (hdr_out_tuser),
        .hdr_out_tlast  (hdr_out_tlast),
        .hdr_out_tvalid (hdr_out_tvalid),
        .hdr_out_tready (hdr_out_tready),
        .header_sent    (header_sent)
    );

    // payload pass-through
    mae_payload u_payload (
        .clk          (clk),
        .pay_in_data  (pay_in_data),
        .pay_in_side  (pay_in_side),
        .pay_out_data (pay_out_data),
        .pay_out_side (pay_out_side)
    );

endmodule
