`default_nettype none

module prs_ring (
    input  wire        clk,
    input  wire        write_enable,
    input  wire [9:0]  write_address,
    input  wire [63:0] write_data,
    input  wire [9:0]  read_address,
    output reg  [63:0] read_data
);

    reg [63:0] memory [0:1023];

    always @(posedge clk) begin
        if (write_enable)
            memory[write_address] <= write_data;
        read_data <= memory[read_address];
    end

endmodule

`default_nettype wire
