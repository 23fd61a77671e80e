module thp_reset_pipe #(
    parameter STAGES = 2
) (
    input  wire clk,
    input  wire rst_in_n,
    output wire rst_n
);

    // The reset travels along the pipe as data, so its flops take no reset of their own. The pipe has at least
    // two stages, and stage 0 takes the input.
    reg [STAGES-1:0] stage;

    always @(posedge clk) begin
        stage <= {stage[STAGES-2:0], rst_in_n};
    end

    assign rst_n = stage[STAGES-1];

endmodule
