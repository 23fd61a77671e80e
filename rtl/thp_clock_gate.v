module thp_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_mode,
    output wire gated_clk
);

    ICGx1_ASAP7_75t_R u_icg (
        .GCLK (gated_clk),
        .ENA  (enable),
        .SE   (test_mode),
        .CLK  (clk)
    );

endmodule
