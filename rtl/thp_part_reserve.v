module thp_part_reserve (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire [2:0]   part_index,
    input  wire         in_valid,
    input  wire [2:0]   in_kind,
    input  wire [1:0]   in_slot,
    input  wire         in_parity,
    input  wire [203:0] in_data,
    output wire         start,
    output wire         result_expected,
    output wire [191:0] start_vector,
    output wire [47:0]  start_steps
);

    function [2:0] saturate;
        input [2:0] step;
        input [1:0] delta;
        reg   [3:0] sum;
        begin
            sum = {step[2], step} + {{2{delta[1]}}, delta};
            if (~sum[3] & sum[2]) begin
                saturate = 3'b011;
            end else if (sum[3] & ~(sum[2] & (sum[1] | sum[0]))) begin
                saturate = 3'b101;
            end else begin
                saturate = sum[2:0];
            end
        end
    endfunction

    wire kind_tone = in_kind == 3'd0;
    wire kind_reserved = in_kind == 3'd1;
    wire kind_replay = in_kind == 3'd2;
    wire kind_step = in_kind == 3'd3;
    wire kind_symbol = in_kind == 3'd7;

    // slot n = 4 * parity + slot
    wire [2:0] selected = {in_parity, in_slot};
    wire [2:0] line = in_data[130:128];

    wire [7:0]    captured;
    wire [383:0]  steps;
    wire [1535:0] vectors;

    // deltas of this partition's four entries
    wire [15:0] deltas = in_data[16*part_index +: 16];

    wire [7:0] line_match;

    genvar n;
    genvar k;

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_line_match
            assign line_match[k] = line == k;
        end
    endgenerate

    // slot state
    // steps and stepped bits count only while the slot is captured, and a capture clears them,
    // so a symbol start clears the captured bit alone, and steps and replays do not look at it
    wire [7:0] event_capture;
    wire [7:0] event_replay;
    wire [7:0] event_symbol;
    wire [7:0] event_step;

    generate
        for (n = 0; n < 8; n = n + 1) begin : g_slot
            wire slot_selected = selected == n;
            wire parity_match = in_parity == (n >= 4);

            assign event_capture[n] = in_valid & kind_reserved & slot_selected;
            assign event_replay[n] = in_valid & kind_replay & slot_selected;
            assign event_symbol[n] = in_valid & kind_symbol & parity_match;
            assign event_step[n] = in_valid & kind_step & parity_match;

            reg        held;
            reg [7:0]  stepped_lines;
            reg [47:0] line_steps;

            // every line has its own adders, so that parity and line only enable the write
            wire [7:0]  line_write = {8{event_step[n]}} & line_match & ~stepped_lines;
            wire [47:0] stepped_steps;

            for (k = 0; k < 8; k = k + 1) begin : g_field
                assign stepped_steps[6*k +: 3] = saturate(line_steps[6*k +: 3], deltas[4*(n%4) +: 2]);
                assign stepped_steps[6*k+3 +: 3] = saturate(line_steps[6*k+3 +: 3], deltas[4*(n%4)+2 +: 2]);
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    held <= 1'b0;
                end else if (event_capture[n]) begin
                    held <= 1'b1;
                end else if (event_symbol[n]) begin
                    held <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    stepped_lines <= 8'd0;
                end else if (event_capture[n] | event_replay[n]) begin
                    stepped_lines <= 8'd0;
                end else begin
                    stepped_lines <= stepped_lines | line_write;
                end
            end

            integer field;

            always @(posedge clk) begin
                if (!rst_n) begin
                    line_steps <= 48'd0;
                end else if (event_capture[n]) begin
                    line_steps <= 48'd0;
                end else begin
                    for (field = 0; field < 8; field = field + 1) begin
                        if (line_write[field]) begin
                            line_steps[6*field +: 6] <= stepped_steps[6*field +: 6];
                        end
                    end
                end
            end

            assign captured[n] = held;
            assign steps[48*n +: 48] = line_steps;

            thp_reg_bank #(
                .WIDTH (192)
            ) u_vector (
                .clk       (clk),
                .rst_n     (rst_n),
                .test_mode (test_mode),
                .enable    (event_capture[n]),
                .d         (in_data[191:0]),
                .q         (vectors[192*n +: 192])
            );
        end
    endgenerate

    // precoder start
    // a replay of a slot that holds no vector is precoded too, and its result is dropped,
    // so that the slot lookup stays off the start path into the datapath
    assign start = in_valid & (kind_tone | kind_reserved | kind_replay);
    assign result_expected = kind_tone | kind_reserved | captured[selected];
    assign start_vector = kind_replay ? vectors[192*selected +: 192] : in_data[191:0];
    assign start_steps = kind_replay ? steps[48*selected +: 48] : 48'd0;

endmodule
