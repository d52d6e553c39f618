# Parsers out of context

The two parser tops (`prs_pass1`, `prs_pass2`) and the lane hasher (`prs_hash`) were placed and
routed out of context at 120 MHz, a third above core_clk. `make -f mk/prs.mk prs-ooc` runs the
flow and fails on a missed clock, a missing report line or an unexpected MULT18X18D or EBR count.

```
yosys -p "read_verilog <files>; synth_ecp5 -top <unit> -json build/prs/ooc/<unit>.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json build/prs/ooc/<unit>.json \
    --freq 120 --placer static --report build/prs/ooc/<unit>_report.json --seed 1
```

## Result

Final run (run 5), seed 1, default wide LUTs. Logic cells are the TRELLIS_COMB count of the
nextpnr report, and LUT4 is the count after synthesis.

| Unit | Fmax | TRELLIS_COMB | LUT4 | FF | EBR | MULT18 |
|---|---|---|---|---|---|---|
| prs_hash | 178.89 MHz | 232 | 154 | 369 | 0 | 4 |
| prs_pass1 | 127.08 MHz | 7,812 | 6,804 | 3,347 | 0 | 16 |
| prs_pass2 | 131.20 MHz | 10,064 | 7,552 | 4,491 | 16 | 16 |
| both passes | | 17,876 | 14,356 | 7,838 | 16 | 32 |

```
prs_hash:  Info: Max frequency for clock 'clk': 178.89 MHz (PASS at 120.00 MHz)
prs_pass1: Info: Max frequency for clock 'clk': 127.08 MHz (PASS at 120.00 MHz)
prs_pass2: Info: Max frequency for clock 'clk': 131.20 MHz (PASS at 120.00 MHz)
```

Both passes are inside the parser budget of 18,400 LUTs, 16 EBR and 32 MULT18. The ring of each
pass-two lane maps to four DP16KD, and every hasher maps to four MULT18X18D (three for the low
half of the product, one for the range reduction). Pass two also uses 184 TRELLIS_DPR16X4 for its
row entries and output queues.

With `-nowidelut` the same RTL reached 122.85 MHz (pass one) and 119.06 MHz (pass two, a miss),
so the default mapping is kept.

## Closure

The first run missed badly, because the descriptor was decoded into the key byte map in one
clock. The path ran from the sampled column offsets through the column end adders and a chain
of compares to the key end register. The decode was first pipelined over three clocks, which
moved the critical path into the splitter and the pass-two ring control.

In the splitter the row length, picked from the word by the row's byte position, fed the length
checks and then the lane counter and the row count enables. The lane counter and the row count
now advance from the registered row start. In pass two the ring's read pointer fed the head
entry's overflow bit, the read issue, a four-operand pointer sum and the nearly-full compare.
The nearly-full and hold flags are now taken from the registered pointers with a wider margin
(1,000 and 1,016 of 1,024 words, five of eight rows), and each row entry stores its word count.

That closed timing, but at 21,357 logic cells against 18,400. The key byte map is now built one
key byte a clock over 16 clocks from the first word of a batch, and the splitter holds the first
word until it is done. This saved about 3,900 cells. The splitter's length checks were then the
critical path again, so they are made at all eight byte positions in parallel and selected by the
row's position, and the walk state is cleared after the last word of a batch rather than muxed
on the first.

| Run | Change | prs_pass1 | prs_pass2 | Cells (both) | Critical path |
|---|---|---|---|---|---|
| 1 | first RTL | 72.51 MHz | 73.38 MHz | not recorded | descriptor decode to key end |
| 2 | decode pipelined over 3 clocks | 119.02 MHz | 98.52 MHz | not recorded | splitter length to lane count, ring pointer to nearly full |
| 3 | counts from the registered row start, ring flags from registered pointers | 122.52 MHz | 123.61 MHz | 21,357 | splitter length to error |
| 4 | key map built one byte a clock | 119.45 MHz | 120.09 MHz | 17,435 | splitter gap to length checks to error |
| 5 | length checks at every position in parallel | 127.08 MHz | 131.20 MHz | 17,876 | splitter gap through the length add to gap |

