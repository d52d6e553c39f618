# Histogram lane, out-of-context timing

The lane (`hst_lane` with `hst_pipe` and `hst_bank`) was synthesized and placed out of context at 120 MHz, a third above core_clk (90 MHz), and met timing on the first placement. No change to the RTL was needed for timing.

## Run

```
make -f mk/hst.mk hst-ooc
```

This runs `synth_ecp5 -top hst_lane` and then `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 120 --placer static --seed 1`. The same flow with `synth_ecp5 -nowidelut` was run once by hand into `build/hst/ooc_nowide/` for comparison.

| Synthesis | Fmax after routing | LUT4 (yosys) | TRELLIS_COMB | FF | EBR (DP16KD) | MULT18 |
|---|---|---|---|---|---|---|
| `synth_ecp5` (kept) | 140.63 MHz | 1,563 | 1,717 | 778 | 8 | 0 |
| `synth_ecp5 -nowidelut` | 138.03 MHz | 1,513 | 1,667 | 778 | 8 | 0 |

```
Info: Max frequency for clock 'clk': 126.06 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock 'clk': 140.63 MHz (PASS at 120.00 MHz)
```

The first line is the estimate after placement and the second the result after routing. An earlier build of the same logic, before a register declaration in `hst_pipe.v` was moved, reached 146.37 MHz (and 135.91 MHz with `-nowidelut`), so the placement alone moves Fmax by about 6 MHz. Yosys maps each bank through `$__PDPW16KD_` to two DP16KD (512 x 36 each), so the lane uses 8 EBR.

## Critical path

In the kept run the critical path starts at the EBR output of bank 0 (4.10 ns clock to output, since the DP16KD output register is not used) and runs through the bank select mux into `s2_data` of the offset pipeline, 4.59 ns of logic and 2.53 ns of routing (7.12 ns). In the earlier build it was the offset pipeline's read-modify-write loop: the registered forward select `s2_from_s3` drives the entry mux (`current`), the 26-bit adder and the overflow carry chain, and the result returns to the S3 register that the next request forwards from (2.67 ns of logic, 4.16 ns of routing). That loop cannot be cut without breaking forwarding between back-to-back requests to one entry, so the overflow test is written as the sign of running + length + ~end, one carry chain beside the adder rather than a compare after it. If the lane ever misses in the full design, the EBR output register is the next step, at the cost of one more clock of latency and one more forward stage.

## Checked and unchecked

* The check fails when the target is missed: `make -f mk/hst.mk hst-ooc HST_FREQ=200 HST_OUT=build/hst/ooc_fail` stopped with `ERROR: Max frequency for clock 'clk': 144.45 MHz (FAIL at 200.00 MHz)` and make exit status 2.
* Only seed 1 was run. Hold time was not examined in this out-of-context run.
* Placement in the full design (lanes in the middle of the die) is not represented here.
