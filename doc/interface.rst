Interface manual
================

This manual gives what the host sees at the card's ports and registers. The
link protocols are in the specification (ingress link, egress link, status
pairs), and the pins in the pin plan.

SPI port
--------

The register port is an SPI slave in mode 0 (SCLK idle low, data sampled on
the rising edge), most significant bit first, at up to 10 MHz. SCLK, CS_N
and MOSI are synchronized to core_clk by two flops and oversampled, so the
port needs no clock of its own. A transaction starts when CS_N falls and
ends when it rises.

===========  ========================================================
Transaction  Bytes on MOSI
===========  ========================================================
write        0x02, register address, data bits 31:24, 23:16, 15:8, 7:0
read         0x03, register address, one dummy byte, then four bytes
             during which MISO shifts out data bits 31:24 to 7:0
===========  ========================================================

A write takes effect when its last data bit has been received. A
transaction that ends early, or has another command byte, changes nothing,
except that a read of 0x30 refreshes the training record copy once its
address byte is in (training record).
Bytes after the sixth of a write, or the seventh of a read, are ignored.
MISO is driven low outside the data bytes of a read. The register value of a
read is captured on the last bit of the dummy byte. The card changes MISO
after a rising SCLK edge instead of on the falling edge, because the
synchronizers delay its view of SCLK.

The host must meet the timing below, which the interface timing budgets
(SPI port) derive from the two-flop synchronizers on core_clk.

=====================================================  ==============
Parameter                                              Value
=====================================================  ==============
SCLK frequency                                         at most 10 MHz
SCLK high time, low time                               at least 40 ns
CS_N falling to the first rising SCLK edge             at least 12 ns
Last rising SCLK edge to CS_N rising                   at least 26 ns
CS_N high between transactions                         at least 23 ns
MOSI held after each rising SCLK edge                  at least 26 ns
MISO valid after a rising SCLK edge at the card        at most 69 ns
MISO held after a rising SCLK edge at the card         at least 24 ns
First rising SCLK edge after rst_n rises               at least 56 ns
rst_n low time that resets the card                    at least 100 ns
rst_n low time that the card ignores                   under 77 ns
=====================================================  ==============

A mode 0 master at 10 MHz that moves MOSI on the falling edge and keeps
CS_N low for half a period around the data meets every line. The card
answers only after the core PLL has locked at power-on and reads as zero
until then. A low pulse on rst_n between the two limits may or may not
reset the card.

Registers
---------

Registers are 32 bits. Bits and addresses not named read as zero and ignore
writes. RO is read-only, RW read-write, W1C write one to clear, and W1S write
one to start (reads as zero).

==========  ====================  ======  =========================================
Address     Name                  Access  Content
==========  ====================  ======  =========================================
0x00        ID                    RO      0x49524250
0x01        CONTROL               W1S     0 retrain ingress, 1 retrain egress,
                                          4 reset rx domain, 5 reset tx domain,
                                          6 reset SDRAM domain, 7 reset core domain
0x02        LINK                  RO      0 ingress up, 1 egress up, 2 ingress
                                          clock lost, 8-11 slots in use
                                          (one bit a slot), 16-31 next batch number
0x03        RESET_CAUSE           W1C     sticky: 0 core reset, 1 rx reset, 2 tx
                                          reset, 3 SDRAM reset, 4 board reset pin,
                                          8 power-on
0x04        IRQ_STATUS            W1C     0 batch complete, 1 batch failed,
                                          2 history overflow, 3 link event
0x05        IRQ_ENABLE            RW      same bits as IRQ_STATUS
0x06        HISTORY_LEVEL         RO      entries in the status history (0 to 16)
0x07        HISTORY               RO      oldest entry, removed by a read that
                                          runs to its last bit:
                                          31 valid, 30 failed, 27-24 cause,
                                          21-20 slot, 15-0 batch number
0x08        INGRESS_ERRORS        RO      framing and CRC errors
0x09        INGRESS_RETRAINS      RO      retrain starts
0x0A        EGRESS_REPLAYS        RO      replays
0x0B        EGRESS_RETRAINS       RO      retrain starts
0x0C        BATCHES_COMPLETE      RO
0x0D        BATCHES_FAILED        RO
0x0E        WRITE_REFUSED         RO      descriptor writes refused
0x0F        VERSION               RO      31-24 major, 23-16 minor, 15-0
                                          feature bits (0 string keys),
                                          0x02020001 (see identification)
0x10+8s     SLOT_CONTROL (s)      RW      0 valid, 1 busy (RO), 2 refused (RO,
                                          last write to the slot refused),
                                          3 string column (RO, the valid
                                          descriptor has one), 5-4 key
                                          columns minus 1, 11-8 refusal
                                          code (RO)
