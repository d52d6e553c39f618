Unit interfaces
===============

This chapter fixes the ports between the units of the card. The formats of
the streams are in the specification (core streams). Every stream moves a
word on a clock where valid and ready are both high, and every reset input is
active high, asserted asynchronously and released synchronously to the clock
of its domain. Vectors for the four lanes are packed with lane 0 in the low
bits.

Clock-domain crossing library
-----------------------------

``cdc_fifo`` is the asynchronous FIFO used at every crossing except the frame
buffer. It carries the reset handshake: a reset of either side empties both
sides, and each side stays blocked (write_ready low, read_valid low) until
both sides have left reset and seen each other do so.

Its room and fill flags are flip-flops. They are taken from the pointer
difference of the previous clock and corrected by the transfers since, so a
caller's valid or ready and the domain resets never reach a pointer compare.
write_ready and read_valid are each one LUT from flip-flops. That LUT adds
the side's own reset and the far side's request and block flags, which must
act on the clock that they rise. A word is seen by the reader two read clocks
later than with a combined empty flag, and the FIFO still fills to its full
depth.

==============  ===  =====================  ===================================
Port            Dir  Width                  Meaning
==============  ===  =====================  ===================================
write_clk       in   1
write_rst       in   1                      reset of the write domain
write_valid     in   1
write_ready     out  1
write_data      in   WIDTH
write_level     out  DEPTH_LOG2 + 1         entries in use, as seen by the
                                            writer (may overstate)
read_clk        in   1
read_rst        in   1                      reset of the read domain
read_valid      out  1
read_ready      in   1
read_data       out  WIDTH                  first-word fall-through
read_level      out  DEPTH_LOG2 + 1         entries in use, as seen by the
                                            reader (may understate)
==============  ===  =====================  ===================================

Parameters: WIDTH, DEPTH_LOG2. ``cdc_sync`` (parameter WIDTH, ports clk,
rst, d, q) is a two-flop synchronizer for levels and Gray codes.
``cdc_pulse`` (ports source_clk, source_rst, source_pulse, dest_clk,
dest_rst, dest_pulse) carries single pulses by a toggle.

Histogram lane (hst_lane)
-------------------------

=====================  ===  =====  ================================================
Port                   Dir  Width  Meaning
=====================  ===  =====  ================================================
clk, rst               in   1      core_clk and its reset
count_valid            in   1      add one row to an entry
count_bank             in   2
count_partition        in   9
count_length           in   13     row length, 8 to 4,096
offset_valid           in   1      request the running offset of an entry
offset_bank            in   2
offset_partition       in   9
offset_length          in   13
offset_done            out  1      result, OFFSET_LATENCY clocks after the
                                   request, in request order
offset_value           out  26     running offset before this row
offset_overflow        out  1      running offset + length would pass the end
                                   offset; the entry was not changed
scan_read              in   1
scan_read_bank         in   2
scan_read_partition    in   9
scan_read_data         out  52     entry, SCAN_LATENCY clocks after scan_read
scan_write             in   1
scan_write_bank        in   2
scan_write_partition   in   9
scan_write_data        in   52
=====================  ===  =====  ================================================

OFFSET_LATENCY is 4 and SCAN_LATENCY is 3. The batch manager leaves DRAIN =
3 clocks between the last update of one user of a bank and the first of the
next, because a request taken at clock t writes its entry at the end of
clock t + 4 and a read taken at t' returns the entry as it stood at the end
of t' + 1. The scan port never forwards, so the scan unit must not read an
entry on the clock that it writes it. A request that overflows writes back
the unchanged entry. A reset clears the pipeline valid bits, drops requests
in the first three stages and lets updates in the later stages finish, so
the entries addressed in the last three clocks before a reset are undefined
and the bank is swept before it is used again. The banks are zero after
configuration and a core reset does not clear them.

Parsers
-------

``prs_pass1`` takes the pass-one row stream and drives the four lanes'
counting pipelines. ``prs_pass2`` takes the staged row stream, holds each row
in its lane's ring until its partition is known, asks the offset pipeline for
its offset, and passes the row to the lane's combiner.

