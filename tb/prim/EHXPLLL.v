`timescale 1ps/1ps
`default_nettype none

module EHXPLLL #(
    parameter integer CLKI_DIV = 1,
    parameter integer CLKFB_DIV = 1,
    parameter integer CLKOP_DIV = 8,
    parameter integer CLKOS_DIV = 8,
    parameter integer CLKOS2_DIV = 8,
    parameter integer CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter integer CLKOP_CPHASE = 0,
    parameter integer CLKOS_CPHASE = 0,
    parameter integer CLKOS2_CPHASE = 0,
    parameter integer CLKOS3_CPHASE = 0,
    parameter integer CLKOP_FPHASE = 0,
    parameter integer CLKOS_FPHASE = 0,
    parameter integer CLKOS2_FPHASE = 0,
    parameter integer CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter integer CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter integer CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter integer PLL_LOCK_MODE = 0,
    parameter integer PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED",
    parameter integer SIM_LOCK_CYCLES = 256
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output reg  CLKOP,
    output reg  CLKOS,
    output reg  CLKOS2,
    output reg  CLKOS3,
    output reg  LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    // the feedback divider is taken from FEEDBK_PATH and CLKFB is not followed
    localparam integer FEEDBACK_DIV =
        (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV :
        (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
        (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV :
        CLKOP_DIV;

    real input_period;
    real vco_period;
    real start_time;
    real last_edge;
    integer edges;
    reg running;
    integer generation;

    assign INTLOCK = LOCK;
    assign REFCLK = CLKI;
    assign CLKINTFB = CLKOP;

    initial begin
        CLKOP = 1'b0;
        CLKOS = 1'b0;
        CLKOS2 = 1'b0;
        CLKOS3 = 1'b0;
        LOCK = 1'b0;
        running = 1'b0;
        edges = 0;
        generation = 0;
        input_period = 0.0;
        vco_period = 0.0;
        start_time = 0.0;
        last_edge = 0.0;
    end

    // measure the reference, then start the outputs and raise LOCK later
    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            running <= 1'b0;
            LOCK <= 1'b0;
            edges <= 0;
            generation <= generation + 1;
        end else begin
            if (edges >= 1 && !running) begin
                input_period = $realtime - last_edge;
                vco_period = input_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
                start_time = $realtime + input_period;
                running <= 1'b1;
            end
            last_edge = $realtime;
            if (edges < SIM_LOCK_CYCLES + 2)
                edges <= edges + 1;
            if (edges == SIM_LOCK_CYCLES + 1)
                LOCK <= 1'b1;
        end
    end

    // phase in vco cycles is CPHASE - (DIV - 1) + FPHASE / 8, as the ecppll settings count it
    function automatic real phase_offset(input integer divider, input integer cphase, input integer fphase);
        real offset;
        real period;
        begin
            period = vco_period * divider;
            offset = ((cphase - (divider - 1)) + fphase / 8.0) * vco_period;
            while (offset < 0.0)
                offset = offset + period;
            while (offset >= period)
                offset = offset - period;
            phase_offset = offset;
        end
    endfunction

    task automatic run_output(input integer index, input integer divider, input integer cphase,
                    input integer fphase);
        real half;
        real first;
        real target;
        real wait_time;
        integer count;
        integer mine;
        begin
            half = vco_period * divider / 2.0;
            first = start_time + phase_offset(divider, cphase, fphase);
            count = 0;
            mine = generation;
            while (running && mine == generation) begin
                target = first + count * half;
                wait_time = target - $realtime;
                if (wait_time > 0.0)
                    #(wait_time);
                if (running && mine == generation) begin
                    case (index)
                        0: CLKOP = (count % 2) == 0;
                        1: CLKOS = (count % 2) == 0;
                        2: CLKOS2 = (count % 2) == 0;
                        default: CLKOS3 = (count % 2) == 0;
                    endcase
                end
                count = count + 1;
            end
            case (index)
                0: CLKOP = 1'b0;
                1: CLKOS = 1'b0;
                2: CLKOS2 = 1'b0;
                default: CLKOS3 = 1'b0;
            endcase
        end
    endtask

    initial begin : output_op
        if (CLKOP_ENABLE == "ENABLED")
            forever begin
                wait (running);
                run_output(0, CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE);
                wait (!running);
            end
    end

    initial begin : output_os
        if (CLKOS_ENABLE == "ENABLED")
            forever begin
                wait (running);
                run_output(1, CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE);
                wait (!running);
            end
    end

    initial begin : output_os2
        if (CLKOS2_ENABLE == "ENABLED")
            forever begin
                wait (running);
                run_output(2, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE);
                wait (!running);
            end
    end

    initial begin : output_os3
        if (CLKOS3_ENABLE == "ENABLED")
            forever begin
                wait (running);
                run_output(3, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE);
                wait (!running);
            end
    end

endmodule

`default_nettype wire
