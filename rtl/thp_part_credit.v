module thp_part_credit (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       port_rst_n,
    input  wire [1:0] column,
    input  wire       slot_start,
    input  wire       precode_start,
    input  wire       tone_acked,
    output reg        dist_credit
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

    // The credit of column k passes k return registers on its way back, and the next tone of columns 2 and 3 one
    // or two spine stages on its way out. The credit is sent that many cycles early to keep the next start at
    // cycle 36.
    reg [4:0] credit_cycle;

    always @(*) begin
        case (column)
            2'd0: credit_cycle = 5'd31;
            2'd1: credit_cycle = 5'd30;
            2'd2: credit_cycle = 5'd28;
            default: credit_cycle = 5'd26;
        endcase
    end

    // output entries held by tones in flight and by results in the buffer
    reg [1:0] reserved;

    always @(posedge clk) begin
        if (!rst_n) begin
            reserved <= 2'd0;
        end else if (precode_start & ~tone_acked) begin
            reserved <= reserved + 2'd1;
        end else if (tone_acked & ~precode_start) begin
            reserved <= reserved - 2'd1;
        end
    end

    // the credit also reserves an entry, so it waits while both are taken
    reg credit_due;

    wire credit_ready = credit_due | (timer == credit_cycle);
    wire credit_send = credit_ready & ~reserved[1];

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_due <= 1'b0;
        end else begin
            credit_due <= credit_ready & ~credit_send;
        end
    end

    // The port register also takes the port's reset, because the logic behind it leaves a credit of the old state
    // at the edge where the port's reset arrives. After any reset the distributor counts the credit as held.
    always @(posedge clk) begin
        if (!rst_n || !port_rst_n) begin
            dist_credit <= 1'b0;
        end else begin
            dist_credit <= credit_send;
        end
    end

endmodule
