# Batch manager, out of context

After the unit boundaries were registered, the routed card reached 88.24 MHz for core_clk
on seed 3 (commit 10c17ee), and its worst core path lay entirely inside the batch manager.
It started at the manager's copy of the core reset, passed the PLL-loss edge logic, the
message arbitration, the pass-two start and the pass-two engine's clock enables, and ended
on the synchronous reset input of a slot state flop. Eight LUT levels took 1.44 ns of
logic and 9.20 ns of routing, because the manager is spread over the card:

```
clk-to-q  0.40  core.manager_reset.rst_TRELLIS_FF_Q
routing   1.52  core.rst_manager
routing   2.98  core.manager.clear_done_q_LUT4_B_Z_LUT4_D_2_Z_LUT4_Z_D_LUT4_Z_2_B[3]
logic     0.18  core.manager.p2_begin_LUT4_Z
routing   0.68  core.manager.state[1]_TRELLIS_FF_Q_6_LSR
setup     0.29  core.manager.state[1]_TRELLIS_FF_Q_6          11.33 ns
```

Out of context the manager met 137.01 MHz on seed 1, but 16 flip-flop inputs had eight
LUT levels ahead of them and 571 had seven.

## Cause and fix

Most decisions were taken in one clock from terms that were themselves decoded from
other decisions. The slot states had a dozen writers with dynamic indices, so synthesis
built a priority chain and mapped parts of it onto the flops' LSR inputs. The PLL-loss
edges and the egress failure carried the core reset into every failure and queue-flush
term. The SPI write lock decoded the begin slot, the busy slot and the write address in
the same clock as the descriptor write.

The fix moves each decision onto terms registered a clock earlier, as listed in the unit
manual (batch manager, decision timing). Each slot state bit is now set by the moves into
it and cleared by the moves out of it, and every move is gated by the state that it
leaves, so the state flops have the core reset as their only LSR. The rx, tx and SDRAM
domains each have one flop that fails batches, set on the clock of the request. The
staging CRC takes a full word over two clocks, with each parity tree cut into groups of
four so that it maps as a balanced tree. The descriptor check and the register read each
gained a register, which the SPI timing allows.

Two faults were found and fixed on the way. A key whose column widths came to 64 bytes
or more wrapped the 6-bit width sum and was accepted (widths 4, 31, 31 and 2 read as a
4-byte key). The first version of the registered column select wrote the fourth column
of a slot into the wrong register, which the smoke test `minlen_key16` caught. The unit
testbench now writes all four columns and a 68-byte key. With the committed RTL the new
checks fail three times (the 68-byte key is accepted), and with the column select fault
planted they fail four times.

`make bm-ooc` now counts the LUT levels ahead of every flip-flop of the synthesized
manager (`scripts/lut_levels.py`) and fails above six. On the netlist of the committed RTL
it exits with status 1 (`lut_levels: 8 levels, limit 6`), and on an unreadable netlist or
a missing module with status 2.

## Results

Synthesis with `synth_ecp5`, then `nextpnr-ecp5 --85k --package CABGA756 --speed 8
--out-of-context --placer static --freq 120 --seed N` (`make bm-ooc BM_SEED=N`), Yosys 0.69.
Before is commit 6d202d5, after is that tree with this change.

| Run | Before | After |
|---|---|---|
| seed 1, routed | 137.01 MHz | 157.98 MHz |
| seed 2, routed | 130.70 MHz | 160.21 MHz |
| seed 1, as placed | 105.42 MHz | 136.57 MHz |
| LUT4 / FF | 4,604 / 2,678 | 4,831 / 2,948 |

| LUT levels | 8 | 7 | 6 | 5 | 4 or fewer |
|---|---|---|---|---|---|
| flip-flop inputs before | 16 | 571 | 405 | 810 | 3,893 |
| flip-flop inputs after | 0 | 0 | 2 | 799 | 5,204 |

The two inputs with six levels are the registered ready flags of the two read skids,
`stage_read_ready` and `table_ready`. Each depends on whether the head word leaves on
the same clock, which for the staging reads includes the pass-two slot's failed flag.
The worst routed path on seed 1 is the first of them:

```
clk-to-q  0.40  0.40 Source failed_TRELLIS_FF_Q_2.Q
logic     0.18  3.94 Source p2_read_over_LUT4_B_Z_LUT4_C.F
logic     0.18  5.71 Source read_tail_next_LUT4_Z.F
logic     0.18  6.21 Source stage_read_ready_TRELLIS_FF_Q_DI_LUT4_Z.F
setup     0.00  6.33 Source stage_read_ready_TRELLIS_FF_Q.DI
1.78 ns logic, 4.55 ns routing
```

The deepest paths at five levels are the descriptor write enables, the table skid's data
input, the parser output word's clock enable and the slot state bits.

## Tests

On the same tree `make bm-test` passed 269 of 269 checks, `make bm-test-icarus` 262 of 262,
`make tb-smoke` 29 tests and 103 checks, and `make tb-icarus-reset` passed. `make core-lint`
passed, and `make core-boundaries` passed with the same 13 waived crossings. Mutant 5 of
the mutant table (`python3 scripts/mutants.py run --only 5`) was caught by `tb-smoke`. The
fourth planted fault of `make bm-mutants`, which follows the lock to its new line, was caught
with three failed checks when run alone. The merge stand-in of the unit testbench no longer
takes an unknown `end_valid` before the first reset clock as a marker, which under Icarus
had shifted its random takes.

## Not run

