`default_nettype none

module prs_align (
    input  wire        clk,
    input  wire        rst,
    input  wire        word_valid,
    input  wire [63:0] word_data,
    input  wire        word_start,
    input  wire [2:0]  word_pos,
    input  wire [12:0] word_length,
    input  wire        word_end,
    input  wire        hold,
    output reg         out_valid,
    output reg  [8:0]  out_index,
    output reg  [63:0] out_data,
    output reg         out_first,
    output reg         out_last,
    output reg  [12:0] out_length,
    output wire        busy
);

    reg        active;
    reg        flush;
    reg [2:0]  shift;
    reg [12:0] length;
    reg [9:0]  left;
    reg [8:0]  index;
    reg [8:0]  final_index;
    reg [63:0] previous;

    wire [13:0] span_bytes = {11'b0, word_pos} + {1'b0, word_length} + 14'd7;
    wire [9:0]  span       = span_bytes[12:3];
    wire [12:0] size_last  = word_length - 13'd1;

    // bytes shift..7 of the previous word, then bytes 0..shift-1 of this one
    wire [127:0] pair    = {word_data, previous};
    wire [127:0] spare   = {64'b0, previous};
    wire [63:0]  joined  = (shift == 3'd0) ? word_data : pair[{1'b0, shift, 3'b000} +: 64];
    wire [63:0]  drained = (shift == 3'd0) ? 64'd0 : spare[{1'b0, shift, 3'b000} +: 64];

    wire start_emit = word_valid && word_start && word_pos == 3'd0;
    wire flush_emit = flush && !hold;
    wire next_emit  = word_valid && active && !word_start;

    assign busy = active || flush;

    // A row still open at the end of the batch is padded with zero bytes to its length, so
    // every row dealt to a lane completes and the lanes drain.
    always @(posedge clk) begin
        if (rst) begin
            active    <= 1'b0;
            flush     <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            out_valid <= start_emit || next_emit || flush_emit;
            if (flush_emit && index == final_index)
                flush <= 1'b0;
            if (word_valid && word_start) begin
                active <= span != 10'd1 && !word_end;
                flush  <= span != 10'd1 && word_end;
            end else if (next_emit && left == 10'd1) begin
                active <= 1'b0;
                flush  <= index != final_index;
            end else if (next_emit && word_end) begin
                active <= 1'b0;
                flush  <= 1'b1;
            end
        end

        if (word_valid && word_start) begin
            shift       <= word_pos;
            length      <= word_length;
            left        <= span - 10'd1;
            index       <= (word_pos == 3'd0) ? 9'd1 : 9'd0;
            final_index <= size_last[11:3];
        end else if (next_emit || flush_emit) begin
            left  <= left - 10'd1;
            index <= index + 9'd1;
        end

        if (flush_emit)
            previous <= 64'd0;
        else if (word_valid)
            previous <= word_data;

        out_first  <= start_emit || (!(word_valid && word_start) && index == 9'd0);
        out_length <= (word_valid && word_start) ? word_length : length;
        if (start_emit) begin
            out_index <= 9'd0;
            out_data  <= word_data;
            out_last  <= word_length[12:3] == 10'd1 && word_length[2:0] == 3'd0;
        end else if (flush_emit) begin
            out_index <= index;
            out_data  <= drained;
            out_last  <= index == final_index;
        end else begin
            out_index <= index;
            out_data  <= joined;
            out_last  <= index == final_index;
        end
    end

endmodule

`default_nettype wire
