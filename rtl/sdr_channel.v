`default_nettype none

module sdr_channel #(
    parameter INIT_CYCLES    = 25100,
    parameter REFRESH_CYCLES = 900,
    parameter READ_LATENCY   = 5,
    parameter GROUP          = 4,
    parameter FIFO_LOG2      = 9
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 capture_clk,
    input  wire                 core_in_reset,

    input  wire                 write_valid,
    output wire                 write_ready,
    input  wire [67:0]          write_entry,
    input  wire [FIFO_LOG2:0]   write_level,

    input  wire                 command_valid,
    output wire                 command_ready,
    input  wire [1:0]           command_tag,
    input  wire [1:0]           command_slot,
    input  wire [18:0]          command_bursts,

    output reg                  read_valid,
    output reg  [65:0]          read_data,
    input  wire [FIFO_LOG2:0]   read_level,

    output reg                  marker_done,

    output wire                 sdram_clk,
    output wire                 sdram_cs_n,
    output wire                 sdram_ras_n,
    output wire                 sdram_cas_n,
    output wire                 sdram_we_n,
    output wire [1:0]           sdram_ba,
    output wire [12:0]          sdram_a,
    output wire [31:0]          sdram_dq_out,
    output wire                 sdram_dq_oe,
    input  wire [31:0]          sdram_dq_in
);

    // timings in clocks at 125 MHz, each the figure minus one
    localparam T_RCD = 2;
    localparam T_RP  = 2;
    localparam T_RAS = 5;
    localparam T_RC  = 7;
    localparam T_RFC = 7;
    localparam T_MRD = 1;
    localparam T_RRD = 1;
    localparam READ_TO_READ   = 7;
    localparam READ_TO_WRITE  = 11;
    localparam WRITE_TO_WRITE = 7;
    localparam WRITE_TO_READ  = 7;
    localparam READ_TO_PRE    = 7;
    localparam WRITE_TO_PRE   = 8;
    // burst length 8 (A2-A0 = 011), sequential, CAS latency 3
    localparam [12:0] MODE = 13'h033;

    localparam [3:0] CMD_DESELECT  = 4'b1111;
    localparam [3:0] CMD_ACTIVE    = 4'b0011;
    localparam [3:0] CMD_READ      = 4'b0101;
    localparam [3:0] CMD_WRITE     = 4'b0100;
    localparam [3:0] CMD_PRECHARGE = 4'b0010;
    localparam [3:0] CMD_REFRESH   = 4'b0001;
    localparam [3:0] CMD_MODE      = 4'b0000;

    localparam [2:0] INIT_WAIT      = 3'd0;
    localparam [2:0] INIT_PRECHARGE = 3'd1;
    localparam [2:0] INIT_REFRESH   = 3'd2;
    localparam [2:0] INIT_MODE      = 3'd3;
    localparam [2:0] RUN            = 3'd4;

    localparam FIFO_DEPTH = 1 << FIFO_LOG2;
    localparam integer GROUP_RELOAD = GROUP - 1;

    // forwarded clock, inverted so that the device samples mid-cycle
    ODDRX1F clock_out (
        .D0   (1'b0),
        .D1   (1'b1),
        .SCLK (clk),
        .RST  (1'b0),
        .Q    (sdram_clk)
    );

    // pin registers
    (* syn_useioff *) reg [3:0]  command_q;
    (* syn_useioff *) reg [1:0]  bank_q;
    (* syn_useioff *) reg [12:0] address_q;
    reg [31:0] dq_out_q;
    reg        dq_oe_q;
    initial begin
        command_q = CMD_DESELECT;
        bank_q    = 2'b00;
        address_q = 13'h0000;
        dq_out_q  = 32'h00000000;
        dq_oe_q   = 1'b0;
    end

    assign {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = command_q;
    assign sdram_ba     = bank_q;
    assign sdram_a      = address_q;
    assign sdram_dq_out = dq_out_q;
    assign sdram_dq_oe  = dq_oe_q;

    // read capture, then into clk
    (* syn_useioff *) reg [31:0] dq_capture;
    reg [31:0] dq_in_q;

    always @(posedge capture_clk)
        dq_capture <= sdram_dq_in;

    always @(posedge clk)
        dq_in_q <= dq_capture;

    // power-up state survives a reset, so a reset skips the 200 us wait
    reg powered_up;
    initial powered_up = 1'b0;

    reg [2:0]  state;
    reg [14:0] init_count;
    reg [3:0]  refreshes_left;
    reg [3:0]  global_wait;
    reg [9:0]  refresh_count;
    reg        refresh_pending;

    // bank state and timers
    reg [3:0]  bank_open;
    reg [12:0] open_row [0:3];
    reg [3:0]  act_wait [0:3];
    reg [3:0]  pre_wait [0:3];
    reg [3:0]  rw_wait  [0:3];
    reg [3:0]  read_wait;
    reg [3:0]  write_wait;
    reg [1:0]  rrd_wait;

    // streams
    reg [18:0] write_burst;
    reg        write_burst_step;
    reg [18:0] read_burst;
    reg [18:0] read_left;
    reg        read_pending;
    reg        read_picked;
    reg [1:0]  read_slot;
    reg [1:0]  read_tag;
    reg [4:0]  inflight;

    reg        current_valid;
    reg        current_unverified;
    reg [1:0]  write_slot;
    reg        current_write;
    reg [1:0]  current_bank;
    reg [12:0] current_row;
    reg [8:0]  current_column;
    reg        last_write;
    reg [1:0]  group_left;

    reg [2:0]  write_beat;
    reg        write_busy;
    reg        write_tail;
    reg        write_broken;
    initial begin
        write_busy   = 1'b0;
        write_tail   = 1'b0;
        write_broken = 1'b0;
    end
    reg        marker_pending;
    reg [3:0]  marker_wait;

    reg [READ_LATENCY+7:0] read_pipe;
    reg        read_beat;
    reg        read_half;
    reg [31:0] read_low;

    // A core reset cancels the streams of the core side. It is held for 16
    // clocks after the synchronized reset falls, so that it overlaps the clear
    // of the crossings that the same reset starts and no entry that was queued
    // before the reset is picked after it.
    reg       flushing;
    reg [3:0] flush_count;
    initial begin
        flushing    = 1'b0;
        flush_count = 4'd0;
    end

    always @(posedge clk) begin
        if (core_in_reset)
            flush_count <= 4'd15;
        else if (flush_count != 0)
            flush_count <= flush_count - 1'b1;
        flushing <= core_in_reset || flush_count != 0;
    end

    reg issued;
    reg exec_precharge_all;
    reg exec_refresh;
    reg exec_activate;
    reg exec_precharge;
    reg exec_read;
    reg exec_write;
    wire exec_any = exec_precharge_all || exec_refresh || exec_activate || exec_precharge || exec_read || exec_write;

    // FIFO levels are registered and compared a cycle later, two cycles old
    // in all, so the write level is corrected for a pop in those cycles (pops
    // are two cycles apart) and the read room allows for a burst issued and
    // two entries written meanwhile
    reg [FIFO_LOG2:0] write_level_q;
    reg [FIFO_LOG2:0] read_level_q;
    reg write_pop_q;
    reg write_enough;
    reg write_plenty;
    reg read_room;
    reg hit;
    reg current_settled;

    // availability is registered, and is a cycle stale only while a burst is
    // picked or on the pins, when no pick is made anyway
    wire write_engaged = write_busy || exec_write || (current_valid && current_write);
    reg  marker_pop;
    reg  write_available;
    reg  read_available;

    // keep a group of writes together while the burst on the pins ends
    wire write_coming = (write_busy || exec_write) && write_plenty;
    wire hold_for_write = last_write && group_left != 0 && write_coming;

    // a burst whose entries vanished in a reset of the core side pops no
    // further, so the next burst starts on an entry boundary
    wire write_pop = write_busy && write_beat[0] && !write_broken;

    assign write_ready = write_pop || marker_pop;

    // A read's data is tagged as it arrives, so the next read is taken only
    // once the last one has no burst picked or in flight. The flag is a clock
    // old, which is safe because no read burst starts without a command.
    reg read_drained;
    initial read_drained = 1'b0;

    assign command_ready = state == RUN && !read_pending && read_drained && !flushing && !rst;

    wire stay = group_left != 0 && (last_write ? write_available : read_available);
    wire choose_write = stay ? last_write : (last_write ? !read_available : write_available);

    wire [18:0] next_write_burst = write_entry[66] ? 19'd0 : write_burst;

    wire [1:0]  bank  = current_bank;

    // a command is decided in one cycle and issued in the next, and each
    // registered timer check is true when its timer will be zero by the
    // issue, but the checks miss the reloads of the command being issued,
    // so no decision is taken until two cycles after it
    reg global_ok;
    reg precharge_all_ok;
    reg all_closed_ok;
    reg act_ok;
    reg pre_ok;
    reg rw_ok;

    integer b;

    always @(posedge clk) begin
        // idle cycles deselect, so that CS_N has a register that packs into
        // IOLOGIC; a constant pin register does not pack
        command_q   <= CMD_DESELECT;
        marker_done <= 1'b0;

        write_available <= write_valid && !write_entry[67] && write_enough && !write_engaged
                           && !marker_pending && !marker_pop;
        marker_pop      <= write_valid && write_entry[67] && !write_engaged && !marker_pending && !marker_pop;
        read_available  <= read_pending && read_room && !(current_valid && !current_write);
        write_level_q   <= write_level;
        read_level_q    <= read_level;
        write_pop_q     <= write_pop;
        write_enough    <= write_level_q >= ((write_pop || write_pop_q) ? 5 : 4);
        write_plenty    <= write_level_q >= ((write_pop || write_pop_q) ? 9 : 8);
        read_room       <= read_level_q + {{(FIFO_LOG2 - 4){1'b0}}, inflight} <= FIFO_DEPTH - 16;
        hit             <= bank_open[current_bank] && open_row[current_bank] == current_row;
        current_settled <= current_valid;
        read_drained    <= !read_pending && !read_picked && !(current_valid && !current_write) && !exec_read
                           && read_pipe == {(READ_LATENCY + 8){1'b0}} && inflight == 5'd0;

        // check a guessed write burst once its first entry is at the head. The
        // count moves a clock later from a flop, to keep the FIFO's valid off
        // the counter's enable, and no pick reads it before then.
        write_burst_step <= 1'b0;
        if (current_valid && current_write && current_unverified && !write_busy && !exec_write) begin
            current_unverified <= 1'b0;
            if (write_valid && !write_entry[67] && !write_entry[66] && write_entry[65:64] == current_bank)
                write_burst_step <= 1'b1;
            else begin
                current_valid   <= 1'b0;
                current_settled <= 1'b0;
            end
        end
        if (write_burst_step)
            write_burst <= write_burst + 1'b1;

        global_ok        <= global_wait <= 2;
        precharge_all_ok <= (!bank_open[0] || pre_wait[0] <= 2) && (!bank_open[1] || pre_wait[1] <= 2)
                            && (!bank_open[2] || pre_wait[2] <= 2) && (!bank_open[3] || pre_wait[3] <= 2);
        all_closed_ok    <= act_wait[0] <= 2 && act_wait[1] <= 2 && act_wait[2] <= 2 && act_wait[3] <= 2;
        act_ok           <= act_wait[current_bank] <= 2 && rrd_wait <= 2;
        pre_ok           <= pre_wait[current_bank] <= 2;
        rw_ok            <= rw_wait[current_bank] <= 2 && (current_write ? write_wait <= 2 : read_wait <= 2);

        // timers
        if (global_wait != 0) global_wait <= global_wait - 1'b1;
        if (read_wait != 0)   read_wait   <= read_wait - 1'b1;
        if (write_wait != 0)  write_wait  <= write_wait - 1'b1;
        if (rrd_wait != 0)    rrd_wait    <= rrd_wait - 1'b1;
        for (b = 0; b < 4; b = b + 1) begin
            if (act_wait[b] != 0) act_wait[b] <= act_wait[b] - 1'b1;
            if (pre_wait[b] != 0) pre_wait[b] <= pre_wait[b] - 1'b1;
            if (rw_wait[b] != 0)  rw_wait[b]  <= rw_wait[b] - 1'b1;
        end

        if (refresh_count != 0)
            refresh_count <= refresh_count - 1'b1;
        else if (state == RUN) begin
            refresh_count   <= REFRESH_CYCLES - 1;
            refresh_pending <= 1'b1;
        end

        // write data beats
        write_tail <= 1'b0;
        if (write_busy) begin
            write_beat <= write_beat + 1'b1;
            dq_out_q   <= write_beat[0] ? write_entry[63:32] : write_entry[31:0];
            if (write_pop && !write_valid)
                write_broken <= 1'b1;
            if (write_beat == 3'd7) begin
                write_busy   <= 1'b0;
                write_tail   <= 1'b1;
                write_broken <= 1'b0;
            end
        end
        if (write_tail)
            dq_oe_q <= 1'b0;

        // end-of-batch marker
        if (marker_pop) begin
            marker_pending <= 1'b1;
            marker_wait    <= 4'd11;
        end else if (marker_pending) begin
            if (marker_wait != 0)
                marker_wait <= marker_wait - 1'b1;
            else begin
                marker_pending <= 1'b0;
                marker_done    <= 1'b1;
            end
        end

        // read data into 64-bit entries, low word first. read_beat is the OR of the pipe's
        // beat window taken a clock early, so that the 98 capture enables leave a flop
        // rather than an OR tree.
        read_pipe  <= {read_pipe[READ_LATENCY+6:0], 1'b0};
        read_beat  <= |read_pipe[READ_LATENCY+6:READ_LATENCY-1];
        read_valid <= 1'b0;
        if (read_beat) begin
            read_half <= !read_half;
            if (read_half) begin
                read_data  <= {read_tag, dq_in_q, read_low};
                read_valid <= 1'b1;
            end else
                read_low <= dq_in_q;
        end
        if (read_valid)
            inflight <= inflight - 1'b1;

        // a picked read burst is counted in the next cycle, before the
        // next pick can be made
        read_picked <= 1'b0;
        if (read_picked) begin
            read_burst   <= read_burst + 1'b1;
            read_left    <= read_left - 1'b1;
            read_pending <= read_left != 19'd1;
        end

        // read commands, taken only while no read burst can be picked
        if (!read_pending && command_valid && command_ready) begin
            read_slot    <= command_slot;
            read_tag     <= command_tag;
            read_left    <= command_bursts;
            read_pending <= command_bursts != 19'd0;
            read_burst <= 19'd0;
        end

        case (state)
            INIT_WAIT:
                if ((powered_up && init_count[4]) || init_count == INIT_CYCLES) begin
                    powered_up <= 1'b1;
                    state      <= INIT_PRECHARGE;
                end else
                    init_count <= init_count + 1'b1;

            INIT_PRECHARGE: begin
                command_q      <= CMD_PRECHARGE;
                address_q      <= 13'h0400;
                global_wait    <= T_RP;
                refreshes_left <= 4'd8;
                state          <= INIT_REFRESH;
            end

            INIT_REFRESH:
                if (global_wait == 0) begin
                    if (refreshes_left == 0)
                        state <= INIT_MODE;
                    else begin
                        command_q      <= CMD_REFRESH;
                        global_wait    <= T_RFC;
                        refreshes_left <= refreshes_left - 1'b1;
                    end
                end

            INIT_MODE:
                if (global_wait == 0) begin
                    command_q     <= CMD_MODE;
                    bank_q        <= 2'b00;
                    address_q     <= MODE;
                    global_wait   <= T_MRD;
                    refresh_count <= REFRESH_CYCLES - 1;
                    state         <= RUN;
                end

            default: begin
                // the next write burst of a group is guessed to follow in the
                // same batch while the last one is still on the pins, and is
                // checked when its first entry reaches the head
                if (!current_valid && !refresh_pending && hold_for_write) begin
                    current_valid      <= 1'b1;
                    current_write      <= 1'b1;
                    current_unverified <= 1'b1;
                    current_bank       <= write_slot;
                    current_row        <= write_burst[18:6];
                    current_column     <= {write_burst[5:0], 3'b000};
                    group_left         <= group_left - 1'b1;
                end

                // pick the next burst
                if (!current_valid && !refresh_pending && !hold_for_write && (write_available || read_available)) begin
                    current_valid <= 1'b1;
                    current_write <= choose_write;
                    if (choose_write != last_write)
                        group_left <= GROUP_RELOAD[1:0];
                    else if (group_left != 0)
                        group_left <= group_left - 1'b1;
                    last_write <= choose_write;
                    if (choose_write) begin
                        current_bank   <= write_entry[65:64];
                        write_slot     <= write_entry[65:64];
                        current_row    <= next_write_burst[18:6];
                        current_column <= {next_write_burst[5:0], 3'b000};
                        write_burst    <= next_write_burst + 1'b1;
                    end else begin
                        current_bank   <= read_slot;
                        current_row    <= read_burst[18:6];
                        current_column <= {read_burst[5:0], 3'b000};
                        read_picked    <= 1'b1;
                    end
                end

                // decide, then issue in the next cycle
                exec_precharge_all <= 1'b0;
                exec_refresh       <= 1'b0;
                exec_activate      <= 1'b0;
                exec_precharge     <= 1'b0;
                exec_read          <= 1'b0;
                exec_write         <= 1'b0;
                if (!global_ok || issued || exec_any) begin
                end else if (refresh_pending) begin
                    if (bank_open != 0)
                        exec_precharge_all <= precharge_all_ok;
                    else
                        exec_refresh <= all_closed_ok;
                end else if (current_valid && current_settled && !current_unverified) begin
                    if (hit) begin
                        if (rw_ok) begin
                            current_valid   <= 1'b0;
                            current_settled <= 1'b0;
                            exec_write      <= current_write;
                            exec_read       <= !current_write;
                        end
                    end else if (bank_open[bank])
                        exec_precharge <= pre_ok;
                    else
                        exec_activate <= act_ok;
                end

            end
        endcase

        // issue
        if (exec_precharge_all) begin
            command_q <= CMD_PRECHARGE;
            address_q <= 13'h0400;
            bank_open <= 4'b0000;
            for (b = 0; b < 4; b = b + 1)
                act_wait[b] <= T_RP;
        end
        if (exec_refresh) begin
            command_q       <= CMD_REFRESH;
            global_wait     <= T_RFC;
            refresh_pending <= 1'b0;
        end
        if (exec_write) begin
            command_q      <= CMD_WRITE;
            bank_q         <= bank;
            address_q      <= {4'b0000, current_column};
            dq_out_q       <= write_entry[31:0];
            dq_oe_q        <= 1'b1;
            write_busy     <= 1'b1;
            write_beat     <= 3'd1;
            write_wait     <= WRITE_TO_WRITE;
            read_wait      <= WRITE_TO_READ;
            pre_wait[bank] <= WRITE_TO_PRE;
        end
        if (exec_read) begin
            command_q    <= CMD_READ;
            bank_q       <= bank;
            address_q    <= {4'b0000, current_column};
            read_pipe[0] <= 1'b1;
            inflight     <= inflight + 5'd4 - {4'd0, read_valid};
            read_wait    <= READ_TO_READ;
            write_wait   <= READ_TO_WRITE;
            pre_wait[bank] <= READ_TO_PRE;
        end
        if (exec_precharge) begin
            command_q       <= CMD_PRECHARGE;
            bank_q          <= bank;
            address_q       <= 13'h0000;
            bank_open[bank] <= 1'b0;
            act_wait[bank]  <= T_RP;
        end
        if (exec_activate) begin
            command_q       <= CMD_ACTIVE;
            bank_q          <= bank;
            address_q       <= current_row;
            bank_open[bank] <= 1'b1;
            open_row[bank]  <= current_row;
            act_wait[bank]  <= T_RC;
            pre_wait[bank]  <= T_RAS;
            rw_wait[bank]   <= T_RCD;
            rrd_wait        <= T_RRD;
        end
        issued <= exec_any;

        // core reset: drop the read and any burst not yet issued, and stop
        // popping for a write burst on the pins, whose data runs out into the
        // slot of the failed batch. Timers, open rows and refresh go on.
        if (flushing) begin
            marker_pending  <= 1'b0;
            marker_pop      <= 1'b0;
            marker_done     <= 1'b0;
            write_available <= 1'b0;
            read_available  <= 1'b0;
            current_valid   <= 1'b0;
            current_settled <= 1'b0;
            current_unverified <= 1'b0;
            exec_read       <= 1'b0;
            exec_write      <= 1'b0;
            group_left      <= 2'd0;
            read_left       <= 19'd0;
            read_pending    <= 1'b0;
            read_picked     <= 1'b0;
            inflight        <= 5'd0;
            read_pipe       <= {(READ_LATENCY + 8){1'b0}};
            read_beat       <= 1'b0;
            read_half       <= 1'b0;
            read_valid      <= 1'b0;
            if (write_busy && write_beat != 3'd7)
                write_broken <= 1'b1;
        end

        // a write burst on the pins runs to its end through a reset, and the
        // precharge of the new initialization waits 16 clocks, so that the
        // device never sees a cut burst or a precharge inside tWR
        if (rst) begin
            state           <= INIT_WAIT;
            init_count      <= 15'd0;
            command_q       <= CMD_DESELECT;
            marker_pending  <= 1'b0;
            marker_pop      <= 1'b0;
            marker_done     <= 1'b0;
            refresh_pending <= 1'b0;
            refresh_count   <= REFRESH_CYCLES - 1;
            global_wait     <= 4'd0;
            bank_open       <= 4'b0000;
            current_valid   <= 1'b0;
            current_settled <= 1'b0;
            current_unverified <= 1'b0;
            exec_precharge_all <= 1'b0;
            exec_refresh    <= 1'b0;
            exec_activate   <= 1'b0;
            exec_precharge  <= 1'b0;
            exec_read       <= 1'b0;
            exec_write      <= 1'b0;
            issued          <= 1'b0;
            last_write      <= 1'b0;
            group_left      <= 2'd0;
            read_left       <= 19'd0;
            read_pending    <= 1'b0;
            read_picked     <= 1'b0;
            write_burst     <= 19'd0;
            write_burst_step <= 1'b0;
            inflight        <= 5'd0;
            read_pipe       <= {(READ_LATENCY + 8){1'b0}};
            read_beat       <= 1'b0;
            read_half       <= 1'b0;
            read_valid      <= 1'b0;
            read_wait       <= 4'd0;
            write_wait      <= 4'd0;
            rrd_wait        <= 2'd0;
            for (b = 0; b < 4; b = b + 1) begin
                act_wait[b] <= 4'd0;
                pre_wait[b] <= 4'd0;
                rw_wait[b]  <= 4'd0;
            end
        end
    end

endmodule

`default_nettype wire
