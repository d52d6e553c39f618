# Egress link out of context

The I/O primitives need pins, so `make egr-ooc` times the logic behind them as `egr_core` (crossing FIFOs, framer, replay sender, status receiver, counters, gearbox start sequence) with tx_clk at 200 MHz and core_clk at 120 MHz. It runs `synth_ecp5` without `-nowidelut` and `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed 1`. Runs 14 to 25 repeat the same yosys and nextpnr commands from a copy of the RTL under `build/egr_timing/<run>/`, with seeds 1 and 2 side by side and in both flows. Run 25 is the RTL as it stands, and `make -f mk/egr.mk egr-ooc` on it gives the seed 1 figures of the table again.

## Result

tx_clk still misses 200 MHz. It rose from 152.39 and 151.26 MHz to 184.98 and 183.45 MHz (seeds 1 and 2, default flow), which is at least 22% above the 150 MHz operating clock but 8% short of the target on the worse seed. core_clk passes in every run. The unit now uses 10 EBR, within its budget.

```
before (committed RTL, make egr-ooc)
ERROR: Max frequency for clock   'tx_clk': 152.39 MHz (FAIL at 200.00 MHz)
Info: Max frequency for clock 'core_clk': 191.20 MHz (PASS at 120.00 MHz)
after (run 25, make egr-ooc)
ERROR: Max frequency for clock   'tx_clk': 184.98 MHz (FAIL at 200.00 MHz)
Info: Max frequency for clock 'core_clk': 190.11 MHz (PASS at 120.00 MHz)
```

| Figure | Before, default | Before, `-nowidelut` | After, default | After, `-nowidelut` | Budget |
|---|---|---|---|---|---|
| tx_clk seed 1 (MHz) | 152.39 | 151.86 | 184.98 | 158.48 | 200 |
| tx_clk seed 2 (MHz) | 151.26 | 143.25 | 183.45 | 187.41 | 200 |
| core_clk seed 1 / 2 (MHz) | 191.20 / 191.79 | 191.35 / 191.79 | 190.11 / 208.55 | 185.87 / 198.10 | 120 |
| LUT4 (yosys) | 3,509 | 3,064 | 3,183 | 3,045 | about 3,000 |
| PFUMX, L6MUX21 (yosys) | 748, 177 | none | 322, 42 | none | |
| CCU2C (yosys) | 225 | 225 | 229 | 229 | |
| TRELLIS_COMB (nextpnr) | 4,347 | 3,902 | 4,125 | 3,987 | |
| TRELLIS_FF | 2,235 | 2,235 | 2,570 | 2,570 | |
| DP16KD (nextpnr, PDPW16KD included) | 12 | 12 | 10 | 10 | 10 |
| TRELLIS_DPR16X4 | 39 | 39 | 55 | 55 | |
| MULT18X18D | 0 | 0 | 0 | 0 | 0 |

The committed RTL measured 152.39 MHz and 12 DP16KD in this run, against the 150.35 MHz and 11 DP16KD recorded for run 13. The frame table entry is 19 bits, which no single block holds, so the count of 11 for run 13 looks misread. The default flow stays the one `make egr-ooc` uses. It is the better flow on seed 1 and on the worst of the two seeds (183.45 against 158.48 MHz), while `-nowidelut` gives the best single figure (187.41 MHz on seed 2).

## Replay buffer

The replay buffer is 3,584 words of 40 bits (17.5 KiB) in eight EBR. Bits 35:0 sit in three banks of 2,048, 1,024 and 512 words, built from four 2K x 9 blocks, two 1K x 18 blocks and one 512 x 36 block (PDPW16KD). Bits 39:36 sit in one 4K x 4 block, of which 3,584 words are used. The bank follows from address bits 11:9, and every address wraps at 3,584. The frame table takes one 1K x 18 block and one more block for bit 6 of the frame length.

Exactly 16 KiB cannot be packed into eight EBR at a power-of-two depth. At 4,096 words a block holds at most 4.5 bits of every word (9 bits over two 2K x 9 blocks, or 4 bits in 4K x 4 mode), so 40 bits need nine blocks. 2,048 words (10 KiB) fit in five. Any depth in between needs the ninth bits of the x9, x18 and x36 modes and an address that wraps at a depth other than a power of two, and the arrangement above gives 3,584. 16 KiB needs 3,277 words, so 3,584 words meet it with 307 words to spare. Against the 128-word margin, the 1,000-frame window stays the tighter limit for the shortest frames (1,000 frames of 3 words).

## Runs

Each row up to 13 is one `make egr-ooc` after the change named. From run 14 each row gives the routed "Max frequency" lines of four nextpnr runs, for seeds 1 and 2 in the default flow and with `-nowidelut`, and the core_clk figures of the default flow.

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

| Run | Change | tx_clk default s1 / s2 | tx_clk `-nowidelut` s1 / s2 | core_clk s1 / s2 |
|---|---|---|---|---|
| 13 | committed RTL, rerun | 152.39 / 151.26 | 151.86 / 143.25 | 191.20 / 191.79 |
| 14 | generator chunk fields registered per state, pointer chunk queue, rotate stage that moves each chunk to its byte phase mod 5, packer inserting at one of two fixed places | 156.37 / 155.79 | 148.72 / 160.23 | 212.13 / 174.49 |
| 15 | second reply stage with the window checks registered, replay timer expiry flag, batch end check over two clocks | 158.25 / 148.41 | 160.64 / 139.31 | 217.06 / 207.99 |
| 16 | EBR outputs registered again in fabric flops, framer output chosen and realigned on separate clocks | 162.95 / 164.12 | 145.45 / 161.52 | 200.72 / 193.09 |
| 17 | skid buffers with head and tail valid flags, so only pop steers the head | 170.56 / 164.42 | 165.07 / 157.48 | 209.51 / 197.55 |
| 18 | message and line word counts formed unconditionally at the choice, picked a clock later | 174.92 / 166.56 | 161.66 / 156.96 | 183.42 / 207.90 |
| 19 | byte phase from a table, crc kept as state and word terms | 172.18 / 180.28 | 156.13 / 157.36 | 183.15 / 183.49 |
| 20 | free space and window checks registered apart, ack_addr from snapshots one clock old | 180.64 / 181.46 | 167.14 / 162.07 | 207.77 / 207.60 |
| 21 | crc state after a frame's first word precomputed, table lookups decided a clock ahead | 172.35 / 181.55 | 168.07 / 173.25 | 201.21 / 201.65 |
| 22 | replay buffer of 3,584 words in eight separate blocks with a registered bank mux | 178.67 / 177.05 | 162.71 / 169.92 | 215.98 / 223.76 |
| 23 | `no_rw_check` on the buffer and table blocks, prefetch hit registered | 177.81 / 180.57 | 170.44 / 173.91 | 195.20 / 202.06 |
| 24 | chunk byte count kept in one register, head and data accepts split | 184.98 / 183.45 | 158.48 / 187.41 | 190.11 / 208.55 |
| 25 | run 24 with comments reworded (RTL as it stands) | 184.98 / 183.45 | 158.48 / 187.41 | 190.11 / 208.55 |

In run 1 the critical path ran from the line FIFO output through the partial-write prefix (a modulo-5 adder chain) into the header shifter. In run 2 the prefix of a message frame was written as a 256-step loop that synthesized as a priority chain, which run 3 replaced with a table of nibble residues. The CRC over five bytes was the next limit (13 LUT levels) until run 5 flattened it. In run 6 the limit was the prefetch compare feeding the address of the ten buffer EBRs, and in runs 7 and 8 it was the packer's fill count and then the framer's frame selection into the FIFO read side.

Run 12 registered the frame table output, which had set the path of run 11 (EBR clock-to-out into the free-space pointer), but both flows came out slower, so it was reverted. Runs 11 and 13 have the same logic and differ only in one comment line, which moves the source line numbers in the cell names. Their tx_clk differs by 8 MHz, so differences of that size between runs are placement noise.

In run 13 the paths ran from the skid buffers through the framer's frame choice and chunk handshake, and from the packer's pop and room flags through its count and buffer select. Run 14 removed the variable insertion point from the packer. The count of bytes in the buffer always equals the frame's byte count so far mod 5, plus whole words, so the rotate stage shifts each chunk by its own phase (0 to 4 bytes) and the packer inserts it either at that place or 5 bytes higher. The packer state became a word count and a phase, and its flags are formed for all four pop and take outcomes from registers. Runs 15 to 18 moved the limit through the reply checks, the batch end check, the skid head select and the choice of word count. Each of these decisions is rare or has slack, so each now takes one more clock.

Run 20 showed the next wall. A DP16KD read without its output register has a clock-to-out of 4.26 ns in the nextpnr model, and yosys maps no output register. A block output must therefore reach a flop with no logic in between, and the depth cascade of the 4,096-word buffer (2K x 9 blocks behind a mux) and the read-write collision logic that yosys adds in front of the block outputs both broke that (the LUT between DOB and the flop went away with `no_rw_check`). Runs 22 and 23 gave every block its own array and set `no_rw_check`, after which the worst path is

