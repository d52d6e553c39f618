Interface timing budgets
========================

This manual derives the timing margin of every external interface except the
SDRAM channels, which have their own budget. The ingress link is an LVDS
source-synchronous input trained lane by lane, the egress link an
edge-aligned LVDS output that the host trains, the SPI port is sampled on
core_clk, the ingress status pair is sent on core_clk and the egress status
pair sampled on tx_clk, and rst_n and ref_clk are the board inputs.

Every figure carries its source.

==============  ==============================================================
Source          Meaning
==============  ==============================================================
design          fixed by the RTL, the constraint file or the link protocol
data sheet      a range of the ECP5 family data sheet for speed grade 8, as
                generally known, and not checked against its current revision
routed          taken from a routed run named in the text
assumed device  an FPGA figure that the data sheet does not give directly
assumed board   a board figure, since no board has been measured
assumed host    a figure of the host's end of a link or of the SPI master
==============  ==============================================================

No static timing of pads was run, because nextpnr has none for this device,
and no interface was measured on hardware. Every margin below is therefore
arithmetic on these figures.

Ingress LVDS inputs
-------------------

Each of the eight data pairs carries 600 Mb/s, a unit interval (UI) of
1,667 ps, on both edges of the host's 300 MHz forwarded clock. Each pair
passes a DELAYF and an IDDRX2F on rx_eclk. Training sets each lane's DELAYF
to the middle of the longest run of stable taps, then a bit slip and a word
offset in fabric, so the static phase of data against clock never enters the
budget. What remains is the part that training cannot see or that changes
after it.

=============================================  ======  ==============
Item                                           ps      Source
=============================================  ======  ==============
Unit interval                                  1,667   design
Short UI from the host clock's duty cycle      -167    assumed host
(45 to 55% of 3,333 ps)
Host data jitter against its forwarded clock   -150    assumed host
Board ISI, crosstalk and reflections           -150    assumed board
rx_eclk path jitter not shared with the data   -50     assumed device
IDDRX2F setup and hold aperture                -250    assumed device
Tap quantization of the centre (one tap of     -50     data sheet
25 ps on each side)
Drift of the data path against the clock       -200    assumed device
path after training (temperature, voltage)
Remaining eye                                  650
=============================================  ======  ==============

The trained sampling point thus has about 325 ps on each side. The card
retrains only after an error, so a drift of more than 325 ps since the last
training, or jitter beyond the figures above, shows first as CRC errors, each
of which fails its batch and retrains the link in about 270 us. Training
itself accepts an eye of 8 taps (200 ps at 25 ps a tap), so a link that
trains is not proof that it has the eye of this budget.

DELAYF range
~~~~~~~~~~~~

Training sweeps taps 0 to 127, 127 steps of 25 ps (data sheet, typical), or
3,175 ps, which is 1.9 UI. The sweep holds a whole eye only if it spans one
UI plus the eye that the dwell observes. With the observed eye taken as the
unit interval less the host and board items above (1,667 - 467 = 1,200 ps),
that needs 2,867 ps, a tap of at least 22.6 ps. A shorter tap, as at a fast
process corner, can cut the eye at both ends of the sweep, and training then
centres on the longer part. At 20 ps a tap the sweep spans 2,540 ps, the
worst case leaves two partial eyes of (2,540 - 467) / 2 = 1,036 ps, and the
centre is off by up to (1,200 - 1,036) / 2 = 82 ps. The error would use up
the whole 325 ps below a tap of about 12 ps.

Lane skew
~~~~~~~~~

Skew below one UI is removed by each lane's own DELAYF. Whole bits are
removed by the bit slip (0 to 3) and the word offset, which together shift a
lane by 0 to 15 bits. Training measures each lane's arrival against lane 0
modulo the 16-bit training sequence, read as -8 to +7 bits, and accepts the
lanes only if the latest arrives at most 7 bits after the earliest.

==================================================  ==========  ==============
Item                                                Value       Source
==================================================  ==========  ==============
Spread of arrival that training removes             7 UI,       design
                                                    11,667 ps
