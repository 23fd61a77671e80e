module palawan_thp (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         apb_clk,
    input  wire         apb_rst_n,

    input  wire         tone_in_valid,
    output wire         tone_in_ready,
    input  wire [203:0] tone_in_data,

    output wire         tone_out_valid,
    input  wire         tone_out_ready,
    output wire [235:0] tone_out_data,
    output wire         tone_out_parity,

    input  wire         peak_valid,
    output wire         peak_ready,
    input  wire [31:0]  peak_data,

    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,

    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [51:0]  scan_in,
    output wire [51:0]  scan_out
);

    wire          core_rst_sync_n;

    wire [31:0]   table_valid;
    wire [383:0]  table_tone;
    wire          core_enable_req;
    wire          core_enabled;
    wire          run;

    wire          host_cmd_valid;
    wire          host_cmd_ready;
    wire [2:0]    host_cmd_kind;
    wire [2:0]    host_cmd_part;
    wire [138:0]  host_cmd_data;
    wire [127:0]  host_resp_data;
    wire          notice_valid;
    wire [7:0]    notice_flags;
    wire [15:0]   drop_count;

    wire          bist_active;
    wire [1:0]    bist_op;
    wire [7:0]    bist_addr;
    wire          bist_background;
    wire          bist_invert;

    wire          step_valid;
    wire          step_parity;
    wire [2:0]    step_line;
    wire [127:0]  step_data;
    wire          step_soon_open;
    wire          step_soon_closed;
    wire          replay_valid;
    wire [4:0]    replay_entry;
    wire          replay_parity;
    wire [11:0]   replay_tone;
    wire          replay_take;
    wire          engine_idle;
    wire          window_open;
    wire          window_open_parity;
    wire          window_close;
    wire          window_close_parity;

    wire [7:0]    dist_valid;
    wire [8:0]    dist_kind;
    wire [5:0]    dist_slot;
    wire [2:0]    dist_parity;
    wire [611:0]  dist_data;
    wire [2:0]    stage_bist_active;
    wire [5:0]    stage_bist_op;
    wire [23:0]   stage_bist_addr;
    wire [2:0]    stage_bist_background;
    wire [2:0]    stage_bist_invert;
    wire [7:0]    dist_credit;
    wire [7:0]    dist_host_credit;

    wire [7:0]    coll_valid;
    wire [7:0]    coll_resp;
    wire [7:0]    coll_parity;
    wire [1887:0] coll_data;
    wire [7:0]    coll_ready;
    wire [7:0]    coll_ack;
    wire [7:0]    coll_nack;

    // core reset
    // The synchronizer sits at the centre of the spine. Every unit takes its third stage through three registers, a
    // copy for each half of the spine, a copy at each column and the unit's own copy, so that all units enter and
    // leave reset at the same edge. The copies take no reset, since the reset travels through them as data.
    wire       west_rst_n;
    wire       east_rst_n;
    wire [3:0] column_rst_n;
    wire [3:0] spine_rst_n;
    wire       dist_rst_n;
    wire       peak_rst_n;
    wire       bridge_rst_n;

    thp_reset_copy u_west_reset (
        .clk        (core_clk),
        .rst_next_n (core_rst_sync_n),
        .rst_n      (west_rst_n)
    );

    thp_reset_copy u_east_reset (
        .clk        (core_clk),
        .rst_next_n (core_rst_sync_n),
        .rst_n      (east_rst_n)
    );

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_column_reset
            thp_reset_copy u_column (
                .clk        (core_clk),
                .rst_next_n ((k < 2) ? west_rst_n : east_rst_n),
                .rst_n      (column_rst_n[k])
            );

            thp_reset_copy u_spine (
                .clk        (core_clk),
                .rst_next_n (column_rst_n[k]),
                .rst_n      (spine_rst_n[k])
            );
        end
    endgenerate

    thp_reset_copy u_dist_reset (
        .clk        (core_clk),
        .rst_next_n (column_rst_n[0]),
        .rst_n      (dist_rst_n)
    );

    thp_reset_copy u_peak_reset (
        .clk        (core_clk),
        .rst_next_n (column_rst_n[0]),
        .rst_n      (peak_rst_n)
    );

    thp_reset_copy u_bridge_reset (
        .clk        (core_clk),
        .rst_next_n (column_rst_n[0]),
        .rst_n      (bridge_rst_n)
    );

    // partition resets, 3 + fwd(k) registers from the synchronizer for column k, so that a partition leaves its
    // reset before the first transfer that the distributor sends after its own can reach it
    wire [3:0] part_rst_n;

    assign part_rst_n[1:0] = spine_rst_n[1:0];

    thp_reset_copy u_part_reset2 (
        .clk        (core_clk),
        .rst_next_n (spine_rst_n[2]),
        .rst_n      (part_rst_n[2])
    );

    thp_reset_pipe #(
        .STAGES (2)
    ) u_part_reset3 (
        .clk      (core_clk),
        .rst_in_n (spine_rst_n[3]),
        .rst_n    (part_rst_n[3])
    );

    // peak report register at the east pins
    // It takes the reset of the east strip, and peak_ready copies that reset, so a report is taken only while the
    // register, the lane and the engine are out of reset. Neither copy takes a reset of its own.
    reg        east_peak_rst_n;
    reg        east_peak_ready;
    reg        east_peak_valid;
    reg [31:0] east_peak_data;

    always @(posedge core_clk) begin
        east_peak_rst_n <= column_rst_n[3];
        east_peak_ready <= east_peak_rst_n;
    end

    always @(posedge core_clk) begin
        if (!east_peak_rst_n) begin
            east_peak_valid <= 1'b0;
            east_peak_data <= 32'd0;
        end else begin
            east_peak_valid <= peak_valid & east_peak_ready;
            east_peak_data <= peak_data;
        end
    end

    assign peak_ready = east_peak_ready;

    // peak report lane, one register for each hop from the east pins to the engine in the west strip
    wire [3:0]   lane_peak_valid;
    wire [127:0] lane_peak_data;

    assign lane_peak_valid[0] = east_peak_valid;
    assign lane_peak_data[31:0] = east_peak_data;

    generate
        for (k = 1; k < 4; k = k + 1) begin : g_peak_lane
            wire        lane_rst_n;
            reg         valid_q;
            reg  [31:0] data_q;

            thp_reset_copy u_reset (
                .clk        (core_clk),
                .rst_next_n (column_rst_n[3 - k]),
                .rst_n      (lane_rst_n)
            );

            always @(posedge core_clk) begin
                if (!lane_rst_n) begin
                    valid_q <= 1'b0;
                    data_q <= 32'd0;
                end else begin
                    valid_q <= lane_peak_valid[k - 1];
                    data_q <= lane_peak_data[32*k-1:32*k-32];
                end
            end

            assign lane_peak_valid[k] = valid_q;
            assign lane_peak_data[32*k+31:32*k] = data_q;
        end
    endgenerate

    // register file, command bridge, MBIST and reset synchronizers
    thp_control u_control (
        .apb_clk         (apb_clk),
        .apb_rst_n       (apb_rst_n),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_paddr       (apb_paddr),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .bridge_rst_n    (bridge_rst_n),
        .test_mode       (test_mode),
        .core_rst_sync_n (core_rst_sync_n),
        .table_valid     (table_valid),
        .table_tone      (table_tone),
        .core_enable_req (core_enable_req),
        .core_enabled    (core_enabled),
        .host_cmd_valid  (host_cmd_valid),
        .host_cmd_ready  (host_cmd_ready),
        .host_cmd_kind   (host_cmd_kind),
        .host_cmd_part   (host_cmd_part),
        .host_cmd_data   (host_cmd_data),
        .notice_valid    (notice_valid),
        .notice_flags    (notice_flags),
        .host_resp_data  (host_resp_data),
        .drop_count      (drop_count),
        .bist_active     (bist_active),
        .bist_op         (bist_op),
        .bist_addr       (bist_addr),
        .bist_background (bist_background),
        .bist_invert     (bist_invert)
    );

    // BIST broadcast, stage 0 at column 0 of the spine
    // stages 1 and 2 are the spine stages of the distributor
    reg       spine_bist_active;
    reg [1:0] spine_bist_op;
    reg [7:0] spine_bist_addr;
    reg       spine_bist_background;
    reg       spine_bist_invert;

    always @(posedge core_clk) begin
        if (!spine_rst_n[0]) begin
            spine_bist_active <= 1'b0;
            spine_bist_op <= 2'd0;
            spine_bist_addr <= 8'd0;
            spine_bist_background <= 1'b0;
            spine_bist_invert <= 1'b0;
        end else begin
            spine_bist_active <= bist_active;
            spine_bist_op <= bist_op;
            spine_bist_addr <= bist_addr;
            spine_bist_background <= bist_background;
            spine_bist_invert <= bist_invert;
        end
    end

    // west strip and spine stages
    thp_distributor u_dist (
        .clk                   (core_clk),
        .rst_n                 (dist_rst_n),
        .spine_rst_n           (spine_rst_n[3:1]),
        .test_mode             (test_mode),
        .tone_in_valid         (tone_in_valid),
        .tone_in_ready         (tone_in_ready),
        .tone_in_data          (tone_in_data),
        .table_valid           (table_valid),
        .table_tone            (table_tone),
        .core_enable_req       (core_enable_req),
        .core_enabled          (core_enabled),
        .run                   (run),
        .host_cmd_valid        (host_cmd_valid),
        .host_cmd_ready        (host_cmd_ready),
        .host_cmd_kind         (host_cmd_kind),
        .host_cmd_part         (host_cmd_part),
        .host_cmd_data         (host_cmd_data),
        .step_valid            (step_valid),
        .step_parity           (step_parity),
        .step_line             (step_line),
        .step_data             (step_data),
        .step_soon_open        (step_soon_open),
        .step_soon_closed      (step_soon_closed),
        .replay_valid          (replay_valid),
        .replay_entry          (replay_entry),
        .replay_parity         (replay_parity),
        .replay_tone           (replay_tone),
        .replay_take           (replay_take),
        .engine_idle           (engine_idle),
        .window_open           (window_open),
        .window_open_parity    (window_open_parity),
        .window_close          (window_close),
        .window_close_parity   (window_close_parity),
        .bist_active           (spine_bist_active),
        .bist_op               (spine_bist_op),
        .bist_addr             (spine_bist_addr),
        .bist_background       (spine_bist_background),
        .bist_invert           (spine_bist_invert),
        .dist_valid            (dist_valid),
        .dist_kind             (dist_kind),
        .dist_slot             (dist_slot),
        .dist_parity           (dist_parity),
        .dist_data             (dist_data),
        .stage_bist_active     (stage_bist_active),
        .stage_bist_op         (stage_bist_op),
        .stage_bist_addr       (stage_bist_addr),
        .stage_bist_background (stage_bist_background),
        .stage_bist_invert     (stage_bist_invert),
        .dist_credit           (dist_credit),
        .dist_host_credit      (dist_host_credit)
    );

    // peak engine, beside the distributor
    thp_peak_engine u_peak (
        .clk                 (core_clk),
        .rst_n               (peak_rst_n),
        .test_mode           (test_mode),
        .peak_valid          (lane_peak_valid[3]),
        .peak_data           (lane_peak_data[127:96]),
        .run                 (run),
        .table_valid         (table_valid),
        .table_tone          (table_tone),
        .window_open         (window_open),
        .window_open_parity  (window_open_parity),
        .window_close        (window_close),
        .window_close_parity (window_close_parity),
        .step_valid          (step_valid),
        .step_parity         (step_parity),
        .step_line           (step_line),
        .step_data           (step_data),
        .step_soon_open      (step_soon_open),
        .step_soon_closed    (step_soon_closed),
        .replay_valid        (replay_valid),
        .replay_entry        (replay_entry),
        .replay_parity       (replay_parity),
        .replay_tone         (replay_tone),
        .replay_take         (replay_take),
        .idle                (engine_idle),
        .drop_count          (drop_count)
    );

    // column controls in the spine, conveyor in the north strip, output and response registers in the east strip
    thp_collector u_coll (
        .clk             (core_clk),
        .column_rst_n    (column_rst_n),
        .test_mode       (test_mode),
        .start_credit    (dist_credit),
        .coll_valid      (coll_valid),
        .coll_resp       (coll_resp),
        .coll_parity     (coll_parity),
        .coll_data       (coll_data),
        .coll_ready      (coll_ready),
        .coll_ack        (coll_ack),
        .coll_nack       (coll_nack),
        .tone_out_valid  (tone_out_valid),
        .tone_out_ready  (tone_out_ready),
        .tone_out_data   (tone_out_data),
        .tone_out_parity (tone_out_parity),
        .host_resp_data  (host_resp_data),
        .notice_valid    (notice_valid),
        .notice_flags    (notice_flags)
    );

    // partitions, north row 0 to 3 and south row 4 to 7
    // column k takes spine stage fwd(k), which is 0 for columns 0 and 1
    thp_partition u_part0 (
        .core_clk         (core_clk),
        .core_rst_n       (part_rst_n[0]),
        .part_index       (3'd0),
        .dist_valid       (dist_valid[0]),
        .dist_kind        (dist_kind[2:0]),
        .dist_slot        (dist_slot[1:0]),
        .dist_parity      (dist_parity[0]),
        .dist_data        (dist_data[203:0]),
        .dist_credit      (dist_credit[0]),
        .dist_host_credit (dist_host_credit[0]),
        .coll_valid       (coll_valid[0]),
        .coll_resp        (coll_resp[0]),
        .coll_parity      (coll_parity[0]),
        .coll_data        (coll_data[235:0]),
        .coll_ready       (coll_ready[0]),
        .coll_ack         (coll_ack[0]),
        .coll_nack        (coll_nack[0]),
        .bist_active      (stage_bist_active[0]),
        .bist_op          (stage_bist_op[1:0]),
        .bist_addr        (stage_bist_addr[7:0]),
        .bist_background  (stage_bist_background[0]),
        .bist_invert      (stage_bist_invert[0]),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[9:4]),
        .scan_out         (scan_out[9:4])
    );

    thp_partition u_part1 (
        .core_clk         (core_clk),
        .core_rst_n       (part_rst_n[1]),
        .part_index       (3'd1),
        .dist_valid       (dist_valid[1]),
        .dist_kind        (dist_kind[2:0]),
        .dist_slot        (dist_slot[1:0]),
        .dist_parity      (dist_parity[0]),
        .dist_data        (dist_data[203:0]),
        .dist_credit      (dist_credit[1]),
        .dist_host_credit (dist_host_credit[1]),
        .coll_valid       (coll_valid[1]),
        .coll_resp        (coll_resp[1]),
        .coll_parity      (coll_parity[1]),
        .coll_data        (coll_data[471:236]),
        .coll_ready       (coll_ready[1]),
        .coll_ack         (coll_ack[1]),
        .coll_nack        (coll_nack[1]),
        .bist_active      (stage_bist_active[0]),
        .bist_op          (stage_bist_op[1:0]),
        .bist_addr        (stage_bist_addr[7:0]),
        .bist_background  (stage_bist_background[0]),
        .bist_invert      (stage_bist_invert[0]),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[15:10]),
        .scan_out         (scan_out[15:10])
    );

    thp_partition u_part2 (
        .core_clk         (core_clk),
        .core_rst_n       (part_rst_n[2]),
        .part_index       (3'd2),
        .dist_valid       (dist_valid[2]),
        .dist_kind        (dist_kind[5:3]),
        .dist_slot        (dist_slot[3:2]),
        .dist_parity      (dist_parity[1]),
        .dist_data        (dist_data[407:204]),
        .dist_credit      (dist_credit[2]),
        .dist_host_credit (dist_host_credit[2]),
        .coll_valid       (coll_valid[2]),
        .coll_resp        (coll_resp[2]),
        .coll_parity      (coll_parity[2]),
        .coll_data        (coll_data[707:472]),
        .coll_ready       (coll_ready[2]),
        .coll_ack         (coll_ack[2]),
        .coll_nack        (coll_nack[2]),
        .bist_active      (stage_bist_active[1]),
        .bist_op          (stage_bist_op[3:2]),
        .bist_addr        (stage_bist_addr[15:8]),
        .bist_background  (stage_bist_background[1]),
        .bist_invert      (stage_bist_invert[1]),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[21:16]),
        .scan_out         (scan_out[21:16])
    );

    thp_partition u_part3 (
        .core_clk         (core_clk),
        .core_rst_n       (part_rst_n[3]),
        .part_index       (3'd3),
        .dist_valid       (dist_valid[3]),
        .dist_kind        (dist_kind[8:6]),
        .dist_slot        (dist_slot[5:4]),
        .dist_parity      (dist_parity[2]),
        .dist_data        (dist_data[611:408]),
        .dist_credit      (dist_credit[3]),
        .dist_host_credit (dist_host_credit[3]),
        .coll_valid       (coll_valid[3]),
        .coll_resp        (coll_resp[3]),
        .coll_parity      (coll_parity[3]),
        .coll_data        (coll_data[943:708]),
        .coll_ready       (coll_ready[3]),
        .coll_ack         (coll_ack[3]),
        .coll_nack        (coll_nack[3]),
        .bist_active      (stage_bist_active[2]),
        .bist_op          (stage_bist_op[5:4]),
        .bist_addr        (stage_bist_addr[23:16]),
        .bist_background  (stage_bist_background[2]),
        .bist_invert      (stage_bist_invert[2]),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[27:22]),
        .scan_out         (scan_out[27:22])
    );

    thp_partition u_part4 (
        .core_clk         (core_clk),
        .core_rst_n       (part_rst_n[0]),
        .part_index       (3'd4),
        .dist_valid       (dist_valid[4]),
        .dist_kind        (dist_kind[2:0]),
        .dist_slot        (dist_slot[1:0]),
        .dist_parity      (dist_parity[0]),
        .dist_data        (dist_data[203:0]),
        .dist_credit      (dist_credit[4]),
        .dist_host_credit (dist_host_credit[4]),
        .coll_valid       (coll_valid[4]),
        .coll_resp        (coll_resp[4]),
        .coll_parity      (coll_parity[4]),
        .coll_data        (coll_data[1179:944]),
        .coll_ready       (coll_ready[4]),
        .coll_ack         (coll_ack[4]),
        .coll_nack        (coll_nack[4]),
        .bist_active      (stage_bist_active[0]),
        .bist_op          (stage_bist_op[1:0]),
        .bist_addr        (stage_bist_addr[7:0]),
        .bist_background  (stage_bist_background[0]),
        .bist_invert      (stage_bist_invert[0]),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[33:28]),
        .scan_out         (scan_out[33:28])
    );

    thp_partition u_part5 (
        .core_clk         (core_clk),
        .core_rst_n       (part_rst_n[1]),
        .part_index       (3'd5),
        .dist_valid       (dist_valid[5]),
        .dist_kind        (dist_kind[2:0]),
        .dist_slot        (dist_slot[1:0]),
        .dist_parity      (dist_parity[0]),
        .dist_data        (dist_data[203:0]),
        .dist_credit      (dist_credit[5]),
        .dist_host_credit (dist_host_credit[5]),
        .coll_valid       (coll_valid[5]),
        .coll_resp        (coll_resp[5]),
        .coll_parity      (coll_parity[5]),
        .coll_data        (coll_data[1415:1180]),
        .coll_ready       (coll_ready[5]),
        .coll_ack         (coll_ack[5]),
        .coll_nack        (coll_nack[5]),
        .bist_active      (stage_bist_active[0]),
        .bist_op          (stage_bist_op[1:0]),
        .bist_addr        (stage_bist_addr[7:0]),
        .bist_background  (stage_bist_background[0]),
        .bist_invert      (stage_bist_invert[0]),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[39:34]),
        .scan_out         (scan_out[39:34])
    );

    thp_partition u_part6 (
        .core_clk         (core_clk),
        .core_rst_n       (part_rst_n[2]),
        .part_index       (3'd6),
        .dist_valid       (dist_valid[6]),
        .dist_kind        (dist_kind[5:3]),
        .dist_slot        (dist_slot[3:2]),
        .dist_parity      (dist_parity[1]),
        .dist_data        (dist_data[407:204]),
        .dist_credit      (dist_credit[6]),
        .dist_host_credit (dist_host_credit[6]),
        .coll_valid       (coll_valid[6]),
        .coll_resp        (coll_resp[6]),
        .coll_parity      (coll_parity[6]),
        .coll_data        (coll_data[1651:1416]),
        .coll_ready       (coll_ready[6]),
        .coll_ack         (coll_ack[6]),
        .coll_nack        (coll_nack[6]),
        .bist_active      (stage_bist_active[1]),
        .bist_op          (stage_bist_op[3:2]),
        .bist_addr        (stage_bist_addr[15:8]),
        .bist_background  (stage_bist_background[1]),
        .bist_invert      (stage_bist_invert[1]),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[45:40]),
        .scan_out         (scan_out[45:40])
    );

    thp_partition u_part7 (
        .core_clk         (core_clk),
        .core_rst_n       (part_rst_n[3]),
        .part_index       (3'd7),
        .dist_valid       (dist_valid[7]),
        .dist_kind        (dist_kind[8:6]),
        .dist_slot        (dist_slot[5:4]),
        .dist_parity      (dist_parity[2]),
        .dist_data        (dist_data[611:408]),
        .dist_credit      (dist_credit[7]),
        .dist_host_credit (dist_host_credit[7]),
        .coll_valid       (coll_valid[7]),
        .coll_resp        (coll_resp[7]),
        .coll_parity      (coll_parity[7]),
        .coll_data        (coll_data[1887:1652]),
        .coll_ready       (coll_ready[7]),
        .coll_ack         (coll_ack[7]),
        .coll_nack        (coll_nack[7]),
        .bist_active      (stage_bist_active[2]),
        .bist_op          (stage_bist_op[5:4]),
        .bist_addr        (stage_bist_addr[23:16]),
        .bist_background  (stage_bist_background[2]),
        .bist_invert      (stage_bist_invert[2]),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[51:46]),
        .scan_out         (scan_out[51:46])
    );

    // chains 0 to 3 belong to the top and are stitched by the flow
    assign scan_out[3:0] = 4'd0;

endmodule
