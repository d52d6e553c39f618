# Routed delays of the clock crossings

Every clock crossing of the card is listed in the specification's crossing
table, and every listed crossing meets its bound on all four routed seeds of
commit 67d024a (`make cdc-delays FLOW_OUT=<the run's folder> FLOW_SEED=n`, n
= 1 to 4, each exiting 0 with "pass, every crossing is listed and within its
bound"). The same held on the four seeds of commit 2a7c6da, and on the four
seeds of the release commit 58d4c39, where `make release` ran the check
(886 crossing paths on seed 1, runs/release.md). The table gives the largest
routed arrival time of each row over the four seeds of 67d024a.

| From | To | Content | Paths (seed 1) | Max over seeds (ns) | Worst skew (ns) | Bound (ns) | Result |
|---|---|---|---|---|---|---|---|
| rx_clk | core_clk | frames and link error markers | 31 (6 memory) | 1.557 | 0.848 | 6.667 | pass |
| rx_clk | core_clk | link state, training state, clock activity | 5 | 1.383 | 0.532 | 6.667 | pass |
| core_clk | rx_clk | retrain request, next batch number | 19 | 3.102 | 0.914 | 6.667 | pass |
| core_clk | sdram_clk | staging writes, read requests | 245 (100 memory) | 4.649 | 0.843 | 8.000 | pass |
| sdram_clk | core_clk | pass-two read data | 108 (8 memory) | 1.761 | 0.733 | 8.000 | pass |
| core_clk | tx_clk | lines, messages | 159 (129 memory) | 1.603 | 0.649 | 6.667 | pass |
| tx_clk | core_clk | slot acknowledged, egress failure, link state | 18 (4 memory) | 1.424 | 0.532 | 6.667 | pass |
| pins | core_clk | SPI, reset | 6 | 2.979 | | 11.111 | pass |
| pin | tx_clk | egress status pair | 1 | 1.731 | | 6.667 | pass |
| tx PLL | core_clk | egress PLL lock | 1 | not timed | | | no bound |
| sdram_clk | core_clk | SDRAM domain reset | 1 | 1.149 | | 11.111 | pass |
| core_clk | rx_clk, tx_clk, sdram_clk | domain reset requests | 29 | 4.632 | | 6.667 | pass |
| core PLL | core_clk | PLL lock | 4 | not timed | | | no bound |
| sdram PLL | sdram_clk | PLL lock | 7 | not timed | | | no bound |
| core_clk | rx_clk, tx_clk | edge clock stop, divider and gearbox resets | 23 | 3.724 | | 11.111 | pass |
| core_clk | tx_clk | retrain request | 1 | 1.161 | | 6.667 | pass |
| tx_clk | core_clk | replay and retrain counts | 32 | 1.404 | 0.685 | 6.667 | pass |
| rx_clk | core_clk | frame count and next batch number at training | 32 | 1.343 | 0.631 | 6.667 | pass |
| sdram_clk | core_clk | staging write done | 4 | 1.196 | | 11.111 | pass |

The tightest margin is again a domain reset request, 4.632 ns against
6.667 ns. The first runs, on commit a0478f5, are described below. They
found the unlisted crossings and the unsynchronized egress PLL lock that
commit b6fbe2e added to the table and fixed.

## Method

`scripts/cdc_delays.py` reads the routed design that `nextpnr-ecp5 --write`
produces and the report of `--report --detailed-timing-report`. It traces the
clock pin of every register, block RAM, LUT RAM and I/O register back through
DCCA, ECLKSYNCB, the edge clock buffer and CLKDIVF to a PLL output or a pin,
and names the clock by the row of the specification's Clocks table whose
names appear on the way ($glbnet$core_clk is core_clk, egress.tx_clk and
tx_eclk are tx_clk). The read capture output of the SDRAM PLL carries no name
of its own and takes the row of its PLL, so sdram_capture_clk is sdram_clk,
as the Clocks table says. Pins and PLL lock outputs are sources without a
clock.

Every end port that a register of another clock reaches, directly or through
LUTs, carry chains and LUT RAM read ports, is traced back to its start
registers. Each such start and end pair is a crossing path. A block RAM with
its write port on one clock and its read port on another is one path, and so
is a LUT RAM read into a register of the reading clock. Each path is then
matched by its hierarchy names to a rule, and each rule to a row of the
crossing table in the specification (section Clocks, resets and crossings),
which the script reads from the document itself. A path that fits no rule, or
a rule whose row is missing from the table, is an unlisted crossing.

The routed delay of a path is the arrival at its end port in
`detailed_net_timings`: clock to output of the start register, LUTs and
routing, minimum and maximum. The skew of a bus is the largest maximum less
the smallest minimum over its bits.

## Bounds

A Gray-coded pointer or counter may change once every source clock. If every
bit of one change reaches its synchronizer sooner than the next change can
start, a capture edge sees at most one bit in flight. The skew must therefore
stay below the source period. The maximum delay is held to the same figure,
which also keeps the pointer's latency within one more destination clock.
A multi-bit value held stable while its qualifier crosses (the next batch
number to rx_clk, the frame count and batch number at training to core_clk)
is held by the RTL for many clocks before the qualifier moves, so a bound of
one source period on skew and on maximum delay leaves all of that hold
untouched. The check uses the smaller of the two periods for both kinds,
which is never looser.

A single-bit synchronizer input, a toggle or a pin must arrive within one
destination period, so that its first flop captures it on the next edge and
the latencies that the handshakes count on hold. A reset assertion into the
asynchronous preset of a reset synchronizer gets the same bound. The edge
clock stop, divider reset and gearbox resets are sequenced on core_clk and
must settle within one core_clk period, so that the sequence keeps its clock
spacing. FIFO memory paths get no bound, because a word is written before the
Gray pointer that makes it visible leaves the writing register and then
waits two destination clocks in the synchronizer. PLL lock outputs have no
launch edge and nextpnr does not time them.

| Kind | Bound on maximum delay and skew |
|---|---|
| Gray pointer or counter, value held stable | min(source period, destination period) |
| Synchronizer input, toggle, pin, reset assertion | destination period |
| Edge clock stop, divider and gearbox reset | core_clk period |
| FIFO memory, PLL lock | none |

Gray pointers, held values and clock controls must go flop to flop. A
synchronizer input may pass LUTs only when its whole input cone has one
source (the inverted tx PLL lock into pll_watch), because a function of one
signal cannot glitch. A reset assertion may pass the LUTs that combine reset
sources, because the assertion is asynchronous by design and only its
release is synchronized. Its end must be the asynchronous preset of a
reset synchronizer, a register whose input is a constant or a register on
the same reset.

The check fails on a missing or unreadable input, a missing report section, a
report that names cells absent from the routed design, a crossing that
nextpnr timed and the netlist walk did not find, an unlisted crossing, a
method broken by a LUT, a reset assertion into a register that is no reset
synchronizer, a bound exceeded, a timed path with no routed delay, and a
listed row or rule with no path.

## Runs

```
make cdc-delays FLOW_OUT=/var/cache/irbid-part/build/pnr_a0478f5 FLOW_SEED=1   # and seeds 2, 3, 4
python3 scripts/cdc_delays.py --spec build/cdc/delays/spec_proposed.rst \
    .../pnr_a0478f5/seed<n>/routed.json .../pnr_a0478f5/seed<n>/report.json
make cdc-delays-selftest FLOW_OUT=/var/cache/irbid-part/build/pnr_a0478f5 FLOW_SEED=1
```

The routed designs are those of commit a0478f5, seeds 1 to 4, placed and
routed by `make pnr` (nextpnr 0.11.1). The same check ran first on commit
894262f seed 1, which was routed under a wrong clock constraint, and found the
same 853 paths and the same 23 errors. Each run takes about 7 s.

With the specification as committed, every seed fails with 23 errors, all of
them unlisted crossings. Every listed row has paths and meets its bound. The
second command uses a copy of the specification, made in build/ and not
committed, with the rows proposed below added to the crossing table. Every
seed then fails with one error, the egress PLL lock sampled by
`egress.core.reset_source`. The table gives the
second run, with the maximum delay of each seed.

| From | To | Content | Paths | Max (ns), seeds 1/2/3/4 | Worst skew (ns) | Bound (ns) | Result |
|---|---|---|---|---|---|---|---|
| rx_clk | core_clk | frames and link error markers | 31 (6 memory) | 1.616 / 1.657 / 1.409 / 1.783 | 1.074 | 6.667 | pass |
| rx_clk | core_clk | link state, training state, clock activity | 5 | 0.922 / 1.117 / 1.109 / 1.131 | 0.211 | 6.667 | pass |
| core_clk | rx_clk | retrain request, next batch number | 19 | 2.959 / 3.027 / 2.842 / 2.971 | 0.755 | 6.667 | pass |
| core_clk | sdram_clk | staging writes, read requests | 245 (100 memory) | 4.271 / 4.328 / 4.315 / 3.243 | 0.752 | 8.000 | pass |
| sdram_clk | core_clk | pass-two read data | 108 (8 memory) | 1.899 / 1.643 / 2.076 / 1.850 | 1.105 | 8.000 | pass |
| core_clk | tx_clk | lines, messages | 159 (129 memory) | 1.532 / 1.422 / 1.377 / 1.301 | 0.611 | 6.667 | pass |
| tx_clk | core_clk | slot acknowledged, egress failure, link state | 18 (4 memory) | 1.264 / 1.318 / 1.526 / 1.336 | 0.462 | 6.667 | pass |
| pins | core_clk | SPI, reset | 6 | 2.170 / 2.586 / 2.210 / 2.696 | | 11.111 | pass |
| pin | tx_clk | egress status pair | 1 | 1.058 / 0.817 / 1.058 / 0.823 | | 6.667 | pass |
| tx PLL | core_clk | egress PLL lock | 1 | not timed | | | no bound |
| sdram_clk | core_clk | SDRAM domain reset | 1 | 0.915 / 1.187 / 0.914 / 1.109 | | 11.111 | pass |
| core_clk | rx_clk, tx_clk, sdram_clk | domain reset requests (proposed) | 15 | 4.870 / 4.684 / 4.373 / 5.354 | | 6.667 | pass |
| core PLL | core_clk | PLL lock (proposed) | 4 | not timed | | | no bound |
| sdram PLL | sdram_clk | PLL lock (proposed) | 3 | not timed | | | no bound |
| core_clk | rx_clk, tx_clk | edge clock stop, divider and gearbox resets (proposed) | 23 | 3.210 / 3.200 / 2.696 / 3.204 | | 11.111 | pass |
| core_clk | tx_clk | retrain request (proposed) | 1 | 0.922 / 1.338 / 1.209 / 1.270 | | 6.667 | pass |
| tx_clk | core_clk | replay and retrain counts (proposed) | 32 | 1.131 / 1.122 / 1.096 / 1.121 | 0.424 | 6.667 | pass |
| rx_clk | core_clk | frame count and next batch number at training (proposed) | 32 | 1.153 / 1.196 / 1.381 / 1.163 | 0.672 | 6.667 | pass |
| sdram_clk | core_clk | staging write done (proposed) | 4 | 0.918 / 0.973 / 0.914 / 0.941 | | 11.111 | pass |
| PLL lock tx_clk | core_clk | not listed: egress.core.reset_source | 1 | not timed | | | FAIL |

The tightest margin is the rx domain reset on seed 4, 5.354 ns against
6.667 ns, from the core reset and `hold_rx` through one LUT into the
asynchronous preset of `ingress.core.rx_reset_chain`. The widest Gray bus
skew is 1.105 ns against 8.000 ns, on a read FIFO pointer of the staging.

```
| ingress.core.buffer.write_pointer_sync.stage0 | Gray code | 12 | 1.117 | 0.408 | 6.667 | pass |
| ingress.core.next_batch_sync.stage0 <- core.manager.next_batch | value held stable | 16 | 2.959 | 0.615 | 6.667 | pass |
cdc_delays: error: unlisted crossing PLL lock tx_clk -> core_clk: 1 path(s) into egress.core.reset_source, e.g. clocks.tx_pll.LOCK -> egress.core.reset_source_TRELLIS_FF_Q.DI (data, 1 LUT levels)
```

## Crossings missing from the table

These crossings were in the RTL and synchronized, but the crossing table of
a0478f5 did not list them, so the check reported them as unlisted. The rows below are
worded so that the check's rules find them, and the second run above used
exactly these rows. The last row of the committed table also needs to be
split, because RST starts a new row at `sdram_clk` in its first column.

| From | To | Content | Method | Where |
|---|---|---|---|---|
| tx PLL | core_clk | egress PLL lock | two-flop synchronizer | irbid_top pll_watch |
| sdram_clk | core_clk | SDRAM domain reset | two-flop synchronizer | sdr_stage sdram_reset_sync |
| core_clk | rx_clk, tx_clk, sdram_clk | domain reset requests | asserted asynchronously, released by two flops | ing_core rx_reset_chain, egr_core tx_reset_sync, clk_reset sdram_sync |
| core PLL | core_clk | PLL lock | asserts the domain reset asynchronously, three flops at power-on | clk_reset core_sync, seen_lock |
| sdram PLL | sdram_clk | PLL lock | asserts the domain reset asynchronously | clk_reset sdram_sync |
| core_clk | rx_clk, tx_clk | edge clock stop, divider and gearbox resets | sequenced on core_clk while the edge clock is stopped | ing_core stop_q, divider_reset_q; egr_core eclk_stop, divider_reset |
| core_clk | tx_clk | retrain request | toggle synchronizer | egr_core retrain_crossing |
| tx_clk | core_clk | replay and retrain counts | Gray-coded counters, two-flop synchronizers | egr_core status_sync |
| rx_clk | core_clk | frame count and next batch number at training | values held stable while the link code crosses | ing_core state_sync |
| sdram_clk | core_clk | staging write done | toggle synchronizer a channel | sdr_stage marker_pulse |

One crossing is not synchronized as its row says. In `irbid_top.v` the egress
link's `tx_rst_request` includes `~tx_pll_locked`, and `egr_core.v` registers
it once in `reset_source` together with `core_rst`, so the asynchronous PLL
lock reaches a core_clk register through a LUT and drives the egress start
sequence from that one flop. The synchronized `tx_pll_lost` from `pll_watch`
would close it. Commit b6fbe2e made that change and added these rows to the
table.

## Planted faults

`make cdc-delays-selftest` (tests/cases/cdc/plant.py) writes planted copies
of a routed design and its report to build/cdc/delays/plants and requires
each one to fail with its own message, one that the unplanted run does not
print. On a0478f5 seed 1 all eight were caught (about two minutes,
most of it writing the copies):

| Plant | Message |
|---|---|
| a batch manager register wired to an rx_clk register | unlisted crossing rx_clk -> core_clk: 1 path(s) into core.manager.registers.base[*] |
| the same register cleared asynchronously by the reset pin | reset assertion into core.manager.registers.base[0]_TRELLIS_FF_Q.LSR does not reach a reset synchronizer |
| a LUT between the line FIFO's write pointer and its synchronizer | Gray code must go flop to flop |
| the egress status pin synchronizer renamed | crossing table row 'pin -> tx_clk: egress status pair' has no path in the routed design |
| one frame buffer write pointer bit at 9.0 to 9.1 ns | bound exceeded: Gray code ingress.core.buffer.write_pointer_sync.stage0: max 9.100 ns, skew 8.391 ns against 6.667 ns |
| report without detailed_net_timings | report: no detailed_net_timings section |
| report cut in half | cannot read report |
| routed design missing | cannot read routed design |

The harness itself failed once: its first version expected the unlisted
crossing message with the register's bit index, which the check prints as
`[*]`, and it reported `MISSED: unlisted crossing` with exit 1.

## Training record crossing

The training record crosses from rx_clk to core_clk as a record held in rx_clk and a two-flop synchronizer of the trainer's `link_up` (`record_sync`), and the ingress unit loads the record into its core_clk outputs once a training. Its row is in the crossing table of the clock and reset plan (section Crossings), with the bound derived there. The check reads that table beside the specification's (`--plan`, default doc/clock_reset.rst) and has two rules for the row: the synchronizer input (`ingress.core.record_sync.stage0` from `ingress.core.train.link_up`) and the record as a value held stable (`ingress.core.train_count`, `train_taps`, `train_eyes` and `train_offsets` from the trainer's `record_*`), both under the existing kinds and bounds.

At 3e79c5d the register port does not read the record yet (its core_top inputs are unconnected), so the card netlist drops it and `make cdc-delays` on a routed card must fail on the two rules with "no path found". The crossing was therefore checked on the ingress unit placed and routed out of context (`make -f mk/ing.mk ing-ooc`, which now also writes the routed design and the detailed net timings) with the new option `--unit ingress.core`. It names the unit's cells as in the card, takes the unit's clock ports as clock roots, starts no path at its other input ports, and checks only the rules and rows whose cells lie inside the unit.

```
make ing-ooc cdc-delays-ing
```

On the seed 1 run of a54707e it passes with 234 crossing paths. The rows of the unit are these, and the others print "not in ingress.core".

| From | To | Content | Paths | Max (ns) | Skew (ns) | Bound (ns) | Result |
|---|---|---|---|---|---|---|---|
| rx_clk | core_clk | frames and link error markers | 31 (6 memory) | 1.124 | 0.337 | 6.667 | pass |
| rx_clk | core_clk | link state, training state, clock activity | 5 | 1.165 | 0.068 | 6.667 | pass |
| core_clk | rx_clk | retrain request, next batch number | 3 | 1.008 | | 6.667 | pass |
| core_clk | rx_clk, tx_clk, sdram_clk | domain reset requests | 2 | 1.248 | | 6.667 | pass |
| rx_clk | core_clk | frame count and next batch number at training | 32 | 1.224 | 0.423 | 6.667 | pass |
| rx_clk | core_clk | training record | 161 | 1.374 | 0.676 | 6.667 | pass |

```
| ingress.core.train_count <- ingress.core.train.record_count | value held stable | 8 | 0.967 | 0.269 | 6.667 | pass |
| ingress.core.train_eyes <- ingress.core.train.record_eyes | value held stable | 64 | 1.257 | 0.559 | 6.667 | pass |
| ingress.core.train_offsets <- ingress.core.train.record_offsets | value held stable | 32 | 1.163 | 0.465 | 6.667 | pass |
| ingress.core.train_taps <- ingress.core.train.record_taps | value held stable | 56 | 1.374 | 0.676 | 6.667 | pass |
synchronizer input: rx_clk -> core_clk ingress.core.train.link_up_TRELLIS_FF_Q.Q -> ingress.core.record_sync.stage0_TRELLIS_FF_Q.M 1.105..1.171 ns
```

The card of 3e79c5d was placed and routed on seed 1 (`make pnr FLOW_SEED=1`) and checked with `make cdc-delays FLOW_SEED=1`. As expected it fails with three errors, all on the training record: no path for its synchronizer rule, none for its held-value rule, and its row has no path. The other 1,374 crossing paths, as many as in the release 2.0 run, are listed and within their bounds. The same routed seed met every clock (rx_clk 172.59 MHz, core_clk 94.61, sdram_clk 152.98, tx_clk 151.68), hold (`make hold-check`, worst slack 0.357 ns) and reset timing (`make reset-timing`, worst removal slack 0.252 ns), with 60,926 TRELLIS_COMB and 38,848 TRELLIS_FF, 8 flip-flops and 11 LUT cells more than release 2.0, since the record itself is dropped.

```
| rx_clk | core_clk | training record (tap, eye width and bit offset of each lane, training count) | 0 |  |  |  | FAIL |
cdc_delays: error: no path found for the rule sync rx_clk -> core_clk into ingress\.core\.record_sync\.stage0 (row 'training record (...)')
cdc_delays: error: no path found for the rule held rx_clk -> core_clk into ingress\.core\.train_(count|taps|eyes|offsets) (row 'training record (...)')
cdc_delays: error: crossing table row 'rx_clk -> core_clk: training record (...)' has no path in the routed design
```

Every record bit goes flop to flop into the M input of its core_clk flop. The out-of-context netlist has cell ports with no connection, which the check had rejected ("has 0 bits") and now skips.

Five planted inputs were run by hand on the same netlist, each in build/ and not committed, and the check failed on each with exit 1. The planted files were then deleted and the unplanted run passed again.

| Plant | Message |
|---|---|
| the plan's row renamed "training output" | crossing table row 'rx_clk -> core_clk: training output (...)' has no rule in this check, and unlisted crossing rx_clk -> core_clk: 64 path(s) into ingress.core.train_eyes (no row 'rx_clk -> core_clk: training record' in the crossing table), one for each of the five ends |
| the plan's Crossings section removed | clock and reset plan: no section 'Crossings' |
| one train_eyes bit at 7.0 to 7.1 ns in the report | bound exceeded: value held stable ingress.core.train_eyes <- ingress.core.train.record_eyes: max 7.100 ns, skew 6.402 ns against 6.667 ns |
| `record_sync` renamed in the netlist and report | unlisted crossing rx_clk -> core_clk: 1 path(s) into ingress.core.record_synchronizer.stage0, and no path found for the rule sync rx_clk -> core_clk into ingress\.core\.record_sync\.stage0 |
| the row's text shortened so that the next column starts inside it | clock and reset plan: table in 'Crossings' has text across a column gap |

## Not checked

- Clock tree delays are not in nextpnr's arrivals, so the skew between the
  clock pins of a bus's source or destination registers is not included.
- Only maximum delays are bounded, because hold between unrelated clocks has
  no meaning. Hold within each clock is checked separately (run record "Hold
  analysis of the routed card").
- PLL lock paths are not timed (9 paths, untimed in the table).
- Pin captures in I/O registers (the ingress data and SDRAM DQ, 144 ports)
  and output pads are interfaces with their own budgets. The 128 transfers
  from sdram_capture_clk to sdram_clk (at most 1.666 ns on seed 1) stay
  inside one row of the Clocks table and are not checked here.
- The rules match yosys's register names, which merging can change (the
  core reset register is named `staging.channel[0].core_reset_sync.d`). A
  renamed synchronizer shows up as an unlisted crossing or an empty rule, so
  the check fails rather than passing it.
- The check has run on the routed designs of a0478f5, 894262f, 2a7c6da,
  67d024a, 6d202d5 (seed 1) and 58d4c39 only.
- The training record crossing has been checked out of context only, on
  seed 1 of the ingress unit. In the card it has no path until the register
  port reads the record, and `make cdc-delays` fails on its two rules until
  then. Out of context, the paths from other units into the ingress unit's
  input ports are not seen, which the whole-card run covers.
