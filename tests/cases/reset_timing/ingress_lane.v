module ingress_lane (
    input  clk_pin,
    input  data_pin,
    output reg [3:0] bits
);
    wire eclk;
    wire sclk;
    wire [3:0] word;

    ECLKSYNCB eclk_sync (.ECLKI(clk_pin), .STOP(1'b0), .ECLKO(eclk));

    CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(sclk));

    IDDRX2F gearbox (
        .D(data_pin), .SCLK(sclk), .ECLK(eclk), .RST(1'b0), .ALIGNWD(1'b0),
        .Q0(word[0]), .Q1(word[1]), .Q2(word[2]), .Q3(word[3])
    );

    always @(posedge sclk) bits <= word;
endmodule
