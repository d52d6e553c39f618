# Out-of-context timing of sdr_stage

The staging unit (four channel controllers, their crossings, the writer and the
reader) was placed and routed out of context with `make -f mk/sdr.mk sdr-ooc`:
`synth_ecp5` without `-nowidelut`, then `nextpnr-ecp5 --85k --package CABGA756
--speed 8 --out-of-context --placer static --seed 1`, with core_clk at 120 MHz
and sdram_clk and sdram_capture_clk at 166.67 MHz from `tb/unit/sdr/ooc.sdc`.
The netlist drops the `syn_useioff` attribute and the four clock-output
ODDRX1F cells before place and route, because neither can be placed without
pins. The I/O paths are therefore not in these figures (see the SDRAM
interface budget).

## First run

The first netlist missed both clocks:

```
Info: Max frequency for clock  'core_clk': 87.60 MHz (FAIL at 120.00 MHz)
Info: Max frequency for clock 'sdram_clk': 79.77 MHz (FAIL at 166.67 MHz)
```

On sdram_clk the worst path ran from the read FIFO's synchronized pointer
through its level arithmetic, the room check, the burst choice and the read
command accept into `read_left` (12.15 ns, 8.0 ns of it routing). On core_clk
it ran from the RAM output of a read FIFO (4.26 ns clock-to-output) through the
reader's tag check into the clock enable of another FIFO's RAM.

## Fixes

The crossing FIFO now follows its RAM with a fabric output register, keeps its
levels in registers (corrected by the last transfer, so that the write level
still only overstates and the read level only understates), registers its
full flag, and gates `read_valid` with one LUT. The controller registers the
FIFO levels and every timer check, decides a command in one cycle and issues
it in the next, counts a picked read burst in the cycle after the pick, pops
end-of-batch markers from a registered flag, and picks the next write burst of
a group while the previous one is still on the pins, checking its first FIFO
entry afterwards. The writer sends entries through a register, and the reader
keeps a registered end-of-batch flag instead of a 23-bit compare. Each change
was rerun in both unit tests. One form of the `read_valid` gating, on the
registered block flag alone, let a stale word through after a write-side
reset in `cdc-test` and was replaced by the present one. The added stages
cost clocks on every write burst and lowered the saturated bus efficiency of
the unit test from 88.7% to 81.3%, still above the 70% of the requirements.

## Result

```
Info: Max frequency for clock  'core_clk': 144.78 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock 'sdram_clk': 167.28 MHz (PASS at 166.67 MHz)
Info: Max delay posedge core_clk          -> posedge sdram_clk: 1.43 ns
Info: Max delay posedge sdram_capture_clk -> posedge sdram_clk: 1.17 ns
Info: Max delay posedge sdram_clk         -> posedge core_clk : 1.46 ns
```

| Run | Synthesis | core_clk (120 MHz) | sdram_clk (166.67 MHz) | Comb cells | FF | DP16KD |
|---|---|---|---|---|---|---|
| first, seed 1 | default | 87.60 MHz | 79.77 MHz | 5,216 | 2,923 | 16 |
| after the FIFO output register, seed 1 | default | 119.08 MHz | 102.45 MHz | | | |
| final, seed 1 | default | 144.78 MHz | 167.28 MHz | 4,805 | 3,993 | 16 |
| final, seed 1 | `-nowidelut` | 130.17 MHz | 153.12 MHz | | | |
| final, seed 2 | default | 156.18 MHz | 165.54 MHz (missed) | | | |
| final, seed 3 | default | 137.59 MHz | 173.52 MHz | | | |
| final, seed 4 | default | 142.73 MHz | 173.94 MHz | | | |

The default synthesis is kept, because `-nowidelut` misses sdram_clk. The
final run uses 0 MULT18X18D and 40 TRELLIS_RAMW (the small command FIFOs and
the open-row table), within the budget of 6,000 LUTs and 16 EBR for the four
channels. The yosys log shows 16 DP16KD for the eight 512-entry FIFOs.

## Failed or unchecked

