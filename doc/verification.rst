Verification
============

Reference model and test cases
------------------------------

The reference model is the Python package ``partmodel`` under ``model/``. It
uses the standard library only. Given a batch, its descriptor and the length
declared by the end frame, it computes the outcome, the published table, the
lane starts, the output image and the exact set of egress writes, following
the rules of the specification (Formats, Output writes). The testbench
compares the card against the files that the model writes. It never runs the
model itself.

A case is expanded with::

    PYTHONPATH=model python3 -m partmodel expand tests/cases/NAME.json OUTDIR [--rows]

``python3 -m partmodel hash KEYHEX P...`` prints the hash and partitions of
one key, which is handy when checking the host's software.

Case files
~~~~~~~~~~

A case file in ``tests/cases/`` is a small JSON object. Case files are
written by ``scripts/gen_cases.py`` and are not edited by hand.

===============  ==============================================================
Field            Content
===============  ==============================================================
``name``         case name, equal to the file name
``note``         one line on what the case exercises
``descriptor``   ``columns`` (list of ``[offset, width]``), ``partitions``,
                 ``base`` (region base in 64-byte lines, default 0)
``segments``     list of segments, concatenated in order to form the batch
``end_length``   length declared by the end frame, present only where it
                 differs from the bytes sent
``expect``       intended first line of ``expect.txt``, checked against the
                 model by the unit tests
===============  ==============================================================

A segment is either ``{"hex": [...]}``, whose strings are taken as raw batch
bytes, or ``{"recipe": {...}}``. Raw bytes are used for malformed rows. A
recipe has a ``seed`` (ASCII string), a row count ``rows``, a ``length`` rule
and an optional ``key`` rule. Its expansion is defined exactly, so that any
implementation gives the same bytes. The random streams are SHAKE-256 of the
text ``SEED/LABEL``, and a stream word is 4 bytes read little-endian.

* Length rule ``{"fixed": L}`` gives every row L bytes. ``{"cycle": [...]}``
  gives row j the length at j mod n. ``{"uniform": [lo, hi]}`` gives row j
  the length lo + (w mod (hi - lo + 1)), where w is word j of stream
  ``length``.
* The batch bytes are the first T bytes of stream ``data``, T being the sum of
  the lengths, with each row's length field written over its first two bytes.
* Key rule ``random`` (the default) leaves the key as drawn. Rule
  ``{"rule": "fixed", "partition": p}`` sends every row to p, and
  ``{"rule": "sequence", "divisor": d}`` sends row j to floor(j / d) mod P.
  For a targeted row j, words 2j and 2j + 1 of stream ``key`` (a and c) give
  h = ((lo + a mod (hi - lo)) << 14) | (c & 0x3FFF), with lo and hi the
  ceilings of p 2^18 / P and (p + 1) 2^18 / P. Key words w1 to w3 keep their
  drawn bytes and w0 is solved as (h - w1 M1 - w2 M2 - w3 M3) M0^-1 mod 2^32
  (M0 is odd). A targeted key needs at least 4 key bytes in columns that do
  not overlap, and rows that hold the key.

Output files
~~~~~~~~~~~~

All numbers are decimal unless stated. Every file ends with a newline, and an
empty file has no lines.

==================  ===========================================================
File                Content
==================  ===========================================================
``batch.hex``       batch bytes as 64-bit words, one a line, 16 hex digits,
                    byte 0 in bits 7:0, last word padded with zero bytes
``batch.len``       bytes in the batch
``end.len``         length declared by the end frame
``descriptor.txt``  ``columns N``, then N lines ``offset width`` in key order
                    (``offset string maximum`` for a string column), then
                    ``P n`` and ``base n``
``expect.txt``      ``COMPLETE`` or ``FAILED CAUSE``. A complete batch adds P
                    lines ``p rows bytes offset``, then 4P lines
                    ``lane p start``, lane-major. A failed batch has no more
                    lines.
``image.hex``       output image in the format of ``batch.hex``, empty for a
                    failed batch
``writes.txt``      ``FULL addr`` or ``PARTIAL addr first last``, addr in
                    64-byte lines, sorted by addr then first, empty for a failed
                    batch
``rows.txt``        with ``--rows`` only: ``index length lane partition hash
                    source destination``, hash in 8 hex digits, destination -1
                    for a failed batch
==================  ===========================================================

The writes form a multiset that the testbench must match exactly, in any
order. A partial write carries the words first / 8 to last / 8 of its line.
Only bytes first to last of those words are defined, and the other bytes
belong to other writes. The data of a write is the image bytes at
(addr - base) 64 + first to (addr - base) 64 + last.

Failure causes
~~~~~~~~~~~~~~

The model reports the first cause in stream order. A cause is placed at the
byte where it can first be seen:

* a row length below 8 or above 4,096 (``ROW_LENGTH``), or below the end of
  the last key column (``KEY_BEYOND_ROW``), at the second byte of the length
  field,
* the batch limit (``BATCH_SIZE``) at byte 2^25, the first byte over 32 MiB,
* a truncated last row (``ROW_LENGTH``) and a length mismatch
  (``END_LENGTH``) at the end frame, in that order.

When two causes fall on the same byte, ``BATCH_SIZE`` comes first, so a
length field whose second byte is byte 2^25 reports ``BATCH_SIZE``. A row
that starts below the limit and ends beyond it also reports ``BATCH_SIZE``.
An empty batch with a matching end frame completes with an all-zero table.
The register codes of the causes are in the interface manual (Cause codes),
and ``partmodel.CAUSE_CODES`` holds the same mapping.

Test cases
~~~~~~~~~~

======================  ======  =============================================
Case                    KiB     Purpose
======================  ======  =============================================
``rows8_p512``          64      8-byte rows at full rate, P = 512
``rows4096_p64``        256     4,096-byte rows
``odd_lengths_p7``      163     odd lengths, rows misaligned to the word
``skew_p512``           32      every row in partition 300
``mixed_p1``            45      P = 1, random lengths 8 to 300
``mixed_p7``            45      random lengths 8 to 300, overlapping columns,
                                region base 0xFFFF0000
``mixed_p512``          65      random lengths 18 to 300, 16-byte key
``key16_end4095``       128     16-byte key in four columns out of order,
                                ending at byte 4,095 of 4,096-byte rows
``minlen_key16``        36      18-byte rows under a 16-byte key
``minlen_key9``         22      11-byte rows under a 9-byte key
``lane0_rows4096``      64      lengths 4,096, 9, 8, 8 repeated, so lane 0
                                gets misaligned 4,096-byte rows back to back
``line_burst_p512``     256     row i in partition floor(i / 4) mod 512, every
                                lane share whole lines, all writes full
``empty_p7``            0       empty batch
``bad_length_7``        1.4     length 7 after 37 rows
``bad_length_4097``     1.3     length 4,097 after 37 rows
``bad_length_0``        1.4     length 0 after 37 rows
``truncated_row``       1.6     last row declares 100 bytes and has 40
``key_beyond_row``      1.5     a 23-byte row under a key ending at byte 24,
                                after a 24-byte row
``end_length_long``     3.6     end frame declares 8 bytes more
``end_length_short``    3.5     end frame declares 1 byte less
``batch_32m``           32768   exactly 2^25 bytes of 8-byte rows
``batch_32m_plus8``     32768   2^25 + 8 bytes (``BATCH_SIZE``)
``batch_32m_rows4096``  32768   2^25 bytes of 4,096-byte rows
``batch_32m_mixed``     32768   2^25 bytes of random lengths 8 to 4,096
``batch_32m_p1``        32768   2^25 bytes of 8-byte rows, P = 1
``batch_32m_skew``      32768   2^25 bytes of 8-byte rows, seven in eight in
                                partition 300
======================  ======  =============================================

The 32 MiB cases are meant for full-length runs. Their expansion takes up to
about 15 s each, and their ``batch.hex`` and ``image.hex`` are about 70 MB.
``batch_32m_mixed`` draws 16,428 rows and ends with one 864-byte fill row,
so that it holds exactly 2^25 bytes. ``batch_32m_skew`` sends its rows in
eight blocks, each of 458,752 rows in partition 300 followed by 65,536
random rows.

Unit tests
~~~~~~~~~~

``make model-test`` runs pytest on ``tests/model`` and leaves its log and
JUnit report in ``build/model/``. The tests cover:

* hash vectors worked out by hand, with each word product mod 2^32 written
  as a literal, and the partitions for P = 1, 7 and 512,
* partition boundaries at P = 1, 2, 7, 100, 511 and 512, where the row sits
  on the first or last h of a partition,
* every descriptor rule and every failure cause, and the stream order of
  causes,
* the batch limits: 2^22 rows at most (23-bit row counts) and byte counts and
  offsets up to 2^25 (26 bits), checked on a full 32 MiB batch of 4,096-byte
  rows,
* the invariants on generated batches, checked by independent code: every
  row lands in the region that its hash selects, regions tile the batch,
  the table equals what is written, order within a partition is by lane and
  then by batch order, every image byte is written exactly once, a full line
  comes from one lane share and a partial write is exactly the part of one
  share in its line,
* the file formats on a five-row case worked out by hand, and bit-identical
  output of two expansions,
* every committed case, whose outcome must equal its ``expect`` field.

The checks are shown to catch faults. The tests feed them a wrong partition
function, a wrong multiplier and seven kinds of tampered result, and each
must raise. ``make cases`` regenerates the case files into ``build/model/``
and fails if any committed case file differs, is missing or is extra.
``make model-full`` expands ``batch_32m``, ``batch_32m_plus8`` and the three
32 MiB string cases, checks their outcome and checks that the writes of each
one that completes add up to 2^25 bytes. The full
invariant check is not run at that size, because it takes too long in
Python.

String keys
~~~~~~~~~~~

The model takes string columns as the specification gives them (Formats,
Errors). In a case file a string column is the object ``{"type": "string",
"offset": o, "maximum": m}`` among the ``[offset, width]`` pairs, and
``descriptor.txt`` gives it as the line ``o string m`` in its place. A recipe
under a string column has a ``string`` rule of the forms of the length rule
(``fixed``, ``cycle``, or ``uniform`` drawn from stream ``string``), and a
recipe under a descriptor without one has none. Each row's n is written at
its byte o, unless the row is too short to hold that byte. The length rule
``{"fit": k}`` makes each row the shortest that holds its key,
max(8, end of the last fixed column, o + 1 + n), plus k bytes. A targeted key
keeps the string words as drawn and adds their products to the rest that w0
is solved against. ``python3 -m partmodel hash --string HEX KEYHEX P...``
hashes a key with a string. The model reports ``STRING_LENGTH`` and
``STRING_BEYOND_ROW`` at the string's length byte, and never
``HASH_OVERRUN``. A refused descriptor raises ``DescriptorError`` whose
``refusal`` names the code of the interface manual (descriptor slots).

The model's unit tests add:

* the six hash vectors of the specification, typed in with all thirteen words
  and products, through ``key_hash`` and through a one-row batch at P = 1, 7
  and 512, and M4 to M12 recomputed from the square roots of the primes,
* the release 1.1 hash for a descriptor without a string and for an empty
  string, trailing zero bytes that hash apart, and bytes after the string
  that do not enter the hash,
* 7 accepted and 17 refused string descriptors, among them the three
  overlapping 5-byte columns beside a string and three descriptors that
  break several rules, and the refusal codes of the release 1.1 rules,
* a string over its maximum, a string one byte past its row, a length byte
  beyond the row and one that is the row's last byte, and the stream order of
  string causes against a bad row length, a truncated last row, an end length
  mismatch and byte 2^25,
* recipes with ``string`` and ``fit`` rules and targeted string keys, checked
  by the independent invariant check, which hashes strings with its own copy
  of the constants,
* that ``str_seq1_fixed`` and ``str_seq2_string`` differ only in their
  string length bytes and that over 90% of their rows change partition,
* the lane hashing rate figures of the specification, 80% and 64% for the
  worst row,
* planted faults: the string vectors fail on a hash that drops the last
  string byte, on one that appends a zero byte and on a changed M12, and the
  invariant check fails on a changed M11.

======================  ======  =============================================
Case                    KiB     Purpose
======================  ======  =============================================
``str_len0``            26      n = 0 beside a fixed column, hashes as
                                without a string
``str_len1``            26      n = 1, string alone
``str_len3``            25      n = m = 3, length byte and string in w4
``str_len4``            26      n = 4, the first string to reach w5
``str_len31``           72      n = 31 at odd offset 9
``str_len32``           95      n = 32, all nine string words
``str_len32_end``       35      35-byte rows whose 32-byte string ends at
                                the row's last byte
``str_end_mixed``       46      n from 1 to 32, every string ending at its
                                row's last byte
``str_lenbyte_last``    7       length byte at offset 7, the last byte of
                                every 8-byte row
``str_rows8_p512``      64      8-byte rows with n from 0 to 5, P = 512
``str_fixed_p512``      103     a string between two fixed columns
``str_key16_p7``        34      string column first, 16 fixed bytes in three
                                columns out of order, rows that fit the key
``str_k1_p512``         126     a 39-byte row with a 4-byte fixed column and
                                a 32-byte string, then three 8-byte rows
``str_worst_p512``      120     the worst row of the lane hashing rate
                                (36 bytes), then three 8-byte rows
``str_seq1_fixed``      77      release 1.1 descriptor, run before
                                ``str_seq2_string`` in the same slot
``str_seq2_string``     77      the same rows with string length bytes,
                                under a string descriptor
``str_too_long``        1.6     n = 17 under m = 16 (``STRING_LENGTH``)
``str_past_end``        2.0     a string ending at its row's last byte, then
                                one a byte past it (``STRING_BEYOND_ROW``)
``str_lenbyte_beyond``  1.6     a 10-byte row under a length byte at offset
                                10 (``KEY_BEYOND_ROW``)
``str_truncated_bad``   1.5     truncated last row whose n breaks m
                                (``STRING_LENGTH`` ahead of the truncation)
``str_order_lanes``     1.5     a 10-byte row with n = 8 past its end in
                                lane 0, then a 20-byte row with n = 9 over
                                m = 8 in lane 1 (``STRING_BEYOND_ROW``, the
                                first in stream order)
``str_lane0_rows4096``  64      the lengths of ``lane0_rows4096`` under a
                                fixed byte at 2 and a string at offset 3
                                with m = 32, so every row has a shift of 5
``str_cut_frame5``      6.1     51 rows of 40 bytes, then a 167-byte row at
                                byte 2,040 with n = 6 under a string (5, 12),
                                whose string crosses the end of the fourth
                                512-byte data frame, then rows of 18 to 183
                                bytes, P = 512
``str_cut_last_p0``     2.8     legal rows to a byte 8q, then the first 8
                                bytes of a 167-byte row with n = 6, so its
                                length byte is sent and its string is not
                                (``ROW_LENGTH``)
``str_cut_last_p1``     3.0     as ``str_cut_last_p0`` from byte 8q + 1, 7
                                bytes of a 20-byte row with n = 12
``str_cut_last_p2``     2.8     as ``str_cut_last_p0`` from byte 8q + 2, 6
                                bytes of a 300-byte row with n = 3
``str_cut_last_l8``     2.9     as ``str_cut_last_p0`` with a whole 8-byte
                                row and n = 3, past its end
                                (``STRING_BEYOND_ROW``)
``str_32m_mixed``       32768   2^25 bytes, rows of 35 to 300 bytes, n from
                                0 to 32, P = 512
``str_32m_k1``          32768   2^25 bytes of the pattern of ``str_k1_p512``
``str_32m_short``       32768   2^25 bytes of the shortest rows that hold n
                                from 0 to 32, P = 512
``str_32m_last_byte``   32768   2^25 bytes whose last byte is the length
                                byte of a truncated last row, n = 20 under
                                m = 16 (``STRING_LENGTH`` ahead of the
                                truncation)
======================  ======  =============================================

Every case is one batch. ``str_seq1_fixed`` and ``str_seq2_string`` form a
pair that a test sends back to back through one slot, so the second batch
finds the slot's descriptor rewritten with a string column. The 32 MiB string
cases are stored as generator parameters like the other 32 MiB cases, each
with one fill row of n = 0 that ends it at exactly 2^25 bytes, and their
writes add up to 2^25 bytes, which ``make model-full`` checks.
The parser unit tests run the string cases below 32 MiB through both
passes (parser unit tests with string keys). The top-level testbench runs
every string case on the whole card, the 32 MiB ones in the full set (test
plan).

Top-level testbench
-------------------

The top-level testbench ``tb_top`` (``tb/top/``) drives only the pins of
``irbid_top``. It runs in Verilator for CI and full-length runs. A separate
short testbench ``tb_reset`` runs in Icarus for the four-state reset check.
Both use a timescale of 1 ps.

========================  ==========================================================
File                      Content
========================  ==========================================================
``tb_pkg.sv``             CRC-32 and CRC-8, cause codes, the batch job class, the
                          sender's queue and the host memory
``tb_clocks.sv``          100 MHz reference oscillator and ``rst_n``
``spi_master.sv``         register reads and writes at 10 MHz, mode 0
``ing_sender.sv``         ingress link sender and ingress status receiver
``egr_receiver.sv``       egress link receiver and egress status transmitter
``tb_top.sv``             the card, four ``sdram_model`` devices, the scenarios and
                          the checkers
``tb_boundary.svh``       lost alignment, resets at the crossing boundary and the
                          planted faults of the crossing checks (included by
                          ``tb_top.sv``)
``tb_release21.svh``      identification, the slot register scripts and the
                          training record (included by ``tb_top.sv``)
``tb_sequence_base.svh``  the egress sequence base after a tx or core reset, with
                          an older ACK ahead of the base answer (included by
                          ``tb_top.sv``)
``tb_crossings.sv``       crossing checks, bound into the card's modules
``tb_reset.sv``           four-state reset check and ``rst_n`` filter check
                          (Icarus)
