`default_nettype none

module cdc_pulse (
    input  wire source_clk,
    input  wire source_rst,
    input  wire source_pulse,
    input  wire dest_clk,
    input  wire dest_rst,
    output wire dest_pulse
);

    // the toggle is never reset, so a reset of one side alone cannot send a
    // false pulse, and pulses sent while either side is in reset are lost
    reg source_toggle;
    initial source_toggle = 1'b0;

    always @(posedge source_clk)
        if (source_pulse && !source_rst)
            source_toggle <= !source_toggle;

    wire dest_toggle;

    cdc_sync #(.WIDTH(1)) toggle_sync (
        .clk (dest_clk),
        .rst (1'b0),
        .d   (source_toggle),
        .q   (dest_toggle)
    );

    reg dest_last;
    initial dest_last = 1'b0;

    always @(posedge dest_clk)
        dest_last <= dest_toggle;

    assign dest_pulse = !dest_rst && (dest_toggle != dest_last);

endmodule

`default_nettype wire
