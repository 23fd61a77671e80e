module thp_spine_stage #(
    parameter VALID_WIDTH = 4
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   test_mode,
    input  wire [VALID_WIDTH-1:0] in_valid,
    input  wire [2:0]             in_kind,
    input  wire [1:0]             in_slot,
    input  wire                   in_parity,
    input  wire [203:0]           in_data,
    input  wire                   in_bist_active,
    input  wire [1:0]             in_bist_op,
    input  wire [7:0]             in_bist_addr,
    input  wire                   in_bist_background,
    input  wire                   in_bist_invert,
    output reg  [VALID_WIDTH-1:0] valid,
    output wire [2:0]             kind,
    output wire [1:0]             slot,
    output wire                   parity,
    output wire [203:0]           data,
    output reg                    bist_active,
    output reg  [1:0]             bist_op,
    output reg  [7:0]             bist_addr,
    output reg                    bist_background,
    output reg                    bist_invert
);

    // transfer, loaded only when it is bound for a column further east
    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= {VALID_WIDTH{1'b0}};
        end else begin
            valid <= in_valid;
        end
    end

    thp_reg_bank #(
        .WIDTH (210)
    ) u_transfer (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .enable    (|in_valid),
        .d         ({in_kind, in_slot, in_parity, in_data}),
        .q         ({kind, slot, parity, data})
    );

    // BIST broadcast
    always @(posedge clk) begin
        if (!rst_n) begin
            bist_active <= 1'b0;
            bist_op <= 2'd0;
            bist_addr <= 8'd0;
            bist_background <= 1'b0;
            bist_invert <= 1'b0;
        end else begin
            bist_active <= in_bist_active;
            bist_op <= in_bist_op;
            bist_addr <= in_bist_addr;
            bist_background <= in_bist_background;
            bist_invert <= in_bist_invert;
        end
    end

endmodule
