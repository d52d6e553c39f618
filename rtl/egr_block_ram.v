`default_nettype none

// One EBR as a simple dual-port memory, written on port A and read on port B through the block's
// output register (REGMODE_B OUTREG), so read data appears two clocks after its address. Synthesis
// never maps that register, and a block output without it leaves no time for a route at tx_clk.
module egr_block_ram #(
    parameter integer WIDTH = 9,
    parameter integer ADDRESS_BITS = 11
) (
    input  wire                    clk,
    input  wire                    write_enable,
    input  wire [ADDRESS_BITS-1:0] write_address,
    input  wire [WIDTH-1:0]        write_data,
    input  wire                    read_enable,
    input  wire [ADDRESS_BITS-1:0] read_address,
    output wire [WIDTH-1:0]        read_data
);

    // the port address counts in units of the data width, and a 18-bit write takes its two byte
    // enables in address bits 1:0
    localparam integer UNIT_BITS = WIDTH > 9 ? 4 : WIDTH > 4 ? 3 : WIDTH > 2 ? 2 : WIDTH > 1 ? 1 : 0;
    localparam [1:0] BYTE_ENABLES = WIDTH > 9 ? 2'b11 : 2'b00;

    function [13:0] port_address;
        input [13:0] address;
        begin
            port_address = address << UNIT_BITS;
        end
    endfunction

    wire [13:0] address_a = port_address({{(14 - ADDRESS_BITS){1'b0}}, write_address}) | {12'd0, BYTE_ENABLES};
    wire [13:0] address_b = port_address({{(14 - ADDRESS_BITS){1'b0}}, read_address});
    wire [17:0] data_a = {{(18 - WIDTH){1'b0}}, write_data};

    // port A only writes, and bits above WIDTH of port B are unused
    /* verilator lint_off UNUSEDSIGNAL */
    wire [17:0] read_a;
    wire [17:0] data_b;
    /* verilator lint_on UNUSEDSIGNAL */

    assign read_data = data_b[WIDTH-1:0];

    DP16KD #(
        .DATA_WIDTH_A(WIDTH),
        .DATA_WIDTH_B(WIDTH),
        .REGMODE_A("NOREG"),
        .REGMODE_B("OUTREG"),
        .RESETMODE("SYNC"),
        .ASYNC_RESET_RELEASE("SYNC"),
        .CSDECODE_A("0b000"),
        .CSDECODE_B("0b000"),
        .WRITEMODE_A("NORMAL"),
        .WRITEMODE_B("NORMAL"),
        .CLKAMUX("CLKA"),
        .CLKBMUX("CLKB"),
        .GSR("AUTO")
    ) block (
        .CLKA(clk), .CEA(write_enable), .OCEA(1'b1), .WEA(write_enable), .RSTA(1'b0),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .ADA13(address_a[13]), .ADA12(address_a[12]), .ADA11(address_a[11]), .ADA10(address_a[10]),
        .ADA9(address_a[9]), .ADA8(address_a[8]), .ADA7(address_a[7]), .ADA6(address_a[6]),
        .ADA5(address_a[5]), .ADA4(address_a[4]), .ADA3(address_a[3]), .ADA2(address_a[2]),
        .ADA1(address_a[1]), .ADA0(address_a[0]),
        .DIA17(data_a[17]), .DIA16(data_a[16]), .DIA15(data_a[15]), .DIA14(data_a[14]),
        .DIA13(data_a[13]), .DIA12(data_a[12]), .DIA11(data_a[11]), .DIA10(data_a[10]),
        .DIA9(data_a[9]), .DIA8(data_a[8]), .DIA7(data_a[7]), .DIA6(data_a[6]),
        .DIA5(data_a[5]), .DIA4(data_a[4]), .DIA3(data_a[3]), .DIA2(data_a[2]),
        .DIA1(data_a[1]), .DIA0(data_a[0]),
        .DOA17(read_a[17]), .DOA16(read_a[16]), .DOA15(read_a[15]), .DOA14(read_a[14]),
        .DOA13(read_a[13]), .DOA12(read_a[12]), .DOA11(read_a[11]), .DOA10(read_a[10]),
        .DOA9(read_a[9]), .DOA8(read_a[8]), .DOA7(read_a[7]), .DOA6(read_a[6]),
        .DOA5(read_a[5]), .DOA4(read_a[4]), .DOA3(read_a[3]), .DOA2(read_a[2]),
        .DOA1(read_a[1]), .DOA0(read_a[0]),

        .CLKB(clk), .CEB(read_enable), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .ADB13(address_b[13]), .ADB12(address_b[12]), .ADB11(address_b[11]), .ADB10(address_b[10]),
        .ADB9(address_b[9]), .ADB8(address_b[8]), .ADB7(address_b[7]), .ADB6(address_b[6]),
        .ADB5(address_b[5]), .ADB4(address_b[4]), .ADB3(address_b[3]), .ADB2(address_b[2]),
        .ADB1(address_b[1]), .ADB0(address_b[0]),
        .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
        .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
        .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
        .DOB17(data_b[17]), .DOB16(data_b[16]), .DOB15(data_b[15]), .DOB14(data_b[14]),
        .DOB13(data_b[13]), .DOB12(data_b[12]), .DOB11(data_b[11]), .DOB10(data_b[10]),
        .DOB9(data_b[9]), .DOB8(data_b[8]), .DOB7(data_b[7]), .DOB6(data_b[6]),
        .DOB5(data_b[5]), .DOB4(data_b[4]), .DOB3(data_b[3]), .DOB2(data_b[2]),
        .DOB1(data_b[1]), .DOB0(data_b[0])
    );

endmodule

`default_nettype wire
