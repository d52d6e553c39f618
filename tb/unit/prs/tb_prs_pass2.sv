`timescale 1ns / 1ps

module tb_prs_pass2;

    `include "prs_tb_common.svh"

    logic         clk = 1'b0;
    logic         rst = 1'b1;
    logic [2:0]   key_columns = 3'd1;
    logic [47:0]  key_offset = 48'd2;
    logic [19:0]  key_width = 20'd4;
    logic [9:0]   partitions = 10'd1;
    logic         in_valid = 1'b0;
    wire          in_ready;
    logic [63:0]  in_data = 64'd0;
    logic [3:0]   in_count = 4'd0;
    logic         in_first = 1'b0;
    logic         in_last = 1'b0;
    wire          done;
    wire  [6:0]   error;
    wire  [22:0]  row_count;
    wire  [25:0]  byte_count;
    wire  [3:0]   offset_valid;
    wire  [35:0]  offset_partition;
    wire  [51:0]  offset_length;
    logic [3:0]   offset_done = 4'd0;
    logic [103:0] offset_value = 104'd0;
    logic [3:0]   offset_overflow = 4'd0;
    wire  [3:0]   row_valid;
    logic [3:0]   row_ready = 4'hF;
    wire  [255:0] row_data;
    wire  [3:0]   row_first;
    wire  [3:0]   row_last;
    wire  [35:0]  row_partition;
    wire  [51:0]  row_length;
    wire  [103:0] row_offset;

    always #5 clk = ~clk;

    prs_pass2 dut (
        .clk(clk), .rst(rst),
        .key_columns(key_columns), .key_offset(key_offset), .key_width(key_width),
        .key_string(4'd0), .string_maximum(6'd0), .partitions(partitions),
        .in_valid(in_valid), .in_ready(in_ready), .in_data(in_data), .in_count(in_count),
        .in_first(in_first), .in_last(in_last),
        .done(done), .error(error), .row_count(row_count), .byte_count(byte_count),
        .offset_valid(offset_valid), .offset_partition(offset_partition),
        .offset_length(offset_length), .offset_done(offset_done), .offset_value(offset_value),
        .offset_overflow(offset_overflow),
        .row_valid(row_valid), .row_ready(row_ready), .row_data(row_data),
        .row_first(row_first), .row_last(row_last), .row_partition(row_partition),
        .row_length(row_length), .row_offset(row_offset), .row_lead()
    );

    int cycle = 0;
    always @(posedge clk) cycle++;

    // table of lane starts and ends, from the model for a complete batch
    int lane_start [0:3][0:511];
    int lane_end [0:3][0:511];
    int running [0:3][0:511];
    int expect_offset [0:MAX_ROWS-1];
    bit expect_drop [0:MAX_ROWS-1];
    int shrink;

    task automatic load_table(input string directory);
        int handle, count, p, lane, value, rows_value, bytes_value, offset_value_read;
        string line;
        for (int l = 0; l < 4; l++)
            for (int q = 0; q < 512; q++) begin
                lane_start[l][q] = 0;
                lane_end[l][q]   = 0;
            end
        if (status_line.substr(0, 7) == "COMPLETE") begin
            handle = open_file({directory, "/expect.txt"});
            count = $fgets(line, handle);
            for (int q = 0; q < partitions_value; q++)
                count = $fscanf(handle, "%d %d %d %d\n", p, rows_value, bytes_value, offset_value_read);
            for (int k = 0; k < 4 * partitions_value; k++) begin
                count = $fscanf(handle, "%d %d %d\n", lane, p, value);
                if (count != 3) begin $display("FAIL: short table in %s", directory); $fatal(1, "prs unit test failed"); end
                lane_start[lane][p] = value;
            end
            $fclose(handle);
        end
        for (int l = 0; l < 4; l++)
            for (int q = 0; q < 512; q++) begin
                running[l][q]  = lane_start[l][q];
                lane_end[l][q] = lane_start[l][q];
            end
        for (int r = 0; r < row_total + extra_row; r++)
            lane_end[r % 4][case_partition[r]] += case_length[r];

        // optionally move one lane end down a byte, so the last row of lane 0 overflows
        if (shrink != 0 && row_total > 0) begin
            int last;
            last = ((row_total + extra_row - 1) / 4) * 4;
            lane_end[0][case_partition[last]] -= 1;
        end

        for (int l = 0; l < 4; l++)
            for (int q = 0; q < 512; q++)
                running[l][q] = lane_start[l][q];
        for (int r = 0; r < row_total + extra_row; r++) begin
            int l, q;
            l = r % 4;
            q = case_partition[r];
            expect_drop[r] = running[l][q] + case_length[r] > lane_end[l][q];
            expect_offset[r] = running[l][q];
            if (!expect_drop[r])
                running[l][q] += case_length[r];
            if (case_target[r] >= 0 && !expect_drop[r] && case_target[r] != expect_offset[r]) begin
                $display("FAIL: row %0d target %0d differs from the table", r, case_target[r]);
                $fatal(1, "prs unit test failed");
            end
        end
        for (int l = 0; l < 4; l++)
            for (int q = 0; q < 512; q++)
                running[l][q] = lane_start[l][q];
    endtask

    // offset pipeline of one histogram lane, fixed latency, in order
    int latency;
    int pending_due [0:3][0:63];
    int pending_value [0:3][0:63];
    bit pending_overflow [0:3][0:63];
    int pending_head [0:3];
    int pending_tail [0:3];
    int request_errors = 0;
    int model_clock = 0;

    always @(negedge clk) begin
        model_clock++;
        if (rst) begin
            for (int l = 0; l < 4; l++) begin
                pending_head[l] = 0;
                pending_tail[l] = 0;
            end
            offset_done <= 4'd0;
        end else
            for (int l = 0; l < 4; l++) begin
                if (pending_head[l] != pending_tail[l] && pending_due[l][pending_head[l] % 64] <= model_clock) begin
                    offset_done[l]            <= 1'b1;
                    offset_value[26 * l +: 26] <= pending_value[l][pending_head[l] % 64];
                    offset_overflow[l]        <= pending_overflow[l][pending_head[l] % 64];
                    pending_head[l]++;
                end else begin
                    offset_done[l]            <= 1'b0;
                    offset_value[26 * l +: 26] <= 26'bx;
                    offset_overflow[l]        <= 1'bx;
                end
                if (offset_valid[l]) begin
                    int q, length, slot;
                    q = offset_partition[9 * l +: 9];
                    length = offset_length[13 * l +: 13];
                    if (q >= partitions_value)
                        request_errors++;
                    slot = pending_tail[l] % 64;
                    pending_due[l][slot] = model_clock + latency;
                    pending_value[l][slot] = running[l][q];
                    pending_overflow[l][slot] = running[l][q] + length > lane_end[l][q];
                    if (!pending_overflow[l][slot])
                        running[l][q] += length;
                    pending_tail[l]++;
                end
            end
    end

    // row streams into the combiners
    int ready_percent;
    always @(posedge clk) begin
        #1;
        for (int l = 0; l < 4; l++)
            row_ready[l] <= (ready_percent >= 100) ? 1'b1 : ($urandom_range(99) < ready_percent);
    end

    int lane_rows [0:3][0:MAX_ROWS-1];
    int lane_total [0:3];
    int lane_next [0:3];
    int lane_word [0:3];
    bit checking = 1'b0;
    int row_errors = 0;
    int stray_words = 0;

    task automatic expect_rows();
        for (int l = 0; l < 4; l++) begin
            lane_total[l] = 0;
            lane_next[l]  = 0;
            lane_word[l]  = 0;
        end
        for (int r = 0; r < row_total + extra_row; r++)
            if (!expect_drop[r]) begin
                lane_rows[r % 4][lane_total[r % 4]] = r;
                lane_total[r % 4]++;
            end
    endtask

    task automatic row_fault(input string what);
        if (row_errors < 10)
            $display("FAIL: %s", what);
        row_errors++;
    endtask

    always @(negedge clk)
        for (int l = 0; l < 4; l++)
            if (!rst && row_valid[l] && row_ready[l]) begin
                if (!checking || lane_next[l] >= lane_total[l])
                    stray_words++;
                else begin
                    int r, k, words;
                    logic [63:0] data;
                    r = lane_rows[l][lane_next[l]];
                    k = lane_word[l];
                    words = (case_length[r] + 7) / 8;
                    data = row_data[64 * l +: 64];
                    if (row_first[l] != (k == 0) || row_last[l] != (k == words - 1))
                        row_fault($sformatf("lane %0d row %0d word %0d flags %b%b", l, r, k,
                                            row_first[l], row_last[l]));
                    if (k == 0 && (row_partition[9 * l +: 9] != case_partition[r] ||
                                   row_length[13 * l +: 13] != case_length[r] ||
                                   row_offset[26 * l +: 26] != expect_offset[r]))
                        row_fault($sformatf("lane %0d row %0d header %0d %0d %0d, expected %0d %0d %0d",
                                            l, r, row_partition[9 * l +: 9], row_length[13 * l +: 13],
                                            row_offset[26 * l +: 26], case_partition[r], case_length[r],
                                            expect_offset[r]));
                    for (int b = 0; b < 8; b++)
                        if (8 * k + b < case_length[r] &&
                            data[8 * b +: 8] !== batch_byte(case_start[r] + 8 * k + b))
                            row_fault($sformatf("lane %0d row %0d byte %0d is %h, expected %h", l, r,
                                                8 * k + b, data[8 * b +: 8],
                                                batch_byte(case_start[r] + 8 * k + b)));
                    if (k == words - 1) begin
                        lane_word[l] = 0;
                        lane_next[l]++;
                    end else
                        lane_word[l]++;
                end
            end

    // internal limits
    int limit_errors = 0;
    always @(negedge clk)
        if (!rst) begin
            if (dut.lane[0].unit.overrun || dut.lane[1].unit.overrun ||
                dut.lane[2].unit.overrun || dut.lane[3].unit.overrun)
                limit_errors++;
            if (dut.lane[0].unit.rows > 8 || dut.lane[1].unit.rows > 8 ||
                dut.lane[2].unit.rows > 8 || dut.lane[3].unit.rows > 8)
                limit_errors++;
            if (11'(dut.lane[0].unit.write_pointer - dut.lane[0].unit.read_pointer) > 1024 ||
                11'(dut.lane[1].unit.write_pointer - dut.lane[1].unit.read_pointer) > 1024 ||
                11'(dut.lane[2].unit.write_pointer - dut.lane[2].unit.read_pointer) > 1024 ||
                11'(dut.lane[3].unit.write_pointer - dut.lane[3].unit.read_pointer) > 1024)
                limit_errors++;
        end

    int stall_cycles;
    int first_cycle;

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
            index++;
            if (reset_after > 0 && index == reset_after) begin
                in_valid <= 1'b0;
                rst <= 1'b1;
                repeat (3) begin
                    @(posedge clk);
                    #1;
                    check(!in_ready, "in_ready low in reset");
                    check(row_valid == 4'd0 && offset_valid == 4'd0, "no transfer in reset");
                end
                rst <= 1'b0;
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
        if (!$value$plusargs("latency=%d", latency))
            latency = 4;
        if (!$value$plusargs("ready=%d", ready_percent))
            ready_percent = 100;
        if (!$value$plusargs("shrink=%d", shrink))
            shrink = 0;
        if (latency < 1 || latency > 60) begin
            $display("FAIL: latency %0d out of range", latency);
            $fatal(1, "prs unit test failed");
        end
        // inputs change a little after the edge, so no simulator race decides what the edge sees
        repeat (4) @(posedge clk);
        #1;
        rst <= 1'b0;

        for (int k = 0; k < 4; k++) begin
            name = $sformatf("case%0d=%%s", k);
            if (!$value$plusargs(name, directory))
                break;
            load_case(directory);
            load_table(directory);
            expect_rows();
            if (shrink != 0 && row_total > 0)
                expected_error[3] = 1'b1;
            key_columns <= key_columns_value[2:0];
            key_offset  <= offsets_flat();
            key_width   <= widths_flat();
            partitions  <= partitions_value[9:0];
            checking = 1'b1;
            row_errors = 0;
            stray_words = 0;
            done_count = 0;

            drive_batch(gap_percent, (k == 0) ? reset_after : 0, was_reset);
            if (was_reset) begin
                $display("reset after %0d words, batch abandoned", reset_after);
                checking = 1'b0;
                continue;
            end

            done_cycle = -1;
            for (int wait_cycles = 0; wait_cycles < 100000; wait_cycles++) begin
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
            check(row_errors == 0, $sformatf("%0d wrong row words", row_errors));
            check(stray_words == 0, $sformatf("%0d unexpected row words", stray_words));
            check(request_errors == 0, $sformatf("%0d offset requests out of range", request_errors));
            for (int l = 0; l < 4; l++)
                check(lane_next[l] == lane_total[l] && lane_word[l] == 0,
                      $sformatf("lane %0d passed %0d of %0d rows", l, lane_next[l], lane_total[l]));
            check(error == expected_error, $sformatf("error %b, expected %b", error, expected_error));
            check(row_count == row_total + extra_row,
                  $sformatf("row_count %0d, expected %0d", row_count, row_total + extra_row));
            check(byte_count == batch_length,
                  $sformatf("byte_count %0d, expected %0d", byte_count, batch_length));
            check(in_ready, "in_ready again after done");
            $display("rate: %0d rows, %0d words, %0d clocks first word to done, %0.3f rows a clock, %0d stalls",
                     row_total, word_total, done_cycle - first_cycle + 1,
                     real'(row_total) / real'(done_cycle - first_cycle + 1), stall_cycles);
        end

        check(limit_errors == 0, $sformatf("%0d clocks past an internal limit", limit_errors));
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
