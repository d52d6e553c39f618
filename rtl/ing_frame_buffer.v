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

    // Pointers run from 512 to 3583, the middle of a 12-bit Gray sequence,
    // so the wrap from 3583 to 512 is also a one-bit change. The write
    // pointer crosses XORed with the code of 512, so a pointer at reset
    // crosses as zero and matches a synchronizer that was cleared. The read
    // pointer crosses XORed with the code of 511 instead, so zero stands for
    // a read side in reset and leaving reset is a one-bit change. The write
    // side counts as full while it reads zero, so it takes no write before
    // the read side has left reset.
    localparam [11:0] FIRST = 12'd512;
    localparam [11:0] LAST = 12'd3583;
    localparam [11:0] WRITE_OFFSET = 12'd768;
    localparam [11:0] READ_OFFSET = 12'd256;
    localparam [11:0] READ_IN_RESET = 12'd0;

    function [11:0] next_pointer;
        input [11:0] pointer;
        next_pointer = pointer == LAST ? FIRST : pointer + 12'd1;
    endfunction

    function [10:0] next_address;
        input [10:0] address;
        next_address = address == 11'd1535 ? 11'd0 : address + 11'd1;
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

    reg [70:0] memory [0:1535];
    reg [11:0] read_code;

    // write side
    reg [11:0] tentative;
    reg [10:0] tentative_address;
    reg [11:0] committed;
    reg [10:0] committed_address;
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
    wire [10:0] tentative_address_next = rollback ? committed_address :
                                         write ? next_address(tentative_address) : tentative_address;
    wire [12:0] used = {1'b0, tentative} - {1'b0, read_seen};

    always @(posedge write_clk) begin
        if (write)
            memory[tentative_address] <= write_data;
    end

    always @(posedge write_clk) begin
        tentative <= tentative_next;
        tentative_address <= tentative_address_next;
        if (commit) begin
            committed <= tentative_next;
            committed_address <= tentative_address_next;
            committed_code <= to_code(tentative_next, WRITE_OFFSET);
        end
        read_halves <= halves_from_code(read_code_sync);
        read_seen <= binary_from_halves(read_halves);
        level_full <= used == 13'd1536 || used == 13'd6656;
        level_one_short <= used == 13'd1535 || used == 13'd6655;
        level_two_short <= used == 13'd1534 || used == 13'd6654;
        write_last <= write;
        read_blocked <= read_code_sync == READ_IN_RESET;

        if (write_rst) begin
            tentative <= FIRST;
            tentative_address <= 11'd0;
            committed <= FIRST;
            committed_address <= 11'd0;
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
    // can only overstate. The differences above 6000 are the same levels
    // across the pointer wrap.
    assign write_full = read_blocked || level_full || (level_one_short && (write_last || write)) ||
                        (level_two_short && write_last && write);

    // read side
    reg [11:0] fetched;
    reg [10:0] fetch_address;
    reg [11:0] write_seen;
    reg [70:0] memory_out;
    reg in_flight;
    reg out_valid;
    reg [70:0] out_data;
    reg spare_valid;
    reg [70:0] spare_data;

    wire [11:0] committed_code_sync;

    cdc_sync #(.WIDTH(12)) write_pointer_sync (
        .clk (read_clk),
        .rst (read_rst),
        .d   (committed_code),
        .q   (committed_code_sync)
    );

    wire pop = out_valid && read_ready;
    wire [1:0] held = {1'b0, out_valid} + {1'b0, spare_valid} + {1'b0, in_flight};
    wire fetch = fetched != write_seen && held - {1'b0, pop} < 2'd2;
    wire [11:0] fetched_next = fetch ? next_pointer(fetched) : fetched;

    always @(posedge read_clk) begin
        if (fetch)
            memory_out <= memory[fetch_address];
    end

    always @(posedge read_clk) begin
        write_seen <= from_code(committed_code_sync);
        fetched <= fetched_next;
        read_code <= to_code(fetched_next, READ_OFFSET);
        if (fetch)
            fetch_address <= next_address(fetch_address);
        in_flight <= fetch;

        // two-word output queue
        if (in_flight) begin
            if (!out_valid || pop) begin
                if (spare_valid) begin
                    out_data <= spare_data;
                    spare_data <= memory_out;
                end else begin
                    out_data <= memory_out;
                end
            end else begin
                spare_data <= memory_out;
                spare_valid <= 1'b1;
            end
        end else if (pop) begin
            out_data <= spare_data;
            spare_valid <= 1'b0;
        end

        if (read_rst) begin
            fetched <= FIRST;
            fetch_address <= 11'd0;
            read_code <= READ_IN_RESET;
            write_seen <= FIRST;
            in_flight <= 1'b0;
            spare_valid <= 1'b0;
        end
    end

    // the read reset rises with the core reset or the rx reset request, so the
    // valid flop takes it asynchronously and no word is offered from that clock on
    always @(posedge read_clk or posedge read_rst) begin
        if (read_rst)
            out_valid <= 1'b0;
        else if (in_flight)
            out_valid <= 1'b1;
        else if (pop)
            out_valid <= spare_valid;
    end

    assign read_valid = out_valid;
    assign read_data = out_data;

endmodule

`default_nettype wire
