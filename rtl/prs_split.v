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
    output reg         word_valid,
    output reg  [63:0] word_data,
    output reg         word_start,
    output reg  [1:0]  word_lane,
    output reg  [2:0]  word_pos,
    output reg  [12:0] word_length,
    output reg         word_end,
    output wire        busy,
    output wire        batch_start,
    output reg  [2:0]  error,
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
    wire [12:0] next_start = row_here ? {10'b0, position} + length[12:0] : gap;
    wire        end_cut    = work_last && (field_cut || next_start != {9'b0, work_count});
    wire        row_good   = row_here && !field_cut && !length_bad && !key_cut;
    wire        go_on      = !stopped;

    wire [2:0] found;
    assign found[0] = go_on && row_here && !field_cut && length_bad;
    assign found[1] = go_on && row_here && !field_cut && !length_bad && key_cut;
    assign found[2] = go_on && !found[0] && !found[1] && end_cut;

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
                stopped <= stopped || found != 3'b000;
            end

            // rows are dealt in turn, and the count moves after the row is issued to keep
            // it off the length decode path
            if (work_go && work_first)
                word_lane <= 2'd0;
            else if (word_start)
                word_lane <= word_lane + 2'd1;
        end

        word_data   <= work_data;
        word_pos    <= position;
        word_length <= length[12:0];
        word_end    <= work_go && work_last;
    end

    // counts and errors, cleared by the first word of a batch
    always @(posedge clk) begin
        if (rst) begin
            error      <= 3'b000;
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
            // the new batch while that word waits in the skid
            if (take && in_first)
                error <= 3'b000;
            else if (work_go)
                error <= error | found;
        end
    end

endmodule

`default_nettype wire
