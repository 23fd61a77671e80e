module thp_flag_copy #(
    parameter WIDTH = 1,
    parameter [WIDTH-1:0] RESET = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q
);

    // A register that copies another one: it takes the same next state and the same reset, so that it equals
    // its original in every cycle and can sit beside a reader that is far from the original. It is a unit of
    // its own so that synthesis keeps it apart from the original.
    always @(posedge clk) begin
        if (!rst_n) begin
            q <= RESET;
        end else begin
            q <= d;
        end
    end

endmodule
