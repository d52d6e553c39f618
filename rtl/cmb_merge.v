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
    output reg          end_ready,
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
    reg        end_block;

    // The end marker is a level held until end_ready, which comes a clock after the take, so
    // the marker is blocked from the take until its valid has fallen.
    wire [4:0] request = {end_valid && !end_block, lane_valid};

    wire       space         = !rst && (!held || line_ready);
    wire [4:0] owner_request = owner & request;
    wire       take          = space && owner_request != 5'd0;
    wire       owner_last    = (owner & {1'b1, lane_last}) != 5'd0;
    wire       waiting       = owner_request != 5'd0 && !take;

    // next owner, round-robin: the lowest requester above the last owner, else the lowest of all.
    // A requester stays valid until it is taken, so a pick made now is still valid on the next clock.
    wire [4:0] after_next = take ? ~(owner | (owner - 5'd1)) : after;
    wire [4:0] pool       = waiting ? 5'd0 : take ? request & ~owner : request;
    wire [4:0] pool_after = pool & after_next;
    wire [4:0] pick       = pool_after != 5'd0 ? pool_after & (~pool_after + 5'd1) : pool & (~pool + 5'd1);
    wire       locked_next = take ? !owner_last : locked;

    wire [63:0] end_word = {4'd3, end_slot, 42'd0, end_batch};

    reg  [63:0] owner_data;
    reg         owner_first;
    reg         owner_end;
    integer l;
    always @(*) begin
        owner_data  = owner[4] ? end_word : 64'd0;
        owner_first = owner[4];
        owner_end   = owner[4];
        for (l = 0; l < 4; l = l + 1)
            if (owner[l]) begin
                owner_data  = owner_data | lane_data[64*l +: 64];
                owner_first = owner_first | lane_first[l];
                owner_end   = owner_end | lane_last[l];
            end
    end

    assign line_valid = held && !rst;
    assign lane_ready = take ? owner[3:0] : 4'b0000;

    always @(posedge clk) begin
        if (rst) begin
            held      <= 1'b0;
            owner     <= 5'b00000;
            after     <= 5'b00000;
            locked    <= 1'b0;
            end_block <= 1'b0;
            end_ready <= 1'b0;
        end else begin
            if (line_ready)
                held <= 1'b0;
            if (take)
                held <= 1'b1;
            after     <= after_next;
            locked    <= locked_next;
            if (!locked_next && pool != 5'd0)
                owner <= pick;
            end_ready <= take && owner[4];
            end_block <= (end_block && end_valid) || (take && owner[4]);
        end
        if (take) begin
            line_data  <= owner_data;
            line_first <= owner_first;
            line_last  <= owner_end;
        end
    end

endmodule

`default_nettype wire
