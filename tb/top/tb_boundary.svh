  localparam bit [7:0] REG_INGRESS_ERRORS = 8'h08;
  localparam realtime RETRAIN_LIMIT = 1000.0 * US;

  // time from a fault to the sender taking credits again after a new training
  task automatic measure_retrain(string name, realtime fault, int trainings_before);
    realtime taken;
    while (!(ingress.trainings > trainings_before && ingress.running()) && $realtime - fault < 2.0 * RETRAIN_LIMIT)
      #(0.1 * US);
    taken = $realtime - fault;
    if (ingress.trainings == trainings_before)
      fail($sformatf("%s: the ingress link did not retrain", name));
    else if (!ingress.running() || taken > RETRAIN_LIMIT)
      fail($sformatf("%s: link up again %0.1f us after the fault, over 1 ms", name, taken / US));
    else
      note($sformatf("%s: link up again %0.1f us after the fault", name, taken / US));
  endtask

  // one lane's skew stepped by a bit or a word in the middle of a batch
  task automatic run_alignment_loss(int step);
    int errors_before = errors;
    string name = step == 1 ? "ingress_skew_bit" : "ingress_skew_word";
    batch_job hit = jobs[1];
    logic [31:0] errors_at_start, errors_at_end;
    realtime fault;
    int trainings_before;
    hit.expect_status = "FAILED";
    hit.expect_cause = "LINK_ERROR";
    spi.read_reg(REG_INGRESS_ERRORS, errors_at_start);
    submit_all();
    wait_begun(hit);
    #(10.0 * US);
    if (hit.state != JOB_SENDING)
      fail($sformatf("%s was no longer being sent when the skew moved", hit.name));
    trainings_before = ingress.trainings;
    fault = $realtime;
    ingress.step_skew(step);
    measure_retrain(name, fault, trainings_before);
    wait_all();
    spi.read_reg(REG_INGRESS_ERRORS, errors_at_end);
    if (errors_at_end == errors_at_start)
      fail($sformatf("INGRESS_ERRORS stayed at %0d", errors_at_end));
    check_directed(name, errors_before);
  endtask

  // Resets at the crossing boundary. These tests read and force the card's
  // hierarchy, so they exist only in the RTL build with probes. Forced nets
  // slow the whole simulation by about 2.5 times, so the other tests run
  // in a build without them.
