Row-partitioning card specification
====================================

Design
------

The card hash-partitions batches of length-prefixed rows in two passes on an
LFE5U-85F-8BG756. Pass one receives a batch on the ingress link, counts every
row into its lane's histogram and stages the batch in SDRAM. At the end of the
batch the exclusive scan turns the four lanes' histograms into region offsets,
publishes them on the egress link as the batch table and loads each lane's
start offsets. Pass two reads the staged batch back, parses and hashes every
row again and appends it at its lane's running offset for its partition
through a write combiner, which emits addressed 64-byte writes on the egress
link. Pass two of one batch runs while pass one takes the next.

The card holds up to four batches between their begin frame and their
completion. Each batch occupies one batch slot, which is at once a descriptor
slot, a staging buffer in its own SDRAM bank and a histogram bank in every
lane. The begin frame names the slot.

Rows are dealt to lanes by their index in the batch: row i goes to lane
i mod 4 in both passes. Within a partition the output holds lane 0's rows in
batch order, then those of lanes 1, 2 and 3. The reference model produces
exactly this order.

Formats
-------

Rows and batches
~~~~~~~~~~~~~~~~

A batch is a byte stream of rows with no padding, at most 32 MiB (2^25 bytes).
Every row begins with a 16-bit little-endian length that counts the whole row,
length field included, from 8 to 4,096 bytes. A batch therefore holds at most
2^22 rows, so a row count needs 23 bits and a byte count or offset 26 bits.
An empty batch (no rows) is legal and completes with an all-zero table.

Descriptor
~~~~~~~~~~

A descriptor holds one to four key columns, a partition count P from 1 to 512
and a region base. A key column is fixed or a string. A fixed column is a
byte offset from the row start and a width. A string column at offset o
holds a length byte n at o and the n bytes of the string after it, and has a
maximum length m from 1 to 32 in place of a width. Its full extent is
therefore bytes o to o + m of the row, m + 1 bytes. The rules below are
checked when the host sets the slot's valid bit, and a descriptor that
breaks one is refused with the code of the first broken rule in the
interface manual (descriptor slots).

* Every fixed width is at least 1 and the fixed widths add up to K_f, at
  most 16 bytes.
* Every offset is at least 2, so no column covers the length field.
* Every column ends inside a 4,096-byte row (offset + width <= 4,096 for a
  fixed column, o + 1 + m <= 4,096 for a string).
* P is from 1 to 512.
* At most one column is a string, and its m is from 1 to 32.
* When a string column is present, no two columns share a byte, the string
  being taken at its full extent.
* The region base is given in 64-byte lines (32 bits), so it is 64-byte
  aligned and the host can place output anywhere in a 256 GiB space.

Without a string column, fixed columns may overlap as in release 1.1. With
a string column they may not, because the lane hashing rate relies on every
key byte taking its own byte of the row. Three 5-byte columns on bytes 2 to
6 beside a string at 7 would otherwise make 8-byte rows that carry four fixed
key words.

The string column and its maximum are named in a slot register that
release 1.1 did not have (interface manual, descriptor slots), and the
column registers keep their release 1.1 fields. A host written for release
1.1 never writes that register, so its columns are fixed, whatever it
writes to the unnamed bits of the column registers.

That register keeps its value until power-on, so a validation takes it only
while the slot is being described with a string column: when it has been
written since the slot's last accepted validation, or when that validation
had a string column and neither the string register nor a column register
of the slot has been written since. Only an accepted validation consumes a
write of it, so a refused descriptor corrected column by column keeps its
string, and both conditions survive a core reset. The interface manual
(string column scope) gives the conditions, every write's effect on them
and the outcome of each case.

The architecture's rule also ended the second condition at a write of the
partition count or the region base. That rule is changed here, because a
release 2.0 host moves a string slot to a new region, or changes its P, by
writing that one register and validating again, and under the rule the
slot then took its string column as fixed, refused with KEY_WIDTH or
accepted with a wrong key. A host that takes over a slot writes its own
columns, which end the condition, so ending it on the partition count or
base protected no release 1.1 host.

A release 1.1 host meets a string column only in a slot whose string
register string-key software wrote and no accepted validation followed, or
in a string descriptor that it validates again without writing its
columns. A release 2.1 host's identification adds a third case only when
two core resets fall within its steps, because it checks RESET_CAUSE before
it writes the string register of a card whose VERSION read zero (interface
manual, identification).

Key, hash and partition
~~~~~~~~~~~~~~~~~~~~~~~

The fixed key is the fixed columns' bytes in descriptor order, zero-padded to
16 bytes, read as four little-endian 32-bit words w0 to w3. A string column
does not take a place in it. The string key is the length byte n followed by
the n string bytes, zero-padded to 36 bytes and read as nine little-endian
words w4 to w12, so n lies in bits 7:0 of w4. Without a string column w4 to
w12 are zero. The hash is

   h = (w0 M0 + w1 M1 + ... + w12 M12) mod 2^32

with the constants below.

=====  ==========  =====  ==========  =====  ==========
Name   Value       Name   Value       Name   Value
=====  ==========  =====  ==========  =====  ==========
M0     0x9E3779B1  M5     0x629A292B  M10    0xDB0C2E0D
M1     0x85EBCA77  M6     0x9159015B  M11    0x47B5481D
M2     0xC2B2AE3D  M7     0x152FECD9  M12    0xAE5F9157
M3     0x27D4EB2F  M8     0x67332667
M4     0xCBBB9D5D  M9     0x8EB44A87
=====  ==========  =====  ==========  =====  ==========

M0 to M3 are those of release 1.1. M4 to M12 are the first 32 bits of the
fractional parts of the square roots of the primes 23, 29, 31, 37, 41, 43,
47, 53 and 59, that is floor(2^32 sqrt(p)) mod 2^32, with bit 0 then set.
Setting bit 0 changes M5, M6, M7 and M12. Before it, M4 to M11 equal the high
32 bits of the SHA-384 initial hash value (FIPS 180-4, Secure Hash
Standard, section 5.3.4), which gives a published check. All thirteen are
odd, so each word's product is a bijection of that word. The partition is
p = (h[31:14] P) >> 18, which lies in 0 to P - 1 for every P from 1 to 512
and uses the high bits of h, where the products mix best.

A descriptor without a string column therefore hashes exactly as in release
1.1, and host software written for it still agrees. An empty string (n = 0)
adds nothing to h. The length byte is hashed, so strings that differ only in
trailing zero bytes hash apart, and the bytes of the row after the string
never enter the hash. The vectors below give every nonzero word. The first
three use a string column at offset 2 with m = 32, and the second and third
differ only in a trailing zero byte.

.. list-table::
   :header-rows: 1
   :widths: 18 30 34 10 8

   * - Columns
     - Row bytes (hex)
     - Nonzero words
     - h
     - p at P = 1, 7, 512
   * - string (2, 32)
     - 08 00 00 5a 5a 5a 5a 5a
     - none
     - 0x00000000
     - 0, 0, 0
   * - string (2, 32)
     - 08 00 03 61 62 63 ff ff
     - w4 = 0x63626103
     - 0xAE6D1517
     - 0, 4, 348
   * - string (2, 32)
     - 09 00 04 61 62 63 00 ff ff
     - w4 = 0x63626104
     - 0x7A28B274
     - 0, 3, 244
   * - fixed (2, 4), string (6, 32)
     - 27 00 01 00 00 00 20, then the 32 bytes 01 02 03 to 1f 20
     - w0 = 0x00000001, w4 = 0x03020120, w5 = 0x07060504,
       w6 = 0x0B0A0908, w7 = 0x0F0E0D0C, w8 = 0x13121110,
       w9 = 0x17161514, w10 = 0x1B1A1918, w11 = 0x1F1E1D1C,
       w12 = 0x00000020
     - 0x21D86B41
     - 0, 0, 67
   * - string (2, 8), fixed (12, 2)
     - 0e 00 02 41 42 5a 5a 5a 5a 5a 5a 5a 34 12
     - w0 = 0x00001234, w4 = 0x00424102
     - 0xD63901AE
     - 0, 5, 428
   * - fixed (2, 16), string (18, 32)
     - 33 00, 16 bytes ff, 20, 32 bytes ff
     - w0 to w3 = 0xFFFFFFFF, w4 = 0xFFFFFF20, w5 to w11 = 0xFFFFFFFF,
       w12 = 0x000000FF
     - 0x3C91383E
     - 0, 1, 121

A row is malformed and fails its batch, because the card and the host must
never hash different bytes, when it ends before one of its fixed columns
(offset + width greater than the row length) or before its string's length
byte (o + 1 greater than the row length), when its n exceeds m, or when its
string runs past its end (o + 1 + n greater than the row length). A key of K
fixed bytes in columns that do not overlap thus needs rows of at least K + 2
bytes, and with a string column a row of n string bytes has at least
K_f + n + 3.

Table
~~~~~

For each partition p below P the card publishes rows[p], bytes[p] and
offset[p], the sum of bytes[q] over q < p. The region of p is
[offset[p], offset[p] + bytes[p]) bytes from the region base, so the regions
tile [0, L) for a batch of L bytes. Lane l's share of partition p starts at
start[l][p], which is offset[p] plus the bytes of the rows of lanes below l in
p. The lane starts are internal and are not published.

Output writes
~~~~~~~~~~~~~

