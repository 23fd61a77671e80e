module thp_collector (
    input  wire          clk,
    input  wire [3:0]    column_rst_n,
    input  wire          test_mode,

    input  wire [7:0]    start_credit,
    input  wire [7:0]    coll_valid,
    input  wire [7:0]    coll_resp,
    input  wire [7:0]    coll_parity,
    input  wire [1887:0] coll_data,
    output wire [7:0]    coll_ready,
    output wire [7:0]    coll_ack,
    output wire [7:0]    coll_nack,

    output wire          tone_out_valid,
    input  wire          tone_out_ready,
    output wire [235:0]  tone_out_data,
    output wire          tone_out_parity,

    output wire [127:0]  host_resp_data,
    output wire          notice_valid,
    output wire [7:0]    notice_flags
);

    genvar k;

    // conveyor registers C0 to C3, column controls, response hold-offs and the three lanes
    // Index k of the lane buses is the input of column k. The outcome and notice lanes start at the east end, and
    // the tone due lane at column 2.
    wire [3:0]   slot_taken;
    wire [3:0]   conveyor_valid;
    wire [963:0] conveyor_item;
    wire [3:0]   outcome_valid;
    wire [3:0]   outcome_ack;
    wire [11:0]  outcome_part;
    wire [3:0]   lane_notice_valid;
    wire [31:0]  lane_notice_flags;
    wire [3:0]   lane_due;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_column
            wire         upstream_taken;
            wire         upstream_valid;
            wire [240:0] upstream_item;
            wire         outcome_out_valid;
            wire         outcome_out_ack;
            wire [2:0]   outcome_out_part;
            wire         notice_out_valid;
            wire [7:0]   notice_out_flags;
            wire [1:0]   offer_valid;
            wire [1:0]   granted;

            if (k == 0) begin : g_head
                assign upstream_taken = 1'b0;
                assign upstream_valid = 1'b0;
                assign upstream_item = 241'd0;
                assign notice_valid = notice_out_valid;
                assign notice_flags = notice_out_flags;
            end else begin : g_follow
                assign upstream_taken = slot_taken[k - 1];
                assign upstream_valid = conveyor_valid[k - 1];
                assign upstream_item = conveyor_item[241*k-1:241*k-241];
                assign outcome_valid[k - 1] = outcome_out_valid;
                assign outcome_ack[k - 1] = outcome_out_ack;
                assign outcome_part[3*k-1:3*k-3] = outcome_out_part;
                assign lane_notice_valid[k - 1] = notice_out_valid;
                assign lane_notice_flags[8*k-1:8*k-8] = notice_out_flags;
            end

            // the columns west of column 3 hold their responses off while a tone further east is due
            if (k < 3) begin : g_holdoff
                thp_coll_holdoff #(
                    .COLUMN (k)
                ) u_holdoff (
                    .clk            (clk),
                    .rst_column_n   (column_rst_n[k]),
                    .east_credit    ({start_credit[k + 5], start_credit[k + 1]}),
                    .due_in         (lane_due[k + 1]),
                    .due_out        (lane_due[k]),
                    .slot_taken_in  (upstream_taken),
                    .notice_valid   (notice_out_valid),
                    .link_valid     ({coll_valid[k + 4], coll_valid[k]}),
                    .link_resp      ({coll_resp[k + 4], coll_resp[k]}),
                    .granted        (granted),
                    .offer_valid    (offer_valid),
                    .link_ready     ({coll_ready[k + 4], coll_ready[k]})
                );
            end else begin : g_east
                assign offer_valid = {coll_valid[k + 4], coll_valid[k]};
                assign {coll_ready[k + 4], coll_ready[k]} = granted;
            end

            thp_coll_column #(
                .COLUMN (k)
            ) u_control (
                .clk               (clk),
                .rst_column_n      (column_rst_n[k]),
                .slot_taken_in     (upstream_taken),
                .slot_taken_out    (slot_taken[k]),
                .link_valid        (offer_valid),
                .link_resp         ({coll_resp[k + 4], coll_resp[k]}),
                .link_ready        (granted),
                .link_ack          ({coll_ack[k + 4], coll_ack[k]}),
                .link_nack         ({coll_nack[k + 4], coll_nack[k]}),
                .outcome_in_valid  (outcome_valid[k]),
                .outcome_in_ack    (outcome_ack[k]),
                .outcome_in_part   (outcome_part[3*k+2:3*k]),
                .outcome_out_valid (outcome_out_valid),
                .outcome_out_ack   (outcome_out_ack),
                .outcome_out_part  (outcome_out_part),
                .notice_in_valid   (lane_notice_valid[k]),
                .notice_in_flags   (lane_notice_flags[8*k+7:8*k]),
                .notice_valid      (notice_out_valid),
                .notice_flags      (notice_out_flags)
            );

            thp_coll_conveyor #(
                .COLUMN (k)
            ) u_conveyor (
                .clk            (clk),
                .rst_column_n   (column_rst_n[k]),
                .test_mode      (test_mode),
                .upstream_valid (upstream_valid),
                .upstream_item  (upstream_item),
                .link_valid     (offer_valid),
                .link_resp      ({coll_resp[k + 4], coll_resp[k]}),
                .link_parity    ({coll_parity[k + 4], coll_parity[k]}),
                .link_data      ({coll_data[236*(k+4)+235:236*(k+4)], coll_data[236*k+235:236*k]}),
                .valid          (conveyor_valid[k]),
                .item           (conveyor_item[241*k+240:241*k])
            );
        end
    endgenerate

    assign lane_due[3] = 1'b0;

    // east end
    thp_coll_east u_east (
        .clk             (clk),
        .rst_column_n    (column_rst_n[3]),
        .test_mode       (test_mode),
        .item_valid      (conveyor_valid[3]),
        .item            (conveyor_item[963:723]),
        .tone_out_valid  (tone_out_valid),
        .tone_out_ready  (tone_out_ready),
        .tone_out_data   (tone_out_data),
        .tone_out_parity (tone_out_parity),
        .response_data   (host_resp_data),
        .outcome_valid   (outcome_valid[3]),
        .outcome_ack     (outcome_ack[3]),
        .outcome_part    (outcome_part[11:9]),
        .notice_valid    (lane_notice_valid[3]),
        .notice_flags    (lane_notice_flags[31:24])
    );

endmodule
