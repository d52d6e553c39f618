# Combinational paths across unit boundaries

Every stream between two units must leave its sender from a flip-flop, in the core
(`core_top`'s instances) and between the units of `irbid_top`. `make core-boundaries`
checks this. It synthesizes the card with `synth_ecp5 -nowidelut -noflatten`, so that every
unit keeps its ports, and `scripts/boundary_paths.py` reads the JSON netlist.

The script works bottom up. For each module it counts the logic levels from the last
register to every output bit, from every input bit to the first register, and on every
combinational path from an input bit to an output bit (a through path). A sub-instance
enters its parent through these three figures, so an output driven by a flip-flop inside a
submodule counts as registered. A LUT, a wide mux, a LUT RAM read (address to data) and a
multiplier without its output register count one level each. A carry chain counts once,
because the ripple adds no level. Flip-flops, block RAM, registered DSP outputs and the hard
I/O and clock blocks end a path, and clock pins carry no data.

In `irbid_top` and in `core` every output bit of every unit instance is then followed
through the parent's own logic to the input bits of other units. A connection is a crossing
when the sender's bit comes through logic, when it has a through path, or when the parent
adds logic between the two units. Receiver inputs that reach neither a register nor an
output are skipped. Bits of one port pair are reported together, with the worst level of
any bit. Every instance of both parents is a unit, which includes `clocks` (clk_reset) and
`pll_watch` in `irbid_top`, and the nineteen instances named in `mk/boundary.mk` must exist.

Crossings that stay are listed in `tests/boundary_waivers.txt`, one a line as
`sender -> receiver reason`, where `*` matches any text. The check fails on a crossing that
no line waives, on a line that waives nothing, on a line without a reason, and on a netlist
that cannot be read, holds an unknown cell type or a combinational loop, lacks a named
instance, or has a parent without units.

## Crossings at 6159cff

Run: `make core-boundaries` on commit 6159cff (RTL of 67d024a) with the check added and
the waiver file empty, Yosys 0.69. It failed as expected:

```
boundary: 21 units under 2 parents, 180 registered connections, 87 crossings, 63 through paths
boundary: FAIL: 87 crossings not waived, 0 stale waivers
```

The tables merge the four lanes into one row where every lane has the same levels, which
gives 57 rows for the 87 crossings. Levels are given as sender / receiver, and levels in
the parent's own logic are added after a plus sign. The through paths
name the sender's inputs that reach the output without a register. The complete list, with
every through path, is written to `build/boundary/report.md`.

Streams and handshakes in the core:

| Sender | Receiver | Bits | Levels | Through path from |
|---|---|---|---|---|
| core.manager.end_valid | core.merge.end_valid | 1 | 5 / 8 | |
| core.merge.end_ready | core.manager.end_ready | 1 | 5 / 6 | end_valid, lane_valid, line_ready, rst |
| core.lane[*].combiner.line_valid | core.merge.lane_valid | 1 (x4) | 1 / 8 | rst |
| core.manager.p2_in_valid | core.pass_two.in_valid | 1 | 6 / 3 | p2_error, stage_read_valid |
| core.pass_one.in_ready | core.manager.p1_in_ready | 1 | 1 / 8 | rst |
| core.manager.p2_in_last | core.pass_two.in_last | 1 | 6 / 2 | p2_error, stage_read_last |
| core.manager.table_ready | core.table_skid.out_ready | 1 | 6 / 2 | message_ready, rst, table_valid |
| core.table_skid.in_ready | core.scan.message_ready | 1 | 1 / 7 | |
| core.manager.p2_in_count | core.pass_two.in_count | 4 | 6 / 1 | p2_error, stage_read_last |
| core.merge.lane_ready | core.lane[*].combiner.line_ready | 1 (x4) | 5 / 2 | end_valid, lane_valid, line_ready, rst |
| core.lane[*].combiner.row_ready | core.pass_two.row_ready | 1 (x4) | 2 / 3 | flush_start, rst |
| core.pass_two.in_ready | core.manager.p2_in_ready | 1 | 1 / 4 | rst |
| core.scan.hst_read | core.lane[*].histogram.scan_read | 1 (x4) | 5 / 0 | |
| core.scan.hst_read_bank | core.lane[*].histogram.scan_read_bank | 2 (x4) | 5 / 0 | |
| core.scan.hst_read_partition | core.lane[*].histogram.scan_read_partition | 9 (x4) | 5 / 0 | |
| core.manager.p1_in_valid | core.pass_one.in_valid | 1 | 1 / 3 | |
| core.line_skid.in_ready | core.merge.line_ready | 1 | 1 / 2 | |
| core.manager.end_batch | core.merge.end_batch | 16 | 2 / 1 | |
| core.manager.p2_in_data | core.pass_two.in_data | 64 | 2 / 1 | stage_read_data |
| core.pass_two.row_valid | core.lane[*].combiner.row_valid | 1 (x4) | 1 / 2 | rst |
| core.scan.message_last | core.table_skid.in_data | 1 | 2 / 1 | |
| core.scan.message_valid | core.table_skid.in_valid | 1 | 2 / 1 | rst |
| core.merge.line_valid | core.line_skid.in_valid | 1 | 1 / 1 | rst |
| core.pass_one.count_valid | core.lane[*].histogram.count_valid | 1 (x4) | 1 / 1 | rst |
| core.pass_two.offset_valid | core.lane[*].histogram.offset_valid | 1 (x4) | 1 / 1 | rst |

The merge passes `end_valid`, `lane_valid` and `line_ready` on to `end_ready` and
`lane_ready`, and the manager passes `p1_in_ready` on to `batch_ready`, so the end marker
and line handshakes form combinational chains through three units. Both skids drive
`in_ready` through an inverter of their tail flag.

Settings from the manager, each taken into a register by its receiver:

| Sender | Receiver | Bits | Levels |
|---|---|---|---|
| core.manager.p1_key_columns | core.pass_one.key_columns | 3 | 3 / 0 |
| core.manager.p2_key_columns | core.pass_two.key_columns | 3 | 3 / 0 |
| core.manager.scan_partitions | core.scan.partitions | 10 | 2 / 4 |
| core.manager.cmb_region_base | core.lane[*].combiner.region_base | 32 (x4) | 2 / 0 |
| core.manager.p1_key_offset | core.pass_one.key_offset | 48 | 2 / 0 |
| core.manager.p1_key_width | core.pass_one.key_width | 20 | 2 / 0 |
| core.manager.p1_partitions | core.pass_one.partitions | 10 | 2 / 0 |
| core.manager.p2_key_offset | core.pass_two.key_offset | 48 | 2 / 0 |
| core.manager.p2_key_width | core.pass_two.key_width | 20 | 2 / 0 |
| core.manager.p2_partitions | core.pass_two.partitions | 10 | 2 / 0 |
| core.manager.scan_batch_number | core.scan.batch_number | 16 | 2 / 0 |
| core.manager.scan_bank | core.scan.scan_bank | 2 | 1 / 0 |

Between the units of `irbid_top`, where the driving instance inside the sender is named in
parentheses:

| Sender | Receiver | Bits | Levels | Through path from |
|---|---|---|---|---|
| staging.write_ready (staging.writer) | core.stage_write_ready | 1 | 4 / 8 | core_rst, write_first |
| core.batch_ready (core.manager) | ingress.batch_ready | 1 | 5 / 5 | batch_data, batch_kind, batch_valid, rst, stage_write_ready |
| egress.event_valid (egress.core) | core.event_valid | 1 | 2 / 8 | core_rst |
| egress.message_ready (egress.core) | core.message_ready | 1 | 4 / 6 | core_rst |
| staging.write_idle (staging.writer) | core.stage_write_idle | 1 | 2 / 8 | |
| core.stage_read_ready (core.manager) | staging.read_ready | 1 | 7 / 2 | rst |
| ingress.batch_valid (ingress.core) | core.batch_valid | 1 | 1 / 7 | core_rst, rx_rst_request |
| core.stage_read_length (core.manager) | staging.read_length | 26 | 1 / 6 | |
| egress.line_ready (egress.core) | core.line_ready | 1 | 4 / 2 | core_rst |
| staging.read_valid | core.stage_read_valid | 1 | 1 / 5 | core_rst |
| core.stage_write_valid (core.manager) | staging.write_valid | 1 | 1 / 4 | |
| ingress.link_up (ingress.core) | core.ing_link_up | 1 | 2 / 3 | |
| core.line_valid | egress.line_valid | 1 | 1 / 3 | rst |
| clocks.sdram_rst_set | staging.sdram_rst_set | 1 | 1 / 0 | sdram_rst_request |

The remaining six pass one LUT in `irbid_top` itself: the OR of `board_rst` into the
ingress and egress reset requests, and the inverter ahead of the PLL lock synchronizer.

| Sender | Receiver | Levels |
|---|---|---|
| clocks.board_rst | ingress.rx_rst_request | 0 + 1 / 7 |
| core.rx_rst_request (core.manager.registers) | ingress.rx_rst_request | 0 + 1 / 7 |
| clocks.board_rst | egress.tx_rst_request | 0 + 1 / 1 |
| core.tx_rst_request (core.manager.registers) | egress.tx_rst_request | 0 + 1 / 1 |
| pll_watch.q | egress.tx_rst_request | 0 + 1 / 1 |
| clocks.tx_pll_locked | pll_watch.d | 0 + 1 / 0 |

Nine rows (21 crossings) are a single LUT in which registered state is gated with the core
reset (`rst` or `core_rst`), because no port may accept a transfer while the logic behind
it is in reset. Every crossing that the core assembly's run record lists
under "Open crossings" is found again. Of those, the scan unit's busy is now registered, and
the table stream reaches the manager through `table_skid`, so it appears as the scan's
`message_valid` into the skid and the manager's `table_ready` out of it.

## Crossings registered or waived

Two rounds of registering (commits 1903782 and 10c17ee) left 50 crossings. Most were one
LUT in which a port flop was gated with its unit's reset copy, or the inverted tail flag
that `egr_skid` and `sdr_skid` used as in_ready. The gate was there because the port flops
reset synchronously, so they kept their value for the rest of the clock in which the copy
rose. The copies assert asynchronously and release on a clock edge, so the port flops now
take the copy as an asynchronous reset and drop at once, and the gate is gone. This covers
the parsers' in_ready, count_valid, offset_valid and row_valid, the combiner lanes'
row_ready and line_valid, the merge's line_valid, the scan unit's message_valid, the
staging ports and the core's line_valid. Both skids now keep in_ready in a flop of its own,
loaded with the complement of the next tail flag and reset to zero, so in_ready is low in
reset and on the first clock after it.

The deeper crossings were changed as follows:

| Crossing | Levels at 10c17ee | Change |
|---|---|---|
| core.merge.lane_ready into the combiner lanes | 3, through from lane_valid, line_ready, end_valid | the merge output is a two-entry skid, and lane_ready is a flop per lane loaded with the next owner and the next room |
| core.manager.table_ready into core.table_skid | 6, through from message_ready, table_valid | the table words enter a two-entry skid inside the manager's message block, and table_ready is its room flop |
| skid in_ready into the manager's p1, p2 and staging ready inputs | 1 | in_ready is a flop, so the eight receiver levels stay inside the manager |
| core.batch_ready into the ingress | 5, through from batch_data, batch_kind, batch_valid | waived, see below |

Run: `make core-boundaries` on the working tree based on 10c17ee with this change, Yosys 0.69:

```
boundary: 42 units under 2 parents, 256 registered connections, 13 crossings, 15 through paths
boundary: PASS
```

| Tree | Registered connections | Crossings | Waived | Through paths |
|---|---|---|---|---|
| 6159cff (RTL of 67d024a) | 180 | 87 | 0 | 63 |
| 10c17ee | 219 | 50 | 0 | 39 |
| 10c17ee with this change | 256 | 13 | 13 | 15 |
| b2ec60a | 258 | 11 | 11 | 13 |

No crossing is left between two units of the core. The 13 that remain are waived in
`tests/boundary_waivers.txt` with a reason each:

| Sender | Receiver | Levels | Reason in short |
|---|---|---|---|
| core.batch_ready | ingress.batch_ready | 5 / 5 | decoded from the word; a registered ready needs an input skid in the manager that would hold words past an rx reset |
| clocks.board_rst, core.rx_rst_request | ingress.rx_rst_request | 0 + 1 / 7 | OR of two flops, which must act on the clock that the manager fails the batch |
| clocks.board_rst, core.tx_rst_request, pll_watch.q | egress.tx_rst_request | 0 + 1 / 1 | OR of three flops into the egress reset source flop |
| clocks.tx_pll_locked | pll_watch.d | 0 + 1 / 0 | inverter with one source ahead of a synchronizer |
| clocks.sdram_rst_set | staging.sdram_rst_set | 1 / 0 | reset assertion into the asynchronous set of the channels' reset copies |
| ingress.batch_valid | core.batch_valid | 1 / 8 | gate in ing_core, registered since (see below) |
| ingress.link_up | core.ing_link_up | 2 / 0 | decode in ing_core, registered since (see below) |
| egress.line_ready, egress.message_ready | core.line_ready, core.message_ready | 3 / 2, 3 / 6 | the crossing FIFO's one-LUT ready (own reset, far side's request and block flags) and the tx_hold gate of egr_core |
| egress.event_valid | core.event_valid | 2 / 0 | the event FIFO's one-LUT valid and the tx_hold gate |

