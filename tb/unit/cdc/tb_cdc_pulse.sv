`timescale 1ps/1ps
`default_nettype none

module tb_cdc_pulse;

    int unsigned source_period = 11112;
    int unsigned dest_period   = 8000;
    int unsigned seed          = 1;

    logic source_clk = 1'b0;
    logic dest_clk   = 1'b0;
    logic source_rst = 1'b0;
    logic dest_rst   = 1'b0;
    logic source_pulse = 1'b0;
    wire  dest_pulse;

    cdc_pulse dut (
        .source_clk   (source_clk),
        .source_rst   (source_rst),
        .source_pulse (source_pulse),
        .dest_clk     (dest_clk),
        .dest_rst     (dest_rst),
        .dest_pulse   (dest_pulse)
    );

    int unsigned passed = 0;
    int unsigned failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition)
            passed++;
        else begin
            failed++;
            if (failed <= 20)
                $display("FAIL at %0t ps: %s", $time, what);
        end
    endtask

    initial begin
        #3;
        forever #(source_period / 2) source_clk = !source_clk;
    end

    initial begin
        #1001;
        forever #(dest_period / 2) dest_clk = !dest_clk;
    end

    int unsigned sent = 0;
    int unsigned received = 0;
    bit          resets_on = 1'b0;

    always @(posedge source_clk)
        if (source_pulse && !source_rst)
            sent++;

    always @(posedge dest_clk)
        if (dest_pulse) begin
            received++;
            check(received <= sent, "pulse invented");
        end

    // one pulse at a time, spaced for the synchronizer
    initial begin
        int unsigned gap;
        void'($value$plusargs("source_period=%d", source_period));
        void'($value$plusargs("dest_period=%d", dest_period));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        gap = (3 * dest_period) / source_period + 2;

        repeat (4) @(posedge source_clk);
        repeat (3000) begin
            source_pulse <= 1'b1;
            @(posedge source_clk);
            source_pulse <= 1'b0;
            repeat (gap + $urandom % 4) @(posedge source_clk);
        end
        repeat (20) @(posedge dest_clk);
        check(received == sent, $sformatf("%0d pulses sent, %0d received", sent, received));

        // resets of either side alone; pulses may be lost but never invented
        resets_on = 1'b1;
        repeat (3000) begin
            source_pulse <= 1'b1;
            @(posedge source_clk);
            source_pulse <= 1'b0;
            repeat (gap + $urandom % 4) @(posedge source_clk);
        end
        resets_on = 1'b0;
        repeat (60) @(posedge dest_clk);
        check(received <= sent, "more pulses received than sent");

        sent = 0;
        received = 0;
        repeat (1000) begin
            source_pulse <= 1'b1;
            @(posedge source_clk);
            source_pulse <= 1'b0;
            repeat (gap + $urandom % 4) @(posedge source_clk);
        end
        repeat (20) @(posedge dest_clk);
        check(received == sent, $sformatf("after resets %0d pulses sent, %0d received", sent, received));

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "cdc_pulse test failed");
        $finish;
    end

    always @(posedge dest_clk)
        check(!(dest_pulse && dest_rst), "pulse out of a destination in reset");

    initial begin
        forever begin
            @(posedge source_clk);
            if (resets_on && $urandom % 60 == 0) begin
                if ($urandom % 2) begin
                    source_rst <= 1'b1;
                    repeat ($urandom % 5 + 1) @(posedge source_clk);
                    source_rst <= 1'b0;
                end else begin
                    @(posedge dest_clk);
                    dest_rst <= 1'b1;
                    repeat ($urandom % 5 + 1) @(posedge dest_clk);
                    dest_rst <= 1'b0;
                end
            end
        end
    end

endmodule

`default_nettype wire