Host lane-to-lane output skew                       300 ps      assumed host
Board pair length mismatch (about 8 mm)             50 ps       assumed board
Margin                                              11,317 ps
==================================================  ==========  ==============

A spread of 8 bits is refused and training starts again. A lane that
arrives 9 or more bits away from lane 0 is read as a different lane offset
one period of the training sequence away, which the 64-period check cannot
see because the sequence repeats every 16 bits. Such a link would train and
then fail the CRC of every frame. The top-level testbench skews each lane by
up to four whole bits plus 100 to 1,500 ps, and the ingress unit test by up
to 7,877 ps (4.7 UI).

Forwarded clock path
~~~~~~~~~~~~~~~~~~~~

The forwarded clock enters on N6, the true pin of primary clock pair PCLKT7_1,
with the 100 ohm input termination, and drives the ECLKSYNCB of bank 7
directly. Its output rx_eclk (300 MHz) clocks the eight IDDRX2F, and CLKDIVF
divides it to rx_clk (150 MHz), which reaches the IDDRX2F and the ingress
logic on a global network. The edge clock runs at 300 MHz against a ceiling
of about 400 MHz for DDRX2 gearing at this speed grade (data sheet). The
insertion delay of this path is absorbed by training, and only its jitter
(in the eye budget) and its drift (in the drift item) count.

The core declares the clock lost when a counter bit that changes every eight
rx_clk cycles has not changed for 64 core_clk cycles (711 ns). A stopped
clock is therefore detected within 711 to 782 ns, and a forwarded clock
below 22.5 MHz counts as lost.

Egress LVDS outputs
-------------------

The ten data pairs and the forwarded clock pair leave from ODDRX2F in bank 2,
all on the one edge clock tx_eclk (300 MHz, from the tx PLL through the
ECLKSYNCB of bank 2) and on tx_clk. The clock's ODDRX2F is driven 0, 1, 0, 1,
so the clock is low during every even bit and high during every odd bit, and
its edges coincide with the data transitions at the pins. The host's
receiver must place its sampling point half a UI (833 ps, 90 degrees of the
300 MHz clock) from the clock edges, which its own training does
(specification, egress link).

=============================================  ======  ==============
Item                                           ps      Source
=============================================  ======  ==============
Unit interval                                  1,667   design
Short UI from the tx_eclk duty cycle           -167    data sheet
(45 to 55% of 3,333 ps)
Data to clock skew at the pins within bank 2   -400    data sheet
(plus or minus 200 ps)
tx_eclk jitter not common to clock and data    -50     assumed device
at the receiver
Reference jitter from general routing, not     -62     assumed device
common to clock and data (D <= 2 UI)
Board ISI, crosstalk and drift of the pair     -150    assumed board
mismatch after the receiver's training
Host receiver aperture and delay step          -300    assumed host
Host receiver drift after its training         -200    assumed host
Remaining eye                                  338
=============================================  ======  ==============

About 170 ps remains on each side of the receiver's sampling point. The clock
and the data come from the same edge clock through identical gearboxes, so PLL
jitter moves both alike, and only the part that the receiver's clock path does
not follow is charged. The tx PLL takes ref_clk over 8.44 ns of general
routing, which adds J = 422 ps p-p at its reference (clock and reset plan,
reference jitter from general routing). The receiver compares each bit with a
clock edge that left the card D earlier or later, within the delay that its
training can set between clock and lane, taken as at most two UI (3.33 ns,
assumed host). The charge is 0.044 x 3.33 x 422 ps = 62 ps, and the eye was
400 ps without it. A board whose pairs differ by more than the receiver can
delay, or a receiver whose aperture and drift together exceed 838 ps, breaks
this budget. An error shows as a NAK and a replay, and a persistent one as
eight replays without an advance and a retrain (specification, egress link).

SPI port
--------

SCLK, CS_N and MOSI each pass two flops on core_clk (T = 11.11 ns). A rising
SCLK edge is acted on two core_clk edges after the first edge that samples it
high, and MOSI is taken from the same sampling edge as SCLK. MISO is a
core_clk register that moves after the rising edge has been seen, not on the
falling edge.