========================  ==========================================================

The primitive models are in ``tb/prim/``. ``EHXPLLL.v`` measures two CLKI
periods, starts its outputs at VCO / CLKx_DIV with VCO = f(CLKI) CLKFB_DIV
D / CLKI_DIV (D the divider of the output named by FEEDBK_PATH), delays each
output by CLKx_CPHASE - (CLKx_DIV - 1) + CLKx_FPHASE / 8 VCO periods, and
raises LOCK after ``SIM_LOCK_CYCLES`` (256) CLKI cycles. RST stops the
outputs and drops LOCK. CLKFB, the dynamic phase ports and the enables are
not modelled.

Ingress sender
~~~~~~~~~~~~~~

The sender has its own oscillator. Its bit time is 1/600 MHz, and its
frequency moves along a triangle between -200 and +200 ppm of nominal with a
period of 400 us, so every run sees the drift against ``ref_clk``. The
forwarded clock ``rx_clk`` toggles at every bit, rising at the first bit of a
word. Each data lane is delayed by a fixed whole number of bits (0 to 4, one
word at most) and a fixed fraction of a bit (100 to 1,500 ps), both drawn
from the seed and printed at the start of a run.

The sender starts with idle words. A train request makes it drop the frame in
progress at the next word and send training words. The first train done in
training sets the next batch number, clears the frame count and starts idle
words. Frame and batch credits are taken only outside training and are
dropped at every train request. A frame is sent while frames sent since
training is below F, and a begin frame for batch n while n is below G, both
mod 2^16. The sender fails the run if F ever goes back.

A batch is sent as a begin frame, data frames of 512 bytes (the last one
short) and an end frame with the declared length. With stalls on, after
each frame an idle gap of 1 to 24 words is inserted with a probability of
20%. A batch that is in progress at a train request is abandoned, and so is
every batch from the number reported in train done on. A test can mark a
batch to be sent again after it is abandoned, and it then gets a new number.
The sender can corrupt the CRC of one frame of a batch, can stop its
clock for a given time, and can add one bit or one word (four bits) to the
whole-bit delay of the lane that has the least, which keeps the spread
between lanes within four bits. A test can also hold back every new begin frame,
while the batch in progress goes on.

A test can set a lane's whole-bit delay, its delay within the bit and a
jitter span J. Each edge of the lane then lands at a point drawn uniformly
from J after its delay, from a generator of its own, so the draws of the
traffic stay as in other runs. Delay and J together must stay under the bit
time less 60 ps.

Egress receiver
~~~~~~~~~~~~~~~

The receiver samples every lane half a bit after each edge of ``tx_clk``. It
finds the word phase when all ten lanes have just received the training
sequence 0000 1111 1100 1010, and reports the link up after four such
periods. It then waits for the start word or the base request word and parses
frames. It answers a start word with ACK e - 1, and a base request word with
base e - 1, which it sends at once, as it sends a NAK, even while its ACKs are
held. It sends NAK on a bad CRC, an unknown type, a sequence number above the expected one, a
malformed header or a word that is neither idle, training nor a frame start,
and then waits for the next start word. A frame below the expected sequence
number is dropped and acknowledged again. ACK carries the last accepted
number and is sent after 8 unacknowledged frames or 2 us after the last
one. Link state is sent when it changes and every 20 us. The status
transmitter runs 0.3% slow. A test can corrupt the next received frames or
hold back every ACK for a time. A test can also have an ACK e - 2 sent ahead
of the answer to the next start or base request word, as if it had been
queued or held before that word. The receiver then keeps the word, the
expected number e and the number of the first frame with a good CRC after it.
The receiver counts the link words of the accepted frames that no ACK or NAK
sent so far covers, and notes the start of every frame and every training
word between frames, which begins a resync burst or a retrain.

A test can also break the link, at once or on the first table frame of a
given batch. The receiver then ignores every word, sends neither ACK nor
NAK, and sends link state 0 every 20 us. When the link is mended it trains
and waits for the start word as after power-up. The frame that triggers a
break is accepted and left unacknowledged.

A write is attributed to the batch whose region holds its bytes. Its bytes
first to last are stored in a host memory of 64-byte lines, with a valid bit
a byte. Table and status frames are attributed by their batch number.

SDRAM devices
~~~~~~~~~~~~~

Each channel has one ``sdram_model``, which checks the command timing and
stores what is written. Like a standard part, it takes the burst length,
burst type, CAS latency and write burst mode from the mode register set that
it receives, stores only the words of that burst and leaves DQ undriven
after the last word that it drives. A mode register value other than its
parameter MODE, whose default is the value in the specification (SDRAM
staging), is a model error. Because the data still move as programmed, a
wrong burst length also fails the batches.

``make sdr-test`` also runs ``tb_sdram_model``, which drives one device
alone through ten mode register values: burst lengths 1, 2, 4 and 8, burst
lengths 4 and 8 interleaved, a reserved burst length, single location
writes, CAS latency 2, and a full page burst that a READ and then a
PRECHARGE end. It checks the columns that each write stores, the word on DQ
at every edge of each read, that DQ floats outside the burst, and that every
value other than MODE gives a model error. On commit 007b0b8 it passes 196
checks, and with the model of commit 8cbcc0b, which moved eight words
whatever the mode, 85 of them fail.

The check was seen to fail on commit 3ae3f70, whose controller still loaded
burst length 4 (0x032). ``make sdr-test`` failed 33,710 of 136,690 checks
there. Every device reported the mode register value, and pass two read Z in
place of words 4 to 7 of every burst. With a copy of the model whose mode
check was removed, 33,706 checks failed, all on the data. The top-level
tests ``mixed_stalls`` and ``pass_one_errors`` (``tests/top/run_tb.py
--only``) failed 5 of 6 and 2 of 6 checks. Every batch that reached pass two
failed, four with STAGING and ``mixed_p512`` with REGION_BOUND, because its
damaged rows overflowed a partition's offsets before the staging CRC was
checked. Without the mode check they failed 4 of 5 and 1 of 5. With the
controller's mode register value corrected (commit 29e8f2c) ``make
sdr-test`` passed 136,690 checks, and the smoke set passed its 61 tests
(228 checks) on commit 65ac207 with the model.

For the staging corruption test the testbench sets ``corrupt_address`` and
``corrupt_mask`` in one device. Every read of that word then returns it with
the mask's bits flipped, while the stored word stays intact. The device
counts these reads in ``corrupt_reads`` and keeps the clean word in
``corrupt_original``.

A device stores 2^STORE_LOG2 words, each with its row and a written flag.
A read of a word never written, or since overwritten by another row,
returns X and is a model error that names bank, row and column. The CI
build keeps STORE_LOG2 = 20 (rows 0 to 511 of each bank). The full-length
build (``make tb-full-build``) uses 23, which holds a 32 MiB batch a bank,
and prints each device's counts every 5 ms.

A gap of more than T_REFI (7.8 us) between refreshes is an error, unless
the controller initializes the device again after it: a precharge of every
bank, INIT_REFRESHES (8) refreshes and a mode register set, with no other
command between, which is what the controller issues when it leaves a
reset. No controller can refresh while it is held in reset, and the card
drops every staged batch at an SDRAM or board reset, so no data written
before such a gap is expected back. The model holds a gap open until the
sequence decides it, and fails it on any other command or when it has
lasted 1 ms. A gap that ends in an initialization is printed as a note with
its length. The model does not forget the words stored before the gap, so a
read of them after a reset is not flagged as unwritten.
The planted fault below (a refresh every 8.0 us) still fails both of its
tests with this rule, on the tree of commit 2267c7f: each gap ends in a
precharge and one refresh, and the next command is not a refresh, so the
device prints ``no refresh for 8000.0 ns`` and the tests fail on the model
check alone.

Every timing or command violation that a device detects, and every read of
unwritten data, adds to its error count and prints a line (the first 20 a
device). At the end of every run ``tb_top`` reads the four counts, and any
error fails the run with a line ``FAIL sdram models``, whatever the batches'
verdicts, because a device that was driven out of its timing would lose data
on a board without showing it in simulation. ``tb_reset`` does not read the
counts. It ends about 46 us after reset, before the controller's power-up
wait of 200 us is over.

The check was seen to fail on a planted fault. A copy of ``sdr_channel.v``
that reloads its refresh counter with ``REFRESH_CYCLES + 99`` instead of
``REFRESH_CYCLES - 1`` refreshes every 1,000 clocks (8.0 us) instead of
every 900. Every batch of ``mixed_stalls`` and ``rows8_full_rate`` still
completed and matched the model, and both tests failed on the model check
alone (``make tb-build`` and ``python3 tests/top/run_tb.py --set smoke
--only mixed_stalls rows8_full_rate`` in a copy of commit 6159cff with the
check added)::

    sdram0 error at 211806000 ps: no refresh for 7808.0 ns
    FAIL sdram models: 61, 61, 61 and 61 errors, of which 0 reads of unwritten data
    rows8_full_rate        FAIL  1 passed, 1 failed  25 s

The same two tests pass on the unchanged RTL. A first attempt, ``T_RCD`` of
``sdr_channel.v`` cut from 2 to 1 clock, also passed with no model error.
The controller decides a command in one clock, issues it in the next and
decides nothing in the clock after an issue, so an activate and the read or
write that follows it are at least three clocks (24 ns) apart whatever
``T_RCD`` says. A device with ``T_RCD`` raised to 25 ns in the model reports
``tRCD violated by write`` on the unchanged RTL, which bounds that distance
between the model's 18 ns and 25 ns.

Checks
~~~~~~

=====================  ======================================================
Check                  Passes when
=====================  ======================================================
status                 the status frame and the history entry (read over SPI
                       every 20 us) both give the expected outcome and cause,
                       the slot is the one the batch used, and each appears
                       once
table                  every partition below P has exactly one entry, equal
                       to ``expect.txt`` in rows, bytes and offset, and bits
                       79:75 are zero
writes                 the multiset of received writes equals ``writes.txt``
image                  every byte of [base, base + L) has been written and
                       equals ``image.hex``
region bound           every write lies inside the region of a batch of the
                       run (checked for failed batches too)
table first            no write of a batch arrives before its table is
                       complete
completion             a complete status arrives only after an ACK covering
                       every table frame and write of the batch was sent
table latency          the last table frame ends at most 50 us after the
                       last data word of the batch left the sender
frame formats          padding bytes are zero, CRC and sequence numbers are
                       good apart from corruption the test asked for
sdram models           no device counted a timing or command violation or a
                       read of unwritten data during the run
=====================  ======================================================

The latency is measured from the sender's last data word plus nine bit times
(the word and the largest lane delay) to the receiver's sample of the last
word of the last table frame. Batches expected to fail are checked for
status and region bound only.

A batch caught by a reset or an egress failure may complete, and is then
checked in full, or fail with the cause of the event. After a core or board
reset it may complete only if its complete status arrived before the reset.
A batch is caught when it has begun and has no final status when the reset
is applied. The rules below follow from the batch numbers restarting at zero
after a core reset, and from the frame buffer emptying at an rx or core
reset.

* A caught batch that the sender counts lost at the next train done (its
  number is the reported next batch number or later) may get no status at
  all, because the card may never have seen its begin frame. It is taken as
  unseen when neither a status frame nor a history entry has arrived 60 us
  after that train done. If it has either, it must have both.
* From the reset until every caught batch has its status or is taken as
  unseen, the sender holds back new begin frames, and the history is then
  read once more. An entry for an old batch number can therefore never be
  credited to a new batch with the same number, and an entry that arrives
  later is a failure of the card.
* A batch still queued at a core or board reset is sent after the retrain
  with its descriptor slot invalid, so it must fail with ``SLOT``.
* After a core or board reset at least one caught batch must have a history
  entry with ``CORE_RESET``, so that the test cannot pass without exercising
  the record of lost batches.

At an egress failure a batch is caught when it has begun and is not final
when the link breaks. A caught batch of which the receiver has accepted a
table frame or write that it has not acknowledged (nor begun to acknowledge)
must fail with ``EGRESS_FAILURE``. Its status frame is expected once the
link works again.

Crossing checks
~~~~~~~~~~~~~~~

``tb_crossings.sv`` binds a checker into every ``cdc_fifo``, into the frame
buffer, into every ``cdc_pulse`` and into ``irbid_top`` for the ports that
the egress and ingress links gate with their own reset (``line``,
``message``, ``event`` and ``batch``). Each failure is a run-level error,
so it fails the test in which it fires. The RTL build of ``make tb-build``
adds the file with the define ``TB_RTL_CHECKS``. The netlist build
(``make gate-smoke``) leaves both out, because the checkers and the probes
name RTL signals.

=========================  ===================================================
Check                      Fails when
=========================  ===================================================
own side                   a port takes a transfer on a clock at which its
                           own side is in reset
other side                 a port takes a transfer after the other side's
                           reset has been sampled on one of that side's
                           clocks and four clocks of the taking side have
                           passed
first word                 the first word that a FIFO delivers after a reset
                           is not the probe word presented after it
=========================  ===================================================

The limit of four clocks covers the handshake, which needs one clock of the
side in reset and two of the other, with one clock to spare for edges that
fall together. A side whose clock is stopped has not been reset yet, so the
limit starts at its first clock in reset. The frame buffer's write is a
register of the framer, so a write on the clock at which an asynchronous
reset is first sampled is dropped by the same edge and is not counted.

The ``boundary_*`` tests run one batch, then apply one reset to an idle card
and probe every FIFO crossing that the reset reaches. A probe presents a
word at the write port from the first clock of the write side after that
side's reset ends, and holds the read port ready from the first clock of the
read side after its own reset ends. A side that the reset leaves running
starts when the other side's reset ends. The read port's valid is forced low
while the probe is out, so the unit behind it never sees the word. The
frame buffer has a full flag instead of a ready, and its probe writes only
on a clock after one with the flag clear, as the framer does. A probe fails
the test when its word is not the first one delivered or when it has not
crossed within 400 us of the reset. A second batch must then complete.

========  ===============================================================
Reset     Crossings probed
========  ===============================================================
rx        frame buffer
tx        line, message and event FIFOs
sdram     staging write, command and read FIFO of each channel
core      all of the above, 16 FIFOs
board     all of the above, 16 FIFOs
========  ===============================================================

Each check was shown to fail on a fault planted with ``+plant=NAME``, on
the build of the RTL with the frame buffer change below (``tb_boundary.svh``
holds the plants). Each plant forces one transfer at a crossing port during
a reset, except ``fifo_stale_word``, which holds the line FIFO's read
pointer through a tx reset, as a read side that missed the reset would.
The runs used the case folders of a ``make tb-smoke`` run, for example::

    build/tb/obj/tb_top +test=boundary_core +seed=1 +jobs=2 \
        +job0=build/tb/run/smoke/boundary_core/job0 \
        +job1=build/tb/run/smoke/boundary_core/job1 +plant=fifo_write_in_reset

=========================  ==========  ===================================================
Plant                      Test        Caught by
=========================  ==========  ===================================================
``fifo_write_in_reset``    core        own side, line FIFO write
``fifo_read_in_reset``     core        own side, event FIFO read
``fifo_write_far_reset``   board       own side, channel 0 command FIFO write
``fifo_read_far_reset``    board       own side, channel 0 read FIFO read
``fifo_stale_word``        tx          first word, line FIFO (and the batch after it)
``frame_write_in_reset``   rx          own side, frame buffer write
``frame_write_far_reset``  rx          other side, frame buffer write (11 clocks)
``frame_read_in_reset``    rx          own side, frame buffer read
``frame_read_far_reset``   rx          own side, frame buffer read
``pulse_in_reset``         rx          own side, ingress retrain pulse
``pulse_far_reset``        board       own side, channel 0 staging marker pulse
``line_port_tx_reset``     tx          other side, egress line port (4 clocks)
``batch_port_rx_reset``    rx          other side, ingress batch port (4 clocks)
=========================  ==========  ===================================================

The plants aimed at the other-side check of a ``cdc_fifo`` or a
``cdc_pulse`` were caught by the own-side check instead, because the only
reset that holds the far side long enough, the board reset, holds the near
side too. In the top-level tests that check of those two modules never
fires.

``make cdc-checks`` (in CI) therefore runs the checks outside the card. Its
Verilator testbench ``tb/unit/cdc/tb_crossing_checks.sv`` binds the same
``tb_crossings.sv`` into one ``cdc_fifo`` (core_clk to sdram_clk, 16
entries), one ``cdc_pulse`` (sdram_clk to core_clk) and the frame buffer
(rx_clk to core_clk). ``tb/unit/cdc/tb_pkg_standin.sv`` stands in for
``tb_pkg`` and keeps every failure that the checks report. The near side
offers a transfer on every clock. Each side of the FIFO and the pulse
source is reset alone until the check on the other side has counted 100
clocks of that reset, and the frame buffer's read side is reset alone and
in the sequence of an rx reset. No check may fire, and transfers must flow
again after each reset. Each plant below must then fire the other-side
check of its own crossing and no other check. The target also builds a copy
of ``tb_crossings.sv`` whose limit of four clocks is raised to 2^30 and
fails unless that copy misses every plant, so the self-test cannot pass
without the check.

=========================  ==================================================  ==============================
Plant                      Fault                                               First report, reports
=========================  ==================================================  ==============================
``fifo_write_far_reset``   write_ready forced high for 10 core clocks, 20      write taken 19 clocks into a
                           core clocks into a read-side reset                  read-side reset, 10
``fifo_read_far_reset``    read_valid forced high for 10 sdram clocks, 20      read taken 16 clocks into a
                           sdram clocks into a write-side reset                write-side reset, 10
``pulse_far_reset``        the source toggle flipped 20 core clocks into a     pulse delivered 20 clocks into
                           source reset                                        a source reset, 1
