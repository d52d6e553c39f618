`default_nettype none

module egr_link #(
    parameter integer TIMER_CYCLES = 7500,
    parameter integer RETRAIN_CYCLES = 150000,
    parameter integer REPLAY_LIMIT = 8
) (
    input  wire        tx_eclk,
    output wire        tx_clk_pin,
    output wire [9:0]  tx_data_pin,
    input  wire        tx_status_pin,

    input  wire        core_clk,
    input  wire        core_rst,
    input  wire        tx_rst_request,
    input  wire        retrain_request,

    input  wire        line_valid,
    output wire        line_ready,
    input  wire [63:0] line_data,
    input  wire        line_first,
    input  wire        line_last,

    input  wire        message_valid,
    output wire        message_ready,
    input  wire [63:0] message_data,
    input  wire        message_last,

    output wire        event_valid,
    output wire [1:0]  event_kind,
    output wire [1:0]  event_slot,
    output wire        link_up,
    output wire [15:0] replay_count,
    output wire [15:0] retrain_count
);

    wire eclk;
    wire tx_clk;
    wire eclk_stop;
    wire divider_reset;
    wire [39:0] link_word;

    // nextpnr-ecp5 picks both sites itself from the gearboxes' bank and
    // overrides these attributes, so a placed netlist is checked against them
    // (check_pins.py --netlist)
    (* BEL = "X126/Y46/ECLKSYNC0_BK2" *)
    ECLKSYNCB eclk_sync (
        .ECLKI (tx_eclk),
        .STOP  (eclk_stop),
        .ECLKO (eclk)
    );

    (* BEL = "X126/Y46/CLKDIV0" *)
    CLKDIVF #(
        .DIV ("2.0")
    ) divider (
        .CLKI    (eclk),
        .RST     (divider_reset),
        .ALIGNWD (1'b0),
        .CDIVX   (tx_clk)
    );

    egr_core #(
        .TIMER_CYCLES   (TIMER_CYCLES),
        .RETRAIN_CYCLES (RETRAIN_CYCLES),
        .REPLAY_LIMIT   (REPLAY_LIMIT)
    ) core (
        .tx_clk          (tx_clk),
        .eclk_stop       (eclk_stop),
        .divider_reset   (divider_reset),
        .link_word       (link_word),
        .tx_status_pin   (tx_status_pin),
        .core_clk        (core_clk),
        .core_rst        (core_rst),
        .tx_rst_request  (tx_rst_request),
        .retrain_request (retrain_request),
        .line_valid      (line_valid),
        .line_ready      (line_ready),
        .line_data       (line_data),
        .line_first      (line_first),
        .line_last       (line_last),
        .message_valid   (message_valid),
        .message_ready   (message_ready),
        .message_data    (message_data),
        .message_last    (message_last),
        .event_valid     (event_valid),
        .event_kind      (event_kind),
        .event_slot      (event_slot),
        .link_up         (link_up),
        .replay_count    (replay_count),
        .retrain_count   (retrain_count)
    );

    // output gearboxes, lane j sends bits 4j to 4j + 3, earliest first
    genvar lane;
    generate
        for (lane = 0; lane < 10; lane = lane + 1) begin : pair
            ODDRX2F gearbox (
                .D0   (link_word[4 * lane]),
                .D1   (link_word[4 * lane + 1]),
                .D2   (link_word[4 * lane + 2]),
                .D3   (link_word[4 * lane + 3]),
                .SCLK (tx_clk),
                .ECLK (eclk),
                .RST  (divider_reset),
                .Q    (tx_data_pin[lane])
            );
        end
    endgenerate

    ODDRX2F clock_gearbox (
        .D0   (1'b0),
        .D1   (1'b1),
        .D2   (1'b0),
        .D3   (1'b1),
        .SCLK (tx_clk),
        .ECLK (eclk),
        .RST  (divider_reset),
        .Q    (tx_clk_pin)
    );

endmodule

`default_nettype wire
