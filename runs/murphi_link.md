# Link protocol model

The model in `formal/murphi/link.m` checks the egress acknowledgement and replay protocol together with the ingress frame and batch credits. It was written before the egress RTL. `make murphi-link` runs it in three configurations and `make murphi-link-planted` checks that twelve planted faults are caught. The sections up to "Decisions the model forced" describe the first runs, before the replay buffer kept a reserve for table and status frames, and the last five sections describe the reserve, the status queue, the timer probe with a place for every slot's table, the probe of the newest frame, and the sequence base after a reset.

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

## Reserve for table and status frames

A receiver that held its acknowledgements for 120 us delayed the next batch's table to 57.53 us after its last row (full-length test `egress_ack_hold`, commit 416c7f0), because lines of the batch before had filled the replay buffer and the table waited for their acknowledgement. The fix keeps part of the replay buffer for table and status frames. The model was extended first: line frames may take only `SEND_WINDOW - RESERVED` places of the window, with `RESERVED = 1`, while table and status frames may take the whole window. A new invariant says that a table or status frame never waits while every outstanding frame is a line.

With one slot the next table never meets the lines of the batch before it, and the new cover ("a table sent while the lines hold their whole share") was not hit. Two cut variants of the first configuration with two slots, one without the ingress data frames and one also without lost credit messages, each passed 20 million states in 93 s with three threads and were stopped. The second configuration is a `sed` of the model in `mk/murphi_link.mk`: two slots, three line frames a batch sent one at a time by pass two (`LINES`), batches that begin at the core when a slot is free with no ingress link or credits (`DIRECT`), and no egress failure (`FAILURES`, a retrain always ends). Sequence numbers, window, replay limit and link are as in the first.

```
make murphi-link
make murphi-link-planted
```

Both were run on the working tree based on commit 6159cff with this change, with `--threads 4` on a shared machine.

| Configuration | States | Rules fired | Time | Result |
|---|---|---|---|---|
| first (1 slot, ingress credits, failures) | 8,173,448 | 56,937,166 | 87 s | No error found, liveness proved |
| second (2 slots, 3 lines a batch) | 996,083 | 5,061,936 | 10 s | No error found, liveness proved |

A second run of both targets took 79 s and 8 s with the same counts. The first configuration explores fewer states than before (9,695,515), because lines now take at most two of the three places. Its covers: every batch complete at the host 50,736, a failed batch reported 5,166,985, a slot reused after a failure 101,472, a sequence wrap with the window full 982,944 and a retrain 595,790. The second configuration hits every batch complete 8,679 times, the wrap 119,630 times, a table sent while two lines hold their whole share 58,106 times and a retrain 63,921 times. Its two failure covers hold trivially, because it has no egress failure, and the first configuration's reserve cover holds trivially, because it cannot reach the case.

| Fault | Configuration | Caught by | States |
|---|---|---|---|
| 1 | first | "acknowledged a frame that the host never received" | 118 |
| 2 | first | "frame delivered twice or out of order" | 2,905,863 |
| 3 | first | "slot acknowledged in a state that does not expect it" | 10,191 |
| 4 | first | "NAK outside the window" | 894 |
| 5: lines may take the whole window | second | "a message never waits for the acknowledgement of line frames" | 7,583 |

The counterexample of fault 5: batch 0 passes pass one and its table is sent and acknowledged, its three lines are sent and fill the window, and batch 1 finishes pass one with its table queued. It is the directed test "acknowledgements withheld, lines stop at their share and a table still goes" in `tb/unit/egr/egr_link_tb.sv`: 300 full writes are queued with acknowledgements withheld, at most 162 may leave (2,304 words and the margin), and then a table of 16 frames of 32 entries must be delivered before the acknowledgements resume. On the RTL before the change that test gave

```
FAIL at 469992692: lines held to their share while acknowledgements are withheld (229)
FAIL at 914472692: table frames delivered with acknowledgements withheld (0 of 16)
```

and after it `acknowledgements withheld: 144 full writes sent, then 16 of 16 table frames`.

### Decisions

