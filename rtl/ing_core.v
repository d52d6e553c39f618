`default_nettype none

module ing_core #(
    parameter integer WAIT_CYCLES = 4096,
    parameter integer DWELL_CYCLES = 256,
    parameter integer TIMEOUT_CYCLES = 150000
) (
    input  wire        rx_clk,
    input  wire [31:0] lane_bits,
    output wire [7:0]  delay_loadn,
    output wire [7:0]  delay_move,
    output wire        eclk_stop,
    output wire        divider_reset,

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
    output reg  [15:0] retrain_count,
    output reg  [15:0] error_count,
    output wire        clock_lost,

    output reg         train_valid,
    output reg  [7:0]  train_count,
    output reg  [55:0] train_taps,
    output reg  [63:0] train_eyes,
    output reg  [31:0] train_offsets
);

    localparam [3:0] CAUSE_CLOCK_LOST = 4'd5;
    localparam [3:0] CAUSE_REQUEST = 4'd6;
    localparam [15:0] FRAME_PLACES = 16'd24;

    // Reset sequence on core_clk. The divider and gearboxes leave reset while the
    // edge clock is still stopped, and the edge clock restarts four clocks later,
    // so they all start on the same edge. The rx domain is then held until the
    // core has seen it in reset, and the read side stays blocked until the core
    // has seen it leave reset.
    localparam [2:0] SEQ_STOP = 3'd0;
    localparam [2:0] SEQ_DIVIDE = 3'd1;
    localparam [2:0] SEQ_SETTLE = 3'd2;
    localparam [2:0] SEQ_START = 3'd3;
    localparam [2:0] SEQ_HOLD = 3'd4;
    localparam [2:0] SEQ_RELEASE = 3'd5;
    localparam [2:0] SEQ_RUN = 3'd6;

    reg [2:0] sequence_state;
    reg [1:0] sequence_count;
    reg hold_rx;
    reg read_block;
    reg stop_q;
    reg divider_reset_q;
    wire rx_in_reset_core;

    always @(posedge core_clk) begin
        sequence_count <= sequence_count + 2'd1;
        case (sequence_state)
            SEQ_STOP:
                if (&sequence_count)
                    sequence_state <= SEQ_DIVIDE;
            SEQ_DIVIDE:
                if (&sequence_count)
                    sequence_state <= SEQ_SETTLE;
            SEQ_SETTLE:
                if (&sequence_count)
                    sequence_state <= SEQ_START;
            SEQ_START:
                if (&sequence_count)
                    sequence_state <= SEQ_HOLD;
            SEQ_HOLD:
                if (rx_in_reset_core)
                    sequence_state <= SEQ_RELEASE;
            SEQ_RELEASE:
                if (!rx_in_reset_core)
                    sequence_state <= SEQ_RUN;
            default:
                sequence_state <= SEQ_RUN;
        endcase
        if (core_rst || rx_rst_request) begin
            sequence_state <= SEQ_STOP;
            sequence_count <= 2'd0;
        end
    end

    always @(posedge core_clk) begin
        hold_rx <= core_rst || rx_rst_request || sequence_state <= SEQ_HOLD;
        stop_q <= core_rst || rx_rst_request || sequence_state <= SEQ_SETTLE;
        divider_reset_q <= sequence_state == SEQ_DIVIDE;
    end

    // The read side is blocked at once by either reset, so the batch port and
    // link_up, which take it as an asynchronous reset, drop on the clock that
    // the reset or request rises.
    wire read_block_source = core_rst || rx_rst_request;
    always @(posedge core_clk or posedge read_block_source)
        if (read_block_source)
            read_block <= 1'b1;
        else
            read_block <= read_block_source || sequence_state != SEQ_RUN;

    assign eclk_stop = stop_q;
    assign divider_reset = divider_reset_q;

    // rx reset, asserted at once and released on rx_clk
    wire rx_reset_source = core_rst || hold_rx;
    reg [1:0] rx_reset_chain;
    always @(posedge rx_clk or posedge rx_reset_source) begin
        if (rx_reset_source)
            rx_reset_chain <= 2'b11;
        else
            rx_reset_chain <= {rx_reset_chain[0], 1'b0};
    end
    wire rx_rst = rx_reset_chain[1];

    cdc_sync #(.WIDTH(1)) rx_reset_sync (
        .clk (core_clk),
        .rst (1'b0),
        .d   (rx_rst),
        .q   (rx_in_reset_core)
    );

    // clock activity, a counter bit that changes every 8 rx clocks
    reg [3:0] activity;
    initial activity = 4'd0;
    always @(posedge rx_clk)
        activity <= activity + 4'd1;

    wire activity_core;
    cdc_sync #(.WIDTH(1)) activity_sync (
        .clk (core_clk),
        .rst (1'b0),
        .d   (activity[3]),
        .q   (activity_core)
    );

    reg activity_last;
    reg [5:0] quiet;
    reg lost;
    wire lost_ack_core;
    always @(posedge core_clk) begin
        activity_last <= activity_core;
        if (activity_core != activity_last)
            quiet <= 6'd0;
        else if (quiet != 6'd63)
            quiet <= quiet + 6'd1;

        if (lost_ack_core)
            lost <= 1'b0;
        else if (quiet == 6'd63)
            lost <= 1'b1;

        if (core_rst) begin
            quiet <= 6'd0;
            lost <= 1'b0;
        end
    end
    assign clock_lost = lost;

    // rx side of the loss handshake
    wire lost_rx;
    reg lost_ack;
    cdc_sync #(.WIDTH(1)) lost_sync (
        .clk (rx_clk),
        .rst (rx_rst),
        .d   (lost),
        .q   (lost_rx)
    );
    cdc_sync #(.WIDTH(1)) lost_ack_sync (
        .clk (core_clk),
        .rst (core_rst),
        .d   (lost_ack),
        .q   (lost_ack_core)
    );

    wire retrain_rx;
    cdc_pulse retrain_pulse (
        .source_clk   (core_clk),
        .source_rst   (core_rst),
        .source_pulse (retrain_request),
        .dest_clk     (rx_clk),
        .dest_rst     (rx_rst),
        .dest_pulse   (retrain_rx)
    );

    reg external_retrain;
    reg [3:0] external_cause;
    always @(posedge rx_clk) begin
        external_retrain <= 1'b0;
        if (lost_rx && !lost_ack) begin
            lost_ack <= 1'b1;
            external_retrain <= 1'b1;
            external_cause <= CAUSE_CLOCK_LOST;
        end else if (!lost_rx) begin
            lost_ack <= 1'b0;
            if (retrain_rx) begin
                external_retrain <= 1'b1;
                external_cause <= CAUSE_REQUEST;
            end
        end
        if (rx_rst) begin
            lost_ack <= 1'b0;
            external_retrain <= 1'b0;
        end
    end

    // batch number after an rx reset comes from the core, which holds it still
    wire [15:0] next_batch_rx;
    cdc_sync #(.WIDTH(16)) next_batch_sync (
        .clk (rx_clk),
        .rst (1'b0),
        .d   (next_batch),
        .q   (next_batch_rx)
    );

    reg [3:0] load_delay;
    reg load_number;
    always @(posedge rx_clk) begin
        if (rx_rst)
            load_delay <= 4'd0;
        else if (load_delay != 4'd15)
            load_delay <= load_delay + 4'd1;
        load_number <= load_delay == 4'd13 && !rx_rst;
    end

    // rx datapath
    wire framer_error;
    wire marker_pending;
    wire train_start;
    wire [1:0] state_code;
    wire link_up_rx;
    wire [31:0] word;
    wire word_is_training;
    wire [55:0] record_taps;
    wire [63:0] record_eyes;
    wire [31:0] record_offsets;
    wire [7:0] record_count;
    wire [15:0] next_number;
    wire [15:0] committed_frames;
    wire write;
    wire [70:0] write_data;
    wire commit;
    wire rollback;
    wire write_full;

    ing_train #(
        .WAIT_CYCLES    (WAIT_CYCLES),
        .DWELL_CYCLES   (DWELL_CYCLES),
        .TIMEOUT_CYCLES (TIMEOUT_CYCLES)
    ) train (
        .clk            (rx_clk),
        .rst            (rx_rst),
        .lane_bits      (lane_bits),
        .delay_loadn    (delay_loadn),
        .delay_move     (delay_move),
        .restart        (framer_error || external_retrain),
        .marker_pending (marker_pending),
        .start          (train_start),
        .state_code     (state_code),
        .link_up        (link_up_rx),
        .word           (word),
        .word_is_training (word_is_training),
        .record_taps    (record_taps),
        .record_eyes    (record_eyes),
        .record_offsets (record_offsets),
        .record_count   (record_count)
    );

    ing_framer framer (
        .clk              (rx_clk),
        .rst              (rx_rst),
        .word             (word),
        .training         (word_is_training),
        .link_up          (link_up_rx),
        .retrain          (external_retrain),
        .retrain_cause    (external_cause),
        .load_number      (load_number),
        .load_value       (next_batch_rx),
        .error            (framer_error),
        .marker_pending   (marker_pending),
        .next_number      (next_number),
        .committed_frames (committed_frames),
        .write            (write),
        .write_data       (write_data),
        .commit           (commit),
        .rollback         (rollback),
        .write_full       (write_full)
    );

    wire [70:0] read_data;
    wire buffer_valid;

    ing_frame_buffer buffer (
        .write_clk  (rx_clk),
        .write_rst  (rx_rst),
        .write      (write),
        .write_data (write_data),
        .commit     (commit),
        .rollback   (rollback),
        .write_full (write_full),
        .read_clk   (core_clk),
        .read_rst   (read_block),
        .read_valid (buffer_valid),
        .read_ready (batch_ready && batch_valid),
        .read_data  (read_data)
    );

    assign batch_valid = buffer_valid;
    assign batch_data = read_data[63:0];
    assign batch_count = read_data[67:64];
    assign batch_kind = read_data[69:68];

    // frame places freed since training, counted on the read side
    reg [15:0] frames_read;
    always @(posedge core_clk) begin
        if (batch_valid && batch_ready && read_data[70])
            frames_read <= frames_read + 16'd1;
        if (read_block)
            frames_read <= 16'd0;
    end

    // The frame count at training and the next batch number settle long
    // before the link code moves to done or up, and they are used only
    // with those codes, so they cross as plain levels.
    reg [15:0] credit_base;
    always @(posedge rx_clk)
        if (!link_up_rx)
            credit_base <= committed_frames;

    wire [1:0] state_code_core;
    wire [15:0] next_number_core;
    wire [15:0] credit_base_core;
    cdc_sync #(.WIDTH(34)) state_sync (
        .clk (core_clk),
        .rst (read_block),
        .d   ({state_code, next_number, credit_base}),
        .q   ({state_code_core, next_number_core, credit_base_core})
    );

    reg [15:0] frame_limit;
    always @(posedge core_clk)
        frame_limit <= FRAME_PLACES + frames_read - credit_base_core;

    ing_status_tx status (
        .clk         (core_clk),
        .rst         (core_rst),
        .link_code   (read_block || lost ? 2'b00 : state_code_core),
        .frame_limit (frame_limit),
        .batch_limit (batch_limit),
        .next_number (next_number_core),
        .pin         (rx_status_pin)
    );

    reg link_up_q;
    always @(posedge core_clk or posedge read_block)
        if (read_block)
            link_up_q <= 1'b0;
        else
            link_up_q <= !lost && state_code_core == 2'b11;
    assign link_up = link_up_q;

    // Training record into core_clk. The rx record changes only during a
    // training, thousands of rx clocks after link_up falls, so it is loaded
    // whole on the first core clock that sees link_up high. Nothing here takes
    // a reset, so no reset can load part of the record.
    wire record_ready;
    cdc_sync #(.WIDTH(1)) record_sync (
        .clk (core_clk),
        .rst (1'b0),
        .d   (link_up_rx),
        .q   (record_ready)
    );

    initial begin
        train_valid = 1'b0;
        train_count = 8'd0;
        train_taps = 56'd0;
        train_eyes = 64'd0;
        train_offsets = 32'd0;
    end

    always @(posedge core_clk) begin
        train_valid <= record_ready;
        if (record_ready && !train_valid)
            {train_count, train_taps, train_eyes, train_offsets} <=
                {record_count, record_taps, record_eyes, record_offsets};
    end

    // counters, cleared only at power-on
    wire start_core;
    wire error_core;
    cdc_pulse start_pulse (
        .source_clk   (rx_clk),
        .source_rst   (1'b0),
        .source_pulse (train_start),
        .dest_clk     (core_clk),
        .dest_rst     (1'b0),
        .dest_pulse   (start_core)
    );
    cdc_pulse error_pulse (
        .source_clk   (rx_clk),
        .source_rst   (rx_rst),
        .source_pulse (framer_error),
        .dest_clk     (core_clk),
        .dest_rst     (1'b0),
        .dest_pulse   (error_core)
    );

    initial retrain_count = 16'd0;
    initial error_count = 16'd0;
    always @(posedge core_clk) begin
        if (start_core)
            retrain_count <= retrain_count + 16'd1;
        if (error_core)
            error_count <= error_count + 16'd1;
    end

endmodule

`default_nettype wire
