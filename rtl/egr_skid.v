`default_nettype none

// The flags reset asynchronously, so neither port shows a transfer from the moment rst rises and
// no reset gate is needed outside. in_ready is a flop of its own, low until a clock after reset.
module egr_skid #(
    parameter integer WIDTH = 64
) (
    input  wire             clk,
    input  wire             rst,

    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,

    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

    reg [WIDTH-1:0] head;
    reg [WIDTH-1:0] tail;
    reg head_valid;
    reg tail_valid;
    reg room;

    initial begin
        head_valid = 1'b0;
        tail_valid = 1'b0;
        room = 1'b0;
    end

    wire push = in_valid && room;
    wire pop = out_valid && out_ready;
    wire tail_next = head_valid && (tail_valid ? !pop : push && !pop);

    assign in_ready = room;
    assign out_valid = head_valid;
    assign out_data = head;

    // an empty register loads the input every clock, so only pop steers the data
    always @(posedge clk) begin
        if (pop || !head_valid)
            head <= pop && tail_valid ? tail : in_data;
        if (pop || !tail_valid)
            tail <= in_data;
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
            room       <= 1'b0;
        end else begin
            head_valid <= push || (head_valid && (!pop || tail_valid));
            tail_valid <= tail_next;
            room       <= !tail_next;
        end

endmodule

`default_nettype wire
