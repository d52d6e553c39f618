`default_nettype none

module prs_hash (
    input  wire         clk,
    input  wire         rst,
    input  wire         load,
    input  wire [127:0] key,
    input  wire [2:0]   key_words,
    input  wire [12:0]  length,
    input  wire [9:0]   partitions,
    output reg          done,
    output wire [8:0]   partition,
    output reg  [12:0]  done_length,
    output wire         busy,
    output reg          overrun
);

    localparam [31:0] M0 = 32'h9E3779B1;
    localparam [31:0] M1 = 32'h85EBCA77;
    localparam [31:0] M2 = 32'hC2B2AE3D;
    localparam [31:0] M3 = 32'h27D4EB2F;

    // word issue
    reg [95:0]  pending;
    reg [2:0]   left;
    reg [1:0]   word;
    reg [12:0]  pending_length;
    reg         issue_valid;
    reg         issue_first;
    reg         issue_last;
    reg [12:0]  issue_length;
    reg [31:0]  operand;
    reg [31:0]  constant;

    always @(posedge clk) begin
        if (rst) begin
            left        <= 3'd0;
            issue_valid <= 1'b0;
            overrun     <= 1'b0;
        end else begin
            issue_valid <= load || left != 3'd0;
            if (load) begin
                left    <= key_words - 3'd1;
                overrun <= overrun || left != 3'd0;
            end else if (left != 3'd0) begin
                left <= left - 3'd1;
            end
        end

        if (load) begin
            pending        <= key[127:32];
            pending_length <= length;
            word           <= 2'd1;
            operand        <= key[31:0];
            constant       <= M0;
            issue_first    <= 1'b1;
            issue_last     <= key_words == 3'd1;
            issue_length   <= length;
        end else begin
            pending     <= {32'b0, pending[95:32]};
            word        <= word + 2'd1;
            operand     <= pending[31:0];
            issue_first <= 1'b0;
            issue_last  <= left == 3'd1;
            issue_length <= pending_length;
            case (word)
                2'd0:    constant <= M0;
                2'd1:    constant <= M1;
                2'd2:    constant <= M2;
                default: constant <= M3;
            endcase
        end
    end

    // low half of the 32x32 product from three 16x16 products
    reg        product_valid;
    reg        product_first;
    reg        product_last;
    reg [12:0] product_length;
    reg [31:0] low_low;
    reg [31:0] high_low;
    reg [31:0] low_high;

    always @(posedge clk) begin
        if (rst)
            product_valid <= 1'b0;
        else
            product_valid <= issue_valid;
        product_first  <= issue_first;
        product_last   <= issue_last;
        product_length <= issue_length;
        low_low        <= operand[15:0] * constant[15:0];
        high_low       <= operand[31:16] * constant[15:0];
        low_high       <= operand[15:0] * constant[31:16];
    end

    reg        sum_valid;
    reg        sum_first;
    reg        sum_last;
    reg [12:0] sum_length;
    reg [31:0] sum;
    wire [15:0] middle = high_low[15:0] + low_high[15:0];

    always @(posedge clk) begin
        if (rst)
            sum_valid <= 1'b0;
        else
            sum_valid <= product_valid;
        sum_first  <= product_first;
        sum_last   <= product_last;
        sum_length <= product_length;
        sum        <= low_low + {middle, 16'b0};
    end

    // accumulate
    reg        hash_valid;
    reg [12:0] hash_length;
    reg [31:0] hash;

    always @(posedge clk) begin
        if (rst)
            hash_valid <= 1'b0;
        else
            hash_valid <= sum_valid && sum_last;
        if (sum_valid) begin
            hash <= (sum_first ? 32'd0 : hash) + sum;
            hash_length <= sum_length;
        end
    end

    // range reduction
    reg [9:0]  scale;
    reg [27:0] scaled;

    // done leaves the unit, so it drops as soon as rst rises
    initial done = 1'b0;

    always @(posedge clk or posedge rst)
        if (rst)
            done <= 1'b0;
        else
            done <= hash_valid;

    always @(posedge clk) begin
        scale       <= partitions;
        scaled      <= hash[31:14] * scale;
        done_length <= hash_length;
    end

    assign partition = scaled[26:18];
    assign busy = left != 3'd0 || issue_valid || product_valid || sum_valid || hash_valid || done;

endmodule

`default_nettype wire
