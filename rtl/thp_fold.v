module thp_fold (
    input  [11:0] value,
    input  [3:0]  exponent,
    input  [1:0]  offset,
    input  [2:0]  step,
    output [15:0] x
);

// width[e-1] marks the fold width e, exponents above 12 fold at 12 and an exponent of 0 selects nothing
wire [11:0] width;
wire [11:0] mask;

genvar e;
generate
    for (e = 1; e <= 12; e = e + 1) begin : decode
        if (e < 12) begin : exact
            assign width[e-1] = (exponent == e);
        end else begin : top
            assign width[e-1] = (exponent >= 4'd12);
        end
        assign mask[e-1] = (exponent >= e);
    end
endgenerate

// the folded sign moves the lattice point down by one
wire [3:0] lattice;
wire [3:0] lattice_below;
wire       sign;

assign lattice = {{2{offset[1]}}, offset} + {step[2], step};
assign lattice_below = {{2{offset[1]}}, offset} + {step[2], step} - 4'd1;
assign sign = |(value & width);

// lattice point shifted up by the width, one bit at a time
wire [15:0] high;
wire [15:0] high_below;

genvar j;
generate
    for (j = 0; j < 16; j = j + 1) begin : shift
        wire [11:0] pick;
        wire [11:0] pick_below;

        for (e = 1; e <= 12; e = e + 1) begin : place
            if (e <= j) begin : used
                assign pick[e-1] = width[e-1] & lattice[(j - e > 3) ? 3 : j - e];
                assign pick_below[e-1] = width[e-1] & lattice_below[(j - e > 3) ? 3 : j - e];
            end else begin : unused
                assign pick[e-1] = 1'b0;
                assign pick_below[e-1] = 1'b0;
            end
        end

        assign high[j] = |pick;
        assign high_below[j] = |pick_below;
    end
endgenerate

assign x = ({4'd0, value & mask}) | (sign ? high_below : high);

endmodule
