`timescale 1ps/1ps
`default_nettype none

module CLKDIVF #(
    parameter GSR = "DISABLED",
    parameter DIV = "2.0"
) (
    input  wire CLKI,
    input  wire RST,
    input  wire ALIGNWD,
    output wire CDIVX
);

    localparam integer HALF = (DIV == "2.0") ? 1 : (DIV == "4.0") ? 2 : 0;
    localparam [1:0] LAST = HALF[1:0] - 2'd1;

    initial begin
        if (HALF == 0)
            $fatal(1, "CLKDIVF model: DIV %s is not modelled", DIV);
    end

    reg [1:0] phase;
    reg divided;
    reg align_seen;

    initial begin
        phase = 2'd0;
        divided = 1'b0;
        align_seen = 1'b0;
    end

    // a rising ALIGNWD holds the divider for one CLKI cycle, which slips CDIVX by one bit pair
    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            phase <= 2'd0;
            divided <= 1'b0;
            align_seen <= 1'b0;
        end else begin
            align_seen <= ALIGNWD;
            if (ALIGNWD && !align_seen) begin
                phase <= phase;
            end else if (phase == LAST) begin
                phase <= 2'd0;
                divided <= ~divided;
            end else begin
                phase <= phase + 2'd1;
            end
        end
    end

    assign CDIVX = divided;

endmodule

`default_nettype wire
