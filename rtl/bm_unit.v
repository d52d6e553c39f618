`default_nettype none

module bm_unit #(
    parameter DRAIN = 16
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         spi_rst,
    input  wire         power_on_rst,
    input  wire         board_rst,

    input  wire         spi_sclk,
    input  wire         spi_cs_n,
    input  wire         spi_mosi,
    output wire         spi_miso,
    output wire         irq_n,
    output wire [3:0]   led,

    input  wire         batch_valid,
    output wire         batch_ready,
    input  wire [1:0]   batch_kind,
    input  wire [63:0]  batch_data,
    input  wire [3:0]   batch_count,
    output reg  [15:0]  batch_limit,
    output reg  [15:0]  next_batch,
    input  wire         ing_link_up,
    input  wire         ing_clock_lost,
    input  wire [15:0]  ing_retrain_count,
    input  wire [15:0]  ing_error_count,
    output wire         ing_retrain_request,
    output wire         rx_rst_request,

    output reg  [2:0]   p1_key_columns,
    output reg  [47:0]  p1_key_offset,
    output reg  [19:0]  p1_key_width,
    output reg  [9:0]   p1_partitions,
    output reg          p1_in_valid,
    input  wire         p1_in_ready,
    output wire [63:0]  p1_in_data,
    output wire [3:0]   p1_in_count,
    output wire         p1_in_first,
    output wire         p1_in_last,
    input  wire         p1_done,
    input  wire [3:0]   p1_error,
    input  wire [22:0]  p1_row_count,
    input  wire [25:0]  p1_byte_count,

    output reg  [2:0]   p2_key_columns,
    output reg  [47:0]  p2_key_offset,
    output reg  [19:0]  p2_key_width,
    output reg  [9:0]   p2_partitions,
    output reg          p2_in_valid,
    input  wire         p2_in_ready,
    output reg  [63:0]  p2_in_data,
    output reg  [3:0]   p2_in_count,
    output reg          p2_in_first,
    output reg          p2_in_last,
    input  wire         p2_done,
    input  wire [3:0]   p2_error,
    input  wire [22:0]  p2_row_count,
    input  wire [25:0]  p2_byte_count,

    output wire [1:0]   count_bank,
    output wire [1:0]   offset_bank,

    output reg          stage_write_valid,
    input  wire         stage_write_ready,
    output wire [63:0]  stage_write_data,
    output wire [1:0]   stage_write_slot,
    output wire         stage_write_first,
    output wire         stage_write_last,
    input  wire         stage_write_idle,
    output reg          stage_read_start,
    output wire [1:0]   stage_read_slot,
    output reg  [25:0]  stage_read_length,
    input  wire         stage_read_valid,
    output reg          stage_read_ready,
    input  wire [63:0]  stage_read_data,
    input  wire         stage_read_last,
    output wire         sdram_rst_request,

    output reg          scan_start,
    output reg          clear_start,
    output reg  [1:0]   scan_bank,
    output reg  [9:0]   scan_partitions,
    output reg  [15:0]  scan_batch_number,
    output wire [1:0]   scan_slot,
    input  wire         scan_busy,
    input  wire         clear_busy,
    input  wire         scan_done,
    input  wire         clear_done,
    input  wire         scan_check_failed,
    input  wire [25:0]  scan_total_bytes,
    input  wire         table_valid,
    output wire         table_ready,
    input  wire [63:0]  table_data,
    input  wire         table_last,

    output reg  [31:0]  cmb_region_base,
    output wire [1:0]   cmb_slot,
    output reg          flush_start,
    input  wire [3:0]   flush_done,
    output reg          end_valid,
    input  wire         end_ready,
    output wire [1:0]   end_slot,
    output reg  [15:0]  end_batch,

    output wire         message_valid,
    input  wire         message_ready,
    output wire [63:0]  message_data,
    output wire         message_last,
    input  wire         event_valid,
    input  wire [1:0]   event_kind,
    input  wire [1:0]   event_slot,
    input  wire         egr_link_up,
    input  wire [15:0]  egr_replay_count,
    input  wire [15:0]  egr_retrain_count,
    output wire         egr_retrain_request,
    output wire         tx_rst_request,
    input  wire         tx_pll_lost,
    input  wire         sdram_pll_lost,

    output wire         core_rst_request
);

    // cause codes
    localparam [3:0] CAUSE_NONE           = 4'd0;
    localparam [3:0] CAUSE_LINK_ERROR     = 4'd1;
    localparam [3:0] CAUSE_ROW_LENGTH     = 4'd2;
    localparam [3:0] CAUSE_KEY_BEYOND_ROW = 4'd3;
    localparam [3:0] CAUSE_BATCH_SIZE     = 4'd4;
    localparam [3:0] CAUSE_END_LENGTH     = 4'd5;
    localparam [3:0] CAUSE_SLOT           = 4'd6;
    localparam [3:0] CAUSE_STAGING        = 4'd7;
    localparam [3:0] CAUSE_REGION_BOUND   = 4'd8;
    localparam [3:0] CAUSE_EGRESS_FAILURE = 4'd9;
    localparam [3:0] CAUSE_DOMAIN_RESET   = 4'd10;
    localparam [3:0] CAUSE_CORE_RESET     = 4'd11;

    // slot states, one-hot so that every state test is one bit
    localparam B_FREE    = 0;
    localparam B_PASS1   = 1;
    localparam B_SCANQ   = 2;
    localparam B_READY2  = 3;
    localparam B_PASS2   = 4;
    localparam B_CHECKQ  = 5;
    localparam B_END     = 6;
    localparam B_ACK     = 7;
    localparam B_CLEARQ  = 8;
    localparam B_REPORT  = 9;
    localparam B_INITCLR = 10;

    localparam [10:0] S_FREE    = 11'd1 << B_FREE;
    localparam [10:0] S_PASS1   = 11'd1 << B_PASS1;
    localparam [10:0] S_SCANQ   = 11'd1 << B_SCANQ;
    localparam [10:0] S_READY2  = 11'd1 << B_READY2;
    localparam [10:0] S_PASS2   = 11'd1 << B_PASS2;
    localparam [10:0] S_CHECKQ  = 11'd1 << B_CHECKQ;
    localparam [10:0] S_END     = 11'd1 << B_END;
    localparam [10:0] S_ACK     = 11'd1 << B_ACK;
    localparam [10:0] S_CLEARQ  = 11'd1 << B_CLEARQ;
    localparam [10:0] S_REPORT  = 11'd1 << B_REPORT;
    localparam [10:0] S_INITCLR = 11'd1 << B_INITCLR;

    // pass-one engine
    localparam [1:0] P1_IDLE   = 2'd0;
    localparam [1:0] P1_OPEN   = 2'd1;
    localparam [1:0] P1_FINISH = 2'd2;

    localparam [1:0] TERM_END  = 2'd0;
    localparam [1:0] TERM_CUT  = 2'd1;
    localparam [1:0] TERM_PRS  = 2'd2;
    localparam [1:0] TERM_EXT  = 2'd3;

    // pass-two engine
    localparam [2:0] E_IDLE  = 3'd0;
    localparam [2:0] E_FEED  = 3'd1;
    localparam [2:0] E_ABORT = 3'd2;
    localparam [2:0] E_WAIT  = 3'd3;
    localparam [2:0] E_FLUSH = 3'd4;
    localparam [2:0] E_CHECK = 3'd5;
    localparam [2:0] E_END   = 3'd6;

    localparam [1:0] KIND_DATA   = 2'd0;
    localparam [1:0] KIND_BEGIN  = 2'd1;
    localparam [1:0] KIND_END    = 2'd2;
    localparam [1:0] KIND_MARKER = 2'd3;

    localparam [1:0] EVENT_ACKNOWLEDGED = 2'd1;
    localparam [1:0] EVENT_FAILURE      = 2'd2;

    localparam [26:0] BATCH_MAX = 27'd1 << 25;
    localparam [5:0]  DRAIN_COUNT = DRAIN;

    // inputs from the other units
    reg         p1_done_q;
    reg  [3:0]  p1_error_q;
    reg  [22:0] p1_row_count_q;
    reg         p2_done_q;
    reg  [3:0]  p2_error_q;
    reg  [22:0] p2_row_count_q;
    reg  [25:0] p2_byte_count_q;
    reg         stage_write_idle_q;
    reg         scan_busy_q;
    reg         clear_busy_q;
    reg         scan_done_q;
    reg         clear_done_q;
    reg         scan_check_failed_q;
    reg  [3:0]  flush_done_q;
    reg         event_valid_q;
    reg  [1:0]  event_kind_q;
    reg  [1:0]  event_slot_q;
    reg         ing_link_up_q;
    reg         ing_clock_lost_q;
    reg         egr_link_up_q;
    reg  [15:0] ing_retrain_count_q;
    reg  [15:0] ing_error_count_q;
    reg  [15:0] egr_replay_count_q;
    reg  [15:0] egr_retrain_count_q;
    reg         tx_pll_lost_q;
    reg         sdram_pll_lost_q;

    always @(posedge clk) begin
        p1_done_q           <= p1_done;
        p1_error_q          <= p1_error;
        p1_row_count_q      <= p1_row_count;
        p2_done_q           <= p2_done;
        p2_error_q          <= p2_error;
        p2_row_count_q      <= p2_row_count;
        p2_byte_count_q     <= p2_byte_count;
        stage_write_idle_q  <= stage_write_idle;
        scan_busy_q         <= scan_busy;
        clear_busy_q        <= clear_busy;
        scan_done_q         <= scan_done;
        clear_done_q        <= clear_done;
        scan_check_failed_q <= scan_check_failed;
        flush_done_q        <= flush_done;
        event_valid_q       <= event_valid;
        event_kind_q        <= event_kind;
        event_slot_q        <= event_slot;
        ing_link_up_q       <= ing_link_up;
        ing_clock_lost_q    <= ing_clock_lost;
        egr_link_up_q       <= egr_link_up;
        ing_retrain_count_q <= ing_retrain_count;
        ing_error_count_q   <= ing_error_count;
        egr_replay_count_q  <= egr_replay_count;
        egr_retrain_count_q <= egr_retrain_count;
        tx_pll_lost_q       <= tx_pll_lost;
        sdram_pll_lost_q    <= sdram_pll_lost;
    end

    // a pll that loses lock resets its domain without a request, and the manager acts on the rising edge
    reg  tx_lost_held;
    reg  sdram_lost_held;
    always @(posedge clk) begin
        tx_lost_held    <= tx_pll_lost_q || rst;
        sdram_lost_held <= sdram_pll_lost_q || rst;
    end
    wire tx_lost_edge    = tx_pll_lost_q && !tx_lost_held && !rst;
    wire sdram_lost_edge = sdram_pll_lost_q && !sdram_lost_held && !rst;
    wire tx_reset;
    wire sdram_reset;

    // register port
    wire [7:0]  spi_address;
    wire        spi_write;
    wire [31:0] spi_write_data;
    wire        spi_read_capture;
    wire        spi_read_finish;
    wire [31:0] spi_read_data;

    // The SPI port leaves reset with the core reset itself, a clock before the manager's own copy,
    // so that an access that starts as the reset ends does not lose its first bit.
    bm_spi spi (
        .clk(clk), .rst(spi_rst),
        .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
        .address(spi_address), .write_strobe(spi_write), .write_data(spi_write_data),
        .read_capture(spi_read_capture), .read_finish(spi_read_finish), .read_data(spi_read_data)
    );

    wire [3:0]   slot_valid;
    wire [11:0]  slot_columns;
    wire [191:0] slot_offset;
    wire [79:0]  slot_width;
    wire [39:0]  slot_partitions;
    wire [127:0] slot_base;
    wire [3:0]   slot_active;
    reg  [3:0]   slot_claim;
    reg  [3:0]   claim_held;
    reg  [3:0]   active_held;

    // the register file sees the slot states a clock late, and the claim of a begin frame covers that clock
    wire [3:0] slot_busy = active_held | claim_held;

    always @(posedge clk) begin
        active_held <= slot_active;
        claim_held  <= slot_claim;
    end

    reg         report_valid;
    reg         report_failed;
    reg  [3:0]  report_cause;
    reg  [1:0]  report_slot;
    reg  [15:0] report_number;

    bm_registers registers (
        .clk(clk), .power_on_rst(power_on_rst), .core_rst(rst), .board_rst(board_rst),
        .address(spi_address), .write_strobe(spi_write), .write_data(spi_write_data),
        .read_capture(spi_read_capture), .read_finish(spi_read_finish), .read_data(spi_read_data),
        .slot_busy(slot_busy), .slot_claim(slot_claim), .slot_valid(slot_valid),
        .slot_columns(slot_columns), .slot_offset(slot_offset), .slot_width(slot_width),
        .slot_partitions(slot_partitions), .slot_base(slot_base),
        .ing_link_up(ing_link_up_q), .ing_clock_lost(ing_clock_lost_q), .egr_link_up(egr_link_up_q),
        .next_batch(next_batch),
        .ing_error_count(ing_error_count_q), .ing_retrain_count(ing_retrain_count_q),
        .egr_replay_count(egr_replay_count_q), .egr_retrain_count(egr_retrain_count_q),
        .report_valid(report_valid), .report_failed(report_failed), .report_cause(report_cause),
        .report_slot(report_slot), .report_number(report_number),
        .ing_retrain_request(ing_retrain_request), .egr_retrain_request(egr_retrain_request),
        .rx_rst_request(rx_rst_request), .tx_rst_request(tx_rst_request),
        .sdram_rst_request(sdram_rst_request), .core_rst_request(core_rst_request),
        .tx_lost(tx_lost_edge), .sdram_lost(sdram_lost_edge),
        .irq_n(irq_n), .led(led)
    );

    wire table_open;

    assign tx_reset    = tx_rst_request || tx_lost_edge;
    assign sdram_reset = sdram_rst_request || sdram_lost_edge;

    bm_messages messages (
        .clk(clk), .rst(rst), .tx_rst_request(tx_reset),
        .report_valid(report_valid), .report_failed(report_failed), .report_cause(report_cause),
        .report_slot(report_slot), .report_number(report_number),
        .table_valid(table_valid), .table_ready(table_ready), .table_data(table_data),
        .table_last(table_last),
        .message_valid(message_valid), .message_ready(message_ready), .message_data(message_data),
        .message_last(message_last), .table_open(table_open)
    );

    // slot table
    reg [10:0] state  [0:3];
    reg [3:0]  cause  [0:3];
    reg [5:0]  drain  [0:3];
    reg [3:0]  failed;
    reg [3:0]  resolved_flag;
    reg [31:0] pass_crc   [0:3];
    reg [22:0] pass_rows  [0:3];
    reg [25:0] pass_bytes [0:3];

    // batch numbers and the in-flight marks survive a core reset, so the batches it kills can be recorded.
    reg [15:0] number [0:3];
    reg [3:0]  in_flight;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : busy_bits
            assign slot_active[g] = !state[g][B_FREE] && !state[g][B_INITCLR];
        end
    endgenerate

    // failures from resets and the egress link
    wire egress_failure = event_valid_q && event_kind_q == EVENT_FAILURE;

    reg [1:0]  p1_state;
    reg [1:0]  p1_slot;
    reg [2:0]  p2_state;
    reg [1:0]  p2_slot;
    reg        scan_active;
    reg [1:0]  scan_op_slot;
    reg        clear_active;
    reg [1:0]  clear_op_slot;

    reg [3:0] fail_now;
    reg [3:0] fail_cause_now [0:3];
    integer s;
    always @(*) begin
        for (s = 0; s < 4; s = s + 1) begin
            fail_now[s] = 1'b0;
            fail_cause_now[s] = CAUSE_DOMAIN_RESET;
            if (!failed[s]) begin
                if (rx_rst_request && p1_state == P1_OPEN && p1_slot == s[1:0])
                    fail_now[s] = 1'b1;
                if (sdram_reset && (state[s][B_PASS1] || state[s][B_SCANQ]
                        || state[s][B_READY2] || state[s][B_PASS2]))
                    fail_now[s] = 1'b1;
                if ((tx_reset || egress_failure)
                        && ((state[s][B_SCANQ] && scan_active && scan_op_slot == s[1:0])
                            || state[s][B_READY2] || state[s][B_PASS2] || state[s][B_CHECKQ]
                            || state[s][B_END] || state[s][B_ACK])) begin
                    fail_now[s] = 1'b1;
                    if (!rx_rst_request && !sdram_reset && !tx_reset)
                        fail_cause_now[s] = CAUSE_EGRESS_FAILURE;
                end
            end
        end
    end

    // descriptor of each engine's slot. It reaches the parser through two registers, and the first word
    // of a pass through the output register and the parser's skid no earlier than a clock after the slot
    // is chosen, so the descriptor is in place when the parser takes that word.
    always @(posedge clk) begin
        p1_key_columns  <= slot_columns[3*p1_slot +: 3];
        p1_key_offset   <= slot_offset[48*p1_slot +: 48];
        p1_key_width    <= slot_width[20*p1_slot +: 20];
        p1_partitions   <= slot_partitions[10*p1_slot +: 10];
        p2_key_columns  <= slot_columns[3*p2_slot +: 3];
        p2_key_offset   <= slot_offset[48*p2_slot +: 48];
        p2_key_width    <= slot_width[20*p2_slot +: 20];
        p2_partitions   <= slot_partitions[10*p2_slot +: 10];
        cmb_region_base <= slot_base[32*p2_slot +: 32];
        end_batch       <= number[p2_slot];
    end

    assign cmb_slot    = p2_slot;
    assign count_bank  = p1_slot;
    assign offset_bank = p2_slot;

    // pass one: input word and the word held back
    wire in_data   = batch_kind == KIND_DATA;
    wire in_begin  = batch_kind == KIND_BEGIN;
    wire in_end    = batch_kind == KIND_END;
    wire in_marker = batch_kind == KIND_MARKER;

    reg         begin_take;
    reg  [1:0]  begin_slot;
    reg  [15:0] begin_number;
    reg         begin_current;
    wire [15:0] marker_number = batch_data[31:16];
    wire        marker_open  = batch_data[8];

    reg        held_valid;
    reg [63:0] held_data;
    reg [3:0]  held_count;
    reg [63:0] out_data;
    reg [3:0]  out_count;
    reg        out_first;
    reg        out_last;
    reg        first_pending;
    reg [26:0] p1_bytes;
    reg        terminate_pending;
    reg [1:0]  term_reason;
    reg        end_mismatch;
    reg [1:0]  p1_sent;
    reg        p1_error_fresh;
    reg        p1_last_sent;
    reg        p1_done_seen;
    reg [2:0]  settle;
    reg        extra_valid;

    // one output word, held for the parser and the staging writer, each with its own valid
    assign p1_in_data        = out_data;
    assign p1_in_count       = out_count;
    assign p1_in_first       = out_first;
    assign p1_in_last        = out_last;
    assign stage_write_data  = out_data;
    assign stage_write_slot  = p1_slot;
    assign stage_write_first = out_first;
    assign stage_write_last  = out_last;

    wire out_valid  = p1_in_valid || stage_write_valid;
    wire prs_take   = p1_in_valid && p1_in_ready;
    wire stage_take = stage_write_valid && stage_write_ready;
    wire out_clear  = out_valid && (!p1_in_valid || prs_take) && (!stage_write_valid || stage_take);
    wire out_free   = !out_valid || out_clear;

    wire p1_crc_busy;
    wire [31:0] p1_crc;

    wire init_done = !state[0][B_INITCLR] && !state[1][B_INITCLR]
                     && !state[2][B_INITCLR] && !state[3][B_INITCLR];

    wire [26:0] bytes_after = p1_bytes + {23'd0, batch_count};
    // every data word but the last holds 8 bytes, so only a word that arrives once 2^25 bytes are in can pass
    // the limit.
    wire        size_cut    = p1_bytes >= BATCH_MAX;
    // The parser's error flags belong to the previous batch until it takes this batch's first word,
    // which can wait in the skid ahead of it. Two words fill that skid, so once three have left here
    // the first has been taken, and the flags are trusted a clock later.
    wire        prs1_bad    = p1_error_fresh && (p1_error_q[0] || p1_error_q[1]);

    // what the input word does this clock
    reg input_take;
    reg data_accept;
    reg data_cut;
    reg begin_capture;
    reg consume_take;
    always @(*) begin
        input_take    = 1'b0;
        data_accept   = 1'b0;
        data_cut      = 1'b0;
        begin_capture = 1'b0;
        consume_take  = 1'b0;
        if (batch_valid && !rst && !begin_take) begin
            if (p1_state == P1_OPEN && !failed[p1_slot] && !prs1_bad) begin
                if (in_data && !p1_crc_busy && (!held_valid || out_free)) begin
                    input_take  = 1'b1;
                    data_accept = !size_cut;
                    data_cut    = size_cut;
                end else if (in_end || in_marker)
                    input_take = 1'b1;
            end else if (p1_state != P1_OPEN) begin
                if (in_data || in_end || (in_marker && marker_open))
                    input_take = 1'b1;
                else if (in_marker && !extra_valid) begin
                    input_take   = 1'b1;
                    consume_take = marker_number == next_batch;
                end else if (in_begin && p1_state == P1_IDLE && init_done && !extra_valid) begin
                    input_take    = 1'b1;
                    begin_capture = 1'b1;
                end
            end
        end
    end

    assign batch_ready = input_take;

    // a begin frame is decided on the clock after it is taken. its slot is locked against SPI writes from
    // that clock on, so a write either lands before the decision or is refused.
    always @(posedge clk) begin
        begin_take <= begin_capture;
        if (begin_capture) begin
            // next_batch cannot move between the capture and the decision
            begin_slot    <= batch_data[1:0];
            begin_number  <= batch_data[31:16];
            begin_current <= batch_data[31:16] == next_batch;
        end
    end

    wire begin_ok = begin_take && begin_current && slot_valid[begin_slot]
                    && state[begin_slot][B_FREE];

    always @(*) begin
        slot_claim = 4'd0;
        if (begin_take)
            slot_claim[begin_slot] = 1'b1;
    end

    bm_crc64 pass_one_crc (
        .clk(clk), .start(begin_ok), .word_valid(data_accept), .word_data(batch_data),
        .word_count(batch_count), .busy(p1_crc_busy), .crc(p1_crc)
    );

    // pass-one outcome, once its streams are finished
    wire p1_finished = p1_state == P1_FINISH && !terminate_pending && !out_valid && !p1_crc_busy
                       && p1_done_seen && settle == 3'd0 && stage_write_idle_q;

    reg [3:0] p1_outcome;
    always @(*) begin
        if (p1_error_q[0])
            p1_outcome = CAUSE_ROW_LENGTH;
        else if (p1_error_q[1])
            p1_outcome = CAUSE_KEY_BEYOND_ROW;
        else case (term_reason)
            TERM_CUT: p1_outcome = CAUSE_BATCH_SIZE;
            TERM_END:
                if (p1_error_q[2])
                    p1_outcome = CAUSE_ROW_LENGTH;
                else if (end_mismatch)
                    p1_outcome = CAUSE_END_LENGTH;
                else
                    p1_outcome = failed[p1_slot] ? cause[p1_slot] : CAUSE_NONE;
            default: p1_outcome = failed[p1_slot] ? cause[p1_slot] : CAUSE_LINK_ERROR;
        endcase
    end

    // scan queue and pass-two queue, both in begin order
    reg [1:0] scan_queue  [0:3];
    reg [2:0] scan_write;
    reg [2:0] scan_read;
    reg [1:0] pass_queue  [0:3];
    reg [2:0] pass_write;
    reg [2:0] pass_read;

    wire       scan_queued = scan_write != scan_read;
    wire [1:0] scan_head   = scan_queue[scan_read[1:0]];
    wire       pass_queued = pass_write != pass_read;
    wire [1:0] pass_head   = pass_queue[pass_read[1:0]];

    wire flush_queues = sdram_reset || tx_reset || egress_failure;

    // scan unit: a scan starts whenever none runs, and takes the scan port from a clear in progress. a clear
    // starts only while no scan runs or waits, which also keeps it off the bank of a batch that fails in its scan.
    wire scan_free   = !scan_active && !scan_busy_q;
    wire scan_waits  = scan_queued && state[scan_head][B_SCANQ];
    wire scan_go     = scan_free && scan_waits && drain[scan_head] == 6'd0;
    wire scan_stale  = scan_free && scan_queued && !state[scan_head][B_SCANQ];
    wire scan_soon   = scan_waits || (p1_state == P1_FINISH && !failed[p1_slot]);
    wire clear_free  = scan_free && !clear_active && !clear_busy_q;

    reg       clear_go;
    reg [1:0] clear_slot;
    integer c;
    always @(*) begin
        clear_go   = 1'b0;
        clear_slot = 2'd0;
        for (c = 3; c >= 0; c = c - 1)
            if ((state[c][B_CLEARQ] || state[c][B_CHECKQ] || state[c][B_INITCLR]) && drain[c] == 6'd0) begin
                clear_go   = clear_free && !scan_soon;
                clear_slot = c[1:0];
            end
    end

    wire clear_fire = clear_go && !scan_go && !scan_stale;

    always @(posedge clk) begin
        scan_bank <= clear_fire ? clear_slot : scan_go ? scan_head : scan_op_slot;
        if (scan_go) begin
            scan_partitions   <= slot_partitions[10*scan_head +: 10];
            scan_batch_number <= number[scan_head];
        end
    end

    assign scan_slot = scan_op_slot;

    // pass two
    reg        p2_first_pending;
    reg [1:0]  p2_sent;
    reg        p2_error_fresh;
    reg        p2_last_sent;
    reg        p2_read_over;
    reg        p2_done_seen;
    reg        staging_lost;
    reg [3:0]  flush_seen;
    reg [3:0]  pass_empty;
    reg        p2_empty;
    reg [3:0]  p2_tail;
    reg [31:0] p2_expect_crc;
    reg [22:0] p2_expect_rows;
    reg [25:0] p2_expect_bytes;

    // the parser's flags are trusted as in pass one
    wire prs2_bad = p2_error_fresh && p2_error_q != 4'd0;

    assign stage_read_slot = p2_slot;

    // staged words enter a skid, so the reader sees a registered ready
    reg        read_head_valid;
    reg [63:0] read_head_data;
    reg        read_head_last;
    reg        read_tail_valid;
    reg [63:0] read_tail_data;
    reg        read_tail_last;
    reg        read_pop;

    wire read_push      = stage_read_valid && stage_read_ready;
    wire read_tail_next = read_head_valid && (read_tail_valid ? !read_pop : read_push && !read_pop);

    always @(posedge clk) begin
        if (read_pop || !read_head_valid) begin
            read_head_data <= read_pop && read_tail_valid ? read_tail_data : stage_read_data;
            read_head_last <= read_pop && read_tail_valid ? read_tail_last : stage_read_last;
        end
        if (read_pop || !read_tail_valid) begin
            read_tail_data <= stage_read_data;
            read_tail_last <= stage_read_last;
        end
        read_head_valid  <= read_push || (read_head_valid && (!read_pop || read_tail_valid));
        read_tail_valid  <= read_tail_next;
        stage_read_ready <= !read_tail_next;
        if (rst) begin
            read_head_valid  <= 1'b0;
            read_tail_valid  <= 1'b0;
            stage_read_ready <= 1'b0;
        end
    end

    // word for the parser, and what happens to the staged word at the head
    reg        p2_source_valid;
    reg [63:0] p2_source_data;
    reg [3:0]  p2_source_count;
    reg        p2_source_last;

    wire p2_out_free = !p2_in_valid || p2_in_ready;

    always @(*) begin
        p2_source_valid = 1'b0;
        p2_source_data  = read_head_data;
        p2_source_count = 4'd8;
        p2_source_last  = 1'b1;
        read_pop        = read_head_valid;
        if (p2_state == E_FEED && !failed[p2_slot] && !prs2_bad) begin
            if (p2_empty) begin
                p2_source_valid = !p2_last_sent;
                p2_source_count = 4'd0;
            end else begin
                p2_source_valid = read_head_valid;
                p2_source_count = read_head_last ? p2_tail : 4'd8;
                p2_source_last  = read_head_last;
                read_pop        = read_head_valid && p2_out_free;
            end
        end else if (p2_state == E_ABORT) begin
            p2_source_valid = !p2_last_sent;
            p2_source_data  = 64'd0;
            p2_source_count = p2_first_pending ? 4'd0 : 4'd8;
            read_pop        = read_head_valid && !p2_read_over;
        end
        if (rst)
            read_pop = 1'b0;
    end

    wire p2_load = p2_source_valid && p2_out_free;
    wire p2_take = p2_in_valid && p2_in_ready;

    always @(posedge clk)
        if (p2_load) begin
            p2_in_data  <= p2_source_data;
            p2_in_count <= p2_source_count;
            p2_in_first <= p2_first_pending;
            p2_in_last  <= p2_source_last;
        end

    wire p2_crc_busy;
    wire [31:0] p2_crc;

    bm_crc64 pass_two_crc (
        .clk(clk), .start(stage_read_start || (p2_state == E_IDLE)),
        .word_valid(p2_load && p2_state == E_FEED && !p2_empty), .word_data(read_head_data),
        .word_count(p2_source_count), .busy(p2_crc_busy), .crc(p2_crc)
    );

    // compared a clock late, behind a registered idle flag of the CRC
    reg p2_compare_bad;
    reg p2_crc_idle;
    always @(posedge clk) begin
        p2_compare_bad <= p2_crc != p2_expect_crc || p2_row_count_q != p2_expect_rows
                          || p2_byte_count_q != p2_expect_bytes;
        p2_crc_idle    <= !p2_crc_busy && p2_state == E_FLUSH;
    end

    assign end_slot = p2_slot;

    // a pass two starts when no table frame is between the scan unit and the message stream
    wire p2_begin = p2_state == E_IDLE && pass_queued && state[pass_head][B_READY2] && !failed[pass_head]
                    && !flush_queues && !scan_active && !table_valid && !table_open;

    always @(posedge clk)
        if (p2_begin) begin
            stage_read_length <= pass_bytes[pass_head];
            p2_tail           <= pass_bytes[pass_head][2:0] == 3'd0 ? 4'd8 : {1'b0, pass_bytes[pass_head][2:0]};
            p2_expect_crc     <= pass_crc[pass_head];
            p2_expect_rows    <= pass_rows[pass_head];
            p2_expect_bytes   <= pass_bytes[pass_head];
        end

    // reports, one a clock, in slot order
    reg       report_slot_go;
    reg [1:0] report_slot_pick;
    integer r;
    always @(*) begin
        report_slot_go   = 1'b0;
        report_slot_pick = 2'd0;
        for (r = 3; r >= 0; r = r - 1)
            if (state[r][B_REPORT]) begin
                report_slot_go   = 1'b1;
                report_slot_pick = r[1:0];
            end
    end

    reg        extra_consumed;
    reg [3:0]  extra_cause;
    reg [1:0]  extra_slot;
    reg [15:0] extra_number;
    reg [15:0] retired;
    reg [15:0] resolved;

    wire report_extra_go = !report_slot_go && extra_valid;
    wire scan_finished   = scan_active && scan_done_q;
    wire clear_finished  = clear_active && clear_done_q;

    wire [1:0] retire_step  = {1'b0, report_slot_go} + {1'b0, report_extra_go && extra_consumed};
    wire [1:0] resolve_step = {1'b0, report_slot_go && !resolved_flag[report_slot_pick]}
                              + {1'b0, report_extra_go && extra_consumed}
                              + {1'b0, scan_finished && !resolved_flag[scan_op_slot]};

    // the limit is computed over two clocks from inputs sampled together, so it only ever lags. a sender
    // that ignores it can push a margin below zero, and the limit then stays at the next batch number.
    reg  [15:0] slot_limit;
    reg  [15:0] table_limit;
    reg  [15:0] limit_base;
    wire [15:0] slot_margin  = slot_limit - limit_base;
    wire [15:0] table_margin = table_limit - limit_base;

    // power-on only
    integer t;
    integer u;
    integer v;
    always @(posedge clk) begin
        if (power_on_rst) begin
            in_flight <= 4'd0;
            for (v = 0; v < 4; v = v + 1)
                number[v] <= 16'd0;
        end else begin
            if (begin_ok) begin
                in_flight[begin_slot] <= 1'b1;
                number[begin_slot]    <= begin_number;
            end
            if (!rst && report_slot_go)
                in_flight[report_slot_pick] <= 1'b0;
        end
    end

    always @(posedge clk) begin
        report_valid     <= 1'b0;
        scan_start       <= 1'b0;
        clear_start      <= 1'b0;
        stage_read_start <= 1'b0;
        flush_start      <= 1'b0;

        if (rst) begin
            for (t = 0; t < 4; t = t + 1) begin
                state[t] <= S_INITCLR;
                drain[t] <= 6'd0;
            end
            failed            <= 4'd0;
            resolved_flag     <= 4'd0;
            p1_state          <= P1_IDLE;
            p1_slot           <= 2'd0;
            p2_state          <= E_IDLE;
            p2_slot           <= 2'd0;
            p2_sent           <= 2'd0;
            p2_in_valid       <= 1'b0;
            end_valid         <= 1'b0;
            scan_active       <= 1'b0;
            scan_op_slot      <= 2'd0;
            clear_active      <= 1'b0;
            clear_op_slot     <= 2'd0;
            held_valid        <= 1'b0;
            p1_sent           <= 2'd0;
            p1_in_valid       <= 1'b0;
            stage_write_valid <= 1'b0;
            terminate_pending <= 1'b0;
            extra_valid       <= 1'b0;
            settle            <= 3'd0;
            scan_write        <= 3'd0;
            scan_read         <= 3'd0;
            pass_write        <= 3'd0;
            pass_read         <= 3'd0;
            next_batch        <= 16'd0;
            retired           <= 16'd0;
            resolved          <= 16'd0;
            batch_limit       <= 16'd0;
            slot_limit        <= 16'd0;
            table_limit       <= 16'd0;
            limit_base        <= 16'd0;
            staging_lost      <= 1'b0;
        end else begin
            // a failed batch that still holds its bank goes to the clear queue, and one whose bank is clear
            // is reported. this runs a clock after the failure to keep the failure logic off the state path.
            for (u = 0; u < 4; u = u + 1) begin
                if (drain[u] != 6'd0)
                    drain[u] <= drain[u] - 6'd1;
                if (failed[u] && (state[u][B_SCANQ] || state[u][B_READY2]))
                    state[u] <= S_CLEARQ;
                if (failed[u] && (state[u][B_END] || state[u][B_ACK]))
                    state[u] <= S_REPORT;
            end

            retired  <= retired + {14'd0, retire_step};
            resolved <= resolved + {14'd0, resolve_step};
            slot_limit  <= retired + 16'd4;
            table_limit <= resolved + 16'd2;
            limit_base  <= next_batch;
            batch_limit <= slot_margin[15] || table_margin[15] ? limit_base
                           : slot_margin < table_margin ? slot_limit : table_limit;

            // begin frames and numbers consumed between batches
            if (begin_take) begin
                if (begin_current)
                    next_batch <= next_batch + 16'd1;
                if (begin_ok) begin
                    state[begin_slot]         <= S_PASS1;
                    failed[begin_slot]        <= 1'b0;
                    cause[begin_slot]         <= CAUSE_NONE;
                    resolved_flag[begin_slot] <= 1'b0;
                    p1_slot             <= begin_slot;
                    p1_state            <= P1_OPEN;
                    first_pending       <= 1'b1;
                    p1_bytes            <= 27'd0;
                    term_reason         <= TERM_END;
                    end_mismatch        <= 1'b0;
                    p1_sent             <= 2'd0;
                    p1_last_sent        <= 1'b0;
                    p1_done_seen        <= 1'b0;
                end else begin
                    extra_valid    <= 1'b1;
                    extra_consumed <= begin_current;
                    extra_cause    <= CAUSE_SLOT;
                    extra_slot     <= begin_slot;
                    extra_number   <= begin_number;
                end
            end

            if (consume_take) begin
                next_batch     <= next_batch + 16'd1;
                extra_valid    <= 1'b1;
                extra_consumed <= 1'b1;
                extra_cause    <= CAUSE_LINK_ERROR;
                extra_slot     <= 2'd0;
                extra_number   <= marker_number;
            end


            // pass one
            if (prs_take) begin
                p1_in_valid <= 1'b0;
                if (p1_sent != 2'd3)
                    p1_sent <= p1_sent + 2'd1;
                if (out_last)
                    p1_last_sent <= 1'b1;
            end
            p1_error_fresh <= p1_sent == 2'd3 && !begin_ok;

            // the writer's idle flag lags the last word by the skid, the writer's own stages and the
            // input register, so it is trusted six clocks on
            if (stage_take) begin
                stage_write_valid <= 1'b0;
                if (out_last)
                    settle <= 3'd6;
            end else if (settle != 3'd0)
                settle <= settle - 3'd1;
            if (p1_done_q && p1_last_sent)
                p1_done_seen <= 1'b1;

            if (data_accept) begin
                held_valid <= 1'b1;
                held_data  <= batch_data;
                held_count <= batch_count;
                p1_bytes   <= bytes_after;
                if (held_valid) begin
                    p1_in_valid       <= 1'b1;
                    stage_write_valid <= 1'b1;
                    out_data          <= held_data;
                    out_count         <= held_count;
                    out_first         <= first_pending;
                    out_last          <= 1'b0;
                    first_pending <= 1'b0;
                end
            end

            if (p1_state == P1_OPEN) begin
                if (data_cut) begin
                    p1_state          <= P1_FINISH;
                    terminate_pending <= 1'b1;
                    term_reason       <= TERM_CUT;
                end else if (failed[p1_slot] || prs1_bad) begin
                    p1_state          <= P1_FINISH;
                    terminate_pending <= 1'b1;
                    term_reason       <= failed[p1_slot] ? TERM_EXT : TERM_PRS;
                end else if (batch_valid && (in_begin || (input_take && (in_end || in_marker)))) begin
                    p1_state          <= P1_FINISH;
                    terminate_pending <= 1'b1;
                    term_reason       <= in_end ? TERM_END : TERM_EXT;
                    end_mismatch      <= batch_data[25:0] != p1_bytes[25:0] || batch_data[26];
                    if (!in_end) begin
                        failed[p1_slot] <= 1'b1;
                        cause[p1_slot]  <= CAUSE_LINK_ERROR;
                    end
                end
            end

            if (p1_state == P1_FINISH && terminate_pending && out_free) begin
                terminate_pending <= 1'b0;
                if (held_valid) begin
                    held_valid <= 1'b0;
                    p1_in_valid       <= 1'b1;
                    stage_write_valid <= 1'b1;
                    out_data          <= held_data;
                    out_count         <= held_count;
                    out_first         <= first_pending;
                    out_last          <= 1'b1;
                end else begin
                    p1_in_valid       <= 1'b1;
                    stage_write_valid <= 1'b0;
                    out_data          <= 64'd0;
                    out_count         <= 4'd0;
                    out_first         <= 1'b1;
                    out_last          <= 1'b1;
                end
                first_pending <= 1'b0;
            end

            if (p1_finished) begin
                p1_state       <= P1_IDLE;
                drain[p1_slot] <= DRAIN_COUNT;
                if (p1_outcome != CAUSE_NONE) begin
                    state[p1_slot]  <= S_CLEARQ;
                    failed[p1_slot] <= 1'b1;
                    cause[p1_slot]  <= p1_outcome;
                end else begin
                    state[p1_slot]       <= S_SCANQ;
                    pass_empty[p1_slot]  <= p1_bytes[25:0] == 26'd0;
                    pass_crc[p1_slot]    <= p1_crc;
                    pass_rows[p1_slot]   <= p1_row_count_q;
                    pass_bytes[p1_slot]  <= p1_bytes[25:0];
                    scan_queue[scan_write[1:0]] <= p1_slot;
                    scan_write           <= scan_write + 3'd1;
                end
            end

            // scan unit
            if (scan_go) begin
                scan_start   <= 1'b1;
                scan_active  <= 1'b1;
                scan_op_slot <= scan_head;
                scan_read    <= scan_read + 3'd1;
            end else if (scan_stale)
                scan_read <= scan_read + 3'd1;
            else if (clear_go) begin
                clear_start   <= 1'b1;
                clear_active  <= 1'b1;
                clear_op_slot <= clear_slot;
            end

            if (scan_finished) begin
                scan_active                 <= 1'b0;
                resolved_flag[scan_op_slot] <= 1'b1;
                if (state[scan_op_slot][B_SCANQ] && !failed[scan_op_slot]) begin
                    state[scan_op_slot]         <= S_READY2;
                    pass_queue[pass_write[1:0]] <= scan_op_slot;
                    pass_write                  <= pass_write + 3'd1;
                end
            end

            if (clear_finished) begin
                clear_active <= 1'b0;
                if (state[clear_op_slot][B_INITCLR]) begin
                    if (in_flight[clear_op_slot]) begin
                        state[clear_op_slot]  <= S_REPORT;
                        failed[clear_op_slot] <= 1'b1;
                        cause[clear_op_slot]  <= CAUSE_CORE_RESET;
                    end else
                        state[clear_op_slot] <= S_FREE;
                end
                if (state[clear_op_slot][B_CLEARQ])
                    state[clear_op_slot] <= S_REPORT;
                if (state[clear_op_slot][B_CHECKQ]) begin
                    if (failed[clear_op_slot])
                        state[clear_op_slot] <= S_REPORT;
                    else if (scan_check_failed_q) begin
                        state[clear_op_slot]  <= S_REPORT;
                        failed[clear_op_slot] <= 1'b1;
                        cause[clear_op_slot]  <= CAUSE_REGION_BOUND;
                    end else
                        state[clear_op_slot] <= S_END;
                end
            end

            // pass two
            if (p2_take) begin
                p2_in_valid <= 1'b0;
                if (p2_sent != 2'd3)
                    p2_sent <= p2_sent + 2'd1;
            end
            p2_error_fresh <= p2_sent == 2'd3 && p2_state != E_IDLE;
            if (p2_load) begin
                p2_in_valid      <= 1'b1;
                p2_first_pending <= 1'b0;
                if (p2_source_last)
                    p2_last_sent <= 1'b1;
            end
            if (read_pop && read_head_last && p2_state != E_IDLE)
                p2_read_over <= 1'b1;
            if (p2_done_q && p2_last_sent)
                p2_done_seen <= 1'b1;
            flush_seen <= flush_seen | flush_done_q;
            if (sdram_reset)
                staging_lost <= 1'b1;

            case (p2_state)
                E_IDLE:
                    if (pass_queued && (!state[pass_head][B_READY2] || failed[pass_head]))
                        pass_read <= pass_read + 3'd1;
                    else if (p2_begin) begin
                        pass_read        <= pass_read + 3'd1;
                        state[pass_head] <= S_PASS2;
                        p2_slot          <= pass_head;
                        p2_state         <= E_FEED;
                        stage_read_start <= !pass_empty[pass_head];
                        p2_empty         <= pass_empty[pass_head];
                        p2_first_pending <= 1'b1;
                        p2_sent          <= 2'd0;
                        p2_last_sent     <= 1'b0;
                        p2_read_over     <= pass_empty[pass_head];
                        p2_done_seen     <= 1'b0;
                        staging_lost     <= 1'b0;
                    end
                E_FEED:
                    if (failed[p2_slot] || prs2_bad) begin
                        p2_state <= E_ABORT;
                        if (!failed[p2_slot]) begin
                            failed[p2_slot] <= 1'b1;
                            cause[p2_slot]  <= p2_error_q[3] ? CAUSE_REGION_BOUND : CAUSE_STAGING;
                        end
                    end else if (p2_load && p2_source_last)
                        p2_state <= E_WAIT;
                E_ABORT:
                    if (p2_last_sent && (p2_read_over || staging_lost))
                        p2_state <= E_WAIT;
                E_WAIT:
                    if (p2_done_seen) begin
                        p2_state       <= E_FLUSH;
                        flush_start    <= 1'b1;
                        flush_seen     <= 4'd0;
                        drain[p2_slot] <= DRAIN_COUNT;
                    end
                E_FLUSH:
                    if (flush_seen == 4'hF && p2_crc_idle && !p2_crc_busy && !flush_start) begin
                        if (failed[p2_slot]) begin
                            state[p2_slot] <= S_CLEARQ;
                            p2_state       <= E_IDLE;
                        end else if (p2_error_q != 4'd0 || p2_compare_bad) begin
                            state[p2_slot]  <= S_CLEARQ;
                            failed[p2_slot] <= 1'b1;
                            cause[p2_slot]  <= p2_error_q[3] ? CAUSE_REGION_BOUND : CAUSE_STAGING;
                            p2_state        <= E_IDLE;
                        end else begin
                            state[p2_slot] <= S_CHECKQ;
                            p2_state       <= E_CHECK;
                        end
                    end
                E_CHECK:
                    if (state[p2_slot][B_END])
                        p2_state <= E_END;
                    else if (!state[p2_slot][B_CHECKQ])
                        p2_state <= E_IDLE;
                E_END:
                    if (!state[p2_slot][B_END])
                        p2_state <= E_IDLE;
                    else if (failed[p2_slot]) begin
                        state[p2_slot] <= S_REPORT;
                        p2_state       <= E_IDLE;
                    end else if (end_ready) begin
                        state[p2_slot] <= S_ACK;
                        p2_state       <= E_IDLE;
                    end
                default: p2_state <= E_IDLE;
            endcase

            // egress acknowledgement completes a batch
            if (event_valid_q && event_kind_q == EVENT_ACKNOWLEDGED && state[event_slot_q][B_ACK]
                    && !failed[event_slot_q])
                state[event_slot_q] <= S_REPORT;

            // failures from resets and the egress link
            for (u = 0; u < 4; u = u + 1)
                if (fail_now[u]) begin
                    failed[u] <= 1'b1;
                    cause[u]  <= fail_cause_now[u];
                end
            if (sdram_reset)
                scan_read <= scan_write;
            if (flush_queues)
                pass_read <= pass_write;

            // The marker falls on the clock that fails its batch, so the merge never takes the marker
            // of a batch that has already failed.
            end_valid <= p2_state == E_END && state[p2_slot][B_END] && !failed[p2_slot] && !fail_now[p2_slot]
                         && !end_ready;

            // reports
            if (report_slot_go) begin
                state[report_slot_pick] <= S_FREE;
                report_valid  <= 1'b1;
                report_failed <= failed[report_slot_pick];
                report_cause  <= cause[report_slot_pick];
                report_slot   <= report_slot_pick;
                report_number <= number[report_slot_pick];
            end else if (extra_valid) begin
                extra_valid   <= 1'b0;
                report_valid  <= 1'b1;
                report_failed <= 1'b1;
                report_cause  <= extra_cause;
                report_slot   <= extra_slot;
                report_number <= extra_number;
            end
        end
    end

    wire unused_inputs = &{1'b0, scan_total_bytes, p1_byte_count, p1_error_q[3]};

endmodule

`default_nettype wire
