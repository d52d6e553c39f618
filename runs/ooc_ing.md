# Ingress link out-of-context timing

The ingress link was placed and routed on its own to check that its logic closes with a third of margin on both of its clocks: rx_clk at 200 MHz (150 MHz in use) and core_clk at 120 MHz (90 MHz in use). The run times `ing_core`, which holds everything behind the I/O primitives. The DELAYF, IDDRX2F, ECLKSYNCB and CLKDIVF in `ing_link` must sit at the pins and on the edge clock tree, so they cannot be placed out of context, and rx_clk enters `ing_core` as a port.

The run is `make -f mk/ing.mk ing-ooc`. It synthesizes with `synth_ecp5 -top ing_core`, constrains the two clocks with a pre-pack script (`ctx.addClock("rx_clk", 200)`, `ctx.addClock("core_clk", 120)`) and runs `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed 1`. The target fails unless the final Fmax line of each clock says PASS, four DP16KD are used (six before commit 355832b) and no MULT18X18D.

## Result

Run 13 (seed 1, default wide LUTs) met both clocks. Runs 14 to 17 are described further below, and run 17 is the current RTL.

```
Info: Max frequency for clock 'core_clk': 153.87 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock   'rx_clk': 207.00 MHz (PASS at 200.00 MHz)
```

| Resource | Used | Estimate |
|---|---|---|
| LUT4, logic | 2,320 | |
| LUT4, carry (CCU2C halves) | 530 | |
| LUT4, total | 2,850 | 2,600 |
| TRELLIS_COMB cells (report JSON) | 3,100 | |
| Flip-flops | 1,723 | |
| DP16KD | 6 | 6 |
| MULT18X18D | 0 | 0 |

The 1,536 x 71-bit frame buffer maps to six DP16KD through the PDPW16KD template (`mapping memory ing_core.buffer.memory via $__PDPW16KD_` in the yosys log). The LUT total is 10% over the estimate when the carry halves are counted and 11% under it when they are not. The per-lane sweep and eye logic of the training state machine is the largest part (1,002 LUT4 and 165 CCU2C of 2,362 LUT4 and 262 CCU2C when the same RTL is synthesized with `-noflatten`).

The remaining rx_clk critical path (4.83 ns) runs from the training tap counter through the timeout and phase-length logic into the phase counter. The core_clk critical path (6.50 ns) is the frame buffer's EBR read (4.26 ns clock to output) into the output register.

## Runs

Every run used seed 1 and the default wide LUTs. The figures are the final (routed) Fmax lines of each run's nextpnr log.

| Run | Change | rx_clk (MHz) | core_clk (MHz) | Logic LUT4 | Critical rx_clk path |
|---|---|---|---|---|---|
| 1 | first complete RTL | 70.55 | 140.73 | 2,208 | max and min of the eight lane offsets in one clock |
| 2 | lane offsets compared one a clock | 139.28 | 148.17 | 2,458 | buffer level, full flag, framer fault, batch number |
| 3 | CRC compare registered, overflow judged at frame end | 139.06 | 141.54 | 2,639 | 13-bit phase count compare into the lane scan |
| 4 | phase lengths on a down counter with a registered last flag | 147.28 | 147.56 | 2,434 | link up and halt into the fault and CRC enables |
| 5 | batch number increments precomputed, link up registered | 152.18 | 138.58 | 2,679 | fault into the frame datapath enables |
| 6 | frame datapath no longer gated by the fault | 136.57 | 142.19 | 2,426 | eye width compare into the training restart |
| 7 | eye and skew results registered | 158.65 | 143.12 | 2,403 | tentative pointer into the level flags |
| 8 | level flags from the registered pointer, fault acted on a clock later | 167.39 | 141.44 | 2,470 | CRC feedback through the bit-serial XOR form |
| 9 | CRC register rests at its initial value, no feedback mux | 179.28 | 147.12 | 2,445 | CRC feedback |
| 10 | CRC feedback as one flat XOR per bit | 178.86 | 156.10 | 2,380 | run length compare in the eye tracker |
| 11 | run length compared without the increment | 176.87 | 142.94 | 2,332 | lane offset scan mux into the compare |
| 12 | scanned offset registered | 182.32 | 145.18 | 2,380 | CRC shift of the incoming word |
| 13 | incoming word shifted with the same flat XOR | 207.00 | 153.87 | 2,320 | training timeout and phase counter |
| 14 | header fault split from the commit, cause decoded without it, batch_valid and link_up from flops | 202.96 | 143.35 | 2,278 | training tap counter carry into the tap reset |
| 15 | write data rebuilt every clock from flags set a clock early, commit outcomes registered at the CRC word, training word flag per lane, read pointer decoded by halves | 214.87 | 143.18 | 2,257 | frame buffer level compare |
| 16 | training phase length loaded in the first clock of a phase, restart and retry acted on a clock later | 194.89 ! | 146.54 | 2,243 | frame buffer level compare |
| 17 | trainer of run 14 again, with its training-word flag brought out | 197.67 ! | 147.89 | 2,249 | buffer full flag into the marker write |

