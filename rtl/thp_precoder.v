module thp_precoder #(
    parameter MACS = 3
) (
    input              core_clk,
    input              rst_n,
    input              test_mode,
    input              start,
    input      [191:0] start_vector,
    input      [11:0]  start_index,
    input              start_parity,
    input      [47:0]  start_steps,
    output reg         coef_rd_en,
    output reg [2:0]   coef_rd_macro,
    output reg [7:0]   coef_rd_addr,
    input      [119:0] coef_rd_data,
    output reg         load_rd_en,
    output reg         load_rd_bank,
    output reg [7:0]   load_rd_addr,
    input      [63:0]  load_rd_data,
    output reg         result_valid,
    output             result_near,
    output     [223:0] result_data,
    output     [11:0]  result_index,
    output             result_parity
);

localparam ROWS = 6'd36;
localparam REGISTERS = 16;

// schedule position
reg  [5:0] cycle;
wire [5:0] rom_cycle;

assign rom_cycle = start ? 6'd0 : cycle;

always @(posedge core_clk) begin
    if (!rst_n) begin
        cycle <= ROWS;
    end else if (start) begin
        cycle <= 6'd1;
    end else if (cycle != ROWS) begin
        cycle <= cycle + 6'd1;
    end
end

// the result reaches the output buffer at the second, third or fourth edge from now
assign result_near = (cycle >= ROWS - 6'd3) & (cycle != ROWS);

wire              rom_coef_read;
wire [2:0]        rom_coef_macro;
wire [1:0]        rom_coef_row;
wire [MACS-1:0]   rom_issue;
wire [4*MACS-1:0] rom_issue_source;
wire [3*MACS-1:0] rom_issue_line;
wire [4*MACS-1:0] rom_issue_dest;
wire [MACS-1:0]   rom_issue_write;
wire [8*MACS-1:0] result_forward;
wire              rom_fold;
wire [2:0]        rom_fold_line;
wire              rom_result;

thp_schedule_rom #(
    .MACS (MACS)
) u_schedule (
    .cycle        (rom_cycle),
    .coef_read    (rom_coef_read),
    .coef_macro   (rom_coef_macro),
    .coef_row     (rom_coef_row),
    .issue        (rom_issue),
    .issue_source (rom_issue_source),
    .issue_line   (rom_issue_line),
    .issue_dest   (rom_issue_dest),
    .issue_write  (rom_issue_write),
    .fold         (rom_fold),
    .fold_line    (rom_fold_line),
    .result       (rom_result),
    .result_forward (result_forward)
);

// tone registers, written at the start only
wire        start_clk;
reg  [11:0] tone_index;
reg         tone_parity;
reg  [47:0] tone_steps;

thp_clock_gate u_start_gate (
    .clk       (core_clk),
    .enable    (start),
    .test_mode (test_mode),
    .gated_clk (start_clk)
);

always @(posedge start_clk) begin
    tone_index <= start_index;
    tone_parity <= start_parity;
    tone_steps <= start_steps;
end

// load word request
reg load_land;

always @(posedge core_clk) begin
    if (!rst_n) begin
        load_rd_en <= 1'b0;
        load_rd_bank <= 1'b0;
        load_rd_addr <= 8'd0;
        load_land <= 1'b0;
    end else begin
        load_rd_en <= start;
        load_rd_bank <= start_index[8];
        load_rd_addr <= start_index[7:0];
        load_land <= load_rd_en;
    end
end

wire       load_clk;
reg [63:0] load_word;

thp_clock_gate u_load_gate (
    .clk       (core_clk),
    .enable    (load_land),
    .test_mode (test_mode),
    .gated_clk (load_clk)
);

always @(posedge load_clk) begin
    load_word <= load_rd_data;
end

// coefficient stream
wire [5:0] group;
reg        coef_land;

assign group = start ? start_index[8:3] : tone_index[8:3];

always @(posedge core_clk) begin
    if (!rst_n) begin
        coef_rd_en <= 1'b0;
        coef_rd_macro <= 3'd0;
        coef_rd_addr <= 8'd0;
        coef_land <= 1'b0;
    end else begin
        coef_rd_en <= rom_coef_read;
        coef_rd_macro <= rom_coef_macro;
        coef_rd_addr <= {{6{rom_coef_read}} & group, rom_coef_row};
        coef_land <= coef_rd_en;
    end
