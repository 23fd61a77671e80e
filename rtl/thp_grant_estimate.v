module thp_grant_estimate #(
    parameter STRIP = 0
) (
    input  wire [1:0] strip_valid,
    input  wire [1:0] strip_granted,
    input  wire [1:0] count,
    input  wire       popped,
    input  wire       south_first,
    output wire       free_next
);

    // The grant estimate of one strip, from the queue's and both strips' registers. Each strip has its own
    // copy, a unit of its own so that synthesis keeps it apart, placed in the strip beside the grant registers
    // that it feeds.
    wire room = (count != 2'd3);
    wire [1:0] strip_take;

    assign strip_take[0] = strip_valid[0] & room & (~strip_valid[1] | ~south_first);
    assign strip_take[1] = strip_valid[1] & room & (~strip_valid[0] | south_first);

    wire [1:0] count_next = count + {1'b0, |strip_take} - {1'b0, popped};
    wire       room_next = (count_next != 2'd3);
    wire       south_first_next = (strip_take[0] & strip_valid[1]) | (south_first & ~(strip_take[1] & strip_valid[0]));
    wire [1:0] strip_maybe = (strip_valid & ~strip_take) | strip_granted;
    wire [1:0] strip_free_next;

    assign strip_free_next[0] = ~strip_maybe[0] | (room_next & (~strip_maybe[1] | ~south_first_next));
    assign strip_free_next[1] = ~strip_maybe[1] | (room_next & (~strip_maybe[0] | south_first_next));

    assign free_next = strip_free_next[STRIP];

endmodule