Seed 2 misses sdram_clk by 0.7%, and seed 1 meets it with 0.4% to spare. From
one netlist change to the next sdram_clk moved between 145 and 174 MHz, most
of it in routing, so the closure is marginal and may not survive the full
design. The remaining long paths are the burst pick (FIFO state, the write
group hold and the pick into the burst counters) and the registered full
flag of the crossing FIFO. The log of this nextpnr version reports no hold
analysis, so hold is unchecked. The crossings between the three clocks are
reported only as maximum delays, and the capture-to-sdram_clk transfer
depends on the capture phase, which the run cannot know.

## Registered flags and streams

The routed card at commit 67d024a had two staging paths near the limit. On
core_clk the reader's tag compare chose the channel, took the word and popped
a read skid that the placer had put beside its far FIFO (12.75 to 13.29 ns).
On sdram_clk a channel's reset copy ran through the write FIFO's read_valid
into the guessed-burst check and the 19-bit `write_burst` counter (7.7 to
7.9 ns of 8 ns). A reverted trial had also seen synthesis build a read FIFO's
full compare into eight LUTs. The unit was changed as follows:

- `cdc_fifo` keeps its room and fill flags in flops, taken from the pointer
  difference of the previous clock and corrected by the transfers since.
  write_ready and read_valid are one LUT from flops.
- The reader keeps a two-entry queue for each channel beside it and marks a
  word stale as it enters the queue, so the take loop runs on local flops.
  The skid beside each FIFO stays and sees the queue's registered ready. The
  four read commands are registered and leave two clocks after read_start.
- The batch words enter through a skid, so write_ready is a flop, and
  write_idle is a flop.
- A verified guessed burst moves `write_burst` a clock later from a flop.
- The SDRAM sides of a channel's FIFOs take their own reset copy.
- The address and bank pin registers lose their reset, because the command
  register deselects the device through a reset.
- A channel takes a read command only when the previous read has no burst
  picked or in flight. Before, the last bursts of a read could still be on
  their way when the next command arrived, and their words took the next
  read's tag.
- The skids of the unit are `sdr_skid`, whose head reloads from the tail
  whenever the tail is full, so the pop reaches only the enables.

Both runs below are `make sdr-ooc` (seed 1, default synthesis) on the same
machine, the first on the RTL of commit 6159cff (that of 67d024a), the second
on this change.

```
before
Info: Max frequency for clock  'core_clk': 144.72 MHz (PASS at 120.00 MHz)
ERROR: Max frequency for clock 'sdram_clk': 158.76 MHz (FAIL at 166.67 MHz)
after
Info: Max frequency for clock  'core_clk': 182.58 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock 'sdram_clk': 179.08 MHz (PASS at 166.67 MHz)
```

| Figure | Before | After | Target |
|---|---|---|---|
| core_clk (MHz) | 144.72 | 182.58 | 120 |
| sdram_clk (MHz) | 158.76 | 179.08 | 166.67 |
| Worst core_clk path | reader tag to a read skid's head, 6.91 ns | reader queue valid through the take to `read_last`, 5.48 ns | |
| Worst sdram_clk path | read FIFO pointer increment, Gray code and full compare into `write_full`, 6.30 ns | write FIFO RAM output into `output_data`, 5.58 ns (4.26 ns of it the RAM) | |
| TRELLIS_COMB | 5,343 | 6,008 | 6,000 |
| TRELLIS_FF | 4,821 | 5,766 | |
| DP16KD, TRELLIS_RAMW | 16, 40 | 16, 40 | 16 |

The unit test (`make sdr-test`) passes with the bus efficiency unchanged
(81.2% saturated, 71.8 and 72.0% at 90 MHz). It now also starts a read again
while the previous read has words queued and checks that none of them reaches
the new read. That case fails on the RTL of 6159cff with 500 wrong words,
because of the tag hand-over described above, and it fails in the same way
when the stale marking at read_start is taken out of the new reader.

## Failed or unchecked after this change

TRELLIS_COMB is 6,008, eight over the budget of 6,000, so `make sdr-ooc`
fails its budget check. The second skid stage of each channel (about 260 LUTs)
is the largest addition. Only seed 1 was run, and hold is not analysed.

## Write skids for each channel

The routed card (`make pnr`, seed 1, commit 6d202d5) missed core_clk at
78 MHz against 90 MHz. Its
worst core path (12.81 ns) left channel 1's `write_open`, passed LUTs placed
at channels 2 and 3 (routes of 2.37 and 2.32 ns), reached channel 3's
`write_push` (a 4.05 ns route) and came back into the writer's `advance` and
the shared stage skid. The write FIFOs lie beside their pins, and the single
stage skid in the middle popped on the ready of whichever FIFO its head
entry was for, so one clock held the four channels' ready signals, the push
and three long routes in series:

```
routing   2.37 staging.channel[2].write_fifo.write_open_LUT4_C_D[2]
routing   2.32 staging.channel[3].write_fifo.write_open_LUT4_C_Z[3]
routing   4.05 staging.channel[3].write_fifo.write_push
```

The shared skid is replaced by two `sdr_skid` stages for each channel. The
writer's stage register feeds `writer_side[n].stage_skid`, whose registered
ready is all the writer sees of channel n. That skid feeds
`channel[n].push_skid`, which feeds the write FIFO. Valid and ready leave
flops in both directions between the two, so a path between the middle and
a channel has one long route and no ready of another channel. The reader's
take waited on `command_valid`, whose four flops also drive the four command
FIFOs and can be placed beside them. It now waits on local copies that clear
a clock after their command is taken. The reader's queues already met the
rule otherwise.

Both runs below are `make sdr-ooc` (seed 1, default synthesis). The first is
on the RTL of 6d202d5, unchanged at commit cdf4e99, the second on this change.

```
before
Info: Max frequency for clock  'core_clk': 175.19 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock 'sdram_clk': 182.08 MHz (PASS at 166.67 MHz)
after
Info: Max frequency for clock  'core_clk': 179.92 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock 'sdram_clk': 185.32 MHz (PASS at 166.67 MHz)
```

| Figure | Before | After | Target |
|---|---|---|---|
| core_clk (MHz) | 175.19 | 179.92 | 120 |
| sdram_clk (MHz) | 182.08 | 185.32 | 166.67 |
| Worst core_clk path | channel 1 `write_open` through `write_push` and the stage skid's `tail_next` into its head enable, 4 LUT4 levels, 5.71 ns | reader `command_wait` through the take into a queue's `tail_fresh` enable, 3 LUT4 levels and a PFUMX, 5.56 ns | |
| Worst sdram_clk path | write FIFO RAM output into `output_data` | the same | |
| TRELLIS_COMB | 6,064 | 6,602 | 6,000 |
| TRELLIS_FF | 5,773 | 6,746 | |
| DP16KD, TRELLIS_RAMW | 16, 40 | 16, 40 | 16 |

`make sdr-test` passes (131,629 checks) with the rates and bus efficiency
unchanged: writes and reads at 5.76 Gb/s and 71.9 and 71.7% on the pins at
90 MHz, 81.2% saturated. A `push_skid` that does not empty in an SDRAM reset
fails the unit test (write_idle never rises after the reset, and batch 31
reads back wrong words). The same fault in `writer_side[n].stage_skid` is
not caught by the unit test. The SDRAM resets of the test last several core
clocks, long enough for that skid to drain into the cleared `push_skid`, so
the clear there matters only for a shorter reset, which was not tried.

## Failed or unchecked after the write skids

TRELLIS_COMB is 6,602, 602 over the estimate of 6,000, so `make sdr-ooc`
fails its budget check. Eight 68-bit skids replace one of 70 bits, about
540 LUTs and 970 flip-flops. The out-of-context run puts no FIFO beside its
pins, so its figures say nothing about the long routes, and the card has not
been placed and routed with this change. Nothing constrains the skids'
placement, and a `writer_side` skid that the placer moves towards its channel
brings part of the route back into the writer's choice. Only seed 1 was run.

## Short SDRAM reset with a full writer-side skid

The unit test did not catch a `writer_side[n].stage_skid` that keeps its
entries through an SDRAM reset (write skids above). Its SDRAM resets hold
`sdram_in_reset` for three or more core clocks, and in that time a skid that
is not cleared drains into the `push_skid` beside its FIFO, which the same
reset clears. A CONTROL reset is shorter. Its request lasts one core clock
and the SDRAM reset falls on the third sdram_clk edge after the request, so
the core side sees it for two or three clocks. With two, a skid that holds
two entries when the reset arrives moves only one of them into the cleared
`push_skid`, and the second one reaches the FIFO after the reset.

