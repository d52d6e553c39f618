# Line coverage of the top-level testbench

The top-level testbench covers 96.1% of the RTL's lines (1,603 of 1,668) over the smoke set at the release commit 58d4c39, against the release limit of 90%, so the limit is met. At commit 416c7f0, whose RTL is that of 67d024a, it covered 94.7% (1,388 of 1,466). No line was excluded. The first measurement, at commit 977e346 (93.1%, 1,300 of 1,396 lines), is described below the new table.

## Release 1.0, commit 58d4c39

`make release` on a clean clone of commit 58d4c39 measured 96.1% of the RTL's
lines (1,603 of 1,668, nothing excluded) over the 29 smoke tests, all of which
passed. The release's own coverage step failed before any test ran, because
mk/coverage.mk joined the make folder to an absolute output folder; `make
coverage COV_OUT=build/release/coverage` then ran in the same clone and gave
the figure (the target takes absolute folders since, runs/release.md).

```
rtl line coverage 96.1% (1603 of 1668 lines), limit 90.0%
coverage check passed
```

The least covered files are the ingress framer (76.2%, 48 of 63 lines), the
batch manager's staging CRC (72.7%) and the egress framer (89.5%).

## Run at commit 416c7f0

`make coverage` in a tree exported from commit 416c7f0 with `git archive`: the build with `--coverage-line`, then the 22 smoke tests, 14 at a time, each in its own folder, merged by `scripts/coverage_report.py`. All 22 tests passed and were merged (`board_reset` included, which had reached its wall-clock limit in the first run), and the whole run took about 6 minutes.

```
rtl line coverage 94.7% (1388 of 1466 lines), limit 90.0%
coverage check passed
```

| File | Lines | Hit | Line coverage | Branch coverage |
|---|---|---|---|---|
| bm_crc64.v | 30 | 21 | 70.0% | 100.0% |
| bm_messages.v | 2 | 2 | 100.0% | 88.9% |
| bm_registers.v | 85 | 78 | 91.8% | 96.3% |
| bm_spi.v | 23 | 23 | 100.0% | 85.7% |
| bm_unit.v | 144 | 117 | 81.2% | 92.9% |
| cdc_fifo.v | 48 | 48 | 100.0% | 100.0% |
| cdc_pulse.v | 5 | 5 | 100.0% | 100.0% |
| cdc_sync.v | 3 | 3 | 100.0% | 100.0% |
| clk_reset.v | 10 | 10 | 100.0% | 100.0% |
| clk_reset_copy.v | 2 | 2 | 100.0% | 100.0% |
| cmb_lane.v | 74 | 74 | 100.0% | 100.0% |
| cmb_merge.v | 6 | 6 | 100.0% | 100.0% |
| egr_core.v | 38 | 38 | 100.0% | 100.0% |
| egr_framer.v | 158 | 142 | 89.9% | 96.8% |
| egr_sender.v | 136 | 136 | 100.0% | 96.1% |
| egr_skid.v | 3 | 3 | 100.0% | 100.0% |
| egr_status_rx.v | 39 | 39 | 100.0% | 95.0% |
| hst_bank.v | 5 | 5 | 100.0% | 100.0% |
| hst_lane.v | 12 | 12 | 100.0% | 100.0% |
| hst_pipe.v | 39 | 39 | 100.0% | 100.0% |
| ing_core.v | 41 | 41 | 100.0% | 94.7% |
| ing_frame_buffer.v | 45 | 45 | 100.0% | 96.9% |
| ing_framer.v | 68 | 53 | 77.9% | 86.5% |
| ing_status_tx.v | 32 | 32 | 100.0% | 100.0% |
| ing_train.v | 117 | 116 | 99.1% | 91.9% |
| prs_align.v | 29 | 29 | 100.0% | 100.0% |
| prs_config.v | 15 | 15 | 100.0% | 100.0% |
| prs_hash.v | 25 | 25 | 100.0% | 100.0% |
| prs_key.v | 3 | 3 | 100.0% | 100.0% |
| prs_lane2.v | 15 | 15 | 100.0% | 100.0% |
| prs_pass1.v | 3 | 3 | 100.0% | 100.0% |
| prs_pass2.v | 9 | 9 | 100.0% | 100.0% |
| prs_ring.v | 2 | 2 | 100.0% | 100.0% |
| prs_split.v | 31 | 31 | 100.0% | 97.7% |
| scn_unit.v | 59 | 59 | 100.0% | 98.5% |
| sdr_channel.v | 86 | 86 | 100.0% | 98.9% |
| sdr_reader.v | 7 | 7 | 100.0% | 100.0% |
| sdr_writer.v | 17 | 14 | 82.4% | 94.4% |
| core_top.v | - | - | no procedural code | |
| egr_link.v | - | - | no procedural code | |
| ing_link.v | - | - | no procedural code | |
| irbid_top.v | - | - | no procedural code | |
| prs_lane1.v | - | - | no procedural code | |
| sdr_stage.v | - | - | no procedural code | |