* The reserve is 1,152 words of the 3,584-word buffer: one table of 512 partitions (16 frames of 67 words, 1,072 words) and 80 words for status frames. Lines are started only while the unacknowledged words, of every kind, are below 2,304, and every frame only while they are below 3,456, so both checks keep the 128-word margin for the frames already in the framer. The line share is 15.4 us of link time against an acknowledgement round trip of about 10 us.
* Status frames use the reserve. They share the message stream with the tables, so a status frame held to the line share would hold the table behind it. With one slot the model cannot show this, and with two it has no status frame ahead of a table, so this rule was decided, not found.
* A batch end marker waits on the line share, like the lines it closes.
* The 1,000-frame window has no reserve of its own, because 2,304 words hold at most 460 line frames of 5 words.
* A table can still wait behind a replay in progress, because go-back-N resends in order, and a second table that comes while the acknowledgements are held waits for the first one's acknowledgement.

### Not covered

The second configuration has no ingress link, credits or egress failure, and the first cannot reach a table waiting behind lines, so no run checks the reserve together with an egress failure. Both configurations count the replay buffer in frames, so the 128-word margin and the 1,152-word size are checked only by the unit test and by `egress_ack_hold`.

## Status queue

Status frames sent from the reserve while the receiver held its acknowledgements were not bounded, so 43 of them could hold back a table's last frame (design review, E2). The egress link now takes status messages out of the message stream into a queue of its own, starts a status frame only while fewer than 26 are unacknowledged, and lets table frames pass the ones that wait. The model was changed to match before the runs below: status frames wait in the message queue behind any table ahead of them but a table may pass them (`egress sends a table frame`), a status frame starts only while fewer than `STATUS_PLACES = 1` are unacknowledged (`egress sends a status frame`), and lines go while the only waiting messages are held status frames. The invariant on the reserve now reads "a table frame never waits for the acknowledgement of line or status frames", and a new one says that status frames never hold more than their places. Window and reserve are as before (three places, one of them kept for table and status frames).

```
make murphi-link
make murphi-link-planted
```

Both were run on the working tree based on commit 21f25a4 with this change, with `--threads 4` on a shared machine.

| Configuration | States | Rules fired | Time | Result |
|---|---|---|---|---|
| first (1 slot, ingress credits, failures) | 11,597,312 | 80,889,550 | 128 s | No error found, liveness proved |
| second (2 slots, 3 lines a batch) | 1,027,582 | 5,217,701 | 10 s | No error found, liveness proved |

The first configuration now has more states than before (8,173,448), because a table can pass a status frame. Its covers: every batch complete at the host 101,472, a failed batch reported 7,159,333, a slot reused after a failure 152,208, a sequence wrap with the window full 896,256 and a retrain 849,710. The second hits every batch complete 5,679 times, the wrap 119,630 times, a table sent while the lines hold their whole share 58,106 times and a retrain 66,092 times.

| Fault | Configuration | Caught by | States |
|---|---|---|---|
| 1 | first | "acknowledged a frame that the host never received" | 118 |
| 2, with the status limit lifted | first | "frame delivered twice or out of order" | 3,768,727 |
| 3 | first | "slot acknowledged in a state that does not expect it" | 8,240 |
| 4 | first | "NAK outside the window" | 504 |
| 5 | second | "a table frame never waits for the acknowledgement of line or status frames" | 3,273 |
| 6: status frames ignore their limit | second | "status frames never hold more than their places" | 189,534 |

Fault 2 alone was not caught at first: with at most one status frame unacknowledged, two batches never fill a window of four, and the run ended after 13,881,259 states with no error. Its planted copy therefore also lifts the status limit. The counterexample of fault 6: both batches pass pass two, the acknowledgements pass both batch end markers, batch 0's completion status is sent, and batch 1's follows while the first is still unacknowledged.

### Not covered

A window of three places cannot keep a line share, a status share and a table apart, so the model checks the order, delivery and liveness of the status queue and its limit, but not the sizes of the reserve, which the specification derives (status frames). With two batches it never has a table waiting behind lines and status frames together. The counterexample of fault 6 has no directed unit test in the tree yet.

