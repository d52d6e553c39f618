# Reset and gearbox transfer timing

Recovery and removal are met at every register whose asynchronous reset is
released on its own clock, and hold is met on the 32 transfers from the
ingress IDDRX2F outputs into rx_clk registers, on all four routed seeds of
release 1.1 (commit 273d456). Every register that is released
asynchronously is a reset synchronizer stage. The figures come from
`make reset-timing-seeds FLOW_OUT=<flow folder of the release run>
RESET_SDF=<the SDF that make hold-check of that run wrote for the seed>`
(scripts/reset_timing.py), run from the tree that adds this record on top
of commit ccf21bd. The stage stamps of that hold check confirm that each
SDF was written from the routed design it was read with. Each seed took
about 17 s, and no place and route was run for the card.

Worst slack in ns, after the assumed clock skew (0.300 ns between fabric
registers, 0.500 ns from a gearbox to a fabric register):

| Seed | Recovery, sdram_clk | Recovery, tx_clk | Recovery, core_clk | Removal, core_clk | Removal, tx_clk | Removal, sdram_clk | IDDRX2F hold | Violations |
|---|---|---|---|---|---|---|---|---|
| 1 | 3.554 | 4.076 | 5.250 | 0.417 | 0.635 | 1.658 | 0.038 | 0 |
| 2 | 3.749 | 4.273 | 4.636 | 0.421 | 0.635 | 1.296 | 0.283 | 0 |
| 3 | 3.365 | 3.948 | 5.394 | 0.255 | 0.628 | 1.666 | 0.099 | 0 |
| 4 | 3.497 | 4.029 | 5.007 | 0.417 | 0.610 | 1.892 | 0.225 | 0 |

Recovery is worst with slow delays and removal and hold with fast delays,
so only those columns are given. Each seed checks 139 reset registers (122
on core_clk, 9 on tx_clk, 8 on sdram_clk), 16 synchronizer stages and 32
gearbox transfers. No rx_clk register has a reset that is released on
rx_clk, because every rx_clk register except the synchronizer takes its
reset synchronously.

The worst recovery path of every seed is the SDRAM channel copy that sets
the controller or FIFO side copy of its channel, and the worst removal
path is a core_clk unit copy that reaches a register of its own unit
through one short route:

```
recovery 1: sdram_clk, slow delays, slack 3.365 ns
    from staging.channel[1].channel_reset.rst_TRELLIS_FF_Q.Q
    to   staging.channel[1].controller_reset.rst_TRELLIS_FF_Q.LSR, latest arrival 4.198 ns, next edge 8.150 ns
removal 1: core_clk, fast delays, slack 0.255 ns
    from core.lane[3].combiner_reset.rst_TRELLIS_FF_Q.Q
    to   core.lane[3].combiner.out_valid_LUT4_D_Z_TRELLIS_FF_DI.LSR, earliest arrival 0.705 ns, edge 0.150 ns
```

The IDDRX2F transfers have the least margin. Every gearbox output drives
the M input of one register of the training history, and on seed 1 the
shortest of these routes is 0.417 ns:

```
gearbox hold 1: fast delays, slack 0.038 ns
    rx_data[3]$tr_io$IOL.RXDATA2 to ingress.core.train.history[3]_TRELLIS_FF_Q_6.M, routed 0.417 ns, hold 0.232 ns
```

Without the assumed skew the worst gearbox slack is 0.538, 0.783, 0.599 and
0.725 ns on seeds 1 to 4, so hold holds on every seed for a skew of up to
0.538 ns between the CLKDIVF output at the IOLOGIC and at the capture
register, and no more.

## What nextpnr times

nextpnr-ecp5 0.11.1 treats the LSR input of a TRELLIS_FF as a synchronous
register input whatever its SRMODE, with the database's LSR setup and hold
against CLK. Its SDF therefore carries the same SETUPHOLD lines for LSR on a
register with an asynchronous reset as on one with a synchronous reset, and
no arc from LSR to Q. Within one clock its setup analysis thus checks the
release against the next edge, with the LSR setup in place of a recovery
time, and its hold analysis and the hold check (Hold analysis of the routed
card) check it against the same edge with a hold of 0, which is the removal
figure used here. The planted cases show both. nextpnr reports 51.11 MHz at
100 MHz for the release taken through forty LUTs, a period of 19.566 ns,
where this check gives the release 19.528 ns plus 0.287 ns of recovery less
0.250 ns of capture clock. On the clean case the hold check gives 0.555 ns
at the reset pins, which is the removal slack here plus the 0.300 ns of
skew. What neither of them does is name these paths as recovery and
removal, check the asynchronous release of the synchronizer stages, or
apply any clock skew, since every global clock net has a delay of 0 in the
SDF.

