module thp_coll_east (
    input  wire         clk,
    input  wire         rst_column_n,
    input  wire         test_mode,
    input  wire         item_valid,
    input  wire [240:0] item,
    output reg          tone_out_valid,
    input  wire         tone_out_ready,
    output wire [235:0] tone_out_data,
    output wire         tone_out_parity,
    output reg  [127:0] response_data,
    output reg          outcome_valid,
    output reg          outcome_ack,
    output reg  [2:0]   outcome_part,
    output reg          notice_valid,
    output reg  [7:0]   notice_flags
);

    // reset, the column's copy registered once more
    wire rst_n;

    thp_reset_copy u_reset (
        .clk        (clk),
        .rst_next_n (rst_column_n),
        .rst_n      (rst_n)
    );

    wire [2:0] item_part = item[240:238];
    wire       item_resp = item[237];
    wire       tone = item_valid & ~item_resp;
    wire       response = item_valid & item_resp;

    // output register, loaded when it is empty or its tone leaves at the same edge
    wire tone_kept = tone & (~tone_out_valid | tone_out_ready);

    always @(posedge clk) begin
        if (!rst_n) begin
            tone_out_valid <= 1'b0;
        end else begin
            tone_out_valid <= tone_kept | (tone_out_valid & ~tone_out_ready);
        end
    end

    thp_reg_bank #(
        .WIDTH (237)
    ) u_output (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .enable    (tone_kept),
        .d         (item[236:0]),
        .q         ({tone_out_parity, tone_out_data})
    );

    // host response register
    // The APB half copies the word from here, also through a core reset, so it takes no reset and holds the word
    // until the next response. Only one host command is outstanding, so a response is always kept.
    wire response_clk;

    thp_clock_gate u_response_gate (
        .clk       (clk),
        .enable    (response),
        .test_mode (test_mode),
        .gated_clk (response_clk)
    );

    always @(posedge response_clk) begin
        response_data <= item[127:0];
    end

    // heads of the outcome lane and the notice lane
    // only a tone gets its outcome from here, since a response's column control acknowledges it
    always @(posedge clk) begin
        if (!rst_n) begin
            outcome_valid <= 1'b0;
            outcome_ack <= 1'b0;
            outcome_part <= 3'd0;
            notice_valid <= 1'b0;
            notice_flags <= 8'd0;
        end else begin
            outcome_valid <= tone;
            outcome_ack <= tone_kept;
            outcome_part <= item_part;
            notice_valid <= response;
            if (response) begin
                notice_flags <= item[7:0];
            end
        end
    end

endmodule
