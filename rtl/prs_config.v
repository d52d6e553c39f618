`default_nettype none

module prs_config (
    input  wire         clk,
    input  wire         start,
    input  wire [2:0]   key_columns,
    input  wire [47:0]  key_offset,
    input  wire [19:0]  key_width,
    input  wire [9:0]   partitions,
    output reg  [143:0] byte_word,
    output reg  [47:0]  byte_lane,
    output reg  [15:0]  byte_valid,
    output reg  [12:0]  key_end,
    output reg  [8:0]   last_word,
    output reg  [2:0]   key_words,
    output reg  [9:0]   partitions_q
);

    // The descriptor is stable through a batch, so its key map is built one key byte a clock
    // from the first word on, and the splitter waits for it.
    reg [2:0]  columns_q;
    reg [47:0] offset_q;
    reg [19:0] width_q;

    always @(posedge clk) begin
        columns_q    <= key_columns;
        offset_q     <= key_offset;
        width_q      <= key_width;
        partitions_q <= partitions;
    end

    reg        walking;
    reg [3:0]  step;
    reg [2:0]  column;
    reg [4:0]  position;
    reg [4:0]  total;

    wire [1:0]  index        = column[1:0];
    wire [4:0]  width        = width_q[5*index +: 5];
    wire [11:0] offset       = offset_q[12*index +: 12] + {7'b0, position};
    wire        column_used  = column < columns_q && column[2] == 1'b0;
    wire [1:0]  probe        = step[1:0];
    wire [12:0] probe_end    = {1'b0, offset_q[12*probe +: 12]} + {8'b0, width_q[5*probe +: 5]};
    wire        probe_used   = step[3:2] == 2'b00 && {1'b0, probe} < columns_q;
    wire [12:0] end_last     = key_end - 13'd1;

    always @(posedge clk) begin
        if (start) begin
            walking <= 1'b1;
            step    <= 4'd0;
            column  <= 3'd0;
            position  <= 5'd0;
            total   <= 5'd0;
            key_end <= 13'd0;
        end else if (walking) begin
            step <= step + 4'd1;
            if (step == 4'd15)
                walking <= 1'b0;

            // key byte map
            byte_word[9*step +: 9] <= offset[11:3];
            byte_lane[3*step +: 3] <= offset[2:0];
            byte_valid[step]       <= column_used;
            if (column_used) begin
                total <= total + 5'd1;
                if (position + 5'd1 >= width) begin
                    column <= column + 3'd1;
                    position <= 5'd0;
                end else
                    position <= position + 5'd1;
            end

            // key end over the first four clocks
            if (probe_used && probe_end > key_end)
                key_end <= probe_end;
        end

        last_word <= end_last[11:3];
        key_words <= total[4:2] + {2'b00, total[1:0] != 2'b00};
    end

endmodule

`default_nettype wire
