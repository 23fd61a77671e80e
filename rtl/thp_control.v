module thp_control (
    input  wire         apb_clk,
    input  wire         apb_rst_n,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         bridge_rst_n,
    input  wire         test_mode,
    output wire         core_rst_sync_n,
    output wire [31:0]  table_valid,
    output wire [383:0] table_tone,
    output wire         core_enable_req,
    input  wire         core_enabled,
    output wire         host_cmd_valid,
    input  wire         host_cmd_ready,
    output wire [2:0]   host_cmd_kind,
    output wire [2:0]   host_cmd_part,
    output wire [138:0] host_cmd_data,
    input  wire         notice_valid,
    input  wire [7:0]   notice_flags,
    input  wire [127:0] host_resp_data,
    input  wire [15:0]  drop_count,
    output wire         bist_active,
    output wire [1:0]   bist_op,
    output wire [7:0]   bist_addr,
    output wire         bist_background,
    output wire         bist_invert
);

    // resets
    wire apb_rst_sync_n;
    wire apb_rst_core_n;

    thp_reset u_reset (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .apb_clk         (apb_clk),
        .apb_rst_n       (apb_rst_n),
        .core_rst_sync_n (core_rst_sync_n),
        .apb_rst_sync_n  (apb_rst_sync_n),
        .apb_rst_core_n  (apb_rst_core_n)
    );

    // APB half
    wire         enable;
    wire         command_request;
    wire [2:0]   command_op;
    wire [2:0]   command_part;
    wire [2:0]   command_macro;
    wire [7:0]   command_addr;
    wire [127:0] command_wdata;
    wire         command_ack;
    wire         response_error;
    wire [16:0]  response_status;
    wire [63:0]  mbist_result;

    thp_apb_regs u_apb_regs (
        .clk             (apb_clk),
        .rst_n           (apb_rst_sync_n),
        .test_mode       (test_mode),
        .psel            (apb_psel),
        .penable         (apb_penable),
        .pwrite          (apb_pwrite),
        .paddr           (apb_paddr),
        .pwdata          (apb_pwdata),
        .prdata          (apb_prdata),
        .pready          (apb_pready),
        .pslverr         (apb_pslverr),
        .table_valid     (table_valid),
        .table_tone      (table_tone),
        .enable          (enable),
        .command_request (command_request),
        .command_op      (command_op),
        .command_part    (command_part),
        .command_macro   (command_macro),
        .command_addr    (command_addr),
        .command_wdata   (command_wdata),
        .command_ack     (command_ack),
        .response_error  (response_error),
        .response_word   (host_resp_data),
        .response_flags  (mbist_result),
        .response_status (response_status),
        .core_enabled    (core_enabled)
    );

    // enable into the core
    // The request is registered after the synchronizer and the APB reset term, so that no path to its loads in
    // the distributor and the peak engine starts at the synchronizer's last flop. It arrives one cycle later.
    wire enable_sync;
    reg  enable_request;

    thp_sync u_enable_sync (
        .clk   (core_clk),
        .rst_n (bridge_rst_n),
        .d     (enable),
        .q     (enable_sync)
    );

    always @(posedge core_clk) begin
        if (!bridge_rst_n) begin
            enable_request <= 1'b0;
        end else begin
            enable_request <= enable_sync & apb_rst_core_n;
        end
    end

    assign core_enable_req = enable_request;

    // core half
    // the payload of a host command is read straight from the held command registers when it is sent
    wire        mbist_start;
    wire        mbist_done;
    wire        mbist_read_valid;
    wire [2:0]  mbist_read_part;

    assign host_cmd_data = {command_macro, command_addr, command_wdata};

    thp_cmd_core u_cmd_core (
        .clk              (core_clk),
        .rst_n            (bridge_rst_n),
        .test_mode        (test_mode),
        .command_request  (command_request),
        .command_op       (command_op),
        .command_part     (command_part),
        .command_ack      (command_ack),
        .response_error   (response_error),
        .response_status  (response_status),
        .core_enabled     (core_enabled),
        .drop_count       (drop_count),
        .host_cmd_valid   (host_cmd_valid),
        .host_cmd_ready   (host_cmd_ready),
        .host_cmd_kind    (host_cmd_kind),
        .host_cmd_part    (host_cmd_part),
        .notice_valid     (notice_valid),
        .mbist_start      (mbist_start),
        .mbist_done       (mbist_done),
        .mbist_read_valid (mbist_read_valid),
        .mbist_read_part  (mbist_read_part)
    );

    thp_mbist u_mbist (
        .clk             (core_clk),
        .rst_n           (bridge_rst_n),
        .test_mode       (test_mode),
        .start           (mbist_start),
        .done            (mbist_done),
        .result          (mbist_result),
        .bist_active     (bist_active),
        .bist_op         (bist_op),
        .bist_addr       (bist_addr),
        .bist_background (bist_background),
        .bist_invert     (bist_invert),
        .read_valid      (mbist_read_valid),
        .read_part       (mbist_read_part),
        .read_ready      (host_cmd_ready),
        .resp_valid      (notice_valid),
        .resp_flags      (notice_flags)
    );

endmodule
