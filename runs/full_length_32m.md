# Full-length runs of 32 MiB batches

The three 32 MiB tests of the full-length set (`batch_32m`, `rate_32m` and
`alternate_32m_1m`) were listed misses, because the SDRAM device model of the
top-level testbench could not hold a 32 MiB batch. With a larger store they
run, and all three pass.

## Row lengths and partitions

The earlier 32 MiB runs used 8-byte rows at P = 512 only. Four cases of
exactly 2^25 bytes were added, each run by its own test of the `rate`
scenario: 4,096-byte rows, random lengths from 8 to 4,096 bytes, 8-byte rows
at P = 1, and 8-byte rows at P = 512 with seven rows in eight in partition
300. The one-partition and skewed cases use 8-byte rows because they send
the most rows a second into one histogram entry.

The `rate` scenario now also reports the egress rate over the accepted
frames, as payload and as the 40-bit words that the frames occupy on the ten
pairs, headers and CRC included. The SDRAM device models' error counts now
fail a run, and every run below ended with 0 errors and 0 evictions in all
four devices.

The testbench was built with `make tb-full-build TB_FULL_OUT=build/tb-full`
on commit 6159cff with the testbench, case and run script changes that added
these tests (later edits to that tree changed only comments, the smoke-set
settings, the stand-in build and documents), and the four tests ran at once
with

```
make tb-full TB_FULL_OUT=build/tb-full \
    TB_FULL_ONLY="rate_32m_rows4096 rate_32m_mixed rate_32m_p1 rate_32m_skew"
```

| Test | Result | Ingress payload | Egress payload | Egress with headers, of 6.0 Gb/s | Table latency | Wall |
|---|---|---|---|---|---|---|
| rate_32m_rows4096 | pass | 4.726 Gb/s | 5.119 Gb/s | 5.999 Gb/s (100.0%) | 9.57 us | 3,960 s |
| rate_32m_mixed | pass | 4.726 Gb/s | 5.110 Gb/s | 5.997 Gb/s (100.0%) | 9.57 us | 3,861 s |
| rate_32m_p1 | pass | 4.726 Gb/s | 5.119 Gb/s | 5.999 Gb/s (100.0%) | 1.58 us | 3,812 s |
| rate_32m_skew | pass | 4.726 Gb/s | 5.112 Gb/s | 5.997 Gb/s (100.0%) | 9.57 us | 3,849 s |

```
rate_32m_rows4096      ok    1 passed, 0 failed  3960 s  PASS batch batch_32m_rows4096.0 (batch 0, slot 0, 33554432 bytes, 524288 writes, 16 table frames)
    egress payload rate 5.119 Gb/s, with headers 5.999 Gb/s of 6.0 Gb/s (100.0%), 524305 frames over 52443.4 us
    ingress payload rate 4.726 Gb/s
    batch_32m_rows4096.0: table latency 9.57 us
rate_32m_skew          ok    1 passed, 0 failed  3849 s  PASS batch batch_32m_skew.0 (batch 0, slot 0, 33554432 bytes, 526103 writes, 16 table frames)
    egress payload rate 5.112 Gb/s, with headers 5.997 Gb/s of 6.0 Gb/s (100.0%), 526120 frames over 52506.9 us
wall time 3960 s
4 passed, 0 failed
```

Each run simulated 110 ms in 3,803 to 3,957 s of Verilator wall time
(45.5 to 46.9 us/s) and allocated 395 to 398 MB, with the four runs sharing
a machine that other jobs also loaded.

Pass two keeps the egress pairs full. Over the 52.4 to 52.5 ms from the
first table frame to the status frame, the frames fill 99.95 to 99.98% of
the pairs and carry 5.11 to 5.12 Gb/s of payload, 8% more than the
4.726 Gb/s at which the ingress link delivered the batch. Full writes set
this figure (64 payload bytes in 15 words), so random lengths and the skewed
key, with about 2,000 partial writes more, lower it by at most 0.2%. Row
length, partition count and skew change neither rate, and the table latency
is that of a 16-frame table at P = 512 and of a single frame at P = 1.

Not run: ingress stalls, other seeds, and several batches in flight with
these cases. The egress figures count every accepted frame, including the
first, whose own time lies outside the span, so they are high by at most
one frame (under 0.001%).

