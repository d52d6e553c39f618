# Hold analysis of the routed card

Hold is met on every register-to-register path within one clock and edge on
all four routed seeds of commit 67d024a, and no seed has a violation. The
worst slack is 0.316 ns with fast delays, on core_clk of seeds 2 and 4. The
route logs of the same runs report no hold violation either. The figures
below come from `make hold-seeds FLOW_OUT=<the folder of make pnr-seeds>`
(scripts/hold_check.py), run from the tree that adds this record on top of
commit 6159cff, on the routed designs that `make pnr-seeds` wrote for
67d024a with nextpnr 0.11.1. Each seed took about 36 s to write its SDF and
20 s to check.

Worst hold slack in ns, with fast and slow delays:

| Seed | core_clk | sdram_clk | rx_clk | tx_clk | Endpoints checked | Violations | nextpnr hold lines |
|---|---|---|---|---|---|---|---|
| 1 | 0.357 / 0.471 | 0.357 / 0.471 | 0.357 / 0.471 | 0.357 / 0.471 | 70,883 | 0 | none |
| 2 | 0.316 / 0.391 | 0.357 / 0.471 | 0.357 / 0.471 | 0.357 / 0.471 | 70,883 | 0 | none |
| 3 | 0.357 / 0.471 | 0.357 / 0.471 | 0.357 / 0.471 | 0.357 / 0.471 | 70,883 | 0 | none |
| 4 | 0.316 / 0.391 | 0.357 / 0.471 | 0.357 / 0.471 | 0.357 / 0.471 | 70,883 | 0 | none |

The endpoints are 56,804 on core_clk, 6,227 on sdram_clk, 2,580 on rx_clk
and 5,272 on tx_clk, the same on every seed. The worst path of every clock is
a register that drives the M input of a register in another slice of the
same logic tile (0.328 ns clock to output, 0.261 ns of routing and a hold of
0.232 ns with fast delays). On seeds 2 and 4 a combiner lane's queue read
address register sits beside its block RAM and reaches ADB through 0.074 ns
of routing, against a hold of 0.086 ns:

```
path 1: core_clk, fast delays, slack 0.316 ns
      0.150  core.lane[2].combiner.queue_read_address_TRELLIS_FF_Q_7.CLK
      0.478  core.lane[2].combiner.queue_read_address_TRELLIS_FF_Q_7.Q
      0.552  core.lane[2].combiner.queue_memory.0.13.ADB12
    capture clock 0.150 ns, hold 0.086 ns
hold_check: nextpnr route log: no hold violation reported
hold_check: pass, hold is met on every register-to-register path within one clock
```

These slacks hold only for zero skew within a global clock, which no
available model gives (see below). The smallest slack, 0.316 ns, is what is
left to cover that skew.

## Release 1.0, commit 58d4c39

`make release` ran `make hold-check` on the four routed seeds of commit 58d4c39
(runs/release.md). Hold is met on every seed, with no violation and no hold
line in nextpnr's route logs. Worst slack in ns, fast / slow delays:

| Seed | core_clk | sdram_clk | rx_clk | tx_clk | Violations |
|---|---|---|---|---|---|
| 1 | 0.357 / 0.471 | 0.357 / 0.471 | 0.359 / 0.472 | 0.357 / 0.471 | 0 |
| 2 | 0.316 / 0.391 | 0.357 / 0.471 | 0.357 / 0.471 | 0.357 / 0.471 | 0 |
| 3 | 0.357 / 0.471 | 0.357 / 0.471 | 0.357 / 0.471 | 0.357 / 0.471 | 0 |
| 4 | 0.357 / 0.471 | 0.357 / 0.471 | 0.357 / 0.471 | 0.357 / 0.471 | 0 |

Each seed checked 63,510 core_clk, 6,291 sdram_clk, 2,584 rx_clk and 5,382
tx_clk endpoints.

## What nextpnr does for hold

nextpnr-ecp5 0.11.1 has a hold analysis. A failing path is listed after the
critical path reports, and the run ends with an error unless
`--timing-allow-fail` is given:

```
Info: 1 Hold/min time violations (showing 10 worst paths):

ERROR: Hold/min time violation for path 'posedge tap[8]' -> 'posedge clk$TRELLIS_IO_IN':
Info:       type curr  total name
Info: clk-to-clk -1.44 -1.44 Net  (65,47) -> (65,48)
Info:   clk-skew -2.90 -4.34 Net  (65,47) -> (65,48)
Info:   clk-to-q  0.33 -4.01 Source launch_TRELLIS_FF_Q.Q
Info:    routing  0.52 -3.49 Net launch (65,47) -> (65,48)
Info:       hold -0.23 -3.72 Source capture_TRELLIS_FF_Q.M
```

