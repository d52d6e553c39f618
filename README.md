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
parser size count, the frozen-port check, the reset timing check and the
release summary, the frozen-port check itself, and the planted-fault table.

Outside CI, `make release` runs every full-size check from a clean checkout
and ends with a summary that fails on any miss or any check that could not
run: `make pnr-seeds` (four seeds placed and routed side by side, each packed
into a bitstream, with the routed clock primitive sites checked, a seed met
only where nextpnr and the site check each left an exit code of 0 in its
folder, and a nonzero exit code of the whole step a miss), `make
hold-check`, `make reset-timing` and `make cdc-delays` on every seed, the
smoke set on the synthesized netlist (`make gate-smoke`), line coverage
(`make coverage`), the full-length set (`make tb-full`), the four-state reset
run, the Murphi models (`make model`), the pin check, the parsers' growth
against release 1.1 (`make parser-size`) and the port sites against release
1.1 (`make frozen-ports`).

## Status

Release 2.2 is commit 4cbf0e7. `make release` ran on a fresh clone of it
whose build folder started empty (runs/release.md, section "Release 2.2,
4cbf0e7"), and its summary passed every check: every clock met on all four
seeds, hold, reset timing and every crossing met, the netlist smoke set,
line coverage, the full-length set, the four-state reset run, the protocol
models and the pin check passed, the parsers grew by 7.9% against the tenth
allowed, and the ports are those of release 1.1. 4cbf0e7 changes the
parsers' timing and not their function from 65ac207, the first build of
release 2.2 (section "Release 2.2" below), and VERSION still reads
0x02020001. The commits after 4cbf0e7 add records and documents and change
no RTL. Release 2.1 is commit 645ba12
and release 2.0 is commit 2267c7f (runs/release.md, sections "Release 2.1"
and "Release 2.0").

Release 2.0 adds string keys and the tables under held acknowledgements to
release 1.1 (273d456), on the same pins:

- String keys of up to 32 bytes: one string column a descriptor, named in
  the new register SLOT_STRING, a length byte in the row followed by the
  string, hashed as nine more hash words after the fixed columns, which hash
  exactly as in release 1.1 (specification, key, hash and partition;
  interface manual, describing a key and computing its partition). Each
  lane queues its string words in distributed RAM and multiplies two key
  words a clock. The parsers and hashers of both passes take 19,684 LUT
  cells against 17,993 in release 1.1 (+9.4%, limit 19,792, `make
  parser-size`), the card uses 56 MULT18X18D (32 in release 1.1; three more
  a lane for the second key word a clock, K1) and adds no EBR or pin.
- Tables under held acknowledgements (5ff72dd, 7836f90): the replay buffer
  holds 7,168 words with a table place for each of the four slots, the
  replay timer sends a probe of the newest outstanding frame, and table
  frames go ahead of waiting status frames (design review E1, K5, L1 to L5).
- The three PLLs, both edge clock synchronizers and both dividers are bound
  to planned sites (69a75e6), place and route builds the same bitstream from
  any folder (a2d2db3), and reset recovery, removal and the IDDRX2F
  transfers are checked on the routed design (0781aec).
- The egress sender and framer register four control terms (d3be9fb), which
  tx_clk needed once the string keys moved the placement.

The figures below name their run and commit. Where none is named they come
from the release run of 2267c7f (release 2.0).

### Release 2.2

Release 2.2 mends three defects of release 2.1 on the same pins, and
VERSION reads 0x02020001. It was first built from 65ac207 and is now built
from 4cbf0e7, whose parser timing is the last item below:

- SDRAM mode register. Every channel loaded 0x032, which sets burst length
  4, while the controller moves bursts of eight. It now loads 0x033 (burst
  length 8, sequential, CAS latency 3; specification, SDRAM staging). The
  testbench's SDRAM model takes its burst from the mode register as the
  standard does, and `make sdr-test` drives it alone through ten mode
  values.
- A legal row whose string starts in the last word handed to the parser.
  The split compared that string's end with a row distance that the last
  word of a batch had already cleared, so a batch cut by a link error, a
  retrain or an rx reset, or ended with a truncated last row, was reported
  as STRING_BEYOND_ROW. The check now compares the string's length byte
  with the row's room, its length less the byte's offset. Both passes use
  the split.
- The sequence base after a tx or core reset. The card took the first ACK
  after its resync burst as the receiver's answer, so an ACK queued or held
  before the start word could number the first frame one below the number
  that the receiver expects, and that frame was lost while counted as
  delivered. While its base is unknown the card now ends every resync
  burst with the base request word, takes its base only from the
  receiver's base answer (status type 0x14), and sends its first request no
  earlier than 50 us after the reset (specification, egress link, frames).
  This changes the host's egress receiver, which must answer the base
  request word, and a receiver built for release 2.1 gets no frame from a
  release 2.2 card (interface manual, identification). The link model's
  third configuration covers the base after two resets.
- `make release` counts a seed as met only where nextpnr and the routed
  clock site check each left exit code 0, and a nonzero exit code of the
  place and route step is a miss (`make release-selftest`, in CI).
- The ingress trainer reads `tap == 127` from a registered flag, which took
  the worst rx_clk path of release 2.1 off the phase counter (place and
  route record, section "Release 2.2").
- Top-level tests of each defect, seen failing on the tree before its mend:
  the stale ACK ahead of the base answer after a tx reset in pass one and
  in pass two and after a core reset, and batches cut in data frame 5 by a
  CRC error, a clock stop, a retrain and an rx reset, with truncated last
  rows at bytes 8q to 8q + 2. The testbench's receiver no longer accepts a
  restart of the egress numbering at zero in any test.
- Parser timing (4cbf0e7). The string check of a row that starts in its
  word compares the length byte with the row's room and the string maximum
  a clock after the byte is selected, and each lane's key gather compares
  its key bytes' words with the aligner's index a clock ahead. The split's
  outputs equal those of 65ac207 (`make prs-equiv`), both passes meet 120
  MHz out of context on the target's seed, which the first pass of
  65ac207 missed, and the parsers take 284 LUT cells fewer.

### Release 2.1

Release 2.1 (645ba12) keeps the pins of release 2.0 and adds:

- VERSION at 0x0F (0x02010001, bit 0 string keys), and the identification
  steps that tell release 1.1 from release 2.0, where VERSION reads zero
  (interface manual, identification; design review V3).
- The scope of the string column: a validation takes SLOT_STRING only if it
  was written since the slot's last accepted validation, or that validation
  used it and no column or SLOT_STRING write came since, and SLOT_CONTROL
  bit 3 shows a string column (interface manual, string column scope;
  design review V1 and W1). A release 1.1 host that takes over a slot writes
  its columns and so gets fixed columns.
- The ingress training record: each lane's trained tap, eye width and bit
  offset from lane 0 with a count of trainings, in TRAIN_LANE 0 to 7 at 0x30
  to 0x37, read from a core_clk copy that a read of 0x30 refreshes
  (interface manual, training record; design review V4). The record crosses
  from rx_clk as one held record behind a synchronized valid flag (clock and
  reset plan, training record).
- An ingress frame buffer of 16 frame places (1,024 entries, 4 EBR) in place
  of 24, sized to the credit loop, with a skid of two entries to the batch
  manager, which brings the budget of a table with one egress frame error
  from 50.8 to 46.1 us (specification, frame credit loop and table latency;
  design review V2).
- The egress blocks read through their output registers and the sender's
  own copy of the sequence load (design review V5).
- Closure on the same pins: the pass-one CRC's tail count copied beside the
  manager's input decision, the sender's advance flags and counter pulse
  flops, the trainer's time-out restarted on a registered start, the lane
  copies of core_top kept apart, and the register port's read address
  registered beside its multiplexers (place and route record, section
  "Release 2.1 closure (645ba12)"). On the release run core_clk reaches
  100.64, 99.97, 100.04 and 100.02 MHz on seeds 1 to 4 (90 MHz), sdram_clk
  154.44, 152.04, 163.35 and 159.06 MHz (125), rx_clk 168.98, 165.54, 164.15
  and 172.27 MHz and tx_clk 167.03, 155.26, 161.79 and 157.63 MHz (150),
  with 61,326 TRELLIS_COMB, 39,914 TRELLIS_FF and 204 of 208 DP16KD.
- Top-level tests of the identification, the string column scope, the
  training record, table latency under one frame error, a long hold, link
  state 0 at a table, a pass-two failure under a hold, an ACK in a probe's
  burst, n = 200 under m = 8 and the overrun flag at the port.

### String keys for host software

One key column can be a string of up to 32 bytes, a length byte followed by
the string. Host software written for release 1.1 needs no change, because
it never writes SLOT_STRING and its descriptors are checked and hashed as
before, as long as no string-key software has written SLOT_STRING of its
slot since power-on (release 2.0) or left such a write without an accepted
validation after it (release 2.1, interface manual, string column scope). Software that uses string keys follows the interface
manual, section "Describing a key and computing its partition", for the
register writes, the refusal codes, the steps that compute a row's partition
as the card does and the rows that fail a batch. One key is checked against
the reference model with `PYTHONPATH=model python3 -m partmodel hash
--string HEX KEYHEX P...`.

### Met

- Timing, release 2.2 (release run of 4cbf0e7, runs/release.md): every
  clock meets its constraint on all four seeds, with no allow-fail or
  allow-unconstrained option, on the pins of release 1.1 (`make
  frozen-ports`: 46 ports, 241 sites and 241 I/O settings unchanged against
  273d456). The least figures over the four seeds are core_clk 103.89 MHz
  (90), sdram_clk 152.98 MHz (125), rx_clk 165.51 MHz and tx_clk 152.77 MHz
  (150), against 97.76, 151.91, 171.61 and 152.14 MHz on 65ac207 and
  release 2.1's 99.97, 152.04, 164.15 and 155.26 MHz (place and route
  record, section "Release 2.2 parser timing").
