module thp_partition (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire [2:0]   part_index,
    input  wire         dist_valid,
    input  wire [2:0]   dist_kind,
    input  wire [1:0]   dist_slot,
    input  wire         dist_parity,
    input  wire [203:0] dist_data,
    output reg          dist_credit,
    output reg          dist_host_credit,
    output reg          coll_valid,
    output reg          coll_resp,
    output wire         coll_parity,
    output wire [235:0] coll_data,
    input  wire         coll_ready,
    input  wire         bist_active,
    input  wire [1:0]   bist_op,
    input  wire [7:0]   bist_addr,
    input  wire         bist_background,
    input  wire         bist_invert,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [5:0]   scan_in,
    output wire [5:0]   scan_out
);

    // the output phase flag has no reset
    reg phase;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            dist_credit <= 1'b0;
            dist_host_credit <= 1'b0;
            coll_resp <= 1'b0;
        end else begin
            dist_credit <= coll_valid & coll_ready;
            dist_host_credit <= 1'b0;
            coll_resp <= 1'b0;
        end
    end

    always @(posedge core_clk) begin
        if (dist_valid) begin
            phase <= ~phase;
        end
        coll_valid <= phase;
    end

    assign coll_parity = 1'b0;
    assign coll_data = 236'd0;
    assign scan_out = 6'd0;

endmodule
