# Out-of-context timing of sdr_stage

The staging unit (four channel controllers, their crossings, the writer and the
reader) was placed and routed out of context with `make -f mk/sdr.mk sdr-ooc`:
`synth_ecp5` without `-nowidelut`, then `nextpnr-ecp5 --85k --package CABGA756
--speed 8 --out-of-context --placer static --seed 1`, with core_clk at 120 MHz
and sdram_clk and sdram_capture_clk at 166.67 MHz from `tb/unit/sdr/ooc.sdc`.
The netlist drops the `syn_useioff` attribute and the four clock-output
ODDRX1F cells before place and route, because neither can be placed without
pins. The I/O paths are therefore not in these figures (see the SDRAM
interface budget).

## First run

The first netlist missed both clocks:

```
Info: Max frequency for clock  'core_clk': 87.60 MHz (FAIL at 120.00 MHz)
Info: Max frequency for clock 'sdram_clk': 79.77 MHz (FAIL at 166.67 MHz)
```

On sdram_clk the worst path ran from the read FIFO's synchronized pointer
through its level arithmetic, the room check, the burst choice and the read
command accept into `read_left` (12.15 ns, 8.0 ns of it routing). On core_clk
it ran from the RAM output of a read FIFO (4.26 ns clock-to-output) through the
reader's tag check into the clock enable of another FIFO's RAM.

## Fixes

The crossing FIFO now follows its RAM with a fabric output register, keeps its
levels in registers (corrected by the last transfer, so that the write level
still only overstates and the read level only understates), registers its
full flag, and gates `read_valid` with one LUT. The controller registers the
FIFO levels and every timer check, decides a command in one cycle and issues
it in the next, counts a picked read burst in the cycle after the pick, pops
end-of-batch markers from a registered flag, and picks the next write burst of
a group while the previous one is still on the pins, checking its first FIFO
entry afterwards. The writer sends entries through a register, and the reader
keeps a registered end-of-batch flag instead of a 23-bit compare. Each change
was rerun in both unit tests. One form of the `read_valid` gating, on the
registered block flag alone, let a stale word through after a write-side
reset in `cdc-test` and was replaced by the present one. The added stages
cost clocks on every write burst and lowered the saturated bus efficiency of
the unit test from 88.7% to 81.3%, still above the 70% of the requirements.

## Result

```
Info: Max frequency for clock  'core_clk': 144.78 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock 'sdram_clk': 167.28 MHz (PASS at 166.67 MHz)
Info: Max delay posedge core_clk          -> posedge sdram_clk: 1.43 ns
Info: Max delay posedge sdram_capture_clk -> posedge sdram_clk: 1.17 ns
Info: Max delay posedge sdram_clk         -> posedge core_clk : 1.46 ns
```

| Run | Synthesis | core_clk (120 MHz) | sdram_clk (166.67 MHz) | Comb cells | FF | DP16KD |
|---|---|---|---|---|---|---|
| first, seed 1 | default | 87.60 MHz | 79.77 MHz | 5,216 | 2,923 | 16 |
| after the FIFO output register, seed 1 | default | 119.08 MHz | 102.45 MHz | | | |
| final, seed 1 | default | 144.78 MHz | 167.28 MHz | 4,805 | 3,993 | 16 |
| final, seed 1 | `-nowidelut` | 130.17 MHz | 153.12 MHz | | | |
| final, seed 2 | default | 156.18 MHz | 165.54 MHz (missed) | | | |
| final, seed 3 | default | 137.59 MHz | 173.52 MHz | | | |
| final, seed 4 | default | 142.73 MHz | 173.94 MHz | | | |

The default synthesis is kept, because `-nowidelut` misses sdram_clk. The
final run uses 0 MULT18X18D and 40 TRELLIS_RAMW (the small command FIFOs and
the open-row table), within the budget of 6,000 LUTs and 16 EBR for the four
channels. The yosys log shows 16 DP16KD for the eight 512-entry FIFOs.

## Failed or unchecked

Seed 2 misses sdram_clk by 0.7%, and seed 1 meets it with 0.4% to spare. From
one netlist change to the next sdram_clk moved between 145 and 174 MHz, most
of it in routing, so the closure is marginal and may not survive the full
design. The remaining long paths are the burst pick (FIFO state, the write
group hold and the pick into the burst counters) and the registered full
flag of the crossing FIFO. The log of this nextpnr version reports no hold
analysis, so hold is unchecked. The crossings between the three clocks are
reported only as maximum delays, and the capture-to-sdram_clk transfer
depends on the capture phase, which the run cannot know.
