module thp_partition (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire [2:0]   part_index,
    input  wire         dist_valid,
    input  wire [2:0]   dist_kind,
    input  wire [1:0]   dist_slot,
    input  wire         dist_parity,
    input  wire [203:0] dist_data,
    output wire         dist_credit,
    output wire         dist_host_credit,
    output wire         coll_valid,
    output wire         coll_resp,
    output wire         coll_parity,
    output wire [235:0] coll_data,
    input  wire         coll_ready,
    input  wire         coll_ack,
    input  wire         coll_nack,
    input  wire         bist_active,
    input  wire [1:0]   bist_op,
    input  wire [7:0]   bist_addr,
    input  wire         bist_background,
    input  wire         bist_invert,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [5:0]   scan_in,
    output wire [5:0]   scan_out
);

    // internal reset, registered once for fanout
    reg rst_n;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            rst_n <= 1'b0;
        end else begin
            rst_n <= 1'b1;
        end
    end

    // input register
    // it takes the port reset, not the registered one, so that a transfer in the first cycle after the reset
    // ends is taken; the logic behind it is out of reset from that cycle on
    reg       in_valid;
    reg [2:0] in_kind;
    reg [1:0] in_slot;
    reg       in_parity;

    wire [203:0] in_data;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            in_valid <= 1'b0;
            in_kind <= 3'd0;
            in_slot <= 2'd0;
            in_parity <= 1'b0;
        end else begin
            in_valid <= dist_valid;
            in_kind <= dist_kind;
            in_slot <= dist_slot;
            in_parity <= dist_parity;
        end
    end

    thp_reg_bank #(
        .WIDTH (204)
    ) u_in_data (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .test_mode (test_mode),
        .enable    (dist_valid),
        .d         (dist_data),
        .q         (in_data)
    );

    // the placement index is static, registered to keep the port off timing paths
    reg [2:0] part_index_q;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            part_index_q <= 3'd0;
        end else begin
            part_index_q <= part_index;
        end
    end

    // bist register
    reg       bist_active_q;
    reg [1:0] bist_op_q;
    reg [7:0] bist_addr_q;
    reg       bist_background_q;
    reg       bist_invert_q;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            bist_active_q <= 1'b0;
            bist_op_q <= 2'd0;
            bist_addr_q <= 8'd0;
            bist_background_q <= 1'b0;
            bist_invert_q <= 1'b0;
        end else begin
            bist_active_q <= bist_active;
            bist_op_q <= bist_op;
            bist_addr_q <= bist_addr;
            bist_background_q <= bist_background;
            bist_invert_q <= bist_invert;
        end
    end

    // reserved tones and precoder start
    wire         start;
    wire         result_expected;
    wire [191:0] start_vector;
    wire [47:0]  start_steps;

    thp_part_reserve u_reserve (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .part_index      (part_index_q),
        .in_valid        (in_valid),
        .in_kind         (in_kind),
        .in_slot         (in_slot),
        .in_parity       (in_parity),
        .in_data         (in_data),
        .start           (start),
        .result_expected (result_expected),
        .start_vector    (start_vector),
        .start_steps     (start_steps)
    );

    wire         coef_rd_en;
    wire [2:0]   coef_rd_macro;
    wire [7:0]   coef_rd_addr;
    wire [119:0] coef_rd_data;
    wire         load_rd_en;
    wire         load_rd_bank;
    wire [7:0]   load_rd_addr;
    wire [63:0]  load_rd_data;
    wire         result_valid;
    wire         result_near;
    wire [223:0] result_data;
    wire [11:0]  result_index;
    wire         result_parity;

    thp_precoder u_precoder (
        .core_clk      (core_clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .start         (start),
        .start_vector  (start_vector),
        .start_index   (in_data[203:192]),
        .start_parity  (in_parity),
        .start_steps   (start_steps),
        .coef_rd_en    (coef_rd_en),
        .coef_rd_macro (coef_rd_macro),
        .coef_rd_addr  (coef_rd_addr),
        .coef_rd_data  (coef_rd_data),
        .load_rd_en    (load_rd_en),
        .load_rd_bank  (load_rd_bank),
        .load_rd_addr  (load_rd_addr),
        .load_rd_data  (load_rd_data),
        .result_valid  (result_valid),
        .result_near   (result_near),
        .result_data   (result_data),
        .result_index  (result_index),
        .result_parity (result_parity)
    );

    // start credit
    wire tone_acked;

    thp_part_credit u_credit (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .port_rst_n    (core_rst_n),
        .column        (part_index_q[1:0]),
        .slot_start    (start),
        .precode_start (start & result_expected),
        .tone_acked    (tone_acked),
        .dist_credit   (dist_credit)
    );

    // host commands
    wire         host_request;
    wire         host_write;
    wire [2:0]   host_macro;
    wire [7:0]   host_address;
    wire [127:0] host_word;
    wire         host_grant;
    wire [127:0] coef_word;
    wire [63:0]  load_word;
    wire [7:0]   fail_flags;
    wire         response_acked;
    wire         response_pending;
    wire [127:0] response_data;

    thp_part_host u_host (
        .clk              (core_clk),
        .rst_n            (rst_n),
        .port_rst_n       (core_rst_n),
        .test_mode        (test_mode),
        .in_valid         (in_valid),
        .in_kind          (in_kind),
        .in_data          (in_data[138:0]),
        .bist_busy        (bist_active_q),
        .fail_flags       (fail_flags),
        .host_request     (host_request),
        .host_write       (host_write),
        .host_macro       (host_macro),
        .host_address     (host_address),
        .host_word        (host_word),
        .host_grant       (host_grant),
        .coef_word        (coef_word),
        .load_word        (load_word),
        .response_acked   (response_acked),
        .response_pending (response_pending),
        .response_data    (response_data),
        .dist_host_credit (dist_host_credit)
    );

    // output buffer and link
    thp_part_output u_output (
        .clk              (core_clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .start            (start),
        .result_expected  (result_expected),
        .result_valid     (result_valid),
        .result_near      (result_near),
        .result_data      (result_data),
        .result_index     (result_index),
        .result_parity    (result_parity),
        .response_pending (response_pending),
        .response_data    (response_data),
        .coll_ready       (coll_ready),
        .coll_ack         (coll_ack),
        .coll_nack        (coll_nack),
        .coll_valid       (coll_valid),
        .coll_resp        (coll_resp),
        .coll_parity      (coll_parity),
        .coll_data        (coll_data),
        .tone_acked       (tone_acked),
        .response_acked   (response_acked)
    );

    // sram ports
    wire [7:0]   ram_ce;
    wire [7:0]   ram_we;
    wire [63:0]  ram_addr;
    wire [767:0] coef_rdata;
    wire [127:0] load_rdata;

    thp_part_arbiter u_arbiter (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .coef_rd_en    (coef_rd_en),
        .coef_rd_macro (coef_rd_macro),
        .coef_rd_addr  (coef_rd_addr),
        .load_rd_en    (load_rd_en),
        .load_rd_bank  (load_rd_bank),
        .load_rd_addr  (load_rd_addr),
        .host_request  (host_request),
        .host_write    (host_write),
        .host_macro    (host_macro),
        .host_address  (host_address),
        .host_grant    (host_grant),
        .ram_ce        (ram_ce),
        .ram_we        (ram_we),
        .ram_addr      (ram_addr),
        .coef_rdata    (coef_rdata),
        .load_rdata    (load_rdata),
        .coef_rd_data  (coef_rd_data),
        .load_rd_data  (load_rd_data),
        .coef_word     (coef_word),
        .load_word     (load_word)
    );

    thp_sram_256x128 u_coef0 (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .ce              (ram_ce[0]),
        .we              (ram_we[0]),
        .addr            (ram_addr[7:0]),
        .wdata           (host_word),
        .rdata           (coef_rdata[127:0]),
        .bist_active     (bist_active_q),
        .bist_op         (bist_op_q),
        .bist_addr       (bist_addr_q),
        .bist_background (bist_background_q),
        .bist_invert     (bist_invert_q),
        .fail            (fail_flags[0])
    );

    thp_sram_256x128 u_coef1 (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .ce              (ram_ce[1]),
        .we              (ram_we[1]),
        .addr            (ram_addr[15:8]),
        .wdata           (host_word),
        .rdata           (coef_rdata[255:128]),
        .bist_active     (bist_active_q),
        .bist_op         (bist_op_q),
        .bist_addr       (bist_addr_q),
        .bist_background (bist_background_q),
        .bist_invert     (bist_invert_q),
        .fail            (fail_flags[1])
    );

    thp_sram_256x128 u_coef2 (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .ce              (ram_ce[2]),
        .we              (ram_we[2]),
        .addr            (ram_addr[23:16]),
        .wdata           (host_word),
        .rdata           (coef_rdata[383:256]),
        .bist_active     (bist_active_q),
        .bist_op         (bist_op_q),
        .bist_addr       (bist_addr_q),
        .bist_background (bist_background_q),
        .bist_invert     (bist_invert_q),
        .fail            (fail_flags[2])
    );

    thp_sram_256x128 u_coef3 (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .ce              (ram_ce[3]),
        .we              (ram_we[3]),
        .addr            (ram_addr[31:24]),
        .wdata           (host_word),
        .rdata           (coef_rdata[511:384]),
        .bist_active     (bist_active_q),
        .bist_op         (bist_op_q),
        .bist_addr       (bist_addr_q),
        .bist_background (bist_background_q),
        .bist_invert     (bist_invert_q),
        .fail            (fail_flags[3])
    );

    thp_sram_256x128 u_coef4 (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .ce              (ram_ce[4]),
        .we              (ram_we[4]),
        .addr            (ram_addr[39:32]),
        .wdata           (host_word),
        .rdata           (coef_rdata[639:512]),
        .bist_active     (bist_active_q),
        .bist_op         (bist_op_q),
        .bist_addr       (bist_addr_q),
        .bist_background (bist_background_q),
        .bist_invert     (bist_invert_q),
        .fail            (fail_flags[4])
    );

    thp_sram_256x128 u_coef5 (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .ce              (ram_ce[5]),
        .we              (ram_we[5]),
        .addr            (ram_addr[47:40]),
        .wdata           (host_word),
        .rdata           (coef_rdata[767:640]),
        .bist_active     (bist_active_q),
        .bist_op         (bist_op_q),
        .bist_addr       (bist_addr_q),
        .bist_background (bist_background_q),
        .bist_invert     (bist_invert_q),
        .fail            (fail_flags[5])
    );

    thp_sram_256x64 u_load0 (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .ce              (ram_ce[6]),
        .we              (ram_we[6]),
        .addr            (ram_addr[55:48]),
        .wdata           (host_word[63:0]),
        .rdata           (load_rdata[63:0]),
        .bist_active     (bist_active_q),
        .bist_op         (bist_op_q),
        .bist_addr       (bist_addr_q),
        .bist_background (bist_background_q),
        .bist_invert     (bist_invert_q),
        .fail            (fail_flags[6])
    );

    thp_sram_256x64 u_load1 (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .ce              (ram_ce[7]),
        .we              (ram_we[7]),
        .addr            (ram_addr[63:56]),
        .wdata           (host_word[63:0]),
        .rdata           (load_rdata[127:64]),
        .bist_active     (bist_active_q),
        .bist_op         (bist_op_q),
        .bist_addr       (bist_addr_q),
        .bist_background (bist_background_q),
        .bist_invert     (bist_invert_q),
        .fail            (fail_flags[7])
    );

    // chains are stitched by the flow
    assign scan_out = 6'd0;

endmodule