end

// the landing word goes to stream_last and pushes the previous one to stream_prev
wire        stream_clk;
reg [119:0] stream_last;
reg [119:0] stream_prev;

thp_clock_gate u_stream_gate (
    .clk       (core_clk),
    .enable    (coef_land),
    .test_mode (test_mode),
    .gated_clk (stream_clk)
);

always @(posedge stream_clk) begin
    stream_last <= coef_rd_data;
    stream_prev <= stream_last;
end

// accumulators: 0 to 7 hold line k's u and partial sum, then x[k]; 8 to 15 hold output i
wire [32*REGISTERS-1:0]   acc_real;
wire [32*REGISTERS-1:0]   acc_imag;
wire [REGISTERS-1:0]      acc_write;
wire [64*MACS-1:0]        mac_sum;
wire [REGISTERS*MACS-1:0] multiply_dest;
wire [REGISTERS*MACS-1:0] write_dest;
reg  [7:0]                fold_write;
wire [31:0]               fold_x;

genvar r;
genvar m;
generate
    for (r = 0; r < REGISTERS; r = r + 1) begin : register
        localparam WIDTH = (r < 8) ? 22 : 32;

        wire             write_clk;
        wire             mac_write;
        wire [WIDTH-1:0] init_real;
        wire [WIDTH-1:0] init_imag;
        reg  [WIDTH-1:0] next_real;
        reg  [WIDTH-1:0] next_imag;
        reg  [WIDTH-1:0] value_real;
        reg  [WIDTH-1:0] value_imag;
        integer          n;

        // the feedback sum is kept as u * 2^10 + 511 minus the products, so bits [21:10] give v
        if (r < 8) begin : line_init
            assign init_real = {start_vector[24*r+11:24*r], 10'd511};
            assign init_imag = {start_vector[24*r+23:24*r+12], 10'd511};
        end else begin : output_init
            assign init_real = 32'd512;
            assign init_imag = 32'd512;
        end

        wire [MACS-1:0] hits;
        for (m = 0; m < MACS; m = m + 1) begin : hit
            assign hits[m] = write_dest[REGISTERS*m+r];
        end
        assign mac_write = |hits;
        assign acc_write[r] = mac_write;

        always @(*) begin
            next_real = {WIDTH{start}} & init_real;
            next_imag = {WIDTH{start}} & init_imag;
            for (n = 0; n < MACS; n = n + 1) begin
                next_real = next_real | ({WIDTH{hits[n]}} & mac_sum[64*n+:WIDTH]);
                next_imag = next_imag | ({WIDTH{hits[n]}} & mac_sum[64*n+32+:WIDTH]);
            end
            if (r < 8) begin
                next_real = next_real | ({WIDTH{fold_write[r%8]}} & {{(WIDTH-16){1'b0}}, fold_x[15:0]});
                next_imag = next_imag | ({WIDTH{fold_write[r%8]}} & {{(WIDTH-16){1'b0}}, fold_x[31:16]});
            end
        end

        if (r < 8) begin : line_gate
            thp_clock_gate u_gate (
                .clk       (core_clk),
                .enable    (start | mac_write | fold_write[r%8]),
                .test_mode (test_mode),
                .gated_clk (write_clk)
            );
        end else begin : output_gate
            thp_clock_gate u_gate (
                .clk       (core_clk),
                .enable    (start | mac_write),
                .test_mode (test_mode),
                .gated_clk (write_clk)
            );
        end

        always @(posedge write_clk) begin
            value_real <= next_real;
            value_imag <= next_imag;
        end

        assign acc_real[32*r+:32] = {{(32-WIDTH){1'b0}}, value_real};
        assign acc_imag[32*r+:32] = {{(32-WIDTH){1'b0}}, value_imag};
    end
endgenerate

// multiply-accumulate units
generate
    for (m = 0; m < MACS; m = m + 1) begin : mac
        reg         sel_issue;
        reg         sel_write;
        reg  [3:0]  sel_source;
        reg  [7:0]  sel_line;
        reg  [3:0]  sel_dest;
        reg  [23:0] coefficient;
        reg         m1_write;
        reg         m2_write;
        reg  [REGISTERS-1:0] m1_onehot;
        reg  [REGISTERS-1:0] m2_onehot;
        reg  [REGISTERS-1:0] write_onehot;
        reg  [31:0] operand;
        reg  [63:0] accumulator;
        reg  [MACS-1:0] forward;
        integer     k;

        always @(posedge core_clk) begin
            if (!rst_n) begin
                sel_issue <= 1'b0;
                sel_write <= 1'b0;
                m1_write <= 1'b0;
                m2_write <= 1'b0;
                m1_onehot <= {REGISTERS{1'b0}};
                m2_onehot <= {REGISTERS{1'b0}};
                write_onehot <= {REGISTERS{1'b0}};
            end else begin
                sel_issue <= rom_issue[m];
                sel_write <= rom_issue_write[m];
                m1_write <= sel_write;
                m2_write <= m1_write;
                m1_onehot <= {{(REGISTERS-1){1'b0}}, sel_issue} << sel_dest;
                m2_onehot <= m1_onehot;
                write_onehot <= {REGISTERS{m2_write}} & m2_onehot;
            end
        end

        always @(posedge core_clk) begin
            sel_source <= rom_issue_source[4*m+:4];
            sel_line <= 8'd1 << rom_issue_line[3*m+:3];
            sel_dest <= rom_issue_dest[4*m+:4];
        end

        assign multiply_dest[REGISTERS*m+:REGISTERS] = m2_onehot;
        assign write_dest[REGISTERS*m+:REGISTERS] = write_onehot;

        // select stage
        always @(*) begin
            case (sel_source)
                4'd0: coefficient = stream_last[23:0];
                4'd1: coefficient = stream_last[47:24];
                4'd2: coefficient = stream_last[71:48];
                4'd3: coefficient = stream_last[95:72];
                4'd4: coefficient = stream_last[119:96];
                4'd8: coefficient = stream_prev[23:0];
                4'd9: coefficient = stream_prev[47:24];
                4'd10: coefficient = stream_prev[71:48];
                4'd11: coefficient = stream_prev[95:72];
                4'd12: coefficient = stream_prev[119:96];
                default: coefficient = 24'd0;
            endcase
        end

        // x[k] is taken from the fold when line k is folded in this cycle
        always @(*) begin
            operand = 32'd0;
            for (k = 0; k < 8; k = k + 1) begin
                operand = operand | ({32{sel_line[k] & ~fold_write[k]}} & {acc_imag[32*k+:16], acc_real[32*k+:16]});
            end
            operand = operand | ({32{|(sel_line & fold_write)}} & fold_x);
        end

        // the destination is read in the first multiply stage; a sum that is being written back
        // in that cycle is taken from its MAC instead
        always @(*) begin
            for (k = 0; k < MACS; k = k + 1) begin
                forward[k] = |(m1_onehot & write_dest[REGISTERS*k+:REGISTERS]);
            end
        end

        always @(*) begin
            accumulator = 64'd0;
            for (k = 1; k < REGISTERS; k = k + 1) begin
                accumulator = accumulator | ({64{m1_onehot[k] & ~acc_write[k]}} & {acc_imag[32*k+:32], acc_real[32*k+:32]});
            end
            for (k = 0; k < MACS; k = k + 1) begin
                accumulator = accumulator | ({64{forward[k]}} & mac_sum[64*k+:64]);
            end
        end

        // feedback products are subtracted
        thp_mac u_mac (
            .clk         (core_clk),
            .coefficient (coefficient),
            .negate      (~sel_dest[3]),
            .operand     (operand),
            .accumulator (accumulator),
            .sum         (mac_sum[64*m+:64])
        );
    end
endgenerate

// fold stage, with its load byte and step selected one cycle ahead
reg [7:0] fold_next;
reg [7:0] fold_load_next;
reg [5:0] fold_step;

always @(posedge core_clk) begin
    if (!rst_n) begin
        fold_next <= 8'd0;
        fold_write <= 8'd0;
    end else begin
        fold_next <= {7'd0, rom_fold} << rom_fold_line;
        fold_write <= fold_next;
    end
end

reg [7:0] load_select;
reg [5:0] step_select;
integer   line;

always @(*) begin
    load_select = 8'd0;
    step_select = 6'd0;
    for (line = 1; line < 8; line = line + 1) begin
        load_select = load_select | ({8{fold_next[line]}} & load_word[8*line+:8]);
    end
    for (line = 0; line < 8; line = line + 1) begin
        step_select = step_select | ({6{fold_next[line]}} & tone_steps[6*line+:6]);
    end
end

always @(posedge core_clk) begin
    fold_load_next <= load_select;
    fold_step <= step_select;
end

// line 0 folds in the cycle after its load word lands, so its byte comes straight from the load register
reg        fold_first;
wire [7:0] fold_load;

always @(posedge core_clk) begin
    if (!rst_n) begin
        fold_first <= 1'b0;
    end else begin
        fold_first <= load_land;
    end
end

assign fold_load = fold_load_next | ({8{fold_first}} & load_word[7:0]);

// the other lines take their sum from the MAC of their last product
reg [MACS-1:0] fold_source;
reg [MACS-1:0] fold_source_next;
reg [23:0]     fold_value;
integer        source;

always @(*) begin
    for (source = 0; source < MACS; source = source + 1) begin
        fold_source_next[source] = |(multiply_dest[REGISTERS*source+1+:7] & fold_next[7:1]);
    end
end

always @(posedge core_clk) begin
    if (!rst_n) begin
        fold_source <= {MACS{1'b0}};
    end else begin
        fold_source <= fold_source_next;
    end
end

always @(*) begin
    fold_value = {24{fold_write[0]}} & {acc_imag[21:10], acc_real[21:10]};
    for (source = 0; source < MACS; source = source + 1) begin
        fold_value = fold_value | ({24{fold_source[source]}} & {mac_sum[64*source+42+:12], mac_sum[64*source+10+:12]});
    end
end

thp_fold u_fold_real (
    .value    (fold_value[11:0]),
    .exponent (fold_load[3:0]),
    .offset   (fold_load[5:4]),
    .step     (fold_step[2:0]),
    .x        (fold_x[15:0])
);

thp_fold u_fold_imag (
    .value    (fold_value[23:12]),
    .exponent (fold_load[3:0]),
    .offset   (fold_load[7:6]),
    .step     (fold_step[5:3]),
    .x        (fold_x[31:16])
);

// result: round (the 512 is in the initial sum) and saturate to 14 bits
always @(posedge core_clk) begin
    if (!rst_n) begin
        result_valid <= 1'b0;
    end else begin
        result_valid <= rom_result;
    end
end

genvar i;
generate
    for (i = 0; i < 8; i = i + 1) begin : output_line
        wire [31:0] y_real;
        wire [31:0] y_imag;
        wire        real_fits;
        wire        imag_fits;

        // an output whose last sum is not written back is read from its MAC
        reg [MACS-1:0] from_mac;
        reg [31:0]     forwarded_real;
        reg [31:0]     forwarded_imag;
        integer        n;

        always @(*) begin
            forwarded_real = 32'd0;
            forwarded_imag = 32'd0;
            for (n = 0; n < MACS; n = n + 1) begin
                from_mac[n] = result_forward[8*n+i];
                forwarded_real = forwarded_real | ({32{from_mac[n]}} & mac_sum[64*n+:32]);
                forwarded_imag = forwarded_imag | ({32{from_mac[n]}} & mac_sum[64*n+32+:32]);
            end
        end

        assign y_real = (|from_mac) ? forwarded_real : acc_real[32*(8+i)+:32];
        assign y_imag = (|from_mac) ? forwarded_imag : acc_imag[32*(8+i)+:32];
        assign real_fits = (y_real[31:23] == 9'h000) | (y_real[31:23] == 9'h1ff);
        assign imag_fits = (y_imag[31:23] == 9'h000) | (y_imag[31:23] == 9'h1ff);
        assign result_data[28*i+13:28*i] = real_fits ? y_real[23:10] : {y_real[31], {13{~y_real[31]}}};
        assign result_data[28*i+27:28*i+14] = imag_fits ? y_imag[23:10] : {y_imag[31], {13{~y_imag[31]}}};
    end
endgenerate

assign result_index = tone_index;
assign result_parity = tone_parity;

endmodule
