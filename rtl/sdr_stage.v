`default_nettype none

module sdr_stage #(
    parameter INIT_CYCLES    = 25100,
    parameter REFRESH_CYCLES = 900,
    parameter READ_LATENCY   = 5
) (
    input  wire                 core_clk,
    input  wire                 core_rst,
    input  wire                 sdram_clk,
    input  wire                 sdram_rst,
    input  wire                 sdram_rst_set,
    input  wire                 sdram_rst_early,
    input  wire                 sdram_capture_clk,

    input  wire                 write_valid,
    output wire                 write_ready,
    input  wire [63:0]          write_data,
    input  wire [1:0]           write_slot,
    input  wire                 write_first,
    input  wire                 write_last,
    output wire                 write_idle,

    input  wire                 read_start,
    input  wire [1:0]           read_slot,
    input  wire [25:0]          read_length,
    output wire                 read_valid,
    input  wire                 read_ready,
    output wire [63:0]          read_data,
    output wire                 read_last,

    output wire                 sdram0_clk,
    output wire                 sdram0_cs_n,
    output wire                 sdram0_ras_n,
    output wire                 sdram0_cas_n,
    output wire                 sdram0_we_n,
    output wire [1:0]           sdram0_ba,
    output wire [12:0]          sdram0_a,
    output wire [31:0]          sdram0_dq_out,
    output wire                 sdram0_dq_oe,
    input  wire [31:0]          sdram0_dq_in,

    output wire                 sdram1_clk,
    output wire                 sdram1_cs_n,
    output wire                 sdram1_ras_n,
    output wire                 sdram1_cas_n,
    output wire                 sdram1_we_n,
    output wire [1:0]           sdram1_ba,
    output wire [12:0]          sdram1_a,
    output wire [31:0]          sdram1_dq_out,
    output wire                 sdram1_dq_oe,
    input  wire [31:0]          sdram1_dq_in,

    output wire                 sdram2_clk,
    output wire                 sdram2_cs_n,
    output wire                 sdram2_ras_n,
    output wire                 sdram2_cas_n,
    output wire                 sdram2_we_n,
    output wire [1:0]           sdram2_ba,
    output wire [12:0]          sdram2_a,
    output wire [31:0]          sdram2_dq_out,
    output wire                 sdram2_dq_oe,
    input  wire [31:0]          sdram2_dq_in,

    output wire                 sdram3_clk,
    output wire                 sdram3_cs_n,
    output wire                 sdram3_ras_n,
    output wire                 sdram3_cas_n,
    output wire                 sdram3_we_n,
    output wire [1:0]           sdram3_ba,
    output wire [12:0]          sdram3_a,
    output wire [31:0]          sdram3_dq_out,
    output wire                 sdram3_dq_oe,
    input  wire [31:0]          sdram3_dq_in
);

    wire [3:0]   pin_clk;
    wire [3:0]   pin_cs_n;
    wire [3:0]   pin_ras_n;
    wire [3:0]   pin_cas_n;
    wire [3:0]   pin_we_n;
    wire [7:0]   pin_ba;
    wire [51:0]  pin_a;
    wire [127:0] pin_dq_out;
    wire [3:0]   pin_dq_oe;
    wire [127:0] pin_dq_in;

    assign sdram0_clk    = pin_clk[0];
    assign sdram0_cs_n   = pin_cs_n[0];
    assign sdram0_ras_n  = pin_ras_n[0];
    assign sdram0_cas_n  = pin_cas_n[0];
    assign sdram0_we_n   = pin_we_n[0];
    assign sdram0_ba     = pin_ba[1:0];
    assign sdram0_a      = pin_a[12:0];
    assign sdram0_dq_out = pin_dq_out[31:0];
    assign sdram0_dq_oe  = pin_dq_oe[0];
    assign sdram1_clk    = pin_clk[1];
    assign sdram1_cs_n   = pin_cs_n[1];
    assign sdram1_ras_n  = pin_ras_n[1];
    assign sdram1_cas_n  = pin_cas_n[1];
    assign sdram1_we_n   = pin_we_n[1];
    assign sdram1_ba     = pin_ba[3:2];
    assign sdram1_a      = pin_a[25:13];
    assign sdram1_dq_out = pin_dq_out[63:32];
    assign sdram1_dq_oe  = pin_dq_oe[1];
    assign sdram2_clk    = pin_clk[2];
    assign sdram2_cs_n   = pin_cs_n[2];
    assign sdram2_ras_n  = pin_ras_n[2];
    assign sdram2_cas_n  = pin_cas_n[2];
    assign sdram2_we_n   = pin_we_n[2];
    assign sdram2_ba     = pin_ba[5:4];
    assign sdram2_a      = pin_a[38:26];
    assign sdram2_dq_out = pin_dq_out[95:64];
    assign sdram2_dq_oe  = pin_dq_oe[2];
    assign sdram3_clk    = pin_clk[3];
    assign sdram3_cs_n   = pin_cs_n[3];
    assign sdram3_ras_n  = pin_ras_n[3];
    assign sdram3_cas_n  = pin_cas_n[3];
    assign sdram3_we_n   = pin_we_n[3];
    assign sdram3_ba     = pin_ba[7:6];
    assign sdram3_a      = pin_a[51:39];
    assign sdram3_dq_out = pin_dq_out[127:96];
    assign sdram3_dq_oe  = pin_dq_oe[3];
    assign pin_dq_in = {sdram3_dq_in, sdram2_dq_in, sdram1_dq_in, sdram0_dq_in};

    // channel crossings
    wire [3:0]   stage_ready;
    wire [3:0]   stage_valid;
    wire [67:0]  stage_entry;
    wire [3:0]   sent_valid;
    wire [3:0]   sent_ready;
    wire [271:0] sent_entry;
    wire [3:0]   command_ready;
    wire [3:0]   command_valid;
    wire [91:0]  command_data;
    wire [3:0]   fetch_valid;
    wire [3:0]   fetch_ready;
    wire [263:0] fetch_data;
    wire [3:0]   marker_done;
    wire         sdram_in_reset;

    cdc_sync #(.WIDTH(1)) sdram_reset_sync (
        .clk (core_clk),
        .rst (1'b0),
        .d   (sdram_rst),
        .q   (sdram_in_reset)
    );

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : channel
            wire        write_valid_s;
            wire        write_ready_s;
            wire [67:0] write_entry_s;
            wire [9:0]  write_level_s;
            wire        command_valid_s;
            wire        command_ready_s;
            wire [22:0] command_s;
            wire        read_valid_s;
            wire [65:0] read_data_s;
            wire [9:0]  read_level_s;
            wire        marker_done_s;
            wire        core_in_reset_s;
            wire        channel_rst;
            wire        controller_rst;
            wire        fifo_rst;

            // A copy loaded from the domain synchronizer shares both of its inputs with the
            // other channels' copies, so the placer keeps it beside the synchronizer in the
            // middle of the die. The controller and the SDRAM sides of the FIFOs therefore take
            // copies set and loaded by the channel's copy alone, which the placer puts beside
            // their loads. They leave reset a clock after the channel's copy.
            clk_reset_copy channel_reset (
                .clk   (sdram_clk),
                .set   (sdram_rst_set),
                .early (sdram_rst_early),
                .rst   (channel_rst)
            );

            clk_reset_copy controller_reset (
                .clk   (sdram_clk),
                .set   (channel_rst),
                .early (channel_rst),
                .rst   (controller_rst)
            );

            clk_reset_copy fifo_reset (
                .clk   (sdram_clk),
                .set   (channel_rst),
                .early (channel_rst),
                .rst   (fifo_rst)
            );

            wire        fifo_fetch_valid;
            wire        fifo_fetch_ready;
            wire [65:0] fifo_fetch_data;

            cdc_sync #(.WIDTH(1)) core_reset_sync (
                .clk (sdram_clk),
                .rst (1'b0),
                .d   (core_rst),
                .q   (core_in_reset_s)
            );

            // second write skid, beside the FIFO
            wire        push_valid;
            wire        push_ready;
            wire [67:0] push_entry;

            sdr_skid #(.WIDTH(68)) push_skid (
                .clk       (core_clk),
                .rst       (core_rst),
                .clear     (sdram_in_reset),
                .in_valid  (sent_valid[n]),
                .in_ready  (sent_ready[n]),
                .in_data   (sent_entry[68*n+67:68*n]),
                .out_valid (push_valid),
                .out_ready (push_ready),
                .out_data  (push_entry)
            );

            // 32 entries in distributed RAM hold what the port delivers during the longest
            // time without a write burst, a read group with a refresh and two row changes
            wire [5:0] write_fill_s;

            cdc_fifo #(.WIDTH(68), .DEPTH_LOG2(5), .RAM_STYLE("distributed")) write_fifo (
                .write_clk   (core_clk),
                .write_rst   (core_rst),
                .write_valid (push_valid),
                .write_ready (push_ready),
                .write_data  (push_entry),
                .write_level (),
                .read_clk    (sdram_clk),
                .read_rst    (fifo_rst),
                .read_valid  (write_valid_s),
                .read_ready  (write_ready_s),
                .read_data   (write_entry_s),
                .read_level  (write_fill_s)
            );

            assign write_level_s = {4'd0, write_fill_s};

            cdc_fifo #(.WIDTH(23), .DEPTH_LOG2(2)) command_fifo (
                .write_clk   (core_clk),
                .write_rst   (core_rst),
                .write_valid (command_valid[n]),
                .write_ready (command_ready[n]),
                .write_data  (command_data[23*n+22:23*n]),
                .write_level (),
                .read_clk    (sdram_clk),
                .read_rst    (fifo_rst),
                .read_valid  (command_valid_s),
                .read_ready  (command_ready_s),
                .read_data   (command_s),
                .read_level  ()
            );

            cdc_fifo #(.WIDTH(66), .DEPTH_LOG2(9)) read_fifo (
                .write_clk   (sdram_clk),
                .write_rst   (fifo_rst),
                .write_valid (read_valid_s),
                .write_ready (),
                .write_data  (read_data_s),
                .write_level (read_level_s),
                .read_clk    (core_clk),
                .read_rst    (core_rst),
                .read_valid  (fifo_fetch_valid),
                .read_ready  (fifo_fetch_ready),
                .read_data   (fifo_fetch_data),
                .read_level  ()
            );

            // The read FIFOs sit beside their pins and the reader in the middle. A skid beside
            // each FIFO hands its words to the reader's own queue, so the long route runs from
            // flop to flop both ways. The skid empties with the FIFO in a reset of either side.
            sdr_skid #(.WIDTH(66)) fetch_skid (
                .clk       (core_clk),
                .rst       (core_rst),
                .clear     (sdram_in_reset),
                .in_valid  (fifo_fetch_valid),
                .in_ready  (fifo_fetch_ready),
                .in_data   (fifo_fetch_data),
                .out_valid (fetch_valid[n]),
                .out_ready (fetch_ready[n]),
                .out_data  (fetch_data[66*n+65:66*n])
            );

            cdc_pulse marker_pulse (
                .source_clk   (sdram_clk),
                .source_rst   (controller_rst),
                .source_pulse (marker_done_s),
                .dest_clk     (core_clk),
                .dest_rst     (core_rst),
                .dest_pulse   (marker_done[n])
            );

            sdr_channel #(
                .INIT_CYCLES    (INIT_CYCLES),
                .REFRESH_CYCLES (REFRESH_CYCLES),
                .READ_LATENCY   (READ_LATENCY),
                .FIFO_LOG2      (9)
            ) controller (
                .clk            (sdram_clk),
                .rst            (controller_rst),
                .capture_clk    (sdram_capture_clk),
                .core_in_reset  (core_in_reset_s),
                .write_valid    (write_valid_s),
                .write_ready    (write_ready_s),
                .write_entry    (write_entry_s),
                .write_level    (write_level_s),
                .command_valid  (command_valid_s),
                .command_ready  (command_ready_s),
                .command_tag    (command_s[22:21]),
                .command_slot   (command_s[20:19]),
                .command_bursts (command_s[18:0]),
                .read_valid     (read_valid_s),
                .read_data      (read_data_s),
                .read_level     (read_level_s),
                .marker_done    (marker_done_s),
                .sdram_clk      (pin_clk[n]),
                .sdram_cs_n     (pin_cs_n[n]),
                .sdram_ras_n    (pin_ras_n[n]),
                .sdram_cas_n    (pin_cas_n[n]),
                .sdram_we_n     (pin_we_n[n]),
                .sdram_ba       (pin_ba[2*n+1:2*n]),
                .sdram_a        (pin_a[13*n+12:13*n]),
                .sdram_dq_out   (pin_dq_out[32*n+31:32*n]),
                .sdram_dq_oe    (pin_dq_oe[n]),
                .sdram_dq_in    (pin_dq_in[32*n+31:32*n])
            );
        end
    endgenerate

    // The write FIFOs sit beside their pins, far from the writer and from each other. Each
    // channel has a skid beside the writer, whose registered ready is all the writer sees of
    // that channel, and a second one beside its FIFO, so the route across the die runs from
    // flop to flop both ways. Both empty with the writer's own stage register.
    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : writer_side
            sdr_skid #(.WIDTH(68)) stage_skid (
                .clk       (core_clk),
                .rst       (core_rst),
                .clear     (sdram_in_reset),
                .in_valid  (stage_valid[m]),
                .in_ready  (stage_ready[m]),
                .in_data   (stage_entry),
                .out_valid (sent_valid[m]),
                .out_ready (sent_ready[m]),
                .out_data  (sent_entry[68*m+67:68*m])
            );
        end
    endgenerate

    // The batch words enter through a skid, so the manager sees a registered ready and
    // the writer's batch logic never reaches the manager's valid.
    wire        writer_valid;
    wire        writer_ready;
    wire [63:0] writer_data;
    wire [1:0]  writer_slot;
    wire        writer_first;
    wire        writer_last;
    wire        writer_idle;

    sdr_skid #(.WIDTH(68)) write_skid (
        .clk       (core_clk),
        .rst       (core_rst),
        .clear     (1'b0),
        .in_valid  (write_valid),
        .in_ready  (write_ready),
        .in_data   ({write_first, write_last, write_slot, write_data}),
        .out_valid (writer_valid),
        .out_ready (writer_ready),
        .out_data  ({writer_first, writer_last, writer_slot, writer_data})
    );

    // write_idle is a flop, a clock behind the writer, which the manager's wait of four
    // clocks after the last write covers
    reg write_idle_q;
    initial write_idle_q = 1'b0;

    always @(posedge core_clk)
        write_idle_q <= writer_idle && !writer_valid;

    assign write_idle = write_idle_q;

    sdr_writer writer (
        .clk            (core_clk),
        .rst            (core_rst),
        .sdram_in_reset (sdram_in_reset),
        .write_valid    (writer_valid),
        .write_ready    (writer_ready),
        .write_data     (writer_data),
        .write_slot     (writer_slot),
        .write_first    (writer_first),
        .write_last     (writer_last),
        .write_idle     (writer_idle),
        .stage_valid    (stage_valid),
        .stage_ready    (stage_ready),
        .stage_entry    (stage_entry),
        .marker_done    (marker_done)
    );

    // The pass-two input logic decides late whether it takes a word, so the reader's
    // output passes a skid and the reader's own take sees a registered ready. The skid
    // empties wherever the reader drops its output word.
    wire        reader_valid;
    wire        reader_ready;
    wire [63:0] reader_data;
    wire        reader_last;

    sdr_skid #(.WIDTH(65)) read_skid (
        .clk       (core_clk),
        .rst       (core_rst),
        .clear     (sdram_in_reset || read_start),
        .in_valid  (reader_valid),
        .in_ready  (reader_ready),
        .in_data   ({reader_last, reader_data}),
        .out_valid (read_valid),
        .out_ready (read_ready),
        .out_data  ({read_last, read_data})
    );

    sdr_reader reader (
        .clk            (core_clk),
        .rst            (core_rst),
        .sdram_in_reset (sdram_in_reset),
        .read_start     (read_start),
        .read_slot      (read_slot),
        .read_length    (read_length),
        .read_valid     (reader_valid),
        .read_ready     (reader_ready),
        .read_data      (reader_data),
        .read_last      (reader_last),
        .command_valid  (command_valid),
        .command_ready  (command_ready),
        .command_data   (command_data),
        .fetch_valid    (fetch_valid),
        .fetch_ready    (fetch_ready),
        .fetch_data     (fetch_data)
    );

endmodule

`default_nettype wire