0x11+8s     SLOT_COLUMN0 (s)      RW      27-16 offset, 4-0 width
0x12+8s     SLOT_COLUMN1 (s)      RW      as column 0
0x13+8s     SLOT_COLUMN2 (s)      RW      as column 0
0x14+8s     SLOT_COLUMN3 (s)      RW      as column 0
0x15+8s     SLOT_PARTITIONS (s)   RW      9-0 P
0x16+8s     SLOT_BASE (s)         RW      region base in 64-byte lines
0x17+8s     SLOT_STRING (s)       RW      3-0 string column (one bit a column),
                                          13-8 string maximum
0x30+l      TRAIN_LANE (l)        RO      ingress lane l = 0 to 7: 6-0 trained
                                          delay tap, 15-8 eye width in taps,
                                          19-16 bit offset from lane 0, 31-24
                                          training count (see training record)
==========  ====================  ======  =========================================

Counters wrap and reset only at power-on. The status history, the counters,
RESET_CAUSE and the IRQ registers reset only at power-on. RESET_CAUSE bit 0
is set by every core reset after power-on, including one caused by the
board reset pin (which also sets bit 4) or by CONTROL bit 7. The link
counters add up the links' own counts, which restart with the core reset.

The four LEDs are driven high while their condition holds.

===  ===============================================================
LED  Condition
===  ===============================================================
0    ingress link up
1    egress link up
2    at least one batch slot in use
3    IRQ_STATUS bit 1 (batch failed) set
===  ===============================================================

Descriptor slots
~~~~~~~~~~~~~~~~

The host writes a descriptor into a slot's registers and then writes
SLOT_CONTROL with bit 0 set. The card checks the descriptor against the
rules of the specification (descriptor). If it passes, the slot becomes
valid. If it fails, valid stays clear, refused is set, the refusal code
names the first broken rule and the write counts in WRITE_REFUSED. Writing
bit 0 clear makes the slot invalid, and so does a write to any other
register of the slot, until SLOT_CONTROL sets valid again. An accepted write
clears refused and the refusal code.

Column k is a string column when bit k of SLOT_STRING is set and the
validating write takes SLOT_STRING under the string column scope below.
Every other column is fixed. A fixed column has the offset and width of its
SLOT_COLUMNk. A string column has the offset of its SLOT_COLUMNk, whose
width field is then ignored, and the maximum length in SLOT_STRING bits
13-8. Every field reads back as written. Only the columns that SLOT_CONTROL
bits 5-4 put in use are checked, and the SLOT_STRING bits of the other
columns are ignored. SLOT_CONTROL bit 3 is set while the slot is valid and
its descriptor has a string column, and it is clear while the slot is
invalid.

SLOT_COLUMNk has exactly the fields of release 1.1. SLOT_STRING is a slot
register that release 1.1 did not have, under the same write and busy rules
as the other slot registers. It is zero after power-on and keeps its value
through a core reset. A host written for release 1.1 never writes it, so its
columns are fixed, whatever it writes to the unnamed bits of SLOT_COLUMNk,
and its descriptors are checked and hashed as before, except in the case
given under string column scope.

=====  ==============  ==============================================================
Code   Name            Rule broken
=====  ==============  ==============================================================
0      none            the last write to the slot was accepted
1      SLOT_BUSY       the slot is busy (see below)
2      KEY_WIDTH       a fixed column of width 0, or fixed widths over 16 bytes in all
3      LENGTH_FIELD    a column at an offset below 2
4      ROW_END         a column past byte 4,095: offset + width over 4,096, or for a
                       string offset + 1 + maximum over 4,096
5      PARTITIONS      P outside 1 to 512
6      STRING_COUNT    more than one string column (SLOT_STRING bits set for two or
                       more columns in use)
7      STRING_MAXIMUM  a string maximum outside 1 to 32
8      OVERLAP         two columns that share a byte beside a string column, the
                       string taken at offset to offset + maximum
=====  ==============  ==============================================================

When a descriptor breaks several rules, the lowest code is reported.

A slot is busy from the begin frame that names it until its batch completes
or fails and its histogram bank is clear. Every write to a busy slot's
registers is refused: it changes nothing, sets refused with refusal code 1,
and counts in WRITE_REFUSED. The batch that made the slot busy therefore
uses exactly the descriptor that was valid when its begin frame reached the
core. Refused shows only the last write, so a descriptor whose first writes
were refused and whose later writes landed after busy cleared can read
valid with old registers. The host finds this by WRITE_REFUSED (writing a
descriptor, step 6).

String column scope
~~~~~~~~~~~~~~~~~~~

SLOT_STRING keeps what string-key software wrote until power-on, so a
validation takes it only while the slot is being described with a string
column. Each slot has two conditions of its own:

