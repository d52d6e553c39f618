# Smoke test on the synthesized netlist

The smoke tests `mixed_stalls` and `rows8_full_rate` fail on the synthesized netlist, and both pass on the RTL. The failure is a modelling problem and not a mismatch in the RTL, because the installed DP16KD is an empty blackbox, so every block RAM of the netlist reads as zero. The release rule that the smoke test passes on the synthesized netlist is not met, and it has not yet been tested with a working block RAM model.

## Run

The RTL is commit 977e346, exported with `git archive` into a scratch tree because other files in the working tree were being edited during the run. The same steps are `make gate-smoke`.

| Step | Command | Wall time |
|---|---|---|
| synthesis | `yosys -p "synth_ecp5 -nowidelut -top irbid_top; write_verilog -noattr build/gate/irbid_top.v" rtl/*.v` | 6 min 24 s |
| build | `verilator` with the options of `make tb-build`, the netlist in place of rtl/*.v, and the models below | 16 min 53 s |
| tests | `tests/top/run_tb.py --set smoke --only mixed_stalls rows8_full_rate --wall 7200` | 28 min 0 s, both at once |

The netlist holds 43,112 LUT4, 28,830 TRELLIS_FF, 3,319 CCU2C, 299 TRELLIS_DPR16X4, 208 DP16KD and 32 MULT18X18D, and the I/O and clock primitives of the RTL. The testbench reads `sdram0_dq_out` to `sdram3_dq_oe` through the hierarchy. These wires keep their names in the netlist, so tb/top is used unchanged and no wrapper is needed.

## Models

| Cells | Model |
|---|---|
| LUT4, TRELLIS_FF, CCU2C, TRELLIS_DPR16X4 | `$(yosys-config --datdir)/ecp5/cells_sim.v`, read in place |
| DP16KD | none, see the result (cells_sim.v declares it as a blackbox with parameters only) |
| CLKDIVF, DELAYF, ECLKSYNCB, EHXPLLL, IDDRX2F, ODDRX1F, ODDRX2F | tb/prim, the same models as the RTL runs |
| MULT18X18D | tb/gate/MULT18X18D.v |
| `$_TBUF_` (the four SDRAM DQ buses) | `$(yosys-config --datdir)/simcells.v`, read in place |

The installed cells_sim.v models neither the multiplier nor any I/O or clock primitive, and its DP16KD has no body. The MULT18X18D model covers only the combinational mode that synth_ecp5 uses, and it stops the simulation if any register parameter is set. It was compared with the `*` operator in Icarus over 20,000 random operands with every SIGNEDA and SIGNEDB setting and gave no mismatch. With the sign extension of A removed, the same comparison reported 4,971 mismatches.

## Result

Both tests ran into the testbench's time-out of 20 ms simulated time. The RTL passes the same tests in 0.69 ms (`rows8_full_rate`).

```
rows8_full_rate   FAIL  0 passed, 2 failed  1665 s  FAIL batch rows8_p512.0 (batch 0, slot 0, 65536 bytes, 0 writes, 0 table frames)
mixed_stalls      FAIL  0 passed, 6 failed  1680 s  FAIL batch mixed_p7.0 (batch 0, slot 0, 45845 bytes, 0 writes, 0 table frames); ...
[20000000000] ERROR rows8_p512.0: table never complete
ingress: 24 frames, 1 trainings, 0 bad status messages; egress: 0 frames, 0 NAKs, 0 duplicates
```

Everything outside the block RAMs behaved as in the RTL. The ingress link trained at 273.28 us and both links were up at 287.0 us in both runs, and every SPI access of the descriptor set-up read back the same values. After the begin frame of batch 0 the sender sent its 24 frames of initial credit and then got no new credit. The egress link carried no frame at all, not even a status frame.

To find the cause, a watch module (a scratch wrapper, not committed) printed registers of the netlist and of the RTL at the same hierarchical names in the same test.

| Signal | RTL | Netlist |
|---|---|---|
| `ingress.core.buffer.read_code` | advances from 343.84 us | advances at the same times |
| `core.manager.p1_state` | P1_OPEN at 343.91 us, P1_FINISH at 455.55 us | stays P1_IDLE (one-hot 3'b001 after the FSM recoding of synthesis) |
| `core.manager.state[0]` | 1 at 343.91 us, through 2 to 9, then free at 659.09 us | stays 0 (free) |

The frame buffer (`ing_frame_buffer.v`, `memory`, 1,536 x 71 bits, mapped to DP16KD by `$__PDPW16KD_`) therefore empties at the normal rate, but the batch manager never takes the begin frame. The frame buffer's words are read from DP16KD outputs, which nothing drives. Every word then reads as kind 0 (data), and `bm_unit.v` takes data words and drops them while `p1_state` is not P1_OPEN. This is why the credits are used up and no status is sent. Verilator built the netlist against the empty DP16KD without an error.

The synthesis log reports no other problem (`check` found 0 problems, and the only warnings are memories replaced by registers and the four tristate DQ buses).

## Fix

A DP16KD model must be written in tb/gate/, covering the true dual-port mode (`$__DP16KD_`, used by the egress replay buffer and others) and the 36-bit pseudo dual-port mode (`$__PDPW16KD_`, the frame buffer), with the output register, write mode and chip-select parameters that the netlist uses. The model was not written within this run. Because cells_sim.v also declares DP16KD, the model must take its place in the build and not be read next to it. Until then `make gate-build` stops with this message when the netlist contains DP16KD and tb/gate/DP16KD.v is missing:

```
the netlist uses DP16KD, which has no simulation model (tb/gate/DP16KD.v is missing)
```

The 28-minute run time comes mostly from the 20 ms time-out. A passing run should take about as long as the RTL run times the slowdown of the netlist, which was about 4 (roughly 6 us of simulated time a second against 21 to 26 us a second for the RTL), so `gate-smoke` stays outside CI.

## Not checked

No test has passed on the netlist, so synthesis-simulation mismatches in the RTL (uninitialized registers, races, missing resets) are still unchecked past the link training and the SPI port. The cell models have zero delay, so the result says nothing about timing. Only two of the twenty smoke tests were run.
