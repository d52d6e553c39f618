# Core assembly, out of context

`core_top` holds every core_clk unit. Each unit meets 120 MHz out of context alone, but
the assembly reached 71.74 MHz in the routed `make core-ooc` run (router1, seed 1, log
`build/bm/core_top_pnr.log`), and 53.48 MHz as placed. The routed critical path ran from
`pass_two.lane[1].unit.queue_head` through the row queue's LUT RAM read, across the die and
into the rotate and byte window of `lane[1].combiner`, ending at `merge_high`. Of its
13.94 ns, 12.10 ns was routing:

```
Info:   clk-to-q  0.40  0.40 Source pass_two.lane[1].unit.queue_head_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
Info:    routing  3.13  3.52 Net pass_two.lane[1].unit.queue_head_LUT4_C_Z_TRELLIS_FF_DI_Q[1] (56,43) -> (97,59)
Info:    routing  2.37  6.07 Net pass_two.lane[1].unit.queue_tag.0.0_DO[1] (97,59) -> (68,48)
Info:      setup  0.00  13.94 Source lane[1].combiner.merge_high_TRELLIS_FF_Q_4.M
Info: 1.84 ns logic, 12.10 ns routing
```

## Cause and fix

A stream between two units was combinational on both sides wherever the sender drove
valid or data from logic and the receiver used them before its first flip-flop, or the
receiver's ready went through logic back into the sender. Such a path crosses the die
twice in the assembly, which no unit run could show. The crossings into and out of the
parsers and combiners were cut as follows.

| Stream | Change | Latency |
|---|---|---|
| manager to `prs_pass1` and `prs_pass2` (in_valid, in_ready) | two-entry skid (entry and spare) ahead of the splitter's window, in_ready from a flop | one clock more |
| `prs_pass2` rows to `cmb_lane` (row_valid, row_data and tags) | head row word registered after the queue RAM read | one clock more |
| `cmb_lane` lines to `cmb_merge` (line_valid, line_data, line_ready) | two-entry skid on the lane output, the record load sees a registered ready | one clock more |
| manager `cmb_region_base` and `cmb_slot` to the line header | registered in each lane | none seen by lines |

Every skid keeps full throughput. The splitter clears its error bits as the manager hands
over the first word of a batch, so a stale error never meets the new batch while that word
waits in the skid. Its row and byte counts still start at the window. A pass-two lane
counts its output register as busy, so `done` (and with it `flush_start`) follows the last
row out of the register. A combiner lane holds `flush_done` until its output skid is empty,
so the end marker still follows every line of the batch. No slice was placed in the offset
loop, so offsets still return OFFSET_LATENCY clocks after the request.

## Runs

Synthesis was `synth_ecp5 -top core_top` with and without `-nowidelut`. Place and route was
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --router
router2 --freq 120 --seed N`. Every run used the same scan unit and batch manager, the
versions committed before their `clear_busy` and `clear_done` ports were added.
The baseline was rerun with router2 so that both sides of the table come from one flow.
No router2 run converged. The runs were stopped after 18 to 51 minutes with overuse still
growing, for example:

```
base/pnr_def_s1.log: Info:     iter=46 wires=808841 overused=3907 overuse=3950 archfail=NA
r1/pnr_def_s2.log:   Info:     iter=91 wires=843584 overused=1670 overuse=1676 archfail=NA
```

The table therefore gives nextpnr's Fmax after placement, which is a pessimistic estimate
and not a sign-off figure. A routed result needs router1, which took 65 minutes on the
baseline.

| Run | Synthesis | Seed | Fmax as placed (MHz) | LUT4 | FF | EBR | MULT18 |
|---|---|---|---|---|---|---|---|
| baseline | default | 1 | 57.53 | 42,454 | 20,840 | 174 | 32 |
| rows and lines sliced, splitter spare register only | default | 1 | 56.44 | 42,957 | 21,966 | 174 | 32 |
| same | default | 2 | 54.28 | 42,957 | 21,966 | 174 | 32 |
| same | -nowidelut | 1 | 60.09 | 42,531 | 21,966 | 174 | 32 |
| final RTL (splitter skid) | default | 1 | 57.42 | 42,774 | 22,108 | 174 | 32 |
| final RTL (splitter skid) | -nowidelut | 1 | 55.50 | 42,475 | 22,108 | 174 | 32 |

LUT4 is TRELLIS_COMB and EBR is DP16KD, from the utilisation that nextpnr prints after
packing. The placed estimate moved by no more than the seed-to-seed spread, so the worst
placed paths are not the ones that were cut. Their routed critical path is not known.

## Open crossings

After the changes, the crossings below are still combinational on both sides, worst first.
They were listed from the synthesized but unflattened netlist by counting the logic levels
on each side of every port of `core_top`'s instances. The manager and scan unit are outside
this change.

| From | To | Note |
|---|---|---|
| `cmb_merge` end_ready, pick logic | `bm_unit` end_ready, slot state | end marker handshake |
| `bm_unit` end_valid | `cmb_merge` round-robin pick | end marker handshake |
| `cmb_lane` line_valid | `cmb_merge` round-robin pick and data select | lane_ready must stay low without valid (merge testbench) |
| `scn_unit` message_valid | `bm_unit` message join | table stream |
| `scn_unit` busy | `bm_unit` scan sequencing | |
| `cmb_lane` row_ready (includes flush_start) | `prs_pass2` row output register | one level on each side |
| `bm_unit` p2_in_valid | `prs_pass2` skid | several levels in the manager |

## Checks

The parser and combiner unit tests (`make -f mk/prs.mk prs-test`, 25 passed, and
`make -f mk/cmb.mk cmb-test`, 15 passed) and lint (`prs-lint`, `cmb-lint`, `core-lint`)
passed on the final RTL. The top-level smoke set was built from the same committed RTL
with the three changed files and passed (65 passed, 0 failed), with `board_reset` still
failing as its listed miss. Routed Fmax, hold,
and the full-length rate runs were not checked.
