# Smoke test on the synthesized netlist

The smoke set passes on the synthesized netlist of the release commit 58d4c39, every test that a netlist can run. All 22 smoke tests pass on the synthesized netlist of commit 67d024a, 80 of 80 checks, as they did first on commit 92ae1c3. The block RAMs are simulated by the project's own DP16KD model (tb/gate/DP16KD.v), which replaces the empty blackbox of the installed cells_sim.v. In the two tests that were also run on the RTL of 92ae1c3, every timestamped line of the log is identical between RTL and netlist. Commit 878e4cf, the last RTL change recorded in runs/pnr.md, changes only the combiner merge's end-marker request and adds a second read skid a channel, and its netlist was not simulated.

## Release 1.0, commit 58d4c39

`make release` ran `make gate-smoke` on a clean clone of commit 58d4c39 with
every smoke test except the five boundary tests, which force and probe the
RTL's crossing signals and so cannot run on a netlist. All 24 tests passed on
the synthesized netlist, 88 checks, with the project's DP16KD model; the
Verilator build took 909 s and the tests 555 s.

```
88 passed, 0 failed
```


## Run at commit 67d024a

`make gate-smoke GATE_TESTS="<all 22 smoke tests>" GATE_WALL=3600` in a tree exported from commit 67d024a with `git archive`: synthesis, `make gate-bram`, the setting check and the Verilator build (870 s of Verilator), then the 22 tests in parallel in 512 s, every one passing.

```
mixed_stalls           ok    5 passed, 0 failed  232 s
rows8_full_rate        ok    1 passed, 0 failed  153 s
egress_failure         ok    5 passed, 0 failed  359 s
80 passed, 0 failed
```

The rest of this record describes the first run, on commit 92ae1c3, in which the model was written and checked.

## Run

The RTL is commit 92ae1c3, exported with `git archive` into a scratch tree because other files in the working tree were being edited during the run. The scratch tree had the new tb/gate files and mk/coverage.mk added, and used the testbench, models and mk/tb.mk of 92ae1c3. Its tb/gate/dp16kd_cases.v differed from the committed one only in comments, a lint fix and instance names, and the committed tb/gate files passed `make gate-bram` again in a second scratch tree.

| Step | Command | Wall time |
|---|---|---|
| synthesis | `yosys -q -l build/gate/synth.log -p "synth_ecp5 -nowidelut -top irbid_top; write_verilog -noattr build/gate/irbid_top.v" rtl/*.v` (the `gate-netlist` rule) | 4 min 1 s |
| model test | `make gate-bram -j 6` | 28 s |
| build | `make gate-build` (model test, setting check, Verilator) | 14 min 3 s, of which Verilator 13 min 14 s |
| two tests | `make gate-smoke` | 6 min 37 s |
| other 20 tests | `tests/top/run_tb.py --set smoke --only <the other 20> --binary build/gate/obj/tb_top --jobs 10 --wall 7200` | 14 min 27 s |

The netlist holds 43,919 LUT4, 30,599 TRELLIS_FF, 3,335 CCU2C, 315 TRELLIS_DPR16X4, 206 DP16KD and 32 MULT18X18D, and the I/O and clock primitives of the RTL. The synthesis `check` pass found 0 problems.

| Cells | Model |
|---|---|
| LUT4, TRELLIS_FF, CCU2C, TRELLIS_DPR16X4 | `build/gate/cells_sim.v`, a copy of the installed cells_sim.v without its DP16KD blackbox, made by tb/gate/drop_cell.py |
| DP16KD | tb/gate/DP16KD.v |
| MULT18X18D | tb/gate/MULT18X18D.v |
| CLKDIVF, DELAYF, ECLKSYNCB, EHXPLLL, IDDRX2F, ODDRX1F, ODDRX2F | tb/prim |
| `$_TBUF_` (the four SDRAM DQ buses) | the installed simcells.v |

drop_cell.py stops if the library does not hold exactly one DP16KD module, or still names DP16KD after removing it. It was seen to fail on a module name that the library lacks and on a library that holds DP16KD twice.

## Block RAM model

The model covers what yosys's ECP5 memory mapping instantiates: the true dual-port mapping (`$__DP16KD_`) and the 36-bit pseudo dual-port mapping (`$__PDPW16KD_`), in which port A writes 36 bits through DIA and DIB and port B reads. Any other parameter value stops the simulation with `$fatal` at time 0.

| Parameter or pin | Modelled | Stops on |
|---|---|---|
| DATA_WIDTH_A, DATA_WIDTH_B | 1, 2, 4, 9 and 18 on either port, and 36 on port A with 1 to 18 or 36 on port B | any other pair |
| byte enables | ADx1:0 in 18-bit mode, ADA3:0 on the 36-bit write port | |
| WRITEMODE_A, WRITEMODE_B | NORMAL (read data held), WRITETHROUGH (new word, old bytes where not enabled), READBEFOREWRITE | other values |
| RESETMODE | SYNC (reset over CE), ASYNC | other values, ASYNC with ASYNC_RESET_RELEASE SYNC |
| CSDECODE_A, CSDECODE_B | "0b000" to "0b111" against CSx2:0; a port that is not selected neither reads nor writes | other strings |
| CLKAMUX, CLKBMUX | the clock pin or INV | other values |
| REGMODE_A, REGMODE_B | NOREG | OUTREG |
| GSR | ENABLED, DISABLED, AUTO, with no effect | other values |
| INITVAL_00 to 3F | loaded at time 0 | a set bit above bit 17 of a 20-bit word |
| OCEA, OCEB | unused, they act only on the output register | |