Run 1 failed because the largest and smallest lane offsets were found by a chain of eight signed compares in one clock. The compare was made serial, one lane a clock, which costs seven clocks in a training of about 40,000.

Runs 2 to 8 moved decisions off the framer's fault path. The CRC check and the buffer's full test now end in registers, an overflow is judged when the frame ends (the writes that found the buffer full are dropped and the frame is rolled back), and a fault is acted on one clock after it is seen. The frame datapath runs on for that clock, which is harmless because its writes are rolled back with the frame. The training state machine replaced its 13-bit phase compares by a down counter with a registered last flag, and its eye and skew decisions by registered flags.

Runs 9 to 13 shortened the CRC. Written as the bit-serial loop of the reflected algorithm, the 32-bit update mapped to five or six LUT levels. Written as one XOR per bit over a mask computed at elaboration (at most 17 register bits and one data bit), and with the register resting at all ones between frames so the feedback has no mux, it fits in the clock.

## Header fault and registered ports (run 14)

In the routed card at commit 10c17ee (seed 3) the worst rx_clk path was 6.45 ns of the 6.67 ns period with nine LUTs. It ran from link_up through the framer's halt and commit decision, the short-frame flag after that commit, the header check and the fault cause into `failing_cause`. A header that directly follows a CRC word had to wait for that frame's commit before the short-frame rule could be judged, and the cause decode repeated the whole fault condition.

The short-frame flag that a frame would leave behind if it commits is now registered at its CRC word (`short_if_commit`). In the clock after the CRC word the header is judged against that flag, and otherwise against `short_seen`. A frame whose CRC fails raises a CRC fault in that clock anyway, so the header check never needs the commit result. The cause only matters when a fault is raised, so it is decoded from the retrain, CRC and training-word flags without the header check, and `header_bad` folds the idle test into the registered header classification. Framing and markers are unchanged, and the unit test now sends a data frame directly behind a short one in the same batch and expects a framing marker that names the open batch.

batch_valid and link_up now leave the link from flops reset asynchronously by the read-side block, which the core reset and the rx reset request set asynchronously. The two ingress waivers of the crossing check are removed.

Both trees were run with the same tools and command. The tree before is the RTL of 6d202d5, synthesized and placed by the commands of `make ing-ooc` in a scratch folder.

| Seed | rx_clk before (MHz) | rx_clk after (MHz) | core_clk before (MHz) | core_clk after (MHz) |
|---|---|---|---|---|
| 1 | 202.96 | 202.96 | 155.50 | 143.35 |
| 2 | 200.96 | 201.73 | 146.52 | 147.80 |

After the change (`make -f mk/ing.mk ing-ooc ING_SEED=1` and `ING_SEED=2`) both clocks pass on both seeds with 2,278 LUT4, 262 CCU2C, 1,739 flip-flops and 6 DP16KD. The rx_clk critical path of seed 1 (4.93 ns) is the training tap counter's carry chain, two LUTs and a wide-LUT mux into the tap register's reset, and that of seed 2 (4.96 ns) is the framer's word count into `write_data`, five LUTs. In the default wide-LUT mapping of this run the framer's fault path was not the worst path before the change either, so the out-of-context run does not show the gain. The card is synthesized with `-nowidelut`, and the routed card was not run on this tree.

