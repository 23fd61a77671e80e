module thp_reg_bank #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             test_mode,
    input  wire             enable,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q
);

    wire gated_clk;

    // held open in reset so that the synchronous reset reaches the bank
    thp_clock_gate u_gate (
        .clk       (clk),
        .enable    (enable | ~rst_n),
        .test_mode (test_mode),
        .gated_clk (gated_clk)
    );

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            q <= {WIDTH{1'b0}};
        end else begin
            q <= d;
        end
    end

endmodule
