`default_nettype none

// Every case takes the whole stimulus bus and uses part of it, read data starts at zero as the
// block output does after configuration, and true dual-port memories are written from two clocks.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off DECLFILENAME */

// Small memories for the DP16KD model test. Each one is simulated as written and as synth_ecp5
// maps it. A port takes its fields from 64 bits of stimulus: address 13:0, data 49:14, byte
// enables 53:50, write 54, read 55, reset 56. Single-clock memories take port B from bits 127:64
// of stimulus_a.

// 36-bit write with byte enables, 36-bit read on another clock ($__PDPW16KD_)
module bram_pdp36 (
    input  wire         clk_a,
    input  wire         clk_b,
    input  wire [127:0] stimulus_a,
    input  wire [127:0] stimulus_b,
    output wire [71:0]  result
);

    reg [35:0] memory [0:511];
    reg [35:0] read_data = 36'd0;

    integer lane;
    always @(posedge clk_a)
        for (lane = 0; lane < 4; lane = lane + 1)
            if (stimulus_a[54] && stimulus_a[50 + lane])
                memory[stimulus_a[8:0]][9 * lane +: 9] <= stimulus_a[14 + 9 * lane +: 9];

    always @(posedge clk_b)
        if (stimulus_b[55])
            read_data <= memory[stimulus_b[8:0]];

    assign result = {36'd0, read_data};

endmodule

// 36-bit write on the falling edge, read on the other clock
module bram_falling (
    input  wire         clk_a,
    input  wire         clk_b,
    input  wire [127:0] stimulus_a,
    input  wire [127:0] stimulus_b,
    output wire [71:0]  result
);

    reg [35:0] memory [0:511];
    reg [35:0] read_data = 36'd0;

    always @(negedge clk_a)
        if (stimulus_a[54])
            memory[stimulus_a[8:0]] <= stimulus_a[49:14];

    always @(posedge clk_b)
        if (stimulus_b[55])
            read_data <= memory[stimulus_b[8:0]];

    assign result = {36'd0, read_data};

endmodule

// histogram bank shape: 52 bits on one clock, read on every edge. The read address moves off a
// write address of the same edge, and the write address stays put between writes.
module bram_bank52 (
    input  wire         clk_a,
    input  wire         clk_b,
    input  wire [127:0] stimulus_a,
    input  wire [127:0] stimulus_b,
    output wire [71:0]  result
);

    (* no_rw_check *) reg [51:0] entry [0:511];
    reg [51:0] read_data = 52'd0;
    reg [8:0] write_address = 9'd0;

    wire write = stimulus_a[54];
    wire [8:0] next_write = write ? stimulus_a[8:0] : write_address;
    wire [8:0] read_address = write && stimulus_a[72:64] == next_write ? ~stimulus_a[72:64] : stimulus_a[72:64];

    always @(posedge clk_a) begin
        write_address <= next_write;
        if (write)
            entry[next_write] <= {stimulus_a[113:98], stimulus_a[49:14]};
        read_data <= entry[read_address];
    end

    assign result = {20'd0, read_data};

endmodule

// frame buffer shape: 1,536 x 71 on two clocks, several blocks deep and wide
module bram_deep71 (
    input  wire         clk_a,
    input  wire         clk_b,
    input  wire [127:0] stimulus_a,
    input  wire [127:0] stimulus_b,
    output wire [71:0]  result
);

    reg [70:0] memory [0:1535];
    reg [70:0] read_data = 71'd0;

    wire [10:0] write_address = stimulus_a[10:0] % 11'd1536;
    wire [10:0] read_address = stimulus_b[10:0] % 11'd1536;

    always @(posedge clk_a)
        if (stimulus_a[54])
            memory[write_address] <= {stimulus_a[48:14], stimulus_a[63:56], stimulus_a[127:100]};

    always @(posedge clk_b)
        if (stimulus_b[55])
            read_data <= memory[read_address];

    assign result = {1'b0, read_data};

endmodule

// one write port and one read port on one clock, as in the replay buffer. The read address moves
// off a write address of the same edge, because no_rw_check leaves that read undefined.
module bram_replay #(
    parameter WIDTH = 18,
    parameter DEPTH_BITS = 10,
    parameter ALWAYS_READ = 0
) (
    input  wire         clk_a,
    input  wire         clk_b,
    input  wire [127:0] stimulus_a,
    input  wire [127:0] stimulus_b,
    output wire [71:0]  result
);

    (* no_rw_check *) reg [WIDTH-1:0] memory [0:(1 << DEPTH_BITS) - 1];
    reg [WIDTH-1:0] read_data = {WIDTH{1'b0}};

    wire [DEPTH_BITS-1:0] write_address = stimulus_a[DEPTH_BITS-1:0];
    wire [DEPTH_BITS-1:0] wanted = stimulus_a[64 +: DEPTH_BITS];
    wire [DEPTH_BITS-1:0] read_address = stimulus_a[54] && wanted == write_address ? ~wanted : wanted;

    always @(posedge clk_a) begin
        if (stimulus_a[54])
            memory[write_address] <= stimulus_a[14 +: WIDTH];
        if (ALWAYS_READ || stimulus_a[64 + 55])
            read_data <= memory[read_address];
    end

    assign result = {{(72 - WIDTH){1'b0}}, read_data};

endmodule

// the same without no_rw_check, so a read may meet a write of the same edge and must see the old word
module bram_read_old (
    input  wire         clk_a,
    input  wire         clk_b,
    input  wire [127:0] stimulus_a,
    input  wire [127:0] stimulus_b,
    output wire [71:0]  result
);

    reg [17:0] memory [0:1023];
    reg [17:0] read_data = 18'd0;

    always @(posedge clk_a) begin
        if (stimulus_a[54])
            memory[stimulus_a[9:0]] <= stimulus_a[31:14];
        if (stimulus_a[64 + 55])
            read_data <= memory[stimulus_a[73:64]];
    end

    assign result = {54'd0, read_data};

endmodule

// two read-write ports on two clocks with byte enables. MODE 0 reads the old word during a write
// and 2 keeps the read data. The testbench never lets the two clocks rise together.
module bram_true_dual #(
    parameter MODE = 0
) (
    input  wire         clk_a,
    input  wire         clk_b,
    input  wire [127:0] stimulus_a,
    input  wire [127:0] stimulus_b,
    output wire [71:0]  result
);

    reg [17:0] memory [0:1023];
    reg [17:0] read_a = 18'd0;
    reg [17:0] read_b = 18'd0;

    wire [9:0] address_a = stimulus_a[9:0];
    wire [9:0] address_b = stimulus_b[9:0];
    wire write_a = stimulus_a[54];
    wire write_b = stimulus_b[54];

    always @(posedge clk_a) begin
        if (write_a && stimulus_a[50])
            memory[address_a][8:0] <= stimulus_a[22:14];
        if (write_a && stimulus_a[51])
            memory[address_a][17:9] <= stimulus_a[31:23];
        if (MODE == 0 || !write_a)
            read_a <= memory[address_a];
    end

    always @(posedge clk_b) begin
        if (write_b && stimulus_b[50])
            memory[address_b][8:0] <= stimulus_b[22:14];
        if (write_b && stimulus_b[51])
            memory[address_b][17:9] <= stimulus_b[31:23];
        if (MODE == 0 || !write_b)
            read_b <= memory[address_b];
    end

    assign result = {18'd0, read_b, 18'd0, read_a};

endmodule

// one read-write port that reads the new word: the address is registered, and the data after it
// is the memory as written on that edge
module bram_write_through (
    input  wire         clk_a,
    input  wire         clk_b,
    input  wire [127:0] stimulus_a,
    input  wire [127:0] stimulus_b,
    output wire [71:0]  result
);

    (* ram_style = "block" *) reg [17:0] memory [0:1023];
    reg [9:0] address;

    always @(posedge clk_a) begin
        if (stimulus_a[54] && stimulus_a[50])
            memory[stimulus_a[9:0]][8:0] <= stimulus_a[22:14];
        if (stimulus_a[54] && stimulus_a[51])
            memory[stimulus_a[9:0]][17:9] <= stimulus_a[31:23];
        address <= stimulus_a[9:0];
    end

    assign result = {54'd0, memory[address]};

endmodule

// read data with a synchronous reset over the read enable, on the falling edge, from a memory
// that configuration loads
module bram_reset_sync (
    input  wire         clk_a,
    input  wire         clk_b,
    input  wire [127:0] stimulus_a,
    input  wire [127:0] stimulus_b,
    output wire [71:0]  result
);

    reg [8:0] memory [0:2047];
    reg [8:0] read_data = 9'd0;

    integer index;
    reg [31:0] value;
    initial
        for (index = 0; index < 2048; index = index + 1) begin
            value = index * 37 + 5;
            memory[index] = value[8:0];
        end

    always @(negedge clk_a) begin
        if (stimulus_a[54])
            memory[stimulus_a[10:0]] <= stimulus_a[22:14];
        if (stimulus_a[64 + 56])
            read_data <= 9'd0;
        else if (stimulus_a[64 + 55])
            read_data <= memory[stimulus_a[74:64]];
    end

    assign result = {63'd0, read_data};

endmodule

// read data with an asynchronous reset
module bram_reset_async (
    input  wire         clk_a,
    input  wire         clk_b,
    input  wire [127:0] stimulus_a,
    input  wire [127:0] stimulus_b,
    output wire [71:0]  result
);

    reg [35:0] memory [0:511];
    reg [35:0] read_data = 36'd0;

    always @(posedge clk_a)
        if (stimulus_a[54])
            memory[stimulus_a[8:0]] <= stimulus_a[49:14];

    always @(posedge clk_b or posedge stimulus_b[56])
        if (stimulus_b[56])
            read_data <= 36'd0;
        else if (stimulus_b[55])
            read_data <= memory[stimulus_b[8:0]];

    assign result = {36'd0, read_data};

endmodule

// 36-bit writes read back 18 bits at a time
module bram_mixed (
    input  wire         clk_a,
    input  wire         clk_b,
    input  wire [127:0] stimulus_a,
    input  wire [127:0] stimulus_b,
    output wire [71:0]  result
);

    reg [17:0] memory [0:1023];
    reg [17:0] read_data = 18'd0;

    always @(posedge clk_a)
        if (stimulus_a[54]) begin
            memory[{stimulus_a[8:0], 1'b0}] <= stimulus_a[31:14];
            memory[{stimulus_a[8:0], 1'b1}] <= stimulus_a[49:32];
        end

    always @(posedge clk_b)
        if (stimulus_b[55])
            read_data <= memory[stimulus_b[9:0]];

    assign result = {54'd0, read_data};

endmodule

// Two read-write ports on one clock that do meet on one address. Such a read is undefined in
// the block, so the model spoils it and this case must mismatch on both ports, which shows that
// the collision check works for both. Port B skips a write to the address that port A writes, so
// the two writes never meet.
module bram_collide (
    input  wire         clk_a,
    input  wire         clk_b,
    input  wire [127:0] stimulus_a,
    input  wire [127:0] stimulus_b,
    output wire [71:0]  result
);

    (* no_rw_check *) reg [17:0] memory [0:1023];
    reg [17:0] read_a = 18'd0;
    reg [17:0] read_b = 18'd0;

    wire write_a = stimulus_a[54];
    wire write_b = stimulus_a[64 + 54] && !(write_a && stimulus_a[73:64] == stimulus_a[9:0]);

    always @(posedge clk_a) begin
        if (write_a)
            memory[stimulus_a[9:0]] <= stimulus_a[31:14];
        else
            read_a <= memory[stimulus_a[9:0]];
    end

    always @(posedge clk_a) begin
        if (write_b)
            memory[stimulus_a[73:64]] <= stimulus_a[95:78];
        else if (!stimulus_a[64 + 54])
            read_b <= memory[stimulus_a[73:64]];
    end

    assign result = {18'd0, read_b, 18'd0, read_a};

endmodule

// one write port and one read port through the block's output register, which synthesis never
// maps, so the mapped case is the egress unit's own instance and the case as written is its
// behaviour: a read latch and an output register loaded on every clock
module bram_outreg #(
    parameter WIDTH = 9,
    parameter DEPTH_BITS = 11
) (
    input  wire         clk_a,
    input  wire         clk_b,
    input  wire [127:0] stimulus_a,
    input  wire [127:0] stimulus_b,
    output wire [71:0]  result
);

    wire [DEPTH_BITS-1:0] write_address = stimulus_a[DEPTH_BITS-1:0];
    wire [DEPTH_BITS-1:0] wanted = stimulus_a[64 +: DEPTH_BITS];
    wire [DEPTH_BITS-1:0] read_address = stimulus_a[54] && wanted == write_address ? ~wanted : wanted;
    wire [WIDTH-1:0] read_data;

`ifdef SYNTHESIS
    egr_block_ram #(.WIDTH(WIDTH), .ADDRESS_BITS(DEPTH_BITS)) ram (
        .clk           (clk_a),
        .write_enable  (stimulus_a[54]),
        .write_address (write_address),
        .write_data    (stimulus_a[14 +: WIDTH]),
        .read_enable   (stimulus_a[64 + 55]),
        .read_address  (read_address),
        .read_data     (read_data)
    );
