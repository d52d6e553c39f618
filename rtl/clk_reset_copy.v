`default_nettype none

// A domain reset reaches the far side of the die late, so units take their own copy of the
// last synchronizer stage, set by the same source and loaded from the stage before. Where only
// the last stage is at hand it is both set and early, and the copy is released a clock later.
// The copy is kept as its own module because synthesis would otherwise merge identical flops.
(* keep_hierarchy *)
module clk_reset_copy (
    input  wire clk,
    input  wire set,
    input  wire early,
    output reg  rst
);

    initial rst = 1'b1;

    always @(posedge clk or posedge set)
        if (set)
            rst <= 1'b1;
        else
            rst <= early;

endmodule

`default_nettype wire
