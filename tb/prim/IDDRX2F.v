`timescale 1ps/1ps
`default_nettype none

module IDDRX2F #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  Q0,
    output reg  Q1,
    output reg  Q2,
    output reg  Q3
);

    // D is judged at edge + HOLD_PS, and a change inside the setup and hold
    // window gives a random bit, so the delay sweep sees a real eye edge.
    localparam integer SETUP_PS = 60;
    localparam integer HOLD_PS = 60;

    time last_change;
    reg [3:0] shift;
    reg [3:0] word;
    reg sample;

    initial begin
        last_change = 0;
        shift = 4'd0;
        word = 4'd0;
        {Q3, Q2, Q1, Q0} = 4'd0;
    end

    // edge events, because Verilator takes a plain @(D) block as combinational
    always @(posedge D or negedge D)
        last_change = $time;

    // the word is handed over after the falling ECLK edge, half a bit before
    // the rising SCLK edge, to keep the two clocks free of a race
    always @(ECLK) begin
        #(HOLD_PS);
        if (last_change + SETUP_PS + HOLD_PS > $time)
            sample = $random;
        else
            sample = D;
        shift = {sample, shift[3:1]};
        if (!ECLK)
            word = shift;
    end

    always @(posedge SCLK or posedge RST) begin
        if (RST)
            {Q3, Q2, Q1, Q0} <= 4'd0;
        else
            {Q3, Q2, Q1, Q0} <= word;
    end

endmodule

`default_nettype wire