Common ports of both:

===================  ===  =====  ===============================================
Port                 Dir  Width  Meaning
===================  ===  =====  ===============================================
clk, rst             in   1
key_columns          in   3      1 to 4, stable from in_first to done
key_offset           in   48     four 12-bit column offsets, column 0 low
key_width            in   20     four 5-bit column widths
key_string           in   4      the string column, one bit a column (SLOT_STRING
                                 bits 3-0 of the columns in use), zero without
                                 a string
string_maximum       in   6      m, 1 to 32
partitions           in   10     P, 1 to 512
in_valid, in_ready   in,  1
                     out
in_data              in   64
in_count             in   4      valid bytes of the word, 0 only for an empty
                                 batch
in_first, in_last    in   1      first and last word of the batch
done                 out  1      pulse, after in_last, once every row has left
                                 the unit (pass one: its count update issued)
error                out  7      sticky until in_first: 0 row length out of
                                 range, 1 key column or a string's length byte
                                 beyond the row, 2 last row truncated, 3 (pass
                                 two only) offset overflow, 4 string longer than
                                 its maximum, 5 string past the row's end,
                                 6 hasher overrun
row_count            out  23     rows seen in the batch
byte_count           out  26     bytes seen in the batch
===================  ===  =====  ===============================================

in_ready is a flop, low in reset and on the first clock after it.

Bits 0, 1, 2, 4 and 5 of error come from the splitter's row walk, which
checks every row's length field and, under a string column, the string's
length byte, in stream order. The walk stops at the first row that breaks a
rule and sets one bit for it, so at most one of these bits is set, and it is
the first cause in stream order whichever lane the row went to. Within a row
the bits are ranked as the specification orders the causes (errors). A stream
word holds at most one string length byte, because rows have at least 8
bytes, so the walk reads one byte a clock at the string's offset from the
row start. A lane takes at most min(n, m) string bytes of its row and none
past the row's end. Bit 6 is the OR of the four lanes' overrun flags, which
clear at in_first like the other bits.

``prs_pass1`` adds count_valid (4), count_partition (36) and count_length
(52), one update a lane at most every clock, with no back pressure.

``prs_pass2`` adds, for the four lanes, offset_valid (4), offset_partition
(36), offset_length (52), offset_done (4), offset_value (104),
offset_overflow (4), and the row streams row_valid (4), row_ready (4),
row_data (256), row_first (4), row_last (4), row_partition (36),
row_length (52) and row_offset (104), where partition, length and offset are
valid with row_first. Under a string column each row starts s bytes into its
first word (specification, row streams), and row_lead (3) gives s for the
batch in the pass, stable while its rows leave, for the combiners.

Combiner
--------

``cmb_lane``:

===================  ===  =====  ===============================================
Port                 Dir  Width  Meaning
===================  ===  =====  ===============================================
clk, rst             in   1
region_base          in   32     line address of byte 0 of the region
slot                 in   2      batch slot, copied into line headers
row_valid/ready      in,  1
                     out
row_data             in   64     realigned row word
row_first, row_last  in   1
row_partition        in   9      with row_first
row_length           in   13     with row_first
row_offset           in   26     with row_first
row_lead             in   3      s, the byte of the first row word that holds
                                 row byte 0, stable through a batch
flush_start          in   1      pulse after the batch's last row has been
                                 accepted
flush_done           out  1      pulse when every partial line has left and
                                 every slot is clear
line_valid/ready     out  1
                     in
line_data            out  64     line stream (header word, data words)
line_first           out  1      header word
line_last            out  1      last word of the line
===================  ===  =====  ===============================================

row_ready is a flop. It closes on the clock after flush_start and keeps a
margin of four completed lines in the queue, as the combined ready did.

