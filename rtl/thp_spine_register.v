module thp_spine_register (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         load,
    input  wire [2:0]   kind_next,
    input  wire [1:0]   slot_next,
    input  wire         parity_next,
    input  wire [203:0] data_next,
    output reg  [2:0]   kind,
    output reg  [1:0]   slot,
    output reg          parity,
    output reg  [203:0] data
);

    wire data_clk;

    thp_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (load | ~rst_n),
        .test_mode (test_mode),
        .gated_clk (data_clk)
    );

    always @(posedge data_clk) begin
        if (!rst_n) begin
            data <= 204'd0;
        end else begin
            data <= data_next;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            kind <= 3'd0;
            slot <= 2'd0;
            parity <= 1'b0;
        end else begin
            kind <= kind_next;
            slot <= slot_next;
            parity <= parity_next;
        end
    end

endmodule
