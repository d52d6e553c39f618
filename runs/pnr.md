# Whole-card place and route

## First attempt, commit ea8f123

The whole card was synthesized with `synth_ecp5 -nowidelut` and placed with
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static` on seeds 1
and 2 side by side, with the clock constraints of flow/clocks.py and the LPF.
Neither run finished routing: router1 was stopped after about 60 minutes of
routing with about 119,000 arcs still unrouted on seed 1, and a later run of
router2 on a newer netlist stalled at about 23,000 overused wires after 11
iterations. No routed timing or hold figure exists from these runs.

| Resource | Used | Device | Share |
|---|---|---|---|
| TRELLIS_COMB | 53,160 | 83,640 | 63% |
| TRELLIS_FF | 28,597 | 83,640 | 34% |
| DP16KD | 207 | 208 | 99% |
| MULT18X18D | 32 | 156 | 20% |
| EHXPLLL | 3 | 4 | 75% |
| TRELLIS_IO | 241 | 365 | 66% |

The placer's own estimates after placement (seed 1, not routed):

```
Info: Max frequency for clock '$glbnet$ingress.rx_clk': 170.15 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock  '$glbnet$egress.tx_clk': 134.75 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock      '$glbnet$sdram_clk': 76.73 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock       '$glbnet$core_clk': 48.83 MHz (FAIL at 90.00 MHz)
```

## Causes found so far

The core assembly alone reaches 71.74 MHz out of context (make core-ooc),
although every core unit meets 120 MHz alone. Its critical path runs from a
pass-two lane's row queue into a combiner lane's word window, with 12.1 ns of
routing, because the row and line streams between units are combinational.
The block RAM is 99% used, so every unit's RAMs are spread over every EBR row
of the die and the wide combiner datapaths (512-bit lines, 539-bit queue
words) cross it, which is the likely cause of the routing congestion.
