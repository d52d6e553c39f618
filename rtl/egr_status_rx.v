`default_nettype none

module egr_status_rx (
    input  wire        clk,
    input  wire        rst,
    input  wire        status_pin,

    output reg         reply_valid,
    output reg  [7:0]  reply_type,
    output reg  [15:0] reply_argument
);

    localparam [7:0] SYNC_BYTE = 8'hA5;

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

    wire line;

    cdc_sync #(.WIDTH(1)) pin_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (status_pin),
        .q   (line)
    );

    // bit timing, ten samples a bit
    reg line_last;
    reg receiving;
    reg [3:0] sample;
    reg [3:0] bit_index;
    reg [7:0] shift;
    reg byte_valid;
    reg byte_error;
    reg [7:0] byte_data;

    always @(posedge clk) begin
        line_last <= line;
        byte_valid <= 1'b0;
        byte_error <= 1'b0;

        if (!receiving) begin
            if (line_last && !line) begin
                receiving <= 1'b1;
                sample <= 4'd1;
                bit_index <= 4'd0;
            end
        end else if (sample == 4'd9) begin
            sample <= 4'd0;
        end else begin
            sample <= sample + 4'd1;
            if (sample == 4'd4) begin
                bit_index <= bit_index + 4'd1;
                if (bit_index == 4'd0) begin
                    if (line)
                        receiving <= 1'b0;
                end else if (bit_index == 4'd9) begin
                    receiving <= 1'b0;
                    byte_valid <= line;
                    byte_error <= !line;
                    byte_data <= shift;
                end else begin
                    shift <= {line, shift[7:1]};
                end
            end
        end

        if (rst) begin
            line_last <= 1'b1;
            receiving <= 1'b0;
            byte_valid <= 1'b0;
            byte_error <= 1'b0;
        end
    end

    // message assembly
    reg [2:0] byte_count;
    reg [23:0] fields;

    reg [7:0] fields_crc;
    reg fields_known;

    wire [23:0] fields_next = {byte_data, fields[23:8]};

    // the check byte comes a whole byte time after the fields, so their crc and type check are
    // registered ahead of it
    always @(posedge clk) begin
        fields_crc <= crc8(fields);
        fields_known <= fields[7:4] == 4'h1 && fields[3:0] >= 4'h1 && fields[3:0] <= 4'h4;
    end

    always @(posedge clk) begin
        reply_valid <= 1'b0;

        if (byte_valid) begin
            if (byte_count == 3'd0) begin
                if (byte_data == SYNC_BYTE)
                    byte_count <= 3'd1;
            end else if (byte_count == 3'd4) begin
                byte_count <= 3'd0;
                reply_valid <= byte_data == fields_crc && fields_known;
                reply_type <= fields[7:0];
                reply_argument <= fields[23:8];
            end else begin
                byte_count <= byte_count + 3'd1;
                fields <= fields_next;
            end
        end

        if (byte_error || rst)
            byte_count <= 3'd0;

        if (rst) begin
            reply_valid <= 1'b0;
        end
    end

endmodule

`default_nettype wire
