    // the including module supplies deliver(), called for every frame taken in sequence, and
    // status_sent(), called once the check byte of each status message has gone out
    localparam integer TIMER_CYCLES = 7500;
    localparam integer RETRAIN_CYCLES = 20000;
    localparam integer BIT_PS = 66000;
    localparam [39:0] IDLE_WORD = 40'hB4B4B4B4B4;
    localparam [39:0] START_WORD = 40'hC3C3C3C3C3;
    localparam [39:0] BASE_WORD = 40'h3C3C3C3C3C;

    reg tx_eclk = 1'b0;
    reg core_clk = 1'b0;
    integer core_half = 5556;
    always #1667 tx_eclk = ~tx_eclk;
    always #(core_half) core_clk = ~core_clk;

    reg core_rst = 1'b1;
    reg tx_rst_request = 1'b0;
    reg retrain_request = 1'b0;
    reg tx_status_pin = 1'b1;

    wire tx_clk_pin;
    wire [9:0] tx_data_pin;
    reg line_valid = 1'b0;
    wire line_ready;
    reg [63:0] line_data = 64'd0;
    reg line_first = 1'b0;
    reg line_last = 1'b0;
    reg message_valid = 1'b0;
    wire message_ready;
    reg [63:0] message_data = 64'd0;
    reg message_last = 1'b0;
    wire event_valid;
    wire [1:0] event_kind;
    wire [1:0] event_slot;
    wire link_up;
    wire [15:0] replay_count;
    wire [15:0] retrain_count;

    egr_link #(
        .TIMER_CYCLES   (TIMER_CYCLES),
        .RETRAIN_CYCLES (RETRAIN_CYCLES)
    ) dut (
        .tx_eclk         (tx_eclk),
        .tx_clk_pin      (tx_clk_pin),
        .tx_data_pin     (tx_data_pin),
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

    integer passed = 0;
    integer failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            $display("FAIL at %0t: %s", $time, what);
        end
    endtask

    task automatic core_cycles(input integer count);
        repeat (count) @(posedge core_clk);
    endtask

    // core-side drivers, one word a clock while the queues hold any
    reg [65:0] line_queue [$];
    reg [64:0] message_queue [$];

    always @(posedge core_clk) begin
        if (line_valid && line_ready)
            void'(line_queue.pop_front());
        if (message_valid && message_ready)
            void'(message_queue.pop_front());
    end

    reg [65:0] line_head;
    reg [64:0] message_head;

    always @(negedge core_clk) begin
        line_valid <= line_queue.size() != 0;
        if (line_queue.size() != 0) begin
            line_head = line_queue[0];
            line_first <= line_head[65];
            line_last <= line_head[64];
            line_data <= line_head[63:0];
        end
        message_valid <= message_queue.size() != 0;
        if (message_queue.size() != 0) begin
            message_head = message_queue[0];
            message_last <= message_head[64];
            message_data <= message_head[63:0];
        end
    end

    // receiver model: frame buffer and reference crcs
    reg [7:0] frame_bytes [0:511];

    // zlib style
    function automatic [31:0] crc32(input int count);
        reg [31:0] c;
        c = 32'hFFFFFFFF;
        for (int i = 0; i < count; i++) begin
            c = c ^ {24'd0, frame_bytes[i]};
            for (int k = 0; k < 8; k++)
                c = c[0] ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
        end
        return ~c;
    endfunction

    function automatic [7:0] crc8(input [7:0] type_byte, input [15:0] argument);
        reg [7:0] c;
        reg [23:0] bytes;
        bytes = {argument, type_byte};
        c = 8'd0;
        for (int i = 0; i < 24; i++) begin
            if (i % 8 == 0)
                c = c ^ bytes[i +: 8];
            c = c[7] ? {c[6:0], 1'b0} ^ 8'h07 : {c[6:0], 1'b0};
        end
        return c;
    endfunction

    // receiver model: status transmitter
    bit silent = 1'b0;
    bit block_acks = 1'b0;
    integer ack_loss = 0;
    integer status_corruption = 0;
    bit pending_nak = 1'b0;
    bit pending_link = 1'b0;
    bit pending_ack = 1'b0;
    bit pending_exact_ack = 1'b0;
    bit pending_base = 1'b0;
    bit pending_stale = 1'b0;
    integer stale_sent = 0;
    bit sending = 1'b0;
    reg [15:0] nak_value;
    reg [15:0] base_value;
    reg [15:0] stale_value;
    reg [15:0] ack_value;
    reg [15:0] exact_ack_value;
    event ack_check_byte;

    task automatic send_byte(input [7:0] value);
        tx_status_pin = 1'b0;
        #(BIT_PS);
        for (int i = 0; i < 8; i++) begin
            tx_status_pin = value[i];
            #(BIT_PS);
        end
        tx_status_pin = 1'b1;
        #(BIT_PS);
    endtask

    task automatic send_message(input [7:0] type_byte, input [15:0] argument);
        reg [7:0] check_byte;
        check_byte = crc8(type_byte, argument);
        if (status_corruption != 0 && $urandom % 100 < status_corruption)
            check_byte = check_byte ^ 8'h10;
        sending = 1'b1;
        send_byte(8'hA5);
        send_byte(type_byte);
        send_byte(argument[7:0]);
        send_byte(argument[15:8]);
        if (type_byte == 8'h11)
            -> ack_check_byte;
        send_byte(check_byte);
        status_sent(type_byte, argument);
        sending = 1'b0;
        #(BIT_PS * 2);
    endtask

    initial begin
        forever begin
            #(BIT_PS);
            if (silent) begin
                pending_nak = 1'b0;
                pending_ack = 1'b0;
                pending_link = 1'b0;
                pending_exact_ack = 1'b0;
                pending_base = 1'b0;
                pending_stale = 1'b0;
            end else if (pending_stale) begin
                pending_stale = 1'b0;
                stale_sent = stale_sent + 1;
                send_message(8'h11, stale_value);
            end else if (pending_base) begin
                pending_base = 1'b0;
                send_message(8'h14, base_value);
            end else if (pending_nak) begin
                pending_nak = 1'b0;
                send_message(8'h12, nak_value);
            end else if (pending_link) begin
                pending_link = 1'b0;
                send_message(8'h13, 16'd1);
            end else if (pending_exact_ack) begin
                // sent whatever block_acks says, for a test that acknowledges a chosen frame
                pending_exact_ack = 1'b0;
                send_message(8'h11, exact_ack_value);
            end else if (pending_ack) begin
                pending_ack = 1'b0;
                if (!block_acks && !(ack_loss != 0 && $urandom % 100 < ack_loss))
                    send_message(8'h11, ack_value);
            end
        end
    end

    // receiver model: deserializer on the forwarded clock
    localparam integer RX_TRAIN = 0;
    localparam integer RX_HUNT = 1;
    localparam integer RX_RUN = 2;
    localparam integer RX_FRAME = 3;

    integer receiver_state = RX_TRAIN;
    reg [9:0] lane_bits [0:3];
    reg [15:0] lane0_history = 16'd0;
    integer bit_phase = -1;
    bit aligned = 1'b0;

    always @(tx_clk_pin) begin
        #700;
        lane0_history = {lane0_history[14:0], tx_data_pin[0]};
        if (bit_phase >= 0) begin
            lane_bits[bit_phase] = tx_data_pin;
            bit_phase = (bit_phase + 1) % 4;
            if (bit_phase == 0)
                take_word(assemble());
        end
        // a restarted gearbox can change the word phase, so alignment is taken again outside frames
        if ((receiver_state == RX_TRAIN || receiver_state == RX_HUNT) && lane0_history == 16'h0FCA) begin
            bit_phase = 0;
            aligned = 1'b1;
        end
    end

    function automatic [39:0] assemble();
        reg [39:0] word;
        for (int lane = 0; lane < 10; lane++)
            for (int k = 0; k < 4; k++)
                word[4 * lane + k] = lane_bits[k][lane];
        return word;
    endfunction

    // receiver model: framing and acknowledgement
    integer training_words = 0;
    reg [15:0] expected_seq = 16'd0;
    integer frame_fill = 0;
    integer frame_words_needed = 0;
    integer frame_length = 0;
    integer corrupt_rate = 0;
    integer loss_rate = 0;
    integer frames_seen = 0;
    integer frames_corrupted = 0;
    integer frames_lost = 0;
    integer duplicates = 0;
    integer naks_sent = 0;
    integer link_reports = 0;
    bit reset_window = 1'b0;

    function automatic bit training_word(input [39:0] word);
        return word == 40'h0 || word == 40'hFFFFFFFFFF || word == 40'h3333333333 || word == 40'h5555555555;
    endfunction

    task automatic send_nak();
        nak_value = expected_seq;
        pending_nak = 1'b1;
        naks_sent = naks_sent + 1;
        receiver_state = RX_HUNT;
    endtask

    task automatic send_ack();
        ack_value = expected_seq - 16'd1;
        pending_ack = 1'b1;
    endtask

    // a test can have an ACK e - 2 sent ahead of the answer to the next start or base request
    // word, as if the receiver had queued or held it before the word
    bit stale_armed = 1'b0;
    integer starts_seen = 0;
    reg [39:0] start_kind;
    reg [15:0] start_expected;
    bit start_waiting = 1'b0;
    reg [15:0] start_first;

    // a base request word is taken as a start word, and answered with base e - 1 at once
    task automatic take_start(input [39:0] word);
        if (stale_armed) begin
            stale_armed = 1'b0;
            stale_value = expected_seq - 16'd2;
            pending_stale = 1'b1;
        end
        if (word == BASE_WORD) begin
            base_value = expected_seq - 16'd1;
            pending_base = 1'b1;
        end else begin
            send_ack();
        end
        starts_seen = starts_seen + 1;
        start_kind = word;
        start_expected = expected_seq;
        start_waiting = 1'b1;
    endtask

    // link rate probe: every received word is one tx_clk, and frame starts are noted by word index
    integer words_received = 0;
    bit probe_on = 1'b0;
    integer probe_start [$];
    integer probe_type [$];

    task automatic take_word(input [39:0] word);
        words_received = words_received + 1;
        if (training_word(word))
            training_words = training_words + 1;
        else
            training_words = 0;

        // a long run of training is a retrain, which the receiver answers with its link state
        if (training_words >= 16 && training_words % 1024 == 16) begin
            link_reports = link_reports + 1;
            if (receiver_state != RX_FRAME)
                pending_link = !silent;
            if (receiver_state != RX_TRAIN)
                receiver_state = RX_HUNT;
        end

        case (receiver_state)
            RX_TRAIN:
                if (training_words >= 16)
                    receiver_state = RX_HUNT;
            RX_HUNT:
                if (word == START_WORD || word == BASE_WORD) begin
                    receiver_state = RX_RUN;
                    take_start(word);
                end
            RX_RUN:
                if (word == IDLE_WORD) begin
                end else if (training_word(word)) begin
                    receiver_state = RX_HUNT;
                end else if (word[7:0] >= 8'hF1 && word[7:0] <= 8'hF4) begin
                    if (probe_on) begin
                        probe_start.push_back(words_received);
                        probe_type.push_back(word[7:0]);
                    end
                    frame_fill = 0;
                    frame_words_needed = 2;
                    receiver_state = RX_FRAME;
                    add_frame_word(word);
                end else begin
                    send_nak();
                end
            default:
                add_frame_word(word);
        endcase
    endtask

    task automatic add_frame_word(input [39:0] word);
        for (int i = 0; i < 5; i++)
            frame_bytes[frame_fill + i] = word[8 * i +: 8];
        frame_fill = frame_fill + 5;
        if (frame_fill == 10) begin
            case (frame_bytes[0])
                8'hF1: frame_length = 71;
                8'hF2: frame_length = 9 + 8 * (frame_bytes[8][5:3] - frame_bytes[7][5:3] + 1);
                8'hF3: frame_length = 8 + 10 * frame_bytes[7];
                default: frame_length = 8;
            endcase
            frame_words_needed = (frame_length + 4 + 4) / 5;
        end
        if (frame_fill >= 10 && frame_fill == 5 * frame_words_needed)
            end_frame();
    endtask

    task automatic end_frame();
        reg [31:0] received_crc;
        reg [15:0] seq;
        reg [15:0] distance;
        bit lose;
        bit corrupt;
        bit padding_good;
        frames_seen = frames_seen + 1;
        receiver_state = RX_RUN;
        lose = loss_rate != 0 && $urandom % 100 < loss_rate;
        corrupt = corrupt_rate != 0 && $urandom % 100 < corrupt_rate;
        if (lose) begin
            frames_lost = frames_lost + 1;
            return;
        end
        if (corrupt) begin
            frames_corrupted = frames_corrupted + 1;
            frame_bytes[$urandom % frame_length] ^= 8'h04;
        end
        received_crc = {frame_bytes[frame_length + 3], frame_bytes[frame_length + 2],
                        frame_bytes[frame_length + 1], frame_bytes[frame_length]};
        if (received_crc != crc32(frame_length)) begin
            if (!corrupt && !reset_window)
                check(0, "crc error on an uncorrupted frame");
            send_nak();
            return;
        end
        if (corrupt)
            check(0, "corrupted frame passed the crc");
        padding_good = 1'b1;
        for (int i = frame_length + 4; i < frame_fill; i++)
            if (frame_bytes[i] != 8'h00)
                padding_good = 1'b0;
        if (!padding_good)
            check(0, $sformatf("nonzero padding in a frame of type %02x", frame_bytes[0]));
        seq = {frame_bytes[2], frame_bytes[1]};
        if (start_waiting) begin
            start_waiting = 1'b0;
            start_first = seq;
        end
        distance = seq - expected_seq;
        if (distance == 16'd0) begin
            deliver();
            expected_seq = expected_seq + 16'd1;
            send_ack();
        end else if (distance < 16'h8000) begin
            send_nak();
        end else begin
            duplicates = duplicates + 1;
            send_ack();
        end
    endtask