```
Info:   clk-to-q  0.40  0.40 Source framer.crc_slot_TRELLIS_FF_Q.Q
Info:      logic  0.18  1.52 Source framer.pack_pop_LUT4_Z.F
Info:      logic  0.18  2.32 Source framer.pack_room_LUT4_A.F
Info:      logic  0.18  2.53 Source framer.pack_take_LUT4_Z.F
Info:      logic  0.18  3.67 Source framer.stage_load_LUT4_Z.F
Info:      logic  0.18  4.23 Source framer.stage_data_TRELLIS_FF_Q_LSR_LUT4_Z.F
Info:      setup  0.29  5.41 Source framer.stage_data_TRELLIS_FF_Q_19.LSR
Info: 1.58 ns logic, 3.82 ns routing
```

(run 25, seed 1). The packer's take still depends on the same clock's pop, and the rotate stage loads only when the packer takes, so the take fans out to all 104 stage bits, here through the sync reset that yosys uses for the zero fill of the rotate. The next step is a two-entry rotate stage, so that its load depends only on registered state. In `-nowidelut` seed 1 the limit is the crc state (six LUT levels after `pack_first`).

## Behaviour changed by the pipelining

The frame formats, the protocol and the order of events are unchanged, but several steps take longer.

| Step | Change |
|---|---|
| reply from the status receiver to its effect | one clock more |
| frame table lookup, issue to answer | one clock more (three clocks) |
| prefetched frame to its start | one clock more |
| framer output, packer to word_valid | one clock more |
| replay buffer read to link_word | one clock more, plus one for the bank mux |
| batch end events | at most every third clock instead of every clock |
| free space check | two clocks older |
| frame window check and build_seq | one clock older |
| replay buffer | 3,584 words (17.5 KiB) in 8 EBR instead of 4,096 words (20 KiB) in 10 |

A failure event still waits while a batch end is ripe, so a slot acknowledgement never falls behind a failure it preceded before. When the framer starts a frame, the words not yet in the buffer are the tail of the previous frame in the chunk queue, rotate stage, packer and output registers (about 11 words), the new frame (at most 67 words) and the few words that the older write address misses, about 80 in all against the 128-word margin. The older acknowledgement address can only understate the space. A lookup decided on an outdated check reads a committed entry and is tagged with its sequence number. The `no_rw_check` attribute is safe because a buffer word is read only after its frame is committed, and a table entry only for a committed frame inside the 1,000-frame window.

## Checks

`make -f mk/egr.mk egr-lint` is clean and `make -f mk/egr.mk egr-test` gives `83 passed, 0 failed` on run 25. The unit test caught one fault during the work: when the table lookup was first decided a clock ahead, a finished acknowledgement lookup also blocked the next fetch, so the acknowledgement lookups starved the prefetch, and the test failed with `4 passed, 5 failed` (no slot event on a clean link, then the time limit). The top-level testbench was built with the command of `mk/tb.mk` into `build/egr_timing/tb_obj` and run with `python3 tests/top/run_tb.py --set smoke --only egress_replay mixed_stalls queued_latency`, which gave `13 passed, 0 failed` (egress_replay 3, mixed_stalls 5, queued_latency 5). That binary was built from the RTL of run 24, which differs from run 25 only in comments.

## Not checked

tx_clk misses 200 MHz in every run, so `make egr-ooc` still exits non-zero. Only seeds 1 and 2 were run. The placement noise seen between runs 11 and 13 (8 MHz) applies here too, so single-run differences of that size mean little. The primitives outside `egr_core` (ECLKSYNCB, CLKDIVF and the ODDRX2F gearboxes) are not timed here, and the whole-card placement was not rerun. The unit test does not fill the replay buffer by space, because the 1,000-frame window of 3-word status frames (3,000 words) stops the sender first, and neither test reaches the 128-word margin. The throughput cost of the longer lookup and prefetch steps on back-to-back short frames was not measured.

## Link rate (runs 26 to 29)

A full write is 15 link words, but the link carried one every 16 tx_clk cycles, so full writes were capped at 4.8 Gb/s. The rate check added to `egr_link_tb` counts the words that its receiver model deserializes from the ODDRX2F outputs between frame starts, over 200 full writes offered back to back with the message stream idle. core_clk runs at 125 MHz during the rate checks, because at 90 MHz a full line of 9 words arrives at exactly the link rate. On the committed framer and sender the check failed as expected:

```
full writes: 3200 tx_clk cycles for 200 frames, 16.00 a frame
FAIL at 58609240: full writes at 15 tx_clk cycles a frame (3200 for 200)
126 passed, 2 failed
```

Two places added one idle word a frame. In the framer the CRC slot stopped the packer, and the next frame's first chunk could enter only after the last pop, so its first pop (which leaves no word) came a clock after the slot. Frames whose prefixed stream ends on a word boundary (prefix 4, every full write) then lost a clock, while other frames hid it behind their flush word. In the sender a frame started only at a gap, a clock after the last word of the one before.

The framer now takes the next frame's first chunk on the clock of the last pop and lets that frame's first pop share the CRC slot when no flush word is due (`crc_hold`). The sender chains the next frame on the clock after the last word when its prefetched entry matches `tx_seq_next` (`prefetch_next_hit`). The chain decision first set the tx_clk limit (run 26, `send_left` into the `tx_seq` enables), so `send_last` is now a register. The frame window check then led (run 27), so `window_ok` became an equality of `build_seq` against `window_end = ack_seq + 1000`, formed a clock earlier. This is exact because `build_seq` steps by one and `ack_seq` only advances. Run 28 was limited by the packer take, which now gets its qualifier for both pop outcomes from registers (run 29).

| Run | Change | tx_clk default s1 / s2 (MHz) | tx_clk `-nowidelut` s1 (MHz) | core_clk s1 (MHz) |
|---|---|---|---|---|
| 25 | committed RTL, as recorded above | 184.98 / 183.45 | 158.48 | 190.11 |
| 25 | committed framer and sender read from a copy under `build/` | 187.09 | | 219.68 |
| 26 | CRC slot shared, frames chained in the sender | 182.55 | | 213.63 |
| 27 | `send_last` registered | 184.81 | | 223.06 |
| 28 | window check as an equality | 168.29 | | 204.67 |
| 29 | packer take formed from registers (RTL as it stands) | 187.30 / 189.00 | 187.51 | 218.91 |

Run 29 seed 1 is `make -f mk/egr.mk egr-ooc` in both flows, and seed 2 is the same yosys and nextpnr commands by hand on the RTL before one comment in `egr_sender.v` was reworded. The default flow stays the one `make egr-ooc` uses. On seed 1 it is 0.21 MHz behind `-nowidelut`, which is well inside the placement noise, and `-nowidelut` was not run on seed 2. The run 25 copy differs from run 25 only in the source path, and its 2 MHz gap is placement noise of the kind noted above. Run 29 worst path:

```
Info:   clk-to-q  0.40  0.40 Source sender.burst_left_TRELLIS_FF_Q_1.Q
Info:      logic  0.18  2.14 Source sender.prefetch_hit_LUT4_C_D_LUT4_Z.F
Info:      logic  0.18  3.76 Source sender.read_addr_LUT4_Z_7.F
Info:      setup  0.29  5.34 Source sender.read_bank_q_TRELLIS_FF_Q_1.LSR
Info: 1.58 ns logic, 3.76 ns routing
```

Run 29 uses 4,202 TRELLIS_COMB (3,258 LUT4 in yosys), 2,589 TRELLIS_FF, 10 DP16KD and no MULT18X18D.

| Frame | Words | Before (tx_clk a frame) | After (tx_clk a frame) |
|---|---|---|---|
| full write, 200 frames | 15 | 16.00 | 15.00 |
| table of 32 entries, 16 frames | 67 | 68.00 | 67.00 |
| partial write of 1 word, 20 frames | 5 | 8.00 | 8.00 |
| partial write of 2 words | 6 | 8.00 | 8.00 |
| partial write of 3 words | 8 | 9.35 | 8.00 |
| partial write of 4 words | 9 | 10.00 | 9.30 |
| partial write of 5 words | 11 | 12.00 | 11.00 |
| partial write of 6 words | 13 | 14.00 | 13.00 |
| partial write of 7 words | 14 | 15.00 | 14.00 |
| partial write of 8 words | 16 | 17.00 | 16.00 |

The full write and table figures are checks. The partial write figures are printed only, because writes of 1, 2 and 4 words still miss their word counts. A short frame waits for its frame table lookup: the lookup for the next frame issues only after that frame is committed and the current one has started, a usable hit follows about seven clocks later, and the table port takes one lookup every four clocks, shared with the acknowledgement lookups. The chunk generator also spends about six clocks on a write of one word and seven on one of two words (select, prefix, prepare, two header chunks and the data), which was read from the RTL and not measured apart.