Commit 33cece4 registered the two ingress ports (a flop reset asynchronously by the
frame buffer's read-side block) and removed their waivers. `make core-boundaries` on
commit b2ec60a, the release candidate:

```
boundary: 42 units under 2 parents, 258 registered connections, 11 crossings, 13 through paths
boundary: PASS
```

The three egress crossings stay waived. The crossing FIFO's ready and valid must fall on
the clock that either side's reset or block flag rises, so they cannot leave a flop.

A planted fault was caught: with `row_ready = row_open && !rst` put back into a copy of
`cmb_lane.v`, the check on that copy's netlist (same synthesis command, same waivers)
failed with four unwaived crossings, `core.lane[0..3].combiner.row_ready -> core.pass_two.row_ready`, sender 1 level through from rst (exit status 1).

On the same tree `make tb-smoke` passed all 22 tests and 80 checks, `make tb-icarus-reset`
passed, and the unit tests of the parsers, combiner, scan unit, staging, egress and batch
manager passed. The parser testbench now waits a clock after each reset before its first
word, because in_ready rises a clock after the reset ends. The merge testbench no longer
requires lane_ready to be low while lane_valid is low.

| Out-of-context run, seed 1, 120 MHz | Before | After |
|---|---|---|
| batch manager (`make bm-ooc`) | 123.12 MHz | 137.01 MHz |
| merge (`make cmb-ooc`, merge part) | 163.80 MHz | 149.50 MHz |
| combiner lane (`make cmb-ooc`, lane part) | 138.52 MHz | 110.58 MHz, fails |

The lane's figure before is from the lane of 10c17ee run with the same command and tools.
The lane's worst path after the change runs from the slot RAM output through the merge
decode into the slot RAM input, with 4.44 ns of routing, and passes none of the flops that
the change touched, so the loss comes from a different placement. The lane's line state
has since moved into a memory of its own, which removes that path (Write combiner and scan,
out of context, section Slot state memory).
The parser, scan, staging and egress out-of-context runs were not repeated.

## Self-test

`make core-boundaries-selftest` synthesizes `tests/cases/boundary/plant.v` (a sender, a
relay and a receiver) in three variants with the same synthesis command and runs the check
on each, and on damaged copies. Every case gave the expected exit status and message (run
on the same tree, 10 passed, 0 failed, 4.7 s):

| Case | Netlist | Result |
|---|---|---|
| registered | every output from a flip-flop | pass, 0 crossings, 0 through paths |
| combinational | sender data through an XOR | fail: `sender.out_data[3:0] -> relay.in_data[3:0]`, sender 1 level |
| through | relay data from its input through an XOR | fail: `relay.out_data[3:0] -> receiver.in_data[3:0]`, through from in_data |
| waived | combinational, with a waiver | pass, crossing waived by line 1 |
| stale waiver | registered, with the same waiver | fail: waiver line 1 matches no crossing |
| waiver without reason | combinational | fail: waiver line cannot be read |
| missing instance | registered, `relay.spare` required | fail: instance not in the netlist |
| no units | registered, `receiver` as a parent | fail: no unit instances |
| truncated netlist | first 3,000 bytes | fail: cannot read netlist |
| unknown cell | a LUT4 renamed LUT9 | fail: unknown cell type |

The self-test itself was run against two faults planted in a copy of the script. With LUTs
counted as zero levels it reported 7 passed, 3 failed (combinational, through and waived),
and with through paths dropped it reported 9 passed, 1 failed (through).

## Run time

From an empty build folder `make core-boundaries` took 1 min 15 s, nearly all of it
synthesis, and the check alone on a staged netlist 1.3 to 1.5 s. The self-test takes 4.7 s.
On the tree with this change it took 1 min 18 s. Both targets are now part of `make test`.

## Not checked

Level counts come from a synthesis that keeps the hierarchy, so they can differ from the
flattened netlist that is placed, where logic on both sides of a port can merge. An inverter
on a flip-flop output counts as a level. Paths to and from the card's pins, and unit outputs
that reach only the parent's outputs, are not connections between units here (a unit output
of the core is checked one level up, as an output of `core`). The check knows nothing of
clock domains, and a block RAM output counts as registered although the design does not use
the output register. No registered DSP block and no LUT RAM is in the self-test netlist,
and one fault was planted in the card's RTL (the reset gate above).
