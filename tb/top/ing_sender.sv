`timescale 1ps/1ps

module ing_sender (
    output logic       rx_clk,
    output logic [7:0] rx_data,
    input  wire        rx_status
);
  import tb_pkg::*;

  localparam bit [31:0] IDLE_WORD = 32'hB4B4_B4B4;
  localparam bit [31:0] TRAIN_WORD[4] = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h3333_3333, 32'h5555_5555};
  localparam realtime BIT_PS = 1.0e6 / 600.0;
  localparam realtime STATUS_BIT_PS = 1.0e6 / 15.0;

  typedef enum int {S_IDLE, S_TRAIN, S_RUN} state_t;

  // oscillator and skew settings
  real ppm_limit = 200.0;
  realtime drift_period = 400.0e6;
  real drift_phase;
  int skew_bits[8];
  realtime skew_ps[8];
  int lane_order[8];
  bit clock_stopped;

  // Each edge of a lane lands at a uniform random point of its jitter span,
  // drawn from a generator of its own so that the traffic draws stay as they were.
  realtime jitter_ps[8];
  bit jitter_on;
  bit [31:0] jitter_state = 32'h2F6B_1D93;

  // traffic settings
  int stall_percent = 20;
  int stall_max = 24;
  bit hold_batches;
  bit [63:0] random_state = 64'h1234_5678_9ABC_DEF1;

  // link state
  state_t state = S_IDLE;
  int train_index;
  bit [15:0] frame_limit;
  bit frame_limit_valid;
  bit [15:0] batch_limit;
  bit batch_limit_valid;
  bit [15:0] frames_sent;
  bit [15:0] next_batch;
  int train_requests;
  int train_dones;
  int trainings;
  int bad_messages;
  int frames_total;
  realtime trained_time;

  // frame in flight
  bit [31:0] frame_words[$];
  int frame_kind;
  batch_job frame_job;
  batch_job current;
  longint current_sent;
  int stall_count;

  // rate measurement
  longint payload_bytes;
  realtime first_payload_time;
  realtime last_payload_time;

  function automatic bit [31:0] next_random();
    random_state = random_state * 64'd6364136223846793005 + 64'd1442695040888963407;
    return random_state[63:32];
  endfunction

  task automatic configure(int seed, int skew_limit_bits);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed);
    void'(next_random());
    drift_phase = (next_random() % 1000) / 1000.0;
    for (int j = 0; j < 8; j++) begin
      skew_bits[j] = (skew_limit_bits > 0) ? int'(next_random() % (skew_limit_bits + 1)) : 0;
      skew_ps[j] = 100.0 + (next_random() % 1400);
    end
    sort_lanes();
    for (int j = 0; j < 8; j++)
      note($sformatf("ingress lane %0d skew %0d bits + %0.0f ps", j, skew_bits[j], skew_ps[j]));
  endtask

  // events in the bit loop are issued in increasing sub-bit skew
  function automatic void sort_lanes();
    for (int j = 0; j < 8; j++)
      lane_order[j] = j;
    for (int a = 0; a < 8; a++)
      for (int b = a + 1; b < 8; b++)
        if (skew_ps[lane_order[b]] < skew_ps[lane_order[a]]) begin
          int t = lane_order[a];
          lane_order[a] = lane_order[b];
          lane_order[b] = t;
        end
  endfunction

  // A lane's edges must all fall inside their own bit, or the bit loop would
  // run late, so delay and jitter together stay below the unit interval.
  function automatic void set_lane(int lane, int bits, realtime delay, realtime jitter);
    if (bits < 0 || bits > 8 || delay < 0.0 || jitter < 0.0 || delay + jitter > BIT_PS - 60.0) begin
      fail($sformatf("ingress lane %0d cannot take %0d bits + %0.0f ps with %0.0f ps jitter", lane, bits,
                     delay, jitter));
      return;
    end
    skew_bits[lane] = bits;
    skew_ps[lane] = delay;
    jitter_ps[lane] = jitter;
    jitter_on = 0;
    for (int j = 0; j < 8; j++)
      jitter_on |= jitter_ps[j] > 0.0;
    sort_lanes();
    note($sformatf("ingress lane %0d set to %0d bits + %0.0f ps, jitter %0.0f ps", lane, bits, delay, jitter));
  endfunction

  function automatic realtime jitter_draw(realtime span);
    jitter_state ^= jitter_state << 13;
    jitter_state ^= jitter_state >> 17;
    jitter_state ^= jitter_state << 5;
    return span * (jitter_state % 4096) / 4096.0;
  endfunction

  function automatic real current_ppm();
    real position = $realtime / drift_period + drift_phase;
    real fraction = position - $floor(position);
    real triangle = (fraction < 0.5) ? (4.0 * fraction - 1.0) : (3.0 - 4.0 * fraction);
    return ppm_limit * triangle;
  endfunction

  // credits, compared mod 2^16
  function automatic bit frame_credit();
    bit [15:0] room = frame_limit - frames_sent;
    return frame_limit_valid && room != 0 && room < 16'h8000;
  endfunction

  function automatic bit batch_credit(bit [15:0] number);
    bit [15:0] room = batch_limit - number;
    return batch_limit_valid && room != 0 && room < 16'h8000;
  endfunction

  // frames
  function automatic void push_frame(int kind, bit [31:0] payload[$], int bytes, bit corrupt);
    bit [31:0] crc = 32'hFFFF_FFFF;
    bit [31:0] header = {8'hFB, 4'(kind), 10'd0, 10'(bytes - 1)};
    frame_words.delete();
    frame_words.push_back(header);
    foreach (payload[k])
      frame_words.push_back(payload[k]);
    foreach (frame_words[k])
      for (int b = 0; b < 4; b++)
        crc = crc32_byte(crc, frame_words[k][8 * b +: 8]);
    crc = ~crc;
    if (corrupt)
      crc = crc ^ 32'h0000_0100;
    frame_words.push_back(crc);
    frame_kind = kind;
    frames_sent++;
    frames_total++;
  endfunction

  function automatic bit start_frame();
    bit [31:0] payload[$];
    bit corrupt;
    if (!frame_credit())
      return 0;

    // begin frame of the next queued batch
    if (current == null) begin
      if (send_queue.size() == 0 || hold_batches || !batch_credit(next_batch))
        return 0;
      current = send_queue.pop_front();
      if (current.number >= 0) begin
        current.notes.push_back($sformatf("resent, was batch %0d", current.number));

        // the card may report the abandoned attempt before the sender learns of the retrain
        if ((current.status_seen && current.status_value != 2) || (current.history_seen && !current.history_failed))
          fail($sformatf("abandoned batch %0d (%s) reported complete", current.number, current.name));
        current.status_seen = 0;
        current.history_seen = 0;
        current.history_count = 0;
      end
      current.number = next_batch;
      next_batch++;
      by_number[current.number] = current;
      current.state = JOB_SENDING;
      current.frames = 0;
      current.begin_time = $realtime;
      current_sent = 0;
      payload.push_back({current.number[15:0], 14'd0, 2'(current.slot)});
      payload.push_back(32'd0);
      corrupt = current.corrupt_frame == 0;
      push_frame(1, payload, 8, corrupt);
      if (corrupt)
        current.corrupt_frame = -1;
      frame_job = current;
      current.frames++;
      debug($sformatf("ingress begin batch %0d slot %0d (%s)", current.number, current.slot, current.name));
      return 1;
    end

    corrupt = current.corrupt_frame == current.frames;
    if (corrupt) begin
      current.corrupt_frame = -1;
      note($sformatf("ingress corrupts frame %0d of batch %0d", current.frames, current.number));
    end

    // data frames of 512 bytes, the last one short
    if (current_sent < current.length) begin
      longint bytes = current.length - current_sent;
      if (bytes > 512)
        bytes = 512;
      for (longint k = 0; k < bytes; k += 4) begin
        bit [31:0] word = 32'd0;
        for (int b = 0; b < 4; b++)
          if (k + b < bytes)
            word[8 * b +: 8] = current.data[current_sent + k + b];
        payload.push_back(word);
      end
      push_frame(2, payload, int'(bytes), corrupt);
      if (payload_bytes == 0)
        first_payload_time = $realtime;
      payload_bytes += bytes;
      current_sent += bytes;
    end else begin
      payload.push_back(current.declared[31:0]);
      payload.push_back(32'd0);
      push_frame(3, payload, 8, corrupt);
    end
    frame_job = current;
    current.frames++;
    return 1;
  endfunction

  // called once the last word of a frame has been taken
  function automatic void frame_sent();
    if (frame_job == null)
      return;
    if (frame_kind == 2 && current_sent == frame_job.length) begin
      frame_job.last_row_time = $realtime + (5 + 4) * BIT_PS;
      last_payload_time = $realtime;
    end
    if (frame_kind == 3) begin
      frame_job.state = JOB_SENT;
      frame_job.end_time = $realtime;
      if (frame_job.length == 0)
        frame_job.last_row_time = $realtime;
      current = null;
    end
    if (!frame_job.no_stalls && stall_percent > 0 && (next_random() % 100) < stall_percent)
      stall_count = 1 + int'(next_random() % stall_max);
    frame_job = null;
  endfunction

  function automatic bit [31:0] next_word();
    bit [31:0] word;
    if (state == S_TRAIN) begin
      word = TRAIN_WORD[train_index];
      train_index = (train_index + 1) % 4;
      return word;
    end
    if (frame_words.size() == 0) begin
      if (state != S_RUN)
        return IDLE_WORD;
      if (stall_count > 0) begin
        stall_count--;
        return IDLE_WORD;
      end
      if (!start_frame())
        return IDLE_WORD;
    end
    word = frame_words.pop_front();
    if (frame_words.size() == 0)
      frame_sent();
    return word;
  endfunction

  // abandon at the next word and train
  function automatic void begin_training();
    frame_words.delete();
    frame_job = null;
    stall_count = 0;
    if (current != null) begin
      current.state = JOB_ABORTED;
      note($sformatf("ingress abandons batch %0d (%s)", current.number, current.name));
      current = null;
    end
    state = S_TRAIN;
    train_index = 0;
    frame_limit_valid = 0;
    batch_limit_valid = 0;
    trainings++;
  endfunction

  function automatic void training_done(bit [15:0] number);
    batch_job resend[$];
    // every batch from the reported number on that had begun is lost
    foreach (jobs[k]) begin
      batch_job job = jobs[k];
      if ((job.state == JOB_SENT || job.state == JOB_ABORTED) && job.number >= 0
          && job.begin_time >= trained_time && !(job.status_seen && job.status_value == 1)
          && (16'(job.number) - number) < 16'h8000) begin
        if (job.state == JOB_SENT)
          note($sformatf("ingress counts sent batch %0d as lost", job.number));
        job.state = JOB_ABORTED;
        if (!job.counted_lost) begin
          job.counted_lost = 1;
          job.lost_time = $realtime;
        end
      end
      if (job.state == JOB_ABORTED && job.resend_on_abort) begin
        job.state = JOB_QUEUED;
        resend.push_back(job);
      end
    end
    for (int k = resend.size() - 1; k >= 0; k--)
      send_queue.push_front(resend[k]);
    next_batch = number;
    frames_sent = 0;
    state = S_RUN;
    trained_time = $realtime;
    train_dones++;
    note($sformatf("ingress trained, next batch %0d", number));
  endfunction

  // status pair messages
  function automatic void handle_message(bit [7:0] kind, bit [15:0] argument);
    case (kind)
      8'h01: if (state == S_RUN) begin
        if (frame_limit_valid && (argument - frame_limit) >= 16'h8000)
          fail($sformatf("ingress frame credit limit went back from %0d to %0d", frame_limit, argument));
        frame_limit = argument;
        frame_limit_valid = 1;
      end
      8'h02: if (state == S_RUN) begin
        batch_limit = argument;
        batch_limit_valid = 1;
      end
      8'h03: begin
        train_requests++;
        if (state != S_TRAIN)
          begin_training();
      end
      8'h04: if (state == S_TRAIN)
        training_done(argument);
      default: bad_messages++;
    endcase
  endfunction

  bit [7:0] message[$];

  initial begin : status_receiver
    bit [7:0] value;
    bit [7:0] crc;
    forever begin
      @(negedge rx_status);
      #(STATUS_BIT_PS / 2);
      if (rx_status !== 1'b0)
        continue;
      for (int k = 0; k < 8; k++) begin
        #(STATUS_BIT_PS);
        value[k] = rx_status;
      end
      #(STATUS_BIT_PS);
      if (rx_status !== 1'b1) begin
        bad_messages++;
        message.delete();
        continue;
      end
      if (message.size() == 0 && value != 8'hA5)
        continue;
      message.push_back(value);
      if (message.size() == 5) begin
        crc = message_crc(message[1], {message[3], message[2]});
        if (crc == message[4])
          handle_message(message[1], {message[3], message[2]});
        else
          bad_messages++;
        message.delete();
      end
    end
  end

  // bit loop: the forwarded clock toggles every bit, lanes follow with their skew
  bit lane_history[8][16];

  initial begin : bit_loop
    realtime start;
    realtime period;
    realtime elapsed;
    longint index;
    bit [31:0] word;
    realtime due[8];
    int order[8];
    int swap;
    rx_clk = 1'b0;
    rx_data = 8'd0;
    index = 0;
    start = $realtime;
    forever begin
      if (clock_stopped) begin
        rx_clk = 1'b0;
        wait (!clock_stopped);
        start = $realtime;
      end
      period = BIT_PS / (1.0 + current_ppm() * 1.0e-6);
      if (index % 4 == 0) begin
        word = next_word();
        for (int j = 0; j < 8; j++)
          for (int b = 0; b < 4; b++)
            lane_history[j][(index + b) % 16] = word[4 * j + b];
      end
      rx_clk = (index % 2) == 0;
      elapsed = 0.0;
      for (int j = 0; j < 8; j++) begin
        due[j] = skew_ps[j];
        order[j] = lane_order[j];
      end
      // Whole picoseconds only: two edges less than 0.5 ps apart would be
      // split by a #0, after which Verilator may wake the lane's readers only
      // at the next event, so the edge would arrive late.
      if (jitter_on) begin
        for (int j = 0; j < 8; j++)
          due[j] += $floor(jitter_draw(jitter_ps[j]));
        for (int a = 1; a < 8; a++)
          for (int b = a; b > 0 && due[order[b]] < due[order[b - 1]]; b--) begin
            swap = order[b];
            order[b] = order[b - 1];
            order[b - 1] = swap;
          end
      end
      for (int e = 0; e < 8; e++) begin
        automatic int j = order[e];
        if (due[j] > elapsed) begin
          #(due[j] - elapsed);
          elapsed = due[j];
        end
        rx_data[j] = lane_history[j][(index - skew_bits[j] + 16) % 16];
      end
      start = start + period;
      if (start > $realtime)
        #(start - $realtime);
      index++;
    end
  end

  task automatic stop_clock(realtime length);
    note($sformatf("ingress clock stops for %0.1f us", length / 1.0e6));
    clock_stopped = 1;
    #(length);
    clock_stopped = 0;
    note("ingress clock runs again");
  endtask

  // The lane with the least whole-bit delay moves, so the spread between lanes
  // stays within the four bits that configure() allows.
  task automatic step_skew(int bits);
    int lane = 0;
    for (int j = 1; j < 8; j++)
      if (skew_bits[j] < skew_bits[lane])
        lane = j;
    skew_bits[lane] += bits;
    note($sformatf("ingress lane %0d skew steps by %0d bits to %0d bits", lane, bits, skew_bits[lane]));
  endtask

  function automatic bit training();
    return state == S_TRAIN;
  endfunction

  function automatic bit running();
    return state == S_RUN && frame_limit_valid && batch_limit_valid;
  endfunction

  function automatic real payload_rate();
    if (last_payload_time <= first_payload_time)
      return 0.0;
    return payload_bytes * 8.0 / ((last_payload_time - first_payload_time) * 1.0e-12) / 1.0e9;
  endfunction

endmodule
