`default_nettype none

module bm_crc64 (
    input  wire        clk,
    input  wire        start,
    input  wire        word_valid,
    input  wire [63:0] word_data,
    input  wire [3:0]  word_count,
    output wire        busy,
    output wire [31:0] crc
);

    localparam [31:0] POLYNOMIAL = 32'hEDB88320;

    function [31:0] crc_bytes;
        input [31:0] state;
        input [63:0] data;
        input integer bytes;
        integer b;
        integer k;
        reg [31:0] value;
        begin
            value = state;
            for (b = 0; b < bytes; b = b + 1) begin
                value = value ^ {24'd0, data[8*b +: 8]};
                for (k = 0; k < 8; k = k + 1)
                    value = value[0] ? (value >> 1) ^ POLYNOMIAL : value >> 1;
            end
            crc_bytes = value;
        end
    endfunction

    // column j of the 8-byte update, as a mask over {data, state}
    function [95:0] word_mask;
        input [4:0] bit_index;
        integer i;
        reg [95:0] source;
        reg [31:0] image;
        begin
            for (i = 0; i < 96; i = i + 1) begin
                source = 96'd1 << i;
                image = crc_bytes(source[31:0], source[95:32], 8);
                word_mask[i] = image[bit_index];
            end
        end
    endfunction

    reg [31:0] state;
    initial state = 32'hFFFFFFFF;

    // A full word is split over two clocks: its data part of the update is registered, and the state
    // part is added on the next clock. The CRC therefore lags a full word by a clock, while busy only
    // covers a short word.
    reg        word_full;
    reg [31:0] word_term;
    wire [31:0] word_next;

    // The parity trees are cut into groups of four by kept nets, so synthesis maps each one as a
    // balanced tree of LUT4s (three levels for 64 inputs) rather than a chain.
    genvar j;
    genvar g;
    generate
        for (j = 0; j < 32; j = j + 1) begin : column
            localparam [95:0] MASK = word_mask(j);
            wire [63:0] data_bits  = word_data & MASK[95:32];
            wire [31:0] state_bits = state & MASK[31:0];
            (* keep *) wire [15:0] data_group;
            (* keep *) wire [3:0]  data_half;
            (* keep *) wire [7:0]  state_group;
            for (g = 0; g < 16; g = g + 1) begin : data_parity
                assign data_group[g] = ^data_bits[4*g +: 4];
            end
            for (g = 0; g < 4; g = g + 1) begin : data_merge
                assign data_half[g] = ^data_group[4*g +: 4];
            end
            for (g = 0; g < 8; g = g + 1) begin : state_parity
                assign state_group[g] = ^state_bits[4*g +: 4];
            end
            always @(posedge clk)
                word_term[j] <= ^data_half;
            assign word_next[j] = ^state_group ^ word_term[j];
        end
    endgenerate

    // a short last word goes through one byte a clock
    reg [55:0] tail_data;
    reg [2:0]  tail_count;
    initial tail_count = 3'd0;
    initial word_full = 1'b0;

    assign busy = tail_count != 3'd0;
    assign crc  = ~state;

    always @(posedge clk) begin
        word_full <= word_valid && word_count[3] && !start && !busy;
        if (start) begin
            state      <= 32'hFFFFFFFF;
            tail_count <= 3'd0;
        end else if (word_full)
            state <= word_next;
        else if (busy) begin
            state      <= crc_bytes(state, {8'd0, tail_data}, 1);
            tail_count <= tail_count - 3'd1;
        end
        if (!start && !busy && word_valid && !word_count[3])
            tail_count <= word_count[2:0];
    end

    // The tail is loaded on every idle clock and read only after a load, so its enable is the local
    // count alone and stays off the caller's input decision.
    always @(posedge clk)
        tail_data <= busy ? tail_data >> 8 : word_data[55:0];

endmodule

`default_nettype wire
