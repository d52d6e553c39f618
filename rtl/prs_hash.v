`default_nettype none

module prs_hash #(
    parameter integer WAIT_BITS = 2
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         clear,
    input  wire         load,
    input  wire [127:0] key,
    input  wire [2:0]   key_words,
    input  wire [12:0]  length,
    input  wire         key_write,
    input  wire         string_on,
    input  wire         string_valid,
    input  wire [63:0]  string_data,
    input  wire         string_last,
    input  wire [2:0]   string_top,
    input  wire [9:0]   partitions,
    output reg          done,
    output wire [8:0]   partition,
    output reg  [12:0]  done_length,
    output wire         busy,
    output reg          overrun
);

    localparam [31:0] M0  = 32'h9E3779B1;
    localparam [31:0] M1  = 32'h85EBCA77;
    localparam [31:0] M2  = 32'hC2B2AE3D;
    localparam [31:0] M3  = 32'h27D4EB2F;
    localparam [31:0] M4  = 32'hCBBB9D5D;
    localparam [31:0] M5  = 32'h629A292B;
    localparam [31:0] M6  = 32'h9159015B;
    localparam [31:0] M7  = 32'h152FECD9;
    localparam [31:0] M8  = 32'h67332667;
    localparam [31:0] M9  = 32'h8EB44A87;
    localparam [31:0] M10 = 32'hDB0C2E0D;
    localparam [31:0] M11 = 32'h47B5481D;
    localparam [31:0] M12 = 32'hAE5F9157;

    localparam [1:0] IDLE   = 2'd0;
    localparam [1:0] FIXED  = 2'd1;
    localparam [1:0] STRING = 2'd2;

    // string queue in distributed RAM: top 67:65, last 64, word 63:0
    reg  [67:0] queue [0:15];
    reg  [4:0]  queue_tail;
    reg  [4:0]  queue_head;

    wire [67:0] head      = queue[queue_head[3:0]];
    wire        head_last = head[64];
    wire [2:0]  head_top  = head[67:65];

    always @(posedge clk)
        if (string_valid)
            queue[queue_tail[3:0]] <= {string_top, string_last, string_data};

    // pair issue, fixed words first, then the string's words
    reg  [1:0]  phase;
    reg  [WAIT_BITS-1:0] waiting;
    reg  [2:0]  string_pair;
    reg  [12:0] row_length;
    reg  [63:0] upper;

    reg  [1:0] fixed_pairs;
    reg        has_fixed;

    // the key's word count is fixed through a batch
    always @(posedge clk) begin
        fixed_pairs <= key_words[2:1] + {1'b0, key_words[0]};
        has_fixed   <= key_words != 3'd0;
    end

    wire       take        = phase == IDLE && (waiting != {WAIT_BITS{1'b0}} || load);
    wire       queued      = queue_tail != queue_head;
    wire       full        = queue_tail[3:0] == queue_head[3:0] && queue_tail[4] != queue_head[4];

    // After an overrun the queue no longer lines up with the rows, so every row ends at its first
    // pair and the queue is left alone. Each key still gives one hash, and the lane drains.
    wire plain        = overrun;
    wire issue_low    = take && (has_fixed || plain);
    wire issue_high   = phase == FIXED;
    wire issue_string = (queued || plain) && (phase == STRING || (take && !has_fixed && !plain));
    wire issue        = issue_low || issue_high || issue_string;
    wire issue_end    = plain || (issue_string ? head_last
                                               : !string_on && (issue_high || fixed_pairs == 2'd1));
    wire pop          = issue_string && queued;

    // The pointer sums are taken from the pointers alone, and a write selects them late,
    // because string_valid comes from the lane's aligner flops through the string decode.
    wire       push       = string_valid && !full;
    wire [4:0] tail_after = queue_tail + 5'd1;
    wire [4:0] head_after = queue_head + 5'd1;

    reg  [2:0]  pair_index;
    reg  [63:0] pair_constant;

    // The constants and the operand are chosen from the phase alone, so that the take and the
    // queue's read stay off their flops. They matter only on a clock that issues.
    wire from_key   = phase == IDLE && has_fixed;
    wire from_upper = phase == FIXED;

    always @(*) begin
        if (from_key)
            pair_index = 3'd0;
        else if (from_upper)
            pair_index = 3'd1;
        else
            pair_index = string_pair + 3'd2;
        case (pair_index)
            3'd0:    pair_constant = {M1, M0};
            3'd1:    pair_constant = {M3, M2};
            3'd2:    pair_constant = {M5, M4};
            3'd3:    pair_constant = {M7, M6};
            3'd4:    pair_constant = {M9, M8};
            3'd5:    pair_constant = {M11, M10};
            default: pair_constant = {M11, M12};
        endcase
    end

    // bytes past min(n, m) in the string's last word are zero in the key
    wire [7:0] keep = head_last ? 8'hFF >> (3'd7 - head_top) : 8'hFF;

    reg        issue_valid;
    reg        issue_last;
    reg [12:0] issue_length;
    reg [63:0] operand;
    reg [63:0] constant;

    always @(posedge clk) begin
        // the first word of a batch finds the issue idle, and starts it afresh after an overrun
        if (rst || clear) begin
            phase       <= IDLE;
            waiting     <= {WAIT_BITS{1'b0}};
            string_pair <= 3'd0;
            queue_tail  <= 5'd0;
            queue_head  <= 5'd0;
        end else begin
            waiting <= waiting + {{(WAIT_BITS-1){1'b0}}, load} - {{(WAIT_BITS-1){1'b0}}, take};

            if (issue && issue_end)
                phase <= IDLE;
            else if (take)
                phase <= (has_fixed && fixed_pairs == 2'd2) ? FIXED : STRING;
            else if (issue_high)
                phase <= STRING;

            if (issue && issue_end)
                string_pair <= 3'd0;
            else if (issue_string)
                string_pair <= string_pair + 3'd1;

            if (push)
                queue_tail <= tail_after;
            if (pop)
                queue_head <= head_after;
        end

        // a key that arrives or a gather that is written while a key still waits, or a full
        // queue, loses key bytes
        if (rst) begin
            issue_valid <= 1'b0;
            overrun     <= 1'b0;
        end else begin
            issue_valid <= issue;
            if (clear)
                overrun <= 1'b0;
            else if ((waiting != {WAIT_BITS{1'b0}} && !take && (load || key_write))
                     || (string_valid && full))
                overrun <= 1'b1;
        end

        if (take) begin
            row_length <= length;
            upper      <= key[127:64];
        end

        issue_last   <= issue_end;
        issue_length <= take ? length : row_length;
        constant     <= pair_constant;
    end

    // the masked bytes clear through the flops' reset, which costs no LUT
    genvar b;

    generate
        for (b = 0; b < 8; b = b + 1) begin : operand_byte
            always @(posedge clk)
                if (!from_key && !from_upper && !keep[b])
                    operand[8*b +: 8] <= 8'd0;
                else
                    operand[8*b +: 8] <= from_key ? key[8*b +: 8] : from_upper ? upper[8*b +: 8]
                                                                    : head[8*b +: 8];
        end
    endgenerate

    // low halves of two 32x32 products, from three 16x16 products each
    reg        product_valid;
    reg        product_last;
    reg [12:0] product_length;
    reg [31:0] low_low [0:1];
    reg [31:0] high_low [0:1];
    reg [31:0] low_high [0:1];
    integer p;

    always @(posedge clk) begin
        if (rst)
            product_valid <= 1'b0;
        else
            product_valid <= issue_valid;
        product_last   <= issue_last;
        product_length <= issue_length;
        for (p = 0; p < 2; p = p + 1) begin
            low_low[p]  <= operand[32*p +: 16] * constant[32*p +: 16];
            high_low[p] <= operand[32*p + 16 +: 16] * constant[32*p +: 16];
            low_high[p] <= operand[32*p +: 16] * constant[32*p + 16 +: 16];
        end
    end

    reg        sum_valid;
    reg        sum_last;
    reg [12:0] sum_length;
    reg [31:0] sum [0:1];
    wire [15:0] middle0 = high_low[0][15:0] + low_high[0][15:0];
    wire [15:0] middle1 = high_low[1][15:0] + low_high[1][15:0];

    always @(posedge clk) begin
        if (rst)
            sum_valid <= 1'b0;
        else
            sum_valid <= product_valid;
        sum_last   <= product_last;
        sum_length <= product_length;
        sum[0]     <= low_low[0] + {middle0, 16'b0};
        sum[1]     <= low_low[1] + {middle1, 16'b0};
    end

    reg        pair_valid;
    reg        pair_last;
    reg [12:0] pair_length;
    reg [31:0] pair_sum;

    always @(posedge clk) begin
        if (rst)
            pair_valid <= 1'b0;
        else
            pair_valid <= sum_valid;
        pair_last   <= sum_last;
        pair_length <= sum_length;
        pair_sum    <= sum[0] + sum[1];
    end

    // accumulate, starting afresh after a row's last pair
    reg        hash_valid;
    reg        fresh;
    reg [12:0] hash_length;
    reg [31:0] hash;

    always @(posedge clk) begin
        if (rst) begin
            hash_valid <= 1'b0;
            fresh      <= 1'b1;
        end else begin
            hash_valid <= pair_valid && pair_last;
            if (pair_valid)
                fresh <= pair_last;
        end
        if (pair_valid) begin
            hash <= (fresh ? 32'd0 : hash) + pair_sum;
            hash_length <= pair_length;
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
    assign busy = waiting != {WAIT_BITS{1'b0}} || phase != IDLE || (queued && !plain) || issue_valid
                  || product_valid || sum_valid || pair_valid || hash_valid || done;

endmodule

`default_nettype wire
