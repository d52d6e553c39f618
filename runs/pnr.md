# Whole-card place and route

## Second attempt, commit b71ca0a

The whole card at commit b71ca0a was synthesized with `synth_ecp5 -nowidelut`
and placed and routed with `nextpnr-ecp5 --85k --package CABGA756 --speed 8
--placer static` (router1) on seeds 1 and 2 side by side, with flow/clocks.py
and the LPF. Placement took about 35 minutes a seed. Routing had not
converged when the runs were stopped: after 5,474 s of routing seed 1 still
had 67,495 arcs to route and seed 2 had 107,923 after 5,417 s, down from
about 182,000 after the first 1,000 s, so no routed timing or hold figure
exists yet. At the rate seen, seed 1 needed more than another hour. nextpnr 0.11 has no
hold analysis for this device, so hold is unchecked in any case.

| Resource | Used | Device | Share |
|---|---|---|---|
| TRELLIS_COMB | 53,738 | 83,640 | 64% |
| TRELLIS_FF | 28,604 | 83,640 | 34% |
| TRELLIS_RAMW | 299 | 10,455 | 3% |
| DP16KD | 208 | 208 | 100% |
| MULT18X18D | 32 | 156 | 20% |
| EHXPLLL | 3 | 4 | 75% |
| TRELLIS_IO | 241 | 365 | 66% |
| IOLOGIC, SIOLOGIC | 121, 102 | 224, 141 | 54%, 72% |

The placer's estimates after placement:

| Clock | Seed 1 (MHz) | Seed 2 (MHz) | Constraint (MHz) |
|---|---|---|---|
| rx_clk | 164.77 | 112.88 | 150 |
| tx_clk | 106.66 | 119.49 | 150 |
| sdram_clk | 71.62 | 79.92 | 125 |
| core_clk | 52.57 | 44.63 | 90 |

![placement, seed 1](pnr_b71ca0a_seed1.png)

The picture (scripts/placement_png.py on the placement of seed 1, one pixel
block a tile, the colour of the unit with most cells in it) shows ingress
(red) at the upper left beside bank 7, egress (blue) at the upper right beside
bank 2, the SDRAM staging logic (brown) along the top and at the lower
corners beside its banks, the pass-one parser (dark green) across the top
middle, the pass-two parser (light green) at the left, the combiner lanes
(cyan) in the lower middle, the histogram lanes (magenta) and the scan
(yellow) at the right, and the batch manager (grey) between them.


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

## Next steps

The block RAM must come down from 100% of the device before the routing can
converge in a reasonable time, most directly by narrowing the combiner's
queue of completed lines (60 EBR) and relying on the pass-two lanes to catch
up, and the remaining inter-unit combinational paths of the core (the end
marker into the combiner merge, the merge's round-robin ready, and the scan
unit's message stream into the batch manager) need register slices. The
units should then be constrained to regions beside their banks (doc
floorplan) so that the placer does not spread them over the whole die.

