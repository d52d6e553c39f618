# irbid-part

Production FPGA image of the row-partitioning offload card: an LFE5U-85F
(speed grade 8, CABGA756) that hash-partitions batches of length-prefixed
database rows in two passes, with an 8-pair LVDS ingress link, a 10-pair
LVDS egress link, four 32-bit SDR SDRAM channels and an SPI register port on
a frozen pinout.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | formats, links, units, errors, clocks, resets and budgets |
| doc/interface.rst | SPI port, register map, cause codes, requests that meet |
| doc/units.rst | ports between the units |
| doc/pinout.rst | bank plan and pin tables (frozen) |
| doc/sdram_budget.rst | SDRAM interface timing budget and efficiency |
| doc/io_budget.rst | timing budgets of the LVDS links, SPI port, status pairs, reset pin and reference clock |
| doc/clock_reset.rst | clocks, PLL settings and phases, resets, synchronizers and release order |
| doc/floorplan.rst | block RAM floorplan and placement result |
| doc/design_review.rst | review findings, fixes and covering tests |
| doc/verification.rst | reference model, cases, top-level testbench and test plan |
| runs/ | run records: out-of-context timing, protocol models, place and route |

## Layout

| Folder | Content |
|---|---|
| rtl/ | the card, one module a file, prefixed by unit (ing, egr, sdr, prs, hst, scn, cmb, bm, cdc) |
| constraints/ | the LPF and the frozen port list |
| model/ | bit-exact reference model (Python package partmodel) |
| tb/ | unit testbenches, the top-level testbench, primitive and SDRAM models |
| formal/murphi/ | protocol models of the link and of a histogram lane |
| tests/ | model tests, generated cases, pin-check plants, planted-fault table |
| flow/, mk/, scripts/ | synthesis and place-and-route flow, make fragments, checks |

## Test command

    make test

`.ci/run` installs what the checks need and runs `make test`: the model's
unit tests, the case generator check, the pin check and its planted faults,
lint and unit tests of every unit, the self-test of the crossing checks and
its planted faults, the top-level smoke set in Verilator with
its crossing assertions and the gearbox clock check, synthesis of the whole
design packed for the device, the unit-boundary check and its planted
netlists, the hold check on its planted cases, the self-tests of the
parser size count, the frozen-port check and the reset timing check, the
frozen-port check itself, and the planted-fault table.

Outside CI, `make release` runs every full-size check from a clean checkout
and ends with a summary that fails on any miss or any check that could not
run: `make pnr-seeds` (four seeds placed and routed side by side, each packed
into a bitstream, with the routed clock primitive sites checked), `make
hold-check`, `make reset-timing` and `make cdc-delays` on every seed, the
smoke set on the synthesized netlist (`make gate-smoke`), line coverage
(`make coverage`), the full-length set (`make tb-full`), the four-state reset
run, the Murphi models (`make model`), the pin check, the parsers' growth
against release 1.1 (`make parser-size`) and the port sites against release
1.1 (`make frozen-ports`).

## Status