==================================================  ========  ==============
Figure                                              Value     Source
==================================================  ========  ==============
core_clk period T                                   11.11 ns  design
Extra core_clk when a synchronizer's first flop     11.11 ns  assumed device
resolves late
Routed delay of the SPI and reset pins to their     2.98 ns   routed
first flops, taken as the skew between them
Sampling aperture of a flop                         1 ns      assumed device
MISO register to pin, LVCMOS33, DRIVE 8, slow       2 to      assumed device
slew, 15 pF                                         10 ns
Board trace, each way                               1 ns      assumed board
Host MISO setup, hold                               5, 2 ns   assumed host
==================================================  ========  ==============

The routed delay is the largest over the four seeds of commit 67d024a in the
run record of the routed delays of the clock crossings.

The first data bit of a read is loaded one clock after the last bit of the
dummy byte has been acted on, so it reaches the pin at most 5T + 2.98 + 10 =
68.5 ns after the SCLK edge reaches the card, and 70.5 ns after the host's
edge. Every later bit comes one core_clk earlier. The host samples it one
SCLK period later and needs it 5 ns before that.

==============================  ===============================  ==========  =============
Path                            Arithmetic                       At 10 MHz   Ceiling
==============================  ===============================  ==========  =============
MISO setup, first data bit      100 - 70.5 - 5                   24.5 ns     13.2 MHz
MISO setup, later bits          100 - 59.4 - 5                   35.6 ns     15.5 MHz
MISO hold                       2T + 2 (earliest change) - 2     22.2 ns     none
MOSI hold after the rising      40 (40% high time) - (2T +       14.8 ns     19.8 MHz at
edge                            2.98)                                        50% duty
SCLK high and low time          40 - (T + 1)                     27.9 ns     41 MHz at
                                                                             50% duty
==============================  ===============================  ==========  =============

The first data bit of a read therefore sets the ceiling, 13.2 MHz with these
figures, and the 10 MHz of the interface manual leaves 24.5 ns. A MISO pad
slower than about 34 ns, or a host that samples MISO on the falling edge,
breaks the port. The requirements on the host's CS_N timing, and on the first
access after a reset, follow from the same two-flop delay and are listed in
the interface manual (SPI port). No run checks the SPI timing with real
delays, because the top-level testbench and the netlist smoke test are zero
delay.

Status pairs
------------

Both status pairs run at 15 Mb/s, a bit time of 66.67 ns, and are
resynchronized on every start bit. The ingress status transmitter sends one
bit every six core_clk cycles, so its rate is exactly 15 Mb/s within the
ref_clk tolerance, and its edges move by no more than the clock-to-out
spread of one pin register, a few ns against the 66.67 ns bit.

The egress status receiver takes the pin through two flops on tx_clk
(6.67 ns, ten samples a bit). Bit k of a byte (0 for the start bit to 9 for
the stop bit) is sampled 4 + d + 10k samples after the falling edge of the
start bit at the pin, where d is 0 to 1 sample for the synchronizer's phase
and up to 2 when its first flop resolves late. The stop bit is the last and
tightest. With a guard of one sample for the edge's rise time and jitter
(assumed board), and r the sender's bit time over ten samples:

=========================  ================================  ==========================
Limit                      Arithmetic                        Rate error
=========================  ================================  ==========================
Sender slow (d = 0)        4 + 90 >= 90 r + 1                r <= 1.033, 3.3% slow
Sender fast (d = 2)        6 + 90 <= 100 r - 1               r >= 0.970, 3.0% fast
=========================  ================================  ==========================

The receiver therefore tolerates 3.0% between the host's status clock and
tx_clk, and the 2% of the specification (status pairs) holds with 1% to spare.
Two oscillators of 50 ppm each (assumed board) use 0.01%. The top-level
testbench runs the egress status transmitter 0.3% slow. The reference jitter
of the tx PLL moves tx_clk by at most 2.8 J = 1.18 ns over a byte (clock and
reset plan, reference jitter from general routing), which leaves 5.49 ns of
the guard sample. An edge that takes longer than one sample (6.67 ns) to cross
the receiver's threshold, or a sender more than 3% off, breaks the budget, and
a corrupted message is discarded by its CRC, which only delays credit or
acknowledgement.

