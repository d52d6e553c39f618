`timescale 1ps/1ps
`default_nettype none

module ing_link_tb;

`ifdef FULL_CONSTANTS
    localparam integer WAIT_CYCLES = 4096;
    localparam integer DWELL_CYCLES = 256;
`else
    localparam integer WAIT_CYCLES = 256;
    localparam integer DWELL_CYCLES = 32;
`endif

    localparam [31:0] IDLE = 32'hB4B4B4B4;
    localparam integer CORE_HALF = 5556;

    integer passed = 0;
    integer failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            $display("FAIL %0t: %s", $time, what);
        end
    endtask

    // clocks and resets
    reg core_clk = 1'b0;
    always #(CORE_HALF) core_clk = !core_clk;

    reg core_rst = 1'b1;
    reg rx_rst_request = 1'b0;
    reg retrain_request = 1'b0;
    reg batch_ready = 1'b1;
    reg [15:0] batch_limit = 16'd0;
    reg [15:0] next_batch = 16'd0;

    wire rx_status_pin;
    wire batch_valid;
    wire [1:0] batch_kind;
    wire [63:0] batch_data;
    wire [3:0] batch_count;
    wire link_up;
    wire [15:0] retrain_count;
    wire [15:0] error_count;
    wire clock_lost;
    wire train_valid;
    wire [7:0] train_count;
    wire [55:0] train_taps;
    wire [63:0] train_eyes;
    wire [31:0] train_offsets;

    reg forwarded_clock = 1'b0;
    reg [7:0] lane_level = 8'd0;
    reg clock_pin = 1'b0;
    reg [7:0] data_pin = 8'd0;

    ing_link #(
        .WAIT_CYCLES  (WAIT_CYCLES),
        .DWELL_CYCLES (DWELL_CYCLES)
    ) dut (
        .rx_clk_pin      (clock_pin),
        .rx_data_pin     (data_pin),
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

    // board skew: whole bits up to one word plus a fraction of a bit
    integer skew [0:7];
    initial begin
        skew[0] = 0;
        skew[1] = 3333 + 410;
        skew[2] = 6667 + 1210;
        skew[3] = 260;
        skew[4] = 1667 + 900;
        skew[5] = 5000 + 1500;
        skew[6] = 3333 + 70;
        skew[7] = 1667 + 1330;
    end

    // board delays as queues of pending edges, so no edge is dropped
    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : board
            time due [0:15];
            reg level [0:15];
            integer head = 0;
            integer tail = 0;

            always @(posedge lane_level[g] or negedge lane_level[g]) begin
                due[tail % 16] = $time + skew[g];
                level[tail % 16] = lane_level[g];
                tail = tail + 1;
            end

            initial begin
                forever begin
                    wait (head != tail);
                    if (due[head % 16] > $time)
                        #(due[head % 16] - $time);
                    data_pin[g] = level[head % 16];
                    head = head + 1;
                end
            end
        end
    endgenerate

    always @(posedge forwarded_clock or negedge forwarded_clock) begin
        #(200);
        clock_pin = forwarded_clock;
    end

    // crc references, bit by bit
    reg [7:0] bytes [0:519];

    function automatic [31:0] crc32_bytes(input integer length);
        reg [31:0] c;
        integer i, b;
        c = 32'hFFFFFFFF;
        for (i = 0; i < length; i = i + 1) begin
            c = c ^ {24'd0, bytes[i]};
            for (b = 0; b < 8; b = b + 1)
                c = c[0] ? (c >> 1) ^ 32'hEDB88320 : (c >> 1);
        end
        return ~c;
    endfunction

    function automatic [7:0] crc8_bytes(input reg [7:0] b0, input reg [7:0] b1, input reg [7:0] b2);
        reg [7:0] c;
        reg [7:0] data [0:2];
        integer i, b;
        data[0] = b0;
        data[1] = b1;
        data[2] = b2;
        c = 8'd0;
        for (i = 0; i < 3; i = i + 1) begin
            c = c ^ data[i];
            for (b = 0; b < 8; b = b + 1)
                c = c[7] ? ((c << 1) ^ 8'h07) : (c << 1);
        end
        return c;
    endfunction

    // status pair receiver, six core clocks a bit
    reg [15:0] frame_limit_seen = 16'd0;
    reg frame_limit_valid = 1'b0;
    reg [15:0] batch_limit_seen = 16'd0;
    reg train_request_seen = 1'b0;
    reg train_done_seen = 1'b0;
    reg [15:0] train_done_number = 16'd0;
    integer status_messages = 0;
    integer status_bad = 0;
    reg [15:0] last_frame_limit = 16'd0;
    integer frame_limit_drops = 0;

    initial begin : status_receiver
        reg [7:0] message [0:4];
        reg [7:0] value;
        integer index, b;
        index = 0;
        forever begin
            @(posedge core_clk);
            if (rx_status_pin === 1'b0) begin
                repeat (3) @(posedge core_clk);
                value = 8'd0;
                for (b = 0; b < 8; b = b + 1) begin
                    repeat (6) @(posedge core_clk);
                    value[b] = rx_status_pin;
                end
                repeat (6) @(posedge core_clk);
                if (rx_status_pin !== 1'b1) begin
                    status_bad = status_bad + 1;
                    index = 0;
                end else if (index == 0 && value != 8'hA5) begin
                    index = 0;
                end else begin
                    message[index] = value;
                    index = index + 1;
                end
                if (index == 5) begin
                    index = 0;
                    status_messages = status_messages + 1;
                    if (crc8_bytes(message[1], message[2], message[3]) != message[4]) begin
                        status_bad = status_bad + 1;
                    end else begin
                        case (message[1])
                            8'h01: begin
                                if (frame_limit_valid && $signed(16'({message[3], message[2]} - last_frame_limit)) < 0)
                                    frame_limit_drops = frame_limit_drops + 1;
                                frame_limit_seen = {message[3], message[2]};
                                last_frame_limit = frame_limit_seen;
                                frame_limit_valid = 1'b1;
                            end
                            8'h02: batch_limit_seen = {message[3], message[2]};
                            8'h03: train_request_seen = 1'b1;
                            8'h04: begin
                                train_done_seen = 1'b1;
                                train_done_number = {message[3], message[2]};
                            end
                            default: status_bad = status_bad + 1;
                        endcase
                    end
                end
                // back to the stop bit's middle, the next start bit may follow at once
                repeat (2) @(posedge core_clk);
            end
        end
    end

    // expected batch stream: kind, count, data
    reg [69:0] expected [0:65535];
    integer expect_head = 0;
    integer expect_tail = 0;

    task automatic push_expected(input reg [1:0] kind, input reg [3:0] count, input reg [63:0] data);
        expected[expect_tail % 65536] = {kind, count, data};
        expect_tail = expect_tail + 1;
    endtask

    // the card's batch state as the sender can know it
    reg card_open = 1'b0;
    reg [15:0] card_open_number = 16'd0;
    reg [15:0] card_next_number = 16'd0;
    reg card_halted = 1'b0;
    reg card_short = 1'b0;

    task automatic expect_marker(input reg [3:0] cause);
        if (card_open) begin
            push_expected(2'd3, 4'd0, {32'd0, card_open_number, 7'd0, 1'b1, 4'd0, cause});
        end else begin
            push_expected(2'd3, 4'd0, {32'd0, card_next_number, 7'd0, 1'b0, 4'd0, cause});
            card_next_number = card_next_number + 16'd1;
        end
        card_open = 1'b0;
        card_short = 1'b0;
        card_halted = 1'b1;
    endtask

    // sender
    localparam integer MODE_RUN = 0;
    localparam integer MODE_TRAIN = 1;

    integer mode = MODE_RUN;
    integer half_period = 1667;
    integer drift_step = 1;
    integer bits_sent = 0;
    reg clock_stopped = 1'b0;
    reg pause = 1'b0;
    integer train_phase = 0;
    reg [15:0] sent_since_training = 16'd0;
    reg [15:0] sender_number = 16'd0;
    integer frames_sent = 0;
    integer frames_refused = 0;

    // a batch is a begin frame, data frames of 512 bytes with a short last
    // one, and an end frame
    integer batch_frames_left = 0;
    integer batch_data_frames = 2;
    integer batch_last_bytes = 100;
    integer batch_bytes = 0;
    integer batch_index = 0;
    reg in_batch = 1'b0;
    reg [1:0] batch_slot = 2'd0;
    integer batches_to_send = 0;

    // faults: 1 corrupt the next data frame, 2 corrupt the next begin frame,
    // 3 make a data frame short that has another behind it
    integer inject = 0;

    reg [31:0] frame_words [0:131];
    integer frame_length = 0;
    integer frame_position = 0;
    reg [31:0] current_word = IDLE;

    task automatic build_frame(input integer frame_type, input integer length);
        reg [31:0] crc;
        reg [63:0] entry;
        integer i, words, entries, count;
        reg corrupt;
        for (i = 0; i < 520; i = i + 1)
            bytes[i] = 8'd0;
        {bytes[3], bytes[2], bytes[1], bytes[0]} = {8'hFB, frame_type[3:0], 10'd0, 10'(length - 1)};
        if (frame_type == 1) begin
            bytes[4] = {6'd0, batch_slot};
            bytes[5] = 8'd0;
            bytes[6] = sender_number[7:0];
            bytes[7] = sender_number[15:8];
            for (i = 8; i < 12; i = i + 1)
                bytes[i] = $random;
        end else if (frame_type == 3) begin
            {bytes[7], bytes[6], bytes[5], bytes[4]} = batch_bytes;
            for (i = 8; i < 12; i = i + 1)
                bytes[i] = $random;
        end else begin
            for (i = 4; i < 4 + length; i = i + 1)
                bytes[i] = $random;
        end
        words = (length + 3) / 4;
        crc = crc32_bytes(4 + 4 * words);
        frame_length = 2 + words;
        for (i = 0; i < 1 + words; i = i + 1)
            frame_words[i] = {bytes[4 * i + 3], bytes[4 * i + 2], bytes[4 * i + 1], bytes[4 * i]};
        frame_words[1 + words] = crc;
        frame_position = 0;

        corrupt = (inject == 1 && frame_type == 2) || (inject == 2 && frame_type == 1);
        if (corrupt) begin
            inject = 0;
            if (frame_type == 2)
                frame_words[2] = frame_words[2] ^ 32'h00010000;
            else
                frame_words[1 + words] = crc ^ 32'h80000000;
        end

        // what the card must deliver once the frame is in
        if (card_halted) begin
        end else if (corrupt) begin
            expect_marker(4'd1);
        end else if (frame_type == 1) begin
            push_expected(2'd1, 4'd0, {32'd0, sender_number, 14'd0, batch_slot});
            card_open = 1'b1;
            card_short = 1'b0;
            card_open_number = sender_number;
            card_next_number = sender_number + 16'd1;
        end else if (frame_type == 3) begin
            push_expected(2'd2, 4'd0, {37'd0, batch_bytes >= 33554432, 26'(batch_bytes)});
            card_open = 1'b0;
            card_short = 1'b0;
        end else if (card_short) begin
            expect_marker(4'd2);
        end else begin
            card_short = length % 8 != 0;
            entries = (length + 7) / 8;
            for (i = 0; i < entries; i = i + 1) begin
                count = (i == entries - 1) ? length - 8 * i : 8;
                entry = {bytes[8 * i + 11], bytes[8 * i + 10], bytes[8 * i + 9], bytes[8 * i + 8],
                         bytes[8 * i + 7], bytes[8 * i + 6], bytes[8 * i + 5], bytes[8 * i + 4]};
                if (count < 8)
                    entry = entry & ((64'd1 << (8 * count)) - 64'd1);
                push_expected(2'd0, 4'(count), entry);
            end
        end
    endtask

    // a faulty sender that ignores the frame credit
    reg ignore_credit = 1'b0;

    function automatic bit credit_for_frame();
        return ignore_credit || (frame_limit_valid && $signed(16'(frame_limit_seen - sent_since_training)) > 0);
    endfunction

    task automatic next_word();
        if (train_request_seen && mode == MODE_RUN) begin
            mode = MODE_TRAIN;
            frame_position = frame_length;
            in_batch = 1'b0;
            train_done_seen = 1'b0;
        end
        train_request_seen = 1'b0;
        if (mode == MODE_TRAIN && train_done_seen) begin
            mode = MODE_RUN;
            sent_since_training = 16'd0;
            frame_limit_valid = 1'b0;
            sender_number = train_done_number;
            card_halted = 1'b0;
        end

        if (mode == MODE_TRAIN) begin
            case (train_phase)
                0: current_word = 32'h00000000;
                1: current_word = 32'hFFFFFFFF;
                2: current_word = 32'h33333333;
                default: current_word = 32'h55555555;
            endcase
            train_phase = (train_phase + 1) % 4;
        end else if (frame_position < frame_length) begin
            current_word = frame_words[frame_position];
            frame_position = frame_position + 1;
        end else if (!pause && (in_batch || batches_to_send > 0)) begin
            if (!credit_for_frame()) begin
                current_word = IDLE;
                frames_refused = frames_refused + 1;
            end else if (!in_batch) begin
                if ($signed(16'(batch_limit_seen - sender_number)) > 0) begin
                    in_batch = 1'b1;
                    batches_to_send = batches_to_send - 1;
                    batch_slot = $random;
                    batch_frames_left = batch_data_frames;
                    batch_bytes = 512 * (batch_data_frames - 1) + batch_last_bytes;
                    build_frame(1, 8);
                    sender_number = sender_number + 16'd1;
                    current_word = frame_words[0];
                    frame_position = 1;
                    sent_since_training = sent_since_training + 16'd1;
                    frames_sent = frames_sent + 1;
                end else begin
                    current_word = IDLE;
                end
            end else begin
                if (batch_frames_left == 0) begin
                    build_frame(3, 8);
                    in_batch = 1'b0;
                    batch_index = batch_index + 1;
                end else begin
                    if (inject == 3 && batch_frames_left > 1) begin
                        inject = 0;
                        build_frame(2, 100);
                    end else begin
                        build_frame(2, batch_frames_left == 1 ? batch_last_bytes : 512);
                    end
                    batch_frames_left = batch_frames_left - 1;
                end
                current_word = frame_words[0];
                frame_position = 1;
                sent_since_training = sent_since_training + 16'd1;
                frames_sent = frames_sent + 1;
            end
        end else begin
            current_word = IDLE;
        end
    endtask

    // the begin frame's number is taken before it is counted up
    initial begin : sender
        integer bit_index, lane;
        bit_index = 0;
        forever begin
            if (clock_stopped) begin
                #(half_period);
            end else begin
                if (bit_index == 0)
                    next_word();
                for (lane = 0; lane < 8; lane = lane + 1)
                    lane_level[lane] = current_word[4 * lane + bit_index];
                forwarded_clock = !forwarded_clock;
                bit_index = (bit_index + 1) % 4;
                bits_sent = bits_sent + 1;
                #(half_period);
                // slow drift of about 0.5% either way
                if (bits_sent % 2000 == 0) begin
                    half_period = half_period + drift_step;
                    if (half_period >= 1675 || half_period <= 1659)
                        drift_step = -drift_step;
                end
            end
        end
    end

    // the batch manager's side: number bookkeeping and the stream check
    integer popped = 0;
    integer mismatches = 0;
    integer markers_seen = 0;
    reg [63:0] last_marker = 64'd0;
    reg check_stream = 1'b1;

    always @(posedge core_clk) begin
        if (batch_valid && batch_ready) begin
            popped = popped + 1;
            if (batch_kind == 2'd1)
                next_batch <= batch_data[31:16] + 16'd1;
            if (batch_kind == 2'd3) begin
                markers_seen = markers_seen + 1;
                last_marker = batch_data;
                if (!batch_data[8])
                    next_batch <= batch_data[31:16] + 16'd1;
            end
            // after an overflow the frames that did not fit are skipped up
            // to the marker, which must follow the last frame that did
            if (check_stream && batch_kind == 2'd3 && batch_data[3:0] == 4'd4) begin
                while (expect_head < expect_tail && expected[expect_head % 65536][69:68] != 2'd3)
                    expect_head = expect_head + 1;
            end
            if (check_stream) begin
                if (expect_head >= expect_tail) begin
                    mismatches = mismatches + 1;
                    $display("unexpected entry %0t: kind %0d data %h", $time, batch_kind, batch_data);
                end else begin
                    if (expected[expect_head % 65536] !== {batch_kind, batch_count, batch_data}) begin
                        mismatches = mismatches + 1;
                        if (mismatches < 10)
                            $display("mismatch %0t: got kind %0d count %0d data %h, expected %h", $time,
                                     batch_kind, batch_count, batch_data, expected[expect_head % 65536]);
                    end
                    expect_head = expect_head + 1;
                end
            end
        end
    end

    always @(posedge core_clk) begin
        batch_limit <= next_batch + 16'd2;
        if (core_rst)
            next_batch <= 16'd0;
    end

    // peak use of the frame buffer and credit overruns
    integer peak_level = 0;
    integer level;
    always @(posedge dut.rx_clk) begin
        level = (dut.core.buffer.tentative + 3072 - dut.core.buffer.read_seen) % 3072;
        if (level > peak_level)
            peak_level = level;
    end

    // gearbox restart order at the primitives: no edge clock edge in reset, and
    // the first edge at least two core clocks after the reset is released
    integer gearbox_restarts = 0;
    integer gearbox_early = 0;
    integer gearbox_edges_in_reset = 0;
    realtime divider_released = 0;
    reg restart_pending = 1'b0;

    always @(negedge dut.divider_reset) begin
        divider_released = $realtime;
        restart_pending = 1'b1;
    end

    always @(posedge dut.rx_eclk) begin
        if (dut.divider_reset === 1'b1)
            gearbox_edges_in_reset = gearbox_edges_in_reset + 1;
        if (restart_pending) begin
            restart_pending = 1'b0;
            gearbox_restarts = gearbox_restarts + 1;
            if ($realtime - divider_released < 4 * CORE_HALF)
                gearbox_early = gearbox_early + 1;
        end
    end

    task automatic wait_link(input integer limit_us, output integer took_us);
        integer t;
        t = 0;
        while (!link_up && t < limit_us) begin
            #1000000;
            t = t + 1;
        end
        took_us = t;
    endtask

    task automatic wait_drained(input integer limit_us);
        integer t;
        t = 0;
        while ((expect_head < expect_tail || in_batch || batches_to_send > 0) && t < limit_us) begin
            #1000000;
            t = t + 1;
        end
    endtask

    // Training record against the board. The tap must be the one the DELAYF
    // holds, the eye width that of the sampling model, the tap near the middle
    // of the stable run it sits in, and the offset the whole bits between the
    // lane and lane 0. The sender's bit time drifts by up to 16 ps while the
    // model takes the bit time of the moment, which moves the eye edges of a
    // lane delayed by seven bits by up to 112 ps (4.5 taps), hence 8 taps.
    localparam integer TAP_PS = 25;
    localparam integer CLOCK_PIN_PS = 200;
    localparam integer WINDOW_PS = 60;
    localparam integer EYE_TOLERANCE = 8;
    localparam integer TAP_TOLERANCE = 4;

    function automatic bit tap_unstable(input integer lane, input integer tap, input integer bit_ps);
        integer phase;
        phase = (skew[lane] + TAP_PS * tap - CLOCK_PIN_PS) % bit_ps;
        if (phase < 0)
            phase = phase + bit_ps;
        return phase <= WINDOW_PS || phase > bit_ps - WINDOW_PS;
    endfunction

    wire [31:0] delayf_tap [0:7];
    generate
        for (g = 0; g < 8; g = g + 1) begin : tap_probe
            assign delayf_tap[g] = dut.pair[g].delay.tap;
        end
    endgenerate

    integer record_checks = 0;

    task automatic check_record(input string when);
        integer lane, tap, run, best, low, high, tap_set, eye, offset, expected_offset, bit_ps;
        integer delay_lane, delay_zero;
        bit lane_good;
        bit_ps = half_period;
        delay_zero = skew[0] + TAP_PS * train_taps[6:0];
        for (lane = 0; lane < 8; lane = lane + 1) begin
            tap_set = train_taps[7 * lane +: 7];
            eye = train_eyes[8 * lane +: 8];
            offset = $signed(train_offsets[4 * lane +: 4]);

            best = 0;
            run = 0;
            for (tap = 0; tap < 128; tap = tap + 1) begin
                run = tap_unstable(lane, tap, bit_ps) ? 0 : run + 1;
                if (run > best)
                    best = run;
            end
            low = tap_set;
            while (low > 0 && !tap_unstable(lane, low - 1, bit_ps))
                low = low - 1;
            high = tap_set;
            while (high < 127 && !tap_unstable(lane, high + 1, bit_ps))
                high = high + 1;

            delay_lane = skew[lane] + TAP_PS * tap_set;
            expected_offset = (delay_lane - delay_zero + (delay_lane >= delay_zero ? bit_ps / 2 : -bit_ps / 2))
                              / bit_ps;

            lane_good = tap_set == delayf_tap[lane]
                        && eye >= best - EYE_TOLERANCE && eye <= best + EYE_TOLERANCE
                        && !tap_unstable(lane, tap_set, bit_ps)
                        && high - low + 1 >= best - EYE_TOLERANCE
                        && 2 * tap_set >= low + high - 2 * TAP_TOLERANCE
                        && 2 * tap_set <= low + high + 2 * TAP_TOLERANCE
                        && offset == expected_offset;
            if (!lane_good || record_checks == 0)
                $display("%s lane %0d: tap %0d (DELAYF %0d, run %0d to %0d), eye %0d (model %0d), offset %0d (board %0d)",
                         when, lane, tap_set, delayf_tap[lane], low, high, eye, best, offset,
                         expected_offset);
            check(lane_good, $sformatf("%s: lane %0d record matches the board", when, lane));
        end
        record_checks = record_checks + 1;
    endtask

    // crossing of the record: it changes in rx_clk only while the link is down,
    // no sooner than RECORD_QUIET rx clocks after link_up fell and with the
    // valid synchronizer empty; the core copy is loaded only from a record
    // that has stood for a core clock, and never changes while train_valid is high
    localparam integer RECORD_QUIET = 7;

    wire [159:0] record_rx = {dut.core.train.record_count, dut.core.train.record_taps,
                              dut.core.train.record_eyes, dut.core.train.record_offsets};
    wire [159:0] record_core = {train_count, train_taps, train_eyes, train_offsets};
    reg [159:0] record_rx_last = 160'd0;
    reg [159:0] record_core_last = 160'd0;
    reg train_valid_last = 1'b0;
    reg link_up_rx_last = 1'b0;
    integer rx_clocks_down = 0;
    integer record_writes = 0;
    integer record_quiet_least = -1;
    integer record_faults = 0;
    integer held_clocks = 0;
    integer held_faults = 0;
    integer copies = 0;
    integer copy_faults = 0;
    integer count_faults = 0;
    integer valid_rises = 0;
    realtime record_changed = 0;

    // the step state reads the run compare a clock old, which must equal the live compare
    integer step_clocks = 0;
    integer step_faults = 0;
    integer step_lane;
    always @(posedge dut.rx_clk) begin
        if (dut.core.train.state == 5'd3) begin
            step_clocks = step_clocks + 1;
            for (step_lane = 0; step_lane < 8; step_lane = step_lane + 1)
                if (dut.core.train.longer[step_lane]
                    !== (dut.core.train.run_length[step_lane] >= dut.core.train.best_length[step_lane]))
                    step_faults = step_faults + 1;
        end
    end

    always @(posedge dut.rx_clk) begin
        if (record_rx !== record_rx_last) begin
            record_writes = record_writes + 1;
            record_changed = $realtime;
            if (record_quiet_least < 0 || rx_clocks_down < record_quiet_least)
                record_quiet_least = rx_clocks_down;
            if (link_up_rx_last !== 1'b0 || rx_clocks_down < RECORD_QUIET
                || dut.core.record_sync.stage0 !== 1'b0 || dut.core.record_sync.stage1 !== 1'b0) begin
                record_faults = record_faults + 1;
                $display("FAIL %0t: record changed %0d rx clocks after link_up fell", $time, rx_clocks_down);
            end
        end
        record_rx_last = record_rx;
        rx_clocks_down = dut.core.train.link_up === 1'b1 ? 0 : rx_clocks_down + 1;
        link_up_rx_last = dut.core.train.link_up;
    end

    always @(posedge core_clk) begin
        if (dut.core.record_ready === 1'b1 && train_valid === 1'b0) begin
            copies = copies + 1;
            if ($realtime - record_changed < 2 * CORE_HALF)
                copy_faults = copy_faults + 1;
        end
        if (train_valid_last === 1'b1 && train_valid === 1'b1) begin
            held_clocks = held_clocks + 1;
            if (record_core !== record_core_last)
                held_faults = held_faults + 1;
        end
        if (train_valid === 1'b1 && train_valid_last !== 1'b1) begin
            if (valid_rises > 0 && train_count !== 8'(record_core_last[159:152] + 8'd1))
                count_faults = count_faults + 1;
            valid_rises = valid_rises + 1;
        end
        record_core_last = record_core;
        train_valid_last = train_valid;
    end

    integer took;
    integer retrains_before;
    integer errors_before;
    integer head_before;
    integer count_before;
    reg valid_during_block;

    initial begin
        $timeformat(-9, 1, " ns", 10);

        // training from cold
        repeat (20) @(posedge core_clk);
        core_rst = 1'b0;
        wait_link(1000, took);
        $display("cold training took %0d us", took);
        check(link_up === 1'b1, "link up after cold training");
        check(took < 1000, "cold training within 1 ms");
        check(retrain_count == 16'd1, "one training start counted");
        check(clock_lost === 1'b0, "no clock loss at start");
        wait (train_valid === 1'b1);
        check(train_count == 8'd1, "training count 1 after the first training");
        check_record("cold training");

        // batches through to the batch stream
        batch_data_frames = 3;
        batch_last_bytes = 77;
        batches_to_send = 3;
        wait_drained(400);
        check(expect_head == expect_tail && expect_tail > 0, "three batches delivered");
        check(mismatches == 0, "batch stream matches the frames sent");
        check(error_count == 16'd0, "no link errors on clean traffic");

        // credits: hold the stream so the sender runs out of frame credit
        batch_ready = 1'b0;
        batch_data_frames = 30;
        batch_last_bytes = 512;
        batches_to_send = 1;
        #(60000000);
        check(frames_refused > 0, "sender held back by frame credit");
        check(peak_level <= 1536, "buffer never above 1,536 entries");
        // a begin frame and 23 full data frames, less the two entries that
        // wait in the read side's output queue
        check(peak_level >= 1 + 23 * 64 - 2, "buffer filled to its credit limit");
        $display("peak buffer level %0d entries", peak_level);
        batch_ready = 1'b1;
        wait_drained(600);
        check(mismatches == 0 && expect_head == expect_tail, "credit-limited batch delivered whole");
        check(error_count == 16'd0, "no overflow or link error under credit");
        check(frame_limit_drops == 0, "frame credit limit never fell between trainings");

        // crc error inside a batch
        retrains_before = retrain_count;
        batch_data_frames = 4;
        batch_last_bytes = 200;
        batches_to_send = 2;
        inject = 1;
        #(20000000);
        wait_link(1000, took);
        $display("retrain after crc error took %0d us", took);
        check(link_up === 1'b1 && took < 1000, "link back within 1 ms after crc error");
        wait_drained(600);
        check(mismatches == 0 && expect_head == expect_tail, "crc error marker names the open batch");
        check(last_marker[8] == 1'b1 && last_marker[3:0] == 4'd1, "marker is open batch, cause crc");
        check(error_count == 16'd1, "crc error counted");
        check(retrain_count == retrains_before + 1, "retrain after crc error counted");

        // a bad begin frame while the previous batch still sits in the buffer
        batch_ready = 1'b0;
        batch_data_frames = 2;
        batch_last_bytes = 64;
        batches_to_send = 2;
        wait (batches_to_send == 1 && !in_batch);
        inject = 2;
        #(30000000);
        batch_ready = 1'b1;
        wait_link(1000, took);
        wait_drained(600);
        check(mismatches == 0 && expect_head == expect_tail, "bad begin fails the next batch, not the buffered one");
        check(markers_seen == 2 && last_marker[8] == 1'b0, "marker between batches has no open batch");
        check(train_done_number == last_marker[31:16] + 16'd1, "training done skips the consumed number");
        check(error_count == 16'd2, "second error counted");

        // clock loss between frames of a batch and return
        retrains_before = retrain_count;
        batch_data_frames = 6;
        batch_last_bytes = 300;
        batches_to_send = 2;
        wait (in_batch && batch_frames_left == 3);
        pause = 1'b1;
        #(2000000);
        expect_marker(4'd5);
        clock_stopped = 1'b1;
        #(3000000);
        check(clock_lost === 1'b1, "clock loss flagged");
        check(link_up === 1'b0, "link reported down while the clock is away");
        clock_stopped = 1'b0;
        #(2000000);
        check(clock_lost === 1'b0, "clock loss clears on return");
        pause = 1'b0;
        wait_link(1000, took);
        $display("retrain after clock loss took %0d us", took);
        check(link_up === 1'b1 && took < 1000, "link back after clock return");
        wait_drained(600);
        check(mismatches == 0 && expect_head == expect_tail, "clock loss marker names the open batch");
        check(last_marker[3:0] == 4'd5 && last_marker[8], "marker cause is clock loss");
        check(retrain_count == retrains_before + 1, "retrain after clock loss counted");
        check(error_count == 16'd2, "clock loss is not a framing error");

        // rx reset in mid-traffic, with an access in the first cycle after it
        batch_data_frames = 8;
        batch_last_bytes = 512;
        batches_to_send = 3;
        wait (in_batch && batch_frames_left == 4);
        @(negedge core_clk);
        batch_ready = 1'b0;
        wait (batch_valid === 1'b1);
        @(negedge core_clk);
        rx_rst_request = 1'b1;
        #1;
        check(batch_valid === 1'b0, "no batch word offered in the clock of the rx reset request");
        check(link_up === 1'b0, "link down in the clock of the rx reset request");
        @(posedge core_clk);
        #1;
        check_stream = 1'b0;
        expect_head = expect_tail;
        card_open = 1'b0;
        card_halted = 1'b1;
        @(negedge core_clk);
        @(negedge core_clk);
        rx_rst_request = 1'b0;
        valid_during_block = 1'b0;
        @(negedge core_clk);
        retrain_request = 1'b1;
        batch_ready = 1'b1;
        @(negedge core_clk);
        retrain_request = 1'b0;
        check_stream = 1'b1;
        card_next_number = next_batch;
        while (dut.core.read_block === 1'b1) begin
            @(posedge core_clk);
            if (batch_valid)
                valid_during_block = 1'b1;
        end
        check(!valid_during_block, "no batch word offered while blocked");
        wait_link(1000, took);
        $display("retrain after rx reset took %0d us", took);
        check(link_up === 1'b1, "link back after rx reset");
        check(train_done_number == next_batch, "training done after rx reset gives the core's next batch");
        wait_drained(800);
        check(mismatches == 0 && expect_head == expect_tail, "traffic after rx reset is whole");

        check(status_bad == 0, "every status message well formed");

        // core reset in mid-traffic; the batch number restarts at zero
        retrains_before = retrain_count;
        batch_data_frames = 8;
        batch_last_bytes = 40;
        batches_to_send = 3;
        wait (in_batch && batch_frames_left == 5);
        @(negedge core_clk);
        batch_ready = 1'b0;
        wait (batch_valid === 1'b1);
        @(negedge core_clk);
        core_rst = 1'b1;
        #1;
        check(batch_valid === 1'b0, "no batch word offered in the clock of the core reset");
        @(posedge core_clk);
        #1;
        check(batch_valid === 1'b0, "no batch word offered in core reset");
        check_stream = 1'b0;
        expect_head = expect_tail;
        card_open = 1'b0;
        card_halted = 1'b1;
        repeat (4) @(negedge core_clk);
        core_rst = 1'b0;
        batch_ready = 1'b1;
        valid_during_block = 1'b0;
        retrain_request = 1'b1;
        @(negedge core_clk);
        retrain_request = 1'b0;
        check_stream = 1'b1;
        card_next_number = 16'd0;
        while (dut.core.read_block === 1'b1) begin
            @(posedge core_clk);
            if (batch_valid)
                valid_during_block = 1'b1;
        end
        check(!valid_during_block, "no batch word offered until the crossing is out of reset");
        wait_link(1000, took);
        $display("retrain after core reset took %0d us", took);
        check(link_up === 1'b1, "link back after core reset");
        check(train_done_number == 16'd0, "training done after core reset gives batch 0");
        wait_drained(800);
        check(mismatches == 0 && expect_head == expect_tail, "traffic after core reset is whole");
        check(retrain_count > retrains_before, "counters keep counting through a core reset");

        // a sender that overruns its credit
        errors_before = error_count;
        batch_ready = 1'b0;
        ignore_credit = 1'b1;
        batch_data_frames = 30;
        batch_last_bytes = 512;
        batches_to_send = 2;
        wait (error_count != errors_before);
        expect_marker(4'd4);
        ignore_credit = 1'b0;
        check(peak_level == 1536, "overrun stops at 1,536 entries");
        #(5000000);
        batch_ready = 1'b1;
        wait_link(1000, took);
        wait_drained(800);
        check(mismatches == 0 && expect_head == expect_tail, "overrun fails the open batch behind its good frames");
        check(last_marker[3:0] == 4'd4 && last_marker[8], "marker cause is overflow");
        check(error_count == errors_before + 1, "overflow counted as a link error");

        // a message cut by the core reset may be lost, nothing else
        check(status_bad <= 1, "status messages well formed after core reset");
        check(status_messages > 100, "status messages flowing");
        check(frame_limit_drops == 0, "frame credit limit never fell between trainings");
        check(error_count == 16'd3, "no further link errors");

        // a data frame right behind a short one in the same batch
        errors_before = error_count;
        batch_data_frames = 4;
        batch_last_bytes = 64;
        batches_to_send = 2;
        inject = 3;
        wait (error_count != errors_before);
        wait_link(1000, took);
        wait_drained(600);
        check(mismatches == 0 && expect_head == expect_tail, "data frame after a short one fails the open batch");
        check(last_marker[8] == 1'b1 && last_marker[3:0] == 4'd2, "marker is open batch, cause framing");
        check(error_count == errors_before + 1, "short frame rule counted as one link error");

        // retrain onto other skews, then again onto the same ones
        check_stream = 1'b0;
        wait (train_valid === 1'b1);
        check_record("before the skew change");
        count_before = train_count;
        skew[0] = 1100;
        skew[1] = 1667 + 300;
        skew[2] = 3333 + 1600;
        skew[3] = 5000 + 800;
        skew[4] = 400;
        skew[5] = 1667 + 1250;
        skew[6] = 6667 + 200;
        skew[7] = 3333 + 50;
        @(negedge core_clk);
        retrain_request = 1'b1;
        @(negedge core_clk);
        retrain_request = 1'b0;
        wait (train_valid === 1'b0);
        check(train_count == 8'(count_before), "record held while the link retrains");
        wait_link(1000, took);
        wait (train_valid === 1'b1);
        check(train_count == 8'(count_before + 1), "training count steps on a retrain");
        check_record("after the skew change");
        @(negedge core_clk);
        retrain_request = 1'b1;
        @(negedge core_clk);
        retrain_request = 1'b0;
        wait (train_valid === 1'b0);
        wait_link(1000, took);
        wait (train_valid === 1'b1);
        check(train_count == 8'(count_before + 2), "training count steps on a second retrain");
        check_record("second retrain");
        #(20000000);
        check(train_count == 8'(count_before + 2), "record unchanged while the link stays up");

        $display("record: %0d rx writes, least %0d rx clocks after link_up fell, %0d copies, %0d core clocks held",
                 record_writes, record_quiet_least, copies, held_clocks);
        check(record_faults == 0, "record changes only while the link is down and the valid flag is clear");
        check(record_quiet_least >= RECORD_QUIET, "record changes at least 7 rx clocks after link_up falls");
        check(copy_faults == 0 && copies == valid_rises && copies >= 3, "core copy taken once a training from a settled record");
        check(held_faults == 0 && held_clocks > 0, "record never changes while train_valid is high");
        check(count_faults == 0, "training count steps by one at every training");
        check(step_faults == 0 && step_clocks > 0, "run compare current at every sweep step");

        $display("gearbox restarts %0d, early edges %0d, edges in reset %0d", gearbox_restarts,
                 gearbox_early, gearbox_edges_in_reset);
        check(gearbox_restarts >= 3, "gearbox restarted at power-on, rx reset and core reset");
        check(gearbox_early == 0, "edge clock restarts after the divider and gearboxes leave reset");
        check(gearbox_edges_in_reset == 0, "no edge clock edge while the divider is in reset");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "ing_link_tb failed");
        $finish;
    end

    initial begin
        #(5000000000);
        $display("time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "ing_link_tb timed out");
    end

endmodule

`default_nettype wire
