`timescale 1ps/1ps
`default_nettype none

// pins held idle apart from fixed status messages and training words, for bringing up the link peers
module irbid_top (
    input  wire        ref_clk,
    input  wire        rst_n,
    input  wire        spi_sclk,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        irq_n,
    output wire [3:0]  led,
    input  wire        rx_clk,
    input  wire [7:0]  rx_data,
    output wire        rx_status,
    output wire        tx_clk,
    output wire [9:0]  tx_data,
    input  wire        tx_status,
    output wire        sdram0_clk,
    output wire        sdram0_cs_n,
    output wire        sdram0_ras_n,
    output wire        sdram0_cas_n,
    output wire        sdram0_we_n,
    output wire [1:0]  sdram0_ba,
    output wire [12:0] sdram0_a,
    inout  wire [31:0] sdram0_dq,
    output wire        sdram1_clk,
    output wire        sdram1_cs_n,
    output wire        sdram1_ras_n,
    output wire        sdram1_cas_n,
    output wire        sdram1_we_n,
    output wire [1:0]  sdram1_ba,
    output wire [12:0] sdram1_a,
    inout  wire [31:0] sdram1_dq,
    output wire        sdram2_clk,
    output wire        sdram2_cs_n,
    output wire        sdram2_ras_n,
    output wire        sdram2_cas_n,
    output wire        sdram2_we_n,
    output wire [1:0]  sdram2_ba,
    output wire [12:0] sdram2_a,
    inout  wire [31:0] sdram2_dq,
    output wire        sdram3_clk,
    output wire        sdram3_cs_n,
    output wire        sdram3_ras_n,
    output wire        sdram3_cas_n,
    output wire        sdram3_we_n,
    output wire [1:0]  sdram3_ba,
    output wire [12:0] sdram3_a,
    inout  wire [31:0] sdram3_dq
);

    assign spi_miso = 1'b0;
    assign irq_n = 1'b1;
    assign led = 4'd0;
    // ingress status: a few train requests, train done for batch 0, then fixed credits
    reg status_line = 1'b1;
    assign rx_status = status_line;

    task send_byte(input [7:0] value);
        integer k;
        begin
            status_line = 1'b0;
            #66667;
            for (k = 0; k < 8; k = k + 1) begin
                status_line = value[k];
                #66667;
            end
            status_line = 1'b1;
            #66667;
        end
    endtask

    function [7:0] crc8(input [7:0] crc, input [7:0] value);
        integer k;
        begin
            crc8 = crc ^ value;
            for (k = 0; k < 8; k = k + 1)
                crc8 = crc8[7] ? ((crc8 << 1) ^ 8'h07) : (crc8 << 1);
        end
    endfunction

    task send_message(input [7:0] kind, input [15:0] argument);
        begin
            send_byte(8'hA5);
            send_byte(kind);
            send_byte(argument[7:0]);
            send_byte(argument[15:8]);
            send_byte(crc8(crc8(crc8(8'd0, kind), argument[7:0]), argument[15:8]));
        end
    endtask

    initial begin
        #5000000;
        repeat (3) send_message(8'h03, 16'd0);
        repeat (2) send_message(8'h04, 16'd0);
        forever begin
            send_message(8'h01, 16'd24);
            send_message(8'h02, 16'd2);
        end
    end

    // egress: training words for 20 us, a resync burst, then idle words
    reg forwarded = 1'b0;
    reg [9:0] lanes = 10'd0;
    reg [39:0] word = 40'd0;
    integer bit_index = 0;
    assign tx_clk = forwarded;
    assign tx_data = lanes;

    always begin
        #1667;
        if (bit_index % 4 == 0) begin
            if (bit_index < 48000)
                word = (bit_index / 4) % 4 == 0 ? 40'h0000000000 : (bit_index / 4) % 4 == 1 ?
                       40'hFFFFFFFFFF : (bit_index / 4) % 4 == 2 ? 40'h3333333333 : 40'h5555555555;
            else if (bit_index < 48004)
                word = 40'hC3C3C3C3C3;
            else
                word = 40'hB4B4B4B4B4;
        end
        forwarded = bit_index % 2 == 1;
        lanes = {word[36 + bit_index % 4], word[32 + bit_index % 4], word[28 + bit_index % 4],
                 word[24 + bit_index % 4], word[20 + bit_index % 4], word[16 + bit_index % 4],
                 word[12 + bit_index % 4], word[8 + bit_index % 4], word[4 + bit_index % 4],
                 word[bit_index % 4]};
        bit_index = bit_index + 1;
    end

    assign {sdram0_clk, sdram0_cs_n, sdram0_ras_n, sdram0_cas_n, sdram0_we_n} = 5'b01111;
    assign {sdram1_clk, sdram1_cs_n, sdram1_ras_n, sdram1_cas_n, sdram1_we_n} = 5'b01111;
    assign {sdram2_clk, sdram2_cs_n, sdram2_ras_n, sdram2_cas_n, sdram2_we_n} = 5'b01111;
    assign {sdram3_clk, sdram3_cs_n, sdram3_ras_n, sdram3_cas_n, sdram3_we_n} = 5'b01111;
    assign {sdram0_ba, sdram1_ba, sdram2_ba, sdram3_ba} = 8'd0;
    assign {sdram0_a, sdram1_a, sdram2_a, sdram3_a} = 52'd0;
    assign sdram0_dq = 32'bz;
    assign sdram1_dq = 32'bz;
    assign sdram2_dq = 32'bz;
    assign sdram3_dq = 32'bz;

    wire unused = &{1'b0, ref_clk, rst_n, spi_sclk, spi_cs_n, spi_mosi, rx_clk, rx_data, tx_status};

endmodule

`default_nettype wire
