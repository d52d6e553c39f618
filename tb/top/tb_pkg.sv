`timescale 1ps/1ps

package tb_pkg;

  localparam longint LINE_MASK = 64'hFFFF_FFFF;

  // cause codes of the interface manual
  function automatic int cause_code(string name);
    case (name)
      "NONE":           return 0;
      "LINK_ERROR":     return 1;
      "ROW_LENGTH":     return 2;
      "KEY_BEYOND_ROW": return 3;
      "BATCH_SIZE":     return 4;
      "END_LENGTH":     return 5;
      "SLOT":           return 6;
      "STAGING":        return 7;
      "REGION_BOUND":   return 8;
      "EGRESS_FAILURE": return 9;
      "DOMAIN_RESET":   return 10;
      "CORE_RESET":     return 11;
      "STRING_LENGTH":  return 12;
      "STRING_BEYOND_ROW": return 13;
      "HASH_OVERRUN":   return 14;
      default:          return -1;
    endcase
  endfunction

  function automatic string cause_name(int code);
    case (code)
      0:  return "NONE";
      1:  return "LINK_ERROR";
      2:  return "ROW_LENGTH";
      3:  return "KEY_BEYOND_ROW";
      4:  return "BATCH_SIZE";
      5:  return "END_LENGTH";
      6:  return "SLOT";
      7:  return "STAGING";
      8:  return "REGION_BOUND";
      9:  return "EGRESS_FAILURE";
      10: return "DOMAIN_RESET";
      11: return "CORE_RESET";
      12: return "STRING_LENGTH";
      13: return "STRING_BEYOND_ROW";
      14: return "HASH_OVERRUN";
      default: return $sformatf("CAUSE_%0d", code);
    endcase
  endfunction

  // crc-32 as zlib computes it: start at all ones, invert at the end
  function automatic bit [31:0] crc32_byte(bit [31:0] crc, bit [7:0] data);
    crc = crc ^ {24'd0, data};
    for (int k = 0; k < 8; k++)
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    return crc;
  endfunction

  // crc-8 of the status pairs, x^8 + x^2 + x + 1, not reflected
  function automatic bit [7:0] crc8_byte(bit [7:0] crc, bit [7:0] data);
    crc = crc ^ data;
    for (int k = 0; k < 8; k++)
      crc = crc[7] ? ((crc << 1) ^ 8'h07) : (crc << 1);
    return crc;
  endfunction

  function automatic bit [7:0] message_crc(bit [7:0] kind, bit [15:0] argument);
    bit [7:0] crc = 8'd0;
    crc = crc8_byte(crc, kind);
    crc = crc8_byte(crc, argument[7:0]);
    crc = crc8_byte(crc, argument[15:8]);
    return crc;
  endfunction

  typedef enum int {
    JOB_WAITING, JOB_QUEUED, JOB_SENDING, JOB_SENT, JOB_ABORTED, JOB_DONE
  } job_state_t;

  class batch_job;
    int id;
    string name;
    string dir;

    // inputs from the model
    byte unsigned data[];
    longint length;
    longint declared;
    int columns;
    int column_offset[4];
    int column_width[4];
    int partitions;
    longint base;
    string expect_status;
    string expect_cause;
    longint table_rows[];
    longint table_bytes[];
    longint table_offset[];
    int expected_writes[longint];
    bit have_expect;

    // sender options
    int slot;
    int corrupt_frame = -1;
    bit resend_on_abort;
    bit no_stalls;

    // sender results
    job_state_t state = JOB_WAITING;
    int number = -1;
    int frames;
    realtime begin_time;
    realtime last_row_time;
    realtime end_time;

    // egress results
    bit table_seen[];
    longint got_rows[];
    longint got_bytes[];
    longint got_offset[];
    int table_frames;
    realtime table_time;
    realtime first_table_time;
    int next_table_first;
    int table_order_errors;
    int table_after_status;
    longint last_table_sequence = -1;
    longint last_write_sequence = -1;
    int got_writes[longint];
    int write_count;
    int region_errors;
    bit status_seen;
    int status_value;
    int status_cause;
    int status_slot;
    realtime status_time;
    longint status_acked_upto;
    bit history_seen;
    bit history_failed;
    int history_cause;
    int history_slot;
    int history_count;
    string notes[$];

    // set when the test accepts either outcome, for batches caught by a reset
    // or an egress failure
    bit either_outcome;
    string alternate_cause;
    bit must_fail;
    realtime complete_before;
    string other_cause;

    // begun, then given up by the sender at a training done; the card may
    // never have seen its begin frame, so it can go without any status
    bit counted_lost;
    realtime lost_time;

    function new(int id);
      this.id = id;
    endfunction

    function bit in_region(longint line, int first, int last);
      longint offset = (line - base) & LINE_MASK;
      return (offset * 64 + last) < length && (offset * 64 + first) >= 0;
    endfunction

    function bit region_overlaps(longint line);
      longint offset = (line - base) & LINE_MASK;
      return offset * 64 < length;
    endfunction
  endclass

  function automatic longint write_key(int kind, longint line, int first, int last);
    return (longint'(kind) << 44) | ((line & LINE_MASK) << 12) | (longint'(first) << 6) | longint'(last);
  endfunction

  function automatic string write_text(longint key);
    longint line = (key >> 12) & LINE_MASK;
    if ((key >> 44) == 1)
      return $sformatf("FULL %0d", line);
    return $sformatf("PARTIAL %0d %0d %0d", line, (key >> 6) & 63, key & 63);
  endfunction

  // jobs of the run, the sender's queue and the egress lookup
  batch_job jobs[$];
  batch_job send_queue[$];
  batch_job by_number[int];

  // host memory of the egress receiver, one entry a 64-byte line
  bit [511:0] host_line[longint];
  bit [63:0] host_valid[longint];

  int errors;
  int warnings;
  bit verbose;

  function automatic void fail(string text);
    errors++;
    $display("[%0t] ERROR %s", $time, text);
  endfunction

  function automatic void note(string text);
    $display("[%0t] %s", $time, text);
  endfunction

  function automatic void debug(string text);
    if (verbose)
      $display("[%0t] %s", $time, text);
  endfunction

  function automatic batch_job job_for_line(longint line, int first, int last);
    foreach (jobs[k])
      if (jobs[k].number >= 0 && jobs[k].in_region(line, first, last))
        return jobs[k];
    return null;
  endfunction

  function automatic void clear_region(batch_job job);
    longint lines = (job.length + 63) / 64;
    for (longint k = 0; k < lines; k++) begin
      longint line = (job.base + k) & LINE_MASK;
      if (host_valid.exists(line)) begin
        host_valid.delete(line);
        host_line.delete(line);
      end
    end
  endfunction

endpackage