## Timer probe and four tables

A timer replay resent every unacknowledged frame, earlier tables included, ahead of a new table, and a second table that ended during a held acknowledgement waited for the first one's acknowledgement (design review, E1 and K5). The change makes the timer send a probe (a resync burst and the oldest unacknowledged frame) and keeps a place in the replay buffer for the table of every slot. The model was changed first, in these ways:

* The timer sets a probe due. The probe's frame, the oldest unacknowledged one, is copied when the resync burst is sent, so an acknowledgement that comes between the burst and the probe does not move it, and with nothing outstanding at the burst the probe is dropped. `egress sends a probe` then sends the copy with its own number, and the card goes on from its send pointer, with the rest of a replay in progress or with new frames. A probe counts toward the replay limit like a NAK replay, and the expiry that reaches the limit starts a retrain, which ends with a full replay as before. A NAK replaces a probe that has not gone yet.
* The window is made of places as the replay buffer is made of words: `LINE_PLACES` (lines start only while fewer frames of any kind are unacknowledged), `STATUS_PLACES` (status frames start only while fewer status frames are unacknowledged) and `TABLE_PLACES` for every slot. The window is their sum and the sequence space one more, so `SEQ_MOD` and `WINDOW` are no longer set by hand. A table is one frame, so the places are counted in frames and not in words.
* The reserve invariant keeps its message, "a table frame never waits for the acknowledgement of line or status frames", and now says two things: line and status frames never hold more than `LINE_PLACES + STATUS_PLACES`, so the places of every slot's table stay free whether its table is queued or still to come, and a waiting table always finds the window open.
* Two new invariants: "the timer never resends more than the oldest frame ahead of a table" (a table waits behind at most one frame resent by the timer), and "every unacknowledged sequence number holds a frame that was sent". The probe and replay rules also assert "resent a frame that was never sent".
* The timer expires only once the burst and the probe of the last expiry have gone, because they take well under 1 us of the 50 us period. This cut took the first configuration, with a line share of two frames, from 15,889,447 states and 224 s to 12,943,855 states and 197 s.

The receiver is unchanged. It accepts the frame it expects, discards a frame below it and acknowledges again, and sends a NAK for a frame above it and then hunts for a resync burst. Its reply waits in the status pair until the card takes it, overwritten by each newer reply, and the card may take it at any later step or lose it. A held acknowledgement of any length, released later, is therefore a behaviour of the model, and the cover "an acknowledgement held over two tables with the lines stopped" shows it reached with both tables unacknowledged.

| Configuration | Slots | Line places | Window | Sequence space | Other |
|---|---|---|---|---|---|
| first | 1 | 1 | 3 | 4 | ingress credits, egress failures, one line a batch |
| second | 2 | 2 | 5 | 6 | batches begin at the core, three lines a batch, no egress failure |

The second configuration is the smallest in which two tables of two slots are unacknowledged at once while the lines have stopped at their share. A line share of one frame, tried first, never reaches it, because lines count every kind of frame against their share and a table unacknowledged ahead of them already fills it (cover not hit, 640,084 states, before the timer cut). A line share of two frames in the first configuration as well gave 12,943,855 states in 197 s on a machine loaded with other runs, too close to the 300 s limit, so the first configuration keeps a line share of one frame and checks the probe with ingress credits and egress failures, while the second checks the reserve.

```
make murphi-link MURPHI_LINK_BUILD=/var/cache/irbid-part/model/main
make murphi-link-planted MURPHI_LINK_BUILD=/var/cache/irbid-part/model/planted
```

Both were run on the working tree based on commit ccf21bd with this change, with `--threads 4`, at the same time, on a shared machine.

| Configuration | States | Rules fired | Time | Result |
|---|---|---|---|---|
| first | 7,782,421 | 50,510,008 | 112 s (49 s to the end of the state search) | No error found, liveness proved |
| second | 1,242,246 | 5,957,911 | 17 s | No error found, liveness proved |

