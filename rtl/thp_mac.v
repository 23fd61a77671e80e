module thp_mac (
    input         clk,
    input  [23:0] coefficient,
    input         negate,
    input  [31:0] operand,
    input  [63:0] accumulator,
    output [63:0] sum
);

// select stage: booth digits of the coefficient
wire [5:0] real_one;
wire [5:0] real_two;
wire [5:0] real_negative;
wire [5:0] real_positive;
wire [5:0] imag_one;
wire [5:0] imag_two;
wire [5:0] imag_negative;
wire [5:0] imag_positive;

thp_booth_digits u_real_digits (
    .value    (coefficient[11:0]),
    .one      (real_one),
    .two      (real_two),
    .negative (real_negative),
    .positive (real_positive)
);

thp_booth_digits u_imag_digits (
    .value    (coefficient[23:12]),
    .one      (imag_one),
    .two      (imag_two),
    .negative (imag_negative),
    .positive (imag_positive)
);

// a negated product is built from negated digits
reg [5:0] cr_one;
reg [5:0] cr_two;
reg [5:0] cr_negative;
reg [5:0] ci_one;
reg [5:0] ci_two;
reg [5:0] ci_negative_real;
reg [5:0] ci_negative_imag;

reg [31:0] operand_q;

always @(posedge clk) begin
    operand_q <= operand;
    cr_one <= real_one;
    cr_two <= real_two;
    cr_negative <= negate ? real_positive : real_negative;
    ci_one <= imag_one;
    ci_two <= imag_two;
    ci_negative_real <= negate ? imag_negative : imag_positive;
    ci_negative_imag <= negate ? imag_positive : imag_negative;
end

// first multiply stage: real = cr xr - ci xi, imag = cr xi + ci xr, in carry-save form
wire [31:0] real_sum;
wire [31:0] real_carry;
wire [31:0] imag_sum;
wire [31:0] imag_carry;

thp_product_sum u_real (
    .first_operand   (operand_q[15:0]),
    .first_one       (cr_one),
    .first_two       (cr_two),
    .first_negative  (cr_negative),
    .second_operand  (operand_q[31:16]),
    .second_one      (ci_one),
    .second_two      (ci_two),
    .second_negative (ci_negative_real),
    .sum             (real_sum),
    .carry           (real_carry)
);

thp_product_sum u_imag (
    .first_operand   (operand_q[31:16]),
    .first_one       (cr_one),
    .first_two       (cr_two),
    .first_negative  (cr_negative),
    .second_operand  (operand_q[15:0]),
    .second_one      (ci_one),
    .second_two      (ci_two),
    .second_negative (ci_negative_imag),
    .sum             (imag_sum),
    .carry           (imag_carry)
);

reg [31:0] real_sum_q;
reg [31:0] real_carry_q;
reg [31:0] imag_sum_q;
reg [31:0] imag_carry_q;
reg [63:0] accumulator_q;

always @(posedge clk) begin
    accumulator_q <= accumulator;
    real_sum_q <= real_sum;
    real_carry_q <= real_carry;
    imag_sum_q <= imag_sum;
    imag_carry_q <= imag_carry;
end

// second stage: accumulate
wire [31:0] real_total_sum;
wire [31:0] real_total_carry;
wire [31:0] imag_total_sum;
wire [31:0] imag_total_carry;

thp_csa u_real_total (
    .a     (accumulator_q[31:0]),
    .b     (real_sum_q),
    .c     (real_carry_q),
    .sum   (real_total_sum),
    .carry (real_total_carry)
);

thp_csa u_imag_total (
    .a     (accumulator_q[63:32]),
    .b     (imag_sum_q),
    .c     (imag_carry_q),
    .sum   (imag_total_sum),
    .carry (imag_total_carry)
);

wire [31:0] real_total;
wire [31:0] imag_total;

thp_adder #(
    .WIDTH (32)
) u_real_adder (
    .a   (real_total_sum),
    .b   (real_total_carry),
    .sum (real_total)
);

thp_adder #(
    .WIDTH (32)
) u_imag_adder (
    .a   (imag_total_sum),
    .b   (imag_total_carry),
    .sum (imag_total)
);

reg [63:0] sum_q;

always @(posedge clk) begin
    sum_q <= {imag_total, real_total};
end

assign sum = sum_q;

endmodule
