`default_nettype none

// The head reloads from the tail whenever the tail is full, so the pop reaches only the
// enables and a data bit takes one LUT.
module sdr_skid #(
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
    initial begin
        head_valid = 1'b0;
        tail_valid = 1'b0;
    end

    wire push = in_valid && in_ready;
    wire pop = out_valid && out_ready;

    assign in_ready = !tail_valid;
    assign out_valid = head_valid;
    assign out_data = head;

    always @(posedge clk) begin
        if (pop || !head_valid)
            head <= tail_valid ? tail : in_data;
        if (pop || !tail_valid)
            tail <= in_data;
        head_valid <= push || (head_valid && (!pop || tail_valid));
        tail_valid <= head_valid && (tail_valid ? !pop : push && !pop);
        if (rst) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
        end
    end

endmodule

`default_nettype wire