Runs 1 and 2 were compared on Fmax only, and their cell counts were not kept. The hasher RTL has
not changed since run 1, and the final `make -f mk/prs.mk prs-ooc` gave the same figures.

## Open points

Only seed 1 was run. The margin is 6% on pass one and 9% on pass two, and the remaining critical
path in both is the splitter's row walk (gap, length mux, length add), which is a one-clock
recurrence by design. Out of context the descriptor and batch inputs are not constrained, so
paths from other units into the parsers were not timed. The descriptor inputs must be stable from
the clock in which in_first is presented, which the batch manager must guarantee.

## Counts without a reset (not kept)

The splitter's row and byte counts are cleared by the first word of every
batch, so a later change took their reset away. `make prs-ooc` on that RTL
gave prs_pass2 118.23 MHz at seed 1 (a miss), against 126.82 MHz for the
RTL of commit 6159cff on the same machine with the same commands. The worst
path ran from the splitter's `work_data` through the length decode and the
next row start into the `error` flags (8.46 ns). The change was taken back,
so the parser RTL is that of 6159cff. The parser outputs (done, error, the
counts, the row and offset streams) were already flops, gated only by the
reset where they are valid signals.

## Ring control from registered flags

Commit 8a3a5e8, whose RTL is that of d5aaf3a, was placed and routed as the whole card on seeds 1
to 4 (`make synth`, then `make pnr FLOW_SEED=n`). core_clk reached 92.37, 90.33, 92.35 and
93.79 MHz against 90 MHz, and on seeds 1 and 2 the worst core_clk path ran through the
pass-two ring control. Seed 2, lane 3:

```
clk-to-q  0.40  core.pass_two.lane[3].unit.read_pointer_TRELLIS_FF_Q_7
logic     0.18  core.pass_two.lane[3].unit.ring_tight_TRELLIS_FF_Q_DI_CCU2C_COUT_A1_CCU2C_S0_CIN_...
routing   2.60  core.pass_two.lane[3].unit.ring_tight_TRELLIS_FF_Q_DI_CCU2C_COUT_A1_CC
logic     0.18  core.pass_two.lane[3].unit.read_issue_LUT4_Z
routing   2.50  core.pass_two.lane[3].unit.head_done
logic     0.18  core.pass_two.lane[3].unit.rows_next_LUT4_Z_1
setup     0.00  core.pass_two.lane[3].unit.rows_TRELLIS_FF_Q                              11.07 ns
```

Synthesis shares the ring's fill subtraction (`write_pointer - read_pointer`, which feeds the
registered nearly-full and hold flags) with the `write_pointer != read_pointer` test of
`read_issue`, so the issue waited for five CCU2C. `read_issue` then took the head entry's
result compare and the queue room sum, `head_done` compared the remaining word count with one,
and `rows_next` subtracted `head_done`. Seed 1 had the same path from `entry_read` of lane 2
(10.83 ns).

The flags that `read_issue` and `head_done` use are now flops, each loaded with its next value
from registered pointers and counts. The compare or sum behind a flag ends at that flag, and the
clock's `read_issue` or `head_done` enters only its last LUT.

| Flag | Next value |
|---|---|
| `word_ready` | a word is written, or the ring held a word and `read_issue` does not take the last one (`write_pointer != read_after`) |
| `head_ready` | an offset arrives, or an entry had its offset and `head_done` does not retire the last one (`result_write != entry_after`) |
| `room` | the queue count after this clock, plus the word fetched now, is at most two |
| `last_left` | the word count that `read_issue` loads equals two |
| `entry_single` | per entry, written with the entry, the row has one word |

`read_after` and `entry_after` run one ahead of `read_pointer` and `entry_read`. The flags
equal the old compares in every clock, so for the same input the lane issues and retires in
the same clocks. The row count for the nearly-full flag and `busy` is decremented from a
registered `head_done`, a clock later. The count is then one high for a clock, which can hold
the nearly-full flag a clock longer. Since `fetch_valid` is set in that clock for every row
that is not dropped, `busy` changes only after a dropped row, where it falls a clock later.

