`default_nettype none

module prs_split (
    input  wire        clk,
    input  wire        rst,
    input  wire        in_valid,
    output wire        in_ready,
    input  wire [63:0] in_data,
    input  wire [3:0]  in_count,
    input  wire        in_first,
    input  wire        in_last,
    input  wire        stall,
    input  wire        reopen,
    input  wire [12:0] key_end,
    input  wire [2:0]  lead,
    input  wire        string_on,
    input  wire [11:0] string_offset,
    input  wire [5:0]  string_maximum,
    output reg         word_valid,
    output reg  [63:0] word_data,
    output reg         word_start,
    output reg  [1:0]  word_lane,
    output reg  [2:0]  word_shift,
    output reg         word_early,
    output reg  [9:0]  word_span,
    output reg  [9:0]  word_final,
    output reg  [12:0] word_length,
    output reg         word_end,
    output wire        busy,
    output wire        batch_start,
    output reg  [4:0]  error,
    output reg  [22:0] row_count,
    output reg  [25:0] byte_count
);

    // two-word window, so a length field that straddles words is read in one piece
    reg        hold_valid;
    reg [63:0] hold_data;
    reg [3:0]  hold_count;
    reg        hold_first;
    reg        hold_last;

    reg        work_valid;
    reg [63:0] work_data;
    reg [3:0]  work_count;
    reg        work_first;
    reg        work_last;

    reg        entry_valid;
    reg [63:0] entry_data;
    reg [3:0]  entry_count;
    reg        entry_first;
    reg        entry_last;

    reg        spare_valid;
    reg [63:0] spare_data;
    reg [3:0]  spare_count;
    reg        spare_first;
    reg        spare_last;

    reg        closed;
    reg [4:0]  settle;

    wire work_go   = work_valid && (work_last || hold_valid) && !stall && settle == 5'd0;
    wire work_free = !work_valid || work_go;
    wire hold_go   = hold_valid && work_free;
    wire hold_free = !hold_valid || hold_go;

    // Input words pass a two-entry skid (entry and spare) ahead of the window, so the sender's
    // valid reaches nothing but these registers. in_ready is a flop of its own, reset
    // asynchronously so that it needs no reset gate, and taken from the next spare and closed flags.
    reg        room;
    initial room = 1'b0;

    assign in_ready = room;

    wire take       = in_valid && in_ready;
    wire accept     = entry_valid && hold_free;
    wire entry_free = !entry_valid || hold_free;
    wire spare_next = !entry_free && (take || spare_valid);
    wire closed_next = take && in_last ? 1'b1 : reopen ? 1'b0 : closed;

    always @(posedge clk or posedge rst)
        if (rst)
            room <= 1'b0;
        else
            room <= !closed_next && !spare_next;

    assign busy        = entry_valid || spare_valid || hold_valid || work_valid || word_valid;
    assign batch_start = accept && entry_first;

    always @(posedge clk) begin
        if (rst) begin
            entry_valid <= 1'b0;
            spare_valid <= 1'b0;
            hold_valid  <= 1'b0;
            work_valid  <= 1'b0;
            closed      <= 1'b0;
            settle      <= 5'd0;
        end else begin
            // wait for the descriptor decode, which takes 16 clocks from the first word
            if (batch_start)
                settle <= 5'd17;
            else if (settle != 5'd0)
                settle <= settle - 5'd1;

            if (entry_free) begin
                entry_valid <= spare_valid || take;
                spare_valid <= 1'b0;
            end else if (take) begin
                spare_valid <= 1'b1;
            end

            if (accept)
                hold_valid <= 1'b1;
            else if (hold_go)
                hold_valid <= 1'b0;

            if (hold_go)
                work_valid <= 1'b1;
            else if (work_go)
                work_valid <= 1'b0;

            if (take && in_last)
                closed <= 1'b1;
            else if (reopen)
                closed <= 1'b0;
        end

        if (take) begin
            spare_data  <= in_data;
            spare_count <= in_count;
            spare_first <= in_first;
            spare_last  <= in_last;
        end

        if (entry_free) begin
            entry_data  <= spare_valid ? spare_data : in_data;
            entry_count <= spare_valid ? spare_count : in_count;
            entry_first <= spare_valid ? spare_first : in_first;
            entry_last  <= spare_valid ? spare_last : in_last;
        end

        if (accept) begin
            hold_data  <= entry_data;
            hold_count <= entry_count;
            hold_first <= entry_first;
            hold_last  <= entry_last;
        end

        if (hold_go) begin
            work_data  <= hold_data;
            work_count <= hold_count;
            work_first <= hold_first;
            work_last  <= hold_last;
        end
    end

    // row walk
    reg  [12:0] gap;
    reg         stopped;

    // The length checks are made at all eight byte positions at once and the row's position
    // picks one, so the wide compares stay off the gap recurrence.
    wire [71:0] window = {hold_data[7:0], work_data};
    wire [7:0]  bad_at;
    wire [7:0]  short_at;

    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : check
            wire [15:0] candidate = window[8*p +: 16];
            assign bad_at[p]   = candidate < 16'd8 || candidate > 16'd4096;
            assign short_at[p] = candidate < {3'b000, key_end};
        end
    endgenerate

    wire [2:0]  position   = gap[2:0];
    wire        row_here   = gap < {9'b0, work_count};
    wire [15:0] length     = window[{1'b0, position, 3'b000} +: 16];
    wire        field_cut  = work_last && ({1'b0, position} == work_count - 4'd1);
    wire        length_bad = bad_at[position];
    wire        key_cut    = short_at[position];
    wire [12:0] row_end    = {10'b0, position} + length[12:0];
    wire [12:0] next_start = row_here ? row_end : gap;
    wire [12:0] span_bytes = row_end + 13'd7;
    wire [12:0] final_byte = length[12:0] + {10'b0, lead} - 13'd1;
    wire        end_cut    = work_last && (field_cut || next_start != {9'b0, work_count});
    wire        row_good   = row_here && !field_cut && !length_bad && !key_cut;

    // string length bytes
    // At most one length byte lies in a word, because rows have at least 8 bytes. The byte of an
    // open row is read a word ahead from hold_data and checked in the word that holds it, ahead
    // of any row that starts later in that word. The byte of a row that starts in its own word is
    // checked a clock later, in time for the next row start at least a word later. Both compare
    // the string's end with gap, the distance to the row's end.
    reg         string_wait;
    reg         string_soon;
    reg  [9:0]  string_words;
    reg  [2:0]  string_pos;
    reg  [8:0]  words_less;
    reg         near_here;
    reg         near_long;
    reg  [8:0]  near_end;
    reg         check_new;
    reg         check_last;
    reg  [5:0]  check_maximum;
    reg  [7:0]  check_byte;
    reg  [12:0] check_room;
    reg         end_found;

    wire [3:0] string_lane  = {1'b0, position} + {1'b0, string_offset[2:0]};
    wire [8:0] offset_words = string_offset[11:3];
    wire       string_row   = string_on && row_here;
    wire       string_new   = string_row && offset_words == 9'd0 && !string_lane[3]
                              && {1'b0, string_lane[2:0]} < work_count;

    // an open row's byte in the next word, or that of a row starting here
    wire       far_next   = string_soon;
    wire       row_next   = (offset_words == 9'd1 && !string_lane[3])
                            || (offset_words == 9'd0 && string_lane[3]);
    wire       row_far    = !row_next && (offset_words != 9'd0 || string_lane[3]);
    wire       row_soon   = (offset_words == 9'd2 && !string_lane[3])
                            || (offset_words == 9'd1 && string_lane[3]);
    wire [2:0] near_pos   = far_next ? string_pos : string_lane[2:0];
    wire [7:0] near_byte  = hold_data[{near_pos, 3'b000} +: 8];
    wire       near_valid = {1'b0, near_pos} < hold_count;

    wire [7:0] new_byte = work_data[{string_lane[2:0], 3'b000} +: 8];

    // The ends are below 512, so only the low bits of gap take a compare. A row that starts in
    // its word holds its string byte at an offset below 8, and the string ends past the row where
    // offset + byte + 1 > length, that is, where the byte is at least the room, length - offset.
    // The room is taken from the row's own length field, so the check needs no distance from
    // the walk, which the last word of a batch clears.
    // Both compares of that byte are taken a clock late, behind its flop.
    wire gap_short  = gap[12:9] == 4'd0;
    wire room_short = check_room[12:8] == 5'd0;
    wire check_long = check_byte > {2'b00, check_maximum};
    wire old_fault = !stopped && near_here && (near_long || (gap_short && near_end > gap[8:0]));
    wire new_fault = check_new && word_start
                     && (check_long || (room_short && check_byte >= check_room[7:0]));

    wire go_on = !stopped && !old_fault && !new_fault;

    wire [2:0] found;
    assign found[0] = go_on && row_here && !field_cut && length_bad;
    assign found[1] = go_on && row_here && !field_cut && !length_bad && key_cut;
    assign found[2] = go_on && !found[0] && !found[1] && end_cut;

    always @(posedge clk) begin
        if (rst) begin
            string_wait <= 1'b0;
            string_soon <= 1'b0;
            near_here   <= 1'b0;
            check_new   <= 1'b0;
            check_last  <= 1'b0;
            end_found   <= 1'b0;
        end else begin
            // string_soon is set when the open row's byte lies a word after the next
            if (work_go && work_last) begin
                string_wait <= 1'b0;
                string_soon <= 1'b0;
                near_here   <= 1'b0;
            end else if (work_go) begin
                string_wait <= string_row ? row_far : string_wait && !string_soon;
                string_soon <= string_row ? row_soon : string_wait && string_words == 10'd2;
                near_here   <= (string_row ? row_next : far_next) && near_valid;
            end
            check_new  <= work_go && string_new;
            check_last <= work_go && work_last;
            // a truncated last row is reported after a string byte of that word
            end_found  <= work_go && found[2];
        end

        words_less <= offset_words - 9'd1;
        if (work_go) begin
            string_words <= string_row ? {1'b0, string_lane[3] ? offset_words : words_less}
                                       : string_words - 10'd1;
            if (string_row)
                string_pos <= string_lane[2:0];
            near_long <= near_byte > {2'b00, string_maximum};
            near_end  <= {6'd0, near_pos} + {1'b0, near_byte} + 9'd1;
        end
        check_maximum <= string_maximum;
        check_byte    <= new_byte;
        check_room    <= length[12:0] - {10'd0, string_offset[2:0]};
    end

    // a string longer than its maximum ranks ahead of one past its row's end
    wire [4:0] first_found = new_fault ? {!check_long, check_long, 3'b000}
                           : end_found ? 5'b00100
                           : (work_go && old_fault) ? {!near_long, near_long, 3'b000}
                           : work_go ? {3'b000, found[1:0]}
                           : 5'b00000;

    always @(posedge clk) begin
        if (rst) begin
            word_valid <= 1'b0;
            word_start <= 1'b0;
            word_lane  <= 2'd0;
            stopped    <= 1'b0;
            gap        <= 13'd0;
        end else begin
            word_valid <= work_go;
            word_start <= work_go && go_on && row_good;
            // the walk starts afresh after the last word of a batch
            if (work_go && work_last) begin
                gap     <= 13'd0;
                stopped <= 1'b0;
            end else if (work_go) begin
                gap     <= next_start - 13'd8;
                stopped <= stopped || found != 3'b000 || old_fault || new_fault;
            end else if (new_fault && !check_last) begin
                stopped <= 1'b1;
            end

            // rows are dealt in turn, and the count moves after the row is issued to keep
            // it off the length decode path
            if (work_go && work_first)
                word_lane <= 2'd0;
            else if (word_start)
                word_lane <= word_lane + 2'd1;
        end

        word_data   <= work_data;
        word_length <= length[12:0];

        // The aligners' row arithmetic is done once here. A row takes span stream words, and its
        // word with index final holds its last byte once it starts lead bytes into its first word.
        word_shift  <= position - lead;
        word_early  <= position <= lead;
        word_span   <= span_bytes[12:3];
        word_final  <= final_byte[12:3];
        word_end    <= work_go && work_last;
    end

    // counts and errors, cleared by the first word of a batch
    always @(posedge clk) begin
        if (rst) begin
            error      <= 5'b00000;
            row_count  <= 23'd0;
            byte_count <= 26'd0;
        end else begin
            if (accept && entry_first)
                byte_count <= {22'b0, entry_count};
            else if (accept && byte_count <= 26'h3FFFFFF - {22'b0, entry_count})
                byte_count <= byte_count + {22'b0, entry_count};
            else if (accept)
                byte_count <= 26'h3FFFFFF;

            if (accept && entry_first)
                row_count <= 23'd0;
            else if (word_start && row_count != 23'h7FFFFF)
                row_count <= row_count + 23'd1;

            // cleared as the sender hands over the first word, so a stale error never meets
            // the new batch while that word waits in the skid. Only the first cause is kept.
            if (take && in_first)
                error <= 5'b00000;
            else if (error == 5'b00000)
                error <= first_found;
        end
    end

endmodule

`default_nettype wire