The new `control_reset` run of `make sdr-test` makes that case. The
testbench models the SDRAM reset synchronizer of the clock and reset module
and drives the channels' reset copies from it as the card does. Before the
controllers' first initialization the staging FIFOs fill, and the writer
stalls on channel 0 with both entries of that channel's writer-side skid
full, which the run checks. The request is placed so that the core side sees
the reset for exactly two clocks, also checked. Batch 71 is offered from the
first core clock after the reset and must read back whole. By the
specification (resets), the staged data of the cut batch 70 is lost and no
entry of it may reach the next batch.

`make sdr-plant` removes the clear of the writer-side skids in a copy of
`sdr_stage.v` in `build/sdr/plant/` and requires the `control_reset` run to
fail on a word of batch 71. The planted log:

```
control reset: batch 70 stalled after 2069 words
control reset: sdram_rst seen for 2 core clocks
FAIL at 2452390620 ps: batch 71: write_idle never rose
sdram0 error at 2452573000 ps: read of bank 1 row 0 column 0, which holds no written data
FAIL at 2453112900 ps: batch 71 word 32: a9b39703f1dd672e, expected 8d1e0ea0ed943c1d
4429 passed, 630 failed
```

The stale entry of batch 70 reached channel 0's FIFO ahead of batch 71. The
first two channel 0 bursts of batch 71 were never written to slot 1 (read
back unknown), every later channel 0 word reads back five entries late
(word 32 returns word 3), and write_idle did not rise within the 200,000
core clocks that the test waits. The real RTL passes.

| Run | RTL of 58d4c39 | Writer-side skid not cleared |
|---|---|---|
| `full` (SDRAM resets of 5 and 3 sdram clocks) | 54,363 passed, 0 failed | 54,363 passed, 0 failed |
| `control_reset` | 5,059 passed, 0 failed | 4,429 passed, 630 failed |

Every run is on the RTL of 58d4c39, unchanged at 21f25a4, with this
testbench. The first column is `make sdr-test` (136,688 checks in its four
runs, 36.6 s). The second is `make sdr-plant` for `control_reset` and
`vvp -n build/sdr/plant/tb_stage` on the binary that it builds for `full`.

## Failed or unchecked after the short reset

The run covers channel 0 only, because the writer stalls on the first full
channel, and only a reset before the first initialization, when the FIFOs
are full. After initialization a channel drains faster than the writer
fills it, and a full writer-side skid at a reset would need a stalled FIFO,
which the test does not arrange. The read-side skids are not planted. The
failing of the cut batch belongs to the batch manager and is covered by the
top-level `reset_sdram` test. `make sdr-plant` is not in CI, because the
planted run waits out the write_idle limit and takes about 100 s.

## Reset copies beside the controllers

The routed card lost sdram_clk on a channel's reset copy that the placer kept
beside the SDRAM reset synchronizer in the middle of the die (run record
"Whole-card place and route"). Each channel's controller and FIFO sides now
take a copy of the channel's copy, and the controller's read capture takes
its enable from a flop, `read_beat`, instead of an OR of eight `read_pipe`
bits in front of 98 enables. Out of context the reset ports have no place,
so these runs cannot show the copies' placement. They check that the unit
still closes with margin.

All three runs are `make sdr-ooc` (seed 1, default synthesis) on the same
machine: the tree at 21f25a4 (the RTL of 58d4c39), the working tree with
the reset copies alone, and the working tree with both changes.

| Figure | 21f25a4 | Reset copies | Reset copies and `read_beat` | Target |
|---|---|---|---|---|
| core_clk (MHz) | 179.92 | 172.09 | 184.23 | 120 |
| sdram_clk (MHz) | 185.32 | 168.46 | 185.29 | 166.67 |
| Worst sdram_clk path | `read_pipe` through the beat OR and `read_half` into the `read_data` enable, 5.40 ns | the same path, 5.94 ns | `flushing` through `command_ready` and the take into the `read_left` enable, 5.40 ns | |
| TRELLIS_COMB | 6,602 | 6,678 | 6,682 | 6,000 |
| TRELLIS_FF | 6,746 | 6,750 | 6,754 | |
| DP16KD, TRELLIS_RAMW | 16, 40 | 16, 40 | 16, 40 | 16 |

