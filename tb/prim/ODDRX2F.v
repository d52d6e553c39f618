`timescale 1ps/1ps
`default_nettype none

module ODDRX2F (
    input  wire D0,
    input  wire D1,
    input  wire D2,
    input  wire D3,
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    output wire Q
);

    reg [3:0] captured;
    reg [3:0] serial;
    reg sclk_seen;
    reg late_half;
    reg rise_bit;
    reg fall_bit;

    initial begin
        captured = 4'd0;
        serial = 4'd0;
        sclk_seen = 1'b0;
        late_half = 1'b0;
        rise_bit = 1'b0;
        fall_bit = 1'b0;
    end

    always @(posedge SCLK or posedge RST)
        if (RST)
            captured <= 4'd0;
        else
            captured <= {D3, D2, D1, D0};

    // SCLK is still low just before the ECLK edge on which it rises
    always @(negedge ECLK)
        sclk_seen <= SCLK;

    always @(posedge ECLK or posedge RST)
        if (RST) begin
            serial <= 4'd0;
            late_half <= 1'b0;
            rise_bit <= 1'b0;
        end else if (!sclk_seen) begin
            serial <= captured;
            late_half <= 1'b0;
            rise_bit <= captured[0];
        end else begin
            late_half <= 1'b1;
            rise_bit <= serial[2];
        end

    always @(negedge ECLK or posedge RST)
        if (RST)
            fall_bit <= 1'b0;
        else
            fall_bit <= late_half ? serial[3] : serial[1];

    assign Q = ECLK ? rise_bit : fall_bit;

endmodule

`default_nettype wire