`else
    reg [WIDTH-1:0] memory [0:(1 << DEPTH_BITS) - 1];
    reg [WIDTH-1:0] read_latch = {WIDTH{1'b0}};
    reg [WIDTH-1:0] read_held = {WIDTH{1'b0}};

    always @(posedge clk_a) begin
        if (stimulus_a[54])
            memory[write_address] <= stimulus_a[14 +: WIDTH];
        if (stimulus_a[64 + 55])
            read_latch <= memory[read_address];
        read_held <= read_latch;
    end

    assign read_data = read_held;
`endif

    assign result = {{(72 - WIDTH){1'b0}}, read_data};

endmodule

// fixed parameter sets, one top module each
module bram_replay18 (input wire clk_a, input wire clk_b, input wire [127:0] stimulus_a, input wire [127:0] stimulus_b, output wire [71:0] result);
    bram_replay #(.WIDTH(18), .DEPTH_BITS(10)) ram (.clk_a(clk_a), .clk_b(clk_b), .stimulus_a(stimulus_a), .stimulus_b(stimulus_b), .result(result));
endmodule

module bram_replay9 (input wire clk_a, input wire clk_b, input wire [127:0] stimulus_a, input wire [127:0] stimulus_b, output wire [71:0] result);
    bram_replay #(.WIDTH(9), .DEPTH_BITS(11)) ram (.clk_a(clk_a), .clk_b(clk_b), .stimulus_a(stimulus_a), .stimulus_b(stimulus_b), .result(result));
endmodule

module bram_replay4 (input wire clk_a, input wire clk_b, input wire [127:0] stimulus_a, input wire [127:0] stimulus_b, output wire [71:0] result);
    bram_replay #(.WIDTH(4), .DEPTH_BITS(12)) ram (.clk_a(clk_a), .clk_b(clk_b), .stimulus_a(stimulus_a), .stimulus_b(stimulus_b), .result(result));
endmodule

module bram_replay1 (input wire clk_a, input wire clk_b, input wire [127:0] stimulus_a, input wire [127:0] stimulus_b, output wire [71:0] result);
    bram_replay #(.WIDTH(1), .DEPTH_BITS(14)) ram (.clk_a(clk_a), .clk_b(clk_b), .stimulus_a(stimulus_a), .stimulus_b(stimulus_b), .result(result));
endmodule

module bram_replay2 (input wire clk_a, input wire clk_b, input wire [127:0] stimulus_a, input wire [127:0] stimulus_b, output wire [71:0] result);
    bram_replay #(.WIDTH(2), .DEPTH_BITS(13)) ram (.clk_a(clk_a), .clk_b(clk_b), .stimulus_a(stimulus_a), .stimulus_b(stimulus_b), .result(result));
endmodule

// the top bits of the replay frame table, read on every clock
module bram_table2 (input wire clk_a, input wire clk_b, input wire [127:0] stimulus_a, input wire [127:0] stimulus_b, output wire [71:0] result);
    bram_replay #(.WIDTH(2), .DEPTH_BITS(10), .ALWAYS_READ(1)) ram (.clk_a(clk_a), .clk_b(clk_b), .stimulus_a(stimulus_a), .stimulus_b(stimulus_b), .result(result));
endmodule

module bram_outreg9 (input wire clk_a, input wire clk_b, input wire [127:0] stimulus_a, input wire [127:0] stimulus_b, output wire [71:0] result);
    bram_outreg #(.WIDTH(9), .DEPTH_BITS(11)) ram (.clk_a(clk_a), .clk_b(clk_b), .stimulus_a(stimulus_a), .stimulus_b(stimulus_b), .result(result));
endmodule

module bram_outreg18 (input wire clk_a, input wire clk_b, input wire [127:0] stimulus_a, input wire [127:0] stimulus_b, output wire [71:0] result);
    bram_outreg #(.WIDTH(18), .DEPTH_BITS(10)) ram (.clk_a(clk_a), .clk_b(clk_b), .stimulus_a(stimulus_a), .stimulus_b(stimulus_b), .result(result));
endmodule

module bram_outreg2 (input wire clk_a, input wire clk_b, input wire [127:0] stimulus_a, input wire [127:0] stimulus_b, output wire [71:0] result);
    bram_outreg #(.WIDTH(2), .DEPTH_BITS(13)) ram (.clk_a(clk_a), .clk_b(clk_b), .stimulus_a(stimulus_a), .stimulus_b(stimulus_b), .result(result));
endmodule

module bram_read_first (input wire clk_a, input wire clk_b, input wire [127:0] stimulus_a, input wire [127:0] stimulus_b, output wire [71:0] result);
    bram_true_dual #(.MODE(0)) ram (.clk_a(clk_a), .clk_b(clk_b), .stimulus_a(stimulus_a), .stimulus_b(stimulus_b), .result(result));
endmodule

module bram_no_change (input wire clk_a, input wire clk_b, input wire [127:0] stimulus_a, input wire [127:0] stimulus_b, output wire [71:0] result);
    bram_true_dual #(.MODE(2)) ram (.clk_a(clk_a), .clk_b(clk_b), .stimulus_a(stimulus_a), .stimulus_b(stimulus_b), .result(result));
endmodule

`default_nettype wire
