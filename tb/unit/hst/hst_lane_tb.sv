`timescale 1ns / 1ps
`default_nettype none

module hst_lane_tb;

    localparam OFFSET_LATENCY = 4;
    localparam SCAN_LATENCY = 3;
    localparam DRAIN = 3;

    localparam NOBODY = 0;
    localparam COUNTER = 1;
    localparam OFFSETTER = 2;
    localparam SCANNER = 3;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg        rst;
    reg        count_valid;
    reg [1:0]  count_bank;
    reg [8:0]  count_partition;
    reg [12:0] count_length;
    reg        offset_valid;
    reg [1:0]  offset_bank;
    reg [8:0]  offset_partition;
    reg [12:0] offset_length;
    reg        scan_read;
    reg [1:0]  scan_read_bank;
    reg [8:0]  scan_read_partition;
    reg        scan_write;
    reg [1:0]  scan_write_bank;
    reg [8:0]  scan_write_partition;
    reg [51:0] scan_write_data;

    wire        offset_done;
    wire [25:0] offset_value;
    wire        offset_overflow;
    wire [51:0] scan_read_data;

    hst_lane dut (
        .clk(clk),
        .rst(rst),
        .count_valid(count_valid),
        .count_bank(count_bank),
        .count_partition(count_partition),
        .count_length(count_length),
        .offset_valid(offset_valid),
        .offset_bank(offset_bank),
        .offset_partition(offset_partition),
        .offset_length(offset_length),
        .offset_done(offset_done),
        .offset_value(offset_value),
        .offset_overflow(offset_overflow),
        .scan_read(scan_read),
        .scan_read_bank(scan_read_bank),
        .scan_read_partition(scan_read_partition),
        .scan_read_data(scan_read_data),
        .scan_write(scan_write),
        .scan_write_bank(scan_write_bank),
        .scan_write_partition(scan_write_partition),
        .scan_write_data(scan_write_data)
    );

    // shadow model
    reg [51:0] shadow [0:2047];
    reg        known [0:2047];

    reg        expect_done [0:OFFSET_LATENCY-1];
    reg        expect_known [0:OFFSET_LATENCY-1];
    reg [25:0] expect_value [0:OFFSET_LATENCY-1];
    reg        expect_overflow [0:OFFSET_LATENCY-1];

    reg        expect_scan [0:SCAN_LATENCY-1];
    reg        expect_scan_known [0:SCAN_LATENCY-1];
    reg [51:0] expect_scan_data [0:SCAN_LATENCY-1];

    // entries touched on the last clocks, lost if a reset cuts them off
    reg        recent_valid [0:7];
    reg [10:0] recent_entry [0:7];

    integer passed = 0;
    integer failed = 0;
    integer cycle = 0;
    integer checked_offsets = 0;
    integer checked_scans = 0;
    integer overflows = 0;
    integer forwards = 0;
    string  test_name = "reset";

    // bank ownership, so every test keeps one user per bank and DRAIN idle clocks
    integer owner [0:3];
    integer last_use [0:3];

    function automatic [51:0] counted(input [51:0] entry, input [12:0] length);
        counted = {entry[51:49], entry[48:23] + {13'd0, length}, entry[22:0] + 23'd1};
    endfunction

    function automatic bit fits(input [51:0] entry, input [12:0] length);
        fits = ({1'b0, entry[25:0]} + {14'd0, length}) <= {1'b0, entry[51:26]};
    endfunction

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            if (failed <= 20)
                $display("FAIL %s cycle %0d: %s", test_name, cycle, what);
        end
    endtask

    task automatic use_bank(input integer bank, input integer user);
        if (owner[bank] != user) begin
            if (cycle <= last_use[bank] + DRAIN)
                $fatal(1, "testbench broke the drain rule on bank %0d at cycle %0d", bank, cycle);
            owner[bank] = user;
        end
        last_use[bank] = cycle;
    endtask

    // sample the inputs exactly as the lane does
    task automatic model_edge;
        integer index;
        integer entry;
        begin
            for (index = OFFSET_LATENCY - 1; index > 0; index = index - 1) begin
                expect_done[index] = expect_done[index - 1];
                expect_known[index] = expect_known[index - 1];
                expect_value[index] = expect_value[index - 1];
                expect_overflow[index] = expect_overflow[index - 1];
            end
            for (index = SCAN_LATENCY - 1; index > 0; index = index - 1) begin
                expect_scan[index] = expect_scan[index - 1];
                expect_scan_known[index] = expect_scan_known[index - 1];
                expect_scan_data[index] = expect_scan_data[index - 1];
            end
            for (index = 7; index > 1; index = index - 1) begin
                recent_valid[index] = recent_valid[index - 2];
                recent_entry[index] = recent_entry[index - 2];
            end
            expect_done[0] = 1'b0;
            expect_scan[0] = 1'b0;
            recent_valid[0] = 1'b0;
            recent_valid[1] = 1'b0;

            if (rst) begin
                for (index = 0; index < 8; index = index + 1)
                    if (recent_valid[index])
                        known[recent_entry[index]] = 1'b0;
                for (index = 0; index < OFFSET_LATENCY; index = index + 1)
                    expect_done[index] = 1'b0;
                for (index = 0; index < SCAN_LATENCY; index = index + 1)
                    expect_scan[index] = 1'b0;
                for (index = 0; index < 8; index = index + 1)
                    recent_valid[index] = 1'b0;
            end else begin
                if (count_valid) begin
                    entry = {count_bank, count_partition};
                    shadow[entry] = counted(shadow[entry], count_length);
                    recent_valid[0] = 1'b1;
                    recent_entry[0] = entry;
                end
                if (offset_valid) begin
                    entry = {offset_bank, offset_partition};
                    expect_done[0] = 1'b1;
                    expect_known[0] = known[entry];
                    expect_value[0] = shadow[entry][25:0];
                    expect_overflow[0] = !fits(shadow[entry], offset_length);
                    if (fits(shadow[entry], offset_length))
                        shadow[entry][25:0] = shadow[entry][25:0] + {13'd0, offset_length};
                    recent_valid[1] = 1'b1;
                    recent_entry[1] = entry;
                end
                if (scan_read) begin
                    entry = {scan_read_bank, scan_read_partition};
                    expect_scan[0] = 1'b1;
                    expect_scan_known[0] = known[entry];
                    expect_scan_data[0] = shadow[entry];
                end
                if (scan_write) begin
                    entry = {scan_write_bank, scan_write_partition};
                    shadow[entry] = scan_write_data;
                    known[entry] = 1'b1;
                end
            end
        end
    endtask

    task automatic check_outputs;
        begin
            check(offset_done === expect_done[OFFSET_LATENCY - 1], "offset_done");
            if (offset_done === 1'b1 && expect_done[OFFSET_LATENCY - 1] && expect_known[OFFSET_LATENCY - 1]) begin
                check(offset_value === expect_value[OFFSET_LATENCY - 1],
                      $sformatf("offset_value %0d, expected %0d", offset_value, expect_value[OFFSET_LATENCY - 1]));
                check(offset_overflow === expect_overflow[OFFSET_LATENCY - 1], "offset_overflow");
                checked_offsets = checked_offsets + 1;
                if (expect_overflow[OFFSET_LATENCY - 1])
                    overflows = overflows + 1;
            end
            if (expect_scan[SCAN_LATENCY - 1] && expect_scan_known[SCAN_LATENCY - 1]) begin
                check(scan_read_data === expect_scan_data[SCAN_LATENCY - 1],
                      $sformatf("scan_read_data %h, expected %h", scan_read_data, expect_scan_data[SCAN_LATENCY - 1]));
                checked_scans = checked_scans + 1;
            end
        end
    endtask

    task automatic idle_inputs;
        begin
            count_valid = 1'b0;
            offset_valid = 1'b0;
            scan_read = 1'b0;
            scan_write = 1'b0;
            count_bank = 2'bx;
            count_partition = 9'bx;
            count_length = 13'bx;
            offset_bank = 2'bx;
            offset_partition = 9'bx;
            offset_length = 13'bx;
            scan_read_bank = 2'bx;
            scan_read_partition = 9'bx;
            scan_write_bank = 2'bx;
            scan_write_partition = 9'bx;
            scan_write_data = 52'bx;
        end
    endtask

    // one clock: the inputs set before the call are taken at this edge
    task automatic step;
        begin
            @(posedge clk);
            model_edge();
            #1;
            check_outputs();
            cycle = cycle + 1;
            idle_inputs();
        end
    endtask

    task automatic idle(input integer clocks);
        integer index;
        for (index = 0; index < clocks; index = index + 1)
            step();
    endtask

    task automatic count(input integer bank, input integer partition, input integer length);
        begin
            use_bank(bank, COUNTER);
            count_valid = 1'b1;
            count_bank = bank;
            count_partition = partition;
            count_length = length;
        end
    endtask

    task automatic request(input integer bank, input integer partition, input integer length);
        begin
            use_bank(bank, OFFSETTER);
            offset_valid = 1'b1;
            offset_bank = bank;
            offset_partition = partition;
            offset_length = length;
        end
    endtask

    task automatic read_entry(input integer bank, input integer partition);
        begin
            use_bank(bank, SCANNER);
            scan_read = 1'b1;
            scan_read_bank = bank;
            scan_read_partition = partition;
        end
    endtask

    task automatic write_entry(input integer bank, input integer partition, input [25:0] start, input [25:0] limit);
        begin
            use_bank(bank, SCANNER);
            scan_write = 1'b1;
            scan_write_bank = bank;
            scan_write_partition = partition;
            scan_write_data = {limit, start};
        end
    endtask

    // wait out the pipelines and the drain, then read entries back through the scan port
    task automatic settle;
        idle(DRAIN + OFFSET_LATENCY);
    endtask

    task automatic read_back(input integer bank, input integer first, input integer last);
        integer partition;
        begin
            for (partition = first; partition <= last; partition = partition + 1) begin
                read_entry(bank, partition);
                step();
            end
            idle(SCAN_LATENCY);
        end
    endtask

    task automatic clear_bank(input integer bank);
        integer partition;
        begin
            for (partition = 0; partition < 512; partition = partition + 1) begin
                write_entry(bank, partition, 26'd0, 26'd0);
                step();
            end
        end
    endtask

    task automatic expect_entry(input integer bank, input integer partition, input [51:0] value);
        check(shadow[{bank[1:0], partition[8:0]}] === value,
              $sformatf("shadow entry %0d/%0d is %h, expected %h", bank, partition,
                        shadow[{bank[1:0], partition[8:0]}], value));
    endtask

    // random traffic under the ownership and drain rules
    task automatic random_traffic(input integer clocks, input integer partitions);
        integer index;
        integer bank;
        integer user;
        integer count_current;
        integer offset_current;
        integer scan_current;
        integer partition;
        integer start;
        begin
            count_current = -1;
            offset_current = -1;
            scan_current = -1;
            for (index = 0; index < clocks; index = index + 1) begin
                // hand-overs
                if ($urandom_range(0, 15) == 0) begin
                    user = $urandom_range(COUNTER, SCANNER);
                    bank = $urandom_range(0, 3);
                    if (bank != count_current && bank != offset_current && bank != scan_current
                        && cycle > last_use[bank] + DRAIN) begin
                        if (user == COUNTER) count_current = bank;
                        else if (user == OFFSETTER) offset_current = bank;
                        else scan_current = bank;
                    end
                end

                if (count_current >= 0 && $urandom_range(0, 3) != 0)
                    count(count_current, $urandom_range(0, partitions - 1), $urandom_range(8, 4096));
                if (offset_current >= 0 && $urandom_range(0, 3) != 0)
                    request(offset_current, $urandom_range(0, partitions - 1),
                            $urandom_range(0, 1) ? $urandom_range(8, 64) : $urandom_range(8, 4096));
                if (scan_current >= 0) begin
                    partition = $urandom_range(0, partitions - 1);
                    case ($urandom_range(0, 3))
                        0: read_entry(scan_current, partition);
                        1: begin
                            start = $urandom_range(0, 1 << 20);
                            write_entry(scan_current, partition, start, start + $urandom_range(0, 200000));
                        end
                        default: ;
                    endcase
                end
                step();
            end
            settle();
            for (bank = 0; bank < 4; bank = bank + 1)
                read_back(bank, 0, partitions - 1);
        end
    endtask

    integer index;
    integer total;
    integer length;
    reg [51:0] value;

    initial begin
        for (index = 0; index < 2048; index = index + 1) begin
            shadow[index] = 52'd0;
            known[index] = 1'b1;
        end
        for (index = 0; index < 4; index = index + 1) begin
            owner[index] = NOBODY;
            last_use[index] = -100;
        end
        for (index = 0; index < OFFSET_LATENCY; index = index + 1)
            expect_done[index] = 1'b0;
        for (index = 0; index < SCAN_LATENCY; index = index + 1)
            expect_scan[index] = 1'b0;
        for (index = 0; index < 8; index = index + 1)
            recent_valid[index] = 1'b0;
        idle_inputs();

        // power-on reset
        rst = 1'b1;
        idle(4);
        rst = 1'b0;
        check(offset_done === 1'b0, "offset_done known after reset");

        // a run of rows to one partition on every clock
        test_name = "run to one partition";
        total = 0;
        for (index = 0; index < 300; index = index + 1) begin
            length = 8 + (index * 37) % 4089;
            total = total + length;
            count(0, 17, length);
            step();
        end
        settle();
        read_back(0, 16, 18);
        expect_entry(0, 17, {3'd0, total[25:0], 23'd300});

        // both pipelines on one partition number, different banks, same clocks
        test_name = "both pipelines one partition";
        write_entry(2, 7, 26'd1000, 26'd1000 + 26'd20 * 26'd100);
        step();
        idle(DRAIN);
        for (index = 0; index < 30; index = index + 1) begin
            count(1, 7, 100);
            request(2, 7, 100);
            step();
        end
        settle();
        read_back(1, 7, 7);
        read_back(2, 7, 7);
        expect_entry(1, 7, {3'd0, 26'd3000, 23'd30});
        expect_entry(2, 7, {26'd3000, 26'd3000});

        // scan writes, then offset requests on the first legal clock
        test_name = "scan write then offsets";
        for (index = 0; index < 10; index = index + 1) begin
            write_entry(3, index, index * 1000, index * 1000 + 500);
            step();
        end
        idle(DRAIN);
        for (index = 0; index < 40; index = index + 1) begin
            request(3, index % 10, 100);
            step();
        end
        settle();
        read_back(3, 0, 9);
        expect_entry(3, 9, {26'd9500, 26'd9400});

        // overflow leaves the entry alone and a shorter row still fits
        test_name = "overflow";
        write_entry(3, 100, 26'd100, 26'd200);
        step();
        idle(DRAIN);
        request(3, 100, 60);
        step();
        request(3, 100, 60);
        step();
        request(3, 100, 40);
        step();
        request(3, 100, 8);
        step();
        request(3, 100, 8);
        step();
        settle();
        read_back(3, 100, 100);
        expect_entry(3, 100, {26'd200, 26'd200});

        // overflow on an empty share, back to back
        write_entry(3, 101, 26'd300, 26'd300);
        step();
        idle(DRAIN);
        for (index = 0; index < 6; index = index + 1) begin
            request(3, 101, 8);
            step();
        end
        settle();
        expect_entry(3, 101, {26'd300, 26'd300});

        // model counterexample: forward compared only the partition
        test_name = "murphi compare_bank";
        clear_bank(0);
        idle(DRAIN);
        for (length = 1; length <= 3; length = length + 1) begin
            count(1, 1, 8);
            step();
            idle(length - 1);
            count(0, 1, 8);
            step();
            settle();
        end
        read_back(0, 1, 1);
        read_back(1, 1, 1);
        expect_entry(0, 1, {3'd0, 26'd24, 23'd3});

        // model counterexample: no forward from the last stage
        test_name = "murphi forward_s5";
        count(0, 2, 8);
        step();
        count(0, 3, 8);
        step();
        count(0, 3, 8);
        step();
        count(0, 2, 8);
        step();
        count(0, 3, 8);
        step();
        count(0, 3, 8);
        step();
        count(0, 3, 8);
        step();
        settle();
        read_back(0, 2, 3);
        expect_entry(0, 2, {3'd0, 26'd16, 23'd2});
        expect_entry(0, 3, {3'd0, 26'd40, 23'd5});

        // model counterexample: scan read before the counting pipeline drained
        test_name = "murphi drain";
        count(0, 4, 8);
        step();
        count(0, 4, 8);
        step();
        idle(DRAIN);
        read_entry(0, 4);
        step();
        read_entry(0, 5);
        step();
        idle(SCAN_LATENCY);
        expect_entry(0, 4, {3'd0, 26'd16, 23'd2});

        // the same hand-over from the offset pipeline to the sweep
        write_entry(0, 6, 26'd0, 26'd1000);
        step();
        idle(DRAIN);
        request(0, 6, 10);
        step();
        request(0, 6, 10);
        step();
        idle(DRAIN);
        read_entry(0, 6);
        step();
        idle(SCAN_LATENCY);
        expect_entry(0, 6, {26'd1000, 26'd20});

        // reset in mid-traffic, then traffic on the first clock after it
        test_name = "reset";
        settle();
        for (index = 0; index < 6; index = index + 1) begin
            count(1, 40 + index, 8);
            request(2, 7, 8);
            step();
        end
        rst = 1'b1;
        count(1, 60, 8);
        request(2, 61, 8);
        step();
        rst = 1'b1;
        idle(2);
        rst = 1'b0;
        for (index = 0; index < 4; index = index + 1)
            last_use[index] = -100;
        check(offset_done === 1'b0, "no result in reset");
        write_entry(2, 62, 26'd500, 26'd600);
        count(1, 63, 8);
        step();
        idle(DRAIN);
        request(2, 62, 50);
        step();
        settle();
        read_back(1, 60, 63);
        read_back(2, 61, 62);
        expect_entry(1, 60, {3'd0, 26'd0, 23'd0});
        expect_entry(1, 63, {3'd0, 26'd8, 23'd1});
        check(known[{2'd1, 9'd60}] && known[{2'd1, 9'd63}], "entries after reset known");

        // random traffic, a few partitions so requests collide
        test_name = "random, 4 partitions";
        random_traffic(20000, 4);
        test_name = "random, 2 partitions";
        random_traffic(20000, 2);
        test_name = "random, 512 partitions";
        random_traffic(10000, 512);

        $display("checked %0d offsets (%0d overflows) and %0d scan reads", checked_offsets, overflows, checked_scans);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0 || checked_offsets == 0 || checked_scans == 0)
            $fatal(1, "hst_lane_tb failed");
        $finish(0);
    end

endmodule

`default_nettype wire
