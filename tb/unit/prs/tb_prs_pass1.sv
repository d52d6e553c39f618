`timescale 1ns / 1ps

module tb_prs_pass1;

    `include "prs_tb_common.svh"

    logic        clk = 1'b0;
    logic        rst = 1'b1;
    logic [2:0]  key_columns = 3'd1;
    logic [47:0] key_offset = 48'd2;
    logic [19:0] key_width = 20'd4;
    logic [9:0]  partitions = 10'd1;
    logic        in_valid = 1'b0;
    wire         in_ready;
    logic [63:0] in_data = 64'd0;
    logic [3:0]  in_count = 4'd0;
    logic        in_first = 1'b0;
    logic        in_last = 1'b0;
    wire         done;
    wire  [6:0]  error;
    wire  [22:0] row_count;
    wire  [25:0] byte_count;
    wire  [3:0]  count_valid;
    wire  [35:0] count_partition;
    wire  [51:0] count_length;

    always #5 clk = ~clk;

    prs_pass1 dut (
        .clk(clk), .rst(rst),
        .key_columns(key_columns), .key_offset(key_offset), .key_width(key_width),
        .key_string(4'd0), .string_maximum(6'd0), .partitions(partitions),
        .in_valid(in_valid), .in_ready(in_ready), .in_data(in_data), .in_count(in_count),
        .in_first(in_first), .in_last(in_last),
        .done(done), .error(error), .row_count(row_count), .byte_count(byte_count),
        .count_valid(count_valid), .count_partition(count_partition), .count_length(count_length)
    );

    // expected updates, lane by lane
    int lane_next [0:3];
    int lane_rows [0:3][0:MAX_ROWS-1];
    int lane_total [0:3];
    bit checking = 1'b0;
    int update_errors = 0;
    int stray_updates = 0;

    task automatic expect_rows();
        for (int l = 0; l < 4; l++) begin
            lane_next[l]  = 0;
            lane_total[l] = 0;
        end
        for (int r = 0; r < row_total + extra_row; r++) begin
            lane_rows[r % 4][lane_total[r % 4]] = r;
            lane_total[r % 4]++;
        end
    endtask

    always @(negedge clk) begin
        for (int l = 0; l < 4; l++)
            if (count_valid[l] && !rst) begin
                if (!checking || lane_next[l] >= lane_total[l])
                    stray_updates++;
                else begin
                    int r;
                    r = lane_rows[l][lane_next[l]];
                    if (count_partition[9 * l +: 9] != case_partition[r] ||
                        count_length[13 * l +: 13] != case_length[r]) begin
                        if (update_errors < 10)
                            $display("FAIL: lane %0d row %0d partition %0d length %0d, expected %0d %0d",
                                     l, r, count_partition[9 * l +: 9], count_length[13 * l +: 13],
                                     case_partition[r], case_length[r]);
                        update_errors++;
                    end
                    lane_next[l]++;
                end
            end
    end

    int overruns = 0;
    always @(negedge clk)
        if (!rst && (dut.lane[0].unit.overrun || dut.lane[1].unit.overrun ||
                     dut.lane[2].unit.overrun || dut.lane[3].unit.overrun))
            overruns++;

    // drive one batch, optionally with random idle clocks and a reset after some words
    int stall_cycles;
    int first_cycle;
    int last_cycle;
    int cycle = 0;
    always @(posedge clk) cycle++;

    task automatic drive_batch(input int gap_percent, input int reset_after, output bit was_reset);
        int index, total;
        total = (word_total == 0) ? 1 : word_total;
        stall_cycles = 0;
        was_reset = 1'b0;
        index = 0;
        while (index < total) begin
            if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
                in_valid <= 1'b0;
                @(posedge clk);
                #1;
                continue;
            end
            in_valid <= 1'b1;
            in_data  <= (word_total == 0) ? 64'd0 : batch_words[index];
            in_count <= (word_total == 0) ? 4'd0 :
                        (index == total - 1) ? batch_length - 8 * index : 4'd8;
            in_first <= index == 0;
            in_last  <= index == total - 1;
            @(negedge clk);
            while (!in_ready) begin
                stall_cycles++;
                @(negedge clk);
            end
            if (index == 0)
                first_cycle = cycle;
            @(posedge clk);
            #1;
            last_cycle = cycle;
            index++;
            if (reset_after > 0 && index == reset_after) begin
                in_valid <= 1'b0;
                rst <= 1'b1;
                repeat (3) begin
                    @(posedge clk);
                    #1;
                    check(!in_ready, "in_ready low in reset");
                    check(count_valid == 4'd0, "no count update in reset");
                end
                rst <= 1'b0;
                // in_ready is a flop that rises a clock after the reset ends
                @(posedge clk);
                #1;
                was_reset = 1'b1;
                return;
            end
        end
        in_valid <= 1'b0;
        in_first <= 1'b0;
        in_last  <= 1'b0;
    endtask

    string directory;
    string name;
    int gap_percent;
    int reset_after;
    bit was_reset;
    int done_cycle;
    int done_count;

    always @(negedge clk)
        if (done)
            done_count++;

    initial begin
        if (!$value$plusargs("gap=%d", gap_percent))
            gap_percent = 0;
        if (!$value$plusargs("reset_after=%d", reset_after))
            reset_after = 0;
        // inputs change a little after the edge, so no simulator race decides what the edge sees
        repeat (4) @(posedge clk);
        #1;
        rst <= 1'b0;
        @(posedge clk);
        #1;

        for (int k = 0; k < 4; k++) begin
            name = $sformatf("case%0d=%%s", k);
            if (!$value$plusargs(name, directory))
                break;
            load_case(directory);
            expect_rows();
            key_columns <= key_columns_value[2:0];
            key_offset  <= offsets_flat();
            key_width   <= widths_flat();
            partitions  <= partitions_value[9:0];
            checking = 1'b1;
            update_errors = 0;
            stray_updates = 0;
            done_count = 0;

            drive_batch(gap_percent, (k == 0) ? reset_after : 0, was_reset);
            if (was_reset) begin
                $display("reset after %0d words, batch abandoned", reset_after);
                checking = 1'b0;
                continue;
            end

            done_cycle = -1;
            for (int wait_cycles = 0; wait_cycles < 1000; wait_cycles++) begin
                @(negedge clk);
                if (done) begin
                    done_cycle = cycle;
                    break;
                end
            end
            repeat (20) @(posedge clk);
            #1;
            checking = 1'b0;

            check(done_cycle >= 0, "done after the last word");
            check(done_count == 1, $sformatf("one done pulse, saw %0d", done_count));
            check(update_errors == 0, $sformatf("%0d wrong count updates", update_errors));
            check(stray_updates == 0, $sformatf("%0d unexpected count updates", stray_updates));
            for (int l = 0; l < 4; l++)
                check(lane_next[l] == lane_total[l],
                      $sformatf("lane %0d issued %0d of %0d updates", l, lane_next[l], lane_total[l]));
            check(error == expected_error, $sformatf("error %b, expected %b", error, expected_error));
            check(row_count == row_total + extra_row,
                  $sformatf("row_count %0d, expected %0d", row_count, row_total + extra_row));
            check(byte_count == batch_length,
                  $sformatf("byte_count %0d, expected %0d", byte_count, batch_length));
            check(in_ready, "in_ready again after done");
            // the only stall allowed is the descriptor decode at the start of a batch
            if (gap_percent == 0)
                check(stall_cycles <= 16, $sformatf("%0d stall cycles", stall_cycles));
            $display("rate: %0d rows, %0d words, %0d clocks first word to done, %0.3f rows a clock, %0d stalls",
                     row_total, word_total, done_cycle - first_cycle + 1,
                     real'(row_total) / real'(done_cycle - first_cycle + 1), stall_cycles);
        end

        check(overruns == 0, $sformatf("%0d hasher overruns", overruns));
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0 || passed == 0)
            $fatal(1, "prs unit test failed");
        $finish(0);
    end

    initial begin
        #50ms;
        $display("FAIL: time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "prs unit test failed");
    end

endmodule
