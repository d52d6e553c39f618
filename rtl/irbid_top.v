`default_nettype none

module irbid_top #(
    parameter integer ING_WAIT_CYCLES = 4096,
    parameter integer ING_DWELL_CYCLES = 256,
    parameter integer ING_TIMEOUT_CYCLES = 150000,
    parameter integer EGR_TIMER_CYCLES = 7500,
    parameter integer EGR_RETRAIN_CYCLES = 150000,
    parameter integer SDR_INIT_CYCLES = 25100
) (
    input  wire        ref_clk,
    input  wire        rst_n,

    input  wire        spi_sclk,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        irq_n,
    output wire [3:0]  led,

    input  wire        rx_clk,
    input  wire [7:0]  rx_data,
    output wire        rx_status,

    output wire        tx_clk,
    output wire [9:0]  tx_data,
    input  wire        tx_status,

    output wire        sdram0_clk,
    output wire        sdram0_cs_n,
    output wire        sdram0_ras_n,
    output wire        sdram0_cas_n,
    output wire        sdram0_we_n,
    output wire [1:0]  sdram0_ba,
    output wire [12:0] sdram0_a,
    inout  wire [31:0] sdram0_dq,

    output wire        sdram1_clk,
    output wire        sdram1_cs_n,
    output wire        sdram1_ras_n,
    output wire        sdram1_cas_n,
    output wire        sdram1_we_n,
    output wire [1:0]  sdram1_ba,
    output wire [12:0] sdram1_a,
    inout  wire [31:0] sdram1_dq,

    output wire        sdram2_clk,
    output wire        sdram2_cs_n,
    output wire        sdram2_ras_n,
    output wire        sdram2_cas_n,
    output wire        sdram2_we_n,
    output wire [1:0]  sdram2_ba,
    output wire [12:0] sdram2_a,
    inout  wire [31:0] sdram2_dq,

    output wire        sdram3_clk,
    output wire        sdram3_cs_n,
    output wire        sdram3_ras_n,
    output wire        sdram3_cas_n,
    output wire        sdram3_we_n,
    output wire [1:0]  sdram3_ba,
    output wire [12:0] sdram3_a,
    inout  wire [31:0] sdram3_dq
);

    // clocks and resets
    wire core_clk;
    wire sdram_clk;
    wire sdram_capture_clk;
    wire tx_eclk;
    wire power_on_rst;
    wire board_rst;
    wire core_rst;
    wire sdram_rst;
    wire sdram_rst_set;
    wire sdram_rst_early;
    wire tx_pll_locked;
    wire tx_pll_lost;
    wire core_rst_request;
    wire sdram_rst_request;
    wire rx_rst_request;
    wire tx_rst_request;

    clk_reset clocks (
        .ref_clk(ref_clk), .rst_n_pin(rst_n),
        .core_clk(core_clk), .sdram_clk(sdram_clk), .sdram_capture_clk(sdram_capture_clk), .tx_eclk(tx_eclk),
        .core_rst_request(core_rst_request), .sdram_rst_request(sdram_rst_request),
        .power_on_rst(power_on_rst), .board_rst(board_rst), .core_rst(core_rst), .sdram_rst(sdram_rst),
        .sdram_rst_set(sdram_rst_set), .sdram_rst_early(sdram_rst_early), .tx_pll_locked(tx_pll_locked)
    );

    // ingress link
    wire        batch_valid;
    wire        batch_ready;
    wire [1:0]  batch_kind;
    wire [63:0] batch_data;
    wire [3:0]  batch_count;
    wire [15:0] batch_limit;
    wire [15:0] next_batch;
    wire        ing_link_up;
    wire [15:0] ing_retrain_count;
    wire [15:0] ing_error_count;
    wire        ing_clock_lost;
    wire        ing_retrain_request;
    wire        train_valid;
    wire [7:0]  train_count;
    wire [55:0] train_taps;
    wire [63:0] train_eyes;
    wire [31:0] train_offsets;

    ing_link #(
        .WAIT_CYCLES(ING_WAIT_CYCLES), .DWELL_CYCLES(ING_DWELL_CYCLES), .TIMEOUT_CYCLES(ING_TIMEOUT_CYCLES)
    ) ingress (
        .rx_clk_pin(rx_clk), .rx_data_pin(rx_data), .rx_status_pin(rx_status),
        .core_clk(core_clk), .core_rst(core_rst), .rx_rst_request(rx_rst_request | board_rst),
        .retrain_request(ing_retrain_request),
        .batch_valid(batch_valid), .batch_ready(batch_ready), .batch_kind(batch_kind),
        .batch_data(batch_data), .batch_count(batch_count),
        .batch_limit(batch_limit), .next_batch(next_batch),
        .link_up(ing_link_up), .retrain_count(ing_retrain_count), .error_count(ing_error_count),
        .clock_lost(ing_clock_lost),
        .train_valid(train_valid), .train_count(train_count), .train_taps(train_taps),
        .train_eyes(train_eyes), .train_offsets(train_offsets)
    );

    // egress link
    wire        line_valid;
    wire        line_ready;
    wire [63:0] line_data;
    wire        line_first;
    wire        line_last;
    wire        message_valid;
    wire        message_ready;
    wire [63:0] message_data;
    wire        message_last;
    wire        event_valid;
    wire [1:0]  event_kind;
    wire [1:0]  event_slot;
    wire        egr_link_up;
    wire [15:0] egr_replay_count;
    wire [15:0] egr_retrain_count;
    wire        egr_retrain_request;

    egr_link #(
        .TIMER_CYCLES(EGR_TIMER_CYCLES), .RETRAIN_CYCLES(EGR_RETRAIN_CYCLES)
    ) egress (
        .tx_eclk(tx_eclk), .tx_clk_pin(tx_clk), .tx_data_pin(tx_data), .tx_status_pin(tx_status),
        .core_clk(core_clk), .core_rst(core_rst), .tx_rst_request(tx_rst_request | board_rst | tx_pll_lost),
        .retrain_request(egr_retrain_request),
        .line_valid(line_valid), .line_ready(line_ready), .line_data(line_data),
        .line_first(line_first), .line_last(line_last),
        .message_valid(message_valid), .message_ready(message_ready), .message_data(message_data),
        .message_last(message_last),
        .event_valid(event_valid), .event_kind(event_kind), .event_slot(event_slot),
        .link_up(egr_link_up), .replay_count(egr_replay_count), .retrain_count(egr_retrain_count)
    );

    // sdram staging
    wire        stage_write_valid;
    wire        stage_write_ready;
    wire [63:0] stage_write_data;
    wire [1:0]  stage_write_slot;
    wire        stage_write_first;
    wire        stage_write_last;
    wire        stage_write_idle;
    wire        stage_read_start;
    wire [1:0]  stage_read_slot;
    wire [25:0] stage_read_length;
    wire        stage_read_valid;
    wire        stage_read_ready;
    wire [63:0] stage_read_data;
    wire        stage_read_last;

    wire [31:0] sdram0_dq_out;
    wire        sdram0_dq_oe;
    assign sdram0_dq = sdram0_dq_oe ? sdram0_dq_out : 32'bz;

    wire [31:0] sdram1_dq_out;
    wire        sdram1_dq_oe;
    assign sdram1_dq = sdram1_dq_oe ? sdram1_dq_out : 32'bz;

    wire [31:0] sdram2_dq_out;
    wire        sdram2_dq_oe;
    assign sdram2_dq = sdram2_dq_oe ? sdram2_dq_out : 32'bz;

    wire [31:0] sdram3_dq_out;
    wire        sdram3_dq_oe;
    assign sdram3_dq = sdram3_dq_oe ? sdram3_dq_out : 32'bz;

    sdr_stage #(
        .INIT_CYCLES(SDR_INIT_CYCLES)
    ) staging (
        .core_clk(core_clk), .core_rst(core_rst), .sdram_clk(sdram_clk), .sdram_rst(sdram_rst),
        .sdram_rst_set(sdram_rst_set), .sdram_rst_early(sdram_rst_early), .sdram_capture_clk(sdram_capture_clk),
        .write_valid(stage_write_valid), .write_ready(stage_write_ready), .write_data(stage_write_data),
        .write_slot(stage_write_slot), .write_first(stage_write_first), .write_last(stage_write_last),
        .write_idle(stage_write_idle),
        .read_start(stage_read_start), .read_slot(stage_read_slot), .read_length(stage_read_length),
        .read_valid(stage_read_valid), .read_ready(stage_read_ready), .read_data(stage_read_data),
        .read_last(stage_read_last),
        .sdram0_clk(sdram0_clk), .sdram0_cs_n(sdram0_cs_n), .sdram0_ras_n(sdram0_ras_n),
        .sdram0_cas_n(sdram0_cas_n), .sdram0_we_n(sdram0_we_n), .sdram0_ba(sdram0_ba), .sdram0_a(sdram0_a),
        .sdram0_dq_out(sdram0_dq_out), .sdram0_dq_oe(sdram0_dq_oe), .sdram0_dq_in(sdram0_dq),
        .sdram1_clk(sdram1_clk), .sdram1_cs_n(sdram1_cs_n), .sdram1_ras_n(sdram1_ras_n),
        .sdram1_cas_n(sdram1_cas_n), .sdram1_we_n(sdram1_we_n), .sdram1_ba(sdram1_ba), .sdram1_a(sdram1_a),
        .sdram1_dq_out(sdram1_dq_out), .sdram1_dq_oe(sdram1_dq_oe), .sdram1_dq_in(sdram1_dq),
        .sdram2_clk(sdram2_clk), .sdram2_cs_n(sdram2_cs_n), .sdram2_ras_n(sdram2_ras_n),
        .sdram2_cas_n(sdram2_cas_n), .sdram2_we_n(sdram2_we_n), .sdram2_ba(sdram2_ba), .sdram2_a(sdram2_a),
        .sdram2_dq_out(sdram2_dq_out), .sdram2_dq_oe(sdram2_dq_oe), .sdram2_dq_in(sdram2_dq),
        .sdram3_clk(sdram3_clk), .sdram3_cs_n(sdram3_cs_n), .sdram3_ras_n(sdram3_ras_n),
        .sdram3_cas_n(sdram3_cas_n), .sdram3_we_n(sdram3_we_n), .sdram3_ba(sdram3_ba), .sdram3_a(sdram3_a),
        .sdram3_dq_out(sdram3_dq_out), .sdram3_dq_oe(sdram3_dq_oe), .sdram3_dq_in(sdram3_dq)
    );

    // pll losses, seen in the core domain. clk_reset brings out no lock of the sdram pll, so the sdram domain
    // reset stands in for it. that reset also follows a requested one, which the manager has already acted on.
    wire sdram_pll_lost;

    cdc_sync #(.WIDTH(2)) pll_watch (
        .clk(core_clk), .rst(1'b0), .d({sdram_rst, ~tx_pll_locked}), .q({sdram_pll_lost, tx_pll_lost})
    );

    // core
    core_top core (
        .clk(core_clk), .rst(core_rst), .power_on_rst(power_on_rst), .board_rst(board_rst),
        .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
        .irq_n(irq_n), .led(led),
        .batch_valid(batch_valid), .batch_ready(batch_ready), .batch_kind(batch_kind),
        .batch_data(batch_data), .batch_count(batch_count),
        .batch_limit(batch_limit), .next_batch(next_batch),
        .ing_link_up(ing_link_up), .ing_clock_lost(ing_clock_lost),
        .ing_retrain_count(ing_retrain_count), .ing_error_count(ing_error_count),
        .ing_retrain_request(ing_retrain_request), .rx_rst_request(rx_rst_request),
        .train_valid(train_valid), .train_count(train_count), .train_taps(train_taps),
        .train_eyes(train_eyes), .train_offsets(train_offsets),
        .stage_write_valid(stage_write_valid), .stage_write_ready(stage_write_ready),
        .stage_write_data(stage_write_data), .stage_write_slot(stage_write_slot),
        .stage_write_first(stage_write_first), .stage_write_last(stage_write_last),
        .stage_write_idle(stage_write_idle),
        .stage_read_start(stage_read_start), .stage_read_slot(stage_read_slot),
        .stage_read_length(stage_read_length),
        .stage_read_valid(stage_read_valid), .stage_read_ready(stage_read_ready),
        .stage_read_data(stage_read_data), .stage_read_last(stage_read_last),
        .sdram_rst_request(sdram_rst_request),
        .line_valid(line_valid), .line_ready(line_ready), .line_data(line_data),
        .line_first(line_first), .line_last(line_last),
        .message_valid(message_valid), .message_ready(message_ready), .message_data(message_data),
        .message_last(message_last),
        .event_valid(event_valid), .event_kind(event_kind), .event_slot(event_slot),
        .egr_link_up(egr_link_up), .egr_replay_count(egr_replay_count), .egr_retrain_count(egr_retrain_count),
        .egr_retrain_request(egr_retrain_request), .tx_rst_request(tx_rst_request),
        .tx_pll_lost(tx_pll_lost), .sdram_pll_lost(sdram_pll_lost),
        .core_rst_request(core_rst_request)
    );

endmodule

`default_nettype wire
