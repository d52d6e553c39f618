`default_nettype none

module prs_config (
    input  wire         clk,
    input  wire         start,
    input  wire [2:0]   key_columns,
    input  wire [47:0]  key_offset,
    input  wire [19:0]  key_width,
    input  wire [3:0]   key_string,
    input  wire [5:0]   string_maximum,
    input  wire [9:0]   partitions,
    output reg  [159:0] byte_word,
    output reg  [127:0] byte_pick,
    output reg  [15:0]  byte_valid,
    output reg  [12:0]  key_end,
    output reg  [9:0]   last_word,
    output reg  [2:0]   key_words,
    output reg          string_on,
    output reg  [11:0]  string_offset,
    output reg  [9:0]   string_word,
    output reg  [5:0]   string_maximum_q,
    output reg  [2:0]   lead,
    output reg  [9:0]   partitions_q
);

    // The descriptor is stable through a batch, so its key map is built one key byte a clock
    // from the first word on, and the splitter waits for it.
    reg [2:0]  columns_q;
    reg [47:0] offset_q;
    reg [19:0] width_q;
    reg [3:0]  string_q;

    always @(posedge clk) begin
        columns_q        <= key_columns;
        offset_q         <= key_offset;
        width_q          <= key_width;
        string_q         <= key_string;
        string_maximum_q <= string_maximum;
        partitions_q     <= partitions;
    end

    // string column, and the lead that starts its length byte on a word
    wire [11:0] string_at = string_q[1] ? offset_q[23:12] : string_q[2] ? offset_q[35:24]
                          : string_q[3] ? offset_q[47:36] : offset_q[11:0];

    always @(posedge clk) begin
        string_on     <= string_q != 4'd0;
        string_offset <= string_at;
        string_word   <= {1'b0, string_at[11:3]} + {9'd0, string_at[2:0] != 3'd0};
    end

    // the lead is taken from the ports, so that it is in place when the walk starts
    wire [2:0] lead_at = key_string[0] ? key_offset[2:0] : key_string[1] ? key_offset[14:12]
                       : key_string[2] ? key_offset[26:24] : key_string[3] ? key_offset[38:36] : 3'd0;

    always @(posedge clk)
        lead <= 3'd0 - lead_at;

    reg        walking;
    reg [3:0]  step;
    reg [2:0]  column;
    reg [4:0]  position;
    reg [5:0]  ahead;
    reg [4:0]  total;

    // The walk passes over the string column, which has no fixed bytes, as it moves to the next
    // column, and ahead is position plus the lead, so both stay off the offset sum.
    wire [1:0]  index        = column[1:0];
    wire [4:0]  width        = width_q[5*index +: 5];
    wire [12:0] offset       = {1'b0, offset_q[12*index +: 12]} + {7'b0, ahead};
    wire        column_used  = column < columns_q && column[2] == 1'b0;
    wire [2:0]  column_next  = column + 3'd1;
    wire        string_next  = string_q[column_next[1:0]] && !column_next[2];
    wire [1:0]  probe        = step[1:0];
    wire        probe_string = string_q[probe];
    reg  [12:0] probe_end;
    reg         probe_used;
    wire [12:0] end_last     = key_end + {10'b0, lead} - 13'd1;

    always @(posedge clk) begin
        if (start) begin
            walking  <= 1'b1;
            step     <= 4'd0;
            column   <= {2'b00, string_q[0]};
            position <= 5'd0;
            ahead    <= {3'b000, lead};
            total    <= 5'd0;
            key_end  <= 13'd0;
            probe_used <= 1'b0;
        end else if (walking) begin
            step <= step + 4'd1;
            if (step == 4'd15)
                walking <= 1'b0;

            if (column_used) begin
                total <= total + 5'd1;
                if (position + 5'd1 >= width) begin
                    column   <= column_next + {2'b00, string_next};
                    position <= 5'd0;
                    ahead    <= {3'b000, lead};
                end else begin
                    position <= position + 5'd1;
                    ahead    <= ahead + 6'd1;
                end
            end

            // key end over the first five clocks, a string ending at its length byte
            probe_end  <= {1'b0, offset_q[12*probe +: 12]}
                          + (probe_string ? 13'd1 : {8'b0, width_q[5*probe +: 5]});
            probe_used <= step[3:2] == 2'b00 && {1'b0, probe} < columns_q;
            if (probe_used && probe_end > key_end)
                key_end <= probe_end;
        end

        last_word <= end_last[12:3];
        key_words <= total[4:2] + {2'b00, total[1:0] != 2'b00};
    end

    // key byte map, relative to the lead
    genvar k;

    generate
        for (k = 0; k < 16; k = k + 1) begin : map
            always @(posedge clk)
                if (walking && step == k) begin
                    byte_word[10*k +: 10] <= offset[12:3];
                    byte_pick[8*k +: 8]   <= 8'd1 << offset[2:0];
                    byte_valid[k]         <= column_used;
                end
        end
    endgenerate

endmodule

`default_nettype wire
