# Release 2.2, 4cbf0e7

Release 2.2 is built from commit 4cbf0e7, which changes the parsers' timing
and not their function from 65ac207 (section "Release 2.2" below) and keeps
its pins and VERSION (0x02020001). `make release` ran on a fresh clone of
4cbf0e7 whose build folder started empty, and ended after about 136 minutes
with exit code 0, while CI ran beside it for its first 17 minutes. Every
check passed. The summary below is the script's own output
(build/release/summary.md of that clone).

```
release summary, commit 4cbf0e7e68366e70c4af1d245d8748e1b3c95aae

| Seed | core_clk (90) | sdram_clk (125) | rx_clk (150) | tx_clk (150) | LUT | FF | EBR | Result |
|---|---|---|---|---|---|---|---|---|
| 1 | 107.39 | 155.64 | 171.03 | 163.19 | 61004 | 40089 | 204 | met |
| 2 | 105.50 | 154.46 | 179.37 | 160.41 | 61004 | 40089 | 204 | met |
| 3 | 107.00 | 153.82 | 168.63 | 152.77 | 61004 | 40089 | 204 | met |
| 4 | 103.89 | 152.98 | 165.51 | 155.35 | 61004 | 40089 | 204 | met |

place and route of every seed: passed

full-length set: 93 passed, 0 failed
netlist smoke set, without the RTL-only tests boundary_board, boundary_core, boundary_rx, boundary_sdram, boundary_tx, egress_probe_ack_burst, hash_overrun, hash_overrun_pass2, hash_overrun_pass2_port, string_n200: 198 passed, 0 failed
line coverage: 96.8%
four-state reset run: passed
protocol models: passed
pin check: passed
parser growth within a tenth: passed
port sites and I/O settings of release 1.1: passed
parser size: All parsers: 19,418 LUT cells against 17,993 in the baseline, growth +1425 (+7.9%), at most 19,792 allowed.

release: PASS
```

| Step | Exit code | Wall time | Result |
|---|---|---|---|
| pnr | 0 | 2,388 s | four seeds routed and packed, every clock met, route.rc and sites.rc 0 on every seed |
| hold, seeds 1 to 4 | 0 | 100 to 112 s | met, worst slack 0.316 ns fast and 0.391 ns slow (core_clk, seeds 2 and 4), no violation |
| reset timing, seeds 1 to 4 | 0 | 19 to 21 s | met at 142 reset registers, 16 synchronizer stages and 32 IDDRX2F transfers; worst removal slack 0.252 ns (seed 2), worst IDDRX2F hold slack 0.098 ns (seed 1), fast delays, after the assumed skews |
| crossings, seeds 1 to 4 | 0 | 8 to 14 s | 1,525 crossing paths, every crossing listed and within its bound |
| gate | 0 | 3,755 s | 51 tests, 198 passed, 0 failed |
| coverage | 0 | 1,496 s | 96.8% (1,879 of 1,942 lines) |
| full length | 0 | 8,128 s | 24 tests, 93 passed, 0 failed, no listed miss (its build included) |
| reset run | 0 | 16 s | passed |
| models | 0 | 653 s | both Murphi models pass, the link model in three configurations, and catch their planted faults |
| pins | 0 | 0 s | passed |
| parser size | 0 | 484 s | 19,418 LUT cells against 17,993 at 273d456 (+7.9%), limit 19,792 |
| frozen ports | 0 | 0 s | passed |

Against 65ac207 the least core_clk figure rose from 97.76 to 103.89 MHz,
tx_clk from 152.14 to 152.77 MHz and sdram_clk from 151.91 to 152.98 MHz,
and rx_clk fell from 171.61 to 165.51 MHz with no rx_clk logic changed. The
tx_clk slack of seed 3 (0.120 ns) is still below the 0.124 ns that the
assumed reference jitter can take (known issues). The least IDDRX2F hold slack
fell from 0.147 ns (65ac207, seed 4) to 0.098 ns (seed 1), still met.

The full-length set passed all 24 tests. The 32 MiB rate tests took 5,026
to 5,198 s each, `alternate_32m_1m` 7,153 s and `str_32m_last_byte`
2,447 s. Ingress payload stayed at 4.725 to 4.726 Gb/s and egress payload
ranged from 4.590 to 5.119 Gb/s, and every table reached the pins within
38.15 us of its batch's last row.

# Release 2.2