```
Info: Max frequency for clock 'core_clk': 143.35 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock   'rx_clk': 202.96 MHz (PASS at 200.00 MHz)
```

## Write data and commit outcomes (runs 15 to 17)

In the routed card on the working tree based on 21f25a4 (the SDRAM reset copies), rx_clk fell to 152.30 and 153.19 MHz on seeds 1 and 4. The worst rx_clk path on all four seeds ran from the framer's `words_left` or the trainer's `link_up` into `write_data`, 6.06 to 6.57 ns with 8 LUT levels. `write_data` was loaded only in a payload write slot, so every one of its 71 bits held its value behind an enable built from `link_up`, `halted`, the frame state, `upper_half` and a 7-bit compare of `words_left` with zero. Its data came from a case on the 4-bit frame type, an adder on the last byte count, and a marker word that overrode it behind `failing`, `marker_pending`, `rollback` and `write_full`. abc9 mapped enable and data as one cone, and how deep it came out depended on the rest of the netlist. The framer's `next_number` and `marker_number` had 6 levels, because a commit decision (`link_up`, `halted`, `checked`, `frame_good`, the frame kind) selected between the outputs of two 16-bit adders.

The buffer samples `write_data` only with `write`, so the word is now rebuilt in every clock without an enable. A pending marker selects the marker word, which never meets a payload write because the framer stays halted from the fault until its marker is written. Otherwise every field comes from a flag set a clock early: `last_word` for `words_left` reaching zero, the kind and data flags and the last-word byte count from the header, `take_current` and `take_upper` for the lane select, and `lower` holds the previous word already masked for a begin or end frame. Each bit of `write_data` is a function of at most five flops. `write` and `write_data` keep their timing. The only words that change are those of writes that a fault rolls back in the same clock, from a malformed begin or end header with one payload word.

What a commit would leave behind (open flag, open number, next number, and the marker and next number if a fault hits the commit clock) is registered at the CRC word, one clock before the commit. `begin_number + 1` and `next_number + 1` are registered, which is safe because a begin number is loaded two clocks before its CRC word and `next_number` never changes in the clock before a CRC word or a fault with no open batch. The batch number load after an rx reset comes from a flop. The framer takes the training-word flag from the trainer, which already registered the same compare of `word`, in place of its own copy. The rx side of the frame buffer decodes each half of the synchronized read pointer alone in its first stage and folds bit 6 into the lower half in the second, in place of a chain of six XORs. No behaviour at the unit's ports changed, and no latency was added.

Two changes to the trainer were tried and dropped. Run 15 registered the run-length compares, the end-of-sweep tap test, the sequence check and the time-out timer's clear a clock early, and built the training-word flag from nibble flags per lane. It reached 214.87 MHz out of context, but the card netlist (`make synth`) then had 9 LUT levels into the phase counter, against 7 for the RTL of 908de8f. Run 16 also loaded each phase length in the phase's first clock from a one-hot state and acted on a restart, time-out or failed sweep a clock later. Out of context it failed at 194.89 MHz on the frame buffer's level compare (5.13 ns, of which 3.2 ns routing, and logic that runs 15 to 17 share). In the routed card (`make -j2 pnr-seed-1 pnr-seed-4`) rx_clk fell to 141.34 and 136.35 MHz on seeds 1 and 4. The worst path on both started at the rx reset synchronizer, took 2.7 ns of routing to the training start and passed six LUTs of the one-hot next-state logic:

```
clk-to-q  0.40  ingress.core.rx_reset_sync.d_TRELLIS_FF_Q
routing   2.70  ingress.core.train.retry_LUT4_C_Z_LUT4_C
...
setup     0.29  ingress.core.train.state_..._TRELLIS_FF                          7.08 ns (seed 1)
```

