# Histogram lane model (Murphi)

The model in `formal/murphi/hst_lane.m` steps one histogram lane a clock at a time. It has the counting pipeline and the offset pipeline with the stages of `rtl/hst_pipe.v` (S0 input registers, S1 RAM output, S2 registered data with the registered forward select, S3 result and RAM write, S4 and S5 copies of written updates), the scan port with its read registers and write register, and the banks. The batch manager hands each bank round COUNT, SCAN, OFFSET and SWEEP and leaves DRAIN idle clocks at each hand-over. Shadow entries outside the pipelines are updated when a request is issued, and every request carries the shadow value it must see.

Checks:

| Check | Kind |
|---|---|
| The value a read-modify-write uses equals the shadow entry at issue | assertion in S2 |
| A RAM read on the clock its entry is written is never used unforwarded | assertion in S2 |
| Every entry with no update or scan write in flight equals its shadow | invariant |
| Every offset result equals the shadow running offset, with the same overflow | invariant |
| Every scan read returns the shadow entry at issue | invariant |
| No bank is touched by two users on one clock | assertion |
| Deadlock (stuttering) | rumur default |

## Run

```
make -f mk/murphi_hst.mk murphi-hst
```

This runs `rumur --pack-state off`, compiles with `cc -O2 -mcx16 ... -lpthread`, runs the verifier under a 300 s time-out with the default thread count (15 on this host), and then runs the three bug variants below, each of which must end in an error trace.

```
	No error found.
	7878199 states, 18128353 rules fired in 43s.
```

The whole target took 158 s of wall time on a shared host (load average about 27), compiling included. A second run gave the same state count in 50 s (161 s for the target).

## What the model leaves out

The first runs used four banks, lengths 1 and 2 on both pipelines, entries modulo 4, and all three users issuing on one clock. None finished within five minutes, so the model was cut down. Runs stopped at the limit:

| Configuration | States when stopped | Time |
|---|---|---|
| 4 banks, all users issue on one clock, entries mod 4, lengths 1 and 2 | 12.97 M | 119 s |
| 3 banks, one user a clock, entries mod 3, offset lengths 1 and 2 | 35.1 M | 298 s |
| 4 banks, one user a clock, one bank held, lengths 1 | 17.8 M | 198 s |
| 2 banks, one user a clock, two banks held, lengths 1 | 13.4 M | 146 s |

The checked configuration leaves out the following.

* Two banks are modelled, not four. Two banks are enough for a pipeline to have updates to two banks in flight and for every hand-over between users, but not for three users to hold banks at once.
* Only one user holds a bank at a time (MAX_OWNERS 1), and only one user issues on a clock. Users still overlap at every hand-over, because the releasing user's updates are still in flight when the next user takes the bank. The RAM port routing between users on different banks on the same clock is not modelled, and is covered by the unit test "both pipelines one partition" and by the random tests.
* Every length is 1 and entry fields run modulo 2, so the case of a long row that overflows followed by a shorter row that fits is not in the model. The unit test "overflow" covers it.
* The scan issues one read or one write a clock and writes start = rows mod 2, end = 1 (the sweep writes zero). It never reads and writes one entry on the same clock.
* A bank is released only on the clock after its user's last request, which is the tightest case for the drain. Later releases only lengthen the gap.

## Bug variants

Each variant is made by `sed` from the model inside the make target.

| Variant | Change | Error | States |
|---|---|---|---|
| compare_bank | forward compares only the partition | stale read: value used is not the entry's current value | 1,306 |
| forward_s5 | no forward from S5 | stale read: RAM read on the clock its entry was written | 10,790 |
| drain | DRAIN 2 | bank used by two users on one clock | 218 |

The counterexamples, in clocks after reset:

* compare_bank: the counting pipeline counts bank A partition 1 on clock 2, moves to bank B, idles a clock and counts bank B partition 1 on clock 4. The S4 match on the partition alone hands bank A's count to bank B.
* forward_s5: bank B partition 1 is counted on clocks 3 and 6 with partition 0 in between, so the later read meets the earlier write on the same edge and only S5 holds the update.
* drain: bank A partition 1 is counted on clocks 2 and 3, the bank is given back, and after two idle clocks the scan reads partition 1 on clock 6. Its RAM read lands on the edge of the second count's write.

Each is a directed test in `tb/unit/hst/hst_lane_tb.sv` ("murphi compare_bank" with gaps of one to three clocks, "murphi forward_s5", "murphi drain", which reads on the first legal clock after DRAIN idle clocks).

## Decisions the model forced

* DRAIN is 3. A request taken at clock t writes the RAM on the edge that ends clock t + 4, and a request of the next user taken at clock t' reads on the edge that ends t' + 1, so t' must be at least t + 4, which leaves three idle clocks. With DRAIN 2 the model fails.
* A RAM read on the clock its entry is written is treated as unknown (`no_rw_check` on the bank array), so the pipeline forwards from S3, S4 and S5, youngest first. S5 is needed for two requests three clocks apart.
* The forward select is computed in S1 against S2, S3 and S4 and registered, so S2 only muxes and adds.
* An offset request that overflows still writes the unchanged entry, so forwarding needs no special case.
* OFFSET_LATENCY is 4 and SCAN_LATENCY is 3. The scan port does not forward, so the scan unit must not read an entry on the clock it writes it.
