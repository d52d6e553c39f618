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
    input  wire         train_valid,
    // the register shows the manager's own count, which no reset but power-on clears
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   train_count,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [55:0]  train_taps,
    input  wire [63:0]  train_eyes,
    input  wire [31:0]  train_offsets,

    output reg  [2:0]   p1_key_columns,
    output reg  [47:0]  p1_key_offset,
    output reg  [19:0]  p1_key_width,
    output reg  [3:0]   p1_key_string,
    output reg  [5:0]   p1_string_maximum,
    output reg  [9:0]   p1_partitions,
    output reg          p1_in_valid,
    input  wire         p1_in_ready,
    output wire [63:0]  p1_in_data,
    output wire [3:0]   p1_in_count,
    output wire         p1_in_first,
    output wire         p1_in_last,
    input  wire         p1_done,
    input  wire [6:0]   p1_error,
    input  wire [22:0]  p1_row_count,
    input  wire [25:0]  p1_byte_count,

    output reg  [2:0]   p2_key_columns,
    output reg  [47:0]  p2_key_offset,
    output reg  [19:0]  p2_key_width,
    output reg  [3:0]   p2_key_string,
    output reg  [5:0]   p2_string_maximum,
    output reg  [9:0]   p2_partitions,
    output reg          p2_in_valid,
    input  wire         p2_in_ready,
    output reg  [63:0]  p2_in_data,
    output reg  [3:0]   p2_in_count,
    output reg          p2_in_first,
    output reg          p2_in_last,
    input  wire         p2_done,
    input  wire [6:0]   p2_error,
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
    localparam [3:0] CAUSE_STRING_LENGTH  = 4'd12;
    localparam [3:0] CAUSE_STRING_BEYOND  = 4'd13;
    localparam [3:0] CAUSE_HASH_OVERRUN   = 4'd14;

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
    reg  [6:0]  p1_error_q;
    reg  [22:0] p1_row_count_q;
    reg         p2_done_q;
    reg  [6:0]  p2_error_q;
    reg         p2_error_any;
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
    reg         train_valid_q;
    reg  [55:0] train_taps_q;
    reg  [63:0] train_eyes_q;
    reg  [31:0] train_offsets_q;

    always @(posedge clk) begin
        p1_done_q           <= p1_done;
        p1_error_q          <= p1_error;
        p1_row_count_q      <= p1_row_count;
        p2_done_q           <= p2_done;
        p2_error_q          <= p2_error;
        p2_error_any        <= p2_error[5:0] != 6'd0;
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
        train_valid_q       <= train_valid;
        train_taps_q        <= train_taps;
        train_eyes_q        <= train_eyes;
        train_offsets_q     <= train_offsets;
    end

    // A pll that loses lock resets its domain without a request, and the manager acts on the rising edge.
    // The edge is a flop of its own, so the core reset stays out of every decision that the edge enters.
    reg  tx_lost_held;
    reg  sdram_lost_held;
    reg  tx_lost_edge;
    reg  sdram_lost_edge;
    wire tx_lost_rise    = tx_pll_lost_q && !tx_lost_held && !rst;
    wire sdram_lost_rise = sdram_pll_lost_q && !sdram_lost_held && !rst;
    always @(posedge clk) begin
        tx_lost_held    <= tx_pll_lost_q || rst;
        sdram_lost_held <= sdram_pll_lost_q || rst;
        tx_lost_edge    <= tx_lost_rise;
        sdram_lost_edge <= sdram_lost_rise;
    end

    // Every domain that fails batches has one flop here, set on the clock of the request pulse or the
    // lock-loss edge. The egress failure event joins the tx one, and its own flop picks the cause.
    wire [2:0] domain_request_next;
    reg        rx_reset;
    reg        sdram_reset;
    reg        tx_reset;
    reg        tx_failure;
    reg        egress_only;
    wire       egress_event = event_valid_q && event_kind_q == EVENT_FAILURE;
    always @(posedge clk) begin
        rx_reset    <= domain_request_next[0];
        tx_reset    <= domain_request_next[1] || tx_lost_rise;
        sdram_reset <= domain_request_next[2] || sdram_lost_rise;
        tx_failure  <= domain_request_next[1] || tx_lost_rise || egress_event;
        egress_only <= egress_event && domain_request_next == 3'd0 && !tx_lost_rise && !sdram_lost_rise;
    end

    // register port
    wire [7:0]  spi_address;
    wire        spi_read_start;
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
        .address(spi_address), .read_start(spi_read_start), .write_strobe(spi_write),
        .write_data(spi_write_data),
        .read_capture(spi_read_capture), .read_finish(spi_read_finish), .read_data(spi_read_data)
    );

    wire [3:0]   slot_valid;
    wire [11:0]  slot_columns;
    wire [191:0] slot_offset;
    wire [79:0]  slot_width;
    wire [15:0]  slot_string;
    wire [23:0]  slot_maximum;
    wire [39:0]  slot_partitions;
    wire [127:0] slot_base;
    wire [3:0]   slot_active;
    reg  [3:0]   slot_claim;
    wire [3:0]   slot_claim_next;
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
        .address(spi_address), .read_start(spi_read_start), .write_strobe(spi_write),
        .write_data(spi_write_data),
        .read_capture(spi_read_capture), .read_finish(spi_read_finish), .read_data(spi_read_data),
        .slot_busy(slot_busy), .slot_claim(slot_claim), .slot_claim_next(slot_claim_next),
        .slot_valid(slot_valid),
        .slot_columns(slot_columns), .slot_offset(slot_offset), .slot_width(slot_width),
        .slot_string(slot_string), .slot_maximum(slot_maximum),
        .slot_partitions(slot_partitions), .slot_base(slot_base),
        .ing_link_up(ing_link_up_q), .ing_clock_lost(ing_clock_lost_q), .egr_link_up(egr_link_up_q),
        .next_batch(next_batch),
        .ing_error_count(ing_error_count_q), .ing_retrain_count(ing_retrain_count_q),
        .egr_replay_count(egr_replay_count_q), .egr_retrain_count(egr_retrain_count_q),
        .train_valid(train_valid_q), .train_taps(train_taps_q),
        .train_eyes(train_eyes_q), .train_offsets(train_offsets_q),
        .report_valid(report_valid), .report_failed(report_failed), .report_cause(report_cause),
        .report_slot(report_slot), .report_number(report_number),
        .ing_retrain_request(ing_retrain_request), .egr_retrain_request(egr_retrain_request),
        .rx_rst_request(rx_rst_request), .tx_rst_request(tx_rst_request),
        .sdram_rst_request(sdram_rst_request), .core_rst_request(core_rst_request),
        .domain_request_next(domain_request_next),
        .tx_lost(tx_lost_edge), .sdram_lost(sdram_lost_edge),
        .irq_n(irq_n), .led(led)
    );

    wire table_open;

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

    // acknowledgements, decoded into a flop for each slot
    reg [3:0] ack_hit;
    always @(posedge clk)
        ack_hit <= event_valid_q && event_kind_q == EVENT_ACKNOWLEDGED ? 4'd1 << event_slot_q : 4'd0;

    // A failed batch whose end marker the link has taken keeps its slot until
    // the marker's event, since a late event would otherwise complete the
    // slot's next batch. Only a tx reset, which empties the replay buffer,
    // loses the events still to come and frees such slots at once.
    reg [3:0] ack_lost;

    reg [1:0]  p1_state;
    reg [1:0]  p1_slot;
    reg [2:0]  p2_state;
    reg [1:0]  p2_slot;
    reg        scan_active;
    reg [1:0]  scan_op_slot;
    reg        clear_active;
    reg [1:0]  clear_op_slot;

    // failures from resets and the egress link
    reg [3:0] fail_now;
    integer s;
    always @(*)
        for (s = 0; s < 4; s = s + 1)
            fail_now[s] = !failed[s]
                          && ((rx_reset && p1_state == P1_OPEN && p1_slot == s[1:0])
                              || (sdram_reset && (state[s][B_PASS1] || state[s][B_SCANQ]
                                                  || state[s][B_READY2] || state[s][B_PASS2]))
                              || (tx_failure && ((state[s][B_SCANQ] && scan_active && scan_op_slot == s[1:0])
                                                 || state[s][B_READY2] || state[s][B_PASS2] || state[s][B_CHECKQ]
                                                 || state[s][B_END] || state[s][B_ACK])));

    wire [3:0] fail_cause = egress_only ? CAUSE_EGRESS_FAILURE : CAUSE_DOMAIN_RESET;

    // descriptor of each engine's slot. It reaches the parser through two registers, and the first word
    // of a pass through the output register and the parser's skid no earlier than a clock after the slot
    // is chosen, so the descriptor is in place when the parser takes that word.
    always @(posedge clk) begin
        p1_key_columns  <= slot_columns[3*p1_slot +: 3];
        p1_key_offset   <= slot_offset[48*p1_slot +: 48];
        p1_key_width    <= slot_width[20*p1_slot +: 20];
        p1_key_string   <= slot_string[4*p1_slot +: 4];
        p1_string_maximum <= slot_maximum[6*p1_slot +: 6];
        p1_partitions   <= slot_partitions[10*p1_slot +: 10];
        p2_key_columns  <= slot_columns[3*p2_slot +: 3];
        p2_key_offset   <= slot_offset[48*p2_slot +: 48];
        p2_key_width    <= slot_width[20*p2_slot +: 20];
        p2_key_string   <= slot_string[4*p2_slot +: 4];
        p2_string_maximum <= slot_maximum[6*p2_slot +: 6];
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
    reg         marker_take;
    reg         marker_current;
    reg  [15:0] marker_held;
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

    reg  [2:0]  p1_tail_left;
    wire        p1_crc_busy = p1_tail_left != 3'd0;
    wire        p1_crc_tail;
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
    wire        prs1_bad    = p1_error_fresh && (p1_error_q[0] || p1_error_q[1] || p1_error_q[4] || p1_error_q[5]);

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
        if (batch_valid && !rst && !begin_take && !marker_take) begin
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
                    consume_take = 1'b1;
                end else if (in_begin && p1_state == P1_IDLE && init_done && !extra_valid) begin
                    input_take    = 1'b1;
                    begin_capture = 1'b1;
                end
            end
        end
    end

    assign batch_ready     = input_take;
    assign slot_claim_next = begin_capture ? 4'd1 << batch_data[1:0] : 4'd0;

    // A marker between batches is taken at once and consumes its number on the next clock, when it is
    // compared with a next_batch that cannot move in between.
    always @(posedge clk) begin
        marker_take <= consume_take;
        if (consume_take) begin
            marker_held    <= marker_number;
            marker_current <= marker_number == next_batch;
        end
    end

    // a begin frame is decided on the clock after it is taken. its slot is locked against SPI writes from
    // that clock on, so a write either lands before the decision or is refused.
    always @(posedge clk) begin
        begin_take <= begin_capture;
        slot_claim <= slot_claim_next;
        if (begin_capture) begin
            // next_batch cannot move between the capture and the decision
            begin_slot    <= batch_data[1:0];
            begin_number  <= batch_data[31:16];
            begin_current <= batch_data[31:16] == next_batch;
        end
    end

    wire begin_ok = begin_take && begin_current && slot_valid[begin_slot]
                    && state[begin_slot][B_FREE];

    bm_crc64 pass_one_crc (
        .clk(clk), .start(begin_ok), .word_valid(data_accept), .word_data(batch_data),
        .word_count(batch_count), .busy(p1_crc_tail), .crc(p1_crc)
    );

    // The input decision keeps its own copy of the CRC's tail count, so the CRC can be placed apart from
    // it without a path there and back. Both are kept, or synthesis merges them.
    initial p1_tail_left = 3'd0;
    (* keep *)
    always @(posedge clk)
        if (begin_ok)
            p1_tail_left <= 3'd0;
        else if (p1_crc_busy)
            p1_tail_left <= p1_tail_left - 3'd1;
        else if (data_accept && !batch_count[3])
            p1_tail_left <= batch_count[2:0];

