`default_nettype none

module ing_frame_buffer (
    input  wire        write_clk,
    input  wire        write_rst,
    input  wire        write,
    input  wire [70:0] write_data,
    input  wire        commit,
    input  wire        rollback,
    output wire        write_full,

    input  wire        read_clk,
    input  wire        read_rst,
    output wire        read_valid,
    input  wire        read_ready,
    output wire [70:0] read_data
);

    // Pointers run from 1024 to 3071, the middle of a 12-bit Gray sequence,
    // so the wrap from 3071 to 1024 is also a one-bit change, and bits 9:0
    // are the address. The write pointer crosses XORed with the code of
    // 1024, so a pointer at reset crosses as zero and matches a synchronizer
    // that was cleared. The read pointer crosses XORed with the code of 1023
    // instead, so zero stands for a read side in reset and leaving reset is
    // a one-bit change. The write side counts as full while it reads zero,
    // so it takes no write before the read side has left reset.
    localparam [11:0] FIRST = 12'd1024;
    localparam [11:0] LAST = 12'd3071;
    localparam [11:0] WRITE_OFFSET = 12'd1536;
    localparam [11:0] READ_OFFSET = 12'd512;
    localparam [11:0] READ_IN_RESET = 12'd0;

    function [11:0] next_pointer;
        input [11:0] pointer;
        next_pointer = pointer == LAST ? FIRST : pointer + 12'd1;
    endfunction

    function [11:0] to_code;
        input [11:0] pointer;
        input [11:0] offset;
        to_code = pointer ^ (pointer >> 1) ^ offset;
    endfunction

    function [11:0] from_code;
        input [11:0] code;
        reg [11:0] gray;
        integer i;
        begin
            gray = code ^ WRITE_OFFSET;
            from_code[11] = gray[11];
            for (i = 10; i >= 0; i = i - 1)
                from_code[i] = from_code[i + 1] ^ gray[i];
        end
    endfunction

    // The rx side converts in two steps because one chain of twelve XORs does
    // not fit in an rx clock. The first decodes each half on its own, and the
    // second folds bit 6 into the lower half.
    function [11:0] halves_from_code;
        input [11:0] code;
        reg [11:0] gray;
        integer i;
        begin
            gray = code ^ READ_OFFSET;
            for (i = 11; i >= 6; i = i - 1)
                halves_from_code[i] = ^(gray >> i);
            for (i = 5; i >= 0; i = i - 1)
                halves_from_code[i] = ^(gray[5:0] >> i);
        end
    endfunction

    function [11:0] binary_from_halves;
        input [11:0] halves;
        begin
            binary_from_halves = {halves[11:6], halves[5:0] ^ {6{halves[6]}}};
        end
    endfunction

    reg [70:0] memory [0:1023];
    reg [11:0] read_code;

    // write side
    reg [11:0] tentative;
    reg [11:0] committed;
    reg [11:0] committed_code;
    reg [11:0] read_seen;
    reg [11:0] read_halves;
    reg level_full;
    reg level_one_short;
    reg level_two_short;
    reg write_last;
    reg read_blocked;

    wire [11:0] read_code_sync;

    cdc_sync #(.WIDTH(12)) read_pointer_sync (
        .clk (write_clk),
        .rst (write_rst),
        .d   (read_code),
        .q   (read_code_sync)
    );

    wire [11:0] tentative_next = rollback ? committed : write ? next_pointer(tentative) : tentative;
    wire [12:0] used = {1'b0, tentative} - {1'b0, read_seen};

    always @(posedge write_clk) begin
        if (write)
            memory[tentative[9:0]] <= write_data;
    end

    always @(posedge write_clk) begin
        tentative <= tentative_next;
        if (commit) begin
            committed <= tentative_next;
            committed_code <= to_code(tentative_next, WRITE_OFFSET);
        end
        read_halves <= halves_from_code(read_code_sync);
        read_seen <= binary_from_halves(read_halves);
        level_full <= used == 13'd1024 || used == 13'd7168;
        level_one_short <= used == 13'd1023 || used == 13'd7167;
        level_two_short <= used == 13'd1022 || used == 13'd7166;
        write_last <= write;
        read_blocked <= read_code_sync == READ_IN_RESET;

        if (write_rst) begin
            tentative <= FIRST;
            committed <= FIRST;
            committed_code <= 12'd0;
            read_seen <= FIRST;
            read_halves <= halves_from_code(READ_IN_RESET);
            level_full <= 1'b0;
            level_one_short <= 1'b0;
            level_two_short <= 1'b0;
            write_last <= 1'b0;
            read_blocked <= 1'b1;
        end
    end

    // The level flags are a clock old, so the write that was done then and
    // the one being done now are added. The read pointer lags, so the level
    // can only overstate. Across the pointer wrap the 13-bit difference is
    // the level plus 6144.
    assign write_full = read_blocked || level_full || (level_one_short && (write_last || write)) ||
                        (level_two_short && write_last && write);

    // read side
    reg [11:0] fetched;
    reg [11:0] write_seen;
    reg [70:0] memory_out;
    reg in_flight;
    reg [1:0] stored;
    reg out_valid;
    reg [70:0] out_data;
    reg [70:0] next_data;
    reg [70:0] last_data;

    wire [11:0] committed_code_sync;

    cdc_sync #(.WIDTH(12)) write_pointer_sync (
        .clk (read_clk),
        .rst (read_rst),
        .d   (committed_code),
        .q   (committed_code_sync)
    );

    // The fetch is decided from flops alone, so read_ready reaches only the
    // output queue and never the RAM or the read pointer. The queue holds
    // three words, one more than a fetch that waited for the pop would need,
    // so it still takes a word every clock.
    wire pop = out_valid && read_ready;
    wire room = {1'b0, stored} + {2'b0, in_flight} < 3'd3;
    wire fetch = room && fetched != write_seen;
    wire [11:0] fetched_next = fetch ? next_pointer(fetched) : fetched;
    wire [1:0] place = stored - {1'b0, pop};

    // The RAM reads in every clock, also at an entry that the write side may
    // be writing, but a word is kept only in the clock after its fetch, and a
    // fetch reaches only committed entries.
    always @(posedge read_clk)
        memory_out <= memory[fetched[9:0]];

    always @(posedge read_clk) begin
        write_seen <= from_code(committed_code_sync);
        fetched <= fetched_next;
        read_code <= to_code(fetched_next, READ_OFFSET);
        in_flight <= fetch;
        stored <= place + {1'b0, in_flight};

        // three-word output queue
        if (pop) begin
            out_data <= next_data;
            next_data <= last_data;
        end
        if (in_flight)
            case (place)
                2'd0: out_data <= memory_out;
                2'd1: next_data <= memory_out;
                default: last_data <= memory_out;
            endcase

        if (read_rst) begin
            fetched <= FIRST;
            read_code <= READ_IN_RESET;
            write_seen <= FIRST;
            in_flight <= 1'b0;
            stored <= 2'd0;
        end
    end

    // the read reset rises with the core reset or the rx reset request, so the
    // valid flop takes it asynchronously and no word is offered from that clock on
    always @(posedge read_clk or posedge read_rst) begin
        if (read_rst)
            out_valid <= 1'b0;
        else
            out_valid <= place != 2'd0 || in_flight;
    end

    assign read_valid = out_valid;
    assign read_data = out_data;

endmodule

`default_nettype wire
