module thp_mbist #(
    parameter SETTLE_CYCLES = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        start,
    output reg         done,
    output reg  [63:0] result,
    output reg         bist_active,
    output reg  [1:0]  bist_op,
    output reg  [7:0]  bist_addr,
    output reg         bist_background,
    output reg         bist_invert,
    output reg         read_valid,
    output reg  [2:0]  read_part,
    input  wire        read_ready,
    input  wire        resp_valid,
    input  wire [7:0]  resp_flags
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] MARCH = 3'd1;
    localparam [2:0] SETTLE = 3'd2;
    localparam [2:0] SEND = 3'd3;
    localparam [2:0] WAIT = 3'd4;

    localparam [1:0] OP_IDLE = 2'd0;
    localparam [1:0] OP_WRITE = 2'd1;
    localparam [1:0] OP_READ = 2'd2;
    localparam [1:0] OP_CLEAR = 2'd3;

    localparam [3:0] SETTLE_LAST = SETTLE_CYCLES - 1;

    reg [2:0] state;
    reg       background;
    reg [2:0] element;
    reg       phase;
    reg [7:0] address;
    reg [3:0] settle_count;
    integer   part;

    // march elements: up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0)
    wire       two_phase = (element != 3'd0) & (element != 3'd5);
    wire       descending = (element == 3'd3) | (element == 3'd4);
    wire       reading = (element == 3'd5) | (two_phase & ~phase);
    wire       inverted = two_phase & (phase ^ ~element[0]);
    wire [7:0] last_address = descending ? 8'd0 : 8'd255;
    wire       next_descending = (element == 3'd2) | (element == 3'd3);

    // clock runs only while a command is in progress
    wire sequencer_clk;

    thp_clock_gate u_sequencer_gate (
        .clk       (clk),
        .enable    (~rst_n | start | done | (state != IDLE)),
        .test_mode (test_mode),
        .gated_clk (sequencer_clk)
    );

    always @(posedge sequencer_clk) begin
        if (!rst_n) begin
            state <= IDLE;
            done <= 1'b0;
            bist_active <= 1'b0;
            bist_op <= OP_IDLE;
            bist_addr <= 8'd0;
            bist_background <= 1'b0;
            bist_invert <= 1'b0;
            read_valid <= 1'b0;
            read_part <= 3'd0;
            background <= 1'b0;
            element <= 3'd0;
            phase <= 1'b0;
            address <= 8'd0;
            settle_count <= 4'd0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        bist_active <= 1'b1;
                        bist_op <= OP_CLEAR;
                        bist_addr <= 8'd0;
                        bist_background <= 1'b0;
                        bist_invert <= 1'b0;
                        background <= 1'b0;
                        element <= 3'd0;
                        phase <= 1'b0;
                        address <= 8'd0;
                        state <= MARCH;
                    end
                end

                MARCH: begin
                    bist_op <= reading ? OP_READ : OP_WRITE;
                    bist_addr <= address;
                    bist_background <= background;
                    bist_invert <= inverted;
                    if (two_phase & ~phase) begin
                        phase <= 1'b1;
                    end else begin
                        phase <= 1'b0;
                        if (address != last_address) begin
                            address <= descending ? address - 8'd1 : address + 8'd1;
                        end else if (element != 3'd5) begin
                            element <= element + 3'd1;
                            address <= next_descending ? 8'd255 : 8'd0;
                        end else begin
                            element <= 3'd0;
                            address <= 8'd0;
                            background <= 1'b1;
                            settle_count <= 4'd0;
                            if (background) begin
                                state <= SETTLE;
                            end
                        end
                    end
                end

                // the collars compare in place, so the last compare only has to reach its flag
                SETTLE: begin
                    bist_active <= 1'b0;
                    bist_op <= OP_IDLE;
                    settle_count <= settle_count + 4'd1;
                    if (settle_count == SETTLE_LAST) begin
                        read_valid <= 1'b1;
                        read_part <= 3'd0;
                        state <= SEND;
                    end
                end

                // status reads of the eight partitions
                SEND: begin
                    if (read_ready) begin
                        read_valid <= 1'b0;
                        state <= WAIT;
                    end
                end

                default: begin
                    if (resp_valid) begin
                        if (read_part == 3'd7) begin
                            done <= 1'b1;
                            state <= IDLE;
                        end else begin
                            read_part <= read_part + 3'd1;
                            read_valid <= 1'b1;
                            state <= SEND;
                        end
                    end
                end
            endcase
        end
    end

    // result
    // It is the command's held response, which the APB half may still be copying through a core reset, so it
    // takes no reset and is cleared when a march starts.
    wire collect = rst_n & (state == WAIT) & resp_valid;

    always @(posedge sequencer_clk) begin
        if (rst_n & (state == IDLE) & start) begin
            result <= 64'd0;
        end else begin
            for (part = 0; part < 8; part = part + 1) begin
                if (collect & (read_part == part[2:0])) begin
                    result[8*part +: 8] <= resp_flags;
                end
            end
        end
    end

endmodule