Run 17, the current RTL, keeps the trainer of 908de8f and only brings its training-word flag out as a port.

LUT levels ahead of every rx_clk flip-flop input, counted by `scripts/lut_levels.py --clock` on two `-nowidelut` netlists: `ing_core` alone (`synth_ecp5 -nowidelut -top ing_core` on the files of `ING_CORE_RTL`) and the whole card (`make synth`, clock net `ingress.core.rx_clk`, with the I/O and clock primitives and `clk_reset_copy` passed as `--source`). The before figures are for the RTL of 908de8f. That fresh synthesis maps `write_data` in 7 levels, where the netlist of the place and route record had 8.

The script gained `--clock` and `--source` for this count. On the `ing_core` netlist of 908de8f, `--clock rx_clk --max 5` exits with status 1 (`lut_levels: 6 levels, limit 5`), an unknown clock net exits with status 2, and so does the card netlist without `--source` (`cell clocks.core_pll has unsupported type EHXPLLL`).

| Netlist | 908de8f, deepest | 908de8f, endpoints over 5 | Run 17, deepest | Run 17, endpoints over 5 |
|---|---|---|---|---|
| `ing_core` | 6 | 55 | 6 | 36 |
| card | 7 | 98 | 9 | 33 |

In both netlists of run 17 every framer and frame buffer input has at most 5 levels, where 908de8f had up to 7 (`write_data`), 6 (`next_number`) and 6 (`read_seen`). Every rx_clk input with more than 5 levels is now in the trainer: its phase counter (`remaining`, `last`, 6 to 9 levels), its time-out timer (6), a lane's best run (6, `ing_core` only) and its training-word flag (6, card only). The phase counter had 7 levels in the 908de8f card netlist from the same source, so its depth moves with the rest of the netlist. Its load is a priority mux of eleven arm sites and the restart, which is what runs 15 and 16 tried to cut.

Out of context (`make -f mk/ing.mk ing-ooc`, seed 1):

| Figure (seed 1) | 908de8f | Run 17 |
|---|---|---|
| rx_clk (MHz) | 202.96 | 197.67 ! |
| core_clk (MHz) | 143.35 | 147.89 |
| LUT4 / CCU2C / PFUMX | 2,278 / 262 / 349 | 2,249 / 262 / 320 |
| Flip-flops | 1,739 | 1,840 |
| DP16KD / MULT18X18D | 6 / 0 | 6 / 0 |

```
Info: Max frequency for clock 'core_clk': 147.89 MHz (PASS at 120.00 MHz)
ERROR: Max frequency for clock   'rx_clk': 197.67 MHz (FAIL at 200.00 MHz)
```

The worst rx_clk path of run 17 (5.06 ns, five LUTs and 3.6 ns of routing) runs from the frame buffer's `read_blocked` through `write_full` into the framer's marker write and `committed_frames`. Neither end changed, and in 908de8f the worst path was the trainer's tap counter at 4.93 ns, so out of context the gain on the framer is lost in placement on seed 1.

The 908de8f figures come from the same command with `ING_BUILD` pointed at a separate folder, before any change. The unit tests pass on run 17 (`make -f mk/ing.mk ing-lint ing-test ing-test-full`, 58 checks each), and the production-constant retrain times (271, 252, 269, 268 and 271 us) equal those of 908de8f.

## Training record (run 18)

The trainer now keeps a record of each lane's tap, eye width and offset with a training count (168 rx_clk flops with one enable), and the unit copies it into core_clk (160 flops loaded on one edge, a two-flop synchronizer and `train_valid`). Every new term ends in a flop, and the record's enable is a flop of the ready and done states gated by `link_up`, one LUT ahead of the 168 enables. The first build with the record also put the record's `best_length` loads beside the eye tracker's compare of `run_length` with `best_length`, and that compare into the enables of `best_length` and `best_start` (six LUTs and a carry chain, 5.11 to 5.25 ns) became the worst rx_clk path on seeds 2, 3 and 4. Both operands change only in the step state, which every sweep enters after at least a settle and a dwell, so the compare is now registered (`longer`) and read a clock old. The unit test asserts at every step clock that the registered flag equals the live compare (`make ing-test`, "run compare current at every sweep step").

