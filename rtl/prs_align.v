`default_nettype none

module prs_align (
    input  wire        clk,
    input  wire        rst,
    input  wire        word_valid,
    input  wire [63:0] word_data,
    input  wire        word_start,
    input  wire [2:0]  word_shift,
    input  wire        word_early,
    input  wire [9:0]  word_span,
    input  wire [9:0]  word_final,
    input  wire [12:0] word_length,
    input  wire        word_end,
    input  wire        hold,
    input  wire [9:0]  mark,
    output reg         out_valid,
    output reg  [9:0]  out_index,
    output wire [9:0]  next_index,
    output reg  [63:0] out_data,
    output reg         out_first,
    output reg         out_last,
    output reg  [12:0] out_length,
    output reg         out_mark,
    output wire        busy
);

    // The stream words are registered on entry, so the rotation amount for each word can be
    // chosen a clock ahead and taken from a flop. Rows of a lane start at least four words apart.
    reg        in_valid;
    reg [63:0] in_data;
    reg        in_start;
    reg [2:0]  in_shift;
    reg        in_early;
    reg [9:0]  in_span;
    reg [9:0]  in_final;
    reg [12:0] in_length;
    reg        in_end;

    always @(posedge clk) begin
        if (rst) begin
            in_valid <= 1'b0;
            in_start <= 1'b0;
        end else begin
            in_valid <= word_valid;
            in_start <= word_valid && word_start;
        end
        in_data   <= word_data;
        in_shift  <= word_shift;
        in_early  <= word_early;
        in_span   <= word_span;
        in_final  <= word_final;
        in_length <= word_length;
        in_end    <= word_end;
    end

    reg        active;
    reg        flush;
    reg [2:0]  shift;
    reg [2:0]  select;
    reg [12:0] length;
    reg [9:0]  left;
    reg [9:0]  index;
    reg [9:0]  final_index;
    reg [63:0] previous;

    // A row starts at the lead byte of its first word, so an output word starts word_shift bytes
    // into a stream word, and the first one in the previous stream word when word_early is set.
    wire start_emit = in_start && in_early;
    wire flush_emit = flush && !hold;
    wire next_emit  = in_valid && active && !in_start;

    // a flushed word takes zero bytes past the row's end
    wire [63:0]  incoming = flush_emit ? 64'd0 : in_data;
    wire [127:0] pair     = {incoming, previous};
    wire [63:0]  joined   = (select == 3'd0) ? incoming : pair[{1'b0, select, 3'b000} +: 64];

    assign busy = in_valid || active || flush;

    // out_index on the next clock, for compares that the lane takes behind a flop of its own
    assign next_index = start_emit ? 10'd0 : index;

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
            if (in_start) begin
                active <= in_span != 10'd1 && !in_end;
                flush  <= (in_span != 10'd1) ? in_end : in_final != 10'd0;
            end else if (next_emit && left == 10'd1) begin
                active <= 1'b0;
                flush  <= index != final_index;
            end else if (next_emit && in_end) begin
                active <= 1'b0;
                flush  <= 1'b1;
            end
        end

        if (in_start) begin
            shift       <= in_shift;
            length      <= in_length;
            left        <= in_span - 10'd1;
            index       <= {9'd0, in_early};
            final_index <= in_final;
        end else if (next_emit || flush_emit) begin
            left  <= left - 10'd1;
            index <= index + 10'd1;
        end

        // the rotation for the next clock's word, from the row that starts with it
        if (word_valid && word_start)
            select <= word_shift;
        else if (in_start)
            select <= in_shift;
        else
            select <= shift;

        if (flush_emit)
            previous <= 64'd0;
        else if (in_valid)
            previous <= in_data;

        // out_mark flags the word at index mark, so that the lane needs no compare behind the flop
        out_first  <= start_emit || (!in_start && index == 10'd0);
        out_length <= in_start ? in_length : length;
        out_data   <= joined;
        out_index  <= next_index;
        if (start_emit) begin
            out_last  <= in_final == 10'd0;
            out_mark  <= mark == 10'd0;
        end else begin
            out_last  <= index == final_index;
            out_mark  <= index == mark;
        end
    end

endmodule

`default_nettype wire
