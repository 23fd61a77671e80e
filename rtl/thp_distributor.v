module thp_distributor (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [3:1]   spine_rst_n,
    input  wire         test_mode,

    input  wire         tone_in_valid,
    output wire         tone_in_ready,
    input  wire [203:0] tone_in_data,

    input  wire [31:0]  table_valid,
    input  wire [383:0] table_tone,
    input  wire         core_enable_req,
    output wire         core_enabled,
    output wire         run,

    input  wire         host_cmd_valid,
    output wire         host_cmd_ready,
    input  wire [2:0]   host_cmd_kind,
    input  wire [2:0]   host_cmd_part,
    input  wire [138:0] host_cmd_data,

    input  wire         step_valid,
    input  wire         step_parity,
    input  wire [2:0]   step_line,
    input  wire [127:0] step_data,
    input  wire         step_soon_open,
    input  wire         step_soon_closed,
    input  wire         replay_valid,
    input  wire [4:0]   replay_entry,
    input  wire         replay_parity,
    input  wire [11:0]  replay_tone,
    output wire         replay_take,
    input  wire         engine_idle,
    output wire         window_open,
    output wire         window_open_parity,
    output wire         window_close,
    output wire         window_close_parity,

    input  wire         bist_active,
    input  wire [1:0]   bist_op,
    input  wire [7:0]   bist_addr,
    input  wire         bist_background,
    input  wire         bist_invert,

    output wire [7:0]   dist_valid,
    output wire [8:0]   dist_kind,
    output wire [5:0]   dist_slot,
    output wire [2:0]   dist_parity,
    output wire [611:0] dist_data,
    output wire [2:0]   stage_bist_active,
    output wire [5:0]   stage_bist_op,
    output wire [23:0]  stage_bist_addr,
    output wire [2:0]   stage_bist_background,
    output wire [2:0]   stage_bist_invert,
    input  wire [7:0]   dist_credit,
    input  wire [7:0]   dist_host_credit
);

    localparam [2:0] KIND_TONE = 3'd0;
    localparam [2:0] KIND_RESERVED = 3'd1;
    localparam [2:0] KIND_REPLAY = 3'd2;
    localparam [2:0] KIND_STEP = 3'd3;
    localparam [2:0] KIND_SYMBOL = 3'd7;

    reg         enabled;
    reg         ready_q;
    reg [2:0]   pointer;
    reg         parity;

    reg         in_valid;
    reg         in_parity;
    reg         in_ordered;
    reg         in_symbol_owed;
    reg  [203:0] in_data;

    reg [7:0]   credit;
    reg [7:0]   credit_return;
    reg [7:0]   host_credit;

    reg         host_valid;
    reg  [2:0]  host_kind;
    reg  [2:0]  host_part;

    reg [7:0]   spine_valid;
    reg         spine_port_symbol;
    reg [2:0]   spine_kind;
    reg [1:0]   spine_slot;
    reg         spine_parity;
    reg  [203:0] spine_data;

    // port
    wire        accept = tone_in_valid & ready_q;
    wire [11:0] port_index = tone_in_data[203:192];
    wire [2:0]  port_part = port_index[11:9];
    wire        port_first = (port_index == 12'd0);
    wire        port_last = (port_index == 12'd4095);
    wire        port_parity = parity ^ port_first;

    // reserved-tone lookup among the four entries of the tone's partition
    wire [11:0] in_index = in_data[203:192];
    wire [2:0]  in_part = in_index[11:9];
    wire [47:0] group_tone = table_tone[48 * in_part +: 48];
    wire [3:0]  group_valid = table_valid[4 * in_part +: 4];
    wire [3:0]  match;

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_match
            assign match[s] = enabled & group_valid[s] & (group_tone[12 * s +: 12] == in_index);
        end
    endgenerate

    wire        in_reserved = |match;
    wire [1:0]  in_slot;

    assign in_slot[1] = match[2] | match[3];
    assign in_slot[0] = match[1] | match[3];

    // spine arbitration
    // an accepted tone in interleaved order already holds its credit, so it goes ahead of replays and
    // host commands; only a step or its own symbol start can hold it back, and tone_in_ready allows for both
    wire [2:0]  replay_part = replay_entry[4:2];

    wire [7:0]  held_for_port = ready_q ? (8'd1 << pointer) : 8'd0;
    wire [7:0]  held_for_input = in_valid ? (8'd1 << in_part) : 8'd0;
    wire [7:0]  held = held_for_port | held_for_input;

    wire        in_sendable = in_valid & ~in_symbol_owed & credit[in_part];
    wire        replay_ok = replay_valid & credit[replay_part] & ~held[replay_part];
    wire        host_ok = host_valid & host_credit[host_part];

    wire        send_step = step_valid;
    wire        send_symbol = ~send_step & in_valid & in_symbol_owed;
    wire        send_ordered = ~send_step & in_sendable & in_ordered;
    wire        lower_free = ~send_step & ~send_symbol & ~send_ordered;
    wire        send_replay = lower_free & replay_ok;
    wire        send_host = lower_free & ~replay_ok & host_ok;
    wire        send_other = lower_free & ~replay_ok & ~host_ok & in_sendable & ~in_ordered;
    wire        send_tone = send_ordered | send_other;
    wire        spine_busy = send_step | send_symbol | send_tone | send_replay | send_host;

    // a symbol start goes out with tone 0 at the port edge when the spine is idle
    wire        send_port_symbol = ~spine_busy & accept & port_first;

    assign replay_take = send_replay;

    // credit return, one register for each hop from column k back to column 0
    // Register g_hop[j] of column k sits at column j and passes the north and south partitions' start and host
    // credits on towards column j - 1.
    wire [7:0]  credit_back;
    wire [7:0]  host_credit_back;

    assign credit_back[0] = dist_credit[0];
    assign credit_back[4] = dist_credit[4];
    assign host_credit_back[0] = dist_host_credit[0];
    assign host_credit_back[4] = dist_host_credit[4];

    genvar k;
    genvar j;
    generate
        for (k = 1; k < 4; k = k + 1) begin : g_return
            wire [4*k+3:0] hop_credit;

            assign hop_credit[4*k+3:4*k] = {dist_host_credit[k + 4], dist_host_credit[k], dist_credit[k + 4], dist_credit[k]};

            for (j = 1; j <= k; j = j + 1) begin : g_hop
                reg [3:0] credit_q;

                always @(posedge clk) begin
                    if (!spine_rst_n[j]) begin
                        credit_q <= 4'd0;
                    end else begin
                        credit_q <= hop_credit[4*j+3:4*j];
                    end
                end

                assign hop_credit[4*j-1:4*j-4] = credit_q;
            end

            assign credit_back[k] = hop_credit[0];
            assign credit_back[k + 4] = hop_credit[1];
            assign host_credit_back[k] = hop_credit[2];
            assign host_credit_back[k + 4] = hop_credit[3];
        end
    endgenerate

    // credits
    wire [7:0]  tone_take = send_tone ? (8'd1 << in_part) : 8'd0;
    wire [7:0]  replay_credit_take = send_replay ? (8'd1 << replay_part) : 8'd0;
    wire [7:0]  host_take = send_host ? (8'd1 << host_part) : 8'd0;
    wire [7:0]  credit_next = (credit & ~tone_take & ~replay_credit_take) | credit_return;

    always @(posedge clk) begin
        if (!rst_n) begin
            credit <= 8'hff;
            credit_return <= 8'd0;
            host_credit <= 8'hff;
        end else begin
            credit <= credit_next;
            credit_return <= credit_back;
            host_credit <= (host_credit & ~host_take) | host_credit_back;
        end
    end

    // input register and tone_in_ready
    wire        in_valid_next = accept | (in_valid & ~send_tone);
    wire        ordered_next = accept ? (port_part == pointer) : in_ordered;
    wire        symbol_owed_next = accept ? (port_first & ~send_port_symbol) : (in_symbol_owed & ~send_symbol);
    wire [2:0]  pointer_next = accept ? (port_part + 3'd1) : pointer;
    wire        pointer_credit = credit_next[pointer_next] | credit_back[pointer_next];
    wire        sure_to_leave = ordered_next & ~symbol_owed_next;

    // replays go ahead of input tones, so tone_in_ready is not raised for, and lets go of, a partition
    // whose credit the next replay waits for; a tone already accepted keeps its credit
    wire        replay_first = replay_valid & (replay_part == pointer_next);
    wire        step_soon = window_open ? step_soon_open : step_soon_closed;
    wire        ready_next = core_enable_req & pointer_credit & ~replay_first & ~step_soon
                           & (~in_valid_next | sure_to_leave);

    always @(posedge clk) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            pointer <= 3'd0;
            parity <= 1'b1;
            in_valid <= 1'b0;
            in_parity <= 1'b0;
            in_ordered <= 1'b0;
            in_symbol_owed <= 1'b0;
        end else begin
            ready_q <= ready_next;
            pointer <= pointer_next;
            in_valid <= in_valid_next;
            in_ordered <= ordered_next;
            in_symbol_owed <= symbol_owed_next;
            if (accept) begin
                parity <= port_parity;
                in_parity <= port_parity;
            end
        end
    end

    // while tone_in_ready is high the register is empty or its tone leaves at this edge
    wire input_clk;

    thp_clock_gate u_input_gate (
        .clk       (clk),
        .enable    (ready_q | ~rst_n),
        .test_mode (test_mode),
        .gated_clk (input_clk)
    );

    always @(posedge input_clk) begin
        if (!rst_n) begin
            in_data <= 204'd0;
        end else begin
            in_data <= tone_in_data;
        end
    end

    assign tone_in_ready = ready_q;

    // host command register
    // only the kind and the partition are kept, and the payload is read from the APB half's command registers,
    // which hold it until the command's response has been copied
    always @(posedge clk) begin
        if (!rst_n) begin
            host_valid <= 1'b0;
            host_kind <= 3'd0;
            host_part <= 3'd0;
        end else begin
            host_valid <= (host_valid & ~send_host) | (host_cmd_valid & ~host_valid);
            if (~host_valid) begin
                host_kind <= host_cmd_kind;
                host_part <= host_cmd_part;
            end
        end
    end

    assign host_cmd_ready = ~host_valid;

    // tones and replays in the partitions
    // A partition never stalls a started tone, so its result reaches the output register a fixed time after the
    // send: one edge into the input register, fwd(k) spine stages and 37 cycles of schedule, 40 edges in column 3.
    // The count restarts at every send, and the enable state falls at the edge after it reaches 0.
    localparam [5:0] PRECODE_EDGES = 6'd39;

    reg  [5:0]  precode_count;
    wire        precode_send = send_tone | send_replay;

    always @(posedge clk) begin
        if (!rst_n) begin
            precode_count <= 6'd0;
        end else if (precode_send) begin
            precode_count <= PRECODE_EDGES;
        end else if (precode_count != 6'd0) begin
            precode_count <= precode_count - 6'd1;
        end
    end

    // enable state
    wire        drained = ~ready_q & ~in_valid & engine_idle & ~precode_send & (precode_count == 6'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            enabled <= 1'b0;
        end else begin
            enabled <= core_enable_req | (enabled & ~drained);
        end
    end

    assign core_enabled = enabled;
    assign run = enabled & core_enable_req;

    // spine register
    wire [203:0] tone_payload = in_data;
    wire [203:0] replay_payload = {replay_tone, 192'd0};
    wire [203:0] step_payload = {73'd0, step_line, step_data};
    wire [203:0] host_payload = {65'd0, host_cmd_data};

    wire [203:0] data_next = ({204{send_step}} & step_payload)
                           | ({204{send_tone}} & tone_payload)
                           | ({204{send_replay}} & replay_payload)
                           | ({204{send_host}} & host_payload);

    wire spine_data_clk;

    thp_clock_gate u_spine_data_gate (
        .clk       (clk),
        .enable    ((send_step | send_tone | send_replay | send_host) | ~rst_n),
        .test_mode (test_mode),
        .gated_clk (spine_data_clk)
    );

    always @(posedge spine_data_clk) begin
        if (!rst_n) begin
            spine_data <= 204'd0;
        end else begin
            spine_data <= data_next;
        end
    end

    // A symbol start sent at the port edge has a flop of its own beside the port and joins the spine valid at
    // the output, because the tone index arrives late and the spine valid flops sit toward the partitions. Its
    // parity comes from the port's parity register in the same way.
    wire        broadcast = send_step | send_symbol;
    wire [7:0]  unicast = tone_take | replay_credit_take | host_take;

    reg [2:0]   kind_next;
    reg [1:0]   slot_next;
    reg         parity_next;

    always @(*) begin
        kind_next = KIND_SYMBOL;
        slot_next = 2'd0;
        parity_next = parity;
        if (send_step) begin
            kind_next = KIND_STEP;
            parity_next = step_parity;
        end else if (send_symbol) begin
            parity_next = in_parity;
        end else if (send_tone) begin
            kind_next = in_reserved ? KIND_RESERVED : KIND_TONE;
            slot_next = in_slot;
            parity_next = in_parity;
        end else if (send_replay) begin
            kind_next = KIND_REPLAY;
            slot_next = replay_entry[1:0];
            parity_next = replay_parity;
        end else if (send_host) begin
            kind_next = host_kind;
            parity_next = 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            spine_valid <= 8'd0;
            spine_port_symbol <= 1'b0;
            spine_kind <= 3'd0;
            spine_slot <= 2'd0;
            spine_parity <= 1'b0;
        end else begin
            spine_valid <= broadcast ? 8'hff : unicast;
            spine_port_symbol <= send_port_symbol;
            spine_kind <= kind_next;
            spine_slot <= slot_next;
            spine_parity <= parity_next;
        end
    end

    wire [7:0] stage0_valid = spine_valid | {8{spine_port_symbol}};

    // spine stages 1 and 2 at columns 1 and 2, which drive columns 2 and 3
    // Stage 1 carries the valid bits of partitions 2, 6, 3 and 7, stage 2 those of partitions 3 and 7.
    wire [3:0] stage1_valid;
    wire [1:0] stage2_valid;

    assign dist_kind[2:0] = spine_kind;
    assign dist_slot[1:0] = spine_slot;
    // A symbol start sent at the port edge takes its parity from the port's parity register, which that edge
    // loads with the tone's parity, so no path runs from the port to the spine register.
    assign dist_parity[0] = spine_port_symbol ? parity : spine_parity;
    assign dist_data[203:0] = spine_data;
    assign stage_bist_active[0] = bist_active;
    assign stage_bist_op[1:0] = bist_op;
    assign stage_bist_addr[7:0] = bist_addr;
    assign stage_bist_background[0] = bist_background;
    assign stage_bist_invert[0] = bist_invert;

    generate
        for (k = 1; k < 3; k = k + 1) begin : g_stage
            wire [5-2*k:0] bound_valid;
            wire [5-2*k:0] valid;

            if (k == 1) begin : g_first
                assign bound_valid = {stage0_valid[7], stage0_valid[3], stage0_valid[6], stage0_valid[2]};
                assign stage1_valid = valid;
            end else begin : g_second
                assign bound_valid = stage1_valid[3:2];
                assign stage2_valid = valid;
            end

            thp_spine_stage #(
                .VALID_WIDTH (6 - 2 * k)
            ) u_stage (
                .clk                (clk),
                .rst_n              (spine_rst_n[k]),
                .test_mode          (test_mode),
                .in_valid           (bound_valid),
                .in_kind            (dist_kind[3*k-1:3*k-3]),
                .in_slot            (dist_slot[2*k-1:2*k-2]),
                .in_parity          (dist_parity[k - 1]),
                .in_data            (dist_data[204*k-1:204*k-204]),
                .in_bist_active     (stage_bist_active[k - 1]),
                .in_bist_op         (stage_bist_op[2*k-1:2*k-2]),
                .in_bist_addr       (stage_bist_addr[8*k-1:8*k-8]),
                .in_bist_background (stage_bist_background[k - 1]),
                .in_bist_invert     (stage_bist_invert[k - 1]),
                .valid              (valid),
                .kind               (dist_kind[3*k+2:3*k]),
                .slot               (dist_slot[2*k+1:2*k]),
                .parity             (dist_parity[k]),
                .data               (dist_data[204*k+203:204*k]),
                .bist_active        (stage_bist_active[k]),
                .bist_op            (stage_bist_op[2*k+1:2*k]),
                .bist_addr          (stage_bist_addr[8*k+7:8*k]),
                .bist_background    (stage_bist_background[k]),
                .bist_invert        (stage_bist_invert[k])
            );
        end
    endgenerate

    assign dist_valid = {stage2_valid[1], stage1_valid[1], stage0_valid[5:4], stage2_valid[0], stage1_valid[0], stage0_valid[1:0]};

    // report windows
    // A window opens at the edge that accepts tone 4095, so a report judged at that edge already finds it open.
    // Tone 4095 leaves the parity unchanged.
    assign window_open = accept & port_last;
    assign window_open_parity = parity;
    assign window_close = stage0_valid[0] & (spine_kind == KIND_SYMBOL);
    assign window_close_parity = dist_parity[0];

endmodule
