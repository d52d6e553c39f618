module plant_unit (
    input  wire        clk,
    input  wire        write,
    input  wire [3:0]  address,
    input  wire [7:0]  data,
    input  wire [15:0] factor,
    output reg  [31:0] product,
    output reg  [15:0] count,
    output reg         match,
    output wire [7:0]  read_data
);
    reg [7:0] table_ram [0:15];

    always @(posedge clk) begin
        if (write)
            table_ram[address] <= data;
        count <= count + {8'd0, data};
        match <= (data ^ factor[15:8]) == factor[7:0];
        product <= factor * {8'd0, data, 8'd0} + {16'd0, count};
    end

    assign read_data = table_ram[address];
endmodule

module plant_top (
    input  wire        clk,
    input  wire        write,
    input  wire [3:0]  address,
    input  wire [7:0]  data,
    input  wire [15:0] factor,
    output reg  [7:0]  result
);
    wire [31:0] product;
    wire [15:0] count;
    wire        match;
    wire [7:0]  read_data;

    plant_unit unit (
        .clk(clk), .write(write), .address(address), .data(data), .factor(factor),
        .product(product), .count(count), .match(match), .read_data(read_data)
    );

    always @(posedge clk)
        result <= product[31:24] ^ count[7:0] ^ read_data ^ {7'd0, match};
endmodule
