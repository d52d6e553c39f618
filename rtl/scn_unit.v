`default_nettype none

module scn_unit #(
    parameter SCAN_LATENCY = 2
) (
    input  wire         clk,
    // the port flops reset asynchronously, the rest synchronously
    /* verilator lint_off SYNCASYNCNET */
    input  wire         rst,
    /* verilator lint_on SYNCASYNCNET */

    input  wire         scan_start,
    input  wire         clear_start,
    input  wire [1:0]   scan_bank,
    input  wire [9:0]   partitions,
    input  wire [15:0]  batch_number,
    input  wire [1:0]   slot,
    output wire         scan_busy,
    output wire         clear_busy,
    output reg          scan_done,
    output reg          clear_done,
    output reg          check_failed,
    output reg  [25:0]  total_bytes,

    output wire [3:0]   hst_read,
    output wire [1:0]   hst_read_bank,
    output wire [8:0]   hst_read_partition,
    input  wire [207:0] hst_read_data,
    output reg  [3:0]   hst_write,
    output reg  [1:0]   hst_write_bank,
    output reg  [8:0]   hst_write_partition,
    output reg  [207:0] hst_write_data,

    output wire         message_valid,
    input  wire         message_ready,
    output wire [63:0]  message_data,
    output wire         message_last
);

    localparam [7:0] TABLE_FRAME = 8'hf3;

    reg         scanning;
    reg         clearing;
    reg  [1:0]  bank;
    reg  [1:0]  clear_bank;
    reg  [9:0]  count;
    reg  [15:0] batch;
    reg  [1:0]  batch_slot;

    assign scan_busy  = scanning;
    assign clear_busy = clearing;

    // a scan takes the port from a clear on the next clock, and the clear goes on once the scan has issued
    // its last read. the caller never clears the bank under scan, so no entry is read on the clock that it
    // is written.
    reg  [9:0] issue_index;
    reg  [9:0] clear_index;
    wire       scan_issue  = scanning && issue_index != count;
    wire       clear_issue = clearing && !scan_issue && !clear_index[9];
    wire       issue       = scan_issue || clear_issue;

    // reads leave through flops, and SCAN_LATENCY counts from the clock that the lanes see them
    reg        read_issued;
    reg        read_clear;
    reg  [1:0] read_bank;
    reg  [8:0] read_partition;
    initial read_issued = 1'b0;

    always @(posedge clk) begin
        read_issued    <= issue && !rst;
        read_clear     <= !scan_issue;
        read_bank      <= scan_issue ? bank : clear_bank;
        read_partition <= scan_issue ? issue_index[8:0] : clear_index[8:0];
    end

    assign hst_read           = {4{read_issued}};
    assign hst_read_bank      = read_bank;
    assign hst_read_partition = read_partition;

    reg  [SCAN_LATENCY-1:0] pending_valid;
    reg  [SCAN_LATENCY-1:0] pending_clear;
    reg  [9*SCAN_LATENCY-1:0] pending_partition;
    wire       arrive = pending_valid[SCAN_LATENCY-1];
    wire       arrive_clear = pending_clear[SCAN_LATENCY-1];
    wire [8:0] arrive_partition = pending_partition[9*SCAN_LATENCY-1 -: 9];

    integer stage;
    always @(posedge clk) begin
        pending_valid[0] <= read_issued && !rst;
        pending_clear[0] <= read_clear;
        pending_partition[8:0] <= read_partition;
        for (stage = 1; stage < SCAN_LATENCY; stage = stage + 1) begin
            pending_valid[stage] <= pending_valid[stage-1] && !rst;
            pending_clear[stage] <= pending_clear[stage-1];
            pending_partition[9*stage +: 9] <= pending_partition[9*(stage-1) +: 9];
        end
    end

    // lane sums
    wire [25:0] lane_bytes0 = hst_read_data[48:23];
    wire [25:0] lane_bytes1 = hst_read_data[52+48:52+23];
    wire [25:0] lane_bytes2 = hst_read_data[104+48:104+23];
    wire [25:0] lane_bytes3 = hst_read_data[156+48:156+23];
    wire [22:0] lane_rows0  = hst_read_data[22:0];
    wire [22:0] lane_rows1  = hst_read_data[52+22:52];
    wire [22:0] lane_rows2  = hst_read_data[104+22:104];
    wire [22:0] lane_rows3  = hst_read_data[156+22:156];
    wire [25:0] first_two   = lane_bytes0 + lane_bytes1;
    wire [25:0] last_two    = lane_bytes2 + lane_bytes3;

    reg         sum_valid;
    reg         sum_clear;
    reg  [8:0]  sum_partition;
    reg  [25:0] sum_before1, sum_before2, sum_before3, sum_bytes;
    reg  [22:0] sum_rows;
    reg         sum_mismatch;

    always @(posedge clk) begin
        if (rst)
            sum_valid <= 1'b0;
        else
            sum_valid <= arrive;
        sum_clear     <= arrive_clear;
        sum_partition <= arrive_partition;
        sum_before1   <= lane_bytes0;
        sum_before2   <= first_two;
        sum_before3   <= first_two + lane_bytes2;
        sum_bytes     <= first_two + last_two;
        sum_rows      <= lane_rows0 + lane_rows1 + lane_rows2 + lane_rows3;
        sum_mismatch  <= hst_read_data[25:0] != hst_read_data[51:26]
                      || hst_read_data[52+25:52] != hst_read_data[52+51:52+26]
                      || hst_read_data[104+25:104] != hst_read_data[104+51:104+26]
                      || hst_read_data[156+25:156] != hst_read_data[156+51:156+26];
    end

    // region offsets and write-back
    reg  [25:0] running;
    wire [25:0] start1 = running + sum_before1;
    wire [25:0] start2 = running + sum_before2;
    wire [25:0] start3 = running + sum_before3;
    wire [25:0] finish = running + sum_bytes;

    reg  [9:0]  written;
    reg  [9:0]  cleared;
    wire        scan_sum  = sum_valid && !sum_clear;
    wire        clear_sum = sum_valid && sum_clear;

    always @(posedge clk) begin
        hst_write           <= 4'b0000;
        hst_write_bank      <= sum_clear ? clear_bank : bank;
        hst_write_partition <= sum_partition;
        hst_write_data      <= 208'd0;
        if (sum_valid)
            hst_write <= 4'b1111;
        if (scan_sum)
            hst_write_data <= {finish, start3, start3, start2, start2, start1, start1, running};
        if (rst)
            hst_write <= 4'b0000;
    end

    (* no_rw_check *)
    reg  [48:0] entry_memory [0:511];

    always @(posedge clk)
        if (scan_sum)
            entry_memory[sum_partition] <= {sum_bytes, sum_rows};

    // table frames
    localparam EMIT_IDLE    = 3'd0;
    localparam EMIT_HEADER  = 3'd1;
    localparam EMIT_TABLE   = 3'd2;
    localparam EMIT_ENTRIES = 3'd3;
    localparam EMIT_END     = 3'd4;

    reg  [2:0]   emit_state;
    reg  [9:0]   entry_index;
    reg  [9:0]   frame_first;
    reg  [5:0]   frame_entries;
    reg  [5:0]   frame_taken;
    reg  [25:0]  emit_offset;

    reg  [135:0] pack;
    reg  [4:0]   pack_fill;
    reg          pack_closing;

    wire [9:0]  entries_after   = count - entry_index - 10'd1;
    wire [5:0]  next_entries    = entries_after > 10'd32 ? 6'd32 : entries_after[5:0];
    wire [9:0]  frame_payload   = 10'd5 + {frame_entries, 3'b000} + {2'b00, frame_entries, 1'b0};

    // words leave through a skid, so the packer sees a registered ready
    wire        pack_valid = pack_fill >= 5'd8 || (pack_closing && pack_fill != 5'd0);
    wire        pack_last  = pack_closing && pack_fill <= 5'd8;
    wire        pack_ready;
    wire        message_fire = pack_valid && pack_ready;

    egr_skid #(.WIDTH(65)) message_skid (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (pack_valid),
        .in_ready  (pack_ready),
        .in_data   ({pack_last, pack[63:0]}),
        .out_valid (message_valid),
        .out_ready (message_ready),
        .out_data  ({message_last, message_data})
    );

    wire [4:0]   fill_left = message_fire ? (pack_fill >= 5'd8 ? pack_fill - 5'd8 : 5'd0) : pack_fill;
    wire [135:0] pack_left = message_fire ? {64'd0, pack[135:64]} : pack;
    wire         closing_left = pack_closing && !(message_fire && pack_last);
    wire         pack_open = fill_left <= 5'd7 && !closing_left;

    // the RAM output is too slow to feed the byte shift of the packer, so entries pass through a two-entry
    // queue of flops on the way
    reg  [9:0]   fetch_index;
    reg          fetch_pending;
    reg  [48:0]  memory_read;
    reg  [48:0]  entry_read;
    reg  [48:0]  entry_second;
    reg  [1:0]   queue_count;
    wire         entry_valid = queue_count != 2'd0;

    reg          item_valid;
    reg  [79:0]  item;
    reg  [4:0]   item_bytes;
    always @(*) begin
        item_valid = 1'b0;
        item       = 80'd0;
        item_bytes = 5'd0;
        case (emit_state)
            EMIT_HEADER: begin
                item_valid = fill_left == 5'd0;
                item       = {16'd0, TABLE_FRAME, frame_payload[7:0], batch_slot, frame_payload[9:8], 44'd0};
                item_bytes = 5'd8;
            end
            EMIT_TABLE: begin
                item_valid = 1'b1;
                item       = {40'd0, 2'b00, frame_entries, 6'd0, frame_first, batch};
                item_bytes = 5'd5;
            end
            EMIT_ENTRIES: begin
                item_valid = entry_valid;
                item       = {5'd0, emit_offset, entry_read[48:23], entry_read[22:0]};
                item_bytes = 5'd10;
            end
            default: ;
        endcase
    end

    wire        item_take  = item_valid && pack_open;
    wire        entry_take = item_take && emit_state == EMIT_ENTRIES;

    // entry queue
    wire [1:0]  queue_kept = queue_count - {1'b0, entry_take};
    wire        fetch      = fetch_index < written && queue_kept + {1'b0, fetch_pending} <= 2'd1;

    always @(posedge clk)
        memory_read <= entry_memory[fetch_index[8:0]];

    always @(posedge clk) begin
        if (entry_take)
            entry_read <= entry_second;
        if (fetch_pending) begin
            if (queue_kept == 2'd0)
                entry_read <= memory_read;
            else
                entry_second <= memory_read;
        end
        if (rst || (!scanning && scan_start)) begin
            fetch_index   <= 10'd0;
            fetch_pending <= 1'b0;
            queue_count   <= 2'd0;
        end else begin
            if (fetch)
                fetch_index <= fetch_index + 10'd1;
            fetch_pending <= fetch;
            queue_count   <= queue_kept + {1'b0, fetch_pending};
        end
    end

    always @(posedge clk) begin
        // bytes above the fill must stay zero, since items are merged in with an or
        if (rst)
            pack <= 136'd0;
        else if (item_take)
            pack <= pack_left | ({56'd0, item} << {fill_left[2:0], 3'b000});
        else
            pack <= pack_left;
        if (rst) begin
            pack_fill    <= 5'd0;
            pack_closing <= 1'b0;
        end else begin
            pack_fill    <= fill_left + (item_take ? item_bytes : 5'd0);
            pack_closing <= closing_left || (entry_take && frame_taken + 6'd1 == frame_entries);
        end
    end

    // sequencing
    always @(posedge clk) begin
        scan_done  <= 1'b0;
        clear_done <= 1'b0;
        if (rst) begin
            scanning     <= 1'b0;
            clearing     <= 1'b0;
            emit_state   <= EMIT_IDLE;
            check_failed <= 1'b0;
            issue_index  <= 10'd0;
            clear_index  <= 10'd0;
            written      <= 10'd0;
            cleared      <= 10'd0;
        end else begin
            if (scan_issue)
                issue_index <= issue_index + 10'd1;
            if (clear_issue)
                clear_index <= clear_index + 10'd1;
            if (scan_sum) begin
                written <= written + 10'd1;
                running <= finish;
            end
            if (clear_sum) begin
                cleared <= cleared + 10'd1;
                if (sum_mismatch)
                    check_failed <= 1'b1;
            end

            if (!scanning && scan_start) begin
                scanning     <= 1'b1;
                bank         <= scan_bank;
                count        <= partitions;
                batch        <= batch_number;
                batch_slot   <= slot;
                issue_index  <= 10'd0;
                written      <= 10'd0;
                running      <= 26'd0;
                emit_state   <= EMIT_HEADER;
                entry_index  <= 10'd0;
                emit_offset  <= 26'd0;
                frame_first  <= 10'd0;
                frame_entries <= partitions > 10'd32 ? 6'd32 : partitions[5:0];
                frame_taken  <= 6'd0;
            end

            if (!clearing && clear_start) begin
                clearing     <= 1'b1;
                clear_bank   <= scan_bank;
                clear_index  <= 10'd0;
                cleared      <= 10'd0;
                check_failed <= 1'b0;
            end

            if (clearing && cleared == 10'd512) begin
                clearing   <= 1'b0;
                clear_done <= 1'b1;
            end

            case (emit_state)
                EMIT_HEADER:
                    if (item_take)
                        emit_state <= EMIT_TABLE;
                EMIT_TABLE:
                    if (item_take)
                        emit_state <= EMIT_ENTRIES;
                EMIT_ENTRIES:
                    if (entry_take) begin
                        entry_index <= entry_index + 10'd1;
                        emit_offset <= emit_offset + entry_read[48:23];
                        frame_taken <= frame_taken + 6'd1;
                        if (frame_taken + 6'd1 == frame_entries) begin
                            frame_taken   <= 6'd0;
                            frame_first   <= entry_index + 10'd1;
                            frame_entries <= next_entries;
                            emit_state    <= entry_index + 10'd1 == count ? EMIT_END : EMIT_HEADER;
                        end
                    end
                EMIT_END:
                    if (!pack_closing && pack_fill == 5'd0 && !message_valid) begin
                        emit_state  <= EMIT_IDLE;
                        scanning    <= 1'b0;
                        scan_done   <= 1'b1;
                        total_bytes <= running;
                    end
                default: ;
            endcase
        end
    end

endmodule

`default_nettype wire
