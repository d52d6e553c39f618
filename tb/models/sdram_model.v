`timescale 1ns/1ps
`default_nettype none

module sdram_model #(
    // figures assumed for a -6 speed grade class part, not from a data sheet
    parameter real    T_RCD   = 18.0,      // ns, assumed
    parameter real    T_RP    = 18.0,      // ns, assumed
    parameter real    T_RAS   = 42.0,      // ns, assumed
    parameter real    T_RC    = 60.0,      // ns, assumed
    parameter real    T_RFC   = 60.0,      // ns, assumed
    parameter real    T_WR    = 12.0,      // ns, assumed
    parameter real    T_RRD   = 12.0,      // ns, assumed
    parameter real    T_AC    = 5.4,       // ns at CL3, assumed
    parameter real    T_OH    = 2.5,       // ns, assumed
    parameter real    T_HZ    = 5.4,       // ns, assumed
    parameter integer T_MRD   = 2,         // clocks, assumed
    parameter real    T_REFI  = 7800.0,    // ns, longest gap between refreshes
    parameter real    T_INIT  = 200000.0,  // ns from the first clock to the first command
    parameter integer INIT_REFRESHES = 8,
    parameter [12:0]  MODE    = 13'h033,   // CL3, sequential, BL8, burst writes
    parameter integer INDEX   = 0,
    parameter integer STORE_LOG2 = 20,
    parameter integer PROGRESS_US = 0
) (
    input  wire        clk,
    input  wire        cs_n,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire [1:0]  ba,
    input  wire [12:0] a,
    inout  wire [31:0] dq
);

    localparam PAGE = 512;

    // the controller moves bursts of eight words in sequence, so the model expects no other mode
    initial
        if (MODE[2:0] != 3'b011 || MODE[3] || MODE[9] || (MODE[6:4] != 3'd2 && MODE[6:4] != 3'd3))
            $fatal(1, "sdram%0d: MODE %h is not burst length 8, sequential, CAS latency 2 or 3, burst writes",
                   INDEX, MODE);

    // mode register fields
    function automatic int unsigned burst_words(input logic [2:0] code);
        case (code)
            3'b000:  burst_words = 1;
            3'b001:  burst_words = 2;
            3'b010:  burst_words = 4;
            3'b011:  burst_words = 8;
            3'b111:  burst_words = PAGE;
            // reserved codes move no data
            default: burst_words = 0;
        endcase
    endfunction

    function automatic string mode_text(input logic [12:0] value);
        string length;
        string burst_type;
        string write_mode;
        burst_type = "sequential";
        if (value[3])
            burst_type = "interleaved";
        write_mode = "burst writes";
        if (value[9])
            write_mode = "single writes";
        length = $sformatf("burst length %0d", burst_words(value[2:0]));
        if (value[2:0] == 3'b111)
            length = "full page burst";
        else if (burst_words(value[2:0]) == 0)
            length = "reserved burst length";
        mode_text = $sformatf("%s, %s, CAS latency %0d, %s", length, burst_type, value[6:4], write_mode);
    endfunction

    int unsigned burst_length = burst_words(MODE[2:0]);
    bit          interleaved = MODE[3];
    int unsigned cas_latency = MODE[6:4];
    bit          single_writes = MODE[9];

    // column of word n of a burst; a full page wraps within the row
    function automatic logic [8:0] burst_column(input logic [8:0] start, input int unsigned n);
        logic [8:0] mask;
        if (burst_length >= PAGE)
            return start + n[8:0];
        mask = 9'(burst_length - 1);
        burst_column = (start & ~mask) | ((interleaved ? start ^ n[8:0] : start + n[8:0]) & mask);
    endfunction

    // direct-mapped store on bank, low row bits and column. Each slot keeps a
    // written flag and the full row, so a read of a word never written, or of a
    // slot that now holds another row, returns unknown data and is counted.
    // STORE_LOG2 = 20 keeps rows 0 to 511 of each bank, 23 keeps rows 0 to
    // 4,095, which is what four 8 MiB staging buffers need.
    logic [31:0] storage_data [0:(1 << STORE_LOG2) - 1];
    bit   [13:0] storage_tag  [0:(1 << STORE_LOG2) - 1];
    int unsigned evictions = 0;
    int unsigned stale_reads = 0;

    function automatic int unsigned slot_of(input logic [23:0] address);
        slot_of = {address[23:22], address[8 + STORE_LOG2 - 11:9], address[8:0]};
    endfunction

    task automatic store(input logic [23:0] address, input logic [31:0] value);
        int unsigned index;
        index = slot_of(address);
        if (storage_tag[index][13] && storage_tag[index][12:0] != address[21:9])
            evictions++;
        storage_data[index] = value;
        storage_tag[index] = {1'b1, address[21:9]};
    endtask

    function automatic bit holds(input logic [23:0] address);
        holds = storage_tag[slot_of(address)] == {1'b1, address[21:9]};
    endfunction

    function automatic logic [31:0] fetch(input logic [23:0] address);
        fetch = holds(address) ? storage_data[slot_of(address)] : 32'bx;
    endfunction

    int unsigned errors   = 0;
    int unsigned commands = 0;
    int unsigned reads    = 0;
    int unsigned writes   = 0;
    int unsigned refreshes = 0;
    int unsigned activates = 0;

    task automatic fail(input string what);
        errors++;
        if (errors <= 20)
            $display("sdram%0d error at %0t ps: %s", INDEX, $time, what);
    endtask

    // state
    bit          initialized = 0;
    bit          precharged_once = 0;
    int unsigned init_refreshes = 0;
    bit          mode_set = 0;
    realtime     first_clock = -1.0;
    longint      cycle = 0;

    bit          bank_open [0:3];
    logic [12:0] bank_row  [0:3];
    realtime     last_activate [0:3];
    realtime     last_precharge [0:3];
    realtime     last_write_data [0:3];
    realtime     last_refresh = -1.0e9;
    realtime     refresh_due_from = -1.0e9;
    // A gap over T_REFI is an error unless the controller initializes the device again after
    // it (a precharge of every bank, INIT_REFRESHES refreshes and a mode register set, with no
    // other command between), which is what it does when it leaves a reset: the card drops every
    // staged batch at an SDRAM or board reset, so nothing held before the gap is read after it.
    // Such a gap is held open until the sequence decides it, and fails at once on any other
    // command, or when it has lasted GAP_LIMIT.
    localparam real GAP_LIMIT = 1.0e6;  // ns
    bit          gap_open = 0;
    bit          gap_precharged = 0;
    realtime     gap_from = 0.0;
    realtime     gap_to = 0.0;
    int unsigned gap_refreshes = 0;
    int unsigned reinitialized = 0;
    longint      last_mode_cycle = -100;

    initial
        for (int b = 0; b < 4; b++) begin
            bank_open[b] = 0;
            last_activate[b] = -1.0e9;
            last_precharge[b] = -1.0e9;
            last_write_data[b] = -1.0e9;
        end

    // read data output
    logic [31:0] drive_value = 'z;
    bit          driving = 0;
    assign dq = driving ? drive_value : 32'bz;

    bit          launch [0:15];
    logic [31:0] launch_data [0:15];
    initial for (int i = 0; i < 16; i++) launch[i] = 0;

    // test hook, set by the testbench: reads of one word return it with the
    // mask's bits flipped, while the stored word stays intact
    logic [23:0] corrupt_address = '0;
    logic [31:0] corrupt_mask = '0;
    int unsigned corrupt_reads = 0;
    logic [31:0] corrupt_original = '0;

    // bursts in progress, each ended early by a command that interrupts it. A
    // full page burst keeps one word left and runs until such a command.
    int unsigned read_left = 0;
    int unsigned read_index = 0;
    logic [1:0]  read_bank = '0;
    logic [12:0] read_row = '0;
    logic [8:0]  read_start = '0;
    longint      read_last_launch = -100;
    int unsigned write_left = 0;
    int unsigned write_index = 0;
    logic [1:0]  write_bank = '0;
    logic [12:0] write_row = '0;
    logic [8:0]  write_start = '0;

    function automatic logic [23:0] address_of(input logic [1:0] bank, input logic [12:0] row, input logic [8:0] column);
        address_of = {bank, row, column};
    endfunction

    always @(posedge clk) begin : edge_process
        realtime now;
        logic [3:0] command;
        now = $realtime;
        if (first_clock < 0)
            first_clock = now;
        cycle++;

        // read data of this edge
        if (launch[cycle % 16]) begin
            logic [31:0] value;
            value = launch_data[cycle % 16];
            launch[cycle % 16] = 0;
            fork
                begin
                    #(T_OH) if (driving) drive_value = 'x;
                    driving = 1;
                    #(T_AC - T_OH) drive_value = value;
                end
            join_none
        end else if (driving) begin
            fork
                begin
                    #(T_OH) drive_value = 'x;
                    #(T_HZ - T_OH);
                    driving = 0;
                    drive_value = 'z;
                end
            join_none
        end

        // the pins may float until the controller leaves its first reset;
        // unknown checks use a reduction because $isunknown of a
        // concatenation is unreliable in Icarus
        if ((^({cs_n, ras_n, cas_n, we_n}) === 1'bx) && now - first_clock >= T_INIT)
            fail("command pins unknown");
        command = (^({cs_n, ras_n, cas_n, we_n}) === 1'bx) ? 4'b1111 : {cs_n, ras_n, cas_n, we_n};

        if (initialized && !gap_open && now - refresh_due_from > T_REFI) begin
            gap_open = 1;
            gap_from = refresh_due_from;
            gap_precharged = 0;
            gap_refreshes = 0;
        end
        if (gap_open && now - gap_from > GAP_LIMIT) begin
            fail($sformatf("no refresh for %0.1f ns", now - gap_from));
            gap_open = 0;
            refresh_due_from = now;
        end

        if (!cs_n && command != 4'b0111 && gap_open) begin
            // only a precharge of every bank, then refreshes, then a mode register set end the gap
            if (command[2:0] == 3'b010 && a[10] && !gap_precharged && gap_refreshes == 0)
                gap_precharged = 1;
            else if (command[2:0] == 3'b001 && gap_precharged) begin
                if (gap_refreshes == 0)
                    gap_to = now;
                gap_refreshes++;
            end
            else if (command[2:0] == 3'b000 && gap_precharged && gap_refreshes >= INIT_REFRESHES) begin
                reinitialized++;
                $display("sdram%0d note at %0t ps: no refresh for %0.1f ns before the device was initialized again",
                         INDEX, $time, gap_to - gap_from);
                gap_open = 0;
            end else begin
                fail($sformatf("no refresh for %0.1f ns", (gap_refreshes != 0 ? gap_to : now) - gap_from));
                gap_open = 0;
            end
        end

        if (!cs_n && command != 4'b0111) begin
            commands++;
            if (now - first_clock < T_INIT)
                fail("command before the power-up wait");
            if (now - last_refresh < T_RFC)
                fail("command inside tRFC");
            if (cycle - last_mode_cycle < T_MRD)
                fail("command inside tMRD");
        end

        if (!cs_n) case (command[2:0])
            3'b011: begin : activate
                activates++;
                if (!initialized)
                    fail("activate before initialization");
                if ((^({ba, a}) === 1'bx))
                    fail("activate address unknown");
                if (bank_open[ba])
                    fail($sformatf("activate of open bank %0d", ba));
                if (now - last_precharge[ba] < T_RP)
                    fail("tRP violated by activate");
                if (now - last_activate[ba] < T_RC)
                    fail("tRC violated");
                for (int b = 0; b < 4; b++)
                    if (b != ba && now - last_activate[b] < T_RRD)
                        fail("tRRD violated");
                bank_open[ba] = 1;
                bank_row[ba] = a;
                last_activate[ba] = now;
            end
            3'b101: begin : read
                reads++;
                if (!bank_open[ba])
                    fail($sformatf("read of closed bank %0d", ba));
                if (now - last_activate[ba] < T_RCD)
                    fail("tRCD violated by read");
                if (a[10])
                    fail("auto precharge not supported by the model");
                if (read_left > 0 || write_left > 0)
                    fail("burst interrupted by read");
                write_left = 0;
                read_left = burst_length;
                read_index = 0;
                read_bank = ba;
                read_row = bank_row[ba];
                read_start = a[8:0];
            end
            3'b100: begin : write
                writes++;
                if (!bank_open[ba])
                    fail($sformatf("write to closed bank %0d", ba));
                if (now - last_activate[ba] < T_RCD)
                    fail("tRCD violated by write");
                if (a[10])
                    fail("auto precharge not supported by the model");
                if (write_left > 0)
                    fail("burst interrupted by write");
                if (read_last_launch >= cycle - 1)
                    fail("write while read data is due");
                read_left = 0;
                write_left = single_writes ? 1 : burst_length;
                write_index = 0;
                write_bank = ba;
                write_row = bank_row[ba];
                write_start = a[8:0];
            end
            3'b010: begin : precharge
                for (int b = 0; b < 4; b++)
                    if ((a[10] || b == ba) && bank_open[b]) begin
                        if (now - last_activate[b] < T_RAS)
                            fail($sformatf("tRAS violated on bank %0d", b));
                        if (now - last_write_data[b] < T_WR || (write_left > 0 && write_bank == b))
                            fail($sformatf("tWR violated on bank %0d", b));
                        if (read_left > 0 && read_bank == b)
                            fail($sformatf("read burst on bank %0d cut by precharge", b));
                        if (read_bank == b)
                            read_left = 0;
                        if (write_bank == b)
                            write_left = 0;
                        bank_open[b] = 0;
                        last_precharge[b] = now;
                    end else if (a[10] || b == ba)
                        last_precharge[b] = now;
                if (a[10])
                    precharged_once = 1;
            end
            3'b001: begin : refresh
                refreshes++;
                for (int b = 0; b < 4; b++) begin
                    if (bank_open[b])
                        fail($sformatf("refresh with bank %0d open", b));
                    if (now - last_precharge[b] < T_RP)
                        fail("tRP violated by refresh");
                end
                if (!precharged_once)
                    fail("refresh before the first precharge");
                if (!initialized)
                    init_refreshes++;
                last_refresh = now;
                refresh_due_from = now;
            end
            3'b000: begin : mode_register
                for (int b = 0; b < 4; b++) begin
                    if (bank_open[b])
                        fail("mode register set with a bank open");
                    if (now - last_precharge[b] < T_RP)
                        fail("tRP violated by mode register set");
                end
                if (init_refreshes < INIT_REFRESHES)
                    fail("mode register set before the initial refreshes");
                if (a !== MODE || ba !== 2'b00)
                    fail($sformatf("mode register value %h (%s), expected %h (%s)", a, mode_text(a), MODE,
                                   mode_text(MODE)));
                // the device follows what it was given, so a wrong mode also shows in the data
                burst_length = burst_words(a[2:0]);
                interleaved = a[3];
                if (a[6:4] == 3'd2 || a[6:4] == 3'd3)
                    cas_latency = a[6:4];
                single_writes = a[9];
                mode_set = 1;
                initialized = 1;
                refresh_due_from = now;
                last_mode_cycle = cycle;
            end
            3'b110: begin
                fail("burst terminate not expected");
                read_left = 0;
                write_left = 0;
            end
            default: ;
        endcase

        // write word of this edge, the first one on the WRITE edge
        if (write_left > 0) begin
            if ((^(dq) === 1'bx))
                fail($sformatf("write data unknown (%h)", dq));
            store(address_of(write_bank, write_row, burst_column(write_start, write_index)), dq);
            last_write_data[write_bank] = now;
            write_index++;
            if (single_writes || burst_length < PAGE)
                write_left--;
        end

        // read word of this edge, on the pins CAS latency - 1 edges later
        if (read_left > 0) begin
            logic [23:0] address;
            longint      slot;
            address = address_of(read_bank, read_row, burst_column(read_start, read_index));
            slot = (cycle + cas_latency - 1) % 16;
            launch[slot] = 1;
            launch_data[slot] = fetch(address);
            if (!holds(address)) begin
                string reason;
                reason = evictions > 0 ? ", and the store has evicted rows" : "";
                stale_reads++;
                fail($sformatf("read of bank %0d row %0d column %0d, which holds no written data%s",
                               address[23:22], address[21:9], address[8:0], reason));
            end
            if (corrupt_mask != 0 && address == corrupt_address) begin
                corrupt_reads++;
                corrupt_original = launch_data[slot];
                launch_data[slot] = corrupt_original ^ corrupt_mask;
            end
            read_last_launch = cycle + cas_latency - 1;
            read_index++;
            if (burst_length < PAGE)
                read_left--;
        end
    end

    // progress of long runs
    initial
        if (PROGRESS_US > 0)
            forever begin
                #(PROGRESS_US * 1000.0);
                $display("sdram%0d at %0t ps: %0d write and %0d read bursts, %0d activates, %0d evictions, %0d errors",
                         INDEX, $time, writes, reads, activates, evictions, errors);
                $fflush;
            end

    // contention with the controller
    always @(dq)
        if (driving && drive_value !== 'x && dq !== drive_value)
            fail("contention on dq");

endmodule

`default_nettype wire