## Whole set at commit 416c7f0

`make tb-full` in a tree exported from commit 416c7f0, whose RTL is that of
67d024a, ran the whole full-length set in parallel in 3,836 s. Every test
passed except the listed miss `egress_ack_hold`.

| Test | Result | Ingress payload rate | Table latencies | Wall time |
|---|---|---|---|---|
| batch_32m | pass | | 9.57 us | 2,413 s |
| rate_32m | pass | 4.726 Gb/s | 9.57 us | 2,489 s |
| alternate_32m_1m | pass, 4 batches | 4.726 Gb/s | 9.57, 9.64, 9.57, 9.60 us | 3,836 s |
| line_burst | pass | | 9.57 us | 55 s |
| min_sustain_p512 | pass, 4 batches | 4.726 Gb/s | 9.49 to 9.51 us | 194 s |
| egress_ack_hold | listed miss | | 9.53 us, then 57.53 us | 24 s |

```
alternate_32m_1m       ok    4 passed, 0 failed  3836 s
egress_ack_hold        MISS  2 passed, 1 failed  24 s
11 passed, 0 failed
```

The sections below describe the first runs, on commits 894262f and 5268b4c.
The last two sections describe the runs after the egress link kept a reserve
of its replay buffer for tables and brought partial writes to their word
counts.

## Cause

`sdram_model` keeps a direct-mapped store of 2^STORE_LOG2 words a device,
indexed by bank, the low row bits and the column, with the row kept beside
each word. With STORE_LOG2 = 20 it holds rows 0 to 511 of every bank.
Staging puts burst k of a batch in row (k / 4) / 64 of channel k mod 4, so a
32 MiB batch (262,144 bursts a channel) fills rows 0 to 4,095 of its bank.
Rows 512 and up overwrote rows 0 to 511 before pass two read them.

The same testbench built with STORE_LOG2 = 20 shows it on `batch_32m`. The
eviction count is (262,144 - 32,768) bursts x 8 words, and the first read of
pass two finds row 0 gone. The run was stopped by its 2,400 s wall limit
after 75 ms of simulated time, before the batch ended, so its verdict was
not seen:

```
sdram3 at 15000000000 ps: 67639 write and 0 read bursts, 3053 activates, 278968 evictions, 0 errors
sdram0 error at 57150742000 ps: read of bank 0 row 0 column 0, which holds no written data, and the store has evicted rows
sdram0 at 75000000000 ps: 262144 write and 100526 read bursts, 15844 activates, 1835008 evictions, 804208 errors
```

## Fix

* The store size is a parameter of `tb_top` (`SDRAM_STORE_LOG2`, default 20)
  passed down to every device. `make tb-full-build` builds the full-length
  testbench with 23 (rows 0 to 4,095 of every bank, 48 MiB a device) into its
  own directory, `build/tb-full/obj` unless `TB_FULL_OUT` says otherwise.
  `make tb-full` uses that build, and `TB_FULL_ONLY` picks tests of the
  set by name. The CI build (`make tb-build`, `make tb-smoke`) is unchanged
  and keeps 20.
* Each store slot now holds a written flag with its row. A read of a word
  that was never written, or whose slot holds another row, still returns
  unknown data, and the device now also reports it as a model error with
  bank, row and column. Before, such a read showed only through its effect on
  the card (a staging CRC mismatch), because the two-state Verilator build
  returns a plain value for unknown data.
* With `SDRAM_PROGRESS_US` set (5,000 in the full-length build) every device
  prints its burst, activate, eviction and error counts every 5 ms of
  simulated time, so the progress of a long run can be read from its log.

## Runs

The testbench was built with `make tb-full-build TB_FULL_OUT=build/full32`
and the three tests were run in parallel with

```
python3 tests/top/run_tb.py --set full --only batch_32m rate_32m alternate_32m_1m \
    --binary build/full32/tb_top.bin --out build/full32/run \
    --misses tests/top/known_misses_full.txt --wall 36000
```

which is what `make tb-full TB_FULL_ONLY="batch_32m rate_32m
alternate_32m_1m"` runs, with the binary copied aside so that later builds
could not change it. The RTL was that of commit 894262f. The three tests were
then built and run again in the same way on commit 5268b4c
(`TB_FULL_OUT=build/full32/head`), which changed the staging unit, the frame
buffer, the egress core and the crossing FIFO.