``cmb_merge`` joins four lane line streams and an end-marker input
(end_valid, end_ready, end_slot, end_batch) into one line stream, a whole
line at a time, round-robin. The next owner is picked a clock ahead from the
requesters of that clock and registered, and the output word is selected by
the registered owner, so a line from an idle merge leaves one clock later
than its request and back-to-back lines leave without a gap. The output is a
two-entry skid, and lane_ready is a flop per lane that holds the next owner
while the skid will have room on the next clock. lane_ready can therefore be
high while the lane's line_valid is low.

The end marker is a level rather than a stream word. The batch manager holds
end_valid, end_slot and end_batch until it sees end_ready, which the merge
drives from a flip-flop for one clock on the clock after it takes the
marker. end_valid must then be low for at least one clock before the next
marker, and the merge takes no marker while end_valid stays high after a
take. The manager raises end_valid only after every lane has reported
flush_done, which a lane does only once its last line has been taken, and
starts the next pass two only after end_ready, so the marker follows every
line of its batch and precedes every line of the next.

Scan (scn_unit)
---------------

=======================  ===  =====  ==============================================
Port                     Dir  Width  Meaning
=======================  ===  =====  ==============================================
clk, rst                 in   1
scan_start               in   1      pulse: scan bank scan_bank for P partitions
clear_start              in   1      pulse: check and clear bank scan_bank
scan_bank                in   2
partitions               in   10
batch_number             in   16     for the table frames
slot                     in   2
scan_busy, clear_busy    out  1      a scan, a clear sweep is running
scan_done, clear_done    out  1      pulse at the end of a scan, a clear sweep;
                                     never on the same clock
check_failed             out  1      with clear_done: some running offset
                                     differed from its end offset
total_bytes              out  26     with scan_done
hst_read ...             out         scan_read, scan_read_bank and
                                     scan_read_partition for the four lanes
                                     (shared bank and partition)
hst_read_data            in   208    four lanes' scan_read_data
hst_write ...            out         scan_write (4), scan_write_bank,
                                     scan_write_partition, scan_write_data (208)
message_valid/ready      out  1      table frames on the message stream
                         in
message_data             out  64
message_last             out  1
=======================  ===  =====  ==============================================

The hst_read outputs are flops, and SCAN_LATENCY counts from the clock on
which the lanes see a read. The message stream leaves through a two-entry
skid, and scan_done rises only after the last word of the table has left the
unit.

Staging (sdr_stage)
-------------------

=========================  ===  =====  ==========================================
Port                       Dir  Width  Meaning
=========================  ===  =====  ==========================================
core_clk, core_rst         in   1
sdram_clk, sdram_rst       in   1
sdram_rst_set              in   1      the SDRAM reset's asynchronous source
sdram_rst_early            in   1      the SDRAM reset's stage before the last,
                                       for the channels' own copies
sdram_capture_clk          in   1      phase-shifted sdram_clk for read capture
write_valid/ready          in,  1      batch bytes, 8 a word
                           out
write_data                 in   64
write_slot                 in   2      stable through a batch
write_first, write_last    in   1      write_last flushes the padded last burst
write_idle                 out  1      every write of the batch is in SDRAM,
                                       a flop one clock behind the writer
read_start                 in   1      pulse
read_slot                  in   2
read_length                in   26     bytes
read_valid/ready           out  1
                           in
read_data                  out  64     staged words in order
read_last                  out  1      last word of the batch
sdramN_*                   io          per channel N: clk, cs_n, ras_n, cas_n,
                                       we_n, ba, a, dq (inout in the top;
                                       the unit exposes dq_out, dq_oe, dq_in)
=========================  ===  =====  ==========================================

The write stream enters through a two-entry skid and the read stream leaves
through one, so write_ready and read_valid are flops. Both are reset
asynchronously by core_rst, so neither needs a reset gate.

