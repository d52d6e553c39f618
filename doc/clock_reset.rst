Clock and reset plan
====================

The card has four clock domains that carry logic (core_clk, sdram_clk, tx_clk
and rx_clk) and two edge clocks that drive only the link gearboxes. Three of
the four PLLs take the 100 MHz board oscillator. The ingress clock is the
host's forwarded clock and passes no PLL. Clocks of different rows of the
table below are asynchronous to each other, whatever their common source, and
every path between them is one of the crossings of the specification (clocks,
resets and crossings).

Clocks
------

======================  =========  ===================================================  ==========================================
Clock                   Frequency  Source and settings                                  Phase
======================  =========  ===================================================  ==========================================
ref_clk                 100 MHz    board oscillator on P5 (PCLKT6_1, bank 6),           reference of the three PLLs
                                   LVCMOS33
core_clk                90 MHz     core PLL CLKOP: CLKI_DIV 10 (PFD 10 MHz),            locked to ref_clk through CLKOP feedback,
                                   CLKFB_DIV 9, CLKOP_DIV 7 (VCO 630 MHz)               not used by any path
sdram_clk               125 MHz    SDRAM PLL CLKOP: CLKI_DIV 4 (PFD 25 MHz),            locked to ref_clk through CLKOP feedback
                                   CLKFB_DIV 5, CLKOP_DIV 5 (VCO 625 MHz)
sdram_capture_clk       125 MHz    SDRAM PLL CLKOS: CLKOS_DIV 5, CPHASE 3, FPHASE 2     lags sdram_clk by 1.25 VCO periods
                                                                                        (2.0 ns, 90 degrees)
SDRAM device clocks     125 MHz    ODDRX1F on each sdramk_clk pin, driven 0 then 1      sdram_clk inverted (180 degrees)
tx_eclk                 300 MHz    tx PLL CLKOP: CLKI_DIV 1 (PFD 100 MHz),              edge clock of bank 2, through ECLKSYNCB
                                   CLKFB_DIV 3, CLKOP_DIV 2 (VCO 600 MHz)
tx_clk                  150 MHz    CLKDIVF of bank 2, DIV 2.0, from tx_eclk             started with tx_eclk stopped, so every
                                                                                        ODDRX2F and the divider share one phase
egress forwarded clock  300 MHz    ODDRX2F on tx_clk (K31) driven 0, 1, 0, 1            edge-aligned with the data at the pins
rx_eclk                 300 MHz    host's forwarded clock on N6 (PCLKT7_1, bank 7),     set by the host, each data lane is
                                   ECLKSYNCB of bank 7                                  delayed to it by its own DELAYF
rx_clk                  150 MHz    CLKDIVF of bank 7, DIV 2.0, from rx_eclk             follows the host's clock
======================  =========  ===================================================  ==========================================

The PLL settings are those of the clock and reset module. The VCO lies between
400 and 800 MHz in each PLL, and no VCO in that range divides to both 90 and
125 MHz (their least common multiple is 2,250 MHz), so the card needs the
three PLLs. flow/clocks.py constrains every PLL output, edge clock and divider
output by its driving cell at the frequency above, and the constraint file
constrains the two clock pins (ref_clk at 100 MHz, rx_clk at 300 MHz).
sdram_capture_clk drives only the DQ input registers, and the capture phase is
derived in the SDRAM interface budget. The SPI clock and the two status pairs
are sampled as data on core_clk and tx_clk and are not clocks of the card.

The jitter of every clock and its effect on the interfaces are derived in the
interface timing budgets (board inputs).

Clock sites
~~~~~~~~~~~