| Test | Commit | Result | Ingress payload rate | Table latency | Simulated | Wall | Speed |
|---|---|---|---|---|---|---|---|
| `batch_32m` | 894262f | pass | | 9.55 us | 110 ms | 3,615 s | 30.5 us/s |
| `rate_32m` | 894262f | pass | 4.726 Gb/s | 9.55 us | 110 ms | 3,554 s | 31.0 us/s |
| `alternate_32m_1m` | 894262f | pass, 4 batches | 4.726 Gb/s | 9.55, 9.66, 9.55, 9.62 us | 170 ms | 5,091 s | 33.5 us/s |
| `batch_32m` | 5268b4c | pass | | 9.56 us | 110 ms | 2,445 s | 44.9 us/s |
| `rate_32m` | 5268b4c | pass | 4.726 Gb/s | 9.56 us | 110 ms | 2,451 s | 44.8 us/s |
| `alternate_32m_1m` | 5268b4c | pass, 4 batches | 4.726 Gb/s | 9.56, 9.62, 9.55, 9.68 us | 170 ms | 3,806 s | 44.7 us/s |

Rate and latency are the testbench's own figures. The rate is the payload
sent between the first and the last data word of the test, over that time,
with the sender limited only by credits. Wall time and speed are Verilator's
report, with three runs sharing a machine that other jobs also loaded. The
runs allocated 395 to 396 MB (one 32 MiB batch) and 605 to 607 MB
(alternating).

From `rate_32m` on 894262f:

```
[109684380833] egress status: batch 0 (batch_32m.0) complete cause NONE
[109703750000] ingress payload rate 4.726 Gb/s
[109703750000] batch_32m.0: table latency 9.55 us
PASS batch batch_32m.0 (batch 0, slot 0, 33554432 bytes, 526080 writes, 16 table frames)
ingress: 65538 frames, 1 trainings, 0 bad status messages; egress: 526097 frames, 0 NAKs, 0 duplicates
```

From `alternate_32m_1m` on 894262f:

```
[109691154166] egress status: batch 0 (batch_32m.0) complete cause NONE
[111456360833] egress status: batch 1 (mixed_1m.1) complete cause NONE
[168309827500] egress status: batch 2 (batch_32m.2) complete cause NONE
[170078394166] egress status: batch 3 (mixed_1m.3) complete cause NONE
[170094900000] ingress payload rate 4.726 Gb/s
PASS batch batch_32m.0 (batch 0, slot 0, 33554432 bytes, 526080 writes, 16 table frames)
PASS batch mixed_1m.1 (batch 1, slot 1, 1075742 bytes, 18759 writes, 16 table frames)
PASS batch batch_32m.2 (batch 2, slot 2, 33554432 bytes, 526080 writes, 16 table frames)
PASS batch mixed_1m.3 (batch 3, slot 3, 1075742 bytes, 18759 writes, 16 table frames)
4 passed, 0 failed
```

The alternating run covers finding R5. The 1 MiB batch and the second 32 MiB
batch were staged while the first 32 MiB batch was in pass two. The device
counters show the two streams side by side. The write count of every device
grew by 23,075 to 23,078 bursts in each 5 ms from 5 ms to 115 ms (4.73 Gb/s
over four channels), across every batch boundary, on both commits, so the
ingress link never waited for a slot (894262f):

```
sdram3 at 60000000000 ps: 275330 write and 15451 read bursts, 13065 activates, 0 evictions, 0 errors
sdram3 at 65000000000 ps: 298407 write and 40463 read bursts, 15190 activates, 0 evictions, 0 errors
sdram3 at 115000000000 ps: 529176 write and 270548 read bursts, 35540 activates, 0 evictions, 0 errors
sdram3 at 120000000000 ps: 541096 write and 292901 read bursts, 37010 activates, 0 evictions, 0 errors
```

Pass two read 25,000 bursts a channel in every 5 ms, which is 5.12 Gb/s,
the rate of full writes on the egress link, so pass two of a 32 MiB batch of
8-byte rows (from about 57.2 ms to 109.7 ms) is shorter than its pass one
(56.8 ms). In every
log of these runs each device ended with 0 evictions and 0 model errors, and
no `sdramN error` line appears.