`ifdef TB_BOUNDARY_PROBES
  localparam realtime PROBE_LIMIT = 400.0 * US;

  int probes_started;
  int probes_finished;

  // A probe presents one word at the write port from the first clock of the
  // write side after its reset ends, and holds the read port ready from the
  // first clock of the read side after its own reset ends. A side that the
  // reset under test leaves running starts when the other side's reset ends.
  // The read port's valid is forced low while the probe is out, so the unit
  // behind it never sees the word.
  `define FIFO_PROBE(PATH, LABEL, WRITE_SIDE, READ_SIDE) \
    fork \
      begin \
        int count_at_start; \
        probes_started++; \
        if (WRITE_SIDE) begin wait (PATH.write_rst === 1'b1); wait (PATH.write_rst === 1'b0); end \
        else begin wait (PATH.read_rst === 1'b1); wait (PATH.read_rst === 1'b0); end \
        count_at_start = PATH.reset_check.write_accepts; \
        force PATH.write_valid = 1'b1; \
        force PATH.write_data = PATH.reset_check.PATTERN; \
        wait (PATH.reset_check.write_accepts != count_at_start); \
        force PATH.write_valid = 1'b0; \
        @(posedge PATH.write_clk); \
        #1; \
        release PATH.write_valid; \
        release PATH.write_data; \
        probes_finished++; \
      end \
      begin \
        realtime ended; \
        int count_at_start; \
        probes_started++; \
        if (READ_SIDE) begin wait (PATH.read_rst === 1'b1); wait (PATH.read_rst === 1'b0); end \
        else begin wait (PATH.write_rst === 1'b1); wait (PATH.write_rst === 1'b0); end \
        ended = $realtime; \
        count_at_start = PATH.reset_check.read_accepts; \
        PATH.reset_check.probing = 1; \
        force PATH.read_ready = 1'b1; \
        force PATH.read_valid = 1'b0; \
        wait (PATH.reset_check.read_accepts != count_at_start); \
        force PATH.read_ready = 1'b0; \
        @(posedge PATH.read_clk); \
        #1; \
        release PATH.read_ready; \
        release PATH.read_valid; \
        PATH.reset_check.probing = 0; \
        if (PATH.reset_check.last_read !== PATH.reset_check.PATTERN) \
          fail($sformatf("%s: first word after the reset is %h, not the probe", LABEL, \
                         PATH.reset_check.last_read)); \
        else \
          note($sformatf("%s: probe crossed %0.2f us after the read side left reset", LABEL, \
                         ($realtime - ended) / US)); \
        probes_finished++; \
      end \
    join_none

  // The frame buffer's write side has a full flag instead of a ready, and
  // the framer writes on a clock only when the flag was clear on the clock
  // before. The probe does the same from the first rx clock after the reset,
  // and writes and commits one entry.
  `define FRAME_BUFFER_PROBE(PATH, LABEL) \
    fork \
      begin \
        int count_at_start; \
        int waited; \
        probes_started++; \
        wait (PATH.write_rst === 1'b1); \
        wait (PATH.write_rst === 1'b0); \
        count_at_start = PATH.reset_check.write_accepts; \
        force PATH.commit = 1'b1; \
        force PATH.rollback = 1'b0; \
        force PATH.write_data = PATH.reset_check.PATTERN; \
        waited = 0; \
        while (PATH.reset_check.write_accepts == count_at_start) begin \
          if (PATH.write_full) force PATH.write = 1'b0; \
          else force PATH.write = 1'b1; \
          @(posedge PATH.write_clk); \
          #1; \
          waited++; \
        end \
        force PATH.write = 1'b0; \
        force PATH.commit = 1'b0; \
        @(posedge PATH.write_clk); \
        #1; \
        release PATH.write; \
        release PATH.commit; \
        release PATH.rollback; \
        release PATH.write_data; \
        note($sformatf("%s: probe written on rx clock %0d after the reset", LABEL, waited)); \
        probes_finished++; \
      end \
      begin \
        realtime ended; \
        int count_at_start; \
        probes_started++; \
        wait (PATH.read_rst === 1'b1); \
        wait (PATH.read_rst === 1'b0); \
        ended = $realtime; \
        count_at_start = PATH.reset_check.read_accepts; \
        force PATH.read_ready = 1'b1; \
        force PATH.read_valid = 1'b0; \
        wait (PATH.reset_check.read_accepts != count_at_start); \
        force PATH.read_ready = 1'b0; \
        @(posedge PATH.read_clk); \
        #1; \
        release PATH.read_ready; \
        release PATH.read_valid; \
        if (PATH.reset_check.last_read !== PATH.reset_check.PATTERN) \
          fail($sformatf("%s: first word after the reset is %h, not the probe", LABEL, \
                         PATH.reset_check.last_read)); \
        else \
          note($sformatf("%s: probe crossed %0.2f us after the read side left reset", LABEL, \
                         ($realtime - ended) / US)); \
        probes_finished++; \
      end \
    join_none

  `define STAGING_PROBES(N, CORE_SIDE, SDRAM_SIDE) \
    `FIFO_PROBE(dut.staging.channel[N].write_fifo, $sformatf("staging write FIFO %0d", N), CORE_SIDE, SDRAM_SIDE) \
    `FIFO_PROBE(dut.staging.channel[N].command_fifo, $sformatf("staging command FIFO %0d", N), CORE_SIDE, \
                SDRAM_SIDE) \
    `FIFO_PROBE(dut.staging.channel[N].read_fifo, $sformatf("staging read FIFO %0d", N), SDRAM_SIDE, CORE_SIDE)

  // every crossing that the reset reaches, with the sides it resets
  task automatic arm_probes(bit rx, bit tx, bit sdram, bit core);
    probes_started = 0;
    probes_finished = 0;
    if (rx || core)
      `FRAME_BUFFER_PROBE(dut.ingress.core.buffer, "frame buffer")
    if (tx || core) begin
      `FIFO_PROBE(dut.egress.core.line_fifo, "line FIFO", core, 1)
      `FIFO_PROBE(dut.egress.core.message_fifo, "message FIFO", core, 1)
      `FIFO_PROBE(dut.egress.core.event_fifo, "event FIFO", 1, core)
    end
    if (sdram || core) begin
      `STAGING_PROBES(0, core, sdram)
      `STAGING_PROBES(1, core, sdram)
      `STAGING_PROBES(2, core, sdram)
      `STAGING_PROBES(3, core, sdram)
    end
    #0;
  endtask

  task automatic wait_probes(realtime start);
    while (probes_finished < probes_started && $realtime - start < PROBE_LIMIT)
      #(1.0 * US);
    if (probes_finished < probes_started)
      fail($sformatf("%0d of %0d probe sides did not finish within %0.0f us", probes_started - probes_finished,
                     probes_started, PROBE_LIMIT / US));
    else
      note($sformatf("%0d probe sides finished", probes_finished));
  endtask

  // Faults planted with +plant=NAME, each of which one check must catch: a
  // transfer forced at a crossing port during a reset, or a FIFO read side
  // that keeps its pointer through the reset and so reads stale words.
  `define FORCE_ONE_CLOCK(CLOCK, VALID, READY) \
    begin \
      @(negedge CLOCK); \
      force VALID = 1'b1; \
      force READY = 1'b1; \
      @(posedge CLOCK); \
      #1; \
      release VALID; \
      release READY; \
    end

  task automatic plant_fault(string plant);
    case (plant)
      "fifo_write_in_reset": begin
        wait (dut.egress.core.line_fifo.write_rst === 1'b1);
        `FORCE_ONE_CLOCK(dut.egress.core.line_fifo.write_clk, dut.egress.core.line_fifo.write_valid,
                         dut.egress.core.line_fifo.write_ready)
      end
      "fifo_write_far_reset": begin
        wait (dut.staging.channel[0].command_fifo.reset_check.read_held >= tb_crossings_pkg::FAR_LIMIT);
        `FORCE_ONE_CLOCK(dut.staging.channel[0].command_fifo.write_clk,
                         dut.staging.channel[0].command_fifo.write_valid,
                         dut.staging.channel[0].command_fifo.write_ready)
      end
      "fifo_read_in_reset": begin
        wait (dut.egress.core.event_fifo.read_rst === 1'b1);
        `FORCE_ONE_CLOCK(dut.egress.core.event_fifo.read_clk, dut.egress.core.event_fifo.read_valid,
                         dut.egress.core.event_fifo.read_ready)
      end
      "fifo_read_far_reset": begin
        wait (dut.staging.channel[0].read_fifo.reset_check.write_held >= tb_crossings_pkg::FAR_LIMIT);
        `FORCE_ONE_CLOCK(dut.staging.channel[0].read_fifo.read_clk, dut.staging.channel[0].read_fifo.read_valid,
                         dut.staging.channel[0].read_fifo.read_ready)
      end
      "fifo_stale_word": begin
        wait (dut.egress.core.line_fifo.read_rst === 1'b1);
        force dut.egress.core.line_fifo.read_clear = 1'b0;
        wait (dut.egress.core.line_fifo.read_rst === 1'b0);
        #(20.0 * US);
        release dut.egress.core.line_fifo.read_clear;
      end
      "frame_write_in_reset": begin
        wait (dut.ingress.core.buffer.write_rst === 1'b1);
        repeat (3) @(posedge dut.ingress.core.buffer.write_clk);
        `FORCE_ONE_CLOCK(dut.ingress.core.buffer.write_clk, dut.ingress.core.buffer.write,
                         dut.ingress.core.buffer.commit)
      end
      "frame_write_far_reset": begin
        wait (dut.ingress.core.buffer.write_rst === 1'b1);
        wait (dut.ingress.core.buffer.write_rst === 1'b0);
        force dut.ingress.core.buffer.read_blocked = 1'b0;
        wait (dut.ingress.core.buffer.read_rst === 1'b0);
        release dut.ingress.core.buffer.read_blocked;
      end
      "frame_read_in_reset": begin
        wait (dut.ingress.core.buffer.read_rst === 1'b1);
        `FORCE_ONE_CLOCK(dut.ingress.core.buffer.read_clk, dut.ingress.core.buffer.out_valid,
                         dut.ingress.core.buffer.read_ready)
      end
      "frame_read_far_reset": begin
        wait (dut.ingress.core.buffer.write_rst === 1'b1);
        repeat (8) @(posedge dut.ingress.core.buffer.read_clk);
        `FORCE_ONE_CLOCK(dut.ingress.core.buffer.read_clk, dut.ingress.core.buffer.out_valid,
                         dut.ingress.core.buffer.read_ready)
      end
      "pulse_in_reset": begin
        wait (dut.ingress.core.retrain_pulse.dest_rst === 1'b1);
        repeat (2) @(posedge dut.ingress.core.retrain_pulse.dest_clk);
        `FORCE_ONE_CLOCK(dut.ingress.core.retrain_pulse.dest_clk, dut.ingress.core.retrain_pulse.dest_pulse,
                         dut.ingress.core.retrain_pulse.dest_rst)
      end
      "pulse_far_reset": begin
        wait (dut.staging.channel[0].marker_pulse.reset_check.source_held >= tb_crossings_pkg::FAR_LIMIT);
        @(negedge dut.staging.channel[0].marker_pulse.dest_clk);
        force dut.staging.channel[0].marker_pulse.dest_pulse = 1'b1;
        @(posedge dut.staging.channel[0].marker_pulse.dest_clk);
        #1;
        release dut.staging.channel[0].marker_pulse.dest_pulse;
      end
      "line_port_tx_reset": begin
        wait (dut.unit_ports.tx_held >= tb_crossings_pkg::FAR_LIMIT);
        `FORCE_ONE_CLOCK(dut.core_clk, dut.line_valid, dut.line_ready)
      end
      "batch_port_rx_reset": begin
        wait (dut.unit_ports.rx_held >= tb_crossings_pkg::FAR_LIMIT);
        `FORCE_ONE_CLOCK(dut.core_clk, dut.batch_valid, dut.batch_ready)
      end
      default: fail($sformatf("unknown plant %s", plant));
    endcase
  endtask

  // one batch before the reset, probes through it on an idle card, one batch after
  task automatic run_boundary(string domain);
    int errors_before = errors;
    batch_job first = jobs[0];
    batch_job later = jobs[jobs.size() - 1];
    bit rx = domain == "rx";
    bit tx = domain == "tx";
    bit sdram = domain == "sdram";
    bit core = domain == "core";
    bit board = domain == "board";
    realtime start;
    string plant;

    submit(first);
    wait_final(first);
    #(20.0 * US);

    arm_probes(rx || board, tx || board, sdram || board, core || board);
    if ($value$plusargs("plant=%s", plant))
      fork
        plant_fault(plant);
      join_none
    start = $realtime;
    if (board) begin
      poll_history = 0;
      clocks.rst_n_low();
      #(3.0 * US);
      clocks.release_reset();
    end else
      spi.write_reg(REG_CONTROL, rx ? 32'h10 : tx ? 32'h20 : sdram ? 32'h40 : 32'h80);
    wait_probes(start);
    poll_history = 1;

    while (!(ingress.running() && egress.link_up))
      #(5.0 * US);
    later.slot = 1;
    submit(later);
    wait_final(later);
    check_directed({"boundary_", domain}, errors_before);
  endtask

  // Hasher overrun. No legal batch raises one, so lane 0's hasher in one pass
  // is held off for HOLD_CLOCKS core clocks after HOLD_AFTER words of the
  // first batch have entered that pass, as the parser unit tests do.
  localparam int HOLD_AFTER = 200;
  localparam int HOLD_CLOCKS = 64;

  `define HOLD_HASHER(PASS) \
    begin \
      int words = 0; \
      while (words < HOLD_AFTER) begin \
        @(posedge dut.core.PASS.clk); \
        if (dut.core.PASS.in_valid && dut.core.PASS.in_ready) \
          words++; \
      end \
      force dut.core.PASS.lane[0].unit.hasher.take = 1'b0; \
      repeat (HOLD_CLOCKS) @(posedge dut.core.PASS.clk); \
      #1; \
      release dut.core.PASS.lane[0].unit.hasher.take; \
    end

  task automatic run_hash_overrun(int pass);
    int errors_before = errors;
    batch_job held = jobs[0];
    bit overrun_seen = 0;
    held.expect_status = "FAILED";
    held.expect_cause = "HASH_OVERRUN";

    // in pass two the rows behind a lost key ask for offsets past their
    // regions, and an offset overflow ranks above the overrun
    if (pass == 2)
      held.other_cause = "REGION_BOUND";

    fork
      submit_all();
    join_none
    if (pass == 1)
      `HOLD_HASHER(pass_one)
    else
      `HOLD_HASHER(pass_two)
    note($sformatf("%s: lane 0 hasher of pass %0d held for %0d clocks after word %0d", held.name, pass,
                   HOLD_CLOCKS, HOLD_AFTER));
    overrun_seen = pass == 1 ? dut.core.pass_one.lane[0].unit.hasher.overrun
                             : dut.core.pass_two.lane[0].unit.hasher.overrun;
    if (!overrun_seen)
      fail($sformatf("%s: lane 0 reports no overrun after the hold", held.name));
    wait_all();
    if (held.status_seen)
      note($sformatf("%s: status frame gives cause %s", held.name, cause_text(held.status_cause)));
    check_directed(pass == 1 ? "hash_overrun" : "hash_overrun_pass2", errors_before);
  endtask

`endif

  task automatic run_extra_test(string name, output bit known);
    known = 1;
    case (name)
`ifdef TB_BOUNDARY_PROBES
      "boundary_rx", "boundary_tx", "boundary_sdram", "boundary_core", "boundary_board":
        run_boundary(name.substr(9, name.len() - 1));
      "hash_overrun":       run_hash_overrun(1);
      "hash_overrun_pass2": run_hash_overrun(2);
`endif
      "ingress_skew_bit":  run_alignment_loss(1);
      "ingress_skew_word": run_alignment_loss(4);
      default: known = 0;
    endcase
  endtask