`make murphi-link` took 140 s in all. Covers of the first configuration: every batch complete 94,896, a failed batch reported 4,724,795, a slot reused after a failure 142,344, a sequence wrap with more frames outstanding than the line share 1,362,384, a probe due with a table waiting 33,708, a probe of a frame acknowledged during its burst 94,660, a probe due with a replay in progress 1,169,456 and a retrain 495,169. The second: every batch complete 5,247, wrap 88,297, a table sent while the lines hold their whole share 65,263, two tables unacknowledged with the lines stopped by their share 22,698, an acknowledgement held over two tables with the lines stopped 3,241, a probe due with a table waiting 29,621, a probe of a frame acknowledged during its burst 30,047, a probe due with a replay in progress 249,036 and a retrain 50,193. Covers that a configuration cannot reach are written to hold there trivially (failures in the second, the reserve covers in the first), and show every state as a hit.

| Fault | Configuration | Caught by | States |
|---|---|---|---|
| 1 | first | "acknowledged a frame that the host never received" | 106 |
| 2, sequence space of three | second | "frame delivered twice or out of order" | 16,892 |
| 3 | first | "slot acknowledged in a state that does not expect it" | 17,475 |
| 4 | first | "NAK outside the window" | 488 |
| 5 | second | "a table frame never waits for the acknowledgement of line or status frames" | 31,830 |
| 6 | second | "status frames never hold more than their places" | 214,244 |
| 7: the timer replays every unacknowledged frame | second | "the timer never resends more than the oldest frame ahead of a table" | 255 |
| 8: a probe moves the next sequence number | second | "every unacknowledged sequence number holds a frame that was sent" | 134 |

`make murphi-link-planted` took 45 s. State counts of the planted runs differ from run to run by the order in which the four threads meet the error.

### Counterexamples

* Fault 7: batch 0 ends pass one, its table and first line are sent and stay unacknowledged, batch 1 ends pass one with its table queued, and the timer expires. A full replay resends batch 0's table and line ahead of batch 1's table. With one slot (first configuration) the fault is not caught, because only a status frame can be unacknowledged ahead of the next table and a replay of one frame is a probe.
* Fault 8: batch 0's table is sent and stays unacknowledged (its reply held in one run, the frame lost in another), the timer expires, and the probe leaves a sequence number with no frame behind it. A first version of the model caught this only as a read of an undefined replay entry inside the status invariant, so the invariant on sent numbers was added.
* Fault 2 now goes through the probe: with a window of three in a sequence space of three, batch 0's table and line and batch 1's table are outstanding, the receiver has taken all three and expects number 0 again, and the probe of the oldest frame (number 0) is accepted as new. Two batches never have more than three frames outstanding in either configuration, so the planted copy shrinks the sequence space to three instead of lifting the status limit.
* Fault 5: both batches end pass one, batch 0's table is sent and acknowledged, batch 1's table is sent, and with the acknowledgements held four line frames go out (three of batch 0, one of batch 1) and fill the window of five, against two line places and one status place. The first form of the invariant (a waiting table finds the window open) did not catch this fault in the second configuration, because two batches of three lines never fill a window of five. That is why the invariant now bounds the line and status frames themselves.
* A first planted copy of fault 2 in the second configuration was caught by the reserve invariant instead, because the invariant was written against the window and the copy shrinks the window. The invariant now names the line and status places.

The unchanged model found no error. Faults 5, 7 and 8 need directed tests: a timer expiry just ahead of a new table with an earlier table and lines unacknowledged (only a resync burst and the oldest frame may go ahead of the table), a probe under a held acknowledgement (it carries the number of the oldest frame and the next new frame carries the next number), and lines and status frames under a held acknowledgement with two or more tables acknowledged (the line and status words never pass 2,304 with the margin plus 78).

### Decisions

