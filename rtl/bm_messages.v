`default_nettype none

module bm_messages (
    input  wire        clk,
    // the table skid's flags reset asynchronously, the rest synchronously
    /* verilator lint_off SYNCASYNCNET */
    input  wire        rst,
    /* verilator lint_on SYNCASYNCNET */
    input  wire        tx_rst_request,

    input  wire        report_valid,
    input  wire        report_failed,
    input  wire [3:0]  report_cause,
    input  wire [1:0]  report_slot,
    input  wire [15:0] report_number,

    input  wire        table_valid,
    output reg         table_ready,
    input  wire [63:0] table_data,
    input  wire        table_last,

    output reg         message_valid,
    input  wire        message_ready,
    output reg  [63:0] message_data,
    output reg         message_last,
    output wire        table_open
);

    localparam [7:0] STATUS_FRAME = 8'hF4;
    localparam [7:0] STATUS_BYTES = 8'd5;

    // status queue, which drops a report when it is full
    reg [22:0] queue [0:15];
    reg [4:0]  queue_write;
    reg [4:0]  queue_read;

    wire [4:0] queue_level = queue_write - queue_read;
    wire       queue_push  = report_valid && !queue_level[4];

    always @(posedge clk)
        if (queue_push)
            queue[queue_write[3:0]] <= {report_failed, report_cause, report_slot, report_number};

    // The queue's fill flag is taken a clock late, and masked on the clock after a pop, which keeps
    // the pointer compare out of the arbitration.
    reg         status_ready;
    reg         status_popped;
    wire [22:0] head = queue[queue_read[3:0]];
    wire        status_valid = status_ready && !status_popped;

    wire [63:0] status_header  = {STATUS_FRAME, STATUS_BYTES, head[17:16], 46'd0};
    wire [63:0] status_payload = {24'd0, 6'd0, head[17:16], 4'd0, head[21:18],
                                  6'd0, head[22] ? 2'd2 : 2'd1, head[15:0]};

    // The arbitration below decides late, so table words wait in a two-entry skid and
    // table_ready is a flop. A word held here counts as a table frame in flight.
    reg  [64:0] table_head;
    reg  [64:0] table_tail;
    reg         table_head_valid;
    reg         table_tail_valid;
    wire        table_pop;

    initial begin
        table_ready = 1'b0;
        table_head_valid = 1'b0;
        table_tail_valid = 1'b0;
    end

    wire table_push      = table_valid && table_ready;
    wire table_tail_next = table_head_valid && (table_tail_valid ? !table_pop : table_push && !table_pop);

    always @(posedge clk) begin
        if (table_pop || !table_head_valid)
            table_head <= table_pop && table_tail_valid ? table_tail : {table_last, table_data};
        if (table_pop || !table_tail_valid)
            table_tail <= {table_last, table_data};
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            table_head_valid <= 1'b0;
            table_tail_valid <= 1'b0;
            table_ready      <= 1'b0;
        end else begin
            table_head_valid <= table_push || (table_head_valid && (!table_pop || table_tail_valid));
            table_tail_valid <= table_tail_next;
            table_ready      <= !table_tail_next;
        end

    wire        held_valid = table_head_valid;
    wire        held_last  = table_head[64];
    wire [63:0] held_data  = table_head[63:0];

    // whole messages, alternating between the two sources
    reg  owner_table;
    reg  locked;
    reg  status_second;
    reg  dropping;
    reg  [4:0] hold;
    reg        hold_idle;

    wire pick_table = locked ? owner_table :
                      held_valid && (!status_valid || !owner_table);
    wire source_valid = pick_table ? held_valid : status_valid;
    wire source_last  = pick_table ? held_last : status_second;
    wire [63:0] source_data = pick_table ? held_data :
                              status_second ? status_payload : status_header;

    wire space = !message_valid || message_ready;
    wire take  = source_valid && (dropping || (space && hold_idle));

    assign table_pop  = take && pick_table;
    assign table_open = locked && owner_table || table_head_valid;

    always @(posedge clk) begin
        if (rst) begin
            queue_write   <= 5'd0;
            queue_read    <= 5'd0;
            owner_table   <= 1'b0;
            locked        <= 1'b0;
            status_second <= 1'b0;
            dropping      <= 1'b0;
            hold          <= 5'd0;
            hold_idle     <= 1'b1;
            status_ready  <= 1'b0;
            status_popped <= 1'b0;
            message_valid <= 1'b0;
        end else begin
            status_ready  <= queue_level != 5'd0;
            status_popped <= take && !pick_table && status_second;
            if (queue_push)
                queue_write <= queue_write + 5'd1;
            if (hold != 5'd0)
                hold <= hold - 5'd1;
            hold_idle <= hold <= 5'd1;
            if (message_valid && message_ready)
                message_valid <= 1'b0;

            if (take) begin
                owner_table <= pick_table;
                locked      <= !source_last;
                if (!pick_table) begin
                    status_second <= !status_second;
                    if (status_second)
                        queue_read <= queue_read + 5'd1;
                end
                if (dropping) begin
                    if (source_last)
                        dropping <= 1'b0;
                end else
                    message_valid <= 1'b1;
            end

            // a tx reset empties the egress message FIFO, so the rest of a message in progress is dropped and
            // nothing is sent until the FIFO has had time to block for the reset.
            if (tx_rst_request) begin
                message_valid <= 1'b0;
                hold          <= 5'd31;
                hold_idle     <= 1'b0;
                dropping      <= take ? !source_last : locked;
            end
        end
        if (take && !dropping) begin
            message_data <= source_data;
            message_last <= source_last;
        end
    end

endmodule

`default_nettype wire