Every PLL, edge clock synchronizer and divider has a fixed site, given by a
BEL attribute on its instance. The sites follow the dedicated clock wiring of
the LFE5U-85F as the device database gives it (Trellis tile data, read through
nextpnr's routing graph): which pins reach the reference input of each PLL,
and which PLL outputs and pins reach the edge clocks of each bank.

=========  =================  ========================  ==============================================
Primitive  Instance           Site                      Reason
=========  =================  ========================  ==============================================
EHXPLLL    clocks.core_pll    EHXPLL_LL (X2/Y94)        the only PLL with a dedicated input from P5
                                                        (PCLKT6_1), given to core_clk, whose period
                                                        jitter counts directly against the logic
                                                        timing margin of the core and enters no
                                                        routed timing figure
EHXPLLL    clocks.sdram_pll   EHXPLL_UL (X1/Y4)         the free site nearest P5, reached over general
                                                        routing, and both outputs leave on the global
                                                        network like those of any PLL
EHXPLLL    clocks.tx_pll      EHXPLL_UR (X125/Y4)       CLKOP reaches the edge clocks of banks 2 and 3
                                                        on a dedicated wire, which only EHXPLL_UR and
                                                        EHXPLL_LR have, and UR is the corner of bank 2
                                                        and of the egress logic
ECLKSYNCB  ingress.eclk_sync  ECLKSYNC0_BK7 (X0/Y46)    first edge clock of bank 7, which holds the
                                                        IDDRX2F, with N6 (PCLKT7_1) on a dedicated
                                                        input
CLKDIVF    ingress.divider    CLKDIV0 (X0/Y46)          the left divider, which takes the first edge
                                                        clock of bank 6 or 7
ECLKSYNCB  egress.eclk_sync   ECLKSYNC0_BK2 (X126/Y46)  first edge clock of bank 2, which holds the
                                                        ODDRX2F, with the tx PLL's CLKOP on a
                                                        dedicated input
CLKDIVF    egress.divider     CLKDIV0 (X126/Y46)        the right divider, which takes the first edge
                                                        clock of bank 2 or 3
=========  =================  ========================  ==============================================

nextpnr-ecp5 reads a LOCATE of the constraint file on any of these cells and
then ignores it without a warning, so the constraint file cannot hold the
sites. It honours the attribute of a PLL. It places each synchronizer and
divider itself, on the first edge clock of the bank that holds the link's
gearboxes, and overrides their attributes, so on these four the attribute is
the expected site rather than a constraint. The pin check (`make pins-check`)
reads the attributes from the RTL and rejects a primitive without a site, a
site other than the one above and a site that breaks the wiring rule behind
it. Given a placed or routed netlist (`--netlist`), it also rejects any site
that differs from the attribute.

These are the sites that nextpnr chose by itself for release 1.1, and with
them bound the placement of seeds 1 and 2 is that of release 1.1 (95,018
cells, none moved). Every clock met its constraint on both seeds, core_clk at
93.82 and 104.11 MHz, sdram_clk at 149.84 and 160.18 MHz, rx_clk at 171.23
and 168.44 MHz and tx_clk at 158.98 and 161.84 MHz (`make pnr` with the sites
above on the RTL of ccf21bd). With the core and SDRAM PLLs exchanged, so that
the SDRAM PLL took the dedicated input, the placement changed and tx_clk
reached 137.46 MHz against 150 MHz on seed 1, on a path of seven LUT levels in
the egress sender, while seed 2 met every clock (the same runs with the two
PLL sites exchanged).

ref_clk arrives on one pin, and P5 is a dedicated reference input of
EHXPLL_LL alone, so the SDRAM and tx PLLs take ref_clk from the fabric.
nextpnr routes it over general routing, through 17 pips (2.1 ns) up the left
edge to EHXPLL_UL and 41 pips (7.4 ns) across the die to EHXPLL_UR, against
5 pips (0.25 ns) of dedicated wiring from P5 to EHXPLL_LL (`make pnr
FLOW_SEED=1` with the sites above on the RTL of ccf21bd, delays from
nextpnr's model). The primary clock network is the other way. ref_clk reaches
the clock multiplexers in the middle of the left edge on its PCLK wiring
(Project Trellis documentation, global routing, mid muxes), and a global
reaches the reference input of every PLL. nextpnr promotes a net to a global
only for five or more clock loads and does not count PLL inputs, so this needs
a DCCA instance on ref_clk in the RTL, and it takes one of the 16 primary
clocks, of which five are in use. The insertion delay of either path costs
nothing, because no timed path runs from ref_clk to a PLL output. The general
routing passes the reference through many switches beside switching nets
and adds jitter at the reference input, which nothing in the flow models. It
is derived below and charged in every budget that it enters.

Reference jitter from general routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed net ref_clk$TRELLIS_IO_IN drives the three CLKI inputs and nothing
else, and passes no LUT. The delays below are nextpnr's maximum pip delays at
speed 8, summed from the pad to each CLKI along the routing of the release run
of 2267c7f (`make release`, routed netlists of seeds 1 to 4). On five timed
nets of seed 1 the same sum lies within 0.02 ns of the routing delay that
nextpnr reports for them. The script that sums them is not in the tree.

==========  ================  ================  ================  ================  ==============
PLL         Seed 1            Seed 2            Seed 3            Seed 4            Added jitter J
==========  ================  ================  ================  ================  ==============
core        0.25 ns, 5 pips   0.25 ns, 5 pips   0.25 ns, 5 pips   0.25 ns, 5 pips   not charged
SDRAM       2.36 ns, 18 pips  1.94 ns, 16 pips  2.30 ns, 18 pips  2.31 ns, 18 pips  118 ps p-p
tx          8.44 ns, 45 pips  6.92 ns, 39 pips  7.81 ns, 44 pips  8.12 ns, 45 pips  422 ps p-p
==========  ================  ================  ================  ================  ==============

The route is a chain of buffered routing multiplexers, whose delay moves with
the core supply. The budgets assume a sensitivity of 0.1% of delay per mV
near 1.1 V and 50 mV p-p of noise on VCC from the card's own switching, so
the delay of the route varies by 5% p-p. Coupling from nets beside the route
is taken to lie within the same figure. The reference thus gains 50 ps p-p
for every ns of routed delay (assumed device), which on seed 1, the worst, is
J = 118 ps at the SDRAM PLL and 422 ps at the tx PLL. The vendor
does not characterize clocks on general routing (Lattice knowledge base, "Why
must I use a Primary Clock Input for a clock instead of a general purpose
pin?"), so the figure can only be confirmed on a board. The 0.25 ns of
dedicated wiring to the core PLL is covered by that PLL's own jitter, as
before.

A PLL passes phase modulation of its reference below its loop bandwidth to
every output, unchanged in time units, and attenuates it above. The budgets
take a loop bandwidth of at most 5 MHz with 3 dB of peaking (assumed device,
since no figure for it was checked), a transfer of at most
1.4 x min(1, 5 MHz / f).
Every synchronous path that the added jitter enters is launched and captured
by edges of one PLL, so only the movement of those two edges against each
other counts. For edges a time D apart it is at most

   1.4 x 2 pi x 5 MHz x D x J = 0.044 J for each ns of D,

and never more than 2.8 J. Wander within the bandwidth moves both edges
alike and faster jitter is filtered, which is why the charge grows with D.
Charged in full as a phase error (1.4 J, 590 ps at the tx PLL) the jitter
would exceed the egress eye, but no interface compares a PLL edge with an
ideal clock. The status receiver, which samples a signal of another clock
over a whole byte, takes the largest charge (2.8 J).

The interface charges are in the SDRAM interface budget (outputs and read
capture) and in the interface timing budgets (egress outputs, status pairs
and reference clock). A register-to-register path within sdram_clk or tx_clk
has D = T, and the routed figures of nextpnr include no clock jitter, so the
charge, with J of seed 1 on every seed, comes off the slack of release 2.0
(place and route record, section "String keys with registered egress control
(d3be9fb)").

=========  ====  ====================  =======  ========  =========
Clock      Seed  Routed figure, slack  D        Charge    Remaining
=========  ====  ====================  =======  ========  =========
sdram_clk  3     149.30 MHz, 1.302 ns  8.0 ns   0.041 ns  1.261 ns
tx_clk     1     164.64 MHz, 0.593 ns  6.67 ns  0.124 ns  0.469 ns
tx_clk     2     158.73 MHz, 0.367 ns  6.67 ns  0.124 ns  0.243 ns
tx_clk     3     151.49 MHz, 0.066 ns  6.67 ns  0.124 ns  -0.058 ns
tx_clk     4     164.85 MHz, 0.601 ns  6.67 ns  0.124 ns  0.477 ns
=========  ====  ====================  =======  ========  =========

sdram_clk keeps more than 1.2 ns on every seed. tx_clk does not close on seed
3 with the added jitter and would need 152.84 MHz in nextpnr's figure to
cover it. The PLL's own period jitter is charged against no sdram_clk or
tx_clk path either, and at the 0.3 ns p-p that the budgets assume for
core_clk it would alone exceed the slack of tx_clk on seed 3. A DCCA on
ref_clk, as described above, would bring the reference to both PLLs on the
primary clock network and remove the routing term.

The crossings are bounded against whole periods of their clocks. Their least
margin in the release run of 2267c7f is 1.847 ns (domain reset requests on
seed 3, `make cdc-delays`), far more than the 0.124 ns that the jitter can
take from a tx_clk period.

Resets
------

Every domain reset is asserted asynchronously and released on the clock of
its own domain. A reset request from the CONTROL register is a pulse of one
core_clk cycle, which each domain stretches to its own reset sequence.

===================  =================================  ==================================  =========================================
Reset                Sources                            Synchronizer                        Clears
===================  =================================  ==================================  =========================================
power_on_rst         core PLL not yet locked once       three flops on core_clk, set at     register file (descriptor slots, refused
                     since configuration                configuration, released 3 edges     bits, RESET_CAUSE to bit 8, IRQ
                                                        after the first lock                registers, counters), status history,
                                                                                            batch numbers and in-flight marks of the
                                                                                            slots, and it holds core_rst and
                                                                                            sdram_rst
board_rst            rst_n low for eight core_clk       two flops on core_clk and a count   nothing itself, it requests the core,
                     samples in a row                   of eight low samples, released on   SDRAM, rx and tx resets and sets
                                                        the third edge after rst_n rises    RESET_CAUSE bit 4
core_rst             core PLL unlocked, board_rst,      three flops on core_clk, set        every core_clk register except those of
                     CONTROL bit 7, power_on_rst        asynchronously                      power_on_rst and the link counters, the
                                                                                            core side of every crossing, and it
                                                                                            starts the rx and tx reset sequences
sdram_rst            SDRAM PLL unlocked, board_rst,     three flops on sdram_clk, set       the four SDRAM controllers and the
                     CONTROL bit 6, power_on_rst        asynchronously, with a copy of the  SDRAM side of the staging FIFOs, and the
                                                        last stage at each channel, and     device is initialized again
                                                        from it one for the controller and
                                                        one for the FIFO sides
tx_rst               core_rst, board_rst, CONTROL bit   core_clk sequence of 16 clocks,     every tx_clk register (framer, sender,
                     5, tx PLL unlocked (through two    then two flops on tx_clk, with      replay buffer, status receiver) and the
                     flops on core_clk)                 copies for the sender and framer    tx side of the egress FIFOs, but
                                                                                            not the replay and retrain counters
rx_rst               core_rst, board_rst, CONTROL bit   core_clk sequence of about 18       every rx_clk register (training, framer,
                     4                                  clocks, then two flops on rx_clk    write side of the frame buffer)
===================  =================================  ==================================  =========================================

The copies of a last synchronizer stage are set by the same source and loaded
from the stage before, so each changes on the same edge as the original. They
exist because the domain resets reach across the die, and synthesis would
merge them if they did not sit in their own module.

Copies that share their set and load nets are placed together beside their
synchronizer, because a copy that moved towards its own loads would stretch
two shared nets to shorten one. The four channel copies of sdram_rst
therefore sit in the middle of the die, far from the controllers at its
edges (run record "Whole-card place and route"). Each channel's controller
and FIFO sides take a second copy, set and loaded by the channel's copy
alone, which the placer puts at the edge of its loads. These are released
one sdram_clk cycle after sdram_rst.

Each crossing FIFO resets both sides through its request and acknowledge
handshake when either side is reset, and the two-flop synchronizers of levels
and pulses carry no reset of their own (the toggle of a pulse crossing is
never reset, so a reset of one side cannot make a false pulse). What a reset
of one domain alone does to the batches is given in the specification
(resets).

Gearbox sequences
~~~~~~~~~~~~~~~~~

The edge clocks are stopped while the dividers and gearboxes leave reset, so
that the divider and every IDDRX2F or ODDRX2F of a link start on the same
edge. Both sequences run on core_clk, from the first clock after their reset
source ends.

=========  ==========================================  ==========================================
Clocks     Egress (tx)                                 Ingress (rx)
=========  ==========================================  ==========================================
0-3        divider and ODDRX2F reset, tx_eclk runs     ECLKSYNCB stopped
4-7        reset, tx_eclk stopped                      stopped, divider and IDDRX2F reset
8-11       reset released, tx_eclk still stopped       reset released, rx_eclk still stopped
12-15      tx_eclk restarted                           rx_eclk restarted
16-17      tx hold released, tx_rst falls two tx_clk   rx hold kept until the core has seen
           edges later                                 rx_rst (one clock, because it was set at
                                                       clock 0), then released
18 on                                                  rx_rst falls two rx_clk edges after the
                                                       hold, and the frame buffer's read side is
                                                       released about three core_clk cycles
                                                       later
=========  ==========================================  ==========================================

Both sequences release the divider and gearbox resets four core_clk cycles
before the edge clock runs again. The two nets come from core_clk flops and
their routed delays are bounded below one core_clk period (specification,
crossings), so no routing order can let a gearbox see an edge clock edge in
reset or leave reset on a running clock. The ingress unit test checks this at
the primitive models on every restart (power-on, rx reset, core reset). It
requires that no edge clock edge arrives while the divider is in reset and
that the first edge comes at least two core_clk cycles after the reset is
released.

The rx side leaves reset only while the host's clock runs. Without it the
frame buffer's read side stays blocked, the ingress link reads as down and
the status transmitter sends train requests.

Reset timing
~~~~~~~~~~~~

A register whose asynchronous reset is released by a register of its own
clock must meet recovery and removal at its LSR input. The release must
arrive a recovery time before the next edge and a removal time after the
edge that launched it, both with the clock skew between the two registers.
Every other register with an asynchronous reset must be a stage of one of
the synchronizers in the table above. A first stage has a constant data
input and drives only later stages. A later stage takes its data input
straight from the stage before it, is set by the same sources, and must not
be released later than that stage by more than the period less the
recovery, the removal and the skew, so that it still sees the set value at
the first edge after its own release.

The transfers from the ingress IDDRX2F outputs into rx_clk registers must
meet hold with the skew between rx_clk at the IOLOGIC and at the capture
register.

================================================  ========  ===============
Figure                                            Value     Source
================================================  ========  ===============
Recovery time at the slice register LSR           0.287 ns  assumed device
Removal time at the slice register LSR            0         assumed device
IDDRX2F clock to output                           0.353 ns  timing database
Clock skew between two fabric registers           0.300 ns  assumed device
Clock skew from an IOLOGIC to a fabric register   0.500 ns  assumed device
================================================  ========  ===============

The recovery and removal times are the LSR setup and hold of the Trellis
timing database, which gives no figure for the asynchronous mode. The
skews are assumed because neither nextpnr nor the database models delay on
the global clock network. nextpnr times LSR as a synchronous input, so its
own analysis covers recovery and removal only as setup and hold with these
figures and no skew, and never checks an asynchronous release.

`make reset-timing` checks all of this on a routed seed. On the four routed
seeds of release 1.1 (commit 273d456) recovery, removal and the gearbox
hold are met after the assumed skew, with worst slacks of 3.365 ns
(recovery, sdram_clk), 0.255 ns (removal, core_clk) and 0.038 ns (IDDRX2F
hold), and the 16 asynchronously released registers are the stages of the
four synchronizers (run record "Reset and gearbox transfer timing"). The
gearbox transfers therefore allow at most 0.538 ns of skew. The divider and
gearbox resets are released while their edge clock is stopped (Gearbox
sequences) and are not part of this check.

Release order
~~~~~~~~~~~~~

At power-on the domains leave reset in this order.

1. Configuration ends with every synchronizer set.
2. The core PLL locks, and power_on_rst falls three core_clk edges later.
   board_rst has already fallen if rst_n is high.
3. core_rst falls three core_clk edges after power_on_rst.
4. sdram_rst falls three sdram_clk edges after power_on_rst, once the SDRAM
   PLL has locked. Each controller leaves reset one sdram_clk edge later,
   waits 25,100 sdram_clk cycles (200.8 us) and initializes its device. The
   staging FIFOs stay blocked on the core side until the SDRAM side has left
   reset.
5. The tx sequence starts once core_rst has fallen and the tx PLL has locked,
   and tx_rst falls about 18 core_clk cycles and two tx_clk edges later. The
   egress link then trains with the host.
6. The rx sequence starts once core_rst has fallen, and rx_rst falls once the
   host's clock runs. The ingress link then trains.
7. The batch manager clears the four histogram banks of every lane (512
   entries each, at least 2,048 core_clk cycles or 23 us) and accepts no
   begin frame until they are clear.

A board reset follows steps 3 to 7 with the PLLs locked, and a CONTROL reset
of one domain repeats that domain's own step. A reset of the core domain
restarts both gearbox sequences and both link trainings. A PLL that loses
lock holds its own domains in reset until it locks again. The batch manager
sees the loss of the tx PLL as a tx reset and the loss of the SDRAM PLL as an
SDRAM reset, and fails the batches concerned.

The top-level testbench checks each reset alone in mid-traffic, the board
reset, an access in the first ref_clk cycle after the board reset ends, and
short rst_n pulses that the card must ignore (verification plan, top-level
tests). The four-state run in Icarus checks that no output pin is unknown
after reset, and that a 60 ns pulse on rst_n leaves board_rst low while a
110 ns pulse raises it.

Crossings
---------

The crossings of the card are listed and bounded in the specification
(clocks, resets and crossings), and the routed-delay check (`make
cdc-delays`) reads its table. The training record's crossing is bounded by
the rules below.

Training record
~~~~~~~~~~~~~~~

The trainer writes the record in rx_clk on every clock of its ready and done
states while link_up is low, with the same values each time, and never resets
it. link_up goes through a two-flop synchronizer (record_sync) to core_clk.
On the first core_clk edge at which the synchronizer output is high and
train_valid is low, the ingress unit loads the whole record into its core_clk
outputs, and train_valid rises on the same edge. train_valid falls one clock
after the synchronizer output falls. The outputs therefore change only on a
clock at which train_valid was low, and core_clk logic that copies them while
train_valid is high reads one training. Nothing on the core side takes a
reset.

The copy into core_clk is safe if the record is stable at every core_clk
edge at which the synchronizer output can be high.

* Falling. Let link_up fall at time t. It reaches the first synchronizer
  flop within one core_clk period (11.111 ns, routed bound below). That flop
  may go metastable on the next edge and is low after the one after it, so
  the output is low after a third edge, and the last edge that can load the
  record is no later than t + 4 x 11.111 ns = t + 44.4 ns. The record must
  not change before then, which is 7 rx_clk periods (46.7 ns at 150 MHz). The
  trainer writes the record only in its ready and done states, which every
  training reaches after its start wait of 4,096 rx_clk cycles and its tap
  sweep, so the record changes at least 4,096 rx_clk cycles (27.3 us) after
  link_up falls.
* Rising. The record is last written on or before the rx_clk edge at which
  link_up rises. The load takes place at least two core_clk edges (22.2 ns)
  later, and the record bits arrive within 6.667 ns of their edge (routed
  bound below).

======================================  ======================================
Path                                    Bound on the routed design
======================================  ======================================
link_up into record_sync                synchronizer input, maximum delay below
                                        one core_clk period (11.111 ns)
record into the core_clk outputs        value held stable, flop to flop,
                                        maximum delay and skew below one rx_clk
                                        period (6.667 ns)
======================================  ======================================

Resets and retrains meet the same rule.

* Retrain. Every training starts in the start wait with link_up low, so a
  retrain is the falling case above.
* rx reset. The trainer drops link_up on the first rx_clk edge that sees
  the reset. The record's write enable comes from flops (the ready and done
  states a clock earlier, and link_up). On every edge at which a reset can
  disturb them, the record's inputs already equal the record, so a reset
  that lands on the enable can only load the value that the record holds,
  and the record keeps the last training.
* Core reset. It sets the rx reset at once and starts the rx reset
  sequence, which stops rx_eclk and restarts it with the reset held.
  link_up falls on the first rx_clk edge that sees the reset, before the
  clock stops or after it restarts, as for an rx reset, and without rx_clk
  edges the record cannot change. The core side takes no reset, so a core
  reset can neither clear nor tear the copy, and train_valid may stay high
  through it.
* Loss of the ingress clock. No rx_clk edge changes the record, and
  train_valid stays high with the last training until the clock returns and
  the link retrains.

The ingress unit test checks these rules on every training, in mid-traffic
rx and core resets and in retrains: the record changes in rx_clk only while
link_up is low and the synchronizer is empty, at least 7 rx_clk cycles after
link_up falls, each load takes a record that has stood for a core_clk
period, and the outputs never change while train_valid is high
(`make ing-test`).
