module thp_sync #(
    parameter WIDTH       = 1,
    parameter STAGES      = 3,
    parameter RESET_VALUE = 0
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    // a reset synchronizer ties rst_n high and takes the raw reset pin on d
    reg [WIDTH*STAGES-1:0] chain;

    always @(posedge clk) begin
        if (!rst_n) begin
            chain <= {STAGES{RESET_VALUE[WIDTH-1:0]}};
        end else begin
            chain <= {chain[WIDTH*(STAGES-1)-1:0], d};
        end
    end

    assign q = chain[WIDTH*STAGES-1:WIDTH*(STAGES-1)];

endmodule
