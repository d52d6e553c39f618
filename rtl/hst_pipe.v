`default_nettype none

module hst_pipe #(
    parameter COUNTING = 1
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         request_valid,
    input  wire [1:0]   request_bank,
    input  wire [8:0]   request_partition,
    input  wire [12:0]  request_length,

    output reg          read_valid,
    output reg  [1:0]   read_bank,
    output reg  [8:0]   read_partition,
    input  wire [207:0] bank_data,

    output reg          write_valid,
    output reg  [1:0]   write_bank,
    output reg  [8:0]   write_partition,
    output reg  [51:0]  write_data,

    output wire         result_valid,
    output reg  [25:0]  result_offset,
    output reg          result_overflow
);

    reg [12:0]  s0_length;

    // S1, RAM output
    reg         s1_valid;
    reg [1:0]   s1_bank;
    reg [8:0]   s1_partition;
    reg [12:0]  s1_length;

    // S2, registered RAM data and forward select
    reg         s2_valid;
    reg [1:0]   s2_bank;
    reg [8:0]   s2_partition;
    reg [12:0]  s2_length;
    reg [51:0]  s2_data;
    reg         s2_from_ram;
    reg         s2_from_s3;
    reg         s2_from_s4;
    reg         s2_from_s5;

    // S4, S5, updates already written, S5 compared while still in S4
    reg         s4_valid;
    reg [1:0]   s4_bank;
    reg [8:0]   s4_partition;
    reg [51:0]  s4_data;
    reg [51:0]  s5_data;

    // S0, input registers
    always @(posedge clk) begin
        read_valid <= request_valid & ~rst;
        read_bank <= request_bank;
        read_partition <= request_partition;
        s0_length <= request_length;
    end

    // S1
    always @(posedge clk) begin
        s1_valid <= read_valid & ~rst;
        s1_bank <= read_bank;
        s1_partition <= read_partition;
        s1_length <= s0_length;
    end

    // forward compare, one clock ahead of its use
    wire hit_s2 = s2_valid & (s2_bank == s1_bank) & (s2_partition == s1_partition);
    wire hit_s3 = write_valid & (write_bank == s1_bank) & (write_partition == s1_partition);
    wire hit_s4 = s4_valid & (s4_bank == s1_bank) & (s4_partition == s1_partition);

    reg [51:0] bank_entry;
    always @(*) begin
        case (s1_bank)
            2'd0: bank_entry = bank_data[51:0];
            2'd1: bank_entry = bank_data[103:52];
            2'd2: bank_entry = bank_data[155:104];
            default: bank_entry = bank_data[207:156];
        endcase
    end

    // S2
    always @(posedge clk) begin
        s2_valid <= s1_valid & ~rst;
        s2_bank <= s1_bank;
        s2_partition <= s1_partition;
        s2_length <= s1_length;
        s2_data <= bank_entry;
        s2_from_s3 <= hit_s2;
        s2_from_s4 <= ~hit_s2 & hit_s3;
        s2_from_s5 <= ~hit_s2 & ~hit_s3 & hit_s4;
        s2_from_ram <= ~hit_s2 & ~hit_s3 & ~hit_s4;
    end

    // read-modify-write
    wire [51:0] current = ({52{s2_from_ram}} & s2_data)
                        | ({52{s2_from_s3}} & write_data)
                        | ({52{s2_from_s4}} & s4_data)
                        | ({52{s2_from_s5}} & s5_data);

    wire [51:0] updated;
    wire        overflow;

    generate
        if (COUNTING) begin : count
            assign updated = {current[51:49], current[48:23] + {13'd0, s2_length}, current[22:0] + 23'd1};
            assign overflow = 1'b0;
        end else begin : offset
            wire [25:0] running = current[25:0];
            wire [25:0] limit = current[51:26];
            wire [25:0] advanced = running + {13'd0, s2_length};

            // overflow as running + length - limit - 1 >= 0, one carry chain beside the adder
            wire [27:0] excess = {2'b00, running} + {15'd0, s2_length} + {2'b11, ~limit};

            assign overflow = ~excess[27];
            assign updated = overflow ? current : {limit, advanced};
        end
    endgenerate

    // S3, write and result
    always @(posedge clk) begin
        write_valid <= s2_valid & ~rst;
        write_bank <= s2_bank;
        write_partition <= s2_partition;
        write_data <= updated;
        result_offset <= current[25:0];
        result_overflow <= overflow;
    end

    assign result_valid = write_valid;

    // S4, S5
    always @(posedge clk) begin
        s4_valid <= write_valid & ~rst;
        s4_bank <= write_bank;
        s4_partition <= write_partition;
        s4_data <= write_data;
        s5_data <= s4_data;
    end

endmodule

`default_nettype wire