``frame_write_far_reset``  read_blocked forced low for 10 rx clocks, 20 rx     write taken 18 clocks into a
                           clocks into a read-side reset                       read-side reset, 11
``frame_read_far_reset``   an rx reset without the read side's block, after    read taken 4 clocks into a
                           50 core clocks without a read                       write-side reset, 96
=========================  ==================================================  ==============================

The figures are from ``make cdc-checks`` on the RTL of 58d4c39 (unchanged
at 21f25a4) with the self-test described here, 29 checks passed, and the
copy with the raised limit missed 5 of 5 plants. The target takes about
8 s, most of it the two Verilator builds.

Before this change the frame buffer's write side took writes while the core
side was still held after an rx reset. ``boundary_rx``, ``boundary_core``
and ``boundary_board`` failed with ``write taken 10 clocks into a read-side
reset`` on the frame buffer (the probe word itself was kept and delivered
intact). The read pointer now crosses with a code in which zero stands for a
read side in reset, and the write side reads as full while it sees zero
(see the specification, Resets).

Gearbox clocks
~~~~~~~~~~~~~~

``make tb-gearbox-clocks``, a prerequisite of ``make tb-smoke``, reads
``irbid_top``, ``ing_link`` and ``egr_link`` in yosys with every other module
as a box, flattens them and checks that the SCLK port of every IDDRX2F (8)
and ODDRX2F (11) is the CDIVX output of the CLKDIVF whose CLKI is the
gearbox's ECLK, and that the ECLK comes from an ECLKSYNCB. Its self-test
plants five faults in copies of the RTL (an SCLK on ``core_clk``, on the edge
clock and on an inverted ``tx_clk``, the forwarded clock's gearbox on
``core_clk``, and an ECLK taken from the pin) and fails unless each is
caught. The check reads the RTL, not the synthesized netlist.

Running
~~~~~~~

==========================  ===================================================
Target                      Action
==========================  ===================================================
``make tb-build``           build ``build/tb/obj/tb_top`` from ``rtl/``,
                            ``tb/prim/`` and ``tb/models/sdram_model.v``
``make tb-smoke``           run the CI set
``make tb-full-build``      build ``build/tb-full/obj/tb_top`` with the
                            larger SDRAM store
``make tb-full``            run the full-length set on that build
                            (``TB_FULL_ONLY`` picks tests)
``make gate-smoke``         run smoke tests on the synthesized netlist, with
                            the block RAM model of ``tb/gate``
``make tb-icarus-reset``    run ``tb_reset`` in Icarus
``make tb-gearbox-clocks``  check the gearbox clocks and their planted faults
``TB_BUILD_JOBS=N``         compile jobs of a testbench build (default 4)
``TB_RUN_JOBS=N``           smoke tests run at once (default one a core)
==========================  ===================================================

``tests/top/run_tb.py`` expands each job's case with the reference model into
``build/tb/run/SET/TEST/jobN/``, runs the binary once a test, in parallel,
and prints one line a test and a total. The region base of job n is moved by
n 2^21 lines (mod 2^32) so that no two batches of a test share host lines.
A missing case, a model error, a missing result line, a non-zero exit or a
wall-clock time-out counts as a failure. Every smoke test runs with a
simulated limit of 3 ms (6 ms for ``egress_failure`` and
``egress_failure_table_wait``), about twice its
longest normal run, so that a card that hangs fails in simulated time, with
a full log, well before the wall-clock limit of 300 s. The longest runs were
2.95 ms for ``egress_failure`` and 1.50 ms for ``spi_busy_refused``
(``make tb-smoke`` on commit 6159cff with the changes to the testbench
described here). The binary takes:

====================  ========================================================
Argument              Meaning
====================  ========================================================
``+test=NAME``        scenario (default ``batches``)
``+jobs=N``           number of jobs, given as ``+job0=DIR`` and so on
``+seed=N``           lane skews, drift phase and stalls
``+stall=N``          percentage of frames followed by an idle gap (0 none)
``+skew=N``           largest whole-bit lane delay
``+timeout_us=N``     simulated time limit
``+verbose``          log every SPI access and begin frame
``+plant=NAME``       plant a fault for the crossing checks (``boundary_*``
                      tests only)
``+slot=N``           every job in slot N, each waiting for the one before
``+release_host``     a slot whose SLOT_STRING was never written gets its fixed
                      descriptor as a release 1.1 host writes it: SLOT_STRING
                      left alone and bits 31 and 13-8 of the column registers
                      set
``+refused=N``        refused descriptors, given as ``+refused0=DIR`` and so on
                      (``descriptor_refused`` only)
====================  ========================================================

A run ends with ``N passed, M failed``, one count a checked batch or directed
test and one for errors outside them, and exits non-zero on any failure.

A test can also list descriptors that the card must refuse, in the format of
the case files. ``run_tb.py`` builds each with the model's ``Descriptor``,
fails the test if the model accepts one, and writes ``descriptor.txt`` and
``refusal.txt`` (the code and name of the interface manual, descriptor
slots) into ``refusedN/`` beside the jobs.

Readings of the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench takes the points below as stated here. Each changes the
result of some check if the card reads it otherwise.

* The CRC-8 of the status pairs is computed most significant bit first and
  not reflected (the SMBus CRC-8, check value 0xF4).
* The egress sequence number and every multi-byte header field are
  little-endian.
* The card sends a resync burst before its first frame after power-up as it
  does after a retrain, and the receiver accepts frames only after a start
  word.
* After a reset of the tx or core domain the card numbers its first egress
  frame with the number that the receiver expects, and the receiver accepts
  no restart of the numbering in any test.
* A batch that fails in pass one because of a reset of the rx, tx or SDRAM
  domain reports ``DOMAIN_RESET``, and a board reset acts as a core reset
  (``CORE_RESET``).
* A batch number consumed by an error between batches may appear as failed
  in the history and on the link, and never as complete.
* Word w of a staging burst holds batch bytes 4w to 4w + 3, byte 4w + j in
  DQ bits 8j + 7 to 8j. ``staging_corrupt`` uses this to place its flipped
  bit, and fails if the word read back at that address is not those four
  batch bytes.
* A link state 0 from the egress receiver may start a retrain at once,
  without the eight replays that a silent link needs. ``egress_failure``
  therefore requires ``EGRESS_RETRAINS`` to grow and only reports the change
  in ``EGRESS_REPLAYS``.
* A batch that an egress failure catches while it waits for its
  slot-acknowledged event ends when its slot is freed, so its history entry
  and status frame come only after the event or a tx reset.
* The specification does not say which cause such a batch reports when a tx
  reset frees its slot. ``egress_failure_ack_reset`` accepts
  ``DOMAIN_RESET`` and ``EGRESS_FAILURE``.
* Every descriptor write sets SLOT_STRING, zero without a string column,
  before SLOT_CONTROL, apart from the release 1.1 host of ``+release_host``.
  The width field of a string column's SLOT_COLUMNk is written as 31, which
  no fixed width can have, because the interface manual ignores it.
* After SLOT_CONTROL is written with bit 0 set, an accepted descriptor reads
  back with bits 2:0 equal to 001 and a refusal code of 0, and a refused one
  with bits 2:0 equal to 100 and the model's code in bits 11-8. A written
  SLOT_STRING reads back as written.

Test plan
---------

The CI set runs with ``make tb-smoke``. Every test also applies the checks
above to every batch it sends, stalls are on unless the table says
otherwise, and the ingress clock drifts in every test.

========================  =================================================  =============================================
Test                      Covers                                             Passes when
========================  =================================================  =============================================
``mixed_stalls``          mixed lengths, P = 1, 7 and 512, an empty batch,   all five batches complete and match the model
                          a region base that wraps, stalls
``pass_one_errors``       length 7, short end length, key beyond the row,    four fail with the model's cause, the last
                          truncated last row, then a good batch              completes
``ingress_crc_in_batch``  a bad CRC on the third frame of a batch            that batch fails with ``LINK_ERROR``, the
                                                                             link retrains, the others complete
``ingress_crc_between``   a bad CRC on a begin frame                         the batch is sent again and completes, its
                                                                             first number never shows complete
``ingress_clock_stop``    the ingress clock stopped for 5 us inside a batch  that batch fails with ``LINK_ERROR``, the
                                                                             link is up again within 1 ms of the stop,
                                                                             the others complete
``ingress_skew_bit``      one lane's delay stepped by one bit inside a       that batch fails with ``LINK_ERROR``,
                          batch, the clock running on                        ``INGRESS_ERRORS`` grows, the link is up
                                                                             again within 1 ms of the step, the others
                                                                             complete
``ingress_skew_word``     as ``ingress_skew_bit``, stepped by one word       as ``ingress_skew_bit``
                          (four bits)
``egress_replay``         NAK of one frame after the first table (R1)        every batch completes, ``EGRESS_REPLAYS``
                                                                             grows
``slot_invalid``          begin frame naming an invalid slot (R4)            that batch fails with ``SLOT``, the others
                                                                             complete
``slot_busy``             begin frame naming the slot of a batch in flight   the intruder fails with ``SLOT``, the first
                                                                             batch completes unchanged
``spi_busy_refused``      SPI writes to every busy slot (R4)                 each write is refused, registers keep their
                                                                             values, refused is set and
                                                                             ``WRITE_REFUSED`` grows by the writes made
``queued_latency``        short batches queued behind a 256 KiB batch (R3)   every table within 50 us, no stalls
``both_passes``           two batches with every row in partition 300, back  both complete, no stalls
                          to back, so both passes hit one partition (R8)
``rows8_full_rate``       8-byte rows at full rate, P = 512 (R7)             completes, no stalls
``lane0_rows4096``        misaligned 4,096-byte rows back to back in lane 0  completes, no stalls
                          (R7)
``minlen_key16``          18-byte rows under a 16-byte key (R10)             completes, no stalls
``string_cases``          n = 0 beside a fixed column, n = 1, 3 and 4,       every batch completes and matches the model
                          n = 31 at offset 9, a length byte that ends its    through both passes
                          8-byte row, stalls
``string_long``           n = 32 in all nine string words, strings that end  as ``string_cases``
                          at their row's last byte, a string between two
                          fixed columns, a string first with 16 fixed bytes
                          after it
``string_errors``         n over m, a string a byte past its row, a length   four fail with the model's cause
                          byte beyond its row, a truncated last row whose n  (``STRING_LENGTH``, ``STRING_BEYOND_ROW``,
                          breaks m, then a good batch                        ``KEY_BEYOND_ROW``, ``STRING_LENGTH``), the
                                                                             last completes
``string_refused``        descriptors that the model refuses, written to     each reads valid clear, refused set and the
                          idle slots: three 5-byte columns on bytes 2 to 6   model's code (8, 6, 4 and 7) in SLOT_CONTROL,
                          beside a string (K2), two string columns, a        ``WRITE_REFUSED`` grows by four, the next
                          string past byte 4,095 and m = 0, then a string    descriptors are accepted with code 0, and
                          batch and a release 1.1 batch with overlapping     both batches complete
                          columns in two of those slots
``string_full_rate``      ``str_worst_p512``, ``str_rows8_p512`` and         all three complete, and the ingress payload
                          ``str_k1_p512`` back to back in the ``rate``       rate is at least 4.6 Gb/s. The egress rate is
                          scenario without stalls (K1, K2)                   reported.
``string_after_fixed``    ``str_seq1_fixed``, ``str_seq2_string`` and        all three complete with the model's tables,
                          ``str_seq1_fixed`` through slot 2, the first       the first with its release 1.1 partitions,
                          written as a release 1.1 host writes it, with      and column 0 reads back without the unnamed
                          SLOT_STRING left at zero and bits 31 and 13-8 of   bits
                          its column register set (T1)
``string_order``          ``str_order_lanes``, a string past its row's end   the first fails with ``STRING_BEYOND_ROW``,
                          in lane 0 and one over m in lane 1 (T4), then a    the first cause in stream order, and the
                          good batch                                         last completes
``str_lane0_rows4096``    4,096-byte rows back to back in lane 0 under a     completes, no stalls
                          string at offset 3, so each row has a shift of 5
                          (T2)
``hash_overrun``          lane 0's hasher of pass one held off for 64        the held batch fails with ``HASH_OVERRUN``
                          clocks after 200 words of ``str_k1_p512``, then    and lane 0's overrun flag is set after the
                          ``str_len3`` (T3). Build with probes only.         hold, and the next batch completes
``hash_overrun_pass2``    as ``hash_overrun``, with the hasher of pass two   as ``hash_overrun``, where ``REGION_BOUND``
                          held                                               is accepted in place of ``HASH_OVERRUN``
                                                                             because a row behind a lost key can ask for
                                                                             an offset past its region, which ranks
                                                                             above the overrun
``reset_rx``              rx domain reset in mid-traffic (R2)                caught batches complete or fail with
                                                                             ``DOMAIN_RESET``, the next batch completes
``reset_tx``              tx domain reset in mid-traffic (R2)                as ``reset_rx``
``reset_sdram``           SDRAM domain reset in mid-traffic (R2)             as ``reset_rx``
``reset_core``            core domain reset in mid-traffic, then a new       caught batches follow the reset rules of
                          descriptor and a begin frame (R2, R6)              the checks, at least one is recorded with
                                                                             ``CORE_RESET``, ``RESET_CAUSE`` bit 0 is set,
                                                                             the next batch completes
``board_reset``           ``rst_n`` as the second batch begins, with a       the read returns the ID, ``RESET_CAUSE``
                          third queued, and an SPI read starting in the      bits 0 and 4 are set, caught batches follow
                          first ``ref_clk`` cycle after release (R6)         the reset rules, the queued batch fails with
                                                                             ``SLOT``, the next batch completes
``board_glitch``          ``rst_n`` pulses of 8 to 76 ns at random phases    every batch completes and matches the model,
                          every 2 to 8 us while three batches run, then one  at least 24 pulses fall while a batch is in
                          of 100 ns on an idle card, with an SPI read whose  flight, ``RESET_CAUSE`` bits 0 and 4 stay
                          first SCLK edge comes 56 ns after the release      clear and no link trains again, and after the
                                                                             100 ns pulse the read returns the ID,
                                                                             ``RESET_CAUSE`` bits 0 and 4 are set, every
                                                                             slot is invalid, the ingress link trains
                                                                             again and the next batch completes
``egress_failure``        the receiver breaks the link on the first table    every batch with a frame unacknowledged at
                          frame of a 512-partition batch while the batch     the break fails with ``EGRESS_FAILURE`` in
                          ahead is in pass two, and reads as not aligned     the history and in a status frame after the
                          for 1.8 ms, then comes back (R1)                   link returns, no batch reports both failed
                                                                             and complete, ``LINK`` bit 1 is clear during
                                                                             the break, ``EGRESS_RETRAINS`` grows, and a
                                                                             batch begun after the link returns completes
slot held for its ACK     ``egress_failure_ack_wait``: ACKs held while a     1.1 ms into the break and after the refused
                          one-row batch at P = 512 sends its table, its      begin frame the slot reads busy in
                          write and its end marker, then the link broken     ``SLOT_CONTROL`` and ``LINK`` and the batch has
                          as in ``egress_failure`` for about 1.15 ms, and a  no history entry, the begin frame fails with
                          begin frame naming the held slot during the break  ``SLOT``, the batch fails with
                                                                             ``EGRESS_FAILURE`` only after an ACK covering
                                                                             its last frame was sent, and the next batch on
                                                                             the slot completes
slot freed by a tx reset  ``egress_failure_ack_reset``: as                   the slot reads busy before the reset and free
                          ``egress_failure_ack_wait`` without the begin      within 100 us of it with the link still
                          frame, and a tx reset through ``CONTROL`` while    broken, the batch fails with ``DOMAIN_RESET``
                          the link is still broken                           or ``EGRESS_FAILURE``, and the next batch on
                                                                             the slot completes
failure in a table wait   ``egress_failure_table_wait``: ACKs held from      every batch with a frame unacknowledged at
                          before the first table as in the tables under      the break fails with ``EGRESS_FAILURE``, its
                          held acknowledgements below, and the link broken   table frames may follow its status frame, no
                          as in ``egress_failure`` 2 us after the first      batch reports both failed and complete,
                          frame of a later table that waits behind the       ``LINK`` bit 1 is clear during the break,
                          lines' share and an earlier table (E3)             ``EGRESS_RETRAINS`` grows, and a batch begun
                                                                             after the link returns completes
``boundary_rx``           probes of the rx crossings after an rx reset of    no crossing check fires, every probe word is
                          an idle card (R2)                                  the first delivered, the next batch
                                                                             completes
``boundary_tx``           as ``boundary_rx`` for a tx reset                  as ``boundary_rx``
``boundary_sdram``        as ``boundary_rx`` for an SDRAM reset              as ``boundary_rx``
``boundary_core``         as ``boundary_rx`` for a core reset                as ``boundary_rx``
``boundary_board``        as ``boundary_rx`` for ``rst_n``                   as ``boundary_rx``
``staging_corrupt``       pass two reads one key bit of a row in the second  that batch fails with ``STAGING`` or
                          half of a P = 7 batch flipped, so the row hashes   ``REGION_BOUND``, every write lies inside a
                          to another partition (S5)                          batch region, the corrupted word was read,
                                                                             the other three batches complete
link state 0 at a table   ``egress_link_down_table``: the receiver reports   every batch completes, each table frame
                          link state 0 as the first table frame of a one-    arrives once and in partition order,
                          row batch at P = 512 arrives, while the batch      ``EGRESS_RETRAINS`` grows, no NAK is sent,
                          ahead is in pass two, and aligns again 10 us       and every table is within 50 us
                          later (L4)