The reset copies do not touch the beat path, so its 0.54 ns loss in the
second run is placement. `make sdr-test` passes with both changes (131,629
checks, the same as before). A `read_beat` taken one clock late fails it
with 64,940 failed checks. Taking the clear of `read_beat` out of the core
reset flush is not caught, and cannot be, because the flush lasts 16 clocks
and clears `read_half` and `read_valid` after the beat, so that clear is
redundant. TRELLIS_COMB stays over the estimate, so `make sdr-ooc` still
fails its budget check.

## Staging write FIFOs in distributed RAM

The egress replay buffer needs 8 more EBR for the tables of four batch slots, and 206 of the 208 were in use. Each channel's staging write FIFO (512 entries of 68 bits in two EBR) now holds 32 entries in distributed RAM, a depth derived in the SDRAM interface budget (section "Efficiency"). `cdc_fifo` has a new parameter, `RAM_STYLE`, which becomes the `ram_style` attribute of its memory. Its default `"auto"` leaves the choice to yosys as before, and the staging write FIFOs set `"distributed"`. The FIFO's read level is 6 bits wide and is widened with zeros to the controller's 10-bit write level, so `sdr_channel` is unchanged. The read FIFOs stay in block RAM.

Synthesis maps each write FIFO to 34 TRELLIS_DPR16X4 (17 groups of four bits, two blocks of 16 words deep), and the unit drops from 16 to 8 DP16KD:

```
mapping memory sdr_stage.channel[0].command_fifo.memory via $__TRELLIS_DPR16X4_
mapping memory sdr_stage.channel[0].read_fifo.memory via $__PDPW16KD_
mapping memory sdr_stage.channel[0].write_fifo.memory via $__TRELLIS_DPR16X4_
```

Both columns are `make sdr-ooc` (seed 1) and the same nextpnr command with seed 2 on the netlist that it wrote, on commit ccf21bd and on the working tree based on it with this change, on the same machine.

| Figure | ccf21bd | Write FIFOs in distributed RAM | Target |
|---|---|---|---|
| core_clk seeds 1, 2 (MHz) | 184.23, 182.95 | 182.05, 187.97 | 120 |
| sdram_clk seeds 1, 2 (MHz) | 185.29, 180.90 | 197.90, 206.57 | 166.67 |
| TRELLIS_COMB | 6,682 | 7,416 | 6,000 |
| TRELLIS_FF | 6,754 | 6,834 | |
| DP16KD, TRELLIS_RAMW | 16, 40 | 8, 176 | 16 |

On ccf21bd the worst sdram_clk path of seed 2 was the write FIFO's block RAM read, which is gone:

```
ccf21bd, seed 2
clk-to-q  4.26  4.26 Source channel[2].write_fifo.memory.0.1.DOB12
setup  0.00  5.53 Source channel[2].write_fifo.output_data_TRELLIS_FF_Q_66.M
4.26 ns logic, 1.26 ns routing
this change, seed 1
clk-to-q  0.40  0.40 Source channel[1].controller.exec_write_TRELLIS_FF_Q.Q
logic  0.18  1.80 Source channel[1].controller.write_busy_LUT4_C.F
logic  0.18  2.75 Source channel[1].controller.write_plenty_LUT4_B.F
logic  0.18  3.27 Source channel[1].controller.read_slot_LUT4_C_1_Z_LUT4_Z.F
logic  0.18  4.30 Source channel[1].controller.read_slot_LUT4_C_1_Z_LUT4_C.F
setup  0.00  5.05 Source channel[1].controller.current_column_TRELLIS_FF_Q_3.CE
1.12 ns logic, 3.94 ns routing
```

The worst core_clk path is a read FIFO's block RAM read into its output flop on both seeds (5.49 ns on seed 1). The asynchronous read of the distributed RAM into the FIFO's fetch register does not appear among the worst paths. Both clocks stay more than a third above their operating clocks. TRELLIS_COMB grows by 734, mostly the 136 RAM blocks and the read muxes, and stays over the estimate of 6,000, so `make sdr-ooc` still fails its budget check, as it did before.

`make sdr-test` passes (136,690 checks in its four runs), and the efficiency figures of the SDRAM interface budget come from it. The test now also counts the clocks on which a staging write FIFO refuses an entry while both streams run, and fails at 90 MHz if there is one: the port-rate run filled a write FIFO to 10 entries at most with none refused. A copy of the RTL with 8-entry write FIFOs failed that check with an entry refused on 202 clocks.
