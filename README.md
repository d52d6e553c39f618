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
netlists, the hold check on its planted cases, and the planted-fault table.

Outside CI, `make release` runs every full-size check from a clean checkout
and ends with a summary that fails on any miss or any check that could not
run: `make pnr-seeds` (four seeds placed and routed side by side, each packed
into a bitstream), `make hold-check` and `make cdc-delays` on every seed, the
smoke set on the synthesized netlist (`make gate-smoke`), line coverage
(`make coverage`), the full-length set (`make tb-full`), the four-state reset
run, the Murphi models (`make model`) and the pin check.

## Status

Release 1.1 is commit 273d456. `make release` ran on a fresh clone of that
commit whose build folder started empty, and every check ran to its end
(runs/release.md, section "Release 1.1"). Its summary fails on one miss,
the listed miss `egress_ack_hold_two_tables` of the full-length set (design
review E1), which the release rule counts as a miss. Every other check
passed: every clock met its constraint on all four seeds, hold is met, a
bitstream packed for every seed, every crossing is within its bound, the
netlist smoke set gave 100 passed and 0 failed, line coverage is 96.1%, the
full-length set gave 46 passed and 0 failed beside its listed miss, and the four-state
reset run, the protocol models and the pin check passed.

Commits after 273d456 add row 8 of the planted-fault table and the egress
unit test `status_queue_full_100`, and change documents and run records.
None changes the RTL, the constraints or the flow. CI (`.ci/run`, `make
test`) passed on a clean clone of ddf7ff3 with an empty HOME in 10 min
39 s, with the smoke set at 32 tests, 115 passed and 0 failed, and eight
planted faults caught. The figures in this README come from the release run
of 273d456 unless a line names another run.

Release 1.0 was commit 58d4c39. Its full-length set never ended, and its
sdram_clk missed 125 MHz on seed 2 (runs/release.md, section "Release
1.0"). The RTL changes between the two releases give the SDRAM channels
their own reset copies, rebuild the ingress framer's write word and commit
outcomes, move the combiner lane's line state into a block RAM, register the
pass-two lane's ring control and the egress framer's take flags, and add a
glitch filter to the reset pin.

### Met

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
  planted faults (`make pins-selftest`, 11 cases).
- Reference model: 106 pytest checks, including hash vectors worked out by
  hand, and 30 generated cases (`make model-test`, `make cases`).
- Protocol models: the link model checks replay, credits, completion and the
  replay buffer's reserve for tables in two configurations, with liveness
  (8,173,448 and 996,083 states), and catches five planted faults
  (runs/murphi_link.md). The histogram lane model passes at a cut-down size and
  catches three planted pipeline faults (runs/murphi_hst.md).
- Top-level smoke set, 32 tests and 115 checks, in CI (`make tb-smoke` in
  the CI run of ddf7ff3): batches cross the card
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
  until the link returns or a tx reset, and corrupted staged data.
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
  receiver holds its acknowledgements: line frames keep to 2,304 words of the
  replay buffer, and `egress_ack_hold` passes (9.66 and 1.89 us in the
  release run of 273d456).
- The four-state reset run in Icarus shows no unknown value on any output
  pin after reset (`make tb-icarus-reset`, in CI and in the release run).
- Interface budgets with their assumed figures marked: SDRAM
  (doc/sdram_budget.rst), the LVDS links, the SPI port, both status pairs and
  the board inputs (doc/io_budget.rst). The clock and reset plan is
  doc/clock_reset.rst, the pin and bank plan doc/pinout.rst and the floorplan
  doc/floorplan.rst.

### Known issues

- Release 1.1 fails its own summary on the listed miss
  `egress_ack_hold_two_tables` (design review E1, below). The release rule
  counts a listed miss as a miss, so no passing release exists.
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
- Design review of the replay buffer's reserve (doc/design_review.rst):
  a second table that ends while the receiver still holds its
  acknowledgements waits for the hold to end (E1, listed miss
  `egress_ack_hold_two_tables`, 112.21 us in the release run of 273d456). The
  specification now states that the 50 us latency needs an earlier table to
  be acknowledged within about 11 us. Status frames now keep to 78 words of
  the reserve and wait in a status queue of 64 that table frames pass (E2).
  The egress unit tests `status_reserve_48` and `status_reserve_64` send a
  whole table past 48 and 64 waiting status frames (they failed with 15 of
  16 table frames before the fix), and the link model catches a sixth
  planted fault that lifts the limit (runs/murphi_link.md). A table still
  waits behind a full status queue, which takes more than 90 status frames
  at once, about 300 us of held acknowledgements with every batch failing
  as it begins (specification, status frames). The egress unit test
  `status_queue_full_100` shows this wait: during a 100 us hold 26 status
  frames and no table frame go out, and after it every frame arrives once
  and in order (`make egr-test` after 1ff79dd). The release of the waiting
  message by an acknowledgement of a single status frame is not tested. No
  traffic can now reach the limit of 1,000 outstanding frames, so no test
  fills it. A failed batch's status can reach the host ahead of the rest of
  its table (E3, stated in the specification, no test).
- Hold is checked with no skew within a global clock and no on-chip
  variation, since neither nextpnr nor the Trellis database models them. The
  32 transfers from the ingress IDDRX2F outputs and the removal of
  asynchronous resets are not checked, and hold at the I/O registers and
  gearboxes is left to the interface budgets.
- The interface budgets are arithmetic on marked figures. No pad timing was
  analysed and nothing was measured on hardware. From the budgets: with
  DELAYF taps shorter than 22.6 ps the trained point can sit up to 82 ps off
  centre, training accepts an eye of 8 taps (200 ps), a lane 9 or more bits
  away from lane 0 aliases by one training period, which training cannot see
  and every frame's CRC would then fail, and the
  PLL sites are left to the placer, so the tx PLL's place beside bank 2 is
  not checked.
- In the top-level tests the crossing assertions' check of the far side
  never fires for a FIFO or pulse crossing, because only a board reset holds
  the far side long enough and it also holds the near side. A CONTROL reset
  of the SDRAM domain lasts about three SDRAM clocks. The check itself fires
  on five plants in its own testbench outside the card (`make cdc-checks`,
  in CI). The first-clock probes cover the 16 FIFO crossings on an idle
  card, by forcing signals inside it, and not the synchronizers.
- Out of context, the egress link reaches 188.18 and 192.60 MHz on tx_clk
  against its 200 MHz aim (runs/ooc_egr.md). The ingress link misses its 200 MHz aim
  on rx_clk (197.67 MHz on seed 1), and the trainer's phase counter,
  time-out timer and training-word flag keep 6 to 9 LUT levels
  (runs/ooc_ing.md).
- LUT estimates are exceeded: staging 6,602 LUT cells against 6,000 (the
  staging out-of-context target fails its area check, runs/ooc_sdr.md),
  egress 4,227 against 3,000, batch manager 4,831 LUT4 against 2,600 (each
  from its unit's out-of-context record). The whole card places in 57,966
  of 83,640 LUT cells (release 1.1, seed 1).
- The card uses 206 of the 208 EBR, and the floorplan binds every one, so a
  memory that grows needs the floorplan changed. The egress replay buffer
  holds 17.5 KiB, because exactly 16 KiB does not pack into 8 EBR.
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
