module thp_coll_column #(
    parameter COLUMN = 0
) (
    input  wire       clk,
    input  wire       rst_column_n,
    input  wire       upstream_full,
    output wire       full,
    input  wire [1:0] link_valid,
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
    // Both partitions may send in a cycle whose slot into this column's conveyor register is empty, which the
    // copy of the upstream register's valid bit shows a cycle ahead. Column 0 has no upstream register.
    wire ready;

    generate
        if (COLUMN == 0) begin : g_head
            assign ready = rst_n;
        end else begin : g_follow
            assign ready = rst_n & ~upstream_full;
        end
    endgenerate

    assign link_ready = {2{ready}};

    // copy of the conveyor register's valid bit, with its next state and reset, for the next column's grant
    generate
        if (COLUMN < 3) begin : g_copy
            thp_flag_copy u_full (
                .clk   (clk),
                .rst_n (rst_n),
                .d     (upstream_full | link_valid[0] | link_valid[1]),
                .q     (full)
            );
        end else begin : g_last
            assign full = 1'b0;
        end
    endgenerate

    // a double send keeps the north item and drops the south one, whose drop comes two edges after the send
    reg double_send;
    reg double_drop;

    always @(posedge clk) begin
        if (!rst_n) begin
            double_send <= 1'b0;
            double_drop <= 1'b0;
        end else begin
            double_send <= ready & link_valid[0] & link_valid[1];
            double_drop <= double_send;
        end
    end

    // outcome lane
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

    assign link_ack[0] = north_outcome & outcome_ack;
    assign link_ack[1] = south_outcome & outcome_ack;
    assign link_nack[0] = north_outcome & ~outcome_ack;
    assign link_nack[1] = (south_outcome & ~outcome_ack) | double_drop;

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
