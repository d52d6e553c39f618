module register_pair (
    input clk,
    input d,
    output q
);
    reg launch, capture;

    always @(posedge clk) launch <= d;
    always @(posedge clk) capture <= launch;

    assign q = capture;
endmodule
