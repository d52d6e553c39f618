# Link protocol model

The model in `formal/murphi/link.m` checks the egress acknowledgement and replay protocol together with the ingress frame and batch credits. It was written before the egress RTL. `make murphi-link` runs it and `make murphi-link-planted` checks that four planted faults are caught.

## Run

```
rumur --deadlock-detection stuck --output build/murphi/link/link.c formal/murphi/link.m
cc -O2 -mcx16 -o build/murphi/link/link build/murphi/link/link.c -lpthread
build/murphi/link/link
```

| Configuration | States | Rules fired | Time | Result |
|---|---|---|---|---|
| committed model (1 slot, 2 batches) | 9,695,515 | 68,126,712 | 126 s | No error found, liveness proved |
| same model with `SLOTS: 2` | 119,360,000 | not reached | 288 s safety, stopped at 900 s | no safety error, liveness not finished |

The covers of the committed run show that the checked states include every batch completed at the host (50,736 hits), a failed batch reported at the host (6,042,924), a slot reused after a failure (101,472), a sequence wrap with the window full (2,265,720) and a retrain (680,423).

The two-slot run was stopped by its 900 s time-out while rumur was still proving the liveness property, so only its safety properties are checked. It is not part of `make murphi-link`.

## What is modelled

Sequence numbers are reduced to 4 values and the replay buffer to a window of 3 frames, which is the largest window that go-back-N allows for that sequence space. There are two batches and one batch slot, a frame buffer of two frames, a replay limit of 2 and a link that holds two items. Each batch sends one table frame and one line frame, and the card then sends one status frame. The link can lose or corrupt any frame or resync burst, and the status pair can lose any reply. The card's replay timer and its retrain time limit fire at any moment at which they are enabled. Idle fields are undefined.

The properties are:

* frames reach the host in order and exactly once, and only frames of a failed batch may be missing,
* the card never acknowledges a frame that the host has not received,
* no replay buffer entry is overwritten before it is acknowledged,
* a slot acknowledged event finds every table and line frame of its batch acknowledged, and a completion at the host follows every frame of its batch,
* an ACK or NAK outside the window is an error, and so is a slot event in a state that does not expect it,
* credits never overrun the frame buffer or begin more batches than the card has slots,
* every batch can still finish from every reachable state (rumur liveness), and no state is stuck.

## What it leaves out

The model has no ingress CRC errors or ingress retrain, no reset of any domain, no SDRAM or pass two, and a batch sends one table frame and one line frame. The replay buffer is counted in frames rather than bytes. The receiver never reports its link down of its own accord. The sequence base that the card takes from the receiver after a tx reset is not modelled, and is covered only by the unit testbench.

## Planted faults

| Fault | Caught by | States | Counterexample |
|---|---|---|---|
| 1: NAK s also acknowledges frame s | "acknowledged a frame that the host never received" | 110 | a table frame is sent, arrives corrupted, the receiver sends NAK 0 and the card retires frame 0 |
| 2: window as large as the sequence space | "frame delivered twice or out of order" | 3,861,138 | a replayed old frame carries the number that the receiver expects next and is delivered twice |
| 3: a failed slot is freed at once | "slot acknowledged in a state that does not expect it" | 35,103 | a batch's end marker is taken, the link fails, the slot is freed, and the late acknowledgement of the old batch names a free slot |
| 4: replay buffer discarded at an egress failure | "NAK outside the window" | 1,098 | the card fails with a frame outstanding and moves its window past it, and the receiver then asks for that frame |

Each counterexample has a directed test in `tb/unit/egr/egr_link_tb.sv`: a single corrupted frame must be replayed and delivered (fault 1), 1,100 frames with acknowledgements withheld must stop at the card's 1,000-frame limit (fault 2), and an egress failure with a batch unacknowledged must keep its end marker and deliver every held frame without a gap once the link returns (faults 3 and 4).

## Decisions the model forced

* An egress failure keeps the replay buffer and its sequence numbers. The frames of the failed batches are replayed once the link returns, so the receiver's expected number never falls outside the card's window. The draft rule that discarded the buffer gave the counterexample of fault 4, and a variant that restarted the numbering after a special start word skipped a frame when the first frame after that start word was lost.
* Every batch end marker produces exactly one slot acknowledged event, also for a batch that has already failed. A failed batch whose end marker has been queued keeps its slot until that event arrives (fault 3).
* An egress failure is reported once until an acknowledgement advances again. The card may stay in retrain for a long time, and the event crossing has no back pressure.
* NAK s acknowledges the frames before s and never s itself (fault 1).
* With go-back-N the window W and the sequence space M must satisfy W <= M - 1 (fault 2 is W = M). The card limits itself to 1,000 frames outstanding against 65,536 numbers. The receiver takes a frame as ahead when (s - e) mod 2^16 < 2^15 and as old otherwise, and either answer is safe for every frame inside the window.
* The batch limit is G = begun + min(free slots, 2 - slots in pass one), and the frame limit is F = frames consumed + frame buffer places. Both stay unchanged when the core consumes a begin frame, so a begin frame waiting in the frame buffer never earns a second credit.
* Every replay, from a NAK or from the timer, starts with a resync burst, and the replay request that reaches the replay limit starts a retrain instead.
