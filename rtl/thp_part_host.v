module thp_part_host (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         port_rst_n,
    input  wire         test_mode,
    input  wire         in_valid,
    input  wire [2:0]   in_kind,
    input  wire [138:0] in_data,
    input  wire         bist_busy,
    input  wire [7:0]   fail_flags,
    output wire         host_request,
    output wire         host_write,
    output wire [2:0]   host_macro,
    output wire [7:0]   host_address,
    output wire [127:0] host_word,
    input  wire         host_grant,
    input  wire [127:0] coef_word,
    input  wire [63:0]  load_word,
    input  wire         response_acked,
    output reg          response_pending,
    output wire [127:0] response_data,
    output reg          dist_host_credit
);

    // command register
    // kinds 4, 5 and 6 are kept as their low two bits: 0 write, 1 read, 2 status read
    wire command_arrives = in_valid & in_kind[2] & ~(in_kind[1] & in_kind[0]);

    wire [12:0] command;

    thp_reg_bank #(
        .WIDTH (13)
    ) u_command (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .enable    (command_arrives),
        .d         ({in_kind[1:0], in_data[138:128]}),
        .q         (command)
    );

    wire command_status = command[12];
    wire command_read = command[11];
    wire command_write = ~command[12] & ~command[11];

    assign host_write = command_write;
    assign host_macro = command[10:8];
    assign host_address = command[7:0];

    // execution
    reg command_valid;
    reg read_pending;

    assign host_request = command_valid & ~command_status & ~read_pending & ~bist_busy;

    wire response_load = read_pending | (host_grant & command_write) | (command_valid & command_status);

    always @(posedge clk) begin
        if (!rst_n) begin
            command_valid <= 1'b0;
        end else if (command_arrives) begin
            command_valid <= 1'b1;
        end else if (response_load) begin
            command_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= host_grant & command_read;
        end
    end

    // word register
    // it holds the write word until the write is done and then the response, which is zero for a write
    wire [127:0] read_word = (host_macro[2] & host_macro[1]) ? {64'd0, load_word} : coef_word;
    wire [127:0] status_word = {120'd0, fail_flags & {8{command_status}}};
    wire [127:0] response_word = read_pending ? read_word : status_word;
    wire [127:0] word;

    thp_reg_bank #(
        .WIDTH (128)
    ) u_word (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .enable    (command_arrives | response_load),
        .d         (command_arrives ? in_data[127:0] : response_word),
        .q         (word)
    );

    assign host_word = word;
    assign response_data = word;

    // the response waits in the word register until the collector keeps it, and the command register is free
    // again in the cycle after that
    always @(posedge clk) begin
        if (!rst_n) begin
            response_pending <= 1'b0;
        end else begin
            response_pending <= response_load | (response_pending & ~response_acked);
        end
    end

    // the credit's port register also takes the port's reset, as the start credit's does
    always @(posedge clk) begin
        if (!rst_n || !port_rst_n) begin
            dist_host_credit <= 1'b0;
        end else begin
            dist_host_credit <= response_acked;
        end
    end

endmodule
