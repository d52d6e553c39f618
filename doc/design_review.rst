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
       string-key change. The string keys later needed a second product a
       lane, 56 MULT18 in all (K1 of the findings on string keys).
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

In release 1.1, line frames could take 2,304 of the 3,584 words of the egress
replay buffer, and the rest was kept for table and status frames. The cases below were worked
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
       must be listed as a miss. Second attempt, now applied: table places
       for all four slots in a 7,168-word buffer in 16 EBR and a timer
       probe (findings on the timer probe and the four-table buffer).
     - full-length tests ``egress_ack_hold_two_tables``,
       ``egress_ack_hold_three_tables`` and ``egress_ack_hold_four_tables``
       (listed misses on the RTL of release 1.1). Since 5ff72dd they are
       no longer listed misses and must pass, and they have not been run on
       its RTL.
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
       once (known limit). The same rule applies in the 7,168-word buffer,
       where the 78 status words lie beside the lines' share and the places
       of four tables (findings on the timer probe and the four-table
       buffer).
     - link model (status queue, planted fault 6); egress unit tests
       ``status_reserve_48``, ``status_reserve_64`` and, for the full
       queue, ``status_queue_full_100`` (verification manual, egress link
       under held acknowledgements). All three pass on the RTL of 5ff72dd
       against its frame limit of 7,040 words (make egr-test).
   * - E3
     - The link fails while a table waits for room and the failure status
       of its batch is queued. Table and status frames alternate while
       both wait, so the status can reach the host ahead of the rest of
       the table once the link returns. The specification allows this
       only for lines, while the host allocates regions from tables.
     - minor
     - The specification says that table frames of a failed batch can
       follow its failure status and that the host ignores them.
     - top-level ``egress_failure_table_wait`` (passes, its failure status
       frames came after every table frame of their batches)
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
     - None. In the 7,168-word buffer lines stop 4,736 words below the
       frame limit of 7,040 and the timer sends a probe instead of a
       replay (held row of the findings on the timer probe and the
       four-table buffer).
     - egress unit test (142 passed), ``egress_ack_hold`` (passes, 9.63
       and 1.81 us). On the RTL of 5ff72dd the egress unit test gives
       167 passed and 0 failed (make egr-test), and ``egress_ack_hold``
       has not been run on it.

Findings on string keys
-----------------------

