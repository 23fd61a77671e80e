module thp_cmd_core (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         command_request,
    input  wire [2:0]   command_op,
    input  wire [2:0]   command_part,
    output reg          command_ack,
    output reg          response_error,
    output reg  [16:0]  response_status,
    input  wire         core_enabled,
    input  wire [15:0]  drop_count,
    output wire         host_cmd_valid,
    input  wire         host_cmd_ready,
    output wire [2:0]   host_cmd_kind,
    output wire [2:0]   host_cmd_part,
    input  wire         notice_valid,
    output reg          mbist_start,
    input  wire         mbist_done,
    input  wire         mbist_read_valid,
    input  wire [2:0]   mbist_read_part
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] SEND = 2'd1;
    localparam [1:0] WAIT = 2'd2;
    localparam [1:0] MBIST = 2'd3;

    // request seen from this domain
    // no reset here, so that the acknowledge below sees the true request during a core reset
    wire request_seen;

    thp_sync u_request_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (command_request),
        .q     (request_seen)
    );

    // command decode
    reg [1:0] state;
    reg       send_valid;
    reg       send_read;
    reg [2:0] send_part;

    wire start = (state == IDLE) & request_seen & ~command_ack;
    wire op_host = ~command_op[2] & (command_op[1] ^ command_op[0]);
    wire op_mbist = command_op == 3'd3;
    wire finish_local = start & ~op_host & (~op_mbist | core_enabled);
    wire finish_host = (state == WAIT) & notice_valid;
    wire finish_mbist = (state == MBIST) & mbist_done;
    wire finish = finish_local | finish_host | finish_mbist;
    wire withdrawn = (state != IDLE) & ~request_seen;

    // execution
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            send_valid <= 1'b0;
            send_read <= 1'b0;
            send_part <= 3'd0;
            mbist_start <= 1'b0;
        end else begin
            mbist_start <= start & op_mbist & ~core_enabled;
            case (state)
                IDLE: begin
                    if (start & op_host) begin
                        state <= SEND;
                        send_valid <= 1'b1;
                        send_read <= command_op[1];
                        send_part <= command_part;
                    end
                    if (start & op_mbist & ~core_enabled) begin
                        state <= MBIST;
                    end
                end
                SEND: begin
                    if (host_cmd_ready) begin
                        send_valid <= 1'b0;
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (notice_valid) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    if (mbist_done) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // acknowledge
    // a core reset clears it only once the request is low: the APB half may already be taking the
    // response, and a command that it has not taken yet is then executed again
    // a request withdrawn by an APB reset is acknowledged at once, and the acknowledge falls only after the
    // command has finished, so that the APB half stays busy until then
    always @(posedge clk) begin
        if (!rst_n) begin
            command_ack <= command_ack & request_seen;
        end else if (finish | withdrawn) begin
            command_ack <= 1'b1;
        end else if ((state == IDLE) & ~request_seen) begin
            command_ack <= 1'b0;
        end
    end

    // held error and core status
    // No reset, for the same reason as the acknowledge. A memory read's word stays in the collector's host
    // response register and an MBIST result in the sequencer, so neither is copied here.
    wire response_clk;

    thp_clock_gate u_response_gate (
        .clk       (clk),
        .enable    (rst_n & finish),
        .test_mode (test_mode),
        .gated_clk (response_clk)
    );

    always @(posedge response_clk) begin
        response_error <= finish_local & op_mbist;
        response_status <= {core_enabled, drop_count};
    end

    // host command port, shared with the MBIST status reads
    assign host_cmd_valid = send_valid | mbist_read_valid;
    assign host_cmd_kind = mbist_read_valid ? 3'd6 : {2'b10, send_read};
    assign host_cmd_part = mbist_read_valid ? mbist_read_part : send_part;

endmodule