nextpnr gives every IOLOGIC output a fixed clock to output delay of 0.5 ns
and every IOLOGIC input a setup of 0.1 ns and a hold of 0, and its SDF
carries these figures. The Trellis database has a figure of its own for
the IDDRX2F (0.353 ns from CLK to RXDATA0 to 3), which is the one used.

## Method

`scripts/reset_timing.py` reads the routed design, nextpnr's report (for
the clock constraints) and an SDF of the routed design, and reuses the SDF
reader, the netlist and the clock tracing of scripts/hold_check.py. It
takes every TRELLIS_FF in SRMODE ASYNC with a driven LSR and traces the
reset back through LUTs to its sources.

- Where every source is a register on the clock and edge of the reset
  register, recovery and removal are checked for each source. Recovery
  slack is the period plus the capture clock arrival, less the skew, the
  recovery time and the latest release arrival (launch clock, clock to
  output and the longest routed path through LUTs). Removal slack is the
  earliest release arrival less the capture clock arrival, the skew and the
  removal time. Both are computed with the fast and with the slow SDF
  delays. The period is the constraint in the report of the clock net
  nearest the clock's root, so a clock taken through LUTs keeps its root's
  period.
- Where any source is on another clock, a PLL lock output or a pin, the
  register must be a synchronizer stage. A first stage has a constant data
  input and its output drives only data inputs of other stages. A later
  stage takes its data input straight from the output of a stage on its own
  clock that is released from the same sources. At the first edge after its
  own release such a stage then still sees the set value of the stage
  before it, as long as it is not released later than that stage by the
  period less the recovery, the removal and the skew. That release spread
  is checked with the slow delays to the later stage and the fast delays to
  the one before.
- Every connected RXDATA0 to 3 output of an IOLOGIC in IDDRX2 mode must
  drive only DI or M inputs of registers on the gearbox's own clock. Hold
  slack is the gearbox clock arrival plus the IDDRX2F clock to output and
  the routed delay, less the capture clock arrival, the register's hold
  and the gearbox skew.

| Figure | Value | Source |
|---|---|---|
| Recovery time, slice register LSR | 0.287 ns | database SLOGICB, LSR setup against CLK (0.187 / 0.237 / 0.287 ns, largest taken), assumed device to hold for the asynchronous mode |
| Removal time, slice register LSR | 0 | database SLOGICB, LSR hold against CLK, assumed device to hold for the asynchronous mode |
| Clock to output, slice register | 0.329 to 0.395 ns | SDF and database SLOGICB, least for removal and most for recovery |
| Clock to output, IDDRX2F | 0.353 ns | database IOLOGIC:MODE=IDDRX2F, one figure for all three columns |
| Hold, M input | 0.232 ns | database SLOGICB and SDF, largest taken |
| Routed and LUT delays | min and max columns | nextpnr SDF of the routed seed |
| Clock skew between two fabric registers of one clock | 0.300 ns | assumed device |
| Clock skew from an IOLOGIC to a fabric register of its clock | 0.500 ns | assumed device |

The database's SDF reader keeps only IOPATH, SETUPHOLD and WIDTH entries,
so any recovery or removal figure of the vendor's timing data would not
reach it. Whether the synchronous LSR figures describe the asynchronous
mode is therefore not known, and they are marked assumed. The skews are
assumed because the SDF gives every global clock net a delay of 0 and the
database has no figures for the clock network. A check with other skews
is run with `--skew` and `--io-skew`.

The check fails on a violation, on a register released asynchronously
that is no synchronizer stage, on a first stage that drives anything but
later stages, on a release spread beyond its limit, on a gearbox output
that reaches anything but a register data input of its own clock, on
finding no register with an asynchronous reset or no IDDRX2F, and on any
input that is missing or that it cannot read (an SDF line of unknown form,
a connection without a routed delay, a report without its fmax section, a
database without the LSR or IDDRX2F figures).

## Released asynchronously by design

The same 16 registers on every seed. The spread is that of seed 1 against
its limit.

| Synchronizer | Stages | Asynchronous sources | Release spread / limit (ns) |
|---|---|---|---|
| core_rst | core_sync 0 (first), 1 and 2 (named after a net that it drives in the staging unit) | core PLL lock | 0.627 / 10.524 |
| sdram_rst | sdram_sync 0 (first), 1 (sdram_rst_early) and 2, and the four channel copies | SDRAM PLL lock, and power_on_rst, board_rst and the request, all on core_clk | 1.058 / 7.413 |
| tx_rst | tx_reset_sync 0 (first) and 1, and the sender and framer copies | tx_hold on core_clk | 0.351 / 6.079 |
| rx_rst | rx_reset_chain 0 (first) and 1 | hold_rx and core_rst on core_clk | 0.334 / 6.079 |

