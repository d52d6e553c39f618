`timescale 1ps/1ps

module dp16kd_tb;

    localparam int CASES = 21;
    localparam string NAMES [CASES] = '{"pdp36", "deep71", "replay18", "replay9", "replay4", "replay1",
        "read_old", "read_first", "write_through", "no_change", "reset_sync", "reset_async", "mixed",
        "collide", "falling", "bank52", "replay2", "table2", "outreg9", "outreg18", "outreg2"};
    localparam int COLLIDE = 13;

    int unsigned cycles = 200000;
    int unsigned seed = 1;

    logic clk_a = 1'b0;
    logic clk_b = 1'b0;
    logic [127:0] stimulus_a = '0;
    logic [127:0] stimulus_b = '0;
    logic [71:0] expected [CASES];
    logic [71:0] actual [CASES];

    // clocks of 10 ns and 7.002 ns: clk_a changes on even and clk_b rises on odd picoseconds, so
    // never together
    always #5000 clk_a = !clk_a;
    initial begin
        #334;
        forever #3501 clk_b = !clk_b;
    end

    // every case as written and as mapped
    bram_pdp36 rtl_pdp36 (.clk_a, .clk_b, .stimulus_a, .stimulus_b, .result(expected[0]));
    bram_pdp36_gate gate_pdp36 (.clk_a, .clk_b, .stimulus_a, .stimulus_b, .result(actual[0]));
    bram_deep71 rtl_deep71 (.clk_a, .clk_b, .stimulus_a, .stimulus_b, .result(expected[1]));
    bram_deep71_gate gate_deep71 (.clk_a, .clk_b, .stimulus_a, .stimulus_b, .result(actual[1]));
    bram_replay18 rtl_replay18 (.clk_a, .clk_b, .stimulus_a, .stimulus_b, .result(expected[2]));
    bram_replay18_gate gate_replay18 (.clk_a, .clk_b, .stimulus_a, .stimulus_b, .result(actual[2]));
    bram_replay9 rtl_replay9 (.clk_a, .clk_b, .stimulus_a, .stimulus_b, .result(expected[3]));
    bram_replay9_gate gate_replay9 (.clk_a, .clk_b, .stimulus_a, .stimulus_b, .result(actual[3]));
    bram_replay4 rtl_replay4 (.clk_a, .clk_b, .stimulus_a, .stimulus_b, .result(expected[4]));
    bram_replay4_gate gate_replay4 (.clk_a, .clk_b, .stimulus_a, .stimulus_b, .result(actual[4]));
    bram_replay1 rtl_replay1 (.clk_a, .clk_b, .stimulus_a, .stimulus_b, .result(expected[5]));
    bram_replay1_gate gate_replay1 (.clk_a, .clk_b, .stimulus_a, .stimulus_b, .result(actual[5]));
    bram_read_old rtl_read_old (.clk_a, .clk_b, .stimulus_a, .stimulus_b, .result(expected[6]));
    bram_read_old_gate gate_read_old (.clk_a, .clk_b, .stimulus_a, .stimulus_b, .result(actual[6]));
    bram_read_first rtl_read_first (.clk_a, .clk_b, .stimulus_a, .stimulus_b, .result(expected[7]));
    bram_read_first_gate gate_read_first (.clk_a, .clk_b, .stimulus_a, .stimulus_b, .result(actual[7]));
    bram_write_through rtl_write_through (.clk_a, .clk_b, .stimulus_a, .stimulus_b, .result(expected[8]));
    bram_write_through_gate gate_write_through (.clk_a, .clk_b, .stimulus_a, .stimulus_b, .result(actual[8]));
    bram_no_change rtl_no_change (.clk_a, .clk_b, .stimulus_a, .stimulus_b, .result(expected[9]));
    bram_no_change_gate gate_no_change (.clk_a, .clk_b, .stimulus_a, .stimulus_b, .result(actual[9]));
    bram_reset_sync rtl_reset_sync (.clk_a, .clk_b, .stimulus_a, .stimulus_b, .result(expected[10]));
    bram_reset_sync_gate gate_reset_sync (.clk_a, .clk_b, .stimulus_a, .stimulus_b, .result(actual[10]));
    bram_reset_async rtl_reset_async (.clk_a, .clk_b, .stimulus_a, .stimulus_b, .result(expected[11]));
    bram_reset_async_gate gate_reset_async (.clk_a, .clk_b, .stimulus_a, .stimulus_b, .result(actual[11]));
    bram_mixed rtl_mixed (.clk_a, .clk_b, .stimulus_a, .stimulus_b, .result(expected[12]));
    bram_mixed_gate gate_mixed (.clk_a, .clk_b, .stimulus_a, .stimulus_b, .result(actual[12]));
    bram_collide rtl_collide (.clk_a, .clk_b, .stimulus_a, .stimulus_b, .result(expected[13]));
    bram_collide_gate gate_collide (.clk_a, .clk_b, .stimulus_a, .stimulus_b, .result(actual[13]));
    bram_falling rtl_falling (.clk_a, .clk_b, .stimulus_a, .stimulus_b, .result(expected[14]));
    bram_falling_gate gate_falling (.clk_a, .clk_b, .stimulus_a, .stimulus_b, .result(actual[14]));
    bram_bank52 rtl_bank52 (.clk_a, .clk_b, .stimulus_a, .stimulus_b, .result(expected[15]));
    bram_bank52_gate gate_bank52 (.clk_a, .clk_b, .stimulus_a, .stimulus_b, .result(actual[15]));
    bram_replay2 rtl_replay2 (.clk_a, .clk_b, .stimulus_a, .stimulus_b, .result(expected[16]));
    bram_replay2_gate gate_replay2 (.clk_a, .clk_b, .stimulus_a, .stimulus_b, .result(actual[16]));
    bram_table2 rtl_table2 (.clk_a, .clk_b, .stimulus_a, .stimulus_b, .result(expected[17]));
    bram_table2_gate gate_table2 (.clk_a, .clk_b, .stimulus_a, .stimulus_b, .result(actual[17]));
    bram_outreg9 rtl_outreg9 (.clk_a, .clk_b, .stimulus_a, .stimulus_b, .result(expected[18]));
    bram_outreg9_gate gate_outreg9 (.clk_a, .clk_b, .stimulus_a, .stimulus_b, .result(actual[18]));
    bram_outreg18 rtl_outreg18 (.clk_a, .clk_b, .stimulus_a, .stimulus_b, .result(expected[19]));
    bram_outreg18_gate gate_outreg18 (.clk_a, .clk_b, .stimulus_a, .stimulus_b, .result(actual[19]));
    bram_outreg2 rtl_outreg2 (.clk_a, .clk_b, .stimulus_a, .stimulus_b, .result(expected[20]));
    bram_outreg2_gate gate_outreg2 (.clk_a, .clk_b, .stimulus_a, .stimulus_b, .result(actual[20]));

    // One port's fields: half of the addresses fall in the first 16, so words are read back soon
    // after they are written and single-clock ports often meet on one address.
    function automatic logic [63:0] port_fields();
        logic [63:0] fields;
        fields = {$urandom, $urandom};
        if (fields[63])
            fields[13:4] = '0;
        if (fields[62])
            fields[53:50] = 4'hf;
        fields[54] = $urandom_range(1);
        fields[55] = $urandom_range(3) != 0;
        fields[56] = $urandom_range(31) == 0;
        return fields;
    endfunction


    // Collision check from both sides: the writing port's clock rises one delta after the
    // reading port's in one instance and one delta before it in the other. Both reads must be spoiled.
    logic early = 1'b0;
    logic late = 1'b0;
    logic [13:0] write_address = '0;
    logic [13:0] read_address = '0;
    logic [17:0] write_data = '0;
    logic write_enable = 1'b0;
    logic read_enable = 1'b0;
    wire [17:0] read_first_out;
    wire [17:0] write_first_out;
    int unsigned directed_errors = 0;

    DP16KD read_first (
        .CLKA(late), .CEA(1'b1), .OCEA(1'b1), .WEA(write_enable), .RSTA(1'b0),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .ADA13(write_address[13]), .ADA12(write_address[12]), .ADA11(write_address[11]), .ADA10(write_address[10]),
        .ADA9(write_address[9]), .ADA8(write_address[8]), .ADA7(write_address[7]), .ADA6(write_address[6]),
        .ADA5(write_address[5]), .ADA4(write_address[4]), .ADA3(write_address[3]), .ADA2(write_address[2]),
        .ADA1(write_address[1]), .ADA0(write_address[0]),
        .DIA17(write_data[17]), .DIA16(write_data[16]), .DIA15(write_data[15]), .DIA14(write_data[14]),
        .DIA13(write_data[13]), .DIA12(write_data[12]), .DIA11(write_data[11]), .DIA10(write_data[10]),
        .DIA9(write_data[9]), .DIA8(write_data[8]), .DIA7(write_data[7]), .DIA6(write_data[6]),
        .DIA5(write_data[5]), .DIA4(write_data[4]), .DIA3(write_data[3]), .DIA2(write_data[2]),
        .DIA1(write_data[1]), .DIA0(write_data[0]),
        .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
        .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),
        .CLKB(early), .CEB(read_enable), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .ADB13(read_address[13]), .ADB12(read_address[12]), .ADB11(read_address[11]), .ADB10(read_address[10]),
        .ADB9(read_address[9]), .ADB8(read_address[8]), .ADB7(read_address[7]), .ADB6(read_address[6]),
        .ADB5(read_address[5]), .ADB4(read_address[4]), .ADB3(read_address[3]), .ADB2(read_address[2]),
        .ADB1(read_address[1]), .ADB0(read_address[0]),
        .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0), .DIB11(1'b0),
        .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0), .DIB5(1'b0), .DIB4(1'b0),
        .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
        .DOB17(read_first_out[17]), .DOB16(read_first_out[16]), .DOB15(read_first_out[15]),
        .DOB14(read_first_out[14]), .DOB13(read_first_out[13]), .DOB12(read_first_out[12]),
        .DOB11(read_first_out[11]), .DOB10(read_first_out[10]), .DOB9(read_first_out[9]),
        .DOB8(read_first_out[8]), .DOB7(read_first_out[7]), .DOB6(read_first_out[6]),
        .DOB5(read_first_out[5]), .DOB4(read_first_out[4]), .DOB3(read_first_out[3]),
        .DOB2(read_first_out[2]), .DOB1(read_first_out[1]), .DOB0(read_first_out[0])
    );

    DP16KD write_first (
        .CLKA(early), .CEA(1'b1), .OCEA(1'b1), .WEA(write_enable), .RSTA(1'b0),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .ADA13(write_address[13]), .ADA12(write_address[12]), .ADA11(write_address[11]), .ADA10(write_address[10]),
        .ADA9(write_address[9]), .ADA8(write_address[8]), .ADA7(write_address[7]), .ADA6(write_address[6]),
        .ADA5(write_address[5]), .ADA4(write_address[4]), .ADA3(write_address[3]), .ADA2(write_address[2]),
        .ADA1(write_address[1]), .ADA0(write_address[0]),
        .DIA17(write_data[17]), .DIA16(write_data[16]), .DIA15(write_data[15]), .DIA14(write_data[14]),
        .DIA13(write_data[13]), .DIA12(write_data[12]), .DIA11(write_data[11]), .DIA10(write_data[10]),
        .DIA9(write_data[9]), .DIA8(write_data[8]), .DIA7(write_data[7]), .DIA6(write_data[6]),
        .DIA5(write_data[5]), .DIA4(write_data[4]), .DIA3(write_data[3]), .DIA2(write_data[2]),
        .DIA1(write_data[1]), .DIA0(write_data[0]),
        .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
        .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),
        .CLKB(late), .CEB(read_enable), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .ADB13(read_address[13]), .ADB12(read_address[12]), .ADB11(read_address[11]), .ADB10(read_address[10]),
        .ADB9(read_address[9]), .ADB8(read_address[8]), .ADB7(read_address[7]), .ADB6(read_address[6]),
        .ADB5(read_address[5]), .ADB4(read_address[4]), .ADB3(read_address[3]), .ADB2(read_address[2]),
        .ADB1(read_address[1]), .ADB0(read_address[0]),
        .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0), .DIB11(1'b0),
        .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0), .DIB5(1'b0), .DIB4(1'b0),
        .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
        .DOB17(write_first_out[17]), .DOB16(write_first_out[16]), .DOB15(write_first_out[15]),
        .DOB14(write_first_out[14]), .DOB13(write_first_out[13]), .DOB12(write_first_out[12]),
        .DOB11(write_first_out[11]), .DOB10(write_first_out[10]), .DOB9(write_first_out[9]),
        .DOB8(write_first_out[8]), .DOB7(write_first_out[7]), .DOB6(write_first_out[6]),
        .DOB5(write_first_out[5]), .DOB4(write_first_out[4]), .DOB3(write_first_out[3]),
        .DOB2(write_first_out[2]), .DOB1(write_first_out[1]), .DOB0(write_first_out[0])
    );

    task automatic tick();
        early = 1'b1;
        #0 late = 1'b1;
        #100;
        early = 1'b0;
        late = 1'b0;
        #100;
    endtask

    initial begin
        // word 5 holds 0x2aaaa, and a read of word 6 keeps it apart
        #1000;
        write_address = {4'd0, 10'd5} << 4 | 14'd3;
        write_data = 18'h2aaaa;
        write_enable = 1'b1;
        read_address = 14'd6 << 4;
        read_enable = 1'b1;
        tick();
        if (read_first_out !== 18'd0 || write_first_out !== 18'd0)
            directed_errors++;

        // a plain read of word 5
        write_enable = 1'b0;
        read_address = 14'd5 << 4;
        tick();
        if (read_first_out !== 18'h2aaaa || write_first_out !== 18'h2aaaa)
            directed_errors++;

        // the read of word 5 meets a write of 0x0f0f0 to it
        write_data = 18'h0f0f0;
        write_enable = 1'b1;
        tick();
        if (read_first_out === 18'h2aaaa || read_first_out === 18'h0f0f0 ||
            write_first_out === 18'h2aaaa || write_first_out === 18'h0f0f0)
            directed_errors++;

        // and the next read sees the new word
        write_enable = 1'b0;
        tick();
        if (read_first_out !== 18'h0f0f0 || write_first_out !== 18'h0f0f0)
            directed_errors++;
        $display("dp16kd_tb: directed collision steps, %0d errors", directed_errors);
    end

    // checks
    int unsigned compares = 0;
    int unsigned mismatches = 0;
    int unsigned collide_port_a = 0;
    int unsigned collide_port_b = 0;
    int unsigned changes [CASES];
    int unsigned case_mismatches [CASES];
    logic [71:0] previous [CASES];

    task automatic check(string side);
        for (int index = 0; index < CASES; index++) begin
            if (index == COLLIDE) begin
                if (expected[index][35:0] !== actual[index][35:0])
                    collide_port_a++;
                if (expected[index][71:36] !== actual[index][71:36])
                    collide_port_b++;
            end
            if (expected[index] !== actual[index]) begin
                case_mismatches[index]++;
                if (index != COLLIDE)
                    mismatches++;
                if (index != COLLIDE && mismatches <= 20)
                    $display("%0t MISMATCH %s (after port %s): expected %h, got %h", $time, NAMES[index], side,
                             expected[index], actual[index]);
            end
            if (expected[index] !== previous[index])
                changes[index]++;
            previous[index] = expected[index];
        end
        compares++;
    endtask

    time edge_a = 0;
    time rise_b = 1;
    int unsigned coincidences = 0;
    bit failed;

    always @(posedge clk_a or negedge clk_a) begin
        edge_a = $time;
        if (edge_a == rise_b)
            coincidences++;
    end

    // Port A fields change after both edges of clk_a, so a port that takes the wrong edge sees
    // other data.
    always @(posedge clk_a or negedge clk_a) begin
        #2500;
        check("A");
        stimulus_a <= {port_fields(), port_fields()};
    end

    always @(posedge clk_b) begin
        rise_b = $time;
        if (edge_a == rise_b)
            coincidences++;
        #1750;
        check("B");
        stimulus_b <= {64'd0, port_fields()};
    end

    initial begin
        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        for (int index = 0; index < CASES; index++) begin
            changes[index] = 0;
            case_mismatches[index] = 0;
            previous[index] = '0;
        end

        repeat (cycles) @(posedge clk_a);
        #3000;

        for (int index = 0; index < CASES; index++)
            $display("%-14s %8d result changes, %6d mismatches", NAMES[index], changes[index], case_mismatches[index]);
        $display("dp16kd_tb: %0d compares over %0d cycles, %0d mismatches outside collide, %0d coincident clock edges",
                 compares, cycles, mismatches, coincidences);
        failed = mismatches != 0 || compares <= cycles || directed_errors != 0;
        if (coincidences != 0) begin
            $display("dp16kd_tb: the two clocks rose together, so two-clock results are undefined");
            failed = 1'b1;
        end
        if (collide_port_a == 0 || collide_port_b == 0) begin
            $display("dp16kd_tb: a collide port read through colliding writes unharmed (%0d and %0d mismatches)",
                     collide_port_a, collide_port_b);
            failed = 1'b1;
        end
        for (int index = 0; index < CASES; index++)
            if (changes[index] < cycles / 20) begin
                $display("dp16kd_tb: %s changed its result only %0d times", NAMES[index], changes[index]);
                failed = 1'b1;
            end
        $display("dp16kd_tb: %s", failed ? "FAIL" : "PASS");
        $finish;
    end

endmodule
