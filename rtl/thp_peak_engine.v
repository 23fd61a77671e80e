module thp_peak_engine (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    input  wire         peak_valid,
    input  wire [31:0]  peak_data,

    input  wire         run,
    input  wire [31:0]  table_valid,
    input  wire [383:0] table_tone,

    input  wire         window_open,
    input  wire         window_open_parity,
    input  wire         window_close,
    input  wire         window_close_parity,

    output wire         step_valid,
    output wire         step_parity,
    output wire [2:0]   step_line,
    output wire [127:0] step_data,
    output wire         step_soon_open,
    output wire         step_soon_closed,

    output wire         replay_valid,
    output wire [4:0]   replay_entry,
    output wire         replay_parity,
    output wire [11:0]  replay_tone,
    input  wire         replay_take,

    output wire         idle,
    output wire [15:0]  drop_count
);

    genvar i;

    // report register, the engine's first stage
    reg        s1_valid;
    reg        s1_last;
    reg        s1_parity;
    reg [2:0]  s1_line;
    reg [12:0] s1_sample;
    reg        s1_positive;
    reg        s1_negative;

    always @(posedge clk) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s1_last <= 1'b0;
            s1_parity <= 1'b0;
            s1_line <= 3'd0;
            s1_sample <= 13'd0;
            s1_positive <= 1'b0;
            s1_negative <= 1'b0;
        end else begin
            s1_valid <= peak_valid;
            s1_last <= peak_data[31];
            s1_parity <= peak_data[30];
            s1_line <= peak_data[29:27];
            s1_sample <= peak_data[26:14];
            s1_positive <= ~peak_data[13] & (|peak_data[12:0]);
            s1_negative <= peak_data[13];
        end
    end

    // stage two
    reg        s2_valid;
    reg        s2_last;
    reg        s2_parity;
    reg [2:0]  s2_line;
    reg        s2_positive;
    reg        s2_negative;

    always @(posedge clk) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
            s2_last <= 1'b0;
            s2_parity <= 1'b0;
            s2_line <= 3'd0;
            s2_positive <= 1'b0;
            s2_negative <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
            s2_last <= s1_last;
            s2_parity <= s1_parity;
            s2_line <= s1_line;
            s2_positive <= s1_positive;
            s2_negative <= s1_negative;
        end
    end

    // the sample and its triple, the multiples that the phases are formed from
    // Entry i reads copy i / 8, so that each copy drives a quarter of the phase sums and can sit among them. The
    // copies are kept so that synthesis does not merge them.
    wire [12:0] s1_triple = {s1_sample[11:0], 1'b0} + s1_sample;
    wire [51:0] s2_sample;
    wire [51:0] s2_triple;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_multiples
            (* keep *)
            thp_reg_bank #(
                .WIDTH (26)
            ) u_multiples (
                .clk       (clk),
                .rst_n     (rst_n),
                .test_mode (test_mode),
                .enable    (s1_valid & run),
                .d         ({s1_triple, s1_sample}),
                .q         ({s2_triple[13 * i +: 13], s2_sample[13 * i +: 13]})
            );
        end
    endgenerate

    // phase (k * n) mod 8192 for every entry, as six rows picked by the radix-4 digits of k;
    // only bits 12 and 11, the quadrant, are kept
    // bits 11 to 9 of a valid entry's tone equal i / 4, which the register file enforces, so they are
    // taken as constants; an invalid entry is never counted
    // Rows 3 to 5 are zero below bit 6, so the sums need only bits 12 to 6 and the carry out of bits 5 to 0 of
    // rows 0 to 2.
    wire [63:0] quadrant_next;
    reg  [63:0] s3_quadrant;

    generate
        for (i = 0; i < 32; i = i + 1) begin : g_phase
            wire [11:0] tone = {i[4:2], table_tone[12 * i +: 9]};
            wire [12:0] sample = s2_sample[13 * (i / 8) +: 13];
            wire [12:0] sample_double = {sample[11:0], 1'b0};
            wire [12:0] triple = s2_triple[13 * (i / 8) +: 13];
            wire [77:0] rows;
            genvar d;
            for (d = 0; d < 6; d = d + 1) begin : g_row
                wire [1:0]  digit = tone[2 * d +: 2];
                wire [12:0] multiple = ({13{digit == 2'd1}} & sample)
                                     | ({13{digit == 2'd2}} & sample_double)
                                     | ({13{digit == 2'd3}} & triple);
                assign rows[13 * d +: 13] = multiple << (2 * d);
            end
            wire [6:0] low = rows[12:6] + rows[25:19] + rows[38:32];
            wire [7:0] low_carry = {2'd0, rows[5:0]} + {2'd0, rows[18:13]} + {2'd0, rows[31:26]};
            wire [6:0] high = rows[51:45] + rows[64:58] + rows[77:71];
            wire [6:0] phase = low + high + {5'd0, low_carry[7:6]};

            assign quadrant_next[2 * i +: 2] = phase[6:5];
        end
    endgenerate

    wire quadrant_clk;

    thp_clock_gate u_quadrant_gate (
        .clk       (clk),
        .enable    ((s2_valid & run) | ~rst_n),
        .test_mode (test_mode),
        .gated_clk (quadrant_clk)
    );

    always @(posedge quadrant_clk) begin
        if (!rst_n) begin
            s3_quadrant <= 64'd0;
        end else begin
            s3_quadrant <= quadrant_next;
        end
    end

    // per parity state
    reg  [1:0]   window;
    reg  [1:0]   rounds0;
    reg  [1:0]   rounds1;
    reg  [1:0]   line_valid;
    reg  [2:0]   line0;
    reg  [2:0]   line1;
    reg  [1:0]   step_owed;
    reg  [255:0] corr0;
    reg  [255:0] corr1;

    // decided report
    reg        s3_valid;
    reg        s3_accept;
    reg        s3_line_change;
    reg        s3_round_step;
    reg        s3_last;
    reg        s3_parity;
    reg [2:0]  s3_line;
    reg        s3_positive;
    reg        s3_negative;

    // steps: a line change or an owed round-end step of the report's parity must go now, because the
    // report overwrites the correlations; any other owed step waits for a free cycle
    wire       must_send = s3_line_change | s3_round_step;
    wire [1:0] send_owed;

    assign send_owed[0] = ~must_send & step_owed[0];
    assign send_owed[1] = ~must_send & step_owed[1] & ~step_owed[0];

    wire [1:0] round_step_sent;

    assign round_step_sent[0] = (s3_round_step & ~s3_parity) | send_owed[0];
    assign round_step_sent[1] = (s3_round_step & s3_parity) | send_owed[1];

    assign step_valid = must_send | (|step_owed);
    assign step_parity = must_send ? s3_parity : ~step_owed[0];
    assign step_line = step_parity ? line1 : line0;

    wire [255:0] corr_step = step_parity ? corr1 : corr0;

    generate
        for (i = 0; i < 64; i = i + 1) begin : g_step
            wire [3:0] value = corr_step[4 * i +: 4];
            assign step_data[2 * i] = |value;
            assign step_data[2 * i + 1] = (|value) & ~value[3];
        end
    endgenerate

    // next state
    wire [1:0] clear;
    wire [1:0] counted;

    assign clear[0] = ~run | (window_close & ~window_close_parity);
    assign clear[1] = ~run | (window_close & window_close_parity);
    assign counted[0] = s3_accept & ~s3_parity;
    assign counted[1] = s3_accept & s3_parity;

    wire [1:0] window_next;
    wire [1:0] rounds0_next = clear[0] ? 2'd0 : rounds0 + {1'b0, counted[0] & s3_last};
    wire [1:0] rounds1_next = clear[1] ? 2'd0 : rounds1 + {1'b0, counted[1] & s3_last};
    wire [2:0] line0_next = counted[0] ? s3_line : line0;
    wire [2:0] line1_next = counted[1] ? s3_line : line1;
    wire [1:0] line_valid_next;
    wire [1:0] step_owed_next;

    generate
        for (i = 0; i < 2; i = i + 1) begin : g_parity
            wire opens = window_open & (window_open_parity == i);
            wire closes = window_close & (window_close_parity == i);
            assign window_next[i] = run & (opens | (window[i] & ~closes));
            assign line_valid_next[i] = ~clear[i] & (counted[i] ? ~s3_last : line_valid[i]);
            assign step_owed_next[i] = ~clear[i] & ((step_owed[i] & ~round_step_sent[i]) | (counted[i] & s3_last));
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            window <= 2'd0;
            rounds0 <= 2'd0;
            rounds1 <= 2'd0;
            line_valid <= 2'd0;
            line0 <= 3'd0;
            line1 <= 3'd0;
            step_owed <= 2'd0;
        end else begin
            window <= window_next;
            rounds0 <= rounds0_next;
            rounds1 <= rounds1_next;
            line_valid <= line_valid_next;
            line0 <= line0_next;
            line1 <= line1_next;
            step_owed <= step_owed_next;
        end
    end

    // decision for the next report, against the state that it will meet
    wire       rounds_full = s2_parity ? (rounds1_next == 2'd3) : (rounds0_next == 2'd3);
    wire [2:0] line_seen = s2_parity ? line1_next : line0_next;
    wire       accept = s2_valid & run & window_next[s2_parity] & ~rounds_full;
    wire       line_change = accept & line_valid_next[s2_parity] & (line_seen != s2_line);
    wire       round_step = accept & step_owed_next[s2_parity];

    always @(posedge clk) begin
        if (!rst_n) begin
            s3_valid <= 1'b0;
            s3_accept <= 1'b0;
            s3_line_change <= 1'b0;
            s3_round_step <= 1'b0;
            s3_last <= 1'b0;
            s3_parity <= 1'b0;
            s3_line <= 3'd0;
            s3_positive <= 1'b0;
            s3_negative <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
            s3_accept <= accept;
            s3_line_change <= line_change;
            s3_round_step <= round_step;
            s3_last <= s2_last;
            s3_parity <= s2_parity;
            s3_line <= s2_line;
            s3_positive <= s2_positive;
            s3_negative <= s2_negative;
        end
    end

    // tone_in_ready is raised only when no step can take the spine in either of the next two cycles, so an
    // accepted tone is never held back by a step. Stages three and two count only a report that is accepted, and
    // the estimate for stage one leaves out acceptance and errs on the side of a step.
    wire [2:0] line1_known = s1_parity ? line1 : line0;
    wire       line1_may_change = (line_valid[s1_parity] & (line1_known != s1_line))
                                | (s3_valid & (s3_parity == s1_parity) & ~s3_last & (s3_line != s1_line))
                                | (s2_valid & (s2_parity == s1_parity) & ~s2_last & (s2_line != s1_line));

    // The window opens at the edge that accepts tone 4095, which the distributor decodes from its port late in
    // the cycle. step_soon is therefore given for both values of window_open, and the distributor selects one
    // beside its tone_in_ready register; each is the expression above with window_next taken at that value.
    wire [1:0] window_kept;
    wire [1:0] window_opened;

    generate
        for (i = 0; i < 2; i = i + 1) begin : g_soon
            wire closes = window_close & (window_close_parity == i);
            assign window_kept[i] = run & window[i] & ~closes;
            assign window_opened[i] = run & ((window_open_parity == i) | (window[i] & ~closes));
        end
    endgenerate

    wire soon_base = (|step_owed)
                   | (s3_accept & s3_last)
                   | (s1_valid & line1_may_change);
    wire soon_if_accepted = s2_valid & run & ~rounds_full
                          & ((line_valid_next[s2_parity] & (line_seen != s2_line)) | s2_last);

    assign step_soon_closed = soon_base | (soon_if_accepted & window_kept[s2_parity]);
    assign step_soon_open = soon_base | (soon_if_accepted & window_opened[s2_parity]);

    // correlations, saturating at -7 and +7
    wire [255:0] corr_current = s3_parity ? corr1 : corr0;
    wire [255:0] corr_updated;

    generate
        for (i = 0; i < 32; i = i + 1) begin : g_corr
            wire [1:0] quadrant = s3_quadrant[2 * i +: 2];
            wire       real_plus = ~(quadrant[1] ^ quadrant[0]);
            wire       imag_plus = ~quadrant[1];
            wire       real_up = (s3_positive & real_plus) | (s3_negative & ~real_plus);
            wire       real_down = (s3_positive & ~real_plus) | (s3_negative & real_plus);
            wire       imag_up = (s3_positive & imag_plus) | (s3_negative & ~imag_plus);
            wire       imag_down = (s3_positive & ~imag_plus) | (s3_negative & imag_plus);
            wire [3:0] real_base = must_send ? 4'd0 : corr_current[8 * i +: 4];
            wire [3:0] imag_base = must_send ? 4'd0 : corr_current[8 * i + 4 +: 4];
            wire       real_inc = table_valid[i] & real_up & (real_base != 4'd7);
            wire       real_dec = table_valid[i] & real_down & (real_base != 4'd9);
            wire       imag_inc = table_valid[i] & imag_up & (imag_base != 4'd7);
            wire       imag_dec = table_valid[i] & imag_down & (imag_base != 4'd9);
            assign corr_updated[8 * i +: 4] = real_base + {{3{real_dec}}, real_inc | real_dec};
            assign corr_updated[8 * i + 4 +: 4] = imag_base + {{3{imag_dec}}, imag_inc | imag_dec};
        end
    endgenerate

    // a clear or an owed step writes zero, which shares the gate of the synchronous reset
    wire zero0 = ~rst_n | clear[0] | ~counted[0];
    wire zero1 = ~rst_n | clear[1] | ~counted[1];

    wire corr0_clk;

    thp_clock_gate u_corr0_gate (
        .clk       (clk),
        .enable    ((counted[0] | round_step_sent[0] | clear[0]) | ~rst_n),
        .test_mode (test_mode),
        .gated_clk (corr0_clk)
    );

    always @(posedge corr0_clk) begin
        if (zero0) begin
            corr0 <= 256'd0;
        end else begin
            corr0 <= corr_updated;
        end
    end

    wire corr1_clk;

    thp_clock_gate u_corr1_gate (
        .clk       (clk),
        .enable    ((counted[1] | round_step_sent[1] | clear[1]) | ~rst_n),
        .test_mode (test_mode),
        .gated_clk (corr1_clk)
    );

    always @(posedge corr1_clk) begin
        if (zero1) begin
            corr1 <= 256'd0;
        end else begin
            corr1 <= corr_updated;
        end
    end

    // dropped reports
    reg [15:0] drops;

    always @(posedge clk) begin
        if (!rst_n) begin
            drops <= 16'd0;
        end else if (s3_valid & ~s3_accept & (drops != 16'hffff)) begin
            drops <= drops + 16'd1;
        end
    end

    assign drop_count = drops;

    // replay passes, one for each round-end step, each over the valid entries in slot-major order
    reg  [1:0]  passes0;
    reg  [1:0]  passes1;
    reg         busy;
    reg         serve_parity;
    reg  [31:0] pending;
    reg         request_valid;
    reg  [4:0]  request_entry;
    reg         request_parity;
    reg  [11:0] request_tone;

    wire [31:0] ordered_valid;

    generate
        for (i = 0; i < 32; i = i + 1) begin : g_order
            assign ordered_valid[i] = table_valid[4 * (i % 8) + i / 8];
        end
    endgenerate

    // the search works on a one-hot first position, so the tone is an and-or of the table and not a decoded
    // mux behind the priority encoder
    wire [31:0] remaining = ordered_valid & pending;
    wire [31:0] earlier;
    wire [31:0] first;
    wire [11:0] ordered_tone [0:31];

    assign earlier[0] = 1'b0;

    generate
        for (i = 0; i < 32; i = i + 1) begin : g_first
            if (i > 0) begin : g_earlier
                assign earlier[i] = earlier[i - 1] | remaining[i - 1];
            end
            assign first[i] = remaining[i] & ~earlier[i];
            assign ordered_tone[i] = {i[2:0], table_tone[12 * (4 * (i % 8) + i / 8) +: 9]};
        end
    endgenerate

    wire       found = |remaining;
    reg [4:0]  found_position;
    reg [11:0] found_tone;
    integer    j;

    always @(*) begin
        found_position = 5'd0;
        found_tone = 12'd0;
        for (j = 0; j < 32; j = j + 1) begin
            found_position = found_position | ({5{first[j]}} & j[4:0]);
            found_tone = found_tone | ({12{first[j]}} & ordered_tone[j]);
        end
    end

    wire [4:0] found_entry = {found_position[2:0], found_position[4:3]};
    wire [4:0] request_position = {request_entry[1:0], request_entry[4:2]};
    wire       cancel_served = clear[serve_parity];
    wire       pass_done = busy & ~request_valid & ~found & ~cancel_served;
    wire       start_pass = ~busy & ~request_valid & ((passes0 != 2'd0) | (passes1 != 2'd0));
    wire       start_parity = (passes1 != 2'd0) & ((passes0 == 2'd0) | ~serve_parity);
    wire [1:0] pass_end;

    assign pass_end[0] = pass_done & ~serve_parity;
    assign pass_end[1] = pass_done & serve_parity;

    always @(posedge clk) begin
        if (!rst_n) begin
            passes0 <= 2'd0;
            passes1 <= 2'd0;
        end else begin
            passes0 <= clear[0] ? 2'd0 : passes0 + {1'b0, round_step_sent[0]} - {1'b0, pass_end[0]};
            passes1 <= clear[1] ? 2'd0 : passes1 + {1'b0, round_step_sent[1]} - {1'b0, pass_end[1]};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            serve_parity <= 1'b0;
            pending <= 32'd0;
            request_valid <= 1'b0;
            request_entry <= 5'd0;
            request_parity <= 1'b0;
            request_tone <= 12'd0;
        end else if ((busy | request_valid) & cancel_served) begin
            busy <= 1'b0;
            request_valid <= 1'b0;
        end else if (request_valid) begin
            if (replay_take) begin
                request_valid <= 1'b0;
                pending <= (32'hffffffff << request_position) << 1;
            end
        end else if (busy) begin
            if (found) begin
                request_valid <= 1'b1;
                request_entry <= found_entry;
                request_parity <= serve_parity;
                request_tone <= found_tone;
            end else begin
                busy <= 1'b0;
            end
        end else if (start_pass) begin
            busy <= 1'b1;
            serve_parity <= start_parity;
            pending <= 32'hffffffff;
        end
    end

    assign replay_valid = request_valid;
    assign replay_entry = request_entry;
    assign replay_parity = request_parity;
    assign replay_tone = request_tone;

    assign idle = ~busy & ~request_valid & (passes0 == 2'd0) & (passes1 == 2'd0) & ~(s3_valid & s3_accept);

endmodule
