Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it and recomputing its budgets. Each row gives the failing case, its
severity, the fix now in the specification (or the reason for none) and the
test or run that covers it. A covering test named here that is not yet built
or not yet passing is listed in the known issues of the README.

Findings on the architecture
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Batch N is in pass two when N + 1 ends, so N + 1's table goes out
       ahead of N's lines. The egress link then fails past its replay limit
       with part of the table unacknowledged. Failing only N lets N + 1
       complete later with no table at the host.
     - critical
     - An egress failure fails every batch with a frame queued or
       unacknowledged. Table frames must be acknowledged before completion.
     - top-level test ``egress_failure`` (passes); link model
   * - R2
     - A reset of tx_clk alone zeroes the line FIFO's read pointer while the
       core's write pointer stays put. Stale words are read as headers and a
       Gray counter jumps by several steps.
     - critical
     - Every crossing resets both sides through a handshake and each side
       stays blocked until it has seen the other leave reset. Batch
       acknowledgements cross as events in a FIFO, not as a Gray counter.
     - crossing unit test (``cdc-test``); top-level ``reset_rx``,
       ``reset_tx``, ``reset_sdram``, ``reset_core`` (all pass)
   * - R3
     - A 1,024-row batch arrives whole on credit already granted while no
       batch slot is free, and waits up to 48 ms in the frame buffer, so its
       table is late.
     - critical
     - A begin frame needs a batch credit, granted only while a slot is
       free.
     - top-level ``queued_latency`` (passes, every table latency measured)
   * - R4
     - The host writes the descriptor of a later batch while an earlier one
       is still in the frame buffer, so the earlier batch is bound to the
       wrong descriptor, or to one half old and half new.
     - critical
     - Four descriptor slots with valid bits, named by the begin frame and
       locked while in use.
     - top-level ``spi_busy_refused`` and ``slot_invalid`` (pass)
   * - R5
     - With two slots, a 1 MiB batch behind a 32 MiB batch holds the second
       slot for about 48 ms, and alternating batches reach 2.5 Gb/s.
     - critical
     - Four batch slots, each with its own staging bank, histogram bank and
       descriptor.
     - full-length ``alternate_32m_1m`` (passes at 4.726 Gb/s of ingress
       payload, runs/full_length_32m.md)
   * - R6
     - A core reset cleared the status registers, so the host saw an idle
       card and waited for ever.
     - major
     - The register file and status history reset only at power-on. A core
       reset records the lost batches as failed, sets a sticky cause and
       invalidates every slot.
     - top-level ``reset_core`` and ``board_reset`` (pass)
   * - R7
     - Two fixed row slots reach 65 M rows/s against 71.9 M, and two
       misaligned 4,096-byte rows overflow 1,024 words.
     - major
     - An 8 KiB ring of words a lane, at least four row entries, rows
       realigned to byte 0 as they enter.
     - parser unit test; top-level ``rows8_full_rate`` and
       ``lane0_rows4096`` (pass)
   * - R8
     - Pass one's count update and pass two's offset request for one
       partition meet in a shared pipeline, and a forward on the partition
       alone returns the other bank's count.
     - major
     - A counting pipeline and an offset pipeline a lane, each on one bank at
       a time, forwarding on bank and partition.
     - histogram lane model (cut down), lane unit test, top-level
       ``both_passes`` (pass)
   * - R9
     - At 512 partitions a 256 KiB batch needs 624 us of egress against
       456 us of ingress.
     - major
     - Partial lines carry only their valid words. The smallest batch that
       sustains 4.6 Gb/s at 512 partitions is derived and listed as a known
       limit, because the requirements name no smallest batch.
     - full-length ``min_sustain_p512`` (382,033-byte batches sustain
       4.603 Gb/s) and ``below_sustain_p512`` (367,260 bytes, 4.596 Gb/s)
   * - R10
     - Four parallel key products a lane need 200 MULT18 for 32-byte keys
       against 156 on the device.
     - major
     - One word-serial product unit a lane, 32 MULT18 now and after the
       string-key change.
     - lane hasher at 178.89 MHz out of context; top-level ``minlen_key16``
       (passes)

Findings of the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - 8-byte rows at P = 512 with every lane share 64-byte aligned fill all
       2,048 lines in step. A slot cannot be rewritten until its line leaves,
       so pass two stalls while egress drains and then egress idles, about
       57 M rows/s against 72 M.
     - major
     - Each combiner lane has a queue of completed lines, so a slot is free
       as soon as its line completes. The queue depth is derived in the
       specification.
     - combiner unit test (0.2 rows a clock a lane in the burst case);
       full-length ``line_burst`` (passes, rate not measured)
   * - S2
     - A begin frame names a valid slot that an earlier batch still uses.
       The new batch counts into the old batch's running offsets, and the
       old batch completes with misplaced rows.
     - critical
     - A begin frame that names a busy slot fails its own batch and leaves
       the slot, its staging buffer and its histogram bank untouched.
     - top-level ``slot_busy`` (passes)
   * - S3
     - The begin frame of N + 1 is corrupted while N's last frames are still
       in the frame buffer. A flag that crosses by synchronizer fails N,
       which was intact, and N + 1 is never reported.
     - critical
     - The error travels through the frame buffer as an in-order marker
       that names the batch it hit. Between batches it names, and consumes,
       the next batch number.
     - ingress unit test; top-level ``ingress_crc_between`` (passes)
   * - S4
     - Four one-row batches at P = 512 end within 1 us. Four 13 us tables
       finish about 58 us after the last row.
     - major
     - Table entries are 10 bytes (a table of 512 partitions is 16 frames of
       67 link words, 7.1 us), and the batch limit lets at most two batches
       have begun without their table sent.
     - top-level ``short_tables`` (passes, each table 9.09 us after its
       last row)
   * - S5
     - A staging bit error sends a row to another partition, and the last
       lane share of the output overruns its region into a completed batch's
       memory.
     - critical
     - Every lane share carries its end offset, a row that would pass it is
       dropped and fails the batch, and a clear sweep after pass two checks
       every running offset against its end.
     - histogram lane unit test of overflow; top-level ``staging_corrupt``
       (passes)
   * - S6
     - An 8-byte write header pads every full write to 16 link words of 40
       bits, leaving 4.2% of egress for partial lines, tables, statuses and
       replay.
     - major
     - The full-write header is 7 bytes, so a full write is exactly 15 link
       words.
     - egress unit test; the framer was found to spend 16 clocks on a full
       write (known issue)

