# Whole-card place and route

## String keys with registered egress control (d3be9fb)

Commit d3be9fb registers the four terms that ended the missing tx_clk paths of 360b17f: the batch end marks take the acknowledgement step (`advance || base_reply`) from a flop a clock late, the retrain expiry sets `failure_pending` through a flop `failure_due`, `burst_left == 0` is kept as the flop `burst_idle` (with a simulation assertion that it equals the compare, seen failing on a planted wrong update), and the framer registers `seq_load` and `seq_base` while the sender lets the first frame go a clock after `base_known` to match. The marks and the failure both move a clock later, so events keep their old order. The RTL was placed and routed on four seeds with `make -k pnr-seeds` in a clone of 3788397 with the two egress files of d3be9fb, whose RTL is that of d3be9fb. Every clock meets on every seed, with no allow-fail or allow-unconstrained option, ecppack packed a bitstream of each, and the routed clock primitives sit on their planned sites (`check_pins.py --netlist`).

| Seed | core_clk (90) | sdram_clk (125) | rx_clk (150) | tx_clk (150) |
|---|---|---|---|---|
| 1 | 96.19 | 154.27 | 173.61 | 164.64 |
| 2 | 92.63 | 150.90 | 158.18 | 158.73 |
| 3 | 95.74 | 149.30 | 174.22 | 151.49 |
| 4 | 92.67 | 161.47 | 175.50 | 164.85 |

The least margins are tx_clk on seed 3 (1.0%) and core_clk on seeds 2 and 4 (2.9% and 3.0%). The worst paths (scripts/pnr_summary.py):

| Seed | Clock | Worst path | Delay (ns) | Routing (ns) |
|---|---|---|---|---|
| 1 | tx_clk | sender `ack_seq` to `tx_seq_next` | 6.07 | 3.49 |
| 2 | tx_clk | sender `retrain_timer` to `failure_due` | 6.30 | 4.72 |
| 3 | tx_clk | framer `seq_load_q` to the `build_seq` enable | 6.60 | 6.03 |
| 4 | tx_clk | sender reset to `timer_expired` | 6.07 | 4.84 |
| 1 | core_clk | lane 0 `lane_row_lead` to lane 3 combiner `merge_high` | 10.40 | 8.56 |
| 2 | core_clk | lane 0 `lane_row_lead` to lane 3 combiner `merge_high` | 10.80 | 8.96 |
| 4 | core_clk | ingress frame buffer `out_data` to its memory | 10.79 | 8.88 |

The seed 3 tx_clk path is one net of 6.03 ns from the framer's registered `seq_load` beside its state machine to `build_seq`, which sits beside the sender's window check. Both core_clk paths are routing across the lanes.

On every seed `make hold-check` passed (worst slack 0.357 ns fast and 0.471 ns slow on every clock), `make reset-timing` passed (139 reset registers, 16 synchronizer stages, 32 IDDRX2F transfers; worst removal slack 0.255 ns fast on seed 1 and worst IDDRX2F hold slack 0.057 ns fast on seed 2, after the assumed skews of the record "Reset and gearbox transfer timing"), and `make cdc-delays` passed with 1,374 crossing paths a seed.

Utilization, the same on every seed: 60,915 TRELLIS_COMB and 38,840 TRELLIS_FF of 83,640, 634 TRELLIS_RAMW, 206 of 208 DP16KD, 56 MULT18X18D and 3 EHXPLLL.

Out of context (`make egr-ooc`, seed 1, tx_clk aimed at 200 MHz) the egress unit of d3be9fb reaches 183.28 MHz, within the 8 MHz placement noise that the record "Egress link out of context" found between runs, around its earlier 184.98 MHz, so the unit alone neither gained nor lost; the gain is in the whole-card placement, where the four terms no longer cross the sender's memories inside one clock.

![placement of d3be9fb, seed 1](pnr_d3be9fb_seed1.png)

## String keys (360b17f)

The string-key RTL was placed and routed on four seeds with `make -k pnr-seeds` in a clone of a working commit whose RTL is that of 360b17f (the same RTL on 0b8aa28). core_clk, sdram_clk and rx_clk meet on every seed, but tx_clk misses on all four.

| Seed | core_clk (90) | sdram_clk (125) | rx_clk (150) | tx_clk (150) |
|---|---|---|---|---|
| 1 | 96.00 | 161.50 | 172.44 | 136.99 (miss) |
| 2 | 101.44 | 146.82 | 176.12 | 139.18 (miss) |
| 3 | 98.76 | 166.39 | 164.55 | 140.73 (miss) |
| 4 | 96.70 | 152.91 | 168.27 | 149.63 (miss) |

The worst tx_clk paths are now control paths of the egress sender, each of seven LUT levels with about 5.7 ns of routing because the sender's logic is spread from Y = 8 to Y = 47 around its memories:

```
clk-to-q  0.40  0.40 Source egress.core.sender.burst_left_TRELLIS_FF_Q_1.Q
routing   2.08  6.50 Net egress.core.sender.reply_ack_moves_LUT4_D_Z_LUT4_D_Z_LUT4_C_Z[2] (109,11) -> (109,45)
setup     0.00  7.30 Source egress.core.sender.mark_settled_TRELLIS_FF_Q.DI
1.48 ns logic, 5.82 ns routing
```

Seeds 2 and 3 end on the same kind of path, from `retrain_timer` to `failure_pending` (7.18 and 7.11 ns), and seed 4 on the framer's `build_seq` enable from the sender's `seq_load` (6.68 ns, of which 6.11 ns routing). None of these paths changed with the string keys; the parsers' 1,777 more LUT cells and 24 more MULT18X18D moved the placement around the egress unit. Routing took about 800 s a seed against about 450 s for 7836f90. Hold, reset timing and the crossings were not checked on these seeds, and no fix has been tried yet. A register stage in the sender's `mark_settled` and `failure_pending` terms and in the `seq_load` enable is the next step, once the unit tests and the link model show each extra clock harmless.

Utilization on seed 1: 60,928 TRELLIS_COMB and 38,819 TRELLIS_FF of 83,640, 634 TRELLIS_RAMW, 206 of 208 DP16KD and 56 MULT18X18D.

![placement of 360b17f, seed 1](pnr_360b17f_seed1.png)

## Tables under held acknowledgements (7836f90)

The replay buffer of 7,168 words (18 EBR for the egress sender), the 32-entry staging write FIFOs in distributed RAM, the timer probe and the table priority of 5ff72dd were placed and routed on four seeds with `make -k pnr-seeds` in a clone of 5ff72dd, with the flow of the record "Reproducibility of the place and route result" and the clock sites of the clock and reset plan. Every clock met on seeds 1 and 4, but tx_clk missed on seeds 2 and 3 (143.39 and 134.81 MHz). On every seed the worst tx_clk path ran from the framer's `gen_seq` to the header word, with 3.4 ns of its 7.4 ns in one net from Y = 16 to Y = 74:

```
routing  3.37  3.76 Net egress.core.framer.gen_seq[10] (123,16) -> (124,74)
...
setup  0.00  7.42 Source egress.core.framer.head_word_TRELLIS_FF_Q_53.DI
1.48 ns logic, 5.94 ns routing
```

The sender's memories now fill the EBR rows at Y = 22 and 46 beside bank 2, so the sender sits at the top of the egress unit, while the framer's header logic sits beside the line FIFO, which the combiners feed from the bottom rows. `gen_seq` was loaded from `build_seq`, which the sender takes for its window check, and so was placed with the sender. Commit 7836f90 gives the framer its own count of `build_seq` for the headers, and the same four seeds were placed and routed again in a clone of e436e51 with that framer, whose RTL is that of 7836f90.

| Seed | core_clk (90) | sdram_clk (125) | rx_clk (150) | tx_clk (150), 5ff72dd | tx_clk (150), 7836f90 |
|---|---|---|---|---|---|
| 1 | 106.28 | 154.34 | 161.19 | 156.84 | 164.18 |
| 2 | 104.23 | 146.82 | 160.41 | 143.39 (miss) | 157.51 |
| 3 | 96.91 | 153.94 | 154.30 | 134.81 (miss) | 157.26 |
| 4 | 101.86 | 159.01 | 160.75 | 155.11 | 155.06 |

