`default_nettype none

module cmb_lane #(
    parameter QUEUE_LINES = 512
) (
    input  wire        clk,
    // the port flops reset asynchronously, the rest synchronously
    /* verilator lint_off SYNCASYNCNET */
    input  wire        rst,
    /* verilator lint_on SYNCASYNCNET */
    input  wire [31:0] region_base,
    input  wire [1:0]  slot,

    input  wire        row_valid,
    output wire        row_ready,
    input  wire [63:0] row_data,
    input  wire        row_first,
    input  wire        row_last,
    input  wire [8:0]  row_partition,
    input  wire [12:0] row_length,
    input  wire [25:0] row_offset,
    input  wire [2:0]  row_lead,

    input  wire        flush_start,
    output reg         flush_done,

    output wire        line_valid,
    input  wire        line_ready,
    output wire [63:0] line_data,
    output wire        line_first,
    output wire        line_last
);

    localparam MODE_CLEAR = 2'd0;
    localparam MODE_RUN   = 2'd1;
    localparam MODE_FLUSH = 2'd2;
    localparam MODE_DRAIN = 2'd3;

    // slot record: occupied 544, line index 543:524, first byte 523:518, last byte 517:512,
    // bytes 511:0
    localparam SLOT_WIDTH = 545;
    // queue record: flushed 538, first byte 537:532, line index 531:512, bytes 511:0
    localparam QUEUE_WIDTH = 539;
    localparam [9:0] QUEUE_SIZE = QUEUE_LINES;
    localparam [8:0] QUEUE_LAST = QUEUE_SIZE[8:0] - 9'd1;

    reg  [1:0]  mode;
    reg         flush_pending;
    reg  [8:0]  sweep_address;
    reg         sweep_issued;
    reg         sweep_stage_valid;
    reg  [8:0]  sweep_stage_partition;

    reg  [9:0]  queue_count;
    reg         queue_room;
    reg         queue_commit;
    reg         out_valid;
    reg         line_hold;
    reg         skid_valid;
    initial begin
        line_hold = 1'b0;
        skid_valid = 1'b0;
    end
    reg  [65:0] line_word;
    reg  [65:0] skid_word;

    // row input
    reg  [25:0] cursor;
    reg  [12:0] remaining;
    reg  [8:0]  partition;

    // row_ready is a flop, so the flush request and the queue count stay off the parser's
    // pop. It sees the count a clock earlier than a combined ready would, with the same
    // margin of four lines. The port flops reset asynchronously, so they need no reset gate.
    reg         row_open;
    initial row_open = 1'b0;

    always @(posedge clk or posedge rst)
        if (rst)
            row_open <= 1'b0;
        else
            row_open <= mode == MODE_RUN && !flush_pending && !flush_start
                        && queue_count + 10'd4 <= QUEUE_SIZE;

    assign row_ready = row_open;
    wire        row_take = row_valid && row_ready;

    // A row starts row_lead bytes into its first word, which therefore holds 8 - row_lead of
    // its bytes and is rotated as if it began row_lead bytes ahead of the row's offset.
    wire [25:0] word_offset    = row_first ? row_offset : cursor;
    wire [12:0] word_left      = row_first ? row_length : remaining;
    wire [8:0]  word_partition = row_first ? row_partition : partition;
    wire [3:0]  word_step      = row_first ? 4'd8 - {1'b0, row_lead} : 4'd8;
    wire [3:0]  word_bytes     = row_last ? word_left[3:0] : word_step;
    wire [2:0]  word_turn      = row_first ? row_offset[2:0] - row_lead : cursor[2:0];
    wire [5:0]  word_shift     = {word_turn, 3'b000};
    wire [63:0] word_rotated   = (row_data << word_shift) | (row_data >> (7'd64 - {1'b0, word_shift}));
    wire [7:0]  word_mask      = 8'hff >> (4'd8 - word_bytes);
    wire [70:0] word_window    = {63'd0, word_mask} << word_offset[5:0];
    wire [6:0]  word_end       = {1'b0, word_offset[5:0]} + {3'd0, word_bytes};
    wire [5:0]  word_last      = word_offset[5:0] + {2'd0, word_bytes} - 6'd1;

    always @(posedge clk) begin
        if (row_take) begin
            cursor    <= word_offset + {22'd0, word_step};
            remaining <= word_left - {9'd0, word_step};
            partition <= word_partition;
        end
    end

    // merge stage
    reg         merge_valid;
    reg  [63:0] merge_word;
    reg  [63:0] merge_high;
    reg  [6:0]  merge_low;
    reg  [5:0]  merge_start;
    reg  [6:0]  merge_end;
    reg  [5:0]  merge_last;
    reg  [19:0] merge_line;
    reg  [8:0]  merge_partition;

    always @(posedge clk) begin
        if (rst)
            merge_valid <= 1'b0;
        else
            merge_valid <= row_take;
        merge_word      <= word_rotated;
        merge_high      <= row_take ? word_window[63:0] : 64'd0;
        merge_low       <= word_window[70:64];
        merge_start     <= word_offset[5:0];
        merge_end       <= word_end;
        merge_last      <= word_last;
        merge_line      <= word_offset[25:6];
        merge_partition <= word_partition;
    end

    // slot memory
    // The line state sits in a memory of its own, so that the read-modify-write of every bit
    // stays within one EBR. In one 545-bit memory the state fields straddled two EBRs, which
    // the placer could put far apart.
    (* no_rw_check *)
    reg  [511:0]          slot_memory [0:511];
    (* no_rw_check *)
    reg  [32:0]           slot_state_memory [0:511];
    reg  [SLOT_WIDTH-1:0] slot_read;
    reg  [SLOT_WIDTH-1:0] last_write_data;
    reg                   slot_write;
    reg  [8:0]            slot_write_partition;
    reg  [SLOT_WIDTH-1:0] slot_write_data;

    wire [8:0] slot_read_partition = mode == MODE_RUN ? word_partition : sweep_address;

    // no_rw_check keeps yosys from adding read-first logic around the RAM. No read that
    // meets a write on the same edge is ever used.
    always @(posedge clk)
        if (slot_write) begin
            slot_memory[slot_write_partition]       <= slot_write_data[511:0];
            slot_state_memory[slot_write_partition] <= slot_write_data[544:512];
        end

    always @(posedge clk) begin
        slot_read[511:0]   <= slot_memory[slot_read_partition];
        slot_read[544:512] <= slot_state_memory[slot_read_partition];
    end

    // A write on the edge that captures the read address is not seen by that read, so the
    // most recent write is kept and used in place of the read data when the partition matches.
    // The match is decided a clock early to keep it off the RAM output path.
    reg  use_last;
    always @(posedge clk)
        use_last <= !rst && slot_write && slot_write_partition == slot_read_partition;

    wire [SLOT_WIDTH-1:0] slot_base = use_last ? last_write_data : slot_read;
    wire        base_occupied = slot_base[544];
    wire [5:0]  base_last     = slot_base[517:512];
    wire [5:0]  base_first    = slot_base[523:518];
    wire [19:0] base_line     = slot_base[543:524];

    wire [5:0]  line_start = base_occupied ? base_first : merge_start;
    wire        line_complete = merge_end[6];

    reg  [511:0] completed_bytes;
    reg  [511:0] next_bytes;
    integer b;
    always @(*) begin
        for (b = 0; b < 64; b = b + 1) begin
            completed_bytes[8*b +: 8] = merge_high[b] ? merge_word[8*(b%8) +: 8] : slot_base[8*b +: 8];
            next_bytes[8*b +: 8] = completed_bytes[8*b +: 8];
        end
        for (b = 0; b < 7; b = b + 1)
            if (merge_low[b])
                next_bytes[8*b +: 8] = merge_word[8*b +: 8];
    end

    wire [19:0] next_line  = line_complete ? merge_line + 20'd1 : merge_line;
    wire [5:0]  next_first = line_complete ? 6'd0 : line_start;

    wire        sweep_found = sweep_stage_valid && base_occupied;

    reg                    queue_push;
    reg  [QUEUE_WIDTH-1:0] queue_push_data;

    // Sweeps write an empty record over the old bytes, which are never read again. The merge
    // window is clear outside the merge stage, so completed_bytes then equals the stored bytes.
    always @(*) begin
        slot_write           = 1'b0;
        slot_write_partition = sweep_address;
        slot_write_data      = {33'd0, next_bytes};
        queue_push           = 1'b0;
        queue_push_data      = {1'b0, line_start, merge_line, completed_bytes};
        if (mode == MODE_CLEAR) begin
            slot_write = 1'b1;
        end else if (merge_valid) begin
            slot_write           = 1'b1;
            slot_write_partition = merge_partition;
            slot_write_data      = {merge_end[5:0] != 6'd0, next_line, next_first, merge_last, next_bytes};
            queue_push           = line_complete;
        end else if (sweep_stage_valid) begin
            slot_write           = 1'b1;
            slot_write_partition = sweep_stage_partition;
            queue_push           = sweep_found;
            // a flushed line ends short of byte 63, so its last byte is kept there
            queue_push_data      = {1'b1, base_first, base_line, 2'b00, base_last, completed_bytes[503:0]};
        end
    end

    always @(posedge clk)
        if (slot_write)
            last_write_data <= slot_write_data;

    // sequencing
    wire sweep_issue = mode == MODE_FLUSH && !sweep_issued && queue_room;

    always @(posedge clk) begin
        flush_done <= 1'b0;
        if (rst) begin
            mode              <= MODE_CLEAR;
            flush_pending     <= 1'b0;
            sweep_address     <= 9'd0;
            sweep_issued      <= 1'b0;
            sweep_stage_valid <= 1'b0;
        end else begin
            sweep_stage_valid <= sweep_issue;
            sweep_stage_partition <= sweep_address;
            if (flush_start)
                flush_pending <= 1'b1;
            case (mode)
                MODE_CLEAR: begin
                    sweep_address <= sweep_address + 9'd1;
                    if (sweep_address == 9'd511)
                        mode <= MODE_RUN;
                end
                MODE_RUN: begin
                    if (flush_pending && !merge_valid) begin
                        mode          <= MODE_FLUSH;
                        sweep_address <= 9'd0;
                        sweep_issued  <= 1'b0;
                    end
                end
                MODE_FLUSH: begin
                    if (sweep_issue) begin
                        sweep_address <= sweep_address + 9'd1;
                        if (sweep_address == 9'd511)
                            sweep_issued <= 1'b1;
                    end
                    if (sweep_issued && !sweep_stage_valid)
                        mode <= MODE_DRAIN;
                end
                default: begin
                    if (queue_count == 10'd0 && !queue_commit && !out_valid && !line_hold && !skid_valid) begin
                        mode          <= MODE_RUN;
                        flush_pending <= 1'b0;
                        flush_done    <= 1'b1;
                    end
                end
            endcase
        end
    end

    // queue of completed lines
    (* no_rw_check *)
    reg  [QUEUE_WIDTH-1:0] queue_memory [0:QUEUE_LINES-1];
    reg  [QUEUE_WIDTH-1:0] queue_read;
    reg  [8:0]             queue_write_address;
    reg  [8:0]             queue_read_address;
    reg                    queue_read_valid;
    wire                   queue_load;

    // Every merge or sweep cycle writes the entry at the write pointer, and the pointer moves
    // on the next clock if that entry was a line. This keeps the sweep's late push decision
    // off the pointer, count and room logic.
    wire       queue_write      = merge_valid || sweep_stage_valid;
    wire [8:0] queue_write_step = queue_write_address == QUEUE_LAST ? 9'd0 : queue_write_address + 9'd1;
    wire [8:0] queue_write_at   = queue_commit ? queue_write_step : queue_write_address;
    wire [8:0] queue_read_step  = queue_read_address == QUEUE_LAST ? 9'd0 : queue_read_address + 9'd1;

    // The read port shows the line after the one being sent. It still shows the loaded line
    // for one clock after a load, which costs nothing because every line takes at least two
    // clocks (header and one word) to leave.
    // the write itself is registered to break the path from one RAM to the other
    reg                    queue_store;
    reg  [8:0]             queue_store_address;
    reg  [QUEUE_WIDTH-1:0] queue_store_data;

    always @(posedge clk) begin
        queue_store         <= queue_write && !rst;
        queue_store_address <= queue_write_at;
        queue_store_data    <= queue_push_data;
    end

    always @(posedge clk)
        if (queue_store)
            queue_memory[queue_store_address] <= queue_store_data;

    always @(posedge clk)
        queue_read <= queue_memory[queue_read_address];

    always @(posedge clk) begin
        if (rst) begin
            queue_write_address <= 9'd0;
            queue_read_address  <= 9'd0;
            queue_count         <= 10'd0;
            queue_room          <= 1'b0;
            queue_commit        <= 1'b0;
            queue_read_valid    <= 1'b0;
        end else begin
            queue_commit <= queue_push;
            queue_write_address <= queue_write_at;
            if (queue_load)
                queue_read_address <= queue_read_step;
            queue_count <= queue_count + {9'd0, queue_commit} - {9'd0, queue_load};
            queue_room <= queue_count + 10'd4 <= QUEUE_SIZE;
            queue_read_valid <= !queue_load && queue_count != 10'd0;
        end
    end

    // line output
    reg  [QUEUE_WIDTH-1:0] out_record;
    reg                    on_header;
    reg  [2:0]             word_index;

    wire        out_flushed = out_record[538];
    wire [5:0]  out_first   = out_record[537:532];
    wire [19:0] out_line    = out_record[531:512];
    wire [5:0]  out_last    = out_flushed ? out_record[509:504] : 6'd63;
    wire        out_full    = !out_flushed && out_first == 6'd0;
    // The base and slot change only between passes, long before the first line of the next
    // batch, so they are registered here to keep the manager's slot select off the header path.
    reg  [31:0] region_line;
    reg  [1:0]  line_slot;
    always @(posedge clk) begin
        region_line <= region_base;
        line_slot <= slot;
    end

    wire [31:0] out_address = region_line + {12'd0, out_line};
    wire [63:0] out_header  = {out_full ? 4'd1 : 4'd2, line_slot, out_first, out_last, 14'd0, out_address};

    wire [63:0] out_word = out_record[64*word_index +: 64];
    reg  [63:0] out_masked;
    reg  [5:0]  out_position;
    integer k;
    always @(*) begin
        out_position = {word_index, 3'd0};
        for (k = 0; k < 8; k = k + 1) begin
            out_masked[8*k +: 8] = out_position >= out_first && out_position <= out_last
                                   ? out_word[8*k +: 8] : 8'd0;
            out_position = out_position + 6'd1;
        end
    end

    // Words leave through a two-entry skid, so line_ready reaches only the skid and the
    // record load sees a registered ready.
    wire        send_ready = !skid_valid;
    wire        send_first = on_header;
    wire        send_last  = !on_header && word_index == out_last[5:3];
    wire [63:0] send_data  = on_header ? out_header : out_masked;
    wire        send_take  = out_valid && send_ready;
    wire        line_free  = !line_hold || line_ready;

    assign queue_load = queue_read_valid && (!out_valid || (send_ready && send_last));

    always @(posedge clk or posedge rst)
        if (rst) begin
            line_hold  <= 1'b0;
            skid_valid <= 1'b0;
        end else if (line_free) begin
            line_hold  <= skid_valid || send_take;
            skid_valid <= 1'b0;
        end else if (send_take) begin
            skid_valid <= 1'b1;
        end

    always @(posedge clk) begin
        if (line_free)
            line_word <= skid_valid ? skid_word : {send_first, send_last, send_data};
        if (send_take)
            skid_word <= {send_first, send_last, send_data};
    end

    assign line_valid = line_hold;
    assign line_first = line_word[65];
    assign line_last  = line_word[64];
    assign line_data  = line_word[63:0];

    always @(posedge clk)
        if (queue_load)
            out_record <= queue_read;

    always @(posedge clk) begin
        if (rst) begin
            out_valid  <= 1'b0;
            on_header  <= 1'b1;
            word_index <= 3'd0;
        end else begin
            if (send_take) begin
                if (on_header) begin
                    on_header  <= 1'b0;
                    word_index <= out_first[5:3];
                end else if (send_last) begin
                    on_header  <= 1'b1;
                    out_valid  <= 1'b0;
                end else begin
                    word_index <= word_index + 3'd1;
                end
            end
            if (queue_load)
                out_valid <= 1'b1;
        end
    end

endmodule

`default_nettype wire
