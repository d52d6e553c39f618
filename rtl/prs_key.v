`default_nettype none

module prs_key (
    input  wire         clk,
    input  wire         rst,
    input  wire         in_valid,
    input  wire [8:0]   in_index,
    input  wire [63:0]  in_data,
    input  wire [12:0]  in_length,
    input  wire [143:0] byte_word,
    input  wire [47:0]  byte_lane,
    input  wire [15:0]  byte_valid,
    input  wire [8:0]   last_word,
    output reg          key_valid,
    output wire [127:0] key,
    output reg  [12:0]  key_length
);

    reg [127:0] bytes;
    integer j;
    genvar k;

    always @(posedge clk) begin
        for (j = 0; j < 16; j = j + 1)
            if (in_valid && in_index == byte_word[9*j +: 9])
                bytes[8*j +: 8] <= in_data[{byte_lane[3*j +: 3], 3'b000} +: 8];
    end

    always @(posedge clk) begin
        if (rst)
            key_valid <= 1'b0;
        else
            key_valid <= in_valid && in_index == last_word;
        if (in_valid && in_index == last_word)
            key_length <= in_length;
    end

    // bytes past the key read as zero padding
    generate
        for (k = 0; k < 16; k = k + 1) begin : pad
            assign key[8*k +: 8] = bytes[8*k +: 8] & {8{byte_valid[k]}};
        end
    endgenerate

endmodule

`default_nettype wire