Output byte b of a batch lands at host address 64 base + b. The card writes
64-byte lines. A line that lies wholly inside one lane's share of one
partition is sent as a full write. Every other line is sent as one partial
write for each lane share that covers part of it. A partial write carries a
contiguous byte range [first, last] of the line, and only the 8-byte words
from first / 8 to last / 8, because a lane share is contiguous. A line of host
memory can therefore receive several partial writes. The order of writes on
the link is free. The set of writes is fixed by the table and the reference
model produces it exactly.

Core streams
------------

Inside the core a batch moves as 64-bit words, one a clock at 90 MHz, with
byte 0 in bits 7:0. Every stream uses valid and ready, and a word moves on a
clock where both are high.

Batch stream
~~~~~~~~~~~~

The ingress frame buffer delivers a batch stream to the batch manager.

========  =====  ==========================================================
Signal    Width  Meaning
========  =====  ==========================================================
kind      2      0 data, 1 begin, 2 end, 3 link error
data      64     data: batch bytes. begin: slot in bits 1:0, batch number in
                 bits 31:16. end: declared byte length in bits 25:0, and bit 26
                 set when the declared length is 2^26 or more. link error: batch
                 number of the batch that was hit in bits 31:16, bit 8 set
                 when that batch was open, cause in bits 3:0.
count     4      data: valid bytes, 1 to 8 (bytes 0 to count - 1). Every data
                 word of a batch holds 8 bytes except its last.
========  =====  ==========================================================

Row streams
~~~~~~~~~~~

The pass-one and pass-two parsers take a batch as data words with first and
last flags: in_data, in_count (1 to 8), in_first on the first word of the
batch and in_last on its last word. An empty batch is one word with both
flags and a count of 0. The staging reader produces the same stream for pass
two.

A pass-two lane passes each row to its combiner lane as words realigned to
byte 0 of the row (word k holds row bytes 8k to 8k + 7), with row_first and
row_last. Under a string column at offset o the row starts
s = (8 - o mod 8) mod 8 bytes into its first word instead (parser size), so
word k holds row bytes 8k - s to 8k + 7 - s. The first word carries the
partition, the row length and the offset at which the row lands. A row
whose offset request reports an overflow is dropped and fails its batch.

Line stream
~~~~~~~~~~~

Combiner lanes emit lines as a header word followed by data words. The
combiner merge joins the four lanes and the batch manager's end markers,
frame by frame, into the one line stream that crosses to the egress link.
An end marker enters the merge as a level rather than a stream word. The
manager holds it until the merge acknowledges the take a clock later, and
then withdraws it for at least a clock (Unit interfaces, Combiner).

===========  =============================================================
Header bits  Meaning
===========  =============================================================
63:60        kind: 1 full line, 2 partial line, 3 batch end
59:58        batch slot
57:52        partial: first byte
51:46        partial: last byte
31:0         full and partial: line address (region base + offset / 64).
             batch end: batch number in bits 15:0
===========  =============================================================

A full line carries first = 0 and last = 63. A full line is followed by 8
words. A partial line is followed by the words first / 8 to last / 8, with
the bytes outside [first, last] zero. A batch end has no data words.
Header bits not named are zero.

Message stream
~~~~~~~~~~~~~~

The scan's table frames and the batch manager's status frames cross to the
egress link on a separate message stream, which the egress link serves ahead
of lines. A message is a header word followed by its payload words.

===========  =============================================================
Header bits  Meaning
===========  =============================================================
63:56        egress frame type (table or status)
55:48        payload bytes that follow the sequence number, n, bits 7:0
47:46        batch slot
45:44        n, bits 9:8 (a table frame of 32 entries has n = 325)
===========  =============================================================

The header is followed by (n + 7) / 8 words holding the payload bytes in
order, byte 0 in bits 7:0.

Histogram lane
--------------

A histogram lane has four banks of 512 entries, one bank for each batch slot.
An entry is 52 bits and has two meanings in turn.

=========  ================  ===============================================
Phase      Bits              Content
=========  ================  ===============================================
counting   22:0, 48:23       rows, bytes of the lane's rows in the partition
offsets    25:0, 51:26       running offset, end offset of the lane's share
=========  ================  ===============================================

Pass one adds one row and its length to the entry of the row's partition.
The scan reads the counts of all four lanes and overwrites each entry with
the lane's start as running offset and start + bytes as end offset. Pass two reads the running
offset of the row's partition, returns it with the row and adds the row's
length. A request whose running offset plus length would pass the end
offset returns an overflow instead and leaves the entry unchanged, which
bounds every write of a batch to its lane share even when the staged data
is damaged. After pass two the clear sweep checks that every running offset
equals its end offset, which proves that the published counts equal what
was written, and zeroes the bank.

A lane has a counting pipeline and an offset pipeline. Each accepts an update
every clock to any partition and forwards every update in flight to the same
bank and partition, so a run of rows to one partition never stalls. A bank is
used by at most one of the counting pipeline, the offset pipeline and the scan
port at a time, and the batch manager hands a bank from one to the next only
after the previous user's pipeline has drained.

Exclusive scan
--------------

The scan unit reads partition p of the batch's bank in all four lanes, one
partition a clock, for p from 0 to P - 1. It adds the four lanes' counts,
keeps the running region offset, writes each lane's (start, end) pair back,
and packs the partition's table entry. Table entries leave as table frames of
up to 32 entries on the message stream. The clear sweep uses the same port.

A table entry is 10 bytes, an 80-bit little-endian integer with rows in bits
22:0, bytes in bits 48:23 and the region offset in bits 74:49. Bits 79:75 are
zero.

Write combiner
--------------

A combiner lane keeps one partial line for each of the 512 partitions. A row
is rotated to its offset within the line and written into its partition's
line word by word. A line that fills leaves through a queue of completed
lines, so its slot can be written again at once. At the end of pass two the
flush emits every partial line as a partial write and clears the slots.

Batch slots and life cycle
--------------------------

========================  =================================================
State                     Leaves when
========================  =================================================
free                      a begin frame names the slot
pass one                  the end frame is checked and the last count
                          update has drained
scan                      the table has been queued
waiting for pass two      the previous batch's pass two has finished
pass two                  the last row has passed its combiner
flush and check           the flush and the clear sweep have finished and
                          the batch end has been queued
acknowledge               the egress link reports every frame of the batch
                          acknowledged, after which the completion status
                          is queued
========================  =================================================

A batch that fails in any state stops, has its failure status queued, and has
its bank cleared before its slot becomes free. The slot's descriptor stays
valid after the batch ends.

Register port
-------------

The SPI register port is in the core domain, and its registers are listed
in the interface manual (registers). A host identifies the card by VERSION,
which release 2.2 reads as 0x02020001 (release 2, minor 2, string keys).
Releases 1.1 and 2.0 read it as zero, because their unnamed addresses read
zero, and a host tells them apart by writing the string register of an idle
slot, which release 1.1 ignores (interface manual, identification). The
port reads zero during a core reset, so VERSION is taken only after ID has
read its value.

The ingress link keeps a training record of each lane's delay tap, eye
width and bit offset. It is written in rx_clk only while the link is down
and reaches the core as a held record with a synchronized valid flag
(crossings). The record takes eight registers, so a read of the first one
copies it whole into a core_clk copy, from which all eight are read. The
batch manager registers the valid flag and the record together at its
input, and takes the copy from one such sample, two clocks after the read's
address byte has been received, only if the sampled flag is high. The record
must therefore not change on any edge on which the flag can still be sampled
high. The copy is cleared at power-on only.

The training count in the registers is the manager's own. It counts the
rising edges of the registered valid flag in core_clk and is cleared only at
power-on, and the copy takes it on the same clock as the record, the edge
that raised the flag included. The flag falls before the record can change,
so each new record counts once. The ingress link keeps a training count of
its own, which the registers do not show.

Ingress link
------------

Physical layer
~~~~~~~~~~~~~~

The ingress link has eight data pairs and a forwarded clock pair at 2.5 V
LVDS in bank 7. Each pair carries 600 Mb/s on both edges of a 300 MHz
forwarded clock. The clock enters on a PCLK pin and drives ECLKSYNCB
straight to the edge clock (rx_eclk, 300 MHz), and CLKDIVF divides it to
rx_clk (150 MHz). The ingress clock goes through no PLL, because a PLL's
relock time would be charged to the retrain. Each data pair passes a DELAYF
and an IDDRX2F, which delivers four bits a lane every rx_clk with Q0 the
earliest. Bit alignment (the DELAYF setting), word alignment (a bit slip of 0
to 3 in fabric) and lane deskew (0 to 3 rx_clk words a lane) are trained.

After training, lane j's four bits of one rx_clk form bits 4j + 3 to 4j of a
32-bit link word, the earliest bit in bit 4j. The link therefore carries one
32-bit word a clock, 4.8 Gb/s raw.

Training
~~~~~~~~

While training, the sender repeats four link words without pause.

=======  ==============  =========================================
Word     Value           Each lane sends, earliest bit first
=======  ==============  =========================================
TW0      0x00000000      0000
TW1      0xFFFFFFFF      1111
TW2      0x33333333      1100
TW3      0x55555555      1010
=======  ==============  =========================================

Every lane thus repeats the 16-bit sequence 0000 1111 1100 1010, whose 16
rotations all differ, so a lane that has found the run of four zeros followed
by six ones knows both its bit slip and its word phase. Training accepts the
lanes when their arrivals spread over at most seven bit times, which covers
the board's matched pairs with a wide margin (interface timing budgets,
ingress LVDS inputs).