A reply that sets `replay_pending` or `train_pending` on the clock of a chain decision now takes effect after the chained frame, as if it had arrived a clock later.

`make -f mk/egr.mk egr-lint` is clean and `make -f mk/egr.mk egr-test` gives `128 passed, 0 failed` on run 29. The top-level testbench was built with the command of `mk/tb.mk` into `build/egr_rate/obj` and run with `python3 tests/top/run_tb.py --set smoke --only rows8_full_rate egress_replay mixed_stalls`, which gave `9 passed, 0 failed` (mixed_stalls 5, egress_replay 3, rows8_full_rate 1). That binary was built from the RTL of run 29 before one comment in `egr_sender.v` was reworded.

tx_clk still misses 200 MHz, so `make egr-ooc` exits non-zero. Seed 2 was run only for run 29 in the default flow. The rate at the top level with full lines from the core at 90 MHz was not measured, and neither was the effect of the partial write shortfall on the smallest batch at full rate.

## Reserve, partial writes and tx_clk (runs 30 to 35)

Six changes were timed with `make egr-ooc` on the working tree based on commit 6159cff, one after another. Run 30 added the reserve of the replay buffer for table and status frames (`line_allowed`, a second registered space check beside `frame_allowed`). Run 31 brought partial writes to their word counts. Run 32 moved the framer's `pack_prefix` and `pack_crc_first` off the late packer take. Run 33 took the 16-bit subtractions out of the `sent_high` enable. Run 34 moved the framer's `build_seq` count for a line frame from the choice to the prepare step, and run 35 took the frame start out of the prefetch queue's count, each after a place and route of the whole card (below). Seed 2 of runs 32 to 35 is the same nextpnr command by hand with `--seed 2` on the netlist of the run.

| Run | Change | tx_clk (MHz) | core_clk (MHz) |
|---|---|---|---|
| 29 | RTL before these changes, as recorded above | 187.30 / 189.00 | 218.91 |
| 30 | reserve for table and status frames | 177.18 | 228.41 |
| 31 | partial writes at their word counts | 191.06 | 220.51 |
| 32 | prefix and first crc state follow the stage until a take | 189.36 / 191.50 | 202.06 / 216.68 |
| 33 | `sent_high` advanced on registered equalities | 190.80 / 187.06 | 216.22 / 216.08 |
| 34 | a line frame's `build_seq` counted in the prepare step | 193.76 / 189.93 | 219.83 / 219.30 |
| 35 | prefetched entry reloaded a clock after use (RTL as it stands) | 188.18 / 192.60 | 213.40 / 201.29 |

Run 30 changed two registers and the framer's line select, and its 10 MHz drop against run 29 is within the placement noise noted above. Run 31's worst path ran from the packer's `pack_words` through `pack_out_last`, `pack_room` and `pack_take` into the clock enable of the 35 prefix and crc flops. Run 32 loads those flops every clock until a frame's first chunk is taken, so the take steers only the flag. On seed 1 of run 32 the worst path is then a block RAM read straight into its flop, with no logic, and on seed 2 the packer's pop and take into its next flags:

```
seed 1
Info:   clk-to-q  4.26  4.26 Source sender.bank_small.0.0.DOB15
Info:      setup  0.00  5.28 Source sender.small_r_TRELLIS_FF_Q_20.M
Info: 4.26 ns logic, 1.02 ns routing
seed 2
Info:   clk-to-q  0.40  0.40 Source framer.pack_out_valid_TRELLIS_FF_Q.Q
Info:      logic  0.18  2.99 Source framer.pack_take_LUT4_Z.F
Info:      setup  0.00  5.22 Source framer.pack_room_after_pop_TRELLIS_FF_Q.M
Info: 1.32 ns logic, 3.90 ns routing
```

The whole card's worst tx_clk path ran from the sender's `burst_left` through `send_last` and `base_reply` into the `tx_seq` carry and the `sent_high` enable. A frame is new exactly when its number equals `sent_high`, because frames go out in order and a replay starts below it, so run 33 advances `sent_high` by one on `tx_seq == sent_high` or `tx_seq_next == sent_high`, registered a clock ahead. A chained frame is at least three words after either value changed, and a start that follows a frame which did not chain waits one clock, which costs nothing while frames chain.

```
run 33, seed 1
Info:   clk-to-q  4.26  4.26 Source sender.frame_table.0.0.DOB13
Info:      setup  0.00  5.24 Source sender.table_r_TRELLIS_FF_Q_15.M
Info: 4.26 ns logic, 0.98 ns routing
run 33, seed 2
Info:   clk-to-q  0.40  0.40 Source framer.message_prefix_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  5.35 Source framer.head_word_TRELLIS_FF_Q_25.M
Info: 1.13 ns logic, 4.22 ns routing
```

The seed 2 path of run 33 is the header shift of the prepare step (five LUT levels), which selects between the line and the message prefix. In run 35 both seeds are limited by a block RAM read straight into its flop (`bank_small` on seed 1, 5.31 ns, and `frame_table` on seed 2, 5.19 ns). tx_clk still misses 200 MHz, so `make egr-ooc` exits non-zero, but it is at least 25% above the 150 MHz clock on both seeds. The block RAM read leaves 0.74 ns for routing at 200 MHz, so that path depends only on how close the flop is placed to the block, unless the block's own output register is used, which yosys does not map. Run 35 uses 4,227 TRELLIS_COMB (3,253 LUT4 in yosys), 2,583 TRELLIS_FF, 10 DP16KD and no MULT18X18D.

The event FIFO's reset into its full flag, the other path of the whole card, lies in `cdc_fifo.v` and was not changed.

### Whole card, seed 1

`make pnr FLOW_SEED=1` places and routes the whole card with the committed floorplan. On the RTL of run 33 tx_clk failed:

```
ERROR: Max frequency for clock  '$glbnet$egress.tx_clk': 135.32 MHz (FAIL at 150.01 MHz)
Info:   clk-to-q  0.40  0.40 Source egress.core.line_skid.head_TRELLIS_FF_Q_60.Q
Info:      logic  0.18  3.42 Source egress.core.framer.select_line_LUT4_Z.F
Info:      setup  0.00  7.39 Source egress.core.framer.build_seq_TRELLIS_FF_Q_12.CE
Info: 1.65 ns logic, 5.74 ns routing
```

Run 31 had moved the `build_seq` count of a line frame into the choice, so the line header, the mark room and the choice itself drove the enable of all 16 bits, across the egress corner. Run 34 counts it in the prepare step, a clock later, as the prefix step did before, and the window check sees it no later than before. On the RTL of run 34 the card met tx_clk, and its worst path led from the frame start into the prefetch queue count:

```
Info: Max frequency for clock  '$glbnet$egress.tx_clk': 161.34 MHz (PASS at 150.01 MHz)
Info:   clk-to-q  0.40  0.40 Source egress.core.sender.burst_left_TRELLIS_FF_Q_1.Q
Info:      logic  0.18  4.57 Source egress.core.sender.prefetch_load_LUT4_Z.F
Info:      setup  0.00  6.20 Source egress.core.sender.queue_count_TRELLIS_FF_Q_2.DI
Info: 1.84 ns logic, 4.36 ns routing
```

Run 35 therefore reloads the prefetched entry only on the clock after it is used, from registers alone, which still leaves a chained frame of three words its entry in time. On its RTL the worst tx_clk path of the card is the header shift of the prepare step:

```
Info: Max frequency for clock  '$glbnet$egress.tx_clk': 163.35 MHz (PASS at 150.01 MHz)
Info:   clk-to-q  0.40  0.40 Source egress.core.framer.line_prefix_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  6.12 Source egress.core.framer.head_word_TRELLIS_FF_Q_43.DI
Info: 1.65 ns logic, 4.47 ns routing
```

| Clock (seed 1) | Commit 67d024a | RTL of run 33 | RTL of run 34 | RTL of run 35 | Constraint |
|---|---|---|---|---|---|
| tx_clk | 157.95 | 135.32 | 161.34 | 163.35 | 150 |
| rx_clk | 174.19 | | 158.81 | 154.97 | 150 |
| sdram_clk | 129.25 | | 134.37 | 120.02 | 125 |
| core_clk | 84.45 | | 83.01 | 78.11 | 90 |

The 67d024a column is from the record "Whole-card place and route". Only seed 1 was run here, each in 16 to 19 minutes, and the run 33 figures other than tx_clk were not kept. On the RTL of run 35 sdram_clk failed on seed 1, on a path from a staging channel's reset copy (6.86 ns of its 8.34 ns is routing), which the egress changes did not touch but which moved with the placement. The other three seeds were not run, so whether tx_clk and sdram_clk meet on the committed seed and one other is not known.

### Partial writes

