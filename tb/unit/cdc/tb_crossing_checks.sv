`timescale 1ps/1ps
`default_nettype none

module tb_crossing_checks;

    logic core_clk = 1'b0;
    logic sdram_clk = 1'b0;
    logic rx_clk = 1'b0;

    initial begin
        #3;
        forever #5556 core_clk = !core_clk;
    end

    initial begin
        #1001;
        forever #4000 sdram_clk = !sdram_clk;
    end

    initial begin
        #517;
        forever #3333 rx_clk = !rx_clk;
    end

    bit traffic = 1'b0;

    // staging write FIFO, core to sdram
    logic        fifo_write_rst = 1'b1;
    logic        fifo_read_rst = 1'b1;
    wire         fifo_write_ready;
    logic [15:0] fifo_write_data = '0;
    wire         fifo_read_valid;
    wire  [15:0] fifo_read_data;

    cdc_fifo #(.WIDTH(16), .DEPTH_LOG2(4)) fifo (
        .write_clk   (core_clk),
        .write_rst   (fifo_write_rst),
        .write_valid (traffic),
        .write_ready (fifo_write_ready),
        .write_data  (fifo_write_data),
        .write_level (),
        .read_clk    (sdram_clk),
        .read_rst    (fifo_read_rst),
        .read_valid  (fifo_read_valid),
        .read_ready  (traffic),
        .read_data   (fifo_read_data),
        .read_level  ()
    );

    always @(posedge core_clk)
        if (traffic && fifo_write_ready)
            fifo_write_data <= fifo_write_data + 1'b1;

    // marker pulse, sdram to core
    logic       pulse_source_rst = 1'b1;
    logic       pulse_dest_rst = 1'b1;
    logic       pulse_send = 1'b0;
    logic [1:0] pulse_phase = '0;
    wire        pulse_received;
    int unsigned pulses_received = 0;

    cdc_pulse pulse (
        .source_clk   (sdram_clk),
        .source_rst   (pulse_source_rst),
        .source_pulse (pulse_send),
        .dest_clk     (core_clk),
        .dest_rst     (pulse_dest_rst),
        .dest_pulse   (pulse_received)
    );

    always @(posedge sdram_clk) begin
        pulse_phase <= pulse_phase == 2'd2 ? 2'd0 : pulse_phase + 1'b1;
        pulse_send <= traffic && pulse_phase == 2'd0;
    end

    always @(posedge core_clk)
        if (pulse_received)
            pulses_received++;

    // frame buffer, rx to core, with a framer that writes only after a clock with the full flag clear
    logic        frame_write_rst = 1'b1;
    logic        frame_read_rst = 1'b1;
    logic        frame_write = 1'b0;
    logic [70:0] frame_data = '0;
    wire         frame_full;
    wire         frame_valid;
    logic        frame_ready = 1'b0;
    wire  [70:0] frame_out;

    ing_frame_buffer frame (
        .write_clk  (rx_clk),
        .write_rst  (frame_write_rst),
        .write      (frame_write),
        .write_data (frame_data),
        .commit     (1'b1),
        .rollback   (1'b0),
        .write_full (frame_full),
        .read_clk   (core_clk),
        .read_rst   (frame_read_rst),
        .read_valid (frame_valid),
        .read_ready (frame_ready),
        .read_data  (frame_out)
    );

    always @(posedge rx_clk) begin
        frame_write <= traffic && !frame_write_rst && !frame_full;
        if (frame_write)
            frame_data <= frame_data + 1'b1;
    end

    int unsigned passed = 0;
    int unsigned failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition)
            passed++;
        else begin
            failed++;
            $display("FAIL at %0t ps: %s", $time, what);
        end
    endtask

    function automatic bit contains(input string text, input string part);
        for (int i = 0; i + part.len() <= text.len(); i++)
            if (text.substr(i, i + part.len() - 1) == part)
                return 1'b1;
        return 1'b0;
    endfunction

    int unsigned mark = 0;

    task automatic expect_quiet(input string phase);
        check(tb_pkg::failures.size() == mark,
              $sformatf("%s: %0d crossing check(s) fired", phase, tb_pkg::failures.size() - mark));
        mark = tb_pkg::failures.size();
    endtask

    // a plant must fire the other-side check of its own crossing, and nothing else
    task automatic expect_fired(input string phase, input string checker_path, input string text);
        int unsigned hits = 0;
        int unsigned others = 0;
        for (int i = mark; i < tb_pkg::failures.size(); i++)
            if (contains(tb_pkg::failures[i], checker_path) && contains(tb_pkg::failures[i], text))
                hits++;
            else
                others++;
        check(hits > 0, $sformatf("%s: the other-side check did not fire", phase));
        check(others == 0, $sformatf("%s: %0d other check(s) fired", phase, others));
        $display("%s: other-side check fired %0d times", phase, hits);
        mark = tb_pkg::failures.size();
    endtask

    // domain resets are asserted at any moment and released on their own clock
    task automatic fifo_read_reset(input int unsigned clocks);
        @(posedge sdram_clk);
        #1234;
        fifo_read_rst = 1'b1;
        repeat (clocks) @(posedge sdram_clk);
        fifo_read_rst <= 1'b0;
    endtask

    task automatic fifo_write_reset(input int unsigned clocks);
        @(posedge core_clk);
        #2345;
        fifo_write_rst = 1'b1;
        repeat (clocks) @(posedge core_clk);
        fifo_write_rst <= 1'b0;
    endtask

    task automatic pulse_source_reset(input int unsigned clocks);
        @(posedge sdram_clk);
        #1234;
        pulse_source_rst = 1'b1;
        repeat (clocks) @(posedge sdram_clk);
        pulse_source_rst <= 1'b0;
    endtask

    // as the ingress core sequences an rx reset: the read side is blocked at
    // once, the rx side a clock later, and the block is released a few core
    // clocks after the rx side has left reset
    task automatic frame_reset(input int unsigned clocks);
        @(posedge core_clk);
        #100;
        frame_read_rst = 1'b1;
        @(posedge core_clk);
        #100;
        frame_write_rst = 1'b1;
        repeat (clocks) @(posedge core_clk);
        repeat (2) @(posedge rx_clk);
        frame_write_rst <= 1'b0;
        repeat (4) @(posedge core_clk);
        frame_read_rst <= 1'b0;
    endtask

    task automatic run(input int unsigned clocks);
        repeat (clocks) @(posedge core_clk);
    endtask

    int unsigned count_before;
    bit          flipped;

    initial begin
        // start-up
        repeat (20) @(posedge core_clk);
        fifo_write_rst <= 1'b0;
        pulse_dest_rst <= 1'b0;
        @(posedge sdram_clk);
        fifo_read_rst <= 1'b0;
        pulse_source_rst <= 1'b0;
        @(posedge rx_clk);
        frame_write_rst <= 1'b0;
        repeat (4) @(posedge core_clk);
        frame_read_rst <= 1'b0;
        traffic = 1'b1;
        frame_ready = 1'b1;
        run(300);
        check(fifo.reset_check.read_accepts > 100, "FIFO: no traffic after start-up");
        check(frame.reset_check.read_accepts > 100, "frame buffer: no traffic after start-up");
        check(pulses_received > 50, "pulse: no traffic after start-up");
        expect_quiet("start-up");

        // the real modules refuse every transfer while the far side is held
        fork
            fifo_read_reset(200);
            begin
                wait (fifo.reset_check.read_held >= 100);
                check(fifo_read_rst, "FIFO read-side reset ended early");
            end
        join
        count_before = fifo.reset_check.read_accepts;
        run(100);
        check(fifo.reset_check.read_accepts > count_before, "FIFO: no traffic after the read-side reset");
        expect_quiet("clean FIFO read-side reset");

        fork
            fifo_write_reset(200);
            begin
                wait (fifo.reset_check.write_held >= 100);
                check(fifo_write_rst, "FIFO write-side reset ended early");
            end
        join
        count_before = fifo.reset_check.read_accepts;
        run(100);
        check(fifo.reset_check.read_accepts > count_before, "FIFO: no traffic after the write-side reset");
        expect_quiet("clean FIFO write-side reset");

        fork
            pulse_source_reset(200);
            begin
                wait (pulse.reset_check.source_held >= 100);
                check(pulse_source_rst, "pulse source reset ended early");
            end
        join
        count_before = pulses_received;
        run(100);
        check(pulses_received > count_before, "pulse: no traffic after the source reset");
        expect_quiet("clean pulse source reset");

        // the frame buffer's read side alone: the write side reads as full
        @(posedge core_clk);
        #100;
        frame_read_rst = 1'b1;
        wait (frame.reset_check.read_held >= 100);
        @(posedge core_clk);
        frame_read_rst <= 1'b0;
        count_before = frame.reset_check.read_accepts;
        run(100);
        check(frame.reset_check.read_accepts > count_before, "frame buffer: no traffic after the read-side reset");
        expect_quiet("clean frame buffer read-side reset");

        frame_reset(30);
        count_before = frame.reset_check.read_accepts;
        run(100);
        check(frame.reset_check.read_accepts > count_before, "frame buffer: no traffic after the rx reset");
        expect_quiet("clean frame buffer rx reset");

        // a FIFO whose write_ready ignores the read side's reset
        fork
            fifo_read_reset(100);
            begin
                repeat (20) @(posedge core_clk);
                force fifo.write_ready = 1'b1;
                repeat (10) @(posedge core_clk);
                release fifo.write_ready;
            end
        join
        run(100);
        expect_fired("plant fifo_write_far_reset", "fifo.reset_check", "clocks into a read-side reset");

        // a FIFO that offers a word while its write side is held
        fork
            fifo_write_reset(100);
            begin
                repeat (20) @(posedge sdram_clk);
                force fifo.read_valid = 1'b1;
                repeat (10) @(posedge sdram_clk);
                release fifo.read_valid;
            end
        join
        run(100);
        expect_fired("plant fifo_read_far_reset", "fifo.reset_check", "clocks into a write-side reset");

        // a pulse crossing whose toggle moves in a source reset
        fork
            pulse_source_reset(100);
            begin
                repeat (20) @(posedge core_clk);
                flipped = !pulse.source_toggle;
                force pulse.source_toggle = flipped;
            end
        join
        run(20);
        release pulse.source_toggle;
        run(100);
        expect_fired("plant pulse_far_reset", "pulse.reset_check", "clocks into a source reset");

        // a frame buffer whose write side does not see the read side's reset
        @(posedge core_clk);
        #100;
        frame_read_rst = 1'b1;
        repeat (20) @(posedge rx_clk);
        force frame.read_blocked = 1'b0;
        repeat (10) @(posedge rx_clk);
        release frame.read_blocked;
        frame_reset(30);
        run(100);
        expect_fired("plant frame_write_far_reset", "frame.reset_check", "clocks into a read-side reset");

        // an rx reset without the read side's block, with words waiting
        frame_ready = 1'b0;
        run(50);
        @(posedge rx_clk);
        #100;
        frame_write_rst = 1'b1;
        frame_ready = 1'b1;
        run(100);
        frame_reset(30);
        run(100);
        expect_fired("plant frame_read_far_reset", "frame.reset_check", "clocks into a write-side reset");

        // every crossing works again after a reset of both sides
        fork
            fifo_read_reset(10);
            fifo_write_reset(10);
            frame_reset(30);
            begin
                @(posedge core_clk);
                pulse_dest_rst = 1'b1;
                pulse_source_reset(10);
                pulse_dest_rst <= 1'b0;
            end
        join
        count_before = fifo.reset_check.read_accepts + frame.reset_check.read_accepts + pulses_received;
        run(300);
        check(fifo.reset_check.read_accepts + frame.reset_check.read_accepts + pulses_received > count_before + 300,
              "no traffic after the final reset");
        expect_quiet("final reset");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "crossing check self-test failed");
        $finish;
    end

    initial begin
        #(64'd1_000_000_000);
        $display("time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "crossing check self-test timed out");
    end

endmodule

`default_nettype wire
