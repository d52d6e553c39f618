`default_nettype none

module prs_lane1 (
    input  wire         clk,
    input  wire         rst,
    input  wire         clear,
    input  wire         word_valid,
    input  wire [63:0]  word_data,
    input  wire         word_start,
    input  wire [2:0]   word_shift,
    input  wire         word_early,
    input  wire [9:0]   word_span,
    input  wire [9:0]   word_final,
    input  wire [12:0]  word_length,
    input  wire         word_end,
    input  wire [159:0] byte_word,
    input  wire [127:0] byte_pick,
    input  wire [15:0]  byte_valid,
    input  wire [9:0]   last_word,
    input  wire [2:0]   key_words,
    input  wire         string_on,
    input  wire [9:0]   string_word,
    input  wire [5:0]   string_maximum,
    input  wire [9:0]   partitions,
    output wire         count_valid,
    output wire [8:0]   count_partition,
    output wire [12:0]  count_length,
    output wire         busy,
    output wire         overrun
);

    wire        row_valid;
    wire [9:0]  row_index;
    wire [9:0]  next_row_index;
    wire [63:0] row_data;
    wire        row_first;
    wire        row_last;
    wire [12:0] row_length;
    wire        row_mark;
    wire        align_busy;

    prs_align align (
        .clk(clk), .rst(rst),
        .word_valid(word_valid), .word_data(word_data), .word_start(word_start),
        .word_shift(word_shift), .word_early(word_early), .word_span(word_span),
        .word_final(word_final), .word_length(word_length), .word_end(word_end), .hold(1'b0),
        .mark(string_word),
        .out_valid(row_valid), .out_index(row_index), .next_index(next_row_index),
        .out_data(row_data),
        .out_first(row_first), .out_last(row_last), .out_length(row_length),
        .out_mark(row_mark),
        .busy(align_busy)
    );

    wire         key_valid;
    wire [127:0] key;
    wire [12:0]  key_length;
    wire         key_write;
    wire         string_valid;
    wire [63:0]  string_data;
    wire         string_last;
    wire [2:0]   string_top;

    prs_key gather (
        .clk(clk), .rst(rst), .clear(clear),
        .in_valid(row_valid), .in_index(row_index), .next_index(next_row_index),
        .in_data(row_data), .in_last(row_last),
        .in_mark(row_mark),
        .in_length(row_length),
        .byte_word(byte_word), .byte_pick(byte_pick), .byte_valid(byte_valid),
        .last_word(last_word),
        .string_on(string_on), .string_maximum(string_maximum),
        .key_valid(key_valid), .key(key), .key_length(key_length), .key_write(key_write),
        .string_valid(string_valid), .string_data(string_data), .string_last(string_last),
        .string_top(string_top)
    );

    wire hash_busy;
    wire hash_done;

    assign count_valid = hash_done;

    prs_hash hasher (
        .clk(clk), .rst(rst), .clear(clear),
        .load(key_valid), .key(key), .key_words(key_words), .length(key_length),
        .key_write(key_write),
        .string_on(string_on), .string_valid(string_valid), .string_data(string_data),
        .string_last(string_last), .string_top(string_top),
        .partitions(partitions),
        .done(hash_done), .partition(count_partition), .done_length(count_length),
        .busy(hash_busy), .overrun(overrun)
    );

    assign busy = align_busy || row_valid || key_valid || hash_busy;

    wire unused_flags = row_first;

endmodule

`default_nettype wire
