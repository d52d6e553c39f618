
const
  BATCHES: 2;
  SLOTS: 1;
  -- places of the window: lines start only while fewer than LINE_PLACES frames of any kind are
  -- unacknowledged, status frames only while fewer than STATUS_PLACES status frames are, and
  -- every slot keeps TABLE_PLACES for its table, a table being one frame
  LINE_PLACES: 1;
  STATUS_PLACES: 1;
  TABLE_PLACES: 1;
  WINDOW: LINE_PLACES + STATUS_PLACES + SLOTS * TABLE_PLACES;
  SEQ_MOD: WINDOW + 1;
  BUFFER_FRAMES: 2;
  REPLAY_LIMIT: 2;
  CHANNEL: 2;
  UNTABLED_LIMIT: 2;
  LINES: 1;
  FRAMES: 6;
  INGRESS_FRAMES: 6;
  EVENTS: 4;
  LINE_QUEUE: BATCHES * (LINES + 1);
  -- planted faults: 1 NAK s also acknowledges s, 2 window as large as the sequence space,
  -- 3 a failed slot is freed before its stale end marker returns,
  -- 4 the replay buffer is discarded at an egress failure,
  -- 5 line frames may take the places kept for messages, 6 status frames ignore their limit,
  -- 7 the timer replays every unacknowledged frame, 8 a probe moves the next sequence number,
  -- 9 the probe is the oldest unacknowledged frame, 10 the base is taken from the first ACK
  -- after the base request word, 11 a base message that came before the base request word is taken,
  -- 12 the first base request word after a reset does not wait for a timer period
  PLANTED_BUG: 0;
  SEND_WINDOW: WINDOW;
  -- the second configuration: batches begin at the core without the ingress link, pass two
  -- sends its lines one at a time, and a retrain never times out
  DIRECT: 0;
  FAILURES: 1;
  -- the third configuration: resets of the card's tx domain, each losing the sender's sequence
  -- state, replay buffer and queues, and a status pair that holds the message being sent and the next
  RESETS: 0;
  REPLIES: 1;

type
  seq_t: 0..SEQ_MOD - 1;
  count_t: 0..SEQ_MOD;
  batch_t: 0..BATCHES - 1;
  batch_count_t: 0..BATCHES;
  slot_t: 0..SLOTS - 1;
  ghost_t: 0..FRAMES - 1;
  ghost_count_t: 0..FRAMES;
  ingress_count_t: 0..INGRESS_FRAMES;
  limit_t: 0..INGRESS_FRAMES + BUFFER_FRAMES;

  frame_kind_t: enum { TABLE, LINE, STATUS };
  frame_t: record
    kind: frame_kind_t;
    batch: batch_t;
    failed: boolean;
    ghost: ghost_t;
  end;

  -- ITEM_REQUEST is a resync burst that ends in the base request word
  item_kind_t: enum { ITEM_FRAME, ITEM_BURST, ITEM_REQUEST, ITEM_TRAIN };
  -- a probe carries the count of new frames sent before it, for the receiver's check
  item_t: record
    what: item_kind_t;
    seq: seq_t;
    frame: frame_t;
    sent_before: ghost_count_t;
  end;

  fault_t: enum { INTACT, CORRUPTED, LOST };

  reply_kind_t: enum { ACK, NAK, LINK_UP, BASE };
  reply_t: record
    kind: reply_kind_t;
    seq: seq_t;
  end;

  line_kind_t: enum { LINE_DATA, LINE_END };
  line_t: record
    kind: line_kind_t;
    batch: batch_t;
    slot: slot_t;
  end;

  mark_t: record
    slot: slot_t;
    seq: seq_t;
  end;

  event_kind_t: enum { SLOT_ACKNOWLEDGED, EGRESS_FAILURE };
  event_t: record
    kind: event_kind_t;
    slot: slot_t;
  end;

  ingress_kind_t: enum { BEGIN_FRAME, DATA_FRAME, END_FRAME };
  ingress_t: record
    kind: ingress_kind_t;
    batch: batch_t;
  end;

  credit_t: record
    valid: boolean;
    is_batch: boolean;
    value: limit_t;
  end;

  slot_state_t: enum { FREE, PASS_ONE, PASS_TWO, AWAIT_ACK, FAILED_AWAIT_END };
  egress_state_t: enum { EGRESS_RUN, EGRESS_RETRAIN };
  receiver_state_t: enum { RX_RUN, RX_HUNT, RX_ALIGNED };
  host_status_t: enum { NO_STATUS, COMPLETE, FAILED };

