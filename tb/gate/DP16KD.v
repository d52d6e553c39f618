`timescale 1ps/1ps
`default_nettype none

// block ram as yosys maps it ($__DP16KD_ true dual port, $__PDPW16KD_ 36-bit write on port A)
module DP16KD #(
    parameter DATA_WIDTH_A = 18,
    parameter DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG",
    parameter REGMODE_B = "NOREG",
    parameter RESETMODE = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A = "0b000",
    parameter CSDECODE_B = "0b000",
    parameter WRITEMODE_A = "NORMAL",
    parameter WRITEMODE_B = "NORMAL",
    parameter CLKAMUX = "CLKA",
    parameter CLKBMUX = "CLKB",
    parameter GSR = "ENABLED",
    parameter [319:0] INITVAL_00 = 320'd0,
    parameter [319:0] INITVAL_01 = 320'd0,
    parameter [319:0] INITVAL_02 = 320'd0,
    parameter [319:0] INITVAL_03 = 320'd0,
    parameter [319:0] INITVAL_04 = 320'd0,
    parameter [319:0] INITVAL_05 = 320'd0,
    parameter [319:0] INITVAL_06 = 320'd0,
    parameter [319:0] INITVAL_07 = 320'd0,
    parameter [319:0] INITVAL_08 = 320'd0,
    parameter [319:0] INITVAL_09 = 320'd0,
    parameter [319:0] INITVAL_0A = 320'd0,
    parameter [319:0] INITVAL_0B = 320'd0,
    parameter [319:0] INITVAL_0C = 320'd0,
    parameter [319:0] INITVAL_0D = 320'd0,
    parameter [319:0] INITVAL_0E = 320'd0,
    parameter [319:0] INITVAL_0F = 320'd0,
    parameter [319:0] INITVAL_10 = 320'd0,
    parameter [319:0] INITVAL_11 = 320'd0,
    parameter [319:0] INITVAL_12 = 320'd0,
    parameter [319:0] INITVAL_13 = 320'd0,
    parameter [319:0] INITVAL_14 = 320'd0,
    parameter [319:0] INITVAL_15 = 320'd0,
    parameter [319:0] INITVAL_16 = 320'd0,
    parameter [319:0] INITVAL_17 = 320'd0,
    parameter [319:0] INITVAL_18 = 320'd0,
    parameter [319:0] INITVAL_19 = 320'd0,
    parameter [319:0] INITVAL_1A = 320'd0,
    parameter [319:0] INITVAL_1B = 320'd0,
    parameter [319:0] INITVAL_1C = 320'd0,
    parameter [319:0] INITVAL_1D = 320'd0,
    parameter [319:0] INITVAL_1E = 320'd0,
    parameter [319:0] INITVAL_1F = 320'd0,
    parameter [319:0] INITVAL_20 = 320'd0,
    parameter [319:0] INITVAL_21 = 320'd0,
    parameter [319:0] INITVAL_22 = 320'd0,
    parameter [319:0] INITVAL_23 = 320'd0,
    parameter [319:0] INITVAL_24 = 320'd0,
    parameter [319:0] INITVAL_25 = 320'd0,
    parameter [319:0] INITVAL_26 = 320'd0,
    parameter [319:0] INITVAL_27 = 320'd0,
    parameter [319:0] INITVAL_28 = 320'd0,
    parameter [319:0] INITVAL_29 = 320'd0,
    parameter [319:0] INITVAL_2A = 320'd0,
    parameter [319:0] INITVAL_2B = 320'd0,
    parameter [319:0] INITVAL_2C = 320'd0,
    parameter [319:0] INITVAL_2D = 320'd0,
    parameter [319:0] INITVAL_2E = 320'd0,
    parameter [319:0] INITVAL_2F = 320'd0,
    parameter [319:0] INITVAL_30 = 320'd0,
    parameter [319:0] INITVAL_31 = 320'd0,
    parameter [319:0] INITVAL_32 = 320'd0,
    parameter [319:0] INITVAL_33 = 320'd0,
    parameter [319:0] INITVAL_34 = 320'd0,
    parameter [319:0] INITVAL_35 = 320'd0,
    parameter [319:0] INITVAL_36 = 320'd0,
    parameter [319:0] INITVAL_37 = 320'd0,
    parameter [319:0] INITVAL_38 = 320'd0,
    parameter [319:0] INITVAL_39 = 320'd0,
    parameter [319:0] INITVAL_3A = 320'd0,
    parameter [319:0] INITVAL_3B = 320'd0,
    parameter [319:0] INITVAL_3C = 320'd0,
    parameter [319:0] INITVAL_3D = 320'd0,
    parameter [319:0] INITVAL_3E = 320'd0,
    parameter [319:0] INITVAL_3F = 320'd0
) (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA,
    input  wire CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB,
    input  wire CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    // chip select code from "0bxyz"
    function [3:0] select_code;
        input [63:0] text;
        begin
            case (text)
                "0b000": select_code = 4'b1000;
                "0b001": select_code = 4'b1001;
                "0b010": select_code = 4'b1010;
                "0b011": select_code = 4'b1011;
                "0b100": select_code = 4'b1100;
                "0b101": select_code = 4'b1101;
                "0b110": select_code = 4'b1110;
                "0b111": select_code = 4'b1111;
                default: select_code = 4'b0000;
            endcase
        end
    endfunction

    function width_legal;
        input integer width;
        begin
            width_legal = width == 1 || width == 2 || width == 4 || width == 9 || width == 18;
        end
    endfunction

    function write_mode_legal;
        input [127:0] text;
        begin
            write_mode_legal = text == "NORMAL" || text == "WRITETHROUGH" || text == "READBEFOREWRITE";
        end
    endfunction

    // string parameters compare zero-extended to the wider side
    /* verilator lint_off WIDTHEXPAND */
    localparam [3:0] SELECT_A = select_code(CSDECODE_A);
    localparam [3:0] SELECT_B = select_code(CSDECODE_B);
    localparam ASYNC_RESET = RESETMODE == "ASYNC";
    localparam INVERT_A = CLKAMUX == "INV";
    localparam INVERT_B = CLKBMUX == "INV";
    localparam READ_FIRST_A = WRITEMODE_A == "READBEFOREWRITE";
    localparam READ_FIRST_B = WRITEMODE_B == "READBEFOREWRITE";
    localparam THROUGH_A = WRITEMODE_A == "WRITETHROUGH";
    localparam THROUGH_B = WRITEMODE_B == "WRITETHROUGH";
    localparam OUTREG_A = REGMODE_A == "OUTREG";
    localparam OUTREG_B = REGMODE_B == "OUTREG";

    // parameter checks
    initial begin
        if (!(width_legal(DATA_WIDTH_A) && width_legal(DATA_WIDTH_B)) &&
            !(DATA_WIDTH_A == 36 && (width_legal(DATA_WIDTH_B) || DATA_WIDTH_B == 36)))
            $fatal(1, "DP16KD model %m: DATA_WIDTH_A %0d with DATA_WIDTH_B %0d is not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
        if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG"))
            $fatal(1, "DP16KD model %m: REGMODE must be NOREG or OUTREG");
        if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
            $fatal(1, "DP16KD model %m: RESETMODE must be SYNC or ASYNC");
        if (ASYNC_RESET_RELEASE != "ASYNC" && (ASYNC_RESET || ASYNC_RESET_RELEASE != "SYNC"))
            $fatal(1, "DP16KD model %m: only an asynchronous release of the asynchronous reset is modelled");
        if (!SELECT_A[3] || !SELECT_B[3])
            $fatal(1, "DP16KD model %m: CSDECODE_A and CSDECODE_B must be 0b000 to 0b111");
        if (!write_mode_legal(WRITEMODE_A) || !write_mode_legal(WRITEMODE_B))
            $fatal(1, "DP16KD model %m: WRITEMODE must be NORMAL, WRITETHROUGH or READBEFOREWRITE");
        if ((CLKAMUX != "CLKA" && !INVERT_A) || (CLKBMUX != "CLKB" && !INVERT_B))
            $fatal(1, "DP16KD model %m: CLKAMUX and CLKBMUX must select the clock pin or INV");
        if (GSR != "ENABLED" && GSR != "DISABLED" && GSR != "AUTO")
            $fatal(1, "DP16KD model %m: GSR must be ENABLED, DISABLED or AUTO");
    end
    /* verilator lint_on WIDTHEXPAND */

    localparam [5:0] BITS_A = DATA_WIDTH_A[5:0];
    localparam [5:0] BITS_B = DATA_WIDTH_B[5:0];
    localparam WIDE_WRITE = DATA_WIDTH_A == 36;
    localparam WIDE_READ = DATA_WIDTH_B == 36;
    localparam [20479:0] INIT_BITS = {INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38, INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30, INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28, INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20, INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18, INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10, INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08, INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

    // array of 2,048 nine-bit units. A 18-bit word k is units 2k + 1 and 2k, a 36-bit word k is
    // units 4k + 3 to 4k, and the 1, 2 and 4-bit modes use bits 7:0 of a unit, low bits first.
    // both ports write it, from their own clocks
    /* verilator lint_off MULTIDRIVEN */
    reg [8:0] memory [0:2047];
    /* verilator lint_on MULTIDRIVEN */

    integer word;
    initial begin
        for (word = 0; word < 1024; word = word + 1) begin
            if (INIT_BITS[word * 20 + 18 +: 2] != 2'b00)
                $fatal(1, "DP16KD model %m: INITVAL bits above bit 17 of a word must be zero");
            memory[2 * word] = INIT_BITS[word * 20 +: 9];
            memory[2 * word + 1] = INIT_BITS[word * 20 + 9 +: 9];
        end
    end

    function [35:0] read_word;
        input integer width;
        input [13:0] address;
        reg [8:0] unit;
        begin
            unit = memory[address[13:3]];
            case (width)
                1: read_word = {35'd0, unit[{1'b0, address[2:0]}]};
                2: read_word = {34'd0, unit[{1'b0, address[2:1], 1'b0} +: 2]};
                4: read_word = {32'd0, unit[{1'b0, address[2], 2'b00} +: 4]};
                9: read_word = {27'd0, unit};
                18: read_word = {18'd0, memory[{address[13:4], 1'b1}], memory[{address[13:4], 1'b0}]};
                default: read_word = {memory[{address[13:5], 2'd3}], memory[{address[13:5], 2'd2}],
                                      memory[{address[13:5], 2'd1}], memory[{address[13:5], 2'd0}]};
            endcase
        end
    endfunction

    // bits 35:18 exist only in the 36-bit mode, which no 18-bit path reads
    /* verilator lint_off UNUSEDSIGNAL */
    function [17:0] read_narrow;
        input integer width;
        input [13:0] address;
        reg [35:0] value;
        begin
            value = read_word(width, address);
            read_narrow = value[17:0];
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // what a port reads back from its own write: new bytes where enabled, old bytes elsewhere
    function [17:0] written_word;
        input integer width;
        input [13:0] address;
        input [17:0] data;
        reg [17:0] previous;
        begin
            previous = read_narrow(width, address);
            case (width)
                1: written_word = {17'd0, data[0]};
                2: written_word = {16'd0, data[1:0]};
                4: written_word = {14'd0, data[3:0]};
                9: written_word = {9'd0, data[8:0]};
                default: written_word = {address[1] ? data[17:9] : previous[17:9],
                                         address[0] ? data[8:0] : previous[8:0]};
            endcase
        end
    endfunction

    // bit range that an access covers, for the collision check
    function [14:0] first_bit;
        input integer width;
        input [13:0] address;
        begin
            case (width)
                1: first_bit = address[13:3] * 9 + {12'd0, address[2:0]};
                2: first_bit = address[13:3] * 9 + {12'd0, address[2:1], 1'b0};
                4: first_bit = address[13:3] * 9 + {12'd0, address[2], 2'b00};
                9: first_bit = address[13:3] * 9;
                18: first_bit = {address[13:4], 1'b0} * 9;
                default: first_bit = {address[13:5], 2'b00} * 9;
            endcase
        end
    endfunction

    // bits that a write changes: the enabled bytes of a 18 or 36-bit word, from the lowest to the
    // highest, or none
    function [20:0] written_span;
        input integer width;
        input [13:0] address;
        reg [3:0] enables;
        reg [1:0] first, last;
        reg [2:0] count;
        begin
            enables = width == 36 ? address[3:0] : width == 18 ? {2'b00, address[1:0]} : 4'b0001;
            if (enables[0])
                first = 2'd0;
            else if (enables[1])
                first = 2'd1;
            else if (enables[2])
                first = 2'd2;
            else
                first = 2'd3;
            if (enables[3])
                last = 2'd3;
            else if (enables[2])
                last = 2'd2;
            else if (enables[1])
                last = 2'd1;
            else
                last = 2'd0;
            count = {1'b0, last} - {1'b0, first} + 3'd1;
            if (enables == 4'b0000)
                written_span = 21'd0;
            else if (width < 18)
                written_span = {first_bit(width, address), width[5:0]};
            else
                written_span = {first_bit(width, address) + {10'd0, first, 3'b000} + {13'd0, first},
                                {count, 3'b000} + {3'd0, count}};
        end
    endfunction

    function overlap;
        input [14:0] first_a;
        input [5:0] width_a;
        input [14:0] first_b;
        input [5:0] width_b;
        reg [15:0] end_a, end_b;
        begin
            end_a = {1'b0, first_a} + {10'd0, width_a};
            end_b = {1'b0, first_b} + {10'd0, width_b};
            overlap = {1'b0, first_a} < end_b && {1'b0, first_b} < end_a;
        end
    endfunction

    // pins
    wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

    wire clock_a = INVERT_A ? !CLKA : CLKA;
    wire clock_b = INVERT_B ? !CLKB : CLKB;
    wire access_a = CEA && {CSA2, CSA1, CSA0} == SELECT_A[2:0];
    wire access_b = CEB && {CSB2, CSB1, CSB0} == SELECT_B[2:0];
    wire write_a = access_a && WEA;
    wire write_b = access_b && WEB;
    wire async_reset_a = ASYNC_RESET && RSTA;
    wire async_reset_b = ASYNC_RESET && RSTB;
    wire sync_reset_a = !ASYNC_RESET && RSTA;
    wire sync_reset_b = !ASYNC_RESET && RSTB;

    // The ports of one block read and write the same address on one edge only with an undefined
    // result. Each port keeps the time and bits of its last read and of its last write that
    // enabled a byte, so a collision is seen whichever port runs first. The read data is then inverted until the next load, so a
    // design that uses such a read fails its test.
    reg report_collisions;
    initial report_collisions = $test$plusargs("dp16kd_collisions");

    reg [63:0] read_time_a, read_time_b, write_time_a, write_time_b;
    reg [14:0] read_bit_a, read_bit_b, write_bit_a, write_bit_b;
    reg [5:0] write_bits_a, write_bits_b;
    reg [20:0] span_a, span_b;
    reg [63:0] loaded_a, loaded_b, spoiled_a, spoiled_b;
    reg collided_a, collided_b;
    reg [17:0] latch_a;
    reg [35:0] latch_b;

    initial begin
        read_time_a = {64{1'b1}};
        read_time_b = {64{1'b1}};
        write_time_a = {64{1'b1}};
        write_time_b = {64{1'b1}};
        read_bit_a = 15'd0;
        read_bit_b = 15'd0;
        write_bit_a = 15'd0;
        write_bit_b = 15'd0;
        write_bits_a = 6'd0;
        write_bits_b = 6'd0;
        span_a = 21'd0;
        span_b = 21'd0;
        loaded_a = 64'd0;
        loaded_b = 64'd0;
        spoiled_a = {64{1'b1}};
        spoiled_b = {64{1'b1}};
        collided_a = 1'b0;
        collided_b = 1'b0;
        latch_a = 18'd0;
        latch_b = 36'd0;
    end

    // writes. The time records are blocking, so the other port sees them later in the same time step.
    /* verilator lint_off BLKSEQ */
    always @(posedge clock_a)
        if (write_a) begin
            if (sync_reset_a)
                $fatal(1, "DP16KD model %m: a write with a synchronous reset on port A is not modelled");
            case (DATA_WIDTH_A)
                1: memory[address_a[13:3]][{1'b0, address_a[2:0]}] <= data_in_a[0];
                2: memory[address_a[13:3]][{1'b0, address_a[2:1], 1'b0} +: 2] <= data_in_a[1:0];
                4: memory[address_a[13:3]][{1'b0, address_a[2], 2'b00} +: 4] <= data_in_a[3:0];
                9: memory[address_a[13:3]] <= data_in_a[8:0];
                18: begin
                    if (address_a[0])
                        memory[{address_a[13:4], 1'b0}] <= data_in_a[8:0];
                    if (address_a[1])
                        memory[{address_a[13:4], 1'b1}] <= data_in_a[17:9];
                end
                default: begin
                    if (address_a[0])
                        memory[{address_a[13:5], 2'd0}] <= data_in_a[8:0];
                    if (address_a[1])
                        memory[{address_a[13:5], 2'd1}] <= data_in_a[17:9];
                    if (address_a[2])
                        memory[{address_a[13:5], 2'd2}] <= data_in_b[8:0];
                    if (address_a[3])
                        memory[{address_a[13:5], 2'd3}] <= data_in_b[17:9];
                end
            endcase
            span_a = written_span(DATA_WIDTH_A, address_a);
            if (span_a[5:0] != 6'd0) begin
                write_time_a = $time;
                write_bit_a = span_a[20:6];
                write_bits_a = span_a[5:0];
                if (read_time_b == $time && overlap(write_bit_a, write_bits_a, read_bit_b, BITS_B)) begin
                    spoiled_b <= $time;
                    if (report_collisions)
                        $display("%t DP16KD %m: port A write meets the port B read of bit %0d", $time, write_bit_a);
                end
            end
        end

    always @(posedge clock_b)
        if (write_b) begin
            if (WIDE_WRITE)
                $fatal(1, "DP16KD model %m: port B writes while port A is 36 bits wide");
            if (sync_reset_b)
                $fatal(1, "DP16KD model %m: a write with a synchronous reset on port B is not modelled");
            case (DATA_WIDTH_B)
                1: memory[address_b[13:3]][{1'b0, address_b[2:0]}] <= data_in_b[0];
                2: memory[address_b[13:3]][{1'b0, address_b[2:1], 1'b0} +: 2] <= data_in_b[1:0];
                4: memory[address_b[13:3]][{1'b0, address_b[2], 2'b00} +: 4] <= data_in_b[3:0];
                9: memory[address_b[13:3]] <= data_in_b[8:0];
                default: begin
                    if (address_b[0])
                        memory[{address_b[13:4], 1'b0}] <= data_in_b[8:0];
                    if (address_b[1])
                        memory[{address_b[13:4], 1'b1}] <= data_in_b[17:9];
                end
            endcase
            span_b = written_span(DATA_WIDTH_B, address_b);
            if (span_b[5:0] != 6'd0) begin
                write_time_b = $time;
                write_bit_b = span_b[20:6];
                write_bits_b = span_b[5:0];
                if (read_time_a == $time && overlap(write_bit_b, write_bits_b, read_bit_a, BITS_A)) begin
                    spoiled_a <= $time;
                    if (report_collisions)
                        $display("%t DP16KD %m: port B write meets the port A read of bit %0d", $time, write_bit_b);
                end
            end
        end

    // port A output, unused when port A is the 36-bit write port

    always @(posedge clock_a or posedge async_reset_a)
        if (async_reset_a || sync_reset_a) begin
            latch_a <= 18'd0;
            loaded_a <= $time;
            collided_a <= 1'b0;
        end else if (access_a && !WIDE_WRITE) begin
            if (!WEA || READ_FIRST_A) begin
                latch_a <= read_narrow(DATA_WIDTH_A, address_a);
                loaded_a <= $time;
                read_time_a = $time;
                read_bit_a = first_bit(DATA_WIDTH_A, address_a);
                collided_a <= write_time_b == $time &&
                    overlap(read_bit_a, BITS_A, write_bit_b, write_bits_b);
                if (report_collisions && write_time_b == $time &&
                    overlap(read_bit_a, BITS_A, write_bit_b, write_bits_b))
                    $display("%t DP16KD %m: port A read meets port B write at bit %0d", $time, read_bit_a);
            end else if (THROUGH_A) begin
                latch_a <= written_word(DATA_WIDTH_A, address_a, data_in_a);
                loaded_a <= $time;
                collided_a <= 1'b0;
            end
        end

    // port B output, 36 bits when port B is the wide read port

    always @(posedge clock_b or posedge async_reset_b)
        if (async_reset_b || sync_reset_b) begin
            latch_b <= 36'd0;
            loaded_b <= $time;
            collided_b <= 1'b0;
        end else if (access_b) begin
            if (!WEB || READ_FIRST_B) begin
                latch_b <= read_word(DATA_WIDTH_B, address_b);
                loaded_b <= $time;
                read_time_b = $time;
                read_bit_b = first_bit(DATA_WIDTH_B, address_b);
                collided_b <= write_time_a == $time &&
                    overlap(read_bit_b, BITS_B, write_bit_a, write_bits_a);
                if (report_collisions && write_time_a == $time &&
                    overlap(read_bit_b, BITS_B, write_bit_a, write_bits_a))
                    $display("%t DP16KD %m: port B read meets port A write at bit %0d", $time, read_bit_b);
            end else if (THROUGH_B) begin
                latch_b <= {18'd0, written_word(DATA_WIDTH_B, address_b, data_in_b)};
                loaded_b <= $time;
                collided_b <= 1'b0;
            end
        end

    /* verilator lint_on BLKSEQ */

    // outputs
    wire [17:0] mask_a = (18'd1 << DATA_WIDTH_A) - 18'd1;
    wire [35:0] mask_b = (36'd1 << DATA_WIDTH_B) - 36'd1;
    wire [17:0] spoil_a = collided_a || spoiled_a == loaded_a ? mask_a : 18'd0;
    wire [35:0] spoil_b = collided_b || spoiled_b == loaded_b ? mask_b : 36'd0;
    wire [35:0] read_b = latch_b ^ spoil_b;
    wire [17:0] read_a = latch_a ^ spoil_a;

    // output registers (REGMODE OUTREG), loaded from the read latch while OCE is high and cleared
    // by the port's reset
    reg [17:0] register_a;
    reg [35:0] register_b;
    initial begin
        register_a = 18'd0;
        register_b = 36'd0;
    end

    always @(posedge clock_a or posedge async_reset_a)
        if (async_reset_a || sync_reset_a)
            register_a <= 18'd0;
        else if (OCEA)
            register_a <= read_a;

    always @(posedge clock_b or posedge async_reset_b)
        if (async_reset_b || sync_reset_b)
            register_b <= 36'd0;
        else if (OCEB)
            register_b <= read_b;

    wire [35:0] data_out_b = OUTREG_B ? register_b : read_b;
    wire [17:0] data_out_a = WIDE_READ ? data_out_b[17:0] : OUTREG_A ? register_a : read_a;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = WIDE_READ ? data_out_b[35:18] : data_out_b[17:0];

endmodule

`default_nettype wire