* The probe leaves the send pointer where it was. A probe during a NAK replay is put between two replayed frames and the replay goes on. Both this and a probe that ends the replay are safe in the model's terms (a missing frame gives a NAK), and this one costs no second round trip.
* The probe's frame is chosen as its resync burst starts (at least nine link words ahead of the probe), as the specification of the probe states. A first version of the model chose it when the probe was sent. Both passed, and the cover "a probe of a frame acknowledged during its burst" shows the case in which the receiver discards a probe that has already been acknowledged and acknowledges again. With nothing outstanding when the burst starts, no probe is sent and the card goes on with new frames.
* A NAK that comes after an expiry and before the probe has gone replaces the probe, because the full replay starts with the same frame.
* The expiry that reaches the replay limit starts a retrain and sends no probe, as the timer replay did.
* The buffer reserve rule stays in the RTL's form: lines against all unacknowledged words, status frames against their own count, and frames against the total. A slot has at most one table queued or unacknowledged, because a slot is freed only after the acknowledgement of its batch end marker, which is sent after its table. The model relies on this and checks it through the reserve invariant. It has no batch that fails on its own data, so it does not contain the exception that the specification lists as a known limit (such a batch frees its slot before its table is acknowledged, and the slot's next table can then wait under a hold).

### Not covered

The model counts the replay buffer in frames and tables of one frame, so the word sizes (7,168, 7,040, 2,304, 4 x 1,072 and 78 words) and a table of 16 frames interleaved with status frames are checked only by the specification's arithmetic and by tests. The model has no time, so it cannot show that the probe brings a table within 50 us, that a hold of more than eight periods ends in a retrain, or that a lost NAK costs one timer period. For the same reason a probe sent without its resync burst is not a planted fault: a receiver that hunts ignores the probe, and the replay limit then starts a retrain that recovers every frame, which is slow but correct in an untimed model. The second configuration still has no ingress link, credits or egress failure, and has no status frame and line share full at once with a table waiting. Three and four tables are not modelled. With two batches neither configuration fills its window (at most three frames are outstanding), so the wrap cover now asks for more frames outstanding than the line share instead of a full window, and the bound of the window against the sequence space is shown only by planted fault 2 with a sequence space of three. The timer does not expire while a burst or probe of its last expiry is still due. The probe's frame is copied at the burst, so the model cannot show a new frame reusing the words of a frame that an acknowledgement frees during the burst, and the RTL must keep those words until the probe has been read.

## Probe of the newest frame

The probe of the oldest unacknowledged frame recovered one frame a timer period when no new frame followed it (design review, finding L1). With acknowledgements held, full writes at full rate and the 100th of them corrupted with its NAK lost, the receiver hunted and discarded the rest, and the tables of three slots went out behind the lost frame. The probe's burst ended the hunt, but its frame lay below the lost one, so the receiver discarded it and acknowledged again into the hold, and no new frame followed. Every later expiry brought one frame: the last of the 48 table frames arrived 2,870.2 us after the hold ended, and 40 full writes on an idle link, the fifth corrupted and its NAK lost, took 2,051.3 us.

The probe is now the newest outstanding frame, the last one sent. After a lost NAK it is above the expected number, so the receiver sends the NAK again at once and the full replay follows. After a lost ACK, and under a hold, it is below the expected number and is discarded and acknowledged again as before. The model was changed first:

* The resync burst of a probe chooses `next_seq - 1` instead of `ack_base`.
* A probe carries the count of new frames sent before it, and the receiver asserts "a probe that the receiver takes without a NAK leaves no earlier frame missing". An untimed model cannot count timer periods, but the rule is exactly what the period count needs: a receiver that is missing a frame answers the probe with a NAK.
* The timer waits while a table frame waits and the window is open, as the RTL's timer waits while a table frame is due. A table that waits for room only an acknowledgement can make does not hold the timer, since the probe may be what draws that acknowledgement.
* The invariant on the timer and tables now reads "the timer never resends more than one frame ahead of a table".
* New cover "a probe on its way to a receiver that lost frames before it".
* Planted fault 9 takes the oldest frame as the probe again.

```
make murphi-link MURPHI_LINK_BUILD=/var/cache/irbid-part/linkfix/murphi
make murphi-link-planted MURPHI_LINK_BUILD=/var/cache/irbid-part/linkfix/murphi
```

