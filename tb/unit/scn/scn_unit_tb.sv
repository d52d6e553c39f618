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
    logic         scan_busy;
    logic         clear_busy;
    logic         scan_done;
    logic         clear_done;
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

    // the lanes do not forward on the scan port
    always @(posedge clk)
        if (!rst && hst_read != 0 && hst_write != 0)
            check(hst_read_bank != hst_write_bank || hst_read_partition != hst_write_partition,
                  $sformatf("bank %0d entry %0d read on the clock it is written", hst_read_bank, hst_read_partition));

    int  scan_done_count = 0;
    int  clear_done_count = 0;
    int  overlaps = 0;
    always @(posedge clk) begin
        if (scan_done)
            scan_done_count <= scan_done_count + 1;
        if (clear_done)
            clear_done_count <= clear_done_count + 1;
        if ((scan_start && clear_busy) || (clear_start && scan_busy))
            overlaps <= overlaps + 1;
    end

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

    task automatic wait_scan(output int clocks);
        longint begun;
        begun = cycle;
        while (!scan_done) begin
            @(posedge clk);
            if (cycle - begun > 100000) begin
                check(0, "scan_done timed out");
                break;
            end
        end
        clocks = int'(cycle - begun);
    endtask

    task automatic wait_clear(output int clocks);
        longint begun;
        begun = cycle;
        while (!clear_done) begin
            @(posedge clk);
            if (cycle - begun > 100000) begin
                check(0, "clear_done timed out");
                break;
            end
        end
        clocks = int'(cycle - begun);
    endtask

    task automatic start_scan(input int bank, input int count);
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
        scan_bank <= 2'bx;
        partitions <= 10'bx;
        batch_number <= 16'bx;
    endtask

    task automatic run_scan(input int bank, input int count, output int clocks);
        start_scan(bank, count);
        wait_scan(clocks);
    endtask

    task automatic start_clear(input int bank);
        clear_start <= 1;
        scan_bank <= 2'(bank);
        @(posedge clk);
        clear_start <= 0;
        scan_bank <= 2'bx;
    endtask

    task automatic run_clear(input int bank, output int clocks);
        @(posedge clk);
        start_clear(bank);
        wait_clear(clocks);
    endtask

    // a bank as pass two leaves it, every running offset at its end, and one share short when short >= 0
    function automatic void fill_checked(int bank, int short);
        for (int l = 0; l < 4; l++)
            for (int p = 0; p < 512; p++) begin
                logic [25:0] finish;
                finish = 26'($urandom);
                bank_memory[l][bank][p] = {finish, finish};
            end
        if (short >= 0)
            bank_memory[$urandom % 4][bank][short][25:0] -= 26'd1;
    endfunction

    function automatic void check_scanned(int bank, int count);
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
            end
    endfunction

    function automatic void check_cleared(int bank);
        for (int l = 0; l < 4; l++)
            for (int p = 0; p < 512; p++)
                check(bank_memory[l][bank][p] == 0, $sformatf("lane %0d entry %0d of bank %0d not cleared", l, p, bank));
    endfunction

    task automatic finish_test(input string name, input int errors_before);
        if (errors == errors_before) begin
            passed++;
            $display("pass %s", name);
        end else begin
            failed++;
            $display("FAIL %s", name);
        end
    endtask

    task automatic scan_case(input int bank, input int count, input int scale, input int ready,
                             output int clocks);
        int errors_before;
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
        check_scanned(bank, count);
        for (int p = 0; p < 512; p++)
            for (int l = 0; l < 4; l++)
                check(bank_memory[l][bank ^ 1][p] == 52'h5a5a5a5a5a5a5, "other bank touched");
        $display("scan of %0d partitions, %0d%% ready: %0d clocks, %0d frames", count, ready, clocks, frames_seen);
        finish_test($sformatf("scan P=%0d", count), errors_before);
    endtask

    // a scan started while a clear runs on another bank, delay clocks after the clear_start pulse
    task automatic preempt_case(input int scan_to, input int count, input int ready, input int clear_of,
                                input int delay, input int short, input int idle_clocks);
        int errors_before, scan_clocks, clear_clocks, scans_before, clears_before, overlaps_before;
        longint total;
        string name;
        errors_before = errors;
        overlaps_before = overlaps;
        scans_before = scan_done_count;
        clears_before = clear_done_count;
        fill_checked(clear_of, short);
        fill_bank(scan_to, count, 2000);
        total = expect_table(count);
        for (int b = 0; b < 4; b++)
            if (b != scan_to && b != clear_of)
                for (int l = 0; l < 4; l++)
                    for (int p = 0; p < 512; p++)
                        bank_memory[l][b][p] = 52'h5a5a5a5a5a5a5;
        ready_percent = ready;
        scan_clocks = -1;
        clear_clocks = -1;
        fork
            begin
                if (delay < 0) begin
                    repeat (-delay) @(posedge clk);
                end
                start_clear(clear_of);
                wait_clear(clear_clocks);
            end
            begin
                if (delay > 0)
                    repeat (delay) @(posedge clk);
                run_scan(scan_to, count, scan_clocks);
            end
        join
        check(overlaps == overlaps_before + 1, "the two operations did not overlap");
        check(total_bytes == total, $sformatf("total_bytes %0d, expected %0d", total_bytes, total));
        check(frames_seen == (count + 31) / 32 && entries_seen == count, "frame count");
        check(check_failed == (short >= 0), $sformatf("check_failed %0d with the clear's done", check_failed));
        repeat (3) @(posedge clk);
        check(scan_done_count == scans_before + 1 && clear_done_count == clears_before + 1,
              "one scan_done and one clear_done");
        check_scanned(scan_to, count);
        check_cleared(clear_of);
        for (int b = 0; b < 4; b++)
            if (b != scan_to && b != clear_of)
                for (int l = 0; l < 4; l++)
                    for (int p = 0; p < 512; p++)
                        check(bank_memory[l][b][p] == 52'h5a5a5a5a5a5a5, "other bank touched");
        if (idle_clocks >= 0)
            check(scan_clocks == idle_clocks, $sformatf("scan took %0d clocks, %0d from idle", scan_clocks, idle_clocks));
        if (delay >= 0)
            name = $sformatf("scan of %0d partitions %0d clocks into a clear", count, delay);
        else
            name = $sformatf("clear %0d clocks into a scan of %0d partitions", -delay, count);
        if (short >= 0)
            name = {name, ", one share short"};
        $display("%s: scan %0d clocks, clear %0d clocks", name, scan_clocks, clear_clocks);
        finish_test(name, errors_before);
    endtask

    initial begin
        int errors_before, clocks, seed, idle512, idle100;
        seed = SEED;
        void'($urandom(seed));
        for (int l = 0; l < 4; l++)
            for (int b = 0; b < 4; b++)
                for (int p = 0; p < 512; p++)
                    bank_memory[l][b][p] = 52'd0;
        repeat (3) @(posedge clk);
        rst <= 0;
        @(posedge clk);

        scan_case(1, 512, 2000, 100, idle512);
        scan_case(2, 1, 50, 100, clocks);
        scan_case(0, 7, 50, 60, clocks);
        scan_case(3, 32, 50, 100, clocks);
        scan_case(1, 33, 50, 40, clocks);
        scan_case(2, 511, 2000, 80, clocks);
        scan_case(3, 100, 50, 100, idle100);

        // pass two left every running offset at its end offset
        errors_before = errors;
        fill_checked(2, -1);
        run_clear(2, clocks);
        check(!check_failed, "check_failed on a clean bank");
        repeat (3) @(posedge clk);
        check_cleared(2);
        $display("clear sweep: %0d clocks", clocks);
        finish_test("clear, offsets at their ends", errors_before);

        // one running offset short of its end
        scan_case(3, 200, 100, 100, clocks);
        errors_before = errors;
        for (int l = 0; l < 4; l++)
            for (int p = 0; p < 200; p++)
                bank_memory[l][3][p][25:0] = bank_memory[l][3][p][51:26];
        bank_memory[2][3][117][25:0] = bank_memory[2][3][117][25:0] - 1;
        run_clear(3, clocks);
        check(check_failed, "check_failed missed a short share");
        repeat (3) @(posedge clk);
        check_cleared(3);
        finish_test("clear, one share short", errors_before);

        // scans arriving while a clear runs, the scan at full message rate must take as long as from idle
        preempt_case(1, 512, 100, 0, 100, -1, idle512);
        preempt_case(3, 100, 100, 2, 1, 400, idle100);
        preempt_case(0, 100, 100, 3, 300, 5, idle100);
        preempt_case(2, 33, 40, 1, 514, -1, -1);
        preempt_case(1, 512, 100, 2, 512, 511, idle512);
        preempt_case(0, 100, 100, 1, -1, 0, idle100);
        preempt_case(3, 7, 60, 0, 2, 6, -1);
        // clear started while the scan waits on the message stream
        preempt_case(2, 300, 20, 0, -40, 299, -1);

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
        check(!scan_busy && !clear_busy && hst_write == 0, "busy or writing in reset");
        $display("reset after %0d frames of the first scan", frames_seen);
        rst <= 0;
        scan_case(1, 100, 100, 70, clocks);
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