Release 2.2 is commit 65ac207. `make release` ran on a fresh clone of that
commit whose build folder started empty, and ended after about 145 minutes
with exit code 0, while CI ran beside it for its first 25 minutes. Every
check passed. The summary below is the script's own output
(build/release/summary.md of that clone). It is the first release whose
summary reads each seed's nextpnr and routed clock site exit codes and the
place and route step's own exit code.

```
release summary, commit 65ac207ca43a63303c2f165984df7a808b719b07

| Seed | core_clk (90) | sdram_clk (125) | rx_clk (150) | tx_clk (150) | LUT | FF | EBR | Result |
|---|---|---|---|---|---|---|---|---|
| 1 | 103.91 | 152.07 | 177.05 | 159.16 | 61295 | 39955 | 204 | met |
| 2 | 105.12 | 151.91 | 181.32 | 159.67 | 61295 | 39955 | 204 | met |
| 3 | 103.15 | 161.94 | 176.87 | 152.14 | 61295 | 39955 | 204 | met |
| 4 | 97.76 | 164.23 | 171.61 | 160.26 | 61295 | 39955 | 204 | met |

place and route of every seed: passed

full-length set: 93 passed, 0 failed
netlist smoke set, without the RTL-only tests boundary_board, boundary_core, boundary_rx, boundary_sdram, boundary_tx, egress_probe_ack_burst, hash_overrun, hash_overrun_pass2, hash_overrun_pass2_port, string_n200: 198 passed, 0 failed
line coverage: 96.7%
four-state reset run: passed
protocol models: passed
pin check: passed
parser growth within a tenth: passed
port sites and I/O settings of release 1.1: passed
parser size: All parsers: 19,702 LUT cells against 17,993 in the baseline, growth +1709 (+9.5%), at most 19,792 allowed.

release: PASS
```

| Step | Exit code | Wall time | Result |
|---|---|---|---|
| pnr | 0 | 2,491 s | four seeds routed and packed, every clock met, route.rc and sites.rc 0 on every seed |
| hold, seeds 1 to 4 | 0 | 90 to 101 s | met, worst slack 0.316 ns fast and 0.391 ns slow (core_clk, seeds 1 to 3), no violation |
| reset timing, seeds 1 to 4 | 0 | 19 to 22 s | met at 142 reset registers, 16 synchronizer stages and 32 IDDRX2F transfers; worst removal slack 0.252 ns (seeds 1 and 2), worst IDDRX2F hold slack 0.147 ns (seed 4), fast delays, after the assumed skews |
| crossings, seeds 1 to 4 | 0 | 7 to 12 s | 1,525 crossing paths, every crossing listed and within its bound |
| gate | 0 | 3,713 s | 51 tests, 198 passed, 0 failed, the tests of release 2.2 included |
| coverage | 0 | 1,523 s | 96.7% (1,871 of 1,934 lines) |
| full length | 0 | 8,393 s | 24 tests, 93 passed, 0 failed, no listed miss (its build included) |
| reset run | 0 | 17 s | 2,400 samples, none with an unknown output |
| models | 0 | 537 s | both Murphi models pass, the link model in three configurations, and catch their planted faults |
| pins | 0 | 0 s | 46 ports, 241 port bits on 241 sites, 7 clock primitive sites |
| parser size | 0 | 467 s | 19,702 LUT cells against 17,993 at 273d456 (+9.5%), limit 19,792 |
| frozen ports | 0 | 0 s | 46 ports, 241 sites and 241 IOBUF settings unchanged against 273d456 |

The seed figures equal those of run P3 in the place and route record
(section "Release 2.2"), a separate tree with the same RTL, to the
hundredth. Against release 2.1 the least core_clk figure fell from 99.97
to 97.76 MHz and tx_clk from 155.26 to 152.14 MHz, and rx_clk rose from
164.15 to 171.61 MHz. The tx_clk slack of seed 3 (0.093 ns) is below the
0.124 ns that the assumed reference jitter can take (known issues).

The full-length set passed all 24 tests. The 32 MiB tests took 5,088 to
5,279 s each, `alternate_32m_1m` 7,348 s and `str_32m_last_byte` 2,574 s.
Ingress payload stayed at 4.726 Gb/s and egress payload ranged from 4.590
(`below_sustain_p512`) to 5.119 Gb/s, as in release 2.1. Every table
reached the pins within 38.15 us of its batch's last row, against 50 us.
The one-error tests still do not fill the ingress frame buffer ahead of the
last row, so the 46.1 us budget of that case stays derived.

# Release 2.1

Release 2.1 is commit 645ba12. `make release` ran on a fresh clone of that
commit whose build folder started empty, and ended after about 124 minutes
with exit code 0. Every check passed. The summary below is the script's own
output (build/release/summary.md of that clone).