* string written: SLOT_STRING has been written since the slot's last
  accepted validation.
* string held: the slot's last accepted validation gave it a string column,
  and neither SLOT_STRING nor a SLOT_COLUMNk of the slot has been written
  since.

A SLOT_CONTROL write with bit 0 set takes SLOT_STRING while either condition
holds. Otherwise it takes every column as fixed, as if SLOT_STRING were
zero. The table gives how each write of the slot changes the conditions.
The power-on reset is the only reset that clears them, as it is for
SLOT_STRING.

=========================================  ==============  =================
Event                                      String written  String held
=========================================  ==============  =================
SLOT_STRING write                          set             cleared
SLOT_COLUMNk write                         unchanged       cleared
SLOT_PARTITIONS or SLOT_BASE write         unchanged       unchanged
SLOT_CONTROL write with bit 0 clear        unchanged       unchanged
SLOT_CONTROL write with bit 0 set,         cleared         set if a string
accepted                                                   column is in use,
                                                           else cleared
SLOT_CONTROL write with bit 0 set,         unchanged       unchanged
refused with codes 2 to 8
Any write refused with code 1 (busy)       unchanged       unchanged
Core reset                                 unchanged       unchanged
Power-on reset                             cleared         cleared
=========================================  ==============  =================

A new partition count or region base leaves string held as it is, because
release 2.0 hosts move a string slot to a new region, or change its P, by
writing SLOT_BASE or SLOT_PARTITIONS alone and validating again. A host that
takes over a slot writes its own columns, which clear string held, so
clearing it on SLOT_BASE and SLOT_PARTITIONS would protect no release 1.1
host.

Only an accepted validation consumes a SLOT_STRING write, and a slot write
is never split between the registers and the conditions: a write that is
lost to a core reset starting on its apply clock changes neither. Every
request that can meet a slot has the outcome below.

===============================================  =================================================
Case                                             Outcome
===============================================  =================================================
Validation refused with codes 2 to 8, then       string written stays set through the refusal and
columns corrected one register at a time and     the column writes, so the retry takes the string.
SLOT_CONTROL written again                       In the example under writing a descriptor, column
                                                 1 at offset 10 reads 0x00000814, and after
                                                 SLOT_COLUMN1 is written with offset 12 the same
                                                 SLOT_CONTROL write reads 0x00000019.
Core reset between the SLOT_STRING write and     string written survives the reset, so the
the SLOT_CONTROL write                           validation after it takes the string. A write
                                                 sent while the core is in reset is ignored with
                                                 the rest of the transaction and must be sent
                                                 again.
SLOT_CONTROL alone (a bare re-validation)        the core reset clears valid and keeps string
after a core reset                               held, so the slot becomes valid again with its
                                                 string column
Bare re-validation after SLOT_CONTROL cleared    takes the string, because a SLOT_CONTROL write
valid                                            changes neither condition
SLOT_BASE or SLOT_PARTITIONS written after an    takes the string, because neither write changes
accepted string validation, then SLOT_CONTROL    a condition. In the example under writing a
                                                 descriptor, SLOT_BASE = 0x00005000 and the same
                                                 SLOT_CONTROL write read 0x00000019.
Core reset while one column of a descriptor is   the column write is ignored and its register
written                                          keeps the old value. The validation after the
                                                 reset can be accepted with that old column, so
                                                 the host finds the loss only through RESET_CAUSE
                                                 bit 0 (writing a descriptor).
Any slot write while the slot is busy            refused with code 1. Neither the registers nor
                                                 the conditions change.
Validation with bits 5-4 leaving the string      accepted with fixed columns, which clears both
column out of use                                conditions. A later validation that takes the
                                                 column back into use takes it as fixed (refused
                                                 with KEY_WIDTH if its width field is 0) unless
                                                 SLOT_STRING is written again.
Column rewritten after an accepted string        string held is cleared by the column write and
validation, SLOT_STRING not written again        string written by the validation, so every
                                                 column is fixed
SLOT_STRING written by string-key software       the next validation takes the string, whichever
that no accepted validation followed             host writes it. A release 1.1 host that reuses
                                                 such a slot gets a string column it does not
                                                 know of.
===============================================  =================================================

The last case is the one that still reaches a release 1.1 host, and so does
a re-validation of a string descriptor that it did not write, bare or after
a new SLOT_BASE or SLOT_PARTITIONS. String-key
software that leaves a slot to other software must therefore end with an
accepted validation of that slot (a fixed descriptor will do) after its
last SLOT_STRING write.

=============  =============  ==================================================
Host release   Card release   Outcome
=============  =============  ==================================================
1.1            1.1            every column fixed
1.1            2.0            every column fixed while SLOT_STRING of the slot
                              is zero. After string-key software has set it,
                              every descriptor of the slot takes the string.
