`timescale 1ps/1ps
`default_nettype none

module egr_link_tb;

    `include "egr_bench.svh"

    // core-side streams and the frames they must become
    reg [7:0] expected_bytes [0:1048575];
    integer expected_fill = 0;
    integer expected_line_start [$];
    integer expected_line_length [$];
    integer expected_message_start [$];
    integer expected_message_length [$];
    integer lines_queued = 0;
    integer messages_queued = 0;
    integer lines_delivered = 0;
    integer messages_delivered = 0;
    integer end_slot [$];
    integer end_lines [$];
    integer end_messages [$];
    integer batch_messages [0:3];
    integer slot_events = 0;
    integer failure_events = 0;
    integer order_errors = 0;
    integer frames_matched = 0;

    function automatic [63:0] random_word();
        return {$urandom, $urandom};
    endfunction

    task automatic queue_full_line(input [1:0] slot, input [31:0] address);
        reg [63:0] word;
        expected_line_start.push_back(expected_fill);
        expected_line_length.push_back(71);
        line_queue.push_back({1'b1, 1'b0, 4'd1, slot, 26'd0, address});
        expected_bytes[expected_fill] = 8'hF1;
        expected_bytes[expected_fill + 1] = 8'h00;
        expected_bytes[expected_fill + 2] = 8'h00;
        for (int i = 0; i < 4; i++)
            expected_bytes[expected_fill + 3 + i] = address[8 * i +: 8];
        for (int w = 0; w < 8; w++) begin
            word = random_word();
            line_queue.push_back({1'b0, w == 7, word});
            for (int i = 0; i < 8; i++)
                expected_bytes[expected_fill + 7 + 8 * w + i] = word[8 * i +: 8];
        end
        expected_fill = expected_fill + 71;
        lines_queued = lines_queued + 1;
    endtask

    task automatic queue_partial_line(input [1:0] slot, input [31:0] address, input [5:0] first, input [5:0] last);
        reg [63:0] word;
        integer words;
        words = last[5:3] - first[5:3] + 1;
        expected_line_start.push_back(expected_fill);
        expected_line_length.push_back(9 + 8 * words);
        line_queue.push_back({1'b1, 1'b0, 4'd2, slot, first, last, 14'd0, address});
        expected_bytes[expected_fill] = 8'hF2;
        expected_bytes[expected_fill + 1] = 8'h00;
        expected_bytes[expected_fill + 2] = 8'h00;
        for (int i = 0; i < 4; i++)
            expected_bytes[expected_fill + 3 + i] = address[8 * i +: 8];
        expected_bytes[expected_fill + 7] = {2'b00, first};
        expected_bytes[expected_fill + 8] = {2'b00, last};
        for (int w = 0; w < words; w++) begin
            word = random_word();
            line_queue.push_back({1'b0, w == words - 1, word});
            for (int i = 0; i < 8; i++)
                expected_bytes[expected_fill + 9 + 8 * w + i] = word[8 * i +: 8];
        end
        expected_fill = expected_fill + 9 + 8 * words;
        lines_queued = lines_queued + 1;
    endtask

    task automatic queue_random_line(input [1:0] slot);
        reg [5:0] first;
        reg [5:0] last;
        if ($urandom % 3 == 0) begin
            first = $urandom;
            last = $urandom;
            if (last < first) begin
                last = first;
                first = $urandom % (last + 1);
            end
            queue_partial_line(slot, $urandom, first, last);
        end else begin
            queue_full_line(slot, $urandom);
        end
    endtask

    task automatic queue_end(input [1:0] slot, input [15:0] batch);
        line_queue.push_back({1'b1, 1'b1, 4'd3, slot, 42'd0, batch});
        end_slot.push_back(slot);
        end_lines.push_back(lines_queued);
        end_messages.push_back(batch_messages[slot]);
    endtask

    // payload holds the bytes after the sequence number, and a table names its entry count in byte 4
    task automatic queue_message(input [7:0] frame_type, input [1:0] slot, input integer count);
        reg [63:0] word;
        reg [7:0] payload [0:1023];
        integer words;
        words = (count + 7) / 8;
        for (int i = 0; i < 8 * words; i++)
            payload[i] = i < count ? $urandom : 8'h00;
        if (frame_type == 8'hF3)
            payload[4] = (count - 5) / 10;
        expected_message_start.push_back(expected_fill);
        expected_message_length.push_back(3 + count);
        message_queue.push_back({words == 0, frame_type, count[7:0], slot, count[9:8], 44'd0});
        expected_bytes[expected_fill] = frame_type;
        expected_bytes[expected_fill + 1] = 8'h00;
        expected_bytes[expected_fill + 2] = 8'h00;
        for (int i = 0; i < count; i++)
            expected_bytes[expected_fill + 3 + i] = payload[i];
        for (int w = 0; w < words; w++) begin
            for (int i = 0; i < 8; i++)
                word[8 * i +: 8] = payload[8 * w + i];
            message_queue.push_back({w == words - 1, word});
        end
        expected_fill = expected_fill + 3 + count;
        messages_queued = messages_queued + 1;
    endtask

    task automatic queue_table(input [1:0] slot, input [15:0] batch, input integer entries);
        queue_message(8'hF3, slot, 5 + 10 * entries);
        batch_messages[slot] = messages_queued;
    endtask

    task automatic queue_status(input [1:0] slot);
        queue_message(8'hF4, slot, 5);
    endtask

    task automatic queue_batch(input [1:0] slot, input [15:0] batch, input integer lines);
        queue_table(slot, batch, 1 + $urandom % 12);
        for (int i = 0; i < lines; i++)
            queue_random_line(slot);
        queue_end(slot, batch);
    endtask

    // events
    always @(posedge core_clk)
        if (event_valid) begin
            if (event_kind == 2'd1) begin
                slot_events = slot_events + 1;
                if (end_slot.size() == 0) begin
                    check(0, "slot acknowledged with no batch end queued");
                end else begin
                    check(event_slot == end_slot[0], "slot acknowledged out of order");
                    check(lines_delivered >= end_lines[0], "slot acknowledged before its lines were delivered");
                    check(messages_delivered >= end_messages[0], "slot acknowledged before its table was delivered");
                    void'(end_slot.pop_front());
                    void'(end_lines.pop_front());
                    void'(end_messages.pop_front());
                end
            end else if (event_kind == 2'd2) begin
                failure_events = failure_events + 1;
            end else begin
                check(0, "unknown event kind");
            end
        end

    // receiver model hooks
    integer naks_on_wire = 0;

    task automatic status_sent(input [7:0] type_byte, input [15:0] argument);
        if (type_byte == 8'h12)
            naks_on_wire = naks_on_wire + 1;
    endtask

    bit order_on = 1'b0;
    reg [7:0] message_order [$];

    task automatic deliver();
        integer start;
        integer length;
        integer index;
        bit same;
        same = 1'b1;
        if (frame_bytes[0] == 8'hF1 || frame_bytes[0] == 8'hF2) begin
            if (expected_line_start.size() == 0) begin
                check(0, "line frame with no line queued");
                return;
            end
            start = expected_line_start.pop_front();
            length = expected_line_length.pop_front();
            lines_delivered = lines_delivered + 1;
        end else begin
            // table frames pass waiting status frames, so each kind keeps its own order
            index = -1;
            foreach (expected_message_start[i])
                if (index < 0 && expected_bytes[expected_message_start[i]] == frame_bytes[0])
                    index = i;
            if (index < 0) begin
                check(0, $sformatf("message frame of type %02x with none queued", frame_bytes[0]));
                return;
            end
            start = expected_message_start[index];
            length = expected_message_length[index];
            expected_message_start.delete(index);
            expected_message_length.delete(index);
            messages_delivered = messages_delivered + 1;
            if (order_on)
                message_order.push_back(frame_bytes[0]);
        end
        if (length != frame_length)
            same = 1'b0;
        for (int i = 0; i < length && same; i++)
            if (i != 1 && i != 2 && expected_bytes[start + i] != frame_bytes[i])
                same = 1'b0;
        if (!same) begin
            order_errors = order_errors + 1;
            $display("frame %02x length %0d expected %0d", frame_bytes[0], frame_length, length);
            for (int i = 0; i < frame_fill && i < 120; i++)
                $write("%02x%s", frame_bytes[i], i < length ? (expected_bytes[start + i] == frame_bytes[i] || i == 1 || i == 2 ? " " : "*") : "_");
            $display("");
        end
        if (!same)
            check(0, "frame content differs from the next one queued");
        else
            frames_matched = frames_matched + 1;
    endtask

    task automatic wait_drained(input integer limit, input string what);
        integer waited;
        waited = 0;
        while ((expected_line_start.size() != 0 || expected_message_start.size() != 0 || end_slot.size() != 0)
               && waited < limit) begin
            core_cycles(100);
            waited = waited + 100;
        end
        check(expected_line_start.size() == 0, {what, ": every line delivered"});
        check(expected_message_start.size() == 0, {what, ": every message delivered"});
        check(end_slot.size() == 0, {what, ": every batch end acknowledged"});
    endtask

    task automatic forget_queued();
        line_queue.delete();
        message_queue.delete();
        expected_line_start.delete();
        expected_line_length.delete();
        expected_message_start.delete();
        expected_message_length.delete();
        end_slot.delete();
        end_lines.delete();
        end_messages.delete();
        lines_queued = 0;
        messages_queued = 0;
        lines_delivered = 0;
        messages_delivered = 0;
        for (int s = 0; s < 4; s++)
            batch_messages[s] = 0;
    endtask

    // tx_clk cycles from the start of probed frame first to that of frame first + count
    function automatic integer probe_span(input integer first, input integer count);
        if (probe_start.size() <= first + count)
            return -1;
        return probe_start[first + count] - probe_start[first];
    endfunction

    function automatic bit probe_types(input integer first, input integer count, input integer frame_type);
        if (probe_type.size() <= first + count)
            return 1'b0;
        for (int i = first; i <= first + count; i++)
            if (probe_type[i] != frame_type)
                return 1'b0;
        return 1'b1;
    endfunction

    task automatic probe_begin();
        probe_start.delete();
        probe_type.delete();
        probe_on = 1'b1;
    endtask

    // the frame that ends count frames from now arrives with a bad crc, and the receiver's NAK for
    // it is lost on the status pair while the receiver hunts
    bit nak_dropped;
    realtime corrupted_at;
    integer corrupt_target;
    integer corrupted_before;
    integer naks_before;

    task corrupt_and_lose_nak(input integer count);
        corrupt_target = frames_seen + count;
        corrupted_before = frames_corrupted;
        naks_before = naks_sent;
        nak_dropped = 1'b0;
        fork
            begin
                wait (frames_seen == corrupt_target - 1);
                corrupt_rate = 100;
                wait (frames_corrupted > corrupted_before);
                corrupt_rate = 0;
                corrupted_at = $realtime;
            end
            begin
                wait (naks_sent > naks_before);
                if (pending_nak) begin
                    pending_nak = 1'b0;
                    nak_dropped = 1'b1;
                end
            end
        join_none
    endtask

    task automatic wait_acknowledged();
        for (int i = 0; i < 20000 && dut.core.sender.window_zero !== 1'b1; i++)
            core_cycles(10);
        check(dut.core.sender.window_zero === 1'b1, "every frame acknowledged");
    endtask

    integer outstanding_peak;
    realtime hold_start;
    realtime lost_line_at;
    realtime tables_done_at;
    integer lines_before;
    integer naks_wire_before;
    integer tables_in_order;
    integer status_between;
    integer span;
    integer words_expected;
    integer delivered_before;
    integer failures_before;
    integer replays_before;
    integer retrains_before;

    initial begin
        for (int s = 0; s < 4; s++)
            batch_messages[s] = 0;

        // power-on and training
        core_cycles(20);
        core_rst = 1'b0;
        for (int i = 0; i < 2000 && link_up !== 1'b1; i++)
            core_cycles(100);
        check(link_up === 1'b1, "link up after reset");
        check(aligned, "receiver aligned on the training words");

        // clean traffic
        $display("%0t: clean traffic", $time);
        queue_batch(2'd0, 16'd0, 40);
        queue_status(2'd3);
        queue_batch(2'd1, 16'd1, 25);
        wait_drained(200000, "clean traffic");
        check(slot_events == 2, "two slot events on a clean link");
        check(failure_events == 0, "no failure on a clean link");
        check(duplicates == 0 && naks_sent == 0, "no replay on a clean link");

        // a message queued behind lines goes at the next frame boundary
        $display("%0t: a message queued behind lines goes at the next frame boundary", $time);
        queue_batch(2'd2, 16'd2, 30);
        core_cycles(40);
        delivered_before = lines_delivered;
        queue_status(2'd2);
        wait (messages_delivered == messages_queued || lines_delivered == lines_queued);
        check(lines_delivered < lines_queued, "status frame overtakes queued lines");
        wait_drained(200000, "message priority");

        // link rate with full writes back to back. core_clk is raised to 125 MHz here, because at
        // 90 MHz one word a clock offers full lines at exactly the link rate and any core-side
        // bubble would show as an idle word.
        $display("%0t: link rate with full writes back to back", $time);
        core_half = 4000;
        probe_begin();
        for (int i = 0; i < 260; i++)
            queue_full_line(2'd0, 32'h100 + i);
        queue_end(2'd0, 16'd2);
        wait_drained(400000, "full writes back to back");
        probe_on = 1'b0;
        span = probe_span(40, 200);
        check(probe_types(40, 200, 8'hF1), "probed frames are full writes");
        $display("full writes: %0d tx_clk cycles for 200 frames, %0d.%02d a frame", span, span / 200,
                 (span % 200) / 2);
        check(span == 200 * 15, $sformatf("full writes at 15 tx_clk cycles a frame (%0d for 200)", span));

        // partial writes of n words at 13 + 8n bytes in whole words
        for (int n = 1; n <= 8; n++) begin
            probe_begin();
            for (int i = 0; i < 40; i++)
                queue_partial_line(2'd0, 32'h200 + i, 6'd0, 6'(8 * n - 1));
            wait_drained(400000, "partial writes back to back");
            probe_on = 1'b0;
            span = probe_span(10, 20);
            words_expected = (13 + 8 * n + 4) / 5;
            check(probe_types(10, 20, 8'hF2), "probed frames are partial writes");
            $display("partial writes of %0d words: %0d tx_clk cycles for 20 frames against %0d (%0d words a frame)",
                     n, span, 20 * words_expected, words_expected);
            check(span == 20 * words_expected, $sformatf("partial writes of %0d words at %0d tx_clk cycles a frame (%0d for 20)",
                                                        n, words_expected, span));
        end

        // table frames of 32 entries, 332 bytes or 67 words, once the sender has settled
        probe_begin();
        for (int i = 0; i < 32; i++)
            queue_table(2'd1, 16'd3, 32);
        wait_drained(400000, "table frames back to back");
        probe_on = 1'b0;
        span = probe_span(12, 16);
        check(probe_types(12, 16, 8'hF3), "probed frames are table frames");
        $display("table frames of 32 entries: %0d tx_clk cycles for 16 frames", span);
        check(span == 16 * 67, $sformatf("table frames at 67 tx_clk cycles a frame (%0d for 16)", span));
        core_half = 5556;

        // at 90 MHz a table frame is 42 words of the message stream (467 ns) against 67 link words
        // (447 ns), so tables leave at the stream's rate of 70 tx_clk cycles a frame
        probe_begin();
        for (int i = 0; i < 32; i++)
            queue_table(2'd1, 16'd3, 32);
        wait_drained(400000, "table frames at 90 MHz");
        probe_on = 1'b0;
        span = probe_span(12, 16);
        $display("table frames of 32 entries at 90 MHz: %0d tx_clk cycles for 16 frames", span);
        check(span > 0 && span <= 16 * 70, $sformatf("table frames at the message stream's rate (%0d for 16)", span));

        // corrupted frames, lost frames and lost acknowledgements
        $display("%0t: corrupted frames, lost frames and lost acknowledgements", $time);
        corrupt_rate = 6;
        loss_rate = 3;
        ack_loss = 25;
        status_corruption = 5;
        for (int b = 0; b < 6; b++) begin
            queue_batch(b % 4, 16'd3 + b, 20 + $urandom % 20);
            if (b % 2 == 0)
                queue_status(b % 4);
        end
        wait_drained(2000000, "link faults");
        check(frames_corrupted > 0 && frames_lost > 0, "faults were injected");
        check(replay_count > 0, "replays counted");
        corrupt_rate = 0;
        loss_rate = 0;
        ack_loss = 0;
        status_corruption = 0;

        // a NAK acknowledges only the frames before its number
        $display("%0t: a NAK acknowledges only the frames before its number", $time);
        delivered_before = frames_corrupted;
        corrupt_rate = 100;
        queue_full_line(2'd0, 32'h1234);
        wait (frames_corrupted > delivered_before);
        corrupt_rate = 0;
        wait_drained(200000, "replay of the nak'd frame");

        // acknowledgements withheld: status frames stop at their 26 places of the reserve, far inside
        // the frame limit, which no traffic can reach any more
        $display("%0t: acknowledgements withheld, status frames stop at their limit", $time);
        block_acks = 1'b1;
        delivered_before = messages_delivered;
        for (int i = 0; i < 1100; i++)
            queue_status(i % 4);
        core_cycles(20000);
        outstanding_peak = messages_delivered - delivered_before;
        check(outstanding_peak <= 1000, "no more than 1000 frames unacknowledged");
        check(outstanding_peak == 26, $sformatf("status frames stop at 26 while acknowledgements are withheld (%0d)",
                                                outstanding_peak));
        block_acks = 1'b0;
        wait_drained(2000000, "window release");

        // acknowledgements withheld: lines stop at their share of the replay buffer (2,304 words, at
        // most 162 full writes with the margin), and a table of 16 frames still goes out
        $display("%0t: acknowledgements withheld, lines stop at their share and a table still goes", $time);
        block_acks = 1'b1;
        delivered_before = lines_delivered;
        for (int i = 0; i < 300; i++)
            queue_full_line(2'd2, 32'h400 + i);
        span = -1;
        for (int i = 0; i < 2000 && span != lines_delivered; i++) begin
            span = lines_delivered;
            core_cycles(100);
        end
        outstanding_peak = lines_delivered - delivered_before;
        check(outstanding_peak <= 162, $sformatf("lines held to their share while acknowledgements are withheld (%0d)",
                                                 outstanding_peak));
        check(outstanding_peak >= 130, $sformatf("lines fill their share (%0d)", outstanding_peak));
        delivered_before = messages_delivered;
        for (int i = 0; i < 16; i++)
            queue_table(2'd3, 16'd4, 32);
        for (int i = 0; i < 40000 && messages_delivered < delivered_before + 16; i++)
            core_cycles(1);
        check(messages_delivered == delivered_before + 16,
              $sformatf("table frames delivered with acknowledgements withheld (%0d of 16)",
                        messages_delivered - delivered_before));
        $display("acknowledgements withheld: %0d full writes sent, then %0d of 16 table frames", outstanding_peak,
                 messages_delivered - delivered_before);
        block_acks = 1'b0;
        wait_drained(2000000, "lines after the withheld acknowledgements");

        // a waiting table frame goes ahead of waiting status frames: 26 status frames fill their places
        // under held acknowledgements and four more wait, two tables of 16 frames follow, and the
        // acknowledgements resume after the second frame, so the four can go while tables wait
        $display("%0t: table frames go ahead of status frames", $time);
        wait_acknowledged();
        block_acks = 1'b1;
        delivered_before = messages_delivered;
        for (int i = 0; i < 30; i++)
            queue_status(i % 4);
        core_cycles(3000);
        check(messages_delivered == delivered_before + 26, "26 status frames sent, four waiting");
        message_order.delete();
        order_on = 1'b1;
        for (int t = 0; t < 2; t++)
            for (int i = 0; i < 16; i++)
                queue_table(2'(t), 16'd5 + t, 32);
        wait (message_order.size() >= 2);
        block_acks = 1'b0;
        for (int i = 0; i < 40000 && message_order.size() < 36; i++)
            core_cycles(1);
        order_on = 1'b0;
        tables_in_order = 0;
        status_between = 0;
        foreach (message_order[i]) begin
            if (message_order[i] == 8'hF3)
                tables_in_order = tables_in_order + 1;
            else if (tables_in_order > 0 && tables_in_order < 32)
                status_between = status_between + 1;
        end
        $display("table ahead of status: %0d messages delivered after the tables were queued, %0d status frames between the first and last table frame",
                 message_order.size(), status_between);
        check(message_order.size() == 36, "both tables and the four waiting status frames delivered");
        check(status_between == 0, $sformatf("no status frame between two waiting table frames (%0d)", status_between));
        wait_drained(2000000, "status frames after the table");

        // a NAK lost under held acknowledgements: the 100th line is corrupted, the lines stop at their
        // share and three tables follow them. The probe is the last table frame, which the receiver
        // answers with the NAK again, so every table goes out during the hold.
        $display("%0t: a NAK lost while acknowledgements are held", $time);
        wait_acknowledged();
        block_acks = 1'b1;
        hold_start = $realtime;
        lines_before = lines_delivered;
        delivered_before = messages_delivered;
        naks_wire_before = naks_on_wire;
        corrupt_and_lose_nak(100);
        for (int i = 0; i < 300; i++)
            queue_full_line(2'd0, 32'h800 + i);
        core_cycles(1200);
        for (int t = 1; t <= 3; t++)
            for (int i = 0; i < 16; i++)
                queue_table(2'(t), 16'd30 + t, 32);
        lost_line_at = 0;
        tables_done_at = 0;
        while ($realtime - hold_start < 120000000.0) begin
            core_cycles(10);
            if (lost_line_at == 0 && lines_delivered >= lines_before + 100)
                lost_line_at = $realtime;
            if (tables_done_at == 0 && messages_delivered >= delivered_before + 48)
                tables_done_at = $realtime;
        end
        check(nak_dropped, "the NAK of the corrupted line lost");
        $display("lost NAK under a hold: line corrupted %0.1f us after the hold started, delivered at %0.1f us, 48 table frames by %0.1f us, %0d of 48 in the hold of 120 us",
                 (corrupted_at - hold_start) / 1e6, lost_line_at == 0 ? -1.0 : (lost_line_at - hold_start) / 1e6,
                 tables_done_at == 0 ? -1.0 : (tables_done_at - hold_start) / 1e6, messages_delivered - delivered_before);
        check(lost_line_at != 0 && lost_line_at - hold_start < 70000000.0,
              "lost line delivered within one timer period and 20 us of the hold's start");
        check(messages_delivered == delivered_before + 48, "every table frame delivered during the hold");
        check(naks_on_wire > naks_wire_before, "the probe drew a NAK");
        block_acks = 1'b0;
        wait_drained(2000000, "lines after the lost NAK");

        // a lost NAK on an idle link: 40 full writes, the fifth corrupted. The probe of the last one
        // draws the NAK again and the full replay follows.
        $display("%0t: a NAK lost on an idle link", $time);
        wait_acknowledged();
        hold_start = $realtime;
        corrupt_and_lose_nak(5);
        for (int i = 0; i < 40; i++)
            queue_full_line(2'd0, 32'hA00 + i);
        wait_drained(2000000, "lines after a lost NAK on an idle link");
        check(nak_dropped, "the NAK of the fifth line lost");
        $display("lost NAK on an idle link: 40 full writes delivered %0.1f us after the first was queued",
                 ($realtime - hold_start) / 1e6);
        check($realtime - hold_start < 80000000.0,
              "lines delivered within one timer period, two round trips and the replay (80 us)");

        // replay limit, retrain and egress failure with a batch unacknowledged
        $display("%0t: replay limit, retrain and egress failure with a batch unacknowledged", $time);
        failures_before = failure_events;
        retrains_before = retrain_count;
        silent = 1'b1;
        queue_batch(2'd1, 16'd20, 10);
        core_cycles(8 * TIMER_CYCLES + 3 * RETRAIN_CYCLES);
        check(failure_events == failures_before + 1, "one egress failure reported");
        check(retrain_count > retrains_before, "retrain counted");
        check(end_slot.size() == 1, "the batch end is held across the failure");
        silent = 1'b0;
        wait_drained(2000000, "replay after the failure");

        // retrain from the control register
        $display("%0t: retrain from the control register", $time);
        retrains_before = retrain_count;
        @(posedge core_clk) retrain_request <= 1'b1;
        @(posedge core_clk) retrain_request <= 1'b0;
        queue_batch(2'd3, 16'd21, 10);
        wait_drained(2000000, "requested retrain");
        check(retrain_count == retrains_before + 1, "requested retrain counted");

        // tx reset alone in mid-traffic, then an access in the first cycle after it
        $display("%0t: tx reset alone in mid-traffic, then an access in the first cycle after it", $time);
        queue_batch(2'd0, 16'd22, 60);
        core_cycles(300);
        reset_window = 1'b1;
        @(posedge core_clk) tx_rst_request <= 1'b1;
        core_cycles(5);
        @(posedge core_clk) tx_rst_request <= 1'b0;
        core_cycles(2);
        check(!line_ready && !message_ready, "no transfer while the tx domain is in reset");
        forget_queued();
        line_valid <= 1'b0;
        queue_batch(2'd1, 16'd23, 20);
        wait_drained(2000000, "traffic after a tx reset");
        reset_window = 1'b0;

        // core reset alone
        $display("%0t: core reset alone", $time);
        queue_batch(2'd2, 16'd24, 40);
        core_cycles(200);
        reset_window = 1'b1;
        core_rst = 1'b1;
        core_cycles(4);
        core_rst = 1'b0;
        forget_queued();
        core_cycles(2);
        queue_batch(2'd3, 16'd25, 20);
        wait_drained(2000000, "traffic after a core reset");
        reset_window = 1'b0;

        check(order_errors == 0, "in-order exactly-once delivery");
        check(frames_matched > 1000, "frames compared with the queued ones");
        $display("frames %0d, matched %0d, corrupted %0d, lost %0d, duplicates %0d, naks %0d, replays %0d, retrains %0d, slot events %0d, failures %0d",
                 frames_seen, frames_matched, frames_corrupted, frames_lost, duplicates, naks_sent, replay_count,
                 retrain_count, slot_events, failure_events);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "egr_link_tb failed");
        $finish;
    end

    initial begin
        #60000000000;
        $display("FAIL: time limit");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "egr_link_tb timed out");
    end

endmodule

`default_nettype wire
