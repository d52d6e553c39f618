`default_nettype none

module ing_link #(
    parameter integer WAIT_CYCLES = 4096,
    parameter integer DWELL_CYCLES = 256,
    parameter integer TIMEOUT_CYCLES = 150000
) (
    input  wire        rx_clk_pin,
    input  wire [7:0]  rx_data_pin,
    output wire        rx_status_pin,

    input  wire        core_clk,
    input  wire        core_rst,
    input  wire        rx_rst_request,
    input  wire        retrain_request,

    output wire        batch_valid,
    input  wire        batch_ready,
    output wire [1:0]  batch_kind,
    output wire [63:0] batch_data,
    output wire [3:0]  batch_count,
    input  wire [15:0] batch_limit,
    input  wire [15:0] next_batch,

    output wire        link_up,
    output wire [15:0] retrain_count,
    output wire [15:0] error_count,
    output wire        clock_lost,

    output wire        train_valid,
    output wire [7:0]  train_count,
    output wire [55:0] train_taps,
    output wire [63:0] train_eyes,
    output wire [31:0] train_offsets
);

    wire rx_eclk;
    wire rx_clk;
    wire eclk_stop;
    wire divider_reset;
    wire [7:0] delay_loadn;
    wire [7:0] delay_move;
    wire [31:0] lane_bits;

    // nextpnr-ecp5 picks both sites itself from the gearboxes' bank and
    // overrides these attributes, so a placed netlist is checked against them
    // (check_pins.py --netlist)
    (* BEL = "X0/Y46/ECLKSYNC0_BK7" *)
    ECLKSYNCB eclk_sync (
        .ECLKI (rx_clk_pin),
        .STOP  (eclk_stop),
        .ECLKO (rx_eclk)
    );

    (* BEL = "X0/Y46/CLKDIV0" *)
    CLKDIVF #(
        .DIV ("2.0")
    ) divider (
        .CLKI    (rx_eclk),
        .RST     (divider_reset),
        .ALIGNWD (1'b0),
        .CDIVX   (rx_clk)
    );

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : pair
            wire delayed;

            DELAYF #(
                .DEL_MODE  ("USER_DEFINED"),
                .DEL_VALUE (0)
            ) delay (
                .A         (rx_data_pin[lane]),
                .LOADN     (delay_loadn[lane]),
                .MOVE      (delay_move[lane]),
                .DIRECTION (1'b0),
                .Z         (delayed),
                .CFLAG     ()
            );

            IDDRX2F gearbox (
                .D       (delayed),
                .SCLK    (rx_clk),
                .ECLK    (rx_eclk),
                .RST     (divider_reset),
                .ALIGNWD (1'b0),
                .Q0      (lane_bits[4 * lane]),
                .Q1      (lane_bits[4 * lane + 1]),
                .Q2      (lane_bits[4 * lane + 2]),
                .Q3      (lane_bits[4 * lane + 3])
            );
        end
    endgenerate

    ing_core #(
        .WAIT_CYCLES    (WAIT_CYCLES),
        .DWELL_CYCLES   (DWELL_CYCLES),
        .TIMEOUT_CYCLES (TIMEOUT_CYCLES)
    ) core (
        .rx_clk          (rx_clk),
        .lane_bits       (lane_bits),
        .delay_loadn     (delay_loadn),
        .delay_move      (delay_move),
        .eclk_stop       (eclk_stop),
        .divider_reset   (divider_reset),
        .rx_status_pin   (rx_status_pin),
        .core_clk        (core_clk),
        .core_rst        (core_rst),
        .rx_rst_request  (rx_rst_request),
        .retrain_request (retrain_request),
        .batch_valid     (batch_valid),
        .batch_ready     (batch_ready),
        .batch_kind      (batch_kind),
        .batch_data      (batch_data),
        .batch_count     (batch_count),
        .batch_limit     (batch_limit),
        .next_batch      (next_batch),
        .link_up         (link_up),
        .retrain_count   (retrain_count),
        .error_count     (error_count),
        .clock_lost      (clock_lost),
        .train_valid     (train_valid),
        .train_count     (train_count),
        .train_taps      (train_taps),
        .train_eyes      (train_eyes),
        .train_offsets   (train_offsets)
    );

endmodule

`default_nettype wire
