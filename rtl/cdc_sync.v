`default_nettype none

module cdc_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             rst,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    (* async_reg = "true" *) reg [WIDTH-1:0] stage0;
    initial stage0 = {WIDTH{1'b0}};
    (* async_reg = "true" *) reg [WIDTH-1:0] stage1;
    initial stage1 = {WIDTH{1'b0}};

    always @(posedge clk) begin
        if (rst) begin
            stage0 <= {WIDTH{1'b0}};
            stage1 <= {WIDTH{1'b0}};
        end else begin
            stage0 <= d;
            stage1 <= stage0;
        end
    end

    assign q = stage1;

endmodule

`default_nettype wire
