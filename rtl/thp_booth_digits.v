module thp_booth_digits (
    input  [11:0] value,
    output [5:0]  one,
    output [5:0]  two,
    output [5:0]  negative,
    output [5:0]  positive
);

wire [12:0] bits;

assign bits = {value, 1'b0};

genvar i;
generate
    for (i = 0; i < 6; i = i + 1) begin : digit
        wire high;
        wire middle;
        wire low;

        assign high = bits[2 * i + 2];
        assign middle = bits[2 * i + 1];
        assign low = bits[2 * i];
        assign one[i] = middle ^ low;
        assign two[i] = (high & ~middle & ~low) | (~high & middle & low);
        assign negative[i] = high & ~(middle & low);
        assign positive[i] = ~high & (middle | low);
    end
endgenerate

endmodule
