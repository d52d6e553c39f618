`timescale 1ns/1ps
`default_nettype none

module cmb_lane_tb;

    parameter int QUEUE_LINES = 512;
    parameter int CHECK_RATE = 1;
    parameter int SEED = 1;
    parameter int BURST_PERIODS = 2;

    localparam int IMAGE_BYTES = 1 << 22;
    localparam int MAX_ROWS = 4096 * (BURST_PERIODS > 4 ? BURST_PERIODS : 4);
    localparam int MAX_WRITES = 8192 > 512 * BURST_PERIODS ? 8192 : 512 * BURST_PERIODS;

    logic        clk = 0;
    logic        rst = 1;
    logic [31:0] region_base = 0;
    logic [1:0]  slot = 0;
    logic        row_valid = 0;
    logic        row_ready;
    logic [63:0] row_data = 0;
    logic        row_first = 0;
    logic        row_last = 0;
    logic [8:0]  row_partition = 0;
    logic [12:0] row_length = 0;
    logic [25:0] row_offset = 0;
    logic [2:0]  row_lead = 3'd0;
    logic        flush_start = 0;
    logic        flush_done;
    logic        line_valid;
    logic        line_ready;
    logic [63:0] line_data;
    logic        line_first;
    logic        line_last;

    always #5.5 clk = !clk;

    cmb_lane #(.QUEUE_LINES(QUEUE_LINES)) dut (.*);

    int passed = 0;
    int failed = 0;
    int errors = 0;
    longint cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    task automatic check(input bit ok, input string what);
        if (!ok) begin
            errors++;
            if (errors <= 20)
                $display("error at cycle %0d: %s", cycle, what);
        end
    endtask

    // rows and expected output
    int          row_count;
    int          row_part [MAX_ROWS];
    int          row_len [MAX_ROWS];
    int          row_off [MAX_ROWS];
    int          row_id [MAX_ROWS];
    int          next_row_id = 1;
    logic [7:0]  image [IMAGE_BYTES];

    int          share_begin [512];
    int          share_end [512];
    bit          share_used [512];

    int          write_count;
    longint      write_address [MAX_WRITES];
    int          write_first [MAX_WRITES];
    int          write_last [MAX_WRITES];
    bit          write_seen [MAX_WRITES];

    function automatic logic [7:0] row_byte(int id, int j);
        return 8'((id * 37) ^ (j * 11) ^ (j >> 7) ^ (id >> 5));
    endfunction

    function automatic void clear_batch();
        row_count = 0;
        write_count = 0;
        for (int p = 0; p < 512; p++)
            share_used[p] = 0;
    endfunction

    function automatic void open_share(int p, int begin_offset);
        share_used[p] = 1;
        share_begin[p] = begin_offset;
        share_end[p] = begin_offset;
    endfunction

    function automatic void add_row(int p, int length);
        int id;
        id = next_row_id++;
        row_part[row_count] = p;
        row_len[row_count] = length;
        row_off[row_count] = share_end[p];
        row_id[row_count] = id;
        for (int j = 0; j < length; j++)
            image[share_end[p] + j] = row_byte(id, j);
        share_end[p] += length;
        row_count++;
    endfunction

    // every line of a lane share, as the output writes rule gives them
    function automatic void expect_writes();
        for (int p = 0; p < 512; p++) begin
            if (!share_used[p] || share_end[p] == share_begin[p])
                continue;
            for (int line = share_begin[p] / 64; line <= (share_end[p] - 1) / 64; line++) begin
                int low, high;
                low = share_begin[p] > line * 64 ? share_begin[p] - line * 64 : 0;
                high = share_end[p] < line * 64 + 64 ? share_end[p] - line * 64 - 1 : 63;
                write_address[write_count] = (longint'(region_base) + line) & 64'hffffffff;
                write_first[write_count] = low;
                write_last[write_count] = high;
                write_seen[write_count] = 0;
                write_count++;
            end
        end
    endfunction

    // sink
    int     sink_mode = 0;          // 0 random ready, 1 always ready, 2 paced
    int     pace_tenths = 344;      // clocks a line in tenths, paced mode
    int     pace_credit = 0;
    int     lines_seen = 0;
    bit     in_line = 0;
    int     line_index;
    int     line_word_first, line_word_last, line_word;
    int     line_first_byte, line_last_byte;
    bit     sink_enable = 1;

    always @(posedge clk)
        if (sink_mode == 2) begin
            int credit;
            credit = pace_credit + 10;
            if (!rst && line_valid && line_ready && !in_line)
                credit -= pace_tenths;
            pace_credit <= credit > pace_tenths ? pace_tenths : credit;
        end

    always @(negedge clk) begin
        case (sink_mode)
            0: line_ready = $urandom % 4 != 0;
            1: line_ready = 1;
            default: line_ready = in_line || pace_credit >= pace_tenths;
        endcase
        if (!sink_enable)
            line_ready = 0;
    end

    always @(posedge clk) begin
        if (rst) begin
            in_line <= 0;
            check(!line_valid, "line_valid during reset");
        end else if (line_valid && line_ready) begin
            if (!in_line) begin
                int kind, found;
                longint address;
                check(line_first, "line does not start with a header");
                kind = line_data[63:60];
                address = line_data[31:0];
                line_first_byte = line_data[57:52];
                line_last_byte = line_data[51:46];
                check(line_data[59:58] == slot, "slot field");
                check(line_data[45:32] == 0, "reserved header bits");
                check(kind == (line_first_byte == 0 && line_last_byte == 63 ? 1 : 2), "line kind");
                found = -1;
                for (int w = 0; w < write_count; w++)
                    if (!write_seen[w] && write_address[w] == address && write_first[w] == line_first_byte
                        && write_last[w] == line_last_byte) begin
                        found = w;
                        break;
                    end
                check(found >= 0, $sformatf("unexpected line %0d [%0d, %0d]", address, line_first_byte, line_last_byte));
                if (found >= 0)
                    write_seen[found] = 1;
                line_index = int'((address - longint'(region_base)) & 64'hffffffff);
                line_word_first = line_first_byte / 8;
                line_word_last = line_last_byte / 8;
                line_word = line_word_first;
                in_line <= 1;
            end else begin
                check(!line_first, "header inside a line");
                for (int b = 0; b < 8; b++) begin
                    int position;
                    position = line_word * 8 + b;
                    if (position >= line_first_byte && position <= line_last_byte)
                        check(line_data[8*b +: 8] === image[line_index * 64 + position],
                              $sformatf("line %0d byte %0d is %h, expected %h", line_index, position,
                                        line_data[8*b +: 8], image[line_index * 64 + position]));
                    else
                        check(line_data[8*b +: 8] === 8'd0, "byte outside the range not zero");
                end
                check(line_last == (line_word == line_word_last), "line_last");
                line_word++;
                if (line_last) begin
                    in_line <= 0;
                    lines_seen++;
                end
            end
        end
    end

    // source
    int     source_gaps = 0;        // percent of clocks without a word
    int     source_period = 0;      // paced: row r is due at source_start + r * period
    longint source_start;
    longint last_accept;
    longint row_began;

    task automatic send_word(input logic [63:0] data, input bit first, input bit last,
                             input int p, input int length, input int offset);
        row_valid <= 1;
        row_data <= data;
        row_first <= first;
        row_last <= last;
        row_partition <= first ? 9'(p) : 9'bx;
        row_length <= first ? 13'(length) : 13'bx;
        row_offset <= first ? 26'(offset) : 26'bx;
        @(posedge clk);
        while (!row_ready)
            @(posedge clk);
        last_accept = cycle;
        row_valid <= 0;
    endtask

    task automatic send_rows(input int from, input int to);
        for (int r = from; r < to; r++) begin
            int words;
            words = (row_len[r] + 7) / 8;
            if (source_period > 0)
                while (cycle < source_start + longint'(r) * source_period
                       || (r > from && cycle < row_began + source_period - 1))
                    @(posedge clk);
            row_began = cycle;
            for (int k = 0; k < words; k++) begin
                logic [63:0] data;
                for (int b = 0; b < 8; b++)
                    data[8*b +: 8] = 8 * k + b < row_len[r] ? row_byte(row_id[r], 8 * k + b) : 8'($urandom);
                while (source_gaps > 0 && $urandom % 100 < source_gaps)
                    @(posedge clk);
                send_word(data, k == 0, k == words - 1, row_part[r], row_len[r], row_off[r]);
            end
        end
    endtask

    task automatic flush_and_wait(output int clocks);
        longint begun;
        @(posedge clk);
        flush_start <= 1;
        begun = cycle;
        @(posedge clk);
        flush_start <= 0;
        while (!flush_done) begin
            @(posedge clk);
            if (cycle - begun > 200000) begin
                check(0, "flush_done timed out");
                break;
            end
        end
        clocks = int'(cycle - begun);
        repeat (2) @(posedge clk);
    endtask

    task automatic finish_phase(input string name, input int errors_before);
        int missing;
        missing = 0;
        for (int w = 0; w < write_count; w++)
            if (!write_seen[w])
                missing++;
        check(missing == 0, $sformatf("%s: %0d expected lines not seen", name, missing));
        if (errors == errors_before) begin
            passed++;
            $display("pass %s: %0d rows, %0d lines", name, row_count, write_count);
        end else begin
            failed++;
            $display("FAIL %s", name);
        end
    endtask

    task automatic reset_lane();
        rst <= 1;
        repeat (3) begin
            @(posedge clk);
            check(!row_ready, "row_ready during reset");
        end
        rst <= 0;
    endtask

    task automatic random_batch(input int shares, input int rows);
        int parts [64];
        clear_batch();
        for (int i = 0; i < shares; i++) begin
            int p;
            do p = $urandom % 512; while (share_used[p]);
            parts[i] = p;
            open_share(p, i * 65536 + $urandom % 4096);
        end
        for (int r = 0; r < rows; r++) begin
            int choice, length;
            choice = $urandom % 100;
            length = choice < 60 ? 8 + $urandom % 40 : choice < 90 ? 8 + $urandom % 400 : choice < 97 ? 400 + $urandom % 1200 : 4096;
            add_row(parts[$urandom % shares], length);
        end
        expect_writes();
    endtask

    initial begin
        int errors_before, clocks, words, stalled;
        longint period_start;
        int seed;
        real rate;
        seed = SEED;
        void'($urandom(seed));
        reset_lane();

        // landing placement
        errors_before = errors;
        region_base = 32'h0001_2340;
        slot = 2'd2;
        random_batch(40, 600);
        sink_mode = 0;
        source_gaps = 30;
        send_rows(0, row_count);
        flush_and_wait(clocks);
        finish_phase("placement", errors_before);

        // every row to one partition, back to back, into a region that wraps the address
        errors_before = errors;
        region_base = 32'hffff_fff0;
        slot = 2'd1;
        clear_batch();
        open_share(300, 40000 + 5);
        for (int r = 0; r < 1500; r++)
            add_row(300, 8 + $urandom % 17);
        expect_writes();
        words = 0;
        for (int r = 0; r < row_count; r++)
            words += (row_len[r] + 7) / 8;
        sink_mode = 1;
        source_gaps = 0;
        source_start = cycle + 1;
        send_rows(0, row_count);
        rate = real'(row_count) / real'(last_accept - source_start + 1);
        $display("skew: %0d rows, %0d words in %0d clocks, %.3f rows a clock", row_count, words,
                 last_accept - source_start + 1, rate);
        check(last_accept - source_start + 1 <= words + 2, "skew input stalled");
        flush_and_wait(clocks);
        finish_phase("skew", errors_before);

        // the line burst: lane share of partition p is 64-byte aligned, row k goes to
        // partition k mod 512, two periods of eight rounds, rows due every 5 clocks and sent
        // no faster than one every 4 clocks (the parser lane limit) when behind, lines drained
        // at this lane's quarter of 8.6 clocks a line
        errors_before = errors;
        region_base = 32'h0100_0000;
        slot = 2'd3;
        clear_batch();
        for (int p = 0; p < 512; p++)
            open_share(p, p * 64 * BURST_PERIODS);
        for (int r = 0; r < 4096 * BURST_PERIODS; r++)
            add_row(r % 512, 8);
        expect_writes();
        sink_mode = 2;
        pace_credit = 0;
        source_gaps = 0;
        source_period = 5;
        source_start = cycle + 1;
        send_rows(0, row_count - 4096);
        period_start = cycle;
        send_rows(row_count - 4096, row_count);
        source_period = 0;
        $display("line burst, %0d-line queue: last period %0d rows in %0d clocks, %.4f rows a clock a lane",
                 QUEUE_LINES, 4096, last_accept - period_start + 1, 4096.0 / real'(last_accept - period_start + 1));
        rate = real'(row_count) / real'(last_accept - source_start + 1);
        $display("line burst, %0d-line queue: %0d rows in %0d clocks, %.4f rows a clock a lane, %.3f for four lanes, %.1f M rows/s at 90 MHz",
                 QUEUE_LINES, row_count, last_accept - source_start + 1, rate, 4.0 * rate, 360.0 * rate);
        if (CHECK_RATE)
            check(rate >= 0.1995, "line burst rate below 0.2 rows a clock a lane");
        flush_and_wait(clocks);
        finish_phase("line burst", errors_before);

        // back-to-back line ends into a stopped sink, so that row_ready closes with every word
        // in flight completing a line
        errors_before = errors;
        region_base = 32'h0040_0000;
        slot = 2'd1;
        clear_batch();
        for (int p = 0; p < 512; p++)
            open_share(p, p * 128);
        for (int r = 0; r < 8192; r++)
            add_row(r % 512, 8);
        expect_writes();
        sink_mode = 1;
        sink_enable = 0;
        source_gaps = 0;
        stalled = 0;
        fork
            send_rows(0, row_count);
            begin
                while (stalled < 100) begin
                    @(posedge clk);
                    stalled = row_valid && !row_ready ? stalled + 1 : 0;
                end
                sink_enable = 1;
            end
        join
        flush_and_wait(clocks);
        finish_phase("queue full", errors_before);

        // flush of one partial line in every slot
        errors_before = errors;
        region_base = 32'h0000_0400;
        slot = 2'd0;
        clear_batch();
        for (int p = 0; p < 512; p++)
            open_share(p, p * 256 + 1 + $urandom % 60);
        for (int p = 0; p < 512; p++)
            add_row(p, 8 + $urandom % 40);
        expect_writes();
        sink_mode = 1;
        send_rows(0, row_count);
        repeat (5) @(posedge clk);
        flush_and_wait(clocks);
        $display("flush of 512 partial lines, sink always ready: flush_done %0d clocks after flush_start", clocks);
        finish_phase("flush", errors_before);

        // a flush with nothing to emit must clear in one sweep
        errors_before = errors;
        clear_batch();
        expect_writes();
        flush_and_wait(clocks);
        $display("flush of an empty lane: %0d clocks", clocks);
        check(clocks <= 600, "empty flush takes more than 600 clocks");
        finish_phase("empty flush", errors_before);

        // reset in mid-traffic, then a row in the first cycle after reset
        errors_before = errors;
        region_base = 32'h0002_0000;
        slot = 2'd2;
        random_batch(30, 400);
        sink_mode = 0;
        source_gaps = 10;
        fork
            send_rows(0, 200);
            begin
                repeat (900) @(posedge clk);
            end
        join_any
        disable fork;
        row_valid <= 0;
        sink_enable = 0;
        reset_lane();
        sink_enable = 1;
        random_batch(30, 300);
        send_rows(0, row_count);
        flush_and_wait(clocks);
        finish_phase("reset in mid-traffic", errors_before);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "cmb_lane_tb failed");
        $finish;
    end

    initial begin
        #50ms;
        $display("timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "cmb_lane_tb timed out");
    end

endmodule

`default_nettype wire