```
release summary, commit 645ba12b91429f077dab81e9f080144d10f14d0c

| Seed | core_clk (90) | sdram_clk (125) | rx_clk (150) | tx_clk (150) | LUT | FF | EBR | Result |
|---|---|---|---|---|---|---|---|---|
| 1 | 100.64 | 154.44 | 168.98 | 167.03 | 61326 | 39914 | 204 | met |
| 2 | 99.97 | 152.04 | 165.54 | 155.26 | 61326 | 39914 | 204 | met |
| 3 | 100.04 | 163.35 | 164.15 | 161.79 | 61326 | 39914 | 204 | met |
| 4 | 100.02 | 159.06 | 172.27 | 157.63 | 61326 | 39914 | 204 | met |

full-length set: 93 passed, 0 failed
netlist smoke set, without the RTL-only tests boundary_board, boundary_core, boundary_rx, boundary_sdram, boundary_tx, egress_probe_ack_burst, hash_overrun, hash_overrun_pass2, hash_overrun_pass2_port, string_n200: 162 passed, 0 failed
line coverage: 96.7%
four-state reset run: passed
protocol models: passed
pin check: passed
parser growth within a tenth: passed
port sites and I/O settings of release 1.1: passed
parser size: All parsers: 19,684 LUT cells against 17,993 in the baseline, growth +1691 (+9.4%), at most 19,792 allowed.

release: PASS
```

| Step | Exit code | Wall time | Result |
|---|---|---|---|
| pnr | 0 | 2,229 s | four seeds routed and packed, every clock met |
| hold, seeds 1 to 4 | 0 | 107 to 120 s | met, worst slack 0.316 ns fast and 0.391 ns slow (core_clk, seed 2), no violation |
| reset timing, seeds 1 to 4 | 0 | 18 to 19 s | met at 142 reset registers, 16 synchronizer stages and 32 IDDRX2F transfers; worst removal slack 0.252 ns (seed 1), worst IDDRX2F hold slack 0.038 ns (seed 4), fast delays, after the assumed skews |
| crossings, seeds 1 to 4 | 0 | 9 to 14 s | 1,525 crossing paths, every crossing listed and within its bound |
| gate | 0 | 3,408 s | 41 tests, 162 passed, 0 failed |
| coverage | 0 | 1,356 s | 96.7% (1,868 of 1,931 lines) |
| full length | 0 | 7,419 s | 24 tests, 93 passed, 0 failed, no listed miss (its build included) |
| reset run | 0 | 21 s | 2,400 samples, none with an unknown output |
| models | 0 | 283 s | both Murphi models pass and catch their planted faults |
| pins | 0 | 0 s | 46 ports, 241 port bits on 241 sites, 7 clock primitive sites |
| parser size | 0 | 461 s | 19,684 LUT cells against 17,993 at 273d456 (+9.4%), limit 19,792 |
| frozen ports | 0 | 0 s | 46 ports, 241 sites and 241 IOBUF settings unchanged against 273d456 |

The seed figures equal those of run D3 in the place and route record
(section "Release 2.1 closure (645ba12)"), a separate tree with the same
RTL, to the hundredth. Every clock's least figure is above release 2.0's:
core_clk 99.97 against 92.63, sdram_clk 152.04 against 149.30, rx_clk
164.15 against 158.18 and tx_clk 155.26 against 151.49 MHz.

The full-length set ran its 24 tests side by side, with the netlist and
coverage runs beside them. Its results, as run_tb.py printed them:

| Test | Result | Wall time | Figures |
|---|---|---|---|
| batch_32m | pass | 4,613 s | 33,554,432 bytes, 526,080 writes, 16 table frames |
| rate_32m | pass | 4,543 s | ingress 4.726 Gb/s, egress payload 5.110 Gb/s |
| rate_32m_rows4096 | pass | 4,746 s | ingress 4.726 Gb/s, egress payload 5.119 Gb/s, table 9.72 us |
| rate_32m_mixed | pass | 4,759 s | ingress 4.726 Gb/s, egress payload 5.111 Gb/s, table 9.72 us |
| rate_32m_p1 | pass | 4,632 s | ingress 4.726 Gb/s, egress payload 5.119 Gb/s, table 1.70 us |
| rate_32m_skew | pass | 4,605 s | ingress 4.726 Gb/s, egress payload 5.114 Gb/s, table 9.72 us |
| str_32m_mixed | pass | 4,640 s | ingress 4.726 Gb/s, egress payload 5.111 Gb/s, table 9.71 us |
| str_32m_k1 | pass | 4,689 s | ingress 4.726 Gb/s, egress payload 5.108 Gb/s, table 9.71 us |
| str_32m_short | pass | 4,655 s | ingress 4.726 Gb/s, egress payload 5.108 Gb/s, table 9.71 us |
| str_32m_last_byte | pass | 2,304 s | STRING_LENGTH at byte 2^25 - 1, next batch's table 2.58 us |
| alternate_32m_1m | pass | 6,735 s | 4 batches, ingress 4.726 Gb/s, egress payload 4.907 Gb/s |
| rate_4m_mixed | pass | 465 s | ingress 4.726 Gb/s, egress payload 4.761 Gb/s |
| line_burst | pass | 71 s | 262,144 bytes, 4,096 writes |
| min_sustain_p512 | pass | 573 s | 16 batches of 382,033 bytes, ingress 4.725 Gb/s, egress payload 4.599 Gb/s |
| below_sustain_p512 | pass | 551 s | 16 batches of 367,260 bytes, ingress 4.726 Gb/s, egress payload 4.590 Gb/s |
| egress_ack_hold, _two_tables, _three_tables, _four_tables, _timer | pass | 33 to 55 s | tables within 16.89 us |
| egress_ack_hold_two_tables_nak, egress_two_tables_nak | pass | 34 and 35 s | the table after the bad frame at 20.48 and 20.49 us |
| egress_ack_hold_retrain | pass | 73 s | tables within 16.87 us |
| egress_ack_hold_retrain_due | pass | 62 s | the table due at the retrain at 38.15 us |

Every table in the set reached the pins within 38.15 us of its batch's last
row, against 50 us. The one-error tests do not fill the ingress frame
buffer ahead of the last row, so the 46.1 us budget of that case is derived
in the specification and not measured.

# Release 2.0

Release 2.0 is commit 2267c7f, whose RTL is that of d3be9fb. `make release`
ran on a fresh clone of that commit whose build folder started empty, and
ended after about 137 minutes with exit code 0. Every check passed. The
summary below is the script's own output (build/release/summary.md of that
clone).

```
release summary, commit 2267c7fe79890fed9b202119f5dfcdf67654d71c

| Seed | core_clk (90) | sdram_clk (125) | rx_clk (150) | tx_clk (150) | LUT | FF | EBR | Result |
|---|---|---|---|---|---|---|---|---|
| 1 | 96.19 | 154.27 | 173.61 | 164.64 | 60915 | 38840 | 206 | met |
| 2 | 92.63 | 150.90 | 158.18 | 158.73 | 60915 | 38840 | 206 | met |
| 3 | 95.74 | 149.30 | 174.22 | 151.49 | 60915 | 38840 | 206 | met |
| 4 | 92.67 | 161.47 | 175.50 | 164.85 | 60915 | 38840 | 206 | met |

full-length set: 67 passed, 0 failed
netlist smoke set, without the RTL-only tests boundary_board, boundary_core, boundary_rx, boundary_sdram, boundary_tx: 130 passed, 0 failed
line coverage: 96.5%
four-state reset run: passed
protocol models: passed
pin check: passed
parser growth within a tenth: passed
port sites and I/O settings of release 1.1: passed
parser size: All parsers: 19,684 LUT cells against 17,993 in the baseline, growth +1691 (+9.4%), at most 19,792 allowed.

release: PASS
```

| Step | Exit code | Wall time | Result |
|---|---|---|---|
| pnr | 0 | 2,163 s | four seeds routed and packed, every clock met, clock primitives on their planned sites |
| hold, seeds 1 to 4 | 0 | 93 to 106 s | met, worst slack 0.357 ns fast and 0.471 ns slow on every clock, no violation |
| reset timing, seeds 1 to 4 | 0 | 17 to 18 s | met at 139 reset registers, 16 synchronizer stages and 32 IDDRX2F transfers; worst removal slack 0.255 ns (seed 1), worst IDDRX2F hold slack 0.057 ns (seed 2), fast delays, after the assumed skews |
| crossings, seeds 1 to 4 | 0 | 8 to 10 s | 1,374 crossing paths, every crossing listed and within its bound |
| gate | 0 | 4,308 s | 34 tests, 130 passed, 0 failed (51 minutes of it the netlist build) |
| coverage | 0 | 1,438 s | 96.5% (1,813 of 1,878 lines) |
| full length | 0 | 7,995 s | 18 tests, 67 passed, 0 failed, no listed miss |
| reset run | 0 | 26 s | 2,400 samples, none with an unknown output |
| models | 0 | 295 s | both Murphi models pass and catch their planted faults |
| pins | 0 | 0 s | 46 ports, 241 port bits on 241 sites, 7 clock primitive sites |
| parser size | 0 | 455 s | 19,684 LUT cells against 17,993 at 273d456 (+9.4%), limit 19,792 |
| frozen ports | 0 | 0 s | 46 ports, 241 sites and 241 IOBUF settings unchanged against 273d456 |