failure under a hold      ``egress_hold_slot_reuse``: ACKs held from the     the two fail with ``STAGING``, the others
                          first batch's release, its 64 full writes and      complete, no frame starts at 7,040 or more
                          table, three one-row tables at P = 512, two more   unacknowledged words less the frame before
                          one-row batches in slot 3 that fail at the first   it, at most 7,168 words are unacknowledged,
                          word of pass two on a flipped length bit, and the  the last table has frames left when the hold
                          last batch of slot 3 sent 12 us ahead of a probe,  ends, the ACK's last bit reaches the pins
                          whose burst the ACK that ends the hold meets (L5)  within 0.5 us after the probe's first
                                                                             training word, no NAK and no retrain
ACK in a probe's burst    ``egress_probe_ack_burst``: ACKs held in pass two  the sender takes at least one ACK within a
                          of 1,024 full writes, and five ACKs each timed to  probe's resync burst, no NAK is sent, the
                          reach the egress sender at a point of a probe, 2   batch completes
                          us after its start, then 15, 35, 150 and 350 ns
                          (L1). Build with probes only.
``string_n200``           n = 200 under m = 8 in the 37th row, which lane 0  the first fails with ``STRING_LENGTH``, the
                          takes, then the same batch with n = 8, whose       second with ``STAGING`` or ``REGION_BOUND``,
                          length byte pass two reads back as 200, then       the flipped byte was read, no lane sets its
                          ``str_len3`` (T3). Build with probes only.         overrun flag and error bit 6 of pass two
                                                                             stays clear, the last batch completes
overrun at the port       ``hash_overrun_pass2_port``: as                    lane 0's flag is set after the hold, error
                          ``hash_overrun_pass2``, with the overrun followed  bit 6 of pass two reaches the manager, both
                          to the batch manager's port (T3). Build with       are clear once the next batch has passed, and
                          probes only.                                       the batches pass as in ``hash_overrun_pass2``
``identify``              the identification steps of the interface manual   VERSION reads 0x02020001 before and after
                          (ID, RESET_CAUSE bit 0 cleared, VERSION, then ID   the reset and ignores the write, ID and
                          and RESET_CAUSE), a write to VERSION and a read    RESET_CAUSE show no core reset within the
                          of an unnamed address, VERSION and ID read with    steps, the unnamed address reads zero,
                          ``rst_n`` held low and the steps again after its   VERSION and ID read zero with ``rst_n`` low,
                          release, then the SLOT_STRING probe of steps 3 to  each probe reads 0x00000100 and then the
                          5 on a slot with a fixed descriptor, one with a    kept value back, each slot's SLOT_CONTROL
                          string one and an empty one, and a batch on the    reads as before the probe after the write-back
                          first two (V3)                                     of step 4, and both batches complete
``string_scope``          the slot script below: the manual's example        every read gives the model's value, among
                          refused with column 1 at offset 10 and at 9, then  them 0x00000814, 0x00000019 and 0x00000801
                          corrected by SLOT_COLUMN1 alone, a release 1.1     as the manual gives them,
                          host after a string host on one slot, and a bare   ``WRITE_REFUSED`` grows by the script's two
                          re-validation after SLOT_CONTROL cleared valid     refusals, and the three batches complete
                          (V1)                                               with the descriptor the model selected
``string_scope_reset``    one core reset between SLOT_STRING and             as ``string_scope``, every slot reads
                          SLOT_CONTROL, before a bare re-validation of a     invalid after the reset with SLOT_STRING
                          string and of a fixed descriptor that followed a   kept, and the four batches sent after the
                          string one, and between a string host's batch and  reset complete
                          a release 1.1 host on one slot (V1)
``train_record``          lanes set before power-on to 0 to 4 bits, 160 to   every lane reads zero before the first
                          1,240 ps and 0 to 700 ps of jitter, TRAIN_LANE     training and before the first read of 0x30,
                          read during the first training, lane 1 before the  then each lane's tap and eye width lie within
                          first read of 0x30, then lanes 0 to 7 (V4)         one tap of the window its settings give, its
                                                                             offset is exact, the count is 1 in all
                                                                             eight, and a batch completes
``train_shadow``          0x30 to 0x37 and 0x30 to 0x33 read, a retrain by   lanes 4 to 7 give the first training and its
                          CONTROL bit 0 that moves lanes 4 to 7, a read of   count until 0x30 is read, then every lane
                          lane 4 in it, lanes 4 to 7, then 0x30 to 0x37. A   gives the second with the count one up. The
                          second retrain with a read of 0x30 in it, a read   read in the second retrain leaves the copy,
                          of 0x30 cut after its address byte, and a core     the cut read refreshes it, the core reset
                          reset (V4)                                         leaves it, the next read of 0x30 gives the
                                                                             count three up, and both batches complete
older ACK ahead of the    ``base_tx_pass_two``: ``mixed_p1`` completes,      the burst ends with the base request word,
base answer               then a tx reset by CONTROL bit 5 while             the base answer follows the older ACK, the
                          ``odd_lengths_p7`` is in pass two, and ACK e - 2   first frame after it is numbered e, no frame
                          sent ahead of the answer to the word that ends     is discarded as a duplicate from the reset
                          the first resync burst after the reset             on, the caught batch follows the reset rules
                                                                             and ``mixed_p7`` completes after the reset
``base_tx_pass_one``      as ``base_tx_pass_two`` with ``rows4096_p64`` in   as ``base_tx_pass_two``, and ``rows4096_p64``
                          pass one at the reset, so that its first table     completes with its whole table
                          frame is the first frame after the burst
``base_core_pass_two``    as ``base_tx_pass_two`` with a core reset by       as ``base_tx_pass_two``, ``RESET_CAUSE`` bit 0
                          CONTROL bit 7                                      is set and the caught batch is recorded with
                                                                             ``CORE_RESET``
``row_cut_last``          ``str_cut_last_p0`` to ``str_cut_last_p2``, last   the first three fail with ``ROW_LENGTH`` and
                          rows sent up to their string's length byte from    the fourth with ``STRING_BEYOND_ROW`` in the
                          bytes 8q to 8q + 2, then ``str_cut_last_l8`` and   status frame and the history, and the last
                          ``str_len3``                                       completes
``row_cut_crc``           ``str_cut_frame5`` with a bad CRC on data frame    the cut batch fails with ``LINK_ERROR`` in
                          5, so the last word the parser gets holds the row  the status frame and the history, the link is
                          at byte 2,040 and the start of its string, then    up again within 1 ms, and the last batch
                          ``str_len3``, no stalls                            completes
``row_cut_clock_stop``    as ``row_cut_crc`` in three batches, the ingress   as ``row_cut_crc``
                          clock stopped 217, 433 and 650 ns into data frame
                          5 for 5, 17.5 and 30 us
``row_cut_retrain``       as ``row_cut_crc`` in three batches, CONTROL bit   as ``row_cut_crc``, and every write is taken
                          0 taken (last SCLK rising edge) 217, 433 and 650   inside data frame 5
                          ns into data frame 5 at the sender's pins
``row_cut_reset_rx``      as ``row_cut_retrain`` in four batches with        as ``row_cut_retrain`` with ``DOMAIN_RESET``
                          CONTROL bit 4 taken 805 to 859 ns into data frame
                          5, where frame 4 has left the frame buffer
========================  =================================================  =============================================

The five row cut tests were added on commit 52eba67, whose row walk
reported a legal string that runs past the last word of a batch as
``STRING_BEYOND_ROW`` (parser unit tests with string keys). The manager
ranks that cause above the link error and the truncated row, so every cut
batch reported it. They were run with ``run_tb.py --set smoke --only
row_cut_last row_cut_crc row_cut_clock_stop row_cut_retrain
row_cut_reset_rx --seed N`` for seeds 1 to 3 on that commit and on a copy
of it with only the row walk's mend (commit 1a31dc8), and each seed gave
the same causes.

======================  =======  ============================  ===================
Test                    Batches  52eba67                       With the mend
                        cut
======================  =======  ============================  ===================
``row_cut_last``        4        ``STRING_BEYOND_ROW`` for     as expected
                                 all four, three of them
                                 wrong
``row_cut_crc``         1        ``STRING_BEYOND_ROW``         ``LINK_ERROR``
``row_cut_clock_stop``  3        ``STRING_BEYOND_ROW``         ``LINK_ERROR``
``row_cut_retrain``     3        ``STRING_BEYOND_ROW``         ``LINK_ERROR``
``row_cut_reset_rx``    4        ``STRING_BEYOND_ROW``         ``DOMAIN_RESET``
Checks                           10 passed, 14 failed          24 passed, 0 failed
======================  =======  ============================  ===================

An rx reset drops the frames that the frame buffer still holds, so where it
falls in data frame 5 decides the parser's last word. In a run on the same
RTL with a probe on the parser's input and the placements set by
plusargs, neither in the tree, resets taken 715 to 775 ns into the frame
ended the batch at a word of frame 4 and reported ``DOMAIN_RESET`` before the mend, apart from
one at 736 ns whose last word starts a 40-byte row with n = 7 and reported
``STRING_BEYOND_ROW`` by the same fault. From 793 ns on the last word held
the row at byte 2,040, so ``row_cut_reset_rx`` takes its resets from
805 ns (802, 816, 836 and 855 ns in the runs above). A retrain or a clock
stop taken inside frame 5 ends the batch only after frame 4 has been passed
on, so those tests place their events across the whole frame.

The whole smoke set passes on that copy with the mend (``make tb-smoke
TB_RUN_JOBS=4``, 58 tests, 216 passed and 0 failed, 702 s for the
simulations), where the row cut tests take 27 to 63 s each.

On commit 79f3ee5, which also brings the egress sender's base request
(commit 8809a34 and later), the smoke set fails all 58 tests, the row cut
tests among them (``make tb-smoke TB_RUN_JOBS=4``, 6 passed and 294
failed), because the egress link sends no frame. The sender waits
for the receiver's base answer (status type 0x14), which the egress
receiver model does not send.

The six string tests pass in ``make tb-smoke`` on the tree of commit 3788397
with them (``TB_RUN_JOBS=6``, 145 passed and 1 failed, 326 s for the
simulations), where they add 220 s of simulation, and the smoke set gives
the same counts on the tree of commit c499ecd with them (``run_tb.py --set
smoke --jobs 7``, 271 s). The failure was
``boundary_board``, on an SDRAM model error (``no refresh for 7808.0 ns`` on
every device as the board reset releases). Each descriptor now also writes
SLOT_STRING, which moves that reset by about 5 us against the refresh
schedule. The same error came with the testbench of commit 3788397 when the
first batch of that test is ``empty_p7`` instead of ``mixed_p7``, so a board
reset of 3 us can leave the devices without a refresh for more than 7.8 us,
depending on where it falls. No controller can refresh while it is held in
reset, and the card drops every staged batch at an SDRAM or board reset, so
the device model now takes such a gap as legal when the controller
initializes the device again after it (see SDRAM devices). With that model
``boundary_board``, ``board_reset``, ``board_glitch``, ``reset_sdram``,
``mixed_stalls`` and ``rows8_full_rate`` pass on the tree of commit c499ecd
with the string tests, and each device of ``boundary_board`` notes a gap of
10.2 us before its initialization.

``string_order``, ``str_lane0_rows4096``, ``hash_overrun`` and
``hash_overrun_pass2`` pass on the working tree after commit 2267c7f with
them (``make tb-build-main`` and ``make tb-build-probes`` into a build
folder of their own, then ``run_tb.py --set smoke --only`` with the two
binaries). They took 16, 18, 51 and 60 s for 538, 600, 689 and 844 us of
simulated time, four at once. In ``string_order`` the card reports ``STRING_BEYOND_ROW``
for the row in lane 0, and the same run with ``FAILED STRING_LENGTH``
written into the first job's ``expect.txt`` fails on its status frame and
its history entry. The two overrun tests force
``dut.core.pass_one.lane[0].unit.hasher.take`` (``pass_two`` in the
second) low, so they run only on the build with probes and are RTL-only
like the ``boundary_*`` tests. The hold in pass one fails its batch with
``HASH_OVERRUN``. The hold in pass two fails it with ``REGION_BOUND``,
because rows behind the lost keys ask for offsets past their regions, so
the manager's choice of ``HASH_OVERRUN`` at the end of pass two is not
reached at the top level. The check that lane 0's overrun flag is set
after the hold fails on a planted fault (limits of the table latency, below).

Slot scripts
~~~~~~~~~~~~

The string column scope tests run a register script that ``run_tb.py``
writes through ``tests/top/slot_scripts.py``. The script's writes are
replayed on the reference model's slots (``partmodel.Slot``), every read is
given the value that the model's slot returns, and a batch is sent only if
the descriptor that the model's slot selected equals the one of the batch's
case, from which the model computed its table and writes. A script that
breaks this, or a read that the interface manual gives and the model does
not, stops the test before the simulation starts. The testbench performs
the lines in order and fails on any read that differs.

Training record
~~~~~~~~~~~~~~~

The expected record follows from the testbench's own models. A DELAYF tap
is 25 ps, and the IDDRX2F model gives a random bit when the data changed
within 60 ps either side of the sampling edge. A lane with delay d within
the bit and jitter J is therefore stable at tap t when (d + 25 t) mod UI
lies between 60 ps and UI - 60 - J, UI being 1,666.7 ps, so its window is
E = (UI - 120 - J) / 25 taps wide, and the test takes the longest window in
taps 0 to 127. The lane's run holds every tap inside the window, so each end
of the run lies within one tap of the window's end and the eye width is
within one tap of E. The trained tap is the run's first tap plus half its
width rounded down, which lies between half a tap below and one tap above
the window's centre, so the tap must lie within one tap of the centre. The
bit offset is exact: the lane's lateness in whole bits is
floor((b UI + d + 25 t + J / 2) / UI) at its trained tap t for b whole bits
of delay, and the offset is the lane's lateness less lane 0's.

The ends of a window are sharp only without jitter. A tap outside a window
still passes a dwell if none of the lane's edges during it lands in the
aperture. A dwell of 256 rx_clk cycles holds 64 periods of the 16-bit
training sequence, whose six edges give 384 samples beside an edge, and a
sample is random only when its edge was drawn into the aperture, so a tap
x taps outside the window passes with the probability exp(-4800 x / J),
J in ps. The test refuses settings unless the taps just outside both ends
of each lane's window lie at least half a tap away, J is at most 200 ps and
the longest window is three taps longer than any other. Both settings of
the tests give 0.51 to 0.63 of a tap at each end, so a run one tap too long
comes with a probability of at most 6e-6 per lane and training (J of
200 ps).
The tolerance is that of the arithmetic above and says nothing of the
board, whose budget is in the interface timing budgets (ingress LVDS
inputs).

The smoke set passes on the tree of commit 74080db with the release 2.1
RTL of both branches merged (``run_tb.py --set smoke`` with both binaries
and the listed misses, seed 1, four at once): 172 passed, 0 failed, 572 s
of wall time, with every release 2.0 string test unchanged. After the
register port's own training count and string held rule of commit 3fd2ecd
and b20454b were merged, the five new tests pass again on the tree of
commit 75c3cb5, one at a time: ``identify`` 3 checks in 31 s for 1,165 us
of simulated time, ``string_scope`` 4 in 19 s for 674 us,
``string_scope_reset`` 6 in 33 s for 1,233 us, ``train_record`` 2 in 17 s
for 602 us and ``train_shadow`` 3 in 44 s for 1,729 us. The rest of the
smoke set was not run again on that tree. The record of the first training in ``train_record``
reads as below, and every later training of ``train_shadow`` with the same
settings reads the same.

====  ==========================  ============  ===========  ===========  ======
Lane  Bits + delay, jitter (ps)   Window        Tap          Eye (taps)   Offset
====  ==========================  ============  ===========  ===========  ======
0     2 + 289, 0                  57.5 - 119.4  89 (88.4)    62 (61.9)    0
1     1 + 161, 25                 62.6 - 123.5  93 (93.1)    61 (60.9)    -1
2     3 + 889, 50                 33.5 - 93.4   64 (63.4)    60 (59.9)    1
3     0 + 1189, 75                21.5 - 80.4   51 (50.9)    59 (58.9)    -2
4     4 + 489, 100                49.5 - 107.4  79 (78.4)    58 (57.9)    2
5     1 + 689, 125                41.5 - 98.4   70 (69.9)    57 (56.9)    -1
6     2 + 189, 150                61.5 - 117.4  90 (89.4)    56 (55.9)    0
7     0 + 439, 200                51.5 - 105.4  79 (78.4)    54 (53.9)    -2
====  ==========================  ============  ===========  ===========  ======

The window is in taps, and the tap and eye columns give the value read with
the window's centre and width in parentheses. In ``train_shadow`` lanes 4 to
7 move to 1 + 1,089 ps with 200 ps, 3 + 289 ps with none, 4 + 889 ps with
150 ps and 2 + 161 ps with 100 ps, and read taps 53, 89, 62 and 92, eyes 54,
62, 56 and 58 and offsets -1, 1, 2 and 0 after the retrain, as the windows
give. The count reads 1 after power-on, 2 and 3 after the two retrains and 4
after the core reset, whose retrain the record counts. A retrain by CONTROL
bit 0 between batches consumes a batch number, which the history reports as
failed with ``LINK_ERROR`` and slot 0, as the interface manual gives.

The first runs of ``train_record`` read eyes two to five taps narrower than
their windows on the lanes with 400 to 700 ps of jitter. Those lanes' edges
then fell on fractions of a picosecond, and a delay of less than 0.5 ps
between two lanes' edges became a ``#0``, after which Verilator ran the
DELAYF model's input process only at the next event, up to 400 ps late. The
sender now draws jitter in whole picoseconds, and a standalone sweep of the
DELAYF and IDDRX2F models over all 128 taps with the settings above gives
exactly the runs of the windows.

The full set runs with ``make tb-full``, outside CI.

