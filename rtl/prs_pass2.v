`default_nettype none

module prs_pass2 (
    input  wire        clk,
    input  wire        rst,
    input  wire [2:0]  key_columns,
    input  wire [47:0] key_offset,
    input  wire [19:0] key_width,
    input  wire [3:0]  key_string,
    input  wire [5:0]  string_maximum,
    input  wire [9:0]  partitions,
    input  wire        in_valid,
    output wire        in_ready,
    input  wire [63:0] in_data,
    input  wire [3:0]  in_count,
    input  wire        in_first,
    input  wire        in_last,
    output reg         done,
    output reg  [6:0]  error,
    output wire [22:0] row_count,
    output wire [25:0] byte_count,
    output wire [3:0]   offset_valid,
    output wire [35:0]  offset_partition,
    output wire [51:0]  offset_length,
    input  wire [3:0]   offset_done,
    input  wire [103:0] offset_value,
    input  wire [3:0]   offset_overflow,
    output wire [3:0]   row_valid,
    input  wire [3:0]   row_ready,
    output wire [255:0] row_data,
    output wire [3:0]   row_first,
    output wire [3:0]   row_last,
    output wire [35:0]  row_partition,
    output wire [51:0]  row_length,
    output wire [103:0] row_offset,
    output wire [2:0]   row_lead
);

    wire [159:0] byte_word;
    wire [127:0] byte_pick;
    wire [15:0]  byte_valid;
    wire [12:0]  key_end;
    wire [9:0]   last_word;
    wire [2:0]   key_words;
    wire         string_on;
    wire [11:0]  string_offset;
    wire [9:0]   string_word;
    wire [5:0]   string_maximum_q;
    wire [2:0]   lead;
    wire [9:0]   partitions_q;

    wire batch_start;

    // gathers and overrun flags clear as the first word of a batch is taken
    wire batch_clear = in_valid && in_ready && in_first;

    prs_config descriptor (
        .clk(clk), .start(batch_start),
        .key_columns(key_columns), .key_offset(key_offset), .key_width(key_width),
        .key_string(key_string), .string_maximum(string_maximum), .partitions(partitions),
        .byte_word(byte_word), .byte_pick(byte_pick), .byte_valid(byte_valid),
        .key_end(key_end), .last_word(last_word), .key_words(key_words),
        .string_on(string_on), .string_offset(string_offset), .string_word(string_word),
        .string_maximum_q(string_maximum_q), .lead(lead), .partitions_q(partitions_q)
    );

    wire [3:0]  lane_full;
    wire [3:0]  lane_busy;
    wire [3:0]  lane_dropped;
    wire [3:0]  lane_overrun;
    wire        word_valid;
    wire [63:0] word_data;
    wire        word_start;
    wire [1:0]  word_lane;
    wire [2:0]  word_shift;
    wire        word_early;
    wire [9:0]  word_span;
    wire [9:0]  word_final;
    wire [12:0] word_length;
    wire        word_end;
    wire        split_busy;
    wire [4:0]  split_error;

    prs_split splitter (
        .clk(clk), .rst(rst),
        .in_valid(in_valid), .in_ready(in_ready), .in_data(in_data), .in_count(in_count),
        .in_first(in_first), .in_last(in_last),
        .stall(|lane_full), .reopen(done), .key_end(key_end), .lead(lead),
        .string_on(string_on), .string_offset(string_offset),
        .string_maximum(string_maximum_q),
        .word_valid(word_valid), .word_data(word_data), .word_start(word_start),
        .word_lane(word_lane), .word_shift(word_shift), .word_early(word_early),
        .word_span(word_span), .word_final(word_final), .word_length(word_length),
        .word_end(word_end), .busy(split_busy), .batch_start(batch_start),
        .error(split_error), .row_count(row_count), .byte_count(byte_count)
    );

    assign row_lead = lead;

    // lanes

    genvar l;
    generate
        for (l = 0; l < 4; l = l + 1) begin : lane
            prs_lane2 unit (
                .clk(clk), .rst(rst), .clear(batch_clear),
                .word_valid(word_valid), .word_data(word_data),
                .word_start(word_start && word_lane == l),
                .word_shift(word_shift), .word_early(word_early), .word_span(word_span),
                .word_final(word_final), .word_length(word_length), .word_end(word_end),
                .lead(lead),
                .byte_word(byte_word), .byte_pick(byte_pick), .byte_valid(byte_valid),
                .last_word(last_word), .key_words(key_words),
                .string_on(string_on), .string_word(string_word),
                .string_maximum(string_maximum_q), .partitions(partitions_q),
                .offset_valid(offset_valid[l]),
                .offset_partition(offset_partition[9*l +: 9]),
                .offset_length(offset_length[13*l +: 13]),
                .offset_done(offset_done[l]),
                .offset_value(offset_value[26*l +: 26]),
                .offset_overflow(offset_overflow[l]),
                .row_valid(row_valid[l]), .row_ready(row_ready[l]),
                .row_data(row_data[64*l +: 64]),
                .row_first(row_first[l]), .row_last(row_last[l]),
                .row_partition(row_partition[9*l +: 9]),
                .row_length(row_length[13*l +: 13]),
                .row_offset(row_offset[26*l +: 26]),
                .nearly_full(lane_full[l]), .busy(lane_busy[l]),
                .dropped(lane_dropped[l]), .overrun(lane_overrun[l])
            );
        end
    endgenerate

    // done once the last word has passed and every row has left its lane
    reg ending;

    always @(posedge clk) begin
        if (rst) begin
            ending <= 1'b0;
            done   <= 1'b0;
        end else begin
            done <= 1'b0;
            if (word_end)
                ending <= 1'b1;
            else if (ending && !split_busy && lane_busy == 4'b0000) begin
                ending <= 1'b0;
                done   <= 1'b1;
            end
        end
    end

    // offset overflow and the lanes' overrun flags join the splitter's errors
    always @(posedge clk) begin
        if (rst)
            error <= 7'd0;
        else if (batch_clear)
            error <= 7'd0;
        else
            error <= {|lane_overrun, split_error[4:3], error[3] | (|lane_dropped), split_error[2:0]};
    end

endmodule

`default_nettype wire
