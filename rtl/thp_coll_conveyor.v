module thp_coll_conveyor #(
    parameter COLUMN = 0
) (
    input  wire         clk,
    input  wire         rst_column_n,
    input  wire         test_mode,
    input  wire         upstream_valid,
    input  wire [240:0] upstream_item,
    input  wire [1:0]   link_valid,
    input  wire [1:0]   link_resp,
    input  wire [1:0]   link_parity,
    input  wire [471:0] link_data,
    output reg          valid,
    output wire [240:0] item
);

    localparam [2:0] NORTH = COLUMN;
    localparam [2:0] SOUTH = COLUMN + 4;

    // reset, the column's copy registered once more
    wire rst_n;

    thp_reset_copy u_reset (
        .clk        (clk),
        .rst_next_n (rst_column_n),
        .rst_n      (rst_n)
    );

    // an item is the sending partition's index, the response flag, the parity and the data
    wire [240:0] north_item = {NORTH, link_resp[0], link_parity[0], link_data[235:0]};
    wire [240:0] south_item = {SOUTH, link_resp[1], link_parity[1], link_data[471:236]};

    // The upstream item goes on, and otherwise the partition that the column control grants is taken. The
    // grant is open only into an empty slot and only to one partition, a tone before a response and otherwise the
    // north one, so the next state needs no sight of it.
    wire south_first = link_resp[0] & ~link_resp[1];
    wire upstream_take;

    // the column control's flag of a response that lost to a tone, whose partner is then not granted
    reg        response_owed;
    reg        owed_south;
    wire [1:0] offered = link_valid & ~{response_owed & ~owed_south, response_owed & owed_south};
    wire [1:0] sent = offered & {2{~upstream_take}};

    always @(posedge clk) begin
        if (!rst_n) begin
            response_owed <= 1'b0;
            owed_south <= 1'b0;
        end else if (sent[0] & sent[1] & (link_resp[0] ^ link_resp[1])) begin
            response_owed <= 1'b1;
            owed_south <= link_resp[1];
        end else if (response_owed & sent[owed_south]) begin
            response_owed <= 1'b0;
        end
    end

    generate
        if (COLUMN == 0) begin : g_head
            assign upstream_take = 1'b0;
        end else begin : g_follow
            assign upstream_take = upstream_valid;
        end
    endgenerate

    wire north_take = ~upstream_take & offered[0] & ~(offered[1] & south_first);
    wire south_take = ~upstream_take & offered[1] & ~north_take;

    wire         valid_next = upstream_take | offered[0] | offered[1];
    wire [240:0] item_next = ({241{upstream_take}} & upstream_item)
                           | ({241{north_take}} & north_item)
                           | ({241{south_take}} & south_item);

    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= 1'b0;
        end else begin
            valid <= valid_next;
        end
    end

    thp_reg_bank #(
        .WIDTH (241)
    ) u_item (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .enable    (valid_next),
        .d         (item_next),
        .q         (item)
    );

endmodule
