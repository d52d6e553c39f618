`timescale 1ns/1ps
`default_nettype none

module scn_unit_tb;

    parameter int SCAN_LATENCY = 2;
    parameter int SEED = 1;

    logic         clk = 0;
    logic         rst = 1;
    logic         scan_start = 0;
    logic         clear_start = 0;
    logic [1:0]   scan_bank = 0;
    logic [9:0]   partitions = 0;
    logic [15:0]  batch_number = 0;
    logic [1:0]   slot = 0;
    logic         busy;
    logic         done;
    logic         check_failed;
    logic [25:0]  total_bytes;
    logic [3:0]   hst_read;
    logic [1:0]   hst_read_bank;
    logic [8:0]   hst_read_partition;
    logic [207:0] hst_read_data;
    logic [3:0]   hst_write;
    logic [1:0]   hst_write_bank;
    logic [8:0]   hst_write_partition;
    logic [207:0] hst_write_data;
    logic         message_valid;
    logic         message_ready;
    logic [63:0]  message_data;
    logic         message_last;

    always #5.5 clk = !clk;

    scn_unit #(.SCAN_LATENCY(SCAN_LATENCY)) dut (.*);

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

    // histogram banks of the four lanes behind their scan ports
    logic [51:0] bank_memory [4][4][512];
    logic [51:0] read_pipe [4][SCAN_LATENCY];

    always @(posedge clk) begin
        for (int l = 0; l < 4; l++) begin
            read_pipe[l][0] <= hst_read[l] ? bank_memory[l][hst_read_bank][hst_read_partition] : 52'bx;
            for (int s = 1; s < SCAN_LATENCY; s++)
                read_pipe[l][s] <= read_pipe[l][s-1];
            if (hst_write[l])
                bank_memory[l][hst_write_bank][hst_write_partition] <= hst_write_data[52*l +: 52];
        end
    end

    always @(*)
        for (int l = 0; l < 4; l++)
            hst_read_data[52*l +: 52] = read_pipe[l][SCAN_LATENCY-1];

    always @(posedge clk)
        if (!rst && hst_write != 0)
            check(hst_write == 4'b1111, "lanes written apart");

    // expected table
    longint rows [512];
    longint bytes [512];
    longint offset [512];
    longint lane_rows [4][512];
    longint lane_bytes [4][512];

    function automatic void fill_bank(int bank, int count, int scale);
        for (int p = 0; p < 512; p++)
            for (int l = 0; l < 4; l++) begin
                longint r, b;
                r = p < count ? $urandom % (scale + 1) : 0;
                b = r * 8 + $urandom % ((r * 4088 < 8000 ? r * 4088 : 8000) + 1);
                lane_rows[l][p] = r;
                lane_bytes[l][p] = b;
                bank_memory[l][bank][p] = {3'd0, 26'(b), 23'(r)};
            end
    endfunction

    function automatic longint expect_table(int count);
        longint running;
        running = 0;
        for (int p = 0; p < count; p++) begin
            rows[p] = 0;
            bytes[p] = 0;
            for (int l = 0; l < 4; l++) begin
                rows[p] += lane_rows[l][p];
                bytes[p] += lane_bytes[l][p];
            end
            offset[p] = running;
            running += bytes[p];
        end
        return running;
    endfunction

    // message sink
    int     ready_percent = 100;
    bit     in_message = 0;
    int     frames_seen;
    int     message_bytes;
    int     message_words;
    byte    payload [0:399];
    int     payload_count;
    int     scan_count;
    logic [15:0] scan_batch;
    logic [1:0]  scan_slot;
    int     entries_seen;

    always @(negedge clk)
        message_ready = $urandom % 100 < ready_percent;

    always @(posedge clk) begin
        if (rst) begin
            in_message <= 0;
            check(!message_valid, "message_valid during reset");
        end else if (message_valid && message_ready) begin
            if (!in_message) begin
                check(message_data[63:56] == 8'hf3, "frame type");
                check(message_data[47:46] == scan_slot, "slot");
                check(message_data[43:0] == 0, "reserved header bits");
                message_bytes = {message_data[45:44], message_data[55:48]};
                message_words = (message_bytes + 7) / 8;
                payload_count = 0;
                check(!message_last, "header marked last");
                in_message <= 1;
            end else begin
                for (int b = 0; b < 8; b++)
                    payload[payload_count + b] = message_data[8*b +: 8];
                payload_count += 8;
                check(message_last == (payload_count / 8 == message_words), "message_last");
                if (message_last) begin
                    in_message <= 0;
                    check_frame();
                end
            end
        end
    end

    function automatic longint field(int at, int count);
        longint value;
        value = 0;
        for (int b = count - 1; b >= 0; b--)
            value = (value << 8) | longint'(payload[at + b]) & 255;
        return value;
    endfunction

    task automatic check_frame();
        int first, entries;
        first = 32 * frames_seen;
        entries = scan_count - first > 32 ? 32 : scan_count - first;
        check(message_bytes == 5 + 10 * entries, $sformatf("frame %0d payload %0d bytes", frames_seen, message_bytes));
        check(field(0, 2) == scan_batch, "batch number");
        check(field(2, 2) == first, $sformatf("first partition %0d, expected %0d", field(2, 2), first));
        check(field(4, 1) == entries, "entries");
        for (int e = 0; e < entries; e++) begin
            longint low, high;
            int p;
            p = first + e;
            low = field(5 + 10 * e, 8);
            high = field(13 + 10 * e, 2);
            check((low & 64'h7fffff) == rows[p], $sformatf("rows of partition %0d", p));
            check(((low >> 23) & 64'h3ffffff) == bytes[p], $sformatf("bytes of partition %0d", p));
            check((((low >> 49) | (high << 15)) & 64'h3ffffff) == offset[p], $sformatf("offset of partition %0d", p));
            check((high >> 11) == 0, "entry bits 79:75");
        end
        for (int b = 5 + 10 * entries; b < payload_count; b++)
            check(payload[b] == 0, "padding not zero");
        entries_seen += entries;
        frames_seen++;
    endtask

    task automatic wait_done(output int clocks);
        longint begun;
        begun = cycle;
        while (!done) begin
            @(posedge clk);
            if (cycle - begun > 100000) begin
                check(0, "done timed out");
                break;
            end
        end
        clocks = int'(cycle - begun);
    endtask

    task automatic run_scan(input int bank, input int count, output int clocks);
        frames_seen = 0;
        entries_seen = 0;
        scan_count = count;
        scan_batch = 16'($urandom);
        scan_slot = 2'($urandom);
        scan_start <= 1;
        scan_bank <= 2'(bank);
        partitions <= 10'(count);
        batch_number <= scan_batch;
        slot <= scan_slot;
        @(posedge clk);
        scan_start <= 0;
        partitions <= 10'bx;
        batch_number <= 16'bx;
        wait_done(clocks);
    endtask

    task automatic run_clear(input int bank, output int clocks);
        @(posedge clk);
        clear_start <= 1;
        scan_bank <= 2'(bank);
        @(posedge clk);
        clear_start <= 0;
        wait_done(clocks);
    endtask

    task automatic finish_test(input string name, input int errors_before);
        if (errors == errors_before) begin
            passed++;
            $display("pass %s", name);
        end else begin
            failed++;
            $display("FAIL %s", name);
        end
    endtask

    task automatic scan_case(input int bank, input int count, input int scale, input int ready);
        int errors_before, clocks;
        longint total;
        errors_before = errors;
        fill_bank(bank, count, scale);
        for (int l = 0; l < 4; l++)
            for (int p = 0; p < 512; p++)
                bank_memory[l][bank ^ 1][p] = 52'h5a5a5a5a5a5a5;
        total = expect_table(count);
        ready_percent = ready;
        run_scan(bank, count, clocks);
        check(total_bytes == total, $sformatf("total_bytes %0d, expected %0d", total_bytes, total));
        check(frames_seen == (count + 31) / 32 && entries_seen == count, "frame count");
        repeat (3) @(posedge clk);
        for (int p = 0; p < 512; p++)
            for (int l = 0; l < 4; l++) begin
                longint start;
                start = offset[p];
                for (int k = 0; k < l; k++)
                    start += lane_bytes[k][p];
                if (p < count)
                    check(bank_memory[l][bank][p] == {26'(start + lane_bytes[l][p]), 26'(start)},
                          $sformatf("lane %0d entry %0d after the scan", l, p));
                else
                    check(bank_memory[l][bank][p] == 0, "entry past P written");
                check(bank_memory[l][bank ^ 1][p] == 52'h5a5a5a5a5a5a5, "other bank touched");
            end
        $display("scan of %0d partitions, %0d%% ready: %0d clocks, %0d frames", count, ready, clocks, frames_seen);
        finish_test($sformatf("scan P=%0d", count), errors_before);
    endtask

    initial begin
        int errors_before, clocks, seed;
        seed = SEED;
        void'($urandom(seed));
        for (int l = 0; l < 4; l++)
            for (int b = 0; b < 4; b++)
                for (int p = 0; p < 512; p++)
                    bank_memory[l][b][p] = 52'd0;
        repeat (3) @(posedge clk);
        rst <= 0;
        @(posedge clk);

        scan_case(1, 512, 2000, 100);
        scan_case(2, 1, 50, 100);
        scan_case(0, 7, 50, 60);
        scan_case(3, 32, 50, 100);
        scan_case(1, 33, 50, 40);
        scan_case(2, 511, 2000, 80);

        // pass two left every running offset at its end offset
        errors_before = errors;
        for (int l = 0; l < 4; l++)
            for (int p = 0; p < 511; p++)
                bank_memory[l][2][p][25:0] = bank_memory[l][2][p][51:26];
        run_clear(2, clocks);
        check(!check_failed, "check_failed on a clean bank");
        repeat (3) @(posedge clk);
        for (int l = 0; l < 4; l++)
            for (int p = 0; p < 512; p++)
                check(bank_memory[l][2][p] == 0, "entry not cleared");
        $display("clear sweep: %0d clocks", clocks);
        finish_test("clear, offsets at their ends", errors_before);

        // one running offset short of its end
        errors_before = errors;
        scan_case(3, 200, 100, 100);
        errors_before = errors;
        for (int l = 0; l < 4; l++)
            for (int p = 0; p < 200; p++)
                bank_memory[l][3][p][25:0] = bank_memory[l][3][p][51:26];
        bank_memory[2][3][117][25:0] = bank_memory[2][3][117][25:0] - 1;
        run_clear(3, clocks);
        check(check_failed, "check_failed missed a short share");
        repeat (3) @(posedge clk);
        for (int l = 0; l < 4; l++)
            for (int p = 0; p < 512; p++)
                check(bank_memory[l][3][p] == 0, "entry not cleared");
        finish_test("clear, one share short", errors_before);

        // reset in mid-scan, then a scan started in the first cycle after reset
        errors_before = errors;
        fill_bank(0, 300, 100);
        void'(expect_table(300));
        ready_percent = 50;
        frames_seen = 0;
        entries_seen = 0;
        scan_count = 300;
        scan_batch = 16'h1234;
        scan_slot = 2'd1;
        scan_start <= 1;
        scan_bank <= 0;
        partitions <= 300;
        batch_number <= scan_batch;
        slot <= scan_slot;
        @(posedge clk);
        scan_start <= 0;
        repeat (150) @(posedge clk);
        rst <= 1;
        repeat (2) @(posedge clk);
        check(!busy && hst_write == 0, "busy or writing in reset");
        $display("reset after %0d frames of the first scan", frames_seen);
        rst <= 0;
        scan_case(1, 100, 100, 70);
        finish_test("reset in mid-scan", errors_before);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "scn_unit_tb failed");
        $finish;
    end

    initial begin
        #20ms;
        $display("timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "scn_unit_tb timed out");
    end

endmodule

`default_nettype wire
