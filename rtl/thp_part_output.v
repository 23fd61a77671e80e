module thp_part_output (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         start,
    input  wire         result_expected,
    input  wire         result_valid,
    input  wire [223:0] result_data,
    input  wire [11:0]  result_index,
    input  wire         result_parity,
    input  wire         response_valid,
    input  wire [127:0] response_data,
    input  wire         coll_ready,
    output wire         coll_valid,
    output wire         coll_resp,
    output wire         coll_parity,
    output wire [235:0] coll_data,
    output wire         tone_leaving
);

    // result of the tone in flight, dropped for a replay of an empty slot
    // starts are at least 36 cycles apart, so one tone at most is in flight when its result arrives
    reg result_kept;

    always @(posedge clk) begin
        if (!rst_n) begin
            result_kept <= 1'b0;
        end else if (start) begin
            result_kept <= result_expected;
        end
    end

    wire result_arrives = result_valid & result_kept;

    // two entries, the head drives the link
    reg head_valid;
    reg second_valid;

    wire [236:0] head;
    wire [236:0] second;
    wire [236:0] result_entry = {result_parity, result_index, result_data};

    // a response takes the link ahead of the head tone
    wire leaving = head_valid & ~response_valid & coll_ready;
    wire head_free = ~head_valid | leaving;
    wire head_load = head_free & (second_valid | result_arrives);
    wire second_load = result_arrives & (second_valid | ~head_free);

    thp_reg_bank #(
        .WIDTH (237)
    ) u_head (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .enable    (head_load),
        .d         (second_valid ? second : result_entry),
        .q         (head)
    );

    thp_reg_bank #(
        .WIDTH (237)
    ) u_second (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .enable    (second_load),
        .d         (result_entry),
        .q         (second)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            second_valid <= 1'b0;
        end else begin
            head_valid <= ~head_free | second_valid | result_arrives;
            second_valid <= second_load | (second_valid & ~head_free);
        end
    end

    // link
    assign coll_valid = head_valid | response_valid;
    assign coll_resp = response_valid;
    assign coll_parity = head[236];
    assign coll_data = response_valid ? {108'd0, response_data} : head[235:0];
    assign tone_leaving = leaving;

endmodule
