`default_nettype none

module cmb_merge (
    input  wire         clk,
    // the port flops reset asynchronously, the rest synchronously
    /* verilator lint_off SYNCASYNCNET */
    input  wire         rst,
    /* verilator lint_on SYNCASYNCNET */

    input  wire [3:0]   lane_valid,
    output reg  [3:0]   lane_ready,
    input  wire [255:0] lane_data,
    input  wire [3:0]   lane_first,
    input  wire [3:0]   lane_last,

    input  wire         end_valid,
    output reg          end_ready,
    input  wire [1:0]   end_slot,
    input  wire [15:0]  end_batch,

    output wire         line_valid,
    input  wire         line_ready,
    output wire [63:0]  line_data,
    output wire         line_first,
    output wire         line_last
);

    // requester 4 is the end marker
    reg  [4:0] owner;
    reg  [4:0] after;
    reg        locked;
    reg        end_block;

    // two-entry output skid, so lane_ready can be a flop: room promises a slot for the next take
    reg  [65:0] head;
    reg  [65:0] tail;
    reg         head_valid;
    reg         tail_valid;
    reg         room;

    initial begin
        lane_ready = 4'b0000;
        head_valid = 1'b0;
        tail_valid = 1'b0;
        room = 1'b0;
    end

    // The end marker is a level held until end_ready, which comes a clock after the take, so
    // the marker is blocked from the take until its valid has fallen.
    wire [4:0] request = {end_valid && !end_block, lane_valid};

    wire [4:0] owner_request = owner & request;
    wire       take          = room && owner_request != 5'd0;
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

    wire [4:0] owner_next = !locked_next && pool != 5'd0 ? pick : owner;

    wire pop       = head_valid && line_ready;
    wire tail_next = head_valid && (tail_valid ? !pop : take && !pop);

    assign line_valid = head_valid;
    assign line_first = head[65];
    assign line_last  = head[64];
    assign line_data  = head[63:0];

    // lane_ready is the owner and the room of the next clock, so a lane's take never waits on
    // line_ready or on its own valid
    always @(posedge clk or posedge rst)
        if (rst) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
            room       <= 1'b0;
            lane_ready <= 4'b0000;
        end else begin
            head_valid <= take || (head_valid && (!pop || tail_valid));
            tail_valid <= tail_next;
            room       <= !tail_next;
            lane_ready <= !tail_next ? owner_next[3:0] : 4'b0000;
        end

    always @(posedge clk) begin
        if (pop || !head_valid)
            head <= pop && tail_valid ? tail : {owner_first, owner_end, owner_data};
        if (pop || !tail_valid)
            tail <= {owner_first, owner_end, owner_data};
    end

    always @(posedge clk) begin
        if (rst) begin
            owner     <= 5'b00000;
            after     <= 5'b00000;
            locked    <= 1'b0;
            end_block <= 1'b0;
            end_ready <= 1'b0;
        end else begin
            after     <= after_next;
            locked    <= locked_next;
            owner     <= owner_next;
            end_ready <= take && owner[4];
            end_block <= (end_block && end_valid) || (take && owner[4]);
        end
    end

endmodule

`default_nettype wire
