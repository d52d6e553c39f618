`default_nettype none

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
    reg [1:0] fill;

    wire push = in_valid && in_ready;
    wire pop = out_valid && out_ready;

    assign in_ready = fill != 2'd2;
    assign out_valid = fill != 2'd0;
    assign out_data = head;

    always @(posedge clk) begin
        if (pop)
            head <= tail;
        if (push) begin
            if (fill == 2'd0 || (fill == 2'd1 && pop))
                head <= in_data;
            else
                tail <= in_data;
        end
        fill <= fill + {1'b0, push} - {1'b0, pop};
        if (rst)
            fill <= 2'd0;
    end

endmodule

`default_nettype wire
