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
    output reg         line_allowed,
    output reg         seq_load,
    output reg  [15:0] seq_base,
    output reg         build_load,
    output reg  [15:0] build_base,

    input  wire        mark_valid,
    input  wire [1:0]  mark_slot,
    input  wire [15:0] mark_seq,
    output wire        mark_ready,

    input  wire        status_offered,
    input  wire        status_start,
    input  wire [15:0] status_seq,
    output reg         status_allowed,
    input  wire        table_waiting,
    input  wire        table_start,

    input  wire        reply_valid,
    input  wire [7:0]  reply_type,
    input  wire [15:0] reply_argument,
    input  wire        retrain_request,

    output reg  [39:0] link_word,
    output reg         event_valid,
    input  wire        event_ready,
    output reg  [1:0]  event_kind,
    output reg  [1:0]  event_slot,
    output reg         link_up,
    output reg         replay_pulse,
    output reg         retrain_pulse
);

    localparam [39:0] IDLE_WORD = 40'hB4B4B4B4B4;
    localparam [39:0] START_WORD = 40'hC3C3C3C3C3;
    localparam [39:0] BASE_WORD = 40'h3C3C3C3C3C;
    localparam [7:0] REPLY_ACK = 8'h11;
    localparam [7:0] REPLY_NAK = 8'h12;
    localparam [7:0] REPLY_LINK = 8'h13;
    localparam [7:0] REPLY_BASE = 8'h14;
    localparam [3:0] BURST_WORDS = 4'd9;
    localparam [12:0] BUFFER_WORDS = 13'd7168;
    localparam [12:0] BUFFER_MARGIN = 13'd128;
    // lines start below 2,304 words, and the other 4,736 below the margin hold the tables of the
    // four batch slots (4 x 1,072 words) and 26 status frames of 3 words
    localparam [12:0] LINE_WORDS = 13'd2304;
    localparam [5:0] STATUS_FRAMES = 6'd26;
    localparam [15:0] TABLE_LIMIT = 16'd1000;

    localparam integer TIMER_BITS = $clog2(TIMER_CYCLES + 1);
    localparam integer RETRAIN_BITS = $clog2(RETRAIN_CYCLES + 1);
    localparam integer TIMER_LAST_VALUE = TIMER_CYCLES - 1;
    localparam [TIMER_BITS-1:0] TIMER_LAST = TIMER_LAST_VALUE[TIMER_BITS-1:0];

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

    function [12:0] next_addr;
        input [12:0] address;
        begin
            next_addr = address == BUFFER_WORDS - 13'd1 ? 13'd0 : address + 13'd1;
        end
    endfunction

    // replay buffer of 7,168 words in 16 EBR: bits 35:0 in three banks of 2,048 words (2K x 9
    // blocks) and one of 1,024 words (1K x 18 blocks), bits 39:36 in two 8K x 2 blocks. Every block
    // is its own instance, read through its output register, so none is cascaded in depth behind a
    // mux. A word is read only after its frame is committed, and a table entry only for a committed
    // frame of the window, so a read never meets a write to the same address.

    reg [12:0] write_addr;
    reg [12:0] frame_start;
    reg [6:0] frame_length;
    reg [15:0] committed_seq;
    reg [12:0] commit_addr;

    wire [12:0] current_start = word_first ? write_addr : frame_start;
    wire [6:0] current_length = word_first ? 7'd1 : frame_length + 7'd1;

    reg [12:0] read_addr_q;
    reg read_enable_q;
    wire [107:0] large_r;
    wire [35:0] middle_r;
    wire [3:0] top_r;

    genvar bank;
    genvar slice;
    generate
        for (bank = 0; bank < 3; bank = bank + 1) begin : large_bank
            for (slice = 0; slice < 4; slice = slice + 1) begin : large_slice
                egr_block_ram #(.WIDTH(9), .ADDRESS_BITS(11)) ram (
                    .clk           (clk),
                    .write_enable  (word_valid && write_addr[12:11] == bank),
                    .write_address (write_addr[10:0]),
                    .write_data    (word_data[9 * slice +: 9]),
                    .read_enable   (read_enable_q),
                    .read_address  (read_addr_q[10:0]),
                    .read_data     (large_r[36 * bank + 9 * slice +: 9])
                );
            end
        end
        for (slice = 0; slice < 2; slice = slice + 1) begin : middle_slice
            egr_block_ram #(.WIDTH(18), .ADDRESS_BITS(10)) ram (
                .clk           (clk),
                .write_enable  (word_valid && write_addr[12:11] == 2'b11),
                .write_address (write_addr[9:0]),
                .write_data    (word_data[18 * slice +: 18]),
                .read_enable   (read_enable_q),
                .read_address  (read_addr_q[9:0]),
                .read_data     (middle_r[18 * slice +: 18])
            );
        end
        for (slice = 0; slice < 2; slice = slice + 1) begin : top_slice
            egr_block_ram #(.WIDTH(2), .ADDRESS_BITS(13)) ram (
                .clk           (clk),
                .write_enable  (word_valid),
                .write_address (write_addr),
                .write_data    (word_data[36 + 2 * slice +: 2]),
                .read_enable   (read_enable_q),
                .read_address  (read_addr_q),
                .read_data     (top_r[2 * slice +: 2])
            );
        end
    endgenerate

    always @(posedge clk) begin
        if (word_valid) begin
            write_addr <= next_addr(write_addr);
            frame_start <= current_start;
            frame_length <= current_length;
            if (word_last)
                commit_addr <= next_addr(write_addr);
        end

        if (rst) begin
            write_addr <= 13'd0;
            frame_length <= 7'd0;
            commit_addr <= 13'd0;
        end
    end

    // acknowledgement state
    reg [15:0] ack_seq;
    reg [15:0] sent_high;
    reg [12:0] ack_addr;
    reg [3:0] replays;
    reg [TIMER_BITS-1:0] replay_timer;
    reg [RETRAIN_BITS-1:0] retrain_timer;
    reg failure_reported;
    // the retrain expiry sets failure_pending a clock late, from a flag beside the timer, because
    // failure_pending sits with the batch end marks across the sender's memories
    reg failure_due;
    reg failure_pending;
    reg base_known;
    // frame_allowed rises a clock after base_known, so the registered copies of seq_load have set
    // build_seq and header_seq before the first frame is chosen
    reg base_known_q;
    // the first base request waits 50 us from the reset, so the answer to every request sent
    // before the reset has arrived or been lost
    reg [TIMER_BITS-1:0] base_timer;
    reg base_waited;
    wire failure_taken;

    reg training;
    reg train_pending;
    reg replay_pending;
    reg replay_probe;
    reg [3:0] burst_left;
    // burst_left == 0, kept as a flop because the frame start and reply decisions take it
    reg burst_idle;
    reg [1:0] train_index;

    // replies are registered twice, first with their distances and then with their checks, which
    // is safe because they come at most every 50 status bits
    reg reply_held;
    reg [7:0] reply_held_type;
    reg [15:0] reply_held_argument;
    reg [15:0] reply_next;
    reg [15:0] ack_advance;
    reg [15:0] nak_advance;
    reg [15:0] window;
    reg window_zero;

    always @(posedge clk) begin
        reply_held <= reply_valid && !rst;
        reply_held_type <= reply_type;
        reply_held_argument <= reply_argument;
        reply_next <= reply_argument + 16'd1;
        ack_advance <= reply_argument + 16'd1 - ack_seq;
        nak_advance <= reply_argument - ack_seq;
        window <= sent_high - ack_seq;
        window_zero <= sent_high == ack_seq;
    end

    reg reply_ack_ok;
    reg reply_ack_advance;
    reg reply_nak_ok;
    reg reply_nak_advance;
    reg reply_link_up;
    reg reply_link_down;
    reg reply_base;
    reg [15:0] reply_argument_q;
    reg [15:0] reply_next_q;

    always @(posedge clk) begin
        reply_ack_ok <= reply_held && reply_held_type == REPLY_ACK && ack_advance <= window && !rst;
        reply_ack_advance <= reply_held && reply_held_type == REPLY_ACK && ack_advance <= window
                             && ack_advance != 16'd0 && !rst;
        reply_nak_ok <= reply_held && reply_held_type == REPLY_NAK && nak_advance <= window && !rst;
        reply_nak_advance <= reply_held && reply_held_type == REPLY_NAK && nak_advance <= window
                             && nak_advance != 16'd0 && !rst;
        reply_link_up <= reply_held && reply_held_type == REPLY_LINK && reply_held_argument[0] && !rst;
        reply_link_down <= reply_held && reply_held_type == REPLY_LINK && !reply_held_argument[0] && !rst;
        reply_base <= reply_held && reply_held_type == REPLY_BASE && !rst;
        reply_argument_q <= reply_held_argument;
        reply_next_q <= reply_next;
    end

    reg timer_expired;

    // A table frame is due from the clock on which it waits at the status queue until it has
    // started on the link. One that waits for room in the buffer does not hold the timer, because
    // only an acknowledgement can let it go.
    reg table_unsent;
    reg table_fresh;
    reg table_passed;
    reg [15:0] table_seq;
    reg sending;
    reg probe_allowed;

    wire ack_in_window = base_known && reply_ack_ok;
    wire nak_in_window = base_known && reply_nak_ok;
    // the base comes only from the answer to a base request word, because an ACK queued or held
    // before the request can arrive first
    wire base_reply = !base_known && !training && !train_pending && !replay_pending && burst_idle
                      && reply_base;
    wire advance = base_known && (reply_ack_advance || reply_nak_advance);
    wire [15:0] advance_to = ack_in_window ? reply_next_q : reply_argument_q;
    wire link_report_up = reply_link_up;
    wire link_report_down = reply_link_down;
    // the timer waits for a gap with no table frame due, so a probe never goes ahead of a table.
    // probe_allowed is a clock old, which lets a table frame that has just arrived meet a probe.
    wire timer_request = timer_expired && ((!window_zero && !sending && probe_allowed) || !base_known);
    wire replay_request = !training && !train_pending && (nak_in_window || timer_request);
    wire limit_reached = replays == REPLAY_LIMIT[3:0] - 4'd1;
    wire timer_clear = advance || (window_zero && base_known) || training || train_pending || replay_pending
                       || replay_request || base_reply;

    // transmitter
    reg [12:0] send_addr;
    reg [6:0] send_left;
    reg send_last;
    reg [15:0] tx_seq;
    reg [15:0] tx_seq_next;
    reg prefetch_valid;
    reg [19:0] prefetch_entry;
    reg [9:0] table_addr_q;
    reg from_buffer;
    reg [39:0] generated;

    // frame table lookups for the transmitter run ahead of it in sequence order, into a queue of
    // four entries behind the prefetched one. One is issued at most every other clock, so each
    // decision sees the pointer and count that the last one changed.
    reg [15:0] fetch_seq;
    reg fetch_ready;
    reg probe_fetch;
    reg fetch_blocked;
    reg [2:0] claimed;
    reg issued_tx;
    reg busy_tx;
    reg done_tx;
    reg issued_ack;
    reg busy_ack;
    reg done_ack;
    reg [15:0] issued_seq;
    reg [15:0] lookup_seq;
    reg [19:0] queue_entry [0:3];
    reg [1:0] queue_write;
    reg [1:0] queue_read;
    reg [2:0] queue_count;

    wire at_gap = !sending;
    wire replay_start = at_gap && !training && !train_pending && burst_idle && replay_pending && base_waited;
    wire fetch_flush = replay_start || base_reply || rst;
    wire tx_lookup = fetch_ready && !fetch_blocked;
    wire ack_stale = ack_seq != committed_seq;
    wire ack_lookup = !tx_lookup && ack_stale;
    wire [9:0] table_addr = tx_lookup ? fetch_seq[9:0] : ack_seq[9:0];

    // a frame is new when its number is sent_high, because frames go out in order and a replay starts
    // below it. The compares are a clock old, so a start waits a clock after the last word of a frame
    // that did not chain, and a chained frame is at least three words after the change.
    reg start_is_new;
    reg chain_is_new;
    reg gap_settled;
    // sent_high steps a clock after the start of a new frame, to keep the start logic off its
    // enables. A frame that chains on the shortest frame reads the compare on that clock, so the
    // step is taken into it there.
    reg sent_new;

    // A timer replay is a probe: the last frame sent (sent_high - 1), then the frame that was due at
    // the gap (resume_seq), which is the first never sent unless a replay was in progress. When the
    // last outstanding frame was acknowledged as the replay started, the probe is that due frame
    // and the sequence goes on after it. The compare is registered, so the fetch and tx_seq_next
    // take the jump from the third clock of the resync burst, before the probe is looked up.
    // An acknowledgement during the burst can free the probe's words, so no frame starts in the
    // framer until the probe has been read.
    reg [15:0] resume_seq;
    reg [15:0] sent_last;
    reg probe_hold;
    wire probe_newest = replay_probe && !window_zero;
    reg probe_gap;
    reg probe_fix;
    reg probe_fix_q;

    // the prefetched entry is always the next frame to send
    wire start_frame = at_gap && !training && !train_pending && burst_idle && !replay_pending
                       && prefetch_valid && gap_settled;
    // the next frame follows on the clock after the last word when it is already prefetched. A reply
    // that sets replay_pending on this clock takes effect after that frame, as if it came a clock later.
    wire chain_frame = sending && send_last && !train_pending && !replay_pending && prefetch_valid;
    // the entry is reloaded on the clock after it is used, which is in time for a chain after three words
    wire prefetch_load = !prefetch_valid && queue_count != 3'd0;
    wire [12:0] read_addr = start_frame ? prefetch_entry[12:0] : send_addr;
    wire read_enable = start_frame || sending;
    reg from_buffer_q;
    reg [39:0] generated_q;
    reg from_buffer_r;
    reg [39:0] generated_r;

    wire [19:0] table_r;
    reg [1:0] read_bank_q;
    reg [1:0] read_bank;
    reg [1:0] read_bank_r;
    reg done_match;
    reg [12:0] commit_addr_q;
    reg ack_stale_q;
    reg space_ok;
    reg line_space_ok;
    reg [12:0] used_raw;
    reg used_wrapped;
    reg window_ok;
    reg [15:0] window_end;

    // frame table, one 1K x 18 block and one 1K x 2 block for the top bits of the length
    egr_block_ram #(.WIDTH(18), .ADDRESS_BITS(10)) frame_table (
        .clk           (clk),
        .write_enable  (word_valid && word_last),
        .write_address (committed_seq[9:0]),
        .write_data    ({current_length[4:0], current_start}),
        .read_enable   (1'b1),
        .read_address  (table_addr_q),
        .read_data     (table_r[17:0])
    );

    egr_block_ram #(.WIDTH(2), .ADDRESS_BITS(10)) frame_table_top (
        .clk           (clk),
        .write_enable  (word_valid && word_last),
        .write_address (committed_seq[9:0]),
        .write_data    (current_length[6:5]),
        .read_enable   (1'b1),
        .read_address  (table_addr_q),
        .read_data     (table_r[19:18])
    );

    // the bank is chosen a clock after the block outputs are registered
    wire [35:0] buffer_low = read_bank_r[1] ? (read_bank_r[0] ? middle_r : large_r[107:72])
                                            : (read_bank_r[0] ? large_r[71:36] : large_r[35:0]);

    always @(posedge clk) begin
        read_bank_q <= read_addr[12:11];
        read_bank <= read_bank_q;
        read_bank_r <= read_bank;
    end

    always @(posedge clk)
        if (done_tx)
            queue_entry[queue_write] <= table_r;

    always @(posedge clk) begin
        // the table address is registered ahead of the EBR and its output behind it, so a lookup
        // answers three clocks later. A flush drops the lookups in flight.
        table_addr_q <= table_addr;
        issued_tx <= tx_lookup && !fetch_flush;
        busy_tx <= issued_tx && !fetch_flush;
        done_tx <= busy_tx && !fetch_flush;
        issued_ack <= ack_lookup;
        busy_ack <= issued_ack;
        done_ack <= busy_ack;
        issued_seq <= ack_seq;
        lookup_seq <= issued_seq;

        fetch_blocked <= tx_lookup || fetch_flush;
        fetch_ready <= fetch_seq != committed_seq && claimed != 3'd4;
        if (tx_lookup)
            fetch_seq <= probe_fetch && probe_gap ? resume_seq : fetch_seq + 16'd1;
        if (tx_lookup)
            probe_fetch <= 1'b0;
        claimed <= claimed + {2'd0, tx_lookup} - {2'd0, start_frame || chain_frame};

        if (done_tx)
            queue_write <= queue_write + 2'd1;
        if (prefetch_load) begin
            prefetch_entry <= queue_entry[queue_read];
            queue_read <= queue_read + 2'd1;
        end
        queue_count <= queue_count + {2'd0, done_tx} - {2'd0, prefetch_load};
        if (prefetch_load)
            prefetch_valid <= 1'b1;
        else if (start_frame || chain_frame)
            prefetch_valid <= 1'b0;

        if (fetch_flush) begin
            fetch_seq <= base_reply ? reply_next_q : replay_start && probe_newest ? sent_last : ack_seq;
            probe_fetch <= replay_start && replay_probe && !rst;
            claimed <= 3'd0;
            queue_write <= 2'd0;
            queue_read <= 2'd0;
            queue_count <= 3'd0;
            prefetch_valid <= 1'b0;
        end

        // start of frame ack_seq, which bounds the free space. Every input is a snapshot one clock
        // old, which can only understate the free space.
        commit_addr_q <= commit_addr;
        ack_stale_q <= ack_stale;
        done_match <= lookup_seq == ack_seq;
        if (!ack_stale_q)
            ack_addr <= commit_addr_q;
        else if (done_ack && done_match)
            ack_addr <= table_r[12:0];

        // a difference that wrapped modulo 8,192 is 1,024 above the used space
        used_raw <= write_addr - ack_addr;
        used_wrapped <= write_addr < ack_addr;
        space_ok <= used_wrapped ? used_raw < BUFFER_WORDS + 13'd1024 - BUFFER_MARGIN
                                 : used_raw < BUFFER_WORDS - BUFFER_MARGIN;
        line_space_ok <= used_wrapped ? used_raw < LINE_WORDS + 13'd1024 : used_raw < LINE_WORDS;
        // build_seq steps by one and ack_seq only advances, so the window is full exactly when
        // build_seq reaches window_end. A window_end one clock old can only stop a frame early.
        window_end <= ack_seq + TABLE_LIMIT;
        window_ok <= build_seq != window_end;
        base_known_q <= base_known;
        frame_allowed <= base_known_q && space_ok && window_ok && !probe_hold;
        line_allowed <= base_known_q && line_space_ok && window_ok && !probe_hold;

        read_addr_q <= read_addr;
        read_enable_q <= read_enable;
        from_buffer_q <= read_enable;
        generated_q <= IDLE_WORD;
        from_buffer <= from_buffer_q;
        generated <= generated_q;
        from_buffer_r <= from_buffer;
        generated_r <= generated;
        link_word <= from_buffer_r ? {top_r, buffer_low} : generated_r;

        if (sending) begin
            send_addr <= next_addr(send_addr);
            send_left <= send_left - 7'd1;
            send_last <= send_left == 7'd2;
            if (send_last) begin
                sending <= chain_frame;
                tx_seq <= tx_seq_next;
                tx_seq_next <= tx_seq_next + 16'd1;
            end
            if (chain_frame) begin
                send_addr <= prefetch_entry[12:0];
                send_left <= prefetch_entry[19:13];
                send_last <= prefetch_entry[19:13] == 7'd1;
            end
        end else if (training) begin
            generated_q <= training_word(train_index);
            train_index <= train_index + 2'd1;
        end else if (train_pending) begin
            training <= 1'b1;
            train_pending <= 1'b0;
            train_index <= 2'd0;
        end else if (burst_left != 4'd0) begin
            generated_q <= burst_left != 4'd1 ? training_word(train_index)
                         : base_known ? START_WORD : BASE_WORD;
            train_index <= train_index + 2'd1;
            burst_left <= burst_left - 4'd1;
            burst_idle <= burst_left == 4'd1;
        end else if (replay_pending && base_waited) begin
            replay_pending <= 1'b0;
            burst_left <= BURST_WORDS;
            burst_idle <= 1'b0;
            train_index <= 2'd0;
            tx_seq <= probe_newest ? sent_last : ack_seq;
            tx_seq_next <= probe_newest ? sent_high : ack_seq + 16'd1;
            resume_seq <= tx_seq;
        end else if (start_frame) begin
            sending <= 1'b1;
            send_addr <= next_addr(prefetch_entry[12:0]);
            send_left <= prefetch_entry[19:13] - 7'd1;
            send_last <= prefetch_entry[19:13] == 7'd2;
        end

        sent_new <= (start_frame && start_is_new) || (chain_frame && chain_is_new);
        if (sent_new)
            sent_high <= sent_high + 16'd1;
        // steps with sent_high, so the probe's number is ready at the gap after a 3-word frame
        sent_last <= sent_new ? sent_high : sent_high - 16'd1;
        start_is_new <= tx_seq == sent_high;
        chain_is_new <= sent_new || tx_seq_next == sent_high;
        gap_settled <= !(sending && send_last && !chain_frame);

        // the first frame to end after a probe's burst is the probe
        if (replay_start)
            probe_hold <= probe_newest;
        else if ((sending && send_last) || training || train_pending)
            probe_hold <= 1'b0;

        probe_allowed <= !table_unsent && !(table_waiting && frame_allowed) && !table_start;
        table_fresh <= table_start;
        table_passed <= sent_high - table_seq - 16'd1 < 16'h8000;
        if (table_start) begin
            table_unsent <= 1'b1;
            table_seq <= status_seq;
        end else if (table_passed && !table_fresh) begin
            table_unsent <= 1'b0;
        end

        probe_gap <= resume_seq != tx_seq;
        probe_fix <= replay_start && replay_probe && !rst;
        probe_fix_q <= probe_fix;
        if (probe_fix_q && probe_gap)
            tx_seq_next <= resume_seq;

        replay_pulse <= 1'b0;
        retrain_pulse <= 1'b0;
        seq_load <= 1'b0;

        if (word_valid && word_last)
            committed_seq <= committed_seq + 16'd1;

        // after a reset the first frame takes the number that the receiver expects
        if (base_reply) begin
            base_known <= 1'b1;
            seq_load <= 1'b1;
            seq_base <= reply_next_q;
            ack_seq <= reply_next_q;
            sent_high <= reply_next_q;
            tx_seq <= reply_next_q;
            tx_seq_next <= reply_next_q + 16'd1;
            committed_seq <= reply_next_q;
        end

        if (!base_waited) begin
            base_timer <= base_timer + 1'b1;
            base_waited <= base_timer == TIMER_LAST;
        end

        failure_due <= 1'b0;
        if (failure_taken)
            failure_pending <= 1'b0;
        if (failure_due)
            failure_pending <= 1'b1;

        if (advance) begin
            ack_seq <= advance_to;
            replays <= 4'd0;
            failure_reported <= 1'b0;
        end

        // the expiry flag is kept beside the count, so replay_timer == TIMER_CYCLES exactly while it is set
        if (timer_clear) begin
            replay_timer <= {TIMER_BITS{1'b0}};
            timer_expired <= 1'b0;
        end else if (!timer_expired) begin
            replay_timer <= replay_timer + 1'b1;
            timer_expired <= replay_timer == TIMER_LAST;
        end

        if (replay_request) begin
            if (limit_reached && !advance) begin
                train_pending <= 1'b1;
                retrain_pulse <= 1'b1;
                replays <= 4'd0;
            end else begin
                replay_pending <= 1'b1;
                replay_probe <= !nak_in_window;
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
                replay_probe <= 1'b0;
                retrain_timer <= {RETRAIN_BITS{1'b0}};
            end else if (retrain_timer == RETRAIN_CYCLES[RETRAIN_BITS-1:0]) begin
                retrain_timer <= {RETRAIN_BITS{1'b0}};
                retrain_pulse <= 1'b1;
                if (!failure_reported) begin
                    failure_reported <= 1'b1;
                    failure_due <= 1'b1;
                end
            end else begin
                retrain_timer <= retrain_timer + 1'b1;
            end
        end

        if (rst) begin
            base_known <= 1'b0;
            base_known_q <= 1'b0;
            base_timer <= {TIMER_BITS{1'b0}};
            base_waited <= 1'b0;
            seq_load <= 1'b0;
            committed_seq <= 16'd0;
            ack_seq <= 16'd0;
            replays <= 4'd0;
            replay_timer <= {TIMER_BITS{1'b0}};
            timer_expired <= 1'b0;
            retrain_timer <= {RETRAIN_BITS{1'b0}};
            failure_reported <= 1'b0;
            failure_due <= 1'b0;
            train_pending <= 1'b0;
            replay_pending <= 1'b0;
            replay_probe <= 1'b0;
            probe_hold <= 1'b0;
            table_unsent <= 1'b0;
            failure_pending <= 1'b0;
            sending <= 1'b0;
            tx_seq <= 16'd0;
            tx_seq_next <= 16'd1;
            sent_high <= 16'd0;
            sent_new <= 1'b0;
            issued_ack <= 1'b0;
            busy_ack <= 1'b0;
            done_ack <= 1'b0;
            ack_addr <= 13'd0;
            commit_addr_q <= 13'd0;
            ack_stale_q <= 1'b0;
            space_ok <= 1'b0;
            line_space_ok <= 1'b0;
            window_ok <= 1'b0;
            frame_allowed <= 1'b0;
            line_allowed <= 1'b0;
            training <= 1'b1;
            train_index <= 2'd0;
            burst_left <= 4'd0;
            burst_idle <= 1'b1;
            from_buffer <= 1'b0;
            from_buffer_q <= 1'b0;
            from_buffer_r <= 1'b0;
            read_enable_q <= 1'b0;
        end
    end

    always @(posedge clk)
        link_up <= !training && !train_pending && !rst;

    // seq_load and seq_base a clock late for build_seq, which is placed beside the window check.
    // The framer registers its own copy for header_seq, and both are kept, or synthesis merges them.
    (* keep *)
    always @(posedge clk) begin
        build_load <= seq_load && !rst;
        build_base <= seq_base;
    end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && burst_idle !== (burst_left == 4'd0))
            $error("egr_sender: burst_idle %b with burst_left %0d", burst_idle, burst_left);
`endif

    // batch end marks
    reg [17:0] marks [0:3];
    reg [2:0] mark_head;
    reg [2:0] mark_tail;
    reg [17:0] mark_first;
    reg mark_present;
    reg [15:0] ack_last;
    reg mark_ripe;
    reg mark_moved;
    reg mark_settled;
    // an acknowledgement that moved ack_seq, a clock late, because the marks sit across the sender's
    // memories from the reply logic. ack_seq only grows after the base is known, so a head check
    // on an older ack_seq can only find a mark unripe; a failure waits for the same clock, which
    // keeps events in their old order.
    reg ack_moved;

    wire mark_push = mark_valid && mark_ready;

    // the head check takes two clocks, so it is trusted only after two clocks in which neither the
    // queue nor ack_seq moved; a failure waits for it too, which keeps events in their old order.
    // An event is held until the event FIFO takes it, and the next one waits for that.
    wire mark_done = mark_ripe && mark_settled && !event_valid;

    assign failure_taken = failure_pending && mark_settled && !mark_ripe && !event_valid;
    assign mark_ready = (mark_tail - mark_head) != 3'd4;

    always @(posedge clk)
        if (mark_push)
            marks[mark_tail[1:0]] <= {mark_slot, mark_seq};

    always @(posedge clk) begin
        mark_first <= marks[mark_head[1:0]];
        mark_present <= mark_head != mark_tail;
        ack_last <= ack_seq - 16'd1;
        mark_ripe <= mark_present && ack_last - mark_first[15:0] < 16'h8000;
        ack_moved <= advance || base_reply;
        mark_moved <= mark_push || mark_done || ack_moved;
        mark_settled <= !mark_moved && !(mark_push || mark_done || ack_moved);

        if (event_valid && event_ready)
            event_valid <= 1'b0;
        if (mark_push)
            mark_tail <= mark_tail + 3'd1;

        if (mark_done) begin
            mark_head <= mark_head + 3'd1;
            event_valid <= 1'b1;
            event_kind <= 2'd1;
            event_slot <= mark_first[17:16];
        end else if (failure_taken) begin
            event_valid <= 1'b1;
            event_kind <= 2'd2;
            event_slot <= 2'd0;
        end

        if (rst) begin
            mark_head <= 3'd0;
            mark_tail <= 3'd0;
            mark_present <= 1'b0;
            mark_ripe <= 1'b0;
            mark_moved <= 1'b1;
            mark_settled <= 1'b0;
            ack_moved <= 1'b0;
            event_valid <= 1'b0;
        end
    end

    // unacknowledged status frames, by sequence number
    reg [15:0] status_seqs [0:31];
    reg [5:0] status_head;
    reg [5:0] status_tail;
    reg [15:0] status_first;
    reg status_present;
    reg status_acked;
    reg [1:0] status_settle;
    reg [5:0] status_used;

    // the head check takes two clocks after a pop, like the batch end check
    wire status_pop = status_acked && status_settle == 2'd0;

    always @(posedge clk)
        if (status_start)
            status_seqs[status_tail[4:0]] <= status_seq;

    always @(posedge clk) begin
        status_first <= status_seqs[status_head[4:0]];
        status_present <= status_head != status_tail;
        status_acked <= status_present && ack_last - status_first < 16'h8000;

        if (status_start)
            status_tail <= status_tail + 6'd1;
        if (status_pop)
            status_head <= status_head + 6'd1;
        if (status_pop)
            status_settle <= 2'd2;
        else if (status_settle != 2'd0)
            status_settle <= status_settle - 2'd1;

        // A status counts from the clock on which the queue offers it to the framer until its
        // acknowledgement. The queue decides its next message two clocks after an offer at the
        // earliest, so the offer itself is counted here as well.
        status_used <= status_used + {5'd0, status_offered} - {5'd0, status_pop};
        status_allowed <= status_offered ? status_used < STATUS_FRAMES - 6'd1 : status_used < STATUS_FRAMES;

        if (rst) begin
            status_head <= 6'd0;
            status_tail <= 6'd0;
            status_present <= 1'b0;
            status_acked <= 1'b0;
            status_settle <= 2'd0;
            status_used <= 6'd0;
            status_allowed <= 1'b0;
        end
    end

endmodule

`default_nettype wire