1.1            2.1            every column fixed, except in the two cases above
2.0            1.1            a string column is taken as fixed. It is refused
                              if its width field is 0, and otherwise accepted
                              with a wrong key, which the host cannot see.
                              Release 1.1 has no refusal code, so a refusal
                              shows only SLOT_CONTROL bit 2, and bits 11-8
                              read zero.
2.0            2.0            as written by the host
2.0            2.1            as on release 2.0 for a host that writes
                              SLOT_STRING for each descriptor, as its steps
                              require, and for a host that gives a string
                              descriptor a new SLOT_BASE or SLOT_PARTITIONS
                              alone. A descriptor whose columns are rewritten
                              without SLOT_STRING gets fixed columns.
2.1            1.1            identified as release 1.1, fixed columns only.
                              A refusal shows only bit 2, with bits 11-8
                              reading zero.
2.1            2.0            identified as release 2.0. SLOT_CONTROL bit 3
                              reads zero.
2.1            2.1            as written, and SLOT_CONTROL bit 3 confirms the
                              string column
=============  =============  ==================================================

Status history
~~~~~~~~~~~~~~

The card records every batch that completes or fails as one history entry,
in the order in which the batches end. Two batches that end on the same clock
are recorded in slot order. When 16 entries are waiting, a new entry is
dropped and history overflow is set. A refused begin frame is recorded with
the slot it named, and a batch number consumed by a link error between
batches with slot 0. After a core reset every batch that was in flight is
recorded as failed with CORE_RESET and its old batch number, before any
batch begun after the reset. Each entry is also sent as a status frame,
unless 16 status frames are already waiting in the manager's queue. That
queue fills only while the egress link takes no messages, for example while
its own status queue of 64 is full (specification, status frames).

Cause codes
~~~~~~~~~~~

=====  ======================  ===============================================
Code   Name                    Meaning
=====  ======================  ===============================================
0      none                    completed
1      LINK_ERROR              ingress framing or CRC error, lost clock or
                               alignment
2      ROW_LENGTH              row length out of range or last row truncated
3      KEY_BEYOND_ROW          a fixed key column ends beyond its row, or a
                               string's length byte lies beyond it
4      BATCH_SIZE              batch over 32 MiB
5      END_LENGTH              end frame length differs from the bytes received
6      SLOT                    begin frame names an invalid or busy slot, or a
                               batch number other than the next
7      STAGING                 staging CRC, row or byte count mismatch, or a
                               row or string rule broken in pass two
8      REGION_BOUND            offset overflow or running offset not equal to
                               end offset after pass two
9      EGRESS_FAILURE          egress replay limit and failed retrain
10     DOMAIN_RESET            reset of the rx, tx or SDRAM domain
11     CORE_RESET              reset of the core domain
12     STRING_LENGTH           a string longer than its column's maximum
13     STRING_BEYOND_ROW       a string that runs past its row's end
14     HASH_OVERRUN            a lane's hasher overran in either pass, which no
                               legal batch causes. It ranks below every other
                               cause of its pass (specification, errors).
=====  ======================  ===============================================

Training record
~~~~~~~~~~~~~~~

After every training the ingress link holds a record of its eight lanes
(specification, training). TRAIN_LANE(l) at 0x30 + l gives lane l.

=====  ================================================================
Bits   Field
=====  ================================================================
6-0    delay tap set by the training
15-8   eye width, the longest stable run of taps (0 to 128)
19-16  bit offset from lane 0, two's complement
31-24  training count modulo 256, the same in all eight registers
=====  ================================================================

The eight registers are read from a core_clk copy of the record, so they
always come from one training. A read of 0x30 refreshes the copy when its
address byte has been received, provided the link holds a record. It does
not while the link trains, and the copy then keeps the previous training,
which its count shows. A read of 0x30 that ends after its address byte still
refreshes the copy. A host reads 0x30 first and then 0x31 to 0x37 as it
needs, and a retrain between its reads shows as a new count at its next read
of 0x30. The copy reads zero from power-on until the first refresh after a
training, and a core reset leaves it as it is.

The count is kept by the register port, which adds one each time the link
comes up with a new record. Only the power-on reset clears it, so a
training after an rx or core reset still shows a new count.

Identification
--------------

A host must identify the card before it writes a slot register, because a
string descriptor written to a release 1.1 card is refused or accepted with
fixed columns only. VERSION gives the release and its features, and reads
zero on releases 1.1 and 2.0, which did not name its address.

=======  ==========  =====================================
Release  VERSION     String keys
=======  ==========  =====================================
1.1      0x00000000  no
2.0      0x00000000  yes
2.1      0x02010001  yes (bit 0)
2.2      0x02020001  yes (bit 0)
=======  ==========  =====================================