Both were run on the working tree based on commit 26c04f0 with this change, with `--threads 4`, one after the other on a shared machine.

| Configuration | States | Rules fired | Time | Result |
|---|---|---|---|---|
| first | 8,704,729 | 57,395,296 | 134 s | No error found, liveness proved |
| second | 1,351,763 | 6,576,688 | 20 s | No error found, liveness proved |

`make murphi-link` took 169 s in all. The first configuration explores 922,308 states more than with the oldest frame as the probe (7,782,421). The new cover was hit 34,992 times in the first configuration and 17,530 times in the second, and every other cover was hit or, as before, holds trivially in the configuration that cannot reach it.

| Fault | Configuration | Caught by | States |
|---|---|---|---|
| 1 | first | "acknowledged a frame that the host never received" | 106 |
| 2, sequence space of three | second | "a probe that the receiver takes without a NAK leaves no earlier frame missing" | 385 |
| 3 | first | "slot acknowledged in a state that does not expect it" | 14,667 |
| 4 | first | "NAK outside the window" | 1,049 |
| 5, sequence space of twice the window | second | "a table frame never waits for the acknowledgement of line or status frames" | 30,948 |
| 6 | second | "status frames never hold more than their places" | 223,405 |
| 7 | second | "the timer never resends more than one frame ahead of a table" | 278 |
| 8 | second | "every unacknowledged sequence number holds a frame that was sent" | 123 |
| 9: the probe is the oldest frame | second | "a probe that the receiver takes without a NAK leaves no earlier frame missing" | 1,228 |

`make murphi-link-planted` took 67 s. The unchanged model does not fail the new assertion.

