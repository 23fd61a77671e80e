module thp_part_credit (
    input  wire clk,
    input  wire rst_n,
    input  wire slot_start,
    input  wire precode_start,
    input  wire tone_leaving,
    output reg  dist_credit
);

    // slot timer, 0 when idle and 31 in cycle 31 of the transfer
    reg [4:0] timer;

    always @(posedge clk) begin
        if (!rst_n) begin
            timer <= 5'd0;
        end else if (slot_start) begin
            timer <= 5'd1;
        end else if (timer != 5'd0) begin
            timer <= timer + 5'd1;
        end
    end

    // output entries held by tones in flight and by results in the buffer
    reg [1:0] reserved;

    always @(posedge clk) begin
        if (!rst_n) begin
            reserved <= 2'd0;
        end else if (precode_start & ~tone_leaving) begin
            reserved <= reserved + 2'd1;
        end else if (tone_leaving & ~precode_start) begin
            reserved <= reserved - 2'd1;
        end
    end

    // the credit also reserves an entry, so it waits while both are taken
    reg credit_due;

    wire credit_ready = credit_due | (&timer);
    wire credit_send = credit_ready & ~reserved[1];

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_due <= 1'b0;
            dist_credit <= 1'b0;
        end else begin
            credit_due <= credit_ready & ~credit_send;
            dist_credit <= credit_send;
        end
    end

endmodule
