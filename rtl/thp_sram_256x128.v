module thp_sram_256x128 (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ce,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [127:0] wdata,
    output wire [127:0] rdata,
    input  wire         bist_active,
    input  wire [1:0]   bist_op,
    input  wire [7:0]   bist_addr,
    input  wire         bist_background,
    input  wire         bist_invert,
    output reg          fail
);

    wire bist_write = bist_active & (bist_op == 2'd1);
    wire bist_read = bist_active & (bist_op == 2'd2);
    wire bist_clear = bist_active & (bist_op == 2'd3);

    // pattern of the even and the odd bits of the word
    wire pattern_even = (bist_background & bist_addr[0]) ^ bist_invert;
    wire pattern_odd = (bist_background & ~bist_addr[0]) ^ bist_invert;

    // bist multiplexers
    wire         ram_ce = bist_active ? (bist_write | bist_read) : ce;
    wire         ram_we = bist_active ? bist_write : we;
    wire [7:0]   ram_addr = bist_active ? bist_addr : addr;
    wire [127:0] ram_wdata = bist_active ? {64{pattern_odd, pattern_even}} : wdata;

    fakeram_256x128 u_ram (
        .rd_out  (rdata),
        .addr_in (ram_addr),
        .we_in   (ram_we),
        .wd_in   (ram_wdata),
        .clk     (clk),
        .ce_in   (ram_ce)
    );

    // collar
    reg compare;
    reg expect_even;
    reg expect_odd;

    always @(posedge clk) begin
        if (!rst_n) begin
            compare <= 1'b0;
            expect_even <= 1'b0;
            expect_odd <= 1'b0;
        end else begin
            compare <= bist_read;
            expect_even <= pattern_even;
            expect_odd <= pattern_odd;
        end
    end

    wire mismatch = |(rdata ^ {64{expect_odd, expect_even}});

    always @(posedge clk) begin
        if (!rst_n) begin
            fail <= 1'b0;
        end else if (bist_clear) begin
            fail <= 1'b0;
        end else if (compare & mismatch) begin
            fail <= 1'b1;
        end
    end

endmodule