var
  -- host sender, ingress
  host_batch: batch_count_t;
  host_phase: 0..2;
  host_sent: ingress_count_t;
  host_frame_limit: limit_t;
  host_batch_limit: limit_t;

  -- frame buffer and credits
  buffer: array [0..BUFFER_FRAMES - 1] of ingress_t;
  buffer_count: 0..BUFFER_FRAMES;
  consumed: ingress_count_t;
  credit: credit_t;

  -- core
  slot_state: array [slot_t] of slot_state_t;
  slot_batch: array [slot_t] of batch_t;
  slot_lines: array [slot_t] of 0..LINES;
  begun: batch_count_t;
  batch_done: array [batch_t] of boolean;
  message_queue: array [0..BATCHES * 2 - 1] of frame_t;
  message_count: 0..BATCHES * 2;
  line_queue: array [0..LINE_QUEUE - 1] of line_t;
  line_count: 0..LINE_QUEUE;
  events: array [0..EVENTS - 1] of event_t;
  event_count: 0..EVENTS;

  -- egress sender
  egress_state: egress_state_t;
  ack_base: seq_t;
  next_seq: seq_t;
  outstanding: count_t;
  resend: count_t;
  replay: array [seq_t] of frame_t;
  replays: 0..REPLAY_LIMIT;
  burst_due: boolean;
  probe_due: boolean;
  probe_seq: seq_t;
  probe_frame: frame_t;
  timer_replay: boolean;
  train_sent: boolean;
  failure_reported: boolean;
  marks: array [0..BATCHES - 1] of mark_t;
  mark_count: 0..BATCHES;
  resets: 0..RESETS;
  base_known: boolean;
  base_requested: boolean;
  -- the ghost that the first frame after the last reset takes
  reset_ghost: ghost_count_t;

  -- link
  channel: array [0..CHANNEL - 1] of item_t;
  channel_count: 0..CHANNEL;
  replies: array [0..REPLIES - 1] of reply_t;
  reply_count: 0..REPLIES;

  -- host receiver
  rx_state: receiver_state_t;
  expected: seq_t;
  delivered: ghost_count_t;
  got_table: array [batch_t] of boolean;
  got_line: array [batch_t] of 0..LINES;
  host_status: array [batch_t] of host_status_t;

  -- ghost bookkeeping
  next_ghost: ghost_count_t;
  ghost_acked: array [ghost_t] of boolean;
  ghost_discarded: array [ghost_t] of boolean;
  table_ghost: array [batch_t] of ghost_t;
  line_ghost: array [batch_t] of ghost_t;

function seq_add(a: seq_t; b: 0..SEQ_MOD): seq_t;
begin
  return (a + b) % SEQ_MOD;
end;

