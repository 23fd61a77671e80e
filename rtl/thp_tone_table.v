module thp_tone_table (
    input  wire         clk,
    input  wire         test_mode,
    input  wire         clear,
    input  wire         write,
    input  wire [4:0]   entry,
    input  wire         new_valid,
    input  wire [11:0]  new_tone,
    output wire [31:0]  table_valid,
    output wire [383:0] table_tone,
    output wire         duplicate,
    output wire         read_valid,
    output wire [11:0]  read_tone
);

    genvar g;

    // duplicate check
    wire [31:0] holds_tone;

    generate
        for (g = 0; g < 32; g = g + 1) begin : g_holds
            localparam [4:0] INDEX = g;
            assign holds_tone[g] = table_valid[g] & (table_tone[12*g+11:12*g] == new_tone) & (entry != INDEX);
        end
    endgenerate

    assign duplicate = |holds_tone;

    // entries
    // no reset: an APB reset leaves the entries to the core until it reports ENABLED 0, and they are cleared then
    generate
        for (g = 0; g < 32; g = g + 1) begin : g_entry
            localparam [4:0] INDEX = g;
            wire entry_clk;

            thp_clock_gate u_entry_gate (
                .clk       (clk),
                .enable    (clear | (write & (entry == INDEX))),
                .test_mode (test_mode),
                .gated_clk (entry_clk)
            );

            reg        valid_q;
            reg [11:0] tone_q;

            always @(posedge entry_clk) begin
                if (clear) begin
                    valid_q <= 1'b0;
                    tone_q <= 12'd0;
                end else begin
                    valid_q <= new_valid;
                    tone_q <= new_tone;
                end
            end

            assign table_valid[g] = valid_q;
            assign table_tone[12*g+11:12*g] = tone_q;
        end
    endgenerate

    // read port
    assign read_valid = table_valid[entry];
    assign read_tone = table_tone[12*entry +: 12];

endmodule
