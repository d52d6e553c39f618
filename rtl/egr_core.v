`default_nettype none

module egr_core #(
    parameter integer TIMER_CYCLES = 7500,
    parameter integer RETRAIN_CYCLES = 150000,
    parameter integer REPLAY_LIMIT = 8
) (
    input  wire        tx_clk,
    output reg         eclk_stop,
    output reg         divider_reset,
    output wire [39:0] link_word,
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
    output reg  [15:0] replay_count,
    output reg  [15:0] retrain_count
);

    // gearbox start on core_clk: the edge clock is stopped while the divider leaves reset,
    // so the divider and every ODDRX2F start on the same phase
    reg reset_source;
    reg [4:0] start_count;
    reg tx_hold;

    always @(posedge core_clk) begin
        reset_source <= core_rst || tx_rst_request;
        if (reset_source) begin
            start_count <= 5'd0;
            eclk_stop <= 1'b0;
            divider_reset <= 1'b1;
            tx_hold <= 1'b1;
        end else if (start_count != 5'd31) begin
            start_count <= start_count + 5'd1;
            eclk_stop <= start_count >= 5'd4 && start_count < 5'd12;
            divider_reset <= start_count < 5'd8;
            tx_hold <= start_count < 5'd16;
        end
    end

    initial begin
        reset_source = 1'b1;
        start_count = 5'd0;
        eclk_stop = 1'b0;
        divider_reset = 1'b1;
        tx_hold = 1'b1;
    end

    // tx reset, asserted at once and released on tx_clk
    reg [1:0] tx_reset_sync;
    wire tx_rst = tx_reset_sync[1];

    initial tx_reset_sync = 2'b11;

    always @(posedge tx_clk or posedge tx_hold)
        if (tx_hold)
            tx_reset_sync <= 2'b11;
        else
            tx_reset_sync <= {tx_reset_sync[0], 1'b0};

    // copies for the sender and the framer, which sit at the pins
    wire tx_rst_sender;
    wire tx_rst_framer;

    clk_reset_copy sender_reset (.clk(tx_clk), .set(tx_hold), .early(tx_reset_sync[0]), .rst(tx_rst_sender));
    clk_reset_copy framer_reset (.clk(tx_clk), .set(tx_hold), .early(tx_reset_sync[0]), .rst(tx_rst_framer));

    // crossings
    wire fifo_line_valid;
    wire fifo_line_ready;
    wire [64:0] fifo_line_word;
    wire fifo_message_valid;
    wire fifo_message_ready;
    wire [65:0] fifo_message_word;
    wire tx_line_valid;
    wire tx_line_ready;
    wire [64:0] tx_line_word;
    wire split_message_valid;
    wire split_message_ready;
    wire [65:0] split_message_word;
    wire merged_message_valid;
    wire merged_message_ready;
    wire [63:0] merged_message_data;
    wire tx_message_valid;
    wire tx_message_ready;
    wire [63:0] tx_message_data;
    wire tx_event_valid;
    wire tx_event_ready;
    wire [3:0] tx_event;
    wire [3:0] core_event;
    wire line_fifo_ready;
    wire message_fifo_ready;
    wire core_event_valid;

    // the core reset reaches this corner of the die late, so the core side of the crossings
    // takes its own copy, released a clock after the core reset like the core's units
    wire core_side_rst;

    clk_reset_copy core_side_reset (.clk(core_clk), .set(core_rst), .early(core_rst), .rst(core_side_rst));

    // tx_clk stops while the gearbox restarts, so the FIFOs cannot see the tx reset until it runs again
    assign line_ready = line_fifo_ready && !tx_hold;
    assign message_ready = message_fifo_ready && !tx_hold;
    assign event_valid = core_event_valid && !tx_hold;

    // status messages are flagged on every word, so the tx side can take them out of the stream
    reg message_open;
    reg message_status;
    wire header_status = message_data[63:56] == 8'hF4;
    wire word_status = message_open ? message_status : header_status;

    initial message_open = 1'b0;

    // The manager drops the rest of a message after a tx reset, so the next word is a header.
    // tx_hold stays high while start_count is below 16, and no word is taken then.
    always @(posedge core_clk) begin
        if (core_side_rst || !start_count[4])
            message_open <= 1'b0;
        if (message_valid && message_ready) begin
            message_open <= !message_last;
            if (!message_open)
                message_status <= header_status;
        end
    end

    cdc_fifo #(
        .WIDTH      (65),
        .DEPTH_LOG2 (4)
    ) line_fifo (
        .write_clk   (core_clk),
        .write_rst   (core_side_rst),
        .write_valid (line_valid && !tx_hold),
        .write_ready (line_fifo_ready),
        .write_data  ({line_first, line_data}),
        .write_level (),
        .read_clk    (tx_clk),
        .read_rst    (tx_rst),
        .read_valid  (fifo_line_valid),
        .read_ready  (fifo_line_ready),
        .read_data   (fifo_line_word),
        .read_level  ()
    );

    cdc_fifo #(
        .WIDTH      (66),
        .DEPTH_LOG2 (4)
    ) message_fifo (
        .write_clk   (core_clk),
        .write_rst   (core_side_rst),
        .write_valid (message_valid && !tx_hold),
        .write_ready (message_fifo_ready),
        .write_data  ({word_status, message_last, message_data}),
        .write_level (),
        .read_clk    (tx_clk),
        .read_rst    (tx_rst),
        .read_valid  (fifo_message_valid),
        .read_ready  (fifo_message_ready),
        .read_data   (fifo_message_word),
        .read_level  ()
    );

    // The sender holds an event until the FIFO takes it. The core reads every clock, and while
    // tx_hold is high it drains the FIFO into nothing, which is safe because the manager fails
    // every batch that waits for an event on the clock of the reset request.
    cdc_fifo #(
        .WIDTH      (4),
        .DEPTH_LOG2 (3)
    ) event_fifo (
        .write_clk   (tx_clk),
        .write_rst   (tx_rst),
        .write_valid (tx_event_valid),
        .write_ready (tx_event_ready),
        .write_data  (tx_event),
        .write_level (),
        .read_clk    (core_clk),
        .read_rst    (core_side_rst),
        .read_valid  (core_event_valid),
        .read_ready  (1'b1),
        .read_data   (core_event),
        .read_level  ()
    );

    // registered handshakes between the FIFO outputs and the framer
    egr_skid #(
        .WIDTH (65)
    ) line_skid (
        .clk       (tx_clk),
        .rst       (tx_rst),
        .in_valid  (fifo_line_valid),
        .in_ready  (fifo_line_ready),
        .in_data   (fifo_line_word),
        .out_valid (tx_line_valid),
        .out_ready (tx_line_ready),
        .out_data  (tx_line_word)
    );

    egr_skid #(
        .WIDTH (66)
    ) message_skid (
        .clk       (tx_clk),
        .rst       (tx_rst),
        .in_valid  (fifo_message_valid),
        .in_ready  (fifo_message_ready),
        .in_data   (fifo_message_word),
        .out_valid (split_message_valid),
        .out_ready (split_message_ready),
        .out_data  (split_message_word)
    );

    wire status_allowed;
    wire status_offered;
    wire table_waiting;

    egr_status_queue #(
        .DEPTH_LOG2 (6)
    ) status_queue (
        .clk            (tx_clk),
        .rst            (tx_rst),
        .in_valid       (split_message_valid),
        .in_ready       (split_message_ready),
        .in_word        (split_message_word),
        .out_valid      (merged_message_valid),
        .out_ready      (merged_message_ready),
        .out_data       (merged_message_data),
        .status_allowed (status_allowed),
        .status_offered (status_offered),
        .table_waiting  (table_waiting)
    );

    egr_skid #(
        .WIDTH (64)
    ) merged_skid (
        .clk       (tx_clk),
        .rst       (tx_rst),
        .in_valid  (merged_message_valid),
        .in_ready  (merged_message_ready),
        .in_data   (merged_message_data),
        .out_valid (tx_message_valid),
        .out_ready (tx_message_ready),
        .out_data  (tx_message_data)
    );

    assign event_kind = core_event[3:2];
    assign event_slot = core_event[1:0];

    // tx_clk logic
    wire frame_allowed;
    wire line_allowed;
    wire seq_load;
    wire [15:0] seq_base;
    wire build_load;
    wire [15:0] build_base;
    wire [15:0] build_seq;
    wire mark_valid;
    wire [1:0] mark_slot;
    wire [15:0] mark_seq;
    wire mark_ready;
    wire status_start;
    wire table_start;
    wire [15:0] status_seq;
    wire word_valid;
    wire [39:0] word_data;
    wire word_first;
    wire word_last;
    wire reply_valid;
    wire [7:0] reply_type;
    wire [15:0] reply_argument;
    wire tx_link_up;
    wire replay_pulse;
    wire retrain_pulse;
    wire tx_retrain;

    egr_framer framer (
        .clk           (tx_clk),
        .rst           (tx_rst_framer),
        .line_valid    (tx_line_valid),
        .line_ready    (tx_line_ready),
        .line_data     (tx_line_word[63:0]),
        .line_first    (tx_line_word[64]),
        .message_valid (tx_message_valid),
        .message_ready (tx_message_ready),
        .message_data  (tx_message_data),
        .frame_allowed (frame_allowed),
        .line_allowed  (line_allowed),
        .seq_load      (seq_load),
        .seq_base      (seq_base),
        .build_load    (build_load),
        .build_base    (build_base),
        .build_seq     (build_seq),
        .mark_valid    (mark_valid),
        .mark_slot     (mark_slot),
        .mark_seq      (mark_seq),
        .mark_ready    (mark_ready),
        .status_start  (status_start),
        .table_start   (table_start),
        .status_seq    (status_seq),
        .word_valid    (word_valid),
        .word_data     (word_data),
        .word_first    (word_first),
        .word_last     (word_last)
    );

    egr_status_rx status_rx (
        .clk            (tx_clk),
        .rst            (tx_rst),
        .status_pin     (tx_status_pin),
        .reply_valid    (reply_valid),
        .reply_type     (reply_type),
        .reply_argument (reply_argument)
    );

    cdc_pulse retrain_crossing (
        .source_clk   (core_clk),
        .source_rst   (core_side_rst),
        .source_pulse (retrain_request),
        .dest_clk     (tx_clk),
        .dest_rst     (tx_rst),
        .dest_pulse   (tx_retrain)
    );

    egr_sender #(
        .TIMER_CYCLES   (TIMER_CYCLES),
        .RETRAIN_CYCLES (RETRAIN_CYCLES),
        .REPLAY_LIMIT   (REPLAY_LIMIT)
    ) sender (
        .clk             (tx_clk),
        .rst             (tx_rst_sender),
        .word_valid      (word_valid),
        .word_data       (word_data),
        .word_first      (word_first),
        .word_last       (word_last),
        .build_seq       (build_seq),
        .frame_allowed   (frame_allowed),
        .line_allowed    (line_allowed),
        .seq_load        (seq_load),
        .seq_base        (seq_base),
        .build_load      (build_load),
        .build_base      (build_base),
        .mark_valid      (mark_valid),
        .mark_slot       (mark_slot),
        .mark_seq        (mark_seq),
        .mark_ready      (mark_ready),
        .status_offered  (status_offered),
        .status_start    (status_start),
        .status_seq      (status_seq),
        .status_allowed  (status_allowed),
        .table_waiting   (table_waiting),
        .table_start     (table_start),
        .reply_valid     (reply_valid),
        .reply_type      (reply_type),
        .reply_argument  (reply_argument),
        .retrain_request (tx_retrain),
        .link_word       (link_word),
        .event_valid     (tx_event_valid),
        .event_ready     (tx_event_ready),
        .event_kind      (tx_event[3:2]),
        .event_slot      (tx_event[1:0]),
        .link_up         (tx_link_up),
        .replay_pulse    (replay_pulse),
        .retrain_pulse   (retrain_pulse)
    );

    // counters, cleared only at power-on, cross in Gray code
    reg [15:0] tx_replays;
    reg [15:0] tx_retrains;

    // the sender's pulses are taken through a flop of their own, so the
    // pulse flops stay beside the sender's control and the counters can be
    // placed apart from it
    reg replay_counted;
    reg retrain_counted;

    reg [15:0] replay_gray;
    reg [15:0] retrain_gray;

    initial begin
        tx_replays = 16'd0;
        tx_retrains = 16'd0;
        replay_gray = 16'd0;
        retrain_gray = 16'd0;
        replay_counted = 1'b0;
        retrain_counted = 1'b0;
    end

    always @(posedge tx_clk) begin
        replay_counted <= replay_pulse;
        retrain_counted <= retrain_pulse;
        if (replay_counted)
            tx_replays <= tx_replays + 16'd1;
        if (retrain_counted)
            tx_retrains <= tx_retrains + 16'd1;
        replay_gray <= tx_replays ^ (tx_replays >> 1);
        retrain_gray <= tx_retrains ^ (tx_retrains >> 1);
    end

    wire [15:0] core_replay_gray;
    wire [15:0] core_retrain_gray;

    cdc_sync #(.WIDTH(33)) status_sync (
        .clk (core_clk),
        .rst (1'b0),
        .d   ({tx_link_up, replay_gray, retrain_gray}),
        .q   ({link_up, core_replay_gray, core_retrain_gray})
    );

    // prefix form keeps the decode four XOR levels deep
    function [15:0] gray_to_binary;
        input [15:0] gray;
        reg [15:0] value;
        begin
            value = gray;
            value = value ^ (value >> 1);
            value = value ^ (value >> 2);
            value = value ^ (value >> 4);
            value = value ^ (value >> 8);
            gray_to_binary = value;
        end
    endfunction

    initial begin
        replay_count = 16'd0;
        retrain_count = 16'd0;
    end

    always @(posedge core_clk) begin
        replay_count <= gray_to_binary(core_replay_gray);
        retrain_count <= gray_to_binary(core_retrain_gray);
    end

endmodule

`default_nettype wire
