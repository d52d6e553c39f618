`timescale 1ns/1ps
`default_nettype none

module cmb_merge_tb;

    parameter int SEED = 1;

    logic         clk = 0;
    logic         rst = 1;
    logic [3:0]   lane_valid;
    logic [3:0]   lane_ready;
    logic [255:0] lane_data;
    logic [3:0]   lane_first;
    logic [3:0]   lane_last;
    logic         end_valid = 0;
    logic         end_ready;
    logic [1:0]   end_slot = 0;
    logic [15:0]  end_batch = 0;
    logic         line_valid;
    logic         line_ready;
    logic [63:0]  line_data;
    logic         line_first;
    logic         line_last;

    always #5.5 clk = !clk;

    cmb_merge dut (.*);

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

    // lane sources: line n of lane l has n % 9 data words, each word tagged with lane, line and word
    int  gap_percent = 0;
    int  line_limit = 0;
    int  source_line [4];
    int  source_word [4];
    bit  source_hold [4];

    function automatic logic [63:0] tag(int l, int n, int w);
        return {4'(l), 20'(n), 8'(w), 32'h5eed0000 + 32'(l * 1000 + w)};
    endfunction

    always @(*)
        for (int l = 0; l < 4; l++) begin
            lane_valid[l] = !rst && !source_hold[l] && source_line[l] < line_limit;
            lane_data[64*l +: 64] = tag(l, source_line[l], source_word[l]);
            lane_first[l] = source_word[l] == 0;
            lane_last[l] = source_word[l] == source_line[l] % 9;
        end

    always @(posedge clk) begin
        for (int l = 0; l < 4; l++) begin
            if (rst) begin
                source_word[l] <= 0;
            end else if (lane_valid[l] && lane_ready[l]) begin
                if (lane_last[l]) begin
                    source_line[l] <= source_line[l] + 1;
                    source_word[l] <= 0;
                end else begin
                    source_word[l] <= source_word[l] + 1;
                end
            end
            source_hold[l] <= $urandom % 100 < gap_percent;
        end
    end

    always @(posedge clk)
        if (cycle > 0)
            check(!end_ready || end_valid, "end_ready without end_valid");

    // end markers: a level held until end_ready, which pulses once a clock after the take
    logic [63:0] end_expected [$];
    int  end_hold = 0;

    task automatic offer_end();
        logic [1:0]  slot;
        logic [15:0] number;
        slot = 2'($urandom);
        number = 16'($urandom);
        end_expected.push_back({4'd3, slot, 42'd0, number});
        end_slot <= slot;
        end_batch <= number;
        end_valid <= 1;
        @(posedge clk);
        while (!end_ready)
            @(posedge clk);
        repeat (end_hold) begin
            @(posedge clk);
            check(!end_ready, "end_ready twice for one marker");
        end
        end_valid <= 0;
        @(posedge clk);
    endtask

    // sink
    int  ready_percent = 100;
    int  expect_line [4];
    int  owner = -1;
    int  owner_word;
    int  lines_out [4];
    int  ends_out;
    int  words_out;
    int  last_owner_order [$];
    int  marker_order;

    always @(negedge clk)
        line_ready = $urandom % 100 < ready_percent;

    always @(posedge clk) begin
        if (rst && cycle > 0) begin
            check(!line_valid, "line_valid during reset");
            check(lane_ready == 0 && !end_ready, "ready during reset");
        end else if (line_valid && line_ready) begin
            words_out++;
            if (owner < 0) begin
                check(line_first, "no header at a line start");
                if (line_data[31:16] == 16'd0) begin
                    check(end_expected.size() != 0 && line_data == end_expected[0] && line_last, "end marker");
                    void'(end_expected.pop_front());
                    if (ends_out == 0)
                        marker_order = lines_out[0] + lines_out[1] + lines_out[2] + lines_out[3];
                    ends_out++;
                end else begin
                    int l, n;
                    l = line_data[63:60];
                    n = line_data[59:40];
                    check(l < 4 && line_data == tag(l, expect_line[l], 0), "line header");
                    owner = l;
                    owner_word = 0;
                    if (line_last) begin
                        check(n % 9 == 0, "line ends early");
                        expect_line[l]++;
                        lines_out[l]++;
                        last_owner_order.push_back(l);
                        owner = -1;
                    end
                end
            end else begin
                owner_word++;
                check(!line_first, "header inside a line");
                check(line_data == tag(owner, expect_line[owner], owner_word), "word of another line or lane");
                if (line_last) begin
                    check(owner_word == expect_line[owner] % 9, "line length");
                    expect_line[owner]++;
                    lines_out[owner]++;
                    last_owner_order.push_back(owner);
                    owner = -1;
                end
            end
        end
    end

    task automatic finish_test(input string name, input int errors_before);
        if (errors == errors_before) begin
            passed++;
            $display("pass %s", name);
        end else begin
            failed++;
            $display("FAIL %s", name);
        end
    endtask

    task automatic restart(input int limit);
        for (int l = 0; l < 4; l++) begin
            source_line[l] = 0;
            expect_line[l] = 0;
            lines_out[l] = 0;
        end
        owner = -1;
        ends_out = 0;
        marker_order = -1;
        words_out = 0;
        last_owner_order.delete();
        line_limit = limit;
    endtask

    task automatic wait_lines(input int total);
        longint begun;
        begun = cycle;
        while (lines_out[0] + lines_out[1] + lines_out[2] + lines_out[3] < total && cycle - begun < 100000)
            @(posedge clk);
        check(cycle - begun < 100000, "lines timed out");
    endtask

    initial begin
        int errors_before, seed;
        longint begun;
        seed = SEED;
        void'($urandom(seed));
        restart(0);
        repeat (3) @(posedge clk);
        rst <= 0;

        // every lane busy and the sink always ready: no bubble, lanes in turn
        errors_before = errors;
        @(posedge clk);
        restart(90);
        begun = cycle;
        wait_lines(360);
        @(posedge clk);
        check(words_out == 4 * (90 + 9 * 45 - 9 * 5), $sformatf("%0d words out", words_out));
        $display("busy lanes: %0d words in %0d clocks", words_out, cycle - begun);
        // the registered pick costs one clock at the start
        check(cycle - begun <= words_out + 4, "bubble in the merged stream");
        for (int i = 0; i + 4 <= last_owner_order.size(); i += 4)
            check(last_owner_order[i] != last_owner_order[i+1] && last_owner_order[i] != last_owner_order[i+2]
                  && last_owner_order[i] != last_owner_order[i+3] && last_owner_order[i+1] != last_owner_order[i+2]
                  && last_owner_order[i+1] != last_owner_order[i+3] && last_owner_order[i+2] != last_owner_order[i+3],
                  "lanes not served round-robin");
        finish_test("round-robin at full rate", errors_before);

        // gaps on both sides, end markers offered at random while lines are in flight
        errors_before = errors;
        restart(200);
        gap_percent = 40;
        ready_percent = 60;
        for (int k = 0; k < 30; k++) begin
            repeat ($urandom % 40) @(posedge clk);
            offer_end();
        end
        wait_lines(800);
        repeat (5) @(posedge clk);
        check(ends_out == 30, $sformatf("%0d end markers out", ends_out));
        finish_test("end markers between lines", errors_before);

        // a marker whose valid falls late is still taken once
        errors_before = errors;
        restart(100);
        end_hold = 3;
        for (int k = 0; k < 20; k++) begin
            repeat ($urandom % 20) @(posedge clk);
            offer_end();
        end
        end_hold = 0;
        wait_lines(400);
        repeat (10) @(posedge clk);
        check(ends_out == 20 && end_expected.size() == 0, $sformatf("%0d end markers out of 20", ends_out));
        finish_test("end marker taken once while its valid stays high", errors_before);

        // an end marker offered to an idle merge leaves first, and lines offered after it follow it
        errors_before = errors;
        restart(0);
        repeat (5) @(posedge clk);
        fork
            offer_end();
            begin
                repeat (2) @(posedge clk);
                line_limit = 8;
            end
        join
        wait_lines(32);
        repeat (5) @(posedge clk);
        check(ends_out == 1 && marker_order == 0, $sformatf("marker left after %0d lines", marker_order));
        finish_test("end marker ahead of later lines", errors_before);

        // reset in mid-line, then a lane line in the first cycle after reset
        errors_before = errors;
        restart(1000);
        gap_percent = 0;
        ready_percent = 100;
        repeat (37) @(posedge clk);
        rst <= 1;
        repeat (2) @(posedge clk);
        rst <= 0;
        restart(20);
        wait_lines(80);
        finish_test("reset in mid-line", errors_before);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "cmb_merge_tb failed");
        $finish;
    end

    initial begin
        #5ms;
        $display("timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "cmb_merge_tb timed out");
    end

endmodule

`default_nettype wire
