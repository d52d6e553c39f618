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
