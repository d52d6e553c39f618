`timescale 1ps/1ps

module egr_receiver (
    input  wire       tx_clk,
    input  wire [9:0] tx_data,
    output logic      tx_status
);
  import tb_pkg::*;

  localparam bit [39:0] IDLE_WORD = 40'hB4B4_B4B4_B4;
  localparam bit [39:0] START_WORD = 40'hC3C3_C3C3_C3;
  localparam bit [39:0] BASE_WORD = 40'h3C3C_3C3C_3C;
  localparam bit [15:0] PATTERN = 16'b0000_1111_1100_1010;
  localparam realtime BIT_PS = 1.0e6 / 600.0;
  localparam realtime ACK_DELAY = 2.0e6;

  typedef enum int {R_UNALIGNED, R_WAIT_START, R_NORMAL} rx_state_t;

  // status transmitter rate, slightly off nominal
  realtime status_bit_ps = 1.0e6 / 15.0 * 1.003;

  rx_state_t state = R_UNALIGNED;
  bit link_up;
  int alignments;

  // sequence numbers, unwrapped
  longint expected;
  longint acked_upto = -1;
  longint ack_sending = -1;
  int unacked;
  realtime last_accept_time;
  bit ack_pending;
  bit nak_pending;
  longint nak_value;
  bit base_pending;
  int bases_sent;
  bit hold_acks;
  int corrupt_count;

  // armed by a test: on the next start or base request word, an ACK e - 2 goes out ahead of
  // the answer, as if it had been queued or held before the word arrived. The word, the number
  // expected at it and the number of the first frame with a good crc after it are kept.
  bit stale_ack_armed;
  bit stale_pending;
  longint stale_value;
  realtime stale_time;
  realtime answer_time;
  bit [39:0] hook_word;
  realtime hook_time;
  longint hook_expected = -1;
  longint hook_first = -1;
  bit hook_waiting;

  // a broken link: every word is ignored, nothing is acknowledged and the
  // link state reads 0 until the test clears force_down
  bit force_down;
  int break_on_table = -1;
  realtime break_time;

  int frames_accepted;
  int naks_sent;
  int acks_sent;
  int duplicates;
  int writes_full;
  int writes_partial;
  int table_frames;
  int status_frames;
  int link_errors;
  realtime last_frame_time;

  // accepted frames that no ACK or NAK sent so far covers, with their words on the link
  longint held_numbers[$];
  int held_sizes[$];
  int held_words;
  int held_peak;
  realtime last_ack_time;

  // start of every frame, and every training word between frames (a resync burst or a retrain
  // beginning)
  realtime frame_start_time;
  realtime frame_start_times[$];
  realtime resync_times[$];
  int duplicate_tables;

  // table frames of a batch must come in partition order
  bit table_order;

  // one table frame refused as if its CRC were bad, and the NAK held until
  // nak_delay after that frame began, to give the NAK round trip a set length
  int nak_table_batch = -1;
  int nak_table_first;
  realtime nak_delay;
  realtime nak_not_before;
  realtime nak_frame_time;
  realtime nak_end_time;

  // unacknowledged words at each frame start, less the frame before it, which
  // the card may not count yet
  int start_held[$];

  // one ACK sent at this time, held or not
  realtime ack_at;
  realtime ack_at_end;

  // bit capture
  bit [15:0] history[10];
  int bit_in_word;
  bit [39:0] word_bits;
  int pattern_hits;

  // frame assembly
  byte unsigned frame[$];
  int frame_length;

  function automatic bit is_training(bit [39:0] word);
    return word == 40'h00_0000_0000 || word == 40'hFF_FFFF_FFFF || word == 40'h33_3333_3333
        || word == 40'h55_5555_5555;
  endfunction

  function automatic void hunt(string reason, bit send_nak);
    if (send_nak) begin
      nak_pending = 1;
      nak_value = expected;
      naks_sent++;
      note($sformatf("egress receiver NAK %0d: %s", expected, reason));
    end
    frame.delete();
    state = R_WAIT_START;
  endfunction

  function automatic void set_link(bit up);
    if (up != link_up)
      note(up ? "egress receiver link up" : "egress receiver link down");
    link_up = up;
  endfunction

  // payload handlers
  function automatic longint bytes_le(int first, int count);
    longint value = 0;
    for (int k = count - 1; k >= 0; k--)
      value = (value << 8) | frame[first + k];
    return value;
  endfunction

  function automatic void land_write(int kind, longint line, int first, int last, int data_start,
                                     longint frame_number);
    batch_job job = job_for_line(line, first, last);
    longint key = write_key(kind, line, first, last);
    bit [511:0] value;
    bit [63:0] valid;
    if (kind == 1)
      writes_full++;
    else
      writes_partial++;
    if (job == null) begin
      fail($sformatf("egress %s outside every region", write_text(key)));
      return;
    end
    if (!job.table_seen.size() || job.table_frames == 0 || job.table_time == 0)
      fail($sformatf("egress %s for batch %0d before its table was complete", write_text(key),
                     job.number));
    if (job.status_seen)
      job.notes.push_back($sformatf("write %s after the status frame", write_text(key)));
    if (job.got_writes.exists(key))
      job.got_writes[key]++;
    else
      job.got_writes[key] = 1;
    job.write_count++;
    job.last_write_sequence = frame_number;
    value = host_line.exists(line) ? host_line[line] : '0;
    valid = host_valid.exists(line) ? host_valid[line] : '0;
    for (int b = first; b <= last; b++) begin
      value[8 * b +: 8] = frame[data_start + b - (first / 8) * 8];
      valid[b] = 1'b1;
    end
    host_line[line] = value;
    host_valid[line] = valid;
  endfunction

  function automatic void take_table(longint frame_number);
    int number = int'(bytes_le(3, 2));
    int first = int'(bytes_le(5, 2));
    int entries = frame[7];
    batch_job job;
    table_frames++;
    if (!by_number.exists(number)) begin
      fail($sformatf("egress table frame for unknown batch %0d", number));
      return;
    end
    job = by_number[number];
    if (job.table_seen.size() == 0) begin
      job.table_seen = new[job.partitions];
      job.got_rows = new[job.partitions];
      job.got_bytes = new[job.partitions];
      job.got_offset = new[job.partitions];
    end
    if (job.table_frames == 0)
      job.first_table_time = frame_start_time;
    job.table_frames++;
    job.last_table_sequence = frame_number;
    if (job.status_seen)
      job.table_after_status++;
    if (first != job.next_table_first) begin
      job.table_order_errors++;
      if (table_order)
        note($sformatf("batch %0d table frame for partition %0d, %0d expected next", number, first,
                       job.next_table_first));
    end
    job.next_table_first = first + entries;
    if (number == break_on_table) begin
      break_on_table = -1;
      break_link();
    end
    for (int k = 0; k < entries; k++) begin
      int p = first + k;
      bit [79:0] entry = '0;
      for (int b = 0; b < 10; b++)
        entry[8 * b +: 8] = frame[8 + 10 * k + b];
      if (p >= job.partitions) begin
        fail($sformatf("batch %0d table entry for partition %0d of %0d", number, p, job.partitions));
        continue;
      end
      if (job.table_seen[p])
        fail($sformatf("batch %0d table entry %0d received twice", number, p));
      if (entry[79:75] != 0)
        fail($sformatf("batch %0d table entry %0d has bits 79:75 set", number, p));
      job.table_seen[p] = 1;
      job.got_rows[p] = entry[22:0];
      job.got_bytes[p] = entry[48:23];
      job.got_offset[p] = entry[74:49];
    end
    foreach (job.table_seen[p])
      if (!job.table_seen[p])
        return;
    job.table_time = $realtime;
    debug($sformatf("egress table of batch %0d complete", number));
  endfunction

  function automatic void take_status(longint frame_number);
    int number = int'(bytes_le(3, 2));
    batch_job job;
    status_frames++;
    if (!by_number.exists(number)) begin
      note($sformatf("egress status %0d cause %0d for batch %0d that no job used", frame[5], frame[6],
                     number));
      return;
    end
    job = by_number[number];
    if (job.number != number) begin
      // status of an abandoned first attempt
      if (frame[5] != 2)
        fail($sformatf("abandoned batch %0d (%s) reported status %0d", number, job.name, frame[5]));
      job.notes.push_back($sformatf("abandoned attempt %0d reported failed, cause %s", number,
                                    cause_name(frame[6])));
      return;
    end
    if (job.status_seen)
      fail($sformatf("batch %0d has a second status frame", number));
    job.status_seen = 1;
    job.status_value = frame[5];
    job.status_cause = frame[6];
    job.status_slot = frame[7];
    job.status_time = $realtime;
    job.status_acked_upto = acked_upto;
    note($sformatf("egress status: batch %0d (%s) %s cause %s", number, job.name,
                   frame[5] == 1 ? "complete" : frame[5] == 2 ? "failed" : "unknown",
                   cause_name(frame[6])));
  endfunction

  function automatic void frame_done();
    longint frame_number;
    bit [15:0] seq16 = 16'(bytes_le(1, 2));
    bit [15:0] distance;
    bit [31:0] crc = 32'hFFFF_FFFF;
    int n = frame.size();
    for (int k = 0; k < n - 4; k++)
      crc = crc32_byte(crc, frame[k]);
    crc = ~crc;
    if (crc != 32'(bytes_le(n - 4, 4))) begin
      hunt($sformatf("bad crc on frame type %02x frame_number %0d", frame[0], seq16), 1);
      link_errors++;
      return;
    end

    if (hook_waiting) begin
      hook_waiting = 0;
      hook_first = seq16;
    end

    distance = seq16 - expected[15:0];
    if (distance >= 16'h8000) begin
      duplicates++;
      if (frame[0] == 8'hF3)
        duplicate_tables++;
      ack_pending = 1;
      frame.delete();
      return;
    end
    if (distance != 0) begin
      hunt($sformatf("frame_number %0d above the expected one", seq16), 1);
      return;
    end
    if (corrupt_count > 0) begin
      corrupt_count--;
      hunt($sformatf("frame %0d corrupted on command", seq16), 1);
      return;
    end
    if (frame[0] == 8'hF3 && nak_table_batch >= 0 && int'(bytes_le(3, 2)) == nak_table_batch
        && int'(bytes_le(5, 2)) == nak_table_first) begin
      nak_table_batch = -1;
      nak_frame_time = frame_start_time;
      nak_not_before = frame_start_time + nak_delay;
      link_errors++;
      hunt($sformatf("table frame %0d of batch %0d corrupted on command", seq16, bytes_le(3, 2)), 1);
      return;
    end

    frame_number = expected;
    expected++;
    unacked++;
    frames_accepted++;
    last_accept_time = $realtime;
    held_numbers.push_back(frame_number);
    held_sizes.push_back((n + 4) / 5);
    held_words += (n + 4) / 5;
    if (held_words > held_peak)
      held_peak = held_words;
    last_frame_time = $realtime;
    if (unacked >= 8)
      ack_pending = 1;

    case (frame[0])
      8'hF1: land_write(1, bytes_le(3, 4), 0, 63, 7, frame_number);
      8'hF2: land_write(2, bytes_le(3, 4), frame[7], frame[8], 9, frame_number);
      8'hF3: take_table(frame_number);
      8'hF4: take_status(frame_number);
      default: ;
    endcase
    frame.delete();
  endfunction

  function automatic int frame_size();
    case (frame[0])
      8'hF1: return 75;
      8'hF2: return (frame.size() < 9) ? 0 : 13 + 8 * (frame[8] / 8 - frame[7] / 8 + 1);
      8'hF3: return (frame.size() < 8) ? 0 : 12 + 10 * frame[7];
      8'hF4: return 12;
      default: return -1;
    endcase
  endfunction

  // a base request word is taken as a start word, and answered with base e - 1 at once
  function automatic void take_start(bit [39:0] word);
    if (stale_ack_armed) begin
      stale_ack_armed = 0;
      stale_pending = 1;
      stale_value = expected - 2;
      hook_word = word;
      hook_time = $realtime;
      hook_expected = expected;
      hook_first = -1;
      hook_waiting = 1;
    end
    if (word == BASE_WORD)
      base_pending = 1;
    else
      ack_pending = 1;
  endfunction

  function automatic void take_word(bit [39:0] word);
    if (state == R_WAIT_START) begin
      if (word == START_WORD || word == BASE_WORD) begin
        state = R_NORMAL;
        take_start(word);
        debug(word == BASE_WORD ? "egress receiver saw the base request word"
                                : "egress receiver saw the start word");
      end
      return;
    end

    // between frames
    if (frame.size() == 0) begin
      if (word == START_WORD || word == BASE_WORD)
        take_start(word);
      if (word == IDLE_WORD || word == START_WORD || word == BASE_WORD)
        return;
      if (is_training(word)) begin
        resync_times.push_back($realtime);
        state = R_WAIT_START;
        return;
      end
      if (!(word[7:0] inside {8'hF1, 8'hF2, 8'hF3, 8'hF4})) begin
        link_errors++;
        hunt($sformatf("word %010x where a frame or idle word is due", word), 1);
        return;
      end
      frame_start_time = $realtime;
      frame_start_times.push_back($realtime);
      start_held.push_back(held_words - (held_sizes.size() != 0 ? held_sizes[held_sizes.size() - 1] : 0));
    end

    for (int b = 0; b < 5; b++) begin
      int size = frame_size();
      if (size > 0 && frame.size() >= size) begin
        if (word[8 * b +: 8] != 0)
          fail($sformatf("egress frame type %02x padding byte %02x", frame[0], word[8 * b +: 8]));
      end else
        frame.push_back(word[8 * b +: 8]);
    end
    frame_length = frame_size();
    if (frame[0] == 8'hF2 && frame.size() >= 9 && frame[7] > frame[8]) begin
      link_errors++;
      hunt("partial write with first byte after last", 1);
      return;
    end
    if (frame[0] == 8'hF3 && frame.size() >= 8 && (frame[7] == 0 || frame[7] > 32)) begin
      link_errors++;
      hunt($sformatf("table frame with %0d entries", frame[7]), 1);
      return;
    end
    if (frame_length > 0 && frame.size() >= frame_length)
      frame_done();
  endfunction

  // sample every lane half a bit after each clock edge
  always @(tx_clk) begin
    #(BIT_PS / 2);
    take_bits(tx_data);
  end

  function automatic void take_bits(logic [9:0] lanes);
    bit all_match = 1;
    if (force_down) begin
      state = R_UNALIGNED;
      set_link(0);
      pattern_hits = 0;
      frame.delete();
      return;
    end
    for (int j = 0; j < 10; j++) begin
      history[j] = {history[j][14:0], lanes[j] === 1'b1};
      if (history[j] != PATTERN)
        all_match = 0;
      word_bits[4 * j + bit_in_word] = lanes[j] === 1'b1;
    end
    bit_in_word++;

    // the last bit of TW3 closes a word on every lane at once
    if (all_match && state != R_NORMAL) begin
      pattern_hits++;
      if (bit_in_word != 4) begin
        bit_in_word = 0;
        pattern_hits = 1;
        if (state == R_WAIT_START) begin
          state = R_UNALIGNED;
          set_link(0);
        end
        return;
      end
      if (state == R_UNALIGNED && pattern_hits >= 4) begin
        state = R_WAIT_START;
        alignments++;
        set_link(1);
      end
    end
    if (bit_in_word == 4) begin
      bit_in_word = 0;
      if (state != R_UNALIGNED)
        take_word(word_bits);
    end
  endfunction

  function automatic void release_held(longint upto);
    while (held_numbers.size() != 0 && held_numbers[0] <= upto) begin
      held_words -= held_sizes[0];
      void'(held_numbers.pop_front());
      void'(held_sizes.pop_front());
    end
  endfunction

  // acknowledgement timer
  initial begin : ack_timer
    forever begin
      #(100000);
      if (unacked > 0 && $realtime - last_accept_time >= ACK_DELAY)
        ack_pending = 1;
    end
  end

  // status pair transmitter
  task automatic send_byte(bit [7:0] value);
    tx_status = 1'b0;
    #(status_bit_ps);
    for (int k = 0; k < 8; k++) begin
      tx_status = value[k];
      #(status_bit_ps);
    end
    tx_status = 1'b1;
    #(status_bit_ps);
  endtask

  task automatic send_message(bit [7:0] kind, bit [15:0] argument);
    send_byte(8'hA5);
    send_byte(kind);
    send_byte(argument[7:0]);
    send_byte(argument[15:8]);
    send_byte(message_crc(kind, argument));
  endtask

  initial begin : status_transmitter
    realtime last_state_time;
    bit reported;
    bit timed;
    longint value;
    tx_status = 1'b1;
    last_state_time = 0;
    reported = 0;
    forever begin
      if (force_down) begin
        nak_pending = 0;
        ack_pending = 0;
        base_pending = 0;
        stale_pending = 0;
        if (reported || $realtime - last_state_time > 20.0e6) begin
          reported = 0;
          last_state_time = $realtime;
          send_message(8'h13, 16'd0);
        end else
          #(50000);
      end else if (stale_pending) begin
        stale_pending = 0;
        stale_time = $realtime;
        note($sformatf("egress receiver sends the older ACK %0d ahead of its answer", stale_value));
        send_message(8'h11, 16'(stale_value));
      end else if (base_pending) begin
        base_pending = 0;
        value = expected - 1;
        ack_pending = 0;
        unacked = 0;
        ack_sending = value;
        answer_time = $realtime;
        send_message(8'h14, 16'(value));
        release_held(value);
        bases_sent++;
        if (value > acked_upto)
          acked_upto = value;
      end else if (nak_pending && $realtime < nak_not_before) begin
        #(50000);
      end else if (nak_pending) begin
        nak_pending = 0;
        value = nak_value;
        ack_pending = 0;
        unacked = 0;
        ack_sending = value - 1;
        send_message(8'h12, 16'(value));
        nak_end_time = $realtime;
        release_held(value - 1);
        if (value - 1 > acked_upto)
          acked_upto = value - 1;
      end else if ((ack_pending && !hold_acks) || (ack_at != 0 && $realtime >= ack_at)) begin
        timed = ack_at != 0 && $realtime >= ack_at;
        ack_at = 0;
        ack_pending = 0;
        unacked = 0;
        value = expected - 1;
        ack_sending = value;
        send_message(8'h11, 16'(value));
        if (timed)
          ack_at_end = $realtime;
        release_held(value);
        last_ack_time = $realtime;
        acks_sent++;
        if (value > acked_upto)
          acked_upto = value;
      end else if ((reported != link_up || $realtime - last_state_time > 20.0e6)
                   && !(ack_at != 0 && ack_at - $realtime < 4.0e6)) begin
        reported = link_up;
        last_state_time = $realtime;
        send_message(8'h13, {15'd0, link_up});
      end else if (ack_at > $realtime && ack_at - $realtime < 50000)
        #(ack_at - $realtime);
      else
        #(50000);
    end
  end

  task automatic corrupt_frames(int count);
    corrupt_count = count;
  endtask

  function automatic void break_link();
    force_down = 1;
    break_time = $realtime;
    note($sformatf("egress receiver link broken, acknowledged up to %0d", acked_upto));
  endfunction

  function automatic void mend_link();
    force_down = 0;
    note("egress receiver mended, hunting for training words");
  endfunction

endmodule