The seed figures equal those of a separate clone of 3788397 with the egress
files of d3be9fb (place and route record, section "String keys with
registered egress control (d3be9fb)"), to the hundredth.

The full-length set ran its eighteen tests side by side, with the netlist
and coverage runs beside them on the same machine. Its results, as run_tb.py
printed them:

| Test | Result | Wall time | Figures |
|---|---|---|---|
| batch_32m | pass | 5,542 s | 33,554,432 bytes, 526,080 writes, 16 table frames, table 9.70 us |
| rate_32m | pass | 5,345 s | ingress 4.726 Gb/s, egress payload 5.110 Gb/s, 5.994 of 6.0 Gb/s on the pairs, table 9.70 us |
| rate_32m_rows4096 | pass | 5,508 s | ingress 4.726 Gb/s, egress payload 5.119 Gb/s, table 9.70 us |
| rate_32m_mixed | pass | 5,634 s | ingress 4.726 Gb/s, egress payload 5.111 Gb/s, table 9.70 us |
| rate_32m_p1 | pass | 5,489 s | ingress 4.726 Gb/s, egress payload 5.119 Gb/s, table 1.70 us |
| rate_32m_skew | pass | 5,349 s | ingress 4.726 Gb/s, egress payload 5.114 Gb/s, table 9.70 us |
| str_32m_mixed | pass | 5,514 s | string keys of n = 0 to 32 at P = 512: ingress 4.726 Gb/s, egress payload 5.111 Gb/s, table 9.70 us |
| str_32m_k1 | pass | 5,521 s | the K1 pattern: ingress 4.726 Gb/s, egress payload 5.108 Gb/s, table 9.70 us |
| str_32m_short | pass | 5,482 s | the shortest string rows: ingress 4.726 Gb/s, egress payload 5.108 Gb/s, table 9.70 us |
| alternate_32m_1m | pass | 7,392 s | 4 batches, ingress 4.726 Gb/s, egress payload 4.907 Gb/s, tables 9.70 to 9.73 us |
| line_burst | pass | 77 s | table 9.69 us |
| min_sustain_p512 | pass | 641 s | 16 batches of 382,033 bytes, ingress 4.726 Gb/s, egress payload 4.599 Gb/s, tables 9.68 to 9.74 us |
| below_sustain_p512 | pass | 586 s | 16 batches of 367,260 bytes, ingress 4.726 Gb/s, egress payload 4.590 Gb/s, tables 9.65 to 9.70 us |
| egress_ack_hold | pass | 46 s | tables 9.65 and 1.87 us |
| egress_ack_hold_two_tables | pass | 47 s | tables 9.65, 2.84, 10.31 and 10.53 us |
| egress_ack_hold_three_tables | pass | 51 s | tables 9.66, 9.32 and 16.87 us |
| egress_ack_hold_four_tables | pass | 56 s | tables 9.66, 9.32, 9.27 and 16.87 us |
| egress_ack_hold_timer | pass | 48 s | tables 9.66, 9.34 and 9.26 us |

Every table in the set reached the pins within 16.87 us of its batch's last
row, against 50 us. The string tests give the same ingress rate as the
fixed-key tests, the link's own rate, and their pass two reads the staged
batch at the egress limit. `min_sustain_p512` gives 4.599 Gb/s of egress
payload, against 4.603 Gb/s in the record "Full-length runs of 32 MiB
batches" on the RTL of its time, so 382,033 bytes at 512 partitions no
longer sustains 4.6 Gb/s on the egress pairs; the rate scenario passes or
fails nothing on rate, and the smallest sustaining size was not searched
again.

The full-length test `str_32m_last_byte` (a string length byte at byte
2^25 - 1, STRING_LENGTH) was added after this commit, in d3d98fe, and ran
apart on the tree that became d3d98fe: pass, 2,110 s.

# Release 1.1

Release 1.1 is commit 273d456. `make release` ran on a fresh clone of that
commit whose build folder started empty, and ended after about 97 minutes
with exit code 2, because the summary fails on the listed miss of the
full-length set. Every other check passed. The summary below is the
script's own output (build/release/summary.md of that clone).

```
release summary, commit 273d4567c08af07f1dcf6a5aba342faf36c31d03

| Seed | core_clk (90) | sdram_clk (125) | rx_clk (150) | tx_clk (150) | LUT | FF | EBR | Result |
|---|---|---|---|---|---|---|---|---|
| 1 | 94.12 | 146.93 | 169.00 | 157.51 | 57966 | 35970 | 206 | met |
| 2 | 104.52 | 158.50 | 166.86 | 170.04 | 57966 | 35970 | 206 | met |
| 3 | 101.77 | 147.65 | 153.49 | 163.88 | 57966 | 35970 | 206 | met |
| 4 | 101.13 | 158.13 | 163.83 | 156.84 | 57966 | 35970 | 206 | met |

full-length set: 46 passed, 0 failed, listed misses egress_ack_hold_two_tables
netlist smoke set, without the RTL-only tests boundary_board, boundary_core, boundary_rx, boundary_sdram, boundary_tx: 100 passed, 0 failed
line coverage: 96.1%
four-state reset run: passed
protocol models: passed
pin check: passed

miss: full-length listed misses: egress_ack_hold_two_tables
release: FAIL, 1 misses
```

| Step | Exit code | Wall time | Result |
|---|---|---|---|
| pnr | 0 | 1,131 s | four seeds routed and packed, every clock met |
| hold, seeds 1 to 4 | 0 | 70 to 75 s | met, worst slack 0.357 ns fast and 0.471 ns slow on every clock, no violation |
| crossings, seeds 1 to 4 | 0 | 6 to 7 s | 870 crossing paths, every crossing listed and within its bound |
| gate | 0 | 2,143 s | 100 passed, 0 failed |
| coverage | 0 | 556 s | 96.1% (1,650 of 1,717 lines) |
| full length | 0 | 5,639 s | 46 passed, 0 failed, one listed miss |
| reset run | 0 | 13 s | 2,400 samples, none with an unknown output |
| models | 0 | 260 s | both Murphi models pass and catch their planted faults |
| pins | 0 | 0 s | 46 ports, 241 port bits on 241 sites |

The full-length set ran its twelve tests side by side in 5,462 s. Its
results, as run_tb.py printed them:

| Test | Result | Wall time | Figures |
|---|---|---|---|
| batch_32m | pass | 3,558 s | 33,554,432 bytes, 526,080 writes, 16 table frames |
| rate_32m | pass | 3,638 s | ingress 4.726 Gb/s, egress payload 5.110 Gb/s, 5.994 of 6.0 Gb/s on the pairs, table 9.70 us |
| rate_32m_rows4096 | pass | 3,611 s | egress payload 5.119 Gb/s, 5.999 Gb/s on the pairs, table 9.70 us |
| rate_32m_mixed | pass | 3,602 s | egress payload 5.111 Gb/s, 5.999 Gb/s on the pairs, table 9.70 us |
| rate_32m_p1 | pass | 3,578 s | egress payload 5.119 Gb/s, 5.999 Gb/s on the pairs, table 1.69 us |
| rate_32m_skew | pass | 3,642 s | egress payload 5.114 Gb/s, 5.999 Gb/s on the pairs, table 9.70 us |
| alternate_32m_1m | pass | 5,462 s | 4 batches, ingress 4.726 Gb/s, tables 9.70 to 9.88 us |
| line_burst | pass | 57 s | table 9.69 us |
| min_sustain_p512 | pass | 378 s | 16 batches of 382,033 bytes, tables 9.68 to 9.89 us |
| below_sustain_p512 | pass | 364 s | 16 batches of 367,260 bytes, tables 9.64 to 9.81 us |
| egress_ack_hold | pass | 39 s | tables 9.66 and 1.89 us |
| egress_ack_hold_two_tables | listed miss | 42 s | tables 9.66, 2.73, 10.41 and 112.21 us |

The listed miss is design review E1: a second table that ends while the
receiver still holds its acknowledgements waits for the hold to end. The
summary fails on it, as the release rule for listed misses requires, so
release 1.1 is not a passing release by that rule. Every clock target,
hold, the bitstreams and every other check are met.

Later commits add a row to the planted-fault table and an egress unit test
of the full status queue, and change documents and run records. None
changes the RTL, the constraints or the flow.

# Release run of 2a2aed6

`make release` ran on a clean clone of commit 2a2aed6, whose build folder
started empty. The run was stopped while the full-length set was still
running, so the script wrote no summary, and this is not a complete
release. The figures below are read from the step logs and the route logs
of that clone.

| Seed | core_clk (90) | sdram_clk (125) | rx_clk (150) | tx_clk (150) | Hold, worst slack (ns) | Bitstream |
|---|---|---|---|---|---|---|
| 1 | 94.12 | 146.93 | 169.00 | 157.51 | 0.357 | packed |
| 2 | 104.52 | 158.50 | 166.86 | 170.04 | 0.357 | packed |
| 3 | 101.77 | 147.65 | 153.49 | 163.88 | 0.357 | packed |
| 4 | 101.13 | 158.13 | 163.83 | 156.84 | 0.357 | packed |

Every clock met its constraint on all four seeds (pnr step, exit code 0
after 1,576 s); block RAM use is 206 of 208.

| Step | Exit code | Wall time | Result |
|---|---|---|---|
| pnr | 0 | 1,576 s | four seeds routed and packed, every clock met |
| hold, seeds 1 to 4 | 0 | 68 to 72 s | met, worst slack 0.357 ns |
| crossings, seeds 1 to 4 | 2 | 6 to 7 s | failed, see below |
| gate | 0 | 2,008 s | 100 passed, 0 failed |
| coverage | 0 | 563 s | 96.1% (1,650 of 1,717 lines) |
| reset run | 0 | 10 s | passed |
| models | 0 | 334 s | both Murphi models pass |
| pins | 0 | 0 s | passed |
| full length | none | stopped | did not end |

The crossing check failed on every seed with two errors: an unlisted path
from rst_n into `clocks.pin_sync`, and no path for the rule that expected
rst_n at an asynchronous reset. The glitch filter of the reset pin had
moved rst_n to a two-flop synchronizer, and the rule had not followed. With
the rule made a synchronizer rule into `clocks.pin_sync`, scripts/cdc_delays.py
passes on the routed designs of all four seeds of this run (SPI and reset
pins: 4 paths, largest delay 1.941 ns on seed 1).

# Release 1.0

Release 1.0 is commit 58d4c39. Its full-size checks ran with `make release` in
a fresh clone of that commit, whose build folder started empty, and
`scripts/release.py` ran each check as a make target with its own log and
exit code. The summary below is the script's own output.

```
release summary, commit 58d4c39b11d7f42d23d860884ae24a60371937a2

| Seed | core_clk (90) | sdram_clk (125) | rx_clk (150) | tx_clk (150) | LUT | FF | EBR | Result |
|---|---|---|---|---|---|---|---|---|
| 1 | 97.79 | 139.66 | 172.50 | 159.62 | 57261 | 35517 | 206 | met |
| 2 | 92.81 | 124.46 | 163.56 | 164.69 | 57261 | 35517 | 206 | sdram_clk 124.46 MHz against 125 |
| 3 | 98.58 | 128.82 | 163.24 | 165.86 | 57261 | 35517 | 206 | met |
| 4 | 95.71 | 129.03 | 173.88 | 157.06 | 57261 | 35517 | 206 | met |

full-length set: no result
netlist smoke set, without the RTL-only tests boundary_board, boundary_core, boundary_rx, boundary_sdram, boundary_tx: 88 passed, 0 failed
line coverage: 96.1%
four-state reset run: passed
protocol models: passed
pin check: passed

miss: full-length set failed or did not end
release: FAIL, 1 misses
```

This summary was written with `scripts/release.py --summarize-only` while the
full-length step was still running, so that step shows no result. At that
time its last test, `alternate_32m_1m`, had simulated 115 of about 170 ms,
with no model error, and every other test of the set had ended as the table
below gives. The step never ended: the release clone's machine was replaced
before `alternate_32m_1m` finished, so the complete summary of 58d4c39 was
never written. The same test then ran alone on commit b170a49, whose RTL is
that of 58d4c39 and whose testbench differs only in boundary probes built
apart, and ended with 4 batches passed in 5,059 s on a loaded machine; that
run's log was on the replaced machine and is not kept.
The set holds one listed miss, `egress_ack_hold_two_tables`, so the complete
summary will still fail on it, as the release rule for listed misses
requires.

## Steps

| Step | Make target | Exit code | Wall time | Result |
|---|---|---|---|---|
| pnr | `pnr-seeds` (with `-k`) | 2 | 1,174 s | four seeds routed and packed; nextpnr fails seed 2 on sdram_clk |
| hold, seeds 1 to 4 | `hold-check` | 0 | 64 to 65 s | met, worst slack 0.316 ns |
| crossings, seeds 1 to 4 | `cdc-delays` | 0 | 6 s | every crossing listed and within its bound |
| gate | `gate-smoke` | 0 | 1,743 s | 24 tests, 88 checks passed |
| coverage | `coverage` | 2, then 0 | 100 s | see below |
| full length | `tb-full` | not ended | over 7,700 s | 12 of 13 tests ended, see below |
| reset run | `tb-icarus-reset` | 0 | 10 s | no unknown output after reset |
| models | `model` | 0 | 247 s | both Murphi models pass |
| pins | `pins-check` | 0 | 0 s | every port on its site and standard |

The coverage step failed before any test ran. mk/coverage.mk joined the make
folder to its output folder, which the release script gives as an absolute
path, so no test found the testbench binary. `make --no-print-directory
coverage COV_OUT=build/release/coverage TB_BUILD_JOBS=8` then ran in the same
clone, with its log and exit code kept beside the first ones, and measured
96.1% (1,603 of 1,668 lines). The summary above was written again from the
logs with `scripts/release.py --summarize-only`. The coverage target takes an
absolute folder since the commit after 58d4c39.

## Per seed

| Seed | core_clk (90) | sdram_clk (125) | rx_clk (150) | tx_clk (150) | Hold, worst slack (ns) | Crossings | Bitstream |
|---|---|---|---|---|---|---|---|
| 1 | 97.79 | 139.66 | 172.50 | 159.62 | 0.357 | pass | packed |
| 2 | 92.81 | 124.46 ! | 163.56 | 164.69 | 0.316 | pass | packed |
| 3 | 98.58 | 128.82 | 163.24 | 165.86 | 0.357 | pass | packed |
| 4 | 95.71 | 129.03 | 173.88 | 157.06 | 0.357 | pass | packed |

Frequencies are in MHz, with the constraint in the heading. Seed 1 is the
committed seed (FLOW_SEED in mk/flow.mk). runs/pnr.md has the worst paths and
the placement picture, runs/hold.md the hold figures of every clock.

## Full-length set

Each test's run log in the release clone. Rates are the testbench's own
figures over the whole run, and the egress rate counts payload, and payload
with headers and CRC against the 6.0 Gb/s of the ten pairs.

| Test | Result | Ingress payload | Egress payload, with headers | Largest table latency | Wall |
|---|---|---|---|---|---|
| batch_32m | pass | | | 9.70 us | 7,775 s |
| rate_32m | pass | 4.726 Gb/s | 5.110, 5.994 Gb/s | 9.70 us | 7,727 s |
| rate_32m_rows4096 | pass | 4.726 Gb/s | 5.119, 5.999 Gb/s | 9.70 us | 7,994 s |
| rate_32m_mixed | pass | 4.726 Gb/s | 5.111, 5.999 Gb/s | 9.70 us | 7,865 s |
| rate_32m_p1 | pass | 4.726 Gb/s | 5.119, 5.999 Gb/s | 1.68 us | 7,659 s |
| rate_32m_skew | pass | 4.726 Gb/s | 5.114, 5.999 Gb/s | 9.70 us | 7,714 s |
| line_burst | pass | | | 9.69 us | 146 s |
| min_sustain_p512, 16 batches | pass | 4.726 Gb/s | 4.598, 5.911 Gb/s | 9.84 us | 889 s |
| below_sustain_p512, 16 batches | pass | 4.726 Gb/s | 4.590, 5.909 Gb/s | 9.87 us | 855 s |
| egress_ack_hold | pass | | | 9.65 us, then 1.89 us | 93 s |
| egress_ack_hold_two_tables | listed miss | | | 112.21 us (fourth table) | the testbench stops on the miss |
| alternate_32m_1m | not ended (passed alone on b170a49, see above) | | | | |

The simulations ran about three times slower than at commit 416c7f0 (about
16 us of simulated time a second), so the 32 MiB tests took about two hours
each. Every SDRAM device model ended with 0 errors and 0 evictions in the
tests that ended. The egress rates of the two smallest-batch tests are over
the whole run, tail included; the sustained rates of 4.603 and 4.596 Gb/s in
runs/full_length_32m.md were taken between the completions of batches 1 and
15 on an earlier tree.

## Not checked

The release checks nothing on hardware. Timing is nextpnr's, with its
delay model, and hold excludes clock skew within a global clock, on-chip
variation and the I/O registers, as runs/hold.md lists. The netlist run is
zero-delay.
