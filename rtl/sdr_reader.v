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
    output wire [91:0]  command_data,
    input  wire [3:0]   fetch_valid,
    output wire [3:0]   fetch_ready,
    input  wire [263:0] fetch_data
);

    // an empty batch still yields one word, so that read_last is seen
    wire [22:0] length_words = read_length == 26'd0 ? 23'd1 : read_length[25:3] + {22'd0, read_length[2:0] != 3'd0};
    wire [20:0] length_bursts = length_words[22:2] + {20'd0, length_words[1:0] != 2'd0};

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
    initial begin
        read_data    = 64'd0;
        read_last    = 1'b0;
        output_valid = 1'b0;
    end

    // channel n takes burst b when b mod 4 = n
    wire [3:0] extra_burst = {1'b0, &bursts[1:0], bursts[1], |bursts[1:0]};

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : command
            wire [18:0] channel_bursts = bursts[20:2] + {18'd0, extra_burst[n]};
            assign command_data[23*n+22:23*n] = {tag, slot, channel_bursts};
        end
    endgenerate

    wire [3:0] stale;
    generate
        for (n = 0; n < 4; n = n + 1) begin : staleness
            assign stale[n] = fetch_valid[n] && fetch_data[66*n+65:66*n+64] != tag;
        end
    endgenerate

    wire [63:0] head = fetch_data[66*channel +: 64];
    wire        head_valid = fetch_valid[channel] && !stale[channel] && active && command_valid == 4'b0000;
    wire        take = head_valid && (discard || !output_valid || read_ready);

    assign fetch_ready = stale | (take ? (4'b0001 << channel) : 4'b0000);
    assign read_valid  = output_valid && !rst;

    always @(posedge clk) begin
        command_valid <= command_valid & ~command_ready;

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
                read_data    <= head[63:0];
                read_last    <= words_left == 23'd1;
                words_left   <= words_left - 1'b1;
                discard      <= words_left == 23'd1;
            end
        end

        if (read_start) begin
            tag           <= tag + 1'b1;
            slot          <= read_slot;
            words_left    <= length_words;
            discard       <= 1'b0;
            bursts        <= length_bursts;
            entries_left  <= {length_bursts, 2'b00};
            channel       <= 2'd0;
            beat          <= 2'd0;
            active        <= 1'b1;
            output_valid  <= 1'b0;
            command_valid <= 4'b1111;
        end

        if (rst || sdram_in_reset) begin
            active        <= 1'b0;
            output_valid  <= 1'b0;
            read_last     <= 1'b0;
            command_valid <= 4'b0000;
        end
    end

endmodule

`default_nettype wire
