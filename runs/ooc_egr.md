# Egress link out of context

The I/O primitives need pins, so `make egr-ooc` times the logic behind them as `egr_core` (crossing FIFOs, framer, replay sender, status receiver, counters, gearbox start sequence) with tx_clk at 200 MHz and core_clk at 120 MHz. It runs `synth_ecp5` without `-nowidelut`, which gave the better tx_clk on the committed RTL (150.35 against 147.23 MHz), and `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed 1`.

## Result

tx_clk misses its target. The committed RTL reaches 150.35 MHz against 200 MHz, which leaves no margin at the 150 MHz operating clock. core_clk passes.

```
ERROR: Max frequency for clock   'tx_clk': 150.35 MHz (FAIL at 200.00 MHz)
Info: Max frequency for clock 'core_clk': 192.38 MHz (PASS at 120.00 MHz)
```

| Resource | Default flow (committed) | `-nowidelut` | Budget |
|---|---|---|---|
| LUT4 (yosys) | 3,601 | 3,075 | about 3,000 |
| PFUMX, L6MUX21 (yosys) | 775, 185 | none | |
| CCU2C | 219 | 219 | |
| TRELLIS_COMB (nextpnr) | 4,433 | 3,907 | |
| TRELLIS_FF | 2,225 | 2,225 | |
| DP16KD | 11 | 11 | 10 |
| TRELLIS_DPR16X4 | 39 | 39 | |
| MULT18X18D | 0 | 0 | 0 |

The replay buffer (4,096 words of 40 bits) takes 10 DP16KD and the frame table (1,024 entries of 18 bits) takes one. The yosys log shows `sender.buffer` and `sender.frame_table` mapped to `$__DP16KD_`, and the three crossing FIFOs and the mark queue to `$__TRELLIS_DPR16X4_`. The LUT count is over the budget by a fifth in the default flow and by 3% with `-nowidelut`, and the EBR count by one.

## Runs

Each row is one `make egr-ooc` after the change named. The figures are the routed "Max frequency" lines of nextpnr.

| Run | Change | tx_clk (MHz) | core_clk (MHz) |
|---|---|---|---|
| 1 | first synthesis | 75.41 | 108.68 |
| 2 | frame selection split into select and prepare, replies registered, Gray decode in prefix form | 11.83 | 156.69 |
| 3 | frame prefix from residue tables | 115.39 | 159.95 |
| 4 | two-entry chunk queue ahead of the packer | 114.26 | 159.97 |
| 5 | CRC as a flat XOR matrix, seeded when a frame's first chunk is taken | 131.41 | 168.69 |
| 6 | replay buffer read address registered | 127.26 | 184.47 |
| 7 | packer flags without carry chains | 125.44 | 151.70 |
| 8 | skid buffers between the crossing FIFOs and the framer | 128.53 | 171.09 |
| 8 | same, `-nowidelut` | 132.00 | 147.97 |
| 9 | frame header taken a clock after the choice, frame table address registered | 148.79 | 189.04 |
| 9 | same, `-nowidelut` | 131.08 | 177.05 |
| 10 | a batch end marker also waits for `frame_allowed` (committed RTL) | 143.41 | 206.10 |
| 10 | same, `-nowidelut` | 150.31 | 201.29 |
| 11 | packer counts and buffer formed for every pop and take outcome, then selected | 158.43 | 186.15 |
| 11 | same, `-nowidelut` | 147.60 | 213.27 |
| 12 | frame table output registered (reverted) | 145.52 | 195.89 |
| 12 | same, `-nowidelut` (reverted) | 128.04 | 177.53 |
| 13 | run 11 with one comment line added (committed RTL) | 150.35 | 192.38 |
| 13 | same, `-nowidelut` | 147.23 | 192.53 |

In run 1 the critical path ran from the line FIFO output through the partial-write prefix (a modulo-5 adder chain) into the header shifter. In run 2 the prefix of a message frame was written as a 256-step loop that synthesized as a priority chain, which run 3 replaced with a table of nibble residues. The CRC over five bytes was the next limit (13 LUT levels) until run 5 flattened it. In run 6 the limit was the prefetch compare feeding the address of the ten buffer EBRs, and in runs 7 and 8 it was the packer's fill count and then the framer's frame selection into the FIFO read side.

Run 12 registered the frame table output, which had set the path of run 11 (EBR clock-to-out into the free-space pointer), but both flows came out slower, so it was reverted. Runs 11 and 13 have the same logic and differ only in one comment line, which moves the source line numbers in the cell names. Their tx_clk differs by 8 MHz, so differences of that size between runs are placement noise.

The critical paths of the committed RTL are routing-bound. In the default flow the path runs from the message skid buffer's fill count through the framer's frame choice and chunk handshake into the line skid buffer's head register (1.61 ns logic, 5.04 ns routing). With `-nowidelut` it runs from `crc_slot` through the packer's pop and room flags and the fill count select into the packer (2.02 ns logic, 4.78 ns routing). Reaching 200 MHz needs the framer's chunk handshake registered once more and the packer rebuilt around a fixed insertion point. This was not done in the time available.

## Not checked

Only seed 1 was run. `-abc9` gave the same figures as the default flow in run 8 (128.53 MHz), and the default `synth_ecp5` log already shows ABC9 passes. The primitives outside `egr_core` (ECLKSYNCB, CLKDIVF and the ODDRX2F gearboxes) are not timed here and need the top-level run with the pin constraints.
