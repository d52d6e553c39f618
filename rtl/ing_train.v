`default_nettype none

module ing_train #(
    parameter integer WAIT_CYCLES = 4096,
    parameter integer SETTLE_CYCLES = 16,
    parameter integer DWELL_CYCLES = 256,
    parameter integer CHECK_CYCLES = 256,
    parameter integer TIMEOUT_CYCLES = 150000,
    parameter integer MIN_EYE_TAPS = 8
) (
    input  wire        clk,
    input  wire        rst,

    input  wire [31:0] lane_bits,
    output reg  [7:0]  delay_loadn,
    output reg  [7:0]  delay_move,

    input  wire        restart,
    input  wire        marker_pending,
    output reg         start,
    output reg  [1:0]  state_code,
    output reg         link_up,
    output reg  [31:0] word,
    output reg         word_is_training,

    output reg  [55:0] record_taps,
    output reg  [63:0] record_eyes,
    output reg  [31:0] record_offsets,
    output reg  [7:0]  record_count
);

    localparam [31:0] TW0 = 32'h00000000;
    localparam [31:0] TW1 = 32'hFFFFFFFF;
    localparam [31:0] TW2 = 32'h33333333;
    localparam [31:0] TW3 = 32'h55555555;
    localparam [31:0] IDLE = 32'hB4B4B4B4;

    localparam [4:0] S_WAIT = 5'd0;
    localparam [4:0] S_SETTLE = 5'd1;
    localparam [4:0] S_DWELL = 5'd2;
    localparam [4:0] S_STEP = 5'd3;
    localparam [4:0] S_LOAD = 5'd4;
    localparam [4:0] S_CENTRE = 5'd5;
    localparam [4:0] S_FIND_SETTLE = 5'd6;
    localparam [4:0] S_FIND = 5'd7;
    localparam [4:0] S_ARRIVAL = 5'd8;
    localparam [4:0] S_RELATIVE = 5'd9;
    localparam [4:0] S_SCAN = 5'd10;
    localparam [4:0] S_DECIDE = 5'd11;
    localparam [4:0] S_SKEW = 5'd12;
    localparam [4:0] S_FLUSH = 5'd13;
    localparam [4:0] S_CHECK = 5'd14;
    localparam [4:0] S_READY = 5'd15;
    localparam [4:0] S_DONE = 5'd16;
    localparam [4:0] S_UP = 5'd17;

    // gray sequence towards the core: training 00, done 01, up 11, leaving up 10
    localparam [1:0] CODE_TRAIN = 2'b00;
    localparam [1:0] CODE_DONE = 2'b01;
    localparam [1:0] CODE_UP = 2'b11;
    localparam [1:0] CODE_LEAVE = 2'b10;

    localparam [12:0] WAIT_LENGTH = WAIT_CYCLES[12:0];
    localparam [12:0] SETTLE_LENGTH = SETTLE_CYCLES[12:0];
    localparam [12:0] DWELL_LENGTH = DWELL_CYCLES[12:0];
    localparam [12:0] CHECK_LENGTH = CHECK_CYCLES[12:0];
    localparam integer TIMEOUT_NEAR = TIMEOUT_CYCLES - 2;
    localparam [17:0] TIMEOUT_EDGE = TIMEOUT_NEAR[17:0];
    localparam [7:0] MIN_EYE = MIN_EYE_TAPS[7:0];

    integer lane;

    // bit history, index 0 is the newest bit
    reg [19:0] history [0:7];
    reg [7:0] same_as_period;
    reg [3:0] found [0:7];
    reg [3:0] extract [0:7];
    reg [19:0] shifted [0:7];

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : lane_path
            initial extract[g] = 4'd0;

            always @(posedge clk) begin
                history[g] <= {history[g][15:0], lane_bits[4 * g], lane_bits[4 * g + 1],
                               lane_bits[4 * g + 2], lane_bits[4 * g + 3]};

                // stable over one period, and the 0000 1111 run ending 0 to 3 bits back
                same_as_period[g] <= history[g][3:0] == history[g][19:16];
                found[g][0] <= history[g][3:0] == 4'hF && history[g][7:4] == 4'h0;
                found[g][1] <= history[g][4:1] == 4'hF && history[g][8:5] == 4'h0;
                found[g][2] <= history[g][5:2] == 4'hF && history[g][9:6] == 4'h0;
                found[g][3] <= history[g][6:3] == 4'hF && history[g][10:7] == 4'h0;

                // deskew and slip
                shifted[g] <= history[g] >> extract[g];
                word[4 * g +: 4] <= {shifted[g][0], shifted[g][1], shifted[g][2], shifted[g][3]};
            end
        end
    endgenerate

    // TW0 to TW3 give index 0 to 3
    reg [1:0] word_index;
    reg word_is_idle;
    always @(posedge clk) begin
        word_is_training <= word == TW0 || word == TW1 || word == TW2 || word == TW3;
        word_is_idle <= word == IDLE;
        word_index <= {word[1] ^ word[2], word[2]};
    end

    reg [1:0] previous_index;
    always @(posedge clk)
        previous_index <= word_index;
    wire sequence_good = word_is_training && word_index == previous_index + 2'd1;

    reg [4:0] state;
    reg [17:0] timer;
    reg timed_out;
    reg [12:0] remaining;
    reg last;
    reg [6:0] tap;
    // tap == 127, a clock old. tap moves only in the step state, which follows a settle and a
    // dwell, and every other clock of the centring, so the flag is current wherever it is read.
    reg tap_top;
    reg move_phase;
    reg [2:0] scan_lane;
    reg [1:0] cycle_phase;

    reg [7:0] dwell_stable;
    reg [7:0] dwell_seen;
    reg [7:0] run_length [0:7];
    reg [6:0] run_start [0:7];
    reg [7:0] best_length [0:7];
    reg [6:0] best_start [0:7];
    reg [6:0] target [0:7];

    reg [7:0] lane_found;
    reg [1:0] slip [0:7];
    reg [1:0] seen_phase [0:7];
    reg [3:0] arrival [0:7];
    reg [3:0] relative [0:7];
    reg signed [4:0] latest;
    reg signed [4:0] earliest;
    reg reset_seen;

    reg eyes_good;
    reg skew_good;
    reg signed [4:0] candidate;

    wire [7:0] eye_good;
    generate
        for (g = 0; g < 8; g = g + 1) begin : eye
            assign eye_good[g] = best_length[g] >= MIN_EYE;
        end
    endgenerate

    // Run against best run, a clock old. Both change only in the step state,
    // and every step follows at least a settle and a dwell, so the flag is
    // current whenever the step state reads it.
    reg [7:0] longer;
    generate
        for (g = 0; g < 8; g = g + 1) begin : run_compare
            always @(posedge clk)
                longer[g] <= run_length[g] >= best_length[g];
        end
    endgenerate

    wire fail = restart || (!link_up && timed_out);

    // phase lengths count down to a registered last flag
    task arm;
        input [12:0] cycles;
        begin
            remaining <= cycles - 13'd1;
            last <= cycles == 13'd1;
        end
    endtask

    task begin_training;
        begin
            state <= S_WAIT;
            link_up <= 1'b0;
            start <= 1'b1;
            arm(WAIT_LENGTH);
        end
    endtask

    always @(posedge clk) begin
        start <= 1'b0;
        delay_move <= 8'd0;
        delay_loadn <= 8'hFF;
        cycle_phase <= cycle_phase + 2'd1;
        timer <= timer + 18'd1;
        timed_out <= timer == TIMEOUT_EDGE;
        remaining <= remaining - 13'd1;
        last <= remaining == 13'd1;
        eyes_good <= &eye_good;
        tap_top <= tap == 7'd127;
        skew_good <= &lane_found && latest - earliest <= 5'sd7;

        case (state)
            S_WAIT: begin
                delay_loadn <= 8'h00;
                tap <= 7'd0;
                for (lane = 0; lane < 8; lane = lane + 1) begin
                    run_length[lane] <= 8'd0;
                    best_length[lane] <= 8'd0;
                    run_start[lane] <= 7'd0;
                    best_start[lane] <= 7'd0;
                end
                if (last) begin
                    state <= S_SETTLE;
                    arm(SETTLE_LENGTH);
                end
            end

            // Sweep, every tap settles and then dwells. All lanes sweep
            // together, because one lane at a time would take 8 x 128 x 273
            // clocks (1.9 ms) against the 1 ms retrain.
            S_SETTLE: begin
                dwell_stable <= 8'hFF;
                dwell_seen <= 8'h00;
                if (last) begin
                    state <= S_DWELL;
                    arm(DWELL_LENGTH);
                end
            end

            S_DWELL: begin
                dwell_stable <= dwell_stable & same_as_period;
                for (lane = 0; lane < 8; lane = lane + 1)
                    dwell_seen[lane] <= dwell_seen[lane] | (|found[lane]);
                if (last)
                    state <= S_STEP;
            end

            S_STEP: begin
                for (lane = 0; lane < 8; lane = lane + 1) begin
                    if (dwell_stable[lane] && dwell_seen[lane]) begin
                        run_length[lane] <= run_length[lane] + 8'd1;
                        if (run_length[lane] == 8'd0)
                            run_start[lane] <= tap;
                        if (longer[lane]) begin
                            best_length[lane] <= run_length[lane] + 8'd1;
                            best_start[lane] <= run_length[lane] == 8'd0 ? tap : run_start[lane];
                        end
                    end else begin
                        run_length[lane] <= 8'd0;
                    end
                end
                if (tap_top) begin
                    state <= S_LOAD;
                    arm(13'd4);
                end else begin
                    delay_move <= 8'hFF;
                    tap <= tap + 7'd1;
                    state <= S_SETTLE;
                    arm(SETTLE_LENGTH);
                end
            end

            // back to tap 0, then up to the middle of the longest run
            S_LOAD: begin
                delay_loadn <= 8'h00;
                for (lane = 0; lane < 8; lane = lane + 1)
                    target[lane] <= best_start[lane] + best_length[lane][7:1];
                tap <= 7'd0;
                move_phase <= 1'b0;
                if (last) begin
                    if (eyes_good)
                        state <= S_CENTRE;
                    else
                        begin_training;
                end
            end

            S_CENTRE: begin
                move_phase <= !move_phase;
                if (move_phase) begin
                    for (lane = 0; lane < 8; lane = lane + 1)
                        delay_move[lane] <= tap < target[lane];
                    tap <= tap + 7'd1;
                    if (tap_top) begin
                        state <= S_FIND_SETTLE;
                        arm(13'd16);
                    end
                end
                lane_found <= 8'h00;
            end

            // slip and word phase of every lane from the 0000 1111 run
            S_FIND_SETTLE: begin
                if (last) begin
                    state <= S_FIND;
                    arm(13'd8);
                end
            end

            S_FIND: begin
                for (lane = 0; lane < 8; lane = lane + 1) begin
                    if (!lane_found[lane] && |found[lane]) begin
                        lane_found[lane] <= 1'b1;
                        seen_phase[lane] <= cycle_phase;
                        slip[lane] <= found[lane][3] ? 2'd3 : found[lane][2] ? 2'd2 :
                                      found[lane][1] ? 2'd1 : 2'd0;
                    end
                end
                if (last)
                    state <= S_ARRIVAL;
            end

            S_ARRIVAL: begin
                for (lane = 0; lane < 8; lane = lane + 1)
                    arrival[lane] <= {seen_phase[lane], 2'b00} - {2'b00, slip[lane]};
                state <= S_RELATIVE;
            end

            S_RELATIVE: begin
                for (lane = 0; lane < 8; lane = lane + 1)
                    relative[lane] <= arrival[lane] - arrival[0];
                latest <= 5'sd0;
                earliest <= 5'sd0;
                candidate <= 5'sd0;
                scan_lane <= 3'd1;
                state <= S_SCAN;
                arm(13'd8);
            end

            // one lane a clock, lane 0 first with its relative offset of 0
            S_SCAN: begin
                candidate <= $signed({relative[scan_lane][3], relative[scan_lane]});
                if (candidate > latest)
                    latest <= candidate;
                if (candidate < earliest)
                    earliest <= candidate;
                scan_lane <= scan_lane + 3'd1;
                if (last) begin
                    state <= S_DECIDE;
                    arm(13'd2);
                end
            end

            S_DECIDE: begin
                if (last) begin
                    if (skew_good)
                        state <= S_SKEW;
                    else
                        begin_training;
                end
            end

            S_SKEW: begin
                for (lane = 0; lane < 8; lane = lane + 1)
                    extract[lane] <= {2'b00, 2'd0 - arrival[0][1:0] - latest[1:0]} + latest[3:0]
                                     - relative[lane];
                state <= S_FLUSH;
                arm(13'd8);
            end

            S_FLUSH: begin
                if (last) begin
                    state <= S_CHECK;
                    arm(CHECK_LENGTH);
                end
            end

            // 64 periods on all lanes at once
            S_CHECK: begin
                if (sequence_good) begin
                    if (last)
                        state <= S_READY;
                end else begin
                    begin_training;
                end
            end

            S_READY: begin
                if (!marker_pending)
                    state <= S_DONE;
            end

            S_DONE: begin
                if (word_is_idle) begin
                    state <= S_UP;
                    link_up <= 1'b1;
                end
                else if (!word_is_training)
                    begin_training;
            end

            S_UP: begin
                timer <= 18'd0;
            end

            default: state <= S_WAIT;
        endcase

        if (fail)
            begin_training;

        // one start for a cold training after reset
        if (reset_seen && !rst)
            start <= 1'b1;
        reset_seen <= rst;

        // The time-out restarts on the registered start, a clock after the state that began training,
        // so that no state decode reaches the 18 timer flops.
        if (start || rst) begin
            timer <= 18'd0;
            timed_out <= 1'b0;
        end

        if (rst) begin
            begin_training;
            cycle_phase <= 2'd0;
            start <= 1'b0;
        end
    end

    // Training record. It is rewritten with the same result on every clock of
    // ready and done while the link is down, so that a reset that lands on the
    // write enable can only load the value already held. It is never reset.
    reg settled;
    reg link_up_last;
    reg [7:0] trainings;
    initial begin
        record_taps = 56'd0;
        record_eyes = 64'd0;
        record_offsets = 32'd0;
        record_count = 8'd0;
        trainings = 8'd0;
    end

    always @(posedge clk) begin
        settled <= state == S_READY || state == S_DONE;
        link_up_last <= link_up;

        if (settled && !link_up)
            record_count <= trainings + 8'd1;

        if (link_up && !link_up_last)
            trainings <= record_count;
    end

    generate
        for (g = 0; g < 8; g = g + 1) begin : record_lane
            always @(posedge clk)
                if (settled && !link_up) begin
                    record_taps[7 * g +: 7] <= target[g];
                    record_eyes[8 * g +: 8] <= best_length[g];
                    record_offsets[4 * g +: 4] <= relative[g];
                end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst)
            state_code <= CODE_TRAIN;
        else if (link_up && !fail)
            state_code <= CODE_UP;
        else if (state_code == CODE_UP)
            state_code <= CODE_LEAVE;
        else if (state == S_DONE && !fail)
            state_code <= CODE_DONE;
        else
            state_code <= CODE_TRAIN;
    end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && (state == S_STEP || (state == S_CENTRE && move_phase)) && tap_top !== (tap == 7'd127))
            $error("ing_train: tap_top %b with tap %0d", tap_top, tap);
`endif

endmodule

`default_nettype wire