A synchronous reset on the clock of a write on the same port also stops the simulation, because the mapping never does it (`block_wr`) and the result is not known. Port B writing while port A is 36 bits wide stops it too.

The two ports reading and writing the same bits on the same edge give an undefined result in the block. The model then returns the read data inverted until that port's next load, so a design that uses such a read fails its test. Each port records the time and bits of its last read and of its last write that enabled a byte, so the collision is found in whichever order the simulator runs the two ports. `+dp16kd_collisions` prints every collision.

The netlist uses seven settings, all with RESETMODE ASYNC, RSTA and RSTB tied low, chip selects tied low and decode 0b000, GSR DISABLED and no INITVAL: 181 blocks 36/36 (the FIFOs, histogram banks, scan table, combiner memories, frame buffer and the 512 x 36 replay bank), and 19, 4, 1 and 1 blocks of 18/18, 9/9, 4/4 and 1/1 with READBEFOREWRITE (pass-two rings, replay buffer, frame table). tb/gate/dp16kd_modes.py, run by `gate-build`, stops the build if a setting of the netlist (parameters, and CE, WE, RST and CS pins tied or driven) was not exercised by `gate-bram`. With the netlist of replay1 left out it reported the 1/1 setting as not tested and exited 1.

## Model test

`make gate-bram` writes 16 small memories in tb/gate/dp16kd_cases.v, synthesizes each with `synth_ecp5 -nowidelut`, and simulates each netlist against its RTL in Verilator for 200,000 cycles of a 10 ns clock and a 7.002 ns clock, with random addresses (half of them in the first 16 words), data, byte enables, write, read and reset. The 7.002 ns clock never rises on the picosecond of an edge of the other, and the testbench counts any such coincidence as a failure.

| Case | Mapping | Result changes | Mismatches |
|---|---|---|---|
| pdp36 | 36/36, byte enables, two clocks | 210,134 | 0 |
| deep71 | six 36/36 blocks, 1,536 x 71, two clocks | 209,844 | 0 |
| replay18, replay9, replay4, replay1 | 18/18, 9/9, 4/4, 1/1 READBEFOREWRITE, no_rw_check | 147,544 to 70,546 | 0 |
| read_old | 18/18 with yosys's bypass for a read of the word written on the same edge | 147,503 | 0 |
| read_first, no_change | two read-write ports, two clocks, byte enables, READBEFOREWRITE and NORMAL | 361,675 and 209,593 | 0 |
| write_through | WRITETHROUGH with byte enables | 197,905 | 0 |
| reset_sync | 9/9, RESETMODE SYNC, both clocks inverted, INITVAL loaded | 149,054 | 0 |
| reset_async | 36/36, RESETMODE ASYNC | 212,288 | 0 |
| mixed | 36-bit write, 18-bit read | 210,329 | 0 |
| falling | 36/36, write clock inverted | 210,116 | 0 |
| bank52 | two 36/36 blocks read on every edge, as a histogram bank | 196,425 | 0 |
| collide | two ports that do meet on one address, must mismatch on both | 148,471 | 11,164 (expected) |

A directed part of the testbench also checks that a colliding read is spoiled when the writing port's clock rises one delta before and one delta after the reading port's. The result line was `dp16kd_tb: 685631 compares over 200000 cycles, 0 mismatches outside collide, 0 coincident clock edges`.

Thirteen faults were planted in copies of the model, one at a time, and run with `make gate-bram GATE_DP16KD=<copy>`. Every one made the test fail.

| Planted fault | Mismatches |
|---|---|
| the two low 18-bit halves of a 36-bit read swapped | 3,362,584 |
| READBEFOREWRITE on port A read as NORMAL | 294,373 |
| 18-bit byte enables of port A ignored | 293,089 |
| nibble select of a 4-bit write inverted | 628,610 |
| synchronous reset of port B ignored | 28,309 |
| asynchronous reset of port B ignored | 37,096 |
| INITVAL read one bit off | 7,596 |
| CLKAMUX INV ignored | 683,704 |
| CLKBMUX INV ignored | 667,712 |
| WRITETHROUGH read back as the old word | 300,245 |
| bit 0 of DOB inverted | 6,160,239 |
| collision spoiling of port A removed | collide unharmed on one port |
| a write with no byte enabled counted as a collision | 10,788 (bank52) |

The `collide` case first showed mismatches only because its two ports also wrote one address on the same edge, and the fault that removes port A's spoiling passed. The case now keeps the two writes apart and the testbench requires mismatches on both ports. The falling-edge case was added after the fault that ignores CLKAMUX passed, because in reset_sync yosys registers the write and a write half a clock early cannot be seen.