The routed card was not rerun with this change, so the effect on the 88.24 MHz path is
not measured. The aim of no path over five LUT levels is missed at the two skid ready
flags. The case of an SPI write whose strobe falls within a clock of a begin decision is
not driven by any testbench at the new timing. The first three planted faults of
`make bm-mutants` were not rerun to the end, because the first ran for over 14 minutes
under Icarus and was stopped.

## Release 2.1 register port (586b323)

The register port gained VERSION, two string scope flags a slot, SLOT_CONTROL bit 3
and the training record. The record and its valid flag are registered at the
manager's input (161 flip-flops), copied into a 160-bit copy on a read of 0x30, and
the lane word for 0x30 to 0x37 is selected into a register of its own ahead of the
read multiplexer. The scope flags add one term to the first stage of the descriptor
check and one to the string bits that the parsers get.

Before is 28b8e08 (the RTL of release 2.0), after is 586b323, with the flow and
settings of the results above.

| Run | Before | After |
|---|---|---|
| seed 1, routed | 154.13 MHz | 153.63 MHz |
| seed 2, routed | 150.24 MHz | 147.73 MHz |
| seed 1, as placed | 127.80 MHz | 132.29 MHz |
| seed 2, as placed | 119.39 MHz | 120.28 MHz |
| LUT4 / FF | 5,267 / 3,231 | 5,353 / 3,590 |

| LUT levels | 7 | 6 | 5 | 4 or fewer |
|---|---|---|---|---|
| flip-flop inputs before | 0 | 38 | 422 | 5,936 |
| flip-flop inputs after | 1 | 220 | 1,076 | 5,772 |

`make bm-ooc` fails on 586b323, because the level check finds one input at seven
levels (`lut_levels: 7 levels, limit 6`) and stops before place and route. The
routed figures of the after column come from the target's nextpnr command run by
hand on the netlist that the target wrote. The input is `stage_read_ready`, one of
the two read skid flags that were already at six, and the added logic is not on it:

```
7 levels to stage_read_ready_TRELLIS_FF_Q.DI
    TRELLIS_FF       p2_slot_TRELLIS_FF_Q_1
    LUT4             end_ready_LUT4_A_Z_LUT4_A_C_LUT4_Z
    LUT4             p2_error_fresh_LUT4_D_Z_PFUMX_Z_ALUT_LUT4_Z
    PFUMX            p2_error_fresh_LUT4_D_Z_PFUMX_Z
    LUT4             p2_in_ready_LUT4_C_1_Z_LUT4_Z
    LUT4             p2_read_over_LUT4_C_Z_LUT4_Z
    LUT4             pass_stale_LUT4_B_Z_LUT4_Z
    LUT4             read_tail_next_LUT4_Z
    LUT4             stage_read_ready_TRELLIS_FF_Q_DI_LUT4_Z
```

The same chain is the worst routed path on seed 2 (1.60 ns logic, 5.17 ns routing,
ending on the read head's clock enable). Synthesis maps the pass-two pop term
differently once the netlist around it changes, and removing the redundant reset term
from the pop gave seven levels again.

## Pass-two read queue (after 586b323)

The two-entry read skid registered its ready from the next state of its tail, so the
parser's pop, which depends on the pass-two slot's failed flag, the parser's ready and
the engine state, lay on the ready flag. The skid is now a queue of three entries whose
ready is set from the entries held and the word taken on the same clock only, so at most
three words can be in it and one word a clock still passes with the queue holding one.
The pop now drives only the entries' enables and valid flags. The unit testbench gained
a check that 400 staged words reach the parser in at most 405 clocks with no stalls
(400 clocks on both versions). With ready taken from two entries instead, the same
400 words took 599 clocks and the check failed, after which that edit was removed.

`make bm-ooc` passes its level check again, with three inputs at six levels, all inside
the staging CRC trees (`pass_one_crc`, `pass_two_crc`). Routed, the queue costs some
frequency on every seed tried, although no worst path passes through it. Seed 1 ends in
the descriptor check's width sum (2.30 ns logic, 4.55 ns routing), seeds 2 and 3 in
pass-one decisions with 5.5 to 6.2 ns of routing. Seed 3 was placed and routed by hand
with the target's nextpnr command on each version's netlist.

| Run | 28b8e08 | 586b323 | queue |
|---|---|---|---|
| seed 1, routed | 154.13 MHz | 153.63 MHz | 145.92 MHz |
| seed 2, routed | 150.24 MHz | 147.73 MHz | 133.42 MHz |
| seed 3, routed | not run | 153.59 MHz | 146.95 MHz |
| LUT4 / FF | 5,267 / 3,231 | 5,353 / 3,590 | 5,421 / 3,656 |
| deepest LUT level (inputs) | 6 (38) | 7 (1) | 6 (3) |

The whole card was not placed and routed with either change, so their effect on
core_clk (92.63 MHz least margin on release 2.0) is not measured. Out of context every
seed still meets the target's 120 MHz with at least 11% margin, against 23% on 586b323
and 25% on 28b8e08.

## Tests of the register port and the queue

On 5935d25 `make bm-test` passed 377 checks and `make bm-test-icarus` 370, with the
case table of the string column scope, the training record copy and VERSION among them.
`make tb-smoke` passed 43 tests with 154 checks on the RTL of 586b323 and again on that
of 5935d25, with the same rates and table latencies in every test, and
`make tb-icarus-reset` passed (2,400 samples, none unknown). `make bm-lint core-lint`,
`make model-test` (229 tests) and `make cases` passed. The two rows that 586b323 added
to `make bm-mutants` were run alone and caught (8 and 2 failed checks). The first four
rows were not rerun.
