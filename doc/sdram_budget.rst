SDRAM interface budget
======================

Each of the four staging channels drives one 16M x 32 SDR SDRAM at 125 MHz
(T = 8.0 ns) through 3.3 V fabric I/O. The command, bank and address outputs
and the DQ inputs sit in I/O registers. The forwarded clock comes from an
ODDRX1F driven with 0 then 1, so the device clock is sdram_clk inverted and
the device samples every output half a cycle after the FPGA launched it. Read
data is captured in the DQ input registers on sdram_capture_clk, a
phase-shifted copy of sdram_clk from the same PLL, and passed to sdram_clk in
the next fabric register.

Every board and device figure below is assumed. The device figures are those of
a -6 speed grade class part and are the parameters of the testbench's SDRAM
model. The model moves data in the burst length, burst type and CAS latency of
the mode register value that it is given, and reports any value other than the
controller's (specification, SDRAM staging) as an error. No board has been
measured, and no vendor timing report was run for the I/O paths, because the
flow has no static timing of pads.

Assumed figures
---------------

=====================================================  ==========  =======
Figure                                                 Value       Source
=====================================================  ==========  =======
tAC, access time from clock at CL3 (max)               5.4 ns      assumed
tOH, output hold from clock (min)                      2.5 ns      assumed
tHZ, output to high impedance (max)                    5.4 ns      assumed
tIS, input setup (min)                                 1.5 ns      assumed
tIH, input hold (min)                                  0.8 ns      assumed
tRCD, ACTIVE to READ or WRITE (min)                    18 ns       assumed
tRP, PRECHARGE to ACTIVE (min)                         18 ns       assumed
tRAS, ACTIVE to PRECHARGE (min)                        42 ns       assumed
tRC, ACTIVE to ACTIVE in one bank (min)                60 ns       assumed
tRFC, REFRESH to the next command (min)                60 ns       assumed
tWR, last write data to PRECHARGE (min)                12 ns       assumed
tRRD, ACTIVE to ACTIVE in another bank (min)           12 ns       assumed
tMRD, mode register set to the next command (min)      2 clocks    assumed
FPGA clock-to-pad, I/O register or ODDRX1F, LVCMOS33   3.5-5.0 ns  assumed
Skew of those outputs within one bank                  0.5 ns      assumed
Extra delay of a fabric register driving a pad         0.5-1.5 ns  assumed
Pad to DQ input register                               0.9 ns      assumed
Spread of the pad to input register delay              0.5 ns      assumed
Input register setup plus hold window                  1.0 ns      assumed
Board trace, clock and each signal                     0.5 ns      assumed
Trace mismatch within a channel                        0.1 ns      assumed
PLL phase error and jitter of sdram_capture_clk        0.3 ns      assumed
Skew of sdram_capture_clk across the 32 DQ pads        0.3 ns      assumed
Reference jitter J added by general routing            118 ps p-p  assumed
=====================================================  ==========  =======

The SDRAM PLL takes ref_clk over 2.36 ns of general routing, and the clock and
reset plan (reference jitter from general routing) derives J from it. Its
charge on a path is 0.044 J for each ns between the launching and capturing
PLL edges, because the PLL passes only slow wander, which moves both edges
alike.

Outputs to the device
---------------------

An output launched on the sdram_clk edge at 0 is sampled by the device at
T/2 plus the clock path delay. Because the clock and the output leave through
the same kind of pad, only their skew and the trace mismatch are charged.

=========================  =====================================  ======  ===============
Path                       Margin                                 ns      With reference
                                                                          jitter, ns
=========================  =====================================  ======  ===============
Command, address: setup    T/2 - 0.5 - 0.1 - tIS                  1.9     1.88
Command, address: hold     T/2 - 0.5 - 0.1 - tIH                  2.6     2.58
Write DQ: setup            T/2 - (0.5 + 1.5) - 0.1 - tIS          0.4     0.38
Write DQ: hold             T/2 + 0.5 - 0.5 - 0.1 - tIH            3.1     3.08
=========================  =====================================  ======  ===============

The device samples each output on the edge that the falling sdram_clk edge
T/2 after the launch makes, so the reference jitter costs
0.044 x 4.0 x 118 ps = 21 ps on every output path, and all four still close.