The writer deals each burst to its channel through two skids in series. The
first (``writer_side[n].stage_skid``) belongs to the writer, and its
registered ready is the only signal of the channel that the writer's choice
uses. The second (``channel[n].push_skid``) belongs to the channel and takes
the write FIFO's write_ready. Between the two, valid and ready each leave a
flip-flop, so no clock combines the ready signals of two channels, and the
long route between the middle of the die and a channel's pins runs from flop
to flop in both directions. An entry reaches its FIFO two clocks after it
leaves the writer's stage register. Both skids empty with that register when
the SDRAM side is in reset and are held empty by core_rst. The core side can
see a CONTROL reset of the SDRAM domain for only two clocks, too few for a
full writer-side skid to drain into the cleared channel skid, so both must be
cleared. A channel's end marker follows its data through the same skids, so
write_idle keeps its meaning.

The reader sends its commands two clocks after read_start. Its command flags
feed the channels' command FIFOs, so the take waits on a local copy of each
flag, which clears a clock after its command is taken. It keeps a
two-entry queue for each channel beside it and takes words from these queues
only. A word is marked stale as it enters a queue if its read tag is not the
current one, every queued word is marked stale at read_start, and stale words
are dropped. A channel takes a read command only when the previous read has
no burst picked or in flight, so a word of one read is never tagged as a word
of the next.

Ingress link (ing_link)
-----------------------

======================  ===  =====  ===========================================
Port                    Dir  Width  Meaning
======================  ===  =====  ===========================================
rx_clk_pin              in   1      forwarded clock from its input buffer
rx_data_pin             in   8      data pairs from their input buffers
rx_status_pin           out  1      ingress status pair
core_clk, core_rst      in   1
rx_rst_request          in   1      reset of the rx domain alone
retrain_request         in   1      pulse from the control register
batch_valid/ready       out  1      batch stream
                        in
batch_kind              out  2
batch_data              out  64
batch_count             out  4
batch_limit             in   16     G, from the batch manager
next_batch              in   16     batch number the core expects next
link_up                 out  1
retrain_count           out  16
error_count             out  16
clock_lost              out  1
======================  ===  =====  ===========================================

batch_valid and link_up leave the link from flops, which the read-side block
of the frame buffer resets asynchronously (specification, resets).

Egress link (egr_link)
----------------------

======================  ===  =====  ===========================================
Port                    Dir  Width  Meaning
======================  ===  =====  ===========================================
tx_eclk                 in   1      300 MHz from the PLL
tx_clk_pin              out  1      forwarded clock to its output buffer
tx_data_pin             out  10
tx_status_pin           in   1
core_clk, core_rst      in   1
tx_rst_request          in   1      reset of the tx domain alone
line_valid/ready        in,  1      line stream
                        out
line_data               in   64
line_first, line_last   in   1
message_valid/ready     in,  1      message stream
                        out
message_data            in   64
message_last            in   1
event_valid             out  1      one event a clock at most, no back pressure
event_kind              out  2      1 slot acknowledged, 2 egress failure
event_slot              out  2
link_up                 out  1
replay_count            out  16
retrain_count           out  16
======================  ===  =====  ===========================================

The egress link makes tx_clk from tx_eclk with its own CLKDIVF and owns the
tx reset synchronizer.

Batch manager (bm_unit)
-----------------------

The batch manager owns the SPI port, the register file, the batch slots and
every sequencing decision. Its register map is in the interface manual. A
port named ``p1_x`` or ``p2_x`` connects to port ``x`` of ``prs_pass1`` or
``prs_pass2``, a port named ``stage_x`` to port ``x`` of ``sdr_stage``, and
``table_x`` to the message stream of ``scn_unit``. The parameter DRAIN is the
number of clocks left between the last update of a histogram pipeline and the
first scan-port access to the same bank, and it must be at least the
histogram lane's own DRAIN.

=============================  ====  ======  ============================================
Port                           Dir   Width   Meaning
=============================  ====  ======  ============================================
clk, rst                       in    1       core_clk and the manager's copy of the
                                             core reset
spi_rst                        in    1       the core reset itself, for the SPI port
power_on_rst                   in    1       from clk_reset, the only reset of the
                                             register file, the status history and
                                             the table of batches in flight
