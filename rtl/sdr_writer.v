`default_nettype none

module sdr_writer (
    input  wire        clk,
    input  wire        rst,
    input  wire        sdram_in_reset,

    input  wire        write_valid,
    output wire        write_ready,
    input  wire [63:0] write_data,
    input  wire [1:0]  write_slot,
    input  wire        write_first,
    input  wire        write_last,
    output wire        write_idle,

    output reg  [3:0]  stage_valid,
    input  wire [3:0]  stage_ready,
    output reg  [67:0] stage_entry,
    input  wire [3:0]  marker_done
);

    localparam [1:0] DATA = 2'd0;
    localparam [1:0] PAD  = 2'd1;
    localparam [1:0] MARK = 2'd2;

    reg [1:0] state;
    reg [1:0] channel;
    reg [1:0] word;
    reg [2:0] bursts;
    reg [1:0] slot;
    reg       batch_open;
    reg       mark_after_pad;
    reg [1:0] marks_sent;
    reg [3:0] marker_pending;

    // a batch always starts in channel 0 at word 0
    wire       unclosed = write_first && word != 2'd0;
    wire [1:0] target = write_first ? 2'd0 : channel;
    wire [2:0] burst_index = write_first ? 3'd0 : bursts;
    wire       restart = word == 2'd0 && !burst_index[2];

    // entries leave through a register, so that FIFO flow control does not
    // run through the batch logic
    wire advance = stage_valid == 4'b0000 || (stage_valid & stage_ready) != 4'b0000;

    wire data_push = state == DATA && write_valid && !unclosed && advance;
    wire pad_push  = state == PAD && advance;
    wire mark_push = state == MARK && advance && !marker_pending[channel];
    wire push = data_push || pad_push || mark_push;
    wire [1:0] push_channel = state == DATA ? target : channel;

    assign write_ready = state == DATA && !rst && !unclosed && advance;
    assign write_idle  = state == DATA && !batch_open && marker_pending == 4'b0000 && stage_valid == 4'b0000;

    always @(posedge clk) begin
        if (advance) begin
            stage_valid <= push ? (4'b0001 << push_channel) : 4'b0000;
            if (state == MARK)
                stage_entry <= {1'b1, 1'b0, slot, 64'd0};
            else if (state == PAD)
                stage_entry <= {1'b0, 1'b0, slot, 64'd0};
            else
                stage_entry <= {1'b0, restart, write_slot, write_data};
        end
        if (rst || sdram_in_reset)
            stage_valid <= 4'b0000;
    end

    always @(posedge clk) begin
        marker_pending <= marker_pending & ~marker_done;

        case (state)
            DATA: begin
                if (write_valid && unclosed) begin
                    state          <= PAD;
                    mark_after_pad <= 1'b0;
                end else if (data_push) begin
                    batch_open <= 1'b1;
                    slot       <= write_slot;
                    word       <= word + 1'b1;
                    channel    <= word == 2'd3 ? target + 1'b1 : target;
                    if (word == 2'd3 && !burst_index[2])
                        bursts <= burst_index + 1'b1;
                    else if (write_first)
                        bursts <= 3'd0;
                    if (write_last) begin
                        state          <= word == 2'd3 ? MARK : PAD;
                        mark_after_pad <= 1'b1;
                    end
                end
            end

            PAD:
                if (pad_push) begin
                    word <= word + 1'b1;
                    if (word == 2'd3) begin
                        channel <= channel + 1'b1;
                        state   <= mark_after_pad ? MARK : DATA;
                    end
                end

            default:
                if (mark_push) begin
                    marker_pending[channel] <= 1'b1;
                    channel    <= channel + 1'b1;
                    marks_sent <= marks_sent + 1'b1;
                    if (marks_sent == 2'd3) begin
                        state      <= DATA;
                        batch_open <= 1'b0;
                    end
                end
        endcase

        // the staging FIFOs empty in a reset of the SDRAM side, so bursts
        // start again at an entry boundary
        if (rst || sdram_in_reset) begin
            marker_pending <= 4'b0000;
            word           <= 2'd0;
        end

        if (rst) begin
            state      <= DATA;
            channel    <= 2'd0;
            word       <= 2'd0;
            bursts     <= 3'd0;
            batch_open <= 1'b0;
            marks_sent <= 2'd0;
        end
    end

endmodule

`default_nettype wire
