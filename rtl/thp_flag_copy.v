module thp_flag_copy #(
    parameter WIDTH = 1,
    parameter [WIDTH-1:0] RESET = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q
);

    // A register that takes the same next state and the same reset as another one, so that the two are equal in
    // every cycle and each can sit beside its own readers. It is a unit of its own so that synthesis keeps the
    // copies apart.
    always @(posedge clk) begin
        if (!rst_n) begin
            q <= RESET;
        end else begin
            q <= d;
        end
    end

endmodule
