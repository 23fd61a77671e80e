module thp_reset (
    input  wire core_clk,
    input  wire core_rst_n,
    input  wire apb_clk,
    input  wire apb_rst_n,
    output wire core_rst_sync_n,
    output wire apb_rst_sync_n,
    output wire apb_rst_core_n
);

    // reset synchronizers
    thp_sync u_core_rst_sync (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (core_rst_n),
        .q     (core_rst_sync_n)
    );

    thp_sync u_apb_rst_sync (
        .clk   (apb_clk),
        .rst_n (1'b1),
        .d     (apb_rst_n),
        .q     (apb_rst_sync_n)
    );

    // the APB reset seen in the core domain, which holds back the core's enable request until the APB
    // registers have taken their reset values
    thp_sync u_apb_rst_core_sync (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (apb_rst_n),
        .q     (apb_rst_core_n)
    );

endmodule