======================  ==============================================  =============================================
Test                    Covers                                          Passes when
======================  ==============================================  =============================================
``batch_32m``           a 32 MiB batch of 8-byte rows                   completes and matches the model
``rate_32m``            sustained ingress rate                          as above, and the payload rate at the
                                                                        ingress pins is at least 4.6 Gb/s
``alternate_32m_1m``    alternating 32 MiB and 1 MiB batches (R5)       all complete at 4.6 Gb/s or more
``line_burst``          every write a full line, P = 512                completes
``min_sustain_p512``    the smallest batch that sustains the rate at    sixteen batches complete, and the rate from
                        P = 512 (R9), 382,033 bytes                     the completions of batches 1 to 15 is
                                                                        reported
``below_sustain_p512``  100 rows fewer than ``min_sustain_p512``        as ``min_sustain_p512``, at a lower rate
two tables under one    ``egress_ack_hold_two_tables``: two tables of   every batch completes with its table within
hold                    512 partitions end while ACKs are held (E1)     50 us, ``EGRESS_REPLAYS`` grows
three tables under one  ``egress_ack_hold_three_tables``: ACKs held     every table within 50 us, each table frame
hold                    from before the first table, then two more      once and in partition order, every batch
                        tables at P = 512 after the lines have filled   completes
                        their share (E1)
four tables under one   ``egress_ack_hold_four_tables``: as             as ``egress_ack_hold_three_tables``
hold                    ``egress_ack_hold_three_tables`` with three
                        more tables (E1)
timer expiry ahead of   ``egress_ack_hold_timer``: as                   as ``egress_ack_hold_three_tables``, and at
a table                 ``egress_ack_hold_three_tables``, the last      most one frame between the timer's resync
                        batch sent so that the replay timer expires     burst and the last table, or the probe after
                        just before its table is queued (K5)            the table's first frame
``egress_ack_hold``     ACKs held back for 120 us, so the card probes   every batch completes, ``EGRESS_REPLAYS``
                        at each expiry of its 50 us timer               grows
``rate_32m_rows4096``   a 32 MiB batch of 4,096-byte rows, P = 512      as ``rate_32m``
``rate_32m_mixed``      a 32 MiB batch of random lengths 8 to 4,096,    as ``rate_32m``
                        P = 512
``rate_32m_p1``         a 32 MiB batch of 8-byte rows, P = 1            as ``rate_32m``
``rate_32m_skew``       a 32 MiB batch of 8-byte rows, P = 512, seven   as ``rate_32m``
                        in eight in partition 300
``str_32m_mixed``       a 32 MiB batch of rows of 35 to 300 bytes with  as ``rate_32m``
                        n from 0 to 32 under a string at offset 2,
                        P = 512
``str_32m_k1``          32 MiB of the pattern of ``str_k1_p512`` (K1),  as ``rate_32m``
                        P = 512
``str_32m_short``       32 MiB of the shortest rows that hold n from 0  as ``rate_32m``
                        to 32, P = 512
``str_32m_last_byte``   a 32 MiB batch whose last byte is the length    the first fails with ``STRING_LENGTH``, the
                        byte of a truncated row with n over m (T4),     second completes
                        then ``str_len3``
one frame error under   ``egress_ack_hold_two_tables_nak``: as          every table within 50 us, each table frame
a hold                  ``egress_ack_hold_two_tables``, with the last   once and in partition order, exactly one
                        frame of the last table refused and its NAK     NAK, ``EGRESS_REPLAYS`` grows, the refused
                        ending 10 us after that frame began (L2)        frame and its NAK fall inside the hold
one frame error         ``egress_two_tables_nak``: the same without a   as above, without the hold
                        hold (L2)
hold past the retrain   ``egress_ack_hold_retrain``: as                 every table within 50 us, each table frame
                        ``egress_ack_hold_three_tables`` with three     once and in partition order, exactly one
                        later batches and a hold of 450 us, the last    retrain during the hold, no NAK
                        batch's last row 368 us into the hold (L3)
table at the retrain    ``egress_ack_hold_retrain_due``: as above, the  as above, and the retrain's training words
                        last row 0.8 us ahead of the eighth expiry      reach the pins ahead of the last table's
                        (L3)                                            first frame
======================  ==============================================  =============================================

The rate is the payload sent between the first and the last data word of
the test, over that time, with the sender limited only by credits. The
tests of the ``rate`` scenario also report the egress rate, which passes or
fails nothing. It is taken over every accepted egress frame, from the end of
the first to the end of the last, in two figures: the bytes that the writes
carry (payload), and the 40-bit words that every frame occupies on the
pairs, headers, CRC and padding included, against 6.0 Gb/s. A full write
takes 15 words, a partial write of n words (13 + 8n) / 5 rounded up, a
table frame 3 + 2 words an entry and a status frame 3. The first frame is
counted though the span starts at its end, so the figures are high by at
most one frame. ``run_tb.py`` prints the rates and every table latency of a
test under its result line.

In ``string_full_rate`` full rate is the ingress check of the ``rate``
scenario. Without stalls the sender waits only for credits, so a lane that
fell behind in pass one would fill the frame buffer and take the payload
rate at the pins below 4.6 Gb/s. The test gave 4.725 Gb/s, the link's own
rate. Pass two is seen only in the egress rate, which checks nothing: 3.275
Gb/s of payload and 5.198 Gb/s, 86.6% of the pairs, over the three batches
(``make tb-smoke`` on the tree of commit 3788397 with the string tests). The
pass-two rate at one word a clock is therefore measured by the parser unit
tests alone.

``str_32m_k1`` passes (``make tb-full TB_FULL_ONLY=str_32m_k1`` on the tree of
commit 3788397 with the string tests, 3,949 s): 4.726 Gb/s of ingress
payload, 5.108 Gb/s of egress payload and 5.995 Gb/s, 99.9% of the pairs,
and its table 9.70 us after its last row. Its pass two read the staged batch
at 5.12 Gb/s between 60 and 75 ms of simulated time (the SDRAM devices'
progress lines), the rate of full writes on the egress link.
``str_32m_short`` passes with the same figures (``python3
tests/top/run_tb.py --set full --only str_32m_short`` on that build, 3,574 s).
``str_32m_mixed`` was started on that build as well and had not finished
when these figures were written.

``str_32m_last_byte`` passes on the full-length build of the working tree
after commit 2267c7f with it (``make tb-full-build`` into a build folder of
its own, then ``run_tb.py --set full --only str_32m_last_byte``, 2,110 s
for 57 ms of simulated time). The 32 MiB batch fails with
``STRING_LENGTH`` and ``str_len3`` behind it completes.

Planted faults in the smoke set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rows 5 to 7, 9, 10 and 12 of the planted-fault table use ``make tb-smoke``
as their check, and share one testbench build. ``scripts/mutants.py`` copies the tree
once and rewrites each row's line in the copy so that the line chooses
between the row's fault and its original text by the row number, which the
package ``plant_select`` of the copy reads from ``+plant=N``. Row 7's line,
for example, becomes

.. code-block:: verilog

   wire commit_now = (plant_select::row == 7 ? (active || checked && frame_good) : (active && checked && frame_good));

The operator is applied to the whole line as before, and only the ``if``
condition or the right-hand side that it changed is put in the choice. A
line that has neither, or whose change falls outside it, is built in a copy
of its own as before. The copy is built once (``make tb-build-main`` with
the package ahead of the design), and each row then runs ``make tb-smoke``
on that build with ``+plant=N`` given to every test, so that each run plants
exactly its own row's fault. A row counts as caught only when the set
reports a failed check, and also fails when no test log shows its plant
selected. Each row runs four tests at once without the build with probes,
and its set stops at the first failed test, ending the tests still running.
Before the build was shared, rows 5 and 6 were caught by the whole set (``TB_RUN_JOBS=4 python3
scripts/mutants.py run --only 5 6 7 --work build/mutants2`` on commit
6159cff with the changes to the testbench described here). Row 7 was caught
on commit 273d456 (``TB_RUN_JOBS=3 python3 scripts/mutants.py run --only 7``);
the set stops at its first failures, so its row names the tests that had
ended when it stopped, and 21 tests were not started.

===  ==========================================  ==============================  ====================
Row  Fault                                       Failing tests                   Checks
===  ==========================================  ==============================  ====================
5    ``bm_unit`` takes the begin branch exactly  all 22                          0 passed, 93 failed
     when its condition is false
6    ``egr_sender`` takes an ACK or NAK with an  ``mixed_stalls``,               66 passed, 14 failed
     even argument as link down                  ``ingress_crc_between``,
                                                 ``egress_replay``,
                                                 ``slot_busy``,
                                                 ``spi_busy_refused``,
                                                 ``queued_latency``,
                                                 ``both_passes``, ``reset_rx``,
                                                 ``staging_corrupt``
7    ``ing_framer`` commits a frame on           ``ingress_crc_in_batch``,       18 passed, 7 failed
     ``active || checked && frame_good``         ``ingress_crc_between``,        (6 tests ended)
     instead of all three                        ``ingress_clock_stop``
9    ``prs_key`` starts a string on              ``mixed_stalls``,               2 passed, 26 failed
     ``string_on || in_valid && in_mark``        ``pass_one_errors``,            (7 tests ended)
     instead of all three                        ``ingress_crc_in_batch``,
                                                 ``ingress_crc_between``,
                                                 ``ingress_clock_stop``,
                                                 ``egress_replay``,
                                                 ``slot_invalid``
12   ``ing_train`` sets its settled flag on      ``train_record``,               3 passed, 2 failed
     ``S_READY && S_DONE``, so the record is     ``train_shadow``                (the two tests alone)
     never written
===  ==========================================  ==============================  ====================

Row 9 lies in the string words of the key gather. It was drawn with
``python3 scripts/mutants.py draw --file rtl/prs_key.v --check tb-smoke
--seed 5``, after seeds 1 to 4, tried on a scratch copy of the table, had
drawn lines of the fixed gather. It was caught on the tree of commit
3788397 with the string tests (``TB_RUN_JOBS=6 TB_BUILD_JOBS=3 python3
scripts/mutants.py run --only 9``, 714 s). The lanes then queue string words
where none are due and their hashers overrun, so every well-formed batch
fails with ``HASH_OVERRUN``, also without a string column, and the
first-release tests fail before a string test starts. The six string tests, run apart on the
same build, fail as well (5 passed, 20 failed). Only the four malformed
batches of ``string_errors``, whose causes rank above the overrun, and the
refusals pass.

Row 10 lies in the egress sender's replay timer (``!=`` for ``==`` in the
expiry compare). It was drawn with ``python3 scripts/mutants.py draw --file
rtl/egr_sender.v --check tb-smoke --seed 2101`` and committed before its
run. It was caught on commit fe670d4 (``TB_RUN_JOBS=4 TB_BUILD_JOBS=4
python3 scripts/mutants.py run --only 10``, 660 s): the timer expires on
every clock but one, and every test that had ended when the set stopped
failed its batches with no write received, 0 passed and 6 failed in the
first of them.

Row 11 lies in the trainer's count of the training record. It was drawn
with ``python3 scripts/mutants.py draw --file rtl/ing_train.v --check
tb-smoke --seed 56``. Seeds 1 to 55, tried on a scratch copy of the table,
had drawn lines outside the record, except seed 2, which moves the bound of
the record's generate loop past lane 7 and so only adds a lane that does
not exist, and seed 46, which inverts the record's write enable. That
record is then rewritten while the link is up and during the sweep, but the
core copy loads only as ``train_valid`` rises, a few rx clocks after the
rewrite with the final values, so no register read can see the difference.
Neither was run or listed. Row 11 was caught by the smoke set on the tree
of commit 4f4c576 (``TB_RUN_JOBS=4 TB_BUILD_JOBS=4 python3
scripts/mutants.py run --only 10`` when it was numbered 10, 149 passed and 2 failed in 535 s
without the probe tests), where the first training read count 230 against
1 in ``train_record`` and ``train_shadow``. The register port of commit
3fd2ecd then took its own count of trainings and stopped reading the
trainer's, so the smoke set cannot see row 11 any more, and, as for row 8,
its check is now the ingress unit test, which catches it on the tree of
commit 75c3cb5 (``make ing-test`` in a copy with the fault, 95 passed and 6
failed, among them "training count 1 after the first training" and
"record changed 8065 rx clocks after link_up fell").

Row 12 takes the next draw in the record, seed 78 (seed 74 again moves the
generate bound). Its settled flag never rises, so the record keeps its
zeros and every lane reads tap 0, eye 0 and offset 0. It was caught by
``train_record`` and ``train_shadow`` on the tree of commit 75c3cb5 (main
build of a copy with the fault, the two tests alone, 3 passed and 2
failed). The whole smoke set has not been run on it.

