`timescale 1ps/1ps
`default_nettype none

module tb_cdc_fifo;

    parameter DEPTH_LOG2 = 4;
    localparam WIDTH = 32;
    localparam MAX_WORDS = 1 << 20;

    int unsigned write_period = 11112;
    int unsigned read_period  = 8000;
    int unsigned word_target  = 40000;
    int unsigned seed         = 1;
    int unsigned write_chance = 70;
    int unsigned read_chance  = 70;

    logic write_clk = 1'b0;
    logic read_clk  = 1'b0;
    logic write_rst = 1'b1;
    logic read_rst  = 1'b1;

    logic             write_valid = 1'b0;
    wire              write_ready;
    logic [WIDTH-1:0] write_data = '0;
    wire [DEPTH_LOG2:0] write_level;
    wire              read_valid;
    logic             read_ready = 1'b0;
    wire [WIDTH-1:0]  read_data;
    wire [DEPTH_LOG2:0] read_level;

    cdc_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (
        .write_clk   (write_clk),
        .write_rst   (write_rst),
        .write_valid (write_valid),
        .write_ready (write_ready),
        .write_data  (write_data),
        .write_level (write_level),
        .read_clk    (read_clk),
        .read_rst    (read_rst),
        .read_valid  (read_valid),
        .read_ready  (read_ready),
        .read_data   (read_data),
        .read_level  (read_level)
    );

    int unsigned passed = 0;
    int unsigned failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition)
            passed++;
        else begin
            failed++;
            if (failed <= 20)
                $display("FAIL at %0t ps: %s", $time, what);
        end
    endtask

    // clocks, with offsets that keep the edges of the two domains apart
    initial begin
        #3;
        forever #(write_period / 2) write_clk = !write_clk;
    end

    initial begin
        #1001;
        forever #(read_period / 2) read_clk = !read_clk;
    end

    // scoreboard
    time         accepted_at [0:MAX_WORDS-1];
    int unsigned written   = 0;
    int unsigned next_read = 0;
    int unsigned lost      = 0;
    int unsigned read_count = 0;
    time         last_write_clear = 0;
    bit          stop_writing = 1'b0;

    // blocking as the other side registers it
    wire write_side_held = dut.write_request || dut.read_request_w || dut.read_ack_w || dut.read_block_w;
    wire read_side_held  = dut.read_block_q;
    int unsigned read_held_edges  = 0;
    int unsigned write_held_edges = 0;

    // resets, asserted at a random point of a cycle and released on an edge
    int unsigned write_reset_cycles = 0;
    int unsigned read_reset_cycles  = 0;
    int unsigned write_resets = 0;
    int unsigned read_resets  = 0;
    int unsigned first_cycle_writes = 0;

    // write side
    always @(posedge write_clk) begin
        read_held_edges = read_side_held ? read_held_edges + 1 : 0;

        if (dut.write_clear)
            last_write_clear = $time;

        if (write_valid && write_ready) begin
            check(!write_rst, "write accepted in write reset");
            check(read_held_edges < 3, "write accepted while the read side is blocked");
            check(write_data == written, "write data out of sequence");
            accepted_at[written] = $time;
            written++;
            write_data <= written;
            write_valid <= !stop_writing && ($urandom % 100 < write_chance);
        end else if (!write_valid)
            write_valid <= !stop_writing && ($urandom % 100 < write_chance);

        if (write_reset_cycles > 0) begin
            write_reset_cycles--;
            if (write_reset_cycles == 0) begin
                write_rst <= 1'b0;
                write_valid <= !stop_writing;
                first_cycle_writes++;
            end
        end
    end

    // read side
    always @(posedge read_clk) begin
        write_held_edges = write_side_held ? write_held_edges + 1 : 0;

        if (read_valid && read_ready) begin
            read_count++;
            check(!read_rst, "read accepted in read reset");
            check(write_held_edges < 3, "read accepted while the write side is blocked");
            if (read_data >= written || read_data < next_read) begin
                check(1'b0, $sformatf("word %0d invented, duplicated or reordered (next %0d, written %0d)",
                                      read_data, next_read, written));
            end else begin
                check(accepted_at[read_data] > last_write_clear, $sformatf("word %0d survived a reset", read_data));
                if (read_data != next_read)
                    check(accepted_at[read_data - 1] < last_write_clear,
                          $sformatf("words %0d to %0d lost without a reset", next_read, read_data - 1));
                lost += read_data - next_read;
                next_read = read_data + 1;
            end
        end

        read_ready <= ($urandom % 100 < read_chance);

        if (read_reset_cycles > 0) begin
            read_reset_cycles--;
            if (read_reset_cycles == 0) begin
                read_rst <= 1'b0;
                read_ready <= 1'b1;
            end
        end
    end

    // gray pointer steps, counted by hand because $countones of an
    // expression is unreliable in Icarus
    function automatic int ones(input logic [DEPTH_LOG2:0] value);
        ones = 0;
        for (int i = 0; i <= DEPTH_LOG2; i++)
            ones += value[i];
    endfunction

    logic [DEPTH_LOG2:0] write_gray_last = '0;
    logic [DEPTH_LOG2:0] read_gray_last  = '0;
    bit write_push_last, write_clear_last, read_fetch_last, read_clear_last;
    bit read_block_at_write_clear, write_block_at_read_clear;

    always @(posedge write_clk) begin
        if (write_push_last)
            check(ones(dut.write_pointer_gray ^ write_gray_last) == 1, $sformatf("write pointer step is not one bit %b %b", write_gray_last, dut.write_pointer_gray));
        else if (write_clear_last) begin
            check(dut.write_pointer_gray == 0, "write pointer not cleared");
            if (write_gray_last != 0)
                check(read_block_at_write_clear, "write pointer cleared while the read side runs");
        end else
            check(dut.write_pointer_gray == write_gray_last, "write pointer moved without a push");
        check(dut.write_pointer_gray == (dut.write_pointer ^ (dut.write_pointer >> 1)), "write pointer code");
        write_gray_last  = dut.write_pointer_gray;
        write_push_last  = write_valid && write_ready;
        write_clear_last = dut.write_clear;
        read_block_at_write_clear = dut.read_block;
    end

    always @(posedge read_clk) begin
        if (read_fetch_last)
            check(ones(dut.read_pointer_gray ^ read_gray_last) == 1, "read pointer step is not one bit");
        else if (read_clear_last) begin
            check(dut.read_pointer_gray == 0, "read pointer not cleared");
            if (read_gray_last != 0)
                check(write_block_at_read_clear, "read pointer cleared while the write side runs");
        end else
            check(dut.read_pointer_gray == read_gray_last, "read pointer moved without a fetch");
        read_gray_last  = dut.read_pointer_gray;
        read_fetch_last = dut.read_fetch;
        read_clear_last = dut.read_clear;
        write_block_at_read_clear = dut.write_block;
    end

    task automatic reset_write_side(input int unsigned cycles);
        @(posedge write_clk);
        #($urandom % (write_period - 200) + 100);
        write_rst = 1'b1;
        write_reset_cycles = cycles;
        write_resets++;
    endtask

    task automatic reset_read_side(input int unsigned cycles);
        @(posedge read_clk);
        #($urandom % (read_period - 200) + 100);
        read_rst = 1'b1;
        read_reset_cycles = cycles;
        read_resets++;
    endtask

    initial begin
        void'($value$plusargs("write_period=%d", write_period));
        void'($value$plusargs("read_period=%d", read_period));
        void'($value$plusargs("words=%d", word_target));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("write_chance=%d", write_chance));
        void'($value$plusargs("read_chance=%d", read_chance));
        void'($urandom(seed));

        write_reset_cycles = 4;
        read_reset_cycles  = 4;

        while (written < word_target) begin
            repeat ($urandom % 400 + 20) @(posedge write_clk);
            case ($urandom % 8)
                0, 1, 2: reset_write_side($urandom % 2 ? 1 : $urandom % 40 + 1);
                3, 4, 5: reset_read_side($urandom % 2 ? 1 : $urandom % 40 + 1);
                6: fork
                       reset_write_side($urandom % 20 + 1);
                       reset_read_side($urandom % 20 + 1);
                   join
                default: begin
                    write_chance = $urandom % 101;
                    read_chance  = $urandom % 101;
                end
            endcase
        end

        // a last run of words with no reset, then drain
        wait (write_reset_cycles == 0 && read_reset_cycles == 0);
        word_target = written + 200;
        write_chance = 100;
        read_chance = 100;
        wait (written >= word_target);
        stop_writing = 1'b1;
        repeat ((1 << DEPTH_LOG2) * 4 + 100) @(posedge read_clk);
        for (int unsigned word = next_read; word < written; word++)
            check(accepted_at[word] < last_write_clear, $sformatf("word %0d never arrived", word));
        check(next_read == written, "the last words did not all arrive");
        check(!read_valid, "words left over after the drain");
        check(write_resets > 10 && read_resets > 10, "too few resets");

        $display("%0d words written, %0d read, %0d lost across %0d write and %0d read resets",
                 written, read_count, lost, write_resets, read_resets);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "cdc_fifo test failed");
        $finish;
    end

    initial begin
        #1;
        #(64'd20 * word_target * (write_period + read_period));
        $display("time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "cdc_fifo test timed out");
    end

endmodule

`default_nettype wire
