`default_nettype none

module plant_sender (
    input  wire       clk,
    input  wire       rst,
    input  wire       out_ready,
    output wire       out_valid,
    output wire [3:0] out_data
);

    reg       valid;
    reg [3:0] count;

    always @(posedge clk) begin
        if (rst) begin
            valid <= 1'b0;
            count <= 4'd0;
        end else begin
            valid <= 1'b1;
            if (valid && out_ready)
                count <= count + 4'd1;
        end
    end

    assign out_valid = valid;
`ifdef COMBINATIONAL
    assign out_data = count ^ {count[0], count[3:1]};
`else
    assign out_data = count;
`endif

endmodule

module plant_relay (
    input  wire       clk,
    input  wire       in_valid,
    input  wire [3:0] in_data,
    output wire       out_valid,
    output wire [3:0] out_data
);

    reg       valid;
    reg [3:0] data;

    always @(posedge clk) begin
        valid <= in_valid;
        data <= in_data;
    end

    assign out_valid = valid;
`ifdef THROUGH
    assign out_data = in_data ^ {in_data[2:0], in_data[3]};
`else
    assign out_data = data;
`endif

endmodule

module plant_receiver (
    input  wire       clk,
    input  wire       in_valid,
    input  wire [3:0] in_data,
    output reg        ready,
    output reg  [3:0] result
);

    always @(posedge clk) begin
        ready <= !ready;
        if (in_valid)
            result <= result + in_data;
    end

endmodule

module plant_top (
    input  wire       clk,
    input  wire       rst,
    output wire [3:0] result
);

    wire       sent_valid;
    wire       sent_ready;
    wire [3:0] sent_data;
    wire       relayed_valid;
    wire [3:0] relayed_data;

    plant_sender sender (
        .clk(clk), .rst(rst),
        .out_ready(sent_ready), .out_valid(sent_valid), .out_data(sent_data)
    );

    plant_relay relay (
        .clk(clk),
        .in_valid(sent_valid), .in_data(sent_data),
        .out_valid(relayed_valid), .out_data(relayed_data)
    );

    plant_receiver receiver (
        .clk(clk),
        .in_valid(relayed_valid), .in_data(relayed_data),
        .ready(sent_ready), .result(result)
    );

endmodule

`default_nettype wire