Board inputs
------------

Reset pin
~~~~~~~~~

rst_n (AM28, LVCMOS33 with pull-up) is sampled by two flops on core_clk,
and the card resets when eight samples in a row read low.

* A low pulse shorter than seven core_clk periods (77.8 ns) can't give eight
  low samples and is ignored. A pulse of nine periods (100 ns) or more
  always resets the card, since even with both of its edge samples
  resolving high it leaves eight low samples. The board reset starts ten to
  eleven core_clk edges after rst_n falls, at most 122 ns.
* A low pulse between the two limits may or may not reset the card. A
  reset that does start always runs its whole sequence, so the board must
  still drive rst_n with monotonic edges. The pull-up alone (weak, assumed
  board) keeps an undriven pin high but gives no noise margin on a long
  trace.
* After rst_n rises, board_rst falls within three core_clk edges (four if
  the first flop resolves late) and core_rst three edges after that, at
  most 7T = 78 ns. The SPI port acts on its first SCLK edge two edges after
  sampling it, so that edge may reach the pin 5T = 56 ns after rst_n rises
  (interface manual, SPI port).

Reference clock
~~~~~~~~~~~~~~~

ref_clk (P5, PCLKT6_1, LVCMOS33) feeds the three PLLs, the core PLL on its
dedicated input and the SDRAM and tx PLLs over general routing (clock and
reset plan, reference jitter from general routing). The PLLs accept inputs
from 8 to 400 MHz (data sheet), and 100 MHz is well inside.

The oscillator is assumed to have at most 50 ps p-p period jitter and plus or
minus 50 ppm of frequency error (assumed board). The frequency error scales
every card clock alike and uses 0.01% of the 3% status pair tolerance and of
the 8% between the 7.2 us refresh interval and the device's 7.8 us. The
ingress clock is the host's own, and the frame buffer and credits absorb any
rate difference between the links.

A routed delay that varies by J p-p can lengthen or shorten one period by up
to 2 J, so twice the added jitter of the clock and reset plan is counted at
the SDRAM and tx PLLs.

=====  =====  ===================  =================  ==================================  ==========
PLL    PFD    Period jitter at     Input jitter       Source of the tolerance             Margin
              CLKI                 tolerated
=====  =====  ===================  =================  ==================================  ==========
core   10     50 ps p-p            2,000 ps p-p       data sheet (0.02 UI of the PFD      40 times
       MHz                                            period below a 20 MHz PFD)
SDRAM  25     50 + 2 x 118 =       1,000 ps p-p       data sheet                          3.5 times
       MHz    286 ps p-p
tx     100    50 + 2 x 422 =       1,000 ps p-p       data sheet                          1.1 times
       MHz    894 ps p-p
=====  =====  ===================  =================  ==================================  ==========

Without the routing term the SDRAM and tx PLLs had 20 times their input jitter
in hand. The tx PLL now keeps 106 ps, and a route about 1.1 ns longer than
that of seed 1 would use it up. A PLL that loses lock holds its domains in
reset, and the batch manager fails the batches concerned (clock and reset
plan, release order).

The PLL output jitter is charged where it matters: 0.3 ns for
sdram_capture_clk in the SDRAM budget, the part not common to clock and data
on the egress link above, and about 0.3 ns p-p on core_clk (assumed device),
2.7% of its period, which the routed timing figures of nextpnr do not include.
The jitter that general routing adds at the SDRAM and tx PLLs is charged in
each budget above and against the sdram_clk and tx_clk logic in the clock and
reset plan. A PLL takes up to several milliseconds to lock (data sheet), and
the card answers on SPI only after the core PLL has locked and the core reset
has ended. Until then MISO is low, so a host reads the ID register until it
returns 0x49524250. A reference clock that stops unlocks all three PLLs, which
holds every card domain in reset until the clock returns, with the register
file kept.