### Checks

`make prs-lint prs-test` passes (25 of 25 runs). The rates printed by the unit benches are the
same clock for clock as on d5aaf3a, except two runs with a slow consumer, where the
nearly-full flag can hold a clock longer: `rows8_p512` with
`+shrink=1 +ready=50` takes 8,235 clocks instead of 8,234, and `odd_lengths_p7` with
`+ready=30 +latency=2` records 23,943 stalls instead of 23,942. `make tb-smoke TB_BUILD_JOBS=4
TB_RUN_JOBS=4` passes 115 of 115, `rows8_full_rate` and `lane0_rows4096` among them.
`make core-boundaries` passes, and the four-state run `make tb-icarus-reset` passes 2 of 2.

Five faults were planted in copies of `prs_lane2.v` and the pass-two bench was run on each
with `tb/unit/prs/run_tests.py`:

| Fault | Runs failed |
|---|---|
| `last_left` compares with three | 12 of 14 pass-two runs |
| `word_ready` ignores the write | 14 of 14 |
| `head_ready` set on every retire | 14 of 14 |
| `room` always set | 3 (the three slow-consumer runs) |
| `room` allows three slots instead of two | none |

The last fault is not caught because the queue has four entries, so it only raises the
queue's occupancy and loses no word. Nothing in the benches checks the room margin itself.

### Out of context

`make prs-ooc` on d5aaf3a and on the working tree based on d5aaf3a, seed 1:

| Tree | prs_pass2 | TRELLIS_COMB | TRELLIS_FF | prs_pass1 | prs_hash |
|---|---|---|---|---|---|
| d5aaf3a | 119.99 MHz (FAIL) | 10,114 | 5,086 | 128.67 MHz | 180.47 MHz |
| working tree based on d5aaf3a | 125.44 MHz | 10,152 | 5,194 | 128.67 MHz | 180.47 MHz |

```
prs_pass2: clock clk 125.44 MHz at a 120.00 MHz target
```

On both trees the worst pass-two path is the splitter's row walk (`gap` through the length
mux and the length add into `error`, 7.97 ns after the change), not the ring. The gain of
5.45 MHz therefore comes from a different placement of the splitter, and out of context this
run does not measure the ring path. The margin of pass two over 120 MHz is 4.5%, and the run 5 figure of 131.20 MHz in the Result
section is no longer reached by d5aaf3a.

### Whole card

`make synth`, then `make pnr FLOW_SEED=1` and `make pnr FLOW_SEED=2` at the same time, placed
and routed the working tree based on d5aaf3a. Routing took 446 s and 404 s, and ecppack packed
both.

| Tree | Seed | core_clk (90) | sdram_clk (125) | rx_clk (150) | tx_clk (150) |
|---|---|---|---|---|---|
| 8a3a5e8 | 1 | 92.37 | 154.06 | 159.21 | 163.59 |
| 8a3a5e8 | 2 | 90.33 | 158.10 | 172.09 | 162.52 |
| working tree based on d5aaf3a | 1 | 99.12 | 159.08 | 167.03 | 157.46 |
| working tree based on d5aaf3a | 2 | 94.98 | 146.01 | 165.23 | 152.70 |

No core_clk worst path passes the ring on either seed. Seed 1 now ends in the staging reader
(`command_wait` into `active`, 10.09 ns, 8.43 ns of it routing), and seed 2 runs from the
egress `tx_hold` into the manager's `message_data` (10.53 ns, 8.59 ns of routing). The change
adds 108 TRELLIS_FF and one TRELLIS_COMB on the card (35,864 and 57,983 against 35,756 and
57,982), and DP16KD stays at 206. tx_clk on seed 2 keeps 2.69 MHz of margin, on the framer's
`pack_out_valid` into `pack_room` (6.55 ns), a unit that did not change.