## Check of the model's read check

A copy of the RTL with one planted fault, the row of every read burst with
bit 0 inverted (`current_row <= read_burst[18:6] ^ 13'd1` in
`sdr_channel.v`), was run on the smoke test `mixed_stalls` with the old
model and with the new one (STORE_LOG2 = 23).

| Model | Model error lines | Batches |
|---|---|---|
| old (894262f) | none | 4 of 5 fail with `STAGING`, the empty batch passes |
| new | 80 (20 a device, the print limit) | 4 of 5 fail with `STAGING`, the empty batch passes |

```
sdram3 error at 457182000 ps: read of bank 0 row 5 column 304, which holds no written data
[1171950000] ERROR mixed_p7.0 (batch 0): status frame says 2 cause STAGING, expected complete cause NONE
```

## Other checks with the changed model

Run with the final model, in separate output directories:

| Check | Result |
|---|---|
| smoke set, STORE_LOG2 = 20 (as `make tb-smoke`, 8 jobs) | 80 passed, 0 failed, 193 s wall, no model error line in any of the 22 logs |
| `make tb-icarus-reset` | 1 passed, 0 failed, 2,000 samples with no unknown output |
| `make sdr-test` | 130,588 passed, 0 failed |
| other full-length tests on 5268b4c | `line_burst` passes, `min_sustain_p512` passes at 4.726 Gb/s, `egress_ack_hold` still misses (57.48 us) |

## Not checked

* The top-level testbench does not read the devices' error counters, so a
  model error (a timing violation or a stale read) is only a log line and
  fails no test by itself. A stale read still fails its batch through the
  staging CRC. The logs of these runs were searched for such lines by hand.
* The 894262f runs used a build of the model that differed from the final
  one in two ways that change no stored data and no check: an explicit
  zeroing loop for the tag array (Verilator zeroes it at construction, as the
  generated code shows, and the language zeroes `bit` variables) and a
  message string that came out padded with blanks. Every other run here used
  the final model.
* The smoke set was not timed against the old model under the same machine
  load, so its 193 s says nothing about a change in CI time. The model's
  added work is one tag compare a read word.
* Only seed 1, no ingress stalls, 8-byte rows and P = 512 were run at
  32 MiB. The reference model's full invariant check is not run at this size.

## Acknowledgements held (`egress_ack_hold`)

The receiver holds its acknowledgements for 120 us once the first batch's
table has arrived. Before the change, the lines of that batch filled the
replay buffer and the next batch's table waited for their acknowledgement
until the hold ended. The replay buffer now keeps 1,152 words for table and
status frames, and lines stop when the unacknowledged words reach 2,304, so
the table goes out at once. The test passes and is no longer a listed miss.

| Test | Tree | Result | Table latencies |
|---|---|---|---|
| `egress_ack_hold` | commit 416c7f0 | listed miss, 2 passed, 1 failed | 9.53 us, then 57.53 us |
| `egress_ack_hold` | working tree based on 6159cff with this change | pass, 3 passed, 0 failed | 9.53 us, then 1.73 us |

```
[810500000] mixed_p512.0: table latency 9.53 us
[810500000] mixed_p7.1: table latency 1.73 us
ingress: 225 frames, 1 trainings, 0 bad status messages; egress: 2160 frames, 0 NAKs, 355 duplicates
```

The testbench was built with the command of `make tb-full-build`, with
`-j 4` in place of `-j 15` and `TB_FULL_OUT=build/tb-full4`, and the test was
run with the command of `make tb-full TB_FULL_ONLY=egress_ack_hold` on that
binary (17 s).

## Smallest batch at full rate

The four batches of `min_sustain_p512` never reuse a slot, so the ingress
link never waits and the test reports 4.726 Gb/s whatever the egress rate.
The test now sends 16 batches. Even then the four slots absorb the backlog
of a batch that is only slightly too short, and the testbench's ingress
payload rate stays at 4.726 Gb/s, so the sustained rate was read from the
egress: while the egress link is the slower side, batch k completes one
egress batch time after batch k - 1. The rate below is the batch's payload
over the mean interval between the completion statuses of batches 1 and 15.

