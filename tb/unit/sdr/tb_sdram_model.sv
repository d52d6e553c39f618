`timescale 1ps/1ps
`default_nettype none

module tb_sdram_model;

    // cs_n, ras_n, cas_n, we_n
    typedef enum logic [3:0] {
        DESELECT = 4'b1111, ACTIVE = 4'b0011, READ = 4'b0101, WRITE = 4'b0100,
        PRECHARGE = 4'b0010, REFRESH = 4'b0001, LOAD_MODE = 4'b0000
    } command_code;

    localparam [8:0] START = 9'd21;

    logic        clk = 1'b0;
    logic [3:0]  command = DESELECT;
    logic [12:0] a = '0;
    logic [31:0] dq_out = '0;
    logic        dq_oe = 1'b0;
    wire  [31:0] dq;

    always #4000 clk = ~clk;

    assign dq = dq_oe ? dq_out : 32'bz;

    sdram_model #(.T_INIT(100.0)) device (
        .clk (clk), .cs_n (command[3]), .ras_n (command[2]), .cas_n (command[1]), .we_n (command[0]),
        .ba (2'b00), .a (a), .dq (dq)
    );

    // dq of the last 1,024 edges, each 1 ns after its edge
    longint      edges = 0;
    logic [31:0] samples [0:1023];

    always @(posedge clk) begin : sampler
        longint edge_number;
        edge_number = edges + 1;
        edges = edge_number;
        #1000 samples[edge_number % 1024] = dq;
    end

    `include "checks.svh"

    int unsigned row = 0;

    function automatic logic [31:0] pattern(input int unsigned tag, input int unsigned word);
        pattern = {tag[15:0], 8'hA5, word[7:0]};
    endfunction

    // signals change on the falling edge before the rising edge that samples them
    task automatic issue(input command_code code, input logic [12:0] address);
        command = code;
        a = address;
        @(negedge clk);
        command = DESELECT;
    endtask

    task automatic idle(input int clocks);
        repeat (clocks) @(negedge clk);
    endtask

    task automatic write_words(input logic [8:0] column, input int words);
        command = WRITE;
        a = {4'b0000, column};
        for (int k = 0; k < words; k++) begin
            dq_out = pattern(row, k);
            dq_oe = 1'b1;
            @(negedge clk);
            command = DESELECT;
        end
        dq_oe = 1'b0;
    endtask

    task automatic open_row(input logic [12:0] mode);
        row++;
        issue(PRECHARGE, 13'h400);
        idle(2);
        issue(REFRESH, '0);
        idle(8);
        issue(LOAD_MODE, mode);
        idle(2);
        issue(ACTIVE, row[12:0]);
        idle(3);
    endtask

    // word k of a burst is on dq at edge read_edge + latency + k, the last
    // word is held past the next edge, and dq floats everywhere else
    task automatic check_read(input string name, input longint read_edge, input int latency, input int count,
                              input int written);
        for (longint e = read_edge + 1; e <= read_edge + latency + count + 3; e++) begin
            longint k;
            k = e - read_edge - latency;
            if (k >= 0 && k < count) begin
                if (k < written)
                    check(samples[e % 1024] === pattern(row, k), $sformatf("%s: read word %0d is %h, expected %h", name, k,
                                                                    samples[e % 1024], pattern(row, k)));
                else
                    check(samples[e % 1024] === 32'bx, $sformatf("%s: read word %0d of an unwritten column is %h", name, k,
                                                          samples[e % 1024]));
            end else if (!(count > 0 && k == count))
                check(samples[e % 1024] === 32'bz, $sformatf("%s: dq is %h at edge %0d after the READ, outside the burst",
                                                      name, samples[e % 1024], e - read_edge));
        end
    endtask

    // a write of eight words as the controller drives them, then a read
    // from the same column. order lists the columns of the burst, first in
    // the top 9 bits.
    task automatic run_case(input string name, input logic [12:0] mode, input int latency, input int count,
                            input bit single, input logic [71:0] order);
        int unsigned errors_before;
        longint      read_edge;
        int          written;
        errors_before = device.errors;
        open_row(mode);
        write_words(START, 8);
        idle(4);
        read_edge = edges + 1;
        issue(READ, {4'b0000, START});
        idle(latency + 12);

        written = single ? 1 : count;
        for (int column = 16; column < 24; column++) begin
            int position;
            logic [23:0] address;
            position = -1;
            for (int k = 0; k < written; k++)
                if (order[71 - 9 * k -: 9] == column)
                    position = k;
            address = {2'b00, row[12:0], column[8:0]};
            if (position < 0)
                check(!device.holds(address), $sformatf("%s: column %0d was written", name, column));
            else
                check(device.holds(address) && device.fetch(address) === pattern(row, position),
                      $sformatf("%s: column %0d holds %h, expected word %0d", name, column, device.fetch(address),
                                position));
        end

        check_read(name, read_edge, latency, count, written);
        if (mode == 13'h033)
            check(device.errors == errors_before, $sformatf("%s: %0d model errors", name,
                                                            device.errors - errors_before));
        else
            check(device.errors > errors_before, $sformatf("%s: mode %h gave no model error", name, mode));
    endtask

    // a full page write of ten words ended by a READ, whose burst a
    // PRECHARGE ends after ten words
    task automatic run_full_page;
        int unsigned errors_before;
        longint      read_edge;
        errors_before = device.errors;
        open_row(13'h037);
        write_words(9'd508, 10);
        read_edge = edges + 1;
        issue(READ, 13'd508);
        idle(9);
        issue(PRECHARGE, 13'h400);
        idle(12);

        for (int k = 0; k <= 10; k++) begin
            logic [23:0] address;
            address = {2'b00, row[12:0], 9'(508 + k)};
            if (k < 10)
                check(device.holds(address) && device.fetch(address) === pattern(row, k),
                      $sformatf("full page: column %0d holds %h, expected word %0d", address[8:0],
                                device.fetch(address), k));
            else
                check(!device.holds(address), $sformatf("full page: column %0d written after the READ",
                                                        address[8:0]));
        end
        check_read("full page", read_edge, 3, 10, 10);
        check(device.errors > errors_before, "full page: no model error");
    endtask

    initial begin
        idle(20);
        issue(PRECHARGE, 13'h400);
        idle(2);
        repeat (8) begin
            issue(REFRESH, '0);
            idle(8);
        end

        run_case("burst length 8",              13'h033, 3, 8, 0, {9'd21, 9'd22, 9'd23, 9'd16, 9'd17, 9'd18, 9'd19, 9'd20});
        run_case("burst length 8 interleaved",  13'h03B, 3, 8, 0, {9'd21, 9'd20, 9'd23, 9'd22, 9'd17, 9'd16, 9'd19, 9'd18});
        run_case("burst length 4",              13'h032, 3, 4, 0, {9'd21, 9'd22, 9'd23, 9'd20, 36'd0});
        run_case("burst length 4 interleaved",  13'h03A, 3, 4, 0, {9'd21, 9'd20, 9'd23, 9'd22, 36'd0});
        run_case("burst length 2",              13'h031, 3, 2, 0, {9'd21, 9'd20, 54'd0});
        run_case("burst length 1",              13'h030, 3, 1, 0, {9'd21, 63'd0});
        run_case("reserved burst length",       13'h034, 3, 0, 0, 72'd0);
        run_case("single location writes",      13'h233, 3, 8, 1, {9'd21, 9'd22, 9'd23, 9'd16, 9'd17, 9'd18, 9'd19, 9'd20});
        run_case("CAS latency 2",               13'h023, 2, 8, 0, {9'd21, 9'd22, 9'd23, 9'd16, 9'd17, 9'd18, 9'd19, 9'd20});
        run_full_page();

        $display("%0d model errors in all, each case checked for its own", device.errors);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "sdram model test failed");
        $finish;
    end

endmodule

`default_nettype wire