## First run, commit 977e346

### Run

The RTL measured is commit 977e346, exported with `git archive` into a scratch tree, because other files in the working tree were being edited during the run. The testbench was built with the options of `make tb-build` plus `--coverage-line`, and every smoke test ran in its own folder, where the binary writes its `coverage.dat`. The runs were then merged and summarized by `scripts/coverage_report.py`. `make coverage COV_WALL=600` was then run on the same tree. It took 11 min 43 s, reusing the build, and gave the same figures file by file.

| Step | Command | Wall time |
|---|---|---|
| build | `verilator --binary --timing ... --coverage-line` (as in `make coverage-build`) | 1 min 57 s |
| tests | `tests/top/run_tb.py --only <test> --jobs 1 --wall 600`, 14 at a time | 11 min 19 s |
| merge | `verilator_coverage --write merged.dat --write-info merged.info`, then the summary | a few seconds |

Nineteen tests passed and were merged. `board_reset` is a listed miss (tests/top/known_misses.txt). It reached its wall-clock limit of 600 s, wrote no coverage data and was not merged. Coverage is taken from passing tests only, and `coverage_report.py` fails when a test that is not listed fails or a passing test leaves no `coverage.dat`.

Verilator counts a line when it lies in a procedural block that carries a line point. Continuous assignments and instantiations carry no points, so six files that hold only those have no lines in the count: `core_top.v`, `egr_link.v`, `ing_link.v`, `irbid_top.v`, `prs_lane1.v` and `sdr_stage.v`. The script checks that no file with an `always` or `initial` block is missing from the data. A line spanned by several points is covered only when every one of them was hit, and the instances of one module add up.

### Result per file

| File | Lines | Hit | Line coverage | Branch coverage |
|---|---|---|---|---|
| bm_crc64.v | 30 | 21 | 70.0% | 100.0% |
| bm_messages.v | 2 | 2 | 100.0% | 88.9% |
| bm_registers.v | 85 | 76 | 89.4% | 94.4% |
| bm_spi.v | 23 | 23 | 100.0% | 85.7% |
| bm_unit.v | 142 | 115 | 81.0% | 90.4% |
| cdc_fifo.v | 48 | 48 | 100.0% | 100.0% |
| cdc_pulse.v | 5 | 5 | 100.0% | 100.0% |
| cdc_sync.v | 3 | 3 | 100.0% | 100.0% |
| clk_reset.v | 10 | 10 | 100.0% | 100.0% |
| cmb_lane.v | 64 | 64 | 100.0% | 100.0% |
| cmb_merge.v | 6 | 6 | 100.0% | 100.0% |
| egr_core.v | 38 | 38 | 100.0% | 87.5% |
| egr_framer.v | 178 | 153 | 86.0% | 91.9% |
| egr_sender.v | 84 | 77 | 91.7% | 89.2% |
| egr_skid.v | 2 | 2 | 100.0% | 100.0% |
| egr_status_rx.v | 33 | 33 | 100.0% | 90.9% |
| hst_bank.v | 5 | 5 | 100.0% | 100.0% |
| hst_lane.v | 12 | 12 | 100.0% | 100.0% |
| hst_pipe.v | 39 | 39 | 100.0% | 100.0% |
| ing_core.v | 41 | 41 | 100.0% | 94.7% |
| ing_frame_buffer.v | 30 | 30 | 100.0% | 96.9% |
| ing_framer.v | 68 | 53 | 77.9% | 86.5% |
| ing_status_tx.v | 32 | 32 | 100.0% | 100.0% |
| ing_train.v | 117 | 116 | 99.1% | 91.9% |
| prs_align.v | 29 | 29 | 100.0% | 100.0% |
| prs_config.v | 15 | 15 | 100.0% | 100.0% |
| prs_hash.v | 25 | 25 | 100.0% | 100.0% |
| prs_key.v | 3 | 3 | 100.0% | 100.0% |
| prs_lane2.v | 10 | 10 | 100.0% | 100.0% |
| prs_pass1.v | 3 | 3 | 100.0% | 100.0% |
| prs_pass2.v | 9 | 9 | 100.0% | 100.0% |
| prs_ring.v | 2 | 2 | 100.0% | 100.0% |
| prs_split.v | 24 | 24 | 100.0% | 96.9% |
| scn_unit.v | 69 | 69 | 100.0% | 98.0% |
| sdr_channel.v | 86 | 86 | 100.0% | 97.8% |
| sdr_reader.v | 7 | 7 | 100.0% | 100.0% |
| sdr_writer.v | 17 | 14 | 82.4% | 94.4% |
| **total** | **1,396** | **1,300** | **93.1%** | **94.5%** |