Write DQ and its output enable come from fabric registers, because an ECP5 I/O
logic block takes a single clock and the DQ input register of the same pad
runs on sdram_capture_clk (nextpnr-ecp5 reports "IOLOGIC ... has conflicting
clocks" for the combination). The write setup margin of 0.4 ns is therefore
the weakest output figure (0.38 ns with the reference jitter), and it depends
on the placer keeping the 32 DQ and the output-enable registers next to their
pads. Yosys also merges identical flops, so each channel has a single
output-enable register that fans out to its 32 pads.

A write may follow a read only when the device has released the bus. The last
read word is driven until tHZ after the device edge of cycle CL + 7, and the
controller drives write data from the edge after it. A WRITE command is
therefore issued at least 12 cycles after a READ, which leaves more than
4 ns of bus turnaround.

Command timing
--------------

The controller keeps its command spacing with timers in whole sdram_clk
cycles (sdr_channel), each loaded with the spacing minus one. The table
gives the least spacing that the timers allow.

======  ==========  ===================  ======
Figure  Assumed     Controller           Margin
======  ==========  ===================  ======
tRCD    18 ns       3 cycles, 24 ns      6 ns
tRP     18 ns       3 cycles, 24 ns      6 ns
tRAS    42 ns       6 cycles, 48 ns      6 ns
tRC     60 ns       8 cycles, 64 ns      4 ns
tRFC    60 ns       8 cycles, 64 ns      4 ns
tWR     12 ns       2 cycles, 16 ns      4 ns
tRRD    12 ns       2 cycles, 16 ns      4 ns
tMRD    2 clocks    2 cycles             0
======  ==========  ===================  ======

A PRECHARGE follows a WRITE by at least 9 cycles, and the last of the eight
data words is on the pins in cycle 7 of the burst, which gives the 2 cycles
of tWR. The reference jitter takes at most 0.044 x 64 x 118 ps = 0.33 ns
from the longest spacing. The testbench's SDRAM model checks each of these
figures on every command that it applies to.

Resets
------

An SDRAM reset holds every channel's outputs at a deselect (CS_N, RAS_N,
CAS_N and WE_N high) with BA and A at zero, and the same values are the
registers' initial values at configuration. The sync reset uses the LSR input
of the I/O register, so the command, bank and address registers stay packed
in IOLOGIC. Every cycle without a command is a deselect rather than a NOP
with CS_N low, because a CS_N register with a constant input does not pack. A write burst on the pins at the reset runs to its end, and the
channel then initializes the device again without the 200 us wait.

A core reset reaches each channel through its own two-flop synchronizer.
The channel then drops its read command, the read data still in its
pipeline and any burst that has been picked but not issued, and takes no new
read command for 16 clocks after the synchronized reset falls. That covers
the clear of the staging and read FIFOs, which the same reset starts through
their handshakes, so no entry or command queued before the reset is used
after it. A write burst already on the pins stops popping and runs out into
the slot of the failed batch. Refresh, the bank timers and the open rows are
not touched, so the device sees legal timing throughout.

Read capture
------------

The device drives read word n between tAC after its clock edge of cycle
CL - 1 + n and tOH after the next edge, so the data is valid at the pin for

   T - tAC + tOH = 8.0 - 5.4 + 2.5 = 5.1 ns.

The uncertainties below are charged against that window.

==========================================================  ======
Item                                                        ns
==========================================================  ======
Window at the pin                                           5.1
Spread of the forwarded clock delay                         -1.5
Spread of the pad to input register delay                   -0.5
Trace mismatch, clock and DQ                                -0.2
Input register setup and hold                               -1.0
PLL phase error and jitter                                  -0.3
Capture clock skew across the pads                          -0.3
Reference jitter from general routing, D <= 16.5 ns         -0.09
Remaining capture margin                                    1.21
==========================================================  ======

The device edge that launches word 0 of a READ issued on edge k comes from the
falling sdram_clk edge at k + 2.5, and the word is captured at the capture
phase after edge k + 4. The two PLL edges are therefore D = 1.5 T plus the
phase apart, at most 16.5 ns for the phases that the latency below allows, and
the reference jitter costs 0.044 x 16.5 x 118 ps = 86 ps. The margin was 1.3
ns without it. The margin of 1.21 ns (plus or minus 0.6 ns around the tuned
phase) agrees with the window of about 1.6 ns that the architecture expected.
With the typical delays above, the centre of the window for a READ issued on
edge k lies 2.0 ns after sdram_clk edge k + 4, which sets the capture phase.
The captured word is taken into sdram_clk on edge k + 5, so READ_LATENCY is 5.
The transfer from the capture register to sdram_clk then has T - 2.0 = 6.0 ns
and needs less than 2 ns in the out-of-context run, and the reference jitter
takes at most 0.04 ns of it. The phase must lie between 0 and about 4.5 ns
after the sdram_clk edge for this latency. A board whose window centre falls
later needs a falling-edge transfer stage, which the RTL does not have.