`ifndef SYNTHESIS
    always @(posedge clk)
        if (p1_crc_busy !== p1_crc_tail)
            $error("bm_unit: tail copy %0d against the pass-one CRC's busy %b", p1_tail_left, p1_crc_tail);
`endif

    // The parser's walk reports at most one of its row and string causes, the first in stream order.
    // A hasher overrun has no place in the stream and counts only when nothing else failed the pass.
    reg [3:0] p1_outcome;
    always @(*) begin
        if (p1_error_q[0])
            p1_outcome = CAUSE_ROW_LENGTH;
        else if (p1_error_q[1])
            p1_outcome = CAUSE_KEY_BEYOND_ROW;
        else if (p1_error_q[4])
            p1_outcome = CAUSE_STRING_LENGTH;
        else if (p1_error_q[5])
            p1_outcome = CAUSE_STRING_BEYOND;
        else case (term_reason)
            TERM_CUT: p1_outcome = CAUSE_BATCH_SIZE;
            TERM_END:
                if (p1_error_q[2])
                    p1_outcome = CAUSE_ROW_LENGTH;
                else if (end_mismatch)
                    p1_outcome = CAUSE_END_LENGTH;
                else if (failed[p1_slot])
                    p1_outcome = cause[p1_slot];
                else
                    p1_outcome = p1_error_q[6] ? CAUSE_HASH_OVERRUN : CAUSE_NONE;
            default: p1_outcome = failed[p1_slot] ? cause[p1_slot] : CAUSE_LINK_ERROR;
        endcase
    end

    // Pass one ends a clock after its streams are seen finished. Nothing can restart them while the engine
    // waits, and a failure in that clock still shows in the slot's failed flag.
    wire p1_streams_done = p1_state == P1_FINISH && !terminate_pending && !out_valid && !p1_crc_busy
                           && p1_done_seen && settle == 3'd0 && stage_write_idle_q;

    reg       p1_finish_ready;
    reg [3:0] p1_outcome_held;
    always @(posedge clk) begin
        p1_finish_ready <= p1_streams_done && !rst;
        p1_outcome_held <= p1_outcome;
    end

    wire p1_finished = p1_finish_ready && p1_state == P1_FINISH;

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

    wire flush_queues = sdram_reset || tx_failure;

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
    wire prs2_bad = p2_error_fresh && p2_error_any;

    assign stage_read_slot = p2_slot;

    // Staged words enter a three-entry queue whose ready counts only the entries and the word taken on
    // this clock, so the parser's pop stays off the registered ready and one word a clock still passes.
    reg        read_head_valid;
    reg [63:0] read_head_data;
    reg        read_head_last;
    reg        read_middle_valid;
    reg [63:0] read_middle_data;
    reg        read_middle_last;
    reg        read_tail_valid;
    reg [63:0] read_tail_data;
    reg        read_tail_last;
    reg        read_pop;

    wire read_push = stage_read_valid && stage_read_ready;

    always @(posedge clk) begin
        if (read_pop || !read_head_valid) begin
            read_head_data <= read_pop ? (read_middle_valid ? read_middle_data : stage_read_data)
                                       : stage_read_data;
            read_head_last <= read_pop ? (read_middle_valid ? read_middle_last : stage_read_last)
                                       : stage_read_last;
        end
        if (read_pop || !read_middle_valid) begin
            read_middle_data <= read_pop && read_tail_valid ? read_tail_data : stage_read_data;
            read_middle_last <= read_pop && read_tail_valid ? read_tail_last : stage_read_last;
        end
        if (read_pop || !read_tail_valid) begin
            read_tail_data <= stage_read_data;
            read_tail_last <= stage_read_last;
        end

        // entries stay contiguous from the head
        if (read_pop) begin
            read_head_valid   <= read_middle_valid || read_push;
            read_middle_valid <= read_tail_valid || (read_middle_valid && read_push);
            read_tail_valid   <= read_tail_valid && read_push;
        end else begin
            read_head_valid   <= read_head_valid || read_push;
            read_middle_valid <= read_middle_valid || (read_head_valid && read_push);
            read_tail_valid   <= read_tail_valid || (read_middle_valid && read_push);
        end
        stage_read_ready <= !read_tail_valid && !(read_middle_valid && read_push);
        if (rst) begin
            read_head_valid   <= 1'b0;
            read_middle_valid <= 1'b0;
            read_tail_valid   <= 1'b0;
            stage_read_ready  <= 1'b0;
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

    // The head of the pass-two queue is judged a clock ahead. A head that fails in between is caught by
    // its failed flag, and a flush or a pop in between clears the judgement.
    reg  [1:0] pass_head_held;
    reg        pass_ready;
    reg        pass_stale;
    wire       pass_pop = p2_state == E_IDLE && pass_stale;
    wire       pass_head_ok = state[pass_head][B_READY2] && !failed[pass_head];

    // a pass two starts when no table frame is between the scan unit and the message stream
    wire p2_begin = pass_ready && !failed[pass_head_held] && !flush_queues && !scan_active && !table_valid
                    && !table_open;

    always @(posedge clk) begin
        pass_head_held <= pass_head;
        pass_ready     <= p2_state == E_IDLE && !p2_begin && pass_queued && pass_head_ok && !pass_pop
                          && !flush_queues && !rst;
        pass_stale     <= pass_queued && !pass_head_ok && !pass_pop && !flush_queues && !rst;
    end

    always @(posedge clk) begin
        stage_read_start <= p2_begin && !pass_empty[pass_head_held] && !rst;
        if (p2_begin) begin
            stage_read_length <= pass_bytes[pass_head_held];
            p2_tail           <= pass_bytes[pass_head_held][2:0] == 3'd0 ? 4'd8
                                 : {1'b0, pass_bytes[pass_head_held][2:0]};
            p2_expect_crc     <= pass_crc[pass_head_held];
            p2_expect_rows    <= pass_rows[pass_head_held];
            p2_expect_bytes   <= pass_bytes[pass_head_held];
        end
    end

    // Reports go one a clock in slot order, picked from the slots that were waiting a clock earlier. A slot
    // only leaves the report state by its report, so the registered set is never stale.
    reg  [3:0] report_wait;
    wire [3:0] report_one = report_wait & ~(report_wait - 4'd1);
    wire       report_slot_go = report_wait != 4'd0;
    wire [1:0] report_slot_pick = report_wait[0] ? 2'd0 : report_wait[1] ? 2'd1 : report_wait[2] ? 2'd2 : 2'd3;

    integer r;
    always @(posedge clk)
        for (r = 0; r < 4; r = r + 1)
            report_wait[r] <= state[r][B_REPORT] && !report_one[r] && !rst;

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

    // pass two ends a clock after the flush and the CRC are seen finished
    reg  flush_ready;
    always @(posedge clk)
        flush_ready <= p2_state == E_FLUSH && flush_seen == 4'hF && p2_crc_idle && !p2_crc_busy && !flush_start
                       && !rst;

    wire flush_finished = flush_ready && p2_state == E_FLUSH;
    // a hasher overrun fails pass two only at its end, and only when nothing else did
    wire p2_bad = p2_error_any || p2_compare_bad || p2_error_q[6];

    // Slot states. Every move below is gated by the state that it leaves, so each state bit is set by the
    // moves into it and held unless a move leaves it, and no move has priority over another.
    reg [3:0] move_begin, move_pass_one, move_scan_fail, move_scan_done, move_ready_fail, move_pass_two;
    reg [3:0] move_flush, move_check, move_end_fail, move_end_ack, move_acked, move_cleared, move_report;
    reg [3:0] move_init;
    integer m;
    always @(*)
        for (m = 0; m < 4; m = m + 1) begin
            move_begin[m]      = state[m][B_FREE] && begin_take && begin_current && begin_slot == m[1:0]
                                 && slot_valid[m];
            move_pass_one[m]   = state[m][B_PASS1] && p1_finished && p1_slot == m[1:0];
            move_scan_fail[m]  = state[m][B_SCANQ] && failed[m];
            move_scan_done[m]  = state[m][B_SCANQ] && !failed[m] && scan_finished && scan_op_slot == m[1:0];
            move_ready_fail[m] = state[m][B_READY2] && failed[m];
            move_pass_two[m]   = state[m][B_READY2] && p2_begin && pass_head_held == m[1:0];
            move_flush[m]      = state[m][B_PASS2] && flush_finished && p2_slot == m[1:0];
            move_check[m]      = state[m][B_CHECKQ] && clear_finished && clear_op_slot == m[1:0];
            move_end_fail[m]   = state[m][B_END] && failed[m];
            move_end_ack[m]    = state[m][B_END] && !failed[m] && p2_state == E_END && p2_slot == m[1:0] && end_ready;
            move_acked[m]      = state[m][B_ACK] && ((failed[m] && ack_lost[m]) || ack_hit[m]);
            move_cleared[m]    = state[m][B_CLEARQ] && clear_finished && clear_op_slot == m[1:0];
            move_report[m]     = report_one[m];
            move_init[m]       = state[m][B_INITCLR] && clear_finished && clear_op_slot == m[1:0];
        end

    wire       p1_bad       = p1_outcome_held != CAUSE_NONE;
    wire [3:0] check_bad    = failed | {4{scan_check_failed_q}};
    wire [3:0] flush_bad    = failed | {4{p2_bad}};
    wire [3:0] pass_one_bad = failed | {4{p1_bad}};

    always @(posedge clk)
        if (rst)
            ack_lost <= 4'd0;
        else
            ack_lost <= {4{tx_reset}} | (ack_lost & ~move_end_ack);

    integer w;
    always @(posedge clk)
        for (w = 0; w < 4; w = w + 1)
            if (rst)
                state[w] <= S_INITCLR;
            else begin
                state[w][B_FREE]    <= move_report[w] || (move_init[w] && !in_flight[w])
                                       || (state[w][B_FREE] && !move_begin[w]);
                state[w][B_PASS1]   <= move_begin[w] || (state[w][B_PASS1] && !move_pass_one[w]);
                state[w][B_SCANQ]   <= (move_pass_one[w] && !pass_one_bad[w])
                                       || (state[w][B_SCANQ] && !move_scan_fail[w] && !move_scan_done[w]);
                state[w][B_READY2]  <= move_scan_done[w]
                                       || (state[w][B_READY2] && !move_ready_fail[w] && !move_pass_two[w]);
                state[w][B_PASS2]   <= move_pass_two[w] || (state[w][B_PASS2] && !move_flush[w]);
                state[w][B_CHECKQ]  <= (move_flush[w] && !flush_bad[w]) || (state[w][B_CHECKQ] && !move_check[w]);
                state[w][B_END]     <= (move_check[w] && !check_bad[w])
                                       || (state[w][B_END] && !move_end_fail[w] && !move_end_ack[w]);
                state[w][B_ACK]     <= move_end_ack[w] || (state[w][B_ACK] && !move_acked[w]);
                state[w][B_CLEARQ]  <= (move_pass_one[w] && pass_one_bad[w]) || move_scan_fail[w]
                                       || move_ready_fail[w] || (move_flush[w] && flush_bad[w])
                                       || (state[w][B_CLEARQ] && !move_cleared[w]);
                state[w][B_REPORT]  <= (move_check[w] && check_bad[w]) || move_end_fail[w] || move_acked[w]
                                       || move_cleared[w] || (move_init[w] && in_flight[w])
                                       || (state[w][B_REPORT] && !move_report[w]);
                state[w][B_INITCLR] <= state[w][B_INITCLR] && !move_init[w];
            end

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
        flush_start      <= 1'b0;

        if (rst) begin
            for (t = 0; t < 4; t = t + 1)
                drain[t] <= 6'd0;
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
            for (u = 0; u < 4; u = u + 1)
                if (drain[u] != 6'd0)
                    drain[u] <= drain[u] - 6'd1;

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

            if (marker_take && marker_current) begin
                next_batch     <= next_batch + 16'd1;
                extra_valid    <= 1'b1;
                extra_consumed <= 1'b1;
                extra_cause    <= CAUSE_LINK_ERROR;
                extra_slot     <= 2'd0;
                extra_number   <= marker_held;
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
                if (p1_outcome_held != CAUSE_NONE) begin
                    failed[p1_slot] <= 1'b1;
                    cause[p1_slot]  <= p1_outcome_held;
                end else if (!failed[p1_slot]) begin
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
                    pass_queue[pass_write[1:0]] <= scan_op_slot;
                    pass_write                  <= pass_write + 3'd1;
                end
            end

            if (clear_finished) begin
                clear_active <= 1'b0;
                if (state[clear_op_slot][B_INITCLR] && in_flight[clear_op_slot]) begin
                    failed[clear_op_slot] <= 1'b1;
                    cause[clear_op_slot]  <= CAUSE_CORE_RESET;
                end
                if (state[clear_op_slot][B_CHECKQ] && !failed[clear_op_slot] && scan_check_failed_q) begin
                    failed[clear_op_slot] <= 1'b1;
                    cause[clear_op_slot]  <= CAUSE_REGION_BOUND;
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
                    if (pass_pop)
                        pass_read <= pass_read + 3'd1;
                    else if (p2_begin) begin
                        pass_read        <= pass_read + 3'd1;
                        p2_slot          <= pass_head_held;
                        p2_state         <= E_FEED;
                        p2_empty         <= pass_empty[pass_head_held];
                        p2_first_pending <= 1'b1;
                        p2_sent          <= 2'd0;
                        p2_last_sent     <= 1'b0;
                        p2_read_over     <= pass_empty[pass_head_held];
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
                    if (flush_finished) begin
                        if (failed[p2_slot])
                            p2_state <= E_IDLE;
                        else if (p2_bad) begin
                            failed[p2_slot] <= 1'b1;
                            cause[p2_slot]  <= p2_error_q[3] ? CAUSE_REGION_BOUND
                                               : (p2_error_any || p2_compare_bad) ? CAUSE_STAGING
                                               : CAUSE_HASH_OVERRUN;
                            p2_state        <= E_IDLE;
                        end else
                            p2_state <= E_CHECK;
                    end
                E_CHECK:
                    if (state[p2_slot][B_END])
                        p2_state <= E_END;
                    else if (!state[p2_slot][B_CHECKQ])
                        p2_state <= E_IDLE;
                E_END:
                    if (!state[p2_slot][B_END])
                        p2_state <= E_IDLE;
                    else if (failed[p2_slot] || end_ready)
                        p2_state <= E_IDLE;
                default: p2_state <= E_IDLE;
            endcase

            // failures from resets and the egress link
            for (u = 0; u < 4; u = u + 1)
                if (fail_now[u]) begin
                    failed[u] <= 1'b1;
                    cause[u]  <= fail_cause;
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

    wire unused_inputs = &{1'b0, scan_total_bytes, p1_byte_count, p1_error_q[3], p2_error_q[5:4], p2_error_q[2:0]};

endmodule

`default_nettype wire
