module thp_apb_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         psel,
    input  wire         penable,
    input  wire         pwrite,
    input  wire [11:0]  paddr,
    input  wire [31:0]  pwdata,
    output reg  [31:0]  prdata,
    output wire         pready,
    output wire         pslverr,
    output wire [31:0]  table_valid,
    output wire [383:0] table_tone,
    output reg          enable,
    output reg          command_request,
    output reg  [2:0]   command_op,
    output reg  [2:0]   command_part,
    output reg  [2:0]   command_macro,
    output reg  [7:0]   command_addr,
    output reg  [127:0] command_wdata,
    input  wire         command_ack,
    input  wire         response_error,
    input  wire [127:0] response_word,
    input  wire [63:0]  response_flags,
    input  wire [16:0]  response_status,
    input  wire         core_enabled
);

    // core state seen from this domain
    // both copies reset to 1, so that nothing is taken as idle before the core has been heard
    wire ack_seen;
    wire enabled_seen;

    thp_sync #(
        .RESET_VALUE (1)
    ) u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (command_ack),
        .q     (ack_seen)
    );

    thp_sync #(
        .RESET_VALUE (1)
    ) u_enabled_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_enabled),
        .q     (enabled_seen)
    );

    // address decode
    wire       access = psel & penable;
    wire       write = access & pwrite & rst_n;
    wire [9:0] word = paddr[11:2];

    wire select_ctrl = word == 10'd0;
    wire select_status = word == 10'd1;
    wire select_cmd = word == 10'd2;
    wire select_wdata = word[9:2] == 8'd1;
    wire select_rdata = word[9:2] == 8'd2;
    wire select_mbist = word[9:1] == 9'd6;
    wire select_table = word[9:5] == 5'd2;

    wire listed = select_ctrl | select_status | select_cmd | select_wdata | select_rdata | select_mbist | select_table;

    // command checks
    reg  clearing;
    wire busy = command_request | ack_seen;
    wire op_valid = (pwdata[2:0] != 3'd0) & ~(pwdata[2] & (pwdata[1] | pwdata[0]));
    wire command_write = write & select_cmd & ~busy & op_valid;
    wire response_take = command_request & ack_seen;

    // table checks
    wire [4:0]  entry = word[4:0];
    wire [11:0] new_tone = pwdata[11:0];
    wire        new_valid = pwdata[31];
    wire        duplicate;
    wire        table_read_valid;
    wire [11:0] table_read_tone;

    wire out_of_range = new_tone[11:9] != entry[4:2];
    wire table_refused = enable | enabled_seen | clearing | (new_valid & (out_of_range | duplicate));
    wire table_write = write & select_table & ~table_refused;
    wire table_clear = rst_n & clearing & ~enabled_seen;

    assign pslverr = access & (~listed | (pwrite & select_cmd & (busy | ~op_valid)) | (pwrite & select_table & table_refused));
    assign pready = rst_n;

    // register file
    reg [127:0] wdata;
    reg [127:0] rdata;
    reg [63:0]  mbist_flags;
    reg         error;

    always @(posedge clk) begin
        if (!rst_n) begin
            enable <= 1'b0;
            wdata <= 128'd0;
            rdata <= 128'd0;
            mbist_flags <= 64'd0;
            error <= 1'b0;
            clearing <= 1'b1;
            command_request <= 1'b0;
        end else begin
            if (write & select_ctrl) begin
                enable <= pwdata[0];
            end

            if (write & select_wdata & (word[1:0] == 2'd0)) begin
                wdata[31:0] <= pwdata;
            end
            if (write & select_wdata & (word[1:0] == 2'd1)) begin
                wdata[63:32] <= pwdata;
            end
            if (write & select_wdata & (word[1:0] == 2'd2)) begin
                wdata[95:64] <= pwdata;
            end
            if (write & select_wdata & (word[1:0] == 2'd3)) begin
                wdata[127:96] <= pwdata;
            end

            if (table_clear) begin
                clearing <= 1'b0;
            end

            // handshake
            // the response is copied from the core register that holds it, which the held OP picks
            if (command_write) begin
                command_request <= 1'b1;
            end else if (response_take) begin
                command_request <= 1'b0;
                error <= response_error;
                if (!response_error && command_op == 3'd3) begin
                    mbist_flags <= response_flags;
                end
                if (!response_error && command_op == 3'd2) begin
                    rdata <= response_word;
                end
                if (!response_error && command_op == 3'd4) begin
                    rdata <= {111'd0, response_status};
                end
            end
        end
    end

    // held command
    // no reset: the core may still be executing it through an APB reset
    wire command_clk;

    thp_clock_gate u_command_gate (
        .clk       (clk),
        .enable    (command_write),
        .test_mode (test_mode),
        .gated_clk (command_clk)
    );

    always @(posedge command_clk) begin
        command_op <= pwdata[2:0];
        command_part <= pwdata[6:4];
        command_macro <= pwdata[10:8];
        command_addr <= pwdata[23:16];
        command_wdata <= wdata;
    end

    // reserved-tone table
    // a unit of its own, so that it can be placed beside the distributor and the peak engine that read it
    thp_tone_table u_table (
        .clk         (clk),
        .test_mode   (test_mode),
        .clear       (table_clear),
        .write       (table_write),
        .entry       (entry),
        .new_valid   (new_valid),
        .new_tone    (new_tone),
        .table_valid (table_valid),
        .table_tone  (table_tone),
        .duplicate   (duplicate),
        .read_valid  (table_read_valid),
        .read_tone   (table_read_tone)
    );

    // read data
    // entries read as invalid while CLEARING, because they are cleared before the host can use them
    always @(*) begin
        prdata = 32'd0;
        if (select_ctrl) begin
            prdata[0] = enable;
        end
        if (select_status) begin
            prdata[3:0] = {clearing, enabled_seen, error, busy};
        end
        if (select_wdata) begin
            prdata = wdata[32*word[1:0] +: 32];
        end
        if (select_rdata) begin
            prdata = rdata[32*word[1:0] +: 32];
        end
        if (select_mbist) begin
            prdata = mbist_flags[32*word[0] +: 32];
        end
        if (select_table & ~clearing) begin
            prdata = {table_read_valid, 19'd0, table_read_tone};
        end
    end

endmodule
