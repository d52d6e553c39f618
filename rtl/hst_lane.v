`default_nettype none

module hst_lane (
    input  wire        clk,
    input  wire        rst,

    input  wire        count_valid,
    input  wire [1:0]  count_bank,
    input  wire [8:0]  count_partition,
    input  wire [12:0] count_length,

    input  wire        offset_valid,
    input  wire [1:0]  offset_bank,
    input  wire [8:0]  offset_partition,
    input  wire [12:0] offset_length,
    output wire        offset_done,
    output wire [25:0] offset_value,
    output wire        offset_overflow,

    input  wire        scan_read,
    input  wire [1:0]  scan_read_bank,
    input  wire [8:0]  scan_read_partition,
    output reg  [51:0] scan_read_data,

    input  wire        scan_write,
    input  wire [1:0]  scan_write_bank,
    input  wire [8:0]  scan_write_partition,
    input  wire [51:0] scan_write_data
);

    localparam OFFSET_LATENCY = 4;
    localparam SCAN_LATENCY = 3;
    localparam DRAIN = 3;

    wire [207:0] bank_data;

    // counting pipeline
    wire        count_read_valid;
    wire [1:0]  count_read_bank;
    wire [8:0]  count_read_partition;
    wire        count_write_valid;
    wire [1:0]  count_write_bank;
    wire [8:0]  count_write_partition;
    wire [51:0] count_write_data;
    wire        count_result_valid;
    wire [25:0] count_result_offset;
    wire        count_result_overflow;

    hst_pipe #(.COUNTING(1)) counter (
        .clk(clk),
        .rst(rst),
        .request_valid(count_valid),
        .request_bank(count_bank),
        .request_partition(count_partition),
        .request_length(count_length),
        .read_valid(count_read_valid),
        .read_bank(count_read_bank),
        .read_partition(count_read_partition),
        .bank_data(bank_data),
        .write_valid(count_write_valid),
        .write_bank(count_write_bank),
        .write_partition(count_write_partition),
        .write_data(count_write_data),
        .result_valid(count_result_valid),
        .result_offset(count_result_offset),
        .result_overflow(count_result_overflow)
    );

    // offset pipeline
    wire        offset_read_valid;
    wire [1:0]  offset_read_bank;
    wire [8:0]  offset_read_partition;
    wire        offset_write_valid;
    wire [1:0]  offset_write_bank;
    wire [8:0]  offset_write_partition;
    wire [51:0] offset_write_data;

    hst_pipe #(.COUNTING(0)) offsetter (
        .clk(clk),
        .rst(rst),
        .request_valid(offset_valid),
        .request_bank(offset_bank),
        .request_partition(offset_partition),
        .request_length(offset_length),
        .read_valid(offset_read_valid),
        .read_bank(offset_read_bank),
        .read_partition(offset_read_partition),
        .bank_data(bank_data),
        .write_valid(offset_write_valid),
        .write_bank(offset_write_bank),
        .write_partition(offset_write_partition),
        .write_data(offset_write_data),
        .result_valid(offset_done),
        .result_offset(offset_value),
        .result_overflow(offset_overflow)
    );

    // scan port registers
    reg [1:0]  scan_read_bank_s0;
    reg [8:0]  scan_read_partition_s0;
    reg [1:0]  scan_read_bank_s1;
    reg        scan_write_valid_s0;
    reg [1:0]  scan_write_bank_s0;
    reg [8:0]  scan_write_partition_s0;
    reg [51:0] scan_write_data_s0;

    always @(posedge clk) begin
        if (scan_read) begin
            scan_read_bank_s0 <= scan_read_bank;
            scan_read_partition_s0 <= scan_read_partition;
        end
        scan_read_bank_s1 <= scan_read_bank_s0;
        scan_write_valid_s0 <= scan_write & ~rst;
        scan_write_bank_s0 <= scan_write_bank;
        scan_write_partition_s0 <= scan_write_partition;
        scan_write_data_s0 <= scan_write_data;
    end

    always @(posedge clk) begin
        case (scan_read_bank_s1)
            2'd0: scan_read_data <= bank_data[51:0];
            2'd1: scan_read_data <= bank_data[103:52];
            2'd2: scan_read_data <= bank_data[155:104];
            default: scan_read_data <= bank_data[207:156];
        endcase
    end

    // banks, each port taken by whichever user addresses it
    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : banks
            wire count_reads = count_read_valid & (count_read_bank == bank);
            wire offset_reads = offset_read_valid & (offset_read_bank == bank);
            wire count_writes = count_write_valid & (count_write_bank == bank);
            wire offset_writes = offset_write_valid & (offset_write_bank == bank);
            wire scan_writes = scan_write_valid_s0 & (scan_write_bank_s0 == bank);

            wire [8:0] read_partition = count_reads ? count_read_partition
                                      : offset_reads ? offset_read_partition
                                      : scan_read_partition_s0;

            wire [8:0] write_partition = count_writes ? count_write_partition
                                       : offset_writes ? offset_write_partition
                                       : scan_write_partition_s0;

            wire [51:0] write_data = count_writes ? count_write_data
                                   : offset_writes ? offset_write_data
                                   : scan_write_data_s0;

            hst_bank entries (
                .clk(clk),
                .write_enable(count_writes | offset_writes | scan_writes),
                .write_partition(write_partition),
                .write_data(write_data),
                .read_partition(read_partition),
                .read_data(bank_data[52 * bank +: 52])
            );
        end
    endgenerate

endmodule

`default_nettype wire
