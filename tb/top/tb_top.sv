`timescale 1ps/1ps

module tb_top #(
    parameter integer SDRAM_STORE_LOG2 = 20,
    parameter integer SDRAM_PROGRESS_US = 0
);
  import tb_pkg::*;

  // pins of irbid_top
  wire ref_clk;
  wire rst_n;
  wire spi_sclk;
  wire spi_cs_n;
  wire spi_mosi;
  wire spi_miso;
  wire irq_n;
  wire [3:0] led;
  wire rx_clk;
  wire [7:0] rx_data;
  wire rx_status;
  wire tx_clk;
  wire [9:0] tx_data;
  wire tx_status;

  wire sdram_clk[4];
  wire sdram_cs_n[4];
  wire sdram_ras_n[4];
  wire sdram_cas_n[4];
  wire sdram_we_n[4];
  wire [1:0] sdram_ba[4];
  wire [12:0] sdram_a[4];
  wire [31:0] sdram0_dq, sdram1_dq, sdram2_dq, sdram3_dq;

  tb_clocks clocks (.ref_clk(ref_clk), .rst_n(rst_n));
  spi_master spi (.sclk(spi_sclk), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));
  ing_sender ingress (.rx_clk(rx_clk), .rx_data(rx_data), .rx_status(rx_status));
  egr_receiver egress (.tx_clk(tx_clk), .tx_data(tx_data), .tx_status(tx_status));

  irbid_top dut (
      .ref_clk(ref_clk), .rst_n(rst_n),
      .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
      .irq_n(irq_n), .led(led),
      .rx_clk(rx_clk), .rx_data(rx_data), .rx_status(rx_status),
      .tx_clk(tx_clk), .tx_data(tx_data), .tx_status(tx_status),
      .sdram0_clk(sdram_clk[0]), .sdram0_cs_n(sdram_cs_n[0]), .sdram0_ras_n(sdram_ras_n[0]),
      .sdram0_cas_n(sdram_cas_n[0]), .sdram0_we_n(sdram_we_n[0]), .sdram0_ba(sdram_ba[0]),
      .sdram0_a(sdram_a[0]), .sdram0_dq(sdram0_dq),
      .sdram1_clk(sdram_clk[1]), .sdram1_cs_n(sdram_cs_n[1]), .sdram1_ras_n(sdram_ras_n[1]),
      .sdram1_cas_n(sdram_cas_n[1]), .sdram1_we_n(sdram_we_n[1]), .sdram1_ba(sdram_ba[1]),
      .sdram1_a(sdram_a[1]), .sdram1_dq(sdram1_dq),
      .sdram2_clk(sdram_clk[2]), .sdram2_cs_n(sdram_cs_n[2]), .sdram2_ras_n(sdram_ras_n[2]),
      .sdram2_cas_n(sdram_cas_n[2]), .sdram2_we_n(sdram_we_n[2]), .sdram2_ba(sdram_ba[2]),
      .sdram2_a(sdram_a[2]), .sdram2_dq(sdram2_dq),
      .sdram3_clk(sdram_clk[3]), .sdram3_cs_n(sdram_cs_n[3]), .sdram3_ras_n(sdram_ras_n[3]),
      .sdram3_cas_n(sdram_cas_n[3]), .sdram3_we_n(sdram_we_n[3]), .sdram3_ba(sdram_ba[3]),
      .sdram3_a(sdram_a[3]), .sdram3_dq(sdram3_dq));

  sdram_board #(.INDEX(0), .STORE_LOG2(SDRAM_STORE_LOG2), .PROGRESS_US(SDRAM_PROGRESS_US))
      sdram0 (.clk(sdram_clk[0]), .cs_n(sdram_cs_n[0]), .ras_n(sdram_ras_n[0]),
      .cas_n(sdram_cas_n[0]), .we_n(sdram_we_n[0]), .ba(sdram_ba[0]), .a(sdram_a[0]), .dq(sdram0_dq),
      .dq_out(dut.sdram0_dq_out), .dq_oe(dut.sdram0_dq_oe));
  sdram_board #(.INDEX(1), .STORE_LOG2(SDRAM_STORE_LOG2), .PROGRESS_US(SDRAM_PROGRESS_US))
      sdram1 (.clk(sdram_clk[1]), .cs_n(sdram_cs_n[1]), .ras_n(sdram_ras_n[1]),
      .cas_n(sdram_cas_n[1]), .we_n(sdram_we_n[1]), .ba(sdram_ba[1]), .a(sdram_a[1]), .dq(sdram1_dq),
      .dq_out(dut.sdram1_dq_out), .dq_oe(dut.sdram1_dq_oe));
  sdram_board #(.INDEX(2), .STORE_LOG2(SDRAM_STORE_LOG2), .PROGRESS_US(SDRAM_PROGRESS_US))
      sdram2 (.clk(sdram_clk[2]), .cs_n(sdram_cs_n[2]), .ras_n(sdram_ras_n[2]),
      .cas_n(sdram_cas_n[2]), .we_n(sdram_we_n[2]), .ba(sdram_ba[2]), .a(sdram_a[2]), .dq(sdram2_dq),
      .dq_out(dut.sdram2_dq_out), .dq_oe(dut.sdram2_dq_oe));
  sdram_board #(.INDEX(3), .STORE_LOG2(SDRAM_STORE_LOG2), .PROGRESS_US(SDRAM_PROGRESS_US))
      sdram3 (.clk(sdram_clk[3]), .cs_n(sdram_cs_n[3]), .ras_n(sdram_ras_n[3]),
      .cas_n(sdram_cas_n[3]), .we_n(sdram_we_n[3]), .ba(sdram_ba[3]), .a(sdram_a[3]), .dq(sdram3_dq),
      .dq_out(dut.sdram3_dq_out), .dq_oe(dut.sdram3_dq_oe));

  // register map
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CONTROL = 8'h01;
  localparam bit [7:0] REG_LINK = 8'h02;
  localparam bit [7:0] REG_RESET_CAUSE = 8'h03;
  localparam bit [7:0] REG_HISTORY_LEVEL = 8'h06;
  localparam bit [7:0] REG_HISTORY = 8'h07;
  localparam bit [7:0] REG_INGRESS_RETRAINS = 8'h09;
  localparam bit [7:0] REG_EGRESS_REPLAYS = 8'h0A;
  localparam bit [7:0] REG_EGRESS_RETRAINS = 8'h0B;
  localparam bit [7:0] REG_WRITE_REFUSED = 8'h0E;
  localparam realtime US = 1.0e6;
  localparam realtime LATENCY_LIMIT = 50.0 * US;

  function automatic bit [7:0] slot_reg(int slot, int index);
    return 8'(8'h10 + 8 * slot + index);
  endfunction

  // causes 12 to 14 of the interface manual, which tb_pkg does not name
  function automatic int cause_number(string name);
    case (name)
      "STRING_LENGTH":     return 12;
      "STRING_BEYOND_ROW": return 13;
      "HASH_OVERRUN":      return 14;
      default:             return cause_code(name);
    endcase
  endfunction

  function automatic string cause_text(int code);
    case (code)
      12:      return "STRING_LENGTH";
      13:      return "STRING_BEYOND_ROW";
      14:      return "HASH_OVERRUN";
      default: return cause_name(code);
    endcase
  endfunction

  string test_name;
  int seed;
  int passed;
  int failed;
  int check_errors;
  realtime timeout;
  bit poll_history = 1;
  bit finished;

  // model outputs
  function automatic bit read_lines(string path, ref string lines[$]);
    int fd = $fopen(path, "r");
    string line;
    lines.delete();
    if (fd == 0)
      return 0;
    while ($fgets(line, fd) > 0) begin
      if (line.len() > 0 && line[line.len() - 1] == "\n")
        line = line.substr(0, line.len() - 2);
      lines.push_back(line);
    end
    $fclose(fd);
    return 1;
  endfunction

  // string column of each descriptor, by job id: SLOT_STRING bits 3-0 and 13-8
  bit [3:0] string_columns[int];
  int string_maximum[int];

  // descriptor.txt: columns N, then a line a column, "offset width" or
  // "offset string maximum", then P and base
  function automatic bit parse_descriptor(batch_job job, string lines[$]);
    int offset, value;
    string_columns[job.id] = 4'd0;
    string_maximum[job.id] = 0;
    if ($sscanf(lines[0], "columns %d", job.columns) != 1 || job.columns < 1 || job.columns > 4
        || lines.size() < job.columns + 3)
      return 0;
    for (int k = 0; k < job.columns; k++)
      if ($sscanf(lines[1 + k], "%d string %d", offset, value) == 2) begin
        if (string_columns[job.id] != 0 && value != string_maximum[job.id])
          return 0;
        job.column_offset[k] = offset;
        job.column_width[k] = 0;
        string_columns[job.id][k] = 1'b1;
        string_maximum[job.id] = value;
      end else if ($sscanf(lines[1 + k], "%d %d", offset, value) == 2) begin
        job.column_offset[k] = offset;
        job.column_width[k] = value;
      end else
        return 0;
    if ($sscanf(lines[1 + job.columns], "P %d", job.partitions) != 1)
      return 0;
    return $sscanf(lines[2 + job.columns], "base %d", job.base) == 1;
  endfunction

  function automatic batch_job load_job(int id, string dir);
    batch_job job = new(id);
    string lines[$];
    string word;
    int fd;
    int value;
    longint a, b, c, d;
    bit [63:0] data_word;
    job.dir = dir;
    job.name = dir.substr(dir.len() > 40 ? dir.len() - 40 : 0, dir.len() - 1);

    if (!read_lines({dir, "/name"}, lines) || lines.size() == 0) begin
      fail($sformatf("job %0d: %s/name is missing", id, dir));
      return null;
    end
    job.name = lines[0];

    if (!read_lines({dir, "/descriptor.txt"}, lines) || lines.size() < 3) begin
      fail($sformatf("job %0d: %s/descriptor.txt is missing", id, dir));
      return null;
    end
    if (!parse_descriptor(job, lines)) begin
      fail($sformatf("job %0d: %s/descriptor.txt has a line that does not parse", id, dir));
      return null;
    end

    if (!read_lines({dir, "/expect.txt"}, lines) || lines.size() == 0) begin
      fail($sformatf("job %0d: %s/expect.txt is missing", id, dir));
      return null;
    end
    if (lines[0] == "COMPLETE") begin
      job.expect_status = "COMPLETE";
      job.expect_cause = "NONE";
      job.table_rows = new[job.partitions];
      job.table_bytes = new[job.partitions];
      job.table_offset = new[job.partitions];
      for (int p = 0; p < job.partitions; p++) begin
        void'($sscanf(lines[1 + p], "%d %d %d %d", a, b, c, d));
        job.table_rows[p] = b;
        job.table_bytes[p] = c;
        job.table_offset[p] = d;
      end
    end else begin
      job.expect_status = "FAILED";
      job.expect_cause = lines[0].substr(7, lines[0].len() - 1);
    end

    if (!read_lines({dir, "/batch.len"}, lines) || lines.size() == 0) begin
      fail($sformatf("job %0d: %s/batch.len is missing", id, dir));
      return null;
    end
    void'($sscanf(lines[0], "%d", job.length));
    if (!read_lines({dir, "/end.len"}, lines) || lines.size() == 0) begin
      fail($sformatf("job %0d: %s/end.len is missing", id, dir));
      return null;
    end
    void'($sscanf(lines[0], "%d", job.declared));

    job.data = new[job.length];
    fd = $fopen({dir, "/batch.hex"}, "r");
    if (fd == 0) begin
      fail($sformatf("job %0d: %s/batch.hex is missing", id, dir));
      return null;
    end
    for (longint k = 0; k < job.length; k += 8) begin
      if ($fscanf(fd, "%h", data_word) != 1) begin
        fail($sformatf("job %0d: batch.hex ends before byte %0d", id, k));
        $fclose(fd);
        return null;
      end
      for (int byte_index = 0; byte_index < 8 && k + byte_index < job.length; byte_index++)
        job.data[k + byte_index] = data_word[8 * byte_index +: 8];
    end
    $fclose(fd);

    if (job.expect_status == "COMPLETE") begin
      fd = $fopen({dir, "/writes.txt"}, "r");
      if (fd == 0) begin
        fail($sformatf("job %0d: %s/writes.txt is missing", id, dir));
        return null;
      end
      while ($fscanf(fd, "%s", word) == 1) begin
        longint key;
        if (word == "FULL") begin
          void'($fscanf(fd, "%d", a));
          key = write_key(1, a, 0, 63);
        end else if (word == "PARTIAL") begin
          void'($fscanf(fd, "%d %d %d", a, b, c));
          key = write_key(2, a, int'(b), int'(c));
        end else begin
          fail($sformatf("job %0d: writes.txt has an unparsed word %s", id, word));
          break;
        end
        if (job.expected_writes.exists(key))
          job.expected_writes[key]++;
        else
          job.expected_writes[key] = 1;
      end
      $fclose(fd);
    end
    job.have_expect = 1;
    job.slot = id % 4;
    return job;
  endfunction

  // image.hex is read only when the batch is checked
  function automatic int compare_image(batch_job job);
    int fd = $fopen({job.dir, "/image.hex"}, "r");
    bit [63:0] data_word;
    int mismatches = 0;
    if (fd == 0) begin
      fail($sformatf("%s: image.hex is missing", job.name));
      return 1;
    end
    for (longint k = 0; k < job.length; k += 8) begin
      longint line = (job.base + k / 64) & LINE_MASK;
      int line_offset = int'(k % 64);
      if ($fscanf(fd, "%h", data_word) != 1) begin
        fail($sformatf("%s: image.hex ends before byte %0d", job.name, k));
        mismatches++;
        break;
      end
      for (int b = 0; b < 8 && k + b < job.length; b++) begin
        bit landed = host_valid.exists(line) && host_valid[line][line_offset + b];
        bit [7:0] value = landed ? host_line[line][8 * (line_offset + b) +: 8] : 8'h00;
        if (!landed || value != data_word[8 * b +: 8]) begin
          if (mismatches < 5)
            fail($sformatf("%s: output byte %0d is %s, model has %02x", job.name, k + b,
                           landed ? $sformatf("%02x", value) : "not written", data_word[8 * b +: 8]));
          mismatches++;
        end
      end
    end
    $fclose(fd);
    return mismatches;
  endfunction

  // per-batch verdict
  function automatic void check_job(batch_job job);
    int errors_before = errors;
    bit expect_complete = job.expect_status == "COMPLETE";
    int expect_cause = cause_number(job.expect_cause);
    realtime latency;
    string verdict;
    bit unseen = job.either_outcome && job.counted_lost && !job.status_seen && !job.history_seen;

    if (job.either_outcome && (job.must_fail || (job.status_seen && job.status_value == 2))) begin
      expect_complete = 0;
      expect_cause = cause_number(job.alternate_cause);
    end else if (job.either_outcome && job.status_seen && job.status_value == 1 && job.have_expect
                 && job.table_rows.size() != 0) begin
      expect_complete = 1;
      expect_cause = 0;
      if (job.complete_before > 0 && job.status_time > job.complete_before)
        fail($sformatf("%s (batch %0d): reported complete after the reset", job.name, job.number));
    end
    if (!expect_complete && job.other_cause != "" && job.status_seen
        && job.status_cause == cause_number(job.other_cause))
      expect_cause = cause_number(job.other_cause);

    if (unseen) begin
      expect_complete = 0;
      job.notes.push_back("no status, as the sender counted it lost at the retrain");
    end else if (!job.status_seen)
      fail($sformatf("%s (batch %0d): no status frame", job.name, job.number));
    else begin
      if (job.status_value != (expect_complete ? 1 : 2) || job.status_cause != expect_cause)
        fail($sformatf("%s (batch %0d): status frame says %0d cause %s, expected %s cause %s",
                       job.name, job.number, job.status_value, cause_text(job.status_cause),
                       expect_complete ? "complete" : "failed", cause_text(expect_cause)));
      if (job.status_slot != job.slot)
        fail($sformatf("%s: status frame names slot %0d, batch used slot %0d", job.name,
                       job.status_slot, job.slot));
    end
    if (unseen)
      ;
    else if (!job.history_seen)
      fail($sformatf("%s (batch %0d): no status history entry", job.name, job.number));
    else begin
      if (job.history_failed != !expect_complete || job.history_cause != expect_cause)
        fail($sformatf("%s (batch %0d): history says %s cause %s, expected %s cause %s", job.name,
                       job.number, job.history_failed ? "failed" : "complete",
                       cause_text(job.history_cause), expect_complete ? "complete" : "failed",
                       cause_text(expect_cause)));
      if (job.history_count > 1)
        fail($sformatf("%s: %0d history entries", job.name, job.history_count));
    end

    if (expect_complete) begin
      int missing = 0;
      int extra = 0;

      // table
      if (job.table_seen.size() != job.partitions)
        fail($sformatf("%s: no table frames", job.name));
      else
        for (int p = 0; p < job.partitions; p++) begin
          if (!job.table_seen[p])
            fail($sformatf("%s: table entry %0d missing", job.name, p));
          else if (job.got_rows[p] != job.table_rows[p] || job.got_bytes[p] != job.table_bytes[p]
                   || job.got_offset[p] != job.table_offset[p])
            fail($sformatf("%s: partition %0d rows %0d bytes %0d offset %0d, model %0d %0d %0d",
                           job.name, p, job.got_rows[p], job.got_bytes[p], job.got_offset[p],
                           job.table_rows[p], job.table_bytes[p], job.table_offset[p]));
        end

      // table frames, each once and in partition order
      if (egress.table_order && (job.table_frames != (job.partitions + 31) / 32
                                 || job.table_order_errors != 0))
        fail($sformatf("%s: %0d table frames accepted, %0d expected, %0d out of partition order",
                       job.name, job.table_frames, (job.partitions + 31) / 32, job.table_order_errors));

      // set of writes
      foreach (job.expected_writes[key]) begin
        int got = job.got_writes.exists(key) ? job.got_writes[key] : 0;
        if (got != job.expected_writes[key]) begin
          if (missing < 5)
            fail($sformatf("%s: %s received %0d times, model %0d", job.name, write_text(key), got,
                           job.expected_writes[key]));
          missing++;
        end
      end
      foreach (job.got_writes[key])
        if (!job.expected_writes.exists(key)) begin
          if (extra < 5)
            fail($sformatf("%s: %s is not in the model's writes", job.name, write_text(key)));
          extra++;
        end
      if (missing + extra > 0)
        fail($sformatf("%s: %0d writes differ, %0d unexpected", job.name, missing, extra));

      // landed data
      void'(compare_image(job));

      // completion only after every frame of the batch was acknowledged
      if (job.status_seen && (job.last_table_sequence > job.status_acked_upto
                              || job.last_write_sequence > job.status_acked_upto))
        fail($sformatf("%s: completion arrived with frame %0d unacknowledged (acknowledged to %0d)",
                       job.name, job.last_table_sequence > job.last_write_sequence ?
                       job.last_table_sequence : job.last_write_sequence, job.status_acked_upto));

      // table latency
      if (job.table_time == 0)
        fail($sformatf("%s: table never complete", job.name));
      else begin
        latency = job.table_time - job.last_row_time;
        note($sformatf("%s: table latency %0.2f us", job.name, latency / US));
        if (latency > LATENCY_LIMIT)
          fail($sformatf("%s: table latency %0.2f us over 50 us", job.name, latency / US));
      end
    end

    foreach (job.notes[k])
      note($sformatf("%s: %s", job.name, job.notes[k]));
    if (errors == errors_before) begin
      passed++;
      verdict = "PASS";
    end else begin
      failed++;
      verdict = "FAIL";
    end
    check_errors += errors - errors_before;
    $display("%s batch %s (batch %0d, slot %0d, %0d bytes, %0d writes, %0d table frames)", verdict,
             job.name, job.number, job.slot, job.length, job.write_count, job.table_frames);
  endfunction

  function automatic void check_directed(string name, int errors_before);
    if (errors == errors_before) begin
      passed++;
      $display("PASS test %s", name);
    end else begin
      failed++;
      $display("FAIL test %s", name);
    end
    check_errors += errors - errors_before;
  endfunction

  `include "tb_boundary.svh"
  `include "tb_release21.svh"
  `include "tb_sequence_base.svh"
  `include "tb_row_cut.svh"

  // status history, read over SPI
  task automatic read_history();
    logic [31:0] level;
    logic [31:0] entry;
    spi.read_reg(REG_HISTORY_LEVEL, level);
    for (int k = 0; k < level && k < 16; k++) begin
      int number;
      spi.read_reg(REG_HISTORY, entry);
      if (!entry[31]) begin
        fail($sformatf("history entry read with valid clear (%08x)", entry));
        continue;
      end
      number = entry[15:0];
      if (!by_number.exists(number) || by_number[number].number != number) begin
        if (by_number.exists(number) && entry[30] == 1'b0)
          fail($sformatf("abandoned batch %0d recorded as complete", number));
        note($sformatf("history: batch %0d %s cause %s (no current job)", number,
                       entry[30] ? "failed" : "complete", cause_text(entry[27:24])));
        continue;
      end
      begin
        batch_job job = by_number[number];
        job.history_seen = 1;
        job.history_count++;
        job.history_failed = entry[30];
        job.history_cause = entry[27:24];
        job.history_slot = entry[21:20];
        debug($sformatf("history: batch %0d %s", number, entry[30] ? "failed" : "complete"));
      end
    end
  endtask

  initial begin : history_poller
    #(5.0 * US);
    forever begin
      #(20.0 * US);
      if (poll_history && rst_n === 1'b1 && ingress.running())
        read_history();
    end
  end

  // a batch counted lost gets three history polls to show up before it is
  // taken as never seen by the card
  localparam realtime LOST_SETTLE = 60.0 * US;

  function automatic bit job_final(batch_job job);
    if (job.either_outcome && job.counted_lost && !job.status_seen && !job.history_seen)
      return $realtime - job.lost_time > LOST_SETTLE;
    return job.status_seen && job.history_seen;
  endfunction

  task automatic wait_final(batch_job job);
    while (!job_final(job))
      #(5.0 * US);
  endtask

  task automatic wait_all();
    foreach (jobs[k])
      wait_final(jobs[k]);
  endtask

  // descriptors
  task automatic wait_slot_free(int slot);
    logic [31:0] value;
    foreach (jobs[k])
      if (jobs[k].slot == slot && jobs[k].state != JOB_WAITING && jobs[k].state != JOB_ABORTED)
        wait_final(jobs[k]);
    forever begin
      spi.read_reg(slot_reg(slot, 0), value);
      if (!value[1])
        break;
      #(10.0 * US);
    end
  endtask

  // a host written for release 1.1 never writes SLOT_STRING and may set the
  // unnamed bits of the column registers, so under +release_host a slot whose
  // SLOT_STRING is still at its power-on zero gets a fixed descriptor that way
  bit release_host;
  bit [3:0] string_written;

  task automatic write_descriptor(batch_job job, int refusal = 0);
    logic [31:0] value;
    bit [31:0] column[4];
    bit [3:0] strings = string_columns[job.id];
    bit [31:0] string_reg = {18'd0, 6'(string_maximum[job.id]), 4'd0, strings};
    bit legacy = release_host && strings == 4'd0 && !string_written[job.slot];

    // a string column's width field is ignored, so it gets 31, which no width has
    for (int k = 0; k < 4; k++) begin
      column[k] = 32'd0;
      if (k < job.columns)
        column[k] = {4'd0, 12'(job.column_offset[k]), 11'd0,
                     strings[k] ? 5'd31 : 5'(job.column_width[k])};
      if (legacy)
        column[k] |= 32'h8000_3F00;
      spi.write_reg(slot_reg(job.slot, 1 + k), column[k]);
    end
    spi.write_reg(slot_reg(job.slot, 5), 32'(job.partitions));
    spi.write_reg(slot_reg(job.slot, 6), job.base[31:0]);
    if (!legacy) begin
      spi.write_reg(slot_reg(job.slot, 7), string_reg);
      string_written[job.slot] = 1'b1;
    end
    spi.write_reg(slot_reg(job.slot, 0), {26'd0, 2'(job.columns - 1), 4'b0001});

    spi.read_reg(slot_reg(job.slot, 0), value);
    if (refusal == 0 && (value[2:0] !== 3'b001 || value[11:8] !== 4'd0))
      fail($sformatf("%s: slot %0d control reads %08x after the descriptor write", job.name,
                     job.slot, value));
    if (refusal != 0 && (value[2:0] !== 3'b100 || value[11:8] !== 4'(refusal)))
      fail($sformatf("%s: slot %0d control reads %08x, expected refused with code %0d", job.name,
                     job.slot, value, refusal));
    else if (refusal != 0)
      note($sformatf("%s: slot %0d control reads %08x", job.name, job.slot, value));
    if (legacy) begin
      spi.read_reg(slot_reg(job.slot, 1), value);
      if (value !== (column[0] & 32'h0FFF_001F))
        fail($sformatf("%s: slot %0d column 0 reads %08x after a write of %08x", job.name, job.slot,
                       value, column[0]));
      else
        note($sformatf("%s: slot %0d written as a release 1.1 host, column 0 %08x reads %08x",
                       job.name, job.slot, column[0], value));
    end
    if (strings != 4'd0) begin
      spi.read_reg(slot_reg(job.slot, 7), value);
      if (value !== string_reg)
        fail($sformatf("%s: slot %0d SLOT_STRING reads %08x after a write of %08x", job.name,
                       job.slot, value, string_reg));
    end
  endtask

  task automatic submit(batch_job job, bit write = 1);
    if (write) begin
      wait_slot_free(job.slot);
      write_descriptor(job);
    end
    clear_region(job);
    job.state = JOB_QUEUED;
    send_queue.push_back(job);
    debug($sformatf("queued %s for slot %0d", job.name, job.slot));
  endtask

  task automatic submit_all();
    foreach (jobs[k])
      submit(jobs[k]);
  endtask

  task automatic wait_begun(batch_job job);
    while (job.state == JOB_QUEUED || job.state == JOB_WAITING)
      #(1.0 * US);
  endtask

  // bring-up
  task automatic power_up(bit read_id = 1);
    logic [31:0] value;
    realtime start;
    clocks.hold_reset(2.0 * US);
    start = $realtime;
    while (!(ingress.running() && egress.link_up)) begin
      #(5.0 * US);
      if ($realtime - start > 3000.0 * US) begin
        fail($sformatf("links not up %0.0f us after reset (ingress %0d trainings, egress %s)",
                       ($realtime - start) / US, ingress.trainings, egress.link_up ? "up" : "down"));
        return;
      end
    end
    note($sformatf("links up %0.1f us after reset", ($realtime - start) / US));
    if (!read_id)
      return;
    spi.read_reg(REG_ID, value);
    if (value !== 32'h4952_4250)
      fail($sformatf("ID reads %08x", value));
  endtask

  // directed scenarios
  task automatic run_batches();
    submit_all();
    wait_all();
  endtask

  // descriptors that the model refuses, each written to an idle slot ahead of
  // the batches, whose own descriptors must then be accepted in those slots
  batch_job refused[$];
  int refusal_code[int];

  function automatic batch_job load_refused(int id, string dir);
    batch_job job = new(id);
    string lines[$];
    string rule;
    int code;
    job.dir = dir;
    job.name = dir.substr(dir.len() > 40 ? dir.len() - 40 : 0, dir.len() - 1);
    if (!read_lines({dir, "/descriptor.txt"}, lines) || lines.size() < 3 || !parse_descriptor(job, lines)) begin
      fail($sformatf("%s/descriptor.txt is missing or does not parse", dir));
      return null;
    end
    if (!read_lines({dir, "/refusal.txt"}, lines) || lines.size() == 0
        || $sscanf(lines[0], "%d %s", code, rule) != 2 || code < 1 || code > 15) begin
      fail($sformatf("%s/refusal.txt is missing or does not parse", dir));
      return null;
    end
    job.name = {"refused ", rule};
    refusal_code[id] = code;
    return job;
  endfunction

  task automatic run_refused();
    int errors_before = errors;
    logic [31:0] count_before, count_after;
    if (refused.size() == 0)
      fail("no refused descriptor given");
    spi.read_reg(REG_WRITE_REFUSED, count_before);
    foreach (refused[k]) begin
      refused[k].slot = k % 4;
      write_descriptor(refused[k], refusal_code[refused[k].id]);
    end
    spi.read_reg(REG_WRITE_REFUSED, count_after);
    if (count_after - count_before != refused.size())
      fail($sformatf("WRITE_REFUSED went from %0d to %0d after %0d refused descriptors", count_before,
                     count_after, refused.size()));
    else
      note($sformatf("%0d descriptors refused with the model's codes", refused.size()));
    check_directed("descriptor_refused", errors_before);
    run_batches();
  endtask

  task automatic run_slot_invalid();
    batch_job bad = jobs[1];
    logic [31:0] value;
    bad.slot = 3;
    bad.expect_status = "FAILED";
    bad.expect_cause = "SLOT";
    spi.write_reg(slot_reg(3, 0), 32'd0);
    spi.read_reg(slot_reg(3, 0), value);
    if (value[0] !== 1'b0)
      fail($sformatf("slot 3 control reads %08x after clearing valid", value));
    submit(jobs[0]);
    submit(bad, 0);
    for (int k = 2; k < jobs.size(); k++) begin
      jobs[k].slot = k - 2;
      submit(jobs[k]);
    end
    wait_all();
  endtask

  task automatic run_slot_busy();
    batch_job first = jobs[0];
    batch_job intruder = jobs[1];
    intruder.slot = first.slot;
    intruder.expect_status = "FAILED";
    intruder.expect_cause = "SLOT";
    submit(first);
    wait_begun(first);
    submit(intruder, 0);
    for (int k = 2; k < jobs.size(); k++) begin
      jobs[k].slot = 1 + (k - 2) % 3;
      submit(jobs[k]);
    end
    wait_all();
  endtask

  task automatic run_spi_busy_refused();
    int errors_before = errors;
    logic [31:0] refused_before, refused_after, value, base_before;
    int attempts = 0;
    foreach (jobs[k])
      submit(jobs[k]);
    wait_begun(jobs[jobs.size() - 1]);
    spi.read_reg(REG_WRITE_REFUSED, refused_before);
    foreach (jobs[k]) begin
      batch_job job = jobs[k];
      if (job_final(job))
        continue;
      spi.read_reg(slot_reg(job.slot, 0), value);
      if (!value[1]) begin
        note($sformatf("slot %0d no longer busy, skipped", job.slot));
        continue;
      end
      spi.read_reg(slot_reg(job.slot, 6), base_before);
      spi.write_reg(slot_reg(job.slot, 6), base_before ^ 32'h0000_0100);
      spi.write_reg(slot_reg(job.slot, 1), 32'h0002_0001);
      spi.write_reg(slot_reg(job.slot, 0), 32'd0);
      attempts += 3;
      spi.read_reg(slot_reg(job.slot, 6), value);
      if (value !== base_before)
        fail($sformatf("busy slot %0d base changed from %08x to %08x", job.slot, base_before, value));
      spi.read_reg(slot_reg(job.slot, 0), value);
      if (value[2] !== 1'b1 || value[0] !== 1'b1)
        fail($sformatf("busy slot %0d control reads %08x after refused writes", job.slot, value));
    end
    spi.read_reg(REG_WRITE_REFUSED, refused_after);
    if (attempts == 0)
      fail("no slot was busy when the writes were made");
    if (refused_after - refused_before != attempts)
      fail($sformatf("WRITE_REFUSED went from %0d to %0d after %0d refused writes", refused_before,
                     refused_after, attempts));
    check_directed("spi_busy_refused", errors_before);
    wait_all();
  endtask

  task automatic run_ingress_crc(int frame, bit resend);
    batch_job hit = jobs[1];
    hit.corrupt_frame = frame;
    hit.resend_on_abort = resend;
    if (!resend) begin
      hit.expect_status = "FAILED";
      hit.expect_cause = "LINK_ERROR";
    end
    submit_all();
    wait_all();
    if (ingress.trainings < 2)
      fail("the ingress link did not retrain after the CRC error");
  endtask

  task automatic run_clock_stop();
    batch_job hit = jobs[1];
    realtime fault;
    int trainings_before;
    hit.expect_status = "FAILED";
    hit.expect_cause = "LINK_ERROR";
    submit_all();
    wait_begun(hit);
    #(10.0 * US);
    if (hit.state != JOB_SENDING)
      fail($sformatf("%s was no longer being sent when the clock stopped", hit.name));
    fault = $realtime;
    trainings_before = ingress.trainings;
    ingress.stop_clock(5.0 * US);
    measure_retrain("ingress_clock_stop", fault, trainings_before);
    wait_all();
    if (ingress.trainings < 2)
      fail("the ingress link did not retrain after the clock stop");
  endtask

  task automatic run_egress_replay(bit hold);
    int errors_before;
    logic [31:0] replays_before, replays_after;
    spi.read_reg(REG_EGRESS_REPLAYS, replays_before);
    submit_all();
    while (jobs[0].table_time == 0)
      #(1.0 * US);
    errors_before = errors;
    if (hold) begin
      egress.hold_acks = 1;
      #(120.0 * US);
      egress.hold_acks = 0;
    end else
      egress.corrupt_frames(1);
    wait_all();
    spi.read_reg(REG_EGRESS_REPLAYS, replays_after);
    if (replays_after == replays_before)
      fail($sformatf("EGRESS_REPLAYS stayed at %0d", replays_after));
    if (!hold && egress.naks_sent == 0)
      fail("the receiver sent no NAK");
    check_directed(hold ? "egress_ack_hold" : "egress_replay", errors_before);
  endtask

  // the receiver holds its ACKs from the moment the first batch's last row has
  // left the sender, and the other batches wait at the sender until the lines
  // have filled their share, so every later table has to go out from the reserve
  localparam realtime HOLD_LENGTH = 120.0 * US;
  localparam realtime REPLAY_TIMER = 50.0 * US;
  localparam int LINE_SHARE_WORDS = 2304;

  realtime hold_start;
  realtime timer_start;
  int naks_before_hold;

  task automatic hold_before_first_table(int count);
    batch_job first = jobs[0];
    ingress.hold_batches = 1;
    for (int k = 0; k < count; k++)
      submit(jobs[k]);
    ingress.hold_batches = 0;
    wait_begun(first);
    ingress.hold_batches = 1;
    while (first.last_row_time == 0)
      #(0.1 * US);

    egress.table_order = 1;
    egress.hold_acks = 1;
    hold_start = $realtime;
    naks_before_hold = egress.naks_sent;
    if (first.table_frames != 0 || egress.held_words != 0)
      fail($sformatf("%s: %0d table frames and %0d words unacknowledged when the hold began", first.name,
                     first.table_frames, egress.held_words));

    // the replay timer runs from the first frame left unacknowledged
    while (first.table_frames == 0 && $realtime - hold_start < REPLAY_TIMER)
      #(0.1 * US);
    timer_start = first.first_table_time > egress.last_ack_time ? first.first_table_time
                                                                : egress.last_ack_time;
    while (egress.held_words < LINE_SHARE_WORDS && $realtime - hold_start < REPLAY_TIMER)
      #(0.1 * US);
    note($sformatf("hold from %0.2f us after the last row of %s, its first table frame %0.2f us into the hold, %0d words unacknowledged %0.2f us into the hold",
                   (hold_start - first.last_row_time) / US, first.name, (timer_start - hold_start) / US,
                   egress.held_words, ($realtime - hold_start) / US));
    if (egress.held_words < LINE_SHARE_WORDS)
      fail($sformatf("lines did not fill their share of %0d words (%0d unacknowledged)", LINE_SHARE_WORDS,
                     egress.held_words));
  endtask

  task automatic end_hold();
    if ($realtime - hold_start < HOLD_LENGTH)
      #(HOLD_LENGTH - ($realtime - hold_start));
    egress.hold_acks = 0;
  endtask

  // every later batch's table is due while the ACKs are still held
  task automatic report_hold(realtime hold_end);
    logic [31:0] replays;
    for (int k = 1; k < jobs.size(); k++) begin
      batch_job job = jobs[k];
      if (job.last_row_time <= hold_start || job.last_row_time + LATENCY_LIMIT > hold_end)
        fail($sformatf("%s: last row %0.2f us into the hold of %0.0f us, so its table is not due under it",
                       job.name, (job.last_row_time - hold_start) / US, (hold_end - hold_start) / US));
      if (job.table_frames != 0)
        note($sformatf("%s: last row %0.2f us into the hold, first table frame %0.2f us after it",
                       job.name, (job.last_row_time - hold_start) / US,
                       (job.first_table_time - job.last_row_time) / US));
    end
    if (egress.naks_sent != naks_before_hold)
      fail($sformatf("the receiver sent %0d NAKs", egress.naks_sent - naks_before_hold));
    spi.read_reg(REG_EGRESS_REPLAYS, replays);
    note($sformatf("hold: peak %0d words unacknowledged, %0d duplicate frames of which %0d table frames, EGRESS_REPLAYS %0d",
                   egress.held_peak, egress.duplicates, egress.duplicate_tables, replays));
  endtask

  task automatic run_egress_ack_hold_tables();
    int errors_before = errors;
    realtime hold_end;
    hold_before_first_table(jobs.size());
    ingress.hold_batches = 0;
    end_hold();
    hold_end = $realtime;
    wait_all();
    report_hold(hold_end);
    check_directed("egress_ack_hold_tables", errors_before);
  endtask

  // the last batch's last row leaves TABLE_LEAD ahead of the timer expiry, and
  // its first table frame would start about 1.7 us after the last row, so a
  // probe of one table frame at the expiry still delays it
  localparam realtime TABLE_LEAD = 1.6 * US;

  task automatic run_egress_ack_hold_timer();
    int errors_before = errors;
    batch_job earlier = jobs[1];
    batch_job last = jobs[2];
    realtime expiry;
    realtime replay_time = 0;
    realtime hold_end;
    int frames_ahead = 0;
    hold_before_first_table(jobs.size());

    // one batch at a time: the sender takes a begin frame within a word
    ingress.hold_batches = 0;
    while (earlier.state == JOB_QUEUED)
      #(5000);
    ingress.hold_batches = 1;
    expiry = timer_start + REPLAY_TIMER;
    if ($realtime > expiry - TABLE_LEAD)
      fail($sformatf("%0.2f us past the time to send %s", ($realtime - expiry + TABLE_LEAD) / US, last.name));
    else
      #(expiry - TABLE_LEAD - $realtime);
    ingress.hold_batches = 0;
    while (last.last_row_time == 0)
      #(0.01 * US);
    if (earlier.table_time == 0 || earlier.table_time > expiry)
      fail($sformatf("%s: table not complete by the timer expiry", earlier.name));
    end_hold();
    hold_end = $realtime;
    wait_all();

    foreach (egress.resync_times[k])
      if (egress.resync_times[k] > timer_start && replay_time == 0)
        replay_time = egress.resync_times[k];
    foreach (egress.frame_start_times[k])
      if (replay_time != 0 && egress.frame_start_times[k] >= replay_time
          && egress.frame_start_times[k] < last.first_table_time)
        frames_ahead++;
    note($sformatf("%s: last row %0.2f us ahead of the expected expiry, replay at the pins %0.2f us after the last row, %0d frames between it and the first table frame, %0.2f us after the replay",
                   last.name, (expiry - last.last_row_time) / US, (replay_time - last.last_row_time) / US,
                   frames_ahead, (last.first_table_time - replay_time) / US));
    // an expiry waits while a table frame is due, so the probe either starts ahead of the table
    // with at most one frame, or follows it
    if (replay_time == 0 || replay_time < last.last_row_time)
      fail($sformatf("%s: no timer probe after its last row", last.name));
    else if (last.first_table_time == 0)
      fail($sformatf("%s: no table frame", last.name));
    else if (last.first_table_time > replay_time && frames_ahead > 1)
      fail($sformatf("%s: %0d frames between the timer's resync burst and the first table frame, one allowed",
                     last.name, frames_ahead));
    else if (last.first_table_time < replay_time)
      note($sformatf("%s: the probe waited for the table and followed its first frame by %0.2f us",
                     last.name, (replay_time - last.first_table_time) / US));
    report_hold(hold_end);
    check_directed("egress_ack_hold_timer", errors_before);
  endtask

  // batches caught by a reset: unfinished ones may complete or fail with the
  // reset's cause, and after a core reset none may complete
  task automatic catch_batches(string cause, bit core, realtime reset_time, ref int caught[$]);
    ingress.hold_batches = 1;
    foreach (jobs[k]) begin
      batch_job job = jobs[k];
      if (job_final(job) || job.state == JOB_WAITING)
        continue;
      if (job.state == JOB_QUEUED) begin
        if (core) begin
          job.expect_status = "FAILED";
          job.expect_cause = "SLOT";
          note($sformatf("%s is queued with a descriptor that the reset invalidates", job.name));
        end
        continue;
      end
      job.either_outcome = 1;
      job.alternate_cause = cause;
      job.resend_on_abort = 0;
      if (core)
        job.complete_before = reset_time;
      caught.push_back(k);
    end
  endtask

  // no new begin frame until every caught batch has its status or is taken as
  // unseen, because a core reset restarts the batch numbers at zero
  task automatic settle_caught(int caught[$]);
    while (!(ingress.running() && egress.link_up))
      #(5.0 * US);
    foreach (caught[k])
      wait_final(jobs[caught[k]]);
    read_history();
    ingress.hold_batches = 0;
  endtask

  function automatic void check_core_reset_recorded(int caught[$]);
    int recorded = 0;
    foreach (caught[k])
      if (jobs[caught[k]].history_seen && jobs[caught[k]].history_failed
          && jobs[caught[k]].history_cause == cause_number("CORE_RESET"))
        recorded++;
    if (recorded == 0)
      fail("no batch in flight was recorded as failed with CORE_RESET");
    else
      note($sformatf("%0d of %0d caught batches recorded with CORE_RESET", recorded, caught.size()));
  endfunction

  task automatic run_domain_reset(int bit_index, string cause);
    int errors_before = errors;
    logic [31:0] value;
    int caught[$];
    bit core = bit_index == 7;
    string name;
    batch_job last = jobs[jobs.size() - 1];
    for (int k = 0; k < jobs.size() - 1; k++)
      submit(jobs[k]);
    wait_begun(jobs[jobs.size() - 2]);
    #(20.0 * US);

    spi.write_reg(REG_CONTROL, 32'(1) << bit_index);
    catch_batches(cause, core, $realtime, caught);
    note($sformatf("reset of domain bit %0d with %0d batches in flight", bit_index, caught.size()));
    if (core) begin
      spi.read_reg(REG_RESET_CAUSE, value);
      if (value[0] !== 1'b1)
        fail($sformatf("RESET_CAUSE reads %08x after a core reset", value));
    end

    // the next batch must go through on a fresh descriptor
    settle_caught(caught);
    if (core)
      check_core_reset_recorded(caught);
    last.slot = 0;
    submit(last);
    wait_all();
    case (bit_index)
      4: name = "reset_rx";
      5: name = "reset_tx";
      6: name = "reset_sdram";
      default: name = "reset_core";
    endcase
    check_directed(name, errors_before);
  endtask

  task automatic run_board_reset();
    int errors_before = errors;
    logic [31:0] value;
    int caught[$];
    realtime reset_time;
    batch_job last = jobs[jobs.size() - 1];
    for (int k = 0; k < jobs.size() - 1; k++)
      submit(jobs[k]);
    wait_begun(jobs[1]);

    // the sender goes on until the card asks it to train, so a begin frame
    // can still enter while the card is held in reset
    poll_history = 0;
    clocks.rst_n_low();
    reset_time = $realtime;
    #(3.0 * US);
    catch_batches("CORE_RESET", 1, reset_time, caught);
    note($sformatf("board reset with %0d batches in flight", caught.size()));

    // an access in the first reference clock cycle after the release
    fork
      clocks.release_reset();
      begin
        @(posedge rst_n);
        spi.read_reg(REG_ID, value);
      end
    join
    if (value !== 32'h4952_4250)
      fail($sformatf("ID read right after the board reset returns %08x", value));
    spi.read_reg(REG_RESET_CAUSE, value);
    if (value[4] !== 1'b1 || value[0] !== 1'b1)
      fail($sformatf("RESET_CAUSE reads %08x after the board reset", value));
    poll_history = 1;

    settle_caught(caught);
    check_core_reset_recorded(caught);
    last.slot = 0;
    submit(last);
    wait_all();
    check_directed("board_reset", errors_before);
  endtask

  // glitches on rst_n
  localparam int GLITCH_MINIMUM = 24;
  localparam realtime GLITCH_LENGTHS[8] = '{8000.0, 20000.0, 33000.0, 45000.0, 56000.0, 66000.0,
                                             70000.0, 76000.0};
  localparam realtime BOARD_PULSE = 100000.0;

  // first rising SCLK edge 56 ns after rst_n rises, the shortest the port allows
  localparam realtime SPI_AFTER_PULSE = 6000.0;

  bit [31:0] glitch_state;
  bit glitching;
  bit glitch_done;
  int glitches;
  int glitches_in_batch;
  int glitches_in_spi;
  int egress_drops;

  always @(negedge egress.link_up)
    egress_drops++;

  function automatic int unsigned glitch_draw(int unsigned range);
    glitch_state ^= glitch_state << 13;
    glitch_state ^= glitch_state >> 17;
    glitch_state ^= glitch_state << 5;
    return glitch_state % range;
  endfunction

  function automatic bit batch_in_flight(int count);
    for (int k = 0; k < count; k++)
      if (jobs[k].state != JOB_WAITING && jobs[k].state != JOB_QUEUED && !job_final(jobs[k]))
        return 1;
    return 0;
  endfunction

  function automatic bit batches_final(int count);
    for (int k = 0; k < count; k++)
      if (!job_final(jobs[k]))
        return 0;
    return 1;
  endfunction

  // a pulse at a random phase to ref_clk
  task automatic pulse_rst_n(realtime length);
    @(posedge ref_clk);
    #(1.0 * glitch_draw(10000));
    clocks.hold_reset(length);
  endtask

  // short pulses every 2 to 8 us until glitching is cleared
  task automatic glitch_loop(int count);
    realtime length;
    bit sending;
    bit in_transaction;
    while (glitching) begin
      length = GLITCH_LENGTHS[glitches % $size(GLITCH_LENGTHS)];
      sending = batch_in_flight(count);
      in_transaction = spi.busy;
      pulse_rst_n(length);
      glitches++;
      glitches_in_batch += int'(sending);
      glitches_in_spi += int'(in_transaction);
      #(2.0 * US + 1.0e3 * glitch_draw(6000));
    end
    glitch_done = 1;
  endtask

  // stop the history poller and wait for the SPI bus to stay free for 1 us,
  // which no transaction can begin and end within
  task automatic quiet_spi();
    poll_history = 0;
    do begin
      wait (!spi.busy);
      #(1.0 * US);
    end while (spi.busy);
  endtask

  task automatic run_board_glitch();
    int errors_before = errors;
    int count = jobs.size() - 1;
    batch_job last = jobs[count];
    logic [31:0] value, valid_before, valid_after;
    logic [31:0] ingress_retrains[2], egress_retrains[2];
    int trainings_before, requests_before, alignments_before, drops_before;

    glitch_state = 32'h2545_F491 ^ 32'(seed);
    spi.write_reg(REG_RESET_CAUSE, 32'h0000_011F);
    spi.read_reg(REG_RESET_CAUSE, value);
    if (value[4:0] !== 5'd0)
      fail($sformatf("RESET_CAUSE reads %08x after clearing it", value));
    spi.read_reg(REG_INGRESS_RETRAINS, ingress_retrains[0]);
    spi.read_reg(REG_EGRESS_RETRAINS, egress_retrains[0]);
    trainings_before = ingress.trainings;
    requests_before = ingress.train_requests;
    alignments_before = egress.alignments;
    drops_before = egress_drops;

    // pulses from the first descriptor write until every batch has its status,
    // or until a link drops, which only a reset would cause
    glitching = 1;
    fork
      glitch_loop(count);
    join_none
    for (int k = 0; k < count; k++)
      submit(jobs[k]);
    while (!batches_final(count) && ingress.train_requests == requests_before
           && egress_drops == drops_before)
      #(5.0 * US);
    glitching = 0;
    wait (glitch_done);
    note($sformatf("%0d rst_n pulses of 8 to 76 ns, %0d with a batch in flight, %0d in an SPI transaction",
                   glitches, glitches_in_batch, glitches_in_spi));
    if (glitches_in_batch < GLITCH_MINIMUM)
      fail($sformatf("only %0d rst_n pulses with a batch in flight, %0d needed", glitches_in_batch,
                     GLITCH_MINIMUM));

    // nothing reset and no link retrained
    spi.read_reg(REG_RESET_CAUSE, value);
    if (value[4] !== 1'b0 || value[0] !== 1'b0)
      fail($sformatf("RESET_CAUSE reads %08x after the short pulses", value));
    spi.read_reg(REG_INGRESS_RETRAINS, ingress_retrains[1]);
    spi.read_reg(REG_EGRESS_RETRAINS, egress_retrains[1]);
    if (ingress_retrains[1] != ingress_retrains[0] || egress_retrains[1] != egress_retrains[0])
      fail($sformatf("retrain counts moved during the short pulses: ingress %0d to %0d, egress %0d to %0d",
                     ingress_retrains[0], ingress_retrains[1], egress_retrains[0], egress_retrains[1]));
    if (ingress.trainings != trainings_before || ingress.train_requests != requests_before)
      fail($sformatf("the ingress link trained %0d times and was asked %0d times during the short pulses",
                     ingress.trainings - trainings_before, ingress.train_requests - requests_before));
    if (egress.alignments != alignments_before || egress_drops != drops_before)
      fail($sformatf("the egress link went down %0d times and aligned %0d times during the short pulses",
                     egress_drops - drops_before, egress.alignments - alignments_before));

    // a card that failed the short pulses is not taken further
    if (errors != errors_before) begin
      check_directed("board_glitch", errors_before);
      return;
    end

    // a pulse of exactly 100 ns resets the card as a board reset does
    valid_before = 0;
    for (int slot = 0; slot < 4; slot++) begin
      spi.read_reg(slot_reg(slot, 0), value);
      valid_before[slot] = value[0];
    end
    if (valid_before[2:0] !== 3'b111)
      fail($sformatf("slots 0 to 2 read valid %03b before the 100 ns pulse", valid_before[2:0]));
    trainings_before = ingress.trainings;
    quiet_spi();
    pulse_rst_n(BOARD_PULSE);
    #(SPI_AFTER_PULSE);
    spi.read_reg(REG_ID, value);
    if (value !== 32'h4952_4250)
      fail($sformatf("ID read right after the 100 ns pulse returns %08x", value));
    spi.read_reg(REG_RESET_CAUSE, value);
    if (value[4] !== 1'b1 || value[0] !== 1'b1)
      fail($sformatf("RESET_CAUSE reads %08x after the 100 ns pulse", value));
    valid_after = 0;
    for (int slot = 0; slot < 4; slot++) begin
      spi.read_reg(slot_reg(slot, 0), value);
      valid_after[slot] = value[0];
    end
    if (valid_after[3:0] !== 4'b0000)
      fail($sformatf("slots read valid %04b after the 100 ns pulse", valid_after[3:0]));
    poll_history = 1;

    // the links train again, then a new batch goes through
    while (!(ingress.running() && egress.link_up))
      #(5.0 * US);
    if (ingress.trainings == trainings_before)
      fail("the ingress link did not train again after the 100 ns pulse");
    read_history();
    last.slot = 0;
    submit(last);
    wait_all();
    check_directed("board_glitch", errors_before);
  endtask

  // the receiver reads as not aligned well past the 1 ms retrain limit
  localparam realtime BREAK_LENGTH = 1800.0 * US;

  // a frame of the batch the receiver has seen but not acknowledged
  // forces the failure, anything else may still complete
  function automatic void catch_by_break(batch_job later, ref int caught[$]);
    longint acked = egress.acked_upto > egress.ack_sending ? egress.acked_upto : egress.ack_sending;
    foreach (jobs[k]) begin
      batch_job job = jobs[k];
      if (job == later || job_final(job) || job.state == JOB_WAITING)
        continue;
      job.either_outcome = 1;
      job.alternate_cause = "EGRESS_FAILURE";
      job.must_fail = job.last_table_sequence > acked || job.last_write_sequence > acked;
      caught.push_back(k);
      note($sformatf("%s (batch %0d) caught by the break%s", job.name, job.number,
                     job.must_fail ? " with frames unacknowledged" : ""));
    end
  endfunction

  task automatic run_egress_failure();
    int errors_before = errors;
    logic [31:0] replays_before, replays_after, retrains_before, retrains_after, value;
    int caught[$];
    batch_job hit = jobs[1];
    batch_job later = jobs[jobs.size() - 1];
    spi.read_reg(REG_EGRESS_REPLAYS, replays_before);
    spi.read_reg(REG_EGRESS_RETRAINS, retrains_before);
    for (int k = 0; k < jobs.size() - 1; k++)
      submit(jobs[k]);
    wait_begun(hit);
    egress.break_on_table = hit.number;
    while (!egress.force_down)
      #(0.1 * US);

    catch_by_break(later, caught);
    if (!hit.must_fail || hit.table_time != 0)
      fail($sformatf("the break did not fall inside the table of batch %0d", hit.number));

    #(BREAK_LENGTH);
    spi.read_reg(REG_LINK, value);
    if (value[1] !== 1'b0)
      fail($sformatf("LINK reads %08x with the egress link broken", value));
    egress.mend_link();
    while (!egress.link_up)
      #(5.0 * US);
    foreach (caught[k])
      wait_final(jobs[caught[k]]);
    submit(later);
    wait_all();

    spi.read_reg(REG_EGRESS_REPLAYS, replays_after);
    spi.read_reg(REG_EGRESS_RETRAINS, retrains_after);
    note($sformatf("EGRESS_REPLAYS %0d to %0d, EGRESS_RETRAINS %0d to %0d", replays_before,
                   replays_after, retrains_before, retrains_after));
    if (retrains_after == retrains_before)
      fail($sformatf("EGRESS_RETRAINS stayed at %0d", retrains_after));
    check_directed("egress_failure", errors_before);
  endtask

  // the link breaks while a table waits behind the lines' share and an earlier
  // table, and stays down past the retrain limit
  task automatic run_egress_failure_table_wait();
    int errors_before = errors;
    logic [31:0] retrains_before, retrains_after, value;
    int caught[$];
    batch_job hit = jobs[jobs.size() - 2];
    batch_job later = jobs[jobs.size() - 1];
    int frames_before_break;
    spi.read_reg(REG_EGRESS_RETRAINS, retrains_before);
    hold_before_first_table(jobs.size() - 1);
    ingress.hold_batches = 0;

    // the break comes 2 us after the first frame of the table, or 15 us after
    // its last row if no frame has come by then
    while (hit.last_row_time == 0)
      #(0.1 * US);
    while (!(hit.table_frames != 0 && $realtime - hit.first_table_time > 2.0 * US)
           && $realtime - hit.last_row_time < 15.0 * US)
      #(0.1 * US);
    frames_before_break = hit.table_frames;
    egress.break_link();
    note($sformatf("%s: break %0.2f us after its last row with %0d table frames received, %0d words unacknowledged",
                   hit.name, ($realtime - hit.last_row_time) / US, frames_before_break, egress.held_words));
    if (hit.table_time != 0)
      fail($sformatf("%s: table complete before the break", hit.name));
    catch_by_break(later, caught);
    if (!hit.must_fail)
      fail($sformatf("%s: no frame of the batch unacknowledged at the break", hit.name));

    #(BREAK_LENGTH);
    spi.read_reg(REG_LINK, value);
    if (value[1] !== 1'b0)
      fail($sformatf("LINK reads %08x with the egress link broken", value));
    egress.hold_acks = 0;
    egress.mend_link();
    while (!egress.link_up)
      #(5.0 * US);
    foreach (caught[k])
      wait_final(jobs[caught[k]]);
    submit(later);
    wait_all();

    foreach (caught[k])
      note($sformatf("%s: %0d of %0d table frames, %0d of them after its status frame",
                     jobs[caught[k]].name, jobs[caught[k]].table_frames,
                     (jobs[caught[k]].partitions + 31) / 32, jobs[caught[k]].table_after_status));
    spi.read_reg(REG_EGRESS_RETRAINS, retrains_after);
    if (retrains_after == retrains_before)
      fail($sformatf("EGRESS_RETRAINS stayed at %0d", retrains_after));
    check_directed("egress_failure_table_wait", errors_before);
  endtask

  // a batch whose end marker the link has taken when an egress failure comes
  // keeps its slot until the acknowledgement arrives, or until a tx reset
  localparam realtime FAILURE_SETTLED = 1100.0 * US;
  localparam realtime HISTORY_SETTLE = 50.0 * US;

  function automatic int expected_write_count(batch_job job);
    int count = 0;
    foreach (job.expected_writes[key])
      count += job.expected_writes[key];
    return count;
  endfunction

  function automatic longint last_sequence(batch_job job);
    return job.last_table_sequence > job.last_write_sequence ? job.last_table_sequence
                                                              : job.last_write_sequence;
  endfunction

  // every frame of the batch at the receiver and none acknowledged, then the break
  task automatic break_after_end(batch_job job, output realtime break_time);
    realtime start;
    egress.hold_acks = 1;
    submit(job);
    start = $realtime;
    while (job.table_time == 0 || job.write_count < expected_write_count(job)) begin
      #(1.0 * US);
      if ($realtime - start > 300.0 * US) begin
        fail($sformatf("%s: %0d of %0d writes after %0.0f us with ACKs held", job.name,
                       job.write_count, expected_write_count(job), ($realtime - start) / US));
        break;
      end
    end

    // the end marker follows the last write into the link
    #(5.0 * US);
    if (job.status_seen || last_sequence(job) <= egress.acked_upto)
      fail($sformatf("%s: batch acknowledged or reported before the break", job.name));
    egress.break_link();
    break_time = $realtime;
  endtask

  task automatic check_slot_held(batch_job job, string moment);
    logic [31:0] control, link;
    spi.read_reg(slot_reg(job.slot, 0), control);
    spi.read_reg(REG_LINK, link);
    note($sformatf("%s: slot %0d control %08x, LINK %08x %s", job.name, job.slot, control, link,
                   moment));
    if (control[1] !== 1'b1 || link[8 + job.slot] !== 1'b1)
      fail($sformatf("%s: slot %0d reads free %s", job.name, job.slot, moment));
    if (link[1] !== 1'b0)
      fail($sformatf("LINK reads %08x with the egress link broken", link));
    if (job.history_seen || job.status_seen)
      fail($sformatf("%s (batch %0d): status reached the host %s", job.name, job.number, moment));
  endtask

  task automatic wait_history(batch_job job, realtime limit);
    realtime start = $realtime;
    while (!job.history_seen && $realtime - start < limit)
      #(5.0 * US);
    if (!job.history_seen)
      fail($sformatf("%s (batch %0d): no history entry %0.0f us after it ended", job.name,
                     job.number, limit / US));
  endtask

  task automatic run_egress_failure_ack_wait(bit tx_reset);
    int errors_before = errors;
    batch_job held = jobs[0];
    batch_job intruder = jobs[1];
    batch_job next = jobs[jobs.size() - 1];
    realtime break_time, reset_time, mend_time;
    int duplicates_before;
    logic [31:0] control;

    foreach (jobs[k])
      jobs[k].slot = 2;
    held.expect_status = "FAILED";
    held.expect_cause = "EGRESS_FAILURE";
    if (tx_reset) begin
      held.expect_cause = "DOMAIN_RESET";
      held.other_cause = "EGRESS_FAILURE";
    end

    break_after_end(held, break_time);
    #(FAILURE_SETTLED);
    check_slot_held(held, "after the egress failure");

    // a tx reset empties the message FIFO, which would lose the intruder's
    // status frame, so only the link's return is tried with one
    if (!tx_reset) begin
      intruder.expect_status = "FAILED";
      intruder.expect_cause = "SLOT";
      submit(intruder, 0);
      wait_begun(intruder);
      wait_history(intruder, HISTORY_SETTLE);
      check_slot_held(held, "after the refused begin frame");
    end

    // a tx reset frees the slot while the link is still down, without the
    // acknowledgement, whose event the reset loses
    if (tx_reset) begin
      spi.write_reg(REG_CONTROL, 32'(1) << 5);
      reset_time = $realtime;
      forever begin
        spi.read_reg(slot_reg(held.slot, 0), control);
        if (!control[1] || $realtime - reset_time > 100.0 * US)
          break;
        #(5.0 * US);
      end
      if (control[1])
        fail($sformatf("%s: slot %0d still busy 100 us after the tx reset", held.name, held.slot));
      else
        note($sformatf("%s: slot %0d free %0.1f us after the tx reset, link still broken",
                       held.name, held.slot, ($realtime - reset_time) / US));
      wait_history(held, HISTORY_SETTLE);
      if (held.history_seen)
        note($sformatf("%s: history gives cause %s", held.name, cause_text(held.history_cause)));
    end

    duplicates_before = egress.duplicates;
    egress.hold_acks = 0;
    egress.mend_link();
    mend_time = $realtime;
    wait_final(held);
    if (!tx_reset)
      wait_final(intruder);
    note($sformatf("%s: status %0.1f us after the link was mended, %0d duplicate frames", held.name,
                   (held.status_time - mend_time) / US, egress.duplicates - duplicates_before));
    if (!tx_reset && held.status_seen && held.status_acked_upto < last_sequence(held))
      fail($sformatf("%s: failure status arrived with frame %0d unacknowledged (acknowledged to %0d)",
                     held.name, last_sequence(held), held.status_acked_upto));

    // the slot's next batch completes on its own acknowledgement
    submit(next);
    wait_all();
    check_directed(tx_reset ? "egress_failure_ack_reset" : "egress_failure_ack_wait", errors_before);
  endtask

  // staging corruption: pass two reads one key bit of one row flipped
  function automatic int row_partition(batch_job job, longint start, longint flip_at,
                                       bit [7:0] flip_mask);
    bit [7:0] key[16];
    bit [31:0] words[4];
    bit [31:0] hash;
    int filled = 0;
    for (int c = 0; c < job.columns; c++)
      for (int b = 0; b < job.column_width[c]; b++) begin
        longint at = start + job.column_offset[c] + b;
        key[filled++] = job.data[at] ^ (at == flip_at ? flip_mask : 8'h00);
      end
    for (int b = filled; b < 16; b++)
      key[b] = 8'h00;
    for (int w = 0; w < 4; w++)
      words[w] = {key[4 * w + 3], key[4 * w + 2], key[4 * w + 1], key[4 * w]};
    hash = words[0] * 32'h9E37_79B1 + words[1] * 32'h85EB_CA77 + words[2] * 32'hC2B2_AE3D
         + words[3] * 32'h27D4_EB2F;
    return int'((longint'(hash[31:14]) * job.partitions) >> 18);
  endfunction

  task automatic run_staging_corrupt();
    int errors_before;
    batch_job hit = jobs[1];
    longint start = 0;
    longint target = -1;
    bit [7:0] mask;
    int home, away;
    longint burst;
    int channel;
    bit [23:0] address;
    bit [31:0] word_mask, stored;
    int unsigned reads;
    logic [31:0] original;

    if (string_columns[hit.id] != 4'd0) begin
      fail($sformatf("%s: staging_corrupt needs a descriptor without a string column", hit.name));
      return;
    end

    // first row in the second half of the batch with a key bit that moves it
    while (start + 2 <= hit.length && target < 0) begin
      longint row_length = hit.data[start] | (longint'(hit.data[start + 1]) << 8);
      if (start >= hit.length / 2)
        for (int c = 0; c < hit.columns && target < 0; c++)
          for (int b = 0; b < 8 && target < 0; b++) begin
            longint at = start + hit.column_offset[c];
            home = row_partition(hit, start, -1, 8'h00);
            away = row_partition(hit, start, at, 8'(1 << b));
            if (away != home) begin
              target = at;
              mask = 8'(1 << b);
            end
          end
      if (target < 0)
        start += row_length;
    end
    if (target < 0) begin
      fail($sformatf("%s has no key bit that moves a row to another partition", hit.name));
      return;
    end

    // burst k of slot s: channel k mod 4, bank s, row (k / 4) / 64, column 8 ((k / 4) mod 64)
    burst = target / 32;
    channel = int'(burst % 4);
    address = {2'(hit.slot), 13'((burst / 4) / 64), 9'(8 * ((burst / 4) % 64) + (target % 32) / 4)};
    word_mask = 32'(mask) << (8 * (target % 4));
    for (int b = 0; b < 4; b++)
      stored[8 * b +: 8] = hit.data[target - target % 4 + b];
    note($sformatf("%s: row at byte %0d moves from partition %0d to %0d with byte %0d ^ %02x, channel %0d address %06x",
                   hit.name, start, home, away, target, mask, channel, address));
    case (channel)
      0: begin sdram0.device.corrupt_address = address; sdram0.device.corrupt_mask = word_mask; end
      1: begin sdram1.device.corrupt_address = address; sdram1.device.corrupt_mask = word_mask; end
      2: begin sdram2.device.corrupt_address = address; sdram2.device.corrupt_mask = word_mask; end
      default: begin sdram3.device.corrupt_address = address; sdram3.device.corrupt_mask = word_mask; end
    endcase
    hit.expect_status = "FAILED";
    hit.expect_cause = "STAGING";
    hit.other_cause = "REGION_BOUND";

    errors_before = errors;
    submit_all();
    wait_all();
    case (channel)
      0: begin reads = sdram0.device.corrupt_reads; original = sdram0.device.corrupt_original; sdram0.device.corrupt_mask = '0; end
      1: begin reads = sdram1.device.corrupt_reads; original = sdram1.device.corrupt_original; sdram1.device.corrupt_mask = '0; end
      2: begin reads = sdram2.device.corrupt_reads; original = sdram2.device.corrupt_original; sdram2.device.corrupt_mask = '0; end
      default: begin reads = sdram3.device.corrupt_reads; original = sdram3.device.corrupt_original; sdram3.device.corrupt_mask = '0; end
    endcase

    // a layout other than byte 4w + j in bits 8j + 7:8j of burst word w would
    // flip some other bit, so the word read back must be the one expected
    if (reads == 0)
      fail($sformatf("channel %0d never read address %06x", channel, address));
    else if (original !== stored)
      fail($sformatf("channel %0d address %06x holds %08x, the batch has %08x there", channel,
                     address, original, stored));
    check_directed("staging_corrupt", errors_before);
  endtask

  // egress rate from the end of the first accepted frame to the end of the
  // last, which counts the first frame's words without its time
  localparam real EGRESS_PAIRS_GBPS = 6.0;
  realtime egress_first_time;
  realtime egress_last_time;

  always @(egress.frames_accepted) begin
    if (egress_first_time == 0)
      egress_first_time = $realtime;
    egress_last_time = $realtime;
  end

  // a frame of n bytes takes ceil(n / 5) words of 40 bits: 15 for a full write,
  // (13 + 8 words) / 5 for a partial one, 3 + 2 entries for a table frame and
  // 3 for a status frame
  task automatic report_egress_rate();
    longint payload_bits = 0;
    longint frame_bits = 0;
    longint frames = 0;
    realtime span = egress_last_time - egress_first_time;
    foreach (jobs[k]) begin
      batch_job job = jobs[k];
      foreach (job.got_writes[key]) begin
        longint first = (key >> 6) & 63;
        longint last = key & 63;
        longint bytes = (key >> 44) == 1 ? 75 : 13 + 8 * (last / 8 - first / 8 + 1);
        payload_bits += job.got_writes[key] * 8 * (last - first + 1);
        frame_bits += job.got_writes[key] * 40 * ((bytes + 4) / 5);
        frames += job.got_writes[key];
      end
      if (job.table_frames > 0) begin
        frame_bits += 40 * (3 * job.table_frames + 2 * job.partitions);
        frames += job.table_frames;
      end
      if (job.status_seen) begin
        frame_bits += 40 * 3;
        frames++;
      end
    end

    if (frames != egress.frames_accepted || span <= 0) begin
      fail($sformatf("egress rate: %0d frames attributed to batches, %0d accepted, over %0.1f us",
                     frames, egress.frames_accepted, span / US));
      return;
    end
    note($sformatf("egress payload rate %0.3f Gb/s, with headers %0.3f Gb/s of %0.1f Gb/s (%0.1f%%), %0d frames over %0.1f us",
                   payload_bits / (span * 1.0e-3), frame_bits / (span * 1.0e-3), EGRESS_PAIRS_GBPS,
                   100.0 * frame_bits / (span * 1.0e-3) / EGRESS_PAIRS_GBPS, frames, span / US));
  endtask

  `include "tb_limits.svh"

  // watchdog
  initial begin : watchdog
    wait (timeout > 0);
    #(timeout);
    if (!finished) begin
      fail($sformatf("time-out after %0.0f us", timeout / US));
      foreach (jobs[k])
        if (!job_final(jobs[k]))
          fail($sformatf("%s (batch %0d) has no final status: frame %0d, history %0d", jobs[k].name,
                         jobs[k].number, jobs[k].status_seen, jobs[k].history_seen));
      finish_run();
    end
  end

  // sdram model errors fail the run, whatever became of the batches
  function automatic void check_sdram_models();
    int unsigned counts[4];
    int unsigned stale[4];
    counts = '{sdram0.device.errors, sdram1.device.errors, sdram2.device.errors, sdram3.device.errors};
    stale = '{sdram0.device.stale_reads, sdram1.device.stale_reads, sdram2.device.stale_reads,
              sdram3.device.stale_reads};
    if (counts.sum() == 0)
      return;
    failed++;
    $display("FAIL sdram models: %0d, %0d, %0d and %0d errors, of which %0d reads of unwritten data",
             counts[0], counts[1], counts[2], counts[3], stale.sum());
  endfunction

  function automatic void finish_run();
    int stray;
    finished = 1;
    foreach (jobs[k])
      check_job(jobs[k]);
    check_sdram_models();
    stray = errors - check_errors;
    if (stray > 0) begin
      failed++;
      $display("FAIL run-level checks (%0d errors outside the batch checks)", stray);
    end
    if (passed + failed == 0) begin
      failed++;
      $display("FAIL nothing was checked");
    end
    $display("ingress: %0d frames, %0d trainings, %0d bad status messages; egress: %0d frames, %0d NAKs, %0d duplicates",
             ingress.frames_total, ingress.trainings, ingress.bad_messages, egress.frames_accepted,
             egress.naks_sent, egress.duplicates);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1);
    $finish;
  endfunction

  initial begin : main
    string dir;
    int count;
    int stall;
    int skew;
    int timeout_us;
    int slot;
    bit extra;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "batches";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("timeout_us=%d", timeout_us))
      timeout_us = 20000;
    if (!$value$plusargs("stall=%d", stall))
      stall = 20;
    if (!$value$plusargs("skew=%d", skew))
      skew = 4;
    verbose = $test$plusargs("verbose");
    timeout = timeout_us * US;
    ingress.stall_percent = stall;
    ingress.configure(seed, skew);
    if (!$value$plusargs("jobs=%d", count))
      count = 0;
    for (int k = 0; k < count; k++) begin
      batch_job job;
      if (!$value$plusargs($sformatf("job%0d=%%s", k), dir)) begin
        fail($sformatf("job %0d has no +job%0d= argument", k, k));
        continue;
      end
      job = load_job(k, dir);
      if (job != null) begin
        job.no_stalls = stall == 0;
        jobs.push_back(job);
      end
    end
    if ($value$plusargs("slot=%d", slot))
      foreach (jobs[k])
        jobs[k].slot = slot;
    release_host = $test$plusargs("release_host");
    if (!$value$plusargs("refused=%d", count))
      count = 0;
    for (int k = 0; k < count; k++) begin
      batch_job job;
      if (!$value$plusargs($sformatf("refused%0d=%%s", k), dir)) begin
        fail($sformatf("refused descriptor %0d has no +refused%0d= argument", k, k));
        continue;
      end
      job = load_refused(1000 + k, dir);
      if (job != null)
        refused.push_back(job);
    end
    note($sformatf("test %s, seed %0d, %0d jobs", test_name, seed, jobs.size()));
    if (errors != 0)
      finish_run();

    release21_before_power_up(test_name);
    power_up(test_name != "bringup");
    if (errors == 0)
      run_extra_test(test_name, extra);
    if (errors == 0 && !extra)
      run_limits_test(test_name, extra);
    if (errors == 0 && !extra)
      run_release21_test(test_name, extra);
    if (errors == 0 && !extra)
      run_sequence_base_test(test_name, extra);
    if (errors == 0 && !extra)
      run_row_cut_test(test_name, extra);
    if (errors == 0 && !extra)
      case (test_name)
        "bringup":             check_directed("bringup", 0);
        "batches":             run_batches();
        "descriptor_refused":  run_refused();
        "slot_invalid":        run_slot_invalid();
        "slot_busy":           run_slot_busy();
        "spi_busy_refused":    run_spi_busy_refused();
        "ingress_crc_in_batch": run_ingress_crc(2, 0);
        "ingress_crc_between": run_ingress_crc(0, 1);
        "ingress_clock_stop":  run_clock_stop();
        "egress_replay":       run_egress_replay(0);
        "egress_ack_hold":     run_egress_replay(1);
        "egress_ack_hold_tables": run_egress_ack_hold_tables();
        "egress_ack_hold_timer": run_egress_ack_hold_timer();
        "reset_rx":            run_domain_reset(4, "DOMAIN_RESET");
        "reset_tx":            run_domain_reset(5, "DOMAIN_RESET");
        "reset_sdram":         run_domain_reset(6, "DOMAIN_RESET");
        "reset_core":          run_domain_reset(7, "CORE_RESET");
        "board_reset":         run_board_reset();
        "board_glitch":        run_board_glitch();
        "egress_failure":      run_egress_failure();
        "egress_failure_table_wait": run_egress_failure_table_wait();
        "egress_failure_ack_wait":  run_egress_failure_ack_wait(0);
        "egress_failure_ack_reset": run_egress_failure_ack_wait(1);
        "staging_corrupt":     run_staging_corrupt();
        "rate": begin
          run_batches();
          report_egress_rate();
          note($sformatf("ingress payload rate %0.3f Gb/s", ingress.payload_rate()));
          if (ingress.payload_rate() < 4.6)
            fail($sformatf("ingress payload rate %0.3f Gb/s below 4.6 Gb/s", ingress.payload_rate()));
        end
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    finish_run();
  end