Release 2.2 does everything that this manual says of release 2.1. After
power-on and after a tx or core reset it sends no frame until the host's
egress receiver answers its base request word (specification, egress link,
frames), which a receiver built for an earlier release does not.

The host takes these steps:

1. Read ID (0x00) until it reads 0x49524250. The port reads zero while the
   core is in reset, so VERSION means nothing before ID has read its value.
   Then write 0x00000001 to RESET_CAUSE to clear bit 0.
2. Read VERSION (0x0F), then ID and RESET_CAUSE. If ID does not read its
   value or RESET_CAUSE bit 0 is set, a core reset fell within the steps,
   and the host starts again from step 1. If VERSION is not zero, bits
   31-24 and 23-16 give the major and minor release, bit 0 set shows
   string keys, and the steps end.
3. VERSION is zero. Choose a slot s whose SLOT_CONTROL bit 1 (busy) is
   clear, with no batch in flight and none sent until the steps end. Read
   SLOT_CONTROL (0x10 + 8s) and SLOT_STRING (0x17 + 8s), keep both values,
   and check ID and RESET_CAUSE as in step 2. Then write 0x00000100 to
   SLOT_STRING and read it back. Release 1.1 ignores the write and reads
   zero. Release 2.0 reads 0x00000100.
4. Write the kept value to SLOT_STRING of slot s again. On release 2.0 the
   two writes left slot s invalid. If the kept SLOT_CONTROL had bit 0 set,
   write it back to SLOT_CONTROL, which validates the slot with the same
   bits 5-4. Otherwise leave the slot invalid for its owner. Release 1.1
   ignores the writes and the slot keeps its state.
5. Read ID and RESET_CAUSE once more. If ID does not read its value or
   RESET_CAUSE bit 0 is set, a core reset fell within steps 3 and 4. The
   kept values are still good, because step 3 checked them. Write the kept
   SLOT_STRING back, write SLOT_CONTROL with the kept bits 5-4 and bit 0
   clear (the reset left every slot invalid), and repeat this step. Then
   start again from step 1, because the read-back may have been taken
   during the reset.

A core reset can begin after ID has read its value. VERSION then reads zero
on a release 2.1 card, and step 3 would turn a kept SLOT_STRING into a live
string column for another host's slot. The check in step 2 ends the steps
before step 3 in that case. The check misses only a second core reset that
starts after its ID read and covers its RESET_CAUSE read, which then reads
zero and hides the first. RESET_CAUSE bit 0 is cleared by the steps, so
other software that reads it to find core resets must not run beside them.

A write refused because the slot became busy during step 3 would read back
the kept value. This is why no batch may be in flight. A host that cannot
ensure it checks that SLOT_CONTROL of slot s shows no refusal code 1 after
step 3, and repeats the step if it does.

Describing a key and computing its partition
--------------------------------------------

The host computes the partition of each row in software, and its result
must agree with the card's bit for bit. The rules are those of the
specification (descriptor, key, hash and partition, errors), and the steps
below apply them for fixed keys and string keys alike.

Writing a descriptor
~~~~~~~~~~~~~~~~~~~~

A descriptor is written into a slot s whose SLOT_CONTROL bit 1 (busy) is
clear, one SPI write a register. Before step 1 the host writes 0x00000001 to
RESET_CAUSE, which clears bit 0, and reads WRITE_REFUSED (0x0E). The steps
are:

1. SLOT_COLUMNk (0x11 + 8s + k) for each column k in use. A fixed column
   gives its offset and width. A string column gives its offset, and its
   width field is ignored.
2. SLOT_PARTITIONS (0x15 + 8s) and SLOT_BASE (0x16 + 8s).
3. SLOT_STRING (0x17 + 8s) with the bit of the string column and the
   maximum m, or zero for a descriptor without a string.
4. SLOT_CONTROL (0x10 + 8s) with bit 0 set and bits 5-4 the number of
   columns minus 1.
5. A read of SLOT_CONTROL. Bit 0 set shows the slot valid. Bit 2 set shows
   the descriptor refused, with the refusal code in bits 11-8. A read with
   neither bit set shows a validation lost to a core reset, or one that a
   core reset undid, and the host starts again with the RESET_CAUSE write.
   On release 2.1
   bit 3 shows whether the valid descriptor has a string column.
6. Reads of ID, RESET_CAUSE and WRITE_REFUSED. If ID does not read its
   value or RESET_CAUSE bit 0 is set, a core reset fell within the steps
   and may have dropped a write, and the host starts again with the
   RESET_CAUSE write. If WRITE_REFUSED has grown by more than the
   refusals that step 5 showed, an earlier write was refused, for example
   because the slot was still busy, and the host starts again once busy is
   clear. Refusals on other slots count as well and cost only a repeat.

