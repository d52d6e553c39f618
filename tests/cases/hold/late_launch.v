module late_launch (
    input clk,
    input d,
    output q
);
    parameter STAGES = 8;

    wire [STAGES:0] tap;
    reg launch, capture;

    // launch clock taken through fabric luts, the mirror of late_capture
    assign tap[0] = clk;
    genvar i;
    generate
        for (i = 0; i < STAGES; i = i + 1) begin : delay
            (* keep *) LUT4 #(.INIT(16'haaaa)) buffer (.A(tap[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(tap[i + 1]));
        end
    endgenerate

    always @(posedge tap[STAGES]) launch <= d;
    always @(posedge clk) capture <= launch;

    assign q = capture;
endmodule