Counterexample of fault 9: the tables of both batches are sent, the timer expires, and the receiver takes batch 0's table, whose ACK waits on the status pair while the burst is sent and the probe's frame (batch 0's table, the oldest) is chosen. Batch 1's table arrives corrupted, and its NAK is overwritten by the ACK that the probe draws, because the receiver takes the probe as an old frame. Batch 1's table is then missing with no NAK on its way.

Faults 2 and 5 are now caught differently. With a window as large as the sequence space (fault 2), a frame ahead of the expected number looks old, and the first error that the search meets is a probe taken as old while frames are missing, no longer a frame delivered twice. Fault 5 lets the lines fill the window of five, and in a sequence space of six the receiver's rule (ahead when (s - e) mod 6 is below 3) then takes a probe four frames ahead as old, so its planted copy has a sequence space of twice the window and is caught by the reserve invariant as before. The committed configurations never have more than three frames outstanding, so the receiver's rule is never misled there, and the card's window of 1,000 frames is far below 2^15.

### Not covered

The model has no time, so recovery within one timer period is shown by the egress unit tests (a lost NAK under a hold and on an idle link), not here. The probe's frame is copied at the burst, so the model cannot show the RTL's rule that no frame starts in the framer until the probe has been read. The status queue's wait of 31 tx_clk cycles after each table frame and the message stream's pace are not modelled.

## Sequence base after a reset

After a reset of the tx or core domain the card took the first ACK after its resync burst as the receiver's answer to the start word and numbered its first frame from it. An ACK e - 2 that the receiver had queued or held before the start word could arrive first, and the first frame, numbered e - 1, was then discarded by the receiver and counted as delivered. The specification now ends every resync burst with a base request word while the base is unknown, and the card takes its base only from the receiver's base answer (type 0x14), which the receiver sends at once. The earlier model left the sequence base out. It was extended as follows:

* A third configuration starts as at power-on, training with the base unknown, and allows two tx resets (`RESETS`). A reset loses the sender's sequence numbers, replay buffer, probe and batch end marks, empties the line, message and event queues, fails every batch in pass two or waiting for its acknowledgement, frees the slot of a batch that had already failed, and starts a retrain. Items already on the link still arrive.
* While the base is unknown the card builds no frame, ends each resync burst with the base request word (`ITEM_REQUEST`), ignores ACK and NAK, and sends the burst again at each timer expiry, which counts toward the replay limit. It takes the first base message that arrives after its request word and numbers its next frame e. Base messages at any other time are ignored.
* The receiver takes a base request word as a start word and answers it with base e - 1.
* The status pair (`REPLIES = 2`) holds the message being sent and one behind it, which a newer message replaces. It keeps its order and can lose any message, so an ACK taken before a base request word arrives ahead of the base answer. The first two configurations keep a status pair of one message and are unchanged.
* The receiver asserts "the receiver never discards the first frame after a reset before delivering it". The card's own check, "acknowledged a frame that the host never received", covers a frame counted as delivered, and the liveness property now also needs the base known.

| Configuration | Slots | Lines a batch | Resets | Status pair | Other |
|---|---|---|---|---|---|
| third | 1 | 1 | 2, after a power-on with the base unknown | 2 messages | batches begin at the core, no egress failure |

### A base answer from before the second reset

The first run had the first configuration with two resets, the base known at the start and no wait after a reset. It stopped at "ACK outside the window" after 10,272,803 states in 67 s (working tree based on commit 8cbcc0b). After the first reset the card sent two base request words, retrained, and took the answer to the second one (base 3, e = 0). Its third request, sent at the end of the retrain, was still on the link when the card sent batch 0's failure status as frame 0, and the second reset came before the receiver had taken either. The retrain after the second reset ended at once on a link-up message that the receiver repeated from the earlier training, which the model allows. The receiver answered the third request with base 3. The card, which had sent its new request meanwhile, took base 3 as its answer and numbered its next frame 0, and the receiver then accepted frame 0 from before the reset, so the card's base lay one below the receiver's e. The receiver's ACK 0 fell outside the card's window. The card's RTL ignores such an ACK, so its first frame, numbered 0, would be discarded by the receiver and counted as delivered.

The specification's argument that every base message carries the same e holds within one wait, but not for an answer to a request sent before the reset. The card now sends its first base request word no earlier than 50 us after the reset. The receiver sends a base answer at once, behind at most the message in progress (two messages, 6.7 us), so by then every earlier answer has arrived or been lost. The model has no time, and takes the wait as a guard on the first request after a reset: no base request word is on the link and no base message is on the status pair. Planted fault 12 removes the guard.

| Model | Wait after a reset | States | Result |
|---|---|---|---|
| first configuration with two resets, base known at the start | none | 10,272,803 | "ACK outside the window" |
| third configuration, planted fault 12 | none | 108,712 | "ACK outside the window" |
| third configuration | 50 us | 4,029,906 | No error found, liveness proved |

### Size of the third configuration

These were run on the working tree based on commit 8cbcc0b with the wait, each with `--threads 4`, while other runs loaded the machine.

| Variant | States | Time | Result |
|---|---|---|---|
| batches begin at the core, egress failures, two resets, base known at the start | more than 33,140,000 | stopped at 224 s | no error by then |
| the same with the power-on start and one reset | 22,741,914 | 176 s | no error, but the cover "a table sent while the lines hold their whole share" could not be hit, so the run failed |
| no egress failure, two resets, base known at the start | 4,024,097 | 27 s | no error, two covers then written for other configurations not hit |
| no egress failure, two resets, power-on start (committed) | 4,029,906 | 43 s | no error found, liveness proved |

The variant with egress failures would fit in 300 s only on a quiet machine, and it would check a rule that the card does not have: with batches begun at the core, an egress failure in the model fails only batches waiting for their acknowledgement, while the card also fails the batch in pass two and frees its slot before that batch's table is acknowledged. That is the known limit of the specification (priority and completion) which the model leaves out, so the third configuration has no egress failure.

### Runs

```
make model
make murphi-link-planted
```

Both were run on commit f4be6b4, one after the other, on a machine shared with other runs (load about 12 on 15 cores).

| Configuration | States | Rules fired | Time | Result |
|---|---|---|---|---|
| first | 8,704,729 | 57,395,296 | 150 s | No error found, liveness proved |
| second | 1,351,763 | 6,576,688 | 23 s | No error found, liveness proved |
| third | 4,029,906 | 19,404,137 | 53 s | No error found, liveness proved |

`make model` took 7 min 8 s with the histogram lane model (7,878,199 states in 95 s, three variants caught). The first and second configurations have the same state counts as before the change. Covers of the third configuration: every batch complete 39,492, a failed batch reported 2,306,901, a slot reused after a failure 139,062, a sequence wrap with a frame outstanding 704,584, a probe due with a table waiting 29,766, a probe of a frame acknowledged during its burst 43,394, a probe on its way to a receiver that lost frames before it 19,267, a frame lost with the replay buffer at a reset 2,656,253, the first frame after a reset delivered 2,521,852, an ACK taken before the base request ahead of the base answer 1,524, a base answer to an earlier request before the base request word is sent 31,013, a probe due with a replay in progress 362,290 and a retrain 333,491. The three covers on two tables hold trivially there, because it has one slot, and the four reset covers hold trivially in the first two configurations.

| Fault | Configuration | Caught by | States |
|---|---|---|---|
| 10: the base is taken from the first ACK after the base request word | third | "ACK outside the window" | 296,021 |
| 11: a base message that came before the base request word is taken | third | "ACK outside the window" | 9,761 |
| 12: the first base request after a reset does not wait | third | "ACK outside the window" | 108,712 |

`make murphi-link-planted` took 105 s, and faults 1 to 9 were caught with their messages as before. Faults 10 to 12 are caught by the card's window check before their first frame goes out. In a copy of the third configuration in which the card ignores an ACK outside its window, as the RTL does, faults 10 and 12 were caught by "acknowledged a frame that the host never received" (468,822 and 60,511 states) and fault 11 by "NAK outside the window" (19,900). With that assertion also removed, fault 10 was caught by "the receiver never discards the first frame after a reset before delivering it" (259,901 states). The copy without a fault found no error in 4,029,906 states. These copies were made with `sed` from commit f4be6b4 and are not part of a make target.

### Counterexamples

* Fault 10: after the second reset, frame 0 (batch 1's table) has been delivered and its ACK 0 waits on the status pair, while frame 1 (batch 0's failure status, from the first reset) is still on the link. The card sends its base request word and takes ACK 0 as its answer, so it expects to number its next frame 1. The receiver then accepts frame 1 and its ACK 1 falls outside the card's window. This is the earlier rule's defect with a frame from before the reset in place of a held ACK.
* Fault 11: after the first reset the card sends two base request words and takes the answer to the first, then sends batch 0's failure status as frame 0. The second reset comes while the second request and frame 0 are on the link. The receiver answers that request with base 3 (e = 0), and the card takes it before it has sent a request of its own, while frame 0 is still to arrive.
* Fault 12: as in the first run above.

### Decisions

* The card takes the first base message after its request word in any state, also while a further burst is due or during a retrain, as the specification says. The sender's RTL takes its base only while no burst or retrain is pending, which accepts a subset of those messages and otherwise waits for the next answer.
* Expiries of the timer while the base is unknown count toward the replay limit, as in the RTL, so two of them start a retrain in the model.
* A reset frees every slot that waits for its end marker's event, failed or not, because the event crossing resets with the tx domain and the marks are lost with the replay buffer. A completion status that waits in the message queue at a reset is lost, and the model does not require every batch to report.

### Not covered

The third configuration has one slot, one line frame a batch, no ingress link or credits and no egress failure, so a failed batch that waits for its end marker when a reset frees its slot is checked only by the batch manager tests (`egress_failure_ack_reset`). A core reset is checked only through its effect on the egress sender. The model has no time, so the 50 us wait is the guard above and the training is not timed. The receiver does not answer a start word with an ACK in any configuration. The status pair keeps its order, so an ACK whose value was taken before a base answer and which is sent after it is not modelled. The card ignores such an ACK because it lies below the base and outside its window of 1,000 frames. The RTL (`rtl/egr_sender.v`) still takes its base from the first ACK after the burst, sends no base request word and has no wait after a reset, so none of these counterexamples has a directed test yet.