board_rst                      in    1       from clk_reset, sets RESET_CAUSE bit 4
spi_sclk, spi_cs_n, spi_mosi   in    1       pins
spi_miso, irq_n                out   1       pins, irq_n is a level that is low while
                                             any enabled IRQ_STATUS bit is set
led                            out   4       pins, see the interface manual
batch_valid/ready              in,   1       batch stream from the ingress link
                               out
batch_kind, batch_data,        in    2, 64,
batch_count                          4
batch_limit, next_batch        out   16      G and the number the core expects next
ing_link_up, ing_clock_lost    in    1       from ing_link
ing_retrain_count,             in    16      from ing_link
ing_error_count
ing_retrain_request            out   1       pulse, CONTROL bit 0
rx_rst_request                 out   1       one-clock pulse, CONTROL bit 4
train_valid, train_count,      in            training record from ing_link, 1, 8,
train_taps, train_eyes,                      56, 64 and 32 bits (interface manual,
train_offsets                                training record)
p1_key_columns ...             out           descriptor of the pass-one slot
p1_partitions
p1_in_valid ... p1_in_last     out           pass-one row stream (in_ready is an input)
p1_done, p1_error,             in            from prs_pass1
p1_row_count, p1_byte_count
p2_key_columns ...             \-            the same set for prs_pass2
count_bank                     out   2       bank of the four counting pipelines, the
                                             pass-one slot
offset_bank                    out   2       bank of the four offset pipelines, the
                                             pass-two slot
stage_write_valid ...          out           staging writer, the pass-one words
stage_write_last
stage_write_ready,             in    1
stage_write_idle
stage_read_start,              out           one-clock pulse, slot and byte length
stage_read_slot,
stage_read_length
stage_read_valid, _data,       in,           staged words into a three-entry queue;
_last                          out           ready is registered
sdram_rst_request              out   1       one-clock pulse, CONTROL bit 6
scan_start, clear_start        out   1       to scn_unit
scan_bank, scan_partitions,    out           scn_unit's scan_bank, partitions,
scan_batch_number, scan_slot                 batch_number and slot
scan_busy, scan_done,          in            scn_unit's scan_busy, scan_done,
clear_busy, clear_done,                      clear_busy, clear_done, check_failed and
scan_check_failed,                           total_bytes (total_bytes is not used)
scan_total_bytes
tx_pll_lost, sdram_pll_lost    in    1       levels synchronized to core_clk; a rising
                                             edge acts as the matching reset request
table_valid/ready, _data,      in,           scn_unit's message stream
_last                          out
cmb_region_base, cmb_slot      out   32, 2   region_base and slot of the four
                                             combiner lanes
flush_start                    out   1       to all four combiner lanes
flush_done                     in    4       lane 0 in bit 0
end_valid, end_slot,           out           batch end marker into cmb_merge, held
end_batch                                    until end_ready
end_ready                      in    1       one-clock pulse from cmb_merge, a clock
                                             after it takes the marker
message_valid/ready,           out,          message stream to egr_link
message_data, message_last     in
event_valid, event_kind,       in            events from egr_link
event_slot
egr_link_up                    in    1
egr_replay_count,              in    16
egr_retrain_count
egr_retrain_request            out   1       pulse, CONTROL bit 1
tx_rst_request                 out   1       one-clock pulse, CONTROL bit 5
core_rst_request               out   1       one-clock pulse, CONTROL bit 7, to
                                             clk_reset
=============================  ====  ======  ============================================

Every output of the manager towards the datapath comes from a flip-flop:
the descriptors, bank selects, region base and slot, flush, scan and clear
requests, both parser streams, the staging write stream, the read request,
the read ready, the end marker, the message stream and the reset requests.
The descriptors, the region base and end_batch are copies of the register
file taken every clock from the slot of their engine, and they follow a
change of slot by a clock. batch_ready is decoded in the clock of its valid.
The table stream enters a two-entry skid inside the manager, so table_ready
is a flop, and a word held there counts as a table frame in flight. Every
status input from another unit
(p1_done, p1_error, the counts of both passes, scan_busy, scan_done,
clear_busy, clear_done, scan_check_failed, flush_done, stage_write_idle, the
egress events, link states and counters, tx_pll_lost and sdram_pll_lost) is
registered at the manager's input before any decision uses it, and so is the
training record with its valid flag, in one stage. The staged words enter a
queue of three entries whose ready is set from the entries held and the word
taken on the same clock, so the parser's pop never reaches the ready flop.