The unit test reproduces the window with its own board delays (4.0 ns on the
clock path and 1.5 ns on the DQ return), for which the centre is 1.45 ns
after edge k + 4. Capture phases from 0 to 4.0 ns pass and phases from 4.5 ns
on fail, as the window predicts. The test runs at 1.45 ns and 3.5 ns.

Efficiency
----------

Each channel raw rate is 32 bits at 125 MHz, 4.0 Gb/s. The specification
asks for 4.6 Gb/s of writes and 4.6 Gb/s of reads at once, 1.15 + 1.15 Gb/s a
channel, which is 57.5% of the raw rate. The requirements budget 70%.

Writes and reads use different banks, each with its own open row. The
controller serves each stream in groups of up to four BL8 bursts.

===============================  ==========================================
Step                             Clocks
===============================  ==========================================
Four reads                       READ every 8 clocks
Read to write                    first WRITE 12 clocks after the last READ
Four writes                      WRITE every 10 clocks: 8 data clocks, then
                                 the check of the next burst's first FIFO
                                 entry and the decide-then-issue stage
Write to read                    first READ 8 clocks after the last WRITE
===============================  ==========================================

A group pair takes 24 + 12 + 30 + 8 = 74 clocks for 64 data clocks, 86.5%.
Refresh takes a precharge, tRP, the REFRESH and tRFC, about 20 clocks every
900 clocks (7.2 us, under the 7.8 us limit), which costs 2.2%. Each stream
opens a new row every 64 bursts. A precharge, tRP, an activate and tRCD cost
about 10 clocks each time, 1.7% for both streams. The derived efficiency is

   0.865 x (1 - 0.022 - 0.017) = 83%,

which gives 4 x 4.0 x 0.83 = 13.3 Gb/s against the 9.2 Gb/s load and the
11.2 Gb/s of the requirements.

Each channel's staging write FIFO holds 32 entries of 64 bits (eight bursts)
in distributed RAM, enough for what the core port delivers while the
controller writes nothing. The writer deals whole bursts round-robin, so a
channel receives at most one burst of four entries every 16 core clocks
(177.8 ns). The longest time without a write is a read group with its
turnarounds (8 + 24 + 12 = 44 clocks from WRITE to WRITE, 38 of them without
a pop) with a refresh and a row change of each stream in the same gap, so
38 + 20 + 10 + 10 = 78 clocks (624 ns), in which at most four bursts
(16 entries) arrive. A write group that stops early leaves at most three
entries, because it goes on while a whole burst waits. A full group of four
bursts pops 16 entries while at most 8 arrive, so the fill does not build up
from one group pair to the next. The core side still counts about two
entries whose pops are on their way to it. The fill thus stays below
3 + 16 + 2 = 21 entries. Distributed RAM comes in blocks of 16 words, so the
FIFO takes 32 entries, with 11 spare. At 16 entries the long gap could
refuse an entry and stop the core port, which feeds all four channels. The
read FIFOs stay in block RAM, because the two EBR that each write FIFO gave
up are enough for the egress replay buffer.

=============================================  ===========  ===========  ==========
Unit test run                                  Writes       Reads        Data on
                                                                         the pins
=============================================  ===========  ===========  ==========
Core at 90 MHz, both streams at the port rate  5.76 Gb/s    5.76 Gb/s    71.9%
Core at 200 MHz, both streams saturated        8.75 Gb/s    6.48 Gb/s    81.2%
=============================================  ===========  ===========  ==========

The figures come from ``make sdr-test`` on the RTL with the 32-entry staging
FIFOs (tree based on commit ccf21bd). At 90 MHz each stream is limited by
the 64-bit core port to 5.76 Gb/s, above the 4.6 Gb/s needed. The saturated
run raises the core clock only to find the channels' own limit, and its 81.2%
is counted over the clocks during which both streams ran. Writes get the
larger share because a write group is never cut short while the staging FIFO
holds data, whereas reads are paced by the room in the read FIFO.

A write is counted when the core port takes it. With the 512-entry staging
FIFOs of commit ccf21bd the same test gave 9.92 Gb/s of writes and 81.2% on
the pins in the saturated run, because those FIFOs still held 2,048 of the batch's
16,384 words when the port had taken the last one (8.75 / (1 - 0.125) =
10.0 Gb/s). The pins show the same use before and after. At 90 MHz a write
FIFO filled to 10 entries at most and never refused an entry, which the
test checks. A copy of the RTL with 8-entry write FIFOs fails that check
(an entry refused on 202 clocks).