No begin frame may name the slot until steps 5 and 6 show it valid with no
write lost. On release 2.1 bit 3 can disagree with the descriptor that the
host meant only after a rewrite that left out step 3, because the slot then
keeps or drops its string by the string column scope. The host then writes
SLOT_STRING (step 3) and repeats from step 4.

The order of steps 1 to 3 is free, because each of those writes leaves the
slot invalid and only the write of step 4 checks the descriptor. Step 3 is
written for every descriptor, also one without a string column, and on
every release that has string keys. On release 2.0 SLOT_STRING applies to
every validation until it is written again, and on release 2.1 a validation
takes it only after it has been written (string column scope). After a
refusal, the host corrects the registers named by the refusal code and
repeats steps 4 to 6. It need not write SLOT_STRING again.

The example below describes rows with a string of at most 8 bytes at offset
2 as column 0 and a 2-byte fixed column at offset 12 as column 1, with 7
partitions and the region base at line 0x4000, in slot 0.

=======  ===============  ==========  =======================================
Address  Register         Value       Fields
=======  ===============  ==========  =======================================
0x11     SLOT_COLUMN0     0x00020000  offset 2, width ignored
0x12     SLOT_COLUMN1     0x000C0002  offset 12, width 2
0x15     SLOT_PARTITIONS  0x00000007  P = 7
0x16     SLOT_BASE        0x00004000  region base in 64-byte lines
0x17     SLOT_STRING      0x00000801  column 0 a string, maximum 8
0x10     SLOT_CONTROL     0x00000011  two columns, valid
0x10     SLOT_CONTROL     0x00000019  read back: valid, string column, not
                                      refused (0x00000011 on release 2.0)
=======  ===============  ==========  =======================================

On MOSI the SLOT_STRING write is the six bytes 02 17 00 00 08 01. Had
column 1 been placed at offset 10, inside the string's extent of bytes 2 to
10, the read would have returned 0x00000814 (refused, code 8, OVERLAP). A
write of SLOT_COLUMN1 with 0x000C0002 and the same SLOT_CONTROL write then
give 0x00000019 on release 2.1 and 0x00000011 on release 2.0.

A host written for release 1.1 never writes SLOT_STRING, so all of its
columns are fixed. Its writes, the checks applied to them and the hash of
its rows are those of release 1.1, and SLOT_CONTROL bits 11-8 and bit 3,
which read as zero on an accepted write of fixed columns, can be ignored. It
can meet cause code 14 in a history entry only through a fault of the card,
and takes it as any other failed batch. On release 2.1 the one exception is
a slot left by string-key software as string column scope describes.

Refused descriptors
~~~~~~~~~~~~~~~~~~~

A refused write leaves the slot invalid, and a begin frame that names the
slot fails its batch with SLOT. The table gives the usual cause of each
refusal code in a host program and the change that clears it. Only the
lowest code is reported, so a descriptor with several faults shows them one
at a time.

=====  ==============  ==============================================================
Code   Name            Usual cause and change
=====  ==============  ==============================================================
1      SLOT_BUSY       The slot's batch has not yet ended. Wait for its history entry
                       and for busy to clear, then write every register of the
                       descriptor again, because each refused write changed nothing.
2      KEY_WIDTH       A column meant as the string has no bit in SLOT_STRING, or on
                       release 2.1 a SLOT_COLUMNk was written and SLOT_STRING was not
                       written since the slot's last accepted validation, so its
                       width field (often 0) is taken as a fixed width. Otherwise the fixed widths add up to more than
                       16 bytes, to which the string does not count.
3      LENGTH_FIELD    A column at offset 0 or 1. Key columns start at byte 2.
4      ROW_END         A string with o + 1 + m over 4,096. Lower m or the offset.
5      PARTITIONS      P of 0 or over 512.
6      STRING_COUNT    SLOT_STRING marks two or more columns in use. A descriptor can
                       have one string column.
7      STRING_MAXIMUM  SLOT_STRING bits 13-8 left at 0 or set above 32.
8      OVERLAP         A column lies inside the string's extent, bytes o to o + m, or
                       two fixed columns overlap, which release 1.1 allowed. Move the
                       columns apart or lower m.
=====  ==============  ==============================================================

Computing a row's partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The card hashes thirteen 32-bit words. The fixed columns give w0 to w3
exactly as in release 1.1, and the string column, when there is one, gives
w4 to w12 from its length byte and its bytes. A descriptor without a string
column leaves w4 to w12 zero, so its hash is that of release 1.1. M0 to M12
are the constants of the specification (key, hash and partition), of which
M0 to M3 are those of release 1.1.

The steps below take the descriptor as written to the registers, with
offset[k], width[k] and is_string[k] for the C columns in use, the string
maximum m and the partition count P, and one row of L bytes, row[0] to
row[L - 1], whose first two bytes are its length field. The row must first
pass the checks under malformed rows below, and the card never publishes a
partition for one that does not.