endmodule

// Pads and board between the card and one device, with the typical figures of
// the SDRAM interface budget. Both DQ drivers are read through the hierarchy,
// because the shared pin can't tell the card's drive from the returned data.
module sdram_board #(
    parameter integer INDEX = 0,
    parameter integer STORE_LOG2 = 20,
    parameter integer PROGRESS_US = 0
) (
    input  wire        clk,
    input  wire        cs_n,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire [1:0]  ba,
    input  wire [12:0] a,
    inout  wire [31:0] dq,
    input  wire [31:0] dq_out,
    input  wire        dq_oe
);

  localparam realtime CLOCK_DELAY = 4000.0;
  localparam realtime COMMAND_DELAY = 3500.0;
  localparam realtime DQ_OUT_DELAY = 4500.0;
  localparam realtime DQ_IN_DELAY = 1500.0;

  logic        device_clk = 1'b0;
  logic [3:0]  device_command = 4'hF;
  logic [1:0]  device_ba = '0;
  logic [12:0] device_a = '0;
  logic [31:0] device_dq_out = '0;
  logic        device_oe = 1'b0;
  logic [31:0] returned = '0;
  logic        returned_oe = 1'b0;
  wire  [31:0] device_dq;

  always @(clk) device_clk <= #(CLOCK_DELAY) clk;

  always @(cs_n, ras_n, cas_n, we_n, ba, a) begin
    device_command <= #(COMMAND_DELAY) {cs_n, ras_n, cas_n, we_n};
    device_ba <= #(COMMAND_DELAY) ba;
    device_a <= #(COMMAND_DELAY) a;
  end

  always @(dq_out, dq_oe) begin
    device_dq_out <= #(DQ_OUT_DELAY) dq_out;
    device_oe <= #(DQ_OUT_DELAY) dq_oe;
  end

  assign device_dq = device_oe ? device_dq_out : 32'bz;

  always @(device.driving, device.drive_value) begin
    returned_oe <= #(DQ_IN_DELAY) device.driving;
    returned <= #(DQ_IN_DELAY) device.drive_value;
  end
  assign dq = returned_oe && !dq_oe ? returned : 32'bz;

  sdram_model #(.INDEX(INDEX), .STORE_LOG2(STORE_LOG2), .PROGRESS_US(PROGRESS_US)) device (
      .clk(device_clk), .cs_n(device_command[3]), .ras_n(device_command[2]), .cas_n(device_command[1]),
      .we_n(device_command[0]), .ba(device_ba), .a(device_a), .dq(device_dq));

endmodule
