`default_nettype none

module prs_key (
    input  wire         clk,
    input  wire         rst,
    input  wire         clear,
    input  wire         in_valid,
    input  wire [9:0]   in_index,
    input  wire [9:0]   next_index,
    input  wire [63:0]  in_data,
    input  wire         in_last,
    input  wire         in_mark,
    input  wire [12:0]  in_length,
    input  wire [159:0] byte_word,
    input  wire [127:0] byte_pick,
    input  wire [15:0]  byte_valid,
    input  wire [9:0]   last_word,
    input  wire         string_on,
    input  wire [5:0]   string_maximum,
    output reg          key_valid,
    output reg  [127:0] key,
    output reg  [12:0]  key_length,
    output wire         key_write,
    output wire         string_valid,
    output wire [63:0]  string_data,
    output wire         string_last,
    output wire [2:0]   string_top
);

    // fixed gather
    // Key bytes past the fixed key are never written and are zero from the clear at the
    // batch's first word, which pads the key without a mask. Each key byte takes its lane of
    // the word through a one-hot pick, an AND-OR that maps to fewer LUTs than a multiplexer.
    // The word index of each key byte is compared a clock ahead, with the aligner's next
    // in_index, so that the gather's writes and key_write come from flops. byte_word holds
    // still while the lane takes words (checked in simulation below).
    wire [15:0] take_byte;
    reg  [15:0] take_word;
    genvar k;
    integer l;

    generate
        for (k = 0; k < 16; k = k + 1) begin : gather
            reg [7:0] picked;

            always @(posedge clk)
                take_word[k] <= next_index == byte_word[10*k +: 10];

            assign take_byte[k] = in_valid && byte_valid[k] && take_word[k];

            always @(*) begin
                picked = 8'd0;
                for (l = 0; l < 8; l = l + 1)
                    picked = picked | (in_data[8*l +: 8] & {8{byte_pick[8*k + l]}});
            end

            always @(posedge clk)
                if (clear)
                    key[8*k +: 8] <= 8'd0;
                else if (take_byte[k])
                    key[8*k +: 8] <= picked;
        end
    endgenerate

    assign key_write = |take_byte;

`ifndef SYNTHESIS
    reg [159:0] byte_word_before;

    always @(posedge clk) begin
        byte_word_before <= byte_word;
        for (l = 0; l < 16; l = l + 1)
            if (!rst && in_valid && byte_valid[l]
                    && byte_word[10*l +: 10] != byte_word_before[10*l +: 10])
                $error("prs_key: key byte %0d changed its word while the lane takes words", l);
    end
`endif

    always @(posedge clk) begin
        if (rst)
            key_valid <= 1'b0;
        else
            key_valid <= in_valid && in_index == last_word;
        if (in_valid && in_index == last_word)
            key_length <= in_length;
    end

    // string words
    // The length byte begins its word, and a row gives at most min(n, m) string bytes. The
    // row's last word ends the string early, so no row queues words of the next one. The words
    // go to the queue straight from the aligner's output register, which marks the length byte's
    // word.
    reg       taking;
    reg [2:0] words_left;
    reg [2:0] top;

    wire       string_start = string_on && in_valid && in_mark;
    wire [7:0] length_byte  = in_data[7:0];
    wire [5:0] taken        = (length_byte > {2'b00, string_maximum}) ? string_maximum : length_byte[5:0];
    wire       string_more  = taking && in_valid;

    assign string_valid = string_start || string_more;
    assign string_data  = in_data;
    assign string_last  = string_start ? taken[5:3] == 3'd0 || in_last : words_left == 3'd1 || in_last;
    assign string_top   = string_start ? taken[2:0] : top;

    always @(posedge clk) begin
        if (rst)
            taking <= 1'b0;
        else if (string_start)
            taking <= taken[5:3] != 3'd0 && !in_last;
        else if (string_more)
            taking <= words_left != 3'd1 && !in_last;

        if (string_start) begin
            words_left <= taken[5:3];
            top        <= taken[2:0];
        end else if (string_more) begin
            words_left <= words_left - 3'd1;
        end
    end

endmodule

`default_nettype wire