A short frame waited for its frame table lookup and for the chunk generator. Two changes bring partial writes to their word counts:

* The sender looks frame table entries up ahead of the transmitter, in sequence order, into a queue of four entries behind the prefetched one. A lookup is issued at most every other clock, so each decision is made from the fetch pointer and count that the last one left, and a replay start or a new sequence base flushes the queue and drops the lookups in flight. The prefetched entry is always the next frame, so a frame starts or chains on `prefetch_valid` alone, without the sequence compare. Acknowledgement lookups take every clock that the transmitter does not use.
* The framer takes a line's prefix and header length at the choice, from the line header, and goes straight to the prepare step. Only messages, whose prefix needs the residues of the payload length, keep the prefix step. A line frame now costs two clocks before its chunks instead of three.

The unit test now checks every partial write size. Before and after, from `make egr-test` (tx_clk cycles for 20 frames back to back):

| Words | Link words a frame | Before | After |
|---|---|---|---|
| 1 | 5 | 160 | 100 |
| 2 | 6 | 160 | 120 |
| 3 | 8 | 160 | 160 |
| 4 | 9 | 186 | 180 |
| 5 | 11 | 220 | 220 |
| 6 | 13 | 260 | 260 |
| 7 | 14 | 280 | 280 |
| 8 | 16 | 320 | 320 |

The same testbench on a copy of the earlier framer, sender and core gave `137 passed, 5 failed`: writes of 1, 2 and 4 words and the two checks of the reserve. On the RTL of runs 32 to 35 `make egr-lint` is clean and `make egr-test` gives `142 passed, 0 failed`.

## Status queue and event back pressure (run 36)

The egress link now takes status messages out of the message stream into a status queue of 32 frames between two skids on tx_clk (`egr_status_queue`), and the sender starts a status frame only while fewer than 26 are unacknowledged, keeping their sequence numbers in a 32-entry distributed RAM. The message FIFO carries two more bits a word (status and last). The sender also holds an event until the event FIFO takes it. Before and after were both run as `make egr-ooc EGR_ROOT=<copy> EGR_BUILD=<folder>` from copies of `rtl/` at the same path depth under `build/`, before from commit 21f25a4 and after from the working tree. Seeds 2 to 5 are the same nextpnr command by hand on the netlist of each run.

| Figure | Before (21f25a4) | After (run 36) |
|---|---|---|
| tx_clk seeds 1 to 5 (MHz) | 186.25, 187.51, 190.73, 180.83, 186.25 | 190.66, 182.22, 190.59, 179.73, 192.53 |
| tx_clk mean, worst (MHz) | 186.31, 180.83 | 187.15, 179.73 |
| core_clk seeds 1 to 5 (MHz) | 229.52, 254.19, 242.48, 235.35, 255.17 | 232.67, 228.99, 239.35, 239.98, 259.07 |
| TRELLIS_COMB (seed 1) | 4,331 | 4,866 |
| TRELLIS_FF | 2,635 | 2,855 |
| TRELLIS_RAMW | 60 | 89 |
| DP16KD | 10 | 10 |

The before figures differ from run 35 (188.18 and 192.60 MHz) only in the source path that names the cells. The first version of the change reached 174.70, 191.86 and 172.41 MHz on seeds 1 to 3, limited on seeds 1 and 3 by the framer's batch end choice into the clock enable of the 18 mark flops (5 LUT levels, 4.4 ns of routing). The mark slot and sequence number now load at every choice and count only with `mark_valid`, after which seed 1 reached 180.86 MHz and was limited by the new status count, a subtraction of the sequence queue pointers added to the pending count and compared, three carry chains in series:

```
Info:   clk-to-q  0.40  0.40 Source sender.status_head_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  5.53 Source sender.status_allowed_TRELLIS_FF_Q.DI
Info: 2.12 ns logic, 3.41 ns routing
```

Run 36 keeps one count of status frames offered and not yet acknowledged, which steps by one, and compares it with two constants. Its worst tx_clk path is a block RAM read straight into its flop on seeds 1, 3 and 5 (`sender.bank_small`, 4.26 ns clock-to-out), and the packer's pop and take on seeds 2 and 4, none of them in the new logic. Over five seeds tx_clk is unchanged within the placement noise noted above, and still misses 200 MHz, so `make egr-ooc` exits non-zero before and after. The unit grows by 535 TRELLIS_COMB (the second skid, the queue, its word select and the sequence number RAM), so the egress LUT estimate is exceeded further. No split was measured.

`make egr-lint` is clean. `make egr-test` gave `142 passed, 0 failed` on the RTL of 21f25a4 (same testbench, built by hand from the copy) and gives `141 passed, 1 failed` on run 36. The failing check queues 1,100 status frames with acknowledgements withheld and expects at least 900 of them to go out, up to the 1,000-frame window. With the status limit 26 go out:

```
FAIL at 433989940: the window fills while acknowledgements are withheld (26)
```

The limit makes the 1,000-frame window unreachable by any traffic (at most 460 line frames, the tables of four slots and 26 status frames), so that check tests the behaviour that E2 removed. It was left as it is, and the unit testbench needs a test of the status queue in its place. A copy of the testbench under `build/` (not in the tree) with the E2 case added, 48 status frames and then a table of 16 frames queued while the lines hold their share and the acknowledgements are withheld, gave before and after:

| Case | 21f25a4 | Run 36 |
|---|---|---|
| table frames delivered during the hold | 15 of 16 | 16 of 16 |
| status frames delivered during the hold | 48 | 26 |
| status frames delivered after the hold | 48 | 48 |

In that copy the table frames that pass status frames also show as 38 order errors, because its receiver expects the messages in the order queued. The rate checks of the unit test are unchanged (full writes 15.00 tx_clk a frame, table frames 1,072 tx_clk for 16).

On run 36 `make tb-smoke TB_BUILD_JOBS=4 TB_RUN_JOBS=4` gives `103 passed, 0 failed` over the 29 tests (470 s), `make tb-icarus-reset` passes, `make core-boundaries` passes with 259 registered connections and 11 crossings (one connection more than the 258 recorded for 58d4c39 in the boundary record, as the egress link now uses `message_last`), and `make pack-check` packs the card in 57,731 TRELLIS_COMB, 35,738 TRELLIS_FF, 342 TRELLIS_RAMW and 206 DP16KD. The whole card was not placed and routed, so its tx_clk figure on the committed seed is not known.

No test in the tree fills the event FIFO. In a second copy of the unit testbench under `build/`, the FIFO's write_valid (and on run 36 the sender's event_ready) were forced low while three batches were sent and acknowledged, and released afterwards:

| Case | 21f25a4 | Run 36 |
|---|---|---|
| slot events while the FIFO refuses | 0 | 0 |
| slot events after the release | 0 of 3 (`every batch end acknowledged` fails) | 3 of 3 |

## Packer take and flags a clock ahead (runs 37 and 38)

The whole card at commit 8a3a5e8, whose RTL, constraints and flow scripts are those of d5aaf3a, was placed and routed with `make pnr` on seeds 1 to 4. tx_clk reached 163.59, 162.52, 139.61 and 144.43 MHz against 150 MHz, so seeds 3 and 4 failed. On both the worst tx_clk path lay inside the framer's packer, eight LUT levels and 7.16 ns from `pack_out_valid` to `pack_room`:

```
seed 3
    clk-to-q  0.40  egress.core.framer.pack_out_valid_TRELLIS_FF_Q
    logic     0.18  egress.core.framer.pack_pop_LUT4_Z
    logic     0.18  egress.core.framer.pack_last_LUT4_C
    logic     0.18  egress.core.framer.pack_room_LUT4_A
    logic     0.18  egress.core.framer.pack_take_LUT4_Z
    (four flags_next LUTs)
    setup     0.00  egress.core.framer.pack_room_TRELLIS_FF_Q
1.84 ns logic, 5.33 ns routing
```

The pop was a LUT of `pack_out_valid` and `crc_hold`. The take was formed after it from `pack_last`, `pack_words` and both room flags, and the next flags were selected by the take, so the pop, the take and the flag select were in series on every clock.

Run 37 takes the pop and both take decisions out of the clock that uses them:

* `pack_room` and `pack_room_after_pop` are replaced by `pack_take_now` and `pack_take_after_pop`, which already include the frame end held in `pack_last`. The flag function is given the frame end after each of the four pop and take outcomes, which is formed from registers as well, so the take is one select by the pop.
* `pack_pop` is a flop. It is loaded with the next out-valid flag unless a crc slot will be held (the condition that `crc_hold` registered before), so it equals `pack_out_valid && !crc_hold` on every clock, and `crc_hold` is gone.
* The flags look at the byte phase only to see whether the part word holds 4 bytes, so the packer and the rotate stage keep that one bit instead of the 3-bit phase.
* The held flags are the flag registers themselves.

