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

Latest full-size run: `make release` on a clean clone of commit 2a2aed6
(runs/release.md, section "Release run of 2a2aed6"). Every clock met its
constraint on all four seeds, with no allow-fail or allow-unconstrained
option: core_clk 94.12, 104.52, 101.77 and 101.13 MHz (90), sdram_clk
146.93, 158.50, 147.65 and 158.13 MHz (125), rx_clk 169.00, 166.86, 153.49
and 163.83 MHz and tx_clk 157.51, 170.04, 163.88 and 156.84 MHz (150) on
seeds 1 to 4. Hold, the gate-level smoke set, line coverage, the four-state
reset run, the protocol models and the pin check ended with exit code 0.
The crossing check failed on every seed, because its rule still expected
rst_n at an asynchronous reset after the glitch filter moved it to a
two-flop synchronizer; with the rule corrected in the commit after 2a2aed6,
the check passes on all four routed designs of that run. The full-length
set did not end: the run was stopped before it finished, so this run is
not a complete release, and release 1.1 is still to be made.


Release 1.0 is commit 58d4c39. `make release` ran on a clean clone of that
commit. Every step but the full-length set had ended when this README was
written, and runs/release.md gives the summary of that moment and every
test of the set that had ended. Later commits fix the coverage target for
an absolute output folder, and change documents, run records and the wording
of the boundary waivers. The first RTL change after the release gives each
SDRAM channel's controller and FIFO sides their own reset copies and takes
the read capture enable from a flop, to close sdram_clk on every seed. The
second takes the enable off the ingress framer's write data and registers
its commit outcomes a clock early, to shorten rx_clk paths. CI
(`.ci/run`, `make test`) passed on a clean clone of commit d0401ab with an empty HOME in
20 min 52 s, while the release run used the same machine.

After 21f25a4 the combiner lane keeps its line state in a block RAM of its
own, and nothing else in the RTL changes. Out of context the lane of 58d4c39
reached 110.58 MHz against its 120 MHz aim, and with this change it reaches
137.19 to 141.92 MHz on seeds 1 to 4 (Write combiner and scan, out of
context, section Slot state memory). With this change the whole card was
placed and routed on seeds 1 and 2 only, and every clock met its constraint
on both (Whole-card place and route, section Combiner slot state memory).
The release checks were not repeated on it.

### Met

- Timing, release commit 58d4c39 (`make release`, runs/pnr.md): every clock
  meets its constraint on the committed seed 1 and on seeds 3 and 4, with
  no allow-fail or allow-unconstrained option. core_clk reaches 97.79, 92.81,
  98.58 and 95.71 MHz on seeds 1 to 4 (90 MHz), sdram_clk 139.66, 124.46,
  128.82 and 129.03 MHz (125), rx_clk 172.50, 163.56, 163.24 and 173.88 MHz
  and tx_clk 159.62, 164.69, 165.86 and 157.06 MHz (150). Three closure
  attempts are recorded in runs/pnr.md: classic abc mapping and logic
  regions each lost core_clk and were dropped, and registering every unit
  boundary took core_clk from 75.27 to 84.45 MHz (67d024a) to the figures
  above.
- Timing after the release, working tree based on 21f25a4 (`make synth`
  and `make pnr` on seeds 1 to 4, run record "Whole-card place and route",
  section "SDRAM reset copies beside the controllers"): with the SDRAM
  reset copies beside the controllers every clock meets its constraint on
  all four seeds. sdram_clk reaches 159.87, 150.81, 151.24 and 156.69 MHz, core_clk
  98.68, 97.85, 99.69 and 97.18 MHz, rx_clk 152.30, 165.67, 164.96 and
  153.19 MHz and tx_clk 163.35, 162.18, 176.03 and 154.58 MHz on seeds 1 to
  4. This tree has not been through `make release`.
- Hold is met on every register-to-register path within one clock on all
  four seeds of 58d4c39, worst slack 0.316 ns at fast delays, no violation
  (runs/hold.md). nextpnr 0.11.1 does analyse hold, but prints nothing when no
  path fails and takes the delay between related clocks with the wrong sign,
  so the figures come from the project's own check over nextpnr's SDF and the
  Trellis cell database, which rejects a planted violation and 12 planted
  input faults (`make hold-selftest`, in CI).
- ecppack packs a bitstream of every seed of 58d4c39. None is committed.
- Utilization on seed 1 of 58d4c39: 57,261 TRELLIS_COMB and 35,517
  TRELLIS_FF of 83,640, 206 of 208 DP16KD, 32 MULT18X18D, 3 EHXPLLL and 241
  TRELLIS_IO.
- Every clock crossing is listed in the specification and meets its routed
  delay and skew bound on all four seeds of 58d4c39 (`make cdc-delays`,
  runs/cdc_delays.md). The check catches eight planted faults.