Findings on the replay-buffer reserve
-------------------------------------

Line frames may take 2,304 of the 3,584 words of the egress replay buffer,
and the rest is kept for table and status frames. The cases below were worked
against the specification and the link model, and the first two were then run
on the tree of commit cdf4e99. The unit cases are variants of the egress unit
testbench and the top-level case is the ``egress_ack_hold`` scenario of the
full-length testbench with other jobs. The unit case of E2 is now in the
egress unit tests (verification manual, egress link under held
acknowledgements).

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The receiver holds its acknowledgements for 120 us while batch 0's
       lines fill their share. The table of the next batch at 512
       partitions goes out from the reserve. The table of the batch after
       that finds under 67 words below the 3,456-word limit, so only its
       first frame or two go out and the rest waits for the end of the
       hold. The table latency budget counts this wait as one 10 us
       acknowledgement, which a receiver that holds does not give.
       Jobs mixed_p512, minlen_key9 and two one_row_p512 gave table
       latencies of 9.63, 2.73, 10.44 and 112.21 us. In the unit test a
       second table queued after the first had 2 of 16 frames out 100 us
       later.
     - major
     - None in the replay buffer. A reserve for two tables (2,144 words
       and the status frames) leaves lines 1,232 words, 8.2 us of link
       time against the 10 us round trip, so full writes would drop to
       about 4.2 Gb/s, and 206 of the 208 EBR are already used. The
       specification must state the acknowledgement delay that the 50 us
       limit needs (the earlier table acknowledged within about 11 us,
       which is 50 us less the other 38.6 us of the budget), and the case
       must be listed as a miss.
     - full-length test ``egress_ack_hold_two_tables`` (listed miss)
   * - E2
     - Status frames that are sent during a hold stay in the reserve.
       With the lines stopped at 2,322 words, 43 unacknowledged status
       frames (129 words) put the start of a table's last frame at
       3,456 words, so the table waits for an acknowledgement. Nothing
       bounds them. A failed batch frees its slot without an
       acknowledgement, and the limit of 16 counts only status frames
       still waiting. With 48 status frames the unit test delivered 15 of
       16 table frames and held 3,471 words unacknowledged.
     - minor
     - Start a status frame from the reserve only while the
       unacknowledged status frames hold fewer than 80 words. Others wait
       in a status queue at the egress link, and a table frame may pass
       them. In the RTL at most 26 status frames (78 words) are
       unacknowledged and the queue holds 64. A table can still wait
       behind a full queue, which needs more than 90 status frames at
       once (known limit).
     - link model (status queue, planted fault 6); egress unit tests
       ``status_reserve_48``, ``status_reserve_64`` and, for the full
       queue, ``status_queue_full_100`` (verification manual, egress link
       under held acknowledgements)
   * - E3
     - The link fails while a table waits for room and the failure status
       of its batch is queued. Table and status frames alternate while
       both wait, so the status can reach the host ahead of the rest of
       the table once the link returns. The specification allows this
       only for lines, while the host allocates regions from tables.
     - minor
     - The specification says that table frames of a failed batch can
       follow its failure status and that the host ignores them.
     - top-level ``egress_failure`` with the failure during a table wait
       (not yet built)
   * - held
     - Worked and held: line throughput (at a 10 us round trip about
       1,500 words are unacknowledged, a table included, against 2,304),
       the 128-word margin (a frame is chosen only after the previous one
       has been generated, so at most one frame of up to 67 words and the
       words in the packer pass the check), sequence wrap with the window
       split (under 500 line frames of 5 words, 16 table frames and the
       status frames stay below 1,000), the reserve after a tx reset (the
       buffer and its count empty) and after a retrain (both kept and
       replayed), the failure path of R1 (a table waiting for room is a
       queued frame, so its batch fails), a NAK or timer replay of a table
       frame (a replay adds no words, and the 2,441-word timer replay
       holds when no other table is outstanding), the smallest batch
       (B >= 37.7 C, 736 KB at C = 19,500 words, 378 KB at C = 10,000)
       and deadlock (a message that cannot start never blocks a line that
       could, because lines stop 1,152 words earlier, and every wait ends
       at an acknowledgement).
     - none
     - none
     - egress unit test (142 passed), ``egress_ack_hold`` (passes, 9.63
       and 1.81 us)
