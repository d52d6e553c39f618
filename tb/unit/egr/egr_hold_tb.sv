`timescale 1ps/1ps
`default_nettype none

module egr_hold_tb;

    `include "egr_bench.svh"

    // replay buffer limits of the specification, in link words
    localparam integer LINE_SHARE_WORDS = 2304;
    localparam integer FRAME_LIMIT_WORDS = 7040;
    localparam integer BUFFER_WORDS = 7168;
    localparam integer STATUS_LIMIT_WORDS = 80;
    localparam integer STATUS_WORDS = 3;
    localparam integer STATUS_FRAMES = 26;
    localparam integer STATUS_QUEUE = 64;

    string test_name;

    // core-side streams and the frames they must become. Lines, tables and status frames are
    // each kept in their own order, because a table frame may pass a waiting status frame.
    localparam integer KIND_LINE = 0;
    localparam integer KIND_TABLE = 1;
    localparam integer KIND_STATUS = 2;

    reg [7:0] expected_bytes [0:262143];
    integer expected_fill = 0;
    integer expected_lines [$];
    integer expected_tables [$];
    integer expected_statuses [$];
    integer queued [3];
    integer delivered [3];
    integer end_slot [$];
    integer end_lines [$];
    integer slot_events = 0;
    integer failure_events = 0;
    integer content_errors = 0;

    function automatic integer frame_kind(input [7:0] frame_type);
        if (frame_type == 8'hF3)
            return KIND_TABLE;
        if (frame_type == 8'hF4)
            return KIND_STATUS;
        return KIND_LINE;
    endfunction

    // an expected frame is its start in expected_bytes times 1024 plus its length
    task automatic expect_frame(input integer kind, input integer start, input integer length);
        case (kind)
            KIND_LINE: expected_lines.push_back(start * 1024 + length);
            KIND_TABLE: expected_tables.push_back(start * 1024 + length);
            default: expected_statuses.push_back(start * 1024 + length);
        endcase
    endtask

    function automatic integer pending(input integer kind);
        case (kind)
            KIND_LINE: return expected_lines.size();
            KIND_TABLE: return expected_tables.size();
            default: return expected_statuses.size();
        endcase
    endfunction

    function automatic integer next_frame(input integer kind);
        case (kind)
            KIND_LINE: return expected_lines.pop_front();
            KIND_TABLE: return expected_tables.pop_front();
            default: return expected_statuses.pop_front();
        endcase
    endfunction

    function automatic integer next_expected();
        if (expected_fill > 262143 - 512)
            expected_fill = 0;
        return expected_fill;
    endfunction

    task automatic queue_full_line(input [1:0] slot, input [31:0] address);
        reg [63:0] word;
        integer start;
        start = next_expected();
        expect_frame(KIND_LINE, start, 71);
        line_queue.push_back({1'b1, 1'b0, 4'd1, slot, 26'd0, address});
        expected_bytes[start] = 8'hF1;
        for (int i = 0; i < 4; i++)
            expected_bytes[start + 3 + i] = address[8 * i +: 8];
        for (int w = 0; w < 8; w++) begin
            word = {$urandom, $urandom};
            line_queue.push_back({1'b0, w == 7, word});
            for (int i = 0; i < 8; i++)
                expected_bytes[start + 7 + 8 * w + i] = word[8 * i +: 8];
        end
        expected_fill = start + 71;
        queued[KIND_LINE] = queued[KIND_LINE] + 1;
    endtask

    // one data word, the shortest line frame (5 link words)
    task automatic queue_short_line(input [1:0] slot, input [31:0] address);
        reg [63:0] word;
        integer start;
        start = next_expected();
        expect_frame(KIND_LINE, start, 17);
        line_queue.push_back({1'b1, 1'b0, 4'd2, slot, 6'd0, 6'd7, 14'd0, address});
        expected_bytes[start] = 8'hF2;
        for (int i = 0; i < 4; i++)
            expected_bytes[start + 3 + i] = address[8 * i +: 8];
        expected_bytes[start + 7] = 8'd0;
        expected_bytes[start + 8] = 8'd7;
        word = {$urandom, $urandom};
        line_queue.push_back({1'b0, 1'b1, word});
        for (int i = 0; i < 8; i++)
            expected_bytes[start + 9 + i] = word[8 * i +: 8];
        expected_fill = start + 17;
        queued[KIND_LINE] = queued[KIND_LINE] + 1;
    endtask

    task automatic queue_end(input [1:0] slot, input [15:0] batch);
        line_queue.push_back({1'b1, 1'b1, 4'd3, slot, 42'd0, batch});
        end_slot.push_back(slot);
        end_lines.push_back(queued[KIND_LINE]);
    endtask

    task automatic queue_message(input [7:0] frame_type, input [1:0] slot, input integer count,
                                 input [15:0] batch);
        reg [63:0] word;
        reg [7:0] payload [0:1023];
        integer words;
        integer start;
        integer kind;
        words = (count + 7) / 8;
        for (int i = 0; i < 8 * words; i++)
            payload[i] = i < count ? $urandom : 8'h00;
        payload[0] = batch[7:0];
        payload[1] = batch[15:8];
        if (frame_type == 8'hF3)
            payload[4] = (count - 5) / 10;
        else
            payload[4] = {6'd0, slot};
        kind = frame_kind(frame_type);
        start = next_expected();
        expect_frame(kind, start, 3 + count);
        message_queue.push_back({words == 0, frame_type, count[7:0], slot, count[9:8], 44'd0});
        expected_bytes[start] = frame_type;
        for (int i = 0; i < count; i++)
            expected_bytes[start + 3 + i] = payload[i];
        for (int w = 0; w < words; w++) begin
            for (int i = 0; i < 8; i++)
                word[8 * i +: 8] = payload[8 * w + i];
            message_queue.push_back({w == words - 1, word});
        end
        expected_fill = start + 3 + count;
        queued[kind] = queued[kind] + 1;
    endtask

    // a table of 512 partitions, 16 frames of 32 entries (67 link words each)
    task automatic queue_table_512(input [1:0] slot, input [15:0] batch);
        for (int i = 0; i < 16; i++)
            queue_message(8'hF3, slot, 5 + 10 * 32, batch);
    endtask

    // status frame, its batch number naming it
    task automatic queue_status(input [1:0] slot, input [15:0] batch);
        queue_message(8'hF4, slot, 5, batch);
    endtask

    task automatic forget_queued();
        line_queue.delete();
        message_queue.delete();
        expected_lines.delete();
        expected_tables.delete();
        expected_statuses.delete();
        for (int k = 0; k < 3; k++) begin
            queued[k] = 0;
            delivered[k] = 0;
        end
        end_slot.delete();
        end_lines.delete();
    endtask

    // end markers taken by the link
    integer markers_taken = 0;

    always @(posedge core_clk)
        if (line_valid && line_ready && line_first && line_data[63:60] == 4'd3)
            markers_taken = markers_taken + 1;

    // status messages and table frames taken by the link at the message port
    integer statuses_taken = 0;
    integer tables_taken = 0;
    bit message_header = 1'b1;

    always @(posedge core_clk)
        if (message_valid && message_ready) begin
            if (message_header && message_data[63:56] == 8'hF4)
                statuses_taken = statuses_taken + 1;
            if (message_header && message_data[63:56] == 8'hF3)
                tables_taken = tables_taken + 1;
            message_header = message_last;
        end

    // core side held: from a reset of either side until the link takes transfers again. The
    // request is registered before it blocks the ports, so an event shown on the clock on which
    // the link first sees it still counts. An event shown while core_rst is high goes to a core
    // in reset and is not counted.
    bit core_side_held = 1'b1;
    bit [1:0] tx_request_seen = 2'b00;
    integer event_run = 0;
    integer event_run_peak = 0;
    integer events_in_reset = 0;
    realtime last_event_time = 0;

    // planted faults (+plant=NAME) show that each check can fail. drop_event loses the third slot
    // event, repeat_event shows the first one twice, stale_event shows the last one before a
    // reset again once the core side is free, and event_in_reset shows one on the second clock
    // of the block. double_count counts every frame twice in the unacknowledged words,
    // status_order expects the first two status frames the other way round, drop_status and
    // drop_table lose the 30th status frame and the 10th table frame that the receiver takes,
    // ack_leak lets one ACK out once the hold has brought 26 status frames, hold_messages keeps
    // back every message after the 80th status message until the hold ends, and probe_copy takes
    // the probe's copy as different from the first.
    string plant = "";
    integer plant_count = 0;
    bit plant_pending = 1'b0;
    reg [1:0] plant_slot = 2'd0;
    bit seen_valid;
    reg [1:0] seen_kind;
    reg [1:0] seen_slot;
    integer held_clocks = 0;

    always @(posedge core_clk) begin
        seen_valid = event_valid;
        seen_kind = event_kind;
        seen_slot = event_slot;
        if (plant == "drop_event" && seen_valid && seen_kind == 2'd1) begin
            plant_count = plant_count + 1;
            if (plant_count == 3)
                seen_valid = 1'b0;
        end else if (plant == "repeat_event" && !seen_valid && plant_pending) begin
            {seen_valid, seen_kind, seen_slot, plant_pending} = {1'b1, 2'd1, plant_slot, 1'b0};
        end else if (plant == "repeat_event" && seen_valid && seen_kind == 2'd1 && plant_count == 0) begin
            {plant_count, plant_pending, plant_slot} = {32'd1, 1'b1, seen_slot};
        end else if (plant == "stale_event" && seen_valid && seen_kind == 2'd1 && !core_rst) begin
            plant_slot = seen_slot;
        end else if (plant == "stale_event" && !seen_valid && core_side_held && !core_rst && line_ready) begin
            {seen_valid, seen_kind, seen_slot} = {1'b1, 2'd1, plant_slot};
        end else if (plant == "event_in_reset" && !seen_valid && core_side_held && !core_rst && held_clocks == 1) begin
            {seen_valid, seen_kind, seen_slot} = {1'b1, 2'd1, 2'd1};
        end
        held_clocks = core_side_held ? held_clocks + 1 : 0;

        if (core_rst || tx_request_seen[1]) begin
            if (!core_side_held) begin
                end_slot.delete();
                end_lines.delete();
            end
            core_side_held = 1'b1;
        end else if (line_ready) begin
            core_side_held = 1'b0;
        end
        tx_request_seen = {tx_request_seen[0], tx_rst_request};

        event_run = seen_valid ? event_run + 1 : 0;
        if (event_run > event_run_peak)
            event_run_peak = event_run;

        if (seen_valid && core_rst) begin
            events_in_reset = events_in_reset + 1;
        end else if (seen_valid) begin
            last_event_time = $realtime;
            if (core_side_held) begin
                check(0, $sformatf("event (kind %0d, slot %0d) presented while the core side is in reset",
                                   seen_kind, seen_slot));
            end else if (seen_kind == 2'd1) begin
                slot_events = slot_events + 1;
                if (end_slot.size() == 0) begin
                    check(0, $sformatf("slot %0d acknowledged with no batch end queued", seen_slot));
                end else begin
                    check(seen_slot == end_slot[0],
                          $sformatf("slot %0d acknowledged, slot %0d expected next", seen_slot, end_slot[0]));
                    check(delivered[KIND_LINE] >= end_lines[0], "slot acknowledged before its lines were delivered");
                    void'(end_slot.pop_front());
                    void'(end_lines.pop_front());
                end
            end else if (seen_kind == 2'd2) begin
                failure_events = failure_events + 1;
            end else begin
                check(0, "unknown event kind");
            end
        end
    end

    // unacknowledged words as the card counts them: every frame the receiver took in order and
    // has not acknowledged, at its padded length on the link
    integer words_at_seq [0:65535];
    bit status_at_seq [0:65535];
    reg [15:0] oldest_unacked = 16'd0;
    integer unacked_words = 0;
    integer unacked_status_words = 0;
    bit watch_reserve = 1'b0;
    integer unacked_peak = 0;
    integer status_peak = 0;
    integer start_peak = 0;
    integer status_start_peak = 0;

    task automatic acknowledged(input [15:0] last);
        while (16'(last + 16'd1 - oldest_unacked) != 16'd0 && 16'(last + 16'd1 - oldest_unacked) < 16'h8000
               && oldest_unacked != expected_seq) begin
            unacked_words = unacked_words - words_at_seq[oldest_unacked];
            if (status_at_seq[oldest_unacked])
                unacked_status_words = unacked_status_words - words_at_seq[oldest_unacked];
            oldest_unacked = oldest_unacked + 16'd1;
        end
    endtask

    // the card counts a frame only once it has left the framer, so when it chooses a frame its
    // count can lack the one before.
    integer frame_start_faults = 0;
    integer line_start_faults = 0;
    integer status_start_faults = 0;
    integer previous_words = 0;
    bit previous_status = 1'b0;
    string first_frame_fault = "";
    string first_line_fault = "";
    string first_status_fault = "";

    task automatic account(input [15:0] seq, input integer link_words, input bit status, input bit line);
        integer words;
        integer counted;
        integer counted_status;
        words = plant == "double_count" ? 2 * link_words : link_words;
        counted = unacked_words - previous_words;
        counted_status = unacked_status_words - (previous_status ? previous_words : 0);
        if (watch_reserve) begin
            if (counted > start_peak)
                start_peak = counted;
            if (counted >= FRAME_LIMIT_WORDS) begin
                if (frame_start_faults == 0)
                    first_frame_fault = $sformatf("frame %0d at %0d words", seq, counted);
                frame_start_faults = frame_start_faults + 1;
            end
            if (line && counted >= LINE_SHARE_WORDS) begin
                if (line_start_faults == 0)
                    first_line_fault = $sformatf("frame %0d at %0d words", seq, counted);
                line_start_faults = line_start_faults + 1;
            end
            if (status && counted_status > status_start_peak)
                status_start_peak = counted_status;
            if (status && counted_status >= STATUS_LIMIT_WORDS) begin
                if (status_start_faults == 0)
                    first_status_fault = $sformatf("frame %0d at %0d status words", seq, counted_status);
                status_start_faults = status_start_faults + 1;
            end
        end
        previous_words = words;
        previous_status = status;
        words_at_seq[seq] = words;
        status_at_seq[seq] = status;
        unacked_words = unacked_words + words;
        if (status)
            unacked_status_words = unacked_status_words + words;
        if (watch_reserve) begin
            if (unacked_words > unacked_peak)
                unacked_peak = unacked_words;
            if (unacked_status_words > status_peak)
                status_peak = unacked_status_words;
        end
    endtask

    // receiver model hooks
    task automatic status_sent(input [7:0] type_byte, input [15:0] argument);
        if (type_byte == 8'h11 || type_byte == 8'h12 || type_byte == 8'h14)
            acknowledged(type_byte == 8'h12 ? argument - 16'd1 : argument);
    endtask

    task automatic deliver();
        integer kind;
        integer start;
        integer length;
        bit same;
        account({frame_bytes[2], frame_bytes[1]}, frame_words_needed, frame_bytes[0] == 8'hF4,
                frame_bytes[0] == 8'hF1 || frame_bytes[0] == 8'hF2);
        kind = frame_kind(frame_bytes[0]);
        if ((plant == "drop_status" && kind == KIND_STATUS) || (plant == "drop_table" && kind == KIND_TABLE)) begin
            plant_count = plant_count + 1;
            if (plant_count == (kind == KIND_STATUS ? 30 : 10))
                return;
        end
        if (pending(kind) == 0) begin
            check(0, $sformatf("frame of type %02x with none of its kind queued", frame_bytes[0]));
            return;
        end
        start = next_frame(kind);
        length = start % 1024;
        start = start / 1024;
        delivered[kind] = delivered[kind] + 1;
        same = length == frame_length;
        for (int i = 0; i < length && same; i++)
            if (i != 1 && i != 2 && expected_bytes[start + i] != frame_bytes[i])
                same = 1'b0;
        if (!same) begin
            content_errors = content_errors + 1;
            check(0, $sformatf("frame of type %02x (batch %02x%02x) differs from the next one of its kind queued",
                               frame_bytes[0], frame_bytes[4], frame_bytes[3]));
        end
    endtask

    function automatic integer outstanding();
        return expected_lines.size() + expected_tables.size() + expected_statuses.size() + end_slot.size();
    endfunction

    task automatic wait_drained(input integer limit, input string what);
        integer waited;
        waited = 0;
        while (outstanding() != 0 && waited < limit) begin
            core_cycles(100);
            waited = waited + 100;
        end
        check(expected_lines.size() == 0, $sformatf("%s: every line delivered (%0d left)", what, expected_lines.size()));
        check(expected_tables.size() == 0,
              $sformatf("%s: every table frame delivered (%0d left)", what, expected_tables.size()));
        check(expected_statuses.size() == 0,
              $sformatf("%s: every status frame delivered (%0d left)", what, expected_statuses.size()));
        check(end_slot.size() == 0, $sformatf("%s: every batch end acknowledged (%0d left)", what, end_slot.size()));
    endtask

    // no acknowledgement waiting or on its way, and the card has heard the last one
    task automatic wait_acknowledged();
        for (int i = 0; i < 2000 && (pending_ack || sending || unacked_words != 0); i++)
            core_cycles(10);
        core_cycles(100);
        check(unacked_words == 0, $sformatf("every frame acknowledged before the test (%0d words left)", unacked_words));
    endtask

    task automatic release_acks();
        block_acks = 1'b0;
        ack_value = expected_seq - 16'd1;
        pending_ack = 1'b1;
    endtask

    // the first base request goes out 50 us after a reset, and no frame before its answer, so the
    // tests start their traffic only once the base is known
    task automatic wait_link_up(input string what);
        for (int i = 0; i < 2000 && link_up !== 1'b1; i++)
            core_cycles(100);
        check(link_up === 1'b1, {what, ": link up"});
        for (int i = 0; i < 2000 && dut.core.sender.base_known !== 1'b1; i++)
            core_cycles(100);
        check(dut.core.sender.base_known === 1'b1, {what, ": sequence base known"});
    endtask

    // ACKs held and full writes queued until the lines stop at their share
    task automatic hold_and_fill_lines(input integer lines, input [31:0] address);
        integer last;
        block_acks = 1'b1;
        watch_reserve = 1'b1;
        for (int i = 0; i < lines; i++)
            queue_full_line(2'd2, address + i);
        last = -1;
        for (int i = 0; i < 2000 && last != delivered[KIND_LINE]; i++) begin
            last = delivered[KIND_LINE];
            core_cycles(200);
        end
    endtask

    // Lines fill their share with acknowledgements held, then status frames are queued ahead of a
    // table of 512 partitions. With more than 90 of them (status_queue_full_N) the first one that
    // finds the status queue full waits at the head of the message stream with the table behind
    // it, so the table goes out only after the hold.
    task automatic status_reserve(input integer statuses, input bit queue_full);
        integer tables_before;
        integer tables_in_hold;
        integer statuses_in_hold;
        integer failures_before;
        integer swap;
        reg [64:0] held_messages [$];

        failures_before = failure_events;
        wait_acknowledged();
        hold_and_fill_lines(300, 32'h400);
        $display("lines stopped after %0d full writes, %0d words unacknowledged", delivered[KIND_LINE], unacked_words);
        check(unacked_words >= LINE_SHARE_WORDS - 15,
              $sformatf("lines fill their share of %0d words (%0d)", LINE_SHARE_WORDS, unacked_words));

        tables_before = delivered[KIND_TABLE];
        for (int i = 0; i < statuses; i++)
            queue_status(2'(i), 16'h100 + 16'(i));
        queue_table_512(2'd3, 16'h0200);
        if (plant == "status_order") begin
            swap = expected_statuses[0];
            expected_statuses[0] = expected_statuses[1];
            expected_statuses[1] = swap;
        end
        if (plant == "hold_messages")
            while (message_queue.size() > 160)
                held_messages.push_front(message_queue.pop_back());

        // a leaked ACK restarts the hold, which still ends within the eight timer replays
        if (plant == "ack_leak") begin
            for (int i = 0; i < 9000 && delivered[KIND_STATUS] < STATUS_FRAMES; i++)
                core_cycles(1);
            release_acks();
            for (int i = 0; i < 1000 && !sending; i++)
                core_cycles(1);
            block_acks = 1'b1;
        end

        // hold for 100 us, within the eight timer replays that end in a link failure
        core_cycles(9000);
        tables_in_hold = delivered[KIND_TABLE] - tables_before;
        statuses_in_hold = delivered[KIND_STATUS];
        $display("hold: %0d of 16 table frames and %0d of %0d status frames sent, %0d words unacknowledged (peak %0d, frame starts up to %0d), status words %0d (peak %0d, status starts up to %0d)",
                 tables_in_hold, statuses_in_hold, statuses, unacked_words, unacked_peak, start_peak,
                 unacked_status_words, status_peak, status_start_peak);
        if (queue_full) begin
            $display("hold: %0d status messages and %0d table frames taken at the message port", statuses_taken,
                     tables_taken);
            check(queued[KIND_STATUS] == statuses && statuses > STATUS_FRAMES + STATUS_QUEUE,
                  $sformatf("more than %0d status messages queued (%0d of %0d)", STATUS_FRAMES + STATUS_QUEUE,
                            queued[KIND_STATUS], statuses));
            check(statuses_in_hold == STATUS_FRAMES,
                  $sformatf("%0d status frames started during the hold (%0d)", STATUS_FRAMES, statuses_in_hold));
            check(tables_in_hold == 0,
                  $sformatf("no table frame passes the status message at the head of the stream (%0d of 16 sent)",
                            tables_in_hold));
            check(statuses_taken >= STATUS_FRAMES + STATUS_QUEUE,
                  $sformatf("at least %0d status messages taken by the link (%0d)", STATUS_FRAMES + STATUS_QUEUE,
                            statuses_taken));
        end else begin
            check(tables_in_hold == 16, $sformatf("every table frame sent during the hold (%0d of 16)", tables_in_hold));
        end
        check(line_start_faults == 0,
              $sformatf("every line frame started below %0d unacknowledged words (%0d not, first %s)",
                        LINE_SHARE_WORDS, line_start_faults, first_line_fault));
        check(frame_start_faults == 0,
              $sformatf("every frame started below %0d unacknowledged words (%0d not, first %s)", FRAME_LIMIT_WORDS,
                        frame_start_faults, first_frame_fault));
        check(status_start_faults == 0,
              $sformatf("every status frame started below %0d unacknowledged status words (%0d not, first %s)",
                        STATUS_LIMIT_WORDS, status_start_faults, first_status_fault));
        check(unacked_peak <= BUFFER_WORDS,
              $sformatf("unacknowledged words within the replay buffer (peak %0d of %0d)", unacked_peak, BUFFER_WORDS));
        check(status_peak < STATUS_LIMIT_WORDS + STATUS_WORDS,
              $sformatf("status words outstanding below %0d plus one status frame (peak %0d)", STATUS_LIMIT_WORDS,
                        status_peak));
        check(failure_events == failures_before, "no egress failure during the hold");

        foreach (held_messages[i])
            message_queue.push_back(held_messages[i]);
        watch_reserve = 1'b0;
        release_acks();
        wait_drained(200000, "after the hold");
        check(delivered[KIND_STATUS] == statuses,
              $sformatf("every status frame delivered once (%0d of %0d)", delivered[KIND_STATUS], statuses));
        if (queue_full)
            check(delivered[KIND_TABLE] - tables_before == 16,
                  $sformatf("every table frame delivered once (%0d of 16)", delivered[KIND_TABLE] - tables_before));
        check(content_errors == 0, "lines, table frames and status frames each in order and intact");
        check(failure_events == failures_before, "no egress failure after the hold");
    endtask

    // one acknowledgement covers the batch end markers of many batches
    task automatic event_burst(input integer markers);
        integer last;
        integer events_before;

        wait_acknowledged();
        block_acks = 1'b1;
        event_run_peak = 0;
        events_before = slot_events;
        for (int b = 0; b < markers; b++) begin
            queue_short_line(2'(b), 32'h800 + b);
            queue_end(2'(b), 16'(b));
        end
        last = -1;
        for (int i = 0; i < 200 && last != delivered[KIND_LINE]; i++) begin
            last = delivered[KIND_LINE];
            core_cycles(500);
        end
        $display("hold: %0d of %0d batches sent, %0d end markers taken by the link, %0d slot events so far",
                 delivered[KIND_LINE], markers, markers_taken, slot_events - events_before);
        check(slot_events == events_before, "no slot acknowledged while acknowledgements are held");

        release_acks();
        wait_drained(200000, "event burst");
        core_cycles(2000);
        $display("slot events %0d of %0d, longest run on consecutive core clocks %0d, failures %0d",
                 slot_events - events_before, markers, event_run_peak, failure_events);
        check(slot_events - events_before == markers,
              $sformatf("one slot event a batch end marker (%0d of %0d)", slot_events - events_before, markers));
        check(failure_events == 0, "no egress failure in the burst");
        check(content_errors == 0, "lines in order and intact");
    endtask

    task automatic pulse_reset(input bit tx_only);
        if (tx_only) begin
            @(posedge core_clk) tx_rst_request <= 1'b1;
            core_cycles(5);
            @(posedge core_clk) tx_rst_request <= 1'b0;
        end else begin
            @(negedge core_clk) core_rst = 1'b1;
            core_cycles(4);
            @(negedge core_clk) core_rst = 1'b0;
        end
    endtask

    // an ACK that covers a batch end marker arrives around a reset of the core or tx domain. The
    // event may reach the core before the reset or be lost with the emptied crossing, but it never
    // shows while the core side is held and never for a marker taken before the reset.
    integer event_latency = 0;
    integer events_ahead = 0;
    integer events_lost = 0;

    task automatic ack_around_reset(input bit tx_only, input integer offset, input bit do_reset);
        integer events_before;
        realtime check_byte_time;
        string what;

        what = do_reset ? $sformatf("%s reset %0d clocks after the ACK's check byte starts",
                                    tx_only ? "tx" : "core", offset)
                        : "ACK with no reset";
        wait_link_up(what);
        wait_acknowledged();
        block_acks = 1'b1;
        events_before = slot_events;
        queue_short_line(2'd1, 32'hA00 + offset);
        queue_end(2'd1, 16'h1000 + 16'(offset));
        for (int i = 0; i < 200 && delivered[KIND_LINE] != queued[KIND_LINE]; i++)
            core_cycles(50);
        check(delivered[KIND_LINE] == queued[KIND_LINE], {what, ": line before the marker delivered"});
        core_cycles(400);

        release_acks();
        @(ack_check_byte);
        check_byte_time = $realtime;
        if (!do_reset) begin
            for (int i = 0; i < 2000 && slot_events == events_before; i++)
                core_cycles(1);
            event_latency = int'((last_event_time - check_byte_time) / 11112.0);
            check(slot_events == events_before + 1, {what, ": slot event"});
            $display("%s: slot event %0d core clocks after the check byte starts", what, event_latency);
            return;
        end

        core_cycles(offset);
        reset_window = 1'b1;
        pulse_reset(tx_only);
        for (int i = 0; i < 2000 && core_side_held; i++)
            core_cycles(1);
        check(!core_side_held, {what, ": link takes transfers again"});
        wait_link_up(what);
        if (slot_events != events_before)
            events_ahead = events_ahead + 1;
        else
            events_lost = events_lost + 1;
        forget_queued();

        // next batch on another slot, which must be the only one acknowledged
        events_before = slot_events;
        queue_short_line(2'd2, 32'hB00 + offset);
        queue_end(2'd2, 16'h2000 + 16'(offset));
        wait_drained(200000, what);
        core_cycles(1000);
        reset_window = 1'b0;
        check(slot_events == events_before + 1,
              $sformatf("%s: one slot event for the batch after the reset (%0d)", what, slot_events - events_before));
    endtask

    // With the ACKs held, N status messages are queued with nothing else. 26 status frames start
    // and the rest wait in the status queue. An ACK that covers exactly the first status frame must
    // let exactly one more start, and no more for 8,000 core clocks, which take in the timer replay
    // that follows.
    task automatic status_ack_one(input integer statuses);
        reg [15:0] first_seq;
        integer failures_before;
        integer started;
        integer ack_clock;
        integer next_clock;
        integer replays_before;

        failures_before = failure_events;
        wait_acknowledged();
        block_acks = 1'b1;
        watch_reserve = 1'b1;
        first_seq = expected_seq;
        for (int i = 0; i < statuses; i++)
            queue_status(2'(i), 16'h300 + 16'(i));

        // well inside the 50 us replay timer
        core_cycles(3000);
        $display("hold: %0d of %0d status frames sent, %0d status messages taken at the message port, %0d status words unacknowledged",
                 delivered[KIND_STATUS], statuses, statuses_taken, unacked_status_words);
        check(statuses > STATUS_FRAMES, $sformatf("more than %0d status messages queued (%0d)", STATUS_FRAMES, statuses));
        check(delivered[KIND_STATUS] == STATUS_FRAMES,
              $sformatf("%0d status frames started during the hold (%0d)", STATUS_FRAMES, delivered[KIND_STATUS]));
        check(unacked_status_words == STATUS_FRAMES * STATUS_WORDS,
              $sformatf("%0d status words unacknowledged (%0d)", STATUS_FRAMES * STATUS_WORDS, unacked_status_words));

        // an ACK of the first status frame alone
        exact_ack_value = first_seq;
        pending_exact_ack = 1'b1;
        @(ack_check_byte);
        wait (!sending);
        started = delivered[KIND_STATUS];
        replays_before = replay_count;
        check(unacked_status_words == (STATUS_FRAMES - 1) * STATUS_WORDS,
              $sformatf("the ACK of frame %0d covers exactly one status frame (%0d status words left)", first_seq,
                        unacked_status_words));
        for (ack_clock = 0; ack_clock < 2000 && delivered[KIND_STATUS] == started; ack_clock++)
            core_cycles(1);
        for (next_clock = ack_clock; next_clock < 8000 && delivered[KIND_STATUS] == started + 1; next_clock++)
            core_cycles(1);
        if (delivered[KIND_STATUS] == started)
            $display("after the ACK of one status frame: no status frame in %0d core clocks, status words %0d",
                     ack_clock, unacked_status_words);
        else
            $display("after the ACK of one status frame: %0d status frames sent, the next %0d core clocks after the ACK, %0d more in the %0d clocks after it, status words %0d (peak %0d, status starts up to %0d), %0d timer replays",
                     delivered[KIND_STATUS], ack_clock, delivered[KIND_STATUS] - started - 1, next_clock - ack_clock,
                     unacked_status_words, status_peak, status_start_peak, replay_count - replays_before);
        check(started == STATUS_FRAMES, $sformatf("no status frame before the ACK was sent (%0d)", started));
        check(delivered[KIND_STATUS] == STATUS_FRAMES + 1,
              $sformatf("exactly one more status frame within 8,000 core clocks of the ACK (%0d sent)",
                        delivered[KIND_STATUS]));
        check(unacked_status_words == STATUS_FRAMES * STATUS_WORDS,
              $sformatf("%0d status words unacknowledged again (%0d)", STATUS_FRAMES * STATUS_WORDS, unacked_status_words));
        check(status_start_faults == 0,
              $sformatf("every status frame started below %0d unacknowledged status words (%0d not, first %s)",
                        STATUS_LIMIT_WORDS, status_start_faults, first_status_fault));
        check(failure_events == failures_before, "no egress failure during the hold");

        watch_reserve = 1'b0;
        release_acks();
        wait_drained(200000, "after the hold");
        check(delivered[KIND_STATUS] == statuses,
              $sformatf("every status frame delivered once (%0d of %0d)", delivered[KIND_STATUS], statuses));
        check(content_errors == 0, "status frames in order and intact");
        check(failure_events == failures_before, "no egress failure after the hold");
    endtask

    // sender state for the probe tests, sampled on its own clock
    integer tx_clock = 0;
    realtime tx_edge_time = 0;
    realtime tx_period = 0;
    realtime check_byte_time = 0;
    realtime advance_time = 0;
    bit probe_armed = 1'b0;
    bit probe_open = 1'b0;
    bit probe_found = 1'b0;
    integer replay_start_clock = -1;
    integer reply_clock = -1;
    integer ack_clock = -1;
    integer probe_read_clock = -1;
    integer probe_end_clock = -1;
    reg [12:0] probe_address = 13'd0;
    integer probe_words = 0;
    reg [15:0] probe_seq = 16'd0;
    reg [12:0] write_at_ack = 13'd0;
    integer write_addresses [$];
    integer write_clocks [$];
    integer frames_started = 0;
    integer acks_in_probe = 0;

    always @(ack_check_byte)
        check_byte_time = $realtime;

    always @(posedge dut.core.sender.clk) begin
        tx_clock = tx_clock + 1;
        if (tx_edge_time != 0)
            tx_period = $realtime - tx_edge_time;
        tx_edge_time = $realtime;
        if (dut.core.sender.advance)
            advance_time = $realtime;

        if (probe_armed && dut.core.sender.replay_start && dut.core.sender.probe_newest) begin
            probe_armed = 1'b0;
            probe_open = 1'b1;
            replay_start_clock = tx_clock;
            write_addresses.delete();
            write_clocks.delete();
        end
        if (probe_open) begin
            if (dut.core.sender.reply_valid && dut.core.sender.reply_type == 8'h11 && reply_clock < 0)
                reply_clock = tx_clock;
            if (dut.core.sender.advance) begin
                acks_in_probe = acks_in_probe + 1;
                if (ack_clock < 0) begin
                    ack_clock = tx_clock;
                    write_at_ack = dut.core.sender.write_addr;
                end
            end
            if (dut.core.sender.word_valid && dut.core.sender.word_first)
                frames_started = frames_started + 1;
            if (dut.core.sender.word_valid) begin
                write_addresses.push_back(dut.core.sender.write_addr);
                write_clocks.push_back(tx_clock);
            end
            if (dut.core.sender.start_frame && !probe_found) begin
                probe_found = 1'b1;
                probe_read_clock = tx_clock;
                probe_address = dut.core.sender.prefetch_entry[12:0];
                probe_words = dut.core.sender.prefetch_entry[19:13];
                probe_seq = dut.core.sender.tx_seq;
            end
            if (probe_found && dut.core.sender.sending && dut.core.sender.send_last) begin
                probe_open = 1'b0;
                probe_end_clock = tx_clock;
            end
        end
    end

    // every copy of a frame after the first must be the words that were sent first
    typedef bit [7:0] frame_copy_t [$];
    frame_copy_t first_copies [int];
    integer copies_compared = 0;
    integer copies_differing = 0;
    integer probe_copies = 0;
    integer probe_copies_same = 0;

    always @(frames_seen) begin
        reg [15:0] seq;
        frame_copy_t copy;
        bit same;
        seq = {frame_bytes[2], frame_bytes[1]};
        copy.delete();
        for (int i = 0; i < frame_length + 4; i++)
            copy.push_back(frame_bytes[i]);
        if (frame_length < 8) begin
        end else if (first_copies.exists(int'(seq))) begin
            same = first_copies[int'(seq)].size() == copy.size()
                   && !(plant == "probe_copy" && probe_found && seq == probe_seq);
            for (int i = 0; i < copy.size() && same; i++)
                same = first_copies[int'(seq)][i] == copy[i];
            copies_compared = copies_compared + 1;
            if (!same) begin
                copies_differing = copies_differing + 1;
                $display("frame %0d of type %02x received again at %0t with other words (%0d bytes, first copy %0d)",
                         seq, frame_bytes[0], $time, copy.size(), first_copies[int'(seq)].size());
            end
            if (probe_found && seq == probe_seq && (probe_open || probe_end_clock >= 0)) begin
                probe_copies = probe_copies + 1;
                if (same)
                    probe_copies_same = probe_copies_same + 1;
            end
        end else if (received_crc_good()) begin
            first_copies[int'(seq)] = copy;
        end
    end

    function automatic bit received_crc_good();
        return {frame_bytes[frame_length + 3], frame_bytes[frame_length + 2], frame_bytes[frame_length + 1],
                frame_bytes[frame_length]} == crc32(frame_length);
    endfunction

    // With the ACKs held, lines fill their share and tables the rest of the replay buffer up to the
    // frame limit, with more of both waiting. The second timer probe sends the newest frame, and an
    // ACK of every frame, the probe's included, is timed to reach the sender on clock N after the
    // replay starts. Its message is started from the timer count, using the delay from check byte
    // to acknowledgement that the last ACK before the hold took.
    task automatic probe_ack_burst(input integer ack_offset);
        localparam integer LEAD_CLOCKS = 1000;
        integer last;
        integer failures_before;
        integer replays_before;
        realtime reply_delay;
        realtime launch_delay;
        integer free_at_ack;
        integer reached;
        integer nearest;
        integer offset;
        integer frames_after_ack;
        integer overwritten;
        reg [15:0] newest;

        failures_before = failure_events;
        wait_acknowledged();
        queue_short_line(2'd1, 32'h5FF);
        @(ack_check_byte);
        wait (advance_time > check_byte_time);
        reply_delay = advance_time - check_byte_time;
        wait_acknowledged();
        $display("ACK check byte to acknowledgement: %0.1f ns, tx_clk period %0.3f ns", reply_delay / 1000.0,
                 tx_period / 1000.0);
        check(reply_delay > 0 && reply_delay < 2000000, "delay from an ACK's check byte to the sender measured");

        hold_and_fill_lines(200, 32'h600);
        for (int t = 0; t < 6; t++)
            queue_table_512(2'(t), 16'h0400 + 16'(t));

        // the first expiry may meet the buffer still filling
        replays_before = replay_count;
        for (int i = 0; i < 20000 && replay_count == replays_before; i++)
            core_cycles(1);
        check(replay_count == replays_before + 1, "first timer probe during the hold");
        last = -1;
        for (int i = 0; i < 100 && last != delivered[KIND_TABLE]; i++) begin
            last = delivered[KIND_TABLE];
            core_cycles(200);
        end
        $display("hold: %0d full writes and %0d table frames sent, %0d words unacknowledged (peak %0d, frame starts up to %0d), %0d lines and %0d table frames waiting",
                 delivered[KIND_LINE], delivered[KIND_TABLE], unacked_words, unacked_peak, start_peak,
                 expected_lines.size(), expected_tables.size());
        check(unacked_words >= FRAME_LIMIT_WORDS - 67,
              $sformatf("the buffer is filled to the frame limit of %0d words (%0d)", FRAME_LIMIT_WORDS, unacked_words));
        check(expected_lines.size() != 0 && expected_tables.size() != 0, "lines and table frames wait for room");

        // the ACK is launched from the timer count of the second expiry
        wait (dut.core.sender.replay_timer == TIMER_CYCLES - LEAD_CLOCKS);
        @(posedge dut.core.sender.clk);
        probe_armed = 1'b1;
        launch_delay = (LEAD_CLOCKS + ack_offset) * tx_period - 4 * 10 * BIT_PS - reply_delay;
        #(launch_delay);
        newest = expected_seq - 16'd1;
        send_message(8'h11, newest);
        for (int i = 0; i < 2000 && probe_end_clock < 0; i++)
            core_cycles(1);
        core_cycles(200);

        free_at_ack = BUFFER_WORDS - (int'(write_at_ack) - int'(probe_address) + BUFFER_WORDS) % BUFFER_WORDS;
        reached = 0;
        overwritten = 0;
        nearest = BUFFER_WORDS;
        frames_after_ack = 0;
        foreach (write_addresses[i]) begin
            offset = (write_addresses[i] - int'(probe_address) + BUFFER_WORDS) % BUFFER_WORDS;
            if (offset < probe_words) begin
                reached = reached + 1;
                if (write_clocks[i] <= probe_read_clock + offset)
                    overwritten = overwritten + 1;
            end else if (BUFFER_WORDS - offset < nearest) begin
                nearest = BUFFER_WORDS - offset;
            end
        end
        $display("probe of frame %0d (%0d words at %0d): replay start on clock %0d, ACK at the status receiver %s and at the sender on clock %0d of the replay, probe read from clock %0d to %0d",
                 probe_seq, probe_words, probe_address, replay_start_clock,
                 reply_clock < 0 ? "before the replay" : $sformatf("on clock %0d", reply_clock - replay_start_clock),
                 ack_clock - replay_start_clock, probe_read_clock - replay_start_clock,
                 probe_end_clock - replay_start_clock);
        $display("free words ahead of the write pointer up to the probe's words at the ACK: %0d; %0d frames and %0d words written from the replay start to the end of the probe, the nearest %0d words short of the probe; %0d written over probe words, %0d of them before their read",
                 free_at_ack, frames_started, write_addresses.size(), nearest, reached, overwritten);
        if (write_clocks.size() != 0)
            $display("first word written on clock %0d of the replay, %0d clocks after the ACK",
                     write_clocks[0] - replay_start_clock, write_clocks[0] - ack_clock);
        check(ack_clock > replay_start_clock && ack_clock <= replay_start_clock + 9,
              $sformatf("the ACK reaches the sender within the resync burst (clock %0d)", ack_clock - replay_start_clock));
        check(probe_seq == newest, $sformatf("the probe is the newest frame (%0d of %0d)", probe_seq, newest));
        check(frames_started == 0,
              $sformatf("no frame written from the replay start until the probe has been read (%0d frames, %0d words)",
                        frames_started, write_addresses.size()));
        check(reached == 0, $sformatf("no word of the probe's frame written before it was read (%0d)", reached));
        check(probe_copies == 1 && probe_copies_same == 1,
              $sformatf("the probe reaches the receiver as the words first sent (%0d copies, %0d the same)",
                        probe_copies, probe_copies_same));

        watch_reserve = 1'b0;
        release_acks();
        wait_drained(400000, "after the probe");
        $display("after the hold: %0d full writes and %0d table frames delivered, %0d copies compared with the first, %0d differing, %0d duplicates",
                 delivered[KIND_LINE], delivered[KIND_TABLE], copies_compared, copies_differing, duplicates);
        check(delivered[KIND_LINE] == 201 && delivered[KIND_TABLE] == 96,
              $sformatf("every frame delivered once (%0d of 201 lines, %0d of 96 table frames)",
                        delivered[KIND_LINE], delivered[KIND_TABLE]));
        check(copies_differing == 0, $sformatf("every repeated frame is the copy first sent (%0d differ)", copies_differing));
        check(content_errors == 0, "lines and table frames in order and intact");
        check(frame_start_faults == 0,
              $sformatf("every frame started below %0d unacknowledged words (%0d not, first %s)", FRAME_LIMIT_WORDS,
                        frame_start_faults, first_frame_fault));
        check(unacked_peak <= BUFFER_WORDS,
              $sformatf("unacknowledged words within the replay buffer (peak %0d of %0d)", unacked_peak, BUFFER_WORDS));
        check(failure_events == failures_before, "no egress failure");
    endtask

    // An ACK e - 2 reaches the card after its base request word and ahead of the base answer,
    // following a reset of the tx or of the core domain. The card must number its first frame e.
    task automatic base_after_reset(input bit tx_only);
        string what;
        string word_name;
        integer duplicates_before;
        integer stale_before;
        integer starts_before;

        what = tx_only ? "tx reset" : "core reset";
        wait_link_up(what);
        for (int i = 0; i < 6; i++)
            queue_short_line(2'd1, 32'hC00 + i);
        queue_status(2'd1, 16'h400);
        wait_drained(200000, {what, ": traffic ahead of the reset"});
        wait_acknowledged();

        reset_window = 1'b1;
        pulse_reset(tx_only);
        stale_before = stale_sent;
        starts_before = starts_seen;
        duplicates_before = duplicates;
        stale_armed = 1'b1;
        forget_queued();
        for (int i = 0; i < 4; i++)
            queue_short_line(2'd2, 32'hD00 + i);
        queue_status(2'd2, 16'h401);
        queue_end(2'd2, 16'h401);

        for (int i = 0; i < 5000 && (starts_seen == starts_before || start_waiting); i++)
            core_cycles(10);
        check(starts_seen != starts_before && !start_waiting, {what, ": a frame after the resync burst"});
        check(stale_sent == stale_before + 1, {what, ": the older ACK was sent ahead of the answer"});
        check(start_kind == BASE_WORD,
              $sformatf("%s: the resync burst ends with the base request word (%010x)", what, start_kind));
        check(start_first == start_expected,
              $sformatf("%s: the first frame is numbered %0d, the receiver expects %0d (older ACK %0d)", what,
                        start_first, start_expected, stale_value));
        wait_drained(50000, what);
        check(duplicates == duplicates_before,
              $sformatf("%s: no frame discarded as a duplicate (%0d)", what, duplicates - duplicates_before));
        word_name = start_kind == BASE_WORD ? "base request" : "start";
        $display("%s: %0d expected at the %s word, older ACK %0d, first frame %0d", what, start_expected,
                 word_name, stale_value, start_first);
        core_cycles(1000);
        reset_window = 1'b0;
    endtask

    // Base messages while the base is known: one far above the expected number on an idle link,
    // and one below it while full writes are on their way. The card must ignore both.
    task automatic base_while_known();
        integer naks_before;
        integer duplicates_before;
        integer replays_before;
        integer retrains_before;
        integer failures_before;
        integer lines_before;

        wait_link_up("base while known");
        wait_acknowledged();
        naks_before = naks_sent;
        duplicates_before = duplicates;
        replays_before = replay_count;
        retrains_before = retrain_count;
        failures_before = failure_events;

        base_value = expected_seq + 16'd40;
        pending_base = 1'b1;
        wait (!pending_base);
        wait (!sending);
        core_cycles(200);
        lines_before = delivered[KIND_LINE];
        for (int i = 0; i < 200; i++)
            queue_full_line(2'd3, 32'hE00 + i);
        for (int i = 0; i < 2000 && delivered[KIND_LINE] < lines_before + 10; i++)
            core_cycles(10);
        base_value = expected_seq - 16'd5;
        pending_base = 1'b1;
        wait (!pending_base);
        wait (!sending);
        $display("base while known: the second base message ends after %0d of 200 full writes",
                 delivered[KIND_LINE] - lines_before);
        check(delivered[KIND_LINE] < lines_before + 200, "the second base message arrives while lines are sent");
        wait_drained(200000, "base while known");
        wait_acknowledged();
        check(delivered[KIND_LINE] == lines_before + 200,
              $sformatf("every line delivered once (%0d of 200)", delivered[KIND_LINE] - lines_before));
        check(content_errors == 0, "lines in order and intact");
        check(naks_sent == naks_before, $sformatf("no NAK (%0d)", naks_sent - naks_before));
        check(duplicates == duplicates_before, $sformatf("no duplicate (%0d)", duplicates - duplicates_before));
        check(replay_count == replays_before && retrain_count == retrains_before,
              $sformatf("no replay or retrain (%0d, %0d)", replay_count - replays_before,
                        retrain_count - retrains_before));
        check(failure_events == failures_before, "no egress failure");
    endtask

    // +test=status_reserve_N, status_queue_full_N, status_ack_one_N, probe_ack_burst_N, event_burst_N, event_reset,
    // base_stale_ack or base_while_known
    function automatic bit named(input string prefix, output integer count);
        if (test_name.len() <= prefix.len() || test_name.substr(0, prefix.len() - 1) != prefix)
            return 1'b0;
        count = test_name.substr(prefix.len(), test_name.len() - 1).atoi();
        return count > 0;
    endfunction

    integer count;
    bit queue_full;
    bit reserve;

    initial begin
        for (int k = 0; k < 3; k++) begin
            queued[k] = 0;
            delivered[k] = 0;
        end
        if (!$value$plusargs("test=%s", test_name))
            test_name = "none";
        void'($value$plusargs("plant=%s", plant));

        core_cycles(20);
        core_rst = 1'b0;
        wait_link_up("power-on");

        // A single call site keeps the build short, because Verilator inlines the task and unrolls
        // its table frames at every call. The second name is tried only if the first fails,
        // because Verilator evaluates both sides of || and an unmatched name overwrites count.
        queue_full = named("status_queue_full_", count);
        reserve = queue_full;
        if (!queue_full)
            reserve = named("status_reserve_", count);
        if (reserve) begin
            status_reserve(count, queue_full);
        end else if (named("status_ack_one_", count)) begin
            status_ack_one(count);
        end else if (named("probe_ack_burst_", count)) begin
            probe_ack_burst(count);
        end else if (named("event_burst_", count)) begin
            event_burst(count);
        end else if (test_name == "base_stale_ack") begin
            base_after_reset(1'b1);
            base_after_reset(1'b0);
        end else if (test_name == "base_while_known") begin
            base_while_known();
        end else if (test_name == "event_reset") begin
            ack_around_reset(1'b0, 0, 1'b0);
            for (int tx_only = 0; tx_only < 2; tx_only++) begin
                events_ahead = 0;
                events_lost = 0;
                for (int offset = event_latency > 30 ? event_latency - 30 : 0; offset <= event_latency + 4; offset++)
                    ack_around_reset(tx_only, offset, 1'b1);
                $display("%s reset %0d to %0d clocks after the ACK's check byte starts: event ahead of the reset %0d times, lost with the reset %0d times, %0d events shown to a core in reset",
                         tx_only ? "tx" : "core", event_latency > 30 ? event_latency - 30 : 0, event_latency + 4,
                         events_ahead, events_lost, events_in_reset);
            end
        end else begin
            check(0, {"unknown test ", test_name});
        end

        $display("%s: %s (%0d passed, %0d failed)", test_name, failed == 0 && passed > 0 ? "PASS" : "FAIL",
                 passed, failed);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0 || passed == 0)
            $fatal(1, "egr_hold_tb %s failed", test_name);
        $finish;
    end

    initial begin
        #10000000000;
        $display("FAIL: time limit");
        $display("%s: FAIL (time limit)", test_name);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "egr_hold_tb timed out");
    end

endmodule

`default_nettype wire
