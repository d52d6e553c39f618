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

==========  ========================================================
Transaction Bytes on MOSI
==========  ========================================================
write       0x02, register address, data bits 31:24, 23:16, 15:8, 7:0
read        0x03, register address, one dummy byte, then four bytes
            during which MISO shifts out data bits 31:24 to 7:0
==========  ========================================================

A write takes effect when its last data bit has been received. A
transaction that ends early, or has another command byte, changes nothing.
Bytes after the sixth of a write, or the seventh of a read, are ignored.
MISO is driven low outside the data bytes of a read. The register value of a
read is captured on the last bit of the dummy byte. The card changes MISO
within five core_clk cycles (56 ns) after a rising SCLK edge instead of on
the falling edge, because the synchronizers delay its view of SCLK, so a bit
is stable for about 40 ns before the rising edge that samples it.

Registers
---------

Registers are 32 bits. Bits not named read as zero and ignore writes. RO is
read-only, RW read-write, W1C write one to clear, and W1S write one to start
(reads as zero).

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
0x10+8s     SLOT_CONTROL (s)      RW      0 valid, 1 busy (RO), 2 refused (RO,
                                          last write to the slot refused),
                                          5-4 key columns minus 1
0x11+8s     SLOT_COLUMN0 (s)      RW      27-16 offset, 4-0 width
0x12+8s     SLOT_COLUMN1 (s)      RW      as column 0
0x13+8s     SLOT_COLUMN2 (s)      RW      as column 0
0x14+8s     SLOT_COLUMN3 (s)      RW      as column 0
0x15+8s     SLOT_PARTITIONS (s)   RW      9-0 P
0x16+8s     SLOT_BASE (s)         RW      region base in 64-byte lines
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
valid. If it fails, valid stays clear, refused is set and the write counts
in WRITE_REFUSED. Writing bit 0 clear makes the slot invalid, and so does a
write to any other register of the slot, until SLOT_CONTROL sets valid
again. An accepted write clears refused.

A slot is busy from the begin frame that names it until its batch completes
or fails and its histogram bank is clear. Every write to a busy slot's
registers is refused: it changes nothing, sets refused, and counts in
WRITE_REFUSED. A batch therefore always uses exactly the descriptor that was
valid when its begin frame reached the core, and never a half-written one.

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
unless 16 status frames are already waiting for the egress link.

Cause codes
~~~~~~~~~~~

=====  ======================  ===============================================
Code   Name                    Meaning
=====  ======================  ===============================================
0      none                    completed
1      LINK_ERROR              ingress framing or CRC error, lost clock or
                               alignment
2      ROW_LENGTH              row length out of range or last row truncated
3      KEY_BEYOND_ROW          a key column ends beyond its row
4      BATCH_SIZE              batch over 32 MiB
5      END_LENGTH              end frame length differs from the bytes received
6      SLOT                    begin frame names an invalid or busy slot, or a
                               batch number other than the next
7      STAGING                 staging CRC, row or byte count mismatch
8      REGION_BOUND            offset overflow or running offset not equal to
                               end offset after pass two
9      EGRESS_FAILURE          egress replay limit and failed retrain
10     DOMAIN_RESET            reset of the rx, tx or SDRAM domain
11     CORE_RESET              reset of the core domain
=====  ======================  ===============================================

Requests that meet
------------------

==============================================  ===============================================
Case                                            Outcome
==============================================  ===============================================
SPI write to a slot in use                      refused, see descriptor slots
Begin frame naming a busy slot                  the new batch fails with SLOT; the busy slot's
                                                batch goes on unchanged
SPI write to a slot on the clock that a begin   the begin frame takes the slot and the write
frame takes it                                  is refused
Begin frame with a batch number other than the  the batch fails with SLOT under its own
next                                            number, and no number is consumed
Two batches ending on one clock                 recorded in slot order, one interrupt
Table and lines competing for egress            the table goes first, at frame boundaries
Both passes on one partition in one lane        independent: each pipeline has its own bank
Reset during a transfer                         the transfer is lost, both sides of the
                                                crossing empty, and the batch fails
==============================================  ===============================================