All eight runs used the same command (`make -f mk/ing.mk ing-ooc`, `ING_SEED` = 1 to 4, the seeds other than 1 by the same nextpnr command in a scratch folder). The before figures are the RTL of f4a4d49, synthesized and placed by the same commands in a scratch folder. Seed 1 before reproduces run 17.

| Seed | rx_clk f4a4d49 (MHz) | rx_clk a54707e (MHz) | core_clk f4a4d49 (MHz) | core_clk a54707e (MHz) |
|---|---|---|---|---|
| 1 | 197.67 ! | 213.45 | 147.89 | 140.79 |
| 2 | 208.51 | 224.52 | 150.01 | 155.33 |
| 3 | 196.93 ! | 201.01 | 150.26 | 153.68 |
| 4 | 209.51 | 195.16 ! | 147.12 | 152.16 |

| Figure (seed 1) | f4a4d49 | a54707e |
|---|---|---|
| LUT4 / CCU2C / PFUMX / L6MUX21 | 2,249 / 262 / 320 / 6 | 2,262 / 269 / 356 / 15 |
| Flip-flops | 1,840 | 2,181 |
| DP16KD / MULT18X18D | 6 / 0 | 6 / 0 |

```
Info: Max frequency for clock 'core_clk': 140.79 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock   'rx_clk': 213.45 MHz (PASS at 200.00 MHz)
```

rx_clk meets 200 MHz on seeds 1 to 3 and misses on seed 4 (195.16 MHz), where the worst path is the framer's `halted` through `is_idle` and `checked` into the enable of `overflow` (5.12 ns, five LUTs, 4.0 ns of routing). The RTL of f4a4d49 missed on seeds 1 and 3, on the buffer's full flag into the framer's marker write and on the framer's commit into `next_number`. Neither end of these paths changed, and the worst path moves between the framer, the frame buffer and the trainer from seed to seed, so the aim is met on three seeds of four, as it was on two of four before. The record's crossing passed the routed-delay check on the seed 1 netlist (runs/cdc_delays.md, "Training record crossing").

The unit tests pass on a54707e (`make -f mk/ing.mk ing-lint ing-test ing-test-full`, 101 checks each). With the production constants the retrain times (271, 252, 269, 268 and 271 us) equal those of run 17, so the registered compare left the sweep unchanged, and the record changed no sooner than 39,603 rx clocks after `link_up` fell (7,091 with the shortened constants of `ing-test`).

Two builds in between are not the figures above. Both wrote the record from a loop variable that the trainer's main process also uses, which yosys reported as 32 conflicting drivers of `lane`. The first, without the registered compare, gave rx_clk 207.21, 195.81, 190.51 and 190.99 MHz on seeds 1 to 4, and the second, with it, 188.18, 197.43, 214.96 and 208.29 MHz. The record is now written from a generate loop, and synthesis reports no conflicting driver.

## Not met or not checked

- On a54707e, `make -f mk/ing.mk ing-ooc` passes on seed 1, and rx_clk misses 200 MHz on seed 4 (195.16 MHz) on a framer path that the record does not touch. LUT4 and carry halves come to 2,800 against the estimate of 2,600.

- `make -f mk/ing.mk ing-ooc` fails on run 17, with rx_clk at 197.67 MHz on seed 1 against the 200 MHz aim, on the buffer's full flag into the framer's marker write (above). Only seed 1 was run on runs 15 to 17. The frame buffer's level compare (a 13-bit subtract and three LUTs) was the worst path of runs 15 and 16 and is the next candidate, for example by comparing `tentative` with copies of the read pointer offset by the level thresholds.
## Frame buffer of 1,024 entries (run 19)