The first three columns are those of 7836f90. Every clock meets its constraint on every seed of 7836f90, with no allow-fail or allow-unconstrained option, and ecppack packed a bitstream of each. The least margins are core_clk on seed 3 (7.7%) and rx_clk on seed 3 (2.9%). The worst paths of seed 1 are the trainer's state register (rx_clk, 1.84 ns logic and 4.37 ns routing), the sender's `status_settle` (tx_clk, 1.84 and 4.25 ns), the SPI address register into the register file (core_clk, 2.02 and 7.39 ns) and channel 3's `exec_write` (sdram_clk, 1.39 and 5.08 ns).

On every seed `make hold-check` passed (worst slack 0.316 ns at fast delays, seed 4), `make reset-timing` passed (worst removal slack 0.252 ns and worst IDDRX2F hold slack 0.099 ns, both seed 3, after the assumed skews), and `make cdc-delays` passed with 1,374 crossing paths a seed, against 870 in release 1.1, because the staging write FIFOs now read their distributed RAM across the crossing. The routed clock primitives sit on the sites of the clock and reset plan on every seed (`check_pins.py --netlist` in `make pnr`).

Utilization, the same on every seed: 59,151 TRELLIS_COMB and 36,175 TRELLIS_FF of 83,640, 498 TRELLIS_RAMW, 206 of 208 DP16KD, 32 MULT18X18D and 3 EHXPLLL. Against release 1.1 (57,966 LUT cells) the change costs 1,185 LUT cells. Out of context the staging unit, whose four write FIFOs moved to distributed RAM, grew from 6,682 to 7,416 (record "Out-of-context timing of sdr_stage").

![placement of 7836f90, seed 1](pnr_7836f90_seed1.png)

## Release 1.1 (273d456)

`make release` placed and routed commit 273d456 on seeds 1 to 4 in a clean
clone whose build folder started empty (`make pnr-seeds`, 1,131 s, exit
code 0). The figures equal those of the release run of 2a2aed6 to the
hundredth, since the RTL and the flow are the same and nextpnr gave the same
result for each seed.

| Seed | core_clk (90) | sdram_clk (125) | rx_clk (150) | tx_clk (150) |
|---|---|---|---|---|
| 1 | 94.12 | 146.93 | 169.00 | 157.51 |
| 2 | 104.52 | 158.50 | 166.86 | 170.04 |
| 3 | 101.77 | 147.65 | 153.49 | 163.88 |
| 4 | 101.13 | 158.13 | 163.83 | 156.84 |

