`default_nettype none

module prs_lane2 (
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
    input  wire [2:0]   lead,
    input  wire [159:0] byte_word,
    input  wire [127:0] byte_pick,
    input  wire [15:0]  byte_valid,
    input  wire [9:0]   last_word,
    input  wire [2:0]   key_words,
    input  wire         string_on,
    input  wire [9:0]   string_word,
    input  wire [5:0]   string_maximum,
    input  wire [9:0]   partitions,
    output wire         offset_valid,
    output reg  [8:0]   offset_partition,
    output reg  [12:0]  offset_length,
    input  wire         offset_done,
    input  wire [25:0]  offset_value,
    input  wire         offset_overflow,
    output wire         row_valid,
    input  wire         row_ready,
    output wire [63:0]  row_data,
    output wire         row_first,
    output wire         row_last,
    output wire [8:0]   row_partition,
    output wire [12:0]  row_length,
    output wire [25:0]  row_offset,
    output reg          nearly_full,
    output wire         busy,
    output reg          dropped,
    output wire         overrun
);

    localparam integer ROWS = 8;

    // realigned words into the ring
    reg  [10:0] write_pointer;
    reg  [10:0] read_pointer;
    reg         ring_tight;
    wire        aligned_valid;
    wire [9:0]  aligned_index;
    wire [9:0]  next_aligned_index;
    wire [63:0] aligned_data;
    wire        aligned_first;
    wire        aligned_last;
    wire [12:0] aligned_length;
    wire        aligned_mark;
    wire        align_busy;

    prs_align align (
        .clk(clk), .rst(rst),
        .word_valid(word_valid), .word_data(word_data), .word_start(word_start),
        .word_shift(word_shift), .word_early(word_early), .word_span(word_span),
        .word_final(word_final), .word_length(word_length), .word_end(word_end), .hold(ring_tight),
        .mark(string_word),
        .out_valid(aligned_valid), .out_index(aligned_index), .next_index(next_aligned_index),
        .out_data(aligned_data),
        .out_first(aligned_first), .out_last(aligned_last), .out_length(aligned_length),
        .out_mark(aligned_mark),
        .busy(align_busy)
    );

    wire        read_issue;
    wire [63:0] ring_data;

    prs_ring ring (
        .clk(clk),
        .write_enable(aligned_valid), .write_address(write_pointer[9:0]), .write_data(aligned_data),
        .read_address(read_pointer[9:0]), .read_data(ring_data)
    );

    // key and hash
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
        .in_valid(aligned_valid), .in_index(aligned_index), .next_index(next_aligned_index),
        .in_data(aligned_data),
        .in_last(aligned_last), .in_mark(aligned_mark), .in_length(aligned_length),
        .byte_word(byte_word), .byte_pick(byte_pick), .byte_valid(byte_valid),
        .last_word(last_word),
        .string_on(string_on), .string_maximum(string_maximum),
        .key_valid(key_valid), .key(key), .key_length(key_length), .key_write(key_write),
        .string_valid(string_valid), .string_data(string_data), .string_last(string_last),
        .string_top(string_top)
    );

    // a row at lead takes lead more bytes of ring words
    wire        hash_done;
    wire [8:0]  hash_partition;
    wire [12:0] hash_length;
    wire        hash_busy;
    wire [3:0]  round_up     = {1'b0, lead} + 4'd7;
    wire [12:0] hash_rounded = hash_length + {9'b0, round_up};

    // a pass-two lane holds at most seven rows, so as many keys can wait
    prs_hash #(.WAIT_BITS(3)) hasher (
        .clk(clk), .rst(rst), .clear(clear),
        .load(key_valid), .key(key), .key_words(key_words), .length(key_length),
        .key_write(key_write),
        .string_on(string_on), .string_valid(string_valid), .string_data(string_data),
        .string_last(string_last), .string_top(string_top),
        .partitions(partitions),
        .done(hash_done), .partition(hash_partition), .done_length(hash_length),
        .busy(hash_busy), .overrun(overrun)
    );

    // Row entries stay in order from the hash to the last word read, and the offset pipeline
    // answers in request order, so one index serves the entry and its offset.
    reg [8:0]  entry_partition [0:ROWS-1];
    reg [12:0] entry_length [0:ROWS-1];
    reg [9:0]  entry_words [0:ROWS-1];
    reg [25:0] entry_offset [0:ROWS-1];
    reg        entry_overflow [0:ROWS-1];
    reg        entry_single [0:ROWS-1];
    reg [3:0]  entry_write;
    reg [3:0]  result_write;
    reg [3:0]  entry_read;
    reg [3:0]  rows;
    reg        request;
    initial request = 1'b0;

    // the port flops reset asynchronously, so nothing moves in the first clock of a reset
    assign offset_valid = request;

    always @(posedge clk or posedge rst)
        if (rst)
            request <= 1'b0;
        else
            request <= hash_done;

    always @(posedge clk) begin
        if (rst) begin
            entry_write  <= 4'd0;
            result_write <= 4'd0;
        end else begin
            if (hash_done)
                entry_write <= entry_write + 4'd1;
            if (offset_done)
                result_write <= result_write + 4'd1;
        end

        offset_partition <= hash_partition;
        offset_length    <= hash_length;
        if (hash_done) begin
            entry_partition[entry_write[2:0]] <= hash_partition;
            entry_length[entry_write[2:0]]    <= hash_length;
            entry_words[entry_write[2:0]]     <= hash_rounded[12:3];
            entry_single[entry_write[2:0]]    <= hash_rounded[12:3] == 10'd1;
        end
        if (offset_done) begin
            entry_offset[result_write[2:0]]   <= offset_value;
            entry_overflow[result_write[2:0]] <= offset_overflow;
        end
    end

    // read the head row out of the ring
    localparam integer DEPTH = 4;

    reg        streaming;
    reg [9:0]  words_left;
    reg        fetch_valid;
    reg        fetch_first;
    reg        fetch_last;
    reg [8:0]  fetch_partition;
    reg [12:0] fetch_length;
    reg [25:0] fetch_offset;
    reg [2:0]  queue_count;

    // Every flag behind read_issue and head_done is a flop loaded with its next value. Left as
    // compares, the pointer sum shared a carry chain with the fill flags and ran into rows.
    reg        head_ready;
    reg        word_ready;
    reg        room;
    reg        last_left;
    reg        retired;
    reg [3:0]  entry_after;
    reg [10:0] read_after;

    wire [8:0]  head_partition = entry_partition[entry_read[2:0]];
    wire [12:0] head_length    = entry_length[entry_read[2:0]];
    wire [25:0] head_offset    = entry_offset[entry_read[2:0]];
    wire        head_overflow  = entry_overflow[entry_read[2:0]];
    wire [9:0]  head_words     = entry_words[entry_read[2:0]];
    wire        head_single    = entry_single[entry_read[2:0]];

    assign read_issue = head_ready && word_ready && (head_overflow || room);

    wire        head_done   = read_issue && (streaming ? last_left : head_single);
    wire        fetch_next  = read_issue && !head_overflow;
    wire        row_started = word_valid && word_start;
    wire [3:0]  rows_next   = rows + {3'b000, row_started} - {3'b000, retired};
    wire [10:0] used        = write_pointer - read_pointer;

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 11'd0;
            read_pointer  <= 11'd0;
            read_after    <= 11'd1;
            entry_read    <= 4'd0;
            entry_after   <= 4'd1;
            rows          <= 4'd0;
            streaming     <= 1'b0;
            fetch_valid   <= 1'b0;
            dropped       <= 1'b0;
            nearly_full   <= 1'b0;
            ring_tight    <= 1'b0;
            word_ready    <= 1'b0;
            head_ready    <= 1'b0;
            retired       <= 1'b0;
        end else begin
            if (aligned_valid)
                write_pointer <= write_pointer + 11'd1;
            if (read_issue) begin
                read_pointer <= read_after;
                read_after   <= read_after + 11'd1;
            end
            word_ready  <= aligned_valid || (read_issue ? write_pointer != read_after : word_ready);
            head_ready  <= offset_done || (head_done ? result_write != entry_after : head_ready);
            // rows falls a clock after the retire, which only delays the nearly-full release
            retired     <= head_done;
            rows        <= rows_next;
            fetch_valid <= fetch_next;
            dropped     <= head_done && head_overflow;
            // The flags lag the pointers by a clock, so the word margin covers two more words. A
            // lane's rows start at least four words apart, so no row starts in the two clocks
            // that the row flag takes to stop the splitter, and rows never passes seven.
            nearly_full <= rows >= 4'd7 || used >= 11'd1000;
            ring_tight  <= used >= 11'd1016;
            if (read_issue) begin
                streaming <= !head_done;
                if (head_done) begin
                    entry_read  <= entry_after;
                    entry_after <= entry_after + 4'd1;
                end
            end
        end

        if (read_issue) begin
            words_left <= (streaming ? words_left : head_words) - 10'd1;
            last_left  <= (streaming ? words_left : head_words) == 10'd2;
        end

        fetch_first     <= !streaming;
        fetch_last      <= head_done;
        fetch_partition <= head_partition;
        fetch_length    <= head_length;
        fetch_offset    <= head_offset;
    end

    // output queue behind the ring's read register
    reg [63:0] queue_data [0:DEPTH-1];
    reg [49:0] queue_tag [0:DEPTH-1];
    reg [1:0]  queue_head;
    reg [1:0]  queue_tail;

    // the head row word is registered before it leaves the unit
    reg         row_hold;
    initial row_hold = 1'b0;
    reg  [63:0] row_word;
    reg  [49:0] row_tag;

    wire       queue_pop   = queue_count != 3'd0 && (!row_hold || row_ready);
    wire [2:0] queue_after = queue_count + {2'b00, fetch_valid} - {2'b00, queue_pop};

    // room for the word fetched next clock
    always @(posedge clk) begin
        if (rst) begin
            queue_head  <= 2'd0;
            queue_tail  <= 2'd0;
            queue_count <= 3'd0;
            room        <= 1'b1;
        end else begin
            if (fetch_valid)
                queue_tail <= queue_tail + 2'd1;
            if (queue_pop)
                queue_head <= queue_head + 2'd1;
            queue_count <= queue_after;
            room        <= fetch_next ? queue_after <= 3'd1 : queue_after <= 3'd2;
        end
        if (fetch_valid) begin
            queue_data[queue_tail] <= ring_data;
            queue_tag[queue_tail]  <= {fetch_first, fetch_last, fetch_partition, fetch_length, fetch_offset};
        end
    end

    always @(posedge clk or posedge rst)
        if (rst)
            row_hold <= 1'b0;
        else if (queue_pop)
            row_hold <= 1'b1;
        else if (row_ready)
            row_hold <= 1'b0;

    always @(posedge clk) begin
        if (queue_pop) begin
            row_word <= queue_data[queue_head];
            row_tag  <= queue_tag[queue_head];
        end
    end

    assign row_valid     = row_hold;
    assign row_data      = row_word;
    assign row_first     = row_tag[49];
    assign row_last      = row_tag[48];
    assign row_partition = row_tag[47:39];
    assign row_length    = row_tag[38:26];
    assign row_offset    = row_tag[25:0];

    assign busy = rows != 4'd0 || fetch_valid || queue_count != 3'd0 || row_hold || align_busy
                  || hash_busy || request;

    wire unused_flags = aligned_first;

endmodule

`default_nettype wire