The parsers' error flags belong to the previous batch until the parser takes
the first word of the next one, which may wait in the skid ahead of the
parser. The manager therefore acts on p1_error or p2_error before the end of
a pass only after three words of the pass have left it, and one clock later.
A pass of fewer words is judged on its flags after done.

The reset requests are single core_clk pulses. ``clk_reset`` takes
``core_rst_request`` and ``sdram_rst_request`` as asynchronous inputs, and
the two links take ``rx_rst_request`` and ``tx_rst_request`` into their own
reset handshakes. The manager fails the batches that each reset affects on
the clock of the request. A rising edge of ``tx_pll_lost`` or
``sdram_pll_lost`` acts a clock after it is seen at the input register, and so
does an egress failure event, because each is first decoded into a flop.

Decision timing
~~~~~~~~~~~~~~~

The manager is spread over a large area of the card because it talks to
every unit, so its internal paths get long routes and each decision must be
only a few LUT levels deep. ``make bm-ooc`` counts the LUT levels ahead of
every flip-flop of the synthesized manager and fails above six. Each domain
that fails batches (rx, tx with the egress failure, and SDRAM) has one flop,
set on the clock of the request, and the core reset reaches no decision
except as a plain reset. The slot states are one-hot, and each state bit is
set by the moves into it and cleared by the moves out of it. Every move is
gated by the state that it leaves, so no move has priority over another. The
following decisions are taken from terms that were registered a clock
earlier.

====================================  ===================================================
Decision                              Timing
====================================  ===================================================
end of pass one                       a clock after the streams, the staging CRC and
                                      the writer idle flag are seen finished
start of pass two                     the head of the pass-two queue is judged a clock
                                      ahead, and the start needs at least one clock in
                                      which that head is ready
end of pass two                       a clock after the flush and the CRC are seen
                                      finished
egress acknowledgement                a clock after the event's input register
report                                a clock after the slot enters the report state
link error marker between batches     the number is consumed a clock after the marker
                                      is taken, and no frame is taken on that clock
SPI write to a descriptor slot        applied a clock after the write strobe (see the
                                      interface manual)
register read                         the address is registered again beside the
                                      read multiplexers, and the value passes two
                                      registers after them
status message                        the status queue's fill flag is a clock late
descriptor check                      on the slot that the SPI address names, five
                                      clocks after the address or a descriptor register
                                      changes, for every column count at once. The
                                      address is set 32 SCLK edges ahead of the write
                                      strobe that sets valid.
====================================  ===================================================

The staging CRC of a full word is taken over two clocks (data terms first,
then the state), so the CRC lags the last full word by a clock. A short last
word goes through a byte a clock and holds off the next word through the
manager's own copy of the tail count, which the testbench compares with the
CRC's ``busy`` on every clock. Pass one waits six
clocks for the writer idle flag and pass two for the flush, so neither reads
the CRC early.

Pass one
~~~~~~~~

The manager takes a begin frame only when the previous pass one has finished
(parser done, staging CRC done and ``stage_write_idle`` high at least six
clocks after the last staging write has left the manager, which covers the
write skid and the input register) and, after a reset, once all four banks
have been cleared. It holds back one data word so that it can flag the last
word when the end frame arrives, and sends the same words to the parser and
the staging writer. An empty batch is sent to the parser as one word of count
0 with both flags and is not staged. The word that would carry the batch past
2^25 bytes is dropped, the word before it is sent as the last, and the batch
fails with BATCH_SIZE unless the parser reports a row length, key or string
error (error bit 0, 1, 4 or 5). The manager acts on error bit 6 of either
parser only at the end of the pass, and fails the batch with HASH_OVERRUN
only when no other cause of the pass is set by then.
After a failure the rest of the batch's frames are dropped.