Row 8 plants ``batch_open || !frame_end`` in the open flag that a committed
frame leaves, so that a batch stays open after its END frame. The smoke set
did not catch it when it was row 7's anchor (the mutant run reported
0 passed, 1 failed: the smoke set passed with the fault), because
no top-level test depends on that flag. The ingress unit test catches it
(``make ing-test``, 51 passed, 7 failed, among them "marker between batches
has no open batch" and "clock loss marker names the open batch"), so row 8
names that test as its check.

Under row 5 the sender gets no frame credit after its first 24 frames, so
every test runs to its simulated limit. Before the smoke tests had that
limit, each ran into the wall-clock limit of 300 s instead, with no log, and
the smoke set of row 5 took 1,803 s against 659 s with it.

CI time
~~~~~~~

Verilator inlines every task of ``tb_top`` into the coroutine of its
initial block, one C++ file of about 9 MB. At -Os each testbench build
took 613 to 915 s, most of it in g++ over that file, and CI made five
builds: the smoke set's two and one for each planted row.
The smoke builds now compile any generated file above 4 MB at -O0
(``mk/verilator/large.mk``), which takes that file in 48 s. The 38 smoke
tests that ended in the run of f4a4d49 below gave the same logs as in that
of 5a131d1, apart from Verilator's closing lines with the wall time, and three tests run side by side on the two builds took 80 to
90 s each on both. The planted rows share one build, so CI makes three
builds, all started at once, and ``make test`` starts the smoke set, the
planted-fault table and both whole-design syntheses ahead of the other
checks.

The runs below are ``.ci/run`` on a clean clone with an empty HOME, on a
machine whose 15 cores other runs also used (place and route, full-length
and smoke sets), at the one-minute load averages given. The run of
f4a4d49 was stopped after 32 minutes, and that of 5a131d1 failed on the
parser unit tests, whose runs then had a limit of 120 s each.

=============================  ======================  ======================  ======================
Stage                          f4a4d49                 5a131d1                 b75aa91
=============================  ======================  ======================  ======================
smoke and probe builds         613 s, 621 s            517 s, 632 s            445 s, 586 s
planted-row builds             636 s and 915 s (rows   635 s, shared           228 s, shared
                               5, 6), rows 7 and 9
                               unfinished
planted rows 5, 6, 7, 9        unfinished              559, 441, 571, 168 s    445, 335, 468, 157 s
``make mutants``               unfinished              1,213 s                 702 s
smoke set after its builds     38 of 43 tests ended    652 s                   517 s
whole-design synthesis         374 s                   1,472 s                 1,183 s
unit-boundary synthesis        206 s                   733 s                   566 s
whole run                      stopped at 32 min       1,475 s, failed         1,201 s, passed
load average                   12 to 77                23 to 70                22 to 47
=============================  ======================  ======================  ======================

Every check of b75aa91 passed and every planted row was caught, in 1,201 s
at a load average of 22 to 47, one second over the 20-minute aim. Its critical
path was the whole-design synthesis of ``make pack-check`` (1,183 s), a
single yosys process that took 374 s in the less loaded run of f4a4d49,
and the smoke set ended at about 1,110 s. A further run on 2789f40, whose
changes after b75aa91 are in documents only, passed in 695 s at a load
average of 10 to 52 (builds 182, 262 and 191 s, smoke set 365 s,
``make mutants`` 518 s, whole-design synthesis 679 s). No run was made on
an idle machine. Each planted row ran four tests at once and ended with the
first of them to fail (under row 5 every test runs to its simulated
limit).

A plant neutralized in a scratch clone of 45694da (both branches of row
7's choice given the original text in ``scripts/mutants.py``) gave
``mutant 7: FAIL: tb-smoke passed with and_to_or in rtl/ing_framer.v``,
with 36 tests and 133 checks passing, and ``python3 scripts/mutants.py
run --only 7`` exited with 1 (575 s).

Reset pin filter
~~~~~~~~~~~~~~~~

The interface manual gives two limits for rst_n: a low pulse under 77 ns is
ignored and one of 100 ns or more resets the card. ``board_glitch`` checks
both at the pins. Its short pulses cycle through 8, 20, 33, 45, 56, 66, 70
and 76 ns, each started at a phase to ref_clk drawn from the seed, and so at
every phase to core_clk, which the core PLL locks to ref_clk. They follow
each other at 2 to 8 us from the first descriptor write until the last of
the three batches has its status, so many fall inside an SPI transaction.
Beside the batch checks, the test reads ``RESET_CAUSE``,
``INGRESS_RETRAINS`` and ``EGRESS_RETRAINS``, and requires that the sender
neither trained nor received a train request and that the receiver neither
lost nor found its alignment. The 100 ns pulse is then applied to the idle
card at a drawn phase, and a read of ``ID`` starts 6 ns after rst_n rises,
so its first rising SCLK edge meets the interface manual's 56 ns exactly.
The pulses stop as soon as a link drops, and the 100 ns part is then
skipped, so that a card that resets on a short pulse fails in about 0.5 ms
of simulated time instead of at the limit.

``tb_reset`` checks the same filter in four states after its output samples.
It drives rst_n low for 60 ns and later for 110 ns, each 3 ns after a
ref_clk edge, and counts the rising edges of ``board_rst`` and ``core_rst``
of ``irbid_top`` in the 2 us after each pulse. The 60 ns pulse must leave
both without an edge, the 110 ns pulse must raise the board reset once and
the core reset, and both must be low 2 us after either pulse. The outputs
are then sampled again for 2 us. The run prints one result for the outputs
and one for the filter, and ``make tb-icarus-reset`` passes only on
``2 passed, 0 failed``.

On the unchanged RTL, seed 1 of ``board_glitch`` applied 154 short pulses,
144 of them with a batch in flight and 61 inside an SPI transaction, and
passed its 5 checks in 1.68 ms of simulated time and 43 s of wall time.
The whole smoke set passed with 30 tests and 108 checks in 276 s
(``make tb-smoke TB_BUILD_JOBS=4 TB_RUN_JOBS=4`` on commit 7d643c7 with the
testbench changes described here). ``make tb-icarus-reset`` on the same tree
passed with 2,400 output samples and no unknown value. It saw no edge of
either reset after the 60 ns pulse and one of each after the 110 ns pulse::

    [44068000] 60 ns low on rst_n: 0 rising edges of the board reset, 0 of the core reset
    [46188000] 110 ns low on rst_n: 1 rising edges of the board reset, 1 of the core reset

Both checks were seen to fail on faults planted in the run counter of the
clock and reset module. Each plant was made in a copy of the same tree, and
``make tb-build-main``, ``python3 tests/top/run_tb.py --only board_glitch``
(seed 1) and ``make tb-icarus-reset`` were run on it.

==============  ======================================  ======================================  ============================
Plant           Fault                                   ``board_glitch``                        ``tb_reset``
==============  ======================================  ======================================  ============================
``count2``      two low samples reset the card          fails, 0 of 5 checks, in 11 s:          fails, the 60 ns pulse
                                                        descriptor writes are lost,             raises both resets
                                                        ``RESET_CAUSE`` reads 0x11, 25 train
                                                        requests, egress link down 17 times
``count7``      seven low samples                       fails, 0 of 5 checks, in 11 s:          passes, 60 ns gives at most
                                                        ``RESET_CAUSE`` reads 0x11, 34 train    six samples
                                                        requests, egress link down twice
``no_restart``  the count is not cleared while rst_n    fails, 0 of 5 checks, in 11 s, as       fails, the 60 ns pulse
                reads high, so low samples add up       ``count2``                              raises both resets
``count10``     ten low samples                         fails, 4 of 5 checks: after the 100 ns  passes, the 110 ns pulse
                                                        pulse ``RESET_CAUSE`` reads 0, slots    gives ten samples at its
                                                        0 to 2 stay valid, no ingress training  phase
``count20``     twenty low samples                      fails, 4 of 5 checks, as ``count10``    fails, the 110 ns pulse
                                                                                                raises neither reset
==============  ======================================  ======================================  ============================

Under ``no_restart`` the count already stands at seven after the power-up
reset, so the first low sample resets the card. Only the 70 and 76 ns
pulses can give seven low samples, so they alone catch ``count7``, and only
the 100 ns pulse catches ``count10``.

Slot held for its acknowledgement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``egress_failure_ack_wait`` and ``egress_failure_ack_reset`` hold the
receiver's ACKs from before their first batch begins, so its 16 table
frames, its write and its end marker reach the link unacknowledged. The
receiver breaks the link 5 us after the write has arrived and reads as not
aligned until it is mended, so the card's retrain runs past its 1 ms limit.
Nothing at the pins shows the moment of the egress failure, so the first
check of the held slot comes 1.1 ms after the break. The status history is
read by the testbench's poll every 20 us.

A tx reset empties the message FIFO, and a status frame that waits there is
lost while the history keeps its entry. ``egress_failure_ack_reset``
therefore sends no begin frame into the held slot. A first version that did
never received the refused batch's ``SLOT`` status frame and ran into its
time limit.

Both tests were seen to fail on the earlier rule. In a copy of the tree,
``bm_unit`` let every failed batch leave the acknowledgement wait at once
(``move_acked`` on ``failed[m] || ack_hit[m]`` in place of
``(failed[m] && ack_lost[m]) || ack_hit[m]``). The figures are from ``make
tb-build-main`` and ``python3 tests/top/run_tb.py --set smoke --only
egress_failure_ack_wait egress_failure_ack_reset --jobs 2`` on the working
tree based on commit 908de8f with these tests, unchanged and with the plant.

============================  =========  =================  ===========================================
Test                          RTL        Result             Failed checks
============================  =========  =================  ===========================================
``egress_failure_ack_wait``   unchanged  4 passed,          none, ends at 1.77 ms, 45 s
                                         0 failed
``egress_failure_ack_wait``   planted    2 passed,          slot free and history entry present 1.1 ms
                                         2 failed           into the break, begin frame taken and its
                                                            batch reported complete, failure status
                                                            with frame 34 unacknowledged (acknowledged
                                                            to 16)
``egress_failure_ack_reset``  unchanged  3 passed,          none, ends at 1.76 ms, 45 s
                                         0 failed
``egress_failure_ack_reset``  planted    0 passed,          slot free and history entry present 1.1 ms
                                         3 failed           into the break, the batch's status frame
                                                            lost at the tx reset, time limit of 3 ms
============================  =========  =================  ===========================================

On the unchanged RTL the held batch's ``EGRESS_FAILURE`` status frame
arrives 6.9 us after the link is mended. After the tx reset the slot reads
free at the first read (5.8 us after the reset's write), and the batch
reports ``EGRESS_FAILURE``. The receiver counted no duplicate frame after
either mend, so these tests do not show the held frames being sent again.

Tables under held acknowledgements
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``egress_ack_hold_three_tables``, ``egress_ack_hold_four_tables`` and
``egress_ack_hold_timer`` send ``mixed_p512`` and then two or three
``one_row_p512`` batches, each in its own slot, and every descriptor is
written first. The receiver holds its ACKs from the moment the last row of
``mixed_p512`` has left the sender, so its table and the lines behind it stay
unacknowledged. The other batches wait at the sender until the receiver holds
2,304 unacknowledged words, the lines' share of the replay buffer, and then
go back to back, so each of their tables has to go out from the places that
the replay buffer keeps for tables. The hold ends 120 us after it began.

In ``egress_ack_hold_timer`` only the second batch goes at once. The third is
held back until 1.6 us before the replay timer expires, which is 50 us after
the first unacknowledged frame began at the pins, since no ACK arrives in
between. Its last row then leaves about 1.4 us ahead of the expiry, and its
first table frame would start about 1.7 us after the last row (the delay
measured for the second batch's table), so the expiry falls about 0.3 us
before it, where a probe of one table frame still delays the table.

Beside the checks of every batch, these tests require that every table frame
is accepted once, (P + 31) / 32 frames a table in partition order, that the
lines filled their share within 50 us of the start of the hold, that every
later batch's last row came during the hold and at least 50 us before its
end, and that the receiver sent no NAK. ``egress_ack_hold_timer`` also
requires a probe after the third batch's last row, its resync burst being the
first training word at the pins after the timer started. A probe that starts
ahead of the table's first frame may have at most one frame between its
burst and that frame, because a timer expiry puts only a resync burst and one
frame ahead of a table, and a probe may also follow the table's first frame,
because an expiry waits while a table frame is due (specification, priority
and completion). That rule is checked on its own because the testbench cannot
fill the frame buffer ahead of the last row, and without it a replay of the
whole buffer would still leave the table within 50 us. On the RTL of release
1.1 the check was that the replay fell between the last row and the first
table frame.

On the RTL of release 1.1 the three tests were listed misses, with the
figures below.

================================  ============  ==========================  ============================================================
Test                              Result        Table latencies (us)        Figures
================================  ============  ==========================  ============================================================
``egress_ack_hold_three_tables``  listed miss   9.65, 9.30, 112.91          third table's first frame 9.25 us after its last row
``egress_ack_hold_four_tables``   listed miss   9.66, 9.32, 112.91, 103.37  fourth batch's last row 36.67 us into the hold, its first
                                                                            table frame 95.67 us after it
``egress_ack_hold_timer``         listed miss   9.65, 9.34, 81.64           third batch's last row 1.44 us ahead of the expected expiry,
                                                                            replay at the pins 1.47 us after it, 128 frames and 22.66 us
                                                                            from the replay to the first table frame
================================  ============  ==========================  ============================================================

The figures come from ``make tb-full-build`` and the command of ``make
tb-full`` for these three tests, ``egress_ack_hold`` and
``egress_ack_hold_two_tables`` on a copy of commit ccf21bd (the RTL of
release 1.1) with these tests. The last two still give 9.66 and 1.89 us,
and 112.21 us for their listed miss. Each test takes about 30 s. In all three
the lines stop 18.9 us into the hold with 2,318 words unacknowledged, the
receiver holds 3,524 words at the peak, and ``EGRESS_REPLAYS`` counts two
timer replays. The second table goes out from the reserve at once, its first
frame 1.7 us after its last row. In the first two tests the third table
follows it with two frames, which take the unacknowledged words to 3,524,
and its other 14 frames wait for the end of the hold (design review E1). In ``egress_ack_hold_timer`` the replay
at the expiry resends the unacknowledged lines and both earlier tables, 128
frames and 22.66 us of link time ahead of the third table's first frame, and
the rest of that table then waits for the end of the hold.

Commit 5ff72dd keeps a place for the table of every slot in a replay buffer
of 7,168 words and makes the timer send a probe, so these three tests and
``egress_ack_hold_two_tables`` are no longer listed misses, and the full set
fails if one of them fails. They have not been run on that RTL. The egress
unit tests of the probe and of table priority (timer probe and table
priority, below) pass on it.

``egress_failure_table_wait`` in the smoke set holds the ACKs in the same way
with ``mixed_p512`` and two ``one_row_p512`` batches. The receiver breaks the
link 2 us after the first frame of the third table has arrived, or 15 us
after that batch's last row if none has, and keeps it broken for 1.8 ms as
in ``egress_failure``. The break must find that table incomplete and a frame
of its batch unacknowledged. Batches caught by the break follow the rules of
``egress_failure`` (checks), and a batch begun after the link returns must
complete. The receiver accepts a table frame or write of a batch after its
failure status, because the host ignores table frames of a batch that it has
seen fail (specification, priority and completion), and counts such table
frames.

In the smoke set on the same tree (``make tb-build`` and ``python3
tests/top/run_tb.py --set smoke --jobs 4``, 33 tests, 120 passed and
0 failed in 409 s) the test passes its 5 checks in 93 s. The break came
11.39 us after the third batch's last row, with two of its table frames
received and 3,524 words unacknowledged. All three batches fail with
``EGRESS_FAILURE``, their status frames arriving 20.7, 26.5 and 126.4 us
after the link is mended, and ``mixed_p7`` then completes. Every table frame
of the failed batches arrived ahead of its batch's status frame, so the order
that design review E3 allows, a failure status ahead of the rest of its
table, did not occur in this run.

The test was seen to fail on a fault planted in a copy of ``bm_unit.v`` of
the same commit, which leaves the batch whose table the scan is still
queuing out of the batches that an egress failure fails (the scan term of
``tx_failure`` in ``fail_now`` removed). The third batch then reports
complete in its status frame and history entry, and the test gives
4 passed and 1 failed. ``egress_failure`` passes on the same build, so none
of its batches is still in its scan at the egress failure (``make tb-build-main`` and
``python3 tests/top/run_tb.py --set smoke --only NAME`` for each test).

Limits of the table latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~

These tests drive the cases of the table latency budget that the
specification lists as known limits (design review L2 to L5) and the probe
guard of design review L1. The receiver can refuse one table frame as if its
CRC had failed and hold that NAK until a set time after the frame began, so
that the NAK round trip R of the budget is modelled, send one ACK at a set
time whether it holds its ACKs or not, and note the unacknowledged words at
every frame start, less the frame before it, which the card may not count
yet. A retrain or a link state 0 is seen at the pins as training words
between frames.

All figures below come from seed 1 on the tree of commit 83286da (``make
tb-build-main tb-build-probes``, then ``run_tb.py --set smoke`` or ``--set
full`` with ``--only`` and the two binaries, four tests at once on a machine
that other jobs loaded).
The whole smoke set with the five new tests then passed on the same tree
(``make tb-smoke TB_RUN_JOBS=4``, 48 tests, 174 passed and 0 failed, 559 s),
the new tests taking 22 to 51 s each.

==================================  =====  ======  ==========================================================
Test                                Set    Result  Figures
==================================  =====  ======  ==========================================================
``egress_ack_hold_two_tables_nak``  full   pass    last table 20.48 us after its last row, NAK ending 10.04 us
                                                    after the refused frame began, replay at the pins 0.12 us
                                                    after the NAK
``egress_two_tables_nak``           full   pass    20.49 us, NAK 10.02 us after the frame, replay 0.14 us after
                                                    it
``egress_ack_hold_retrain``         full   pass    last row 367.96 us into the hold, table 9.27 us after it,
                                                    training at the pins 402.14 us into the hold
``egress_ack_hold_retrain_due``     full   pass    last row 401.29 us into the hold, first table frame 31.02 us
                                                    and table 38.16 us after it
``egress_link_down_table``          smoke  pass    link state 0 from 10.12 us after the last row, table 33.67
                                                    us after it
``egress_hold_slot_reuse``          smoke  pass    highest frame start 6,929 words, peak 7,063 words, 11 of 16
                                                    frames of the last table in the hold, its table 15.05 us
                                                    after its last row
``egress_probe_ack_burst``          smoke  pass    ACKs taken 13 and 33 ns into a probe's burst with 4,843 free
                                                    words, one more while the probe was read
``string_n200``                     smoke  pass    ``STRING_LENGTH`` in pass one, ``STAGING`` in pass two, no
                                                    overrun flag on any clock
``hash_overrun_pass2_port``         smoke  pass    error bit 6 at the manager for 16,514 core clocks, cause
                                                    ``REGION_BOUND``
==================================  =====  ======  ==========================================================

One frame error (L2). The last frame of the last table is refused 9.88 us
after its batch's last row, and its NAK ends 10.0 us after that frame began.
The replay starts at the pins 0.12 us after the NAK, and the table ends 0.44
us later, 20.5 us after its batch's last row, with or without held ACKs. The
budget gives 50.8 us, but its largest term, a full frame buffer ahead of the
last row (17.1 us), cannot be made at the pins, because pass one drains the
frame buffer faster than the sender fills it, and no earlier table or status
report met this table. Both tests therefore pass and are not listed misses.
They show the NAK round trip and the replay added to the table, not the
budget's sum.

Hold past the retrain (L3). ACKs are held from the first batch's last row
for 450 us, and the eighth expiry starts a retrain whose training words
reach the pins 402.14 us into the hold. A last row 367.96 us into the hold
puts the first table frame 1.66 us after it, and the table ends 9.27 us
after the row, well ahead of the retrain, so the 370 us case of the design
review does not reach the 50 us limit here. A last row 401.29 us into the
hold, 0.85 us ahead of the training, makes the table meet the retrain. Its
first frame arrives 31.02 us after the row, behind the training and the
replay of every unacknowledged frame (152 of them discarded as duplicates),
and the table ends 38.16 us after the row. The budget's 69.1 us plus the
training is not reached, because no frame buffer backlog precedes the last
row and the testbench's receiver keeps its alignment in a retrain, so the
card trains only until the receiver's next link state report, which comes
every 20 us. Both tests pass with exactly one retrain each and are not
listed misses.

Link state 0 as a table arrives (L4). The receiver breaks the link as the
first table frame of a one-row batch arrives, 10.12 us after its last row,
reports link state 0, and takes the link back 10 us later. It is aligned
again 10.20 us after the break, and the table ends 33.67 us after its last
row. The replay started at the frame that the receiver expected, so no frame
came twice.

Failure under a hold (L5). ACKs are held from the release of
``skew4k_p512``, whose 64 full writes and table leave 2,032 words
unacknowledged 24.00 us into the hold. Three one-row tables at P = 512
follow, and the fourth batch fails with ``STAGING`` at the first word of its
pass two, which reads bit 15 of its length set, with 5,251 words
unacknowledged. The next batch of slot 3 fails the same way with 6,326 words
unacknowledged, and the last is sent 12 us ahead of the probe expected
309.15 us into the hold. Its table stops after 11 of its 16 frames. No frame
starts at more than 6,929 words less the frame before it, at most 7,063
words are unacknowledged, and no NAK or retrain comes. The ACK that ends the
hold reaches the pins 7 ns after the probe's first training word, and the
last table ends 15.05 us after its last row, because the hold ends with that
probe.

A single failure does not bring the next table of its slot to the limit.
Lines start only while the unacknowledged words of every kind are below
2,304, and a batch's table goes ahead of its lines, so that table counts
toward the lines' share. The specification's example, lines at 2,330 words
beside four unacknowledged tables and 78 status words (6,696 words), needs
lines of that size ahead of all four tables. The rule allows that only for a
batch whose own table was acknowledged before the hold, and that batch then
holds one of the four slots, stalled in pass two. The test therefore needs
two failures in a row to put the last table at the limit.

ACK during a probe's burst (L1). ACKs are held in pass two of
``rows4096_p64_64k``, and the test watches the egress sender. The replay
timer stays clear while nothing is outstanding, so after an ACK that
acknowledges every frame it starts with the next frame, and the probe
follows 50 us and 13 ns later. The first ACK lands 1.89 us after a probe and
shows 7 ns from its last bit at the pins to the sender. The next four reach
the sender 13, 33, 153 and 353 ns after the probe starts. The first two fall
inside the nine-word resync burst, each with 4,843 free words ahead of the
write pointer, and one more while the probe is read. The batch completes and
no NAK is sent.

The check was not seen to fail. With the guard on the probe frame's buffer
words removed in a copy of the tree of commit 83286da (``&& !probe_hold``
deleted from the ``frame_allowed`` and ``line_allowed`` terms of
``egr_sender.v``, ``make tb-build-probes`` in the copy), this test and
``egress_hold_slot_reuse`` both passed on that build (2 passed and 7
passed). The probe is the newest frame sent, so its words lie just behind
the write pointer, and a frame started during the burst is written into the
free words ahead of it, 4,843 here and about 105 at the end of the hold in
``egress_hold_slot_reuse``. Reaching the probe's words would need the whole
free space written first, so no top-level case seen so far depends on the
guard.

String length in both passes (T3). ``str_n200_m8`` fails with
``STRING_LENGTH`` in pass one. In ``str_n8_row300`` the 300-byte row in lane
0 has n = 8, and pass two reads its length byte back as 200 (byte 1,221,
channel 2), so that batch fails with ``STAGING`` and ``str_len3`` completes.
No lane's overrun flag and no error bit 6 of pass two was set on any core
clock of the test, so a lane takes at most m string bytes of such a row in
both passes.

Overrun at the port (T3). The held batch fails with ``REGION_BOUND``, as in
``hash_overrun_pass2``. Error bit 6 of pass two was set at the batch
manager's port on 16,514 core clocks before the held batch's status, and it
and lane 0's flag were clear after the next batch. With the hasher's flag
planted never to set (``overrun <= 1'b0`` in place of ``overrun <= 1'b1`` in
``prs_hash.v``) in a copy of the tree whose overrun tests are those of
commit ebb6591, ``hash_overrun_pass2`` and ``hash_overrun_pass2_port`` both
failed at the check of lane 0's flag after the hold (``lane 0 reports no
overrun after the hold``), and each then ran to the 3 ms limit because the
held batch never ended (0 passed and 3 failed each, ``make tb-build-probes``
in the copy). The plant was made only in that copy.

Not yet covered
~~~~~~~~~~~~~~~

* The simulated synchronizer never resolves a sample the wrong way, so a
  100 ns pulse gives nine low samples. A count of nine would pass
  ``board_glitch``, and the budget's allowance for two edge samples that
  resolve high is not simulated. Pulses between 77 and 100 ns, whose
  outcome the interface manual leaves open, are not applied.
* The 100 ns pulse meets an idle card. A board reset in mid-traffic is
  covered by ``board_reset`` with a long pulse.
* ``board_glitch`` has not run on the synthesized netlist or in the
  coverage run.

* The first-clock probes cover the FIFO crossings only. The two-flop
  synchronizers and the pulse crossings carry levels and single events
  into logic that gates them with its own reset, and they are covered by
  the crossing checks and the mid-traffic reset tests, not by a probe.
* The probes run on an idle card and force signals inside it. A transfer
  that the card itself presents in the first clock after a reset, in the
  middle of traffic, is not arranged.
* A reset of the SDRAM domain through CONTROL lasts about three SDRAM
  clocks, shorter than the limit of the other-side check, so that check
  can fire for the SDRAM side only in a board reset.
* The retrain time is measured at the sender, from the fault to the first
  moment after a new training at which it holds both credits.
* ``staging_corrupt`` flips one bit of one word. A corruption of a length
  field, which derails the pass-two splitter, is not tested.
* Whether a caught batch that got no status had really not been seen by the
  card cannot be told at the pins, so the reset tests accept either.
* The 32 MiB tests run with one seed and without ingress stalls.
* The interrupt pin is not checked.
* The frame buffer is never full ahead of a last row at the pins, because
  pass one drains it faster than the sender fills it, so the 17.1 us of
  the table latency budget for it is not exercised.
* The receiver keeps its alignment through an egress retrain, so the card
  trains only until the receiver's next link state report. The egress
  training time in ``egress_ack_hold_retrain_due`` and
  ``egress_link_down_table`` is the testbench's, not a host's.
* No test fails when the guard that stops new frames until a probe has been
  read is removed (limits of the table latency).

Egress link under held acknowledgements
---------------------------------------

``make egr-test`` runs two egress unit testbenches. ``egr_link_tb`` runs its
cases in one simulation. ``egr_hold_tb`` (``tb/unit/egr/egr_hold_tb.sv``) runs
each of its tests from power-on in a simulation of its own
(``+test=NAME``), with a receiver model that holds its acknowledgements on
request. The target runs every test and fails if any of them fails, and each
test prints a line ``NAME: PASS`` or ``NAME: FAIL``. A test starts its
traffic after power-on or a reset only once the sender knows its sequence
base, because the first base request goes out no earlier than 50 us after
the reset.

The receiver counts the unacknowledged words as the card does. A frame
counts at its padded length on the link from its arrival until an ACK that
covers it has been sent. The card counts a frame only after it has left the
framer, so each frame start is judged against the count without the frame
before it. Lines, table frames and status frames are each compared in their
own order, because a table frame may pass a waiting status frame.

=========================  =============================================  ==============================================
Test                       Case                                           Passes when
=========================  =============================================  ==============================================
``status_reserve_N``       ACKs held, 300 full writes queued, then N      all 16 table frames are sent during a 100 us
                           status frames and a table of 512 partitions    hold, every line frame starts below 2,304
                           (16 frames of 67 words)                        words, every frame below 7,040, every status
                                                                          frame below 80 status words, at most 7,168
                                                                          words and fewer than 83 status words are
                                                                          unacknowledged, and after the hold every
                                                                          frame arrives once, in order within its kind
``status_queue_full_N``    as ``status_reserve_N`` with N above 90, so    exactly 26 status frames start during the
                           that 26 status frames are unacknowledged, 64   100 us hold, at least 90 status messages are
                           wait in the status queue and the next one      taken at the message port, no table frame is
                           waits at the head of the message stream with   sent during the hold, the word limits of
                           the table behind it                            ``status_reserve_N`` hold, and after the hold
                                                                          the 300 lines, N status frames and 16 table
                                                                          frames each arrive once, in order within
                                                                          their kind, with no egress failure
``status_ack_one_N``       ACKs held while N status messages are queued   exactly 26 status frames start during the
                           alone, so 26 status frames start and the rest  hold, the ACK leaves 25 unacknowledged,
                           wait, then one ACK that covers exactly the     exactly one more starts within 8,000 core
                           first status frame                             clocks (89 us, a timer probe included) and no
                                                                          other, every status frame starts below 80
                                                                          status words, and after the hold every status
                                                                          frame arrives once and in order with no egress
                                                                          failure
``event_burst_N``          ACKs held while N batches of one short line    one slot event for each end marker, in order,
                           and an end marker each are queued, then one    none during the hold and no egress failure
                           ACK covers every frame sent
``probe_ack_burst_N``      ACKs held, 200 full writes and then six        the ACK reaches the sender within the burst,
                           tables of 512 partitions queued, so lines      the probe is the newest frame, no frame is
                           stop at their share and tables at 7,040        written from the replay's start until the
                           words with more of both waiting. At the        probe has been read, the probe arrives as the
                           second timer probe an ACK of every frame,      words first sent and with a good CRC, and
                           the probe's included, is timed to reach the    after the hold every frame arrives once, in
                           sender N - 1 clocks after the replay starts    order within its kind, with no egress failure
``event_reset``            an ACK covering one end marker, with a core    no event while the core side is blocked (from
                           reset or a tx reset started at each clock      the clock after the link takes the reset
                           from 30 clocks before to 4 clocks after the    request until it takes transfers again), no
                           event would reach the core                     event for the marker after the reset, and one
                                                                          event for the next batch
``base_stale_ack``         after traffic, a tx reset and then a core      the burst ends with the base request word, the
                           reset, each with ACK e - 2 sent ahead of the   first frame after it is numbered e, every
                           answer to the first resync burst's word, and   frame queued after the reset arrives once, no
                           four short writes, a status frame and an end   frame is discarded as a duplicate, and the
                           marker queued after the reset                  end marker's slot event follows
``base_while_known``       base e + 40 on an idle link, then base e - 5   every write arrives once and in order, with no
                           while 200 full writes are sent                 NAK, duplicate, replay, retrain or egress
                                                                          failure
=========================  =============================================  ==============================================

The set runs ``status_reserve`` with 27, 48 and 64 status frames,
``status_queue_full`` with 100, ``status_ack_one`` with 27 and 30,
``probe_ack_burst`` with 2 and 10 (the first and last clock of the burst), and
``event_burst`` with 4 and 16 end markers.
In ``probe_ack_burst_N`` the probe is a table frame of 67 words just behind
the write pointer, so 7,101 words are free ahead of the write pointer up to
the probe's words when the ACK arrives (commit 258a467 with this test, ``make
egr-test``). The ACK reaches the sender on clock 1 or 9 of the replay, and the
probe is read on clocks 10 to 76. In a copy of that tree with ``probe_hold``
taken out of ``frame_allowed`` and ``line_allowed``, a table frame starts 15
clocks after the ACK and 61 words (N = 2) or 53 words (N = 10) are written
before the probe has been read, the last of them 7,041 or 7,049 words short of
the probe's first word. Only the check that no frame is written fails, and the
probe still arrives intact. No order of frames can make the probe's words
reachable in that time. A frame that starts at 7,039 unacknowledged words
ends by about 7,117, so at least 51 words are free ahead of the write pointer
up to the oldest unacknowledged frame, and no fewer up to the probe's frame,
which is not older. Word i of
the probe is read on clock 10 + i of the replay, and the framer writes at most
one word a clock, starting at least 15 clocks after the ACK in these runs.
The hold on new frames is therefore not needed to keep the probe intact at
the specification's buffer sizes, and the test checks the hold itself.

An event shown while core_rst is high goes to a core in reset and is not
checked. The specification gives the fate of an event around a reset only
through its rules for crossings, so the test accepts an event that reaches
the core before the reset or one that the reset loses.

The expected figures of ``status_queue_full_N`` follow from the status rule
and the status queue (specification, status frames). A status frame is
started only while fewer than 26 are unacknowledged, so the hold sends 26
(78 words), and the peak is the lines' words plus 78. The link takes the
next 64 into its queue, so it must have taken at least 90 at its message
port. The 91st then stays at the head of the message stream, and every table
frame behind it waits for an acknowledgement. The test fails unless N is
above 90.

On the tree of commit 21f25a4 with this testbench (``make egr-test``), the
lines stop at 155 full writes (2,325 words) and the results are as follows.

=======================  ======  ===========================================================
Test                     Result  Figures
=======================  ======  ===========================================================
``status_reserve_27``    pass    16 of 16 table frames, peak 3,478 words, 81 status words
``status_reserve_48``    fail    15 of 16 table frames, peak 3,474 words, 144 status words,
                                 20 status frames started at 80 status words or more
``status_reserve_64``    fail    15 of 16 table frames, peak 3,522 words, 192 status words,
                                 36 status frames started at 80 status words or more
``event_burst_4``        pass    4 slot events
``event_burst_16``       pass    16 slot events, at most 2 on consecutive clocks
``event_reset``          pass    event 69 core clocks after the ACK's check byte starts.
                                 Core resets: 4 events ahead of the reset, 31 lost. tx
                                 resets: 6 ahead, 29 lost
=======================  ======  ===========================================================

The two failures were design review E2. While the ACKs
are held, the link sends a fifth batch's line and then nothing more, so it
holds at most four unacknowledged end markers and an ACK never releases more
than four slot events. The 8-deep event FIFO therefore never sees a
burst of more than eight, although ``event_burst_16`` offers 16 markers. The
specification does not state this limit of four.

With the status rule and the status queue of 64 in the RTL (``make
egr-test`` on the working tree after commit 41e1e66), every test passes.
The lines stop at the same 155 full writes, and each ``status_reserve`` run
sends all 16 table frames and 26 status frames during the hold, with 3,475
words unacknowledged at the peak (frame starts up to 3,341) and 78 status
words. ``egr_link_tb``, whose case of 1,100 status frames under a hold
expected the 1,000-frame limit to fill, now checks that exactly 26 status
frames go out, since no traffic can reach that limit any more.

``status_queue_full_100`` passes on the working tree after commit 1ff79dd
with this test (``make egr-test``). The lines stop at the same 155 full
writes. During the hold 26 of the 100 status frames and none of the 16 table
frames go out, with 2,403 words unacknowledged at the peak (frame starts up
to 2,397) and 78 status words. The link takes all 100 status messages and
the header of the first table frame at its message port, so the status
message that waits is held inside the link. After the hold every line,
status frame and table frame arrives once and in order, and the test ends
at 156 us of simulated time after 0.1 s. The boundary was run by hand on the
same build (``hold/obj_dir/egr_hold_tb +test=status_queue_full_91`` and
``_90`` in the build folder of ``make egr-test``). With 91 messages the
figures are those of 100, with 91 messages taken. With 90 the queue is just full and
nothing waits behind it, so all 16 table frames go out during the hold, as
the specification allows, and the run fails the two checks that need more
than 90 messages. With 26 frames started, the status queue thus holds
exactly 64. The hold ends with one ACK that covers every frame, and
``status_ack_one_N`` tests the release of a waiting message by the
acknowledgement of a single status frame.

The test adds about 4 s to ``make egr-test`` (45.0 s against 40.7 s from an
empty build folder on commit 1ff79dd), nearly all of it in the Verilator
build, so ``status_reserve_N`` and ``status_queue_full_N`` share one task
with a single call.

The specification leaves four points of this case open, and the test takes
the conservative reading of each.

* How many message words the link takes at its port while a status message
  waits is not stated, so the test asks for at least 90 status messages and
  sets no upper bound.
* That the waiting message holds the table frames behind it is read as no
  table frame at all during the hold.
* Whether lines may go while a status message waits at the head of the
  stream with table frames behind it is not stated. In this test the lines
  have already stopped at their share, so the question does not arise.
* No time is given for the table to go once the hold ends. The test requires
  every frame within its drain limit of 200,000 core clocks (2.2 ms).

Each check was shown to fail on a fault planted with ``+plant=NAME``, which
changes the events as the core side of the testbench sees them, the
receiver's count or the frames that it takes, the ACKs that it holds or the
messages offered at the port, on the same build (for example
``build/egr/hold/obj_dir/egr_hold_tb +test=event_burst_16
+plant=drop_event``).

===================  =========================  ================================================================
Plant                Test                       Caught by
===================  =========================  ================================================================
``drop_event``       ``event_burst_16``         slot order from the third event on, 15 failed checks
``repeat_event``     ``event_burst_4``          slot order and the event count (5 of 4)
``stale_event``      ``event_reset``            an event with no batch end queued after each reset, 71 failed
``event_in_reset``   ``event_reset``            an event while the core side is blocked, once a reset (35)
``double_count``     ``status_reserve_48``      line share, frame limit, status limit and replay buffer peak
                                                (6,948 words)
``status_order``     ``status_reserve_48``      the first two status frames differ from the order expected
``ack_leak``         ``status_queue_full_100``  52 status frames and 16 of 16 table frames during the hold
``hold_messages``    ``status_queue_full_100``  80 status messages taken at the message port
``drop_status``      ``status_queue_full_100``  status frame delivery (99 of 100, 1 left) and order from the
                                                30th status frame on, 73 failed checks
``drop_table``       ``status_queue_full_100``  table frame delivery (15 of 16, 1 left) and order from the 10th
                                                table frame on, 9 failed checks
``double_count``     ``status_queue_full_100``  line share, frame limit, status limit and replay buffer peak
                                                (4,806 words)
===================  =========================  ================================================================

``ack_leak`` lets one ACK out once 26 status frames have arrived. It covers
every frame sent, so the queue drains into the freed places, the waiting
message enters the queue and the table passes it. The check that more
than 90 status messages were queued fails only with N of 90 or less
(``+test=status_queue_full_90`` above).

``status_ack_one_N`` holds the ACKs and queues N status messages with
nothing else. After 3,000 core clocks (33 us, inside the replay timer) the
receiver sends one ACK whose argument is the sequence number of the first
status frame, whatever its hold, so exactly one status frame is
acknowledged. With 27 messages nothing waits behind the released one, so
only ``status_ack_one_30`` can show a second start. Both pass on commit
ccf21bd with this test (``make egr-test``, every test passes, 43.6 s from an
empty build folder). In each, 26 status frames (78 words) start during the
hold, the 27th starts 21 core clocks after the ACK's stop bit, no other
starts in the next 7,979 clocks, during which the card makes one timer
replay, and 78 status words are unacknowledged again. On the RTL of commit
5ff72dd, where the timer sends a probe instead of a full replay, both give
exactly the same figures (the run of ``make egr-test`` in timer probe and
table priority, below).

The two checks after the ACK (exactly one more status frame, 78 status
words again) were seen to fail on faults planted in a copy of
``egr_sender.v`` of the same commit, built with the Verilator command of
``make egr-test`` and run with ``+test=NAME``. The second and third plants
pass ``status_reserve_N`` (27, 48 and 64) and ``status_queue_full_100``.
The other checks are those of ``status_queue_full_N``.

==================================  ===========================  ===========================  ========================================
Plant in ``egr_sender.v``           ``status_ack_one_27``        ``status_ack_one_30``        ``status_reserve_N``, ``status_queue_full_100``
==================================  ===========================  ===========================  ========================================
``status_used`` falls by two at     passes                       fails, 28 status frames and  27 passes, 48, 64 and 100 fail: the
each pop                                                         81 status words after the    count wraps and status frames stop after
                                                                 ACK                          the hold (35 of 48 delivered)
``status_acked`` only once          fails, no status frame in    fails, as with 27            every one passes
``ack_last`` passes the head frame  2,000 clocks, 75 status
                                    words
``status_allowed`` on               passes                       fails, 28 status frames and  every one passes
``status_used < STATUS_FRAMES``                                  81 status words after the
while a status frame is offered                                  ACK
too
==================================  ===========================  ===========================  ========================================

Timer probe and table priority
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four cases of ``egr_link_tb`` cover the timer probe and the priority of table
frames over status frames. To lose a NAK, the receiver model corrupts one
frame and then withdraws its NAK before the NAK reaches the status pair, so
the card gets no NAK while the receiver hunts for a resync burst. All four
cases run with the core clock at 90 MHz, after the link rate cases at
125 MHz.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - Case
     - Drives
     - Passes when
     - Result on the RTL of 5ff72dd
   * - table frames at 90 MHz
     - 32 table frames of 32 entries (67 link words each) queued at once
     - the 16 frames from the 13th on take at most 1,120 tx_clk cycles,
       the message stream's 42 words a frame (70 cycles)
     - 1,120 cycles for 16 frames
   * - table frames ahead of status frames
     - ACKs held, 30 status messages queued, so 26 status frames go and
       four wait, then two tables of 16 frames, and the ACKs resumed once
       two table frames have arrived
     - exactly 26 status frames arrive before the tables are queued, then
       the 32 table frames and the four waiting status frames, with no
       status frame between the first and the last table frame
     - 36 messages, no status frame between table frames
   * - a NAK lost while ACKs are held
     - ACKs held for 120 us, 300 full writes with the 100th corrupted and
       its NAK lost, so the lines stop at their share, then three tables
       of 16 frames
     - the NAK was lost, the corrupted line arrives within 70 us of the
       start of the hold (one timer period and 20 us), all 48 table
       frames arrive during the hold, and the probe draws a NAK on the
       status pair
     - line corrupted 10.3 us into the hold and delivered at 54.4 us,
       48 of 48 table frames by 79.3 us
   * - a NAK lost on an idle link
     - 40 full writes, the fifth corrupted and its NAK lost
     - the NAK was lost and all 40 writes arrive within 80 us of the first
       being queued (one timer period, two round trips and the replay)
     - 68.9 us

The results come from ``make egr-test`` with its own build folder in a clean
clone of commit 5ff72dd, which took 63 s from an empty build folder. Every
test passes. ``egr_link_tb`` gives 167 passed and 0 failed, with 26
duplicate frames at the receiver over its 2,979 frames. The held
acknowledgement tests give the figures of the runs recorded above, except
that in ``status_reserve_27`` frames start at up to 3,469 unacknowledged
words (3,341 before), because its last status frame now goes after the
table frames. The limit is 7,040.

The case at 90 MHz takes exactly the 1,120 cycles that its check allows,
and that check has not been seen to fail. The results of the two lost NAK
cases with the oldest frame as the probe, and of the status case with table
and status frames taking turns, are given in the design review (findings on
the timer probe and the four-table buffer, L1 and L2). They were not run
again on this commit.

SDRAM staging write FIFOs
-------------------------

Each channel's staging write FIFO holds 32 entries in distributed RAM (SDRAM
interface budget, efficiency). The full run of ``make sdr-test``
(``tb_sdr_stage`` at a 90 MHz core clock, core period 11,112 ps) counts,
while the write and read streams both run, the core clocks on which a
staging write FIFO refuses an entry and the highest fill that the core side
sees. It fails if any entry is refused.

The full run alone, built and run with the ``iverilog`` and ``vvp`` commands
of ``make sdr-test`` in a clean clone of commit 5ff72dd, passes with 54,364
checks in 38 s. The write FIFOs fill to 10 entries at most and refuse none,
and writes and reads each run at 5.76 Gb/s with data on the SDRAM pins
71.9% of the 11,377 cycles with both running. The same run on a copy of
``sdr_stage.v`` with 8-entry write FIFOs (``DEPTH_LOG2`` of 3) fails that
check alone (54,363 passed, 1 failed), with the FIFOs full at 8 entries and
an entry refused on 202 clocks, while both rates stay at 5.76 Gb/s. The
saturated, late capture and control reset runs of ``make sdr-test`` were
not run on this commit.

Parser unit tests with string keys
----------------------------------

``make prs-string-test`` runs the parser unit tests of string keys beside
``make prs-test``, and CI runs both. It expands the string cases
up to ``str_worst_p512`` (``PRS_STRING_CASES``, the 32 MiB cases left out)
with the reference model into ``build/prs-string/cases/``, builds the Icarus
testbenches ``tb_prs_string1`` (``prs_pass1``) and ``tb_prs_string2``
(``prs_pass2``) and runs ``tb/unit/prs/run_tests.py --set string``. Each run
is one simulation that sends its batches in order, and the target fails if
any run fails, times out, prints no result line or prints an ERROR line from
an assertion of the RTL (as in ``make prs-test``). A batch is either a
case directory or a batch that the testbench builds itself, named with a
leading ``@``. The testbenches drive the ports of the unit interfaces
(Parsers), key_string and string_maximum included.

Before the first batch each testbench hashes the six vectors of the
specification with its own copy of the thirteen constants and stops unless
it gets their h and p. It then hashes every row of every case again and
stops if the model's hash or partition differs. The checks of every batch
are these.

* Pass one: the count updates of each lane in order, with the partition
  and length of every row dealt to it, and no other update.
* Pass two: offset requests answered by a model of the offset pipeline in
  request order (latency 4 clocks unless the run says otherwise), with the
  lane starts of the model's table, and every row on its lane's row stream
  with its partition, length and offset, row_first and row_last, and its
  bytes at the shift s of the row streams (word k holds row bytes 8k - s to
  8k + 7 - s).
* Both: exactly one done pulse, in_ready high again after it, row_count
  equal to the rows dealt, byte_count equal to the batch length, and the
  error port equal to the bit due 20 clocks after done.
* Error timing: from the third clock after the first word of a batch is
  taken until the batch is checked, no error bit of the row walk (0, 1, 2,
  4 and 5) may be set before the word that holds its cause's byte has been
  taken, and no bit other than the one due may be set at all. Bit 6 may be
  set only in a batch whose hasher is held. A bit left from the batch
  before must therefore clear within two clocks of the first word.
* Rate, in runs marked so, with no idle input clocks and row_ready always
  high: the words of the batch are taken in at most their number of clocks
  plus 24, which leaves room for the descriptor decode at the start of a
  batch (16 clocks in release 1.1) and none for a lane that falls behind.
  Each batch prints its rows a clock beside rows / words, the rate at one
  word a clock that the lane hashing rate requires.

The bit due and the byte of its cause follow from the model's cause and the
place of the first row that the model did not take: ``KEY_BEYOND_ROW`` is
bit 1 at the second byte of that row's length field, ``STRING_LENGTH`` and
``STRING_BEYOND_ROW`` are bits 4 and 5 at the string's length byte, and
``ROW_LENGTH`` is bit 0 at the second byte of the length field, or bit 2
at the last byte of the batch for a truncated last row.

The testbenches take the following points as stated here.

* A row whose string breaks a rule has started before its length byte
  arrives, so the walk may deal it or not. If it is dealt, its length and
  bytes are checked and its partition and offset are not. No row after it
  may be dealt. A truncated last row may also be dealt, and then its
  partition is checked as well.
* The width field of a string column is driven with 31, a value that no
  width has, because the interface manual ignores it (descriptor slots).
  string_maximum keeps its last value under a descriptor without a string
  column, and it is 0 from reset, as SLOT_STRING is after power-on, so the
  first ``str_seq1_fixed`` of its run meets string_maximum = 0.
* The table of a failed batch is not known, so the offset model never
  reports an overflow in it.
* The hasher of lane 0 is held by forcing ``dut.lane[0].unit.hasher.take``
  low for ``+hold_clocks`` clocks after word ``+hold_after`` of the first
  batch. That batch must still end with done and report bit 6, with bit 3
  allowed in pass two because the rows behind a lost key can run past their
  region, and its rows are not checked. The next batch is checked in full.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Run (both passes unless stated)
     - Covers
     - Passes when
   * - ``str_len0``, ``str_len1``, ``str_len3``, ``str_len4``
     - n = 0, 1, 3 and 4, the string alone and beside a fixed
       column
     - every batch as above
   * - ``str_len31``, ``str_len32``, ``str_fixed_p512``
     - an odd offset, all nine string words, a string between fixed
       columns
     - every batch as above
   * - ``str_rows8_p512``
     - 8-byte rows with n from 0 to 5 (K2)
     - as above, at full rate
   * - ``str_len32_end``, ``str_end_mixed``, ``str_key16_p7``,
       ``str_lenbyte_last``
     - back-to-back rows of the shortest length for their key, a
       length byte that ends its row
     - as above, at full rate
   * - ``str_k1_p512``
     - the pattern of K1, a 39-byte row and three 8-byte rows
     - as above, at full rate
   * - ``str_worst_p512``
     - the worst row of the lane hashing rate and three 8-byte rows
     - as above, at full rate
   * - ``str_too_long``, ``str_past_end``, ``str_lenbyte_beyond``,
       ``str_truncated_bad``, ``str_len1``
     - the four malformed string cases, then a good batch
     - each with its bit at its byte, then a clean batch
   * - ``@order`` to ``@truncated``, then ``str_len3``
     - the built-in malformed batches below
     - each with its bit at its byte, then a clean batch
   * - the 18 batches ``@cut-p0-l20-n3-s8`` to
       ``@cut-p2-l300-n12-s6``, then ``str_len3``
     - a last row from byte 8q + p (p = 0, 1, 2) with L of 20 to 300
       and n of 3 to 12, sent to the end of its word, so its length
       byte is seen and its string runs past the last word
     - each with bit 2 at the last byte, then a clean batch
   * - ``@cut-p0-l8-n3-s8`` to ``@cut-p3-l20-n3-s5`` (ten
       batches), then ``str_len3``
     - 8-byte rows whose string passes the row's end, cut rows whose
       string passes or ends at the row's end, two last words of 7
       bytes, a length byte that is the batch's last byte and one
       that is not sent
     - each with the bit of the built-in table below, then a clean
       batch
   * - ``@vector1p1`` to ``@vector6p512``
     - the six hash vectors at P = 1, 7 and 512, one row a batch
     - each row in the partition that the specification gives
   * - ``str_seq1_fixed``, ``str_seq2_string``, ``str_seq1_fixed``
     - a release 1.1 descriptor, the same rows under a string
       column, then the first again
     - all three batches as above, nothing carried from one
       descriptor to the next
   * - ``str_rows8_p512`` held 8 clocks after word 200, then
       ``str_len3``
     - a hasher overrun (T3)
     - the held batch ends with bit 6, which clears at the next
       first word, and the next batch is clean
   * - ``str_k1_p512`` held 64 clocks after word 200, then
       ``str_len3``
     - an overrun that loses many keys
     - as above
   * - ``str_k1_p512``, ``str_too_long``, ``str_len4``
     - 30% idle input clocks
     - every batch as above
   * - ``str_len32`` reset after 100 words, then ``str_k1_p512``
     - a reset in mid-batch
     - in_ready low in reset, then the next batch as above
   * - ``str_len31``, ``str_end_mixed`` (pass two)
     - row_ready 50%, offset latency 9
     - every batch as above
   * - ``str_worst_p512``, ``str_truncated_bad``,
       ``str_lenbyte_last`` (pass two)
     - 20% idle input clocks, row_ready 70%, offset latency 2
     - every batch as above

The malformed built-in batches other than ``@cut`` use a string column
(2, 8) at P = 7 and rows drawn from a fixed seed. The outcome of each was
confirmed with the model by printing the batch with ``+dump``, expanding it
as a case of one hex segment and loading the result as a case directory,
which gave the same cause, the same rows ahead of the failing one and no
hash difference. The 28 ``@cut`` batches were printed with ``+dump`` from
``tb_prs_string1`` and their bytes given to ``partmodel.run_batch`` under
the same descriptor, which gave the testbench's outcome for every one
(``ROW_LENGTH`` for bit 2). Their rows and hashes were not compared with
the model's.

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - Batch
     - Content
     - Bit due
   * - ``@vectorNpP``
     - row N of the hash vectors (specification, key, hash and
       partition) at P = 1, 7 or 512
     - none, and the row in the partition given there
   * - ``@order``
     - 9 rows, then a 10-byte row with n = 8 (past its end) and a
       20-byte row with n = 9 (over m) in the next lane (T4)
     - 5, at the first bad row's length byte
   * - ``@both``
     - 21 rows, then a 10-byte row with n = 9, over m and past its
       end
     - 4
   * - ``@length``
     - 14 rows, then a length field of 4,200 with n = 200
     - 0, at the length field
   * - ``@long``
     - 20 rows, then a 300-byte row with n = 200 (T3), then 5 rows
     - 4, and no overrun
   * - ``@fixed_beyond``
     - 17 rows under a further fixed column (12, 4), then a 14-byte
       row whose string fits
     - 1
   * - ``@truncated``
     - 10 rows, then a last row that declares 40 bytes and holds
       20, with a whole string
     - 2, at the last byte
   * - ``@cut-pP-lL-nN-sS``
     - under a string (5, 12) at P = 512, 12 to 19 rows, a fill row
       that ends them at a byte 8q + p, then S bytes of a row of L
       bytes with n = N, all in the last word
     - 5 where o + 1 + n is over L (L = 8 with n = 3 and 12, L = 12
       with n = 7, L = 9 with n = 4), none for L = 8 with n = 2, and
       2 at the last byte for every other batch

The release 1.1 parsers (commit 26c04f0) do not build with these
testbenches, because they lack key_string and string_maximum, have a 4-bit
error port and have no ``hasher.take`` to hold. With the string-key parser
RTL on the working tree after commit 0b8aa28, all 30 runs pass (``make
prs-string-test PRS_STRING_JOBS=3``, 2 min 36 s). Both passes give the same
rates.

====================  ====  =====  ======  ==========  ==============
Case                  Rows  Words  Clocks  Rows a      At one word
                                           clock       a clock
====================  ====  =====  ======  ==========  ==============
``str_rows8_p512``    8192  8192   8209    0.998       1.000
``str_k1_p512``       8192  16128  16145   0.507       0.508
``str_worst_p512``    8192  15360  15377   0.533       0.533
``str_len32_end``     1024  4480   4497    0.228       0.229
``str_end_mixed``     2000  5910   5927    0.337       0.338
``str_key16_p7``      1000  4375   4392    0.228       0.229
``str_lenbyte_last``  500   913    930     0.538       0.548
====================  ====  =====  ======  ==========  ==============

Each of these batches stalls its input for the 16 clocks of the descriptor
decode and never again, and no hasher overruns. Every malformed batch
raises its bit 4 to 6 clocks after the word that holds its cause's byte is
taken. Under both holds the held batch ends with done, with bit 6 alone in
pass one and bits 6 and 3 in pass two, where rows behind the lost keys ask
for offsets past their regions, and the next batch is clean.

The 28 ``@cut`` batches were added on commit f575683. There the row walk
checked the string of a row that starts in its word a clock after that
word, against the distance to the row's end, which the last word of a
batch had already cleared. Every ``@cut`` batch that is truncated with a
string running past the last word therefore reported bit 5 in place of
bit 2 in both passes, and the four runs with them failed (``make
prs-string-test PRS_STRING_JOBS=3``, 30 passed and 4 failed, with 36 and
8 failed checks in each pass). The batches that are due bit 5 or none,
and the one whose length byte is not sent, passed. With the row walk's
mend merged (commit 79f3ee5) all 34 runs pass, and ``make prs-test``
passes its 25 runs.

Two faults planted in copies of that RTL were caught. The first ran
through the target with ``PRS_PASS1`` and ``PRS_PASS2`` pointed at the copy,
and the second through ``tb_prs_string1`` alone on the malformed batches.
Neither is in the tree.

=================================================  ================================================
Plant                                              Caught by
=================================================  ================================================
string length byte queued as zero (``prs_key``)    all 30 runs, for example ``@vector2p7`` in
                                                   partition 2 instead of 4 and ``@vector2p512``
                                                   in 150 instead of 348
the bits of ``STRING_LENGTH`` and                  ``str_too_long``, ``str_past_end``,
``STRING_BEYOND_ROW`` swapped in the row walk      ``str_truncated_bad``, ``@order``, ``@both`` and
(``prs_split``)                                    ``@long`` (pass one, 12 failed checks)
=================================================  ================================================

Not covered by these tests:

* The 32 MiB string cases, because a unit testbench holds at most 512 KiB,
  and the ties of a string cause with ``BATCH_SIZE`` at byte 2^25, which
  the batch manager decides.
* The internal limits of pass two (row entries and ring words), which the
  release 1.1 bench reads by internal name, and the combiner's part of the
  shift s.
* The 4.6 Gb/s average input rate with its idle clocks, apart from the
  runs with 20% and 30% idle clocks, which check data and not rate.
* The hold depends on the internal name ``hasher.take`` and forces lane 0
  only.

Parser split against release 2.2
--------------------------------

``make prs-equiv`` (not in CI) proves with yosys that ``prs_split`` gives
the outputs of the split of 65ac207 (release 2.2) on every clock where the
registers of the same name hold the same values
(``tb/unit/prs/equiv_check.py``: ``equiv_make``, ``equiv_simple -seq 3``,
``equiv_induct -seq 3``). The string check of a row that starts in its
word now compares the string byte with the row's room, its length less the
byte's offset, where 65ac207 kept the row's distance in a register of its
own. On commit 4cbf0e7 the proof holds for all 860 compared bits, and the
target's second step, which plants ``>`` in place of ``>=`` in the room
compare, leaves one bit unproven, as it must.

``prs_key`` compares each key byte's word with ``next_index``, the
aligner's ``out_index`` of the next clock, a clock ahead. That equals the
compare of ``out_index`` while no key byte's word changes between two
clocks in which the lane takes a word, which ``prs_key`` asserts in
simulation. With the assertion's previous word planted one off, all 25 runs
of ``make prs-test`` failed on its ERROR line; the plant is not in the tree.
