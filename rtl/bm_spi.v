`default_nettype none

module bm_spi (
    input  wire        clk,
    input  wire        rst,

    input  wire        spi_sclk,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output reg         spi_miso,

    output reg  [7:0]  address,
    output reg         read_start,
    output reg         write_strobe,
    output reg  [31:0] write_data,
    output reg         read_capture,
    output reg         read_finish,
    input  wire [31:0] read_data
);

    localparam [7:0] COMMAND_WRITE = 8'h02;
    localparam [7:0] COMMAND_READ  = 8'h03;

    // pin synchronizers
    (* async_reg = "true" *) reg [1:0] sclk_sync;
    (* async_reg = "true" *) reg [1:0] cs_sync;
    (* async_reg = "true" *) reg [1:0] mosi_sync;
    reg sclk_last;

    always @(posedge clk) begin
        sclk_sync <= {sclk_sync[0], spi_sclk};
        cs_sync   <= {cs_sync[0], spi_cs_n};
        mosi_sync <= {mosi_sync[0], spi_mosi};
        sclk_last <= sclk_sync[1];
    end

    wire selected = !cs_sync[1];
    wire rising   = sclk_sync[1] && !sclk_last;

    // shift in
    reg [5:0]  bit_index;
    reg [30:0] shift_in;
    reg [7:0]  command;
    reg [31:0] shift_out;
    reg        sending;

    wire [31:0] shifted = {shift_in[30:0], mosi_sync[1]};

    always @(posedge clk) begin
        write_strobe <= 1'b0;
        read_start   <= 1'b0;
        read_capture <= 1'b0;
        read_finish  <= 1'b0;
        if (rst || !selected) begin
            bit_index <= 6'd0;
            command   <= 8'd0;
            sending   <= 1'b0;
            spi_miso  <= 1'b0;
        end else if (rising) begin
            shift_in <= shifted[30:0];
            if (bit_index != 6'd63)
                bit_index <= bit_index + 6'd1;

            case (bit_index)
                6'd7:  command <= shifted[7:0];
                6'd15: begin
                    address    <= shifted[7:0];
                    read_start <= command == COMMAND_READ;
                end
                6'd23:
                    if (command == COMMAND_READ)
                        read_capture <= 1'b1;
                6'd47:
                    if (command == COMMAND_WRITE) begin
                        write_data   <= shifted;
                        write_strobe <= 1'b1;
                    end
                6'd55:
                    if (command == COMMAND_READ)
                        read_finish <= 1'b1;
                default: ;
            endcase

            // MISO moves just after the rising edge, so it has most of a period to settle before the next one.
            if (sending) begin
                spi_miso  <= shift_out[31];
                shift_out <= {shift_out[30:0], 1'b0};
                if (bit_index == 6'd55) begin
                    sending  <= 1'b0;
                    spi_miso <= 1'b0;
                end
            end
        end else if (read_capture) begin
            sending   <= 1'b1;
            spi_miso  <= read_data[31];
            shift_out <= {read_data[30:0], 1'b0};
        end
    end

endmodule

`default_nettype wire
