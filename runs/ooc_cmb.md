# Write combiner and scan, out of context

The combiner lane (`cmb_lane`), the combiner merge (`cmb_merge`) and the scan unit
(`scn_unit`) were placed and routed alone at 120 MHz, a third above core_clk. The runs
were made with `make -f mk/cmb.mk cmb-ooc scn-ooc`, which calls `synth_ecp5` and then
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 120 --placer static
--seed 1`. Each unit was synthesized both with and without `-nowidelut`. The make fragment
keeps the variant with the higher Fmax.

## Final figures

| Unit | Synthesis | Fmax (MHz) | LUT4 | FF | EBR | MULT18 |
|---|---|---|---|---|---|---|
| cmb_lane | default | 134.75 | 2,710 | 1,919 | 31 | 0 |
| cmb_lane | -nowidelut | 127.53 | 2,636 | 1,919 | 31 | 0 |
| cmb_merge | default | 163.80 | 294 | 78 | 0 | 0 |
| cmb_merge | -nowidelut | 161.84 | 281 | 78 | 0 | 0 |
| scn_unit | default | 119.49 (fail) | 1,327 | 610 | 2 | 0 |
| scn_unit | -nowidelut | 122.97 | 1,316 | 610 | 2 | 0 |

LUT4 is the TRELLIS_COMB count of the nextpnr report, and EBR is DP16KD. The kept variants
report the following:

```
build/cmb/ooc/cmb_lane_pnr.log:Info: Max frequency for clock 'clk': 134.75 MHz (PASS at 120.00 MHz)
build/cmb/ooc/cmb_merge_pnr.log:Info: Max frequency for clock 'clk': 163.80 MHz (PASS at 120.00 MHz)
build/scn/ooc/scn_unit_pnr.log:Info: Max frequency for clock 'clk': 122.97 MHz (PASS at 120.00 MHz)
```

Yosys maps `slot_memory` (512 x 545) and `queue_memory` (512 x 539) of the lane, and
`entry_memory` (512 x 49) of the scan, through `$__PDPW16KD_` to 16, 15 and 2 DP16KD.
No multiplier is inferred. Both lane memories carry `no_rw_check`. Without it, yosys wrapped
them in read-first emulation (about 1,000 LUTs and 1,100 flip-flops), which the design does
not need, because no read that meets a write on the same edge is ever used.

## Combiner lane

The first complete lane reached 89.30 MHz (wide LUTs 65.63 MHz). Every critical path began
or ended at an EBR, whose unregistered output costs 4.1 to 4.3 ns, and then passed a few
levels of control logic that had been placed after the RAM output. Each fix below moved
one decision onto a flip-flop. The testbench was rerun after every step.

| Step | Change | Fmax, -nowidelut | Fmax, default |
|---|---|---|---|
| 1 | first complete version | 89.30 | 65.63 |
| 2 | line register after the queue RAM, room flag registered | 77.88 | not run |
| 3 | queue entry written every merge or sweep cycle, pointer moved on the next clock | 110.45 | 110.85 |
| 4 | forwarding select decided a clock early, occupied bit and last byte kept in the slot record | 119.83 | 112.15 |
| 5 | queue RAM write registered | 117.97 | not run |
| 6 | queue read port addressed by the pointer register | 127.53 | 134.75 |

The critical paths were as follows.

1. The queue RAM output (`queue_memory.0.14.DOB16`, 4.26 ns) went through the line-last
   compare and the pop into the queue count adder, for 11.2 ns in all.
2. The registered room flag now depended on the push, and the sweep's push was decided
   from the slot RAM output, for 12.84 ns.
3. The chain ran from the merge partition through the forwarding compare and the empty
   test into the queue header, for 9.05 ns.
4. The path ran from the slot RAM output through the two-level merge mux into the queue
   RAM data input, for 8.35 ns (3.59 ns of it routing).
5. The path ran from the line-last compare through the load to the read address of 15 EBRs,
   for 8.48 ns (6.48 ns of it routing).

The remaining path runs from the slot RAM output through the merge mux back into the slot
RAM (`slot_memory.0.1.DOA3` to `DIA3`, 7.42 ns). This is the one-clock read-modify-write
of a slot and cannot be cut without a second forwarding stage on 545 bits.

Step 3 costs three lines of queue capacity. Step 6 blanks the read port for one clock after
each load, which is free because a line takes at least two clocks to leave. Together with
the output register, a queue of N lines behaves like N - 2 lines in the burst runs below.

## Combiner merge

The first merge searched the five requesters in a loop from the last owner. It reached
118.75 MHz with -nowidelut, on a path of seven LUT levels from `owner` to the clock enable
of `line_data`. With wide LUTs it met timing at 133.92 MHz, but with 797 LUT4. A one-hot
arbiter with a registered mask of the requesters above the last owner brought it to 161.84
and 163.80 MHz, with 281 and 294 LUT4.

## Scan unit

The first version met timing with -nowidelut (122.97 MHz) and missed it with wide LUTs
(119.49 MHz). The critical path runs from `pack_fill` to `entry_valid` (8.13 ns, 5.39 ns of
it routing). The margin is 2.5%, so this unit is the first to check if the core floorplan
moves.

## Line-burst queue

In the burst case, rows are 8 bytes, P = 512, row i goes to partition floor(i/4) mod 512
and lane i mod 4, and every lane share is 64-byte aligned. Lane row k therefore goes to
partition k mod 512. A period has 4,096 rows a lane. Its first 3,584 rows complete nothing
and its last 512 rows complete a line each. At the required 72 M rows/s (0.2 rows a clock a
lane) the completing phase lasts 2,560 clocks. Egress takes 8.6 core clocks a line for the
card, so the round-robin merge drains one line a lane every 34.4 clocks, or 74.4 lines in
those 2,560 clocks. The queue therefore reaches 512 - 74.4 = 437.6 lines, so 438 lines a lane
are needed. The queue then drains in 438 x 34.4 = 15,070 clocks, inside the 17,920 clocks of
the next quiet phase. A full write as the specification frames it is 75 bytes, or 15 link
words, which take 9.0 core clocks. That gives 36 clocks a lane and 441 lines.

With 320 lines and rows arriving at exactly 0.2 a clock, the queue fills after 1,872 clocks.
The other 138 completing rows then wait 34.4 clocks each, so a period takes 24,540 clocks
(0.167 rows a clock a lane, 60 M rows/s for the card). A parser lane can run at 0.25 rows a
clock, so it can catch up during the quiet phase. That raises the steady state to about
0.196 rows a clock (70 M rows/s), and the same arithmetic puts the smallest queue at about
333 lines.

The testbench measures both cases (`cmb_lane_tb`, burst phase). Lines are drained at 34.4
clocks a line. Rows are due every 5 clocks and are sent no faster than one every 4 clocks
when the source is behind. The runs were compiled with `iverilog -g2012
-P cmb_lane_tb.QUEUE_LINES=N -P cmb_lane_tb.CHECK_RATE=0 -P cmb_lane_tb.BURST_PERIODS=M`.
The 320-line and 512-line two-period runs are also part of `make cmb-test`.

| QUEUE_LINES | Periods | Whole run (rows a clock a lane) | Last period | Card rate, whole run |
|---|---|---|---|---|
| 320 | 2 | 0.1788 | 0.1938 | 64.4 M rows/s |
| 320 | 6 | 0.1885 | 0.1938 | 67.9 M rows/s |
| 333 | 6 | 0.1926 | 0.1981 | 69.3 M rows/s |
| 340 | 6 | 0.1945 | 0.2000 | 70.0 M rows/s |
| 350 | 6 | 0.1950 | 0.2000 | 70.2 M rows/s |
| 360 | 6 | 0.1956 | 0.2000 | 70.4 M rows/s |
| 438 | 2 | 0.1996 | | 71.9 M rows/s |
| 439 | 2 | 0.1999 | | 72.0 M rows/s |
| 440 | 6 | 0.2000 | 0.2000 | 72.0 M rows/s |
| 441 | 2 | 0.2000 | | 72.0 M rows/s |
| 512 | 2 | 0.2000 | 0.2000 | 72.0 M rows/s |

The 441-line and 512-line runs take 40,957 clocks for 8,192 rows, which is the source
schedule itself. At 438 lines the run takes 41,042 clocks. With the lane's own two-line
margin this matches the 438 lines derived above. When the last period reaches 0.2 but the
whole run does not, the lane caught up in the quiet phases and lost only the final burst.
With that catch-up, the smallest queue lies between 334 and 340 lines (333 + 2 by
arithmetic). A steady source needs QUEUE_LINES = 441, and 320 lines hold neither case.

The lane is built with 512 lines. Fifteen EBR in 512 x 36 mode hold 512 lines of 539 bits,
and a shallower queue of the same width would need the same fifteen. `make cmb-test` fails
if the 512-line lane runs below 0.1995 rows a clock.

## Not checked

Only seed 1 was run. Hold time was not examined, and ports are not timed out of context.
The row inputs of `cmb_lane` reach the slot RAM read address through one mux. The
combiner uses 31 EBR and about 2,700 LUT4 a lane, against an estimate of 16 EBR (without
the queue) and 1,800 LUT4. Four lanes take 124 EBR, which brings the card's estimate of 148
EBR to 208, every EBR of the device.

## Registered ready and scan outputs

The lane's row_ready combined the flush request and the queue room, so the
batch manager's flush pulse reached the pass-two parser's pop in the same
clock. row_ready is now a flop. It closes on the clock after flush_start,
which the manager raises only after the last row has been accepted, and it
keeps the margin of four completed lines. The scan unit now registers its
histogram reads, counting SCAN_LATENCY from the clock that the lanes see a
read, and its table words leave through a two-entry skid, so the packer sees
a registered ready. scan_done waits until the skid is empty.

Both columns are `make cmb-ooc scn-ooc` (seed 1) on the same machine, before
on the RTL of commit 6159cff and after on this change. The merge did not
change.

| Unit | Fmax before (MHz) | Fmax after (MHz) | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|
| cmb_lane | 135.32 | 138.52 | 2,821 to 2,734 | 2,087 to 2,088 | 31 |
| cmb_merge | 163.80 | 163.80 | | | 0 |
| scn_unit (`-nowidelut`) | 148.65 | 159.82 | 1,491 to 1,569 | 748 to 893 | 2 |

The lane's worst path is still the slot memory's read-modify-write (RAM
output to RAM input, 7.22 ns, 4.26 ns of it the RAM). The scan's worst path
moved from `pack_fill` into the packer (6.73 ns) to `frame_entries` into the
packer (6.26 ns). In the unit tests the line rates are unchanged (0.2000 rows
a clock a lane with the 512-line queue, 0.1788 with 320 lines), and a scan of
512 partitions takes 697 clocks against 694. Only seed 1 was run.

## Slot state memory

At the release commit 58d4c39 the lane missed its aim out of context. `make cmb-ooc` on
the working tree based on 21f25a4 (RTL of 58d4c39) gave 110.58 MHz again, and the same
netlist placed and routed with seeds 2 to 4 (the same nextpnr command with `--seed N`)
gave 135.52, 134.77 and 142.80 MHz. The worst path of seed 1 passes only two LUTs:

```
clk-to-q  4.10  4.10 Source slot_memory.0.15.DOA4
routing   2.38  6.48 Net slot_read[544] (22,46) -> (69,44)
logic     0.18  6.66 Source merge_valid_LUT4_C_Z_LUT4_Z.F
routing   1.26  7.92 Net merge_valid_LUT4_C_Z[4] (69,44) -> (87,44)
logic     0.19  8.11 Source slot_write_data_PFUMX_Z_5_BLUT_LUT4_Z.OFX
routing   0.80  8.91 Net slot_write_data[523] (87,44) -> (89,46)
setup     0.13  9.04 Source slot_memory.0.14.DIB1
4.60 ns logic, 4.44 ns routing
```

It is the slot read-modify-write. The occupied bit (bit 544) selects the line's first byte
(bits 523:518), and yosys split the 545-bit record over 16 EBR by bit position, so bit 544
lay in the sixteenth EBR and bits 523:518 in the fifteenth. With no floorplan the placer
put those two EBR 67 columns apart, and the unregistered RAM output (4.10 ns) left too
little for the route. The worst paths of seeds 2 and 3 join the same pair of EBR, placed
closer (7.38 and 7.42 ns). On seed 4 the worst path is one byte bit that leaves and
re-enters the same EBR (7.00 ns). No byte bit crosses from one EBR to another, so only the
state fields depended on where two memories landed, as the run record of the unit
boundaries had supposed.

The 33 state bits now sit in `slot_state_memory` (512 x 33, one EBR), and the bytes in
`slot_memory` (512 x 512, 15 EBR). The read and write addresses, the forwarding and the
timing are those of the single memory, so nothing changes at the lane's ports and the lane
still takes 16 EBR for its slots. The floorplan's combiner rule names both memories.

| Seed | Before (MHz) | After (MHz) | Worst path after |
|---|---|---|---|
| 1 | 110.58 | 138.31 | slot_memory.0.0 DOA13 to DIA13, 7.23 ns |
| 2 | 135.52 | 137.19 | slot_memory.0.0 DOB16 to DIB16, 7.29 ns |
| 3 | 134.77 | 141.92 | slot_memory.0.0 DOA17 to DIA17, 7.05 ns |
| 4 | 142.80 | 139.26 | slot_memory.0.0 DOB7 to DIB7, 7.18 ns |

Before is the lane of 58d4c39 and after is this change, both on the working tree based on
21f25a4 with Yosys 0.69 and nextpnr 0.11.1. The lane went from 2,729 to 2,805 TRELLIS_COMB,
with 2,088 TRELLIS_FF and 31 DP16KD both times. The merge is unchanged at 149.50 MHz.
Every worst path after the change is a byte bit from an EBR back into the same EBR, through
the forwarding and merge selects (a PFUMX and a LUT), with 2.28 to 2.47 ns of routing. The
read-modify-write still takes one clock from the RAM output back into the RAM, so about
1 ns is left at 120 MHz.

That read-modify-write was also cut in a second attempt. The RAM output was registered, a
read was given the two writes that it misses (one as it is registered and one at the merge),
and row_ready and the sweep took a margin of five lines instead of four, since five words
can then be in flight. A line then left a clock later and flush_done came a clock later.
That lane reached 160.80, 144.93, 154.04 and 160.44 MHz on seeds 1 to 4, but it took
3,285 TRELLIS_COMB and 2,837 TRELLIS_FF, or about 2,200 LUT and 3,000 flip-flops more on
the card. The whole card then missed rx_clk on seeds 1 and 2, tx_clk on seed 2 and core_clk
on seed 1 (Whole-card place and route, section Combiner slot state memory), so the
attempt was dropped.

`make cmb-test` now has a queue-full phase. Two periods of the burst rows are sent back to
back into a stopped sink, so that row_ready closes while every word in flight completes a
line, and the sink starts once row_ready has been low for 100 clocks. It passes with the
512-line and the 320-line queue. With the margin planted as three lines instead of four in a
copy of the lane, it fails in both runs (`unexpected line 4195207 [0, 63]`, then a missing
line), while the testbench without this phase passed that copy with 6 passed, 0 failed. The
phase also caught the margin of four in the registered-output attempt, which needs five.

On the same tree with the split, `make cmb-lint cmb-test` passed (19 passed, 0 failed, the
lane's line burst at 0.2000 rows a clock with 512 lines and 0.1788 with 320), `make
core-boundaries` passed with 258 registered connections, 11 crossings and 10 through paths,
as on the unchanged tree, `make tb-smoke TB_BUILD_JOBS=4 TB_RUN_JOBS=4` passed all 29 tests
and 103 checks, and `make mutants` row 4 (the lane's clear sweep) was still caught by
`make cmb-test`.

### Not checked

The slot state split was run out of context on four seeds and the whole card on seeds 1 and
2 only. The full-length set, the netlist smoke set, coverage and the four-state reset run
were not repeated on this change. Hold and the clock crossings were checked on the two
routed seeds (Whole-card place and route, section Combiner slot state memory).
