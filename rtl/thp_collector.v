module thp_collector (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          rst_next_n,
    input  wire          test_mode,

    input  wire [7:0]    coll_valid,
    input  wire [7:0]    coll_resp,
    input  wire [7:0]    coll_parity,
    input  wire [1887:0] coll_data,
    output wire [7:0]    coll_ready,

    output wire          tone_out_valid,
    input  wire          tone_out_ready,
    output wire [235:0]  tone_out_data,
    output wire          tone_out_parity,

    output wire          host_resp_valid,
    output wire [127:0]  host_resp_data
);

    genvar g;
    genvar p;

    wire [7:0] ready_q;

    assign coll_ready = ready_q;

    // output queue state
    // count holds the queue's entries plus the previous cycle's pop, so that tone_out_ready reaches only
    // count_valid and the read select beside the east pins, and the strips see the pop a cycle late
    reg        count_valid;
    reg [1:0]  count;
    reg        popped;
    reg [1:0]  write_pointer;
    reg [2:0]  read_select;
    reg        south_first;

    wire [1:0] strip_valid;
    wire [1:0] strip_granted;
    wire [1:0] strip_take;
    wire [473:0] strip_tone;

    wire room = (count != 2'd3);
    wire [1:0] count_next;
    wire pop = tone_out_ready & count_valid;
    wire push = strip_take[0] | strip_take[1];

    assign strip_take[0] = strip_valid[0] & room & (~strip_valid[1] | ~south_first);
    assign strip_take[1] = strip_valid[1] & room & (~strip_valid[0] | south_first);

    // a strip is granted a tone two edges ahead only when its merge register is certain to be free
    // then; the estimate (thp_grant_estimate, one in each strip) uses flops alone and counts a granted tone as
    // arriving
    assign count_next = count + {1'b0, push} - {1'b0, popped};

    wire       entries_next = (count_next != 2'd0) & ~((count_next == 2'd1) & pop);
    wire       south_first_next = (strip_take[0] & strip_valid[1]) | (south_first & ~(strip_take[1] & strip_valid[0]));

    // strip merges, north for partitions 0 to 3 and south for 4 to 7
    generate
        for (g = 0; g < 2; g = g + 1) begin : g_strip
            reg  [3:0]   ready_strip;
            reg  [3:0]   request_q;
            wire [3:0]   link_request = request_q & ~ready_strip;
            wire [3:0]   link_ready = ready_strip;
            wire [3:0]   link_valid = coll_valid[4 * g +: 4];
            wire [3:0]   link_resp = coll_resp[4 * g +: 4];
            reg  [1:0]   last_grant;
            reg  [3:0]   pick;
            reg  [1:0]   pick_index;
            reg  [1:0]   candidate;
            reg          found;
            reg          valid_q;
            reg  [236:0] merge_q;
            reg  [236:0] merged;
            integer      m;

            // reset of the row
            wire         strip_rst_n;

            thp_reset_copy u_strip_reset (
                .clk        (clk),
                .rst_next_n (rst_next_n),
                .rst_n      (strip_rst_n)
            );

            // host responses, registered for each partition next to it under a clock gate of its own, so that a
            // partition's response flag reaches one gate and its response word no logic at all
            for (p = 0; p < 4; p = p + 1) begin : g_link
                wire         hit = link_valid[p] & link_resp[p];
                wire         response_clk;
                reg          hit_q;
                reg  [127:0] response_q;

                thp_clock_gate u_response_gate (
                    .clk       (clk),
                    .enable    (hit | ~strip_rst_n),
                    .test_mode (test_mode),
                    .gated_clk (response_clk)
                );

                always @(posedge clk) begin
                    if (!strip_rst_n) begin
                        hit_q <= 1'b0;
                    end else begin
                        hit_q <= hit;
                    end
                end

                always @(posedge response_clk) begin
                    if (!strip_rst_n) begin
                        response_q <= 128'd0;
                    end else begin
                        response_q <= coll_data[236 * (4 * g + p) +: 128];
                    end
                end
            end

            wire         response_hit = g_link[0].hit_q | g_link[1].hit_q | g_link[2].hit_q | g_link[3].hit_q;
            wire [127:0] response_word = ({128{g_link[0].hit_q}} & g_link[0].response_q)
                                       | ({128{g_link[1].hit_q}} & g_link[1].response_q)
                                       | ({128{g_link[2].hit_q}} & g_link[2].response_q)
                                       | ({128{g_link[3].hit_q}} & g_link[3].response_q);

            // round robin after the last grant
            always @(*) begin
                pick = 4'd0;
                pick_index = last_grant;
                found = 1'b0;
                candidate = last_grant;
                for (m = 1; m <= 4; m = m + 1) begin
                    candidate = last_grant + m[1:0];
                    if (!found && link_request[candidate]) begin
                        pick[candidate] = 1'b1;
                        pick_index = candidate;
                        found = 1'b1;
                    end
                end
            end

            // the grant estimate beside the strip's grant registers
            wire free_next;

            thp_grant_estimate #(
                .STRIP (g)
            ) u_estimate (
                .strip_valid   (strip_valid),
                .strip_granted (strip_granted),
                .count         (count),
                .popped        (popped),
                .south_first   (south_first),
                .free_next     (free_next)
            );

            wire [3:0] grant = free_next ? pick : 4'd0;
            wire       transfer = |(link_ready & link_valid & ~link_resp);

            always @(posedge clk) begin
                if (!strip_rst_n) begin
                    request_q <= 4'd0;
                    ready_strip <= 4'd0;
                    last_grant <= 2'd0;
                    valid_q <= 1'b0;
                end else begin
                    request_q <= link_valid & ~link_resp & ~ready_strip;
                    ready_strip <= grant;
                    if (|grant) begin
                        last_grant <= pick_index;
                    end
                    valid_q <= transfer | (valid_q & ~strip_take[g]);
                end
            end

            // merge register, loaded under every grant because a grant is only given when it is free
            always @(*) begin
                merged = 237'd0;
                for (m = 0; m < 4; m = m + 1) begin
                    merged = merged | ({237{link_ready[m]}} & {coll_parity[4 * g + m], coll_data[236 * (4 * g + m) +: 236]});
                end
            end

            // |ready_strip, from a copy of its own, a single register for the merge register's clock gate and the
            // grant estimate instead of the ready registers of four partitions
            wire merge_granted;

            thp_flag_copy u_merge_granted (
                .clk   (clk),
                .rst_n (strip_rst_n),
                .d     (|grant),
                .q     (merge_granted)
            );

            wire merge_clk;

            thp_clock_gate u_merge_gate (
                .clk       (clk),
                .enable    (merge_granted | ~strip_rst_n),
                .test_mode (test_mode),
                .gated_clk (merge_clk)
            );

            always @(posedge merge_clk) begin
                if (!strip_rst_n) begin
                    merge_q <= 237'd0;
                end else begin
                    merge_q <= merged;
                end
            end

            assign ready_q[4 * g +: 4] = ready_strip;
            assign strip_valid[g] = valid_q;
            assign strip_granted[g] = merge_granted;
            assign strip_tone[237 * g +: 237] = merge_q;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            count_valid <= 1'b0;
            count <= 2'd0;
            popped <= 1'b0;
            write_pointer <= 2'd0;
            read_select <= 3'b001;
            south_first <= 1'b0;
        end else begin
            count <= count_next;
            popped <= pop;
            count_valid <= entries_next;
            if (push) begin
                write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
            end
            if (pop) begin
                read_select <= {read_select[1:0], read_select[2]};
            end
            south_first <= south_first_next;
        end
    end

    // output queue, three entries so that the grants need no sight of tone_out_ready
    // An entry loads only on a push, when exactly one strip is taken, and then the south strip is the one taken
    // exactly when it is valid and either the north strip is not or the south strip goes first. The select needs
    // neither the count nor the room, which keeps it short in front of its 237 loads.
    wire         push_south = strip_valid[1] & (~strip_valid[0] | south_first);
    wire [236:0] push_tone = push_south ? strip_tone[473:237] : strip_tone[236:0];

    generate
        for (g = 0; g < 3; g = g + 1) begin : g_entry
            wire         entry_clk;
            wire         entry_rst_n;
            reg  [236:0] entry_q;

            thp_reset_copy u_entry_reset (
                .clk        (clk),
                .rst_next_n (rst_next_n),
                .rst_n      (entry_rst_n)
            );

            thp_clock_gate u_entry_gate (
                .clk       (clk),
                .enable    ((push & (write_pointer == g)) | ~entry_rst_n),
                .test_mode (test_mode),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (!entry_rst_n) begin
                    entry_q <= 237'd0;
                end else begin
                    entry_q <= push_tone;
                end
            end
        end
    endgenerate

    // one-hot read select, so that each output bit is a single and-or
    // Each quarter of the output bits reads a copy of the select, since one register would drive 711 gates.
    wire [11:0]  read_select_copy;
    wire [236:0] head;

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_select
            thp_flag_copy #(
                .WIDTH (3),
                .RESET (3'b001)
            ) u_copy (
                .clk   (clk),
                .rst_n (rst_n),
                .d     (pop ? {read_select[1:0], read_select[2]} : read_select),
                .q     (read_select_copy[3 * g +: 3])
            );
        end

        for (g = 0; g < 237; g = g + 1) begin : g_head
            wire [2:0] select = read_select_copy[3 * (g / 60) +: 3];

            assign head[g] = (select[0] & g_entry[0].entry_q[g]) | (select[1] & g_entry[1].entry_q[g])
                           | (select[2] & g_entry[2].entry_q[g]);
        end
    endgenerate

    assign tone_out_valid = count_valid;
    assign tone_out_parity = head[236];
    assign tone_out_data = head[235:0];

    // response lane, one response in flight at a time
    // Each partition's responses are registered in its strip first, because the north row's words otherwise cross
    // the rows and the and-or of all eight in one cycle.
    reg         response_valid;
    reg [127:0] response_data;
    wire        response_rst_n;

    thp_reset_copy u_response_reset (
        .clk        (clk),
        .rst_next_n (rst_next_n),
        .rst_n      (response_rst_n)
    );

    always @(posedge clk) begin
        if (!response_rst_n) begin
            response_valid <= 1'b0;
            response_data <= 128'd0;
        end else begin
            response_valid <= g_strip[0].response_hit | g_strip[1].response_hit;
            response_data <= g_strip[0].response_word | g_strip[1].response_word;
        end
    end

    assign host_resp_valid = response_valid;
    assign host_resp_data = response_data;

endmodule
