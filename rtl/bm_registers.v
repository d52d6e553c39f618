`default_nettype none

module bm_registers (
    input  wire         clk,
    input  wire         power_on_rst,
    input  wire         core_rst,
    input  wire         board_rst,

    input  wire [7:0]   address,
    input  wire         read_start,
    input  wire         write_strobe,
    input  wire [31:0]  write_data,
    input  wire         read_capture,
    input  wire         read_finish,
    output reg  [31:0]  read_data,

    input  wire [3:0]   slot_busy,
    input  wire [3:0]   slot_claim,
    input  wire [3:0]   slot_claim_next,
    output reg  [3:0]   slot_valid,
    output wire [11:0]  slot_columns,
    output wire [191:0] slot_offset,
    output wire [79:0]  slot_width,
    output wire [15:0]  slot_string,
    output wire [23:0]  slot_maximum,
    output wire [39:0]  slot_partitions,
    output wire [127:0] slot_base,

    input  wire         ing_link_up,
    input  wire         ing_clock_lost,
    input  wire         egr_link_up,
    input  wire [15:0]  next_batch,
    input  wire [15:0]  ing_error_count,
    input  wire [15:0]  ing_retrain_count,
    input  wire [15:0]  egr_replay_count,
    input  wire [15:0]  egr_retrain_count,

    input  wire         train_valid,
    input  wire [55:0]  train_taps,
    input  wire [63:0]  train_eyes,
    input  wire [31:0]  train_offsets,

    input  wire         report_valid,
    input  wire         report_failed,
    input  wire [3:0]   report_cause,
    input  wire [1:0]   report_slot,
    input  wire [15:0]  report_number,

    output reg          ing_retrain_request,
    output reg          egr_retrain_request,
    output reg          rx_rst_request,
    output reg          tx_rst_request,
    output reg          sdram_rst_request,
    output reg          core_rst_request,
    output wire [2:0]   domain_request_next,
    input  wire         tx_lost,
    input  wire         sdram_lost,

    output reg          irq_n,
    output reg  [3:0]   led
);

    localparam [31:0] ID_VALUE      = 32'h49524250;
    localparam [31:0] VERSION_VALUE = 32'h02020001;

    localparam [7:0] ADDRESS_ID               = 8'h00;
    localparam [7:0] ADDRESS_CONTROL          = 8'h01;
    localparam [7:0] ADDRESS_LINK             = 8'h02;
    localparam [7:0] ADDRESS_RESET_CAUSE      = 8'h03;
    localparam [7:0] ADDRESS_IRQ_STATUS       = 8'h04;
    localparam [7:0] ADDRESS_IRQ_ENABLE       = 8'h05;
    localparam [7:0] ADDRESS_HISTORY_LEVEL    = 8'h06;
    localparam [7:0] ADDRESS_HISTORY          = 8'h07;
    localparam [7:0] ADDRESS_INGRESS_ERRORS   = 8'h08;
    localparam [7:0] ADDRESS_INGRESS_RETRAINS = 8'h09;
    localparam [7:0] ADDRESS_EGRESS_REPLAYS   = 8'h0A;
    localparam [7:0] ADDRESS_EGRESS_RETRAINS  = 8'h0B;
    localparam [7:0] ADDRESS_COMPLETE         = 8'h0C;
    localparam [7:0] ADDRESS_FAILED           = 8'h0D;
    localparam [7:0] ADDRESS_REFUSED          = 8'h0E;
    localparam [7:0] ADDRESS_VERSION          = 8'h0F;
    localparam [7:0] ADDRESS_TRAIN            = 8'h30;

    // descriptor slots
    reg [1:0]  columns_minus1 [0:3];
    reg [11:0] column_offset  [0:15];
    reg [4:0]  column_width   [0:15];
    reg [9:0]  partitions     [0:3];
    reg [31:0] base           [0:3];
    reg [3:0]  string_column  [0:3];
    reg [5:0]  string_maximum [0:3];
    reg [3:0]  refused;
    reg [3:0]  refusal        [0:3];

    // string column scope, cleared only at power-on
    reg [3:0]  string_written;
    reg [3:0]  string_held;

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : slot_out
            assign slot_columns[3*s +: 3]     = {1'b0, columns_minus1[s]} + 3'd1;
            assign slot_offset[48*s +: 48]    = {column_offset[4*s+3], column_offset[4*s+2],
                                                 column_offset[4*s+1], column_offset[4*s]};
            assign slot_width[20*s +: 20]     = {column_width[4*s+3], column_width[4*s+2],
                                                 column_width[4*s+1], column_width[4*s]};
            assign slot_partitions[10*s +: 10] = partitions[s];
            assign slot_base[32*s +: 32]      = base[s];
            // the string bits of columns out of use are ignored, and all of them unless the last validation took them
            assign slot_string[4*s +: 4]      = string_held[s] ? string_column[s] & ~(4'b1110 << columns_minus1[s])
                                                               : 4'd0;
            assign slot_maximum[6*s +: 6]     = string_maximum[s];
        end
    endgenerate

    // The address is set at bit 15 of a transaction and a write strobe comes at bit 47, so the
    // address is decoded a clock after it is set, off the write path.
    reg        slot_access;
    reg  [1:0] slot_index;
    reg  [2:0] slot_field;
    reg        control_access;
    reg        cause_access;
    reg        irq_status_access;
    reg        irq_enable_access;

    always @(posedge clk) begin
        slot_access       <= address[7:3] >= 5'd2 && address[7:3] <= 5'd5;
        slot_index        <= address[4:3] - 2'd2;
        slot_field        <= address[2:0];
        control_access    <= address == ADDRESS_CONTROL;
        cause_access      <= address == ADDRESS_RESET_CAUSE;
        irq_status_access <= address == ADDRESS_IRQ_STATUS;
        irq_enable_access <= address == ADDRESS_IRQ_ENABLE;
    end

    // A slot write is applied a clock after its strobe, against a lock registered on the strobe's clock.
    // The claim of a begin frame decided on the apply clock is registered too, from the frame's capture,
    // so a write either lands before the decision or is refused.
    reg        slot_write;
    reg        slot_locked_held;
    reg        slot_claim_soon;
    reg [3:0]  check_result;
    reg        check_string_used;
    reg [31:0] slot_write_data;

    wire slot_strobe = write_strobe && slot_access;
    wire slot_locked = slot_locked_held || slot_claim_soon;

    // A write that sets valid takes the refusal code of its slot and column count from registered
    // checks. They run on the slot that the address names, which is set 32 SCLK edges ahead of the
    // write strobe, and take five clocks from there. Every column count is checked, because the
    // count comes with the write itself.
    localparam [3:0] REFUSE_NONE      = 4'd0;
    localparam [3:0] REFUSE_BUSY      = 4'd1;
    localparam [3:0] REFUSE_WIDTH     = 4'd2;
    localparam [3:0] REFUSE_FIELD     = 4'd3;
    localparam [3:0] REFUSE_ROW_END   = 4'd4;
    localparam [3:0] REFUSE_PARTITION = 4'd5;
    localparam [3:0] REFUSE_COUNT     = 4'd6;
    localparam [3:0] REFUSE_MAXIMUM   = 4'd7;
    localparam [3:0] REFUSE_OVERLAP   = 4'd8;

    reg  [11:0] check_offset [0:3];
    reg  [4:0]  check_width  [0:3];
    reg  [3:0]  check_string;
    reg  [5:0]  check_maximum;
    reg  [9:0]  check_partitions;

    integer c;
    always @(posedge clk) begin
        for (c = 0; c < 4; c = c + 1) begin
            check_offset[c] <= column_offset[4*slot_index + c];
            check_width[c]  <= column_width[4*slot_index + c];
        end
        check_string     <= string_written[slot_index] || string_held[slot_index] ? string_column[slot_index]
                                                                                 : 4'd0;
        check_maximum    <= string_maximum[slot_index];
        check_partitions <= partitions[slot_index];
    end

    // column terms, a string column taken at its full extent and with no fixed width
    reg  [3:0]  width_bad;
    reg  [3:0]  offset_low;
    reg  [12:0] column_end [0:3];
    reg  [11:0] column_start [0:3];
    reg  [3:0]  sum_good;
    reg         partitions_bad;
    reg         maximum_bad;
    reg  [3:0]  string_used;
    wire [4:0]  fixed_width [0:3];

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : fixed_widths
            assign fixed_width[p] = check_string[p] ? 5'd0 : check_width[p];
        end
    endgenerate

    wire [6:0] width_low  = {2'd0, fixed_width[0]} + {2'd0, fixed_width[1]};
    wire [6:0] width_high = {2'd0, fixed_width[2]} + {2'd0, fixed_width[3]};

    integer d;
    always @(posedge clk) begin
        for (d = 0; d < 4; d = d + 1) begin
            width_bad[d]    <= !check_string[d] && check_width[d] == 5'd0;
            offset_low[d]   <= check_offset[d] < 12'd2;
            column_start[d] <= check_offset[d];
            column_end[d]   <= {1'b0, check_offset[d]}
                               + (check_string[d] ? {7'd0, check_maximum} + 13'd1 : {8'd0, check_width[d]});
        end
        partitions_bad <= check_partitions == 10'd0 || check_partitions > 10'd512;
        maximum_bad    <= check_maximum == 6'd0 || check_maximum > 6'd32;
        string_used    <= check_string;
        sum_good[0]    <= fixed_width[0] <= 5'd16;
        sum_good[1]    <= width_low <= 7'd16;
        sum_good[2]    <= width_low + {2'd0, fixed_width[2]} <= 7'd16;
        sum_good[3]    <= width_low + width_high <= 7'd16;
    end

    // Two columns share a byte when each starts before the other ends. Pair bits run (0,1), (0,2),
    // (0,3), (1,2), (1,3), (2,3), and a pair counts once its higher column is in use.
    reg [5:0] pair_overlap;
    reg [3:0] end_past;
    reg [3:0] terms_width;
    reg [3:0] terms_field;
    reg [3:0] terms_string;
    reg [3:0] terms_count;
    reg       terms_partitions;
    reg       terms_maximum;

    function automatic overlap(input [11:0] start_a, input [12:0] end_a, input [11:0] start_b,
                               input [12:0] end_b);
        overlap = {1'b0, start_a} < end_b && {1'b0, start_b} < end_a;
    endfunction

    function automatic [3:0] first_columns(input [3:0] flags, input [1:0] count_minus1);
        first_columns = flags & ~(4'b1110 << count_minus1);
    endfunction

    integer n;
    always @(posedge clk) begin
        pair_overlap <= {overlap(column_start[2], column_end[2], column_start[3], column_end[3]),
                         overlap(column_start[1], column_end[1], column_start[3], column_end[3]),
                         overlap(column_start[1], column_end[1], column_start[2], column_end[2]),
                         overlap(column_start[0], column_end[0], column_start[3], column_end[3]),
                         overlap(column_start[0], column_end[0], column_start[2], column_end[2]),
                         overlap(column_start[0], column_end[0], column_start[1], column_end[1])};
        for (n = 0; n < 4; n = n + 1) begin
            end_past[n]     <= column_end[n] > 13'd4096;
            terms_width[n]  <= !sum_good[n] || first_columns(width_bad, n[1:0]) != 4'd0;
            terms_field[n]  <= first_columns(offset_low, n[1:0]) != 4'd0;
            terms_string[n] <= first_columns(string_used, n[1:0]) != 4'd0;
            terms_count[n]  <= (first_columns(string_used, n[1:0])
                                & (first_columns(string_used, n[1:0]) - 4'd1)) != 4'd0;
        end
        terms_partitions <= partitions_bad;
        terms_maximum    <= maximum_bad;
    end

    // pairs in use for one to four columns
    localparam [23:0] PAIRS_USED = {6'b111111, 6'b001011, 6'b000001, 6'b000000};

    reg [3:0] check_code [0:3];

    integer u;
    always @(posedge clk)
        for (u = 0; u < 4; u = u + 1)
            if (terms_width[u])
                check_code[u] <= REFUSE_WIDTH;
            else if (terms_field[u])
                check_code[u] <= REFUSE_FIELD;
            else if (first_columns(end_past, u[1:0]) != 4'd0)
                check_code[u] <= REFUSE_ROW_END;
            else if (terms_partitions)
                check_code[u] <= REFUSE_PARTITION;
            else if (terms_count[u])
                check_code[u] <= REFUSE_COUNT;
            else if (terms_string[u] && terms_maximum)
                check_code[u] <= REFUSE_MAXIMUM;
            else if (terms_string[u] && (pair_overlap & PAIRS_USED[6*u +: 6]) != 6'd0)
                check_code[u] <= REFUSE_OVERLAP;
            else
                check_code[u] <= REFUSE_NONE;

    reg [15:0] column_select;
    integer e;
    always @(posedge clk) begin
        for (e = 0; e < 16; e = e + 1)
            column_select[e] <= slot_field >= 3'd1 && slot_field <= 3'd4
                                && {slot_index, 2'd0} + {1'b0, slot_field} - 4'd1 == e[3:0];
        slot_write       <= slot_strobe && !core_rst && !power_on_rst;
        slot_locked_held <= slot_busy[slot_index] || slot_claim[slot_index];
        slot_claim_soon  <= slot_claim_next[slot_index];
        check_result     <= check_code[write_data[5:4]];
        check_string_used <= terms_string[write_data[5:4]];
        slot_write_data  <= write_data;
    end

    wire check_pass   = check_result == REFUSE_NONE;
    wire write_refuse = slot_write && (slot_locked || (slot_field == 3'd0 && slot_write_data[0] && !check_pass));

    integer k;
    always @(posedge clk) begin
        if (power_on_rst) begin
            slot_valid     <= 4'd0;
            refused        <= 4'd0;
            string_written <= 4'd0;
            string_held    <= 4'd0;
            for (k = 0; k < 4; k = k + 1) begin
                columns_minus1[k] <= 2'd0;
                partitions[k]     <= 10'd0;
                base[k]           <= 32'd0;
                string_column[k]  <= 4'd0;
                string_maximum[k] <= 6'd0;
                refusal[k]        <= REFUSE_NONE;
            end
            for (k = 0; k < 16; k = k + 1) begin
                column_offset[k] <= 12'd0;
                column_width[k]  <= 5'd0;
            end
        end else if (core_rst) begin
            slot_valid <= 4'd0;
        end else if (slot_write) begin
            if (slot_locked) begin
                refused[slot_index] <= 1'b1;
                refusal[slot_index] <= REFUSE_BUSY;
            end else begin
                refused[slot_index]    <= 1'b0;
                refusal[slot_index]    <= REFUSE_NONE;
                slot_valid[slot_index] <= 1'b0;
                // a new base or partition count keeps the string, so a release 2.0 host can move its slot
                if (slot_field != 3'd0 && slot_field != 3'd5 && slot_field != 3'd6)
                    string_held[slot_index] <= 1'b0;
                case (slot_field)
                    3'd0: begin
                        columns_minus1[slot_index] <= slot_write_data[5:4];
                        if (slot_write_data[0]) begin
                            slot_valid[slot_index] <= check_pass;
                            refused[slot_index]    <= !check_pass;
                            refusal[slot_index]    <= check_result;
                            if (check_pass) begin
                                string_written[slot_index] <= 1'b0;
                                string_held[slot_index]    <= check_string_used;
                            end
                        end
                    end
                    3'd5: partitions[slot_index] <= slot_write_data[9:0];
                    3'd6: base[slot_index] <= slot_write_data;
                    3'd7: begin
                        string_column[slot_index]  <= slot_write_data[3:0];
                        string_maximum[slot_index] <= slot_write_data[13:8];
                        string_written[slot_index] <= 1'b1;
                    end
                    default:
                        for (k = 0; k < 16; k = k + 1)
                            if (column_select[k]) begin
                                column_offset[k] <= slot_write_data[27:16];
                                column_width[k]  <= slot_write_data[4:0];
                            end
                endcase
            end
        end
    end

    // control
    wire control_write = write_strobe && control_access;

    // the sdram, tx and rx requests of the next clock, for the manager's own registered copies
    assign domain_request_next = control_write ? {write_data[6], write_data[5], write_data[4]} : 3'd0;

    always @(posedge clk) begin
        ing_retrain_request <= control_write && write_data[0];
        egr_retrain_request <= control_write && write_data[1];
        rx_rst_request      <= control_write && write_data[4];
        tx_rst_request      <= control_write && write_data[5];
        sdram_rst_request   <= control_write && write_data[6];
        core_rst_request    <= control_write && write_data[7];
    end

    // reset cause
    reg [8:0] reset_cause;
    wire cause_clear = write_strobe && cause_access;

    // the core and board resets count from their rising edge, so the tail of the power-on reset sets neither
    reg core_rst_last;
    reg board_rst_last;

    always @(posedge clk) begin
        core_rst_last  <= core_rst || power_on_rst;
        board_rst_last <= board_rst || power_on_rst;
        if (power_on_rst)
            reset_cause <= 9'h100;
        else begin
            if (cause_clear)
                reset_cause <= reset_cause & ~{write_data[8], 3'd0, write_data[4:0]};
            if (core_rst && !core_rst_last)
                reset_cause[0] <= 1'b1;
            if (board_rst && !board_rst_last)
                reset_cause[4] <= 1'b1;
            if (rx_rst_request)
                reset_cause[1] <= 1'b1;
            if (tx_rst_request || tx_lost)
                reset_cause[2] <= 1'b1;
            if (sdram_rst_request || sdram_lost)
                reset_cause[3] <= 1'b1;
        end
    end

    // status history
    reg [22:0] history [0:15];
    reg [4:0]  history_write;
    reg [4:0]  history_read;
    reg        history_armed;

    wire [4:0] history_level = history_write - history_read;
    wire       history_full  = history_level[4];
    wire       history_push  = report_valid && !history_full;
    wire       history_pop   = read_finish && history_armed;

    // the level as it was when the read value was taken, so that only an entry that was read is popped
    reg  [4:0] history_level_taken;
    reg  [4:0] history_level_seen;
    always @(posedge clk) begin
        history_level_taken <= history_level;
        history_level_seen  <= history_level_taken;
    end

    always @(posedge clk) begin
        if (history_push)
            history[history_write[3:0]] <= {report_failed, report_cause, report_slot, report_number};
    end

    always @(posedge clk) begin
        if (power_on_rst) begin
            history_write <= 5'd0;
            history_read  <= 5'd0;
            history_armed <= 1'b0;
        end else begin
            if (history_push)
                history_write <= history_write + 5'd1;
            if (read_capture)
                history_armed <= address == ADDRESS_HISTORY && history_level_seen != 5'd0;
            if (history_pop) begin
                history_read  <= history_read + 5'd1;
                history_armed <= 1'b0;
            end
        end
    end

    wire [22:0] history_entry = history[history_read[3:0]];
    wire [31:0] history_value = history_level == 5'd0 ? 32'd0 :
        {1'b1, history_entry[22], 2'd0, history_entry[21:18], 2'd0, history_entry[17:16], 4'd0,
         history_entry[15:0]};

    // interrupt
    reg [3:0] irq_status;
    reg [3:0] irq_enable;
    reg [2:0] link_last;

    wire [2:0] link_now   = {ing_clock_lost, egr_link_up, ing_link_up};
    wire       irq_clear  = write_strobe && irq_status_access;
    wire [3:0] irq_events = {link_now != link_last, report_valid && history_full,
                             report_valid && report_failed, report_valid && !report_failed};

    always @(posedge clk) begin
        link_last <= link_now;
        if (power_on_rst) begin
            irq_status <= 4'd0;
            irq_enable <= 4'd0;
            irq_n      <= 1'b1;
        end else begin
            irq_status <= (irq_clear ? irq_status & ~write_data[3:0] : irq_status) | irq_events;
            if (write_strobe && irq_enable_access)
                irq_enable <= write_data[3:0];
            irq_n <= (irq_status & irq_enable) == 4'd0;
        end
    end

    always @(posedge clk)
        led <= {irq_status[1], slot_busy != 4'd0, egr_link_up, ing_link_up};

    // counters
    reg [31:0] ingress_errors;
    reg [31:0] ingress_retrains;
    reg [31:0] egress_replays;
    reg [31:0] egress_retrains;
    reg [31:0] batches_complete;
    reg [31:0] batches_failed;
    reg [31:0] writes_refused;
    reg [15:0] ing_error_last;
    reg [15:0] ing_retrain_last;
    reg [15:0] egr_replay_last;
    reg [15:0] egr_retrain_last;

    // the deltas are ignored while the core reset is asserted
    wire [15:0] ing_error_step   = core_rst ? 16'd0 : ing_error_count - ing_error_last;
    wire [15:0] ing_retrain_step = core_rst ? 16'd0 : ing_retrain_count - ing_retrain_last;
    wire [15:0] egr_replay_step  = core_rst ? 16'd0 : egr_replay_count - egr_replay_last;
    wire [15:0] egr_retrain_step = core_rst ? 16'd0 : egr_retrain_count - egr_retrain_last;

    always @(posedge clk) begin
        ing_error_last   <= ing_error_count;
        ing_retrain_last <= ing_retrain_count;
        egr_replay_last  <= egr_replay_count;
        egr_retrain_last <= egr_retrain_count;
        if (power_on_rst) begin
            ingress_errors   <= 32'd0;
            ingress_retrains <= 32'd0;
            egress_replays   <= 32'd0;
            egress_retrains  <= 32'd0;
            batches_complete <= 32'd0;
            batches_failed   <= 32'd0;
            writes_refused   <= 32'd0;
        end else begin
            ingress_errors   <= ingress_errors + {16'd0, ing_error_step};
            ingress_retrains <= ingress_retrains + {16'd0, ing_retrain_step};
            egress_replays   <= egress_replays + {16'd0, egr_replay_step};
            egress_retrains  <= egress_retrains + {16'd0, egr_retrain_step};
            if (report_valid && !report_failed)
                batches_complete <= batches_complete + 32'd1;
            if (report_valid && report_failed)
                batches_failed <= batches_failed + 32'd1;
            if (write_refuse)
                writes_refused <= writes_refused + 32'd1;
        end
    end

    // training record copy
    reg         train_copy;
    reg  [7:0]  train_count_copy;
    reg  [55:0] train_taps_copy;
    reg  [63:0] train_eyes_copy;
    reg  [31:0] train_offsets_copy;
    reg  [31:0] train_word;

    // Trainings are counted here, from the rising edges of the synchronized valid flag, because the
    // ingress link's own count restarts with every rx or core reset.
    reg         train_valid_last;
    reg  [7:0]  train_count;

    wire        train_rise       = train_valid && !train_valid_last;
    wire [7:0]  train_count_next = train_count + {7'd0, train_rise};

    always @(posedge clk) begin
        if (power_on_rst) begin
            train_valid_last <= 1'b0;
            train_count      <= 8'd0;
        end else begin
            train_valid_last <= train_valid;
            train_count      <= train_count_next;
        end
    end

    always @(posedge clk) begin
        train_copy <= read_start && address == ADDRESS_TRAIN;
        if (power_on_rst) begin
            train_count_copy   <= 8'd0;
            train_taps_copy    <= 56'd0;
            train_eyes_copy    <= 64'd0;
            train_offsets_copy <= 32'd0;
        end else if (train_copy && train_valid && !core_rst) begin
            train_count_copy   <= train_count_next;
            train_taps_copy    <= train_taps;
            train_eyes_copy    <= train_eyes;
            train_offsets_copy <= train_offsets;
        end
        train_word <= {train_count_copy, 4'd0, train_offsets_copy[4*address[2:0] +: 4],
                       train_eyes_copy[8*address[2:0] +: 8], 1'b0, train_taps_copy[7*address[2:0] +: 7]};
    end

    // The address is registered again beside the read multiplexers, which the SPI unit's own flop
    // cannot reach in a clock across the die. The read value then passes two registers, the first
    // holding the status and descriptor groups apart. The address is set eight SCLK edges before the
    // read is captured, so all three have settled by then.
    reg [7:0] read_address;
    always @(posedge clk)
        read_address <= address;

    wire [1:0] read_slot = read_address[4:3] - 2'd2;
    reg [31:0] status_value;
    reg [31:0] descriptor_value;

    always @(*) begin
        status_value = 32'd0;
        case (read_address)
            ADDRESS_ID:               status_value = ID_VALUE;
            ADDRESS_LINK:             status_value = {next_batch, 4'd0, slot_busy, 5'd0, link_now};
            ADDRESS_RESET_CAUSE:      status_value = {23'd0, reset_cause};
            ADDRESS_IRQ_STATUS:       status_value = {28'd0, irq_status};
            ADDRESS_IRQ_ENABLE:       status_value = {28'd0, irq_enable};
            ADDRESS_HISTORY_LEVEL:    status_value = {27'd0, history_level};
            ADDRESS_HISTORY:          status_value = history_value;
            ADDRESS_INGRESS_ERRORS:   status_value = ingress_errors;
            ADDRESS_INGRESS_RETRAINS: status_value = ingress_retrains;
            ADDRESS_EGRESS_REPLAYS:   status_value = egress_replays;
            ADDRESS_EGRESS_RETRAINS:  status_value = egress_retrains;
            ADDRESS_COMPLETE:         status_value = batches_complete;
            ADDRESS_FAILED:           status_value = batches_failed;
            ADDRESS_REFUSED:          status_value = writes_refused;
            ADDRESS_VERSION:          status_value = VERSION_VALUE;
            default:
                if (read_address[7:3] == ADDRESS_TRAIN[7:3])
                    status_value = train_word;
        endcase
    end

    always @(*) begin
        descriptor_value = 32'd0;
        case (read_address[2:0])
            3'd0: descriptor_value = {20'd0, refusal[read_slot], 2'd0, columns_minus1[read_slot],
                                      slot_valid[read_slot] && string_held[read_slot], refused[read_slot],
                                      slot_busy[read_slot], slot_valid[read_slot]};
            3'd1, 3'd2, 3'd3, 3'd4:
                descriptor_value = {4'd0, column_offset[4*read_slot + read_address[2:0] - 1], 11'd0,
                                    column_width[4*read_slot + read_address[2:0] - 1]};
            3'd5: descriptor_value = {22'd0, partitions[read_slot]};
            3'd6: descriptor_value = base[read_slot];
            default: descriptor_value = {18'd0, string_maximum[read_slot], 4'd0, string_column[read_slot]};
        endcase
    end

    reg [31:0] status_held;
    reg [31:0] descriptor_held;
    always @(posedge clk) begin
        status_held     <= status_value;
        descriptor_held <= descriptor_value;
        read_data       <= slot_access ? descriptor_held : status_held;
    end

endmodule

`default_nettype wire