Commit 355832b cuts the frame buffer from 1,536 to 1,024 entries (16 frame places), as the credit loop allows (specification, frame credit loop), and rebuilds its read side. In the routed card of release 2.0 the worst core_clk path of seed 4 ran from the buffer's `out_data` through the batch manager's ready and back into the fetch and the RAM (10.79 ns, 8.88 ns of it routing, place and route record, section "String keys with registered egress control (d3be9fb)"). The fetch had to see `read_ready` in the same clock, because the two-word output queue kept one word a clock only by refilling on the pop.

The fetch is now decided from flops alone: the two pointers, the count of queued words and the word in flight. The RAM is read in every clock at bits 9:0 of the read pointer, and a word is kept only in the clock after its fetch, so the RAM's address comes straight from a flop and its enable is tied high. A third word in the output queue keeps the rate at one word a clock. `read_ready` now reaches only the queue's registers and `out_valid`. The block RAM output still passes one LUT and a PFUMX into the queue. Its output register was not used, because synthesis does not map it and an instance would need a DP16KD model in every simulation build of the card.

yosys maps the memory to four 1K x 18 blocks (`mapping memory ing_core.buffer.memory via $__DP16KD_` in the log, cells `buffer.memory.0.0` to `0.3` with `DATA_WIDTH_A` and `DATA_WIDTH_B` of 18 and `REGMODE_B` NOREG in the JSON netlist), and nextpnr reports `DP16KD: 4/ 208`.

Both trees were run with the same tools and the same commands. The tree before is the RTL of f4a4d49 (run 17), synthesized and placed by the commands of `make ing-ooc` in a scratch folder, and its seed 1 gave the figures of run 17 again.

| Seed | rx_clk before (MHz) | rx_clk after (MHz) | core_clk before (MHz) | core_clk after (MHz) |
|---|---|---|---|---|
| 1 | 197.67 ! | 214.96 | 147.89 | 164.18 |
| 2 | 208.51 | 213.68 | 150.01 | 160.15 |

```
Info: Max frequency for clock 'core_clk': 164.18 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock   'rx_clk': 214.96 MHz (PASS at 200.00 MHz)
```

| Figure (seed 1) | Run 17 | Run 19 |
|---|---|---|
| LUT4 / CCU2C / PFUMX | 2,249 / 262 / 320 | 2,338 / 253 / 427 |
| Flip-flops | 1,840 | 1,877 |
| DP16KD / MULT18X18D | 6 / 0 | 4 / 0 |

