module thp_adder #(
    parameter WIDTH = 32
) (
    input  [WIDTH-1:0] a,
    input  [WIDTH-1:0] b,
    output [WIDTH-1:0] sum
);

localparam LEVELS = $clog2(WIDTH);

// kogge-stone carry tree
wire [WIDTH-1:0] generate_bits [0:LEVELS];
wire [WIDTH-1:0] propagate_bits [0:LEVELS];

assign generate_bits[0] = a & b;
assign propagate_bits[0] = a ^ b;

genvar level;
genvar bit_index;
generate
    for (level = 0; level < LEVELS; level = level + 1) begin : prefix
        for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : node
            if (bit_index < (1 << level)) begin : pass
                assign generate_bits[level + 1][bit_index] = generate_bits[level][bit_index];
                assign propagate_bits[level + 1][bit_index] = propagate_bits[level][bit_index];
            end else begin : combine
                assign generate_bits[level + 1][bit_index] = generate_bits[level][bit_index] | (propagate_bits[level][bit_index] & generate_bits[level][bit_index - (1 << level)]);
                assign propagate_bits[level + 1][bit_index] = propagate_bits[level][bit_index] & propagate_bits[level][bit_index - (1 << level)];
            end
        end
    end
endgenerate

assign sum = propagate_bits[0] ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};

endmodule