Run 37 raised tx_clk to 148.17 MHz on seed 3 and 153.21 MHz on seed 4. On seed 3 the worst tx_clk path was then the take into the load of the rotate stage, which reaches its 104 flops through the sync reset of the zero fill:

```
Info:   clk-to-q  0.40  0.40 Source egress.core.framer.stage_valid_TRELLIS_FF_Q.Q
Info:      logic  0.18  1.31 Source egress.core.framer.pack_take_after_pop_LUT4_B.F
Info:      logic  0.18  2.55 Source egress.core.framer.pack_take_LUT4_Z.F
Info:      logic  0.18  3.81 Source egress.core.framer.stage_load_LUT4_Z.F
Info:      logic  0.18  5.32 Source egress.core.framer.stage_data_TRELLIS_FF_Q_3_LSR_LUT4_Z.F
Info:      setup  0.29  6.75 Source egress.core.framer.stage_data_TRELLIS_FF_Q_22.LSR
Info: 1.40 ns logic, 5.35 ns routing
```

Run 38 therefore also keeps the chunk queue's not-empty state in a flop of its own, set from the next fill count, so the stage load is formed from flops alone and the sync reset of `stage_data` is three LUT levels deep instead of four.

The framer's output is unchanged. `make egr-test` prints the same lines on d5aaf3a and on runs 37 and 38, apart from the simulator's wall time, including full writes at 15.00 tx_clk a frame, partial writes of 1, 2 and 4 words at 5, 6 and 9 link words, and table frames at 1,072 tx_clk for 16. A random co-simulation of the framer of d5aaf3a against each run (a testbench under `build/`, not in the tree, Icarus Verilog, 400,000 clocks a seed with random line headers, messages, back pressure and resets) found no difference in any output on three seeds, about 52,000 words and 1,900 frames a seed. With the stage's frame end left out of run 37's flags for a pop and a take on the same clock, it reported 1,266 mismatches on the first seed. A bounded equivalence check of the framers of d5aaf3a and run 37 with SymbiYosys was stopped after it had cleared 13 clocks from reset.

### Results

Out of context, `make egr-ooc` on d5aaf3a and on each run, with seeds 2 to 5 run by hand with the same nextpnr command on the netlist of the run:

| Figure | d5aaf3a | Run 37 | Run 38 |
|---|---|---|---|
| tx_clk seeds 1 to 5 (MHz) | 186.71, 188.75, 179.73, 192.53, 188.93 | 191.06, 189.97, 185.46, 189.54, 180.38 | 192.42, 189.50, 176.87, 180.86, 191.42 |
| tx_clk mean, worst (MHz) | 187.33, 179.73 | 187.28, 180.38 | 186.21, 176.87 |
| core_clk seeds 1 to 5 (MHz) | 245.58, 236.85, 237.08, 210.88, 246.61 | 233.81, 244.14, 236.74, 256.41, 230.79 | 217.77, 245.34, 238.83, 263.78, 197.20 |
| TRELLIS_COMB, TRELLIS_FF (seed 1) | 5,036, 2,858 | 5,016, 2,862 | 5,012, 2,863 |
| DP16KD | 10 | 10 | 10 |

Before, seed 1 was limited by the framer (`crc_hold` through the take into the sync reset of `stage_data`). On run 37 no seed is limited by the framer: the worst paths are block RAM reads of the sender on seeds 1 and 4, and paths in the sender and the status queue on the others. On run 38 the worst paths are block RAM reads of the sender on seeds 1 and 2, the status queue's `mode` on seeds 3 and 4 and the sender's `burst_left` on seed 5. Over five seeds tx_clk is unchanged within the placement noise noted above, and tx_clk still misses 200 MHz, so `make egr-ooc` exits non-zero on every run.

Whole card, `make synth`, then `make pnr FLOW_SEED=3` and `make pnr FLOW_SEED=4` side by side, on the working tree based on d5aaf3a. The 8a3a5e8 column is the run described above.

| Clock (MHz) | Seed 3, 8a3a5e8 | Seed 3, run 37 | Seed 3, run 38 | Seed 4, 8a3a5e8 | Seed 4, run 37 | Seed 4, run 38 | Constraint |
|---|---|---|---|---|---|---|---|
| tx_clk | 139.61 | 148.17 | 170.10 | 144.43 | 153.21 | 161.66 | 150 |
| rx_clk | 166.44 | 176.34 | 171.32 | 177.87 | 180.60 | 168.66 | 150 |
| sdram_clk | 150.74 | 157.31 | 152.32 | 156.13 | 153.09 | 160.77 | 125 |
| core_clk | 92.35 | 84.64 | 90.70 | 93.79 | 94.30 | 88.45 | 90 |

Each place and route took about 15 minutes. Run 38 met tx_clk on both seeds. Its worst tx_clk path on seed 3 runs in the sender (`retrain_timer` to `failure_pending`, 5.88 ns), and on seed 4 through the framer's byte phase table (`chunk_bytes` to `queue_step`, 6.19 ns). Seed 3 of run 38 met every clock. On seed 4 of run 38 and seed 3 of run 37 core_clk failed, on `core.pass_two.lane[3].unit.read_pointer` to `rows` in run 38 (11.31 ns, of which 9.47 ns is routing), whose RTL is unchanged. On 8a3a5e8 core_clk reached 90.33 to 93.79 MHz over four seeds, so its margin is small and moves with the synthesis and placement of the egress. The card uses 57,987 TRELLIS_COMB and 35,761 TRELLIS_FF on run 38 (seed 3), against 57,982 and 35,756 on 8a3a5e8.

`make egr-lint` is clean on both runs. `make tb-smoke TB_BUILD_JOBS=4` gave `115 passed, 0 failed` over its 32 tests on both runs, and `make core-boundaries` passed on both.

### LUT levels

`scripts/lut_levels.py` now takes `--under`, which counts only the flops whose cell names begin with a prefix, and `--source` (added at the same time for the ingress), which lets a cell type such as the kept `clk_reset_copy` start a path instead of failing the run. On the whole-card netlist the framer's flops are counted with

```
python3 scripts/lut_levels.py build/flow/irbid_top.json --top irbid_top --under egress.core.framer. \
    --source clk_reset_copy --source '$_TBUF_' --source ODDRX2F --source ODDRX1F --source IDDRX2F \
    --source DELAYF --source EHXPLLL --source CLKDIVF --source ECLKSYNCB --show 40 --max 5
```

Every framer flop is on tx_clk. On the netlist of 8a3a5e8 the check fails with `lut_levels: 8 levels, limit 5` on `pack_room`, and it still fails on runs 37 and 38, with `lut_levels: 7 levels, limit 5`. Flops deeper than five levels, by register:

| Register | 8a3a5e8 | Run 37 | Run 38 |
|---|---|---|---|
| `pack_room`, `pack_take_now` | 1 (8 levels) | 0 | 1 (6) |
| `pack_room_after_pop`, `pack_take_after_pop` | 1 (7) | 1 (6) | 1 (6) |
| `pack_high_after_pop`, `pack_high`, `pack_out_valid`, `pack_words` | 4 (7) | 0 | 0 |
| `pack_buffer` | 128 (6) | 0 | 0 |
| `pack_crc_first` | 3 (6) | 0 | 0 |
| `crc_data` | 1 (6) | 0 | 0 |
| `crc_state` | 10 (7) | 10 (7) | 10 (7) |
| `head_word` | 23 (7) | 10 (7) | 17 (7) |
| `head_high` | 0 | 1 (6) | 0 |
| `gen_phase` | 2 (6) | 1 (6) | 2 (7) |
| `queue_step` | 0 | 2 (6) | 6 (7) |
| all framer flops | 173 | 25 | 37 |

In the card the packer's take flags remain one level over the limit of five. The other deep endpoints are the crc update (a 64-input XOR behind the first-word select), the header shift of the prepare step and the byte phase table of the chunk generator, none of them in the packer's feedback. Synthesized alone (`yosys -p "read_verilog rtl/egr_framer.v; synth_ecp5 -nowidelut -top egr_framer -json <file>"`), the framer of each run passes `lut_levels.py --max 5`, its deepest endpoint being `message_prefix` at five levels, and the framer of d5aaf3a passed as well, with `pack_room` at five levels. The whole-card mapping is deeper and moves with unrelated changes. The unchanged rest of the card maps to 84 endpoints at ten levels and 509 at nine on run 37, and 66 and 366 on run 38, against 34 and 248 on 8a3a5e8, most of the growth being in the combiner lanes at nine levels, so the framer is checked on the whole-card netlist. Why abc9 maps the framer deeper in the card than alone was not examined.

### Not checked

Seeds 1 and 2 of the whole card were not run on runs 37 and 38, so whether every clock meets on the committed seed is not known, and core_clk failed on one of the two seeds of each run. The co-simulation and the bounded check are not part of the tree, and the bounded check covers only 13 clocks. The unit tests check the framer only at its outputs.

