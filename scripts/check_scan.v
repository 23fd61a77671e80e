`timescale 1ns/1ps

// shift through every traced chain at once; +chains= names the table of {inverted, length} by chain, +level= the level
module check_scan;

    parameter WIDTH = 6;
    parameter DEPTH = 4096;

    reg clk = 1'b0;
    reg [WIDTH-1:0] scan_in = {WIDTH{1'bx}};
    wire [WIDTH-1:0] scan_out;

    // both clocks run at the shift period in one phase, and every functional input is left open
`ifdef CHECK_TOP
    palawan_thp dut (
        .core_clk   (clk),
        .apb_clk    (clk),
        .core_rst_n (1'b1),
        .apb_rst_n  (1'b1),
        .test_mode  (1'b1),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );
`else
    thp_partition dut (
        .core_clk   (clk),
        .core_rst_n (1'b1),
        .test_mode  (1'b1),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );
`endif

    always #5 clk = ~clk;

    reg [16:0] table_entry [0:WIDTH-1];
    reg [DEPTH-1:0] pattern [0:WIDTH-1];
    integer length [0:WIDTH-1];
    integer mismatch [0:WIDTH-1];
    integer unknown [0:WIDTH-1];
    integer early [0:WIDTH-1];
    integer first_bad [0:WIDTH-1];
    integer chain;
    integer cycle;
    integer cycles;
    integer seed = 1;
    reg [1023:0] table_file;
    reg [8*16:1] level;
    reg expected;

    initial begin
        if (!$value$plusargs("level=%s", level))
            level = "level";
        if (!$value$plusargs("chains=%s", table_file)) begin
            $display("FAIL scan: no +chains= table");
            $finish;
        end
        for (chain = 0; chain < WIDTH; chain = chain + 1)
            table_entry[chain] = 17'd0;
        $readmemh(table_file, table_entry);

        // random patterns, 64 bits longer than the longest chain
        cycles = 0;
        for (chain = 0; chain < WIDTH; chain = chain + 1) begin
            length[chain] = table_entry[chain][15:0];
            mismatch[chain] = 0;
            unknown[chain] = 0;
            early[chain] = 0;
            first_bad[chain] = -1;
            for (cycle = 0; cycle < DEPTH; cycle = cycle + 1)
                pattern[chain][cycle] = $random(seed);
            if (length[chain] + 64 > cycles)
                cycles = length[chain] + 64;
        end
        if (cycles > DEPTH) begin
            $display("FAIL scan: a chain of %0d flops is longer than the pattern", cycles - 64);
            $finish;
        end

        // a bit shifted in before edge t is out after edge t + length - 1, and the chain holds unknowns until then
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clk);
            for (chain = 0; chain < WIDTH; chain = chain + 1)
                scan_in[chain] = pattern[chain][cycle];
            @(posedge clk);
            #1;
            for (chain = 0; chain < WIDTH; chain = chain + 1) begin
                if (length[chain] > 0 && cycle >= length[chain] - 1) begin
                    expected = pattern[chain][cycle - length[chain] + 1] ^ table_entry[chain][16];
                    if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)
                        unknown[chain] = unknown[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        mismatch[chain] = mismatch[chain] + 1;
                        if (first_bad[chain] < 0)
                            first_bad[chain] = cycle;
                    end
                end else if (length[chain] > 0 && scan_out[chain] !== 1'bx) begin
                    early[chain] = early[chain] + 1;
                end
            end
        end

        for (chain = 0; chain < WIDTH; chain = chain + 1) begin
            if (length[chain] > 0 && (mismatch[chain] || early[chain]))
                $display("FAIL scan/%0s/chain%0d: %0d flops%0s, %0d of %0d bits wrong (%0d unknown) from cycle %0d, %0d known before the chain filled",
                         level, chain, length[chain], table_entry[chain][16] ? ", inverting" : ", not inverting", mismatch[chain],
                         cycles - length[chain] + 1, unknown[chain], first_bad[chain], early[chain]);
            else if (length[chain] > 0)
                $display("PASS scan/%0s/chain%0d: %0d flops%0s, %0d bits out after exactly %0d edges", level, chain, length[chain],
                         table_entry[chain][16] ? ", inverting" : ", not inverting", cycles - length[chain] + 1, length[chain]);
        end
        $finish;
    end

endmodule