Frequencies in MHz, constraint in the heading. Every clock meets its
constraint on every seed. The worst path of each clock (scripts/pnr_summary.py
on each seed's report and route log) is below. core_clk and rx_clk have the
least margin, 4.6% on seed 1 and 2.3% on seed 3, and both paths are mostly
routing.

| Seed | Clock | Worst path | Delay (ns) | Routing (ns) |
|---|---|---|---|---|
| 1 | core_clk | ingress frame buffer `out_data` to `read_code` | 10.63 | 8.61 |
| 2 | core_clk | pass-one splitter `gap` to `error` | 9.57 | 6.43 |
| 3 | core_clk | staging reader `command_wait` to `head_fresh` | 9.83 | 8.17 |
| 4 | core_clk | egress `tx_hold` to the manager's `message_data` | 9.89 | 8.13 |
| 1, 3 | sdram_clk | channel 2 read FIFO `read_pointer_sync` to `read_pointer_w` | 6.81, 6.77 | 4.79, 4.76 |
| 2 | sdram_clk | channel 2 controller `group_left` to `write_burst` | 6.31 | 4.83 |
| 4 | sdram_clk | channel 2 controller `global_wait` to the `cas_n` output register | 6.32 | 4.75 |
| 1, 3 | rx_clk | trainer `state` to its phase counter `remaining` | 5.92, 6.52 | 4.08, 4.68 |
| 2 | rx_clk | trainer `word_index` to `timer` | 5.99 | 4.34 |
| 4 | rx_clk | trainer `link_up` to the framer's `next_number` | 6.10 | 4.81 |
| 1 | tx_clk | framer `crc_data` to `crc_state` | 6.35 | 4.51 |
| 2, 4 | tx_clk | sender `burst_left` to `sent_high` | 5.88, 6.38 | 4.41, 4.72 |
| 3 | tx_clk | framer `pack_words` to `pack_frame_prefix_set` | 6.10 | 4.81 |

Utilization on seed 1: 57,966 TRELLIS_COMB and 35,970 TRELLIS_FF of 83,640,
362 TRELLIS_RAMW, 206 of 208 DP16KD, 32 MULT18X18D, 3 EHXPLLL and 241
TRELLIS_IO. ecppack packed a bitstream of every seed. Hold is met on every
seed with a worst slack of 0.357 ns at fast delays (`make hold-check`), and
every crossing is within its bound on every seed (`make cdc-delays`).

![placement of 273d456, seed 1](pnr_273d456_seed1.png)

The layout is that of the earlier runs: ingress (red) at the upper left,
egress (blue) at the upper right, histogram lanes (magenta) and scan
(yellow) in the upper rows, the parsers (light and dark green) across the
middle, the batch manager (grey) in the lower middle, the combiner lanes
(cyan) along the bottom rows and the SDRAM channels (brown) at the top and
the lower corners.

These figures came from nextpnr called with absolute paths under the release clone's folder, and its routing of a placement moved with the length of those paths and with the locale. `make pnr` in another folder routed the same placement of seed 1 to 93.82, 149.84, 171.23 and 158.98 MHz (core, sdram, rx, tx). With the flow change of the record "Reproducibility of the place and route result" on top of ccf21bd, seed 1 gives 95.52, 152.14, 160.93 and 168.10 MHz and the same bitstream from three clones in different folders. Seeds 2 to 4 were not rerun with that flow.

## Ingress write data without an enable

The ingress framer now builds `write_data` in every clock from flags set a clock early, and registers what a commit would leave at the CRC word (run record "Ingress link out-of-context timing", section "Write data and commit outcomes"). The card was synthesized by `make synth` and placed and routed by `make -j2 pnr-seed-1 pnr-seed-4` on a working tree based on 908de8f, whose RTL differs from 908de8f only in the ingress link. Seeds 2 and 3 were not run. The 908de8f figures are those of the working tree based on 21f25a4 in the next section, which has the same RTL.

| Seed | Tree | core_clk (90) | sdram_clk (125) | rx_clk (150) | tx_clk (150) |
|---|---|---|---|---|---|
| 1 | 908de8f RTL | 98.68 | 159.87 | 152.30 | 163.35 |
| 1 | working tree | 92.81 | 148.06 | 161.84 | 157.28 |
| 4 | 908de8f RTL | 97.18 | 156.69 | 153.19 | 154.58 |
| 4 | working tree | 85.49 ! | 155.30 | 163.21 | 156.01 |

Frequencies in MHz, constraint in the heading, `!` where a clock misses. rx_clk gained 9.5 and 10.0 MHz. Its worst path on both seeds now runs from the training state machine's state into its phase counter `remaining` (6.18 and 6.13 ns, nine logic steps with the carry), which has 9 LUT levels in this netlist. No framer or frame buffer path is the worst rx_clk path.

core_clk misses 90 MHz on seed 4 (85.49 MHz), and lost 5.9 MHz on seed 1. The worst core_clk path on both seeds is inside pass-two lane 3, from `write_pointer` to `rows` (11.70 ns on seed 4, of which 9.68 ns routing). That RTL did not change, so the loss comes from the placement, which moved with the ingress netlist. Routing took 477 and 444 s, and ecppack packed a bitstream of each seed. Hold (`make hold-seeds`) and the crossing delays (`make cdc-delays`) were not run on this tree.

An earlier version of the change (run 16 of the same record) also rebuilt the training state machine's phase counter and acted on a restart a clock later. On seeds 1 and 4 its rx_clk fell to 141.34 and 136.35 MHz on a path from the rx reset synchronizer (2.7 ns of routing) through six LUTs of the trainer's one-hot next-state logic, tx_clk missed on seed 1 (139.98 MHz) and core_clk on seed 4 (88.07 MHz). That trainer change was dropped.

## SDRAM reset copies beside the controllers

At the release commit 58d4c39 the worst sdram_clk path of every seed starts at
a reset copy of SDRAM channel 1, 7.16 to 8.03 ns against the 8 ns period. On
seeds 1 to 3 the copy for the FIFO sides reaches the write FIFO's
`read_valid` gate through 3.82 to 4.29 ns of routing and then passes five
LUTs of the guessed-burst check into `current_settled`. On seed 4 the
controller's copy reaches the `command_ready` LUT through 4.28 ns and passes
three more LUTs into the enable of `read_left`. Seed 2:

```
clk-to-q  0.40  staging.channel[1].fifo_reset.rst_TRELLIS_FF_Q
routing   4.29  staging.channel[1].fifo_rst
logic     0.18  staging.channel[1].write_fifo.read_block_q_LUT4_D
routing   0.36  staging.channel[1].controller.write_enough_LUT4_B_D[2]
...
setup     0.00  staging.channel[1].controller.current_settled_TRELLIS_FF_Q      8.03 ns
```

On every seed the placer put all eight channel copies within a few tiles of
the SDRAM reset synchronizer, at X 53 to 68 and Y 72 to 84, while channels 0
and 1 lie along the top edge (Y 2 to 24) and channels 2 and 3 in the lower
corners. Each copy is set by `sdram_rst_set` and loaded from
`sdram_rst_early`, and the synchronizer and the other copies share both
nets, so a copy that moved towards its loads would lengthen two shared nets
to shorten its own. The FIFO copy of each channel drives only eight pins
(three flops and five LUTs) and stayed there as well, so more copies of the
same kind would not have moved.

Each channel now keeps its copy, and its controller (with the source side of
its marker pulse) and the SDRAM sides of its FIFOs take a further copy each,
set and loaded by the channel copy alone, as the core's units take theirs.
The channel copy still sits beside the synchronizer, but its route now ends
at two flops, and the placer puts the new copies at the edge of their loads.
They are released one sdram_clk cycle after sdram_rst (specification, resets;
clock and reset plan). The read capture of the controller also takes its
enable from a flop, `read_beat`, set from the pipe's beat window a clock
early, instead of an OR of eight pipe bits in front of 98 enables. That was
the worst sdram_clk path out of context (run record "Out-of-context timing
of sdr_stage", section "Reset copies beside the controllers").

Worst routed delay from a reset copy to the flops it drives, over the four
channels (the report's net timings list flop pins only):

| Net | 58d4c39, seeds 1 to 4 (ns) | Working tree, seeds 1 to 4 (ns) |
|---|---|---|
| controller reset (69 flops) | 4.77, 5.13, 5.09, 5.20 | 2.34, 2.31, 2.52, 2.27 |
| FIFO sides reset (3 flops) | 4.35, 4.94, 4.39, 4.75 | 2.23, 1.81, 1.83, 1.99 |
| channel copy to the two new copies | | 3.71, 4.29, 3.96, 4.22 |

The card was synthesized by `make synth` and placed and routed by
`make pnr FLOW_SEED=n` for seeds 2 and 4 side by side and then for seeds 1
and 3 (the commands of `make pnr-seeds`, two at a time because of the
machine's load), on a working tree based on 21f25a4, whose RTL is that of
58d4c39 apart from this change. Routing took 487 to 525 s a seed, and
ecppack packed a bitstream of each. The 58d4c39 figures are those of the
release run.

| Seed | Tree | core_clk (90) | sdram_clk (125) | rx_clk (150) | tx_clk (150) |
|---|---|---|---|---|---|
| 1 | 58d4c39 | 97.79 | 139.66 | 172.50 | 159.62 |
| 1 | working tree | 98.68 | 159.87 | 152.30 | 163.35 |
| 2 | 58d4c39 | 92.81 | 124.46 ! | 163.56 | 164.69 |
| 2 | working tree | 97.85 | 150.81 | 165.67 | 162.18 |
| 3 | 58d4c39 | 98.58 | 128.82 | 163.24 | 165.86 |
| 3 | working tree | 99.69 | 151.24 | 164.96 | 176.03 |
| 4 | 58d4c39 | 95.71 | 129.03 | 173.88 | 157.06 |
| 4 | working tree | 97.18 | 156.69 | 153.19 | 154.58 |

Frequencies in MHz, constraint in the heading, `!` where a clock misses.
sdram_clk now meets 125 MHz on every seed with 20.6 to 27.9% to spare. Its
worst paths lie inside a channel: the Gray-to-binary conversion of a FIFO's
synchronized pointer, nine LUTs in a chain (seeds 2 and 3, 6.61 and 6.63 ns),
the open-row RAM into `hit` (seed 4, 6.38 ns) and the issue flags into
`current_valid` (seed 1, 6.26 ns). None of them starts at a reset copy.

rx_clk lost about 20 MHz on seeds 1 and 4, although the ingress RTL did not
change. Its worst path on every seed now runs from the framer's
`words_left` or the trainer's `link_up` into the framer's `write_data`
(6.06 to 6.57 ns). In the synthesized netlist that input has 8 LUT levels,
against 6 at 58d4c39, so abc9 mapped the framer deeper once the rest of the
netlist changed, as it did the read FIFO compare at 878e4cf. rx_clk still
meets 150 MHz on every seed, with 1.5% to spare on seed 1. tx_clk moved by
-2.5 to +10.2 MHz with the placement.

Utilization on seed 1: 57,183 TRELLIS_COMB, 35,525 TRELLIS_FF, 313
TRELLIS_RAMW, 206 of 208 DP16KD, 32 MULT18X18D, 3 EHXPLLL and 241
TRELLIS_IO. `make cdc-delays FLOW_SEED=n` passes on all four seeds, and
`make hold-seeds` finds no hold violation, worst slack 0.357 ns with fast
delays on every seed over 77,787 endpoints (6,311 on sdram_clk). The tree has
not been through `make release`, so the netlist smoke set, coverage and the
full-length set were not run on it.

## Release 1.0, commit 58d4c39: every clock met on three seeds

`make release` placed and routed commit 58d4c39 on four seeds from a clean
clone (runs/release.md). core_clk meets 90 MHz on all four seeds, and every
clock meets its constraint on seeds 1, 3 and 4. On seed 2 sdram_clk misses by
0.54 MHz. Routing took 472 to 501 s a seed, and ecppack packed a bitstream of
each seed.

| Commit | Seed | core_clk (90) | sdram_clk (125) | rx_clk (150) | tx_clk (150) |
|---|---|---|---|---|---|
| b2ec60a | 1 | 82.26 ! | 136.13 | 161.21 | 173.82 |
| b2ec60a | 2 | 85.31 ! | 141.50 | 163.19 | 150.31 |
| b2ec60a | 3 | 86.47 ! | 128.87 | 167.93 | 157.33 |
| b2ec60a | 4 | 84.32 ! | 130.12 | 174.34 | 162.10 |
| 58d4c39 | 1 | 97.79 | 139.66 | 172.50 | 159.62 |
| 58d4c39 | 2 | 92.81 | 124.46 ! | 163.56 | 164.69 |
| 58d4c39 | 3 | 98.58 | 128.82 | 163.24 | 165.86 |
| 58d4c39 | 4 | 95.71 | 129.03 | 173.88 | 157.06 |

Commit b2ec60a added the pipelined batch manager, the registered ingress
ports and the staging writer's skids a channel to 6d202d5. All four of its
seeds then failed on one path: the core reset flop, which the placer put at
the top left, reached the egress message FIFO's write ready at the top right
through 4.7 to 5.3 ns of routing, and the ready passed five LUTs of the
manager's message logic:

```
clk-to-q  0.40  staging.channel[0].core_reset_sync.d_TRELLIS_FF_Q
routing   5.07  core_rst
logic     0.18  egress.core.message_fifo.write_open_LUT4_C
routing   1.89  core.manager.messages.dropping_LUT4_C_Z[1]
setup     0.00  core.table_skid.tail_next_TRELLIS_FF_DI_Q_TRELLIS_FF_Q      12.16 ns
```

Commit 58d4c39 gives the core side of the egress crossings its own reset copy,
as the core's units already had, and gained 8 to 15 MHz of core_clk on every
seed. Its worst paths, with their share of routing:

| Seed | Clock | Path | Delay (ns) |
|---|---|---|---|
| 1 | core_clk | pass-two lane 3 ring fill compare (carry chain) into `read_issue` and `head_done` | 10.23 |
| 2 | core_clk | ingress frame buffer word kind into the manager's marker take and back into the buffer's fetch | 10.78 |
| 2 | sdram_clk | channel 1 FIFO reset copy (4.29 ns route) into the controller's burst step | 8.03 |
| 4 | tx_clk | egress sender | 6.37 |
| 3 | rx_clk | ingress framer | 6.13 |

Utilization on seed 1: 57,261 TRELLIS_COMB, 35,517 TRELLIS_FF, 313
TRELLIS_RAMW, 206 of 208 DP16KD, 32 MULT18X18D, 3 EHXPLLL, 241 TRELLIS_IO.
Hold is met on every seed with a worst slack of 0.316 ns (runs/hold.md), and
every crossing is within its bound on every seed (runs/cdc_delays.md).

![placement of 58d4c39, seed 1](pnr_58d4c39_seed1.png)

The placement keeps the layout of the earlier runs: ingress (red) at the upper
left, egress (blue) at the upper right, the histogram lanes (magenta) and the
scan (yellow) in the upper rows, the pass-two parser (light green) and the
pass-one parser (dark green) across the middle, the batch manager (grey) in
the lower middle and at the left edge, the combiner lanes (cyan) along the
bottom rows and the SDRAM channels (brown) at the top and the lower corners.

## Combiner slot state memory

At the release none of the four core_clk worst paths runs through a combiner lane. On seeds
1, 3 and 4 the path runs from the pass-two lane's ring pointers through `read_issue` and
`head_done` into `rows`, and on seed 2 from the ingress frame buffer through the manager's
marker take back into the buffer's fetch. The combiner's out-of-context miss therefore did
not limit the card.

The working tree based on 21f25a4 keeps the combiner lane's line state in a block RAM of its
own (Write combiner and scan, out of context, section Slot state memory). With the lane of
58d4c39 that tree synthesizes to a netlist identical byte for byte with the release's, so the
release runs serve as the figures before. `make synth` and then `make pnr FLOW_SEED=1` and
`make pnr FLOW_SEED=2` placed and routed the tree with the change, and routing took 422 and
447 s.

| Tree | Seed | core_clk (90) | sdram_clk (125) | rx_clk (150) | tx_clk (150) |
|---|---|---|---|---|---|
| 58d4c39 (release) | 1 | 97.79 | 139.66 | 172.50 | 159.62 |
| 58d4c39 (release) | 2 | 92.81 | 124.46 ! | 163.56 | 164.69 |
| 21f25a4, slot state memory | 1 | 95.95 | 133.46 | 169.87 | 154.49 |
| 21f25a4, slot state memory | 2 | 94.80 | 128.57 | 151.47 | 153.59 |
| 21f25a4, registered slot output | 1 | 89.83 ! | 127.18 | 138.47 ! | 163.69 |
| 21f25a4, registered slot output | 2 | 94.23 | 132.38 | 133.24 ! | 131.11 ! |

Every clock meets its constraint on both seeds with the slot state memory, which uses 57,255
TRELLIS_COMB, 35,517 TRELLIS_FF and 206 DP16KD against 57,261, 35,517 and 206 at the
release. The core_clk worst paths are again in the pass-two ring, from `read_pointer` of
lane 2 (10.42 ns, 8.41 ns of it routing) and from `result_write` of lane 3 (10.55 ns), and no
clock's worst path passes a combiner lane. rx_clk on seed 2 keeps only 1.46 MHz of margin,
on a path from the training state into `remaining` (6.60 ns). `make hold-check` and `make cdc-delays`
pass on both seeds, with a worst hold slack of 0.357 ns on seed 1 and 0.316 ns on seed 2 at
fast delays.

The other attempt registered the slot RAM output and added about 2,200 TRELLIS_COMB and
3,000 TRELLIS_FF (59,410 and 38,513). Its rx_clk worst paths run from the
ingress `link_up` into the framer's write data with 5.2 and 5.5 ns of routing, seed 2's
tx_clk path from an event FIFO reset flop into the line skid has 6.51 ns of routing, and
seed 1's core_clk path from the egress `tx_hold` into the manager's `message_valid` has
9.48 ns. None of these units had changed, and the attempt was dropped.

Seeds 3 and 4 were not run on either tree, nor was any bitstream checked beyond ecppack.

## Structure attempt

The third closure attempt changes the RTL: every stream between units is
registered at its sender, and again at the receiver where the two lie apart,
the batch manager's inputs and outputs come from flip-flops, FIFO flags that
feed control are flip-flops, and each core unit has its own reset copy
(doc units, runs/boundaries.md). Each round was placed and routed on four
seeds by `make pnr-seeds` from a tree exported from its commit. Frequencies
in MHz, seeds 1 to 4 in order, `!` where a clock misses.

| Commit | Change | core_clk (90) | sdram_clk (125) | rx_clk (150) | tx_clk (150) | LUT cells, FF |
|---|---|---|---|---|---|---|
| 67d024a | before | 84.45 ! 78.41 ! 75.27 ! 79.06 ! | 129.25 126.09 127.34 125.22 | 174.19 163.43 160.85 165.32 | 157.95 162.36 148.21 ! 151.86 | 55,451, 31,472 |
| 10c17ee | manager and merge registered at every port, one-hot slot states, a register at each consumer, reset copies; registered FIFO flags, reader queues, staging write skid, registered combiner ready and scan reads | 83.20 ! 89.17 ! 88.24 ! 92.71 | 140.45 140.83 136.20 137.42 | 148.59 ! 152.91 155.06 171.44 | 159.31 155.79 165.02 157.75 | 56,257, 34,053 |
| 6d202d5 | port flops reset asynchronously by the unit's copy instead of a reset gate, skid ready from a flop, merge output skid, table skid in the manager | 78.06 ! 77.08 ! 67.02 ! 79.48 ! | 130.72 136.17 145.31 140.59 | 147.28 ! 151.01 150.76 163.96 | 162.55 168.69 169.66 171.56 | 56,414, 34,275 |

At 10c17ee sdram_clk gained 8 to 14 MHz on every seed, since the channel
logic no longer waits on FIFO flags built from Gray compares, and core_clk met
90 MHz on seed 4 for the first time. Its worst core paths were then inside
the batch manager (seeds 1, 3 and 4, 10.79 to 12.02 ns, from the manager's
reset copy through the lost-domain holds, the message owner and `p2_begin`
into the slot state, eight LUT levels) and in pass-two lane 3 (seed 2,
11.21 ns, a carry-chain compare of the ring's fill into `head_done`, whose
ring memories the floorplan puts in lane 2's quarter). The rx_clk miss on
seed 1 is the ingress framer's header checks, nine LUT levels.

6d202d5 removed every remaining reset gate and combinational ready at the
core's ports (50 crossings to 13, each waived with its reason), but lost
core_clk on every seed. The manager's `p2_begin` cone grew by the new table
skid's owner logic (14.92 ns on seed 3), and the staging writer's burst
decision now combines the four channels' write FIFO flags with the push
(12.81 ns on seed 1, routes of 2.4, 2.3 and 4.1 ns between the channels).
The next round pipelines both.

The floorplan was also tried with the pass-two rings and histogram banks bound
before the combiner memories, so that every ring sits in its own lane's
quarter and the outer lanes' combiner queues spill toward the middle instead.
On the netlist of 10c17ee it gave core_clk 76.28, 82.28, 82.10 and 84.35 MHz
and failed sdram_clk on two seeds and tx_clk on one, so the binding order was
kept. A combiner queue of 15 EBR spread over 54 columns costs more than a
ring of 4 EBR placed one quarter away.

## Closure attempts on the RTL of 67d024a

Two of the three closure attempts change only the flow, so they were run on the
RTL of 67d024a and compared with its four seeds. Frequencies in MHz, constraint
in the heading, `!` where a clock misses.

| Run | Change | core_clk (90) | sdram_clk (125) | rx_clk (150) | tx_clk (150) | LUT cells |
|---|---|---|---|---|---|---|
| 67d024a | baseline: abc9 mapping, block RAM floorplan | 84.45 ! 78.41 ! 75.27 ! 79.06 ! | 129.25 126.09 127.34 125.22 | 174.19 163.43 160.85 165.32 | 157.95 162.36 148.21 ! 151.86 | 55,451 |
| synthesis | classic `abc -lut 4` in place of abc9 (`FLOW_MAP=abc`) | 73.68 ! 77.07 ! 76.20 ! 74.30 ! | 129.85 132.59 131.06 131.86 | 151.47 158.45 149.50 ! 141.00 ! | 171.85 164.99 161.11 156.47 | 53,779 |
| placement | logic regions for egress, manager, merge and staging reader | 73.85 ! 78.49 ! 74.94 ! 82.09 ! | 127.16 100.21 ! 119.52 ! 113.79 ! | 165.56 164.91 163.29 173.76 | 139.68 ! 134.77 ! 156.05 154.80 | 55,451 |

Seeds 1 to 4 in order in each cell. Both runs used `make pnr-seeds` on trees
exported from commit 6159cff (the RTL of 67d024a), the second with the
synthesized netlist of 67d024a.

Synthesis. The yosys of this flow (0.69) always maps LUTs with abc9 inside
`synth_ecp5`, so the comparison is against the classic `abc -lut 4` pass run
in its place (`FLOW_MAP=abc` in mk/flow.mk). Classic abc used 1,672 fewer LUT
cells and gained 1 to 7 MHz on sdram_clk and tx_clk, but lost 3 to 11 MHz on
core_clk and failed rx_clk on two seeds. Its worst core paths are the batch
manager's end-marker decode again, one or two LUT levels deeper (12.98 to
13.57 ns), and its worst rx paths run through the framer's halt logic, so abc
maps the deep control cones worse than abc9. abc9 stays the flow's mapping.
With either mapper the depth of an unregistered FIFO flag follows the rest of
the netlist.

Placement. flow/floorplan.py constrained the logic of the egress link to
tiles x 94 to 125, y 1 to 36 beside bank 2, the batch manager to x 40 to 72,
y 46 to 72, the merge to x 60 to 96, y 58 to 76 and the staging reader and
its skid to x 26 to 52, y 54 to 70. Wire length after placement rose from
466,472 to 483,554 on seed 1, and every clock but rx_clk got worse. The
egress box held 6,606 cells, and its worst tx path (seed 2, 7.42 ns) spends
2.9 ns on two routes inside the framer's packing logic, which points at
congestion in the box. On seed 2 an SDRAM channel's controller was pulled
apart (2.3 and 2.7 ns routes inside channel 0's command logic). The regions
were taken out of the flow again. The placer keeps each unit together by
itself (doc floorplan) and what remains long are the paths between units,
which only registers cut.

## Third attempt, commit a0478f5: routed on every seed

The whole card at commit a0478f5 was synthesized with `synth_ecp5 -nowidelut`
and placed and routed on seeds 1 to 4 side by side by `make pnr-seeds`
(`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static`, the LPF,
flow/clocks.py and flow/floorplan.py, then router1 on the written placement).
Every seed placed in about 10 minutes and routed completely in 12 to 13
minutes, with no allow-fail or allow-unconstrained option. No clock other than
tx_clk meets its constraint, so nextpnr ends each routing run with an error
and `make pnr-seeds` fails, as it must.

| Seed | core_clk (90) | sdram_clk (125) | rx_clk (150) | tx_clk (150) | Routing (s) | Wire length after placement |
|---|---|---|---|---|---|---|
| 1 | 64.65 | 118.54 | 143.06 | 161.11 | 730 | 454,830 |
| 2 | 60.06 | 119.80 | 138.60 | 162.97 | 698 | 455,542 |
| 3 | 60.19 | 119.90 | 146.76 | 161.34 | 777 | 452,234 |
| 4 | 62.66 | 121.07 | 136.11 | 149.97 | 730 | 454,940 |

Frequencies are in MHz, with the constraint in the heading. The same four
clocks are the only ones that carry logic. The edge clocks drive only the
gearboxes, and sdram_capture_clk only the capture registers in the I/O
tiles. Hold was not checked in these runs.

Utilization on seed 1 (`scripts/pnr_summary.py` on the report):

| Resource | Used | Device | Share |
|---|---|---|---|
| TRELLIS_COMB | 54,793 | 83,640 | 66% |
| TRELLIS_FF | 30,395 | 83,640 | 36% |
| TRELLIS_RAMW | 315 | 10,455 | 3% |
| DP16KD | 206 | 208 | 99% |
| MULT18X18D | 32 | 156 | 21% |
| EHXPLLL | 3 | 4 | 75% |
| TRELLIS_IO | 241 | 365 | 66% |
| IOLOGIC, SIOLOGIC | 123, 104 | 224, 141 | 55%, 74% |
| CLKDIVF, ECLKSYNCB, DCCA | 2, 2, 5 | 4, 10, 56 | |

```
Info: Max frequency for clock  '$glbnet$egress.tx_clk': 161.11 MHz (PASS at 150.01 MHz)
ERROR: Max frequency for clock      '$glbnet$sdram_clk': 118.54 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock '$glbnet$ingress.rx_clk': 143.06 MHz (FAIL at 150.01 MHz)
ERROR: Max frequency for clock       '$glbnet$core_clk': 64.65 MHz (FAIL at 90.00 MHz)
```

![placement, seed 1](pnr_a0478f5_seed1.png)

The picture (scripts/placement_png.py on the routed design of seed 1) shows
the combiner lanes (cyan) along the bottom rows around their memories, the
histogram lanes (magenta) and the scan (yellow) in the upper rows, the
pass-two parser (light green) and the pass-one parser (dark green) between
them, the batch manager (grey) in the lower middle, ingress (red) at the left,
egress (blue) at the upper right and the SDRAM channels (brown) along the top
and at the lower corners.

### What made the routing converge

The two earlier attempts placed the block RAM freely. Because the card uses
206 of the 208 EBR, the memories placed last took whatever sites remained,
and at commit b71ca0a a single 16-EBR combiner memory spanned columns 6 to
120 of the die. Router2's congestion map of that placement put the most
overused wires on the combiner lanes' 512-bit paths (47,566 of 130,164
overuse counts at its second iteration), then the pass-two lanes and the
histogram lanes. flow/floorplan.py now binds every DP16KD before placement
(doc floorplan), and the placer keeps each unit's logic around its memories.

| Run | Commit | Block RAM | Wire length after placement | Router2 overused wires (iterations 2, 10) | Router1 |
|---|---|---|---|---|---|
| seed 2, no floorplan | 92ae1c3 | placed freely | 656,640 | not run | 94,005 arcs left after 948 s, stopped |
| seed 1, earlier netlist | b71ca0a | placed freely | 613,109 | 54,932, not reached (stopped at 3: 39,160) | 61,859 arcs left after 5,981 s, stopped |
| seed 1 | 894262f | floorplan | 454,830 | 41,832, 1,285 | complete in 677 s |
| seed 1 | a0478f5 | floorplan | 454,830 | not run | complete in 730 s |

Commit 894262f differs from a0478f5 only in flow/clocks.py. Its routing run
read the placement back without the clock constraints on the global buffer
nets, so it timed every clock against the default 12 MHz. Its frequencies
are therefore not used, and a0478f5 constrains those nets as well.

### Worst paths

Seed 1, from the report:

| Clock | Path | Delay (ns) | Routing (ns) |
|---|---|---|---|
| core_clk | core reset, staging FIFO write block, staging writer, batch manager, ingress frame buffer fetch, frame buffer RAM enable | 15.47 | 13.20 |
| sdram_clk | SDRAM reset, read FIFO write block and push, full flag | 8.44 | 6.96 |
| rx_clk | frame buffer read pointer code to binary, twelve LUTs in a chain | 6.99 | 4.61 |
| tx_clk | egress CRC data to CRC state | 6.21 | 4.55 |

On seeds 2 and 4 the core_clk path ends instead at the enable of a pass-two
read FIFO's RAM, again starting at the core reset. Every worst path is mostly
routing. The domain resets leave one flip-flop each and reach logic across the
whole die in 3 to 4 ns, and the ready chain of the core path crosses four
units. Commit 4d39281 cuts the three paths of the table (a skid between the
staging writer and the FIFOs, the full flag computed ahead of the push, and
the pointer conversion in two clocks).

### Not checked

Hold, the routed delays of the clock crossings
against their bounds, and the bitstream (ecppack was not run, because timing
fails).

## Timing after the first complete route

Each later commit cut the worst paths that the previous run reported, and
each was placed and routed again from committed files by `make pnr-seeds`
(4d39281 on seeds 1 and 2 only). Frequencies in MHz, the range over the
seeds run, with the constraint in the heading.

| Commit | Change | core_clk (90) | sdram_clk (125) | rx_clk (150) | tx_clk (150) |
|---|---|---|---|---|---|
| a0478f5 | block RAM floorplan | 60.06 to 64.65 | 118.54 to 121.07 | 136.11 to 146.76 | 149.97 to 162.97 |
| 4d39281 | staging writer skid, FIFO full flag ahead of the push, rx pointer conversion in two clocks | 61.28, 62.40 | 131.65, 125.83 | 171.17, 150.60 | 140.73, 150.44 |
| 5268b4c | read data skids beside the reader, tx reset copies for the sender and framer | 69.63 to 75.83 | 119.30 to 132.47 | 153.61 to 161.45 | 156.67 to 164.55 |
| 2a7c6da | egress start sequence takes the synchronized PLL lock (no timing aim) | 70.23 to 75.00 | 122.00 to 129.17 | 150.49 to 167.64 | 155.91 to 162.07 |
| 3c6d410 | skids on the reader output and on the scan's table stream | 73.31 to 77.39 | 116.08 to 126.98 | 149.97 to 164.31 | 161.47 to 169.49 |
| 67d024a | SDRAM reset copy a channel, skid between the merge and the egress line FIFO | 75.27 to 84.45 | 125.22 to 129.25 | 160.85 to 174.19 | 148.21 to 162.36 |
| 878e4cf | end marker requests the merge through a flop, second read skid a channel (reverted) | 74.87 to 80.06 | 98.02 to 108.00 | 149.37 to 155.09 | 159.59 to 167.93 |

On 67d024a seed 1 every clock except core_clk meets its constraint
(core_clk 84.45, sdram_clk 129.25, rx_clk 174.19, tx_clk 157.95 MHz), and
every seed routes in 7 to 8 minutes. Hold is met on all four seeds (run
record "Hold analysis of the routed card"). Its worst core paths were the end
marker's decode in the batch manager through the merge's arbitration
(seeds 1 and 4, 11.84 and 12.65 ns) and the staging reader's tag compare
into a read skid placed beside the far FIFO (seeds 2 and 3, 12.75 and
13.29 ns). The worst sdram_clk paths now start at the channel's own reset
copy, and the worst tx_clk path on seed 3 (148.21 MHz) runs from the reset
of the egress event FIFO into its full flag.

Commit 878e4cf cut both of those core paths, but it did not beat 67d024a.
Its worst core paths moved inside the batch manager's slot state logic
(12.49 to 13.36 ns), and sdram_clk fell to 98 to 108 MHz, because synthesis
mapped an SDRAM read FIFO's full compare into a chain of eight LUTs behind a
channel reset copy that the placer had put mid-die. ABC sizes every path
by the deepest logic of the whole design, so logic that is shallow in LUTs
but sits in a faster clock domain can be chained this way whenever the rest
of the netlist changes. Commit 8c0e4c9 reverted 878e4cf, so the RTL of the
last commit is that of 67d024a.

![placement of 67d024a, seed 1](pnr_67d024a_seed1.png)

The placement of 67d024a, seed 1, keeps the layout of the first routed
placement. Its utilization: 55,451 TRELLIS_COMB, 31,472 TRELLIS_FF, 315
TRELLIS_RAMW, 206 DP16KD, 32 MULT18X18D, 3 EHXPLLL and 241 TRELLIS_IO.
Routing took 409 to 486 s a seed.

## Second attempt, commit b71ca0a

The whole card at commit b71ca0a was synthesized with `synth_ecp5 -nowidelut`
and placed and routed with `nextpnr-ecp5 --85k --package CABGA756 --speed 8
--placer static` (router1) on seeds 1 and 2 side by side, with flow/clocks.py
and the LPF. Placement took about 35 minutes a seed. Routing had not
converged when the runs were stopped: after 5,474 s of routing seed 1 still
had 67,495 arcs to route and seed 2 had 107,923 after 5,417 s, down from
about 182,000 after the first 1,000 s, so no routed timing or hold figure
exists yet. At the rate seen, seed 1 needed more than another hour.

| Resource | Used | Device | Share |
|---|---|---|---|
| TRELLIS_COMB | 53,738 | 83,640 | 64% |
| TRELLIS_FF | 28,604 | 83,640 | 34% |
| TRELLIS_RAMW | 299 | 10,455 | 3% |
| DP16KD | 208 | 208 | 100% |
| MULT18X18D | 32 | 156 | 20% |
| EHXPLLL | 3 | 4 | 75% |
| TRELLIS_IO | 241 | 365 | 66% |
| IOLOGIC, SIOLOGIC | 121, 102 | 224, 141 | 54%, 72% |

The placer's estimates after placement:

| Clock | Seed 1 (MHz) | Seed 2 (MHz) | Constraint (MHz) |
|---|---|---|---|
| rx_clk | 164.77 | 112.88 | 150 |
| tx_clk | 106.66 | 119.49 | 150 |
| sdram_clk | 71.62 | 79.92 | 125 |
| core_clk | 52.57 | 44.63 | 90 |

![placement, seed 1](pnr_b71ca0a_seed1.png)

The picture (scripts/placement_png.py on the placement of seed 1, one pixel
block a tile, the colour of the unit with most cells in it) shows ingress
(red) at the upper left beside bank 7, egress (blue) at the upper right beside
bank 2, the SDRAM staging logic (brown) along the top and at the lower
corners beside its banks, the pass-one parser (dark green) across the top
middle, the pass-two parser (light green) at the left, the combiner lanes
(cyan) in the lower middle, the histogram lanes (magenta) and the scan
(yellow) at the right, and the batch manager (grey) between them.


## First attempt, commit ea8f123

The whole card was synthesized with `synth_ecp5 -nowidelut` and placed with
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static` on seeds 1
and 2 side by side, with the clock constraints of flow/clocks.py and the LPF.
Neither run finished routing: router1 was stopped after about 60 minutes of
routing with about 119,000 arcs still unrouted on seed 1, and a later run of
router2 on a newer netlist stalled at about 23,000 overused wires after 11
iterations. No routed timing or hold figure exists from these runs.

| Resource | Used | Device | Share |
|---|---|---|---|
| TRELLIS_COMB | 53,160 | 83,640 | 63% |
| TRELLIS_FF | 28,597 | 83,640 | 34% |
| DP16KD | 207 | 208 | 99% |
| MULT18X18D | 32 | 156 | 20% |
| EHXPLLL | 3 | 4 | 75% |
| TRELLIS_IO | 241 | 365 | 66% |

The placer's own estimates after placement (seed 1, not routed):

```
Info: Max frequency for clock '$glbnet$ingress.rx_clk': 170.15 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock  '$glbnet$egress.tx_clk': 134.75 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock      '$glbnet$sdram_clk': 76.73 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock       '$glbnet$core_clk': 48.83 MHz (FAIL at 90.00 MHz)
```

## Next steps

The release meets every clock on seeds 1, 3 and 4, and the SDRAM reset
copies beside the controllers close sdram_clk on seed 2 as well. The margin
left is now smallest on rx_clk, in the ingress framer's `write_data` input
(8 LUT levels, 1.5% to spare on seed 1), and on core_clk in the pass-two
ring's fill compare and the ingress marker take.

## Release 2.1 RTL before release (5590d66)

`make -k pnr-seeds` ran on the tree of 5590d66, whose RTL is that of release 2.1 as it stands: the frame buffer of 16 places with its skid, the training record and its crossing, the register port of VERSION, the string column scope and the training copy, and the egress blocks read through their output registers beside the sender's own copy of the sequence load. The machine was loaded by other runs. Seeds 1, 3 and 4 meet every clock. Seed 2 misses tx_clk.

| Clock (constraint) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Least, release 2.0 |
|---|---|---|---|---|---|
| core_clk (90 MHz) | 94.44 | 92.55 | 93.84 | 93.93 | 92.63 |
| sdram_clk (125 MHz) | 147.36 | 152.91 | 148.24 | 150.99 | 149.30 |
| rx_clk (150 MHz) | 163.24 | 154.27 | 153.40 | 151.45 | 158.18 |
| tx_clk (150 MHz) | 155.01 | **147.80** | 151.33 | 151.98 | 151.49 |

```
ERROR: Max frequency for clock  '$glbnet$egress.tx_clk': 147.80 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock       '$glbnet$core_clk': 92.55 MHz (PASS at 90.00 MHz)
```

The worst core_clk path on every seed is now inside the batch manager's pass-one CRC, `pass_one_crc.tail_count` to `tail_data` (10.59 to 10.80 ns, 8.29 to 8.50 ns of it routing). The seq_load net of release 2.0 is gone from the worst tx_clk paths, which are now sender control into `retrain_pulse`, `replay_probe` and `fetch_seq` (6.45 to 6.77 ns, 4.80 to 5.47 ns routing). The worst rx_clk paths run from the trainer's `skew_good` and `word_index` into its time-out timer (6.13 to 6.60 ns). The card takes 61,301 TRELLIS_COMB, 39,613 TRELLIS_FF and 204 of 208 DP16KD (206 in release 2.0).

Before the skid of 5590d66, the frame buffer of 355832b alone missed core_clk on all four seeds (78.56 to 84.78 MHz): the manager's pass-one control ran to the buffer's output queue by the rx pins and back. The closure changes alone (a5202fa) gave core_clk 91.67 to 96.63 MHz and missed rx_clk on seed 2 (138.20 MHz, an ingress framer path), and the sequence load copy alone met every clock on seeds 2 and 3.

One attempt at the seed 2 miss put the replay and retrain pulses through a flop of their own before their counters (1a7a197), since `retrain_pulse` only feeds a counter. The placement moved everywhere: tx_clk met on all four seeds (151.01 to 167.67 MHz), but core_clk missed on seeds 2 and 3 (87.14 and 84.63 MHz) and rx_clk on seed 3 (142.88 MHz). The change was reverted (4de7a89), so the tree's RTL is again that of the table above.

Not met or not checked: tx_clk on seed 2, the release 2.1 aim of no least margin below release 2.0's on tx_clk (147.80 against 151.49 MHz) and core_clk (92.55 against 92.63 MHz), and the least rx_clk falls from 158.18 to 151.45 MHz. The netlist smoke set, coverage and the full-length set were not run on this RTL. runs/pnr_5590d66_seed1.png is the placement of seed 1.

`make hold-check`, `make reset-timing` and `make cdc-delays` then ran on each of the four routed seeds of 5590d66 and passed. Hold within one clock keeps 0.357 ns of slack at fast delays on every seed. The IDDRX2F transfers keep 0.035 ns on seed 1 and 0.099 to 0.105 ns on seeds 2 to 4 after the assumed skews (0.057 ns on seed 2 of release 2.0). The crossing check reads 1,525 crossing paths a seed, the training record's among them, all listed and within their bounds.

```
cdc_delays: pass, every crossing is listed and within its bound
gearbox hold 1: fast delays, slack 0.035 ns
```

## Release 2.1 closure (645ba12)

Each run below is `make -k pnr-seeds` on the four seeds, on the tree named in its row or on a copy of f9da9d0 with the changes listed applied. The runs went side by side, up to twelve place and route jobs at once. Every change moved the placement of the whole card, so each row is a new placement and not a step from the one above it.

| Run | RTL | core_clk (90) | sdram_clk (125) | rx_clk (150) | tx_clk (150) |
|---|---|---|---|---|---|
| 5590d66 | as in the section above | 92.55 to 94.44 | 147.36 to 152.91 | 151.45 to 163.24 | **147.80** to 155.01 |
| A | f9da9d0: CRC tail copy, sender advance flops, pulse flop, trainer time-out on `start` | 98.53 to 101.67 | 149.99 to 154.87 | 167.36 to 174.06 | **145.48** (seed 3) to 166.22 |
| B | A and the flush number from flops alone | **89.24** (seed 1) to 93.20 | 146.65 to 157.08 | 166.86 to 175.93 | 159.21 to 164.77 |
| C1 | B and the lane copies kept | **88.01** (seed 3) to 104.60 | 147.28 to 159.82 | **143.99** (seed 2), **148.79** (seed 4) to 156.99 | 153.19 to 157.65 |
| C2 | A and the lane copies kept | 96.02 to 102.54 | 149.32 to 155.67 | **144.70** (seed 2) to 174.76 | **149.25** (seed 3) to 165.02 |
| D1 | C1 and the read address register | 101.46 to 104.48 | 146.95 to 156.20 | 162.50 to 178.64 | **148.63** (seed 2) to 165.10 |
| D2 | B and the read address register | 94.88 to 100.88 | 143.74 to 157.68 | **138.56** (seed 4) to 172.27 | 152.09 to 165.26 |
| D3 | C2 and the read address register, the RTL of 645ba12 | 99.97 to 100.64 | 152.04 to 163.35 | 164.15 to 172.27 | 155.26 to 167.03 |

Run D3 meets every clock on every seed, and each clock's least figure is above release 2.0's (core_clk 92.63, sdram_clk 149.30, rx_clk 158.18 and tx_clk 151.49 MHz). Its RTL is that of 645ba12, which is the release candidate.

| Seed | core_clk (90) | sdram_clk (125) | rx_clk (150) | tx_clk (150) |
|---|---|---|---|---|
| 1 | 100.64 | 154.44 | 168.98 | 167.03 |
| 2 | 99.97 | 152.04 | 165.54 | 155.26 |
| 3 | 100.04 | 163.35 | 164.15 | 161.79 |
| 4 | 100.02 | 159.06 | 172.27 | 157.63 |

The changes, by the path that each removes:

- Pass-one CRC (core_clk, every seed of 5590d66). The manager's input decision read the CRC's `busy`, and the CRC's tail register loaded on that decision, so the path ran from the CRC to the manager and back (10.6 to 10.8 ns). The manager now keeps its own copy of the tail count, kept apart from the CRC's by `keep` and compared with it by an assertion on every clock, and the tail shifts or loads on the local count alone.
- Sender control (tx_clk, seed 2 of 5590d66). ACK and NAK advance are each one registered flag, in place of a window flag and a moved flag combined after the register, and the replay and retrain pulses reach their counters through a flop of their own.
- Trainer time-out (rx_clk, the worst path on every seed of 5590d66). The 18-bit time-out restarts on the registered `start`, a clock after the state that begins a training, rather than from the state decode.
- Lane copies (core_clk, seed 1 of run B). core_top registers bank selects, base, row lead and flush again at each lane, but synthesis merged the four copies into lane 0's, so lane 3's combiner read `lane[0].lane_row_lead` across the die (3.50 ns in one net, 11.21 ns in all). The copies now carry `keep`, and the card has 126 more flops in the lanes' registers.
- Read address (core_clk, seed 3 of run C1). The register port's read multiplexers took the SPI unit's address flop, which sat by the SPI pins, 2.62 and 3.13 ns of routing away (11.36 ns to `descriptor_held`). The address is now registered again beside the multiplexers, which adds a clock to a read that has eight SCLK edges to settle.

Run B's change, which chose the sequence number of a fetch flush from flops alone, removed the path that failed tx_clk on seed 3 of run A (`train_pending` to `fetch_seq`, 6.87 ns with six LUT levels). It is not in 645ba12, because the runs that carried it missed another clock on some seed. In D3 that path is again the worst tx_clk path on seeds 2 and 4 (6.44 and 6.34 ns).

The worst paths of D3 on seed 2:

```
rx_clk   6.04 ns (1.66 logic, 4.39 routing) ingress.core.train.tap to ingress.core.train.remaining
core_clk 10.00 ns (2.02 logic, 7.99 routing) ingress.core.batch_skid.head to ingress.core.batch_skid.tail_next
tx_clk   6.44 ns (1.66 logic, 4.79 routing) egress.core.sender.train_pending to egress.core.sender.fetch_seq
sdram_clk 6.58 ns (2.02 logic, 4.56 routing) staging.channel[1].read_fifo.read_pointer_sync.stage1 to read_pointer_w
```

The trainer's phase counter `remaining` is the worst rx_clk path on three seeds of D3 and on both rx_clk misses of C1 and C2, where it had nine or ten LUT levels in the card's netlist. Synthesized alone, ing_train gives it five. The card takes 61,326 TRELLIS_COMB, 39,914 TRELLIS_FF and 204 of 208 DP16KD on every seed of D3. runs/pnr_645ba12_seed1.png is the placement of seed 1.

Hold, reset timing and the crossing check were not run on D3 outside the release run, which runs them on the same RTL.

## Release 2.2 (65ac207)

Release 2.2 mends three defects of release 2.1 and keeps its pins: the SDRAM mode register (burst length 8), the string check of a row that starts in the last word handed to the parser, and the sequence base after a tx or core reset (base request word, base answer and a 50 us wait). VERSION reads 0x02020001. Each run below is `make -k pnr-seeds` on the four seeds in a tree of the commit named, and each commit is a new placement of the whole card.

| Run | RTL | core_clk (90) | sdram_clk (125) | rx_clk (150) | tx_clk (150) |
|---|---|---|---|---|---|
| P1 | 8809a34: mode register, split distance, base request and answer | 94.84 to 100.95 | 151.58 to 164.83 | 163.43 to 177.27 | 156.57 to 159.85 |
| P2 | 42b4f68: P1, VERSION and the 50 us wait | 102.36 to 105.50 | 146.97 to 157.63 | **149.97** (seed 3) to 177.62 | 156.42 to 167.56 |
| P3 | cbc9b04: P2 and the trainer's registered tap flag, the RTL of 65ac207 | 97.76 to 105.12 | 151.91 to 164.23 | 171.61 to 181.32 | 152.14 to 160.26 |

P2 missed rx_clk on seed 3 by 0.04 MHz on the path that release 2.1 already named, the ingress trainer's tap into its phase counter `remaining` (6.67 ns, 5.01 ns of it routing, seven LUT levels and the counter's carry chain). No rx_clk logic changed between P1 and P2, so the miss came with the new placement. The trainer compared `tap` with 127 on the way to the counter's load. It now reads a flag registered a clock earlier (`tap_top`), which is current wherever it is read because `tap` moves only in the step state, after a settle and a dwell, and on every other clock of the centring. An assertion in the RTL checks the flag on every clock that reads it, and `make ing-test` failed on it with the flag planted at tap 126. In P3 the counter is no longer the worst rx_clk path on any seed, and rx_clk gains 20 MHz on its least seed.

| Seed | core_clk (90) | sdram_clk (125) | rx_clk (150) | tx_clk (150) |
|---|---|---|---|---|
| 1 | 103.91 | 152.07 | 177.05 | 159.16 |
| 2 | 105.12 | 151.91 | 181.32 | 159.67 |
| 3 | 103.15 | 161.94 | 176.87 | 152.14 |
| 4 | 97.76 | 164.23 | 171.61 | 160.26 |

The worst paths of P3 on seed 3:

```
rx_clk   5.65 ns (1.30 logic, 4.36 routing) ingress.core.train.link_up to ingress.core.framer.next_number
tx_clk   6.57 ns (1.66 logic, 4.92 routing) egress.core.sender.train_pending to egress.core.sender.fetch_seq
core_clk 9.70 ns (3.18 logic, 6.52 routing) core.pass_one.splitter.gap to core.pass_one.splitter.check_big
sdram_clk 6.18 ns (1.48 logic, 4.70 routing) staging.channel[2].controller.precharge_all_ok to hit
```

tx_clk on seed 3 keeps 0.093 ns of slack on the sender's fetch flush path, whose decision now also waits for `base_waited`. That is less than the 0.124 ns that the assumed reference jitter from general routing can take from a tx_clk period, which release 2.1 covered with 0.225 ns. The card takes 61,295 TRELLIS_COMB, 39,955 TRELLIS_FF and 204 of 208 DP16KD on every seed of P3. runs/pnr_65ac207_seed1.png is the placement of seed 1.

## Release 2.2 parser timing (4cbf0e7)

4cbf0e7 changes the parsers' timing and not their function, on the pins and with the VERSION of 65ac207: the split's string check compares the length byte with the row's room behind its flops, and each lane's key gather compares key byte words a clock ahead (out-of-context record, section "Row distance from the row's length"). It is a new placement of the whole card, placed and routed once, by `make release` on a fresh clone (runs/release.md, section "Release 2.2, 4cbf0e7").

| Seed | core_clk (90) | sdram_clk (125) | rx_clk (150) | tx_clk (150) |
|---|---|---|---|---|
| 1 | 107.39 | 155.64 | 171.03 | 163.19 |
| 2 | 105.50 | 154.46 | 179.37 | 160.41 |
| 3 | 107.00 | 153.82 | 168.63 | 152.77 |
| 4 | 103.89 | 152.98 | 165.51 | 155.35 |

Against 65ac207 the least core_clk figure rose from 97.76 to 103.89 MHz, and the split is no longer the worst core_clk path of seed 3. The worst paths of seeds 3 and 4:

```
seed 3 core_clk 9.35 ns (2.84 logic, 6.50 routing) core.pass_one.splitter.work_data to core.pass_one.splitter.end_found
seed 3 tx_clk   6.55 ns (1.66 logic, 4.89 routing) egress.core.sender.train_pending to egress.core.sender.fetch_seq
seed 3 rx_clk   5.93 ns (1.30 logic, 4.64 routing) ingress.core.train.link_up to ingress.core.framer.next_number
seed 4 core_clk 9.63 ns (2.74 logic, 6.88 routing) core.manager.end_valid to core.merge.owner
seed 4 sdram_clk 6.54 ns (1.84 logic, 4.70 routing) staging.channel[0].controller.exec_write to staging.channel[0].controller.current_valid
```

tx_clk on seed 3 keeps 0.120 ns of slack on the sender's fetch flush path (0.093 ns on 65ac207), still below the 0.124 ns that the assumed reference jitter from general routing can take; 152.85 MHz would cover it. The card takes 61,004 TRELLIS_COMB, 40,089 TRELLIS_FF and 204 of 208 DP16KD on every seed (61,295 and 39,955 on 65ac207). runs/pnr_4cbf0e7_seed1.png is the placement of seed 1.
