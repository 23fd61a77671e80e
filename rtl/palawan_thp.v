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
    wire          core_rst_next_n;
    wire          part_rst_n;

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
    wire          host_resp_valid;
    wire [127:0]  host_resp_data;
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
    wire          step_soon;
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
    wire [2:0]    dist_kind;
    wire [1:0]    dist_slot;
    wire          dist_parity;
    wire [203:0]  dist_data;
    wire [7:0]    dist_credit;
    wire [7:0]    dist_host_credit;

    wire [7:0]    coll_valid;
    wire [7:0]    coll_resp;
    wire [7:0]    coll_parity;
    wire [1887:0] coll_data;
    wire [7:0]    coll_ready;

    // peak report register at the east pins
    // The engine's first stage sits beside the distributor, a die's width away, so reports take one cycle here.
    // peak_ready comes from a flop here as well, because the core reset synchronizer is a die's width away. The
    // flop copies the synchronizer's second stage, so it equals the core reset in every cycle and no report is
    // taken while the core is in reset. It takes no reset of its own, since the reset travels through it as data.
    reg        east_peak_ready;
    reg        east_peak_valid;
    reg [31:0] east_peak_data;

    always @(posedge core_clk) begin
        east_peak_ready <= core_rst_next_n;
    end

    always @(posedge core_clk) begin
        if (!east_peak_ready) begin
            east_peak_valid <= 1'b0;
            east_peak_data <= 32'd0;
        end else begin
            east_peak_valid <= peak_valid & east_peak_ready;
            east_peak_data <= peak_data;
        end
    end

    assign peak_ready = east_peak_ready;

    // register file, command bridge, MBIST and resets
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
        .test_mode       (test_mode),
        .core_rst_sync_n (core_rst_sync_n),
        .core_rst_next_n (core_rst_next_n),
        .part_rst_n      (part_rst_n),
        .table_valid     (table_valid),
        .table_tone      (table_tone),
        .core_enable_req (core_enable_req),
        .core_enabled    (core_enabled),
        .host_cmd_valid  (host_cmd_valid),
        .host_cmd_ready  (host_cmd_ready),
        .host_cmd_kind   (host_cmd_kind),
        .host_cmd_part   (host_cmd_part),
        .host_cmd_data   (host_cmd_data),
        .host_resp_valid (host_resp_valid),
        .host_resp_data  (host_resp_data),
        .drop_count      (drop_count),
        .bist_active     (bist_active),
        .bist_op         (bist_op),
        .bist_addr       (bist_addr),
        .bist_background (bist_background),
        .bist_invert     (bist_invert)
    );

    // local copies of the core reset
    // The synchronizer sits at the centre of the die, and one reset net over every unit of the top misses the
    // cycle, so each strip's units take the reset from a copy of their own.
    wire dist_rst_n;
    wire peak_rst_n;

    thp_reset_copy u_dist_reset (
        .clk        (core_clk),
        .rst_next_n (core_rst_next_n),
        .rst_n      (dist_rst_n)
    );

    thp_reset_copy u_peak_reset (
        .clk        (core_clk),
        .rst_next_n (core_rst_next_n),
        .rst_n      (peak_rst_n)
    );

    // west strip
    thp_distributor u_dist (
        .clk                 (core_clk),
        .rst_n               (dist_rst_n),
        .test_mode           (test_mode),
        .tone_in_valid       (tone_in_valid),
        .tone_in_ready       (tone_in_ready),
        .tone_in_data        (tone_in_data),
        .table_valid         (table_valid),
        .table_tone          (table_tone),
        .core_enable_req     (core_enable_req),
        .core_enabled        (core_enabled),
        .run                 (run),
        .host_cmd_valid      (host_cmd_valid),
        .host_cmd_ready      (host_cmd_ready),
        .host_cmd_kind       (host_cmd_kind),
        .host_cmd_part       (host_cmd_part),
        .host_cmd_data       (host_cmd_data),
        .step_valid          (step_valid),
        .step_parity         (step_parity),
        .step_line           (step_line),
        .step_data           (step_data),
        .step_soon           (step_soon),
        .replay_valid        (replay_valid),
        .replay_entry        (replay_entry),
        .replay_parity       (replay_parity),
        .replay_tone         (replay_tone),
        .replay_take         (replay_take),
        .engine_idle         (engine_idle),
        .window_open         (window_open),
        .window_open_parity  (window_open_parity),
        .window_close        (window_close),
        .window_close_parity (window_close_parity),
        .dist_valid          (dist_valid),
        .dist_kind           (dist_kind),
        .dist_slot           (dist_slot),
        .dist_parity         (dist_parity),
        .dist_data           (dist_data),
        .dist_credit         (dist_credit),
        .dist_host_credit    (dist_host_credit)
    );

    // peak engine, beside the distributor
    thp_peak_engine u_peak (
        .clk                 (core_clk),
        .rst_n               (peak_rst_n),
        .test_mode           (test_mode),
        .peak_valid          (east_peak_valid),
        .peak_data           (east_peak_data),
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
        .step_soon           (step_soon),
        .replay_valid        (replay_valid),
        .replay_entry        (replay_entry),
        .replay_parity       (replay_parity),
        .replay_tone         (replay_tone),
        .replay_take         (replay_take),
        .idle                (engine_idle),
        .drop_count          (drop_count)
    );

    // north, south and east strips
    thp_collector u_coll (
        .clk             (core_clk),
        .rst_n           (core_rst_sync_n),
        .rst_next_n      (core_rst_next_n),
        .test_mode       (test_mode),
        .coll_valid      (coll_valid),
        .coll_resp       (coll_resp),
        .coll_parity     (coll_parity),
        .coll_data       (coll_data),
        .coll_ready      (coll_ready),
        .tone_out_valid  (tone_out_valid),
        .tone_out_ready  (tone_out_ready),
        .tone_out_data   (tone_out_data),
        .tone_out_parity (tone_out_parity),
        .host_resp_valid (host_resp_valid),
        .host_resp_data  (host_resp_data)
    );

    // BIST broadcast, one spine stage between the sequencer and the partitions
    reg       spine_bist_active;
    reg [1:0] spine_bist_op;
    reg [7:0] spine_bist_addr;
    reg       spine_bist_background;
    reg       spine_bist_invert;

    always @(posedge core_clk) begin
        if (!core_rst_sync_n) begin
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

    // partitions, north row 0 to 3 and south row 4 to 7
    thp_partition u_part0 (
        .core_clk         (core_clk),
        .core_rst_n       (part_rst_n),
        .part_index       (3'd0),
        .dist_valid       (dist_valid[0]),
        .dist_kind        (dist_kind),
        .dist_slot        (dist_slot),
        .dist_parity      (dist_parity),
        .dist_data        (dist_data),
        .dist_credit      (dist_credit[0]),
        .dist_host_credit (dist_host_credit[0]),
        .coll_valid       (coll_valid[0]),
        .coll_resp        (coll_resp[0]),
        .coll_parity      (coll_parity[0]),
        .coll_data        (coll_data[235:0]),
        .coll_ready       (coll_ready[0]),
        .bist_active      (spine_bist_active),
        .bist_op          (spine_bist_op),
        .bist_addr        (spine_bist_addr),
        .bist_background  (spine_bist_background),
        .bist_invert      (spine_bist_invert),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[9:4]),
        .scan_out         (scan_out[9:4])
    );

    thp_partition u_part1 (
        .core_clk         (core_clk),
        .core_rst_n       (part_rst_n),
        .part_index       (3'd1),
        .dist_valid       (dist_valid[1]),
        .dist_kind        (dist_kind),
        .dist_slot        (dist_slot),
        .dist_parity      (dist_parity),
        .dist_data        (dist_data),
        .dist_credit      (dist_credit[1]),
        .dist_host_credit (dist_host_credit[1]),
        .coll_valid       (coll_valid[1]),
        .coll_resp        (coll_resp[1]),
        .coll_parity      (coll_parity[1]),
        .coll_data        (coll_data[471:236]),
        .coll_ready       (coll_ready[1]),
        .bist_active      (spine_bist_active),
        .bist_op          (spine_bist_op),
        .bist_addr        (spine_bist_addr),
        .bist_background  (spine_bist_background),
        .bist_invert      (spine_bist_invert),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[15:10]),
        .scan_out         (scan_out[15:10])
    );

    thp_partition u_part2 (
        .core_clk         (core_clk),
        .core_rst_n       (part_rst_n),
        .part_index       (3'd2),
        .dist_valid       (dist_valid[2]),
        .dist_kind        (dist_kind),
        .dist_slot        (dist_slot),
        .dist_parity      (dist_parity),
        .dist_data        (dist_data),
        .dist_credit      (dist_credit[2]),
        .dist_host_credit (dist_host_credit[2]),
        .coll_valid       (coll_valid[2]),
        .coll_resp        (coll_resp[2]),
        .coll_parity      (coll_parity[2]),
        .coll_data        (coll_data[707:472]),
        .coll_ready       (coll_ready[2]),
        .bist_active      (spine_bist_active),
        .bist_op          (spine_bist_op),
        .bist_addr        (spine_bist_addr),
        .bist_background  (spine_bist_background),
        .bist_invert      (spine_bist_invert),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[21:16]),
        .scan_out         (scan_out[21:16])
    );

    thp_partition u_part3 (
        .core_clk         (core_clk),
        .core_rst_n       (part_rst_n),
        .part_index       (3'd3),
        .dist_valid       (dist_valid[3]),
        .dist_kind        (dist_kind),
        .dist_slot        (dist_slot),
        .dist_parity      (dist_parity),
        .dist_data        (dist_data),
        .dist_credit      (dist_credit[3]),
        .dist_host_credit (dist_host_credit[3]),
        .coll_valid       (coll_valid[3]),
        .coll_resp        (coll_resp[3]),
        .coll_parity      (coll_parity[3]),
        .coll_data        (coll_data[943:708]),
        .coll_ready       (coll_ready[3]),
        .bist_active      (spine_bist_active),
        .bist_op          (spine_bist_op),
        .bist_addr        (spine_bist_addr),
        .bist_background  (spine_bist_background),
        .bist_invert      (spine_bist_invert),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[27:22]),
        .scan_out         (scan_out[27:22])
    );

    thp_partition u_part4 (
        .core_clk         (core_clk),
        .core_rst_n       (part_rst_n),
        .part_index       (3'd4),
        .dist_valid       (dist_valid[4]),
        .dist_kind        (dist_kind),
        .dist_slot        (dist_slot),
        .dist_parity      (dist_parity),
        .dist_data        (dist_data),
        .dist_credit      (dist_credit[4]),
        .dist_host_credit (dist_host_credit[4]),
        .coll_valid       (coll_valid[4]),
        .coll_resp        (coll_resp[4]),
        .coll_parity      (coll_parity[4]),
        .coll_data        (coll_data[1179:944]),
        .coll_ready       (coll_ready[4]),
        .bist_active      (spine_bist_active),
        .bist_op          (spine_bist_op),
        .bist_addr        (spine_bist_addr),
        .bist_background  (spine_bist_background),
        .bist_invert      (spine_bist_invert),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[33:28]),
        .scan_out         (scan_out[33:28])
    );

    thp_partition u_part5 (
        .core_clk         (core_clk),
        .core_rst_n       (part_rst_n),
        .part_index       (3'd5),
        .dist_valid       (dist_valid[5]),
        .dist_kind        (dist_kind),
        .dist_slot        (dist_slot),
        .dist_parity      (dist_parity),
        .dist_data        (dist_data),
        .dist_credit      (dist_credit[5]),
        .dist_host_credit (dist_host_credit[5]),
        .coll_valid       (coll_valid[5]),
        .coll_resp        (coll_resp[5]),
        .coll_parity      (coll_parity[5]),
        .coll_data        (coll_data[1415:1180]),
        .coll_ready       (coll_ready[5]),
        .bist_active      (spine_bist_active),
        .bist_op          (spine_bist_op),
        .bist_addr        (spine_bist_addr),
        .bist_background  (spine_bist_background),
        .bist_invert      (spine_bist_invert),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[39:34]),
        .scan_out         (scan_out[39:34])
    );

    thp_partition u_part6 (
        .core_clk         (core_clk),
        .core_rst_n       (part_rst_n),
        .part_index       (3'd6),
        .dist_valid       (dist_valid[6]),
        .dist_kind        (dist_kind),
        .dist_slot        (dist_slot),
        .dist_parity      (dist_parity),
        .dist_data        (dist_data),
        .dist_credit      (dist_credit[6]),
        .dist_host_credit (dist_host_credit[6]),
        .coll_valid       (coll_valid[6]),
        .coll_resp        (coll_resp[6]),
        .coll_parity      (coll_parity[6]),
        .coll_data        (coll_data[1651:1416]),
        .coll_ready       (coll_ready[6]),
        .bist_active      (spine_bist_active),
        .bist_op          (spine_bist_op),
        .bist_addr        (spine_bist_addr),
        .bist_background  (spine_bist_background),
        .bist_invert      (spine_bist_invert),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[45:40]),
        .scan_out         (scan_out[45:40])
    );

    thp_partition u_part7 (
        .core_clk         (core_clk),
        .core_rst_n       (part_rst_n),
        .part_index       (3'd7),
        .dist_valid       (dist_valid[7]),
        .dist_kind        (dist_kind),
        .dist_slot        (dist_slot),
        .dist_parity      (dist_parity),
        .dist_data        (dist_data),
        .dist_credit      (dist_credit[7]),
        .dist_host_credit (dist_host_credit[7]),
        .coll_valid       (coll_valid[7]),
        .coll_resp        (coll_resp[7]),
        .coll_parity      (coll_parity[7]),
        .coll_data        (coll_data[1887:1652]),
        .coll_ready       (coll_ready[7]),
        .bist_active      (spine_bist_active),
        .bist_op          (spine_bist_op),
        .bist_addr        (spine_bist_addr),
        .bist_background  (spine_bist_background),
        .bist_invert      (spine_bist_invert),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[51:46]),
        .scan_out         (scan_out[51:46])
    );

    // chains 0 to 3 belong to the top and are stitched by the flow
    assign scan_out[3:0] = 4'd0;

endmodule
