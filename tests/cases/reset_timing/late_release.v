module late_release (
    input  ref_clk,
    input  rst_n,
    input  rx_clk,
    input  rx_data,
    output q
);
    parameter STAGES = 40;

    reg [1:0] sync = 2'b11;
    always @(posedge ref_clk or negedge rst_n)
        if (!rst_n)
            sync <= 2'b11;
        else
            sync <= {sync[0], 1'b0};

    // release taken through fabric luts, so that it reaches the register after the next edge
    wire [STAGES:0] tap;
    assign tap[0] = sync[1];
    genvar i;
    generate
        for (i = 0; i < STAGES; i = i + 1) begin : delay
            (* keep *) LUT4 #(.INIT(16'haaaa)) buffer (.A(tap[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(tap[i + 1]));
        end
    endgenerate

    reg [3:0] count;
    always @(posedge ref_clk or posedge tap[STAGES])
        if (tap[STAGES])
            count <= 4'd0;
        else
            count <= count + 4'd1;

    wire [3:0] bits;
    ingress_lane lane (.clk_pin(rx_clk), .data_pin(rx_data), .bits(bits));

    assign q = ^{count, bits};
endmodule