The worst core_clk path on both seeds is now the block RAM read into the output queue (`buffer.memory.0.0` to `next_data`, 6.09 and 6.24 ns, of which 4.26 ns is the RAM's clock to output). The worst rx_clk paths are in the trainer, the training-word flag on seed 1 (4.65 ns) and a lane's best run length into its best start on seed 2 (4.68 ns). The frame buffer's level compare and full flag, the worst paths of runs 15 to 17, no longer lead on these two seeds. The change costs 89 LUT4 and 107 PFUMX more in all, and 37 more flip-flops.

`make -f mk/ing.mk ing-ooc ING_SEED=1` and `ING_SEED=2` pass. The unit test passes in Icarus and Verilator (59 checks), including a new check that a full buffer drains one word a clock. That check failed with a longest run of two words on a copy of the buffer that fetched only below two queued words, and the copy was then deleted. The whole card was not placed and routed on this RTL, so the seed 4 path above is not yet re-measured in the card, and hold was not checked.

## Not met or not checked

- `make -f mk/ing.mk ing-ooc` failed on run 17, with rx_clk at 197.67 MHz on seed 1 against the 200 MHz aim, on the buffer's full flag into the framer's marker write (above). Run 19 passes on seeds 1 and 2, with at least 6.8% over the rx_clk aim and 33.5% over the core_clk aim, and seeds 3 and 4 were not run.
- The trainer keeps 6 to 9 LUT levels into its phase counter, time-out timer and a lane's best run, and its training-word flag has 6 levels in the card netlist. The aim of at most 5 levels on every rx_clk path is met for the framer and the frame buffer only.
- The LUT estimate is exceeded by 250 when carry halves are counted (run 13). Run 14 uses 2,278 LUT4 and 524 carry halves, 2,802 in all. Run 17 uses 2,249 LUT4 and 524 carry halves, 2,773 in all.
- Before run 14, seeds 1 and 2 were run on the RTL of run 13. Seed 2 (`make -f mk/ing.mk ing-ooc ING_SEED=2`) gave rx_clk 205.97 MHz and core_clk 151.54 MHz. With 3% of margin at 200 MHz on rx_clk, other seeds may miss 200 MHz while still meeting the 150 MHz in use.
- `-nowidelut` was tried twice (on the RTL of runs 5 and 9). In both the static placer did not converge (RAM overlap stuck at 33%, stopped after 4,000 to 4,500 iterations), so it has no figure and the default was kept.
- Hold was not checked, and the cross-domain paths that nextpnr lists (core_clk to rx_clk through `hold_rx` into the rx reset chain, rx_clk to core_clk through the link state synchronizer) were not bounded.
- The I/O primitives, the ECLK to SCLK transfer in IDDRX2F and the DELAYF controls are outside this run.

## Frame buffer, skid and training record together (run 20)

Run 20 is `make ing-ooc` with `ING_SEED` 1 to 4 on f9da9d0, each seed in a build folder of its own (`ING_BUILD=build/ing_ooc1` and so on), side by side with the card's place and route. Its ingress RTL is that of 645ba12: the frame buffer of run 19, the two-entry skid to the batch manager, the training record of run 18 and the trainer's time-out restarted on the registered `start`.

| Seed | rx_clk (MHz) | core_clk (MHz) | Worst rx_clk path | ns (routing) |
|---|---|---|---|---|
| 1 | 202.96 | 160.57 | framer `halted` to `next_number` | 4.93 (3.63) |
| 2 | 204.58 | 162.15 | buffer `read_blocked` to framer `committed_frames` | 4.89 (3.58) |
| 3 | **193.31** | 160.05 | trainer `tap` to `remaining` | 5.17 (3.42) |
| 4 | 206.06 | 163.43 | framer `halted` to `next_number` | 4.85 (3.56) |

Seed 3 misses the 200 MHz aim on the trainer's phase counter, which is also the worst rx_clk path of the whole card on three of its four seeds (place and route record, section "Release 2.1 closure (645ba12)"), and `make ing-ooc ING_SEED=3` exits non-zero. Seeds 1, 2 and 4 pass with 1.5% to 3.0% to spare. Every seed uses 3,076 TRELLIS_COMB, 2,363 TRELLIS_FF and 4 DP16KD. Hold was not checked.

## Registered tap flag (run 21)

The trainer compared `tap` with 127 on the way to its phase counter `remaining`, the worst rx_clk path of seed 3 in run 20 and of seed 3 of the whole card on 42b4f68 (place and route record, section "Release 2.2"). It now reads `tap_top`, registered a clock earlier, and an assertion checks the flag wherever it is read. Run 21 is `make ing-ooc` with `ING_SEED` 1 and 3 on cbc9b04 (`ING_BUILD=build/ing_ooc1` and `build/ing_ooc3`), side by side with the release run of 65ac207, whose ingress RTL is the same. Seeds 2 and 4 were not run.

| Seed | rx_clk (MHz) | core_clk (MHz) | Worst rx_clk path | ns (routing) |
|---|---|---|---|---|
| 1 | **192.68** | 164.42 | trainer `link_up` to framer `next_number` | 5.19 (3.89) |
| 3 | 202.55 | 164.64 | buffer `tentative` to `level_one_short` | 4.94 (3.12) |

Seed 3 now passes the 200 MHz aim, and the phase counter is the worst path of neither seed. Seed 1 misses it on the framer's frame number, whose enable takes the trainer's `link_up` (202.96 MHz on the same seed in run 20, with `halted` as its source), so `make ing-ooc ING_SEED=1` exits non-zero. Both seeds use 3,083 TRELLIS_COMB, 2,364 TRELLIS_FF and 4 DP16KD. Hold was not checked.