The reference model's writes of each batch give its link words (15 a full
write, the word counts of the specification for partial writes, 16 table
frames of 67 words and a status frame), and the first rate column is the
batch's payload over those words at 150 MHz. The measured batch takes 8.4 to
9.8 us more than its link words.

| Rows | Bytes | Fixed cost C (words) | Rate of the link words | Completion interval | Sustained rate | Testbench ingress rate | Tree |
|---|---|---|---|---|---|---|---|
| 1,700 | 260,602 | 7,145 | 4.584 Gb/s | 463.8 us | 4.495 Gb/s | 4.726 Gb/s | run 32 |
| 1,900 | 292,198 | 7,541 | 4.612 Gb/s | 515.2 us | 4.537 Gb/s | 4.726 Gb/s | run 32 |
| 2,300 | 351,249 | 8,312 | 4.650 Gb/s | 614.0 us | 4.577 Gb/s | 4.726 Gb/s | run 32 |
| 2,400 (`below_sustain_p512`) | 367,260 | 8,500 | 4.660 Gb/s | 639.3 us | 4.596 Gb/s | 4.726 Gb/s | final |
| 2,500 (`min_sustain_p512`) | 382,033 | 8,683 | 4.667 Gb/s | 663.9 us | 4.603 Gb/s | 4.726 Gb/s | final |

"Final" is the working tree based on commit 6159cff with this change (the
RTL of run 35 in the egress run record), and "run 32" the same tree before
the last three framer and sender changes, which alter no frame or order and
can move a frame start by a clock. The two final runs gave the same figures
on the RTL of runs 33 and 34. Every run passed all 16 batches against the model with table latencies of 9.49 to
9.73 us, no NAK and no duplicate. The smallest batch that sustains 4.6 Gb/s
is therefore 382,033 bytes (2,500 rows) for these rows, with 100-row steps,
while the specification's bound for any row lengths stays about 740 KB. The
arithmetic in the specification gives about 378 KB with the measured gap of
about 9 us a batch.

```
python3 tests/top/run_tb.py --set full --only min_sustain_p512 --binary build/tb-full4/obj/tb_top \
    --out build/tb-full4/run --misses tests/top/known_misses_full.txt --wall 36000
python3 -c "import os, sys; sys.path.insert(0, 'tests/top'); import run_tb; \
    print(run_tb.run_test(('below_sustain_p512', 'rate', ['below_sustain_p512'] * 16, \
    {'stall': 0, 'timeout_us': 100000}), 'build/tb-full4/obj/tb_top', 'build/tb-full4/run/hand', 1, \
    dict(os.environ, PYTHONPATH='model'), 36000))"
```

The first is `make tb-full TB_FULL_ONLY=min_sustain_p512` on that binary
(257 s), and the second runs the below case the same way without adding it
to the set, because its own rate check passes at this size (246 s). The runs of 1,700,
1,900, 2,300 and 2,400 rows used copies of the case with only the row count
changed, and the 2,400-row copy gave the same figures as
`below_sustain_p512`.

```
[2328640833] egress status: batch 1 (min_sustain_p512.1) complete cause NONE
[11623560833] egress status: batch 15 (min_sustain_p512.15) complete cause NONE
[11654500000] ingress payload rate 4.726 Gb/s
[2255907500] egress status: batch 1 (below_sustain_p512.1) complete cause NONE
[11206194166] egress status: batch 15 (below_sustain_p512.15) complete cause NONE
[11224500000] ingress payload rate 4.726 Gb/s
```

### Not checked

* The testbench checks only the ingress payload rate, which cannot see an
  egress shortfall that four slots absorb over 16 batches. The sustained
  rates above were read from the logs by hand, and `min_sustain_p512` would
  still pass with batches below the smallest batch.
* The gap of about 9 us a batch beyond the link words was measured but not
  traced to its source.
* Only these row lengths (8 to 300 bytes at random), P = 512, seed 1 and
  100-row steps were run. The margin at 2,500 rows is 0.003 Gb/s.
* The other full-length tests (`batch_32m`, `rate_32m`,
  `alternate_32m_1m`, `line_burst`) were not run again on this RTL.

## Whole set at 5ff72dd, tables under held acknowledgements

