module thp_part_arbiter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         coef_rd_en,
    input  wire [2:0]   coef_rd_macro,
    input  wire [7:0]   coef_rd_addr,
    input  wire         load_rd_en,
    input  wire         load_rd_bank,
    input  wire [7:0]   load_rd_addr,
    input  wire         host_request,
    input  wire         host_write,
    input  wire [2:0]   host_macro,
    input  wire [7:0]   host_address,
    output wire         host_grant,
    output wire [7:0]   ram_ce,
    output wire [7:0]   ram_we,
    output wire [63:0]  ram_addr,
    input  wire [767:0] coef_rdata,
    input  wire [127:0] load_rdata,
    output wire [119:0] coef_rd_data,
    output wire [63:0]  load_rd_data,
    output wire [127:0] coef_word,
    output wire [63:0]  load_word
);

    // datapath requests
    wire [7:0] datapath_use;

    genvar m;
    generate
        for (m = 0; m < 6; m = m + 1) begin : g_coef_use
            assign datapath_use[m] = coef_rd_en & (coef_rd_macro == m);
        end
    endgenerate

    assign datapath_use[6] = load_rd_en & ~load_rd_bank;
    assign datapath_use[7] = load_rd_en & load_rd_bank;

    // host access in a free cycle
    wire [7:0] host_target;

    generate
        for (m = 0; m < 8; m = m + 1) begin : g_host_target
            assign host_target[m] = host_macro == m;
        end
    endgenerate

    // a host read also waits for the other macros of its group, because it shares their return mux
    wire host_load = host_macro[2] & host_macro[1];
    wire group_busy = host_load ? load_rd_en : coef_rd_en;
    wire macro_busy = |(datapath_use & host_target);

    assign host_grant = host_request & ~(host_write ? macro_busy : group_busy);

    wire [7:0] host_access = host_target & {8{host_grant}};

    // macro ports
    assign ram_ce = datapath_use | host_access;
    assign ram_we = host_access & {8{host_write}};

    generate
        for (m = 0; m < 6; m = m + 1) begin : g_coef_addr
            assign ram_addr[8*m+7:8*m] = datapath_use[m] ? coef_rd_addr : host_address;
        end
        for (m = 6; m < 8; m = m + 1) begin : g_load_addr
            assign ram_addr[8*m+7:8*m] = datapath_use[m] ? load_rd_addr : host_address;
        end
    endgenerate

    // return select, one cycle after the read
    // Each quarter of the read data takes a copy of its own. With one register for all 128 bits of a macro, the
    // host read reached the word register through 230 ps of buffering and missed setup by 35.9 ps (p-eco-4).
    wire [7:0]  read_use = datapath_use | (host_access & ~{8{host_write}});
    wire [31:0] return_select;

    generate
        for (m = 0; m < 4; m = m + 1) begin : g_select
            thp_flag_copy #(
                .WIDTH (8)
            ) u_select (
                .clk   (clk),
                .rst_n (rst_n),
                .d     (read_use),
                .q     (return_select[8*m+7:8*m])
            );
        end
    endgenerate

    // read data muxes
    // macros that were not read drive unknown data, so every input is masked by its select
    wire [127:0] coef_merge;
    wire [63:0]  load_merge;

    generate
        for (m = 0; m < 4; m = m + 1) begin : g_merge
            wire [7:0] select = return_select[8*m+7:8*m];

            assign coef_merge[32*m+31:32*m] = (coef_rdata[32*m+31:32*m] & {32{select[0]}})
                                            | (coef_rdata[128+32*m+31:128+32*m] & {32{select[1]}})
                                            | (coef_rdata[256+32*m+31:256+32*m] & {32{select[2]}})
                                            | (coef_rdata[384+32*m+31:384+32*m] & {32{select[3]}})
                                            | (coef_rdata[512+32*m+31:512+32*m] & {32{select[4]}})
                                            | (coef_rdata[640+32*m+31:640+32*m] & {32{select[5]}});
            assign load_merge[16*m+15:16*m] = (load_rdata[16*m+15:16*m] & {16{select[6]}})
                                            | (load_rdata[64+16*m+15:64+16*m] & {16{select[7]}});
        end
    endgenerate

    assign coef_rd_data = coef_merge[119:0];
    assign load_rd_data = load_merge;
    assign coef_word = coef_merge;
    assign load_word = load_merge;

endmodule
