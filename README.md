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
lint and unit tests of every unit, the top-level smoke set in Verilator,
synthesis of the whole design packed for the device, the hold check on its
planted cases, and the planted-fault table. Outside CI, `make model` runs the
Murphi models, `make pnr-seeds` places and routes four seeds side by side,
`make hold-seeds` checks hold on them, `make tb-full` runs the full-length
cases, and `make core-boundaries` lists every combinational path that
crosses a unit boundary (`make core-boundaries-selftest` plants them).

## Status

The CI results below are from commit 4183355, run by `.ci/run` on a clean
clone with an empty HOME (3 min 36 s). Later commits change only this
README. Every other figure names the run record or commit that holds it.
`make hold-selftest` joined `make test` after that run and was run on its
own (5.5 s).
The RTL of the last commit is that of commit 67d024a.

### Met

- Pin plan: every port has a site and an I/O standard, checked against the
  Trellis database (`make pins-check`), and the check rejects each of ten
  planted faults (`make pins-selftest`).
- Reference model: 101 pytest checks, including hash vectors worked out by
  hand, and 25 generated cases (`make model-test`, `make cases`).
- Protocol models: the link model checks replay, credits and completion with
  liveness in 126 s and catches four planted faults (runs/murphi_link.md).
  The histogram lane model passes at a cut-down size and catches three
  planted pipeline faults (runs/murphi_hst.md).
- Every unit passes its own lint and unit tests in CI.
- Out of context, every unit's core_clk logic meets 120 MHz on seed 1:
  histogram lane 140.63 MHz (runs/ooc_hst.md), parsers 127.08 and 131.20 MHz
  and the lane hasher 178.89 MHz (runs/ooc_prs.md), combiner lane 134.75 MHz,
  merge 163.80 MHz (runs/ooc_cmb.md), scan 148.65 MHz and batch manager
  123.12 MHz (`make scn-ooc`, `make bm-ooc`, after the scan change), staging
  core side 140.55 MHz and sdram_clk 167.28 MHz (`make sdr-ooc` after the
  reset fix; runs/ooc_sdr.md has the earlier runs), ingress rx_clk
  207.00 MHz and core side 153.87 MHz (runs/ooc_ing.md), egress core side
  218.91 MHz (runs/ooc_egr.md, run 29).
- The whole design synthesizes and packs for the LFE5U-85F CABGA756 with
  every port on its site (`make pack-check`).
- The whole card places and routes completely, from committed files and with
  no allow-fail or allow-unconstrained option, on all four seeds in 7 to
  8 minutes of routing a seed (`make pnr-seeds`, runs/pnr.md, commit
  67d024a). The block RAM floorplan (flow/floorplan.py, doc/floorplan.rst)
  made the routing converge. On seed 1 sdram_clk (129.25 MHz), rx_clk
  (174.19 MHz) and tx_clk (157.95 MHz) meet their constraints. sdram_clk and
  rx_clk meet theirs on all four seeds.
- Every clock crossing is listed in the specification, and its routed delay
  and bus skew meet their bounds on all four seeds of 67d024a
  (`make cdc-delays`, runs/cdc_delays.md). The check catches eight planted
  faults (`make cdc-delays-selftest`).