`make tb-full TB_BUILD_JOBS=4` ran the whole full-length set on a clone of 5ff72dd, the commit that gives the replay buffer a table place for each of the four slots and makes the replay timer send a probe. The set has no listed miss any more. It took 5,992 s of wall time, with every test side by side on a loaded machine, and gave 63 passed and 1 failed.

| Test | Result | Figures |
|---|---|---|
| `rate_32m`, `rate_32m_mixed`, `rate_32m_p1`, `rate_32m_rows4096`, `rate_32m_skew` | pass | ingress 4.726 Gb/s, egress payload 5.110 to 5.119 Gb/s, 5.994 to 5.999 of the 6.0 Gb/s of the pairs, tables within 9.70 us |
| `alternate_32m_1m` | pass | ingress 4.726 Gb/s, egress payload 4.907 Gb/s, tables within 9.88 us |
| `batch_32m`, `line_burst`, `min_sustain_p512`, `below_sustain_p512` | pass | tables within 9.83 us; `min_sustain_p512` egress payload 4.599 Gb/s |
| `egress_ack_hold` | pass | tables 9.66 and 1.89 us |
| `egress_ack_hold_two_tables` | pass | tables 9.66, 2.73, 10.41 and 11.90 us (112.21 us for the last in release 1.1) |
| `egress_ack_hold_three_tables` | pass | 9.65, 9.30 and 16.86 us (112.91 us) |
| `egress_ack_hold_four_tables` | pass | 9.66, 9.32, 16.88 and 9.29 us (112.91 and 103.37 us) |
| `egress_ack_hold_timer` | fail | 9.65, 9.34 and 9.27 us (81.64 us) |

The line rates are those of release 1.1, so the line share of 2,304 words still carries full rate with the acknowledgements of the testbench's receiver, which return over the egress status pair model. `egress_ack_hold_timer` met its table latency but failed its own check that the timer's resync burst fall between the third batch's last row and its first table frame: the expiry now waits while a table frame is due, so the probe came 7.63 us after the first table frame. The check was written before that rule. Commit 7836f90 lets the probe either start ahead of the table with at most one frame or follow the table's first frame, as the specification gives, and `make tb-full` with `TB_FULL_ONLY` set to the five held-acknowledgement tests on the RTL of 7836f90 gave 21 passed and 0 failed, with the same table latencies, and the note that the probe waited for the table. The 32 MiB tests were not run again on 7836f90, whose RTL differs from 5ff72dd only in the framer's own count of the header sequence number.

## Frame buffer of 16 places (355832b)

The ingress frame buffer was cut from 24 frame places to 16 (1,024 entries, 4 EBR), the size that the specification derives from the credit loop (frame credit loop). `make tb-full TB_FULL_ONLY="rate_32m_mixed str_32m_mixed str_32m_k1 str_32m_short"` ran on a clone of 355832b, the four tests side by side on a machine loaded by other runs, and gave 4 passed and 0 failed in 6,306 to 6,400 s each.

| Test | Ingress payload | Egress payload | Table |
|---|---|---|---|
| `rate_32m_mixed` | 4.726 Gb/s | 5.111 Gb/s | 9.70 us |
| `str_32m_mixed` | 4.726 Gb/s | 5.111 Gb/s | 9.70 us |
| `str_32m_k1` | 4.726 Gb/s | 5.108 Gb/s | 9.70 us |
| `str_32m_short` | 4.726 Gb/s | 5.108 Gb/s | 9.70 us |

```
rate_32m_mixed         ok    1 passed, 0 failed  6306 s
    ingress payload rate 4.726 Gb/s
str_32m_short          ok    1 passed, 0 failed  6343 s
    egress payload rate 5.108 Gb/s, with headers 5.995 Gb/s of 6.0 Gb/s (99.9%), 526326 frames over 52550.3 us
```

The figures equal those of release 2.0 with 24 places, so 16 places keep the link at its own limit with the testbench's status round trip. The other 32 MiB tests, `alternate_32m_1m` and the held-acknowledgement tests were not run on this RTL. The skid of two entries that 5c6a0d8 puts between the buffer and the batch manager was not run at 32 MiB. `rate_4m_mixed` (four batches of 1,075,742 bytes) gave 4.726 Gb/s on 355832b.
