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
    parameter [12:0]  MODE    = 13'h032,   // CL3, sequential, BL8, burst writes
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

    localparam CL = 3;
    localparam BL = 8;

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
    longint      last_read_cycle [0:3];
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
    longint      last_read_command = -100;
    longint      last_write_command = -100;

    initial
        for (int b = 0; b < 4; b++) begin
            bank_open[b] = 0;
            last_activate[b] = -1.0e9;
            last_precharge[b] = -1.0e9;
            last_write_data[b] = -1.0e9;
            last_read_cycle[b] = -100;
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

    // write data input
    int unsigned write_left = 0;
    logic [23:0] write_address;
    logic [1:0]  write_bank;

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

        // write data of this edge
        if (write_left > 0) begin
            if ((^(dq) === 1'bx))
                fail($sformatf("write data unknown (%h)", dq));
            store(write_address, dq);
            write_address[2:0] = write_address[2:0] + 1'b1;
            write_left--;
            if (write_left == 0)
                last_write_data[write_bank] = now;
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
                if (cycle - last_read_command < BL || cycle - last_write_command < BL)
                    fail("burst interrupted by read");
                for (int n = 0; n < BL; n++) begin
                    logic [23:0] address;
                    address = address_of(ba, bank_row[ba], {a[8:3], a[2:0] + n[2:0]});
                    launch[(cycle + CL - 1 + n) % 16] = 1;
                    launch_data[(cycle + CL - 1 + n) % 16] = fetch(address);
                    if (!holds(address)) begin
                        string reason;
                        reason = evictions > 0 ? ", and the store has evicted rows" : "";
                        stale_reads++;
                        fail($sformatf("read of bank %0d row %0d column %0d, which holds no written data%s",
                                       address[23:22], address[21:9], address[8:0], reason));
                    end
                    if (corrupt_mask != 0 && address == corrupt_address) begin
                        corrupt_reads++;
                        corrupt_original = launch_data[(cycle + CL - 1 + n) % 16];
                        launch_data[(cycle + CL - 1 + n) % 16] = corrupt_original ^ corrupt_mask;
                    end
                end
                last_read_command = cycle;
                last_read_cycle[ba] = cycle;
            end
            3'b100: begin : write
                writes++;
                if (!bank_open[ba])
                    fail($sformatf("write to closed bank %0d", ba));
                if (now - last_activate[ba] < T_RCD)
                    fail("tRCD violated by write");
                if (a[10])
                    fail("auto precharge not supported by the model");
                if (cycle - last_write_command < BL)
                    fail("burst interrupted by write");
                if (cycle - last_read_command < BL + CL)
                    fail("write while read data is due");
                write_address = address_of(ba, bank_row[ba], a[8:0]);
                write_bank = ba;
                write_left = BL;
                // first word is taken on this edge
                if ((^(dq) === 1'bx))
                    fail($sformatf("write data unknown (%h)", dq));
                store(write_address, dq);
                write_address[2:0] = write_address[2:0] + 1'b1;
                write_left--;
                last_write_command = cycle;
            end
            3'b010: begin : precharge
                for (int b = 0; b < 4; b++)
                    if ((a[10] || b == ba) && bank_open[b]) begin
                        if (now - last_activate[b] < T_RAS)
                            fail($sformatf("tRAS violated on bank %0d", b));
                        if (now - last_write_data[b] < T_WR || (write_left > 0 && write_bank == b))
                            fail($sformatf("tWR violated on bank %0d", b));
                        if (cycle - last_read_cycle[b] < BL)
                            fail($sformatf("read burst on bank %0d cut by precharge", b));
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
                    fail($sformatf("mode register value %h", a));
                mode_set = 1;
                initialized = 1;
                refresh_due_from = now;
                last_mode_cycle = cycle;
            end
            3'b110: fail("burst terminate not expected");
            default: ;
        endcase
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
