`default_nettype none

module ODDRX1F (
    input  wire D0,
    input  wire D1,
    input  wire SCLK,
    input  wire RST,
    output wire Q
);

    reg first_half;
    reg second_half;

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            first_half  <= 1'b0;
            second_half <= 1'b0;
        end else begin
            first_half  <= D0;
            second_half <= D1;
        end

    assign Q = SCLK ? first_half : second_half;

endmodule

`default_nettype wire
