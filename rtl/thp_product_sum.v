module thp_product_sum (
    input  [15:0] first_operand,
    input  [5:0]  first_one,
    input  [5:0]  first_two,
    input  [5:0]  first_negative,
    input  [15:0] second_operand,
    input  [5:0]  second_one,
    input  [5:0]  second_two,
    input  [5:0]  second_negative,
    output [31:0] sum,
    output [31:0] carry
);

// each row carries its sign as an inverted top bit, so the twelve rows are short by 2^(16+2i) each
localparam [31:0] SIGN_CORRECTION = 32'hf5560000;

wire [31:0] rows [0:12];

genvar i;
generate
    for (i = 0; i < 6; i = i + 1) begin : digit
        wire [16:0] first_magnitude;
        wire [16:0] second_magnitude;
        wire [16:0] first_partial;
        wire [16:0] second_partial;
        wire [31:0] first_row;
        wire [31:0] second_row;

        assign first_magnitude = first_one[i] ? {first_operand[15], first_operand} : (first_two[i] ? {first_operand, 1'b0} : 17'd0);
        assign second_magnitude = second_one[i] ? {second_operand[15], second_operand} : (second_two[i] ? {second_operand, 1'b0} : 17'd0);
        assign first_partial = first_magnitude ^ {17{first_negative[i]}};
        assign second_partial = second_magnitude ^ {17{second_negative[i]}};
        assign first_row = {15'd0, ~first_partial[16], first_partial[15:0]} << (2 * i);
        assign second_row = {15'd0, ~second_partial[16], second_partial[15:0]} << (2 * i);

        // the previous digit's increment sits in the two free bits below this row
        if (i == 0) begin : head
            assign rows[0] = first_row;
            assign rows[1] = second_row;
        end else begin : body
            assign rows[2 * i] = first_row | ({31'd0, first_negative[i - 1]} << (2 * i - 2));
            assign rows[2 * i + 1] = second_row | ({31'd0, second_negative[i - 1]} << (2 * i - 2));
        end
    end
endgenerate

assign rows[12] = SIGN_CORRECTION | {20'd0, first_negative[5] & second_negative[5], first_negative[5] ^ second_negative[5], 10'd0};

// wallace tree, 13 rows to 2
wire [31:0] level1_sum [0:3];
wire [31:0] level1_carry [0:3];
wire [31:0] level2_sum [0:2];
wire [31:0] level2_carry [0:2];
wire [31:0] level3_sum [0:1];
wire [31:0] level3_carry [0:1];
wire [31:0] level4_sum;
wire [31:0] level4_carry;

thp_csa u_level1_0 (.a(rows[0]), .b(rows[1]), .c(rows[2]), .sum(level1_sum[0]), .carry(level1_carry[0]));
thp_csa u_level1_1 (.a(rows[3]), .b(rows[4]), .c(rows[5]), .sum(level1_sum[1]), .carry(level1_carry[1]));
thp_csa u_level1_2 (.a(rows[6]), .b(rows[7]), .c(rows[8]), .sum(level1_sum[2]), .carry(level1_carry[2]));
thp_csa u_level1_3 (.a(rows[9]), .b(rows[10]), .c(rows[11]), .sum(level1_sum[3]), .carry(level1_carry[3]));

thp_csa u_level2_0 (.a(level1_sum[0]), .b(level1_carry[0]), .c(level1_sum[1]), .sum(level2_sum[0]), .carry(level2_carry[0]));
thp_csa u_level2_1 (.a(level1_carry[1]), .b(level1_sum[2]), .c(level1_carry[2]), .sum(level2_sum[1]), .carry(level2_carry[1]));
thp_csa u_level2_2 (.a(level1_sum[3]), .b(level1_carry[3]), .c(rows[12]), .sum(level2_sum[2]), .carry(level2_carry[2]));

thp_csa u_level3_0 (.a(level2_sum[0]), .b(level2_carry[0]), .c(level2_sum[1]), .sum(level3_sum[0]), .carry(level3_carry[0]));
thp_csa u_level3_1 (.a(level2_carry[1]), .b(level2_sum[2]), .c(level2_carry[2]), .sum(level3_sum[1]), .carry(level3_carry[1]));

thp_csa u_level4 (.a(level3_sum[0]), .b(level3_carry[0]), .c(level3_sum[1]), .sum(level4_sum), .carry(level4_carry));

thp_csa u_level5 (.a(level4_sum), .b(level4_carry), .c(level3_carry[1]), .sum(sum), .carry(carry));

endmodule
