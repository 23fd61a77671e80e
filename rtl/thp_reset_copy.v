module thp_reset_copy (
    input  wire clk,
    input  wire rst_next_n,
    output reg  rst_n
);

    // the reset travels through the copy as data, so it takes no reset of its own
    always @(posedge clk) begin
        rst_n <= rst_next_n;
    end

endmodule
