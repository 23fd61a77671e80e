module thp_coll_column #(
    parameter COLUMN = 0
) (
    input  wire       clk,
    input  wire       rst_column_n,
    input  wire       slot_taken_in,
    output wire       slot_taken_out,
    input  wire [1:0] link_valid,
    input  wire [1:0] link_resp,
    output wire [1:0] link_ready,
    output wire [1:0] link_ack,
    output wire [1:0] link_nack,
    input  wire       outcome_in_valid,
    input  wire       outcome_in_ack,
    input  wire [2:0] outcome_in_part,
    output wire       outcome_out_valid,
    output wire       outcome_out_ack,
    output wire [2:0] outcome_out_part,
    input  wire       notice_in_valid,
    input  wire [7:0] notice_in_flags,
    output reg        notice_valid,
    output reg  [7:0] notice_flags
);

    localparam [2:0] NORTH = COLUMN;
    localparam [2:0] SOUTH = COLUMN + 4;

    // reset, the column's copy registered once more
    wire rst_n;

    thp_reset_copy u_reset (
        .clk        (clk),
        .rst_next_n (rst_column_n),
        .rst_n      (rst_n)
    );

    // grant
    // The slot that reaches this column's conveyor register is empty when the register upstream is, which the
    // column upstream forms a cycle ahead from its own copy of the register before it and its partitions' sends.
    // Both the free slot and the copy are registers here, so the far side of the hop is a flop. C0 has no register
    // upstream.
    wire ready;
    wire upstream_full;

    generate
        if (COLUMN == 0) begin : g_head
            assign ready = rst_n;
            assign upstream_full = 1'b0;
        end else begin : g_follow
            reg ready_q;

            always @(posedge clk) begin
                if (!rst_n) begin
                    ready_q <= 1'b0;
                end else begin
                    ready_q <= ~slot_taken_in;
                end
            end

            assign ready = ready_q;

            if (COLUMN < 3) begin : g_copy
                reg full_q;

                always @(posedge clk) begin
                    if (!rst_n) begin
                        full_q <= 1'b0;
                    end else begin
                        full_q <= slot_taken_in;
                    end
                end

                assign upstream_full = full_q;
            end else begin : g_last
                // no column lies further east to take the slot
                assign upstream_full = 1'b0;
            end
        end
    endgenerate

    // One partition of the column is granted the slot: a tone before a response, and otherwise the north one.
    // The grant follows the partitions' link registers within the cycle, so two items never share a slot. A
    // response that lost to a tone is owed the next slot, and its partner's grant is held until it has been sent,
    // or a stalled output would keep the response behind a tone that the east end drops each time. The conveyor
    // keeps a copy of the flag with the same next state.
    reg        response_owed;
    reg        owed_south;
    wire [1:0] held = {response_owed & ~owed_south, response_owed & owed_south};
    wire [1:0] open = {2{ready}} & ~held;
    wire [1:0] offered = link_valid & open;
    wire       south_first = link_resp[0] & ~link_resp[1];

    assign link_ready[0] = open[0] & ~(offered[1] & south_first);
    assign link_ready[1] = open[1] & ~(offered[0] & ~south_first);

    wire [1:0] send = link_valid & link_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            response_owed <= 1'b0;
            owed_south <= 1'b0;
        end else if (offered[0] & offered[1] & (link_resp[0] ^ link_resp[1])) begin
            response_owed <= 1'b1;
            owed_south <= link_resp[1];
        end else if (response_owed & send[owed_south]) begin
            response_owed <= 1'b0;
        end
    end

    assign slot_taken_out = upstream_full | send[0] | send[1];

    // The acknowledge of a kept response reaches the partition at the second edge after the send, since the
    // east end keeps every response.
    reg [1:0] response_kept;
    reg [1:0] response_ack;

    always @(posedge clk) begin
        if (!rst_n) begin
            response_kept <= 2'd0;
            response_ack <= 2'd0;
        end else begin
            response_kept <= send & link_resp;
            response_ack <= response_kept;
        end
    end

    // outcome lane, tones only
    reg       outcome_valid;
    reg       outcome_ack;
    reg [2:0] outcome_part;

    always @(posedge clk) begin
        if (!rst_n) begin
            outcome_valid <= 1'b0;
            outcome_ack <= 1'b0;
            outcome_part <= 3'd0;
        end else begin
            outcome_valid <= outcome_in_valid;
            outcome_ack <= outcome_in_ack;
            outcome_part <= outcome_in_part;
        end
    end

    wire north_outcome = outcome_valid & (outcome_part == NORTH);
    wire south_outcome = outcome_valid & (outcome_part == SOUTH);

    assign link_ack[0] = (north_outcome & outcome_ack) | response_ack[0];
    assign link_ack[1] = (south_outcome & outcome_ack) | response_ack[1];
    assign link_nack[0] = north_outcome & ~outcome_ack;
    assign link_nack[1] = south_outcome & ~outcome_ack;

    assign outcome_out_valid = outcome_valid & ~north_outcome & ~south_outcome;
    assign outcome_out_ack = outcome_ack;
    assign outcome_out_part = outcome_part;

    // notice lane
    always @(posedge clk) begin
        if (!rst_n) begin
            notice_valid <= 1'b0;
            notice_flags <= 8'd0;
        end else begin
            notice_valid <= notice_in_valid;
            if (notice_in_valid) begin
                notice_flags <= notice_in_flags;
            end
        end
    end

endmodule