## Replay buffer for four tables and timer probe (run 39)

The replay buffer grows to 7,168 words (35 KiB) in 16 EBR, so that the tables of all four batch slots fit beside the lines' share, and a timer expiry now sends a probe, the oldest unacknowledged frame alone, instead of a full replay. Bits 35:0 sit in three banks of 2,048 words (four 2K x 9 blocks each) and one bank of 1,024 words (two 1K x 18 blocks). Bits 39:36 sit in two 8K x 2 blocks, of which 7,168 words are used. Two 4K x 4 blocks would hold the same bits, but a depth of 7,168 would then need a mux between their outputs, while each 8K x 2 block covers every address. Addresses are 13 bits and wrap at 7,168, and the bank follows from address bits 12:11. As before, each block output goes into a fabric flop and the bank is chosen a clock later, now by a 4:1 mux. The frame table entry grows to 20 bits (13-bit start, 7-bit length) in one 1K x 18 block and one block used as 1K x 2. The sender now has 18 EBR, 8 more than the 10 of the first release, which the staging write FIFOs gave up (run record "Out-of-context timing of sdr_stage", section "Staging write FIFOs in distributed RAM").

The probe reuses the replay path. At the start of its resync burst the sender notes the frame that was due (`resume_seq`), and from the third clock of the burst the frame fetch and `tx_seq_next` jump from the probe to that frame, unless the probe is that frame itself because the last outstanding frame was acknowledged as the replay started.

The first build (run 39a) lost tx_clk on the enables of the 16 `sent_high` flops, which were formed from the whole frame start decision. It was the worst path on seeds 1 to 3:

```
run 39a, seed 1
clk-to-q  0.40  0.40 Source sender.replay_pending_TRELLIS_FF_Q.Q
logic  0.18  1.60 Source sender.gap_settled_LUT4_B_C_LUT4_Z.F
logic  0.18  2.63 Source sender.gap_settled_LUT4_B_C_LUT4_D.F
logic  0.18  4.21 Source sender.start_is_new_LUT4_C.F
logic  0.18  4.84 Source sender.start_is_new_LUT4_C_Z_LUT4_C.F
setup  0.00  5.39 Source sender.sent_high_TRELLIS_FF_Q_2.CE
1.12 ns logic, 4.28 ns routing
```

Run 39 takes the new-frame decision into one flop, `sent_new`, and steps `sent_high` on the next clock. A frame that chains on a 3-word frame reads `chain_is_new` on that clock, so the compare also takes `sent_new`. When a new frame has just started, the next frame is always the one after it, because the jump of a probe follows an old frame only. The worst paths of run 39 are block RAM reads of the sender into their output flops on seeds 1, 3 and 4, the framer's header on seed 2 and the status queue's read into the merged skid on seed 5:

```
run 39, seed 1
clk-to-q  4.26  4.26 Source sender.frame_table.0.0.DOB8
setup  0.00  5.11 Source sender.table_r_TRELLIS_FF_Q_16.M
4.26 ns logic, 0.85 ns routing
run 39, seed 2
clk-to-q  0.40  0.40 Source framer.message_prefix_TRELLIS_FF_Q_2.Q
(five LUT levels of the header select)
setup  0.00  5.49 Source framer.head_word_TRELLIS_FF_Q_37.M
1.31 ns logic, 4.18 ns routing
```

### Results

`make -f mk/egr.mk egr-ooc` (seed 1) on commit ccf21bd and on each run, with seeds 2 to 5 run with the same nextpnr command on the netlist of each, all on the same machine. Run 39a was not placed with seed 5.

| Figure | ccf21bd | Run 39a | Run 39 | Target |
|---|---|---|---|---|
| tx_clk seeds 1 to 5 (MHz) | 192.42, 189.50, 176.87, 180.86, 191.42 | 185.49, 177.94, 170.53, 194.82 | 195.50, 182.08, 188.79, 191.57, 192.57 | 200 |
| tx_clk mean, worst (MHz) | 186.21, 176.87 | 182.20, 170.53 (four seeds) | 190.10, 182.08 | |
| core_clk seed 1 (MHz) | 217.77 | 203.92 | 219.97 | 120 |
| LUT4, PFUMX, L6MUX21 (yosys) | 3,590, 368, 10 | | 3,675, 370, 13 | |
| TRELLIS_COMB, TRELLIS_FF (seed 1) | 5,012, 2,863 | 5,132, 2,928 | 5,127, 2,929 | |
| DP16KD | 10 | 18 | 18 | 18 |
| TRELLIS_RAMW | 109 | 109 | 109 | |

The seeds of ccf21bd give exactly the figures recorded for run 38 above. tx_clk still misses 200 MHz on every seed, so `make egr-ooc` still exits non-zero, as it did before this change. Over five seeds run 39 is 3.9 MHz better on the mean and 5.2 MHz better on the worst seed than ccf21bd, which is within the placement noise noted above, so the larger buffer and the probe cost no tx_clk margin out of context. The unit's logic grows by 115 TRELLIS_COMB and 66 flops.

`make egr-lint` is clean, and `make egr-test` passes on run 39 (`egr_link_tb` 142 passed, every held-acknowledgement test passed). The link test's summary line shows the probe at work: over the same traffic 29 duplicate frames reached the receiver, against 271 with the full timer replay of ccf21bd. A separate testbench under build/, not in the tree, checked the probe at the link: one old frame after each probe's resync burst under a hold and then the new frames, a lost last frame delivered by the probe, a full go-back-N replay on a NAK under a hold and after a retrain, and 208 trials in which the acknowledgement of the last frame reached the sender within six clocks of the expiry while new lines were queued around it. In 16 of them the probe started with nothing outstanding, and none sent a frame twice. A copy of the sender whose NAK also probed, one whose timer replayed in full and one that always took the jump each failed it.

### Whole card

`make synth` and `make pack-check` in a clone, on commit ccf21bd and on the working tree based on it with this change and the staging write FIFOs in distributed RAM (run record "Out-of-context timing of sdr_stage"). The card keeps 206 of the 208 EBR.

| Figure | ccf21bd | This change |
|---|---|---|
| TRELLIS_COMB (packed) | 57,966 | 59,027 |
| TRELLIS_FF (packed) | 35,970 | 36,116 |
| DP16KD | 206 | 206 |
| TRELLIS_RAMW | 362 | 498 |
| LUT4 (yosys) | 46,484 | 46,819 |

flow/floorplan.py still binds all 206 memories, with the two free sites in row 46 (the floorplan document, section "Block RAM", gives the sites).

### Not checked

The whole card was synthesized and packed but not placed and routed with this change, so tx_clk at 150 MHz in the card is not shown. The probe testbench is not part of the tree, and the tests of tables under held acknowledgements are not part of this run.

## Newest-frame probe and table priority (run 40)

The timer's probe is now the last frame sent (`sent_high - 1`) instead of the oldest unacknowledged one, no frame starts in the framer from the probe's resync burst until the probe has been read (`probe_hold` on `frame_allowed` and `line_allowed`), and the expiry waits for a gap at which no table frame is due. A table frame is due while it waits at the status queue with `frame_allowed` high, during the 31 tx_clk cycles that the queue keeps after each table frame, and from the framer's header step (`table_start`) until `sent_high` passes its number. The status queue sends a waiting table frame ahead of waiting status frames instead of taking turns.

The first build (run 40a) formed the probe's number as `sent_high - 1` in front of the fetch and `tx_seq` muxes and gated the expiry with the status queue's flag directly. Seed 3 lost tx_clk on a carry chain from `ack_seq` through the probe muxes:

```
run 40a, seed 3
clk-to-q  0.40  0.40 Source sender.ack_seq_TRELLIS_FF_Q_10.Q
(16-bit carry chain, then four LUT levels)
1.74 ns logic, 3.66 ns routing
```

Run 40b keeps the probe's number in a register (`sent_last`) that steps with `sent_high`, so it is ready at the gap after a 3-word frame. Its worst path on seed 3 ran from the status queue's `table_waiting` through the expiry into the replay timer's reset. Run 40 registers the gate (`probe_allowed`, a clock old, which lets a table frame that has just arrived meet a probe, as the table latency allows). Its worst paths are the sender's replay decision into the reset of `replay_timer` (seeds 1 and 5) and of `probe_fetch` (seed 3), the framer's packer (seed 2) and a frame table read (seed 4):

```
run 40, seed 1
clk-to-q  0.40  0.40 Source sender.training_TRELLIS_FF_Q.Q
setup  0.29  5.37 Source sender.replay_timer_TRELLIS_FF_Q_5.LSR
1.53 ns logic, 3.85 ns routing
```

### Results

`make egr-ooc EGR_BUILD=/var/cache/irbid-part/linkfix/egr` (seed 1) on the working tree based on commit a2d2db3 with each run's RTL, with seeds 2 to 5 run with the same nextpnr command on its netlist, on a shared machine. Seed 1 of the working tree before this change gave 195.50 MHz again, as in run 39.