- Unit boundaries: at 58d4c39, `make core-boundaries` finds 258 registered
  connections between units and 11 combinational crossings, each waived with
  its reason in tests/boundary_waivers.txt (runs/boundaries.md, from 87 at
  67d024a). The check fails on its ten planted netlists and runs in CI.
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
- Top-level smoke set, 31 tests and 110 checks, in CI (`make tb-smoke` on
  the working tree based on 908de8f with the two held-slot tests): batches cross the card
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
- The smoke set passes on the synthesized netlist of 58d4c39: all 24 tests
  that a netlist can run, 88 checks, with a block RAM model of the project's
  own (`make gate-smoke` in the release run, runs/gate_smoke.md). The five
  boundary tests force and probe the RTL's crossing signals and run on the
  RTL only.
- Line coverage of the RTL by the smoke set is 96.1% (1,603 of 1,668 lines,
  nothing excluded) at 58d4c39, against the 90% that a release needs
  (runs/coverage.md).
- Full-length set at 58d4c39 (`make tb-full` in the release run,
  runs/release.md): 32 MiB batches of 8-byte rows, of 4,096-byte rows, of
  mixed lengths, at one partition and with a skewed key all pass with
  4.726 Gb/s of ingress payload, 5.110 to 5.119 Gb/s of egress payload and
  5.994 to 5.999 of the 6.0 Gb/s of the egress pairs, and every table within
  9.70 us. line_burst, egress_ack_hold (9.65 and 1.89 us) and 16 batches of
  the smallest sustaining size pass. `alternate_32m_1m` (R5) was still
  running when this README was written (115 of about 170 ms simulated, no
  model error); it passed at 4.726 Gb/s at commit 416c7f0.
- Partial writes of 1, 2 and 4 words take 5, 6 and 9 tx_clk cycles, as the
  specification gives, checked by the egress unit test. The smallest batch
  that sustains 4.6 Gb/s at 512 partitions is 382,033 bytes (4.603 Gb/s),
  and 367,260 bytes falls to 4.596 Gb/s (runs/full_length_32m.md).
- A table reaches the pins within 50 us of its batch's last row also while the
  receiver holds its acknowledgements: line frames keep to 2,304 words of the
  replay buffer, and `egress_ack_hold` passes (1.73 us).
- The four-state reset run in Icarus shows no unknown value on any output
  pin after reset (`make tb-icarus-reset`, in CI and in the release run).
- Interface budgets with their assumed figures marked: SDRAM
  (doc/sdram_budget.rst), the LVDS links, the SPI port, both status pairs and
  the board inputs (doc/io_budget.rst). The clock and reset plan is
  doc/clock_reset.rst, the pin and bank plan doc/pinout.rst and the floorplan
  doc/floorplan.rst.

### Known issues

- The full-length set has not ended on any commit after 58d4c39; the release
  run of 2a2aed6 was stopped before it finished (runs/release.md).
- The smoke set does not catch the planted fault `batch_open || !frame_end`
  in the ingress framer's open flag after a committed frame: no top-level
  test depends on the open flag that a committed END frame leaves. The
  ingress unit test catches it (row 8 of the planted-fault table, 51 passed,
  7 failed on the tree of 273d456), and row 7 plants a fault in the commit
  condition that the smoke set catches.

- sdram_clk misses 125 MHz on seed 2 of the release commit 58d4c39
  (124.46 MHz), on a path from a channel's reset copy that the placer kept
  beside the SDRAM reset synchronizer, 4.3 ns of routing from the
  controller. The release rule (committed seed and one other) is met. The
  RTL after the release meets it on all four seeds (Met, above).
- rx_clk had 1.5% to spare on seed 1 after the release (152.30 MHz), on the
  framer's `write_data` input, which abc9 mapped in 8 LUT levels. The
  framer now builds that word without an enable, and a working tree based on
  908de8f reaches 161.84 and 163.21 MHz on seeds 1 and 4 (place and route
  record, section "Ingress write data without an enable"). Its worst rx_clk
  path is the training state machine's phase counter, with 9 LUT levels. On
  that tree core_clk misses 90 MHz on seed 4 (85.49 MHz) inside pass-two
  lane 3, whose RTL did not change, so the loss comes from the placement.
  Seeds 2 and 3, hold and the crossing delays were not run on it.
- The release summary (runs/release.md) was written while the full-length
  step was still running, so it shows that step without a result and fails
  on it. When it ends it will still fail on the listed miss
  `egress_ack_hold_two_tables`, since the summary fails on any miss.
- The full-length simulations run about three times slower than at 416c7f0,
  about two hours for a 32 MiB batch, which the release run must allow for.
- Design review of the replay buffer's reserve (doc/design_review.rst):
  a second table that ends while the receiver still holds its
  acknowledgements waits for the hold to end (E1, listed miss
  `egress_ack_hold_two_tables`, 112.21 us in a review run). The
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
  message by an acknowledgement of a single status frame is not tested. No traffic can now reach the
  limit of 1,000 outstanding frames, so no test fills it. A failed batch's
  status can reach the
  host ahead of the rest of its table (E3, stated in the specification, no
  test).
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
  and every frame's CRC would then fail, rst_n has no glitch filter, and the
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
  egress 4,227 against 3,000, batch manager 4,831 LUT4 against 2,600. The
  whole card places in 57,261 of 83,640 LUT cells.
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