::

   1. key = empty list of bytes
      for k = 0 to C - 1, in column order:
          if not is_string[k]:
              append row[offset[k]], ..., row[offset[k] + width[k] - 1] to key
      append zero bytes to key until it holds 16 bytes

   2. text = empty list of bytes
      if some column s is a string:
          n = row[offset[s]]
          append row[offset[s]], ..., row[offset[s] + n] to text
      append zero bytes to text until it holds 36 bytes

   3. bytes = key followed by text                            (52 bytes)
      for i = 0 to 12:
          w[i] = bytes[4i] + 2^8 bytes[4i + 1] + 2^16 bytes[4i + 2]
                 + 2^24 bytes[4i + 3]

   4. h = 0
      for i = 0 to 12:
          h = (h + w[i] M[i]) mod 2^32

   5. p = ((h >> 14) P) >> 18

The string column takes no place among the fixed bytes, wherever it lies
in the column order. Its length byte n is the first byte of w4, so n lies in
bits 7:0 of w4, and the string's bytes follow it. Row bytes after the
string never enter the hash, even inside the column's extent. In C, w, M and
h are uint32_t, so the products and the sum wrap modulo 2^32 by themselves,
and each byte is cast to uint32_t before it is shifted into a word, to avoid
a shift into the sign bit of an int. Python keeps h modulo 2^32 with
``& 0xFFFFFFFF``. h >> 14 is below 2^18 and P at most 512, so step 5 stays
within 27 bits.

The row below is the specification's vector for this descriptor (key, hash
and partition), 14 bytes with a 2-byte string "AB"::

   0e 00 02 41 42 5a 5a 5a 5a 5a 5a 5a 34 12

==========================  =================================================
Step                        Value
==========================  =================================================
fixed key, bytes 12 to 13   34 12, so w0 = 0x00001234 and w1 to w3 are zero
string key, bytes 2 to 4    02 41 42, so w4 = 0x00424102 and w5 to w12 are
                            zero
w0 M0 mod 2^32              0x09D329F4
w4 M4 mod 2^32              0xCC65D7BA
h                           0xD63901AE
h >> 14                     219,364
(h >> 14) P at P = 7        1,535,548
p at P = 7                  5 (428 at P = 512)
==========================  =================================================

Bytes 5 to 11 (5a) lie inside the string column but after the string, and
do not change h. The reference model gives the same h and p with
``PYTHONPATH=model python3 -m partmodel hash --string 4142 3412 7 512`` at
commit 3788397, and the specification's other vectors cover a 32-byte
string, an empty string and trailing zero bytes.

Malformed rows
~~~~~~~~~~~~~~

The card fails a batch at its first malformed row, because the card and the
host must never hash different bytes. The batch fails in pass one, the rest
of its frames are discarded, no table is published, and the failure is
reported in the status history, by IRQ_STATUS bit 1 and by a status frame.
The batch's region is undefined. The slot stays valid, so the batch can be
sent again, corrected, under the next batch number (LINK bits 16-31). A
host avoids every cause below by checking each row before it is sent:

=====  ==================  ==================================================
Code   Name                Row that causes it
=====  ==================  ==================================================
2      ROW_LENGTH          L outside 8 to 4,096, or a last row cut short by
                           the end of the batch
3      KEY_BEYOND_ROW      a fixed column with offset + width over L, or the
                           string's length byte beyond the row (o + 1 over L)
12     STRING_LENGTH       n over the column's maximum m, even if the row
                           holds the string
13     STRING_BEYOND_ROW   o + 1 + n over L
14     HASH_OVERRUN        no row. A lane's hasher fell behind in either
                           pass, which no legal batch causes, so the card is
                           at fault.
=====  ==================  ==================================================

A legal row under a string column is therefore at least max(8, e + 1,
o + 1 + n) bytes long, e being the last byte of any fixed column. When a
batch holds several malformed rows, the first in stream order is reported,
and within one string a length over m ranks ahead of a string past the row's
end (specification, errors). A row or string rule broken in pass two comes
from damaged staged data and fails its batch with STAGING, not with the codes
above.

Requests that meet
------------------

The tables give the outcome wherever two requests can meet on one register,
slot, stream or memory. Where a case cannot arise, the rule that prevents it
is given instead.

Register port and slots
~~~~~~~~~~~~~~~~~~~~~~~

===============================================  =================================================
Case                                             Outcome
===============================================  =================================================
SPI write to a slot in use                       refused (see descriptor slots)
Slot writes and validations of one slot          as in string column scope
SPI write to a slot whose write strobe falls     refused, also when the begin frame is itself
on the clock before the one on which a begin     refused. A slot write is applied a clock after
frame naming it is decided, on that clock, or    its strobe, and the register file sees the
on the clock after                               slot's state a clock late. A write whose strobe
                                                 falls two clocks before the decision lands,
                                                 and the begin frame is decided with it.
