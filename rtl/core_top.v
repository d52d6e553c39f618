`default_nettype none

module core_top #(
    parameter SCAN_LATENCY = 3,
    parameter DRAIN = 3
) (
    input  wire         clk,
    // the core reset sets the reset copies asynchronously and resets the SPI port synchronously
    /* verilator lint_off SYNCASYNCNET */
    input  wire         rst,
    /* verilator lint_on SYNCASYNCNET */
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
    output wire [15:0]  batch_limit,
    output wire [15:0]  next_batch,
    input  wire         ing_link_up,
    input  wire         ing_clock_lost,
    input  wire [15:0]  ing_retrain_count,
    input  wire [15:0]  ing_error_count,
    output wire         ing_retrain_request,
    output wire         rx_rst_request,
    input  wire         train_valid,
    input  wire [7:0]   train_count,
    input  wire [55:0]  train_taps,
    input  wire [63:0]  train_eyes,
    input  wire [31:0]  train_offsets,

    output wire         stage_write_valid,
    input  wire         stage_write_ready,
    output wire [63:0]  stage_write_data,
    output wire [1:0]   stage_write_slot,
    output wire         stage_write_first,
    output wire         stage_write_last,
    input  wire         stage_write_idle,
    output wire         stage_read_start,
    output wire [1:0]   stage_read_slot,
    output wire [25:0]  stage_read_length,
    input  wire         stage_read_valid,
    output wire         stage_read_ready,
    input  wire [63:0]  stage_read_data,
    input  wire         stage_read_last,
    output wire         sdram_rst_request,

    output wire         line_valid,
    input  wire         line_ready,
    output wire [63:0]  line_data,
    output wire         line_first,
    output wire         line_last,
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

    // Each unit takes its own copy of the core reset, so that no reset net spans the die. The copies
    // load from the core reset itself, so the units leave reset a clock after the links' core side.
    wire rst_pass_one;
    wire rst_pass_two;
    wire rst_scan;
    wire rst_merge;
    wire rst_manager;
    wire rst_pass_one_skid;
    wire rst_pass_two_skid;
    wire rst_write_skid;
    wire rst_table_skid;
    wire rst_line_skid;

    clk_reset_copy pass_one_reset      (.clk(clk), .set(rst), .early(rst), .rst(rst_pass_one));
    clk_reset_copy pass_two_reset      (.clk(clk), .set(rst), .early(rst), .rst(rst_pass_two));
    clk_reset_copy scan_reset          (.clk(clk), .set(rst), .early(rst), .rst(rst_scan));
    clk_reset_copy merge_reset         (.clk(clk), .set(rst), .early(rst), .rst(rst_merge));
    clk_reset_copy manager_reset       (.clk(clk), .set(rst), .early(rst), .rst(rst_manager));
    clk_reset_copy pass_one_skid_reset (.clk(clk), .set(rst), .early(rst), .rst(rst_pass_one_skid));
    clk_reset_copy pass_two_skid_reset (.clk(clk), .set(rst), .early(rst), .rst(rst_pass_two_skid));
    clk_reset_copy write_skid_reset    (.clk(clk), .set(rst), .early(rst), .rst(rst_write_skid));
    clk_reset_copy table_skid_reset    (.clk(clk), .set(rst), .early(rst), .rst(rst_table_skid));
    clk_reset_copy line_skid_reset     (.clk(clk), .set(rst), .early(rst), .rst(rst_line_skid));

    // pass one
    wire [2:0]   p1_key_columns;
    wire [47:0]  p1_key_offset;
    wire [19:0]  p1_key_width;
    wire [3:0]   p1_key_string;
    wire [5:0]   p1_string_maximum;
    wire [9:0]   p1_partitions;
    wire         p1_in_valid;
    wire         p1_in_ready;
    wire [63:0]  p1_in_data;
    wire [3:0]   p1_in_count;
    wire         p1_in_first;
    wire         p1_in_last;
    wire         p1_done;
    wire [6:0]   p1_error;
    wire [22:0]  p1_row_count;
    wire [25:0]  p1_byte_count;
    wire [3:0]   count_valid;
    wire [35:0]  count_partition;
    wire [51:0]  count_length;
    wire [1:0]   count_bank;

    // the manager's outputs are registered again beside the parser
    reg  [2:0]   pass_one_key_columns;
    reg  [47:0]  pass_one_key_offset;
    reg  [19:0]  pass_one_key_width;
    reg  [3:0]   pass_one_key_string;
    reg  [5:0]   pass_one_string_maximum;
    reg  [9:0]   pass_one_partitions;
    wire         pass_one_valid;
    wire         pass_one_ready;
    wire [63:0]  pass_one_data;
    wire [3:0]   pass_one_count;
    wire         pass_one_first;
    wire         pass_one_last;

    always @(posedge clk) begin
        pass_one_key_columns <= p1_key_columns;
        pass_one_key_offset  <= p1_key_offset;
        pass_one_key_width   <= p1_key_width;
        pass_one_key_string  <= p1_key_string;
        pass_one_string_maximum <= p1_string_maximum;
        pass_one_partitions  <= p1_partitions;
    end

    egr_skid #(.WIDTH(70)) pass_one_skid (
        .clk(clk), .rst(rst_pass_one_skid),
        .in_valid(p1_in_valid), .in_ready(p1_in_ready),
        .in_data({p1_in_first, p1_in_last, p1_in_count, p1_in_data}),
        .out_valid(pass_one_valid), .out_ready(pass_one_ready),
        .out_data({pass_one_first, pass_one_last, pass_one_count, pass_one_data})
    );

    prs_pass1 pass_one (
        .clk(clk), .rst(rst_pass_one),
        .key_columns(pass_one_key_columns), .key_offset(pass_one_key_offset),
        .key_width(pass_one_key_width), .key_string(pass_one_key_string),
        .string_maximum(pass_one_string_maximum), .partitions(pass_one_partitions),
        .in_valid(pass_one_valid), .in_ready(pass_one_ready), .in_data(pass_one_data),
        .in_count(pass_one_count), .in_first(pass_one_first), .in_last(pass_one_last),
        .done(p1_done), .error(p1_error), .row_count(p1_row_count), .byte_count(p1_byte_count),
        .count_valid(count_valid), .count_partition(count_partition), .count_length(count_length)
    );

    // pass two
    wire [2:0]   p2_key_columns;
    wire [47:0]  p2_key_offset;
    wire [19:0]  p2_key_width;
    wire [3:0]   p2_key_string;
    wire [5:0]   p2_string_maximum;
    wire [9:0]   p2_partitions;
    wire         p2_in_valid;
    wire         p2_in_ready;
    wire [63:0]  p2_in_data;
    wire [3:0]   p2_in_count;
    wire         p2_in_first;
    wire         p2_in_last;
    wire         p2_done;
    wire [6:0]   p2_error;
    wire [22:0]  p2_row_count;
    wire [25:0]  p2_byte_count;
    wire [3:0]   offset_valid;
    wire [35:0]  offset_partition;
    wire [51:0]  offset_length;
    wire [3:0]   offset_done;
    wire [103:0] offset_value;
    wire [3:0]   offset_overflow;
    wire [1:0]   offset_bank;
    wire [3:0]   row_valid;
    wire [3:0]   row_ready;
    wire [255:0] row_data;
    wire [3:0]   row_first;
    wire [3:0]   row_last;
    wire [35:0]  row_partition;
    wire [51:0]  row_length;
    wire [103:0] row_offset;
    wire [2:0]   row_lead;

    reg  [2:0]   pass_two_key_columns;
    reg  [47:0]  pass_two_key_offset;
    reg  [19:0]  pass_two_key_width;
    reg  [3:0]   pass_two_key_string;
    reg  [5:0]   pass_two_string_maximum;
    reg  [9:0]   pass_two_partitions;
    wire         pass_two_valid;
    wire         pass_two_ready;
    wire [63:0]  pass_two_data;
    wire [3:0]   pass_two_count;
    wire         pass_two_first;
    wire         pass_two_last;

    always @(posedge clk) begin
        pass_two_key_columns <= p2_key_columns;
        pass_two_key_offset  <= p2_key_offset;
        pass_two_key_width   <= p2_key_width;
        pass_two_key_string  <= p2_key_string;
        pass_two_string_maximum <= p2_string_maximum;
        pass_two_partitions  <= p2_partitions;
    end

    egr_skid #(.WIDTH(70)) pass_two_skid (
        .clk(clk), .rst(rst_pass_two_skid),
        .in_valid(p2_in_valid), .in_ready(p2_in_ready),
        .in_data({p2_in_first, p2_in_last, p2_in_count, p2_in_data}),
        .out_valid(pass_two_valid), .out_ready(pass_two_ready),
        .out_data({pass_two_first, pass_two_last, pass_two_count, pass_two_data})
    );

    prs_pass2 pass_two (
        .clk(clk), .rst(rst_pass_two),
        .key_columns(pass_two_key_columns), .key_offset(pass_two_key_offset),
        .key_width(pass_two_key_width), .key_string(pass_two_key_string),
        .string_maximum(pass_two_string_maximum), .partitions(pass_two_partitions),
        .in_valid(pass_two_valid), .in_ready(pass_two_ready), .in_data(pass_two_data),
        .in_count(pass_two_count), .in_first(pass_two_first), .in_last(pass_two_last),
        .done(p2_done), .error(p2_error), .row_count(p2_row_count), .byte_count(p2_byte_count),
        .offset_valid(offset_valid), .offset_partition(offset_partition), .offset_length(offset_length),
        .offset_done(offset_done), .offset_value(offset_value), .offset_overflow(offset_overflow),
        .row_valid(row_valid), .row_ready(row_ready), .row_data(row_data), .row_first(row_first),
        .row_last(row_last), .row_partition(row_partition), .row_length(row_length),
        .row_offset(row_offset), .row_lead(row_lead)
    );

    // scan
    wire         scan_start;
    wire         clear_start;
    wire [1:0]   scan_bank;
    wire [9:0]   scan_partitions;
    wire [15:0]  scan_batch_number;
    wire [1:0]   scan_slot;
    wire         scan_busy;
    wire         clear_busy;
    wire         scan_done;
    wire         clear_done;
    wire         scan_check_failed;
    wire [25:0]  scan_total_bytes;
    wire [3:0]   scan_read;
    wire [1:0]   scan_read_bank;
    wire [8:0]   scan_read_partition;
    wire [207:0] scan_read_data;
    wire [3:0]   scan_write;
    wire [1:0]   scan_write_bank;
    wire [8:0]   scan_write_partition;
    wire [207:0] scan_write_data;
    wire         table_valid;
    wire         table_ready;
    wire [63:0]  table_data;
    wire         table_last;
    wire         scan_message_valid;
    wire         scan_message_ready;
    wire [63:0]  scan_message_data;
    wire         scan_message_last;

    reg          scan_unit_start;
    reg          scan_unit_clear;
    reg  [1:0]   scan_unit_bank;
    reg  [9:0]   scan_unit_partitions;
    reg  [15:0]  scan_unit_number;
    reg  [1:0]   scan_unit_slot;

    always @(posedge clk) begin
        scan_unit_start      <= scan_start;
        scan_unit_clear      <= clear_start;
        scan_unit_bank       <= scan_bank;
        scan_unit_partitions <= scan_partitions;
        scan_unit_number     <= scan_batch_number;
        scan_unit_slot       <= scan_slot;
    end

    scn_unit #(.SCAN_LATENCY(SCAN_LATENCY)) scan (
        .clk(clk), .rst(rst_scan),
        .scan_start(scan_unit_start), .clear_start(scan_unit_clear), .scan_bank(scan_unit_bank),
        .partitions(scan_unit_partitions), .batch_number(scan_unit_number), .slot(scan_unit_slot),
        .scan_busy(scan_busy), .clear_busy(clear_busy), .scan_done(scan_done), .clear_done(clear_done),
        .check_failed(scan_check_failed),
        .total_bytes(scan_total_bytes),
        .hst_read(scan_read), .hst_read_bank(scan_read_bank), .hst_read_partition(scan_read_partition),
        .hst_read_data(scan_read_data),
        .hst_write(scan_write), .hst_write_bank(scan_write_bank),
        .hst_write_partition(scan_write_partition), .hst_write_data(scan_write_data),
        .message_valid(scan_message_valid), .message_ready(scan_message_ready),
        .message_data(scan_message_data), .message_last(scan_message_last)
    );

    // the manager's message arbitration decides late, so the table stream enters a skid
    // and the scan's packing sees a registered ready
    egr_skid #(.WIDTH(65)) table_skid (
        .clk(clk), .rst(rst_table_skid),
        .in_valid(scan_message_valid), .in_ready(scan_message_ready),
        .in_data({scan_message_last, scan_message_data}),
        .out_valid(table_valid), .out_ready(table_ready), .out_data({table_last, table_data})
    );

    // lanes
    wire [31:0]  region_base;
    wire [1:0]   cmb_slot;
    wire         flush_start;
    wire [3:0]   flush_done;
    wire [3:0]   lane_line_valid;
    wire         merged_valid;
    wire         merged_ready;
    wire [63:0]  merged_data;
    wire         merged_first;
    wire         merged_last;
    wire [3:0]   lane_line_ready;
    wire [255:0] lane_line_data;
    wire [3:0]   lane_line_first;
    wire [3:0]   lane_line_last;

    genvar l;
    generate
        for (l = 0; l < 4; l = l + 1) begin : lane
            wire rst_histogram;
            wire rst_combiner;

            clk_reset_copy histogram_reset (.clk(clk), .set(rst), .early(rst), .rst(rst_histogram));
            clk_reset_copy combiner_reset  (.clk(clk), .set(rst), .early(rst), .rst(rst_combiner));

            // Bank selects, base, row lead and flush are registered again at each lane. The copies are
            // kept, or synthesis merges them into lane 0's and its nets cross the die to lane 3.
            reg  [1:0]  lane_count_bank;
            reg  [1:0]  lane_offset_bank;
            reg  [31:0] lane_region_base;
            reg  [1:0]  lane_slot;
            reg  [2:0]  lane_row_lead;
            reg         lane_flush_start;

            (* keep *)
            always @(posedge clk) begin
                lane_count_bank  <= count_bank;
                lane_offset_bank <= offset_bank;
                lane_region_base <= region_base;
                lane_slot        <= cmb_slot;
                lane_row_lead    <= row_lead;
                lane_flush_start <= flush_start;
            end

            hst_lane histogram (
                .clk(clk), .rst(rst_histogram),
                .count_valid(count_valid[l]), .count_bank(lane_count_bank),
                .count_partition(count_partition[9*l +: 9]), .count_length(count_length[13*l +: 13]),
                .offset_valid(offset_valid[l]), .offset_bank(lane_offset_bank),
                .offset_partition(offset_partition[9*l +: 9]), .offset_length(offset_length[13*l +: 13]),
                .offset_done(offset_done[l]), .offset_value(offset_value[26*l +: 26]),
                .offset_overflow(offset_overflow[l]),
                .scan_read(scan_read[l]), .scan_read_bank(scan_read_bank),
                .scan_read_partition(scan_read_partition), .scan_read_data(scan_read_data[52*l +: 52]),
                .scan_write(scan_write[l]), .scan_write_bank(scan_write_bank),
                .scan_write_partition(scan_write_partition), .scan_write_data(scan_write_data[52*l +: 52])
            );

            cmb_lane combiner (
                .clk(clk), .rst(rst_combiner),
                .region_base(lane_region_base), .slot(lane_slot),
                .row_valid(row_valid[l]), .row_ready(row_ready[l]), .row_data(row_data[64*l +: 64]),
                .row_first(row_first[l]), .row_last(row_last[l]),
                .row_partition(row_partition[9*l +: 9]), .row_length(row_length[13*l +: 13]),
                .row_offset(row_offset[26*l +: 26]), .row_lead(lane_row_lead),
                .flush_start(lane_flush_start), .flush_done(flush_done[l]),
                .line_valid(lane_line_valid[l]), .line_ready(lane_line_ready[l]),
                .line_data(lane_line_data[64*l +: 64]), .line_first(lane_line_first[l]),
                .line_last(lane_line_last[l])
            );
        end
    endgenerate

    wire         end_valid;
    wire         end_ready;
    wire [1:0]   end_slot;
    wire [15:0]  end_batch;

    cmb_merge merge (
        .clk(clk), .rst(rst_merge),
        .lane_valid(lane_line_valid), .lane_ready(lane_line_ready), .lane_data(lane_line_data),
        .lane_first(lane_line_first), .lane_last(lane_line_last),
        .end_valid(end_valid), .end_ready(end_ready), .end_slot(end_slot), .end_batch(end_batch),
        .line_valid(merged_valid), .line_ready(merged_ready), .line_data(merged_data),
        .line_first(merged_first), .line_last(merged_last)
    );

    // the egress line FIFO sits at its pins, so the merged stream enters a skid and the
    // merge's arbitration sees a registered ready
    egr_skid #(.WIDTH(66)) line_skid (
        .clk(clk), .rst(rst_line_skid),
        .in_valid(merged_valid), .in_ready(merged_ready),
        .in_data({merged_first, merged_last, merged_data}),
        .out_valid(line_valid), .out_ready(line_ready), .out_data({line_first, line_last, line_data})
    );

    // staging writes and read requests registered again towards the staging ports
    wire         write_valid;
    wire         write_ready;
    wire [63:0]  write_data;
    wire [1:0]   write_slot;
    wire         write_first;
    wire         write_last;
    wire         read_start;
    wire [1:0]   read_slot;
    wire [25:0]  read_length;
    reg          read_start_q;
    reg  [1:0]   read_slot_q;
    reg  [25:0]  read_length_q;

    egr_skid #(.WIDTH(68)) write_skid (
        .clk(clk), .rst(rst_write_skid),
        .in_valid(write_valid), .in_ready(write_ready),
        .in_data({write_first, write_last, write_slot, write_data}),
        .out_valid(stage_write_valid), .out_ready(stage_write_ready),
        .out_data({stage_write_first, stage_write_last, stage_write_slot, stage_write_data})
    );

    always @(posedge clk) begin
        read_start_q  <= read_start;
        read_slot_q   <= read_slot;
        read_length_q <= read_length;
    end

    assign stage_read_start  = read_start_q;
    assign stage_read_slot   = read_slot_q;
    assign stage_read_length = read_length_q;

    // batch manager
    bm_unit #(.DRAIN(DRAIN)) manager (
        .clk(clk), .rst(rst_manager), .spi_rst(rst), .power_on_rst(power_on_rst), .board_rst(board_rst),
        .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
        .irq_n(irq_n), .led(led),
        .batch_valid(batch_valid), .batch_ready(batch_ready), .batch_kind(batch_kind),
        .batch_data(batch_data), .batch_count(batch_count),
        .batch_limit(batch_limit), .next_batch(next_batch),
        .ing_link_up(ing_link_up), .ing_clock_lost(ing_clock_lost),
        .ing_retrain_count(ing_retrain_count), .ing_error_count(ing_error_count),
        .ing_retrain_request(ing_retrain_request), .rx_rst_request(rx_rst_request),
        .train_valid(train_valid), .train_count(train_count), .train_taps(train_taps),
        .train_eyes(train_eyes), .train_offsets(train_offsets),
        .p1_key_columns(p1_key_columns), .p1_key_offset(p1_key_offset), .p1_key_width(p1_key_width),
        .p1_key_string(p1_key_string), .p1_string_maximum(p1_string_maximum),
        .p1_partitions(p1_partitions),
        .p1_in_valid(p1_in_valid), .p1_in_ready(p1_in_ready), .p1_in_data(p1_in_data),
        .p1_in_count(p1_in_count), .p1_in_first(p1_in_first), .p1_in_last(p1_in_last),
        .p1_done(p1_done), .p1_error(p1_error), .p1_row_count(p1_row_count), .p1_byte_count(p1_byte_count),
        .p2_key_columns(p2_key_columns), .p2_key_offset(p2_key_offset), .p2_key_width(p2_key_width),
        .p2_key_string(p2_key_string), .p2_string_maximum(p2_string_maximum),
        .p2_partitions(p2_partitions),
        .p2_in_valid(p2_in_valid), .p2_in_ready(p2_in_ready), .p2_in_data(p2_in_data),
        .p2_in_count(p2_in_count), .p2_in_first(p2_in_first), .p2_in_last(p2_in_last),
        .p2_done(p2_done), .p2_error(p2_error), .p2_row_count(p2_row_count), .p2_byte_count(p2_byte_count),
        .count_bank(count_bank), .offset_bank(offset_bank),
        .stage_write_valid(write_valid), .stage_write_ready(write_ready),
        .stage_write_data(write_data), .stage_write_slot(write_slot),
        .stage_write_first(write_first), .stage_write_last(write_last),
        .stage_write_idle(stage_write_idle),
        .stage_read_start(read_start), .stage_read_slot(read_slot),
        .stage_read_length(read_length), .stage_read_valid(stage_read_valid),
        .stage_read_ready(stage_read_ready), .stage_read_data(stage_read_data),
        .stage_read_last(stage_read_last), .sdram_rst_request(sdram_rst_request),
        .scan_start(scan_start), .clear_start(clear_start), .scan_bank(scan_bank),
        .scan_partitions(scan_partitions), .scan_batch_number(scan_batch_number), .scan_slot(scan_slot),
        .scan_busy(scan_busy), .clear_busy(clear_busy), .scan_done(scan_done), .clear_done(clear_done),
        .scan_check_failed(scan_check_failed),
        .scan_total_bytes(scan_total_bytes),
        .table_valid(table_valid), .table_ready(table_ready), .table_data(table_data),
        .table_last(table_last),
        .cmb_region_base(region_base), .cmb_slot(cmb_slot), .flush_start(flush_start),
        .flush_done(flush_done),
        .end_valid(end_valid), .end_ready(end_ready), .end_slot(end_slot), .end_batch(end_batch),
        .message_valid(message_valid), .message_ready(message_ready), .message_data(message_data),
        .message_last(message_last),
        .event_valid(event_valid), .event_kind(event_kind), .event_slot(event_slot),
        .egr_link_up(egr_link_up), .egr_replay_count(egr_replay_count),
        .egr_retrain_count(egr_retrain_count), .egr_retrain_request(egr_retrain_request),
        .tx_rst_request(tx_rst_request), .tx_pll_lost(tx_pll_lost), .sdram_pll_lost(sdram_pll_lost),
        .core_rst_request(core_rst_request)
    );

endmodule

`default_nettype wire