Branch coverage comes from the same build and is given for information only. The limit applies to lines.

### Lines not covered

Of the 96 lines missed, 42 lie in constant functions that build the CRC matrices of `bm_crc64.v` (`word_mask`), `ing_framer.v` (`crc_shift`, `crc_mask`) and `egr_framer.v` (`crc_step`, `crc_mask`). They run only while the design is elaborated, to set localparams, so no simulation can hit them. Without them the figure would be 96.0%, but they were kept in the count. The other 54 lines are listed below with the test that would reach them. None of those tests has been written.

| Unit | Lines | What is missed | Test that would cover it |
|---|---|---|---|
| bm | bm_unit.v 453, 761-764 | a batch cut at 2^25 bytes (BATCH_SIZE) | the existing case `batch_32m_plus8`, which is in neither set |
| bm | bm_unit.v 931-935 | staging CRC, row or byte count mismatch in pass two (STAGING, REGION_BOUND) | flip a staged bit in the SDRAM model between the passes |
| bm | bm_unit.v 862-867 | the clear sweep finds a running offset not equal to its end offset, or the batch has failed before the check | the same corrupted-staging test, and a domain reset timed into the flush |
| bm | bm_unit.v 830-831, 891-892, 947-951 | stale scan and pass-two queue entries, and a batch that fails while its end is queued | a tx or SDRAM domain reset, or an egress failure, with two batches queued for the scan or pass two |
| bm | bm_unit.v 870, 956 | `default` arms of the slot and pass-two state machines | unreachable |
| bm | bm_registers.v 332-343 | reads of LINK, IRQ_STATUS, IRQ_ENABLE, INGRESS_ERRORS, INGRESS_RETRAINS, EGRESS_RETRAINS, BATCHES_COMPLETE and BATCHES_FAILED | a read of every register after a run with known counts |
| bm | bm_registers.v 355 | `default` of the register read decode | a read of an unmapped address |
| egr | egr_sender.v 324-326 | the egress retrain times out and the failure is reported (EGRESS_FAILURE) | an egress receiver that stays unaligned past 1 ms, which also covers the table loss case of the design review |
| egr | egr_sender.v 243-246 | a retrain started from the pending request | a host retrain through CONTROL bit 1 while frames are in flight |
| egr | egr_framer.v 93-94 | message lengths with a nibble of residue 2 or 3 modulo 5 | a table whose last frame has, for example, 5 entries (n = 55), so a batch with P = 5 |
| egr | egr_framer.v 111-114 | word prefixes for message lengths that are not a multiple of 5 bytes | unreachable with the present formats, because table payloads are 10k + 5 bytes and status payloads 5 bytes |
| egr | egr_framer.v 360 | `default` of `minus5` | unreachable for the lengths in use |
| ing | ing_train.v 378 | `default` of the training state machine | unreachable |
| sdr | sdr_writer.v 74-76 | the first word of a batch arrives while the previous batch left a part-filled burst without its last word, which is then padded | a pass-one batch that stops with a staged length that is not a multiple of 32 bytes and is followed at once by the next batch (not confirmed by a run) |

The least covered units are the batch manager (bm_unit.v at 81.0%) and the egress framer. Their missed lines are failure paths that the smoke set does not provoke, chiefly staging corruption, egress failure and failures that arrive while a batch waits in a queue.

### Checks of the script

`coverage_report.py` was run on bad inputs, and each run failed with exit status 1:

| Input | Output |
|---|---|
| rows8_full_rate alone | `rtl line coverage 87.3% (1219 of 1396 lines), limit 90.0%` and `coverage check FAILED` |
| a `coverage.dat` cut short, with a garbled last line | `coverage.dat:43 cannot be parsed` |
| a test whose result line reads `1 passed, 1 failed` and is not listed | `test both_passes failed (1 passed, 1 failed)` |
| `verilator_coverage` not on the PATH | `verilator_coverage is not installed` |

The first version of the script read only the merged file, and `verilator_coverage` merged the damaged file without an error. Every input is now parsed before the merge.
