module thp_part_output (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         start,
    input  wire         result_expected,
    input  wire         result_valid,
    input  wire         result_near,
    input  wire [223:0] result_data,
    input  wire [11:0]  result_index,
    input  wire         result_parity,
    input  wire         response_pending,
    input  wire [127:0] response_data,
    input  wire         coll_ready,
    input  wire         coll_ack,
    input  wire         coll_nack,
    output wire         coll_valid,
    output wire         coll_resp,
    output wire         coll_parity,
    output wire [235:0] coll_data,
    output wire         tone_acked,
    output wire         response_acked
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

    // link state
    reg present;
    reg present_resp;
    reg flight;
    reg flight_resp;

    wire send = present & coll_ready;
    wire acked = flight & coll_ack;
    wire outcome = flight & (coll_ack | coll_nack);

    assign tone_acked = acked & ~flight_resp;
    assign response_acked = acked & flight_resp;

    // two entries, the head is presented and stays until its acknowledge
    reg head_valid;
    reg second_valid;

    wire [236:0] head;
    wire [236:0] second;
    wire [236:0] result_entry = {result_parity, result_index, result_data};

    wire head_free = ~head_valid | tone_acked;
    wire head_load = head_free & (second_valid | result_arrives);
    wire second_load = result_arrives & (second_valid | ~head_free);
    wire head_valid_next = ~head_free | second_valid | result_arrives;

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
            head_valid <= head_valid_next;
            second_valid <= second_load | (second_valid & ~head_free);
        end
    end

    // the head tone has been sent at least once since it reached the head
    reg head_sent;

    wire tone_send = send & ~present_resp;
    wire head_sent_next = ~head_free & (head_sent | tone_send);

    always @(posedge clk) begin
        if (!rst_n) begin
            head_sent <= 1'b0;
        end else begin
            head_sent <= head_sent_next;
        end
    end

    // one item in flight
    // A response is presented only between tones: never while a result is due within the response's outcome
    // time or the head tone waits for its first send. It is taken back when a result becomes due, so that it
    // never delays a tone, and it goes ahead of a tone that has been dropped.
    wire flight_next = send | (flight & ~outcome);
    wire response_waiting = response_pending & ~response_acked;
    wire result_due = result_near & result_kept;
    wire response_clear = ~result_due & ~(head_valid_next & ~head_sent_next);
    wire present_resp_next = ~flight_next & response_waiting & response_clear;

    always @(posedge clk) begin
        if (!rst_n) begin
            present <= 1'b0;
            present_resp <= 1'b0;
            flight <= 1'b0;
            flight_resp <= 1'b0;
        end else begin
            present <= present_resp_next | (~flight_next & head_valid_next);
            present_resp <= present_resp_next;
            flight <= flight_next;
            if (send) begin
                flight_resp <= present_resp;
            end
        end
    end

    assign coll_valid = present;
    assign coll_resp = present_resp;
    assign coll_parity = head[236];
    assign coll_data = present_resp ? {108'd0, response_data} : head[235:0];

endmodule
