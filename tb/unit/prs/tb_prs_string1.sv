`timescale 1ns / 1ps

module tb_prs_string1;

    logic        clk = 1'b0;
    logic        rst = 1'b1;
    logic [2:0]  key_columns = 3'd1;
    logic [47:0] key_offset = 48'd2;
    logic [19:0] key_width = 20'd4;
    logic [3:0]  key_string = 4'd0;
    logic [5:0]  string_maximum = 6'd0;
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
        .key_string(key_string), .string_maximum(string_maximum),
        .partitions(partitions),
        .in_valid(in_valid), .in_ready(in_ready), .in_data(in_data), .in_count(in_count),
        .in_first(in_first), .in_last(in_last),
        .done(done), .error(error), .row_count(row_count), .byte_count(byte_count),
        .count_valid(count_valid), .count_partition(count_partition), .count_length(count_length)
    );

    `include "tb_prs_string_common.sv"

    // expected count updates, lane by lane
    int lane_next [0:3];
    int lane_rows [0:3][0:MAX_ROWS-1];
    int lane_total [0:3];
    bit checking = 1'b0;
    bit exact = 1'b1;
    int update_errors = 0;
    int stray_updates = 0;

    task automatic expect_rows();
        for (int l = 0; l < 4; l++) begin
            lane_next[l]  = 0;
            lane_total[l] = 0;
        end
        for (int r = 0; r < row_total + optional_row; r++) begin
            lane_rows[r % 4][lane_total[r % 4]] = r;
            lane_total[r % 4]++;
        end
    endtask

    always @(negedge clk)
        for (int l = 0; l < 4; l++)
            if (count_valid[l] && !rst && exact) begin
                if (!checking || lane_next[l] >= lane_total[l])
                    stray_updates++;
                else begin
                    int r;
                    r = lane_rows[l][lane_next[l]];
                    if ((count_partition[9 * l +: 9] != case_partition[r] &&
                         !(open_partition && r == row_total)) ||
                        count_length[13 * l +: 13] != case_length[r]) begin
                        if (update_errors < 10)
                            $display("FAIL: %s: lane %0d row %0d partition %0d length %0d, expected %0d %0d",
                                     case_name, l, r, count_partition[9 * l +: 9],
                                     count_length[13 * l +: 13], case_partition[r], case_length[r]);
                        update_errors++;
                    end
                    lane_next[l]++;
                end
            end

    string directory;
    string name;
    bit was_reset;
    int done_cycle;
    int rows_due;

    initial begin
        read_options();
        check_vectors();
        start_up();

        for (int k = 0; k < 32; k++) begin
            name = $sformatf("case%0d=%%s", k);
            if (!$value$plusargs(name, directory))
                break;
            load_case(directory);
            expect_rows();
            apply_descriptor();
            checking = 1'b1;
            exact = !(k == 0 && hold_after > 0);
            update_errors = 0;
            stray_updates = 0;

            drive_batch(k, was_reset);
            if (was_reset) begin
                $display("reset after %0d words, batch abandoned", reset_after);
                checking = 1'b0;
                continue;
            end

            wait_done(wait_limit(), done_cycle);
            repeat (20) @(posedge clk);
            #1;
            checking = 1'b0;

            check_outcome(k == 0 && hold_after > 0, done_cycle);
            if (exact) begin
                check(update_errors == 0, $sformatf("%0d wrong count updates", update_errors));
                check(stray_updates == 0, $sformatf("%0d unexpected count updates", stray_updates));
                for (int l = 0; l < 4; l++) begin
                    rows_due = lane_total[l];
                    if (optional_row && l == row_total % 4 && lane_next[l] == rows_due - 1)
                        rows_due--;
                    check(lane_next[l] == rows_due,
                          $sformatf("lane %0d issued %0d of %0d updates", l, lane_next[l], lane_total[l]));
                end
                if (vector_partition >= 0)
                    check(case_partition[0] == vector_partition && lane_next[0] == 1 && update_errors == 0,
                          $sformatf("vector row in partition %0d", vector_partition));
            end
            check(row_count == row_total + optional_row || (optional_row && row_count == row_total),
                  $sformatf("row_count %0d, expected %0d", row_count, row_total));
            if (exact)
                check(row_count == lane_next[0] + lane_next[1] + lane_next[2] + lane_next[3],
                      $sformatf("row_count %0d against %0d updates", row_count,
                                lane_next[0] + lane_next[1] + lane_next[2] + lane_next[3]));
        end

        finish_run();
    end

endmodule
