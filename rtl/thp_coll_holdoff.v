module thp_coll_holdoff #(
    parameter COLUMN = 0
) (
    input  wire       clk,
    input  wire       rst_column_n,
    input  wire [1:0] east_credit,
    input  wire       due_in,
    output reg        due_out,
    input  wire       slot_taken_in,
    input  wire       notice_valid,
    input  wire [1:0] link_valid,
    input  wire [1:0] link_resp,
    input  wire [1:0] granted,
    output wire [1:0] offer_valid,
    output wire [1:0] link_ready
);

    localparam [3:0] HOLD = 4'd12;
    localparam [4:0] WAIT = 5'd24;

    // reset, the column's copy registered once more
    wire rst_n;

    thp_reset_copy u_reset (
        .clk        (clk),
        .rst_next_n (rst_column_n),
        .rst_n      (rst_n)
    );

    // tone due lane
    // A partition returns its start credit 5, 6, 8 or 10 cycles (columns 0 to 3) before its tone can first be
    // sent. The lane takes the credits of the next column east and passes those from further east on, one
    // register for each hop. Column 2 is its east end.
    wire due_east = (COLUMN < 2) ? due_in : 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            due_out <= 1'b0;
        end else begin
            due_out <= east_credit[0] | east_credit[1] | due_east;
        end
    end

    // response hold-off
    // A response sent into an empty slot here would take it from a tone of a column further east, which then
    // waits for every later item from the west. That tone's first slot passes this column four to eight cycles
    // after its credit reaches the lane register here, so responses are held for HOLD cycles after each credit,
    // which leaves the tone five cycles to wait for a slot. A response owed the next slot is never held, because
    // its partner's grant is held until it has been sent.
    reg  [3:0] hold;
    reg        overdue;
    reg        response_owed;
    reg        owed_south;
    wire       holding = hold != 4'd0;
    wire       held_off = holding & ~overdue;
    reg        upstream_full;
    wire       upstream_take = (COLUMN == 0) ? 1'b0 : upstream_full;
    wire [1:0] owed = {response_owed & owed_south, response_owed & ~owed_south};
    // kept apart from the response flags, which come late from the partitions, so that they pass one gate
    (* keep *) wire [1:0] hide = ~owed & {2{held_off}};
    wire [1:0] hidden = link_resp & hide;

    // the upstream conveyor register's valid bit, formed from the column upstream as in the column control
    always @(posedge clk) begin
        if (!rst_n) begin
            upstream_full <= 1'b0;
        end else begin
            upstream_full <= slot_taken_in;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            hold <= 4'd0;
        end else if (due_out) begin
            hold <= HOLD;
        end else if (holding) begin
            hold <= hold - 4'd1;
        end
    end

    // response wait bound
    // Credits from further east can follow each other closer than HOLD for as long as tones stream, so a response
    // that has been held off for WAIT cycles is no longer held. Only one host command is outstanding, and the
    // count is cleared by the notice of its response, which passes the column a few cycles after the send.
    reg  [4:0] waited;
    wire       response_held = |(link_valid & link_resp) & held_off;

    always @(posedge clk) begin
        if (!rst_n || notice_valid) begin
            waited <= 5'd0;
            overdue <= 1'b0;
        end else if (response_held) begin
            waited <= waited + 5'd1;
            overdue <= waited == WAIT - 5'd1;
        end
    end

    // the column control's owed response flag, with the same next state
    // A response is owed when a tone beats it into an empty slot, which it can only be offered while not held off.
    wire owed_set = ~response_owed & ~held_off & ~upstream_take & link_valid[0] & link_valid[1]
                  & (link_resp[0] ^ link_resp[1]);
    wire owed_sent = response_owed & ~upstream_take & link_valid[owed_south];

    always @(posedge clk) begin
        if (!rst_n) begin
            response_owed <= 1'b0;
            owed_south <= 1'b0;
        end else if (owed_set) begin
            response_owed <= 1'b1;
            owed_south <= link_resp[1];
        end else if (owed_sent) begin
            response_owed <= 1'b0;
        end
    end

    assign offer_valid = link_valid & ~hidden;
    assign link_ready = granted & ~hidden;

endmodule
