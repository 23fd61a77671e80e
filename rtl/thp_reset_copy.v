module thp_reset_copy (
    input  wire clk,
    input  wire rst_next_n,
    output reg  rst_n
);

    // The copy takes the synchronizer's second stage, so it equals the synchronized reset in every cycle. It
    // takes no reset of its own, since the reset travels through it as data.
    always @(posedge clk) begin
        rst_n <= rst_next_n;
    end

endmodule