Seeds 3 and 4 were not run on the working tree, nor were `make hold-check`, `make cdc-delays`
or the gate-level smoke test, and no bitstream was checked beyond ecppack.

## String keys

The second release hashes an optional string column of up to 32 bytes. Each lane multiplies two
key words a clock through a second low-half product (seven MULT18X18D a lane, 56 in all), and its
aligner starts every row at the lead s = (8 - o mod 8) mod 8 of the string at offset o, so the
length byte begins an aligned word and the string leaves the aligner as ready key word pairs.
A lane writes at most min(n, m) of them, and none past its row's last word, into a 16-entry queue
in distributed RAM (17 TRELLIS_DPR16X4), and issues a row's fixed pairs from its gather and then
its string pairs from the queue. The splitter checks every string length byte in its row walk.
`make -f mk/prs.mk prs-ooc` now places one lane of each pass as well, each unit as a target of
its own (`prs-ooc-prs_lane1` and so on), and expects 7 MULT18X18D a lane and 28 a pass.

All runs below are seed 1 on working trees based on 26c04f0.

### Early lane run

Before the passes were placed, one lane of each pass was placed and routed with
`make -f mk/prs.mk prs-ooc-prs_lane1 prs-ooc-prs_lane2`. The release 1.1 lanes went
through the same commands from the RTL of 26c04f0. The LUT cells are counted by
`scripts/unit_size.py` after `synth_ecp5 -nowidelut` with the lane kept as a hierarchy under a
wrapper that only passes its ports, the method of the units netlist of the parser size baseline.

| Lane | RTL | Fmax | TRELLIS_COMB | FF | MULT18 | EBR | LUT cells |
|---|---|---|---|---|---|---|---:|
| pass one | 26c04f0 | 175.50 MHz | 1,714 | 687 | 4 | 0 | 1,709 |
| pass one | first string lane | 153.70 MHz | 1,962 | 893 | 7 | 0 | 1,887 (+178) |
| pass two | 26c04f0 | 161.68 MHz | 2,286 | 1,112 | 4 | 4 | 2,286 |
| pass two | first string lane | 159.62 MHz | 2,558 | 1,318 | 7 | 4 | 2,484 (+198) |

The first lane RTL did not fit, which was seen before it was placed. Counted with
`synth_ecp5 -nowidelut` and `stat` (LUT4, two a CCU2C and six a TRELLIS_DPR16X4, without carry
feed cells), a pass-one lane grew by 282 cells, a pass-two lane by 284 and the descriptor by
454, so both passes would have grown by about 3,500 against the 1,799 allowed. The queue
(102 cells), the adders of the second product and the pair sum (about 70) and the wider constant
table (32) are the cost of the structure and stay. The rest was recovered from the release 1.1
logic:

- The fixed gather took 1,067 LUT4 a lane, 128 byte multiplexers of 8:1 and a 128-bit mask for
  the zero padding. The byte map now holds a one-hot pick for each key byte, and each key bit is
  an AND-OR of the eight lanes (640 against 768 LUT4 for the 16 bytes, synthesized alone). Key
  bytes past the fixed key are never written and are cleared when the first word of a batch is
  taken, so the mask is gone.
- The aligner's flush word, a second rotation that padded with zeros, shares the main rotation
  with the incoming word forced to zero (457 to 404 LUT4).
- The descriptor wrote its byte map at an index that synthesis turned into wide write
  multiplexers. Written by one block for each key byte, it takes 249 LUT4 against 396 in release
  1.1, string fields included.

With these changes the early run gave the table above. Both lanes met 120 MHz, and in the same
count eight lanes, two splitters (741 to 946 cells) and two descriptors (500 to 378) grew by 1,670
cells, within the 1,799.

### Closure of both passes at 120 MHz

The whole change then missed 120 MHz in both passes. Each run below is
`make -f mk/prs.mk -j2 prs-ooc-prs_pass1 prs-ooc-prs_pass2`.

