  // sequence base after a reset of the tx or core domain, with an older ACK
  // on the egress status pair between the card's word and the receiver's answer

  localparam bit [39:0] BASE_REQUEST_WORD = 40'h3C3C_3C3C_3C;
  localparam realtime RESYNC_LIMIT = 1500.0 * US;

  task automatic wait_table(batch_job job, realtime limit);
    realtime start = $realtime;
    while (job.table_time == 0 && $realtime - start < limit)
      #(1.0 * US);
  endtask

  // the word that the hook fired on, its answer and the first frame after it
  task automatic check_first_frame(string name, realtime write_time);
    realtime start = $realtime;
    string word_name;
    while ((egress.hook_time < write_time || egress.hook_first < 0) && $realtime - start < RESYNC_LIMIT)
      #(1.0 * US);
    if (egress.hook_time < write_time) begin
      fail($sformatf("%s: no start or base request word within %0.0f us of the reset", name,
                     RESYNC_LIMIT / US));
      return;
    end
    word_name = egress.hook_word == BASE_REQUEST_WORD ? "base request" : "start";
    note($sformatf("%s: %s word %0.1f us after the reset write, receiver expects %0d, older ACK %0d",
                   name, word_name, (egress.hook_time - write_time) / US, egress.hook_expected,
                   egress.stale_value));
    if (egress.hook_word != BASE_REQUEST_WORD)
      fail($sformatf("%s: the first resync burst after the reset ends with %010x, not the base request word",
                     name, egress.hook_word));
    else if (egress.answer_time <= egress.stale_time)
      fail($sformatf("%s: the base answer did not follow the older ACK", name));
    if (egress.hook_first < 0)
      fail($sformatf("%s: no frame after the resync burst within %0.0f us", name, RESYNC_LIMIT / US));
    else if (egress.hook_first != egress.hook_expected[15:0])
      fail($sformatf("%s: the first frame after the resync burst is numbered %0d, the receiver expects %0d",
                     name, egress.hook_first, egress.hook_expected[15:0]));
    else
      note($sformatf("%s: the first frame after the resync burst is numbered %0d", name, egress.hook_first));
  endtask

  // jobs[0] completes ahead of the reset, jobs[1] is in pass two (or pass one)
  // at the reset, and the last job is sent after it
  task automatic run_sequence_base(int bit_index, bit pass_two, string name);
    int errors_before = errors;
    bit core = bit_index == 7;
    batch_job lead = jobs[0];
    batch_job caught_job = jobs[1];
    batch_job last = jobs[jobs.size() - 1];
    int caught[$];
    int duplicates_before;
    realtime write_time;
    logic [31:0] value;

    egress.table_order = 1;
    submit(lead);
    wait_final(lead);
    for (int k = 1; k < jobs.size() - 1; k++)
      submit(jobs[k]);
    if (pass_two) begin
      wait_table(caught_job, 1000.0 * US);
      #(5.0 * US);
      if (caught_job.table_time == 0 || caught_job.status_seen || caught_job.write_count == 0)
        fail($sformatf("%s: %s is not in pass two at the reset (table %0d, %0d writes, status %0d)", name,
                       caught_job.name, caught_job.table_time != 0, caught_job.write_count,
                       caught_job.status_seen));
    end else begin
      wait_begun(caught_job);
      #(20.0 * US);
      if (caught_job.state != JOB_SENDING || caught_job.table_frames != 0)
        fail($sformatf("%s: %s is not in pass one at the reset", name, caught_job.name));
    end

    // the hook is armed ahead of the write, and the word it fires on must follow the write
    duplicates_before = egress.duplicates;
    egress.stale_ack_armed = 1;
    write_time = $realtime;
    spi.write_reg(REG_CONTROL, 32'(1) << bit_index);
    catch_batches(core ? "CORE_RESET" : "DOMAIN_RESET", core, write_time, caught);
    note($sformatf("%s: reset of domain bit %0d with %0d batches in flight", name, bit_index, caught.size()));

    // a batch in pass one at a tx reset has no frame queued, so it must complete
    if (!pass_two)
      caught_job.either_outcome = 0;
    if (core) begin
      spi.read_reg(REG_RESET_CAUSE, value);
      if (value[0] !== 1'b1)
        fail($sformatf("RESET_CAUSE reads %08x after a core reset", value));
    end

    check_first_frame(name, write_time);
    settle_caught(caught);
    if (core)
      check_core_reset_recorded(caught);
    last.slot = 0;
    submit(last);
    wait_all();
    if (egress.duplicates != duplicates_before)
      fail($sformatf("%s: %0d frames discarded as duplicates after the reset", name,
                     egress.duplicates - duplicates_before));
    check_directed(name, errors_before);
  endtask

  task automatic run_sequence_base_test(string name, output bit known);
    known = 1;
    case (name)
      "base_tx_pass_two":   run_sequence_base(5, 1, name);
      "base_tx_pass_one":   run_sequence_base(5, 0, name);
      "base_core_pass_two": run_sequence_base(7, 1, name);
      default: known = 0;
    endcase
  endtask