function seq_diff(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function lines_outstanding(): count_t;
var n: count_t;
begin
  n := 0;
  for i: 0..SEQ_MOD - 1 do
    if i < outstanding then
      if replay[seq_add(ack_base, i)].kind = LINE then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function kind_outstanding(kind: frame_kind_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: 0..SEQ_MOD - 1 do
    if i < outstanding then
      if replay[seq_add(ack_base, i)].kind = kind then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

-- a timer period after a reset every base request word sent before it has been answered, and the
-- answer has arrived or been lost, because the receiver sends a base message at once
function earlier_requests_settled(): boolean;
begin
  if PLANTED_BUG = 12 then
    return true;
  endif;
  for i: 0..CHANNEL - 1 do
    if i < channel_count then
      if channel[i].what = ITEM_REQUEST then return false; endif;
    endif;
  endfor;
  for i: 0..REPLIES - 1 do
    if i < reply_count then
      if replies[i].kind = BASE then return false; endif;
    endif;
  endfor;
  return true;
end;

function status_room(): boolean;
begin
  if PLANTED_BUG = 6 then
    return true;
  endif;
  return kind_outstanding(STATUS) < STATUS_PLACES;
end;

-- status frames wait in their own queue at the egress link, so a table frame may pass them,
-- while a status frame never passes a table frame queued ahead of it
function table_waiting(): boolean;
begin
  for i: 0..BATCHES * 2 - 1 do
    if i < message_count then
      if message_queue[i].kind = TABLE then return true; endif;
    endif;
  endfor;
  return false;
end;

function line_room(): boolean;
begin
  if PLANTED_BUG = 5 then
    return outstanding < SEND_WINDOW;
  endif;
  return outstanding < LINE_PLACES;
end;

function free_slots(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if slot_state[s] = FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function untabled(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if slot_state[s] = PASS_ONE then n := n + 1; endif;
  endfor;
  return n;
end;

function batch_limit(): 0..BATCHES + SLOTS;
var room: 0..SLOTS;
begin
  room := free_slots();
  if room > UNTABLED_LIMIT - untabled() then
    room := UNTABLED_LIMIT - untabled();
  endif;
  return begun + room;
end;

-- queues

procedure push_event(kind: event_kind_t; slot: slot_t);
begin
  assert event_count < EVENTS "event queue overflow";
  events[event_count].kind := kind;
  events[event_count].slot := slot;
  event_count := event_count + 1;
end;

procedure pop_event();
begin
  for i: 0..EVENTS - 2 do
    events[i] := events[i + 1];
  endfor;
  undefine events[EVENTS - 1];
  event_count := event_count - 1;
end;

procedure push_message(kind: frame_kind_t; batch: batch_t; failed: boolean);
begin
  assert message_count < BATCHES * 2 "message queue overflow";
  message_queue[message_count].kind := kind;
  message_queue[message_count].batch := batch;
  message_queue[message_count].failed := failed;
  message_count := message_count + 1;
end;

procedure pop_message(index: 0..BATCHES * 2 - 1);
begin
  for i: 0..BATCHES * 2 - 2 do
    if i >= index then message_queue[i] := message_queue[i + 1]; endif;
  endfor;
  undefine message_queue[BATCHES * 2 - 1];
  message_count := message_count - 1;
end;

procedure push_line(kind: line_kind_t; batch: batch_t; slot: slot_t);
begin
  assert line_count < LINE_QUEUE "line queue overflow";
  line_queue[line_count].kind := kind;
  line_queue[line_count].batch := batch;
  line_queue[line_count].slot := slot;
  line_count := line_count + 1;
end;

procedure pop_line();
begin
  for i: 0..LINE_QUEUE - 2 do
    line_queue[i] := line_queue[i + 1];
  endfor;
  undefine line_queue[LINE_QUEUE - 1];
  line_count := line_count - 1;
end;

procedure push_item(what: item_kind_t);
begin
  assert channel_count < CHANNEL "link channel overflow";
  channel[channel_count].what := what;
  channel_count := channel_count + 1;
end;

procedure drop_item(index: 0..CHANNEL - 1);
begin
  for i: 0..CHANNEL - 2 do
    if i >= index then channel[i] := channel[i + 1]; endif;
  endfor;
  undefine channel[CHANNEL - 1];
  channel_count := channel_count - 1;
end;

-- a new message replaces the one waiting behind the message being sent, as a newer ACK would
procedure send_reply(kind: reply_kind_t; seq: seq_t);
var index: 0..REPLIES - 1;
begin
  if reply_count < REPLIES then
    index := reply_count;
    reply_count := reply_count + 1;
  else
    index := REPLIES - 1;
  endif;
  replies[index].kind := kind;
  if kind = LINK_UP then
    undefine replies[index].seq;
  else
    replies[index].seq := seq;
  endif;
end;

procedure drop_reply();
begin
  for i: 0..REPLIES - 1 do
    if i + 1 < reply_count then
      replies[i] := replies[i + 1];
    endif;
  endfor;
  undefine replies[reply_count - 1];
  reply_count := reply_count - 1;
end;

-- egress sender

procedure release_marks();
begin
  for i: 0..BATCHES - 1 do
    if i < mark_count then
      push_event(SLOT_ACKNOWLEDGED, marks[i].slot);
    endif;
    undefine marks[i];
  endfor;
  mark_count := 0;
end;

-- acknowledge d frames from ack_base
procedure advance(d: count_t);
var seq: seq_t;
var kept: 0..BATCHES;
begin
  assert d <= outstanding "acknowledgement beyond the last frame sent";
  for i: 0..SEQ_MOD - 1 do
    if i < d then
      seq := seq_add(ack_base, i);
      assert !isundefined(replay[seq].ghost) "acknowledged an empty replay entry";
      assert replay[seq].ghost < delivered "acknowledged a frame that the host never received";
      ghost_acked[replay[seq].ghost] := true;
      undefine replay[seq];
    endif;
  endfor;

  -- marks are in sequence order, so the passed ones lead
  kept := 0;
  for i: 0..BATCHES - 1 do
    if i < mark_count then
      if seq_diff(marks[i].seq, ack_base) < d then
        push_event(SLOT_ACKNOWLEDGED, marks[i].slot);
      else
        marks[kept] := marks[i];
        kept := kept + 1;
      endif;
    endif;
  endfor;
  for i: 0..BATCHES - 1 do
    if i >= kept then undefine marks[i]; endif;
  endfor;
  mark_count := kept;

  ack_base := seq_add(ack_base, d);
  outstanding := outstanding - d;
  if resend > outstanding then resend := outstanding; endif;
  if resend = 0 then timer_replay := false; endif;
  if outstanding = 0 & burst_due then probe_due := false; endif;
  if d > 0 then
    replays := 0;
    failure_reported := false;
  endif;
end;

procedure start_retrain();
begin
  egress_state := EGRESS_RETRAIN;
  train_sent := false;
  replays := 0;
  burst_due := false;
  probe_due := false;
  undefine probe_seq;
  undefine probe_frame;
  timer_replay := false;
  resend := outstanding;
end;

-- a NAK replays every frame from the oldest, the timer resends only the newest as a probe
-- and leaves the send pointer where it was
procedure start_replay(full: boolean);
begin
  if replays + 1 >= REPLAY_LIMIT then
    start_retrain();
  else
    replays := replays + 1;
    burst_due := true;
    if full then
      probe_due := false;
      undefine probe_seq;
      undefine probe_frame;
      resend := outstanding;
    else
      probe_due := true;
    endif;
  endif;
end;

procedure new_frame(frame: frame_t);
begin
  assert isundefined(replay[next_seq].ghost) "replay entry overwritten before acknowledgement";
  replay[next_seq] := frame;
  replay[next_seq].ghost := next_ghost;
  channel[channel_count].what := ITEM_FRAME;
  channel[channel_count].seq := next_seq;
  channel[channel_count].frame := replay[next_seq];
  channel_count := channel_count + 1;
  if frame.kind = TABLE then table_ghost[frame.batch] := next_ghost; endif;
  if frame.kind = LINE then line_ghost[frame.batch] := next_ghost; endif;
  next_ghost := next_ghost + 1;
  next_seq := seq_add(next_seq, 1);
  outstanding := outstanding + 1;
end;

procedure take_base(seq: seq_t);
begin
  base_known := true;
  undefine base_requested;
  ack_base := seq_add(seq, 1);
  next_seq := ack_base;
  reset_ghost := next_ghost;
end;

-- host receiver

procedure deliver(frame: frame_t);
begin
  assert frame.ghost >= delivered "frame delivered twice or out of order";
  for g: ghost_t do
    if g >= delivered & g < frame.ghost then
      assert ghost_discarded[g] "frame skipped that was never discarded";
    endif;
  endfor;
  delivered := frame.ghost + 1;

  switch frame.kind
  case TABLE:
    got_table[frame.batch] := true;
  case LINE:
    got_line[frame.batch] := got_line[frame.batch] + 1;
  case STATUS:
    assert host_status[frame.batch] = NO_STATUS "second status for one batch";
    if frame.failed then
      host_status[frame.batch] := FAILED;
    else
      assert got_table[frame.batch] & got_line[frame.batch] = LINES "completion before every frame of the batch";
      host_status[frame.batch] := COMPLETE;
    endif;
  endswitch;
end;

function finished(): boolean;
begin
  if (DIRECT = 0 & host_batch != BATCHES) | begun != BATCHES | buffer_count != 0 | message_count != 0
     | line_count != 0 then
    return false;
  endif;
  if event_count != 0 | outstanding != 0 | mark_count != 0 | egress_state != EGRESS_RUN | !base_known then
    return false;
  endif;
  for s: slot_t do
    if slot_state[s] != FREE then return false; endif;
  endfor;
  return true;
end;

startstate
begin
  host_batch := 0;
  host_phase := 0;
  host_sent := 0;
  host_frame_limit := 0;
  host_batch_limit := 0;
  undefine buffer;
  buffer_count := 0;
  consumed := 0;
  credit.valid := false;
  undefine credit.is_batch;
  undefine credit.value;

  for s: slot_t do
    slot_state[s] := FREE;
  endfor;
  undefine slot_batch;
  undefine slot_lines;
  begun := 0;
  for b: batch_t do
    batch_done[b] := false;
    got_table[b] := false;
    got_line[b] := 0;
    host_status[b] := NO_STATUS;
  endfor;
  undefine message_queue;
  message_count := 0;
  undefine line_queue;
  line_count := 0;
  undefine events;
  event_count := 0;

  -- with resets the card starts as at power-on, training with its base unknown
  if RESETS = 0 then
    egress_state := EGRESS_RUN;
    ack_base := 0;
    next_seq := 0;
    base_known := true;
    undefine base_requested;
  else
    egress_state := EGRESS_RETRAIN;
    undefine ack_base;
    undefine next_seq;
    base_known := false;
    base_requested := false;
  endif;
  outstanding := 0;
  resend := 0;
  undefine replay;
  replays := 0;
  burst_due := false;
  probe_due := false;
  undefine probe_seq;
  undefine probe_frame;
  timer_replay := false;
  train_sent := false;
  failure_reported := false;
  undefine marks;
  mark_count := 0;
  resets := 0;
  undefine reset_ghost;

  undefine channel;
  channel_count := 0;
  undefine replies;
  reply_count := 0;

  rx_state := RX_RUN;
  expected := 0;
  delivered := 0;

  next_ghost := 0;
  for g: ghost_t do
    ghost_acked[g] := false;
    ghost_discarded[g] := false;
  endfor;
  undefine table_ghost;
  undefine line_ghost;
end;

-- host sender, ingress

rule "host sends a frame"
  DIRECT = 0 & host_batch < BATCHES & host_sent < host_frame_limit
  & (host_phase != 0 | host_batch < host_batch_limit)
==>
begin
  if buffer_count >= BUFFER_FRAMES then
    error "frame credit overran the frame buffer";
  endif;
  switch host_phase
  case 0: buffer[buffer_count].kind := BEGIN_FRAME;
  case 1: buffer[buffer_count].kind := DATA_FRAME;
  case 2: buffer[buffer_count].kind := END_FRAME;
  endswitch;
  buffer[buffer_count].batch := host_batch;
  buffer_count := buffer_count + 1;
  host_sent := host_sent + 1;
  if host_phase = 2 then
    host_phase := 0;
    host_batch := host_batch + 1;
  else
    host_phase := host_phase + 1;
  endif;
end;

ruleset is_batch: boolean do
  rule "card sends a credit message"
    DIRECT = 0 & !credit.valid
  ==>
  begin
    credit.valid := true;
    credit.is_batch := is_batch;
    if is_batch then
      credit.value := batch_limit();
    else
      credit.value := consumed + BUFFER_FRAMES;
    endif;
  end;
endruleset;

rule "host takes a credit message"
  credit.valid
==>
begin
  if credit.is_batch then
    if credit.value > host_batch_limit then host_batch_limit := credit.value; endif;
  else
    if credit.value > host_frame_limit then host_frame_limit := credit.value; endif;
  endif;
  credit.valid := false;
  undefine credit.is_batch;
  undefine credit.value;
end;

rule "credit message lost"
  credit.valid
==>
begin
  credit.valid := false;
  undefine credit.is_batch;
  undefine credit.value;
end;

-- core

rule "core takes a frame"
  buffer_count > 0
==>
var slot: slot_t;
var found: boolean;
begin
  alias head: buffer[0] do
    switch head.kind
    case BEGIN_FRAME:
      assert head.batch = begun "begin frame out of order";
      found := false;
      for s: slot_t do
        if !found & slot_state[s] = FREE then
          slot := s;
          found := true;
        endif;
      endfor;
      if !found then
        error "batch credit began more batches than the card has slots";
      endif;
      assert untabled() < UNTABLED_LIMIT "too many batches begun without a table";
      slot_state[slot] := PASS_ONE;
      slot_batch[slot] := head.batch;
      begun := begun + 1;
    case DATA_FRAME:
    case END_FRAME:
      found := false;
      for s: slot_t do
        if slot_state[s] = PASS_ONE & slot_batch[s] = head.batch then
          slot := s;
          found := true;
        endif;
      endfor;
      assert found "end frame with no batch in pass one";
      push_message(TABLE, head.batch, false);
      for i: 1..LINES do
        push_line(LINE_DATA, head.batch, slot);
      endfor;
      push_line(LINE_END, head.batch, slot);
      slot_state[slot] := AWAIT_ACK;
    endswitch;
  endalias;

  for i: 0..BUFFER_FRAMES - 2 do
    buffer[i] := buffer[i + 1];
  endfor;
  undefine buffer[BUFFER_FRAMES - 1];
  buffer_count := buffer_count - 1;
  consumed := consumed + 1;
end;

rule "a batch finishes pass one"
  DIRECT = 1 & begun < BATCHES & free_slots() > 0
==>
var slot: slot_t;
var found: boolean;
begin
  found := false;
  for s: slot_t do
    if !found & slot_state[s] = FREE then
      slot := s;
      found := true;
    endif;
  endfor;
  slot_state[slot] := PASS_TWO;
  slot_batch[slot] := begun;
  slot_lines[slot] := LINES;
  push_message(TABLE, begun, false);
  begun := begun + 1;
end;

-- pass two takes the batches in order
ruleset s: slot_t do
  rule "pass two sends a line"
    slot_state[s] = PASS_TWO
    & forall t: slot_t do slot_state[t] = PASS_TWO -> slot_batch[t] >= slot_batch[s] endforall
  ==>
  begin
    push_line(LINE_DATA, slot_batch[s], s);
    slot_lines[s] := slot_lines[s] - 1;
    if slot_lines[s] = 0 then
      push_line(LINE_END, slot_batch[s], s);
      slot_state[s] := AWAIT_ACK;
      undefine slot_lines[s];
    endif;
  end;
endruleset;

rule "core takes an event"
  event_count > 0
==>
begin
  alias head: events[0] do
    if head.kind = EGRESS_FAILURE then
      for s: slot_t do
        if slot_state[s] = AWAIT_ACK then
          batch_done[slot_batch[s]] := true;
          push_message(STATUS, slot_batch[s], true);
          if PLANTED_BUG = 3 then
            slot_state[s] := FREE;
            undefine slot_batch[s];
          else
            slot_state[s] := FAILED_AWAIT_END;
          endif;
        endif;
      endfor;
    else
      switch slot_state[head.slot]
      case AWAIT_ACK:
        assert ghost_acked[table_ghost[slot_batch[head.slot]]] "table not acknowledged at completion";
        assert ghost_acked[line_ghost[slot_batch[head.slot]]] "line not acknowledged at completion";
        batch_done[slot_batch[head.slot]] := true;
        push_message(STATUS, slot_batch[head.slot], false);
        slot_state[head.slot] := FREE;
        undefine slot_batch[head.slot];
      case FAILED_AWAIT_END:
        slot_state[head.slot] := FREE;
        undefine slot_batch[head.slot];
      else
        error "slot acknowledged in a state that does not expect it";
      endswitch;
    endif;
  endalias;
  pop_event();
end;

-- egress sender

-- the probe's frame, the last one sent, is chosen as its burst starts, so an acknowledgement
-- during the burst does not move it, and with nothing outstanding the card goes on with new frames
rule "egress sends a resync burst"
  egress_state = EGRESS_RUN & burst_due & channel_count < CHANNEL
  & (base_known | base_requested | earlier_requests_settled())
==>
begin
  if base_known then
    push_item(ITEM_BURST);
  else
    push_item(ITEM_REQUEST);
    base_requested := true;
  endif;
  burst_due := false;
  if probe_due then
    if outstanding = 0 then
      probe_due := false;
    elsif PLANTED_BUG = 9 then
      probe_seq := ack_base;
      probe_frame := replay[ack_base];
    else
      probe_seq := seq_add(next_seq, SEQ_MOD - 1);
      probe_frame := replay[probe_seq];
    endif;
  endif;
end;

rule "egress sends a probe"
  egress_state = EGRESS_RUN & !burst_due & probe_due & channel_count < CHANNEL
==>
begin
  assert !isundefined(probe_frame.ghost) "resent a frame that was never sent";
  channel[channel_count].what := ITEM_FRAME;
  channel[channel_count].seq := probe_seq;
  channel[channel_count].frame := probe_frame;
  channel[channel_count].sent_before := next_ghost;
  channel_count := channel_count + 1;
  probe_due := false;
  undefine probe_seq;
  undefine probe_frame;
  if PLANTED_BUG = 8 then
    next_seq := seq_add(next_seq, 1);
    outstanding := outstanding + 1;
  endif;
end;

rule "egress replays a frame"
  egress_state = EGRESS_RUN & !burst_due & !probe_due & resend > 0 & channel_count < CHANNEL
==>
var seq: seq_t;
begin
  seq := seq_add(ack_base, outstanding - resend);
  assert !isundefined(replay[seq].ghost) "resent a frame that was never sent";
  channel[channel_count].what := ITEM_FRAME;
  channel[channel_count].seq := seq;
  channel[channel_count].frame := replay[seq];
  channel_count := channel_count + 1;
  resend := resend - 1;
  if resend = 0 then timer_replay := false; endif;
end;

rule "egress sends a table frame"
  egress_state = EGRESS_RUN & base_known & !burst_due & !probe_due & resend = 0 & channel_count < CHANNEL
  & table_waiting() & outstanding < SEND_WINDOW
==>
var found: boolean;
var index: 0..BATCHES * 2 - 1;
begin
  found := false;
  for i: 0..BATCHES * 2 - 1 do
    if !found & i < message_count then
      if message_queue[i].kind = TABLE then
        index := i;
        found := true;
      endif;
    endif;
  endfor;
  new_frame(message_queue[index]);
  pop_message(index);
end;

rule "egress sends a status frame"
  egress_state = EGRESS_RUN & base_known & !burst_due & !probe_due & resend = 0 & channel_count < CHANNEL
  & message_count > 0 & outstanding < SEND_WINDOW & status_room()
  & message_queue[0].kind = STATUS
==>
begin
  new_frame(message_queue[0]);
  pop_message(0);
end;

-- a status frame held back by its limit lets lines go
rule "egress sends a line"
  egress_state = EGRESS_RUN & base_known & !burst_due & !probe_due & resend = 0 & channel_count < CHANNEL
  & !table_waiting() & (message_count = 0 | !status_room()) & line_count > 0 & line_room()
  & line_queue[0].kind = LINE_DATA
==>
var frame: frame_t;
begin
  frame.kind := LINE;
  frame.batch := line_queue[0].batch;
  frame.failed := false;
  undefine frame.ghost;
  new_frame(frame);
  pop_line();
end;

rule "egress takes a batch end marker"
  line_count > 0 & line_queue[0].kind = LINE_END
==>
begin
  if outstanding = 0 then
    push_event(SLOT_ACKNOWLEDGED, line_queue[0].slot);
  else
    assert mark_count < BATCHES "mark list overflow";
    marks[mark_count].slot := line_queue[0].slot;
    marks[mark_count].seq := seq_add(next_seq, SEQ_MOD - 1);
    mark_count := mark_count + 1;
  endif;
  pop_line();
end;

-- the burst and the probe leave long before the next expiry, and the timer waits while a
-- table frame can go
rule "replay timer expires"
  egress_state = EGRESS_RUN & outstanding > 0 & !burst_due & !probe_due
  & !(table_waiting() & outstanding < SEND_WINDOW)
==>
begin
  if PLANTED_BUG = 7 then
    start_replay(true);
    timer_replay := egress_state = EGRESS_RUN;
  else
    start_replay(false);
  endif;
end;

-- with nothing outstanding a full replay is the resync burst alone
rule "base timer expires"
  egress_state = EGRESS_RUN & !base_known & !burst_due
==>
begin
  start_replay(true);
end;

rule "egress sends training"
  egress_state = EGRESS_RETRAIN & !train_sent & channel_count < CHANNEL
==>
begin
  push_item(ITEM_TRAIN);
  train_sent := true;
end;

-- one failure report until an acknowledgement advances, and the 1 ms limit leaves the
-- core ample time to drain the event crossing first
rule "retrain time limit"
  FAILURES = 1 & egress_state = EGRESS_RETRAIN & !failure_reported & event_count = 0
==>
begin
  push_event(EGRESS_FAILURE, 0);
  if PLANTED_BUG = 4 then
    for i: 0..SEQ_MOD - 1 do
      if i < outstanding then
        ghost_discarded[replay[seq_add(ack_base, i)].ghost] := true;
        undefine replay[seq_add(ack_base, i)];
      endif;
    endfor;
    ack_base := next_seq;
    outstanding := 0;
    resend := 0;
    release_marks();
  endif;
  failure_reported := true;
  train_sent := false;
end;

rule "retrain starts again"
  egress_state = EGRESS_RETRAIN & failure_reported & train_sent
==>
begin
  train_sent := false;
end;

-- tx reset

-- frames already on the link still arrive, and every batch with a frame queued or unacknowledged
-- fails, a batch whose end marker the link had taken too, since its event is lost with the buffer
rule "tx reset"
  resets < RESETS
==>
begin
  resets := resets + 1;

  for i: 0..SEQ_MOD - 1 do
    if i < outstanding then
      ghost_discarded[replay[seq_add(ack_base, i)].ghost] := true;
    endif;
  endfor;
  undefine replay;
  undefine ack_base;
  undefine next_seq;
  outstanding := 0;
  start_retrain();
  failure_reported := false;
  undefine marks;
  mark_count := 0;
  base_known := false;
  base_requested := false;
  undefine reset_ghost;

  undefine message_queue;
  message_count := 0;
  undefine line_queue;
  line_count := 0;
  undefine events;
  event_count := 0;

  for s: slot_t do
    switch slot_state[s]
    case PASS_TWO, AWAIT_ACK:
      batch_done[slot_batch[s]] := true;
      push_message(STATUS, slot_batch[s], true);
      slot_state[s] := FREE;
      undefine slot_batch[s];
      undefine slot_lines[s];
    case FAILED_AWAIT_END:
      slot_state[s] := FREE;
      undefine slot_batch[s];
    else
    endswitch;
  endfor;
end;

-- ACK and NAK are ignored while the base is unknown, and base messages at any other time
rule "egress takes a reply"
  reply_count > 0
==>
var d: seq_t;
begin
  alias reply: replies[0] do
    switch reply.kind
    case LINK_UP:
      if egress_state = EGRESS_RETRAIN then
        egress_state := EGRESS_RUN;
        burst_due := true;
        resend := outstanding;
      endif;
    case BASE:
      if !base_known & (base_requested | PLANTED_BUG = 11) then
        take_base(reply.seq);
      endif;
    case ACK:
      if !base_known then
        if PLANTED_BUG = 10 & base_requested then
          take_base(reply.seq);
        endif;
      else
        d := seq_diff(seq_add(reply.seq, 1), ack_base);
        if d <= outstanding then
          advance(d);
        else
          error "ACK outside the window";
        endif;
      endif;
    case NAK:
      if base_known then
        d := seq_diff(reply.seq, ack_base);
        if PLANTED_BUG = 1 & d < outstanding then
          d := d + 1;
        endif;
        if d <= outstanding then
          advance(d);
          if egress_state = EGRESS_RUN then
            timer_replay := false;
            start_replay(true);
          endif;
        else
          error "NAK outside the window";
        endif;
      endif;
    endswitch;
  endalias;
  drop_reply();
end;

rule "reply lost"
  reply_count > 0
==>
begin
  drop_reply();
end;

-- host receiver

-- a training sequence is long enough never to be lost
ruleset fault: fault_t do
rule "receiver takes an item"
  channel_count > 0 & (fault = INTACT | channel[0].what != ITEM_TRAIN)
  & (fault != CORRUPTED | channel[0].what = ITEM_FRAME)
==>
var d: seq_t;
begin
  alias head: channel[0] do
    if fault = LOST then
      -- nothing arrives
    else
    switch head.what
    case ITEM_TRAIN:
      rx_state := RX_ALIGNED;
      send_reply(LINK_UP, 0);
    case ITEM_BURST:
      rx_state := RX_RUN;
    case ITEM_REQUEST:
      rx_state := RX_RUN;
      send_reply(BASE, seq_add(expected, SEQ_MOD - 1));
    case ITEM_FRAME:
      switch rx_state
      case RX_RUN:
        d := seq_diff(head.seq, expected);
        if fault = CORRUPTED then
          send_reply(NAK, expected);
          rx_state := RX_HUNT;
        elsif d = 0 then
          deliver(head.frame);
          send_reply(ACK, expected);
          expected := seq_add(expected, 1);
        elsif d < SEQ_MOD / 2 then
          send_reply(NAK, expected);
          rx_state := RX_HUNT;
        else
          if !isundefined(reset_ghost) then
            assert head.frame.ghost != reset_ghost | head.frame.ghost < delivered
              "the receiver never discards the first frame after a reset before delivering it";
          endif;
          send_reply(ACK, seq_add(expected, SEQ_MOD - 1));
        endif;
        if !isundefined(head.sent_before) & fault = INTACT & rx_state = RX_RUN then
          assert delivered >= head.sent_before
            "a probe that the receiver takes without a NAK leaves no earlier frame missing";
        endif;
      else
      endswitch;
    endswitch;
    endif;
  endalias;
  drop_item(0);
end;
endruleset;

rule "receiver repeats its link state"
  rx_state = RX_ALIGNED & reply_count = 0
==>
begin
  send_reply(LINK_UP, 0);
end;

rule "every batch ended"
  finished()
==>
begin
end;

invariant "sender holds at most the window"
  outstanding <= SEND_WINDOW & resend <= outstanding;

invariant "every unacknowledged sequence number holds a frame that was sent"
  forall i: 0..SEQ_MOD - 1 do
    i < outstanding -> !isundefined(replay[seq_add(ack_base, i)].ghost)
  endforall;

-- line and status frames leave the places of every slot's table, queued or still to come
invariant "a table frame never waits for the acknowledgement of line or status frames"
  outstanding - kind_outstanding(TABLE) <= LINE_PLACES + STATUS_PLACES
  & (table_waiting() -> outstanding < SEND_WINDOW);

invariant "the timer never resends more than one frame ahead of a table"
  table_waiting() -> (timer_replay -> resend <= 1);

invariant "status frames never hold more than their places"
  kind_outstanding(STATUS) <= STATUS_PLACES;

invariant "no batch both complete and failed at the host"
  forall b: batch_t do
    host_status[b] = COMPLETE -> (got_table[b] & got_line[b] = LINES)
  endforall;

liveness "every batch can finish"
  finished();

cover "every batch complete at the host"
  forall b: batch_t do host_status[b] = COMPLETE endforall;

-- the second configuration has no egress failure or reset, so these two hold there trivially
cover "a failed batch reported at the host"
  (FAILURES = 0 & RESETS = 0) | exists b: batch_t do host_status[b] = FAILED endexists;

cover "a slot reused after a failure"
  (FAILURES = 0 & RESETS = 0) | (host_status[0] = FAILED & host_status[1] = COMPLETE);

-- the third configuration never has more than the line share outstanding after a wrap
cover "sequence wrapped with frames outstanding"
  next_ghost > SEQ_MOD & (outstanding > LINE_PLACES | (RESETS > 0 & outstanding > 0));

-- only the second configuration has two batches in flight on the egress link
cover "a table sent while the lines hold their whole share"
  SLOTS = 1 | (kind_outstanding(TABLE) > 0 & lines_outstanding() = LINE_PLACES);

cover "two tables unacknowledged with the lines stopped by their share"
  SLOTS = 1 | (kind_outstanding(TABLE) = 2 & lines_outstanding() > 0 & !line_room());

cover "an acknowledgement held over two tables with the lines stopped"
  SLOTS = 1 | (reply_count > 0 & replies[0].kind = ACK & kind_outstanding(TABLE) = 2 & !line_room());

cover "a probe due with a table waiting"
  probe_due & table_waiting();

cover "a probe of a frame acknowledged during its burst"
  probe_due & !burst_due & ghost_acked[probe_frame.ghost];

cover "a probe on its way to a receiver that lost frames before it"
  exists i: 0..CHANNEL - 1 do
    i < channel_count & !isundefined(channel[i].sent_before)
    & rx_state = RX_HUNT & channel[i].sent_before > delivered + 1
  endexists;

-- only the third configuration resets, and it starts with the base unknown as at power-on
cover "a frame lost with the replay buffer at a reset"
  RESETS = 0 | exists g: ghost_t do ghost_discarded[g] endexists;

cover "the first frame after a reset delivered"
  RESETS = 0 | (resets > 0 & !isundefined(reset_ghost) & delivered > reset_ghost);

cover "an ACK taken before the base request ahead of the base answer"
  RESETS = 0 | (!base_known & reply_count = REPLIES & replies[0].kind = ACK
                & replies[REPLIES - 1].kind = BASE & replies[0].seq != replies[REPLIES - 1].seq);

cover "a base answer to an earlier request before the base request word is sent"
  RESETS = 0 | (!base_known & !base_requested
                & exists i: 0..REPLIES - 1 do i < reply_count & replies[i].kind = BASE endexists);

cover "a probe due with a replay in progress"
  probe_due & resend > 0;

cover "retrain"
  egress_state = EGRESS_RETRAIN & train_sent;
