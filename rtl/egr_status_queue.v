`default_nettype none

// Status messages leave the message stream here and wait in their own queue, so a table frame can
// pass them while status frames hold their share of the replay buffer. A waiting table frame always
// goes first.
module egr_status_queue #(
    parameter integer DEPTH_LOG2 = 5
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        in_valid,
    output wire        in_ready,
    input  wire [65:0] in_word,

    output wire        out_valid,
    input  wire        out_ready,
    output wire [63:0] out_data,

    input  wire        status_allowed,
    output reg         status_offered,
    output reg         table_waiting
);

    localparam integer DEPTH = 1 << DEPTH_LOG2;
    localparam [DEPTH_LOG2:0] LEVEL_FULL = DEPTH[DEPTH_LOG2:0];
    localparam [DEPTH_LOG2:0] LEVEL_ALMOST = LEVEL_FULL - 1'b1;
    localparam [DEPTH_LOG2:0] LEVEL_ONE = 1;
    localparam [7:0] STATUS_FRAME = 8'hF4;
    localparam [7:0] STATUS_BYTES = 8'd5;
    // the next frame of a table reaches the queue a few clocks after the last one ends, so a
    // status frame waits this long after every table frame to keep it from splitting a table
    localparam [4:0] TABLE_GAP = 5'd31;

    localparam [1:0] MODE_IDLE = 2'd0;
    localparam [1:0] MODE_TABLE = 2'd1;
    localparam [1:0] MODE_HEADER = 2'd2;
    localparam [1:0] MODE_PAYLOAD = 2'd3;

    wire in_status = in_word[65];
    wire in_last = in_word[64];

    // queue of status payloads, five bytes each
    reg [39:0] queue [0:DEPTH-1];
    reg [DEPTH_LOG2:0] queue_write;
    reg [DEPTH_LOG2:0] queue_read;
    reg queue_room;
    reg queue_filled;

    reg [1:0] mode;
    reg [4:0] table_gap;

    wire [DEPTH_LOG2:0] queue_level = queue_write - queue_read;
    wire [39:0] payload = queue[queue_read[DEPTH_LOG2-1:0]];

    // a status header is dropped, and its payload waits for room
    wire capture = in_valid && in_status && in_last && queue_room;
    wire release_payload = mode == MODE_PAYLOAD && out_ready;

    assign in_ready = in_status ? !in_last || queue_room : mode == MODE_TABLE && out_ready;

    assign out_valid = mode == MODE_TABLE ? in_valid && !in_status : mode[1];
    assign out_data = mode == MODE_TABLE ? in_word[63:0]
                      : mode == MODE_HEADER ? {STATUS_FRAME, STATUS_BYTES, payload[33:32], 46'd0}
                      : {24'd0, payload};

    always @(posedge clk)
        if (capture)
            queue[queue_write[DEPTH_LOG2-1:0]] <= in_word[39:0];

    // the flags leave out a release on the same clock, which only holds a status back
    always @(posedge clk) begin
        if (capture)
            queue_write <= queue_write + 1'b1;
        if (release_payload)
            queue_read <= queue_read + 1'b1;
        queue_room <= capture ? queue_level < LEVEL_ALMOST : queue_level < LEVEL_FULL;
        queue_filled <= capture || (release_payload ? queue_level > LEVEL_ONE : queue_level != 0);

        status_offered <= mode == MODE_HEADER && out_ready;
        table_waiting <= mode == MODE_TABLE || (in_valid && !in_status) || table_gap != 5'd0;

        if (table_gap != 5'd0)
            table_gap <= table_gap - 5'd1;

        // the choice is made a clock ahead of the first word, at every message boundary
        case (mode)
            MODE_IDLE:
                if (in_valid && !in_status)
                    mode <= MODE_TABLE;
                else if (queue_filled && status_allowed && table_gap == 5'd0)
                    mode <= MODE_HEADER;
            MODE_TABLE:
                if (in_valid && !in_status && out_ready && in_last) begin
                    mode <= MODE_IDLE;
                    table_gap <= TABLE_GAP;
                end
            MODE_HEADER:
                if (out_ready)
                    mode <= MODE_PAYLOAD;
            default:
                if (out_ready)
                    mode <= MODE_IDLE;
        endcase

        if (rst) begin
            queue_write <= {(DEPTH_LOG2 + 1){1'b0}};
            queue_read <= {(DEPTH_LOG2 + 1){1'b0}};
            queue_room <= 1'b0;
            queue_filled <= 1'b0;
            status_offered <= 1'b0;
            mode <= MODE_IDLE;
            table_gap <= 5'd0;
            table_waiting <= 1'b0;
        end
    end

endmodule

`default_nettype wire
