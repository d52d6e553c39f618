  localparam int BUFFER_WORDS = 7168;
  localparam int FRAME_START_LIMIT = 7040;
  localparam int STATUS_MESSAGE_BITS = 50;

  // flip bits of one staged byte as pass two reads it back, with the layout of staging_corrupt
  function automatic int flip_staged(batch_job job, longint target, bit [7:0] mask);
    longint burst = target / 32;
    int channel = int'(burst % 4);
    bit [23:0] address = {2'(job.slot), 13'((burst / 4) / 64), 9'(8 * ((burst / 4) % 64) + (target % 32) / 4)};
    bit [31:0] word_mask = 32'(mask) << (8 * (target % 4));
    case (channel)
      0: begin sdram0.device.corrupt_address = address; sdram0.device.corrupt_mask = word_mask; end
      1: begin sdram1.device.corrupt_address = address; sdram1.device.corrupt_mask = word_mask; end
      2: begin sdram2.device.corrupt_address = address; sdram2.device.corrupt_mask = word_mask; end
      default: begin sdram3.device.corrupt_address = address; sdram3.device.corrupt_mask = word_mask; end
    endcase
    note($sformatf("%s: staged byte %0d read back ^ %02x, channel %0d address %06x", job.name, target, mask,
                   channel, address));
    return channel;
  endfunction

  function automatic int unsigned unflip_staged(int channel);
    int unsigned reads;
    case (channel)
      0: begin reads = sdram0.device.corrupt_reads; sdram0.device.corrupt_mask = '0; end
      1: begin reads = sdram1.device.corrupt_reads; sdram1.device.corrupt_mask = '0; end
      2: begin reads = sdram2.device.corrupt_reads; sdram2.device.corrupt_mask = '0; end
      default: begin reads = sdram3.device.corrupt_reads; sdram3.device.corrupt_mask = '0; end
    endcase
    return reads;
  endfunction

  // One table frame refused with a NAK that reaches the card 10 us after that
  // frame began, the round trip that the table latency budget assumes. The
  // last frame of the last table is hit, with ACKs held as in
  // egress_ack_hold_two_tables or without a hold.
  localparam realtime NAK_ROUND_TRIP = 10.0 * US;

  task automatic run_table_nak(bit hold);
    int errors_before = errors;
    batch_job last = jobs[jobs.size() - 1];
    logic [31:0] replays_before, replays_after;
    int naks_before = egress.naks_sent;
    realtime hold_begin = 0;
    realtime hold_end = 0;
    realtime replay = 0;

    spi.read_reg(REG_EGRESS_REPLAYS, replays_before);
    egress.table_order = 1;
    egress.nak_delay = NAK_ROUND_TRIP - STATUS_MESSAGE_BITS * egress.status_bit_ps;
    submit_all();
    wait_begun(last);
    egress.nak_table_batch = last.number;
    egress.nak_table_first = (last.partitions - 1) / 32 * 32;

    if (hold) begin
      while (jobs[0].table_time == 0)
        #(1.0 * US);
      egress.hold_acks = 1;
      hold_begin = $realtime;
      #(HOLD_LENGTH);
      egress.hold_acks = 0;
      hold_end = $realtime;
    end
    wait_all();

    spi.read_reg(REG_EGRESS_REPLAYS, replays_after);
    // the receiver hunts from the refused frame to the start word, so the next frame it sees begins the replay
    foreach (egress.frame_start_times[k])
      if (replay == 0 && egress.frame_start_times[k] > egress.nak_end_time)
        replay = egress.frame_start_times[k];
    if (egress.nak_frame_time == 0 || replay == 0)
      fail($sformatf("%s: the last table frame was never refused and sent again", last.name));
    else
      note($sformatf("%s: table frame refused %0.2f us after the last row, NAK ends %0.2f us after that frame began, replay at the pins %0.2f us after the NAK, table complete %0.2f us after it",
                     last.name, (egress.nak_frame_time - last.last_row_time) / US,
                     (egress.nak_end_time - egress.nak_frame_time) / US, (replay - egress.nak_end_time) / US,
                     (last.table_time - replay) / US));
    if (hold && !(egress.nak_frame_time > hold_begin && egress.nak_end_time < hold_end))
      fail($sformatf("%s: the refused frame and its NAK fall outside the hold (%0.2f to %0.2f us)", last.name,
                     hold_begin / US, hold_end / US));
    if (egress.naks_sent - naks_before != 1)
      fail($sformatf("the receiver sent %0d NAKs, one expected", egress.naks_sent - naks_before));
    if (replays_after == replays_before)
      fail($sformatf("EGRESS_REPLAYS stayed at %0d", replays_after));
    check_directed(hold ? "egress_table_nak_hold" : "egress_table_nak", errors_before);
  endtask

  // A hold longer than the eight probes that precede a retrain. Either the
  // last batch's last row comes 368 us into the hold, so that its table is
  // queued at about 370 us, or it comes just ahead of the eighth expiry, so
  // that the table meets the retrain.
  localparam realtime RETRAIN_HOLD = 450.0 * US;
  localparam realtime LATE_LAST_ROW = 368.0 * US;
  localparam realtime RETRAIN_LEAD = 0.8 * US;
  localparam realtime SEND_LEAD = 0.2 * US;
  localparam int PROBES_BEFORE_RETRAIN = 7;

  task automatic run_hold_retrain(bit due);
    int errors_before = errors;
    batch_job last = jobs[jobs.size() - 1];
    logic [31:0] retrains_before, retrains_after;
    int duplicates_before = egress.duplicates;
    realtime seventh = 0;
    realtime target;
    realtime retrain = 0;
    realtime hold_end;
    int bursts = 0;

    spi.read_reg(REG_EGRESS_RETRAINS, retrains_before);
    hold_before_first_table(jobs.size());
    for (int k = 1; k < jobs.size() - 1; k++) begin
      ingress.hold_batches = 0;
      while (jobs[k].state == JOB_QUEUED)
        #(5000);
      ingress.hold_batches = 1;
    end

    if (due) begin
      while (seventh == 0 && $realtime - hold_start < RETRAIN_HOLD) begin
        bursts = 0;
        foreach (egress.resync_times[k])
          if (egress.resync_times[k] > hold_start) begin
            bursts++;
            if (bursts == PROBES_BEFORE_RETRAIN)
              seventh = egress.resync_times[k];
          end
        #(0.1 * US);
      end
      if (seventh == 0)
        fail($sformatf("no %0d probes within %0.0f us of the hold", PROBES_BEFORE_RETRAIN, RETRAIN_HOLD / US));
      target = seventh + REPLAY_TIMER - RETRAIN_LEAD - SEND_LEAD;
    end else
      target = hold_start + LATE_LAST_ROW - SEND_LEAD;
    if ($realtime > target)
      fail($sformatf("%0.2f us past the time to send %s", ($realtime - target) / US, last.name));
    else
      #(target - $realtime);
    ingress.hold_batches = 0;
    while (last.last_row_time == 0)
      #(0.01 * US);

    #(hold_start + RETRAIN_HOLD - $realtime);
    egress.hold_acks = 0;
    hold_end = $realtime;
    wait_all();

    // the retrain's training words are the first at the pins after the seventh probe
    bursts = 0;
    foreach (egress.resync_times[k])
      if (egress.resync_times[k] > hold_start) begin
        bursts++;
        if (bursts == PROBES_BEFORE_RETRAIN + 1)
          retrain = egress.resync_times[k];
      end
    spi.read_reg(REG_EGRESS_RETRAINS, retrains_after);
    note($sformatf("%s: last row %0.2f us into the hold, first table frame %0.2f us after it, training at the pins %0.2f us into the hold, EGRESS_RETRAINS %0d to %0d, %0d duplicate frames",
                   last.name, (last.last_row_time - hold_start) / US, (last.first_table_time - last.last_row_time) / US,
                   (retrain - hold_start) / US, retrains_before, retrains_after, egress.duplicates - duplicates_before));
    if (retrains_after - retrains_before != 1)
      fail($sformatf("EGRESS_RETRAINS went from %0d to %0d, one retrain expected", retrains_before, retrains_after));
    if (retrain == 0 || retrain > hold_end)
      fail("no retrain during the hold");
    else if (due && last.first_table_time < retrain)
      fail($sformatf("%s: first table frame %0.2f us ahead of the retrain, so the table did not meet it", last.name,
                     (retrain - last.first_table_time) / US));
    if (egress.naks_sent != naks_before_hold)
      fail($sformatf("the receiver sent %0d NAKs", egress.naks_sent - naks_before_hold));
    check_directed(due ? "egress_ack_hold_retrain_due" : "egress_ack_hold_retrain", errors_before);
  endtask

  // The receiver reports link state 0 as the second batch's first table frame
  // arrives, and takes the link back 10 us later.
  localparam realtime LINK_DOWN_REPORT = 10.0 * US;

  task automatic run_link_down_table();
    int errors_before = errors;
    batch_job hit = jobs[1];
    logic [31:0] retrains_before, retrains_after;
    int naks_before = egress.naks_sent;
    int duplicates_before = egress.duplicates;
    realtime down;
    realtime up;

    spi.read_reg(REG_EGRESS_RETRAINS, retrains_before);
    egress.table_order = 1;
    submit_all();
    wait_begun(hit);
    egress.break_on_table = hit.number;
    while (!egress.force_down)
      #(0.05 * US);
    down = $realtime;
    #(LINK_DOWN_REPORT);
    egress.mend_link();
    while (!egress.link_up)
      #(0.1 * US);
    up = $realtime;
    wait_all();

    spi.read_reg(REG_EGRESS_RETRAINS, retrains_after);
    note($sformatf("%s: link state 0 from %0.2f us after its last row, receiver aligned again %0.2f us after that, table complete %0.2f us after the last row, EGRESS_RETRAINS %0d to %0d, %0d duplicate frames",
                   hit.name, (down - hit.last_row_time) / US, (up - down) / US, (hit.table_time - hit.last_row_time) / US,
                   retrains_before, retrains_after, egress.duplicates - duplicates_before));
    if (retrains_after == retrains_before)
      fail($sformatf("EGRESS_RETRAINS stayed at %0d", retrains_after));
    if (egress.naks_sent != naks_before)
      fail($sformatf("the receiver sent %0d NAKs", egress.naks_sent - naks_before));
    check_directed("egress_link_down_table", errors_before);
  endtask

  // A batch fails in pass two while ACKs are held and four tables wait for
  // them, and the next batch of its slot ends pass one. The first batch's
  // 64 full writes go before the other tables, each later batch in slot 3
  // but the last fails at the first word of its pass two, and the last table
  // starts at the frame limit. The last batch goes 12 us ahead of a probe,
  // so that its table has stopped when the probe comes, and the hold ends
  // with an ACK whose last bit reaches the pins 20 ns after the probe's
  // first training word, while the sender still holds new frames back.
  localparam realtime STALL_SETTLE = 2.0 * US;
  localparam realtime SLOT_REUSE_LIMIT = 330.0 * US;
  localparam realtime RELEASE_LEAD = 12.0 * US;
  localparam realtime BURST_AIM = 0.02 * US;
  localparam realtime GUARD_WINDOW = 0.5 * US;

  task automatic run_hold_slot_reuse();
    int errors_before = errors;
    batch_job first = jobs[0];
    batch_job last = jobs[jobs.size() - 1];
    logic [31:0] retrains_before, retrains_after;
    int channel;
    int unsigned reads;
    int naks_before;
    int frames_before_end;
    int stalled;
    int near_limit = 0;
    int highest = 0;
    int starts = 0;
    realtime hold_end;
    realtime changed;
    realtime last_probe = 0;
    realtime next_probe;
    realtime burst = 0;

    if (jobs.size() < 6) begin
      fail("hold_slot_reuse needs six jobs");
      return;
    end
    for (int k = 3; k < jobs.size(); k++)
      jobs[k].slot = 3;
    for (int k = 3; k < jobs.size() - 1; k++) begin
      jobs[k].expect_status = "FAILED";
      jobs[k].expect_cause = "STAGING";
      jobs[k].other_cause = "REGION_BOUND";
    end

    // bit 15 of the first row's length, so pass two finds a row of 32,832 bytes at its first word
    channel = flip_staged(jobs[3], 1, 8'h80);

    spi.read_reg(REG_EGRESS_RETRAINS, retrains_before);
    egress.table_order = 1;
    ingress.hold_batches = 1;
    for (int k = 0; k < 4; k++)
      submit(jobs[k]);
    egress.hold_acks = 1;
    hold_start = $realtime;
    naks_before = egress.naks_sent;
    ingress.hold_batches = 0;
    wait_begun(first);
    ingress.hold_batches = 1;
    while (first.write_count < expected_write_count(first) && $realtime - hold_start < SLOT_REUSE_LIMIT)
      #(0.5 * US);
    note($sformatf("%s: %0d writes by %0.2f us into the hold, %0d words unacknowledged", first.name,
                   first.write_count, ($realtime - hold_start) / US, egress.held_words));
    ingress.hold_batches = 0;

    for (int k = 4; k < jobs.size(); k++) begin
      while (!jobs[k - 1].status_seen && $realtime - hold_start < SLOT_REUSE_LIMIT)
        #(1.0 * US);
      if (!jobs[k - 1].status_seen) begin
        fail($sformatf("%s: no status %0.0f us into the hold", jobs[k - 1].name, SLOT_REUSE_LIMIT / US));
        break;
      end
      note($sformatf("%s (batch %0d): status %0.2f us into the hold, %0d words unacknowledged", jobs[k - 1].name,
                     jobs[k - 1].number, (jobs[k - 1].status_time - hold_start) / US, egress.held_words));
      if (k == jobs.size() - 1) begin
        reads = unflip_staged(channel);
        if (reads < jobs.size() - 4)
          fail($sformatf("the flipped word was read %0d times, %0d expected", reads, jobs.size() - 4));
        ingress.hold_batches = 1;
      end
      submit(jobs[k]);
    end

    // probes come a timer period apart while nothing is acknowledged
    foreach (egress.resync_times[k])
      if (egress.resync_times[k] > hold_start)
        last_probe = egress.resync_times[k];
    if (last_probe == 0)
      fail("no probe during the hold");
    next_probe = last_probe + REPLAY_TIMER;
    while (next_probe - $realtime < RELEASE_LEAD)
      next_probe += REPLAY_TIMER;
    #(next_probe - RELEASE_LEAD - $realtime);
    ingress.hold_batches = 0;
    egress.ack_at = next_probe + BURST_AIM - STATUS_MESSAGE_BITS * egress.status_bit_ps;

    // the last table stops at the limit and waits for the end of the hold
    while (last.table_frames == 0 && $realtime < next_probe)
      #(0.1 * US);
    changed = $realtime;
    stalled = last.table_frames;
    while ($realtime - changed < STALL_SETTLE && $realtime < next_probe - STALL_SETTLE) begin
      #(0.1 * US);
      if (last.table_frames != stalled) begin
        stalled = last.table_frames;
        changed = $realtime;
      end
    end
    while (egress.ack_at != 0)
      #(0.01 * US);
    frames_before_end = last.table_frames;
    #(STATUS_MESSAGE_BITS * egress.status_bit_ps);
    egress.hold_acks = 0;
    hold_end = $realtime;
    wait_all();
    foreach (egress.resync_times[k])
      if (burst == 0 && egress.resync_times[k] > next_probe - GUARD_WINDOW)
        burst = egress.resync_times[k];
    note($sformatf("probe expected at the pins %0.2f us into the hold, burst %0.3f us after that, ACK ends %0.3f us after the burst",
                   (next_probe - hold_start) / US, (burst - next_probe) / US, (egress.ack_at_end - burst) / US));
    if (burst == 0 || egress.ack_at_end < burst || egress.ack_at_end > burst + GUARD_WINDOW)
      fail("the ACK that ends the hold did not reach the pins during the probe's burst");

    foreach (egress.frame_start_times[k])
      if (egress.frame_start_times[k] > hold_start && egress.frame_start_times[k] < hold_end) begin
        int held = egress.start_held[k];
        starts++;
        if (held > highest)
          highest = held;
        if (held >= FRAME_START_LIMIT - 67)
          near_limit++;
        if (held >= FRAME_START_LIMIT)
          fail($sformatf("frame started at the pins %0.2f us into the hold with %0d words unacknowledged before it",
                         (egress.frame_start_times[k] - hold_start) / US, held));
      end
    spi.read_reg(REG_EGRESS_RETRAINS, retrains_after);
    note($sformatf("hold of %0.2f us: %0d frame starts, the highest at %0d words, %0d within a table frame of %0d, peak %0d words unacknowledged, %0d duplicates",
                   (hold_end - hold_start) / US, starts, highest, near_limit, FRAME_START_LIMIT, egress.held_peak,
                   egress.duplicates));
    note($sformatf("%s (batch %0d): last row %0.2f us into the hold, %0d of %0d table frames before the hold ended",
                   last.name, last.number, (last.last_row_time - hold_start) / US, frames_before_end,
                   (last.partitions + 31) / 32));
    if (egress.held_peak > BUFFER_WORDS)
      fail($sformatf("%0d words unacknowledged, more than the %0d of the replay buffer", egress.held_peak,
                     BUFFER_WORDS));
    if (frames_before_end >= (last.partitions + 31) / 32)
      fail($sformatf("%s: every table frame went during the hold, so the frame limit was not reached", last.name));
    if (egress.naks_sent != naks_before)
      fail($sformatf("the receiver sent %0d NAKs", egress.naks_sent - naks_before));
    if (retrains_after != retrains_before)
      fail($sformatf("EGRESS_RETRAINS went from %0d to %0d during the hold", retrains_before, retrains_after));
    check_directed("egress_hold_slot_reuse", errors_before);
  endtask

`ifdef TB_BOUNDARY_PROBES
  // acknowledgements that the egress sender takes while it holds new frames
  // back for a probe, within the resync burst or after it
  bit watch_probe_acks;
  int acks_in_burst;
  int acks_after_burst;
  realtime card_ack_times[$];
  realtime card_probe_times[$];
  int free_at_burst_ack[$];
  bit [15:0] card_ack_seq;
  bit card_probe_hold;
  realtime card_timer_zero;

  always @(posedge dut.egress.core.sender.clk)
    if (watch_probe_acks) begin
      if (dut.egress.core.sender.ack_seq != card_ack_seq) begin
        int used = dut.egress.core.sender.write_addr >= dut.egress.core.sender.ack_addr
                   ? dut.egress.core.sender.write_addr - dut.egress.core.sender.ack_addr
                   : dut.egress.core.sender.write_addr - dut.egress.core.sender.ack_addr + BUFFER_WORDS;
        card_ack_times.push_back($realtime);
        if (dut.egress.core.sender.probe_hold && dut.egress.core.sender.burst_left != 0) begin
          acks_in_burst++;
          free_at_burst_ack.push_back(BUFFER_WORDS - used);
        end else if (dut.egress.core.sender.probe_hold)
          acks_after_burst++;
      end
      if (dut.egress.core.sender.probe_hold && !card_probe_hold)
        card_probe_times.push_back($realtime);
      if (dut.egress.core.sender.replay_timer == 0)
        card_timer_zero = $realtime;
      card_ack_seq = dut.egress.core.sender.ack_seq;
      card_probe_hold = dut.egress.core.sender.probe_hold;
    end

  // The replay timer stays clear while nothing is outstanding, so after an
  // ACK that acknowledges every frame it starts with the next frame, and
  // with ACKs held the probe follows a fixed time later. The first attempt
  // lands an ACK 2 us after the probe to measure that time and the delay
  // from the ACK's last bit at the pins to the sender, and the others aim at
  // the burst and at the probe's own words.
  localparam realtime PROBE_AIMS[4] = '{0.015 * US, 0.035 * US, 0.15 * US, 0.35 * US};
  localparam realtime FIRST_AIM = 2.0 * US;

  task automatic run_probe_ack_burst();
    int errors_before = errors;
    batch_job job = jobs[0];
    int naks_before = egress.naks_sent;
    int duplicates_before = egress.duplicates;
    realtime message = STATUS_MESSAGE_BITS * egress.status_bit_ps;
    realtime lead = 0;
    realtime take = 0.1 * US;
    realtime taken;
    realtime probe;
    realtime pins;
    realtime aim;
    int acks_before;
    int probes_before;

    submit_all();
    while ((job.table_time == 0 || job.write_count < 200) && !job_final(job))
      #(1.0 * US);
    card_ack_seq = dut.egress.core.sender.ack_seq;
    card_probe_hold = dut.egress.core.sender.probe_hold;
    watch_probe_acks = 1;
    while (card_ack_times.size() == 0 && $realtime - job.table_time < 100.0 * US)
      #(0.1 * US);
    egress.hold_acks = 1;
    #(4.0 * US);
    if (card_ack_times.size() == 0) begin
      fail("the sender took no ACK while the lines ran");
      return;
    end

    for (int attempt = 0; attempt <= $size(PROBE_AIMS); attempt++) begin
      while (dut.egress.core.sender.replay_timer == 0)
        #(0.01 * US);
      acks_before = card_ack_times.size();
      probes_before = card_probe_times.size();
      taken = card_timer_zero;
      aim = attempt == 0 ? FIRST_AIM : PROBE_AIMS[attempt - 1];
      egress.ack_at = taken + REPLAY_TIMER + lead + aim - take - message;
      if (egress.ack_at <= $realtime) begin
        fail($sformatf("attempt %0d: the ACK was due %0.2f us ago", attempt, ($realtime - egress.ack_at) / US));
        break;
      end
      while (card_ack_times.size() == acks_before && $realtime - taken < 2.0 * REPLAY_TIMER)
        #(0.1 * US);
      if (card_ack_times.size() == acks_before) begin
        fail($sformatf("attempt %0d: the sender took no ACK", attempt));
        break;
      end
      if (card_probe_times.size() == probes_before) begin
        note($sformatf("attempt %0d: the ACK reached the sender %0.3f us after the timer period, with no probe",
                       attempt, (card_ack_times[acks_before] - taken - REPLAY_TIMER) / US));
        #(4.0 * US);
        continue;
      end
      probe = card_probe_times[probes_before];
      pins = 0;
      foreach (egress.resync_times[k])
        if (pins == 0 && egress.resync_times[k] > probe)
          pins = egress.resync_times[k];
      if (attempt == 0) begin
        lead = probe - taken - REPLAY_TIMER;
        take = card_ack_times[acks_before] - egress.ack_at_end;
      end
      note($sformatf("attempt %0d: probe %0.3f us after the timer period and at the pins %0.3f us later, ACK ends at the pins %0.3f us after the probe and reaches the sender %0.3f us later",
                     attempt, (probe - taken - REPLAY_TIMER) / US, (pins - probe) / US, (egress.ack_at_end - probe) / US,
                     (card_ack_times[acks_before] - egress.ack_at_end) / US));
      #(4.0 * US);
    end

    egress.hold_acks = 0;
    wait_all();
    watch_probe_acks = 0;
    note($sformatf("%0d ACKs taken within a probe's resync burst, %0d after it while the probe was read, %0d duplicate frames",
                   acks_in_burst, acks_after_burst, egress.duplicates - duplicates_before));
    foreach (free_at_burst_ack[k])
      note($sformatf("ACK in a burst with %0d free words ahead of the write pointer", free_at_burst_ack[k]));
    if (acks_in_burst == 0)
      fail("no ACK reached the sender during a probe's resync burst");
    if (egress.naks_sent != naks_before)
      fail($sformatf("the receiver sent %0d NAKs", egress.naks_sent - naks_before));
    check_directed("egress_probe_ack_burst", errors_before);
  endtask

  // The string rule of the specification's hash section in both passes: a row
  // with n = 200 under m = 8 fails pass one, and the same row with n = 8 is
  // read back with n = 200 in pass two. No lane may flag an overrun.
  int overrun_clocks[2];
  bit watch_overruns;

  always @(posedge dut.core.pass_one.clk)
    if (watch_overruns) begin
      if (|dut.core.pass_one.lane_overrun)
        overrun_clocks[0]++;
      if (|dut.core.pass_two.lane_overrun || dut.core.p2_error[6])
        overrun_clocks[1]++;
    end

  task automatic run_string_n200();
    int errors_before = errors;
    batch_job staged = jobs[1];
    longint start = 0;
    longint target = -1;
    int string_offset = -1;
    int channel;
    int unsigned reads;

    for (int c = 0; c < staged.columns; c++)
      if (string_columns[staged.id][c])
        string_offset = staged.column_offset[c];
    while (start + 2 <= staged.length && target < 0) begin
      longint row_length = staged.data[start] | (longint'(staged.data[start + 1]) << 8);
      if (row_length == 300 && string_offset >= 0)
        target = start + string_offset;
      else
        start += row_length;
    end
    if (target < 0 || staged.data[target] != 8'd8) begin
      fail($sformatf("%s has no 300-byte row with n = 8", staged.name));
      return;
    end
    staged.expect_status = "FAILED";
    staged.expect_cause = "STAGING";
    staged.other_cause = "REGION_BOUND";
    channel = flip_staged(staged, target, 8'd8 ^ 8'd200);

    watch_overruns = 1;
    submit_all();
    wait_all();
    watch_overruns = 0;
    reads = unflip_staged(channel);
    note($sformatf("overrun flags set on %0d core clocks in pass one and %0d in pass two", overrun_clocks[0],
                   overrun_clocks[1]));
    if (reads == 0)
      fail($sformatf("%s: the flipped length byte was never read back", staged.name));
    if (overrun_clocks[0] != 0 || overrun_clocks[1] != 0)
      fail("a lane flagged a hasher overrun for n = 200 under m = 8");
    check_directed("string_n200", errors_before);
  endtask

  // Lane 0's hasher held in pass two as in hash_overrun_pass2, with the
  // overrun followed from the hasher to the manager's port: the flag must be
  // set after the hold, error bit 6 must reach the manager while the held
  // batch is in pass two, and both must be clear again once the next batch
  // has gone through pass two.
  int port_overrun_clocks;
  bit watch_port_overrun;

  always @(posedge dut.core.pass_two.clk)
    if (watch_port_overrun && dut.core.p2_error[6])
      port_overrun_clocks++;

  task automatic run_hash_overrun_port();
    int errors_before = errors;
    batch_job held = jobs[0];
    batch_job next = jobs[jobs.size() - 1];
    held.expect_status = "FAILED";
    held.expect_cause = "HASH_OVERRUN";
    held.other_cause = "REGION_BOUND";

    watch_port_overrun = 1;
    fork
      submit_all();
    join_none
    `HOLD_HASHER(pass_two)
    if (!dut.core.pass_two.lane[0].unit.hasher.overrun)
      fail($sformatf("%s: lane 0 of pass two reports no overrun after the hold", held.name));
    while (!job_final(held))
      #(1.0 * US);
    watch_port_overrun = 0;
    if (port_overrun_clocks == 0)
      fail($sformatf("%s: error bit 6 never reached the manager", held.name));
    wait_all();
    note($sformatf("%s: error bit 6 at the manager for %0d core clocks, status cause %s", held.name,
                   port_overrun_clocks, cause_text(held.status_cause)));
    if (dut.core.pass_two.lane[0].unit.hasher.overrun || dut.core.p2_error[6])
      fail($sformatf("%s: overrun still set after its pass two", next.name));
    check_directed("hash_overrun_pass2_port", errors_before);
  endtask
`endif

  task automatic run_limits_test(string name, output bit known);
    known = 1;
    case (name)
      "table_nak_hold":   run_table_nak(1);
      "table_nak":        run_table_nak(0);
      "hold_retrain":     run_hold_retrain(0);
      "hold_retrain_due": run_hold_retrain(1);
      "link_down_table":  run_link_down_table();
      "hold_slot_reuse":  run_hold_slot_reuse();
`ifdef TB_BOUNDARY_PROBES
      "probe_ack_burst":  run_probe_ack_burst();
      "string_n200":      run_string_n200();
      "hash_overrun_port": run_hash_overrun_port();
`endif
      default: known = 0;
    endcase
  endtask