- Hold is met on every register-to-register path within one clock on all
  four seeds of 4cbf0e7, worst slack 0.316 ns at fast delays and 0.391 ns at
  slow delays (`make hold-check`). nextpnr 0.11.1 prints nothing for hold
  when no path fails and takes the delay between related clocks with the
  wrong sign, so the figures come from the project's own check over
  nextpnr's SDF and the Trellis cell database, which rejects a planted
  violation and 12 planted input faults (`make hold-selftest`, in CI,
  runs/hold.md).
- Reset recovery and removal at 142 reset registers, 16 synchronizer stages
  and hold on the 32 IDDRX2F transfers pass on every seed of 4cbf0e7 (`make
  reset-timing`; worst removal slack 0.252 ns on seed 2 and IDDRX2F hold
  slack 0.098 ns on seed 1, both at fast delays after the assumed skews).
- Every clock crossing is listed in the specification and meets its routed
  delay and skew bound on all four seeds of 4cbf0e7, 1,525 crossing paths a
  seed (`make cdc-delays`, runs/cdc_delays.md). The check catches eight
  planted faults.
- ecppack packs a bitstream of every seed, and the routed clock primitives
  sit on the sites of the clock and reset plan (`make pnr`, which keeps
  both exit codes in each seed's folder for the release summary). None is
  committed.
- Utilization on every seed of 4cbf0e7: 61,004 TRELLIS_COMB and 40,089
  TRELLIS_FF of 83,640 and 204 of 208 DP16KD. 65ac207 took 61,295 and
  39,955, release 2.1 61,326 and
  39,914, release 2.0 60,915 and
  38,840, 634 TRELLIS_RAMW, 206 DP16KD, 56 MULT18X18D, 3 EHXPLLL and 241
  TRELLIS_IO.
- Parser growth (release run of 4cbf0e7): both passes take 19,418 LUT
  cells against the 17,993 of release 1.1 at 273d456, +1,425 (+7.9%)
  against a limit of +10% (19,792), 284 fewer than on 65ac207,
  by the same count script (`make parser-size`, runs/parser_baseline.md).
  MULT18X18D go from 32 to 56, three more in each of the eight lanes for
  the second key word a clock (design review K1), and no EBR or pin is
  added.
- The smoke set passes on the synthesized netlist of 4cbf0e7: all 51 tests
  that a netlist can run, 198 checks (`make gate-smoke`, runs/gate_smoke.md
  gives the method). The boundary and hasher overrun tests force and probe RTL
  signals and run on the RTL only.
- Line coverage of the RTL of 4cbf0e7 by the smoke set is 96.8% (1,879 of
  1,942 lines, nothing excluded), against the 90% that a release needs
  (`make coverage`).
- Full-length set (`make tb-full`) on 4cbf0e7: 24 tests, 93 checks, all
  passing with no listed miss, every table within 38.15 us of its batch's
  last row, ingress payload 4.725 to 4.726 Gb/s and egress payload 4.590 to
  5.119 Gb/s (runs/release.md, section "Release 2.2, 4cbf0e7"). The figures that
  follow are those of release 2.0's 18 tests and 67 checks. Every 32 MiB rate test gives 4.726 Gb/s of ingress payload
  and 5.108 to 5.119 Gb/s of egress payload with its table within 9.70 us:
  8-byte, 4,096-byte and mixed rows, one partition, a skewed key, and the
  string keys of mixed lengths 0 to 32 at 512 partitions (`str_32m_mixed`,
  5.111 Gb/s), of the K1 pattern (`str_32m_k1`, 5.108 Gb/s) and of the
  shortest rows a string key allows (`str_32m_short`, 5.108 Gb/s).
  `alternate_32m_1m` gives 4.726 and 4.907 Gb/s with tables within 9.73 us.
  Under held acknowledgements two, three and four tables reach the pins
  within 16.87 us of their last rows. A string length byte at byte 2^25 - 1
  fails its batch with STRING_LENGTH and the next batch completes
  (`str_32m_last_byte`, added in d3d98fe and run apart on its tree, 2,110 s).
  The 32 MiB tests took 5,345 to 5,634 s each and `alternate_32m_1m` 7,392
  s, side by side with the netlist and coverage runs.
- Protocol models pass and catch their planted faults (`make model`: the
  link model in three configurations with twelve, the third of which resets
  the tx domain twice and checks the sequence base after each reset, the
  histogram lane model with three;
  runs/murphi_link.md, runs/murphi_hst.md). The pin check passes (`make
  pins-check`: 46 ports, 241 port bits on 241 sites, 7 clock primitive
  sites), and the four-state reset run shows no unknown output in 2,400
  samples (`make tb-icarus-reset`).
- Top-level smoke set in CI, 61 tests and 228 checks (the CI run of
  4cbf0e7): batches cross the card end to end through the real pins and
  match the reference model. Beside the tests of release 1.1 (ingress CRC
  errors, a lost ingress clock, lane skew steps, an egress replay, invalid
  and busy slots, refused SPI writes, short tables, full-rate 8-byte rows,
  misaligned 4,096-byte rows, minimum-length rows, resets of each domain and
  of the board in mid-traffic, first-clock transfers at every FIFO
  crossing, egress failures during a table, while a batch waits for its
  acknowledgement and while a table waits, corrupted staged data), the
  string tests cover every string case of the model in both passes, the
  malformed strings with their causes and a good batch after them, four
  refused descriptors with the K2 overlap among them, the K1 pattern and the
  shortest string rows without stalls at 4.725 Gb/s of ingress payload, a
  release 1.1 descriptor written as a release 1.1 host writes it ahead of a
  string descriptor, two malformed strings in two lanes reported in stream
  order, 4,096-byte rows at a string's shift in lane 0, and a held hasher in
  either pass. The tests of release 2.2 add an ACK older than the base
  answer after a tx reset in pass one and in pass two and after a core
  reset, batches cut in data frame 5 by a CRC error, a clock stop, a
  retrain and an rx reset while the parser holds a row whose string runs
  past its last word, and truncated last rows whose length byte was
  received. Assertions bound into every crossing port and the SDRAM
  device models fail a test on any violation, each seen failing on a
  planted fault (verification plan).
- Planted-fault table (`make mutants`, in CI): twelve rows, among them one in
  the string words of the key gather whose check is the smoke set, and
  each is caught.
- Reference model: 243 pytest checks, including hash vectors worked out by
  hand for fixed and string keys, and 67 generated cases, 33 of them with
  string keys (`make model-test`, `make cases`). Every case of release 1.1
  expands byte for byte as before. A script that follows the interface
  manual's partition steps literally matched the model on every row of the
  23 string cases of c499ecd (4,091,552 rows); the script is not in the
  tree.
- Parser unit tests of string keys, 34 runs, pass in CI (`make
  prs-string-test`), and every unit's tests pass (`make test`).
- Parsers out of context at 120 MHz, a third above core_clk (`make
  prs-ooc`, seed 1, on 4cbf0e7): hasher 152.39 MHz, lanes 154.06 and
  164.47 MHz, first pass 131.20 MHz and second pass 129.99 MHz
  (runs/ooc_prs.md, section "Row distance from the row's length"). The
  split's outputs equal those of 65ac207 (`make prs-equiv`, 860 bits).
- A table reaches the pins within 50 us of its batch's last row, also while
  the receiver holds its acknowledgements, for the tables of all four slots
  (full-length set above). The table latency budget is 40.3 us on an
  error-free link (specification, table latency).
- Interface budgets with their assumed figures marked: SDRAM
  (doc/sdram_budget.rst), the LVDS links, the SPI port, both status pairs and
  the board inputs (doc/io_budget.rst). The clock and reset plan is
  doc/clock_reset.rst, the pin and bank plan doc/pinout.rst and the floorplan
  doc/floorplan.rst.
- Unit boundaries at ddf7ff3 (RTL of 273d456): `make core-boundaries` finds
  259 registered connections between units and 11 combinational crossings,
  each waived with its reason, and fails on its ten planted netlists (in
  CI, runs/boundaries.md). Place and route is reproducible from the commit
  on this machine (runs/reproducibility.md).

### Known issues

- Closure rests on a placement that moves with every change. Of the three
  RTL versions placed and routed on the way to 65ac207, 42b4f68 missed
  rx_clk on seed 3 by 0.04 MHz on the trainer's phase counter, with no
  rx_clk logic changed, and the registered tap flag of 65ac207 took that
  path away (place and route record, section "Release 2.2"). The worst
  tx_clk path of seed 3 of 65ac207 and of 4cbf0e7 is the sender's
  `train_pending` into `fetch_seq` (6.57 and 6.55 ns), whose flush decision
  now also takes the reset wait's `base_waited`. A change that chose the fetch flush number from
  flops alone removed that path in release 2.1's closure but is not in the
  tree, because every run that carried it missed another clock on some
  seed. No fourth variant was placed for this release.
- Out of context the egress link reaches 178.54 to 197.59 MHz on tx_clk
  over seeds 1 to 5 of 42b4f68 (run 43, runs/ooc_egr.md), whose egress RTL
  is that of 65ac207, and the ingress link 192.68 and 202.55 MHz on rx_clk
  on seeds 1 and 3 of cbc9b04 (run 21, runs/ooc_ing.md, seeds 2 and 4 not
  run), against the 200 MHz aim of each. The egress limits are status
  queue, skid, framer and packer control paths of 5.06 to 5.60 ns, 3.9 to
  4.1 ns of it routing, and the ingress miss of seed 1 is the framer's
  frame number behind the trainer's `link_up`. The parsers meet 120 MHz on
  the target's seed (`make prs-ooc` on 4cbf0e7: first pass 131.20 MHz,
  second pass 129.99 MHz), but the second pass gives 119.99 MHz on seed 3
  of seeds 1 to 7, on the split's row walk, and the first pass 121.79 MHz
  at least (runs/ooc_prs.md, section "Row distance from the row's
  length").
- nextpnr includes no clock jitter. On 4cbf0e7 the least tx_clk slack is
  0.120 ns (seed 3, 152.77 MHz against 150.01), less than the 0.124 ns that
  the assumed 422 ps p-p of reference jitter from general routing can take
  from one tx_clk period, so seed 3 does not cover it and would need 152.85
  MHz, as seed 3 of 65ac207 (152.14 MHz, 0.093 ns) and of release 2.0
  (151.49 MHz) would have. Release 2.1 kept 0.101
  ns after it (0.225 ns on seed 2). sdram_clk keeps 1.417 ns or more. The
  PLL's own period jitter is charged against no sdram_clk or tx_clk path,
  and at the 0.3 ns p-p that the budgets assume for core_clk it would alone
  exceed the tx_clk slack of seed 3 (clock and reset plan, reference
  jitter from general routing).
- The key gather compares each key byte's word with the aligner's index of
  the next clock and registers the result, which equals the compare of the
  index itself only while no key byte's word changes between two clocks in
  which the lane takes a word. The descriptor decode that sets those words
  runs while the split holds a batch's first word, after the pass has ended
  the batch before, and `prs_key` asserts the rule in simulation; no proof
  covers it.
- String key tests: the parser unit tests deal a row that breaks a string
  rule and a truncated last row without checking their partitions, a
  reading the specification does not settle, and force the hasher busy
  through an internal name of lane 0, as the top-level tests `hash_overrun`
  and `hash_overrun_pass2` do. The string testbenches repeat much of the
  release 1.1 parser testbenches rather than sharing it. In the smoke set
  the full rate of pass two with string keys is only reported, as an egress
  figure (3.275 Gb/s of payload in `string_full_rate`), and checked by the
  parser unit tests alone; the 32 MiB string tests show it at the egress
  limit. A hasher held in pass two fails its batch with REGION_BOUND, which
  ranks above HASH_OVERRUN, so the manager's pass-two overrun branch is
  reached in unit tests only. The top-level check that lane 0's overrun flag
  was set fails on a planted flag that is never set
  (`hash_overrun_pass2_port`). A pass-two lane now stalls the splitter at
  seven rows instead of five.
- SLOT_STRING keeps its value through a core reset and clears only at
  power-on. In release 2.1 a host written for release 1.1 still gets a
  string column when string-key software left a SLOT_STRING write that no
  accepted validation followed, when it validates a string descriptor that
  it did not write, or when it writes only SLOT_BASE or SLOT_PARTITIONS of
  such a slot (interface manual, string column scope). The identification
  steps miss two core resets within them when one covers the RESET_CAUSE
  read, and the host steps that bracket a descriptor write with
  RESET_CAUSE and WRITE_REFUSED (design review W2 to W5) have no test. The
  expected values of the string column scope tests come from the reference
  model's slot, which was written with the RTL.
- The training record tests compare the record with the testbench's own
  models of DELAYF and IDDRX2F (25 ps a tap, a 120 ps aperture), within one
  tap, so they say nothing of a real board. No top-level test checks that
  the record stays fixed while `train_valid` is high; a planted write enable
  that rewrites the record while the link is up would pass the smoke set
  (caught by neither test, judged from the trainer's code). The trainer and
  the register port each keep a core_clk copy of the record (160 flops
  each).
- The SDRAM device model of the testbench takes a gap of more than 7.8 us
  between refreshes as legal when the controller initializes the device
  again after it, which it does when it leaves a reset (boundary_board gives
  10.2 us). The model does not forget the words stored before such a gap.
  No controller can refresh while held in reset, and a reset drops every
  staged batch, but a real device's behaviour over such a gap was not
  checked (verification plan, SDRAM devices).
- With one egress frame error just ahead of a table, the budget gives 46.1
  us with 16 frame places at a NAK round trip of 10 us, so 50 us holds for a
  round trip up to 13.9 us (specification, table latency; design review L2
  and V2). This is derived, not measured: the one-error tests
  (`egress_ack_hold_two_tables_nak`, `egress_two_tables_nak`, 20.5 us) do
  not fill the ingress frame buffer ahead of the last row, which the budget's
  largest term assumes. The stall allowance of 16 places is 2.19 us within a
  batch, but only 0.51 us at a batch boundary, where the wait for staging's
  last bursts is derived at up to 1.81 us, so the link can idle up to 1.30
  us once a batch (0.20% of the smallest full-rate batch); the longest stall
  measured at a boundary was 0.51 us. A retrain or a tx reset while a table
  is due (L4), a hold longer than about 360 us (L3) and a batch that fails
  in pass two under a hold (L5) are outside the 50 us, each stated in the
  specification. Their tests pass (`egress_link_down_table`,
  `egress_ack_hold_retrain`, `egress_ack_hold_retrain_due`,
  `egress_hold_slot_reuse`), but the testbench's receiver keeps its
  alignment through a retrain, so its training lasts only until its next
  link state report, and L5's case of 2,330 line words beside four tables
  was not reached. `egress_probe_ack_burst` takes ACKs inside a probe's
  burst at the top level. The egress unit tests `probe_ack_burst_2` and
  `_10` fail with the guard on the probe frame's words removed, but only on
  their check that no frame is written until the probe has been read: the
  probe itself still arrives intact, because at least 51 words lie ahead of
  the write pointer up to the probe's frame and the probe is read 39 or more
  clocks before a new frame could reach it, so the guard protects no data
  at the specification's sizes (verification plan, egress link under held
  acknowledgements).
- The smoke set does not catch the planted fault `batch_open || !frame_end`
  in the ingress framer's open flag after a committed frame: no top-level
  test depends on the open flag that a committed END frame leaves. The
  ingress unit test catches it (row 8 of the planted-fault table, 51 passed,
  7 failed on the tree of 273d456), and row 7 plants a fault in the commit
  condition that the smoke set catches.
- The 32 MiB full-length tests take about 85 minutes each (5,026 to 5,198
  s) and `alternate_32m_1m` 7,153 s, side by side in the release run of
  4cbf0e7, which took about 136 minutes in all. CI (`.ci/run` on a clean
  clone with an empty HOME) took about 24 minutes on 591e3e9 alone, mostly
  in five testbench builds of about ten minutes each. The smoke builds now
  compile the testbench's 9 MB coroutine at -O0 and the planted rows of the
  smoke set share one build (verification plan, CI time). With the tests of
  release 2.1 in (48 smoke tests, 192 checks, 12 planted rows), CI passed in
  941 s on the tree of 877c6df while four place and route seeds and an
  egress test ran beside it, and in 665 s on 1dbfedc while the hold, reset
  timing and crossing checks of four seeds ran beside it. With the tests of
  release 2.2 (61 smoke tests, 228 checks), CI passed on 65ac207 in about 25
  minutes while the release run's place and route and full-length set ran
  beside it, on 8ad5c46 in 906 s on an otherwise idle machine, and on
  4cbf0e7 in about 17 minutes beside its release run.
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
  figures, and leaves the IDDRX2F transfers 0.057 ns of hold slack on seed 2
  of release 2.0, so a gearbox skew above about 0.55 ns would break them.
  Hold at the I/O registers and the gearbox resets released under a stopped edge
  clock are left to the interface budgets and the gearbox sequences.
- The interface budgets are arithmetic on marked figures. No pad timing was
  analysed and nothing was measured on hardware. From the budgets: with
  DELAYF taps shorter than 22.6 ps the trained point can sit up to 82 ps off
  centre, training accepts an eye of 8 taps (200 ps), a lane 9 or more bits
  away from lane 0 aliases by one training period, which training cannot see
  and every frame's CRC would then fail. Only the core PLL takes ref_clk on
  its dedicated input. The SDRAM and tx PLLs take it over general routing
  (2.36 and 8.44 ns on seed 1 of release 2.0), assumed to add 50 ps p-p for
  each ns (118 and 422 ps p-p). With it the interface budgets still close:
  SDRAM write setup 0.38 ns (0.4 before), read capture 1.21 ns (1.3), egress
  eye 338 ps (400), status receiver 5.49 ns of its guard sample, and input
  jitter of 286 and 894 ps p-p against the 1,000 ps that the SDRAM and tx
  PLLs tolerate (clock and reset plan, reference jitter from general
  routing).
- In the top-level tests the crossing assertions' check of the far side
  never fires for a FIFO or pulse crossing, because only a board reset holds
  the far side long enough and it also holds the near side. A CONTROL reset
  of the SDRAM domain lasts about three SDRAM clocks. The check itself fires
  on five plants in its own testbench outside the card (`make cdc-checks`,
  in CI). The first-clock probes cover the 16 FIFO crossings on an idle
  card, by forcing signals inside it, and not the synchronizers.
- The ingress trainer's phase counter, time-out timer and training-word
  flag kept 6 to 9 LUT levels in the out-of-context runs up to run 19
  (runs/ooc_ing.md). ing_train of 645ba12 synthesized alone with
  `synth_ecp5 -nowidelut` gives the phase counter five. Since 65ac207 the
  counter reads the registered tap flag, and it is the worst rx_clk path of
  no seed in runs 21 and P3. On 4cbf0e7 the counter's load from the
  training-word flag is again the worst rx_clk path of seed 2 (5.58 ns,
  179.37 MHz). No level count of the whole card's netlist is made.
- LUT estimates are exceeded: staging 7,416 LUT cells against 6,000 since
  its write FIFOs moved to distributed RAM (6,602 before; the staging
  out-of-context target fails its area check, runs/ooc_sdr.md), egress
  4,227 against 3,000 in release 1.1, batch manager 4,831 LUT4 against 2,600
  (each from its unit's out-of-context record). The whole card places in
  60,915 of 83,640 LUT cells (release 2.0). The egress sender uses 18
  EBR against the estimate of 10, and staging 8 against 16.
- The card uses 204 of the 208 EBR (206 in release 2.0), and the floorplan binds every one, so a
  memory that grows needs the floorplan changed. The staging write FIFOs
  hold 32 entries, derived in the SDRAM interface budget for a worst case of
  21 that no test reaches (the unit test peaks at 10).
- Place and route is reproducible from the commit on this machine's tool
  builds (three clones in different folders gave one bitstream). A
  differently built nextpnr, other libraries or another CPU were not tried,
  and the out-of-context flows, the pin check's place and route and the
  self-tests still call nextpnr from wherever they run.
- The smallest batch at full rate is a known limit, because the requirements
  name none. In the release run of 2267c7f, 16 batches of 382,033 bytes at
  512 partitions gave 4.599 Gb/s of egress payload against 4.603 Gb/s on the
  RTL of the search (runs/full_length_32m.md), so the smallest sustaining
  size now lies above it, and was not searched again. The rate test passes or fails nothing on rate, since four slots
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
- Out of context the batch manager routes at 153.52 MHz on seed 1 of
  e04861b against 154.13 MHz before release 2.1, and at 133.42 to 146.95
  MHz over seeds 1 to 3 of 5935d25, the first commit of its pass-two read
  queue (runs/ooc_bm.md). Only seed 1 was routed on e04861b.
- The histogram lane's Murphi model runs with two banks, one bank user at a
  time, every row length 1 and entries mod 2 (runs/murphi_hst.md). The link
  model's second configuration leaves out the ingress link, credits and
  egress failures, and it takes a batch end marker without the line-share
  check that the RTL applies. Its third configuration, the sequence base
  after a reset, has one slot, one line frame a batch, batches that begin
  at the core and no egress failure, so a failed batch whose slot a reset
  frees is checked only by the egress unit test. It has no time, so the 50
  us wait is modelled as every earlier base request answered and its answer
  arrived or lost, a core reset is covered only through the egress sender,
  and it takes a base message in any state where the RTL takes one only
  after its burst (runs/murphi_link.md).
- A host egress receiver built for release 2.1 answers no base request
  word, so a release 2.2 card sends it no frame after power-on or a reset
  (interface manual, identification). The top-level tests of the sequence
  base put an older ACK ahead of the base answer after a tx reset in pass
  one and pass two and after a core reset. No test sends a base message
  before the base request word or during the 50 us wait, resets the card
  twice within 50 us (the link model's case) or leaves an older ACK behind
  a NAK and a link state report as its own case. The egress unit test
  `base_while_known` cannot fail on release 2.1, whose status receiver
  drops type 0x14, and was seen failing only on a copy of the sender that
  takes a base while the base is known.
- The row cut test with an rx reset (`row_cut_reset_rx`) shows the fault
  only when the CONTROL write lands from about 793 ns of the 867 ns data
  frame 5, because an earlier reset drops frame 4 from the frame buffer and
  cuts the batch at an earlier word. Its four resets are placed 805 to 859
  ns into the frame from the SPI model's fixed timing, and a placement
  outside the frame fails the test. The window was found with a probe on
  the parser input that is not in the tree. The reference model has no link
  events, so the test sets the expected LINK_ERROR or DOMAIN_RESET itself.
- The SDRAM device model's burst lengths other than 8, interleaved bursts,
  single-location writes and CAS latency 2 are checked only by the model's
  own testbench (`make sdr-test`), since the controller uses none of them,
  and a burst terminate is reported as a model error.
- The documents do not say that an end frame outside a batch is discarded.
  A begin frame inside an open batch whose pass one has already found a row
  or string fault fails that batch with that cause, not with LINK_ERROR.
- The block RAM model behind the netlist smoke set has not been compared
  with the vendor's model or with hardware (runs/gate_smoke.md). The netlist
  run is zero-delay.
- Each unit's tests were written with the unit, so they share its reading
  of the specification. The top-level testbench was written from the
  specification alone, without the RTL.
