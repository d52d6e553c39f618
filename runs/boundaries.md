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

## Crossings at this tree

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

## Not checked

Level counts come from a synthesis that keeps the hierarchy, so they can differ from the
flattened netlist that is placed, where logic on both sides of a port can merge. An inverter
on a flip-flop output counts as a level. Paths to and from the card's pins, and unit outputs
that reach only the parent's outputs, are not connections between units here (a unit output
of the core is checked one level up, as an output of `core`). The check knows nothing of
clock domains, and a block RAM output counts as registered although the design does not use
the output register. No registered DSP block and no LUT RAM is in the self-test netlist,
and no fault was planted in the card's RTL.