The receiver trains all eight lanes at once, each with its own DELAYF. It
steps each DELAYF through
its taps, marks the taps at which the received sequence is stable for a dwell
of 256 rx_clk cycles, and sets the tap in the middle of the longest stable
run. It then finds the bit slip and word phase, aligns the lanes, and checks
64 periods of the sequence on all lanes at once before it reports training
done.

Every training that brings the link up leaves a record of its result for
each lane, with a count of such trainings.

======================  ======  ================================================
Field                   Bits    Content
======================  ======  ================================================
train_taps (lane l)     7       DELAYF tap set by the training, 0 to 127
train_eyes (lane l)     8       longest stable run of taps, 0 to 128
train_offsets (lane l)  4       arrival of the lane's bits after lane 0, in
                                bit times, two's complement (negative when
                                the lane arrives first)
train_count             8       trainings that brought the link up, modulo 256
======================  ======  ================================================

The record is written in rx_clk while the link is down, between the check of
the 64 periods and the first idle word, and it is never reset, so it holds the
last such training through resets and retrains and is zero before the first.
A training that fails after its check leaves no record and is not counted.
The record reaches the core as one held record with a valid flag (train_valid)
that is high while the core copy holds a whole training. The copy changes
only on a clock at which train_valid was low. The crossing and its bound are
given in the clock and reset plan (crossings, training record).

Retrain sequence
~~~~~~~~~~~~~~~~

1. The card detects an error, loses the clock or alignment, or the host asks
   for a retrain through the control register.
2. The card discards any partial frame, writes a link error marker into the
   frame buffer behind the last good frame, and sends training requests on
   the ingress status pair.
3. The sender stops at the next word, abandons the batch it was sending and
   sends training words.
4. The card trains and sends training done with the next batch number.
5. The sender sends idle words. The card leaves training on the first idle
   word, restarts its frame credit count from zero, and the sender sends
   frames again against new credits.

The retrain is bounded in the rates and budgets section. A retrain that has
not finished within 1 ms starts again, and the retrain counter counts every
start.

Framing
~~~~~~~

Between frames the sender sends the idle word 0xB4B4B4B4. A frame is a header
word, its payload words and a CRC word. Any other word where a header or idle
word is due is a framing error.

==========  ================================================================
Header      Meaning
==========  ================================================================
31:24       0xFB
23:20       type: 1 begin, 2 data, 3 end
19:10       zero
9:0         payload bytes minus 1
==========  ================================================================

The payload follows with byte 0 in bits 7:0 of the first payload word, and
the last word is padded with zeros. Begin and end frames carry 8 payload
bytes. A begin frame carries the slot in bits 1:0 of byte 0 and the batch
number in bytes 2 and 3 (little-endian). An end frame carries the batch's
byte length in bytes 0 to 3. A data frame carries 1 to 512 bytes, and every
data frame of a batch except its last carries a multiple of 8 bytes. The CRC
word is the CRC-32 of the Ethernet polynomial (reflected, initial value all
ones, final inversion, as computed by zlib) over the header bytes and the
padded payload bytes in link order, each word little-endian. A frame with a
bad CRC, a header with a nonzero reserved field, an unknown type, a payload
over 512 bytes, a begin or end frame of the wrong size, or a data frame that
follows a short one in the same batch is a framing error.

Frame buffer and credits
~~~~~~~~~~~~~~~~~~~~~~~~

The frame buffer is a store-and-forward asynchronous FIFO from rx_clk to
core_clk of 1,024 entries, each a 64-bit word with its kind and byte count,
so it holds 8 KiB of payload in four DP16KD of 1K x 18. A frame is written
at a tentative pointer and committed only when its CRC checks, so the core
never sees a bad frame. A frame that fails is rolled back and replaced by a
link error marker.

The read side decides each fetch from its own registers, reads the RAM in
every clock at its read pointer and keeps a word only in the clock after a
fetch. Three words wait in an output queue, one more than a fetch that
followed the consumer's ready in the same clock would need, so the core
still reads one word a clock and its ready reaches only the queue.

A frame credit allows one frame of any type. A full data frame takes 64
entries, so the buffer holds 16 frames and the card grants 16 frame credits.
The size follows from the credit loop (see rates and budgets).
The card sends a frame credit limit F, the number of frames received since
the last training plus the free frame places, counted mod 2^16. The sender
may send a frame while the number of frames it has sent since training is
below F. F never decreases between trainings, so a lost or late message only
delays credit.

A batch credit allows one begin frame. Batch numbers are 16 bits. The sender
numbers its begin frames consecutively from the next batch number given in
training done. The card sends a batch limit G, and the sender may send the
begin frame of batch n only while n is below G (mod 2^16). The card raises G
when a batch slot becomes free, but holds it so that at most two batches
have begun and have no table sent (or failure status queued). This bounds the
table latency of back-to-back short batches (see rates and budgets).

Link error marker
~~~~~~~~~~~~~~~~~

The write side of the frame buffer sees the frames in order and knows
whether a batch is open. When an error hits an open batch, the marker names
that batch. When it hits between batches, the marker names the next batch
number, which is then consumed: training done reports the number after it.
The marker travels in order through the frame buffer, so the core fails
exactly the batch that the error hit and never one whose frames were all
good. A batch number that the sender had not used yet may therefore be
reported failed after an error on an idle link, and the host ignores it.

A marker carries its cause in bits 3:0 of its data: 1 CRC error, 2 framing
error, 3 loss of alignment (a training word where a header or idle word is
due), 4 frame buffer overrun, 5 lost clock and 6 retrain requested. A marker
is written only when the link was up, so a restart during training writes
none and consumes no batch number. Markers count as frame places in F. Begin,
end and marker entries carry a byte count of zero. A data frame outside a
batch and a begin frame inside an open batch are passed on, and the batch
manager fails the batch concerned.

Loss of clock and alignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core watches a counter bit on rx_clk that changes every eight rx_clk
cycles, through a synchronizer, and declares the ingress clock lost after 64
core_clk cycles (0.71 us) without a change. A flop toggling on every rx_clk
edge could not be sampled reliably at 90 MHz. While the clock is lost the
link reads as down and the status transmitter sends train requests.
The rx_clk logic itself cannot act without its clock, so the marker is
written and training starts when the clock returns. Alignment is lost at any
framing error and at any training word outside training.

Egress link
-----------

Physical layer
~~~~~~~~~~~~~~

The egress link has ten data pairs and a forwarded clock pair at 2.5 V LVDS
on A/B pairs of bank 2. A PLL next to bank 2 makes tx_eclk (300 MHz), which
drives ECLKSYNCB and the ODDRX2F of every pair, and CLKDIVF divides it to
tx_clk (150 MHz). The forwarded clock is an ODDRX2F driven with 0101, so it
is edge-aligned with the data, and the host's receiver trains its own delays.
Lane j sends bits 4j to 4j + 3 of each 40-bit link word, bit 4j first, so the
link carries 6.0 Gb/s raw. Training uses the same four words as the ingress
link, widened to 40 bits.

Frames
~~~~~~

Egress frames are byte strings. A frame starts at a link word boundary,
byte k of the frame goes in bits 8(k mod 5) + 7 to 8(k mod 5) of word k / 5,
and after the CRC the frame is padded with zeros to the word boundary.
Between frames the card sends the idle word 0xB4B4B4B4B4. Every frame
carries a 16-bit sequence number, consecutive over all frame types, and ends
with the CRC-32 of all its bytes (as on the ingress link). Every multi-byte
field, the sequence number and the CRC included, is little-endian. When the
link comes up after training, the card sends a resync burst (see below)
before its first frame, and the receiver accepts frames only after a start
word. The receiver answers every start word with ACK e - 1, where e is the
sequence number that it expects next.

After a reset of the tx or core domain the card does not know e, and builds
no frame until it does. Until then every resync burst ends with the base
request word 0x3C3C3C3C3C in place of the start word. The receiver takes a
base request word as a start word, but answers it with base e - 1 (type
0x14 on the egress status pair) in place of the ACK, and sends that answer
at once, as it sends a NAK. Base e - 1 acknowledges every frame up to e - 1,
as ACK e - 1 does. The card ignores ACK and NAK while it waits, takes the
first base message that arrives after its base request word and numbers its
first frame e. It ignores base messages at any other time. The sequence
therefore stays continuous across a reset of the tx or core domain, and the
host never has to guess a restart. An ACK cannot serve as this answer,
because an ACK e - 2 that the receiver queued or held before the request can
arrive first, and a first frame numbered e - 1 is discarded by the receiver
while the card counts it as delivered. Every base message that can arrive
while the card waits carries the same e, because base request words are
sent only while no frame is built, and at most one every 50 us (the replay
timer).

======  =============  =================================================  =========
Type    Frame          Header bytes after type and sequence number        Payload
======  =============  =================================================  =========
0xF1    full write     line address (4)                                   64 bytes
0xF2    partial write  line address (4), first byte (1), last byte (1)    words
                                                                          first / 8
                                                                          to
                                                                          last / 8
0xF3    table          batch number (2), first partition (2),             entries of
                       entries (1)                                        10 bytes
0xF4    status         batch number (2), status (1), cause (1), slot (1)  none
======  =============  =================================================  =========

A full write is 75 bytes, exactly 15 link words. The architecture gave the
write an 8-byte header, which would pad every full write to 16 words. The
7-byte header keeps 10.1% more capacity for lines (see rates and budgets). A
table frame holds up to 32 entries, so a table of 512 partitions is 16
frames. A status frame reports status 1 (complete) or 2 (failed) with the
cause code of the interface manual.