The string-key change was worked by cases against the requirements and the
specification (Descriptor; Key, hash and partition; Errors; Lane hashing
rate), the interface manual (registers, descriptor slots, status history) and
the unit interfaces (Parsers; Batch manager, pass one). The parser RTL of
85f1db1, unchanged since release 1.1, was read only for what exists today.
The hash constants and vectors were recomputed by a script of their own,
apart from the reference model, and the SHA-384 initial value was checked by
hashing with it. The rate table was recomputed for every K_f and n. A lane's
key wait was searched over every sequence of three long rows of a lane (nine
string lengths, five paddings, every start alignment) and at random over
batches of 40 rows. The added datapath was synthesized out of context with
``synth_ecp5 -nowidelut`` (yosys 0.69) as a minimal sketch that is not part
of the tree. K1 to K5 are the findings on the plan, and T1 to T4 those on the
specification of 85f1db1, whose fixes are now in the specification, the
interface manual and the unit interfaces. The RTL of the string keys is not
written, so no covering test below is built unless the row says that it
passes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - Rows of a 4-byte fixed column and a 32-byte string (39 bytes, ten key
       words) alternate with three 8-byte rows. Rows are dealt by index, so
       lane 0 gets every long row, one in 63 bytes (7.9 clocks at one word a
       clock). One product a clock falls about 74,000 clocks behind over a 32
       MiB batch at 4.6 Gb/s, and today's hasher drops a key on overrun
       without failing the batch.
     - critical
     - Each lane takes two key words a clock through a second low-half
       product, three more MULT18X18D a lane and 56 in all. The worst row, one
       fixed byte and a 32-byte string ahead of three 8-byte rows, takes 80%
       of its four-row window at one word a clock and 64% at 4.6 Gb/s. A
       hasher overrun fails its batch with HASH_OVERRUN (T3).
     - model check of the rate figures (passes); parser unit tests
       ``str_k1_p512`` and ``str_worst_p512`` in both passes at one word a
       clock (``make prs-string-test``, pass, 0.507 and 0.533 rows a clock,
       no overrun); top-level ``string_full_rate`` with both and
       ``str_rows8_p512`` without stalls (pass, 4.725 Gb/s of ingress
       payload); full-length ``str_32m_k1`` (pass, 4.726 Gb/s of ingress
       payload, 5.108 Gb/s of egress payload, table 9.70 us)
   * - K2
     - Three 5-byte columns on bytes 2 to 6 (K_f = 15) beside an empty string
       at byte 7 make 8-byte rows of five key words (four fixed and a string
       word), against the three that an 8-byte row can carry when no columns
       overlap.
     - major
     - With a string column no two columns may share a byte, the string being
       taken at its full extent (o to o + m), and such a descriptor is refused
       with OVERLAP. Without a string column overlap stays legal as in release
       1.1, and a row then needs at most 2 clocks.
     - model tests of 17 refused string descriptors, these columns among them
       (pass); top-level refusal over the register port
       (``string_refused``, code 8, pass); top-level ``str_rows8_p512``
       (``string_full_rate``, pass)
   * - K3
     - A 32-byte string at offset 2 passes a lane in five stream words, but
       its nine hash words take longer, so up to 33 bytes are held while the
       previous row is hashed. Eight rotators and eight 33-byte read
       multiplexers come to about 2,300 LUT cells against a tenth of the
       parsers.
     - major
     - Each lane has a string queue of 16 words of 64 bits in distributed RAM
       beside its fixed gather, and holds the next row's string while it
       hashes the current one. No lane has a rotator, and the growth limit is
       in the specification (T2).
     - out-of-context run of one changed lane of each pass first (record
       "Parsers out of context", section "String keys": both
       lanes met 120 MHz once the gather was rebuilt); ``make parser-size`` on
       the string RTL, 19,684 LUT cells against the limit of 19,792
   * - K4
     - At P = 512 a NAK of a table frame asks for partitions 160 to 191, but
       the scan has overwritten their counts with lane offsets, and pass two
       owns the bank once the table is queued.
     - critical
     - None. Tables are not rebuilt from the bank, because keeping the counts
       would need a copy of the scan's entries for every slot (8 EBR) with 2
       free.
     - none needed
   * - K5
     - Acknowledgements are held and batch A's table (1,072 words) is
       unacknowledged. A timer replay that starts just ahead of batch B's
       table resends the lines' share, the status frames and a resync burst
       (2,441 words) and A's table, 23.4 us in all, so B's table ends at 54.9
       us, and at 62.1 and 69.2 us with two and three earlier tables. Release
       1.1 fails the same way with one earlier table.
     - critical
     - A timer expiry sends a probe, a resync burst and only the oldest
       unacknowledged frame, and a full replay runs only on a NAK
       (Acknowledgement and replay). The tables of all four slots have their
       own part of the replay buffer, so a table waits for no acknowledgement
       under a hold, and the probe adds 0.5 us to the table latency (Table
       latency). A NAK replay under a hold and a batch that fails under a hold
       stay outside the budget as stated limits. Now applied with the newest
       outstanding frame as the probe and a table place for each slot in a
       7,168-word buffer (findings on the timer probe and the four-table
       buffer, L1).
     - full-length test ``egress_ack_hold_timer``, a timer expiry just ahead
       of a table with an earlier table unacknowledged (listed miss on the
       RTL of release 1.1, 81.64 us). Since 5ff72dd it is no longer a listed
       miss and must pass, and it has not been run on its RTL. The egress
       unit tests of a lost NAK under a hold and on an idle link pass on
       that RTL (make egr-test).
   * - T1
     - Release 1.1 defines unnamed register bits as ignored on write, so a
       host written for it may set them. Such a host writes SLOT_COLUMN0 =
       0x80022004 for the fixed column (2, 4). Release 1.1 hashes the row 08
       00 03 61 62 63 ff ff from w0 = 0x63626103 to h = 0xE8847E13 (p = 6 at P
       = 7). The map of 85f1db1 reads a string column (2, 32) and gives h =
       0xAE6D1517 (p = 4), so the card and the host's software disagree and
       no error is raised. The same write with bits 13-8 clear (0x80020004) is
       refused with STRING_MAXIMUM, and neither reads back as release 1.1
       returned it (0x00020004).
     - major
     - The string column and its maximum are named in SLOT_STRING (s) at
       0x17 + 8s, a register that release 1.1 did not have. Bits 3-0 mark the
       string column, one bit a column, and bits 13-8 hold its maximum. It is
       zero after power-on and under the same write and busy rules as the
       other slot registers, and two columns marked in it are refused with
       STRING_COUNT. SLOT_COLUMNk keeps exactly its release 1.1 fields, so a
       host that never writes SLOT_STRING gets fixed columns whatever it
       writes there, and reads back what release 1.1 returned. The model's
       case files name columns, not register bits, and are unchanged.
     - top-level register test: SLOT_COLUMN0 written with bits 31 and 13-8 set
       and SLOT_STRING left alone, then ``str_seq1_fixed`` with its release
       1.1 partitions (``string_after_fixed``, pass)
   * - T2
     - The growth limit, a tenth over the 17,993 LUT cells of both passes in
       release 1.1 (1,799, so 19,792 in all), is kept with the baseline run
       and ``make parser-size`` but is not in the specification. Out of
       context, the second low-half product with its adders adds 94 LUT cells
       and a 16 x 64 string queue in distributed RAM 96, so eight lanes take
       1,520 before string checks, operand selection and queue control. A byte
       rotator by o mod 8 adds 272 a lane (144 by o mod 4 alone), so a rotator
       a lane comes to 3,696 (2,672). One rotator a pass cannot keep the rate:
       under a string (2, 8), 11-byte rows with n = 8 need two aligned 64-bit
       key words each, 1.45 a clock at one word a clock and 1.16 at 4.6 Gb/s.
     - major
     - The specification states the limit and the budget (Parser size). No
       lane has a rotator. Each lane's aligner starts a row
       (8 - o mod 8) mod 8 bytes into its first word, so the string leaves it
       as aligned key word pairs, and the fixed byte map is built relative to
       the same shift. In pass two the row keeps that shift in the ring and
       the row stream, and the combiner's line rotation takes the difference.
       String words are hashed as they arrive, so the queue stays within 16
       words. One changed lane of each pass is measured out of context before
       the rest, and a limit still missed is listed as a miss.
     - ``make parser-size`` on the string RTL, 19,684 LUT cells (limit
       19,792); out-of-context passes at 120 MHz (123.00 and 123.84 MHz) and
       the combiner lane (136.18 MHz, same record); top-level
       ``lane0_rows4096`` under a string descriptor (``str_lane0_rows4096``,
       pass)
   * - T3
     - No legal batch raises a hasher overrun, so no test reaches the path
       that fails the batch, and the cause order gives HASH_OVERRUN no place.
       An illegal pass-one row can still raise it, because only pass two
       limits a string to m bytes. Under a string (2, 8) a 300-byte row with n
       = 200 is STRING_LENGTH at its length byte, but a lane that queues its
       201 key bytes (26 words) overruns a 16-word queue a few clocks later,
       and either cause can be reported. The overrun flag of ``prs_hash``
       clears only at reset and is unconnected in both passes.
     - minor
     - In both passes a lane takes at most min(n, m) string bytes of a row
       and none past its end, so a row with n above m is STRING_LENGTH and
       its bytes beyond m are never queued. HASH_OVERRUN ranks below every
       other cause of its pass, so the pass runs to the batch's end and
       reports it only when it has found no other cause. Each lane's overrun
       flag clears at the first word of every batch of its pass and reaches
       the manager as parser error bit 6. The reference model never reports
       it.
     - parser unit tests that hold lane 0's hasher for 8 and 64 clocks in
       each pass and expect error bit 6 alone, cleared at the next batch
       (``make prs-string-test``, pass); parser unit test of n = 200 under m
       = 8 expecting STRING_LENGTH (pass); top-level cases of both (the hold
       in pass one, ``hash_overrun``, pass with HASH_OVERRUN; in pass two,
       ``hash_overrun_pass2``, pass with REGION_BOUND; the port's view of
       lane 0's flag in ``hash_overrun_pass2_port``, pass, seen failing with
       the flag never set); top-level ``string_n200`` (n = 200 under m = 8
       with STRING_LENGTH in pass one and its length byte read back as 200
       in pass two, pass)
   * - T4
     - The parser ports (Unit interfaces, Parsers) still carry the release 1.1
       descriptor and a 4-bit error without string or overrun causes, and the
       manager fails a cut batch with BATCH_SIZE unless the parser reports a
       row length or key error. Under a string (2, 16), n = 20 in a length
       byte at byte 2^25 - 1 must give STRING_LENGTH, but that rule gives
       BATCH_SIZE. A sticky OR of error bits also loses stream order across
       lanes. Under a string (2, 8), a 10-byte row with n = 8 breaks its end
       at byte 2 (STRING_BEYOND_ROW), and the next row, 20 bytes in lane 1,
       has n = 9 at byte 12 (STRING_LENGTH). Any ranking by bit that puts
       STRING_LENGTH first, as within one row, reports the later cause.
     - minor
     - The parsers take the string column and its maximum (key_string,
       string_maximum), and their 7-bit error adds STRING_LENGTH,
       STRING_BEYOND_ROW and the hasher overrun as bits 4 to 6. Strings are
       checked in the splitter's row walk, which stops at the first row that
       breaks a rule, so at most one stream-order bit is set and it is the
       first in stream order whichever lane the row went to. The manager fails
       a cut batch with BATCH_SIZE unless the parser reports a row length, key
       or string error.
     - model test of string causes against byte 2^25 (passes); parser unit
       test of the two rows above (``make prs-string-test``, pass);
       top-level cases of a bad string at byte 2^25 - 1
       (``str_32m_last_byte``, pass) and of the two rows
       (``string_order``, pass)
   * - held
     - Worked and held: M4 to M12 from the square roots of the primes 23 to 59
       with bit 0 set (M5, M6, M7 and M12 change) and M4 to M11 against the
       SHA-384 initial value; the six vectors, every word, h and p at P = 1, 7
       and 512; a descriptor without a string hashes as in release 1.1, n = 0
       adds nothing and trailing zeros hash apart; every row of the rate
       table, and the worst row over K_f 0 to 16 and n 0 to 32 (K_f = 1, n =
       32, 80.0% and 63.9%, where one product a clock would peak at 138% with
       K_f = 5); no accepted descriptor with a string allows a row shorter
       than K_f + n + 3; with the whole key taken at its last byte, at most
       one row of a lane waits, for at most 3 clocks, and the fixed gather is
       overwritten at least a clock after its row is taken (counted in stream
       words, aligner latency left out); 8-byte rows need at most 2 product
       clocks, against 4 for 16 overlapping bytes in release 1.1; refusals (a
       string at offset 0 or 1 LENGTH_FIELD, m = 32 at o = 4,063 accepted and
       at 4,064 ROW_END, m = 0 or 33 STRING_MAXIMUM, a string alone accepted,
       a string's width field ignored, the lowest code first); string causes
       at the length byte, their tie with BATCH_SIZE and the truncated last
       row; pass-two rule breaks as STAGING; MULT18X18D, 4 a lane today (three
       low-half products and the range reduction) and 7 with the second
       product, 56 of 156; the queue in 16 TRELLIS_DPR16X4 needs no EBR, and
       nothing needs a pin; the refusal and cause fields hold codes up to 8
       and 14.
     - none
     - none
     - ``make model-test`` (189 pass, with the vectors, M4 to M12 and the rate
       figures)

Not worked to the clock: the pass-two row entries behind a long string row.
Rows of a lane leave in order, so the 8-byte rows that follow a 36-byte row
in its lane wait behind its later hash and its five words, and the lane can
hold about two rows more than in release 1.1, by an estimate that leaves the
offset pipeline's latency out. The RTL now lets a pass-two lane hold seven
rows before it stalls the splitter, against five, because at five the unit
test of ``str_rows8_p512`` took 9,958 clocks for 8,192 words and at seven it
takes 8,234. A stall costs rate and never data, so the top-level string cases
must still measure the pass-two rate at one word a clock.

Findings on the timer probe and the four-table buffer
-----------------------------------------------------

The timer probe and the replay buffer for the tables of four slots were
worked against the requirements, the specification (egress link and table
latency), the link model with its runs and the RTL of the egress sender
with the change. The figures are arithmetic on the specification's sizes: a
full write of 15 link words, a table of 512 partitions in 16 frames of 67
words (1,072 words, 7.1 us), a status frame of 3 words, a resync burst of 9
words, link words at 150 MHz (6.67 ns), an acknowledgement round trip of
about 10 us, a status message of 3.3 us and a timer of 50 us. Only L1 was
run, as a variant of the egress hold testbench with one frame corrupted and
its NAK dropped, on the working tree based on commit b636175 with the
change. The rows of the table latency budget sum to 39.1 us with the probe. The
registers add 0.07 us, and under a hold at most 26 status frames (0.52 us)
can fall between the frames of the earlier table and the own one, so a
table under a hold ends within 39.7 us of its batch's last row. A hold here
keeps the receiver's ACKs and lets its NAKs go, as the receiver of the egress
unit testbench does. The link model's receiver can hold a NAK as well, and
the specification does not say which.

The fix column gives what is now applied. The link model runs are in the
run record "Link protocol model", section "Probe of the newest frame", and
the egress unit tests named below run in ``make egr-test``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The probe recovers one frame per timer period when no new frame
       follows it. ACKs are held from t = 0 with nothing unacknowledged,
       full writes run at full rate, and the 100th of them, s, arrives
       with a bad CRC. Its NAK is lost on the status pair (or held, as the
       link model's receiver may do), and the receiver hunts and discards
       the rest. The tables of B, C and D, queued at 13 us, go out ahead of
       the lines, which then stop at their share, so 36 full writes (540
       words) and 48 table frames (3,216 words) follow s, all before the
       first expiry. At 50 us the probe resends the oldest frame, which
       lies below s. Its burst ends the hunt, the receiver discards it and
       acknowledges s - 1 into the hold, and no new frame follows, because
       the lines are stopped and no message waits. The hold ends at 120 us
       and ACK s - 1 arrives, but 3,756 words are still unacknowledged and
       the lines stay stopped. Each later expiry sends one frame, which the
       receiver accepts, and the next comes 50 us after its
       acknowledgement, about 57 us later. The lines reopen below 2,304
       words, after 36 full writes and 14 table frames (50 probes), and the
       NAK that the next line frame draws starts the full replay. The run
       shows exactly this: no table frame reaches the host during the hold,
       and the last of the 48 arrives 2,870.2 us after it. With up to 155
       full writes behind s it takes about 10 ms. On an idle link the same
       lost NAK lets the rest through one frame a period: 40 full writes
       with the fifth corrupted drained after 2,051.3 us in the run, and
       466 partial writes of 5 words would take about 27 ms. The full timer
       replay of release 1.1 recovered both in one period. The
       specification says that a lost NAK costs one timer period, which
       holds only when a new frame follows the probe.
     - major
     - Applied. The probe is the last frame sent (sent_high - 1). Its
       resync burst ends the receiver's hunt, and a receiver that misses a
       frame sends the NAK again at once, so the full replay follows one
       timer period and a NAK round trip after the error. No frame starts
       in the framer from the probe's burst until the probe has been read,
       so an acknowledgement during the burst cannot free the probe's words
       for a new frame. The specification states that the receiver may hold
       its ACKs but must send every NAK at once (acknowledgement and
       replay).
     - Egress unit tests in make egr-test: a NAK lost while
       acknowledgements are held (the lost line delivered 54.4 us after the
       hold started, all 48 table frames by 79.3 us, within the hold of 120
       us) and a NAK lost on an idle link (40 full writes in 68.9 us). Both
       fail with the oldest frame as the probe (no table frame in the hold,
       2,051.3 us). Link model with the newest frame as the probe, planted
       fault 9 (oldest frame) caught and faults 7 and 8 still caught (make
       murphi-link, make murphi-link-planted).
   * - L2
     - The table latency budget leaves out a NAK replay, but one CRC error
       under a hold already takes a table past 50 us. The budget comes to
       39.7 us under a hold (above). A bad CRC on any frame from the start
       of the earlier table to the last frame of the own table, the probe
       included, gives NAK s, which the holding receiver sends at once.
       It reaches the card about 10 us after frame s started (the
       specification's round trip), and the card finishes the frame in
       progress (67 words, 0.45 us) and sends a burst (0.06 us) before it
       resends s. The own table therefore ends 10.5 us later, at 50.2 us.
       Without a hold there is no probe, but status frames can alternate
       with all 32 table frames (0.64 us, not the 16 frames and 0.32 us
       that the specification counts), and the sum is 49.8 us. The
       specification gives instead a replay of the lines' share, the
       status frames and three earlier tables (37.5 us), which a NAK sent
       at once cannot cause, because it acknowledges every frame before s.
       That replay needs the held or lost NAK of L1. The specification then
       says that the budget holds only without a link error, which eases
       the 50 us requirement without listing it.
     - major
     - Applied in part. At the egress link a waiting table frame goes ahead
       of waiting status frames, and the status queue waits 31 tx_clk
       cycles after each table frame. A timer expiry waits for a gap with
       no table frame due. The table latency was worked again: the message
       stream sets a table's pace (42 words a frame, 7.47 us a table at 90
       MHz), the last table frame is stored before it is sent (0.45 us),
       and the batch manager still takes status reports and table frames in
       turn into the message stream (at most 0.36 us). Without a link error
       the sum is 40.3 us. With one frame error it is 50.8 us at the
       assumed NAK round trip of 10 us, so the 50 us needs the NAK within
       9.2 us of the start of the bad frame. The specification marks the
       round trip as assumed and lists the case as a known limit.
     - Egress unit tests in make egr-test: table frames go ahead of status
       frames (no status frame between 32 table frames, four with the
       previous alternation) and table frames at 90 MHz (1,120 tx_clk
       cycles for 16). Full-length ``egress_ack_hold_two_tables_nak`` and
       ``egress_two_tables_nak``, one refused table frame with a 10 us NAK
       round trip, with and without a hold (pass, 20.5 us). They do not
       fill the ingress frame buffer ahead of the last row, so the budget's
       worst case is not reached by a test. With 16 frame places the
       budget is 46.1 us (V2).
   * - L3
     - A hold of more than about 360 us makes tables late, although the
       specification says that the tables of all four slots go out however
       long the hold. ACKs are held from the last advance at t = 0 with the
       four slots busy. Probes go at about 50, 100 and so on to 350 us,
       each discarded and acknowledged again into the hold, and the eighth
       expiry, at 400 to 403 us because each period also waits for the
       frame in progress, reaches the replay limit and starts a retrain.
       A table that is due later than 400 - 39.7 = 360.3 us after the
       advance can run into it. A batch whose last row comes at 380 us has
       its table queued at about 404 us, while the card trains. The table
       then waits for the receiver's training, which the specification
       does not give for the egress link (the ingress retrain takes 230 to
       285 us), and for a burst and the replay of every unacknowledged
       frame, up to 2,330 + 78 + 3,216 words (37.6 us with the burst), so
       it ends 24.4 + 37.6 + 7.1 = 69.1 us plus the training after its last
       row. A host that keeps holding sees the link retrain every 400 us
       plus the training, with the whole buffer resent each time. If its
       link state report is held too, the retrain passes 1 ms and every
       batch with a frame queued or unacknowledged fails.
     - major
     - Applied in the specification (acknowledgement and replay): the
       eighth expiry starts a retrain about 400 us after the last advance,
       a table whose batch's last row comes within about 360 us of it still
       meets 50 us, and a longer hold is a link failure with a full replay,
       listed as a known limit. The receiver is unchanged.
     - Full-length ``egress_ack_hold_retrain`` (last row at 367.96 us of
       the hold, table 9.27 us, one retrain, pass) and
       ``egress_ack_hold_retrain_due`` (a table that meets the retrain,
       38.16 us, every frame once and in order, pass). The testbench's
       receiver keeps its alignment through a retrain, so its training
       lasts only until its next link state report.
   * - L4
     - An egress retrain or a tx reset while a table is due is not in the
       table latency budget. The receiver reports link state 0 as batch D's
       table is queued, 24.4 us after its last row. The card trains until
       the receiver reports its link up, then sends a burst and replays
       every unacknowledged frame ahead of D's table. Without a hold these
       are the frames of the last round trip (about 1,500 words, 10 us),
       so the table ends 24.4 + 10 + 7.1 = 41.5 us plus the training after
       its last row, and 69.1 us plus the training after a hold with three
       tables unacknowledged (L3). A tx reset fails every batch with a
       frame queued or unacknowledged, so the four tables in the buffer
       need no replay, but the table of a batch that was in pass one at
       the reset waits for the training and for the receiver's base
       answer to the base request word, a round trip, before any frame is
       built.
     - minor
     - Applied in the specification as a known limit (table latency): a
       retrain without a hold takes a table to 42.3 us plus the receiver's
       training, after a hold of more than 400 us to about 70 us plus the
       training (a replay of up to 5,633 words), and a tx reset adds the
       training and a round trip before the first frame.
     - Top-level ``egress_link_down_table`` (link state 0 as the first
       table frame arrives, table 33.67 us, no duplicate, pass), with the
       same short training as L3.
   * - L5
     - A batch that fails in pass two before its batch end is queued frees
       its slot at once with its table unacknowledged. With ACKs held, the
       lines at 2,330 words, 78 status words and the tables of A, B, C and
       D unacknowledged (6,696 words), A fails on a staging CRC mismatch.
       Batch E begins in A's slot and ends pass one, and its table is the
       fifth in the buffer. Frames start only below 7,040 words, so E's
       first six frames start at 6,696, 6,763, 6,830, 6,897, 6,964 and
       7,031 words and the seventh waits for the end of the hold, which is
       how late E's table is. The buffer never overflows, because every
       frame start is checked against 7,040 words and a frame that starts
       at 7,039 ends by about 7,117. Further tables wait in the message
       stream, and their number is bounded only by the pass-two failures
       during the hold. The specification lists this as a known limit, and
       the link model leaves it out. In this case only 51 free words lie
       ahead of the write pointer, not the 472 of the specification's
       argument for the probe's frame. The RTL still holds, because a new
       frame starts at least nine clocks after the acknowledgement while
       the probe is read from the eleventh clock of its burst, but no
       check covers it.
     - minor
     - Listed in the specification as a known limit (priority and
       completion) with these figures. The batch manager is unchanged, so a
       failed batch still frees its slot with its table unacknowledged.
     - Top-level ``egress_hold_slot_reuse`` (two pass-two failures in slot 3
       under a hold, highest frame start 6,929 words, at most 7,063 of 7,168
       words unacknowledged, no frame lost, pass). The case's 2,330 words of
       lines beside four unacknowledged tables was not reached, because
       lines start only while all unacknowledged words are below 2,304.
   * - held
     - Worked and held: the buffer (lines at most about 2,330 words, the
       last starting below 2,304 with 15 words and about 11 in the framer,
       status frames 78, four tables 4,288, in all 6,696 words, 344 below
       7,040, the last table frame starting at 6,629, and a frame that
       starts at 7,039 ending by about 7,117, below 7,168), the 16 EBR
       (twelve 2K x 9 and two 1K x 18 blocks for bits 35:0, and two 8K x 2
       blocks for bits 39:36, since 4K x 4 blocks reach only 4,096 words,
       and 206 + 8 = 214 EBR against the device's 208, or 206 once the
       eight EBR of the staging write FIFOs move to distributed RAM, whose
       LUT cost was not worked), the frame window (at most 466 line, 64
       table and 26 status frames, 556 of 1,000, and a frame table of
       1,024 entries), sequence wrap (the probe is at most 1,000 below the
       expected number, so (s - e) mod 2^16 is at least 64,536 and it is
       taken as old, and the sender's window, batch end and status
       compares and its 13-bit buffer addresses hold across the wrap), two,
       three and four tables under one hold of up to 360 us without a link
       error (every slot's table has its place, the batch limit counts a
       table from the end of its scan, so at most one earlier table and one
       probe are ahead, and each table ends within 39.7 us), the probe's
       frame acknowledged during its burst (at least 472 words lie ahead of
       the write pointer, at most 77 are written before the probe has gone,
       and its frame table entry is copied by the fifth clock of the
       burst), the line rate at a 10 us round trip (about 1,500 words of
       any kind unacknowledged at full rate, 5.4 us of link time below
       2,304, and at most 500 frames) and a retrain with four tables
       unacknowledged (6,696 words replayed, the copies that the host
       already holds discarded).
     - none
     - None. The probe's words are now kept by stopping new frames until
       the probe has been read, not by the free words ahead of the write
       pointer.
     - Link model, both configurations (make murphi-link). The top-level
       tests of two, three and four tables under one hold were not run on
       this RTL. Top-level ``egress_probe_ack_burst`` takes ACKs 13 and 33
       ns into a probe's burst (pass). Egress unit tests
       ``probe_ack_burst_2`` and ``_10`` (the buffer at the 7,040-word
       frame limit, an ACK on clock 1 or 9 of the burst) pass, and with the
       guard removed fail only on their check that no frame is written
       until the probe has been read. The probe still arrives intact,
       because at least 51 words lie ahead of the write pointer up to the
       probe's frame, so the guard protects no data at these sizes.

Findings on the release 2.1 plan
--------------------------------

The plan for release 2.1 (identification, the scope of the string column,
the ingress training results, the table latency under one frame error and
closure on the same pins) was worked by cases against the requirements and
the specification and interface manual of release 2.0. V1 to V5 are the
findings on the plan. The register text that followed them was then worked
again, register write by register write, through every host release on
every card release, core resets between and during writes, a retrain
between reads and a busy slot, and the cases W1 to W8 were shown. W1 to W5
were also run through the reference model, which gave the same register
values.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The manual's string example is refused with OVERLAP (0x814), and the
       host moves column 1 and writes SLOT_CONTROL again. If the refused
       write consumed SLOT_STRING, the retry takes column 0 as fixed and is
       refused with KEY_WIDTH, or accepted with a wrong key when the ignored
       width field is not zero. A core reset between SLOT_STRING and
       SLOT_CONTROL, or a bare re-validation after a core reset, fails the
       same way.
     - critical
     - Only an accepted validation consumes a SLOT_STRING write, a bare
       re-validation of a string descriptor keeps its string, and both
       conditions are cleared only at power-on (specification, descriptor;
       interface manual, string column scope).
     - Top-level ``string_scope`` (the refusal retry column by column, a
       release 1.1 host after a string host, a bare re-validation) and
       ``string_scope_reset`` (a core reset between SLOT_STRING and
       SLOT_CONTROL, before a bare re-validation and between hosts), both
       passing with the reference model's values on the tree of 75c3cb5;
       the release 2.0 string tests unchanged; batch manager unit tests of
       each case, seen failing with a refused write that consumes
       SLOT_STRING
   * - V2
     - Twelve frame places carry 4.24 Gb/s and thirteen 4.59 Gb/s, because
       a place returns only after the core has read the frame's last entry,
       so the credit loop also holds the frame's 130 link words (0.87 us),
       the receive pipeline and synchronizer (0.1 us) and 64 core reads
       (0.71 us) beside the status round trip.
     - major
     - The frame buffer holds 1,024 entries (16 places, 4 EBR), and the
       specification derives the loop (11.68 us a frame, 14 places the
       least for 4.6 Gb/s), the stall allowance (2.19 us within a batch,
       0.51 us at a batch boundary, where the derived wait for staging of
       up to 1.81 us can idle the link for up to 1.30 us once a batch) and
       the table latency again (35.55 us without a link error, 46.1 us
       with one frame error at a 10 us NAK round trip).
     - Ingress unit tests (``make ing-test``, the buffer filled to its
       credit limit and drained at one word a clock); full-length
       ``rate_4m_mixed`` (4.726 Gb/s of ingress payload on 355832b);
       full-length ``rate_32m_mixed``, ``str_32m_mixed``, ``str_32m_k1`` and
       ``str_32m_short`` on 355832b (4.726 Gb/s of ingress payload each);
       full-length ``egress_ack_hold_two_tables_nak`` and
       ``egress_two_tables_nak`` (20.5 us, pass), which do not fill the
       ingress buffer, so the derived 46.1 us is not reached by a test
   * - V3
     - VERSION reads zero on a release 2.0 card, as on release 1.1, so a
       host that trusts bit 0 takes string keys as missing, and one that
       assumes them misplaces every row on a release 1.1 card. The port also
       reads zero while the core is in reset.
     - major
     - Zero means release 1.1 or 2.0, told apart by a SLOT_STRING write and
       read-back on an idle slot, and VERSION is trusted only after ID reads
       its value (interface manual, identification).
     - Top-level ``identify`` (the manual's steps, VERSION in a board
       reset, the SLOT_STRING probe on a fixed, a string and an empty slot)
   * - V4
     - A host reads TRAIN_LANE of lanes 0 to 3, a CRC error retrains the
       link, and it reads lanes 4 to 7 from the new training with nothing
       to show the mix.
     - minor
     - A read of 0x30 copies the whole record into a core_clk copy that
       serves 0x30 to 0x37, and every register carries the training count
       (interface manual, training record).
     - Ingress unit tests (the record against the delay model, the count on
       every training, the record held while the link is up); batch
       manager unit tests (the copy and the count); top-level ``train_record``
       (lanes at different delays, skews and jitter, within one tap) and
       ``train_shadow`` (a retrain between reads), planted row 12 caught
   * - V5
     - Out of context the egress link's worst paths are block RAM reads
       into a flop, whose 4.26 ns clock-to-out leaves 0.74 ns of a 200 MHz
       period, and no register outside the RAM closes them. The worst core
       path of seed 4 of release 2.0 is the frame buffer's read data.
     - minor
     - The 18 egress blocks are read through their output registers, and
       the frame buffer's read side and its path to the batch manager are
       rebuilt. The 200 MHz aim stays listed with its figure where it is
       not met.
     - Egress out of context, run 42 on 645ba12 (tx_clk 187.02 to 198.29
       MHz on seeds 1 to 5, 200 MHz not met); ingress out of context, run
       20 on the RTL of 645ba12 (rx_clk 193.31 to 206.06 MHz, seed 3 below
       200 MHz); whole card on 645ba12 (runs/pnr.md, section "Release 2.1
       closure (645ba12)"), where the frame buffer's read path is no longer
       a worst path and every clock meets on all four seeds

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - A release 2.0 host moves a string slot to a new region (SLOT_BASE,
       then SLOT_CONTROL). With string held cleared by any slot register,
       every column is then fixed, and the slot is refused with KEY_WIDTH
       (0x214) or accepted with the wrong key when the ignored width field
       is not zero. Clearing on SLOT_BASE or SLOT_PARTITIONS protects no
       release 1.1 host, which writes its own columns.
     - critical
     - String held is cleared only by a SLOT_STRING or SLOT_COLUMNk write.
       This departs from the plan's rule, which cleared it on any other
       slot register, and the specification gives the reason.
     - Batch manager unit test (a string slot's base and P moved and
       validated, then a batch), seen failing on the plan's rule; reference
       model tests of a new base and a new P
   * - W2
     - A core reset during one column write loses that write, and the
       validation after the reset is accepted with the old column.
     - major
     - The host's steps clear RESET_CAUSE bit 0 and note WRITE_REFUSED
       before the first write, and check ID, RESET_CAUSE and WRITE_REFUSED
       after the read that ends the descriptor (interface manual, writing a
       descriptor).
     - Documentation. No test runs the host's steps against a reset.
   * - W3
     - A core reset after ID has read its value makes VERSION read zero on
       a release 2.1 card, and the read-back step then turns a leftover
       SLOT_STRING into a live string column on a slot of a release 1.1
       host.
     - major
     - Identification is bracketed by RESET_CAUSE bit 0 and starts again
       when it is set. Two core resets within the steps, one covering the
       RESET_CAUSE read, are still missed, as the specification states.
     - Documentation
   * - W4
     - The read-back step of identification wrote SLOT_CONTROL with only bit
       0, which cut a two-column descriptor to one column and validated a
       slot that was invalid before.
     - major
     - SLOT_CONTROL is read before the probe and written back only if it was
       valid.
     - Documentation
   * - W5
     - A descriptor written as a busy slot frees has its early writes
       refused with code 1 and the later ones accepted, and the last read
       shows an accepted validation with the old column.
     - minor
     - The host compares WRITE_REFUSED across the descriptor write.
     - Documentation
   * - W6
     - An rx or core reset restarted the training count, so the next
       training could repeat the count that the host had read.
     - minor
     - The register port counts the records that reach it in a register
       cleared only at power-on, and TRAIN_LANE shows that count.
     - Batch manager unit tests (a flag that falls and rises, a core reset
       and a retrain after it), seen failing with the count cleared by a
       core reset
   * - W7
     - The host and card table said that a release 1.1 card refuses a string
       column with KEY_WIDTH, but release 1.1 has no refusal code.
     - minor
     - On release 1.1 a refusal shows only SLOT_CONTROL bit 2.
     - Documentation
   * - W8
     - The training record's crossing was bounded in the clock and reset plan
       but missing from the specification's list of crossings.
     - minor
     - The row is in the specification's crossing table, which the
       routed-delay check reads.
     - ``make cdc-delays`` on the seeds of 5590d66 (runs/pnr.md)
