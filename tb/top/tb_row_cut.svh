  // batch cut in data frame 5
  localparam realtime LINK_WORD = 4.0e6 / 600.0;
  localparam int CUT_FRAME = 5;
  localparam int FRAME_WORDS = 130;
  localparam int CUT_LEAD_WORDS = 4 + (CUT_FRAME - 1) * FRAME_WORDS;

  // An rx reset drops the frames that the frame buffer still holds, so it is taken in the last
  // 70 ns of data frame 5 at the sender's pins, where frame 4 has been read out and its last
  // word, with the row at byte 2,040, is the last that the parser gets.
  localparam realtime RESET_FIRST = 805.0e3;
  localparam realtime RESET_STEP = 18.0e3;

  realtime cut_write_end;

  task automatic wait_cut_frame(batch_job hit, output realtime start);
    while (hit.frames <= CUT_FRAME && hit.state != JOB_ABORTED)
      #(1000.0);
    start = $realtime;
    if (hit.frames != CUT_FRAME + 1 || ingress.current != hit || ingress.current_sent != 512 * CUT_FRAME)
      fail($sformatf("%s: data frame %0d not on the link (frame %0d, %0d bytes sent)", hit.name, CUT_FRAME,
                     hit.frames - 1, ingress.current_sent));
  endtask

  // The sender holds the begin frame until the CONTROL write is under way and then releases it,
  // so that the card takes the write (last rising SCLK edge) the given time into data frame 5.
  // The history poller is stopped meanwhile, because a read in progress would delay the write.
  task automatic cut_by_control(batch_job hit, int bit_index, realtime offset);
    realtime write_length = 95 * spi.half;
    realtime frame_start, fault;
    int trainings_before;
    ingress.hold_batches = 1;
    submit(hit);
    quiet_spi();
    while (ingress.current != null || !ingress.running())
      #(0.1 * US);

    cut_write_end = 0;
    fork
      begin
        spi.write_reg(REG_CONTROL, 32'(1) << bit_index);
        cut_write_end = $realtime - spi.gap - 2 * spi.half;
      end
    join_none
    #(write_length - offset - CUT_LEAD_WORDS * LINK_WORD);
    trainings_before = ingress.trainings;
    ingress.hold_batches = 0;
    wait_cut_frame(hit, frame_start);
    while (cut_write_end == 0)
      #(1000.0);
    poll_history = 1;
    fault = cut_write_end;
    note($sformatf("%s: CONTROL bit %0d taken %0.0f ns into data frame %0d", hit.name, bit_index,
                   (cut_write_end - frame_start) / 1000.0, CUT_FRAME));
    if (cut_write_end <= frame_start || cut_write_end - frame_start >= FRAME_WORDS * LINK_WORD)
      fail($sformatf("%s: CONTROL write outside data frame %0d", hit.name, CUT_FRAME));
    measure_retrain(hit.name, fault, trainings_before);
  endtask

  task automatic cut_by_clock(batch_job hit, realtime offset, realtime length);
    realtime frame_start;
    int trainings_before;
    submit(hit);
    wait_cut_frame(hit, frame_start);
    #(offset);
    trainings_before = ingress.trainings;
    note($sformatf("%s: clock stopped %0.0f ns into data frame %0d for %0.1f us", hit.name,
                   ($realtime - frame_start) / 1000.0, CUT_FRAME, length / US));
    ingress.stop_clock(length);
    measure_retrain(hit.name, $realtime - length, trainings_before);
  endtask

  task automatic cut_by_crc(batch_job hit);
    realtime frame_start;
    int trainings_before = ingress.trainings;
    hit.corrupt_frame = CUT_FRAME;
    submit(hit);
    wait_cut_frame(hit, frame_start);
    measure_retrain(hit.name, frame_start, trainings_before);
  endtask

  // every job but the last is cut, each at a later point of data frame 5, and the last completes
  task automatic run_row_cut(string event_name);
    int errors_before = errors;
    int hits = jobs.size() - 1;
    realtime frame_length = FRAME_WORDS * LINK_WORD;
    if (hits < 1)
      fail("row cut tests need a batch to cut and one after it");
    for (int k = 0; k < hits; k++) begin
      batch_job hit = jobs[k];
      realtime offset = frame_length * (k + 1) / (hits + 1);
      if (event_name == "reset_rx")
        offset = RESET_FIRST + RESET_STEP * k;
      hit.expect_status = "FAILED";
      hit.expect_cause = event_name == "reset_rx" ? "DOMAIN_RESET" : "LINK_ERROR";
      hit.resend_on_abort = 0;
      case (event_name)
        "crc":         cut_by_crc(hit);
        "clock_stop":  cut_by_clock(hit, offset, 5.0 * US + 25.0 * US * k / (hits > 1 ? hits - 1 : 1));
        "retrain":     cut_by_control(hit, 0, offset);
        "reset_rx":    cut_by_control(hit, 4, offset);
        default:       fail($sformatf("unknown row cut event %s", event_name));
      endcase
      wait_final(hit);
    end
    submit(jobs[hits]);
    wait_all();
    check_directed({"row_cut_", event_name}, errors_before);
  endtask

  task automatic run_row_cut_test(string name, output bit known);
    known = name.len() > 8 && name.substr(0, 7) == "row_cut_";
    if (known)
      run_row_cut(name.substr(8, name.len() - 1));
  endtask
