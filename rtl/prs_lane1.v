`default_nettype none

module prs_lane1 (
    input  wire         clk,
    input  wire         rst,
    input  wire         word_valid,
    input  wire [63:0]  word_data,
    input  wire         word_start,
    input  wire [2:0]   word_pos,
    input  wire [12:0]  word_length,
    input  wire         word_end,
    input  wire [143:0] byte_word,
    input  wire [47:0]  byte_lane,
    input  wire [15:0]  byte_valid,
    input  wire [8:0]   last_word,
    input  wire [2:0]   key_words,
    input  wire [9:0]   partitions,
    output wire         count_valid,
    output wire [8:0]   count_partition,
    output wire [12:0]  count_length,
    output wire         busy,
    output wire         overrun
);

    wire        row_valid;
    wire [8:0]  row_index;
    wire [63:0] row_data;
    wire        row_first;
    wire        row_last;
    wire [12:0] row_length;
    wire        align_busy;

    prs_align align (
        .clk(clk), .rst(rst),
        .word_valid(word_valid), .word_data(word_data), .word_start(word_start),
        .word_pos(word_pos), .word_length(word_length), .word_end(word_end), .hold(1'b0),
        .out_valid(row_valid), .out_index(row_index), .out_data(row_data),
        .out_first(row_first), .out_last(row_last), .out_length(row_length),
        .busy(align_busy)
    );

    wire         key_valid;
    wire [127:0] key;
    wire [12:0]  key_length;

    prs_key gather (
        .clk(clk), .rst(rst),
        .in_valid(row_valid), .in_index(row_index), .in_data(row_data), .in_length(row_length),
        .byte_word(byte_word), .byte_lane(byte_lane), .byte_valid(byte_valid),
        .last_word(last_word),
        .key_valid(key_valid), .key(key), .key_length(key_length)
    );

    wire hash_busy;
    wire hash_done;

    assign count_valid = hash_done;

    prs_hash hasher (
        .clk(clk), .rst(rst),
        .load(key_valid), .key(key), .key_words(key_words), .length(key_length),
        .partitions(partitions),
        .done(hash_done), .partition(count_partition), .done_length(count_length),
        .busy(hash_busy), .overrun(overrun)
    );

    assign busy = align_busy || row_valid || key_valid || hash_busy;

    wire unused_flags = row_first || row_last;

endmodule

`default_nettype wire
