`default_nettype none

module egr_sender #(
    parameter integer TIMER_CYCLES = 7500,
    parameter integer RETRAIN_CYCLES = 150000,
    parameter integer REPLAY_LIMIT = 8
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        word_valid,
    input  wire [39:0] word_data,
    input  wire        word_first,
    input  wire        word_last,
    input  wire [15:0] build_seq,
    output reg         frame_allowed,
    output reg         seq_load,
    output reg  [15:0] seq_base,

    input  wire        mark_valid,
    input  wire [1:0]  mark_slot,
    input  wire [15:0] mark_seq,
    output wire        mark_ready,

    input  wire        reply_valid,
    input  wire [7:0]  reply_type,
    input  wire [15:0] reply_argument,
    input  wire        retrain_request,

    output reg  [39:0] link_word,
    output reg         event_valid,
    output reg  [1:0]  event_kind,
    output reg  [1:0]  event_slot,
    output reg         link_up,
    output reg         replay_pulse,
    output reg         retrain_pulse
);

    localparam [39:0] IDLE_WORD = 40'hB4B4B4B4B4;
    localparam [39:0] START_WORD = 40'hC3C3C3C3C3;
    localparam [7:0] REPLY_ACK = 8'h11;
    localparam [7:0] REPLY_NAK = 8'h12;
    localparam [7:0] REPLY_LINK = 8'h13;
    localparam [3:0] BURST_WORDS = 4'd9;
    localparam [11:0] BUFFER_MARGIN = 12'd128;
    localparam [15:0] TABLE_LIMIT = 16'd1000;

    localparam integer TIMER_BITS = $clog2(TIMER_CYCLES + 1);
    localparam integer RETRAIN_BITS = $clog2(RETRAIN_CYCLES + 1);

    function [39:0] training_word;
        input [1:0] index;
        begin
            case (index)
                2'd0: training_word = 40'h0000000000;
                2'd1: training_word = 40'hFFFFFFFFFF;
                2'd2: training_word = 40'h3333333333;
                default: training_word = 40'h5555555555;
            endcase
        end
    endfunction

    // replay buffer and frame table
    reg [39:0] buffer [0:4095];
    reg [18:0] frame_table [0:1023];

    reg [11:0] write_addr;
    reg [11:0] frame_start;
    reg [6:0] frame_length;
    reg [15:0] committed_seq;
    reg [11:0] commit_addr;

    wire [11:0] current_start = word_first ? write_addr : frame_start;
    wire [6:0] current_length = word_first ? 7'd1 : frame_length + 7'd1;

    always @(posedge clk)
        if (word_valid)
            buffer[write_addr] <= word_data;

    always @(posedge clk)
        if (word_valid && word_last)
            frame_table[committed_seq[9:0]] <= {current_length, current_start};

    always @(posedge clk) begin
        if (word_valid) begin
            write_addr <= write_addr + 12'd1;
            frame_start <= current_start;
            frame_length <= current_length;
            if (word_last)
                commit_addr <= write_addr + 12'd1;
        end

        if (rst) begin
            write_addr <= 12'd0;
            frame_length <= 7'd0;
            commit_addr <= 12'd0;
        end
    end

    // acknowledgement state
    reg [15:0] ack_seq;
    reg [15:0] sent_high;
    reg [11:0] ack_addr;
    reg [3:0] replays;
    reg [TIMER_BITS-1:0] replay_timer;
    reg [RETRAIN_BITS-1:0] retrain_timer;
    reg failure_reported;
    reg failure_pending;
    reg base_known;
    wire failure_taken;

    reg training;
    reg train_pending;
    reg replay_pending;
    reg [3:0] burst_left;
    reg [1:0] train_index;

    // replies are registered once with their distances, which is safe because they come
    // at most every 50 status bits
    reg reply_held;
    reg [7:0] reply_held_type;
    reg [15:0] reply_held_argument;
    reg [15:0] reply_next;
    reg [15:0] ack_advance;
    reg [15:0] nak_advance;
    reg [15:0] window;

    always @(posedge clk) begin
        reply_held <= reply_valid && !rst;
        reply_held_type <= reply_type;
        reply_held_argument <= reply_argument;
        reply_next <= reply_argument + 16'd1;
        ack_advance <= reply_argument + 16'd1 - ack_seq;
        nak_advance <= reply_argument - ack_seq;
        window <= sent_high - ack_seq;
    end

    wire ack_in_window = base_known && reply_held && reply_held_type == REPLY_ACK && ack_advance <= window;
    wire nak_in_window = base_known && reply_held && reply_held_type == REPLY_NAK && nak_advance <= window;
    wire base_reply = !base_known && !training && !train_pending && !replay_pending && burst_left == 4'd0
                      && reply_held && reply_held_type == REPLY_ACK;
    wire advance = (ack_in_window && ack_advance != 16'd0) || (nak_in_window && nak_advance != 16'd0);
    wire [15:0] advance_to = ack_in_window ? reply_next : reply_held_argument;
    wire link_report_up = reply_held && reply_held_type == REPLY_LINK && reply_held_argument[0];
    wire link_report_down = reply_held && reply_held_type == REPLY_LINK && !reply_held_argument[0];
    wire timer_expired = replay_timer == TIMER_CYCLES[TIMER_BITS-1:0];
    wire replay_request = !training && !train_pending
                          && (nak_in_window || (timer_expired && (window != 16'd0 || !base_known)));
    wire limit_reached = replays == REPLAY_LIMIT[3:0] - 4'd1;

    // transmitter
    reg sending;
    reg [11:0] send_addr;
    reg [6:0] send_left;
    reg [15:0] tx_seq;
    reg [15:0] tx_seq_next;
    reg prefetch_valid;
    reg [15:0] prefetch_seq;
    reg [18:0] prefetch_entry;
    reg lookup_issued;
    reg issued_for_ack;
    reg [15:0] issued_seq;
    reg [9:0] table_addr_q;
    reg lookup_busy;
    reg lookup_for_ack;
    reg [15:0] lookup_seq;
    reg [18:0] table_q;
    reg [39:0] buffer_q;
    reg from_buffer;
    reg [39:0] generated;

    wire [15:0] fetch_seq = sending ? tx_seq_next : tx_seq;
    wire fetch_needed = fetch_seq != committed_seq && !(prefetch_valid && prefetch_seq == fetch_seq);
    wire tx_lookup = fetch_needed && !lookup_issued && !lookup_busy;
    wire ack_stale = ack_seq != committed_seq;
    wire ack_lookup = !tx_lookup && !lookup_issued && !lookup_busy && ack_stale;
    wire [9:0] table_addr = tx_lookup ? fetch_seq[9:0] : ack_seq[9:0];

    wire at_gap = !sending;
    // a prefetched entry is used once, so its low bits name it within the 1000-frame window
    wire start_frame = at_gap && !training && !train_pending && burst_left == 4'd0 && !replay_pending
                       && prefetch_valid && prefetch_seq[9:0] == tx_seq[9:0];
    wire [11:0] read_addr = start_frame ? prefetch_entry[11:0] : send_addr;
    wire read_enable = start_frame || sending;
    reg [11:0] read_addr_q;
    reg read_enable_q;
    reg from_buffer_q;
    reg [39:0] generated_q;

    always @(posedge clk) begin
        table_q <= frame_table[table_addr_q];
        if (read_enable_q)
            buffer_q <= buffer[read_addr_q];
    end

    always @(posedge clk) begin
        if (start_frame)
            prefetch_valid <= 1'b0;

        // the table address is registered ahead of the EBR, so a lookup answers two clocks later
        table_addr_q <= table_addr;
        lookup_issued <= tx_lookup || ack_lookup;
        issued_for_ack <= !tx_lookup;
        issued_seq <= tx_lookup ? fetch_seq : ack_seq;
        lookup_busy <= lookup_issued;
        lookup_for_ack <= issued_for_ack;
        lookup_seq <= issued_seq;

        if (lookup_busy && !lookup_for_ack) begin
            prefetch_valid <= 1'b1;
            prefetch_seq <= lookup_seq;
            prefetch_entry <= table_q;
        end

        // the start of frame ack_seq, which bounds the free space
        if (!ack_stale)
            ack_addr <= commit_addr;
        else if (lookup_busy && lookup_for_ack && lookup_seq == ack_seq)
            ack_addr <= table_q[11:0];

        frame_allowed <= base_known && (write_addr - ack_addr) < (12'd0 - BUFFER_MARGIN)
                         && (build_seq - ack_seq) < TABLE_LIMIT;

        read_addr_q <= read_addr;
        read_enable_q <= read_enable;
        from_buffer_q <= read_enable;
        generated_q <= IDLE_WORD;
        from_buffer <= from_buffer_q;
        generated <= generated_q;
        link_word <= from_buffer ? buffer_q : generated;

        if (sending) begin
            send_addr <= send_addr + 12'd1;
            send_left <= send_left - 7'd1;
            if (send_left == 7'd1) begin
                sending <= 1'b0;
                tx_seq <= tx_seq_next;
                tx_seq_next <= tx_seq_next + 16'd1;
            end
        end else if (training) begin
            generated_q <= training_word(train_index);
            train_index <= train_index + 2'd1;
        end else if (train_pending) begin
            training <= 1'b1;
            train_pending <= 1'b0;
            train_index <= 2'd0;
        end else if (burst_left != 4'd0) begin
            generated_q <= burst_left == 4'd1 ? START_WORD : training_word(train_index);
            train_index <= train_index + 2'd1;
            burst_left <= burst_left - 4'd1;
        end else if (replay_pending) begin
            replay_pending <= 1'b0;
            burst_left <= BURST_WORDS;
            train_index <= 2'd0;
            tx_seq <= ack_seq;
            tx_seq_next <= ack_seq + 16'd1;
            prefetch_valid <= 1'b0;
        end else if (start_frame) begin
            sending <= 1'b1;
            send_addr <= prefetch_entry[11:0] + 12'd1;
            send_left <= prefetch_entry[18:12] - 7'd1;
            if (tx_seq - sent_high < 16'h8000)
                sent_high <= tx_seq_next;
        end

        replay_pulse <= 1'b0;
        retrain_pulse <= 1'b0;
        seq_load <= 1'b0;

        if (word_valid && word_last)
            committed_seq <= committed_seq + 16'd1;

        // after a reset the first frame takes the number that the receiver expects
        if (base_reply) begin
            base_known <= 1'b1;
            seq_load <= 1'b1;
            seq_base <= reply_next;
            ack_seq <= reply_next;
            sent_high <= reply_next;
            tx_seq <= reply_next;
            tx_seq_next <= reply_next + 16'd1;
            committed_seq <= reply_next;
            replay_timer <= {TIMER_BITS{1'b0}};
        end

        if (failure_taken)
            failure_pending <= 1'b0;

        if (advance) begin
            ack_seq <= advance_to;
            replays <= 4'd0;
            failure_reported <= 1'b0;
        end

        if (advance || (window == 16'd0 && base_known) || training || train_pending || replay_pending)
            replay_timer <= {TIMER_BITS{1'b0}};
        else if (!timer_expired)
            replay_timer <= replay_timer + 1'b1;

        if (replay_request) begin
            replay_timer <= {TIMER_BITS{1'b0}};
            if (limit_reached && !advance) begin
                train_pending <= 1'b1;
                retrain_pulse <= 1'b1;
                replays <= 4'd0;
            end else begin
                replay_pending <= 1'b1;
                replay_pulse <= 1'b1;
                if (!advance)
                    replays <= replays + 4'd1;
            end
        end

        if ((link_report_down || retrain_request) && !training && !train_pending) begin
            train_pending <= 1'b1;
            retrain_pulse <= 1'b1;
        end

        if (training) begin
            if (link_report_up) begin
                training <= 1'b0;
                replay_pending <= 1'b1;
                retrain_timer <= {RETRAIN_BITS{1'b0}};
            end else if (retrain_timer == RETRAIN_CYCLES[RETRAIN_BITS-1:0]) begin
                retrain_timer <= {RETRAIN_BITS{1'b0}};
                retrain_pulse <= 1'b1;
                if (!failure_reported) begin
                    failure_reported <= 1'b1;
                    failure_pending <= 1'b1;
                end
            end else begin
                retrain_timer <= retrain_timer + 1'b1;
            end
        end

        if (rst) begin
            base_known <= 1'b0;
            seq_load <= 1'b0;
            committed_seq <= 16'd0;
            ack_seq <= 16'd0;
            replays <= 4'd0;
            replay_timer <= {TIMER_BITS{1'b0}};
            retrain_timer <= {RETRAIN_BITS{1'b0}};
            failure_reported <= 1'b0;
            train_pending <= 1'b0;
            replay_pending <= 1'b0;
            failure_pending <= 1'b0;
            sending <= 1'b0;
            tx_seq <= 16'd0;
            tx_seq_next <= 16'd1;
            sent_high <= 16'd0;
            prefetch_valid <= 1'b0;
            lookup_busy <= 1'b0;
            lookup_issued <= 1'b0;
            ack_addr <= 12'd0;
            frame_allowed <= 1'b0;
            training <= 1'b1;
            train_index <= 2'd0;
            burst_left <= 4'd0;
            from_buffer <= 1'b0;
            from_buffer_q <= 1'b0;
            read_enable_q <= 1'b0;
        end
    end

    always @(posedge clk)
        link_up <= !training && !train_pending && !rst;

    // batch end marks
    reg [17:0] marks [0:3];
    reg [2:0] mark_head;
    reg [2:0] mark_tail;

    wire marks_empty = mark_head == mark_tail;
    wire [17:0] mark_first = marks[mark_head[1:0]];
    wire [15:0] mark_behind = ack_seq - 16'd1 - mark_first[15:0];
    wire mark_done = !marks_empty && mark_behind < 16'h8000;

    assign failure_taken = failure_pending && !mark_done;
    assign mark_ready = (mark_tail - mark_head) != 3'd4;

    always @(posedge clk)
        if (mark_valid && mark_ready)
            marks[mark_tail[1:0]] <= {mark_slot, mark_seq};

    always @(posedge clk) begin
        event_valid <= 1'b0;
        if (mark_valid && mark_ready)
            mark_tail <= mark_tail + 3'd1;

        if (mark_done) begin
            mark_head <= mark_head + 3'd1;
            event_valid <= 1'b1;
            event_kind <= 2'd1;
            event_slot <= mark_first[17:16];
        end else if (failure_pending) begin
            event_valid <= 1'b1;
            event_kind <= 2'd2;
            event_slot <= 2'd0;
        end

        if (rst) begin
            mark_head <= 3'd0;
            mark_tail <= 3'd0;
            event_valid <= 1'b0;
        end
    end

endmodule

`default_nettype wire