Nothing is printed when no path fails, and the `--report` JSON holds no hold
figure in either case (its sections are critical_paths,
detailed_net_timings, fmax and utilization). A clean run therefore gives no
slack to report. The earlier records said that nextpnr 0.11 has no hold
analysis for this device, which is wrong.

Three planted cases in tests/cases/hold, placed and routed by
`make hold-selftest` (`--85k --package CABGA756 --speed 8 --placer static
--seed 1`), show what the analysis sees. The slack is that of this check.

| Case | Circuit | Hold slack, fast / slow (ns) | nextpnr |
|---|---|---|---|
| register_pair | two registers on the pin clock | 0.359 / 0.474 | exit 0, no hold line |
| late_capture | capture clock taken through eight LUTs | -2.374 / -3.076 | exit 0, no hold line |
| late_launch | launch clock taken through eight LUTs | 3.176 / 4.148 | exit 1, the violation above |

nextpnr misses the real violation and reports one where there is none. In
late_capture its setup report adds the late capture clock to the data
arrival:

```
Info: Critical path report for cross-domain path 'posedge clk$TRELLIS_IO_IN' -> 'posedge tap[8]':
Info: clk-to-clk  1.44  1.44 Net  (65,48) -> (64,48)
Info:   clk-skew  2.86  4.30 Net  (65,48) -> (64,48)
Info:   clk-to-q  0.40  4.70 Source launch_TRELLIS_FF_Q.Q
Info:    routing  0.52  5.22 Net launch (65,48) -> (64,48)
```

A late capture clock moves the required time, not the arrival, so the delay
between two clocks that nextpnr relates enters its setup and hold slack with
the wrong sign. Two further limits apply to every clock:

- Global clock nets have no delay in nextpnr's model. Its SDF of seed 1 gives
  0:0:0 from the DCCA to each of the 26,405 core_clk pins, and the Trellis
  database has no figures for the clock network, so skew within a global
  clock is seen by neither.
- Its earliest arrival takes the largest delay of every net. In register_pair
  the report gives 3.527 ns at the capture register, which is 2.885 ns of
  clock net, 0.329 ns of clock to output and 0.313 ns of routing, where the
  SDF gives 0.263 ns as the least routing delay.

The card has no clocks that nextpnr relates. Every logic clock is a global
buffer fed by a PLL or a clock divider, and the four route logs have no clk-to-clk
or clk-skew line, so the sign error does not reach it. nextpnr's verdict is
still read, and a hold line in the route log fails the check.

## Method

`scripts/hold_check.py` reads the routed design (`nextpnr-ecp5 --write`), its
report (`--report --detailed-timing-report`), the route log and an SDF. The
route step keeps no SDF, so `make hold-check` has nextpnr read the routed
design back with `--no-pack --no-place --no-route --sdf`, which takes about
36 s for the card. The SDF holds every routed connection and every cell arc
as min:typ:max. The register figures come from the Trellis timing database of
speed grade 8 (`database/ECP5/timing/speed_8/cells.json`).

Each clock pin is traced back through DCCA, the edge clock buffers,
ECLKSYNCB and any LUT that passes a single input, to its root, which is a PLL
output, a pin or a CLKDIVF. A clock is a root and an edge, and its arrival at
a pin is the sum of the routing and LUT delays on the way. A LUT that
combines the clock with another signal stops the check.

Every register output starts a path at its clock arrival plus its clock to
output figure. Earliest arrivals are carried through every cell arc of the
SDF and every routed connection, once with the minimum of every delay (fast)
and once with the maximum (slow). LUT RAM read ports also start at their own
write clock, with the database's WCK to F figure, which nextpnr does not
model. Every input that the SDF checks against a clock pin is an endpoint.
Where the launching clock and edge are those of the endpoint, the slack is
the arrival less the capture clock arrival and the hold figure, for each set
of delays. The hold figure is the database's largest for the pin, or
nextpnr's where that is larger.

