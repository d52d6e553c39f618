`default_nettype none

module ing_status_tx (
    input  wire        clk,
    input  wire        rst,

    input  wire [1:0]  link_code,
    input  wire [15:0] frame_limit,
    input  wire [15:0] batch_limit,
    input  wire [15:0] next_number,

    output reg         pin
);

    localparam [1:0] CODE_DONE = 2'b01;
    localparam [1:0] CODE_UP = 2'b11;

    localparam [7:0] TYPE_FRAME_CREDIT = 8'h01;
    localparam [7:0] TYPE_BATCH_CREDIT = 8'h02;
    localparam [7:0] TYPE_TRAIN_REQUEST = 8'h03;
    localparam [7:0] TYPE_TRAIN_DONE = 8'h04;

    function [7:0] crc8;
        input [23:0] bytes;
        integer i;
        reg [7:0] c;
        begin
            c = 8'd0;
            for (i = 0; i < 24; i = i + 1) begin
                if (i % 8 == 0)
                    c = c ^ bytes[i +: 8];
                c = c[7] ? {c[6:0], 1'b0} ^ 8'h07 : {c[6:0], 1'b0};
            end
            crc8 = c;
        end
    endfunction

    reg [2:0] tick;
    reg [2:0] byte_index;
    reg [3:0] bit_in_byte;
    reg [7:0] message_type;
    reg [15:0] argument;
    reg [7:0] check;
    reg send_batch;

    reg [7:0] current_byte;
    always @* begin
        case (byte_index)
            3'd0: current_byte = 8'hA5;
            3'd1: current_byte = message_type;
            3'd2: current_byte = argument[7:0];
            3'd3: current_byte = argument[15:8];
            default: current_byte = check;
        endcase
    end

    wire last_tick = tick == 3'd5;
    wire message_start = tick == 3'd0 && byte_index == 3'd0 && bit_in_byte == 4'd0;

    // ten idle bits after reset let a receiver that was cut off mid-byte
    // find the next start bit, because messages follow without a gap
    reg [5:0] holdoff;

    always @(posedge clk) begin
        tick <= last_tick ? 3'd0 : tick + 3'd1;

        if (last_tick) begin
            bit_in_byte <= bit_in_byte == 4'd9 ? 4'd0 : bit_in_byte + 4'd1;
            if (bit_in_byte == 4'd9)
                byte_index <= byte_index == 3'd4 ? 3'd0 : byte_index + 3'd1;
        end

        // start bit, eight data bits from the lsb, stop bit
        if (tick == 3'd0) begin
            if (bit_in_byte == 4'd0)
                pin <= 1'b0;
            else if (bit_in_byte == 4'd9)
                pin <= 1'b1;
            else
                pin <= current_byte[bit_in_byte[2:0] - 3'd1];
        end

        // the next message is chosen while its 0xA5 goes out
        if (message_start) begin
            if (link_code == CODE_UP) begin
                send_batch <= !send_batch;
                message_type <= send_batch ? TYPE_BATCH_CREDIT : TYPE_FRAME_CREDIT;
                argument <= send_batch ? batch_limit : frame_limit;
            end else if (link_code == CODE_DONE) begin
                message_type <= TYPE_TRAIN_DONE;
                argument <= next_number;
            end else begin
                message_type <= TYPE_TRAIN_REQUEST;
                argument <= 16'd0;
            end
        end

        if (tick == 3'd1 && byte_index == 3'd0 && bit_in_byte == 4'd0)
            check <= crc8({argument, message_type});

        if (holdoff != 6'd0) begin
            holdoff <= holdoff - 6'd1;
            tick <= 3'd0;
            bit_in_byte <= 4'd0;
            byte_index <= 3'd0;
            pin <= 1'b1;
        end

        if (rst) begin
            holdoff <= 6'd59;
            tick <= 3'd0;
            byte_index <= 3'd0;
            bit_in_byte <= 4'd0;
            pin <= 1'b1;
            send_batch <= 1'b0;
            message_type <= TYPE_TRAIN_REQUEST;
            argument <= 16'd0;
        end
    end

endmodule

`default_nettype wire
