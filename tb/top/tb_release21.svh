  localparam bit [7:0] REG_VERSION = 8'h0F;
  localparam bit [7:0] REG_TRAIN_LANE = 8'h30;
  localparam bit [7:0] REG_UNNAMED = 8'h38;
  localparam bit [31:0] ID_VALUE = 32'h4952_4250;
  localparam bit [31:0] VERSION_VALUE = 32'h0202_0001;
  localparam bit [31:0] STRING_PROBE = 32'h0000_0100;
  localparam bit [31:0] CONTROL_STRING = 32'h0000_0008;

  // identification

  task automatic read_id_until_valid(string step, output int reads);
    logic [31:0] value;
    reads = 0;
    do begin
      spi.read_reg(REG_ID, value);
      reads++;
    end while (value !== ID_VALUE && reads < 50);
    if (value !== ID_VALUE)
      fail($sformatf("%s: ID reads %08x after %0d reads", step, value, reads));
  endtask

  // a core reset within the steps shows as ID not reading its value or as
  // RESET_CAUSE bit 0, and none falls in these tests
  task automatic check_no_reset(string step);
    logic [31:0] value;
    spi.read_reg(REG_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("%s: ID reads %08x", step, value));
    spi.read_reg(REG_RESET_CAUSE, value);
    if (value[0] !== 1'b0)
      fail($sformatf("%s: RESET_CAUSE reads %08x", step, value));
  endtask

  // steps 1 and 2 of the identification
  task automatic identify_card(string step);
    logic [31:0] version;
    int reads;
    read_id_until_valid(step, reads);
    spi.write_reg(REG_RESET_CAUSE, 32'h0000_0001);
    spi.read_reg(REG_VERSION, version);
    check_no_reset(step);
    note($sformatf("%s: ID after %0d reads, VERSION %08x (release %0d.%0d, features %04x)", step, reads,
                   version, version[31:24], version[23:16], version[15:0]));
    if (version !== VERSION_VALUE)
      fail($sformatf("%s: VERSION reads %08x, expected %08x", step, version, VERSION_VALUE));
  endtask

  // steps 3 to 5, which a host of release 2.1 needs only on a card whose
  // VERSION reads zero
  task automatic probe_string_register(int slot);
    logic [31:0] control, kept, value;
    spi.read_reg(slot_reg(slot, 0), control);
    if (control[1] !== 1'b0)
      fail($sformatf("slot %0d is busy (%08x) at the SLOT_STRING probe", slot, control));
    spi.read_reg(slot_reg(slot, 7), kept);
    check_no_reset("SLOT_STRING probe");
    spi.write_reg(slot_reg(slot, 7), STRING_PROBE);
    spi.read_reg(slot_reg(slot, 7), value);
    if (value !== STRING_PROBE)
      fail($sformatf("slot %0d SLOT_STRING reads %08x after a write of %08x", slot, value, STRING_PROBE));
    spi.write_reg(slot_reg(slot, 7), kept);
    if (control[0])
      spi.write_reg(slot_reg(slot, 0), control);
    check_no_reset("SLOT_STRING probe");
    spi.read_reg(slot_reg(slot, 7), value);
    if (value !== kept)
      fail($sformatf("slot %0d SLOT_STRING reads %08x after the kept %08x was written back", slot, value,
                     kept));
    spi.read_reg(slot_reg(slot, 0), value);
    if (value !== control)
      fail($sformatf("slot %0d control reads %08x after the SLOT_STRING probe, %08x before", slot, value,
                     control));
    note($sformatf("slot %0d SLOT_STRING probe: kept %08x, read %08x back, control %08x", slot, kept,
                   STRING_PROBE, value));
  endtask

  // descriptor registers as the interface manual gives them

  function automatic bit [31:0] column_register(batch_job job, int k);
    if (k >= job.columns)
      return 32'd0;
    return {4'd0, 12'(job.column_offset[k]), 11'd0, 5'(job.column_width[k])};
  endfunction

  function automatic bit [31:0] string_register(batch_job job);
    return {18'd0, 6'(string_maximum[job.id]), 4'd0, string_columns[job.id]};
  endfunction

  function automatic bit [31:0] control_register(batch_job job);
    return {26'd0, 2'(job.columns - 1), 4'b0001};
  endfunction

  // columns, partitions and base
  task automatic write_columns(batch_job job, int slot);
    for (int k = 0; k < 4; k++)
      spi.write_reg(slot_reg(slot, 1 + k), column_register(job, k));
    spi.write_reg(slot_reg(slot, 5), 32'(job.partitions));
    spi.write_reg(slot_reg(slot, 6), job.base[31:0]);
  endtask

  task automatic check_slot(int slot, bit [31:0] expected, string step);
    logic [31:0] value;
    spi.read_reg(slot_reg(slot, 0), value);
    if (value !== expected)
      fail($sformatf("%s: slot %0d control reads %08x, expected %08x", step, slot, value, expected));
    else
      note($sformatf("%s: slot %0d control %08x", step, slot, value));
  endtask

  task automatic check_string(int slot, bit [31:0] expected, string step);
    logic [31:0] value;
    spi.read_reg(slot_reg(slot, 7), value);
    if (value !== expected)
      fail($sformatf("%s: slot %0d SLOT_STRING reads %08x, expected %08x", step, slot, value, expected));
  endtask

  task automatic validate(int slot, bit [31:0] control, bit [31:0] expected, string step);
    spi.write_reg(slot_reg(slot, 0), control);
    check_slot(slot, expected, step);
  endtask

  task automatic write_string_host(batch_job job, int slot, string step);
    write_columns(job, slot);
    spi.write_reg(slot_reg(slot, 7), string_register(job));
    validate(slot, control_register(job), control_register(job) | CONTROL_STRING, step);
  endtask

  task automatic send(batch_job job, int slot);
    job.slot = slot;
    submit(job, 0);
  endtask

  // a core reset by CONTROL bit 7 with no batch in flight, until both links
  // are up and ID reads its value
  task automatic reset_core_idle();
    logic [31:0] value;
    int trainings = ingress.trainings;
    int reads;
    foreach (jobs[k])
      if (jobs[k].state != JOB_WAITING)
        wait_final(jobs[k]);
    read_history();
    poll_history = 0;
    spi.write_reg(REG_CONTROL, 32'h0000_0080);
    while (ingress.trainings == trainings || !(ingress.running() && egress.link_up))
      #(5.0 * US);
    read_id_until_valid("after the core reset", reads);
    spi.read_reg(REG_RESET_CAUSE, value);
    if (value[0] !== 1'b1)
      fail($sformatf("RESET_CAUSE reads %08x after the core reset", value));
    poll_history = 1;
    note("core reset done, links up");
  endtask

  // ID, VERSION, VERSION in a board reset, and the SLOT_STRING probe on a
  // slot that holds a fixed descriptor and on one that holds a string one
  task automatic run_identify();
    int errors_before = errors;
    batch_job fixed = jobs[0];
    batch_job text = jobs[1];
    logic [31:0] value;

    identify_card("power-on");
    spi.write_reg(REG_VERSION, 32'hFFFF_FFFF);
    spi.read_reg(REG_VERSION, value);
    if (value !== VERSION_VALUE)
      fail($sformatf("VERSION reads %08x after a write of ffffffff", value));
    spi.read_reg(REG_UNNAMED, value);
    if (value !== 32'd0)
      fail($sformatf("unnamed address %02x reads %08x", REG_UNNAMED, value));

    poll_history = 0;
    clocks.rst_n_low();
    #(3.0 * US);
    spi.read_reg(REG_VERSION, value);
    if (value !== 32'd0)
      fail($sformatf("VERSION reads %08x with the card in reset", value));
    spi.read_reg(REG_ID, value);
    if (value !== 32'd0)
      fail($sformatf("ID reads %08x with the card in reset", value));
    else
      note("VERSION and ID read zero with rst_n held low");
    clocks.release_reset();
    identify_card("board reset");
    poll_history = 1;
    while (!(ingress.running() && egress.link_up))
      #(5.0 * US);

    write_columns(fixed, 0);
    spi.write_reg(slot_reg(0, 7), 32'd0);
    validate(0, control_register(fixed), control_register(fixed), "fixed descriptor");
    write_string_host(text, 1, "string descriptor");
    probe_string_register(0);
    probe_string_register(1);
    probe_string_register(2);
    check_string(1, string_register(text), "string descriptor after the probe");
    check_directed("identify", errors_before);

    send(fixed, 0);
    send(text, 1);
    wait_all();
  endtask

  // Register script of the string column scope tests, written by run_tb.py
  // with every read value and every batch's descriptor from the reference
  // model's slots: write, read (with the value to expect), core_reset, send
  // (job and slot), wait (job) and refused (the writes refused in all).
  task automatic run_slot_script(string name);
    int errors_before = errors;
    string path;
    string lines[$];
    int address, value, job, slot, count;
    logic [31:0] got, refused_start, refused_end;
    if (!$value$plusargs("script=%s", path) || !read_lines(path, lines) || lines.size() == 0) begin
      fail("no slot script given");
      return;
    end
    spi.read_reg(REG_WRITE_REFUSED, refused_start);
    foreach (lines[k]) begin
      if ($sscanf(lines[k], "write %h %h", address, value) == 2)
        spi.write_reg(8'(address), 32'(value));
      else if ($sscanf(lines[k], "read %h %h", address, value) == 2) begin
        spi.read_reg(8'(address), got);
        if (got !== 32'(value))
          fail($sformatf("script line %0d: %02x reads %08x, the model gives %08x", k + 1, address, got, value));
        else
          note($sformatf("script line %0d: %02x reads %08x", k + 1, address, got));
      end else if (lines[k] == "core_reset")
        reset_core_idle();
      else if ($sscanf(lines[k], "send %d %d", job, slot) == 2 && job >= 0 && job < jobs.size())
        send(jobs[job], slot);
      else if ($sscanf(lines[k], "wait %d", job) == 1 && job >= 0 && job < jobs.size())
        wait_final(jobs[job]);
      else if ($sscanf(lines[k], "refused %d", count) == 1) begin
        spi.read_reg(REG_WRITE_REFUSED, refused_end);
        if (refused_end - refused_start != count)
          fail($sformatf("WRITE_REFUSED went from %0d to %0d, the script has %0d refused writes",
                         refused_start, refused_end, count));
      end else begin
        fail($sformatf("script line %0d does not parse: %s", k + 1, lines[k]));
        break;
      end
    end
    check_directed(name, errors_before);
    wait_all();
  endtask

  // Training record. The testbench's lanes are the ingress sender's delays
  // and jitter, the DELAYF model's 25 ps taps and the IDDRX2F model's 120 ps
  // aperture, centred on the sampling edge, so a lane's stable window and
  // the run of taps inside it follow from its settings.
  localparam real UNIT_INTERVAL_PS = 1.0e6 / 600.0;
  localparam real TAP_DELAY_PS = 25.0;
  localparam real APERTURE_PS = 120.0;

  // lane settings: whole bits, delay within the bit in ps, jitter span in ps
  localparam int FIRST_BITS[8] = '{2, 1, 3, 0, 4, 1, 2, 0};
  localparam int FIRST_DELAY[8] = '{289, 161, 889, 1189, 489, 689, 189, 439};
  localparam int FIRST_JITTER[8] = '{0, 25, 50, 75, 100, 125, 150, 200};
  localparam int SECOND_BITS[8] = '{2, 1, 3, 0, 1, 3, 4, 2};
  localparam int SECOND_DELAY[8] = '{289, 161, 889, 1189, 1089, 289, 889, 161};
  localparam int SECOND_JITTER[8] = '{0, 25, 50, 75, 200, 0, 150, 100};

  int lane_bits[8];
  real lane_delay[8];
  real lane_jitter[8];

  function automatic void load_settings(bit second);
    for (int j = 0; j < 8; j++) begin
      lane_bits[j] = second ? SECOND_BITS[j] : FIRST_BITS[j];
      lane_delay[j] = second ? SECOND_DELAY[j] : FIRST_DELAY[j];
      lane_jitter[j] = second ? SECOND_JITTER[j] : FIRST_JITTER[j];
    end
  endfunction

  function automatic void set_lanes(bit second);
    load_settings(second);
    for (int j = 0; j < 8; j++)
      ingress.set_lane(j, lane_bits[j], lane_delay[j], lane_jitter[j]);
  endfunction

  typedef struct {
    real low;
    real high;
    int first;
    int last;
    int margin;
  } eye_t;

  // The longest run of stable taps. The window is open at the early end and
  // closed at the late one, in taps: (60 + k UI - delay) / 25 to
  // (UI - 60 - jitter + k UI - delay) / 25.
  function automatic eye_t lane_eye(int lane);
    eye_t eye;
    int lengths[4];
    int chosen = 0;
    eye.first = -1;
    for (int k = 0; k < 4; k++) begin
      real low = (APERTURE_PS / 2 + k * UNIT_INTERVAL_PS - lane_delay[lane]) / TAP_DELAY_PS;
      real high = (UNIT_INTERVAL_PS - APERTURE_PS / 2 - lane_jitter[lane] + k * UNIT_INTERVAL_PS
                   - lane_delay[lane]) / TAP_DELAY_PS;
      int first = int'($floor(low)) + 1;
      int last = int'($floor(high));
      first = first < 0 ? 0 : first;
      last = last > 127 ? 127 : last;
      lengths[k] = last >= first ? last - first + 1 : 0;
      if (lengths[k] > 0 && (eye.first < 0 || lengths[k] > eye.last - eye.first + 1)) begin
        eye.low = low;
        eye.high = high;
        eye.first = first;
        eye.last = last;
        chosen = k;
      end
    end
    eye.margin = eye.last - eye.first + 1;
    foreach (lengths[k])
      if (k != chosen && eye.last - eye.first + 1 - lengths[k] < eye.margin)
        eye.margin = eye.last - eye.first + 1 - lengths[k];
    return eye;
  endfunction

  // whole bits of lateness at the trained tap, whose sampling point lies in
  // the middle of the stable window, half a bit from each edge
  function automatic int lane_arrival(int lane, int tap);
    real late = lane_bits[lane] * UNIT_INTERVAL_PS + lane_delay[lane] + tap * TAP_DELAY_PS
                + lane_jitter[lane] / 2;
    return int'($floor(late / UNIT_INTERVAL_PS));
  endfunction

  // A tap x taps outside a window still passes a dwell with the probability
  // exp(-4800 x / jitter in ps), because each of its 384 samples beside an
  // edge is spoiled only by the draws that reach the aperture. A setting is
  // refused unless the taps just outside both ends lie at least half a tap
  // away, the jitter is at most 200 ps, and the longest window is three taps
  // longer than any other, so the expected run rests on neither rounding
  // nor luck.
  function automatic void check_settings();
    foreach (lane_bits[j]) begin
      eye_t eye = lane_eye(j);
      real early = eye.low - $floor(eye.low);
      real late = $ceil(eye.high) - eye.high;
      if (eye.first < 0 || eye.low < 0.0 || eye.high > 127.0 || eye.margin < 3 || early < 0.5 || late < 0.5
          || lane_jitter[j] > 200.0)
        fail($sformatf("lane %0d setting gives an eye of taps %0.2f to %0.2f, run %0d to %0d, margin %0d",
                       j, eye.low, eye.high, eye.first, eye.last, eye.margin));
    end
  endfunction

  // Tolerance. The run holds every tap whose sampling point lies in the
  // window, so each end is within one tap of the window's end: |width - E| < 1
  // for a window of E taps. The trained tap is start + floor(width / 2), which
  // lies within (centre - 0.5, centre + 1), so |tap - centre| < 1. The bit
  // offset is exact.
  task automatic check_record(logic [31:0] record[8], int tap0, int lanes_first, int lanes_last, string step);
    int arrival0 = lane_arrival(0, tap0);
    for (int j = lanes_first; j <= lanes_last; j++) begin
      eye_t eye = lane_eye(j);
      real centre = (eye.low + eye.high) / 2.0;
      real width = eye.high - eye.low;
      int tap = record[j][6:0];
      int eye_width = record[j][15:8];
      bit [3:0] offset = 4'(lane_arrival(j, tap) - arrival0);
      string line = $sformatf("%s: lane %0d tap %0d (window centre %0.2f), eye %0d taps (window %0.2f), offset %0d (expected %0d)",
                              step, j, tap, centre, eye_width, width, $signed(record[j][19:16]), $signed(offset));
      if (record[j][7] !== 1'b0 || record[j][23:20] !== 4'd0)
        fail($sformatf("%s: lane %0d reads %08x, unnamed bits set", step, j, record[j]));
      if (tap - centre >= 1.0 || centre - tap >= 1.0 || eye_width - width >= 1.0 || width - eye_width >= 1.0
          || record[j][19:16] !== offset)
        fail(line);
      else
        note(line);
    end
  endtask

  task automatic read_record(int lanes_first, int lanes_last, output logic [31:0] record[8]);
    for (int j = lanes_first; j <= lanes_last; j++)
      spi.read_reg(8'(REG_TRAIN_LANE + j), record[j]);
  endtask

  function automatic void check_count(logic [31:0] record[8], int lanes_first, int lanes_last,
                                      bit [7:0] count, string step);
    for (int j = lanes_first; j <= lanes_last; j++)
      if (record[j][31:24] !== count)
        fail($sformatf("%s: lane %0d reads %08x, count %0d expected", step, j, record[j], count));
  endfunction

  // The copy must read zero from power-on until a read of 0x30 after the
  // first training, so it is read while the links still train.
  task automatic read_record_before_training();
    logic [31:0] record[8];
    int reads;
    @(posedge rst_n);
    read_id_until_valid("before the first training", reads);
    spi.read_reg(REG_TRAIN_LANE, record[0]);
    read_record(1, 7, record);
    if (ingress.train_dones != 0)
      fail("the ingress link trained before the record was read at power-on");
    foreach (record[j])
      if (record[j] !== 32'd0)
        fail($sformatf("TRAIN_LANE %0d reads %08x before the first training", j, record[j]));
    note("TRAIN_LANE 0 to 7 read zero before the first training");
  endtask

  task automatic wait_retrain(int trainings);
    while (ingress.trainings == trainings)
      #(1.0 * US);
  endtask

  task automatic wait_link();
    while (!(ingress.running() && egress.link_up))
      #(5.0 * US);
  endtask

  task automatic run_train_record();
    int errors_before = errors;
    logic [31:0] record[8];
    logic [31:0] retrains;

    spi.read_reg(REG_TRAIN_LANE + 1, record[1]);
    if (record[1] !== 32'd0)
      fail($sformatf("TRAIN_LANE 1 reads %08x before the first read of TRAIN_LANE 0", record[1]));
    read_record(0, 7, record);
    check_record(record, record[0][6:0], 0, 7, "first training");
    check_count(record, 0, 7, 8'd1, "first training");
    spi.read_reg(REG_INGRESS_RETRAINS, retrains);
    note($sformatf("training count %0d, INGRESS_RETRAINS %0d, %0d trainings at the sender",
                   record[0][31:24], retrains, ingress.train_dones));
    check_directed("train_record", errors_before);
    run_batches();
  endtask

  // the sender has begun to train, then its lanes change
  task automatic retrain_with(bit second);
    int trainings = ingress.trainings;
    spi.write_reg(REG_CONTROL, 32'h0000_0001);
    wait_retrain(trainings);
    set_lanes(second);
    check_settings();
  endtask

  // A retrain between two reads: lanes 4 to 7 still give the first training
  // until 0x30 is read again. A read of 0x30 in a training leaves the copy,
  // and one cut short after its address byte refreshes it.
  task automatic run_train_shadow();
    int errors_before = errors;
    logic [31:0] first[8], second[8], third[8], after_reset[8];
    bit [7:0] count;

    read_record(0, 7, first);
    check_record(first, first[0][6:0], 0, 7, "first training");
    count = first[0][31:24];
    check_count(first, 0, 7, count, "first training");
    read_record(0, 3, first);
    check_count(first, 0, 3, count, "lanes 0 to 3 read again");

    retrain_with(1);
    #(50.0 * US);
    spi.read_reg(REG_TRAIN_LANE + 4, second[4]);
    check_count(second, 4, 4, count, "lane 4 read in the retrain");
    wait_link();
    read_record(4, 7, second);
    check_count(second, 4, 7, count, "lanes 4 to 7 after the retrain");
    load_settings(0);
    check_record(second, first[0][6:0], 4, 7, "lanes 4 to 7 after the retrain");
    load_settings(1);
    read_record(0, 7, second);
    check_count(second, 0, 7, count + 8'd1, "lanes 0 to 7 after a read of 0x30");
    check_record(second, second[0][6:0], 0, 7, "second training");

    retrain_with(0);
    #(50.0 * US);
    spi.read_reg(REG_TRAIN_LANE, third[0]);
    check_count(third, 0, 0, count + 8'd1, "0x30 read in the retrain");
    wait_link();
    spi.read_reg(REG_TRAIN_LANE + 5, third[5]);
    check_count(third, 5, 5, count + 8'd1, "lane 5 after the retrain, 0x30 read in it");
    spi.aborted_read(REG_TRAIN_LANE);
    read_record(1, 7, third);
    check_count(third, 1, 7, count + 8'd2, "lanes 1 to 7 after a read of 0x30 cut short");
    spi.read_reg(REG_TRAIN_LANE, third[0]);
    check_count(third, 0, 0, count + 8'd2, "lane 0 after a read of 0x30 cut short");
    check_record(third, third[0][6:0], 0, 7, "third training");

    reset_core_idle();
    spi.read_reg(REG_TRAIN_LANE + 2, after_reset[2]);
    if (after_reset[2] !== third[2])
      fail($sformatf("TRAIN_LANE 2 reads %08x after the core reset, %08x before it", after_reset[2], third[2]));
    read_record(0, 7, after_reset);
    note($sformatf("training count %0d after the core reset, %0d before it", after_reset[0][31:24],
                   third[0][31:24]));
    check_count(after_reset, 0, 7, count + 8'd3, "after the core reset");
    check_record(after_reset, after_reset[0][6:0], 0, 7, "after the core reset");
    check_directed("train_shadow", errors_before);
    run_batches();
  endtask

  task automatic release21_before_power_up(string name);
    if (name != "train_record" && name != "train_shadow")
      return;
    set_lanes(0);
    check_settings();
    fork
      read_record_before_training();
    join_none
  endtask

  task automatic run_release21_test(string name, output bit known);
    known = 1;
    case (name)
      "identify":           run_identify();
      "slot_script":        run_slot_script(test_name);
      "train_record":       run_train_record();
      "train_shadow":       run_train_shadow();
      default: known = 0;
    endcase
  endtask