| Cell (database entry) | Clock to output, fast / slow (ns) | Hold (ns) |
|---|---|---|
| TRELLIS_FF (SLOGICB) | 0.328 / 0.393 | DI 0.232, M 0.232, CE 0.116, LSR 0 |
| DP16KD, no output registers | DOA 4.074 / 4.099, DOB 4.246 / 4.263 | 0.005 (ADA) to 0.323 (WEB) by pin |
| LUT RAM (SDPRAME) | WCK to F 0.706 / 0.714 | WAD 0.267 to 0.278, WD 0.224, WRE 0 |

The check fails on a violation with either set of delays, on a hold line in
the route log, on a missing or unreadable input, an SDF line of unknown form
or an SDF cut short, a timed connection without a routed delay, a route log
without a timing report after routing, a report without
detailed_net_timings, an endpoint that nextpnr times within one clock and
the check has no path to, a database without a figure that it needs, a clock
through a LUT that is no buffer or inverter, and a combinational loop.

As a cross-check, a copy of the script without the LUT RAM write clock
starts (not kept) compared its arrivals on seed 1 with the report. At each of
the 70,883 endpoints nextpnr's earliest arrival lay between the check's fast
and slow arrivals, within 1 ps. With those starts, 682 endpoints have an
earlier slow arrival than nextpnr's, through LUT RAM reads.

## Paths left out

| Paths | Endpoints a seed | Reason | Covered by |
|---|---|---|---|
| inputs of I/O registers and gearboxes (IOLOGIC, SIOLOGIC) | 55 tx_clk, 48 rx_clk, 224 sdram_clk, 128 sdram_capture_clk | their clock reaches them through the I/O clock path, which neither model times against the fabric clock tree, and their pad side is an external interface | SDRAM interface budget, and the bit alignment that the links train (specification, Ingress link and Egress link) |
| IDDRX2F outputs into rx_clk registers | 32 | the database gives 0.353 ns from CLK to RXDATA, but the gearbox's clock arrival is not modelled against the fabric clock tree | not covered |
| reached only from other clocks | 235 core_clk, 26 tx_clk, 32 rx_clk, 256 sdram_clk | asynchronous crossings, of which 128 on sdram_clk are the transfers from the capture registers | Routed delays of the clock crossings, and the SDRAM interface budget (Read capture) for the capture transfers |
| fed only by pins, constants or PLL lock | 1,692 core_clk, 250 tx_clk, 15 rx_clk, 161 sdram_clk | no launching register | |

No endpoint had its launch on the opposite edge of its own clock.

## Self-test

`make hold-selftest` places and routes the three planted cases and runs the
check on them and on planted copies of the clean case's inputs. It took
5.5 s and is part of `make test`. It also compares nextpnr's exit status on
each case with the one recorded here, so a nextpnr that corrects the sign
shows up as a changed case.

| Plant | Message |
|---|---|
| register_pair | hold_check: pass |
| late_capture | hold violated at 1 endpoint(s), worst capture_TRELLIS_FF_Q.M on clk$TRELLIS_IO_IN, slack -3.076 ns |
| late_launch, with no violation of the check's own | nextpnr reports 1 hold violation(s) in the route log |
| a clock LUT that also depends on an unconnected input | which is no buffer or inverter |
| SDF missing | cannot read sdf |
| SDF with a line of unknown form | cannot parse '(INSTANCE_PATH x)' |
| SDF cut in half | parentheses do not balance |
| SDF without the delay of the data net | no routed delay from launch_TRELLIS_FF_Q.Q to capture_TRELLIS_FF_Q.M |
| route log missing | cannot read route log |
| route log cut after routing | no timing report after routing |
| report without detailed_net_timings | no detailed_net_timings section |
| report timing an endpoint that has no path | have no checked path, e.g. launch_TRELLIS_FF_Q.M |
| routed design missing | cannot read routed design |
| database without the hold of the M input | no hold figure for SLOGICB pin M |
| database missing | cannot read Trellis cell database |

The harness itself was seen to fail. Against a copy of the check that counted
only slacks below -5 ns it printed
`MISSED: capture clock late through eight LUTs (exit 0)` and exited 1.

## Not checked

- Skew within a global clock. Neither nextpnr nor the database models the
  primary clock network, so the slack assumes none.
- The 32 transfers from the ingress IDDRX2F outputs into rx_clk registers.
- Removal of the asynchronous resets. The database has a hold of 0 for LSR
  and no removal figure.
- On-chip variation. Each set of delays uses one column of the figures
  throughout, with no derating, and what the database's minimum and maximum
  columns stand for physically has not been checked against the vendor's
  corners.
- The check ran on the routed designs of 67d024a and of the release commit
  58d4c39.