## First run and fix

The first build with the model failed both tests. `rows8_full_rate` reported its table with 8,388,604 rows and 67,108,839 bytes in partition 0 against 13 and 104 of the reference model, the batch failed with REGION_BOUND, and `mixed_stalls` failed the same way. `pass_one_errors` and `ingress_crc_in_batch` also failed before the run of the other tests was stopped, and their logs were not kept. The counts are those of one lane whose partition-0 entry of 8 rows and 64 bytes was read inverted, so the collision check had spoiled the scan's first read.

The 36-bit write port of `$__PDPW16KD_` has WEA tied high and writes through its byte enables on ADA3:0. The first model counted every clock of such a port as a write, so the scan's read of partition 0 met the idle write address 0 of the counting pipeline, which enabled no byte. A write now counts for the collision check only if it enables a byte, and only over the enabled bytes. The bank52 case was added because no earlier case read a 36-bit block on the clock of its own write port, and the first model fails it with 5,829 mismatches.

| Run | Block RAM model | `mixed_stalls` | `rows8_full_rate` |
|---|---|---|---|
| earlier record, commit 977e346 | empty blackbox, reads zero | 0 of 6, time-out | 0 of 2, time-out |
| first model, commit 92ae1c3 | idle writes counted as collisions | 0 of 6, REGION_BOUND | 0 of 2, REGION_BOUND |
| final model, commit 92ae1c3 | as committed | 6 of 6 | 2 of 2 |

## Results

| Test | Checks passed | Wall time |
|---|---|---|
| `mixed_stalls` | 5 + run level | 388 s |
| `rows8_full_rate` | 1 + run level | 234 s |
| `pass_one_errors` | 5 | 239 s |
| `ingress_crc_in_batch` | 3 | 274 s |
| `ingress_crc_between` | 3 | 298 s |
| `ingress_clock_stop` | 3 | 279 s |
| `egress_replay` | 3 | 235 s |
| `slot_invalid` | 3 | 248 s |
| `slot_busy` | 3 | 413 s |
| `spi_busy_refused` | 3 | 464 s |
| `queued_latency` | 5 | 449 s |
| `short_tables` | 4 | 185 s |
| `both_passes` | 2 | 152 s |
| `lane0_rows4096` | 1 | 177 s |
| `minlen_key16` | 1 | 161 s |
| `reset_rx` | 5 | 312 s |
| `reset_tx` | 5 | 305 s |
| `reset_sdram` | 5 | 267 s |
| `reset_core` | 5 | 290 s |
| `board_reset` | 5 | 236 s |
| `egress_failure` | 5 | 467 s |
| `staging_corrupt` | 5 | 214 s |

```
rows8_full_rate        ok    1 passed, 0 failed  234 s  PASS batch rows8_p512.0 (batch 0, slot 0, 65536 bytes, 2779 writes, 16 table frames)
[693750000] rows8_p512.0: table latency 9.55 us
ingress: 130 frames, 1 trainings, 0 bad status messages; egress: 2796 frames, 0 NAKs, 0 duplicates
```

The RTL of 92ae1c3 was built with `make tb-build` and ran the same two tests with `run_tb.py --only mixed_stalls rows8_full_rate`. Both passed, in 31 s and 17 s, and their timestamped log lines (links up at 285.0 us, every table latency and status) are identical to those of the netlist. The netlist runs shared the machine with ten other test processes, so the wall times give no clean slowdown figure.

`rows8_full_rate` was run once more on the netlist with `+dp16kd_collisions`. The model found 120,825 colliding reads in the combiner line queues, 178,880 in the combiner slot memories, 88 in the histogram banks, 16 in the pass-two rings, 2 in the scan table and 2 each in the two frame-table blocks of the egress sender. The test still passed with all of them spoiled, so none of these reads reached an output in this test, which is what the `no_rw_check` attributes of those memories claim.

## Not checked

- The model follows yosys's description of the block (its memory library file) and the primitive's port and parameter list. It was not compared with the vendor's simulation model or with hardware. The bit order of the 1, 2 and 4-bit modes inside a 9-bit unit, write-through with some bytes disabled, the output of a port that is not selected, and the inverted value of a colliding read are the model's assumptions. Where both ports use one layout, as every block of the netlist does, the bit order cannot change a result.
- Collisions are found only when the two clocks rise in the same time step. A read and a write on different clocks a few hundred picoseconds apart, which also collide in the block, read normally. Two writes to one address on one edge are not flagged, and the later one in simulation order wins.
- The cell models have zero delay, so the result says nothing about timing.
- The four-state (Icarus) run was not made on the netlist or on `gate-bram`. Icarus rejects the filtered cells_sim.v because cells_ff.vh declares its cells twice, and the model was only seen to run in Icarus on a small directed test.
- A 36-bit write with a 1, 2, 4 or 9-bit read is modelled but no case exercises it, and the netlist does not use it.
- Only the smoke set was run. The full-length set was not run on the netlist.
- Later commits change cdc_fifo.v, ing_frame_buffer.v and sdr_stage.v. Their netlist was not synthesized or run, so `make gate-smoke` must be repeated for the release commit.