A begin frame with the next batch number consumes that number whether or not
it is taken. A begin frame with any other number fails with SLOT, is recorded
with its own number, and consumes none.

Scan unit and pass two
~~~~~~~~~~~~~~~~~~~~~~

The manager starts one scan-unit operation at a time and only while
``scan_busy`` is low. Scans are served in the order in which pass one
finished, ahead of clears. A clear does not start while a scan is queued or a
pass one is finishing, and a clear always sweeps 512 entries.

Pass two takes one batch at a time in begin order. It starts when no table
frame is in flight between the scan unit and the message stream. Its reads
are fed to ``prs_pass2`` with in_first, in_last and the byte count of the
last word computed from the staged length. After a pass-two failure the
manager discards the rest of the staged stream and ends the parser's stream
with one extra word flagged last. Every pass two, failed or not, is followed
by a flush of all four combiner lanes.

Reports
~~~~~~~

A batch that ends (complete or failed) is freed and reported on the same
clock, a clock after it enters the report state, one report a clock. Slots
are reported in slot order, followed by begin frames that were refused and
numbers consumed by a link error marker between batches. A report writes the
status history, the interrupt status and the counters, and queues a status
message. The status queue holds 16 messages, and a report that finds it full
sends no status frame. Status
messages and table frames are joined a whole message at a time, taking turns
when both wait. After ``tx_rst_request`` the manager drops the rest of the
message in progress and sends nothing for 31 clocks, so that the egress
link's message FIFO has blocked before the next message starts.

Core (core_top)
---------------

``core_top`` holds the core_clk part of the card: ``prs_pass1``,
``prs_pass2``, four ``hst_lane``, ``scn_unit``, four ``cmb_lane``,
``cmb_merge`` and ``bm_unit``. Its ports are the bm_unit ports that leave the
core (pins, ingress link, staging, egress link and reset requests) and the
merged line stream to the egress link (line_valid, line_ready, line_data,
line_first, line_last). The parameters SCAN_LATENCY (default 3) and DRAIN
(default 3) are passed to ``scn_unit`` and ``bm_unit``. SCAN_LATENCY must
equal the histogram lane's localparam of that name, and DRAIN must be at
least the lane's DRAIN.

The manager's outputs are registered again at the input of each unit that
lies apart from it. Within the core no path crosses a unit boundary within a
clock. Between the core and the links, batch_ready and the reset requests
still do, and the waivers of the crossing check give the reason for each.

=================================  ==========================================
Manager output                     At the consumer's input
=================================  ==========================================
p1 and p2 streams                  ``egr_skid`` beside each parser
p1 and p2 descriptors              one flip-flop beside each parser
count_bank, offset_bank            one flip-flop in each histogram lane
cmb_region_base, cmb_slot,         one flip-flop in each combiner lane
flush_start
scan and clear requests, bank,     one flip-flop beside ``scn_unit``
partitions, batch number, slot
staging write stream               ``egr_skid`` towards ``sdr_stage``
stage_read_start, _slot, _length   one flip-flop towards ``sdr_stage``
end marker                         none, ``cmb_merge`` registers its pick
=================================  ==========================================

The scan unit's table stream and the merged line stream each pass an
``egr_skid`` too. A skid's in_ready is a flop of its own, taken from the next
state of its second entry, so it is low in reset and on the first clock after
it. Every unit and every skid takes its own copy of the core reset
through ``clk_reset_copy``, which is kept as a module of its own so that
synthesis does not merge the copies. A copy is released a clock after the
core reset. The manager's SPI port takes the core reset itself instead,
because an SPI access may start on the first clock after a reset ends, and
behind a copy its first SCLK edge would fall in reset.

A copy asserts asynchronously, so the flops that drive a unit's valid and
ready outputs take it as an asynchronous reset and the rest of the unit
takes it synchronously. Such a port drops on the edge that asserts the reset
and needs no gate with the reset.
