`timescale 1ps/1ps
`default_nettype none

module tb_sdr_stage;

    int unsigned core_period    = 11112;
    int unsigned sdram_period   = 8000;
    int unsigned capture_phase  = 1450;   // capture edge after the sdram_clk edge
    int unsigned clock_delay    = 4000;   // FPGA clock output and board, assumed
    int unsigned command_delay  = 3500;   // FPGA output and board, assumed
    int unsigned dq_out_delay   = 4500;
    int unsigned dq_in_delay    = 1500;
    int unsigned seed           = 1;
    int unsigned big_length     = 65531;
    bit          quick          = 0;
    bit          control_reset  = 0;

    logic core_clk = 1'b0;
    logic sdram_clk = 1'b0;
    logic capture_clk = 1'b0;
    logic core_rst = 1'b1;
    logic sdram_rst = 1'b1;

    // a CONTROL reset of the SDRAM domain as the clock and reset module makes
    // it: a request of one core clock sets three flops on sdram_clk, which
    // release three sdram clocks after the request ends
    logic       sdram_request = 1'b0;
    logic [2:0] sdram_sync = 3'b000;

    always @(posedge sdram_clk or posedge sdram_request)
        if (sdram_request)
            sdram_sync <= 3'b111;
        else
            sdram_sync <= {sdram_sync[1:0], 1'b0};

    wire stage_sdram_rst = sdram_rst || sdram_sync[2];
    wire stage_sdram_set = sdram_rst || sdram_request;
    wire stage_sdram_early = sdram_rst || sdram_sync[1];

    logic        write_valid = 1'b0;
    wire         write_ready;
    logic [63:0] write_data = '0;
    logic [1:0]  write_slot = '0;
    logic        write_first = 1'b0;
    logic        write_last = 1'b0;
    wire         write_idle;
    logic        read_start = 1'b0;
    logic [1:0]  read_slot = '0;
    logic [25:0] read_length = '0;
    wire         read_valid;
    logic        read_ready = 1'b0;
    wire [63:0]  read_data;
    wire         read_last;

    wire [3:0]   pin_clk, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n, pin_oe;
    wire [1:0]   pin_ba [0:3];
    wire [12:0]  pin_a [0:3];
    wire [31:0]  pin_dq_out [0:3];
    wire [31:0]  pin_dq_in [0:3];

    sdr_stage dut (
        .core_clk (core_clk), .core_rst (core_rst),
        .sdram_clk (sdram_clk), .sdram_rst (stage_sdram_rst), .sdram_capture_clk (capture_clk),
        // the channels' reset copies leave reset one sdram clock after sdram_rst here, the
        // controllers and fifo sides two, and with the last stage after a CONTROL request
        .sdram_rst_set (stage_sdram_set), .sdram_rst_early (stage_sdram_early),
        .write_valid (write_valid), .write_ready (write_ready), .write_data (write_data),
        .write_slot (write_slot), .write_first (write_first), .write_last (write_last), .write_idle (write_idle),
        .read_start (read_start), .read_slot (read_slot), .read_length (read_length),
        .read_valid (read_valid), .read_ready (read_ready), .read_data (read_data), .read_last (read_last),
        .sdram0_clk (pin_clk[0]), .sdram0_cs_n (pin_cs_n[0]), .sdram0_ras_n (pin_ras_n[0]),
        .sdram0_cas_n (pin_cas_n[0]), .sdram0_we_n (pin_we_n[0]), .sdram0_ba (pin_ba[0]), .sdram0_a (pin_a[0]),
        .sdram0_dq_out (pin_dq_out[0]), .sdram0_dq_oe (pin_oe[0]), .sdram0_dq_in (pin_dq_in[0]),
        .sdram1_clk (pin_clk[1]), .sdram1_cs_n (pin_cs_n[1]), .sdram1_ras_n (pin_ras_n[1]),
        .sdram1_cas_n (pin_cas_n[1]), .sdram1_we_n (pin_we_n[1]), .sdram1_ba (pin_ba[1]), .sdram1_a (pin_a[1]),
        .sdram1_dq_out (pin_dq_out[1]), .sdram1_dq_oe (pin_oe[1]), .sdram1_dq_in (pin_dq_in[1]),
        .sdram2_clk (pin_clk[2]), .sdram2_cs_n (pin_cs_n[2]), .sdram2_ras_n (pin_ras_n[2]),
        .sdram2_cas_n (pin_cas_n[2]), .sdram2_we_n (pin_we_n[2]), .sdram2_ba (pin_ba[2]), .sdram2_a (pin_a[2]),
        .sdram2_dq_out (pin_dq_out[2]), .sdram2_dq_oe (pin_oe[2]), .sdram2_dq_in (pin_dq_in[2]),
        .sdram3_clk (pin_clk[3]), .sdram3_cs_n (pin_cs_n[3]), .sdram3_ras_n (pin_ras_n[3]),
        .sdram3_cas_n (pin_cas_n[3]), .sdram3_we_n (pin_we_n[3]), .sdram3_ba (pin_ba[3]), .sdram3_a (pin_a[3]),
        .sdram3_dq_out (pin_dq_out[3]), .sdram3_dq_oe (pin_oe[3]), .sdram3_dq_in (pin_dq_in[3])
    );

    // board: transport delays on every path
    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : board
            logic        device_clk = 1'b0;
            logic [3:0]  device_command = 4'hf;
            logic [1:0]  device_ba = '0;
            logic [12:0] device_a = '0;
            logic [31:0] device_dq_out = '0;
            logic        device_oe = 1'b0;
            logic [31:0] returned = '0;
            wire  [31:0] dq;

            always @(pin_clk[n]) device_clk <= #(clock_delay) pin_clk[n];
            always @(pin_cs_n[n], pin_ras_n[n], pin_cas_n[n], pin_we_n[n], pin_ba[n], pin_a[n]) begin
                device_command <= #(command_delay) {pin_cs_n[n], pin_ras_n[n], pin_cas_n[n], pin_we_n[n]};
                device_ba <= #(command_delay) pin_ba[n];
                device_a <= #(command_delay) pin_a[n];
            end
            always @(pin_dq_out[n], pin_oe[n]) begin
                device_dq_out <= #(dq_out_delay) pin_dq_out[n];
                device_oe <= #(dq_out_delay) pin_oe[n];
            end
            assign dq = device_oe ? device_dq_out : 32'bz;
            always @(dq) returned <= #(dq_in_delay) dq;
            assign pin_dq_in[n] = returned;

            sdram_model #(.INDEX(n)) device (
                .clk (device_clk), .cs_n (device_command[3]), .ras_n (device_command[2]),
                .cas_n (device_command[1]), .we_n (device_command[0]),
                .ba (device_ba), .a (device_a), .dq (dq)
            );
        end
    endgenerate

    `include "checks.svh"

    initial forever #(core_period / 2) core_clk = !core_clk;
    initial begin
        #1003;
        forever #(sdram_period / 2) sdram_clk = !sdram_clk;
    end
    always @(sdram_clk) capture_clk <= #(capture_phase) sdram_clk;

    // batch contents, computed from slot, batch number and word index
    function automatic logic [63:0] pattern(input int unsigned batch, input int unsigned word);
        logic [31:0] low, high;
        low  = (word * 32'h9E3779B1) ^ (batch * 32'h85EBCA77) ^ 32'h0F1E2D3C;
        high = {batch[7:0], word[23:0]} ^ (low << 7);
        pattern = {high, low};
    endfunction

    function automatic int unsigned words_of(input int unsigned length);
        words_of = length == 0 ? 1 : (length + 7) / 8;
    endfunction

    // no transfer in reset
    always @(negedge core_clk) begin
        if (core_rst) begin
            check(!(write_valid && write_ready), "write accepted in core reset");
            check(!read_valid, "read valid in core reset");
        end
    end

    bit          writing = 0;
    bit          reading = 0;
    wire         counting = writing && reading;
    int unsigned write_chance = 100;
    int unsigned read_chance  = 100;
    time         write_began, write_ended, read_began, read_ended;

    // handshakes are sampled at the falling edge, away from the updates of
    // both sides
    task automatic write_batch(input int unsigned slot, input int unsigned batch, input int unsigned length);
        int unsigned words, word;
        bit fire;
        words = words_of(length);
        word = 0;
        @(posedge core_clk);
        writing = 1;
        while (word < words) begin
            write_valid <= ($urandom % 100) < write_chance;
            write_data  <= pattern(batch, word);
            write_slot  <= slot;
            write_first <= word == 0;
            write_last  <= word == words - 1;
            @(negedge core_clk);
            fire = write_valid && write_ready;
            @(posedge core_clk);
            if (fire) begin
                if (word == 0)
                    write_began = $time;
                word++;
            end
        end
        write_valid <= 1'b0;
        write_ended = $time;
        writing = 0;
    endtask

    task automatic wait_idle(input string what);
        int unsigned cycles;
        cycles = 0;
        @(posedge core_clk);
        @(posedge core_clk);
        while (!write_idle && cycles < 200000) begin
            @(posedge core_clk);
            cycles++;
        end
        check(write_idle, {what, ": write_idle never rose"});
    endtask

    task automatic read_batch(input int unsigned slot, input int unsigned batch, input int unsigned length);
        int unsigned words, word, cycles;
        bit fire, last;
        logic [63:0] data;
        words = words_of(length);
        word = 0;
        cycles = 0;
        @(posedge core_clk);
        read_start  <= 1'b1;
        read_slot   <= slot;
        read_length <= length;
        @(posedge core_clk);
        read_start <= 1'b0;
        read_ready <= ($urandom % 100) < read_chance;
        reading = 1;
        while (word < words && cycles < 2000000) begin
            @(negedge core_clk);
            fire = read_valid && read_ready;
            data = read_data;
            last = read_last;
            @(posedge core_clk);
            cycles++;
            if (fire) begin
                if (word == 0)
                    read_began = $time;
                check(data === pattern(batch, word) || length == 0,
                      $sformatf("batch %0d word %0d: %h, expected %h", batch, word, data, pattern(batch, word)));
                check(last == (word == words - 1), $sformatf("batch %0d word %0d: read_last %b", batch, word, last));
                word++;
            end
            read_ready <= ($urandom % 100) < read_chance;
        end
        read_ended = $time;
        reading = 0;
        check(word == words, $sformatf("batch %0d: %0d of %0d words read", batch, word, words));
        read_ready <= 1'b1;
        repeat (40) begin
            @(negedge core_clk);
            check(!read_valid, $sformatf("batch %0d: word beyond the batch", batch));
        end
        read_ready <= 1'b0;
    endtask

    // command counts at the pins, for the bus efficiency
    int unsigned bursts_at_pins [0:3];
    int unsigned cycles_counted = 0;
    initial for (int c = 0; c < 4; c++) bursts_at_pins[c] = 0;
    always @(posedge sdram_clk)
        if (counting) begin
            cycles_counted++;
            for (int c = 0; c < 4; c++)
                if ({pin_cs_n[c], pin_ras_n[c], pin_cas_n[c]} == 3'b010)
                    bursts_at_pins[c]++;
        end

    // clocks on which a staging write FIFO refused an entry, and the highest fill that the
    // core side saw, while both streams ran
    int unsigned push_stalls = 0;
    int unsigned fill_peak = 0;
    generate
        for (n = 0; n < 4; n = n + 1) begin : fill_watch
            always @(posedge core_clk)
                if (counting) begin
                    if (dut.channel[n].push_valid && !dut.channel[n].push_ready)
                        push_stalls++;
                    if (dut.channel[n].write_fifo.write_level > fill_peak)
                        fill_peak = dut.channel[n].write_fifo.write_level;
                end
        end
    endgenerate

    // streams cut by a core reset stop at the reset, and the words moved
    // until then are counted
    int unsigned written_words = 0;
    int unsigned read_words = 0;

    task automatic write_until_reset(input int unsigned slot, input int unsigned batch, input int unsigned length);
        int unsigned words;
        bit fire;
        words = words_of(length);
        written_words = 0;
        @(posedge core_clk);
        while (written_words < words && !core_rst) begin
            write_valid <= 1'b1;
            write_data  <= pattern(batch, written_words);
            write_slot  <= slot;
            write_first <= written_words == 0;
            write_last  <= written_words == words - 1;
            @(negedge core_clk);
            fire = write_valid && write_ready;
            @(posedge core_clk);
            if (fire)
                written_words++;
        end
        write_valid <= 1'b0;
    endtask

    task automatic read_until_reset(input int unsigned slot, input int unsigned batch, input int unsigned length);
        int unsigned words;
        bit fire;
        logic [63:0] data;
        words = words_of(length);
        read_words = 0;
        @(posedge core_clk);
        read_start  <= 1'b1;
        read_slot   <= slot;
        read_length <= length;
        @(posedge core_clk);
        read_start <= 1'b0;
        read_ready <= 1'b1;
        while (read_words < words && !core_rst) begin
            @(negedge core_clk);
            fire = read_valid && read_ready;
            data = read_data;
            @(posedge core_clk);
            if (fire) begin
                check(data === pattern(batch, read_words),
                      $sformatf("batch %0d word %0d before the reset: %h", batch, read_words, data));
                read_words++;
            end
        end
        read_ready <= 1'b0;
    endtask

    task automatic core_reset(input int unsigned cycles);
        @(posedge core_clk);
        #2345;
        core_rst = 1'b1;
        repeat (cycles) @(posedge core_clk);
    endtask

    // starts a read in the first cycle after the reset ends
    task automatic read_after_reset(input int unsigned slot, input int unsigned batch, input int unsigned length);
        int unsigned words, word, cycles;
        bit fire, last;
        logic [63:0] data;
        words = words_of(length);
        word = 0;
        cycles = 0;
        core_rst    <= 1'b0;
        read_start  <= 1'b1;
        read_slot   <= slot;
        read_length <= length;
        @(posedge core_clk);
        read_start <= 1'b0;
        read_ready <= 1'b1;
        while (word < words && cycles < 2000000) begin
            @(negedge core_clk);
            fire = read_valid && read_ready;
            data = read_data;
            last = read_last;
            @(posedge core_clk);
            cycles++;
            if (fire) begin
                check(data === pattern(batch, word),
                      $sformatf("batch %0d word %0d after the reset: %h, expected %h", batch, word, data, pattern(batch, word)));
                check(last == (word == words - 1), $sformatf("batch %0d word %0d: read_last %b", batch, word, last));
                word++;
            end
        end
        check(word == words, $sformatf("batch %0d: %0d of %0d words read after the reset", batch, word, words));
        read_ready <= 1'b0;
    endtask

    // writes a batch from the first cycle after the reset ends
    task automatic write_after_reset(input int unsigned slot, input int unsigned batch, input int unsigned length);
        int unsigned words, word;
        bit fire;
        words = words_of(length);
        word = 0;
        core_rst <= 1'b0;
        while (word < words) begin
            write_valid <= 1'b1;
            write_data  <= pattern(batch, word);
            write_slot  <= slot;
            write_first <= word == 0;
            write_last  <= word == words - 1;
            @(negedge core_clk);
            fire = write_valid && write_ready;
            @(posedge core_clk);
            if (fire)
                word++;
        end
        write_valid <= 1'b0;
    endtask

    time last_sdram_edge = 0;
    always @(posedge sdram_clk)
        last_sdram_edge = $time;

    // The staging FIFOs fill before the first initialization, and the writer
    // stalls on channel 0 with both entries of its writer-side skid full. A
    // CONTROL reset that the core side sees for two clocks is too short for
    // that skid to drain into the cleared skid beside the FIFO, so only its
    // own clear drops the entries. Batch 71 then starts in the first core
    // clock after the reset and must read back whole.
    task automatic control_reset_run();
        int unsigned words, word, stalled, in_reset_clocks;
        bit fire;

        // batch 70 until the writer stalls
        word = 0;
        stalled = 0;
        while (stalled < 32) begin
            write_valid <= 1'b1;
            write_data  <= pattern(70, word);
            write_slot  <= 0;
            write_first <= word == 0;
            write_last  <= 1'b0;
            @(negedge core_clk);
            fire = write_valid && write_ready;
            @(posedge core_clk);
            if (fire) begin
                word++;
                stalled = 0;
            end else
                stalled++;
        end
        write_valid <= 1'b0;
        $display("control reset: batch 70 stalled after %0d words", word);

        check(dut.writer_side[0].stage_skid.head_valid && dut.writer_side[0].stage_skid.tail_valid,
              "channel 0's writer-side skid holds less than two entries before the reset");

        // the third sdram edge after the request falls must come before the third core edge after it rises
        while ($time - last_sdram_edge >= 4000)
            @(posedge core_clk);
        #100;
        sdram_request = 1'b1;
        @(posedge core_clk);
        #100;
        sdram_request = 1'b0;

        wait (dut.sdram_in_reset);
        in_reset_clocks = 0;
        while (dut.sdram_in_reset) begin
            @(posedge core_clk);
            #1;
            in_reset_clocks++;
        end
        check(in_reset_clocks == 2, $sformatf("the core side saw the SDRAM reset for %0d clocks, not 2", in_reset_clocks));
        $display("control reset: sdram_rst seen for %0d core clocks", in_reset_clocks);

        // batch 71 from the first clock after the reset
        words = words_of(20000);
        word = 0;
        while (word < words) begin
            write_valid <= 1'b1;
            write_data  <= pattern(71, word);
            write_slot  <= 1;
            write_first <= word == 0;
            write_last  <= word == words - 1;
            @(negedge core_clk);
            fire = write_valid && write_ready;
            @(posedge core_clk);
            if (fire)
                word++;
        end
        write_valid <= 1'b0;
        wait_idle("batch 71");
        read_batch(1, 71, 20000);
    endtask

    int unsigned model_errors;
    int unsigned short_lengths [13] = '{0, 1, 7, 8, 9, 31, 32, 33, 95, 127, 128, 129, 200};


    task automatic concurrent(input int unsigned read_slot_, input int unsigned read_batch_, input int unsigned write_slot_,
                              input int unsigned write_batch_, input int unsigned length);
        real write_rate, read_rate, efficiency;
        for (int c = 0; c < 4; c++) bursts_at_pins[c] = 0;
        cycles_counted = 0;
        push_stalls = 0;
        fill_peak = 0;
        fork
            write_batch(write_slot_, write_batch_, length);
            read_batch(read_slot_, read_batch_, length);
        join
        write_rate = 64.0 * words_of(length) / (write_ended - write_began) * 1000.0;
        read_rate  = 64.0 * words_of(length) / (read_ended - read_began) * 1000.0;
        efficiency = 0;
        for (int c = 0; c < 4; c++)
            efficiency += 8.0 * bursts_at_pins[c];
        efficiency = efficiency / (4.0 * cycles_counted);
        $display("concurrent: writes %0.2f Gb/s, reads %0.2f Gb/s, data on the SDRAM pins %0.1f%% of the %0d cycles with both running",
                 write_rate, read_rate, efficiency * 100.0, cycles_counted);
        $display("concurrent: staging write FIFOs filled to %0d entries at most, %0d clocks with an entry refused",
                 fill_peak, push_stalls);
        // at the port rate a staging write FIFO never fills
        if (core_period == 11112) begin
            check(write_rate >= 4.6, "write rate under 4.6 Gb/s");
            check(read_rate >= 4.6, "read rate under 4.6 Gb/s");
            check(push_stalls == 0, $sformatf("a staging write FIFO refused an entry on %0d clocks", push_stalls));
        end
        wait_idle("concurrent");
    endtask

    initial begin
        void'($value$plusargs("core_period=%d", core_period));
        void'($value$plusargs("capture_phase=%d", capture_phase));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("length=%d", big_length));
        quick = $test$plusargs("quick");
        control_reset = $test$plusargs("control_reset");
        void'($urandom(seed));

        repeat (10) @(posedge sdram_clk);
        sdram_rst <= 1'b0;
        @(posedge core_clk);
        core_rst <= 1'b0;

        if (control_reset)
            control_reset_run();
        else begin
            // the controllers wait 200 us before the first command
            write_batch(0, 1, big_length);
            wait_idle("batch 1");
            check(board[0].device.initialized && board[3].device.initialized, "initialization");

            concurrent(0, 1, 1, 2, big_length);
            read_batch(1, 2, big_length);

            // short and odd lengths, with stalls on both sides
            write_chance = 60;
            read_chance = 70;
            for (int i = 0; i < 13; i++) begin
                write_batch(2 + i % 2, 10 + i, short_lengths[i]);
                wait_idle("short batch");
                read_batch(2 + i % 2, 10 + i, short_lengths[i]);
            end

            if (!quick) begin
                // a reset of the SDRAM side in mid-traffic, then a clean batch
                write_chance = 100;
                read_chance = 100;
                fork
                    write_batch(3, 30, 20000);
                    begin
                        repeat (300) @(posedge sdram_clk);
                        #1234;
                        sdram_rst = 1'b1;
                        repeat (5) @(posedge sdram_clk);
                        sdram_rst <= 1'b0;
                    end
                join
                wait_idle("after sdram reset");
                write_batch(2, 31, 4000);
                wait_idle("batch 31");
                read_batch(2, 31, 4000);

                // a reset of the SDRAM side during a read, then a read in the first cycle after it
                fork
                    begin
                        @(posedge core_clk);
                        read_start <= 1'b1;
                        read_slot <= 2;
                        read_length <= 4000;
                        @(posedge core_clk);
                        read_start <= 1'b0;
                        read_ready <= 1'b1;
                    end
                    begin
                        repeat (100) @(posedge sdram_clk);
                        #777;
                        sdram_rst = 1'b1;
                        repeat (3) @(posedge sdram_clk);
                        sdram_rst <= 1'b0;
                    end
                join
                repeat (200) @(posedge core_clk);
                write_batch(1, 32, 3000);
                wait_idle("batch 32");
                read_batch(1, 32, 3000);

                // a reset of the core side in mid-traffic with both streams running
                fork
                    write_batch(0, 40, 20000);
                    begin
                        @(posedge core_clk);
                        read_start <= 1'b1;
                        read_slot <= 1;
                        read_length <= 3000;
                        @(posedge core_clk);
                        read_start <= 1'b0;
                        read_ready <= 1'b1;
                    end
                    begin
                        repeat (200) @(posedge core_clk);
                        #2345;
                        core_rst = 1'b1;
                        @(posedge core_clk);
                        core_rst <= 1'b0;
                        // access in the first cycle after the reset
                        write_valid <= 1'b1;
                    end
                join
                // the stream cut by the reset is closed by a new batch
                write_batch(0, 41, 5000);
                wait_idle("batch 41");
                read_batch(0, 41, 5000);
                read_batch(1, 32, 3000);

                // a core reset during a read of slot 0 and a write of slot 1,
                // then a new batch in slot 0 from the first cycle after it; the
                // cut read still has bursts queued where the new batch lands
                write_batch(3, 60, 4000);
                wait_idle("batch 60");
                write_batch(0, 61, 24000);
                wait_idle("batch 61");
                fork
                    read_until_reset(0, 61, 24000);
                    write_until_reset(1, 62, 24000);
                    begin
                        wait (read_words >= 600);
                        core_reset(20);
                        write_after_reset(0, 63, 24000);
                    end
                join
                check(read_words < 3000 && written_words < 3000, "the reset came after a stream ended");
                wait_idle("batch 63");
                read_batch(0, 63, 24000);

                // a core reset during a write of slot 2, then a read of slot 3
                // in the first cycle after it
                fork
                    write_until_reset(2, 64, 24000);
                    begin
                        wait (written_words >= 1000);
                        core_reset(3);
                        read_after_reset(3, 60, 4000);
                    end
                join
                write_batch(2, 65, 8000);
                wait_idle("batch 65");
                read_batch(2, 65, 8000);
                read_batch(0, 63, 24000);

                // a read started again while the last one has words queued at
                // the reader, none of which may reach the new read
                @(posedge core_clk);
                read_start  <= 1'b1;
                read_slot   <= 0;
                read_length <= 24000;
                @(posedge core_clk);
                read_start <= 1'b0;
                read_ready <= 1'b0;
                repeat (400) @(posedge core_clk);
                read_batch(3, 60, 4000);
            end
        end

        repeat (100) @(posedge sdram_clk);
        model_errors = board[0].device.errors + board[1].device.errors + board[2].device.errors + board[3].device.errors;
        check(model_errors == 0, $sformatf("%0d SDRAM model errors", model_errors));
        for (int c = 0; c < 4; c++)
            $display("sdram%0d: %0d activates, %0d reads, %0d writes, %0d refreshes", c,
                     c == 0 ? board[0].device.activates : c == 1 ? board[1].device.activates : c == 2 ? board[2].device.activates : board[3].device.activates,
                     c == 0 ? board[0].device.reads : c == 1 ? board[1].device.reads : c == 2 ? board[2].device.reads : board[3].device.reads,
                     c == 0 ? board[0].device.writes : c == 1 ? board[1].device.writes : c == 2 ? board[2].device.writes : board[3].device.writes,
                     c == 0 ? board[0].device.refreshes : c == 1 ? board[1].device.refreshes : c == 2 ? board[2].device.refreshes : board[3].device.refreshes);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "sdr_stage test failed");
        $finish;
    end

    initial begin
        #(64'd40_000_000_000);
        $display("time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "sdr_stage test timed out");
    end

endmodule

`default_nettype wire
