`default_nettype none

module sdr_reader (
    input  wire         clk,
    input  wire         rst,
    input  wire         sdram_in_reset,

    input  wire         read_start,
    input  wire [1:0]   read_slot,
    input  wire [25:0]  read_length,
    output wire         read_valid,
    input  wire         read_ready,
    output reg  [63:0]  read_data,
    output reg          read_last,

    output reg  [3:0]   command_valid,
    input  wire [3:0]   command_ready,
    output reg  [91:0]  command_data,
    input  wire [3:0]   fetch_valid,
    output wire [3:0]   fetch_ready,
    input  wire [263:0] fetch_data
);

    // the tag is never reset, so entries of a read cut short by a core reset
    // carry an old tag and are dropped from every channel as they arrive
    reg [1:0] tag;
    initial tag = 2'd0;

    reg [1:0]  slot;
    reg [20:0] bursts;
    reg        active;
    reg [22:0] words_left;
    reg        discard;
    reg [22:0] entries_left;
    reg [1:0]  channel;
    reg [1:0]  beat;
    reg        output_valid;
    reg [1:0]  starting;
    reg [3:0]  command_wait;
    initial begin
        read_data    = 64'd0;
        read_last    = 1'b0;
        output_valid = 1'b0;
        active       = 1'b0;
        starting     = 2'b00;
        command_wait = 4'b0000;
    end

    // A start computes words, bursts and the four commands a clock each. An
    // empty batch still yields one word, so that read_last is seen.
    wire [22:0] length_words = read_length == 26'd0 ? 23'd1 : read_length[25:3] + {22'd0, read_length[2:0] != 3'd0};
    wire [20:0] length_bursts = words_left[22:2] + {20'd0, words_left[1:0] != 2'd0};

    // channel n takes burst b when b mod 4 = n
    wire [3:0] extra_burst = {1'b0, &bursts[1:0], bursts[1], |bursts[1:0]};

    integer n;
    always @(posedge clk)
        for (n = 0; n < 4; n = n + 1)
            command_data[23*n +: 23] <= {tag, slot, bursts[20:2] + {18'd0, extra_burst[n]}};

    // Each channel has a two-entry queue beside the reader. The far skid at
    // each FIFO sees its registered ready, and the tag compare is made as an
    // entry comes in, so the take loop runs on local flops only.
    reg  [255:0] head_data;
    reg  [255:0] tail_data;
    reg  [3:0]   head_valid;
    reg  [3:0]   head_fresh;
    reg  [3:0]   tail_valid;
    reg  [3:0]   tail_fresh;
    initial begin
        head_valid = 4'b0000;
        tail_valid = 4'b0000;
    end

    // The command flops sit beside their FIFOs, so the take waits on local copies, which
    // drop a clock after their command is taken.
    wire take = active && command_wait == 4'b0000 && head_valid[channel] && head_fresh[channel]
                && (discard || !output_valid || read_ready);
    wire [3:0] pop = head_valid & (~head_fresh | (take ? (4'b0001 << channel) : 4'b0000));

    assign fetch_ready = ~tail_valid;
    wire [3:0] push = fetch_valid & ~tail_valid;

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : queue
            wire [63:0] in_data  = fetch_data[66*q +: 64];
            wire        in_fresh = fetch_data[66*q+64 +: 2] == tag;

            always @(posedge clk) begin
                // the tail is full only behind a full head, so the take steers the enable alone
                if (pop[q] || !head_valid[q]) begin
                    head_data[64*q +: 64] <= tail_valid[q] ? tail_data[64*q +: 64] : in_data;
                    head_fresh[q]         <= tail_valid[q] ? tail_fresh[q] : in_fresh;
                end
                if (pop[q] || !tail_valid[q]) begin
                    tail_data[64*q +: 64] <= in_data;
                    tail_fresh[q]         <= in_fresh;
                end
                head_valid[q] <= push[q] || (head_valid[q] && (!pop[q] || tail_valid[q]));
                tail_valid[q] <= head_valid[q] && (tail_valid[q] ? !pop[q] : push[q] && !pop[q]);

                // every entry held when a read starts has an old tag
                if (read_start) begin
                    head_fresh[q] <= 1'b0;
                    tail_fresh[q] <= 1'b0;
                end

                if (rst || sdram_in_reset) begin
                    head_valid[q] <= 1'b0;
                    tail_valid[q] <= 1'b0;
                end
            end
        end
    endgenerate

    reg [63:0] head_word;
    always @(*)
        case (channel)
            2'd0:    head_word = head_data[63:0];
            2'd1:    head_word = head_data[127:64];
            2'd2:    head_word = head_data[191:128];
            default: head_word = head_data[255:192];
        endcase

    assign read_valid = output_valid && !rst;

    always @(posedge clk) begin
        command_valid <= command_valid & ~command_ready;
        command_wait  <= command_wait & command_valid;
        starting      <= {starting[0], 1'b0};

        if (read_ready)
            output_valid <= 1'b0;

        if (take) begin
            beat         <= beat + 1'b1;
            entries_left <= entries_left - 1'b1;
            if (beat == 2'd3)
                channel <= channel + 1'b1;
            if (entries_left == 23'd1)
                active <= 1'b0;
            if (!discard) begin
                output_valid <= 1'b1;
                read_data    <= head_word;
                read_last    <= words_left == 23'd1;
                words_left   <= words_left - 1'b1;
                discard      <= words_left == 23'd1;
            end
        end

        if (starting[0])
            bursts <= length_bursts;

        if (starting[1]) begin
            entries_left  <= {bursts, 2'b00};
            active        <= 1'b1;
            command_valid <= 4'b1111;
            command_wait  <= 4'b1111;
        end

        if (read_start) begin
            tag          <= tag + 1'b1;
            slot         <= read_slot;
            words_left   <= length_words;
            discard      <= 1'b0;
            channel      <= 2'd0;
            beat         <= 2'd0;
            active       <= 1'b0;
            output_valid <= 1'b0;
            starting     <= 2'b01;
        end

        if (rst || sdram_in_reset) begin
            active        <= 1'b0;
            output_valid  <= 1'b0;
            starting      <= 2'b00;
            command_valid <= 4'b0000;
            command_wait  <= 4'b0000;
        end
    end

endmodule

`default_nettype wire