Release 1.1 is commit 273d456, and it is still the last release run.
`make release` ran on a fresh clone of it (runs/release.md, section "Release
1.1"), and its summary failed only on the listed miss
`egress_ack_hold_two_tables` (design review E1). Every clock met on all four
seeds, hold was met, every crossing was within its bound, the netlist smoke
set passed, line coverage was 96.1% and the full-length set passed beside
that miss.

Since then the RTL has changed, and no release run has been made on it:

- Tables under held acknowledgements (5ff72dd, 7836f90). The egress replay
  buffer holds 7,168 words in 16 EBR with a place for the table of each of
  the four batch slots, the staging write FIFOs moved to 32-entry
  distributed RAM to free the EBR, the replay timer sends a resync burst and
  the newest outstanding frame (a probe) instead of replaying every frame,
  and table frames go ahead of waiting status frames. The link model was
  extended first (nine planted faults caught), and a review by cases changed
  the probe from the oldest to the newest frame (design review L1 to L5).
  E1 and K5 are met: the held-acknowledgement tests pass with every table
  within 16.88 us, and the full-length set has no listed miss.
- The three PLLs, both edge clock synchronizers and both dividers are bound
  to the sites of the clock and reset plan, and the pin check and `make
  pnr` reject any other site (69a75e6, a2d2db3).
- Place and route builds the same bitstream from any folder (a2d2db3, run
  record "Reproducibility of the place and route result"). The release 1.1
  figures came from the earlier command line and are not re-created by the
  current flow.
- Recovery and removal of the asynchronous resets and hold on the 32
  IDDRX2F transfers are checked on the routed design (`make reset-timing`,
  0781aec).
- String keys of up to 32 bytes: the specification, the interface manual,
  the reference model with 23 generated cases, and the design review of the
  change (85f1db1, 26c04f0), and the RTL of the parsers, hashers,
  descriptor check and batch manager (360b17f). Both passes take 19,684 LUT
  cells against the limit of 19,792 (`make parser-size`), the card uses 56
  MULT18X18D and adds no EBR or pin, and the parser unit tests of string
  keys pass in CI. The card with string keys misses tx_clk on all four
  seeds (below), so HEAD does not close timing. The last RTL that meets
  every clock on every seed is that of 7836f90.

The figures below name their run and commit. Where none is named they come
from the release run of 273d456.

### Met

- Timing at 7836f90 (`make -k pnr-seeds`, runs/pnr.md, section "Tables
  under held acknowledgements (7836f90)"): every clock meets its constraint
  on all four seeds, with no allow-fail or allow-unconstrained option.
  core_clk reaches 106.28, 104.23, 96.91 and 101.86 MHz on seeds 1 to 4,
  sdram_clk 154.34, 146.82, 153.94 and 159.01, rx_clk 161.19, 160.41, 154.30
  and 160.75, and tx_clk 164.18, 157.51, 157.26 and 155.06. On every seed
  hold (worst 0.316 ns), reset recovery and removal and the IDDRX2F
  transfers (`make reset-timing`, worst removal 0.252 ns and IDDRX2F hold
  0.099 ns after the assumed skews) and the crossings (1,374 paths) pass,
  the clock primitives sit on their planned sites, and a bitstream packs.
  Utilization: 59,151 TRELLIS_COMB, 36,175 TRELLIS_FF, 206 of 208 DP16KD,
  32 MULT18X18D.
- Full-length set at 5ff72dd (`make tb-full`, runs/full_length_32m.md,
  section "Whole set at 5ff72dd"): every 32 MiB rate test at 4.726 Gb/s of
  ingress payload and 5.110 to 5.119 Gb/s of egress payload,
  `alternate_32m_1m` at 4.726 and 4.907 Gb/s, tables within 9.88 us. Under
  held acknowledgements two, three and four tables reach the pins within
  16.88 us of their last rows, and every table frame arrives once and in
  order. The timer test failed there on a check that predated the probe's
  wait for a table, and the five held-acknowledgement tests then passed on
  the RTL of 7836f90 (21 passed).
- On 0b8aa28, whose RTL is that of 7836f90, the smoke set passes on the
  synthesized netlist (`make gate-smoke`, all 28 tests that a netlist can
  run, 105 checks, after a049e06 taught the block RAM model the two new
  2-bit settings), line coverage by the smoke set is 96.1% (1,667 of 1,734
  lines, `make coverage`), and the protocol models pass
  (`make model` on 0b8aa28: the link model in 132 s and 18 s with nine
  planted faults caught, the histogram lane model with three).
- Parser size baseline of release 1.1 (runs/parser_baseline.md): both
  passes take 17,993 LUT cells at 273d456, so the string keys may take them
  to 19,792 (`make parser-size`). The port sites and I/O settings are
  checked against 273d456 by `make frozen-ports`, in CI.

The items below are those of release 1.1 (273d456) unless they name
another run.

- Timing, release 1.1 (`make release` on 273d456, runs/pnr.md, section
  "Release 1.1"): every clock meets its constraint on all four seeds, with
  no allow-fail or allow-unconstrained option. core_clk reaches 94.12,
  104.52, 101.77 and 101.13 MHz on seeds 1 to 4 (90 MHz), sdram_clk 146.93,
  158.50, 147.65 and 158.13 MHz (125), rx_clk 169.00, 166.86, 153.49 and
  163.83 MHz and tx_clk 157.51, 170.04, 163.88 and 156.84 MHz (150). The
  three closure attempts that the place and route record gives took
  core_clk from 75.27 to 84.45 MHz (67d024a) and then past 90 MHz: classic
  abc mapping and logic regions each lost core_clk and were dropped, and
  registering every unit boundary was kept.
- Hold is met on every register-to-register path within one clock on all
  four seeds of 273d456, worst slack 0.357 ns at fast delays and 0.471 ns
  at slow delays, no violation (`make hold-check` in the release run).
  nextpnr 0.11.1 does analyse hold, but prints nothing when no path fails
  and takes the delay between related clocks with the wrong sign, so the
  figures come from the project's own check over nextpnr's SDF and the
  Trellis cell database, which rejects a planted violation and 12 planted
  input faults (`make hold-selftest`, in CI, runs/hold.md).
- ecppack packs a bitstream of every seed of 273d456. None is committed.
- Utilization on seed 1 of 273d456: 57,966 TRELLIS_COMB and 35,970
  TRELLIS_FF of 83,640, 206 of 208 DP16KD, 32 MULT18X18D, 3 EHXPLLL and 241
  TRELLIS_IO.
- Every clock crossing is listed in the specification and meets its routed
  delay and skew bound on all four seeds of 273d456, 870 crossing paths a
  seed (`make cdc-delays` in the release run, runs/cdc_delays.md). The
  check catches eight planted faults.
- Unit boundaries: at ddf7ff3, whose RTL is that of 273d456, `make
  core-boundaries` finds 259 registered connections between units and 11
  combinational crossings, each waived with its reason in
  tests/boundary_waivers.txt (runs/boundaries.md gives 258 and 11 at
  58d4c39, from 87 at 67d024a). The check fails on its ten planted
  netlists and runs in CI.
- Pin plan: every port has a site and an I/O standard, checked against the
  Trellis database (`make pins-check`), and the check rejects each of its
  planted faults (`make pins-selftest`, 20 cases since 69a75e6, clock
  primitive sites included).
- Reference model: 189 pytest checks, including hash vectors worked out by
  hand for fixed and string keys, and 53 generated cases, 23 of them with
  string keys (`make model-test`, `make cases`, since 85f1db1). Every case
  of release 1.1 expands byte for byte as before.
- Protocol models: the link model checks replay, credits, completion and the
  replay buffer's table places for every slot and the timer probe in two
  configurations, with liveness (8,704,729 and 1,351,763 states since
  5ff72dd), and catches nine planted faults (runs/murphi_link.md). The histogram lane model passes at a cut-down size and
  catches three planted pipeline faults (runs/murphi_hst.md).
- Top-level smoke set, 33 tests and 120 checks, in CI (`make tb-smoke` on
  the RTL of 7836f90; 32 tests and 115 checks in the CI run of ddf7ff3):
  batches cross the card
  end to end through the real pins and match the reference model, with
  ingress CRC errors, a lost ingress clock, a lane's skew stepped by a bit and
  by a word mid-batch (link up again 279.6 us after the step, 285.5 us after a
  clock stop, against 1 ms), an egress replay, invalid and busy slots, refused
  SPI writes, short tables at 512 partitions, full-rate 8-byte rows,
  misaligned 4,096-byte rows, minimum-length rows, both passes on one
  partition, resets of each domain and of the board in mid-traffic, a
  transfer offered in the first clock after each reset ends at every FIFO
  crossing, an egress failure during a table (R1), an egress failure that
  catches a batch waiting for its acknowledgement, whose slot stays taken
  until the link returns or a tx reset, an egress failure while a table
  waits and its batch's failure status is queued (E3, since cb4059b), and
  corrupted staged data.
  Assertions bound into every crossing port fail a test if a transfer is
  taken while either side is in reset, and the SDRAM device models fail a
  test on any read error or timing or command violation. Each was seen to
  fail on a planted fault (doc verification).
- Planted-fault table (`make mutants`, in CI): eight rows, among them one in
  the batch manager, one in the egress sender and one in the ingress framer
  whose check is the top-level smoke set, and each is caught.
- The smoke set passes on the synthesized netlist of 273d456: all 27 tests
  that a netlist can run, 100 checks, with a block RAM model of the
  project's own (`make gate-smoke` in the release run, runs/gate_smoke.md).
  The five boundary tests force and probe the RTL's crossing signals and run
  on the RTL only.
- Line coverage of the RTL by the smoke set is 96.1% (1,650 of 1,717 lines,
  nothing excluded) at 273d456, against the 90% that a release needs
  (`make coverage` in the release run).
- Full-length set at 273d456 (`make tb-full` in the release run,
  runs/release.md): 32 MiB batches of 8-byte rows, of 4,096-byte rows, of
  mixed lengths, at one partition and with a skewed key all pass with
  4.726 Gb/s of ingress payload, 5.110 to 5.119 Gb/s of egress payload and
  5.994 to 5.999 of the 6.0 Gb/s of the egress pairs, and every table within
  9.70 us. `alternate_32m_1m` (R5) passes at 4.726 Gb/s with tables within
  9.88 us. line_burst, egress_ack_hold (tables 9.66 and 1.89 us) and 16
  batches each of the smallest sustaining size and of a size below it pass.
  The 32 MiB tests took about an hour each, side by side.
- Partial writes of 1, 2 and 4 words take 5, 6 and 9 tx_clk cycles, as the
  specification gives, checked by the egress unit test. The smallest batch
  that sustains 4.6 Gb/s at 512 partitions is 382,033 bytes (4.603 Gb/s),
  and 367,260 bytes falls to 4.596 Gb/s (runs/full_length_32m.md).
- A table reaches the pins within 50 us of its batch's last row also while the
  receiver holds its acknowledgements, for the tables of all four slots
  (full-length set at 5ff72dd above). The table latency budget is 40.3 us on
  an error-free link (specification, table latency).
- The four-state reset run in Icarus shows no unknown value on any output
  pin after reset (`make tb-icarus-reset`, in CI and in the release run).
- Interface budgets with their assumed figures marked: SDRAM
  (doc/sdram_budget.rst), the LVDS links, the SPI port, both status pairs and
  the board inputs (doc/io_budget.rst). The clock and reset plan is
  doc/clock_reset.rst, the pin and bank plan doc/pinout.rst and the floorplan
  doc/floorplan.rst.

### Known issues

- The RTL of 360b17f (string keys) misses tx_clk on all four seeds, 136.99,
  139.18, 140.73 and 149.63 MHz against 150, while core_clk (96.00 to
  101.44), sdram_clk and rx_clk meet (runs/pnr.md, section "String keys
  (360b17f)"). The worst paths are egress sender control terms
  (`mark_settled`, `failure_pending`) and the framer's `seq_load` enable,
  which the string change did not touch but whose placement moved. Hold,
  reset timing and the crossings were not checked on those seeds.
- String keys are built in the parsers but not yet tested on the whole
  card: the top-level testbench cannot write SLOT_STRING, so no top-level
  string test, no refused string descriptor over the register port and no
  full-length string run (`str_32m_mixed`, `str_32m_k1`, `str_32m_short`)
  exists, and no planted-fault row lies in the string gather. The parser
  unit tests deal a row that breaks a string rule and a truncated last row
  without checking their partitions, a reading the specification does not
  settle, and force the hasher busy through an internal name of lane 0. The
  string testbenches repeat much of the release 1.1 parser testbenches
  rather than sharing it. `make model-full` does not expand the 32 MiB
  string cases. A pass-two lane now stalls the splitter at seven rows
  instead of five, and a 4,096-byte row at a string's shift can take 513
  ring words, which is not measured.
- No passing release exists. Release 1.1 failed its own summary on the
  listed miss `egress_ack_hold_two_tables` (E1), which the RTL of 5ff72dd
  fixes, but `make release` has not been run since. The figures of the
  egress change come from separate runs on 7836f90, 5ff72dd and 0b8aa28,
  and the string-key RTL of 360b17f has had none of the release checks but
  place and route.
- A table misses 50 us when an egress frame error falls just ahead of it:
  the NAK replay puts the frames after the bad one ahead of the table, which
  ends 50.8 us after its batch's last row with a NAK round trip of 10 us
  (specification, table latency; design review L2). The budget meets 50 us
  only if the NAK returns within 9.2 us of the start of the bad frame. A
  retrain or a tx reset while a table is due (L4), a hold longer than about
  360 us, which the eighth expiry turns into a retrain (L3), and a batch that
  fails in pass two under a hold, which frees its slot while its table is
  unacknowledged so that the next table of that slot can wait for the hold
  to end (L5), are also outside the 50 us, each stated in the
  specification. No test covers L3, L4 or L5, and none makes an
  acknowledgement arrive during a probe's resync burst, so the guard on the
  probe frame's buffer words has no test.
- The smoke set does not catch the planted fault `batch_open || !frame_end`
  in the ingress framer's open flag after a committed frame: no top-level
  test depends on the open flag that a committed END frame leaves. The
  ingress unit test catches it (row 8 of the planted-fault table, 51 passed,
  7 failed on the tree of 273d456), and row 7 plants a fault in the commit
  condition that the smoke set catches.
- The least timing margin in release 1.1 is rx_clk on seed 3 (153.49 MHz,
  2.3%), on the training state machine's phase counter, and core_clk on
  seed 1 (94.12 MHz, 4.6%), on a path with 8.61 ns of its 10.63 ns in
  routing (place and route record, section "Release 1.1"). A change of
  placement, from any RTL change, can take either below its constraint, as
  it took core_clk to 85.49 MHz on seed 4 of a working tree based on
  908de8f.
- The 32 MiB full-length tests take about an hour each (3,558 to 3,642 s)
  and `alternate_32m_1m` 5,462 s, side by side in the release run of
  273d456. A release run takes about 97 minutes.
- Status frames keep to 78 words of the replay buffer and wait in a status
  queue of 64 that table frames pass (E2). A table still waits behind a full
  status queue, which takes more than 90 status frames at once, about 300
  us of held acknowledgements with every batch failing as it begins
  (specification, status frames; egress unit test `status_queue_full_100`).
  The release of a waiting status frame by the acknowledgement of a single
  status frame is tested by `status_ack_one_27` and `_30` (since cb4059b).
  No traffic can reach the limit of 1,000 outstanding frames, so no test
  fills it. A failed batch's status may reach the host ahead of the rest of
  its table (E3, stated in the specification); in `egress_failure_table_wait`
  every table frame came first, so that order is allowed but not seen.
- Hold is checked with no skew within a global clock and no on-chip
  variation, since neither nextpnr nor the Trellis database models them.
  The reset timing check (`make reset-timing`, runs/reset_timing.md)
  assumes 0.300 ns of skew between fabric registers and 0.500 ns from a
  gearbox, takes recovery and removal from the database's synchronous LSR
  figures, and leaves the IDDRX2F transfers 0.099 ns of hold slack on seed 3
  of 7836f90, so a gearbox skew above about 0.6 ns would break them. Hold at
  the I/O registers and the gearbox resets released under a stopped edge
  clock are left to the interface budgets and the gearbox sequences.
- The interface budgets are arithmetic on marked figures. No pad timing was
  analysed and nothing was measured on hardware. From the budgets: with
  DELAYF taps shorter than 22.6 ps the trained point can sit up to 82 ps off
  centre, training accepts an eye of 8 taps (200 ps), a lane 9 or more bits
  away from lane 0 aliases by one training period, which training cannot see
  and every frame's CRC would then fail. Only the core PLL takes ref_clk on
  its dedicated input. The SDRAM and tx PLLs take it over general routing
  (about 2 and 7 ns), and the jitter that adds is in no budget's figure
  (clock and reset plan, clock sites).
- In the top-level tests the crossing assertions' check of the far side
  never fires for a FIFO or pulse crossing, because only a board reset holds
  the far side long enough and it also holds the near side. A CONTROL reset
  of the SDRAM domain lasts about three SDRAM clocks. The check itself fires
  on five plants in its own testbench outside the card (`make cdc-checks`,
  in CI). The first-clock probes cover the 16 FIFO crossings on an idle
  card, by forcing signals inside it, and not the synchronizers.
- Out of context, the egress link reaches 182.22 to 189.72 MHz on tx_clk
  over five seeds of the RTL of 5ff72dd against its 200 MHz aim
  (runs/ooc_egr.md). In the whole card its header path crossed the unit
  until 7836f90 gave the framer its own sequence count, and tx_clk keeps
  3.4% to 9.5% margin on the seeds of 7836f90. The ingress link misses its 200 MHz aim
  on rx_clk (197.67 MHz on seed 1), and the trainer's phase counter,
  time-out timer and training-word flag keep 6 to 9 LUT levels
  (runs/ooc_ing.md).
- LUT estimates are exceeded: staging 7,416 LUT cells against 6,000 since
  its write FIFOs moved to distributed RAM (6,602 before; the staging
  out-of-context target fails its area check, runs/ooc_sdr.md), egress
  4,227 against 3,000 in release 1.1, batch manager 4,831 LUT4 against 2,600
  (each from its unit's out-of-context record). The whole card places in
  59,151 of 83,640 LUT cells (7836f90, seed 1). The egress sender uses 18
  EBR against the estimate of 10, and staging 8 against 16.
- The card uses 206 of the 208 EBR, and the floorplan binds every one, so a
  memory that grows needs the floorplan changed. The staging write FIFOs
  hold 32 entries, derived in the SDRAM interface budget for a worst case of
  21 that no test reaches (the unit test peaks at 10).
- Place and route is reproducible from the commit on this machine's tool
  builds (three clones in different folders gave one bitstream). A
  differently built nextpnr, other libraries or another CPU were not tried,
  and the out-of-context flows, the pin check's place and route and the
  self-tests still call nextpnr from wherever they run.
- The smallest batch at full rate is a known limit, because the requirements
  name none. The rate test passes or fails nothing on rate, since four slots
  absorb a backlog, and about 9 us of egress time a batch is measured but not
  explained. The 32 MiB runs used one seed and no ingress stalls.
- The egress sender now holds an event until the event FIFO takes it, and
  the specification bounds the events in flight at five of eight. No test
  in the tree fills the FIFO (runs/ooc_egr.md, run 36, gives a forced run
  outside it). Events left in it at a tx or core reset are drained and
  discarded, and the manager fails their batches instead.
- The staging unit test applies a CONTROL reset of the SDRAM domain with a
  full writer-side skid (`control_reset`, caught when that skid's clear is
  removed by `make sdr-plant`) only to channel 0 and only before the first
  initialization (runs/ooc_sdr.md).
- The batch manager learns of a lost SDRAM PLL lock from the SDRAM domain
  reset, which a CONTROL reset also raises, so a batch entering a staged
  state within about three clocks of such a request can fail with
  DOMAIN_RESET as well (never complete wrongly). The SPI port leaves reset
  with the core reset itself rather than through a reset copy. The link
  counters are never reset, and increments during a core reset are lost.
- The histogram lane's Murphi model runs with two banks, one bank user at a
  time, every row length 1 and entries mod 2 (runs/murphi_hst.md). The link
  model leaves out the sequence continuity after a reset, its second
  configuration leaves out the ingress link, credits and egress failures,
  and it takes a batch end marker without the line-share check that the RTL
  applies.
- The block RAM model behind the netlist smoke set has not been compared
  with the vendor's model or with hardware (runs/gate_smoke.md). The netlist
  run is zero-delay.
- Each unit's tests were written with the unit, so they share its reading
  of the specification. The top-level testbench was written from the
  specification alone, without the RTL.
