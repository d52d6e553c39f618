`default_nettype none

module cmb_merge (
    input  wire         clk,
    input  wire         rst,

    input  wire [3:0]   lane_valid,
    output wire [3:0]   lane_ready,
    input  wire [255:0] lane_data,
    input  wire [3:0]   lane_first,
    input  wire [3:0]   lane_last,

    input  wire         end_valid,
    output wire         end_ready,
    input  wire [1:0]   end_slot,
    input  wire [15:0]  end_batch,

    output wire         line_valid,
    input  wire         line_ready,
    output reg  [63:0]  line_data,
    output reg          line_first,
    output reg          line_last
);

    // requester 4 is the end marker
    reg  [4:0] owner;
    reg  [4:0] after;
    reg        locked;
    reg        held;

    wire [4:0] request = {end_valid, lane_valid};

    // round-robin: the lowest requester above the last owner, else the lowest of all
    wire [4:0] request_after = request & after;
    wire [4:0] pick = request_after != 5'd0 ? request_after & (~request_after + 5'd1)
                                            : request & (~request + 5'd1);

    wire [4:0] chosen       = locked ? owner : pick;
    wire       chosen_valid = (chosen & request) != 5'd0;
    wire       space        = !rst && (!held || line_ready);
    wire       take         = space && chosen_valid;

    wire [63:0] end_word = {4'd3, end_slot, 42'd0, end_batch};

    reg  [63:0] chosen_data;
    reg         chosen_first;
    reg         chosen_last;
    integer l;
    always @(*) begin
        chosen_data  = chosen[4] ? end_word : 64'd0;
        chosen_first = chosen[4];
        chosen_last  = chosen[4];
        for (l = 0; l < 4; l = l + 1)
            if (chosen[l]) begin
                chosen_data  = chosen_data | lane_data[64*l +: 64];
                chosen_first = chosen_first | lane_first[l];
                chosen_last  = chosen_last | lane_last[l];
            end
    end

    assign line_valid = held && !rst;
    assign lane_ready = take ? chosen[3:0] : 4'b0000;
    assign end_ready  = take && chosen[4];

    always @(posedge clk) begin
        if (rst) begin
            held   <= 1'b0;
            owner  <= 5'b10000;
            after  <= 5'b00000;
            locked <= 1'b0;
        end else begin
            if (line_ready)
                held <= 1'b0;
            if (take) begin
                held   <= 1'b1;
                owner  <= chosen;
                after  <= ~(chosen | (chosen - 5'd1));
                locked <= !chosen_last;
            end
        end
        if (take) begin
            line_data  <= chosen_data;
            line_first <= chosen_first;
            line_last  <= chosen_last;
        end
    end

endmodule

`default_nettype wire