| Figure | Run 39 | Run 40a | Run 40b | Run 40 | Target |
|---|---|---|---|---|---|
| tx_clk seeds 1 to 5 (MHz) | 195.50, 182.08, 188.79, 191.57, 192.57 | 179.12, 183.49, 185.15, 183.12, 184.16 | 191.79, 188.57, 180.38, 184.06, 191.57 | 186.08, 187.76, 182.22, 189.72, 183.45 | 200 |
| tx_clk mean, worst (MHz) | 190.10, 182.08 | 183.01, 179.12 | 187.27, 180.38 | 185.85, 182.22 | |
| core_clk seed 1 (MHz) | 219.97 | 246.37 | 248.20 | 233.05 | 120 |
| LUT4, PFUMX, L6MUX21 (yosys) | 3,675, 370, 13 | | 3,737, 362, 13 | 3,801, 399, 56 | |
| TRELLIS_COMB, TRELLIS_FF (seed 1) | 5,127, 2,929 | 5,310, 2,955 | 5,239, 2,971 | 5,303, 2,972 | |
| DP16KD | 18 | 18 | 18 | 18 | 18 |
| TRELLIS_RAMW | 109 | 109 | 109 | 109 | |

tx_clk misses 200 MHz on every seed, as on every run since ccf21bd, so `make egr-ooc` still exits non-zero. Run 40 is 4.3 MHz below run 39 on the mean and 0.1 MHz above it on the worst seed, which is within the spread of the seeds (14 MHz on ccf21bd), so the change shows no loss of tx_clk margin out of context that these five seeds can resolve. The unit grows by 176 TRELLIS_COMB and 43 flops. Yosys maps run 40 with 43 more L6MUX21 than run 40b, from the same logic apart from the registered gate.

`make egr-lint` is clean. `make egr-test` on run 40: `egr_link_tb` 167 passed and 0 failed, and every held-acknowledgement test passes except `status_reserve_27`, whose check that every frame starts below 3,456 unacknowledged words still has the limit of the 3,584-word buffer. With table frames ahead of status frames the last of its 26 status frames starts at 3,469 words, inside the specification's 7,040. With that limit at 7,040 in a copy of the testbench the test passes.

### Not checked

The whole card was not synthesized, placed or routed with this change, so tx_clk at 150 MHz in the card is not shown.

## Sequence load copy and block RAM output registers (run 41)

In release 2.0 the least tx_clk margin of the whole card is seed 3 (151.49 MHz), on one net of 6.03 ns from the framer's `seq_load_q` to the load enable of `build_seq` (place and route record, section "String keys with registered egress control (d3be9fb)"). The flop loaded both `header_seq`, which sits beside the framer's state, and `build_seq`, which sits beside the sender's window check, so the placer could put it beside only one of them. Run 41a (ae09a85) gives the sender its own registered copy of `seq_load` and `seq_base` (`build_load`, `build_base`), which loads only `build_seq`, while the framer's copy loads only `header_seq`. Both copies are taken on the same clock as before, so no event moves. Yosys merged the two base copies, which have the same input, so both always blocks carry `keep`, and the sender has 17 more flops. An assertion in the framer compares the two copies on every clock outside reset. A copy of the sender whose `build_base` was one higher made `egr_link_tb` and every held-acknowledgement test fail on it.

Out of context the worst tx_clk paths of seeds 2 and 5 were block RAM reads into fabric flops. A DP16KD read without its output register has a clock-to-out of 4.26 ns in nextpnr's model, and synthesis never maps the output register. Each of the 18 blocks (replay buffer and frame table) already fed a fabric flop with no logic between, loaded on every clock, so run 41 (48f38a4) instantiates every block as `egr_block_ram`, a DP16KD read through its output register (REGMODE_B OUTREG), in place of that flop. The read data still arrives two clocks after the registered address, so no pipeline stage moved and 168 fabric flops went away. One 2K x 9 block read through a LUT into a flop, placed alone, shows the difference:

```
REGMODE_B OUTREG
Info:   clk-to-q  0.72  0.72 Source ram.block.DOB5
REGMODE_B NOREG
Info:   clk-to-q  4.26  4.26 Source ram.block.DOB8
```

The project's DP16KD model in tb/gate now has the output register, and `make egr-test` and the top-level testbench read it. Three new cases of `make gate-bram` (`outreg9`, `outreg18`, `outreg2`) compare the synthesized `egr_block_ram` with a read latch and output register as written, and `tb/gate/dp16kd_modes.py` finds the 18 egress blocks in 5 settings, every one tested, on a netlist of `egr_link`.

### Results

`make -k -j5 egr-ooc-seeds` on 78de6c2 (run 41, the RTL of 48f38a4), and the same yosys and nextpnr commands for seeds 1 to 5 side by side on copies of the RTL of f4a4d49 (the RTL of d3be9fb) and ae09a85. Seed 1 of f4a4d49 gave the 183.28 MHz recorded for d3be9fb.

| Figure | f4a4d49 | Run 41a (ae09a85) | Run 41 (48f38a4) | Target |
|---|---|---|---|---|
| tx_clk seeds 1 to 5 (MHz) | 183.28, 194.33, 184.20, 182.55, 186.46 | 180.80, 175.59, 183.22, 171.73, 176.58 | 184.84, 182.22, 196.31, 193.12, 192.57 | 200 |
| tx_clk mean, worst (MHz) | 186.16, 182.55 | 177.58, 171.73 | 189.81, 182.22 | |
| core_clk seeds 1 to 5 (MHz) | 260.62, 239.23, 227.38, 261.71, 226.60 | 242.07, 231.59, 235.96, 245.70, 252.40 | 252.08, 239.64, 237.93, 250.06, 248.57 | 120 |
| LUT4, PFUMX, L6MUX21 (yosys) | 3,760, 353, 12 | 3,763, 356, 12 | 3,760, 355, 13 | |
| TRELLIS_COMB, TRELLIS_FF (nextpnr) | 5,282, 3,009 | 5,285, 3,026 | 5,282, 2,858 | |
| DP16KD | 18 | 18 | 18 | 18 |
| TRELLIS_RAMW | 109 | 109 | 109 | |

tx_clk still misses 200 MHz on every seed, so `make egr-ooc` still exits non-zero. Run 41 is 3.7 MHz above f4a4d49 on the mean and 0.3 MHz below it on the worst seed, and its best seed reaches 196.31 MHz. No block RAM path is the worst path on any seed of run 41. Run 41a was 8.6 MHz below f4a4d49 on the mean and 10.8 MHz on the worst seed, on paths that it does not touch (`ack_seq` to `tx_seq_next`, the status queue into the message skid). That is more than the 8 MHz that this record has taken as placement noise, and only the whole card shows whether the copy helps where it was aimed.

| Seed | Worst tx_clk path, f4a4d49 | ns | Worst tx_clk path, run 41 | ns (routing) |
|---|---|---|---|---|
| 1 | sender `training` to `sending` | 5.46 | status queue read (distributed RAM) to the merged skid's head | 5.41 (4.10) |
| 2 | replay buffer block to `large_r` | 5.15 | framer `queue_fill` to the merged skid's `tail_next` | 5.49 (4.19) |
| 3 | sender `train_pending` to `sending` | 5.43 | framer `pack_take_now` to the `stage_data` reset | 5.09 (3.87) |
| 4 | sender `ack_seq` to `tx_seq_next` | 5.48 | sender `ack_seq` to `tx_seq_next` (16-bit carry chain) | 5.18 (3.22) |
| 5 | frame table block to `table_r` | 5.36 | sender `ack_seq` to `tx_seq_next` (16-bit carry chain) | 5.19 (3.34) |

The 200 MHz aim is now limited by fabric control paths of 5.09 to 5.49 ns, of which 3.2 to 4.2 ns is routing: the skid buffers between the status queue, the framer and the merged stream, the packer's take into the rotate stage (the path of run 25), and the compare of `ack_seq` that steps `tx_seq_next`. None of them starts at a block RAM.

`make egr-lint` is clean and `make egr-test` passes on ae09a85 and 48f38a4 (`egr_link_tb` 167 passed and 0 failed, every held-acknowledgement test passed). A copy of both egress testbenches under build/, not in the tree, wrote every change of the `egr_link` ports (tx_data_pin, tx_clk_pin, both ready outputs, the event outputs, link_up and both counts) to a file. For `egr_link_tb` and the nine held-acknowledgement tests the files of f4a4d49, ae09a85 and 48f38a4 are identical (2,328,689 lines for `egr_link_tb`). With REGMODE_B NOREG in a copy of `egr_block_ram`, which reads a clock early, `egr_link_tb` failed ("clean traffic: every line delivered") and so did every held-acknowledgement test.

