module late_capture (
    input clk,
    input d,
    output q
);
    parameter STAGES = 8;

    wire [STAGES:0] tap;
    reg launch, capture;

    // capture clock taken through fabric luts, so that it lags the launch clock
    assign tap[0] = clk;
    genvar i;
    generate
        for (i = 0; i < STAGES; i = i + 1) begin : delay
            (* keep *) LUT4 #(.INIT(16'haaaa)) buffer (.A(tap[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(tap[i + 1]));
        end
    endgenerate

    always @(posedge clk) launch <= d;
    always @(posedge tap[STAGES]) capture <= launch;

    assign q = capture;
endmodule
