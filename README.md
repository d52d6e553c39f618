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
synthesis of the whole design packed for the device, and the planted-fault
table. Outside CI, `make model` runs the Murphi models, `make pnr-seeds`
places and routes four seeds side by side, and `make tb-full` runs the
full-length cases.

## Status

The CI results below are from commit 11aeab2, run by `.ci/run` on a clean
clone with an empty HOME (5 min 24 s). Every other figure names the run
record or commit that holds it.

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
- Top-level smoke set: batches cross the card end to end through the real
  pins and match the reference model in all 22 tests, including ingress
  CRC errors in and between batches, a lost ingress clock, an egress replay,
  invalid and busy slots, refused SPI writes, four back-to-back one-row
  batches at 512 partitions (each table within 9.09 us), full-rate 8-byte
  rows, misaligned 4,096-byte rows to one lane, minimum-length rows for a
  16-byte key, both passes on one partition, and resets of the rx, tx, SDRAM
  and core domains alone in mid-traffic, a board reset, an egress failure
  during a table (R1) and corrupted staged data (S5).
- Full-length runs (`make tb-full`, outside CI): four batches of 744,240
  bytes at 512 partitions, the smallest batch that the budget says
  sustains the rate, ran at 4.726 Gb/s of ingress payload with every table
  within 28.69 us, and the line-burst case of 32,768 8-byte rows completed
  and matched the model.
- The four-state reset run in Icarus shows no unknown value on any output
  pin after reset (2,000 samples, `make tb-icarus-reset`).
- Line coverage of the RTL by the top-level smoke set is 93.1% (1,300 of
  1,396 lines, nothing excluded, commit 977e346, runs/coverage.md), against
  the 90% that a release needs (`make coverage`, outside CI).

### Known issues

- The whole card places and routes completely on all four seeds with the
  block RAM floorplan (runs/pnr.md, commit a0478f5, 12 to 13 minutes of
  routing a seed), but only tx_clk meets its constraint. Best routed figures
  of the four seeds: core_clk 64.65 MHz against 90, sdram_clk 121.07 against
  125, rx_clk 146.76 against 150, tx_clk 162.97 against 150 (149.97 on
  seed 4). The worst paths are mostly routing: the domain resets leave one
  flip-flop each and cross the die, and the core path runs a ready chain
  through four units. Hold is not analysed, because nextpnr 0.11 has none for
  this device.
- The egress link reaches 187.30 MHz on tx_clk out of context against the
  200 MHz target (runs/ooc_egr.md, run 29, seed 1).
- Egress frames now follow each other with no idle word: a full write
  takes 15 tx_clk cycles and a 32-entry table frame 67, both checked by the
  egress unit test. Partial writes of 1, 2 and 4 words still take 8, 8 and
  9.3 cycles against 5, 6 and 9 words, limited by the sender's frame-table
  lookup, which raises the fixed egress cost of a batch at 512 partitions
  (by arithmetic, up to about 31,800 words and a smallest batch near
  1.2 MB, not measured).
- The card uses 206 of the device's 208 EBR (208 before the egress replay
  buffer moved into 8 EBR), mostly because each combiner lane queues 512
  completed lines (runs/ooc_cmb.md), which spreads every unit's block RAM
  across the whole die.
- Listed misses of the full-length set (tests/top/known_misses_full.txt):
  `egress_ack_hold`, where a receiver that holds its acknowledgements for
  120 us delays the next batch's table to 59.09 us after its last row, over
  the 50 us limit (the budget allows one 10 us acknowledgement wait), and the
  three 32 MiB runs, because the SDRAM device model stores only rows 0 to
  511 of each bank. The sustained rate of a 32 MiB batch and of alternating
  32 MiB and 1 MiB batches (R5) is therefore not yet measured.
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
  run record or OOC target). The whole card places in 53,738 of 83,640 LUT
  cells (runs/pnr.md, commit b71ca0a).
- The egress replay buffer holds 17.5 KiB (3,584 words of 40 bits) in 8 EBR,
  because exactly 16 KiB does not pack into 8 EBR at a power-of-two depth.
- The smallest batch that sustains 4.6 Gb/s at 512 partitions is a known
  limit, because the requirements name no smallest batch. Batches of
  744,240 bytes sustained it in simulation; smaller ones were not tried.
- The smoke test on the synthesized netlist fails (runs/gate_smoke.md,
  `make gate-smoke`): the installed simulation library declares the block
  RAM as an empty box, so every RAM read in the netlist is undriven, and no
  block RAM model of the project's own exists yet. Synthesis and simulation
  mismatches beyond link training and the SPI port are therefore unchecked.
- Not yet run: hold analysis (nextpnr 0.11 has none for this device), and
  bounds on the routed delays of the clock crossings.
- Each unit's tests were written with the unit, so they share its reading
  of the specification. The top-level testbench was written from the
  specification alone, without the RTL.
