`default_nettype none

module cdc_fifo #(
    parameter WIDTH      = 64,
    parameter DEPTH_LOG2 = 4,
    // the memory's ram_style for synthesis, which no simulator reads
    /* verilator lint_off UNUSEDPARAM */
    parameter RAM_STYLE  = "auto"
    /* verilator lint_on UNUSEDPARAM */
) (
    input  wire                  write_clk,
    input  wire                  write_rst,
    input  wire                  write_valid,
    output wire                  write_ready,
    input  wire [WIDTH-1:0]      write_data,
    output wire [DEPTH_LOG2:0]   write_level,

    input  wire                  read_clk,
    input  wire                  read_rst,
    output wire                  read_valid,
    input  wire                  read_ready,
    output wire [WIDTH-1:0]      read_data,
    output wire [DEPTH_LOG2:0]   read_level
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    function [DEPTH_LOG2:0] gray_to_binary;
        input [DEPTH_LOG2:0] gray;
        integer i;
        begin
            gray_to_binary[DEPTH_LOG2] = gray[DEPTH_LOG2];
            for (i = DEPTH_LOG2 - 1; i >= 0; i = i - 1)
                gray_to_binary[i] = gray_to_binary[i + 1] ^ gray[i];
        end
    endfunction

    (* ram_style = RAM_STYLE *) reg [WIDTH-1:0] memory [0:DEPTH-1];

    reg [DEPTH_LOG2:0] write_pointer;
    initial write_pointer = {(DEPTH_LOG2 + 1){1'b0}};
    reg [DEPTH_LOG2:0] write_pointer_gray;
    initial write_pointer_gray = {(DEPTH_LOG2 + 1){1'b0}};
    reg [DEPTH_LOG2:0] read_pointer;
    initial read_pointer = {(DEPTH_LOG2 + 1){1'b0}};
    reg [DEPTH_LOG2:0] read_pointer_gray;
    initial read_pointer_gray = {(DEPTH_LOG2 + 1){1'b0}};

    // reset handshake: a side in reset holds its request until the other
    // side acknowledges, and a pointer is cleared only while the other side
    // is blocked with its synchronizer held at zero, so the multi-bit jump
    // of the clear is never sampled
    reg write_request;
    initial write_request = 1'b1;
    reg read_request;
    initial read_request = 1'b1;
    reg read_block_q;
    initial read_block_q = 1'b1;

    wire read_request_w;
    wire read_ack_w;
    wire read_block_w;
    wire write_request_r;
    wire write_ack_r;

    cdc_sync #(.WIDTH(3)) write_handshake_sync (
        .clk (write_clk),
        .rst (1'b0),
        .d   ({read_request, write_request_r, read_block_q}),
        .q   ({read_request_w, read_ack_w, read_block_w})
    );

    cdc_sync #(.WIDTH(2)) read_handshake_sync (
        .clk (read_clk),
        .rst (1'b0),
        .d   ({write_request, read_request_w}),
        .q   ({write_request_r, write_ack_r})
    );

    // write side
    wire write_clear = read_request_w || read_ack_w;
    wire write_block = write_rst || write_request || write_clear || read_block_w;

    always @(posedge write_clk)
        if (write_rst)
            write_request <= 1'b1;
        else if (read_ack_w)
            write_request <= 1'b0;

    wire [DEPTH_LOG2:0] read_pointer_gray_w;

    cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) read_pointer_sync (
        .clk (write_clk),
        .rst (write_block),
        .d   (read_pointer_gray),
        .q   (read_pointer_gray_w)
    );

    // Room and fill are kept in flops, taken from levels a clock old and
    // corrected by the transfers since, so they see neither the caller's
    // handshake nor the domain reset, which arrives late. A level never
    // passes DEPTH outside a clear, which the block covers, so the flags test
    // its top bits. The ports still gate with their own reset and the far
    // side's request and block flags, which must act on the clock they rise.
    reg [DEPTH_LOG2:0] read_pointer_w;
    reg [DEPTH_LOG2:0] write_level_q;
    reg                write_push_q;
    reg                write_room_1;
    reg                write_room_2;
    reg                write_room_3;
    reg                write_open;
    initial write_open = 1'b0;

    assign write_ready = write_open && !write_rst && !read_request_w && !read_block_w;

    wire write_push = write_valid && write_ready;
    wire write_try  = write_valid && write_open;
    wire [DEPTH_LOG2:0] write_pointer_next = write_pointer + 1'b1;
    wire [DEPTH_LOG2:0] write_gray_next = write_pointer_next ^ (write_pointer_next >> 1);
    wire [DEPTH_LOG2:0] write_used = write_pointer - read_pointer_w;

    always @(posedge write_clk) begin
        read_pointer_w <= gray_to_binary(read_pointer_gray_w);
        write_level_q  <= write_used;
        write_push_q   <= write_push;
        write_room_1   <= !write_used[DEPTH_LOG2];
        write_room_2   <= !write_used[DEPTH_LOG2] && !(&write_used[DEPTH_LOG2-1:0]);
        write_room_3   <= !write_used[DEPTH_LOG2] && !(&write_used[DEPTH_LOG2-1:1]);
    end

    // pushes since write_level_q was taken: last clock's and this clock's
    always @(posedge write_clk)
        case ({write_push_q, write_try})
            2'b00:   write_open <= !write_block && write_room_1;
            2'b11:   write_open <= !write_block && write_room_3;
            default: write_open <= !write_block && write_room_2;
        endcase

    assign write_level = write_level_q + {{DEPTH_LOG2{1'b0}}, write_push_q};

    always @(posedge write_clk)
        if (write_push)
            memory[write_pointer[DEPTH_LOG2-1:0]] <= write_data;

    always @(posedge write_clk)
        if (write_clear) begin
            write_pointer      <= {(DEPTH_LOG2 + 1){1'b0}};
            write_pointer_gray <= {(DEPTH_LOG2 + 1){1'b0}};
        end else if (write_push) begin
            write_pointer      <= write_pointer_next;
            write_pointer_gray <= write_gray_next;
        end

    // read side
    wire read_clear = write_request_r || write_ack_r;
    wire read_block = read_rst || read_request || read_clear;

    always @(posedge read_clk) begin
        if (read_rst)
            read_request <= 1'b1;
        else if (write_ack_r)
            read_request <= 1'b0;
        read_block_q <= read_block;
    end

    wire [DEPTH_LOG2:0] write_pointer_gray_r;

    cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) write_pointer_sync (
        .clk (read_clk),
        .rst (read_block),
        .d   (write_pointer_gray),
        .q   (write_pointer_gray_r)
    );

    // a fabric register follows the RAM output register, so that read_data
    // leaves a flop and not the slow RAM output
    reg             fetched_valid;
    initial fetched_valid = 1'b0;
    reg [WIDTH-1:0] fetched_data;
    reg             output_valid;
    initial output_valid = 1'b0;
    reg [WIDTH-1:0] output_data;

    reg [DEPTH_LOG2:0] write_pointer_r;
    reg                read_fetch_q;
    reg                read_words_1;
    initial read_words_1 = 1'b0;
    reg                read_words_2;
    initial read_words_2 = 1'b0;
    wire [DEPTH_LOG2:0] read_stored = write_pointer_r - read_pointer;

    // words left after last clock's fetch, from counts a clock old
    wire read_more  = read_fetch_q ? read_words_2 : read_words_1;
    wire read_move  = fetched_valid && (!output_valid || read_ready);
    wire read_fetch = read_more && !read_clear && (!fetched_valid || read_move);
    wire [DEPTH_LOG2:0] read_pointer_next = read_pointer + 1'b1;

    always @(posedge read_clk) begin
        write_pointer_r <= gray_to_binary(write_pointer_gray_r);
        read_fetch_q    <= read_fetch;
        read_words_1    <= !read_block && |read_stored;
        read_words_2    <= !read_block && |read_stored[DEPTH_LOG2:1];
    end

    // same as !read_block but one LUT shorter, because read_request and
    // write_ack_r never rise without read_block_q
    assign read_valid = output_valid && !read_rst && !write_request_r && !read_block_q;
    assign read_data  = output_data;

    reg [DEPTH_LOG2:0] read_level_q;
    reg                read_pop_q;

    always @(posedge read_clk) begin
        read_level_q <= read_stored + {{DEPTH_LOG2{1'b0}}, fetched_valid} + {{DEPTH_LOG2{1'b0}}, output_valid};
        read_pop_q   <= read_valid && read_ready;
    end

    assign read_level = read_level_q - {{DEPTH_LOG2{1'b0}}, read_pop_q};

    always @(posedge read_clk) begin
        if (read_fetch)
            fetched_data <= memory[read_pointer[DEPTH_LOG2-1:0]];
        if (read_move)
            output_data <= fetched_data;
    end

    always @(posedge read_clk) begin
        if (read_block) begin
            fetched_valid <= 1'b0;
            output_valid  <= 1'b0;
        end else begin
            if (read_fetch)
                fetched_valid <= 1'b1;
            else if (read_move)
                fetched_valid <= 1'b0;

            if (read_move)
                output_valid <= 1'b1;
            else if (read_ready)
                output_valid <= 1'b0;
        end

        if (read_clear) begin
            read_pointer      <= {(DEPTH_LOG2 + 1){1'b0}};
            read_pointer_gray <= {(DEPTH_LOG2 + 1){1'b0}};
        end else if (read_fetch) begin
            read_pointer      <= read_pointer_next;
            read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        end
    end

endmodule

`default_nettype wire
