`timescale 1ns / 1ps

module tb_prs_string2;

    logic         clk = 1'b0;
    logic         rst = 1'b1;
    logic [2:0]   key_columns = 3'd1;
    logic [47:0]  key_offset = 48'd2;
    logic [19:0]  key_width = 20'd4;
    logic [3:0]   key_string = 4'd0;
    logic [5:0]   string_maximum = 6'd0;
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
        .key_string(key_string), .string_maximum(string_maximum),
        .partitions(partitions),
        .in_valid(in_valid), .in_ready(in_ready), .in_data(in_data), .in_count(in_count),
        .in_first(in_first), .in_last(in_last),
        .done(done), .error(error), .row_count(row_count), .byte_count(byte_count),
        .offset_valid(offset_valid), .offset_partition(offset_partition),
        .offset_length(offset_length), .offset_done(offset_done), .offset_value(offset_value),
        .offset_overflow(offset_overflow),
        .row_valid(row_valid), .row_ready(row_ready), .row_data(row_data),
        .row_first(row_first), .row_last(row_last), .row_partition(row_partition),
        .row_length(row_length), .row_offset(row_offset)
    );

    `include "tb_prs_string_common.sv"

    // offsets each row must get from the table
    int running [0:3][0:511];
    int expect_offset [0:MAX_ROWS-1];
    bit exact = 1'b1;

    task automatic load_offsets();
        lane_table();
        for (int l = 0; l < 4; l++)
            for (int q = 0; q < 512; q++)
                running[l][q] = lane_start[l][q];
        for (int r = 0; r < row_total + optional_row; r++) begin
            expect_offset[r] = running[r % 4][case_partition[r]];
            running[r % 4][case_partition[r]] += case_length[r];
            if (case_target[r] >= 0 && case_target[r] != expect_offset[r])
                give_up($sformatf("row %0d of %s: model target %0d, table offset %0d", r, case_name,
                                  case_target[r], expect_offset[r]));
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
                    offset_done[l]             <= 1'b1;
                    offset_value[26 * l +: 26] <= pending_value[l][pending_head[l] % 64];
                    offset_overflow[l]         <= pending_overflow[l][pending_head[l] % 64];
                    pending_head[l]++;
                end else begin
                    offset_done[l]             <= 1'b0;
                    offset_value[26 * l +: 26] <= 26'bx;
                    offset_overflow[l]         <= 1'bx;
                end
                if (offset_valid[l]) begin
                    int q, length, slot;
                    q = offset_partition[9 * l +: 9];
                    length = offset_length[13 * l +: 13];
                    if (q >= partitions_value) begin
                        if (exact)
                            request_errors++;
                        q = 0;
                    end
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
    int shift;

    task automatic expect_rows();
        for (int l = 0; l < 4; l++) begin
            lane_total[l] = 0;
            lane_next[l]  = 0;
            lane_word[l]  = 0;
        end
        for (int r = 0; r < row_total + optional_row; r++) begin
            lane_rows[r % 4][lane_total[r % 4]] = r;
            lane_total[r % 4]++;
        end
        shift = row_shift();
    endtask

    task automatic row_fault(input string what);
        if (row_errors < 10)
            $display("FAIL: %s: %s", case_name, what);
        row_errors++;
    endtask

    // word k of a row holds row bytes 8k - shift to 8k + 7 - shift
    always @(negedge clk)
        for (int l = 0; l < 4; l++)
            if (!rst && row_valid[l] && row_ready[l] && exact) begin
                if (!checking || lane_next[l] >= lane_total[l])
                    stray_words++;
                else begin
                    int r, k, words, index;
                    logic [63:0] data;
                    r = lane_rows[l][lane_next[l]];
                    k = lane_word[l];
                    words = (case_length[r] + shift + 7) / 8;
                    data = row_data[64 * l +: 64];
                    if (row_first[l] != (k == 0) || row_last[l] != (k == words - 1))
                        row_fault($sformatf("lane %0d row %0d word %0d flags %b%b", l, r, k,
                                            row_first[l], row_last[l]));
                    if (k == 0 && (row_length[13 * l +: 13] != case_length[r] ||
                                   (!(open_partition && r == row_total) &&
                                    (row_partition[9 * l +: 9] != case_partition[r] ||
                                     row_offset[26 * l +: 26] != expect_offset[r]))))
                        row_fault($sformatf("lane %0d row %0d header %0d %0d %0d, expected %0d %0d %0d",
                                            l, r, row_partition[9 * l +: 9], row_length[13 * l +: 13],
                                            row_offset[26 * l +: 26], case_partition[r], case_length[r],
                                            expect_offset[r]));
                    for (int b = 0; b < 8; b++) begin
                        index = 8 * k + b - shift;
                        if (index >= 0 && index < case_length[r] && case_start[r] + index < batch_length &&
                            data[8 * b +: 8] !== batch_byte(case_start[r] + index))
                            row_fault($sformatf("lane %0d row %0d byte %0d is %h, expected %h", l, r,
                                                index, data[8 * b +: 8], batch_byte(case_start[r] + index)));
                    end
                    if (row_last[l] || k == words - 1) begin
                        lane_word[l] = 0;
                        lane_next[l]++;
                    end else
                        lane_word[l]++;
                end
            end

    string directory;
    string name;
    bit was_reset;
    int done_cycle;
    int rows_due;

    initial begin
        read_options();
        if (!$value$plusargs("latency=%d", latency))
            latency = 4;
        if (!$value$plusargs("ready=%d", ready_percent))
            ready_percent = 100;
        if (latency < 1 || latency > 60)
            give_up($sformatf("latency %0d out of range", latency));
        check_vectors();
        start_up();

        for (int k = 0; k < 32; k++) begin
            name = $sformatf("case%0d=%%s", k);
            if (!$value$plusargs(name, directory))
                break;
            load_case(directory);
            load_offsets();
            expect_rows();
            apply_descriptor();
            checking = 1'b1;
            exact = !(k == 0 && hold_after > 0);
            row_errors = 0;
            stray_words = 0;
            request_errors = 0;

            drive_batch(k, was_reset);
            if (was_reset) begin
                $display("reset after %0d words, batch abandoned", reset_after);
                checking = 1'b0;
                continue;
            end

            wait_done(wait_limit() + 40 * word_total * (100 - ready_percent) / 100, done_cycle);
            repeat (20) @(posedge clk);
            #1;
            checking = 1'b0;

            check_outcome(k == 0 && hold_after > 0, done_cycle);
            if (exact) begin
                check(row_errors == 0, $sformatf("%0d wrong row words", row_errors));
                check(stray_words == 0, $sformatf("%0d unexpected row words", stray_words));
                check(request_errors == 0, $sformatf("%0d offset requests out of range", request_errors));
                for (int l = 0; l < 4; l++) begin
                    rows_due = lane_total[l];
                    if (optional_row && l == row_total % 4 && lane_next[l] == rows_due - 1)
                        rows_due--;
                    check(lane_next[l] == rows_due && lane_word[l] == 0,
                          $sformatf("lane %0d passed %0d of %0d rows", l, lane_next[l], lane_total[l]));
                end
                if (vector_partition >= 0)
                    check(case_partition[0] == vector_partition && lane_next[0] == 1 && row_errors == 0,
                          $sformatf("vector row in partition %0d", vector_partition));
            end
            check(row_count == row_total + optional_row || (optional_row && row_count == row_total),
                  $sformatf("row_count %0d, expected %0d", row_count, row_total));
            if (exact)
                check(row_count == lane_next[0] + lane_next[1] + lane_next[2] + lane_next[3],
                      $sformatf("row_count %0d against %0d rows passed", row_count,
                                lane_next[0] + lane_next[1] + lane_next[2] + lane_next[3]));
        end

        finish_run();
    end

endmodule
