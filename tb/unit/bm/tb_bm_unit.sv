`timescale 1ps/1ps

module tb_bm_unit;

    localparam int DRAIN = 16;

    localparam int CAUSE_NONE = 0;
    localparam int CAUSE_LINK_ERROR = 1;
    localparam int CAUSE_ROW_LENGTH = 2;
    localparam int CAUSE_KEY_BEYOND_ROW = 3;
    localparam int CAUSE_END_LENGTH = 5;
    localparam int CAUSE_SLOT = 6;
    localparam int CAUSE_STAGING = 7;
    localparam int CAUSE_REGION_BOUND = 8;
    localparam int CAUSE_EGRESS_FAILURE = 9;
    localparam int CAUSE_DOMAIN_RESET = 10;
    localparam int CAUSE_CORE_RESET = 11;

    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition)
            passed++;
        else begin
            failed++;
            $display("FAIL %0t: %s", $time, what);
        end
    endtask

    // clock and resets
    logic clk = 1'b0;
    always #5556 clk = !clk;

    logic rst = 1'b1;
    wire  spi_rst = rst;
    logic power_on_rst = 1'b1;
    logic board_rst = 1'b0;

    // pins
    logic spi_sclk = 1'b0;
    logic spi_cs_n = 1'b1;
    logic spi_mosi = 1'b0;
    wire  spi_miso;
    wire  irq_n;
    wire [3:0] led;

    // ingress
    logic        batch_valid = 1'b0;
    wire         batch_ready;
    logic [1:0]  batch_kind = 2'd0;
    logic [63:0] batch_data = 64'd0;
    logic [3:0]  batch_count = 4'd0;
    wire [15:0]  batch_limit;
    wire [15:0]  next_batch;
    logic        ing_link_up = 1'b1;
    logic        ing_clock_lost = 1'b0;
    logic [15:0] ing_retrain_count = 16'd0;
    logic [15:0] ing_error_count = 16'd0;
    wire         ing_retrain_request;
    wire         rx_rst_request;
    logic        train_valid = 1'b0;
    logic [7:0]  train_count = 8'd0;
    logic [55:0] train_taps = 56'd0;
    logic [63:0] train_eyes = 64'd0;
    logic [31:0] train_offsets = 32'd0;

    wire [2:0]  p1_key_columns, p2_key_columns;
    wire [47:0] p1_key_offset, p2_key_offset;
    wire [19:0] p1_key_width, p2_key_width;
    wire [3:0]  p1_key_string, p2_key_string;
    wire [5:0]  p1_string_maximum, p2_string_maximum;
    wire [9:0]  p1_partitions, p2_partitions;
    wire        p1_in_valid, p1_in_ready, p1_in_first, p1_in_last, p1_done;
    wire [63:0] p1_in_data;
    wire [3:0]  p1_in_count;
    wire [6:0]  p1_error;
    wire [22:0] p1_row_count;
    wire [25:0] p1_byte_count;
    wire        p2_in_valid, p2_in_ready, p2_in_first, p2_in_last, p2_done;
    wire [63:0] p2_in_data;
    wire [3:0]  p2_in_count;
    wire [6:0]  p2_error;
    wire [22:0] p2_row_count;
    wire [25:0] p2_byte_count;
    wire [1:0]  count_bank, offset_bank;

    wire        stage_write_valid, stage_write_ready, stage_write_first, stage_write_last, stage_write_idle;
    wire [63:0] stage_write_data;
    wire [1:0]  stage_write_slot;
    wire        stage_read_start, stage_read_valid, stage_read_ready, stage_read_last;
    wire [1:0]  stage_read_slot;
    wire [25:0] stage_read_length;
    wire [63:0] stage_read_data;
    wire        sdram_rst_request;

    wire        scan_start, clear_start, scan_busy, clear_busy, scan_done, clear_done, scan_check_failed;
    wire [1:0]  scan_bank, scan_slot;
    wire [9:0]  scan_partitions;
    wire [15:0] scan_batch_number;
    wire        table_valid, table_ready, table_last;
    wire [25:0] scan_total_bytes = 26'd0;
    wire [63:0] table_data;

    wire [31:0] cmb_region_base;
    wire [1:0]  cmb_slot;
    wire        flush_start;
    logic [3:0] flush_done = 4'd0;
    wire        end_valid;
    logic       end_ready = 1'b0;
    wire [1:0]  end_slot;
    wire [15:0] end_batch;

    wire        message_valid;
    logic       message_ready = 1'b0;
    wire [63:0] message_data;
    wire        message_last;
    logic       event_valid = 1'b0;
    logic [1:0] event_kind = 2'd0;
    logic [1:0] event_slot = 2'd0;
    logic       egr_link_up = 1'b1;
    logic [15:0] egr_replay_count = 16'd0;
    logic [15:0] egr_retrain_count = 16'd0;
    wire        egr_retrain_request;
    wire        tx_rst_request;
    wire        core_rst_request;
    logic       tx_pll_lost = 1'b0;
    logic       sdram_pll_lost = 1'b0;

    bm_unit #(.DRAIN(DRAIN)) dut (.*);

    // the streams and controls pass a skid or a flop at each unit's input, as in core_top
    wire        parser1_valid, parser1_ready, parser1_first, parser1_last;
    wire [63:0] parser1_data;
    wire [3:0]  parser1_count;
    wire        parser2_valid, parser2_ready, parser2_first, parser2_last;
    wire [63:0] parser2_data;
    wire [3:0]  parser2_count;
    wire        writer_valid, writer_ready, writer_first, writer_last;
    wire [63:0] writer_data;
    wire [1:0]  writer_slot;
    logic       reader_start = 1'b0;
    logic [1:0] reader_slot;
    logic [25:0] reader_length;
    logic       scan_unit_start = 1'b0, clear_unit_start = 1'b0;
    logic [1:0] scan_unit_bank, scan_unit_slot;
    logic [9:0] scan_unit_partitions;
    logic [15:0] scan_unit_number;
    logic       lanes_flush = 1'b0;

    egr_skid #(.WIDTH(70)) pass_one_skid (
        .clk(clk), .rst(rst),
        .in_valid(p1_in_valid), .in_ready(p1_in_ready), .in_data({p1_in_first, p1_in_last, p1_in_count, p1_in_data}),
        .out_valid(parser1_valid), .out_ready(parser1_ready),
        .out_data({parser1_first, parser1_last, parser1_count, parser1_data})
    );

    egr_skid #(.WIDTH(70)) pass_two_skid (
        .clk(clk), .rst(rst),
        .in_valid(p2_in_valid), .in_ready(p2_in_ready), .in_data({p2_in_first, p2_in_last, p2_in_count, p2_in_data}),
        .out_valid(parser2_valid), .out_ready(parser2_ready),
        .out_data({parser2_first, parser2_last, parser2_count, parser2_data})
    );

    egr_skid #(.WIDTH(68)) write_skid (
        .clk(clk), .rst(rst),
        .in_valid(stage_write_valid), .in_ready(stage_write_ready),
        .in_data({stage_write_first, stage_write_last, stage_write_slot, stage_write_data}),
        .out_valid(writer_valid), .out_ready(writer_ready),
        .out_data({writer_first, writer_last, writer_slot, writer_data})
    );

    // key string bits as each pass takes its first word
    logic [3:0] p1_string_taken = 4'hF;
    logic [3:0] p2_string_taken = 4'hF;
    always @(posedge clk) begin
        if (parser1_valid && parser1_ready && parser1_first)
            p1_string_taken <= p1_key_string;
        if (parser2_valid && parser2_ready && parser2_first)
            p2_string_taken <= p2_key_string;
    end

    always @(posedge clk) begin
        reader_start         <= stage_read_start && !rst;
        reader_slot          <= stage_read_slot;
        reader_length        <= stage_read_length;
        scan_unit_start      <= scan_start && !rst;
        clear_unit_start     <= clear_start && !rst;
        scan_unit_bank       <= scan_bank;
        scan_unit_slot       <= scan_slot;
        scan_unit_partitions <= scan_partitions;
        scan_unit_number     <= scan_batch_number;
        lanes_flush          <= flush_start && !rst;
    end

    bm_tb_parser pass_one (
        .clk(clk), .in_valid(parser1_valid), .in_ready(parser1_ready), .in_data(parser1_data),
        .in_count(parser1_count), .in_first(parser1_first), .in_last(parser1_last), .done(p1_done),
        .error(p1_error[3:0]), .row_count(p1_row_count), .byte_count(p1_byte_count)
    );

    assign p1_error[6:4] = 3'd0;

    bm_tb_parser pass_two (
        .clk(clk), .in_valid(parser2_valid), .in_ready(parser2_ready), .in_data(parser2_data),
        .in_count(parser2_count), .in_first(parser2_first), .in_last(parser2_last), .done(p2_done),
        .error(p2_error[3:0]), .row_count(p2_row_count), .byte_count(p2_byte_count)
    );

    assign p2_error[6:4] = 3'd0;

    bm_tb_stage stage (
        .clk(clk), .write_valid(writer_valid), .write_ready(writer_ready),
        .write_data(writer_data), .write_slot(writer_slot), .write_first(writer_first),
        .write_last(writer_last), .write_idle(stage_write_idle),
        .read_start(reader_start), .read_slot(reader_slot), .read_length(reader_length),
        .read_valid(stage_read_valid), .read_ready(stage_read_ready), .read_data(stage_read_data),
        .read_last(stage_read_last)
    );

    bm_tb_scan scan (
        .clk(clk), .rst(rst), .scan_start(scan_unit_start), .clear_start(clear_unit_start),
        .scan_bank(scan_unit_bank), .partitions(scan_unit_partitions), .batch_number(scan_unit_number),
        .slot(scan_unit_slot),
        .scan_busy(scan_busy), .clear_busy(clear_busy), .scan_done(scan_done), .clear_done(clear_done),
        .check_failed(scan_check_failed),
        .message_valid(table_valid), .message_ready(table_ready), .message_data(table_data),
        .message_last(table_last)
    );

    // combiner flush stand-in
    int flush_timer = 0;
    always @(posedge clk) begin
        flush_done <= 4'd0;
        if (lanes_flush)
            flush_timer <= 12;
        else if (flush_timer > 0) begin
            flush_timer <= flush_timer - 1;
            if (flush_timer == 9) flush_done[2] <= 1'b1;
            if (flush_timer == 5) flush_done[0] <= 1'b1;
            if (flush_timer == 3) flush_done[3] <= 1'b1;
            if (flush_timer == 1) flush_done[1] <= 1'b1;
        end
    end

    // end markers and egress events. The merge stand-in takes a marker at random, pulses end_ready
    // on the next clock and takes no marker again until end_valid has fallen. An unknown end_valid
    // before the first reset clock is no marker.
    bit auto_ack = 1'b1;
    int ends_seen = 0;
    logic [1:0] end_slots [0:63];
    int ack_sent = 0;
    int ack_timer = 0;
    bit ack_request = 1'b0;
    logic [1:0] ack_request_slot;
    bit failure_request = 1'b0;
    bit end_block = 1'b0;

    always @(posedge clk) begin
        end_ready <= 1'b0;
        if (end_valid !== 1'b1)
            end_block <= 1'b0;
        else if (!end_block && $urandom % 2) begin
            end_ready <= 1'b1;
            end_block <= 1'b1;
            end_slots[ends_seen] = end_slot;
            ends_seen++;
        end
        event_valid <= 1'b0;
        if (failure_request) begin
            event_valid <= 1'b1;
            event_kind <= 2'd2;
            failure_request <= 1'b0;
        end else if (ack_request) begin
            event_valid <= 1'b1;
            event_kind <= 2'd1;
            event_slot <= ack_request_slot;
            ack_request <= 1'b0;
        end else if (auto_ack && ack_sent < ends_seen) begin
            if (ack_timer == 20) begin
                event_valid <= 1'b1;
                event_kind <= 2'd1;
                event_slot <= end_slots[ack_sent];
                ack_sent <= ack_sent + 1;
                ack_timer <= 0;
            end else
                ack_timer <= ack_timer + 1;
        end
    end

    // message stream
    int tables_seen = 0;
    int statuses_seen = 0;
    logic [63:0] status_payloads [0:255];
    bit message_inside = 1'b0;
    logic [7:0] message_type;
    int message_errors = 0;

    always @(posedge clk) begin
        message_ready <= $urandom % 3 != 0;
        if (message_valid && message_ready) begin
            if (!message_inside) begin
                message_type = message_data[63:56];
                if (message_type == 8'hF3)
                    tables_seen++;
                else if (message_type != 8'hF4) begin
                    $display("ERROR: message of type %02x", message_type);
                    message_errors++;
                end
                if (message_type == 8'hF4 && message_data[55:48] != 8'd5)
                    message_errors++;
                message_inside = !message_last;
            end else begin
                if (message_type == 8'hF4) begin
                    status_payloads[statuses_seen] = message_data;
                    statuses_seen++;
                end
                message_inside = !message_last;
            end
        end
    end

    // bank hand-over rules
    int last_count_done [0:3];
    int last_offset_done [0:3];
    int cycle = 0;
    int bank_errors = 0;
    bit pass_one_busy = 1'b0;
    bit pass_two_busy = 1'b0;
    logic [1:0] pass_one_bank;
    logic [1:0] pass_two_bank;

    initial
        for (int b = 0; b < 4; b++) begin
            last_count_done[b] = -1000;
            last_offset_done[b] = -1000;
        end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst) begin
            pass_one_busy <= 1'b0;
            pass_two_busy <= 1'b0;
        end
        if (parser1_valid && parser1_ready && parser1_first) begin
            pass_one_busy <= 1'b1;
            pass_one_bank <= count_bank;
        end
        if (p1_done) begin
            pass_one_busy <= 1'b0;
            last_count_done[count_bank] <= cycle;
        end
        if (parser2_valid && parser2_ready && parser2_first) begin
            pass_two_busy <= 1'b1;
            pass_two_bank <= offset_bank;
        end
        if (p2_done) begin
            pass_two_busy <= 1'b0;
            last_offset_done[offset_bank] <= cycle;
        end
        if ((scan_unit_start || clear_unit_start) && !rst) begin
            if ((pass_one_busy && pass_one_bank == scan_unit_bank)
                    || (pass_two_busy && pass_two_bank == scan_unit_bank)) begin
                $display("ERROR %0t: scan port on bank %0d while a pipeline uses it", $time, scan_unit_bank);
                bank_errors++;
            end
            if (cycle - last_count_done[scan_unit_bank] < DRAIN || cycle - last_offset_done[scan_unit_bank] < DRAIN) begin
                $display("ERROR %0t: bank %0d handed to the scan port without drain", $time, scan_unit_bank);
                bank_errors++;
            end
        end
    end

    // clocks of the first and last pass-two word
    int p2_first_cycle = 0;
    int p2_last_cycle = 0;
    always @(posedge clk)
        if (parser2_valid && parser2_ready) begin
            if (parser2_first)
                p2_first_cycle <= cycle;
            if (parser2_last)
                p2_last_cycle <= cycle;
        end

    // request pulses
    int rx_resets = 0, tx_resets = 0, sdram_resets = 0, core_resets = 0;
    always @(posedge clk) begin
        if (rx_rst_request) rx_resets++;
        if (tx_rst_request) tx_resets++;
        if (sdram_rst_request) sdram_resets++;
        if (core_rst_request) core_resets++;
    end

    // batch credits: the limit never allows more than two batches without a table or failure status
    int credit_errors = 0;
    always @(posedge clk)
        if (!rst && 16'(batch_limit - next_batch) > 16'd4) begin
            $display("ERROR %0t: batch limit %0d far ahead of next batch %0d", $time, batch_limit, next_batch);
            credit_errors++;
        end

    // spi master, mode 0 at 10 MHz
    task automatic spi_byte(input logic [7:0] out, output logic [7:0] in);
        for (int k = 7; k >= 0; k--) begin
            spi_mosi = out[k];
            #50000;
            spi_sclk = 1'b1;
            in[k] = spi_miso;
            #50000;
            spi_sclk = 1'b0;
        end
    endtask

    task automatic spi_write(input logic [7:0] address, input logic [31:0] value);
        logic [7:0] ignored;
        spi_cs_n = 1'b0;
        #50000;
        spi_byte(8'h02, ignored);
        spi_byte(address, ignored);
        for (int k = 3; k >= 0; k--)
            spi_byte(value[8*k +: 8], ignored);
        #50000;
        spi_cs_n = 1'b1;
        #200000;
    endtask

    task automatic spi_read(input logic [7:0] address, output logic [31:0] value);
        logic [7:0] ignored;
        logic [7:0] in;
        spi_cs_n = 1'b0;
        #50000;
        spi_byte(8'h03, ignored);
        spi_byte(address, ignored);
        spi_byte(8'h00, ignored);
        for (int k = 3; k >= 0; k--) begin
            spi_byte(8'h00, in);
            value[8*k +: 8] = in;
        end
        #50000;
        spi_cs_n = 1'b1;
        #200000;
    endtask

    task automatic spi_abort(input logic [7:0] address);
        logic [7:0] ignored;
        spi_cs_n = 1'b0;
        #50000;
        spi_byte(8'h02, ignored);
        spi_byte(address, ignored);
        spi_byte(8'hAA, ignored);
        #50000;
        spi_cs_n = 1'b1;
        #200000;
    endtask

    task automatic spi_read_abort(input logic [7:0] address);
        logic [7:0] ignored;
        spi_cs_n = 1'b0;
        #50000;
        spi_byte(8'h03, ignored);
        spi_byte(address, ignored);
        #50000;
        spi_cs_n = 1'b1;
        #200000;
    endtask

    task automatic expect_register(input logic [7:0] address, input logic [31:0] mask,
                                   input logic [31:0] value, input string what);
        logic [31:0] read;
        spi_read(address, read);
        check((read & mask) === value, $sformatf("%s: register %02x read %08x, expected %08x under mask %08x",
                                                 what, address, read, value, mask));
    endtask

    // ingress words, driven on the falling edge
    logic ing_took = 1'b0;
    always @(posedge clk)
        ing_took <= batch_valid && batch_ready;

    // back-to-back words follow on the falling edge where the previous one was seen taken
    realtime ing_return = -1.0;

    task automatic ing_word(input logic [1:0] kind, input logic [63:0] data, input logic [3:0] count);
        if ($realtime != ing_return)
            @(negedge clk);
        batch_valid = 1'b1;
        batch_kind = kind;
        batch_data = data;
        batch_count = count;
        do @(negedge clk); while (!ing_took);
        batch_valid = 1'b0;
        ing_return = $realtime;
    endtask

    logic [63:0] sent_words [0:4095];
    int sent_total;

    bit ignore_credit = 1'b0;

    // a well-behaved sender begins batch n only while n is below the batch limit
    task automatic send_begin(input int slot, input int number);
        int tries = 0;
        while (!ignore_credit && 16'(number - batch_limit) < 16'h8000 && tries < 100000) begin
            @(negedge clk);
            tries++;
        end
        check(tries < 100000, $sformatf("credit for batch %0d", number));
        ing_word(2'd1, {32'd0, 16'(number), 14'd0, 2'(slot)}, 4'd0);
    endtask

    task automatic send_data(input int words, input int last_count);
        logic [63:0] word;
        sent_total = 0;
        for (int w = 0; w < words; w++) begin
            word = {$urandom, $urandom};
            if (w == words - 1 && last_count < 8)
                word = word & ((64'd1 << (8 * last_count)) - 1);
            sent_words[w] = word;
            sent_total++;
            ing_word(2'd0, word, w == words - 1 ? 4'(last_count) : 4'd8);
        end
    endtask

    task automatic send_end(input int length);
        ing_word(2'd2, {37'd0, 27'(length)}, 4'd0);
    endtask

    task automatic send_marker(input int number, input bit open);
        ing_word(2'd3, {32'd0, 16'(number), 7'd0, open, 4'd0, 4'd1}, 4'd0);
    endtask

    task automatic send_batch(input int slot, input int number, input int words, input int last_count);
        send_begin(slot, number);
        send_data(words, last_count);
        send_end(words == 0 ? 0 : 8 * (words - 1) + last_count);
    endtask

    // status history
    task automatic expect_history(input int number, input bit is_failed, input int cause, input int slot,
                                  input string what);
        logic [31:0] read;
        logic [31:0] expected;
        expected = {1'b1, is_failed, 2'd0, 4'(cause), 2'd0, 2'(slot), 4'd0, 16'(number)};
        spi_read(8'h07, read);
        check(read === expected, $sformatf("%s: history %08x, expected %08x", what, read, expected));
    endtask

    task automatic wait_history(input int level, input string what);
        logic [31:0] read;
        int tries = 0;
        do begin
            spi_read(8'h06, read);
            tries++;
        end while (read < level && tries < 200);
        check(read == level, $sformatf("%s: history level %0d, expected %0d", what, read, level));
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic write_slot(input int slot, input int columns, input int offset0, input int width0,
                              input int offset1, input int width1, input int partitions, input int base,
                              input bit set_valid);
        logic [7:0] first;
        first = 8'h10 + 8'(8 * slot);
        spi_write(first + 1, {4'd0, 12'(offset0), 11'd0, 5'(width0)});
        spi_write(first + 2, {4'd0, 12'(offset1), 11'd0, 5'(width1)});
        spi_write(first + 5, 32'(partitions));
        spi_write(first + 6, 32'(base));
        spi_write(first, {26'd0, 2'(columns - 1), 3'd0, set_valid});
    endtask

    task automatic check_pass_one(input string what);
        check(pass_one.word_total == sent_total, $sformatf("%s: pass one took %0d words, sent %0d",
                                                           what, pass_one.word_total, sent_total));
        for (int w = 0; w < sent_total && w < pass_one.word_total; w++) begin
            check(pass_one.words[w] === sent_words[w] && pass_one.firsts[w] == (w == 0)
                  && pass_one.lasts[w] == (w == sent_total - 1),
                  $sformatf("%s: pass-one word %0d", what, w));
        end
    endtask

    task automatic check_pass_two(input string what);
        check(pass_two.word_total == sent_total, $sformatf("%s: pass two took %0d words, sent %0d",
                                                           what, pass_two.word_total, sent_total));
        for (int w = 0; w < sent_total && w < pass_two.word_total; w++)
            check(pass_two.words[w] === sent_words[w] && pass_two.counts[w] == pass_one.counts[w]
                  && pass_two.firsts[w] == (w == 0) && pass_two.lasts[w] == (w == sent_total - 1),
                  $sformatf("%s: pass-two word %0d", what, w));
    endtask

    // string column scope: SLOT_CONTROL under a mask, and the string bits that the parsers get
    task automatic expect_scope(input int slot, input logic [31:0] control, input logic [3:0] string_bits,
                                input string what);
        expect_register(8'h10 + 8'(8 * slot), 32'h00000FFF, control, what);
        check(dut.slot_string[4 * slot +: 4] === string_bits,
              $sformatf("%s: slot %0d string bits %b, expected %b", what, slot,
                        dut.slot_string[4 * slot +: 4], string_bits));
    endtask

    task automatic batch_on_slot(input int slot, input logic [3:0] string_bits, input string what);
        int batch_number;
        batch_number = next_batch;
        send_batch(slot, batch_number, 4, 8);
        wait_history(1, what);
        expect_history(batch_number, 1'b0, CAUSE_NONE, slot, $sformatf("%s completes", what));
        check(p1_string_taken == string_bits && p2_string_taken == string_bits,
              $sformatf("%s: passes take string bits %b and %b, expected %b", what, p1_string_taken,
                        p2_string_taken, string_bits));
    endtask

    task automatic core_reset_pulse();
        @(negedge clk) rst = 1'b1;
        wait_cycles(5);
        @(negedge clk) rst = 1'b0;
        wait_cycles(300);
    endtask

    // A new training record is set with train_valid low around the change, as the ingress link does.
    // The link's own count input gets the record number, which the register must not show.
    task automatic set_training(input int count);
        @(negedge clk) train_valid = 1'b0;
        wait_cycles(4);
        train_count = 8'(count);
        for (int l = 0; l < 8; l++) begin
            train_taps[7 * l +: 7]    = 7'(count + 9 * l);
            train_eyes[8 * l +: 8]    = 8'(l == 7 ? 128 : (count + 13 * l) % 100);
            train_offsets[4 * l +: 4] = 4'(l - 3);
        end
        wait_cycles(2);
        @(negedge clk) train_valid = 1'b1;
        wait_cycles(4);
    endtask

    function automatic logic [31:0] training_word(input int trainings, input int count, input int lane);
        return {8'(trainings), 4'd0, 4'(lane - 3), 8'(lane == 7 ? 128 : (count + 13 * lane) % 100), 1'b0,
                7'(count + 9 * lane)};
    endfunction

    task automatic expect_training(input int trainings, input int count, input int first_lane, input string what);
        for (int l = first_lane; l < 8; l++)
            expect_register(8'h30 + 8'(l), 32'hFFFFFFFF, training_word(trainings, count, l),
                            $sformatf("%s, lane %0d", what, l));
    endtask

    // slot states are one-hot, numbered here by their bit
    function automatic int slot_state(input int slot);
        return $clog2(dut.state[slot]);
    endfunction

    task automatic wait_state(input int slot, input int wanted, input string what);
        int tries = 0;
        while (slot_state(slot) != wanted && tries < 20000) begin
            @(posedge clk);
            tries++;
        end
        check(slot_state(slot) == wanted, $sformatf("%s: slot %0d in state %0d, expected %0d",
                                                    what, slot, slot_state(slot), wanted));
    endtask

    logic [31:0] value;
    int number;
    int statuses_before;
    int refused_before;
    int overlaps_before;
    logic [15:0] limit_before;
    int start_cycle;

    initial begin
        if ($test$plusargs("trace")) begin
            $dumpfile("build/bm/tb_bm_unit.vcd");
            $dumpvars(0, tb_bm_unit);
        end
        pass_one.stall_random = 1'b1;
        pass_two.stall_random = 1'b1;
        stage.stall_random = 1'b1;
        wait_cycles(4);
        power_on_rst = 1'b0;
        wait_cycles(3);
        rst = 1'b0;

        // every bank cleared once before the first begin frame
        wait_cycles(200);
        check(scan.clears == 4 && scan.clear_banks[0] == 1 && scan.clear_banks[3] == 1,
              "power-on clears every bank once");

        // register kinds
        expect_register(8'h00, 32'hFFFFFFFF, 32'h49524250, "ID");
        spi_write(8'h00, 32'h12345678);
        expect_register(8'h00, 32'hFFFFFFFF, 32'h49524250, "ID ignores writes");
        expect_register(8'h03, 32'hFFFFFFFF, 32'h00000100, "power-on cause only");
        spi_write(8'h03, 32'h00000100);
        expect_register(8'h03, 32'hFFFFFFFF, 32'h00000000, "RESET_CAUSE clears on write one");
        spi_write(8'h05, 32'hFFFFFFFF);
        expect_register(8'h05, 32'hFFFFFFFF, 32'h0000000F, "IRQ_ENABLE keeps its four bits");
        spi_abort(8'h05);
        expect_register(8'h05, 32'hFFFFFFFF, 32'h0000000F, "aborted write changes nothing");
        spi_write(8'h05, 32'h00000003);
        expect_register(8'h05, 32'hFFFFFFFF, 32'h00000003, "IRQ_ENABLE read back");
        expect_register(8'h01, 32'hFFFFFFFF, 32'h00000000, "CONTROL reads zero");
        expect_register(8'h06, 32'hFFFFFFFF, 32'h00000000, "history empty");
        expect_register(8'h07, 32'hFFFFFFFF, 32'h00000000, "empty history reads zero");
        expect_register(8'h02, 32'hFFFF0F07, 32'h00000003, "LINK after reset");
        expect_register(8'h17, 32'hFFFFFFFF, 32'h00000000, "unused address reads zero");
        check(irq_n === 1'b1 && led === 4'b0011, "irq_n high and link LEDs lit");

        // descriptor validation
        write_slot(0, 2, 2, 4, 10, 8, 7, 32'h100, 1'b1);
        expect_register(8'h10, 32'hFFFFFFFF, 32'h00000011, "slot 0 valid with two columns");
        expect_register(8'h11, 32'hFFFFFFFF, 32'h00020004, "slot 0 column 0");
        expect_register(8'h12, 32'hFFFFFFFF, 32'h000A0008, "slot 0 column 1");
        expect_register(8'h15, 32'hFFFFFFFF, 32'h00000007, "slot 0 partitions");
        expect_register(8'h16, 32'hFFFFFFFF, 32'h00000100, "slot 0 base");
        write_slot(1, 1, 2, 0, 0, 0, 7, 0, 1'b1);
        expect_register(8'h18, 32'h7, 32'h4, "width 0 refused");
        write_slot(1, 1, 1, 4, 0, 0, 7, 0, 1'b1);
        expect_register(8'h18, 32'h7, 32'h4, "offset 1 refused");
        write_slot(1, 1, 4090, 8, 0, 0, 7, 0, 1'b1);
        expect_register(8'h18, 32'h7, 32'h4, "column past byte 4,096 refused");
        write_slot(1, 2, 2, 16, 20, 1, 7, 0, 1'b1);
        expect_register(8'h18, 32'h7, 32'h4, "17-byte key refused");
        write_slot(1, 1, 2, 4, 0, 0, 0, 0, 1'b1);
        expect_register(8'h18, 32'h7, 32'h4, "P = 0 refused");
        write_slot(1, 1, 2, 4, 0, 0, 513, 0, 1'b1);
        expect_register(8'h18, 32'h7, 32'h4, "P = 513 refused");
        expect_register(8'h0E, 32'hFFFFFFFF, 32'd6, "WRITE_REFUSED counts six refusals");
        write_slot(1, 2, 4088, 8, 2, 8, 512, 0, 1'b1);
        expect_register(8'h18, 32'h7, 32'h1, "16-byte key ending at byte 4,096 with P = 512 accepted");
        spi_write(8'h19, {4'd0, 12'd4088, 11'd0, 5'd8});
        expect_register(8'h18, 32'h7, 32'h0, "column write makes the slot invalid");
        spi_write(8'h18, 32'h00000011);
        expect_register(8'h18, 32'h7, 32'h1, "slot 1 valid again");

        // all four columns of a slot, and a key whose widths come to 68 bytes
        spi_write(8'h21, {4'd0, 12'd2, 11'd0, 5'd4});
        spi_write(8'h22, {4'd0, 12'd10, 11'd0, 5'd4});
        spi_write(8'h23, {4'd0, 12'd20, 11'd0, 5'd4});
        spi_write(8'h24, {4'd0, 12'd30, 11'd0, 5'd4});
        spi_write(8'h25, 32'd9);
        spi_write(8'h20, 32'h00000031);
        expect_register(8'h20, 32'h37, 32'h31, "four-column 16-byte key accepted");
        expect_register(8'h23, 32'hFFFFFFFF, 32'h00140004, "slot 2 column 2");
        expect_register(8'h24, 32'hFFFFFFFF, 32'h001E0004, "slot 2 column 3");
        spi_write(8'h22, {4'd0, 12'd10, 11'd0, 5'd31});
        spi_write(8'h23, {4'd0, 12'd50, 11'd0, 5'd31});
        spi_write(8'h24, {4'd0, 12'd90, 11'd0, 5'd2});
        spi_write(8'h20, 32'h00000031);
        expect_register(8'h20, 32'h7, 32'h4, "68-byte key refused");
        expect_register(8'h0E, 32'hFFFFFFFF, 32'd7, "WRITE_REFUSED counts seven refusals");
        write_slot(2, 1, 2, 4, 0, 0, 3, 32'h2000, 1'b1);
        write_slot(3, 1, 2, 4, 0, 0, 512, 32'h3000, 1'b1);
        expect_register(8'h28, 32'h7, 32'h1, "slot 3 valid");

        // a batch through the whole sequence
        spi_write(8'h04, 32'hF);
        send_batch(0, 0, 10, 5);
        wait_history(1, "first batch");
        expect_history(0, 1'b0, CAUSE_NONE, 0, "first batch completes");
        check_pass_one("first batch");
        check_pass_two("first batch");
        check(stage.written[0] == 10, "first batch staged whole");
        check(ends_seen == 1 && end_slots[0] == 2'd0, "one end marker for slot 0");
        check(tables_seen == 1 && statuses_seen == 1 && status_payloads[0][39:0] == {8'd0, 8'd0, 8'd1, 16'd0},
              "table and completion status on the message stream");
        check(pass_one.counts[9] == 4'd5, "last pass-one word carries its byte count");
        expect_register(8'h0C, 32'hFFFFFFFF, 32'd1, "BATCHES_COMPLETE");
        expect_register(8'h04, 32'hFFFFFFFF, 32'h1, "batch complete interrupt");
        check(irq_n === 1'b0, "irq_n asserted by an enabled bit");
        spi_write(8'h04, 32'h1);
        expect_register(8'h04, 32'hFFFFFFFF, 32'h0, "IRQ_STATUS cleared");
        check(irq_n === 1'b1, "irq_n released");
        expect_register(8'h02, 32'hFFFF0F00, 32'h00010000, "next batch 1, no slot in use");

        // empty batch
        send_batch(2, 1, 0, 0);
        wait_history(1, "empty batch");
        expect_history(1, 1'b0, CAUSE_NONE, 2, "empty batch completes");
        check(pass_one.word_total == 1 && pass_one.counts[0] == 4'd0 && pass_one.firsts[0] && pass_one.lasts[0],
              "empty batch is one word of count 0 with both flags");
        check(pass_two.word_total == 1 && pass_two.counts[0] == 4'd0, "empty batch in pass two");

        // begin frames that are refused
        spi_write(8'h18, 32'h0);
        send_batch(1, 2, 3, 8);
        wait_history(1, "invalid slot");
        expect_history(2, 1'b1, CAUSE_SLOT, 1, "begin naming an invalid slot");
        ignore_credit = 1'b1;
        send_batch(0, 7, 3, 8);
        ignore_credit = 1'b0;
        wait_history(1, "misnumbered");
        expect_history(7, 1'b1, CAUSE_SLOT, 0, "begin with a batch number other than the next");
        expect_register(8'h02, 32'hFFFF0000, 32'h00030000, "refused begin consumed number 2 only");
        spi_write(8'h18, 32'h11);

        // a busy slot refuses begins and writes, and its batch goes on
        auto_ack = 1'b0;
        send_batch(0, 3, 4, 8);
        wait_state(0, 7, "batch 3 waits for acknowledgement");
        refused_before = 8;
        spi_write(8'h11, {4'd0, 12'd30, 11'd0, 5'd2});
        expect_register(8'h10, 32'h7, 32'h7, "busy slot write refused, slot still valid and busy");
        expect_register(8'h11, 32'hFFFFFFFF, 32'h00020004, "busy slot column unchanged");
        expect_register(8'h0E, 32'hFFFFFFFF, 32'd8, "WRITE_REFUSED counts the busy write");
        send_batch(0, 4, 2, 8);
        wait_history(1, "busy slot");
        expect_history(4, 1'b1, CAUSE_SLOT, 0, "begin naming a busy slot");
        auto_ack = 1'b1;
        wait_history(1, "busy slot batch");
        expect_history(3, 1'b0, CAUSE_NONE, 0, "batch on the busy slot completes");
        spi_write(8'h10, 32'h11);
        expect_register(8'h10, 32'h7, 32'h1, "write after completion accepted clears refused");

        // link error marker inside a batch and between batches
        send_begin(2, 5);
        send_data(6, 8);
        send_marker(5, 1'b1);
        wait_history(1, "marker in batch");
        expect_history(5, 1'b1, CAUSE_LINK_ERROR, 2, "marker fails the open batch");
        check(pass_one.word_total == 6 && pass_one.lasts[5], "open batch's parser stream terminated");
        send_marker(6, 1'b0);
        wait_history(1, "marker between batches");
        expect_history(6, 1'b1, CAUSE_LINK_ERROR, 0, "marker between batches consumes its number");
        expect_register(8'h02, 32'hFFFF0000, 32'h00070000, "next batch 7");

        // pass-one failures
        send_begin(3, 7);
        pass_one.inject = 4'b0001;
        send_data(5, 8);
        send_end(40);
        wait_history(1, "row length");
        pass_one.inject = 4'b0000;
        expect_history(7, 1'b1, CAUSE_ROW_LENGTH, 3, "parser row length error");
        send_batch(3, 8, 4, 3);
        wait_history(1, "good batch after failure");
        expect_history(8, 1'b0, CAUSE_NONE, 3, "next batch on the slot completes");
        send_begin(3, 9);
        send_data(4, 8);
        send_end(33);
        wait_history(1, "end length");
        expect_history(9, 1'b1, CAUSE_END_LENGTH, 3, "end length mismatch");
        send_begin(3, 10);
        pass_one.inject = 4'b0100;
        send_data(2, 8);
        send_end(16);
        wait_history(1, "truncated row");
        pass_one.inject = 4'b0000;
        expect_history(10, 1'b1, CAUSE_ROW_LENGTH, 3, "truncated last row reported before end length");

        // pass-two failures
        scan.hold_scans = 1'b1;
        send_batch(2, 11, 8, 8);
        wait_state(2, 2, "batch 11 waits for its scan");
        stage.memory[2][3][17] = !stage.memory[2][3][17];
        scan.hold_scans = 1'b0;
        wait_history(1, "staging damage");
        expect_history(11, 1'b1, CAUSE_STAGING, 2, "staging CRC mismatch");
        scan.fail_check = 1'b1;
        send_batch(2, 12, 8, 8);
        wait_history(1, "check");
        scan.fail_check = 1'b0;
        expect_history(12, 1'b1, CAUSE_REGION_BOUND, 2, "clear sweep check failed");
        scan.hold_scans = 1'b1;
        send_batch(2, 13, 30, 8);
        wait_state(2, 2, "batch 13 waits for its scan");
        pass_two.inject = 4'b1000;
        scan.hold_scans = 1'b0;
        wait_history(1, "overflow");
        pass_two.inject = 4'b0000;
        expect_history(13, 1'b1, CAUSE_REGION_BOUND, 2, "offset overflow in pass two");
        check(pass_two.word_total < 30 && pass_two.lasts[pass_two.word_total - 1],
              "pass-two stream cut short and terminated");

        // egress failure: the batch fails and keeps its slot until its end marker's event
        auto_ack = 1'b0;
        send_batch(0, 14, 3, 8);
        wait_state(0, 7, "batch 14 waits for acknowledgement");
        @(negedge clk) failure_request = 1'b1;
        repeat (2000) @(posedge clk);
        check(slot_state(0) == 7, $sformatf("egress failure keeps slot 0 until the event (state %0d)", slot_state(0)));
        wait_history(0, "egress failure before the event");
        auto_ack = 1'b1;
        wait_history(1, "egress failure");
        expect_history(14, 1'b1, CAUSE_EGRESS_FAILURE, 0, "egress failure fails an unacknowledged batch");

        // domain resets from CONTROL
        send_begin(1, 15);
        send_data(3, 8);
        spi_write(8'h01, 32'h10);
        wait_history(1, "rx reset");
        expect_history(15, 1'b1, CAUSE_DOMAIN_RESET, 1, "rx reset fails the open batch");
        check(rx_resets == 1, "rx reset request pulsed once");
        send_end(24);
        auto_ack = 1'b0;
        send_batch(1, 16, 3, 8);
        wait_state(1, 7, "batch 16 waits for acknowledgement");
        spi_write(8'h01, 32'h20);
        wait_history(1, "tx reset");
        expect_history(16, 1'b1, CAUSE_DOMAIN_RESET, 1, "tx reset fails an unacknowledged batch");
        auto_ack = 1'b1;
        ack_sent = ends_seen;
        scan.hold_scans = 1'b1;
        send_batch(1, 17, 3, 8);
        wait_state(1, 2, "batch 17 waits for its scan");
        spi_write(8'h01, 32'h40);
        scan.hold_scans = 1'b0;
        wait_history(1, "sdram reset");
        expect_history(17, 1'b1, CAUSE_DOMAIN_RESET, 1, "SDRAM reset fails a staged batch");
        expect_register(8'h03, 32'hFFFFFFFF, 32'h0000000E, "rx, tx and SDRAM reset causes");
        check(tx_resets == 1 && sdram_resets == 1 && core_resets == 0, "each request pulsed once");

        // batch credits: at most two batches without a table
        scan.hold_scans = 1'b1;
        check(batch_limit == 16'd20, $sformatf("limit %0d with nothing in flight, expected 20", batch_limit));
        send_batch(0, 18, 2, 8);
        send_batch(1, 19, 2, 8);
        wait_cycles(50);
        check(batch_limit == 16'd20 && next_batch == 16'd20,
              $sformatf("two batches without a table stop credit (limit %0d)", batch_limit));
        scan.hold_scans = 1'b0;
        wait_history(2, "credit batches");
        expect_history(18, 1'b0, CAUSE_NONE, 0, "credit batch 18");
        expect_history(19, 1'b0, CAUSE_NONE, 1, "credit batch 19");
        check(batch_limit == 16'd22, $sformatf("limit back to 22, read %0d", batch_limit));
        auto_ack = 1'b0;
        send_batch(0, 20, 2, 8);
        send_batch(1, 21, 2, 8);
        send_batch(2, 22, 2, 8);
        send_batch(3, 23, 2, 8);
        wait_state(3, 7, "four batches wait for acknowledgement");
        check(batch_limit == 16'd24, $sformatf("four slots in use stop credit (limit %0d)", batch_limit));
        auto_ack = 1'b1;
        wait_history(4, "four batches");
        for (int b = 20; b < 24; b++)
            expect_history(b, 1'b0, CAUSE_NONE, b - 20, "four batches in begin order");

        // core reset with batches in flight
        auto_ack = 1'b0;
        send_batch(0, 24, 3, 8);
        send_begin(2, 25);
        send_data(2, 8);
        wait_state(0, 7, "batch 24 waits for acknowledgement");
        spi_write(8'h01, 32'h80);
        check(core_resets == 1, "core reset request pulsed");
        @(negedge clk) rst = 1'b1;
        batch_valid = 1'b0;
        wait_cycles(5);
        @(negedge clk) rst = 1'b0;
        auto_ack = 1'b1;
        ack_sent = ends_seen;
        wait_history(2, "core reset");
        expect_history(24, 1'b1, CAUSE_CORE_RESET, 0, "core reset records batch 24");
        expect_history(25, 1'b1, CAUSE_CORE_RESET, 2, "core reset records batch 25");
        expect_register(8'h03, 32'h1FF, 32'h0000000F, "core reset cause set");
        expect_register(8'h10, 32'h7, 32'h0, "descriptor slot invalid after core reset");
        expect_register(8'h02, 32'hFFFF0000, 32'h00000000, "batch numbers restart at zero");
        expect_register(8'h0C, 32'hFFFFFFFF, 32'd10, "BATCHES_COMPLETE kept over the core reset");
        expect_register(8'h0D, 32'hFFFFFFFF, 32'd17, "BATCHES_FAILED kept over the core reset");
        write_slot(0, 1, 2, 4, 0, 0, 9, 0, 1'b1);
        send_batch(0, 0, 3, 8);
        wait_history(1, "after core reset");
        expect_history(0, 1'b0, CAUSE_NONE, 0, "first batch after the core reset completes");

        // history overflow: the seventeenth entry is dropped
        for (int b = 1; b <= 17; b++)
            send_batch(1, b, 1, 8);
        wait_cycles(100);
        expect_register(8'h06, 32'hFFFFFFFF, 32'd16, "history holds 16 entries");
        expect_register(8'h04, 32'h4, 32'h4, "history overflow interrupt");
        for (int b = 1; b <= 16; b++)
            expect_history(b, 1'b1, CAUSE_SLOT, 1, "entries kept in order");
        expect_register(8'h06, 32'hFFFFFFFF, 32'd0, "history drained");

        // one word a clock while the parser and the staging writer never stall
        pass_one.stall_random = 1'b0;
        pass_two.stall_random = 1'b0;
        stage.stall_random = 1'b0;
        send_begin(0, 18);
        start_cycle = cycle;
        send_data(400, 8);
        send_end(3200);
        $display("full rate: 400 words and the end frame in %0d clocks", cycle - start_cycle);
        check(cycle - start_cycle <= 405, $sformatf("400 words and the end frame took %0d clocks", cycle - start_cycle));
        wait_history(1, "full rate");
        expect_history(18, 1'b0, CAUSE_NONE, 0, "full-rate batch completes");
        $display("full rate: 400 pass-two words in %0d clocks", p2_last_cycle - p2_first_cycle + 1);
        check(p2_last_cycle - p2_first_cycle + 1 <= 405,
              $sformatf("400 pass-two words took %0d clocks", p2_last_cycle - p2_first_cycle + 1));
        pass_one.stall_random = 1'b1;
        pass_two.stall_random = 1'b1;
        stage.stall_random = 1'b1;

        // end length: bit 26 declares 2^26 bytes or more, whatever bits 25:0 hold
        write_slot(1, 1, 2, 4, 0, 0, 5, 32'h1000, 1'b1);
        write_slot(2, 1, 2, 4, 0, 0, 3, 32'h2000, 1'b1);
        write_slot(3, 1, 2, 4, 0, 0, 512, 32'h3000, 1'b1);
        send_begin(0, 19);
        send_data(4, 8);
        send_end((1 << 26) | 32);
        wait_history(1, "end length bit 26");
        expect_history(19, 1'b1, CAUSE_END_LENGTH, 0, "end length with bit 26 set fails");
        send_batch(0, 20, 4, 8);
        wait_history(1, "end length exact");
        expect_history(20, 1'b0, CAUSE_NONE, 0, "end length equal to the bytes completes");

        // a scan that becomes due while a clear sweep runs starts at once, ahead of the clear's end
        scan.clear_clocks = 600;
        overlaps_before = scan.overlaps;
        send_batch(0, 21, 3, 8);
        wait_state(0, 5, "batch 21 in its clear sweep");
        send_batch(1, 22, 3, 8);
        wait_state(1, 2, "batch 22 waits for its scan");
        start_cycle = cycle;
        while (!scan_unit_start && cycle - start_cycle < 1000)
            @(posedge clk);
        number = cycle - start_cycle;
        @(posedge clk);
        $display("scan during a clear: started %0d clocks after pass one", number);
        check(scan.overlaps == overlaps_before + 1 && number <= DRAIN + 4,
              $sformatf("scan started %0d clocks after pass one while the clear ran", number));
        wait_history(2, "scan during a clear");
        expect_history(21, 1'b0, CAUSE_NONE, 0, "batch whose clear was paused completes");
        expect_history(22, 1'b0, CAUSE_NONE, 1, "batch scanned during the clear completes");

        // the check result of a paused clear still decides its batch
        overlaps_before = scan.overlaps;
        scan.fail_check = 1'b1;
        send_batch(2, 23, 3, 8);
        wait_state(2, 5, "batch 23 in its clear sweep");
        send_batch(3, 24, 5, 8);
        wait_history(1, "paused clear check");
        scan.fail_check = 1'b0;
        expect_history(23, 1'b1, CAUSE_REGION_BOUND, 2, "paused clear sweep check failed");
        wait_history(1, "scan during a failing clear");
        expect_history(24, 1'b0, CAUSE_NONE, 3, "batch scanned during a failing clear completes");
        check(scan.overlaps == overlaps_before + 1, "second scan overlapped a clear");
        scan.clear_clocks = 30;

        // a pll that loses lock resets its domain without a request
        spi_write(8'h03, 32'h0000000C);
        expect_register(8'h03, 32'h0000000C, 32'h0, "tx and SDRAM causes cleared");
        auto_ack = 1'b0;
        send_batch(1, 25, 3, 8);
        wait_state(1, 7, "batch 25 waits for acknowledgement");
        @(negedge clk) tx_pll_lost = 1'b1;
        wait_history(1, "tx pll");
        expect_history(25, 1'b1, CAUSE_DOMAIN_RESET, 1, "egress pll loss fails an unacknowledged batch");
        expect_register(8'h03, 32'h0000000C, 32'h4, "egress pll loss sets the tx reset cause");
        auto_ack = 1'b1;
        ack_sent = ends_seen;
        send_batch(1, 26, 3, 8);
        wait_history(1, "tx pll held");
        expect_history(26, 1'b0, CAUSE_NONE, 1, "batch begun while the egress pll is out of lock completes");
        @(negedge clk) tx_pll_lost = 1'b0;
        scan.hold_scans = 1'b1;
        send_batch(2, 27, 3, 8);
        wait_state(2, 2, "batch 27 waits for its scan");
        send_begin(3, 28);
        send_data(2, 8);
        @(negedge clk) sdram_pll_lost = 1'b1;
        wait_cycles(2);
        @(negedge clk) sdram_pll_lost = 1'b0;
        scan.hold_scans = 1'b0;
        send_end(16);
        wait_history(2, "sdram pll");
        expect_history(27, 1'b1, CAUSE_DOMAIN_RESET, 2, "SDRAM pll loss fails a staged batch");
        expect_history(28, 1'b1, CAUSE_DOMAIN_RESET, 3, "SDRAM pll loss fails the batch in pass one");
        expect_register(8'h03, 32'h0000000C, 32'hC, "SDRAM pll loss sets the SDRAM reset cause");
        check(tx_resets == 1 && sdram_resets == 1, "pll losses send no reset request");
        send_batch(2, 29, 3, 8);
        wait_history(1, "after the pll losses");
        expect_history(29, 1'b0, CAUSE_NONE, 2, "first batch after the pll losses completes");

        // the word that passes 2^25 bytes is cut off. this takes 15 s in Verilator and 20 minutes in Icarus,
        // so it runs only on request.
        if ($test$plusargs("batch_size")) begin
            send_begin(0, 30);
            for (int w = 0; w <= 1 << 22; w++)
                ing_word(2'd0, 64'(w), 4'd8);
            send_end(0);
            wait_history(1, "batch size");
            expect_history(30, 1'b1, 4, 0, "batch over 32 MiB fails with BATCH_SIZE");
            check(pass_one.word_total == 1 << 22 && pass_one.last_seen,
                  "parser gets exactly 2^25 bytes, last flagged");

            // exactly 2^25 bytes sets bit 25 of the received length, and a declared length of 2^26 + 2^25
            // matches it in bits 25:0
            send_begin(0, 31);
            for (int w = 0; w < 1 << 22; w++)
                ing_word(2'd0, 64'(w), 4'd8);
            send_end((1 << 26) | (1 << 25));
            wait_history(1, "end length of 2^26 + 2^25");
            expect_history(31, 1'b1, CAUSE_END_LENGTH, 0, "2^25 bytes against a declared 2^26 + 2^25 fails");
        end

        // identification
        expect_register(8'h0F, 32'hFFFFFFFF, 32'h02020001, "VERSION");
        spi_write(8'h0F, 32'h0);
        expect_register(8'h0F, 32'hFFFFFFFF, 32'h02020001, "VERSION ignores writes");
        expect_register(8'h38, 32'hFFFFFFFF, 32'h0, "address past the training registers reads zero");

        // String column scope on slot 1, with the interface manual's example descriptor. A refused
        // validation keeps the SLOT_STRING write for the retry after a column is corrected.
        spi_write(8'h19, 32'h00020000);
        spi_write(8'h1A, 32'h000A0002);
        spi_write(8'h1D, 32'd7);
        spi_write(8'h1E, 32'h4000);
        spi_write(8'h1F, 32'h00000801);
        spi_write(8'h18, 32'h00000011);
        expect_scope(1, 32'h00000814, 4'b0000, "overlapping string descriptor refused with OVERLAP");
        spi_write(8'h1A, 32'h000C0002);
        spi_write(8'h18, 32'h00000011);
        expect_scope(1, 32'h00000019, 4'b0001, "retry after the refusal keeps the string");
        batch_on_slot(1, 4'b0001, "string batch");

        // SLOT_CONTROL with valid clear changes neither condition
        spi_write(8'h18, 32'h00000010);
        expect_scope(1, 32'h00000010, 4'b0001, "invalidating write clears valid and bit 3");
        spi_write(8'h18, 32'h00000011);
        expect_scope(1, 32'h00000019, 4'b0001, "bare re-validation after an invalidating write keeps the string");

        // a new base or partition count keeps the string, as a release 2.0 host moving its slot expects
        spi_write(8'h1E, 32'h5000);
        spi_write(8'h18, 32'h00000011);
        expect_scope(1, 32'h00000019, 4'b0001, "new SLOT_BASE keeps the string");
        spi_write(8'h1D, 32'd3);
        spi_write(8'h18, 32'h00000011);
        expect_scope(1, 32'h00000019, 4'b0001, "new SLOT_PARTITIONS keeps the string");
        spi_write(8'h1D, 32'd7);
        spi_write(8'h1E, 32'h4000);
        spi_write(8'h18, 32'h00000011);
        expect_scope(1, 32'h00000019, 4'b0001, "both moved back, string kept");
        batch_on_slot(1, 4'b0001, "string batch after the slot is moved");

        // a column rewritten without SLOT_STRING gives fixed columns
        spi_write(8'h1A, 32'h000C0002);
        spi_write(8'h18, 32'h00000011);
        expect_scope(1, 32'h00000214, 4'b0000, "column rewrite without SLOT_STRING takes width 0 as fixed");
        spi_write(8'h19, 32'h00020004);
        spi_write(8'h18, 32'h00000011);
        expect_scope(1, 32'h00000011, 4'b0000, "a nonzero width field is then accepted as a fixed column");
        batch_on_slot(1, 4'b0000, "fixed batch");
        spi_write(8'h1F, 32'h00000801);
        spi_write(8'h18, 32'h00000011);
        expect_scope(1, 32'h00000019, 4'b0001, "SLOT_STRING written again gives the string");

        // core reset between SLOT_STRING and SLOT_CONTROL, and a write sent during the reset
        spi_write(8'h1A, 32'h000C0002);
        spi_write(8'h1F, 32'h00000801);
        @(negedge clk) rst = 1'b1;
        spi_write(8'h18, 32'h00000011);
        @(negedge clk) rst = 1'b0;
        wait_cycles(300);
        expect_scope(1, 32'h00000010, 4'b0000, "write during the core reset ignored");
        spi_write(8'h18, 32'h00000011);
        expect_scope(1, 32'h00000019, 4'b0001, "SLOT_STRING written before a core reset still counts");

        // bare re-validation after a core reset
        core_reset_pulse();
        expect_scope(1, 32'h00000010, 4'b0001, "core reset clears valid and bit 3");
        spi_write(8'h18, 32'h00000011);
        expect_scope(1, 32'h00000019, 4'b0001, "bare re-validation after a core reset keeps the string");
        write_slot(0, 1, 2, 4, 0, 0, 9, 0, 1'b1);
        expect_scope(0, 32'h00000001, 4'b0000, "fixed slot 0 after the core reset");

        // writes to a busy slot change neither the registers nor the conditions
        auto_ack = 1'b0;
        number = next_batch;
        send_batch(1, number, 3, 8);
        wait_state(1, 7, "string batch waits for acknowledgement");
        spi_write(8'h1F, 32'h00000000);
        spi_write(8'h1A, 32'h000C0002);
        expect_scope(1, 32'h0000011F, 4'b0001, "busy slot refuses SLOT_STRING and column writes");
        expect_register(8'h1F, 32'hFFFFFFFF, 32'h00000801, "busy slot keeps SLOT_STRING");
        auto_ack = 1'b1;
        wait_history(1, "busy string slot");
        expect_history(number, 1'b0, CAUSE_NONE, 1, "batch on the busy string slot completes");
        check(p1_string_taken == 4'b0001 && p2_string_taken == 4'b0001, "busy slot's batch took the string");
        spi_write(8'h18, 32'h00000011);
        expect_scope(1, 32'h00000019, 4'b0001, "bare re-validation after the refused writes keeps the string");

        // a validation that leaves the string column out of use clears both conditions
        spi_write(8'h19, 32'h000C0002);
        spi_write(8'h1A, 32'h00020000);
        spi_write(8'h1F, 32'h00000802);
        spi_write(8'h18, 32'h00000001);
        expect_scope(1, 32'h00000001, 4'b0000, "string column out of use gives one fixed column");
        spi_write(8'h18, 32'h00000011);
        expect_scope(1, 32'h00000214, 4'b0000, "column 1 back in use is fixed, width 0");
        spi_write(8'h1F, 32'h00000802);
        spi_write(8'h18, 32'h00000011);
        expect_scope(1, 32'h00000019, 4'b0010, "column 1 a string after SLOT_STRING is written");

        // a release 1.1 host after string software: fixed after an accepted validation, string after a
        // SLOT_STRING write that no accepted validation followed
        spi_write(8'h19, 32'h00020004);
        spi_write(8'h1A, 32'h000C0002);
        spi_write(8'h1D, 32'd7);
        spi_write(8'h1E, 32'h4000);
        spi_write(8'h18, 32'h00000011);
        expect_scope(1, 32'h00000011, 4'b0000, "release 1.1 host after an accepted string validation");
        expect_register(8'h1F, 32'hFFFFFFFF, 32'h00000802, "SLOT_STRING still reads back as written");
        spi_write(8'h1F, 32'h00000801);
        spi_write(8'h19, 32'h00020004);
        spi_write(8'h1A, 32'h000C0002);
        spi_write(8'h18, 32'h00000011);
        expect_scope(1, 32'h00000019, 4'b0001, "release 1.1 host after an unconsumed SLOT_STRING write");
        spi_write(8'h1F, 32'h00000000);
        spi_write(8'h18, 32'h00000011);
        expect_scope(1, 32'h00000011, 4'b0000, "SLOT_STRING written as zero gives fixed columns");

        // identification probe: SLOT_STRING reads back what is written
        spi_write(8'h1F, 32'h00000100);
        expect_register(8'h1F, 32'hFFFFFFFF, 32'h00000100, "SLOT_STRING probe reads back");
        spi_write(8'h1F, 32'h00000000);
        expect_register(8'h18, 32'h00000FFF, 32'h00000010, "probe leaves the slot invalid");
        spi_write(8'h18, 32'h00000011);
        expect_scope(1, 32'h00000011, 4'b0000, "slot validated again after the probe");

        // training record copy
        for (int l = 0; l < 8; l++)
            expect_register(8'h30 + 8'(l), 32'hFFFFFFFF, 32'h0, "copy zero before the first training");
        set_training(5);
        expect_register(8'h31, 32'hFFFFFFFF, 32'h0, "lane 1 not refreshed before a read of 0x30");
        expect_training(1, 5, 0, "first training");
        set_training(6);
        expect_register(8'h31, 32'hFFFFFFFF, training_word(1, 5, 1), "copy held across a retrain");
        @(negedge clk) train_valid = 1'b0;
        expect_register(8'h30, 32'hFFFFFFFF, training_word(1, 5, 0), "no refresh while the link trains");
        expect_register(8'h37, 32'hFFFFFFFF, training_word(1, 5, 7), "lane 7 after a refused refresh");
        @(negedge clk) train_valid = 1'b1;
        expect_training(3, 6, 0, "valid flag falling and rising again counts a training");
        set_training(7);
        spi_write(8'h30, 32'hFFFFFFFF);
        expect_register(8'h31, 32'hFFFFFFFF, training_word(3, 6, 1), "a write to 0x30 does not refresh");
        spi_read_abort(8'h30);
        expect_training(4, 7, 1, "read of 0x30 cut after its address byte refreshes");
        core_reset_pulse();
        expect_training(4, 7, 1, "copy kept over a core reset");

        // the count survives a core reset, with the link's own count restarting and the record
        // falling during the reset
        @(negedge clk) rst = 1'b1;
        set_training(1);
        @(negedge clk) rst = 1'b0;
        wait_cycles(300);
        expect_training(5, 1, 0, "count kept through a core reset");
        set_training(1);
        expect_training(6, 1, 0, "retrain after the reset shows a new count");
        check(dut.registers.train_count == 8'd6, "six trainings counted");
        write_slot(0, 1, 2, 4, 0, 0, 9, 0, 1'b1);
        spi_write(8'h18, 32'h00000011);

        check(scan.errors == 0, "scan unit never started while busy");
        check(bank_errors == 0, "banks handed over only after the drain");
        check(message_errors == 0, "every message well formed");
        check(credit_errors == 0, "batch limit stays within four of the next batch");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "bm_unit test failed");
        $finish(0);
    end

    initial begin
        #400ms;
        $display("FAIL: time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "time-out");
    end

endmodule