| Run | Change | prs_pass1 | prs_pass2 | Worst path |
|---|---|---|---|---|
| 1 | whole change as first written | 107.38 MHz | 105.75 MHz | aligner index through the string word compare into the queue count sum |
| 2 | aligner flags the string's word, queue sums precomputed | 107.31 MHz | 107.79 MHz | splitter lane decode into the rotation select; descriptor string skip ahead of the offset sum |
| 3 | aligner input register, lead from the ports, skip at the column step | 106.06 MHz | 102.76 MHz | splitter open row's byte check into `go_on` |
| 4 | open row's byte read a word ahead | 115.96 MHz | 114.08 MHz | hasher take through the queue read into the constant and operand selects |
| 5 | constant and operand chosen from the phase | 115.42 MHz | 120.38 MHz | splitter word count compare into the byte select; key word count into the operand reset |
| 6 | splitter `string_soon` flag, hasher `has_fixed` flop | 125.64 MHz | 122.34 MHz | splitter row walk; descriptor key end probe |
| 7 | key end probe registered | 126.50 MHz | 122.64 MHz | splitter row walk; splitter new row's string end |
| 8 | span, last word, shift and early flag of a row computed once in the splitter | 123.03 MHz | 129.87 MHz | splitter row walk (gap, length, row end into `stopped`) |

Run 1 wrote the string queue straight from the aligner's output register, which saves a clock
of latency, but the queue's write strobe then came from a 10-bit compare of the aligner index,
shared across the four lanes, and fed the count adder. The aligner now raises `out_mark` on the
word at the string's index from a compare ahead of its flop.

In run 2 the aligner chose its rotation from the splitter's lane decode, because a row whose
first output word begins in the previous stream word (a start position below the lead) emits it on
its start clock. The aligner now registers the stream words on entry and loads the rotation for
the next clock into a flop, so the rotation select comes from a flop as in release 1.1. The
descriptor's skip of the string column moved to the column step, and `ahead` (position plus lead)
became a register.

The splitter's check of an open row's length byte must stop a row that starts later in the same
word. In run 3 it ran from the word count through the byte select and the string compares into
`go_on`. The byte is now read from `hold_data` a word ahead (`near_byte`), its length compare and
string end are registered, and in the word that holds it only the end is compared with `gap`, the
distance to the row's end. The byte of a row that starts in its own word is checked a clock later
against `gap` as well, in time for the next row start. Runs 5 to 7 moved the remaining selects onto
flops. Run 8 was a size change (below), and the worst path of pass one is again the row walk, a
one-clock recurrence by design, as in release 1.1.

### Parser size

The first `make -j2 parser-size` of the whole change, before closure, gave 19,463 LUT cells for
both passes. On run 7 it gave 19,797, 5 over the limit of 19,792. The timing changes had added
416 cells in the units netlist, 240 of them in the two splitters. In run 8 the row arithmetic that
each aligner repeated (span of stream words, index of the last word under the lead, shift and
early flag) is computed once in the splitter and passed with word_start, which removes two 13-bit
adders from each of the eight lanes, and the passes came to 19,682 LUT cells. The final RTL,
with the overrun drain below, gives:

```
All parsers: 19,684 LUT cells against 17,993 in the baseline, growth +1691 (+9.4%), at most 19,792 allowed.
```

The breakdown is in the parser size record (String keys).

### Overrun

A unit bench that holds one lane's `take` low for 64 clocks showed that a lane did not drain
after an overrun: keys waiting beyond the two-bit count were lost, and a queue that had dropped
a row's last string word left the issue waiting for it. After an overrun the hasher now ends
every row at its first pair and leaves the queue alone, so each key still gives one hash, and
the queue, the phase and the count start afresh at the first word of the next batch. A pass-two
lane holds at most seven rows, so its count is three bits wide and loses no key. A pass-one lane
keeps two bits, because the histogram bank of a failed batch is cleared and only the drain
matters there. This change and a rewrite of the descriptor's lead select, which a bench that never
changes its string inputs left unknown in simulation, added 2 LUT cells to the passes.

### Result

