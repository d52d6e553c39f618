`timescale 1ps/1ps

// parser stand-in: counts words as rows, pulses done a few clocks after the last word
module bm_tb_parser (
    input  wire        clk,
    input  wire        in_valid,
    output logic       in_ready,
    input  wire [63:0] in_data,
    input  wire [3:0]  in_count,
    input  wire        in_first,
    input  wire        in_last,
    output logic       done,
    output logic [3:0] error,
    output logic [22:0] row_count,
    output logic [25:0] byte_count
);
    bit        stall_random;
    logic [3:0] inject;
    int        word_total;
    logic [63:0] words [0:4095];
    logic [3:0]  counts [0:4095];
    bit          firsts [0:4095];
    bit          last_seen;
    bit          lasts [0:4095];
    int          done_delay;
    bit          active;
    int          batches_ended;

    initial begin
        in_ready = 1'b0;
        done = 1'b0;
        error = 4'd0;
        row_count = 23'd0;
        byte_count = 26'd0;
        inject = 4'd0;
        word_total = 0;
        done_delay = 0;
        active = 1'b0;
        stall_random = 1'b0;
        batches_ended = 0;
    end

    always @(posedge clk) begin
        in_ready <= stall_random ? ($urandom % 4 != 0) : 1'b1;
        done <= 1'b0;
        if (done_delay > 0) begin
            done_delay <= done_delay - 1;
            if (done_delay == 1) begin
                done <= 1'b1;
                active <= 1'b0;
                batches_ended <= batches_ended + 1;
            end
        end
        if (in_valid && in_ready) begin
            if (in_first) begin
                word_total = 0;
                row_count <= 23'd0;
                byte_count <= 26'd0;
                error <= inject;
                active <= 1'b1;
            end else
                error <= error | inject;
            if (word_total < 4096) begin
                words[word_total] = in_data;
                counts[word_total] = in_count;
                firsts[word_total] = in_first;
                lasts[word_total] = in_last;
            end
            last_seen = in_last;
            word_total = word_total + 1;
            if (in_first) begin
                row_count <= in_count != 0 ? 23'd1 : 23'd0;
                byte_count <= {22'd0, in_count};
            end else begin
                row_count <= row_count + 23'd1;
                byte_count <= byte_count + {22'd0, in_count};
            end
            if (in_last)
                done_delay <= 6;
        end
    end
endmodule

// staging stand-in: one buffer a slot, reads back what was written
module bm_tb_stage (
    input  wire        clk,
    input  wire        write_valid,
    output logic       write_ready,
    input  wire [63:0] write_data,
    input  wire [1:0]  write_slot,
    input  wire        write_first,
    input  wire        write_last,
    output logic       write_idle,
    input  wire        read_start,
    input  wire [1:0]  read_slot,
    input  wire [25:0] read_length,
    output logic       read_valid,
    input  wire        read_ready,
    output logic [63:0] read_data,
    output logic       read_last
);
    logic [63:0] memory [0:3][0:4095];
    int  written [0:3];
    int  write_pointer;
    int  idle_count;
    int  read_words;
    int  read_index;
    int  read_wait;
    logic [1:0] slot_reading;
    bit  reading;
    bit  stall_random;
    int  write_lasts;
    int  read_starts;

    initial begin
        write_ready = 1'b0;
        write_idle = 1'b1;
        read_valid = 1'b0;
        read_data = 64'd0;
        read_last = 1'b0;
        reading = 1'b0;
        idle_count = 0;
        stall_random = 1'b0;
        write_lasts = 0;
        read_starts = 0;
        for (int s = 0; s < 4; s++)
            written[s] = 0;
    end

    always @(posedge clk) begin
        write_ready <= stall_random ? ($urandom % 3 != 0) : 1'b1;
        if (idle_count > 0)
            idle_count <= idle_count - 1;
        write_idle <= idle_count == 0;
        if (write_valid && write_ready) begin
            if (write_first)
                write_pointer = 0;
            if (write_pointer < 4096)
                memory[write_slot][write_pointer] = write_data;
            write_pointer = write_pointer + 1;
            written[write_slot] = write_pointer;
            idle_count <= 8;
            write_idle <= 1'b0;
            if (write_last)
                write_lasts <= write_lasts + 1;
        end

        if (read_start) begin
            reading <= 1'b1;
            slot_reading <= read_slot;
            read_words <= (read_length + 7) / 8;
            read_index <= 0;
            read_wait <= 5;
            read_valid <= 1'b0;
            read_starts <= read_starts + 1;
        end else if (reading) begin
            if (read_valid && read_ready) begin
                if (read_last) begin
                    reading <= 1'b0;
                    read_valid <= 1'b0;
                end else begin
                    read_index <= read_index + 1;
                    read_data <= memory[slot_reading][read_index + 1];
                    read_last <= read_index + 2 == read_words;
                    read_valid <= !stall_random || ($urandom % 4 != 0);
                end
            end else if (read_wait > 0) begin
                read_wait <= read_wait - 1;
                if (read_wait == 1) begin
                    read_valid <= 1'b1;
                    read_data <= memory[slot_reading][0];
                    read_last <= read_words == 1;
                end
            end else if (!read_valid && read_wait == 0)
                read_valid <= 1'b1;
        end
    end
endmodule

// scan unit stand-in: a scan pauses a clear in progress, a two-word table message a scan
module bm_tb_scan (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_start,
    input  wire        clear_start,
    input  wire [1:0]  scan_bank,
    input  wire [9:0]  partitions,
    input  wire [15:0] batch_number,
    input  wire [1:0]  slot,
    output logic       scan_busy,
    output logic       clear_busy,
    output logic       scan_done,
    output logic       clear_done,
    output logic       check_failed,
    output logic       message_valid,
    input  wire        message_ready,
    output logic [63:0] message_data,
    output logic       message_last
);
    bit  hold_scans;
    bit  fail_check;
    int  clear_clocks;
    int  errors;
    int  scans;
    int  clears;
    int  overlaps;
    int  clear_banks [0:3];
    int  timer;
    int  clear_timer;
    bit  emitting;
    logic [1:0] bank;
    logic [1:0] clear_bank;
    logic [15:0] number;
    logic [9:0] count;
    logic [1:0] table_slot;

    initial begin
        scan_busy = 1'b0;
        clear_busy = 1'b0;
        scan_done = 1'b0;
        clear_done = 1'b0;
        check_failed = 1'b0;
        message_valid = 1'b0;
        message_data = 64'd0;
        message_last = 1'b0;
        hold_scans = 1'b0;
        fail_check = 1'b0;
        clear_clocks = 30;
        errors = 0;
        scans = 0;
        clears = 0;
        overlaps = 0;
        for (int b = 0; b < 4; b++)
            clear_banks[b] = 0;
        emitting = 1'b0;
        timer = 0;
        clear_timer = 0;
    end

    always @(posedge clk) begin
        scan_done <= 1'b0;
        clear_done <= 1'b0;
        if (rst) begin
            scan_busy <= 1'b0;
            clear_busy <= 1'b0;
            emitting <= 1'b0;
            timer <= 0;
            clear_timer <= 0;
            message_valid <= 1'b0;
        end else begin
            if ((scan_start && scan_busy) || (clear_start && clear_busy)) begin
                $display("ERROR %0t: scan unit operation started while busy", $time);
                errors++;
            end
            if (scan_start && clear_start) begin
                $display("ERROR %0t: scan and clear started together", $time);
                errors++;
            end
            if ((scan_start && clear_busy && scan_bank == clear_bank)
                    || (clear_start && scan_busy && scan_bank == bank)) begin
                $display("ERROR %0t: scan and clear on bank %0d at once", $time, scan_bank);
                errors++;
            end

            if (scan_start && !scan_busy) begin
                scan_busy <= 1'b1;
                bank <= scan_bank;
                number <= batch_number;
                count <= partitions;
                table_slot <= slot;
                timer <= 20;
                scans++;
                if (clear_busy)
                    overlaps++;
            end
            if (clear_start && !clear_busy) begin
                clear_busy <= 1'b1;
                clear_bank <= scan_bank;
                clear_timer <= clear_clocks;
                clears++;
                clear_banks[scan_bank]++;
            end

            // the scan's reads take the port, so the clear only counts down between them
            if (scan_busy && !emitting) begin
                if (timer == 1 && hold_scans)
                    ;
                else if (timer > 1)
                    timer <= timer - 1;
                else if (timer == 1) begin
                    timer <= 0;
                    emitting <= 1'b1;
                    message_valid <= 1'b1;
                    message_data <= {8'hF3, 8'd15, table_slot, 46'd0};
                    message_last <= 1'b0;
                end
            end else if (clear_busy && !clear_start) begin
                if (clear_timer > 1)
                    clear_timer <= clear_timer - 1;
                else begin
                    clear_timer <= 0;
                    clear_busy <= 1'b0;
                    clear_done <= 1'b1;
                    check_failed <= fail_check;
                end
            end

            if (emitting && message_valid && message_ready) begin
                if (message_last) begin
                    message_valid <= 1'b0;
                    emitting <= 1'b0;
                    scan_busy <= 1'b0;
                    scan_done <= 1'b1;
                end else begin
                    message_data <= {32'd0, 6'd0, count, number};
                    message_last <= 1'b1;
                end
            end
        end
    end
endmodule
