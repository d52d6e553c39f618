module reset_pair (
    input  ref_clk,
    input  rst_n,
    input  rx_clk,
    input  rx_data,
    output q
);
    reg [1:0] sync = 2'b11;
    always @(posedge ref_clk or negedge rst_n)
        if (!rst_n)
            sync <= 2'b11;
        else
            sync <= {sync[0], 1'b0};

    reg [3:0] count;
    always @(posedge ref_clk or posedge sync[1])
        if (sync[1])
            count <= 4'd0;
        else
            count <= count + 4'd1;

    wire [3:0] bits;
    ingress_lane lane (.clk_pin(rx_clk), .data_pin(rx_data), .bits(bits));

    assign q = ^{count, bits};
endmodule