`make -f mk/prs.mk -j2 prs-ooc` on the final RTL, seed 1. The release 1.1 figures are those of the
ring control run above for the hasher and the passes, and of the early run for the lanes.

| Unit | Fmax | TRELLIS_COMB | LUT4 | FF | EBR | MULT18 | Release 1.1 |
|---|---|---|---|---|---|---|---|
| prs_hash | 152.39 MHz | 540 | 264 | 564 | 0 | 7 | 180.47 MHz, 4 MULT18 |
| prs_lane1 | 139.30 MHz | 1,953 | 1,623 | 1,001 | 0 | 7 | 175.50 MHz, 1,714 |
| prs_lane2 | 159.74 MHz | 2,517 | 1,807 | 1,427 | 4 | 7 | 161.68 MHz, 2,286 |
| prs_pass1 | 123.00 MHz | 8,882 | 6,904 | 4,658 | 0 | 28 | 128.67 MHz |
| prs_pass2 | 123.84 MHz | 11,079 | 7,581 | 6,368 | 16 | 28 | 125.44 MHz, 10,152 |

```
prs_pass1: clock clk 123.00 MHz at a 120.00 MHz target
prs_pass2: clock clk 123.84 MHz at a 120.00 MHz target
```

The margins over 120 MHz are 2.5% and 3.2%, against 7% and 4.5% in release 1.1, and the worst
path of pass one is the row walk. Only seed 1 was run, and paths from other units into the parsers
are not timed out of context.

### Combiner

The combiner lane takes the lead as `row_lead` and rotates a row's first word as if the row began
that many bytes ahead of its offset, with 8 - lead bytes in it. `cmb_lane` alone was placed and
routed with the commands of `make -f mk/cmb.mk cmb-ooc` (seed 1, 120 MHz), from 26c04f0 and from
the final RTL:

| RTL | Fmax | TRELLIS_COMB | FF | EBR |
|---|---|---|---|---|
| 26c04f0 | 138.31 MHz | 2,805 | 2,088 | 31 |
| string keys | 136.18 MHz | 2,707 | 2,088 | 31 |

`make -f mk/cmb.mk cmb-test` passes (19 of 19) with the lead tied to zero, and a copy of its lane
bench that sends rows at each lead from 0 to 7 (not part of the tree) passes its 7 checks at every
lead.

### Pass-two row limit

