# Ingress link out-of-context timing

The ingress link was placed and routed on its own to check that its logic closes with a third of margin on both of its clocks: rx_clk at 200 MHz (150 MHz in use) and core_clk at 120 MHz (90 MHz in use). The run times `ing_core`, which holds everything behind the I/O primitives. The DELAYF, IDDRX2F, ECLKSYNCB and CLKDIVF in `ing_link` must sit at the pins and on the edge clock tree, so they cannot be placed out of context, and rx_clk enters `ing_core` as a port.

The run is `make -f mk/ing.mk ing-ooc`. It synthesizes with `synth_ecp5 -top ing_core`, constrains the two clocks with a pre-pack script (`ctx.addClock("rx_clk", 200)`, `ctx.addClock("core_clk", 120)`) and runs `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed 1`. The target fails unless the final Fmax line of each clock says PASS, six DP16KD are used and no MULT18X18D.

## Result

The final run (seed 1, default wide LUTs) meets both clocks.

```
Info: Max frequency for clock 'core_clk': 153.87 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock   'rx_clk': 207.00 MHz (PASS at 200.00 MHz)
```

| Resource | Used | Estimate |
|---|---|---|
| LUT4, logic | 2,320 | |
| LUT4, carry (CCU2C halves) | 530 | |
| LUT4, total | 2,850 | 2,600 |
| TRELLIS_COMB cells (report JSON) | 3,100 | |
| Flip-flops | 1,723 | |
| DP16KD | 6 | 6 |
| MULT18X18D | 0 | 0 |

The 1,536 x 71-bit frame buffer maps to six DP16KD through the PDPW16KD template (`mapping memory ing_core.buffer.memory via $__PDPW16KD_` in the yosys log). The LUT total is 10% over the estimate when the carry halves are counted and 11% under it when they are not. The per-lane sweep and eye logic of the training state machine is the largest part (1,002 LUT4 and 165 CCU2C of 2,362 LUT4 and 262 CCU2C when the same RTL is synthesized with `-noflatten`).

The remaining rx_clk critical path (4.83 ns) runs from the training tap counter through the timeout and phase-length logic into the phase counter. The core_clk critical path (6.50 ns) is the frame buffer's EBR read (4.26 ns clock to output) into the output register.

## Runs

Every run used seed 1 and the default wide LUTs. The figures are the final (routed) Fmax lines of each run's nextpnr log.

| Run | Change | rx_clk (MHz) | core_clk (MHz) | Logic LUT4 | Critical rx_clk path |
|---|---|---|---|---|---|
| 1 | first complete RTL | 70.55 | 140.73 | 2,208 | max and min of the eight lane offsets in one clock |
| 2 | lane offsets compared one a clock | 139.28 | 148.17 | 2,458 | buffer level, full flag, framer fault, batch number |
| 3 | CRC compare registered, overflow judged at frame end | 139.06 | 141.54 | 2,639 | 13-bit phase count compare into the lane scan |
| 4 | phase lengths on a down counter with a registered last flag | 147.28 | 147.56 | 2,434 | link up and halt into the fault and CRC enables |
| 5 | batch number increments precomputed, link up registered | 152.18 | 138.58 | 2,679 | fault into the frame datapath enables |
| 6 | frame datapath no longer gated by the fault | 136.57 | 142.19 | 2,426 | eye width compare into the training restart |
| 7 | eye and skew results registered | 158.65 | 143.12 | 2,403 | tentative pointer into the level flags |
| 8 | level flags from the registered pointer, fault acted on a clock later | 167.39 | 141.44 | 2,470 | CRC feedback through the bit-serial XOR form |
| 9 | CRC register rests at its initial value, no feedback mux | 179.28 | 147.12 | 2,445 | CRC feedback |
| 10 | CRC feedback as one flat XOR per bit | 178.86 | 156.10 | 2,380 | run length compare in the eye tracker |
| 11 | run length compared without the increment | 176.87 | 142.94 | 2,332 | lane offset scan mux into the compare |
| 12 | scanned offset registered | 182.32 | 145.18 | 2,380 | CRC shift of the incoming word |
| 13 | incoming word shifted with the same flat XOR | 207.00 | 153.87 | 2,320 | training timeout and phase counter |

Run 1 failed because the largest and smallest lane offsets were found by a chain of eight signed compares in one clock. The compare was made serial, one lane a clock, which costs seven clocks in a training of about 40,000.

Runs 2 to 8 moved decisions off the framer's fault path. The CRC check and the buffer's full test now end in registers, an overflow is judged when the frame ends (the writes that found the buffer full are dropped and the frame is rolled back), and a fault is acted on one clock after it is seen. The frame datapath runs on for that clock, which is harmless because its writes are rolled back with the frame. The training state machine replaced its 13-bit phase compares by a down counter with a registered last flag, and its eye and skew decisions by registered flags.

Runs 9 to 13 shortened the CRC. Written as the bit-serial loop of the reflected algorithm, the 32-bit update mapped to five or six LUT levels. Written as one XOR per bit over a mask computed at elaboration (at most 17 register bits and one data bit), and with the register resting at all ones between frames so the feedback has no mux, it fits in the clock.

## Not met or not checked

- The LUT estimate is exceeded by 250 when carry halves are counted.
- Seeds 1 and 2 were run on the final RTL. Seed 2 (`make -f mk/ing.mk ing-ooc ING_SEED=2`) gave rx_clk 205.97 MHz and core_clk 151.54 MHz. With 3% of margin at 200 MHz on rx_clk, other seeds may miss 200 MHz while still meeting the 150 MHz in use.
- `-nowidelut` was tried twice (on the RTL of runs 5 and 9). In both the static placer did not converge (RAM overlap stuck at 33%, stopped after 4,000 to 4,500 iterations), so it has no figure and the default was kept.
- Hold was not checked, and the cross-domain paths that nextpnr lists (core_clk to rx_clk through `hold_rx` into the rx reset chain, rx_clk to core_clk through the link state synchronizer) were not bounded.
- The I/O primitives, the ECLK to SCLK transfer in IDDRX2F and the DELAYF controls are outside this run.