Acknowledgement and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every frame is kept in the replay buffer until it is acknowledged, and
a frame is sent only when it fits there. The replay buffer holds 7,168
link words (35 KiB) in 16 EBR, and the card keeps at most 1,000 frames
outstanding. A frame is started only while the unacknowledged words are
below 7,040, which leaves 128 words for the frames already in the framer.
Line frames (full and partial writes, and the batch end markers that follow
them) are started only while the unacknowledged words of every kind are
below 2,304, and status frames only while fewer than 26 are unacknowledged.
The rest is kept for the tables of the four batch slots, 1,072 words each at
512 partitions. A slot has at most one table queued or unacknowledged,
because it is freed only after the acknowledgement of its batch end marker,
which follows its table. A table therefore never waits for the
acknowledgement of a line, a status frame or another table (status frames
below give the sizes, and priority and completion the one exception, a
batch that fails). The frame limit of 1,000 needs no reserve,
because 2,304 words hold at most 460 line frames, and the tables of four
slots (64 frames) and 26 status frames come on top of them.
The host's receiver returns on the
egress status pair ACK s, which acknowledges every frame up to s, and NAK s,
which acknowledges every frame before s and asks for a replay from s. The
receiver sends NAK on a bad CRC, an unknown type or a sequence number above
the one it expects, and then hunts for a resync burst. It discards a frame
with a sequence number below the one it expects and acknowledges again.

On a NAK the card finishes the frame in progress, sends a resync burst (two
periods of the training words and the start word 0xC3C3C3C3C3) and replays
every frame from s (go-back-N). A frame with sequence number s is ahead of
the expected number e when (s - e) mod 2^16 is below 2^15. Go-back-N needs
the window to be smaller than the sequence space, and the card keeps at most
1,000 frames outstanding.

When no acknowledgement has advanced for 50 us while frames are
outstanding, the card sends a probe: a resync burst, then only the last
frame sent (the newest unacknowledged one) with its own sequence number. The
expiry waits for a gap between frames at which no table frame is due, so a
probe goes ahead of a table frame only when the two meet at the expiry (see
table latency). A table frame is due from the moment it reaches the egress
link until it starts on the link, unless it waits for room in the replay
buffer, which only an acknowledgement can make. After the probe the card
goes on with the frame that was due when the probe started, which is the
first frame never sent unless a replay was in progress. The probe takes no
new sequence number and no place in the replay buffer, and the timer
restarts at the expiry. The probe's frame is chosen as
its resync burst starts, at least nine link words before it is sent, so an
acknowledgement that arrives during the burst does not move it, and the
receiver then discards the probe and acknowledges again. Such an
acknowledgement frees the probe's words, so the card starts no new frame
from the start of the burst until the probe has been read. When the last
outstanding frame is acknowledged just as the probe starts, the probe is the
first frame never sent, and the card goes on after it. A NAK that arrives
before the probe has been sent replaces it with a full replay.

The receiver treats the probe as any other frame. A probe below the
expected number recovers a lost ACK, and a probe of the expected number,
whose first copy was lost, is accepted. When an earlier frame is missing,
after a lost NAK for example, the probe is above the expected number. Its
resync burst ends the receiver's hunt, and the receiver sends the NAK again
at once. A lost NAK therefore costs one timer period, a NAK round trip and
the replay, also when no new frame follows the probe. A probe of the oldest
frame would be accepted in that case, and each later expiry would recover
only one more frame.

Every probe and every NAK replay counts toward the limit of eight replays
without an advance, and the request that reaches the limit starts a retrain
instead. Link state 0 from the receiver starts the retrain at once. The
receiver may hold its ACKs, but it must send every NAK at once. While it
holds its ACKs, its answers to the probes are held too, so the eighth expiry
starts a retrain about 400 us after the last advance (each period also
waits for the frame in progress and for any table frame due). A table whose
batch's last row comes within about 360 us of the last advance still reaches
the pins within 50 us (table latency). A longer hold is taken as a link
failure, and the retrain replays every unacknowledged frame (a known limit,
see table latency). Keeping the link up through longer holds would need
probes that do not count toward the limit while the receiver shows that it
is alive, which changes the receiver. The card retrains: it sends training
words until the receiver reports its link up, then a resync burst, then
replays every unacknowledged frame from the oldest. A retrain that fails to
finish within 1 ms is an egress failure. The card reports the failure to the
core once (again only after an acknowledgement has advanced), and the core
fails every batch with a frame queued or unacknowledged. The card keeps its
replay buffer and its sequence numbers and keeps on retraining, and the held
frames are replayed when the link returns. Discarding them would leave the
receiver expecting numbers that never come, which the link model shows.
Lines of a failed batch that are still queued may reach the host after its
failure status, and the host treats a failed batch's region as undefined.

Status frames
~~~~~~~~~~~~~

A status frame takes 3 link words. The card starts one only while fewer
than 26 status frames are unacknowledged, so unacknowledged status frames
never hold more than 78 words. A status frame counts from the moment the
egress link chooses it until it is acknowledged. The egress link takes every
status message out of the message stream into a status queue of 64 frames.
A table frame that waits at the egress link always goes ahead of the status
frames in the queue, and the queue starts no status frame for 31 tx_clk
cycles after each table frame, so the next frame of a table, which follows
within a few clocks, is not split from it. Without the status rule, status
frames sent while the receiver holds its acknowledgements would stay in the
replay buffer, and 163 of them (489 words) would hold back the last frame of
the fourth table.

The replay buffer then always has room for the tables of the four slots.
Lines stop once the unacknowledged words reach 2,304, but the line frame
that passed its check last (15 words) and the words still in the framer when
it was chosen (about 11) can take them to about 2,330. With 78 words of
status frames, three tables of 512 partitions (3,216 words) and the first 15
frames of the fourth (1,005 words), the last table frame starts at about
6,629 words at most, below the 7,040 at which frames stop, and the four
tables end at about 6,696 words.