With the RTL of 48f38a4 the top-level smoke set passed in two runs of `tests/top/run_tb.py` with one and two jobs, 36 tests with 133 checks on the main build and the 7 tests that need the probe build with 21 checks, and `make tb-icarus-reset` passed (2 passed, 0 failed). `gate-bram`, with its Verilator build run by hand at two jobs in place of the target's fifteen, gave `dp16kd_tb: 685631 compares over 200000 cycles, 0 mismatches outside collide`, the new cases with 146,925, 147,543 and 108,324 result changes. The whole-card gate netlist and `make gate-smoke` were not run.

### Whole card

`make -k pnr-seeds` on a5202fa (the RTL of 48f38a4, both changes) placed and routed the four seeds, and ecppack packed each. tx_clk meets on every seed, and the `seq_load` path of release 2.0 is no longer among the worst. rx_clk misses on seed 2, and core_clk's least margin falls below release 2.0's. Release 2.0 (d3be9fb, place and route record) is given beside it.

| Seed | core_clk (90) | sdram_clk (125) | rx_clk (150) | tx_clk (150) | tx_clk, release 2.0 |
|---|---|---|---|---|---|
| 1 | 95.30 | 153.78 | 155.98 | 156.96 | 164.64 |
| 2 | 92.98 | 153.75 | 138.20 (miss) | 158.48 | 158.73 |
| 3 | 91.67 | 153.09 | 160.54 | 160.82 | 151.49 |
| 4 | 96.63 | 145.82 | 157.70 | 158.58 | 164.85 |

The least tx_clk margin over the four seeds rose from 151.49 to 156.96 MHz, and seed 3, whose worst path was the `seq_load` net, went from 151.49 to 160.82 MHz. Its worst tx_clk path is now the sender's `train_pending` into `fetch_seq` (6.22 ns, 4.56 ns routing), and the other seeds end in the sender's retrain and fetch control and in the framer's packer (6.31 to 6.37 ns). core_clk's least margin is 91.67 MHz on seed 3 against 92.63 MHz in release 2.0, on the lane-to-combiner routing that limits it there (10.91 ns, 8.57 ns routing). rx_clk on seed 2 fails on the ingress framer, whose RTL did not change:

```
Info:   clk-to-q  0.40  0.40 Source ingress.core.framer.write_TRELLIS_FF_Q.Q
Info:    routing  1.31  1.70 Net ingress.core.write (3,40) -> (3,59)
Info:    routing  1.31  4.14 Net ingress.core.buffer.level_full_LUT4_C_Z_LUT4_D_Z[3] (3,56) -> (3,37)
Info:    routing  2.10  6.94 Net ingress.core.framer.commit_TRELLIS_FF_Q_DI[2] (2,37) -> (2,73)
Info: 1.29 ns logic, 5.94 ns routing
```

The path crosses the left edge between Y = 37 and Y = 73 three times with four LUT levels. No ingress RTL changed, so the miss comes from a placement that the egress change moved. The card uses 60,958 TRELLIS_COMB and 38,689 TRELLIS_FF (60,915 and 38,840 in release 2.0), 634 TRELLIS_RAMW and 206 of 208 DP16KD on every seed.

Seeds 2 and 3 were also placed and routed on an export of ae09a85, the sequence load copy alone, with the same make targets. Every clock meets on both.

| Seed | core_clk (90) | sdram_clk (125) | rx_clk (150) | tx_clk (150) |
|---|---|---|---|---|
| 2 | 94.99 | 158.58 | 164.23 | 153.33 |
| 3 | 94.63 | 142.63 | 172.32 | 154.06 |

On ae09a85 the worst tx_clk path of seed 3 is the sender's `train_pending` into `fetch_seq` (6.49 ns, 4.84 ns routing), and of seed 2 the sender's `replay_pulse` into the counter `tx_replays` (6.52 ns, 6.13 ns routing in one net). So the copy alone removes the `seq_load` path and keeps every clock on these two seeds, and the rx_clk miss of seed 2 appears only with the block RAM change, which removes 168 flops and renames the block cells, so the whole card is placed differently. Seeds 1 and 4 of ae09a85 were not run.

`make hold-check`, `make reset-timing` and `make cdc-delays` pass on all four seeds of a5202fa, seed 2 included: hold slack at least 0.316 ns fast and 0.391 ns slow on every clock, 139 reset registers with the least removal slack 0.411 ns fast (core_clk, seed 4) and the least tx_clk recovery slack 3.220 ns slow (seed 4), and 1,374 crossing paths a seed, each listed and within its bound.

### Not checked

The rx_clk miss of seed 2 is not fixed, and core_clk's least margin stays below release 2.0's. The `-nowidelut` flow was not run out of context. The model's output register follows the primitive's documented function (loaded from the read latch while OCE is high, cleared by the port's reset). The installed cells_sim.v declares DP16KD as an empty blackbox, so the model could not be compared with another simulation of the primitive, and the reset and OCE of the output register are not exercised because the egress ties them.

## Sender advance flags and counter pulse flops (run 42)

Run 42 is `make -k -j5 egr-ooc-seeds` on 645ba12, whose egress RTL is that of f9da9d0. The sender registers ACK and NAK advance as one flag each (window check and nonzero advance taken together before the register), and the replay and retrain pulses reach their counters through a flop of their own. Run 42a is the same command on a copy of f9da9d0 whose sender also chose the sequence number of a fetch flush from flops alone, a change that is not in the tree (place and route record, section "Release 2.1 closure (645ba12)").

| Figure | Run 41 (48f38a4) | Run 42a | Run 42 (645ba12) | Target |
|---|---|---|---|---|
| tx_clk seeds 1 to 5 (MHz) | 184.84, 182.22, 196.31, 193.12, 192.57 | 181.09, 190.11, 177.34, 182.62, 193.57 | 187.02, 189.57, 191.09, 198.29, 195.39 | 200 |
| tx_clk mean, worst (MHz) | 189.81, 182.22 | 184.95, 177.34 | 192.27, 187.02 | |
| core_clk seeds 1 to 5 (MHz) | 252.08, 239.64, 237.93, 250.06, 248.57 | 230.47, 247.95, 225.68, 243.90, 244.38 | 238.66, 233.81, 243.07, 230.20, 244.56 | 120 |
| TRELLIS_COMB, TRELLIS_FF (nextpnr) | 5,282, 2,858 | | 5,296, 2,860 | |

tx_clk still misses 200 MHz on every seed, so `make egr-ooc` exits non-zero. Run 42 gains 2.5 MHz on the mean and 4.8 MHz on the worst seed over run 41, within the 8 MHz that this record takes as placement noise. Its worst paths are the same kinds as in run 41: the framer's message prefix into `head_word` (seed 1, 5.35 ns, 4.05 ns routing), the status queue into the message and merged skids (seeds 2 and 3), the packer into `stage_data` (seed 4) and `ack_seq` into `tx_seq_next` (seed 5). None starts at a block RAM or in the changed sender control. Hold was not checked.

## Base request word and reset wait (run 43)

Run 43 is `make -k -j5 egr-ooc-seeds` on 42b4f68. While its sequence base is unknown the sender ends each resync burst with the base request word, takes the base only from a status message of type 0x14, and holds its first base request until 7,500 clocks (50 us) after the reset (`base_timer`, `base_waited`). Run 43a is the same command on 8809a34, the same change without the wait.

| Figure | Run 42 (645ba12) | Run 43a (8809a34) | Run 43 (42b4f68) | Target |
|---|---|---|---|---|
| tx_clk seeds 1 to 5 (MHz) | 187.02, 189.57, 191.09, 198.29, 195.39 | 187.23, 196.77, 190.08, 187.16, 187.97 | 195.31, 197.59, 191.31, 178.54, 193.05 | 200 |
| tx_clk mean, worst (MHz) | 192.27, 187.02 | 189.84, 187.16 | 191.16, 178.54 | |
| core_clk seeds 1 to 5 (MHz) | 238.66, 233.81, 243.07, 230.20, 244.56 | 241.02, 231.91, 219.73, 222.77, 229.36 | 250.38, 251.57, 241.20, 233.48, 242.25 | 120 |
| TRELLIS_COMB, TRELLIS_FF (nextpnr) | 5,296, 2,860 | 5,280, 2,860 | 5,330, 2,874 | |

tx_clk misses 200 MHz on every seed, as in run 42. The worst path of seed 4 (178.54 MHz, 5.60 ns with 4.11 ns of routing) runs from the status queue's `mode` through the merged skid's input multiplexer into the message FIFO's write room, which neither change touches. The other seeds end at the framer's `head_word` and `crc_state`, the merged skid's `head` and, on seed 5, the sender's `tx_seq_next` from `ack_seq`, the path that run 42 also gave on seed 5. No worst path starts or ends in the base request logic or the reset wait. Hold was not checked, and the whole card was placed and routed with this RTL (place and route record, section "Release 2.2").
