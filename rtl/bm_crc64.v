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

    wire [95:0] word_input = {word_data, state};
    wire [31:0] word_next;

    genvar j;
    generate
        for (j = 0; j < 32; j = j + 1) begin : column
            localparam [95:0] MASK = word_mask(j);
            assign word_next[j] = ^(word_input & MASK);
        end
    endgenerate

    // a short last word goes through one byte a clock
    reg [55:0] tail_data;
    reg [2:0]  tail_count;
    initial tail_count = 3'd0;

    assign busy = tail_count != 3'd0;
    assign crc  = ~state;

    always @(posedge clk) begin
        if (start) begin
            state      <= 32'hFFFFFFFF;
            tail_count <= 3'd0;
        end else if (busy) begin
            state      <= crc_bytes(state, {8'd0, tail_data}, 1);
            tail_data  <= tail_data >> 8;
            tail_count <= tail_count - 3'd1;
        end else if (word_valid) begin
            if (word_count[3])
                state <= word_next;
            else begin
                tail_data  <= word_data[55:0];
                tail_count <= word_count[2:0];
            end
        end
    end

endmodule

`default_nettype wire
