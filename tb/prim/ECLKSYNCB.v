`timescale 1ps/1ps
`default_nettype none

module ECLKSYNCB (
    input  wire ECLKI,
    input  wire STOP,
    output wire ECLKO
);

    // stop is taken on the falling edge so the output never gives a runt pulse
    reg stopped;

    initial stopped = 1'b0;

    always @(negedge ECLKI)
        stopped <= STOP;

    assign ECLKO = ECLKI & ~stopped;

endmodule

`default_nettype wire
