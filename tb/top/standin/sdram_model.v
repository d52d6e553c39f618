`timescale 1ps/1ps
`default_nettype none

// no memory, the bus is never driven
module sdram_model (
    input  wire        clk,
    input  wire        cs_n,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire [1:0]  ba,
    input  wire [12:0] a,
    inout  wire [31:0] dq
);

    assign dq = 32'bz;

endmodule

`default_nettype wire
