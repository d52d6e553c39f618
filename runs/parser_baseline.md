# Parser size baseline, release 1.1

The string keys of the second release may grow the parsers and hashers of both passes
together by at most a tenth in LUT cells, counted on the whole-card netlist of the
release flow against release 1.1. The parsers are `prs_pass1` (instance `core.pass_one`)
and `prs_pass2` (`core.pass_two`), each with its descriptor (`prs_config`), splitter
(`prs_split`) and four lanes (`prs_lane1`, `prs_lane2`, which hold the aligners, key
gathers, hashers and the pass-two rings). This record freezes their size at commit 273d456.

## Limit

Both passes together take 17,993 LUT cells at 273d456. A tenth of that is 1,799 LUT
cells, so the second release may have at most 19,792 LUT cells in the two passes.
`make parser-size` holds the figure (`SIZE_BASELINE` in mk/size.mk) and fails above the
limit.

```
All parsers: 17,993 LUT cells against 17,993 in the baseline, growth +0 (+0.0%), at most 19,792 allowed.
```

## Command

The run used a fresh clone of 273d456 with an empty build folder, into which
mk/size.mk, scripts/unit_size.py, scripts/frozen_ports.py and tests/cases/size/ were
copied untracked. The Makefile of 273d456 already includes every mk/*.mk.

```
make -j2 parser-size
```

The target makes two netlists with the flow of release 1.1 (`synth_ecp5 -nowidelut -top
irbid_top`, abc9 mapping) and runs `scripts/unit_size.py` on each. Yosys is 0.69. The run
took 4 min 33 s with both syntheses side by side.

## Method

The flat netlist of `make synth` cannot be split by hierarchy. Yosys 0.69 leaves no
`hdlname` on a mapped cell, and the `src` of every LUT4, TRELLIS_DPR16X4 and DP16KD (and
of 2,235 of the 36,141 TRELLIS_FF) names the techmap library of yosys rather than the RTL.
The 233 `$scopeinfo` cells describe the flattened scopes but tie no cell to them. Cell
names come from `autoname` after a connected net, which can belong to the next unit, and
abc9 merges logic across unit boundaries anyway.

The parsers are therefore synthesized with the same script, but with `keep_hierarchy`
set on chosen modules after the `begin` step, so that flatten and abc9 stop at their
boundaries. Everything else is flattened and mapped as in the release flow.

```
synth_ecp5 -nowidelut -top irbid_top -run begin:coarse
setattr -mod -set keep_hierarchy 1 <modules>
synth_ecp5 -nowidelut -top irbid_top -run coarse: -json <netlist>
```

| Netlist | Kept modules | Used for |
|---|---|---|
| build/size/passes | prs_pass1, prs_pass2 | pass totals and the limit |
| build/size/units | the above and prs_config, prs_split, prs_lane1, prs_lane2 | breakdown by unit |

A kept module is mapped once for all its instances, so the four lanes of a pass, the two
descriptors and the two splitters have equal counts. No constant, unused output or
duplicate register is optimized across a kept boundary. In the units netlist this costs
the parsers 533 LUT cells (3.0%) against the passes netlist, for instance because one
`prs_split` serves both passes and pass one's splitter keeps the stall logic that its
tied-off `stall` input removes in the flat netlist.

LUT cells are counted as nextpnr packs them into TRELLIS_COMB: one per LUT4, two per
CCU2C, two per carry feed cell and six per TRELLIS_DPR16X4 (four RAM LUTs and two RAMW
block cells). nextpnr adds a feed-in CCU2C at the start of every carry chain whose carry
input is connected, constants included, and a feed-out at the end of every chain. The
card adds one tristate inverter per `$_TBUF_` (128, the SDRAM data pins) and two constant
drivers. LUT4 is kept as a column of its own. FF is TRELLIS_FF in the netlist. 204 of the
card's go into I/O registers (`syn_useioff`), so nextpnr reports 204 fewer. MULT18 is
MULT18X18D and EBR is DP16KD.

The count was compared with `nextpnr-ecp5 --pack-only` (same device, LPF and pre-pack
script as `make pack-check`) on every netlist. The whole-card TRELLIS_COMB equals the
script's LUT cells on all three. On the units netlist, the TRELLIS_COMB whose names lie
under `core.pass_one` and `core.pass_two` (7,873 and 10,037) equal the script's counts less
the carry feed cells (126 and 182), which nextpnr names without hierarchy.

| Netlist | Script LUT cells | nextpnr TRELLIS_COMB | Script FF less I/O registers | nextpnr TRELLIS_FF |
|---|---:|---:|---:|---:|
| flat (`make synth`) | 57,966 | 57,966 | 35,970 | 35,970 |
| passes | 58,110 | 58,110 | 36,048 | 36,048 |
| units | 58,650 | 58,650 | 36,116 | 36,116 |

## Result

Pass totals and the limit come from the passes netlist.

| Hierarchy | LUT cells | LUT4 | FF | MULT18 | EBR |
|---|---:|---:|---:|---:|---:|
| pass one (`core.pass_one`) | 7,848 | 6,842 | 3,490 | 16 | 0 |
| pass two (`core.pass_two`) | 10,145 | 7,623 | 5,194 | 16 | 16 |
| both passes | 17,993 | 14,465 | 8,684 | 32 | 16 |
| whole card | 58,110 | 46,526 | 36,252 | 32 | 206 |

The breakdown comes from the units netlist. Its totals are higher than those above for
the reason given under Method, so they are not the frozen figure.

| Hierarchy | LUT cells | LUT4 | FF | MULT18 | EBR |
|---|---:|---:|---:|---:|---:|
| pass one, descriptor | 500 | 396 | 332 | 0 | 0 |
| pass one, splitter | 745 | 311 | 442 | 0 | 0 |
| pass one, lane 0 | 1,718 | 1,566 | 687 | 4 | 0 |
| pass one, lane 1 | 1,718 | 1,566 | 687 | 4 | 0 |
| pass one, lane 2 | 1,718 | 1,566 | 687 | 4 | 0 |
| pass one, lane 3 | 1,718 | 1,566 | 687 | 4 | 0 |
| pass one, own logic | 8 | 8 | 2 | 0 | 0 |
| pass one | 8,125 | 6,979 | 3,524 | 16 | 0 |
| pass two, descriptor | 500 | 396 | 332 | 0 | 0 |
| pass two, splitter | 745 | 311 | 442 | 0 | 0 |
| pass two, lane 0 | 2,286 | 1,754 | 1,112 | 4 | 4 |
| pass two, lane 1 | 2,286 | 1,754 | 1,112 | 4 | 4 |
| pass two, lane 2 | 2,286 | 1,754 | 1,112 | 4 | 4 |
| pass two, lane 3 | 2,286 | 1,754 | 1,112 | 4 | 4 |
| pass two, own logic | 12 | 12 | 6 | 0 | 0 |
| pass two | 10,401 | 7,735 | 5,228 | 16 | 16 |
| both passes | 18,526 | 14,714 | 8,752 | 32 | 16 |
| whole card | 58,650 | 46,792 | 36,320 | 32 | 206 |

The kept boundaries change the whole card little. Against the flat netlist of `make
synth` at 273d456, which the place and route record gives as 57,966 TRELLIS_COMB and
35,970 TRELLIS_FF on seed 1, the passes netlist has 144 more LUT cells (0.25%) and 78 more
FF, and the units netlist 684 more LUT cells (1.2%) and 146 more FF.

| Netlist | LUT cells | LUT4 | CCU2C | Carry feed | TRELLIS_DPR16X4 | FF | MULT18 | EBR |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| flat | 57,966 | 46,484 | 3,448 | 1,142 | 362 | 36,174 | 32 | 206 |
| passes | 58,110 | 46,526 | 3,479 | 1,150 | 366 | 36,252 | 32 | 206 |
| units | 58,650 | 46,792 | 3,582 | 1,184 | 366 | 36,320 | 32 | 206 |

## Checks of the counter

`make parser-size-selftest` synthesizes a small plant (tests/cases/size/plant.v) with and
without its unit kept and runs the script on it and on broken copies. It passed with 9 of
9 cases: the plant's whole-card count equals nextpnr's TRELLIS_COMB after an
out-of-context pack (80 and 80), a growth within the limit passes, and each of the
following fails with its message.

| Case | Message |
|---|---|
| growth of 7 LUT cells on 63 | parsers grew past 10% |
| flat netlist | instance unit is not in the netlist as a kept hierarchy |
| unknown instance | instance spare is not in the netlist as a kept hierarchy |
| missing netlist | netlist ... is missing |
| truncated netlist | cannot read netlist |
| LUT4 renamed LUT9 | unknown cell type LUT9 in unit |

On the flat netlist of `make synth` at 273d456 the script fails as it must:

```
unit_size: FAIL: instance core.pass_one is not in the netlist as a kept hierarchy (synthesized flat, or renamed)
```

The script also fails on a parser FF marked for an I/O register, on a parser with no
cells, on any cell type of the card that it does not know and on a carry chain longer than
486 cells, which nextpnr would split.

## Frozen ports

The port list and every port's site and I/O settings of release 1.1 are those of
constraints/ports.txt and constraints/irbid.lpf at 273d456: 46 ports of 241 bits, each bit
with one LOCATE and one IOBUF line.

| Interface | Bits | IO_TYPE |
|---|---:|---|
| reference clock | 1 | LVCMOS33 |
| reset pin, SPI port, interrupt, LEDs | 9 | LVCMOS33 |
| ingress link | 10 | LVDS |
| egress link | 12 | LVDS |
| SDRAM channels 0 to 3 | 4 x 52 | LVCMOS33 |

`make frozen-ports` (scripts/frozen_ports.py) reads both files from 273d456 with `git
show` and compares them with the working tree: every row of ports.txt, the site of every
LOCATE whose component is a port bit or whose site is a package ball, and every attribute
of every IOBUF line (IO_TYPE, DRIVE, SLEWRATE, PULLMODE, DIFFRESISTOR, OPENDRAIN).
FREQUENCY lines and a LOCATE of a non-port component on a non-ball site (a PLL) are
listed and not compared. Comments and spacing are ignored, and any other statement fails
the check as unparsed. On the working tree, which adds a comment to the LPF, it reports
no change.

```
frozen_ports: unchanged, 46 ports, 241 sites, 241 IOBUF settings against 273d456
```

`make frozen-ports-selftest` plants changes in copies of both files and passed with 9 of
9 cases. An unchanged copy and an added PLL LOCATE pass. A moved site (ref_clk P5 to P4),
a changed IO_TYPE (rx_status LVDS to LVCMOS25), a changed DRIVE (irq_n), a new pin, a
wider port in ports.txt, an unparsable LOCATE and an unknown commit each fail with their
message.

## Not covered

- The frozen figure is that of the passes netlist, not of the flat netlist of the release
  flow, which cannot be split. The parsers' share of the 144 LUT cells that their kept
  boundaries add to the card is not known.
- The per-unit figures carry the cost of the inner boundaries, and equal instances
  cannot differ. They show where the size lies, not what the flat flow gives each lane.
- Neither netlist was placed and routed. The counts are taken after synthesis and checked
  against nextpnr's packer only.
- The count follows the packer of the installed nextpnr-ecp5 and yosys 0.69. A change of
  either tool can change the figure without a change of the RTL, so the baseline must be
  made again with the new tool before growth is measured with it.
- Logic that the second release adds outside `prs_pass1` and `prs_pass2` (in `core_top`,
  for example) is not counted as parser logic.
- Neither self-test is part of `make test`.

## String keys

The string-key change was measured with the same target, script and tools as the baseline
(`make -j2 parser-size`, yosys 0.69, on a working tree based on 26c04f0 with its own build
folder). The limit holds:

```
All parsers: 19,684 LUT cells against 17,993 in the baseline, growth +1691 (+9.4%), at most 19,792 allowed.
```

| Hierarchy | Release 1.1 | String keys | Growth |
|---|---:|---:|---:|
| pass one (`core.pass_one`) | 7,848 | 8,722 | +874 |
| pass two (`core.pass_two`) | 10,145 | 10,962 | +817 |
| both passes | 17,993 | 19,684 | +1,691 (+9.4%) |
| whole card | 58,110 | 59,864 | +1,754 |

Both passes hold 56 MULT18X18D, seven a lane (three for each low-half product and one for the
range reduction) against 32, because each lane multiplies two key words a clock to keep up with a
long string row and three short rows in its four-row window. EBR stays at 16 in the parsers and
206 on the card. FF grow from 8,684 to 11,026 in the passes netlist, mostly in the aligners'
input registers, the string queue's pointers and the second product's pipeline.

The units netlist shows where the growth lies. Its figures carry the cost of the kept boundaries
as before.

| Hierarchy | Release 1.1 | String keys | Growth |
|---|---:|---:|---:|
| descriptor, each pass | 500 | 374 | -126 |
| splitter, each pass | 745 | 1,104 | +359 |
| pass-one lane | 1,718 | 1,849 | +131 |
| pass-two lane | 2,286 | 2,425 | +139 |
| all parsers | 18,526 | 20,076 | +1,550 |

A lane adds its string queue (17 TRELLIS_DPR16X4, 102 LUT cells), the second low-half product
with the pair sum and the wider constant table, the string capture and the issue control. It
gives back most of the cost of its fixed gather, whose key bytes now take their lane through a
one-hot pick and need no padding mask, and the row arithmetic that the splitter now computes once
a pass. The splitter adds the string length byte checks in its row walk and that arithmetic, and
the descriptor's byte map is written per key byte, which makes it smaller than in release 1.1.

Logic added outside `prs_pass1` and `prs_pass2` is not counted as parser logic: the descriptor
check of the string rules in the register file, the new cause codes in the manager and the lead
taken by the combiners (`make synth` then `make pack-check` on the same tree, 59,812 TRELLIS_COMB
against 57,966 for release 1.1, 38,614 TRELLIS_FF, 56 MULT18X18D and 206 DP16KD).