A status frame waits in the queue while table frames go out, at most two
tables (about 15 us at the message stream's rate, see table latency). Beyond
that it waits only while 26 are unacknowledged, that is while the receiver
holds its acknowledgements or the link retrains, and every batch report
during that time adds one. A completion needs the
acknowledgement of its batch's last frame, and an acknowledgement that is
newer than the waiting status frames also acknowledges them, so such a time
adds at most four completions, one for each slot. An egress failure or a
domain reset fails at most the four batches in the slots. A batch that fails
on its own data, and a refused begin frame, return their batch credit at
once, so a sender whose batches keep failing adds two status frames for
every batch credit message (one every 6.7 us) and has no fixed bound. When
the queue is full, the next status message stays at the head of the
message stream and holds the table frames behind it until a status frame is
acknowledged, and the manager's own queue of 16 then fills and drops further
status frames (interface manual, status history). This needs more than 90
status frames at once (26 unacknowledged and 64 waiting), about 300 us of
held acknowledgements while every batch fails, and is a known limit.

Priority and completion
~~~~~~~~~~~~~~~~~~~~~~~

At every frame boundary the card sends a message ahead of any line: a table
frame, or, when none waits, a status frame that the status rule allows.
Lines go while the only waiting messages are status frames that the rule
holds back. A batch's
table is queued before its pass two starts, so every table frame of a batch
is sent before its lines. When a batch end marker
reaches the egress link, the card notes the sequence number of the last frame
sent. When the acknowledgements pass it, the egress link reports the slot to
the core, which frees the slot and only then queues the completion status.
Every batch end marker yields exactly one slot-acknowledged event, also for
a batch that has failed meanwhile, and such a batch keeps its slot until the
event arrives, so a late event never completes the slot's next batch. Only
a reset of the tx domain, which empties the replay buffer, frees such a
slot without its event.
A receiver that holds its acknowledgements stops the lines at their share
of the replay buffer, while the tables of all four slots go out at once
from the rest of it during the hold. A timer expiry waits while a table
frame is due, so a probe can precede a table only when it started just as
the table reached the egress link, and it has gone before the table's first
frame is written (table latency). A table can still wait behind a NAK replay
in progress, because go-back-N resends every frame in order, earlier tables
included.

A batch that fails after its table was queued frees its slot without
waiting for that table's acknowledgement, so under a hold the slot's next
table can find the replay buffer full and wait for an acknowledgement. With
the lines at 2,330 words, 78 status words and the tables of the four slots
unacknowledged (6,696 words), batch A fails on a staging CRC mismatch, and
batch E begins in A's slot and ends pass one. E's table is then the fifth in
the buffer. Its first six frames start at 6,696, 6,763, 6,830, 6,897, 6,964
and 7,031 words, and the seventh waits for the end of the hold, which is how
late E's table is. Further tables wait in the message stream, and their
number is bounded only by the batches that fail in pass two during the hold.
The buffer never overflows, because every frame start is checked against
7,040 words and a frame that starts at 7,039 ends by about 7,117, and no
frame starts while a probe is read. This needs a batch failure during a hold
and is a known limit. The link model leaves it out.

The host never sees a completion before every frame of the batch, its table
included, is acknowledged, and never sees a slot as free before the card
does. Table frames go ahead of status frames whenever both wait. Status
frames therefore keep their order among themselves but not with the table
frames, and after an egress failure the failure status of
a batch can reach the host ahead of the rest of its table. The host ignores
table frames of a batch that it has seen fail.

Status pairs
------------

Each status pair is an asynchronous serial line at 15 Mb/s, idle high, with
bytes framed as a start bit, eight data bits (least significant first) and a
stop bit. A message is five bytes: 0xA5, type, argument low byte, argument
high byte and a CRC-8 (polynomial x^8 + x^2 + x + 1, initial value zero,
not reflected, most significant bit first, check value 0xF4) over the type
and argument bytes. A message takes 50 bit times, 3.3 us. A
receiver discards a message with a bad CRC or an unknown type. The ingress
status transmitter runs on core_clk at exactly six clocks a bit. The egress
status receiver samples on tx_clk, ten times a bit, and resynchronizes on
every start bit, so it tolerates a rate error of 2%.

=====  ==========  ==============  ============================================
Type   Pair        Name            Argument
=====  ==========  ==============  ============================================
0x01   ingress     frame credit    frame credit limit F
0x02   ingress     batch credit    batch limit G
0x03   ingress     train request   zero
0x04   ingress     train done      next batch number
0x11   egress      ACK             sequence number
0x12   egress      NAK             sequence number
0x13   egress      link state      0 receiver not aligned (retrain), 1 link up
0x14   egress      base            sequence number e - 1, the answer to a base
                                   request word (egress link, frames)
=====  ==========  ==============  ============================================

Outside training the ingress status transmitter alternates frame credit and
batch credit messages. While training it sends train request, and from the
end of training until the first idle word it sends train done.

SDRAM staging
-------------

Each of the four channels has a 16M x 32 SDR SDRAM of four banks, 8,192 rows
and 512 columns, so one row is 2 KiB and one bank 16 MiB. The board ties DQM
low and CKE high, so every write is a whole BL8 burst of 32 bytes and a write
after a read waits for the read burst to end. The controllers run at 125 MHz
with CAS latency 3, and load the mode register with 0x033 (burst length 8,
sequential, CAS latency 3, burst writes).

Staging deals the batch in 32-byte bursts round-robin across the channels.
Burst k of the batch in slot s goes to channel k mod 4, bank s, row
(k / 4) / 64 and column 8 ((k / 4) mod 64). A 32 MiB batch takes 8 MiB of
each channel, half of one bank. The write stream of pass one and the read
stream of pass two are in different slots and so in different banks, and each
keeps its own row open. The final burst of a batch is padded and the padding
is never read as data, because pass two knows the byte length. Word w of a
burst holds batch bytes 4w to 4w + 3 of the burst, with byte 4w + j on DQ
bits 8j + 7 to 8j.

The staging writer keeps a CRC-32 of the batch as it was received. Pass two
computes the same CRC over what it reads and compares both it and the row
and byte counts with pass one. Any difference fails the batch.

Errors
------

===========================================  ===============================================
Event                                        Effect
===========================================  ===============================================
Ingress framing or CRC error, lost clock     the batch named by the link error marker fails;
or alignment                                 the link retrains; pass two goes on
Row length out of range, a key column        the pass-one batch fails; the rest of its
beyond the row, a string longer than its     frames are discarded
maximum or past the row's end, a truncated
last row, batch over 32 MiB, end length
mismatch
Begin frame naming an invalid slot, a slot   the new batch fails; the slot in use, its
in use, or a batch number other than the     staging buffer and its histogram bank are left
next                                         untouched
Staging CRC, row or byte count mismatch in   the pass-two batch fails
pass two, or a row that breaks a row or
string rule in pass two
Hasher overrun in either pass                the batch of that pass fails
Offset overflow in pass two                  the row is dropped and the pass-two batch fails
Running offset not equal to end offset       the batch fails
after pass two
Egress frame error                           replay, the batch is unaffected
Egress replay limit followed by a failed     every batch with a frame queued or
retrain                                      unacknowledged fails
Reset of the rx, tx or SDRAM domain alone    every batch that uses the domain fails
Reset of the core domain or board reset      every batch in flight fails, every descriptor
                                             slot becomes invalid, and a sticky reset cause
                                             is set
===========================================  ===============================================

When a batch breaks several rules, the cause reported is the one seen first
in stream order, placed at the byte where it becomes visible: a bad row
length or a key column beyond the row (a string's length byte included) at
the second byte of the row's length field, a string longer than its maximum
or past the row's end at the string's length byte, and BATCH_SIZE at byte
2^25, which wins a tie with a length field or a string's length byte on the
same byte. A string longer than its maximum is reported ahead of one past
the row's end. At the end frame a truncated last row is reported before an
end length mismatch, so a bad string in a truncated last row is reported
when its length byte was received. A line address that passes 2^32 - 1
wraps.

In both passes a lane takes at most min(n, m) string bytes of a row and none
past the row's end. A row whose n is above m is therefore reported as
STRING_LENGTH at its length byte, and its string bytes beyond m are never
queued. Every row that pass two reads was checked in pass one, so a row that
breaks a row or string rule in pass two comes from damaged staged data, and
the batch fails with the same cause as a staging CRC mismatch.

A hasher overrun (a row's key reaching a lane's hasher before the hasher can
take it) cannot occur for any legal batch at the rates that the lane hashing
rate derives, and because no row queues more than m string bytes, only a
design fault can cause one. It fails its batch rather than passing a wrong
partition. An overrun has no byte in the stream and ranks below every other
cause of its pass. The pass goes on to the end of the batch, and the batch
fails with HASH_OVERRUN only if the pass has found no other cause by then.
Each lane's overrun flag clears at the first word of every batch of its
pass. The reference model never reports it.

A failed batch is reported in the status history and by the interrupt, and by
a status frame on the egress link where the link still works. A batch is
never marked complete after any of these events.

Clocks, resets and crossings
----------------------------

Clocks
~~~~~~

===============  =========  ==================================  ===========================
Clock            Frequency  Source                              Logic
===============  =========  ==================================  ===========================
ref_clk          100 MHz    oscillator on a PCLK pin of bank 6  PLL references only
core_clk         90 MHz     PLL (VCO 630 MHz)                   parsers, histograms, scan,
                                                                combiners, staging ports,
                                                                batch manager, SPI,
                                                                ingress status transmitter
sdram_clk        125 MHz    PLL (VCO 625 MHz), and a phase-     four SDRAM controllers
                            shifted output for read capture
tx_eclk, tx_clk  300, 150   PLL (VCO 600 MHz), ECLKSYNCB,       egress link
                 MHz        CLKDIVF
rx_eclk, rx_clk  300, 150   forwarded ingress clock,            ingress link up to the frame
                 MHz        ECLKSYNCB, CLKDIVF                  buffer's write side
===============  =========  ==================================  ===========================

No VCO between 400 and 800 MHz divides to both 90 and 125 MHz, so the card
uses three of the four PLLs. Every gearbox port on a divided clock is driven
by that divided clock. The PLL settings and phases, the reset synchronizers
and their release order are given in the clock and reset plan.

Resets
~~~~~~

Each domain has its own reset, asserted asynchronously and released
synchronously. At power-on every domain is held until its PLL has locked.
Logic far from a reset synchronizer (each SDRAM channel, the egress sender
and framer) takes its own copy of the synchronizer's last stage, set by the
same source and loaded from the stage before, so every copy changes on the
same edge as the original. Within each SDRAM channel the controller and the
SDRAM sides of the FIFOs take one further copy each, set and loaded by the
channel's copy, so they are asserted with the SDRAM reset and released one
sdram_clk cycle after it. In the core every unit (each parser, histogram
lane and combiner lane, the scan unit, the merge, the batch manager and each
skid between them) takes its own copy of the core reset, set and loaded by
the core reset itself. The core's units are therefore asserted together with
the core reset and released one clock after it, and one clock after the core
sides of the links and the staging ports. Until then they accept no transfer
from those ports. The SPI port is released with the core reset itself, so
that an access that starts on the first clock after the reset keeps its first
bit.
The board reset pin resets every domain except the register file and the
status history, which only power-on clears. The pin must be low for eight
core_clk samples in a row, so a low pulse under 77 ns is ignored and one of
100 ns or more always resets the card (interface manual, SPI port). The
control register can reset each domain alone.

A reset of either side of a crossing resets both sides of that crossing
through a request and acknowledge handshake, and each side stays blocked
until it has seen the other leave reset. While one side is in reset the other
side sees a full or empty FIFO and accepts no transfer. No port accepts a
transfer while the logic behind it is in reset, and the first transfer after
a reset ends is accepted normally.

The frame buffer has no handshake of its own, because the core side sequences
the rx reset and holds its read side until it has seen the rx side leave
reset. Its read pointer crosses in a code in which zero stands for a read side
in reset, one Gray step below the first pointer, and the write side reads as
full while it sees zero. The rx side therefore takes no frame until the core
side has left reset.

The block on the read side is set asynchronously by the core reset and by the
rx reset request, and released on core_clk once the rx side has left reset.
The flops that drive the link's batch_valid and link_up take it as an
asynchronous reset, so the batch stream and link_up fall on the clock in
which either reset rises and need no gate with it. link_up follows the
synchronized link state one core_clk cycle later than the state itself.

=======  ================================================================
Domain   What a reset of this domain alone does
=======  ================================================================
rx       The frame buffer empties on both sides. The open pass-one batch
         fails, and the sender treats every batch numbered from the next
         batch number on that it had begun as failed. The link retrains.
tx       The line and message FIFOs and the replay buffer empty. Every
         batch with a frame queued or unacknowledged fails, and a batch
         whose end marker the link had taken frees its slot at once,
         because its slot-acknowledged event is lost with the buffer. The
         link retrains.
sdram    The staging FIFOs empty and the staged data is lost. Every batch
         in pass one, waiting for pass two or in pass two fails. The
         controllers initialize the SDRAM again.
core     Every batch in flight fails and is recorded as failed in the
         status history, every descriptor slot becomes invalid, the sticky
         reset cause is set, the batch number restarts at zero, every
         crossing resets, and both links retrain.
=======  ================================================================

Crossings
~~~~~~~~~

==========  ==========  =====================================  =================================
From        To          Content                                Method
==========  ==========  =====================================  =================================
rx_clk      core_clk    frames and link error markers          store-and-forward asynchronous
                                                               FIFO, Gray pointers (frame buffer)
rx_clk      core_clk    link state, training state, clock      two-flop synchronizers, toggle
                        activity                               watch
core_clk    rx_clk      retrain request, next batch number     level synchronizer with
                                                               handshake, value held stable
core_clk    sdram_clk   staging writes, read requests          asynchronous FIFO a channel
sdram_clk   core_clk    pass-two read data                     asynchronous FIFO a channel
core_clk    tx_clk      lines, messages                        two asynchronous FIFOs, messages
                                                               served first
tx_clk      core_clk    slot acknowledged, egress failure,     asynchronous FIFO of events,
                        link state                             synchronizers
pins        core_clk    SPI, reset                             two-flop synchronizers,
                                                               oversampled
pin         tx_clk      egress status pair                     two-flop synchronizer, ten
                                                               samples a bit
tx PLL      core_clk    egress PLL lock                        two-flop synchronizer, a rising
                                                               edge fails batches as a reset
sdram_clk   core_clk    SDRAM domain reset                     two-flop synchronizer, a rising
                                                               edge fails batches as a reset
core_clk    rx_clk,     domain reset requests                  asserted asynchronously, released
            tx_clk,                                            by two flops on the destination
            sdram_clk                                          clock
core PLL    core_clk    PLL lock                               asserts the domain reset
                                                               asynchronously, three flops at
                                                               power-on
sdram PLL   sdram_clk   PLL lock                               asserts the domain reset
                                                               asynchronously
core_clk    rx_clk,     edge clock stop, divider and gearbox   sequenced on core_clk while the
            tx_clk      resets                                 edge clock is stopped
core_clk    tx_clk      retrain request                        toggle synchronizer
tx_clk      core_clk    replay and retrain counts              Gray-coded counters, two-flop
                                                               synchronizers
rx_clk      core_clk    frame count and next batch number at   values held stable while the link
                        training                               code crosses, two-flop
                                                               synchronizers
rx_clk      core_clk    training record (tap, eye width and    record held in rx_clk, link_up
                        bit offset of each lane, training      through two flops, record copied
                        count)                                 once a training
sdram_clk   core_clk    staging write done                     toggle synchronizer a channel
==========  ==========  =====================================  =================================

In the routed design, every path that crosses between clocks must follow its
row, and its routed arrival time is bounded as follows
(scripts/cdc_delays.py, `make cdc-delays`).

=================================  ============================================
Crossing                           Bound on the routed design
=================================  ============================================
Gray pointers and counters,        maximum delay and skew across the bits below
values held stable                 the shorter of the two clock periods, flop to
                                   flop with no logic
single-bit synchronizer inputs,    maximum delay below the destination period
toggles, pins, reset assertions
edge clock stop, divider and       flop to flop, maximum delay below the
gearbox resets                     core_clk period
FIFO memories, PLL locks           no bound, the pointer handshake and the reset
                                   synchronizers cover them
=================================  ============================================

A synchronizer input may pass logic only if all of that logic has one source,
and a reset assertion may pass logic only into the asynchronous set of a
reset synchronizer.

Within one clock and edge, every register-to-register path of the routed
design must meet hold with the fast and with the slow delays of nextpnr's SDF
and the register figures of the Trellis timing database, with no skew
assumed within a global clock (scripts/hold_check.py, `make hold-check`).
Hold at the I/O registers and gearboxes belongs to the interface budgets.

The architecture returned the acknowledged sequence number to the core as a
Gray-coded counter. The core needs only to know when a whole batch is
acknowledged and when the link has failed, and these events must stay in
order, so they cross in one small FIFO instead.

The event FIFO holds eight events, and at most five are in it at once. The
sender keeps at most four batch end marks, one acknowledgement can ripen all
four, and they leave one every third tx_clk cycle at most, while the core
takes an event on every core_clk cycle. An egress failure is reported once
until an acknowledgement advances, and again only after another 1 ms retrain
limit. The sender also holds an event until the FIFO takes it, and the next
event waits for that, so a full FIFO stops the batch end marks and, behind
them, the batch end markers of the line stream, and never loses an event.
While tx_hold is high (a tx or core reset), event_valid is held low and the
core side drains the FIFO into nothing. This loses no slot, because the
batch manager fails every batch that waits for an event when it requests
the reset.

Rates and budgets
-----------------

Link and core rates
~~~~~~~~~~~~~~~~~~~

=========================  ===========  ===========  ==========================
Path                       Capacity     Load         Derivation
=========================  ===========  ===========  ==========================
Ingress payload            4.73 Gb/s    4.6 Gb/s     4.8 Gb/s x 128 / 130, a
                                                     full data frame being a
                                                     header, 128 payload words
                                                     and a CRC word
Core stream                5.76 Gb/s    4.6 Gb/s     64 bits at 90 MHz
Pass-one rows (8 bytes)    90 M rows/s  71.9 M       one row start a word
Egress full writes         5.12 Gb/s    4.6 Gb/s     15 words of 40 bits at
                                                     150 MHz a 64-byte line
SDRAM (four channels)      11.2 Gb/s    9.2 Gb/s     16 Gb/s raw at 70%
=========================  ===========  ===========  ==========================

Begin and end frames are four words each, so they cost under 0.01% of a batch
of 1 MiB. The sender needs no idle words. The ingress margin is therefore
2.7% over the required payload rate, within the 4.2% that the requirements
allow for framing and CRC.

The egress link carries full writes at 10 M lines a second, 11% above the
load of 4.6 Gb/s. The rest carries the fixed cost of each batch: the partial
writes at the head and tail of every lane share (at most 2 x 4 x 512 = 4,096
at P = 512), the table (16 frames of 67 words, 1,072 words at P = 512) and
the status frame (3 words). A partial write costs 13 + 8n bytes for n words,
rounded up to whole link words, against 15 n / 8 words for the same bytes in
full writes, so a lane share costs at most about 9 words more than its bytes
alone. At P = 512 this is about 2,048 x 9 + 1,072, some 19,500 words or
130 us a batch.

Lane hashing rate
~~~~~~~~~~~~~~~~~

Rows are dealt to lanes by index, so a lane's time for one row is the stream
time of that row and the three that follow it, which go to the other lanes.
The stream brings at most one word a clock in either pass, for example while
the frame buffer or the staging reader drains, and 4.6 Gb/s (6.39 bytes a
clock) on average. The hashing rate must hold at one word a clock.

In release 1.1 a lane multiplies one key word a clock. A key of K fixed bytes
in columns that do not overlap forces rows of at least K + 2 bytes, so four
rows take at least (K + 2) / 2 clocks against ceil(K / 4) clocks of products,
and one product a clock keeps up for every K up to 16. Overlapping columns
already strain this bound. Four 4-byte columns on bytes 2 to 5 put a 16-byte
key in 8-byte rows, whose four rows pass in exactly the four clocks that its
four words take. A string column breaks the bound, because the three rows
after a long-key row need only hold the fixed columns and the string's
length byte. A row of a 4-byte fixed column and a 32-byte string (39 bytes,
ten key words) followed by three 8-byte rows passes in 63 bytes, 7.9 clocks
at one word a clock, so one product a clock falls behind.

Each lane therefore multiplies two key words a clock, which takes a second
low-half product, three more MULT18X18D a lane. Zero words add nothing and are
skipped, so a row carries ceil(K_f / 4) fixed words and ceil((n + 1) / 4)
string words. The figures below count the two groups in separate clocks, as
a lane that takes them from its fixed gather and from its string queue does,
so a row needs ceil(ceil(K_f / 4) / 2) + ceil(ceil((n + 1) / 4) / 2) clocks,
at most 7. Each case is a row as short as its key allows, followed by three
of the shortest rows of its descriptor, max(8, K_f + 3) bytes.

=========================  ====  ==========  ======  ===========  ===========  ===========
Long row                   Row   Four rows   Clocks  One word a   4.6 Gb/s     One product
                                                     clock                     a clock
=========================  ====  ==========  ======  ===========  ===========  ===========
K_f = 1, n = 32 (worst)    36    60          6       7.50, 80%    9.39, 64%    133%, 106%
K_f = 4, n = 32            39    63          6       7.88, 76%    9.86, 61%    127%, 101%
K_f = 5, n = 32            40    64          6       8.00, 75%    10.02, 60%   138%, 110%
K_f = 9, n = 32            44    80          7       10.00, 70%   12.52, 56%   120%, 96%
K_f = 16, n = 32           51    108         7       13.50, 52%   16.90, 41%   96%, 77%
K_f = 0, n = 5             8     32          1       4.00, 25%    5.01, 20%    50%, 40%
=========================  ====  ==========  ======  ===========  ===========  ===========

The one-word and 4.6 Gb/s columns give the four rows' time in clocks and the
share of it that the row's clocks take. The last column gives the share that
one product a clock would take. The worst row over every K_f from 0 to 16 and
every n from 0 to 32 is one fixed byte and a 32-byte string, at 80% of its
four-row window at one word a clock and 64% at 4.6 Gb/s. A row needs 7
clocks only with 9 or more fixed bytes and a 32-byte string, and its
descriptor then forces every row to at least 12 bytes, which lengthens the
window. A descriptor without a string column needs at most 2 clocks a row,
half of the four 8-byte rows of overlapping columns. Since each row's clocks
fit in the stream time from its own start to the next row of its lane, a
lane keeps up row by row. A key that ends late in its row can still meet the next row's
key, so a lane holds the next row's string while it hashes the current one.
Pass two reads rows at up to one word a clock and hashes them again at the
same rate.

Parser size
~~~~~~~~~~~

The parsers of both passes take 17,993 LUT cells in release 1.1, counted by
``make parser-size`` at 273d456 (Parser size baseline, release 1.1). String
keys may grow them by at most a tenth, so both passes together must come to
at most 19,792 LUT cells by the same target. A figure above it is listed as
a miss, and the limit stays.

The growth of 1,799 LUT cells is shared by eight lanes. Out-of-context
sketches of the added datapath (``synth_ecp5 -nowidelut``, yosys 0.69, not
part of the tree) put the second low-half product with its adders at 94 LUT
cells a lane and a string queue of 16 words of 64 bits in distributed RAM at
96, or 1,520 for the eight lanes. That leaves about 279 for the string
checks, the operand selection and masking, the queue control and the
alignment. A 64-bit byte rotator by o mod 8 takes 272 LUT cells in the same
sketches, and one by o mod 4 takes 144. Bit 2 of the alignment costs nothing
when each 32-bit half of a queue word takes its own constant, but even the
rotator by o mod 4 in every lane would add 1,152 and take the growth to
about 2,672. A single rotator ahead of the lanes of a pass cannot keep the
rate, because under a string (2, 8) 11-byte rows with n = 8 need two aligned
64-bit key words each, 1.45 a clock at one word a clock.

No lane therefore rotates its string. Each lane's aligner already shifts
every row by its start position in the stream word. With a string column at
offset o it starts the row s = (8 - o mod 8) mod 8 bytes into its first
word, so that the string's length byte begins a word and the string leaves
the aligner as the key word pairs (w4, w5), (w6, w7) and so on. The lane
masks them past min(n, m) and hashes them as they arrive, which keeps the
queue within its 16 words. The fixed key byte map is built once a pass
relative to the same shift. Pass two keeps each row at that shift in its
ring and passes it to its combiner that way (row streams). The combiner's
line rotation, which already places every word at its offset, takes the
difference s. Without a string column s is 0, as in release 1.1. A row of
4,096 bytes can then take 513 ring words instead of 512, so the test of
back-to-back 4,096-byte rows in one lane is also run under a string
descriptor. One changed lane of each pass is measured out of context before
the rest is written, and the combiner's change is measured with the
combiner and reported beside the parser figure.

Smallest batch at full rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A batch of B bytes takes 8B / 4.6 Gb/s at ingress and about (15B / 64 + C) /
150 MHz at egress, where C is its fixed cost in link words. The card
sustains 4.6 Gb/s only while the egress time is the shorter, that is for
B >= 37.8 C. C is at most about 19,500 words at P = 512, so every batch of
740 KB or more sustains the rate whatever its row lengths.

C is smaller when lane shares are short, because a share that starts and
ends in one line needs a single partial write. For the rows of the
full-length cases (random lengths of 8 to 300 bytes, P = 512) the reference
model's writes give C = 8,683 words for 2,500 rows (382,033 bytes) and
8,500 words for 2,400 rows (367,260 bytes). The full-length runs add about
9 us a batch (some 1,350 words) that the link words do not account for, so
C is about 10,000 words and the smallest batch about 378 KB. Measured over
16 batches from the interval between the completions of batches 1 and 15,
batches of 382,033 bytes sustain 4.603 Gb/s and batches of 367,260 bytes
fall to 4.596 Gb/s (run record "Full-length runs of 32 MiB batches",
section "Smallest batch at full rate").

Below the smallest batch the card still produces correct output, more
slowly, because ingress waits for batch credits once the four slots hold a
backlog. The requirements name no smallest batch, so this is listed as a
known limit.

Frame credit loop
~~~~~~~~~~~~~~~~~

A frame place returns to the sender only after the core has read the
frame's last entry and the next frame credit message has carried the new
limit F. A status message is five bytes of ten bits at six core_clk cycles a
bit (300 cycles, 3.33 us). The transmitter picks each message's argument as
the message starts and alternates frame and batch credits, so a frame credit
message starts every 600 cycles. For a full data frame the loop is the
following.

===========================================================  ==========
Step                                                         Time
===========================================================  ==========
the frame on the link, 130 words at 150 MHz                  0.87 us
deserializer, CRC check and commit, write pointer            0.1 us
synchronizer and the first fetch (about five rx_clk and
six core_clk cycles)
the core's 64 reads at 90 MHz                                0.71 us
wait for the next frame credit message, at most              6.67 us
the message                                                  3.33 us
Total                                                        11.68 us
===========================================================  ==========

At the link's 4.73 Gb/s of payload the loop holds 6.9 KB. N places carry at
most N x 4,096 bits a loop, so 13 places carry 4.56 Gb/s and 14 carry
4.91 Gb/s, and 14 are the least that carry 4.6 Gb/s. The buffer has 16
places, which carry 5.61 Gb/s, so the link sets the rate while every loop
stays within the time of 16 frames.

Inside a batch the sender never waits for credit while a loop lasts at most
16 x 0.867 = 13.87 us, which leaves 2.19 us for stalls of pass one. A loop
of 16 x 0.890 = 14.25 us (2.57 us of stalls) still averages 4.6 Gb/s. At a
batch boundary the end frame and the next begin frame take two places for 8
link words, so the loop that holds them carries 14 data frames in 12.19 us
of link time, and only 0.51 us is left.

Pass one takes a word in every clock inside a batch. The SDRAM interface
budget keeps a staging write FIFO below 21 of its 32 entries, so staging
never refuses a word, the batch CRC waits only on a last word of fewer than
8 bytes, and the pass-one splitter waits only for the 17 clocks of the
descriptor decode after a batch's first word. The skids ahead of the
splitter take the first words of that time, and reads stopped for at most
16 clocks (0.18 us) at a data word in the top-level tests below, which fits
the 2.19 us.

The begin frame of the next batch is taken only once pass one of the batch
before has finished. That waits for the parser to drain and for every
staging channel to write the batch's last bursts and end marker to its
SDRAM. From the SDRAM interface budget a channel then holds at most 21
entries, three pad entries and the marker, six bursts in all. In the worst
case the channel has just begun its longest time without a write (78 SDRAM
clocks), writes four bursts 10 clocks apart (30), serves a read group with
both turnarounds before the fifth (44), writes the sixth (10) and its data
(8), changes row once (10) and holds the marker for 11 clocks, 191 SDRAM
clocks or 1.53 us. The marker's crossing, the writer's idle flag, the end of
pass one and the begin decision add about 9 core_clk cycles (0.1 us), and
the first-word wait 0.18 us, so reads can stop for up to about 1.81 us at a
batch boundary. This does not fit the 0.51 us, so the link can idle for up
to 1.30 us once a batch. Over the 640 us that the smallest batch at full
rate (378 KB) takes at 4.73 Gb/s that is 0.20%, well within the 2.7% of
ingress margin.

The waits were measured at the frame buffer's read port on the RTL of
commit 355832b (seed 1) with a watcher bound into the ingress link, which
is not part of the tree. In ``rate_4m_mixed`` reads stopped for at most 37 clocks at a
begin frame and 16 clocks at a data word, and for 178 clocks in all over
537,880 words. Over the smoke tests ``mixed_stalls``, ``queued_latency``,
``short_tables``, ``both_passes``, ``rows8_full_rate``, ``lane0_rows4096``,
``ingress_crc_in_batch`` and ``string_full_rate`` the longest wait at a begin
frame was 46 clocks (0.51 us, in ``queued_latency`` and
``string_full_rate``), and at a data word 16 clocks. No test came near the
derived 1.81 us, which needs the staging FIFOs' worst fill to meet the
SDRAM's longest gap at a batch's end.

The top-level testbench measures the ingress payload rate of every rate
test. With 16 places and its status round trip of 10 us, four batches of
1,075,742 bytes back to back without sender stalls (``rate_4m_mixed`` of the
full set, seed 1, on the RTL of commit 355832b) ran at 4.726 Gb/s, the
link's own rate, across three batch boundaries. The 32 MiB rate tests have
not been run with 16 places.

Replay buffer
~~~~~~~~~~~~~

An egress acknowledgement takes about 10 us to return (a frame in flight,
the receiver's acknowledgement interval of 2 us, the 3.3 us message and its
synchronizer), which is 7.5 KB
(1,500 words) at 6.0 Gb/s. The lines' share of the replay buffer is 2,304
words (11.25 KiB, 15.4 us of link time), so lines never wait for an
acknowledgement on a link that acknowledges in time.

Sequence numbers are 16 bits. The replay buffer holds at most 477 full
writes (7,168 words / 15) or 2,389 of the shortest frames (12 bytes, padded
to 3 words), and the card keeps at most 1,000 frames outstanding, so an
acknowledgement can never be mistaken for one 2^15 frames older.

Table latency
~~~~~~~~~~~~~

The table must reach the egress pins within 50 us of the last byte of the
batch's last row at the ingress pins.

=================================================  ==========
Step                                               Worst case
=================================================  ==========
last data frame stored and checked                 0.9 us
a full frame buffer ahead of it, 15 places         10.67 us
(7.5 KiB at 5.76 Gb/s)
the earlier batch's end among them, a batch        0.39 us
boundary (1.81 us) less the reads of two frames
end of pass one, parser drain and the last         1.6 us
staging bursts and markers written
scan of 512 partitions                             5.8 us
one earlier table queued ahead (batch limit),      7.47 us
672 words of the message stream
frame in progress and crossing                     0.3 us
timer probe begun as the table arrives, beyond     0.07 us
the table frame's own build (11 words)
status reports in the message stream (16, two      0.36 us
words each)
own table, 672 words of the message stream         7.47 us
last table frame stored before it is sent          0.45 us
(67 words)
NAK round trip R after one frame error             10 us
(assumed)
frame in progress and resync burst ahead of        0.51 us
the replay
=================================================  ==========

Without a frame error the sum is 35.48 us against 50 us. The last frame
takes one of the 16 frame places, so at most 15 full frames wait ahead of
it. The batch limit lets at most one earlier batch have begun without its
table, so at most one batch boundary lies among them, and its end and begin
frames need no reads. The end of pass one waits for the staging writer's
idle flag, so it holds the SDRAM part of the batch boundary wait of the
frame credit loop (1.53 us) and the crossing and decision behind it. The
registers at the core's unit boundaries and in the batch manager add at
most six clocks (67 ns) between the last word at the pass-one parser and
the first table word: the skid ahead of the parser, the registered done and
writer idle flags at the batch manager, the clock on which the manager ends
pass one after seeing them, and the register ahead of the scan unit. That
gives 35.55 us. The scan unit takes a scan on the clock after it is requested, even
while a clear sweep runs. The clear pauses at the next partition and resumes
after the scan's last read, so a clear never adds to this sum. The full
frame buffer, the probe and the earlier table are not likely to meet, and
the top-level testbench measures every batch's latency.

A table frame of 32 entries is 42 words of the message stream (a header word
and 325 bytes), which the core sends at one word a clock. At 90 MHz that is
467 ns against 447 ns for its 67 link words, so the stream sets the pace of
a table (1,120 tx_clk cycles for 16 table frames at 90 MHz in the egress
unit test). The sender starts a frame only once its last word is in the
replay buffer, so the last table frame goes out after the stream has
delivered it. Table frames go ahead of status frames at the egress link, so
no status frame falls between the frames of a table whose frames follow
within 31 tx_clk cycles. The batch manager still takes status reports and
table frames in turn into the message stream, and each report takes two
words there, so its queue of 16 reports adds at most 0.36 us. A timer expiry
waits while a table frame is due, so a probe can only have begun just as the
table's first frame reached the egress link. The burst and the probe's frame
(at most 77 words) then end within 11 words of the time at which that table
frame, whose 67 words must be written first, can start. At most one probe
fits in the sum, because the timer runs for 50 us.

Lines stop when the unacknowledged words reach 2,304, and the tables of all
four slots have their own part of the replay buffer, so a table waits for no
acknowledgement, also while the receiver holds them (the exception of a
batch that fails under a hold is under priority and completion).

A frame error adds a NAK replay. A bad CRC on any frame from the start of
the earlier table to the last frame of the own table gives NAK s at once,
also under a hold, and the card finishes the frame in progress (at most 67
words, 0.45 us), sends a resync burst (0.06 us) and resends every frame from
s. The table therefore ends R + 0.51 us later, where R is the time from the
start of frame s to the arrival of the NAK. R is an assumed figure, since
the host's receiver sets it. With R at 10 us, the acknowledgement round trip
of the replay buffer's sizing, the table ends 46.1 us after its last row, so
the 50 us is met with one frame error while R is at most 13.9 us. The
status pair alone takes about 7.1 us of that (the bad frame, up to 0.45 us,
a message in progress, 3.3 us, and the NAK, 3.3 us), which leaves 6.8 us for
the receiver's check and its reply. A table whose batch meets a frame error
with a slower NAK, or a lost NAK (which adds a timer period), can therefore
be late, and this is a known limit of the 50 us requirement.

An egress retrain while a table is due delays it by the receiver's training,
which this specification does not bound for the egress link, and by the
replay of every unacknowledged frame ahead of it. The table reaches the
egress link 19.7 us after its batch's last row. Without a hold the frames of
one round trip go ahead of it (about 1,500 words, 10 us), so it ends about
19.7 + 10 + 7.9 = 37.6 us plus the training after the last row. After a hold
of more than about 400 us (acknowledgement and replay) up to 2,330 + 78 +
3,216 words and the burst go ahead (5,633 words, 37.6 us), about 65 us plus
the training. A tx reset fails every batch with a frame queued or
unacknowledged, so the tables in the buffer need no replay, but the table of
a batch that was in pass one at the reset waits for the training and for
the receiver's base answer to the base request word, a round trip, before any frame is
built. These cases miss the 50 us and are known limits.

Retrain time
~~~~~~~~~~~~

A retrain costs a train request (3.3 us), the sender's reaction, the DELAYF
sweep of each lane (128 taps with a dwell of 256 rx_clk cycles, 218 us, the
lanes trained together), the alignment and the check of 64 periods (under
3 us), and the train done message (3.3 us), about 230 us in all against the
1 ms limit. The training state machine's constants give a worst case of
39,602 rx_clk cycles (264 us) plus the status messages, about 271 us, and
the ingress unit test measured 268 to 271 us with the production constants.
The top-level testbench measures the time from the fault to the sender
holding both credits again, and fails above 1 ms. On seed 1 it was 285.5 us
for a 5 us clock stop and 279.6 us for one lane's delay stepped by one bit or
by one word (``make tb-smoke``, tree of commit 6159cff with the frame buffer
change).
A retrain that has not finished restarts after 150,000 rx_clk cycles (1 ms).
The DELAYF tap delay of about 25 ps is an assumed figure, and the sweep time
does not depend on it.

Protocol models
---------------

Two Murphi models were checked before the RTL that they describe, and `make
model` runs both (run records "Link protocol model" and "Histogram lane
model (Murphi)").

The link model covers the egress acknowledgement and replay protocol with
the ingress frame and batch credits. It reduces sequence numbers to four
values with a replay window of three frames, and has two batches, one slot,
a frame buffer of two frames, a replay limit of two and a link that can lose
or corrupt any frame, resync burst or status message. It leaves out ingress
errors and retrain, domain resets, SDRAM and pass two, tables and batches of
more than one frame each, and the sequence base that the card takes from the
receiver after a reset, which only the egress unit test covers. It forced
these rules, all now in this specification: an egress failure keeps the
replay buffer and its sequence numbers, every batch end marker yields
exactly one slot-acknowledged event and a failed batch keeps its slot until
then, an egress failure is reported once until an acknowledgement advances,
NAK s acknowledges only the frames before s, and the window stays below the
sequence space.

In both configurations of the link model, the window is made of places as
the replay buffer is made of words. Line frames start only while fewer
frames of any kind than the line places are unacknowledged, status frames
only while their one place is free, and every slot keeps one place for its
table, a table being one frame. Status frames wait in their own queue, and
a table frame may pass them. With one slot the next batch's table never meets the lines of the batch before it, so the first
configuration never reaches a full line share with a table waiting. A
second configuration therefore has two
slots, a line share of two frames and three line frames a batch, which pass two sends one at a time
while the next batch's table can be queued. It keeps the model within five
minutes by leaving out the ingress link and its credits (batches begin at
the core when a slot is free) and every egress failure (a retrain always
ends). It checks that line and status frames never take the place of a
slot's table, queued or still to come, so a table frame never waits for
their acknowledgement, with the same order, delivery and liveness
properties as the first. A planted fault that lets line frames take the
places kept for messages is caught when four line frames fill the window
of five while the acknowledgements are held. The model left two choices open, which
this specification settles: status frames have places of their own beside
those of the tables, and a batch end marker waits on the line share like its
lines. A planted fault that lifts the status limit is caught by the check
that status frames never hold more than their places. The model counts
places in frames, so the word sizes of the replay buffer are derived above
(status frames) and not checked by it.

The link model was extended for the timer probe before its RTL. An expiry
sends a resync burst and the newest outstanding frame, chosen as the burst
starts, and a NAK that comes before the probe has gone replaces it with a
full replay. The model checks that the timer never resends more than one
frame ahead of a table, that every unacknowledged sequence number holds a
frame that was sent, and that a probe that the receiver takes without a NAK
leaves no earlier frame missing, so a receiver that lost a frame answers
the probe with a NAK.
Nine planted faults are caught, among them a full timer replay ahead of a
table, a probe that moves the next sequence number and the oldest frame as
the probe. The model has at most two tables, and no time, so it leaves out
three and four tables under one hold, the table latency, the retrain after
a long hold and the time that a lost NAK costs. The egress unit tests
measure a lost NAK under a hold and on an idle link.

The histogram lane model steps one lane a clock at a time with the stages of
the RTL's counting and offset pipelines, the scan port and the hand-over of
banks between users with DRAIN idle clocks. It runs with two banks, one bank
user at a time, one request a clock, every length 1 and entries modulo 2,
because four banks with all users active did not finish within five
minutes. It leaves out three users holding banks at once, the RAM port
routing between users on different banks, and a long row that overflows
followed by a shorter one that fits, which the lane's unit test covers. It
forced DRAIN = 3, forwarding from the three stages after the RAM read
(youngest first, comparing bank and partition), a registered forward select,
and an overflowing request that writes back its unchanged entry.

Every counterexample that either model produced, including those of the
planted faults, is a directed test in the unit testbench of the egress link
or of the histogram lane.