- Hold is met on every register-to-register path within one clock on all
  four seeds of 67d024a, with no violation and a worst slack of 0.316 ns at
  fast delays (`make hold-seeds`, run record "Hold analysis of the routed
  card"). nextpnr 0.11.1 analyses hold, but it prints nothing when no path
  fails and takes the delay between clocks that it relates with the wrong
  sign, so the figures come from the project's own check over nextpnr's SDF
  and the Trellis cell database. The check rejects the planted violation and
  each planted input fault (`make hold-selftest`).
- Top-level smoke set: batches cross the card end to end through the real
  pins and match the reference model in all 22 tests, including ingress
  CRC errors in and between batches, a lost ingress clock, an egress replay,
  invalid and busy slots, refused SPI writes, four back-to-back one-row
  batches at 512 partitions (each table within 9.09 us), full-rate 8-byte
  rows, misaligned 4,096-byte rows to one lane, minimum-length rows for a
  16-byte key, both passes on one partition, and resets of the rx, tx, SDRAM
  and core domains alone in mid-traffic, a board reset, an egress failure
  during a table (R1) and corrupted staged data (S5).
- The smoke set passes on the synthesized netlist, all 22 tests and 80
  checks, at commit 67d024a, with a block RAM simulation model of the
  project's own (`make gate-smoke`, runs/gate_smoke.md).
- Full-length runs (`make tb-full`, outside CI, runs/full_length_32m.md,
  commit 416c7f0 with the RTL of 67d024a): a 32 MiB batch and alternating
  32 MiB and 1 MiB batches (R5) sustain 4.726 Gb/s of ingress payload with
  every table within 9.64 us, and the ingress link never waited for a batch
  slot in the earlier runs that logged it (commits 894262f and 5268b4c).
  Four batches of 744,240 bytes at 512 partitions, the smallest batch that
  the budget says sustains the rate, ran at 4.726 Gb/s, and the line-burst
  case of 32,768 8-byte rows completed and matched the model. 32 MiB batches
  of 4,096-byte rows, of random lengths, at one partition and with a skewed
  key also ran at 4.726 Gb/s, with the egress pairs full in pass two
  (5.11 to 5.12 Gb/s of payload) and every table within 9.57 us
  (runs/full_length_32m.md, commit 6159cff with the tests added).
- The four-state reset run in Icarus shows no unknown value on any output
  pin after reset (2,000 samples, `make tb-icarus-reset`).
- Line coverage of the RTL by the top-level smoke set is 94.7% (1,388 of
  1,466 lines, nothing excluded, commit 416c7f0 with the RTL of 67d024a,
  runs/coverage.md), against the 90% that a release needs (`make coverage`,
  outside CI).

### Known issues

- core_clk does not meet 90 MHz in the routed card: 84.45 MHz on seed 1 and
  75.27 to 79.06 MHz on seeds 2 to 4 (runs/pnr.md, commit 67d024a), after
  four rounds of path cuts that took it from 64.65 MHz. The worst paths are the
  batch manager's slot state and end-marker logic feeding the combiner
  merge, and the staging reader's tag compare into a read skid placed beside
  its far FIFO. tx_clk misses 150 MHz on seed 3 (148.21 MHz). A further round
  (commit 878e4cf) cut those two core paths but lost sdram_clk to a LUT chain
  that synthesis built in a FIFO flag and was reverted. The release rule
  that every clock meets timing on the committed seed and one other is not
  met.
- Streams between units are not all registered at the sender: at the RTL
  of 67d024a, `make core-boundaries` finds 87 combinational crossings, none
  waived, in the core and between the card's units (runs/boundaries.md).
- Hold is checked with no skew within a global clock, because neither
  nextpnr nor the Trellis database models the primary clock network, and
  hold at the I/O registers and gearboxes is left to the SDRAM interface
  budget and the links' training.
- The bitstream was not packed, because timing fails.
- The netlist smoke test and the crossing check have not run on any commit
  after 67d024a. The RTL has not changed since (commit 8c0e4c9 reverted
  878e4cf).
- The egress link reaches 187.30 MHz on tx_clk out of context against the
  200 MHz target (runs/ooc_egr.md, run 29, seed 1).
- Egress frames follow each other with no idle word: a full write takes
  15 tx_clk cycles and a 32-entry table frame 67, both checked by the egress
  unit test. Partial writes of 1, 2 and 4 words still take 8, 8 and 9.3
  cycles against 5, 6 and 9 words, limited by the sender's frame-table
  lookup, which raises the fixed egress cost of a batch at 512 partitions
  (by arithmetic, up to about 31,800 words and a smallest batch near
  1.2 MB, not measured).
- The card uses 206 of the device's 208 EBR, mostly because each combiner
  lane queues 512 completed lines (runs/ooc_cmb.md). The floorplan binds
  every block RAM, so a memory that grows needs the floorplan changed.
- Listed miss of the full-length set (tests/top/known_misses_full.txt):
  `egress_ack_hold`, where a receiver that holds its acknowledgements for
  120 us delays the next batch's table to 57.53 us after its last row
  (commit 416c7f0), over the 50 us limit (the budget allows one 10 us
  acknowledgement wait).
- The 32 MiB runs used one seed and no ingress stalls.
- The batch manager learns of a lost SDRAM PLL lock by watching the SDRAM
  domain reset, which a CONTROL reset of that domain also raises, so a batch
  entering a staged state within about three clocks of such a request can
  fail with DOMAIN_RESET as well (never complete wrongly).
- The histogram lane's Murphi model runs with two banks, one bank user at a
  time, every row length 1 and entries mod 2, because the full lane did not
  finish within five minutes (runs/murphi_hst.md). The link model leaves out
  the sequence continuity after a reset, which only the egress unit test
  covers.
- LUT estimates are exceeded in several units: ingress 2,850 against 2,600,
  egress 4,202 LUT cells against 3,000, combiner lane 2,710 against about
  1,800, batch manager 5,892 LUT4 against 2,600 (the figures of each unit's
  run record or OOC target). The whole card places in 55,451 of 83,640 LUT
  cells (runs/pnr.md, commit 67d024a).
- The egress replay buffer holds 17.5 KiB (3,584 words of 40 bits) in 8 EBR,
  because exactly 16 KiB does not pack into 8 EBR at a power-of-two depth.
- The smallest batch that sustains 4.6 Gb/s at 512 partitions is a known
  limit, because the requirements name no smallest batch. Batches of
  744,240 bytes sustained it in simulation; smaller ones were not tried.
- The block RAM model behind the netlist smoke test follows the primitive's
  port list and yosys's memory description, and has not been compared with
  the vendor's model or with hardware (runs/gate_smoke.md lists its
  assumptions). The netlist run is zero-delay and says nothing about timing.
- Each unit's tests were written with the unit, so they share its reading
  of the specification. The top-level testbench was written from the
  specification alone, without the RTL.