Begin frame naming a busy slot                   the new batch fails with SLOT, and the busy
                                                 slot's batch goes on unchanged
Begin frame naming an invalid slot               the batch fails with SLOT
Begin frame with a batch number other than the   the batch fails with SLOT under its own number,
next                                             and no number is consumed
Begin frame during the bank clear that follows   waits in the frame buffer until the four banks
a core reset                                     of every lane are clear
Register read while the register changes         all 32 bits as they stood on one core_clk
                                                 cycle, the one before the clock on which the
                                                 last bit of the dummy byte is taken, so a
                                                 counter never reads torn. A later change shows
                                                 in the next read.
HISTORY read that ends early                     the entry stays
Read of 0x30 while the ingress link trains       the copy is not refreshed, and the read returns
                                                 the previous training with its count
Read of 0x30 that ends after its address byte    the copy is refreshed as by a whole read
History entry on the clock on which a read       dropped, and history overflow is set, because
removes the sixteenth                            fullness is judged before the removal
W1C write to IRQ_STATUS or RESET_CAUSE on the    the bit stays set
clock on which an event sets the same bit
Two batches ending on one clock                  recorded one a clock in slot order, lowest
                                                 slot first. A refused begin frame or a consumed
                                                 batch number that waits is recorded after them.
CONTROL write with several bits set              every request acts on the same clock. A core
                                                 reset restarts both links, so a retrain
                                                 requested with it adds nothing.
Ingress retrain requested while the ingress      training starts again, and INGRESS_RETRAINS
link trains                                      counts the new start
Egress retrain requested while the egress link   ignored
trains
SDRAM domain reset by CONTROL while a batch      the batch can fail with DOMAIN_RESET as well,
begins                                           if it begins within about three clocks of the
                                                 request, because the manager also acts on the
                                                 synchronized SDRAM reset. It never completes
                                                 wrongly.
===============================================  =================================================

Streams and memories
~~~~~~~~~~~~~~~~~~~~

===============================================  =================================================
Case                                             Outcome
===============================================  =================================================
Messages and lines at the egress link            at every frame boundary a waiting message goes
                                                 first, and a frame in progress finishes
Table frames and status frames                   whole frames alternate while both wait, so a
                                                 status frame can fall between two table frames
                                                 of one table. While 26 status frames are
                                                 unacknowledged, the next status frame waits in
                                                 the egress link's status queue and table frames
                                                 pass it.
Table and lines competing for replay buffer      lines stop at their share of 2,304 words, and
space                                            the table takes the rest, so it never waits
                                                 for the acknowledgement of a line
Table and status frames competing for the        status frames hold at most 78 words of the
reserve                                          reserve, so a table never waits for the
                                                 acknowledgement of a status frame unless more
                                                 than 90 status frames wait at once
Status frames and lines                          a status frame that the status rule holds back
                                                 does not hold the lines
Tables of two batches                            never interleaved. Tables are queued in the
                                                 order in which the batches' pass one ended,
                                                 which is their begin order.
A batch's table and its own lines                every table frame is queued before the batch's
                                                 pass two starts
Egress failure and the acknowledgement of one    taken in the order in which the events reach
batch                                            the core: acknowledged first completes the
                                                 batch, failure first fails it
Staging writes and pass-two reads on one SDRAM   cannot meet. Each slot has its own bank, and a
bank                                             slot is in pass one or in pass two, never both.
Staging writes and pass-two reads on one         groups of up to four BL8 bursts alternate while
channel                                          both wait. A refresh goes ahead of the next
                                                 group once the burst in progress ends.
Scan and pass-two offset requests on one         cannot meet. Pass two of a batch starts only
histogram bank                                   after its scan has finished, and each bank has
                                                 one user at a time. Should two users address
                                                 one bank, the counting pipeline wins, then the
                                                 offset pipeline, then the scan port.
Scan of one bank while pass two uses another     independent, each bank is its own RAM
Scan and clear sweep on the scan port            the scan takes the port on the next clock, and
                                                 the clear resumes after the scan's last read.
                                                 A clear does not start while a scan waits or a
                                                 pass one is ending.
Clear of a bank and counting into it             cannot meet. The slot stays busy until its bank
                                                 is clear, and no begin frame can take it before.
Both passes on one partition in one lane         independent, each pipeline has its own bank
Two updates to one bank and partition in flight  forwarded, neither stalls
Reset during a transfer                          the transfer is lost, both sides of the
                                                 crossing empty, and the batch fails
===============================================  =================================================