A pass-two lane stopped the splitter at five rows of its eight entries. Under a string at offset 2
an 8-byte row takes two ring words and its hash comes about three clocks later, so a copy of the
pass-two unit bench that drives string descriptors (not part of the tree) ran the model's case
`str_rows8_p512` in 9,958 clocks for 8,192 words, and 12,118 with an offset latency of 9. A lane's
rows start at least four words apart, so no row starts in the two clocks that the flag takes to
stop the splitter, and the limit is now seven rows. The same runs then take 8,234 and 8,239 clocks,
and the bench's check that no lane holds more than eight rows passes. The release 1.1 unit runs
(`make -f mk/prs.mk prs-test`) take from one clock fewer to two clocks more than on 26c04f0 (the
aligner's input register and the pair sum add latency), and the run of `odd_lengths_p7` with
`+ready=30 +latency=2` records 22,467 stalls instead of 23,943.

### Checks and what was not run

On the final RTL `make -f mk/prs.mk prs-lint prs-test` passes (25 of 25 runs), and
`make -f mk/prs.mk prs-string-test`, the string unit benches, passes 30 of 30, the forced overruns
of both passes among them. The copied benches above also ran every string case of tests/cases that
fits them in both passes and 240 random batches with planted string faults in pass one, whose
causes, dealt rows and partitions matched the model. The whole card was not placed and routed with
the change, and no full-length run was made.

## Row distance of the string check (1a31dc8)

The split checks the string of a row that starts in its word one clock after that word. It compared the string's end with `gap`, which the last word of a batch clears, so a legal string running past that word was reported as past its row. The check now reads `check_gap`, the row's own distance, which loads on every word and is not cleared. `make -f mk/prs.mk -j2 prs-ooc-prs_pass1 prs-ooc-prs_pass2` on the tree of 1a31dc8 gave:

| Unit | Fmax | TRELLIS_COMB | FF | Before (string keys) |
|---|---|---|---|---|
| prs_pass1 | 119.46 MHz | 8,805 | 4,671 | 123.00 MHz |
| prs_pass2 | 120.57 MHz | 11,103 | 6,381 | 123.84 MHz |

```
ERROR: Max frequency for clock 'clk': 119.46 MHz (FAIL at 120.00 MHz)
prs_pass2: clock clk 120.57 MHz at a 120.00 MHz target
```

prs_pass1 misses the 120 MHz target by 0.54 MHz, so `make prs-ooc` fails on it. Its worst path (8.37 ns, 6.45 ns of it routing) runs from lane 2's aligner `out_index` through the key gather's `take_byte` into the hasher's `overrun` enable, with nets of 1.70 and 2.16 ns, and does not pass through the split. Only seed 1, the seed that the target uses, was run. The whole card meets core_clk with this change (place and route record, section "Release 2.2").

## Row distance from the row's length (4cbf0e7)

The string check of release 2.2 (65ac207) kept the row's own distance in `check_gap`, a 13-bit
register loaded with `next_start - 8` on every word beside `gap`. With it the first pass missed
its 120 MHz target on its own seed (119.46 MHz, section above), and on six of seven seeds:

| Seed | 1 | 2 | 3 | 4 | 5 | 6 | 7 | Mean |
|---|---|---|---|---|---|---|---|---|
| prs_pass1, release 2.1 (645ba12) | 123.00 | 127.98 | 123.72 | 124.55 | 120.89 | 122.28 | 121.08 | 123.4 |
| prs_pass1, release 2.2 (65ac207) | 119.46 | 118.13 | 120.79 | 111.57 | 119.53 | 111.22 | 117.65 | 116.9 |
| prs_pass2, release 2.2 (65ac207) | 120.57 | 120.41 | 124.19 | 121.77 | 113.17 | 115.25 | 121.18 | 119.5 |

Every figure in this section is the final "Max frequency" line of nextpnr, from
`make prs-ooc-<unit> PRS_OOC_SEED=<s> PRS_OOC_DIR=<folder>` (the flow of `make prs-ooc`, seed
and folder set). The release rows were placed in trees of 645ba12 and 65ac207 with this flow's
mk/prs.mk, except seed 1 of the prs_pass2 row, which is the run of the section above. Five RTL versions were placed on seeds 1 to 7,
each adding to or replacing a part of the one before. None of the four before the last was
committed.

| Version | Change | prs_pass1 seeds 1 to 7 (MHz) | Mean | prs_pass2 seed 1 (MHz) |
|---|---|---|---|---|
| A | split: the room, length - offset, replaces `check_gap`; the string byte is compared with the maximum at all eight byte positions | 119.98, 128.73, 123.55, 120.06, 126.26, 130.65, 129.53 | 125.5 | 119.82 |
| B | A, and kept nets (`keep`) for the hasher's phase selects, string constant and byte mask | 129.60, 135.03, 121.29, 129.05, 121.60, 125.41, 125.22 | 126.7 | 126.29 |
| C | A without the eight compares | 125.50, 130.34, 121.95, 118.60, 123.69, 126.98, 127.65 | 125.0 | 111.51 |
| D | C, and the gather's key word compares taken a clock ahead | 119.73, 128.65, 124.05, 123.66, 123.40, 120.54, 122.41 | 123.2 | 125.03 |
| E | D, and the string byte's compares taken behind its flop | 131.20, 122.99, 130.50, 121.79, 128.98, 129.12, 122.01 | 126.7 | 129.99 |

Version E is the tree of 4cbf0e7. On seeds 2 to 7 prs_pass2 gave 128.24, 119.99, 125.38,
124.77, 127.91 and 120.42 MHz (mean 125.2), and versions B, C and D gave means of 122.2, 116.4
and 124.0 MHz over seeds 1 to 7.

- A: the worst path of seed 1 ran from a lane hasher's `phase` through the byte mask into the
  `operand` reset (1.94 ns logic, 6.39 ns routing), a path the split change does not touch. The
  eight compares cost about 80 LUT cells a split (1,054 against 968 in a synthesis of `prs_split`
  alone with `-nowidelut`).
- B met the target on every seed of pass one but `make parser-size` gave 20,266 LUT cells, 12.6%
  over release 1.1 against the tenth that the requirements allow, and the kept nets did not bound
  the selects' depth: synthesis built the 64 bits of the kept string constant from one another, in
  chains five LUTs deep. B without the kept byte mask gave 125.42, 126.63, 125.49, 118.43,
  132.35, 125.03 and 123.03 MHz (seed 4 on the same `operand` reset as A) and 121.55 MHz for
  pass two on seed 1; its size was not measured.
- C: pass one met its seed (the split alone synthesizes to 953 LUT cells, 968 at 65ac207), but pass two fell
  to 111.51 MHz on seed 1 and missed on six of seven seeds, on a lane's aligner `out_index`
  through the gather's 16 word compares (`take_byte`) into the hasher's `overrun` enable, with
  a 2.61 ns net (1.86 ns logic, 7.11 ns routing). The same path limited pass one of release 2.2 on
  seed 1.
- D: the gather compares `next_index`, the aligner's `out_index` of the next clock, with each key
  byte's word and registers the result (`take_word`), so the gather's writes and `key_write` come
  from flops. Pass two met its seed; pass one missed seed 1 by 0.27 MHz on the split's
  `gap` through the string lane and byte select into the 8-bit compare of `check_long`
  (2.28 ns logic, 6.07 ns routing).
- E: the split registers the string byte (`check_byte`) and the maximum (`check_maximum`) and
  compares them a clock later, beside the room compare, so no compare follows the byte select.
  The worst paths of seed 1 are a lane hasher's `queue_tail` into the pass's `ending` enable
  (pass one, 7.62 ns, 5.95 ns of it routing) and the split's row walk `gap` into `stopped`
  (pass two, 7.69 ns).

`make prs-ooc` on the tree of 4cbf0e7 (seed 1):

| Unit | Fmax | TRELLIS_COMB | FF |
|---|---|---|---|
| prs_hash | 152.39 MHz | 540 | 564 |
| prs_lane1 | 154.06 MHz | 1,821 | 1,017 |
| prs_lane2 | 164.47 MHz | 2,387 | 1,443 |
| prs_pass1 | 131.20 MHz | 8,599 | 4,738 |
| prs_pass2 | 129.99 MHz | 10,856 | 6,448 |

Against 65ac207 pass one has 206 fewer TRELLIS_COMB (8,805) and pass two 247 fewer (11,103).
`make parser-size` gave 19,418 LUT cells for both passes, +7.9% over release 1.1 (19,684 and
+9.4% at 65ac207).

### Checks

- The split gives the outputs of 65ac207's split: `make prs-equiv` proves the two equal with
  yosys (`equiv_make`, `equiv_simple -seq 3`, `equiv_induct -seq 3`; 860 compared bits, 0
  unproven) and fails with `>` in place of `>=` in the room compare (1 unproven). The room
  compare with `>` failed 4 of the 34 runs of `make prs-string-test`, the room taken as short at
  any size failed 2, and `check_long` with `>=` in place of `>` failed 32.
- The gather's compare a clock ahead equals the old compare while no key byte's word changes
  between two clocks in which the lane takes a word. `prs_key` asserts that in simulation
  (`$error`), and `tb/unit/prs/run_tests.py` fails a run that prints an ERROR line. With the
  assertion's previous word planted one off, all 25 runs of `make prs-test` failed on it; with
  the compare planted on `in_index` in place of `next_index`, all 25 failed their checks.
- `make prs-test` (25 runs), `make prs-string-test` (34 runs, the @cut runs included) and
  `make tb-smoke` (61 tests, 228 checks, the five row cut tests included) pass on the tree of
  4cbf0e7.
