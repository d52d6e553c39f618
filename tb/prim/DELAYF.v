`timescale 1ps/1ps
`default_nettype none

module DELAYF #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter integer DEL_VALUE = 0
) (
    input  wire A,
    input  wire LOADN,
    input  wire MOVE,
    input  wire DIRECTION,
    output reg  Z,
    output wire CFLAG
);

    localparam integer TAP_PS = 25;
    localparam integer TAP_MAX = 127;

    integer tap;

    initial begin
        tap = DEL_VALUE;
        Z = 1'b0;
    end

    // LOADN low returns to DEL_VALUE. A falling edge of MOVE steps one tap,
    // DIRECTION high steps down and low steps up, and the count saturates.
    always @(negedge LOADN)
        tap = DEL_VALUE;

    always @(negedge MOVE) begin
        if (LOADN) begin
            if (!DIRECTION && tap < TAP_MAX)
                tap = tap + 1;
            else if (DIRECTION && tap > 0)
                tap = tap - 1;
        end
    end

    assign CFLAG = DIRECTION ? (tap == 0) : (tap == TAP_MAX);

    // Transport delay through a queue of pending edges, because an
    // intra-assignment delay drops edges in Verilator.
    time due [0:15];
    reg level [0:15];
    integer head;
    integer tail;

    initial begin
        head = 0;
        tail = 0;
    end

    always @(posedge A or negedge A) begin
        due[tail % 16] = $time + tap * TAP_PS;
        level[tail % 16] = A;
        tail = tail + 1;
    end

    initial begin
        forever begin
            wait (head != tail);
            if (due[head % 16] > $time)
                #(due[head % 16] - $time);
            Z = level[head % 16];
            head = head + 1;
        end
    end

endmodule

`default_nettype wire
