// Action-list sequencer.
// A list starts at edge s and reads bundle k at edge s+k. The length is only
// known from the head bundle after edge s, so pointer+1 is read anyway at s+1.
// A down-counter enforces s_next >= s + max(n, 3), which also tells the
// receiver when it may take the next first beat, and six credits cover the
// header slots between the realign input register and the output link.
module mae_sequencer (
    input  wire        clk,
    input  wire        rst,

    input  wire        start,
    input  wire        start_null,
    input  wire        read_pending,
    input  wire [9:0]  list_pointer,
    input  wire [9:0]  action_index,
    input  wire [2:0]  head_length,
    input  wire [1:0]  last_realign,
    input  wire [7:0]  last_template,
    input  wire        credit_return,

    output wire        first_allowed,
    output wire        issue_ok,
    output wire        credits_full,

    output wire        bundle_read,
    output wire [9:0]  bundle_row,
    output wire        action_read,
    output wire [9:0]  action_row,
    output wire        template_read,
    output wire [7:0]  template_row,

    output wire        bundle_valid,
    output wire        bundle_last,
    output wire        bundle_null,
    output wire        load,

    output wire        bundle_busy,
    output wire        action_busy,
    output wire        template_busy,
    output wire        length_error
);

    // list state
    // A read at edge x is in the macro's output during the next cycle (fetched)
    // and in the bundle register the cycle after that (held).
    reg       started;
    reg       started_null;
    reg       loading;
    reg       loading_null;
    reg       reading;
    reg [2:0] read_index;
    reg [9:0] row;
    reg [2:0] length;
    reg       fetched;
    reg [2:0] fetched_index;
    reg       held_valid;
    reg [2:0] held_index;
    reg [2:0] issue_count;
    reg [2:0] credits;

    // head bundle length, valid in the cycle after edge s
    wire       head_zero  = (head_length == 3'd0);
    wire       head_seven = (head_length == 3'd7);
    wire [2:0] head_clamped = head_zero ? 3'd1 : (head_seven ? 3'd6 : head_length);
    wire [2:0] new_length   = started_null ? 3'd1 : head_clamped;

    assign length_error = started & ~started_null & (head_zero | head_seven);

    // bundle and action-data reads
    wire list_start = start & ~start_null;

    assign bundle_read = list_start | reading;
    assign bundle_row  = reading ? row : list_pointer;
    assign action_read = list_start;
    assign action_row  = action_index;

    always @(posedge clk) begin
        if (rst) begin
            started       <= 1'b0;
            started_null  <= 1'b0;
            loading       <= 1'b0;
            loading_null  <= 1'b0;
            reading       <= 1'b0;
            read_index    <= 3'd0;
            length        <= 3'd1;
            fetched       <= 1'b0;
            fetched_index <= 3'd0;
            held_valid    <= 1'b0;
            held_index    <= 3'd0;
        end else begin
            started       <= start;
            started_null  <= start_null;
            loading       <= started;
            loading_null  <= started & started_null;
            fetched       <= bundle_read;
            fetched_index <= reading ? read_index : 3'd0;
            held_valid    <= fetched;
            held_index    <= fetched_index;

            if (started)
                length <= new_length;

            // The read at s+1 is the speculative one, so the decision to go on
            // at s+2 comes straight from the head bundle.
            if (list_start) begin
                reading    <= 1'b1;
                read_index <= 3'd1;
            end else if (started & ~started_null) begin
                reading    <= (new_length > 3'd2);
                read_index <= 3'd2;
            end else if (reading) begin
                reading    <= ({1'b0, read_index} + 4'd1 < {1'b0, length});
                read_index <= read_index + 3'd1;
            end
        end
    end

    always @(posedge clk)
        row <= bundle_row + 10'd1;

    // bundle register qualifiers
    assign bundle_null  = loading_null;
    assign bundle_valid = loading_null | (held_valid & (held_index < length));
    assign bundle_last  = loading_null | (held_valid & (held_index == length - 3'd1));
    assign load         = loading;

    // template read for a push in the last bundle
    assign template_read = held_valid & (held_index == length - 3'd1) & (last_realign == 2'b01);
    assign template_row  = last_template;

    // issue spacing
    reg [2:0] issue_next;

    always @(*) begin
        if (start)
            issue_next = 3'd2;
        else if (started)
            issue_next = (new_length > 3'd3) ? new_length - 3'd2 : 3'd1;
        else if (issue_count != 3'd0)
            issue_next = issue_count - 3'd1;
        else
            issue_next = 3'd0;
    end

    // credits
    reg [2:0] credits_next;

    always @(*) begin
        credits_next = credits;
        if (start & ~credit_return)
            credits_next = credits - 3'd1;
        else if (credit_return & ~start)
            credits_next = credits + 3'd1;
    end

    always @(posedge clk) begin
        if (rst) begin
            issue_count <= 3'd0;
            credits     <= 3'd6;
        end else begin
            issue_count <= issue_next;
            credits     <= credits_next;
        end
    end

    assign issue_ok      = (issue_count == 3'd0);
    assign first_allowed = (issue_next <= 3'd1) & (credits_next != 3'd0);
    assign credits_full  = (credits == 3'd6);

    // memory cycles the register port must leave alone
    assign bundle_busy   = reading | read_pending;
    assign action_busy   = read_pending;
    assign template_busy = template_read;

endmodule
