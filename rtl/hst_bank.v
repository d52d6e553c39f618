`default_nettype none

module hst_bank (
    input  wire        clk,
    input  wire        write_enable,
    input  wire [8:0]  write_partition,
    input  wire [51:0] write_data,
    input  wire [8:0]  read_partition,
    output reg  [51:0] read_data
);

    // a read on the clock its entry is written is never used, the pipelines forward around it
    (* no_rw_check *)
    reg [51:0] entry [0:511];

    // configuration loads zeros, and simulation matches it
    integer index;
    initial begin
        for (index = 0; index < 512; index = index + 1)
            entry[index] = 52'd0;
    end

    always @(posedge clk) begin
        if (write_enable)
            entry[write_partition] <= write_data;
        read_data <= entry[read_partition];
    end

endmodule

`default_nettype wire