The rx_rst chain is released while rx_clk may be absent. Without edges no
stage can go metastable, and the first edge after the clock returns
releases the chain as on a running clock. The largest spread over the four
seeds is 1.230 ns, on an SDRAM channel copy against its limit of 7.413 ns.

## Not checked here

- The gearbox and divider resets (the LSR of the eight IDDRX2F and eleven
  ODDRX2F, the RST of both CLKDIVF) and the STOP of both ECLKSYNCB. They
  come from core_clk registers and are released while the edge clock is
  stopped (Clock and reset plan, Gearbox sequences). Their routed delays
  are bounded by the crossing check, and the ingress unit test checks the
  order at the primitive models. No recovery figure exists for them in
  either model.
- The LSR of the SDRAM I/O registers, which is synchronous (LSR_OVER_CE).
- Glitches on a reset made by a LUT. The only reset register released on
  its own clock through a LUT is the ingress read block, set by one LUT
  that is the OR of three core_clk registers (core_rst, board_rst and the
  rx reset request). An OR of registered inputs cannot pulse high while
  all of them stay low, so it gives no false assertion.
- The actual clock skew, the asynchronous-mode LSR figures and on-chip
  variation, as above. The gearbox hold on seed 1 rests on a skew of at
  most 0.538 ns.

## Self-test

`make reset-timing-selftest` places and routes three planted cases in
tests/cases/reset_timing (`--85k --package CABGA756 --speed 8 --placer
static --seed 1`, ref_clk at 100 MHz and one LVDS lane with its IDDRX2F and
CLKDIVF on rx_clk at 150 MHz) and runs the check on them and on planted
copies of the clean case's inputs. It took 12.8 s from an empty folder. It
also compares nextpnr's exit status on each case with the one recorded
here.

| Plant | Message | nextpnr |
|---|---|---|
| reset_pair, a two-flop synchronizer and four reset registers | reset_timing: pass | exit 0 |
| late_release, the release taken through forty LUTs | recovery violated at 4 register(s), worst ref_clk_TRELLIS_FF_CLK.LSR on ref_clk$TRELLIS_IO_IN, slack -9.865 ns | exit 1, 51.11 MHz at 100 MHz |
| late_clock, the reset register clocked through eight LUTs | removal violated at 4 register(s), worst sync_TRELLIS_FF_LSR.LSR on tap[8], slack -3.421 ns | exit 0 |
| SDF with the clock of one gearbox capture register 2.5 ns late | IDDRX2F hold violated at 1 transfer(s), worst rx_data$tr_io$IOL.RXDATA2 to lane.bits_TRELLIS_FF_Q.M, slack -0.648 ns | |
| SDF with the reset of the second stage 10 ns late | release spread of 10.526 ns from sync_TRELLIS_FF_Q_1 to sync_TRELLIS_FF_Q exceeds 9.413 ns | |
| second stage fed from a counter register | sync_TRELLIS_FF_Q is released asynchronously (from rst_n$tr_io.O) and is no synchronizer stage | |
| first stage also feeding a counter register | sync_TRELLIS_FF_Q_1 is the first stage of a reset synchronizer and also drives ref_clk_TRELLIS_FF_CLK.DI | |
| every SRMODE ASYNC set to LSR_OVER_CE | no register with an asynchronous reset was found | |
| the IDDRX2F set to another mode | no IDDRX2F was found | |
| report without fmax | report: no fmax section with the clock constraints | |
| SDF with a line of unknown form | sdf line 9: cannot parse '(RECREM x)' | |
| SDF without the delay of one reset net | sdf: no routed delay from sync_TRELLIS_FF_Q.Q to ref_clk_TRELLIS_FF_CLK.LSR | |
| SDF, routed design or report missing | cannot read sdf, cannot read routed design, cannot read report | |
| database without the LSR figures | no setup and hold of SLOGICB pin LSR | |
| database without the IDDRX2F entry | no CLK to RXDATA0..3 figures for IOLOGIC:MODE=IDDRX2F | |

nextpnr misses the late clock, because its setup and hold both treat the
release as data, and its hold analysis adds the late capture clock with
the wrong sign (Hold analysis of the routed card). The harness itself was
seen to fail. Against a copy of the check that counted only slacks below
-50 ns it printed `MISSED: release taken through forty LUTs (exit 0)` and
`MISSED: reset register clocked through eight LUTs (exit 0)` and exited 1.
