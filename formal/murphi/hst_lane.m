-- lo is rows or running offset, hi is bytes or end offset, counts wrap at
-- VMAX + 1. NBANK, VMAX, LMAX and MAX_OWNERS are cut below the lane's sizes
-- so that the run ends within five minutes.

const
  NBANK: 2;
  NPART: 2;
  VMAX: 1;
  LMAX: 1;
  COUNT_LMAX: 1;
  DRAIN: 3;
  MAX_OWNERS: 1;
  COMPARE_BANK: true;
  FORWARD_S5: true;

type
  bank_t: scalarset(NBANK);
  part_t: scalarset(NPART);
  val_t: 0..VMAX;
  len_t: 1..LMAX;
  issue_t: 0..LMAX;
  scan_op_t: 0..2;
  drain_t: 0..DRAIN;
  phase_t: enum { COUNT, SCAN, OFFSET, SWEEP };
  pipe_id_t: enum { COUNTER, OFFSETTER };
  user_t: enum { NOBODY, BY_COUNTER, BY_OFFSETTER, BY_SCAN };
  source_t: enum { FROM_RAM, FROM_S3, FROM_S4, FROM_S5 };

  entry_t: record
    lo: val_t;
    hi: val_t;
  end;

  request_t: record
    valid: boolean;
    bank: bank_t;
    part: part_t;
    len: len_t;
    expect: entry_t;
  end;

  read_t: record
    valid: boolean;
    bank: bank_t;
    part: part_t;
    len: len_t;
    expect: entry_t;
    data: entry_t;
    known: boolean;
    source: source_t;
  end;

  update_t: record
    valid: boolean;
    bank: bank_t;
    part: part_t;
    value: entry_t;
  end;

  -- offset result registers, beside S3
  result_t: record
    valid: boolean;
    offset: val_t;
    overflow: boolean;
    expect_offset: val_t;
    expect_overflow: boolean;
  end;

  pipe_t: record
    owns: boolean;
    bank: bank_t;
    s0: request_t;
    s1: read_t;
    s2: read_t;
    s3: update_t;
    s4: update_t;
    s5: update_t;
    result: result_t;
  end;

  write_t: record
    valid: boolean;
    bank: bank_t;
    part: part_t;
    data: entry_t;
  end;

  scan_t: record
    owns: boolean;
    bank: bank_t;
    r0: request_t;
    r1: read_t;
    r2: read_t;
    w0: write_t;
  end;

  flags_t: array[bank_t] of array[part_t] of boolean;

var
  ram: array[bank_t] of array[part_t] of entry_t;
  shadow: array[bank_t] of array[part_t] of entry_t;
  phase: array[bank_t] of phase_t;
  drain: array[bank_t] of drain_t;
  pipe: array[pipe_id_t] of pipe_t;
  scan: scan_t;
  manager_turn: boolean;
  last_user: user_t;

function same(a: entry_t; b: entry_t): boolean;
begin
  return a.lo = b.lo & a.hi = b.hi;
end;

function hit(valid: boolean; bank: bank_t; part: part_t; b: bank_t; p: part_t): boolean;
begin
  return valid & bank = b & part = p;
end;

-- forward compare, S1 against a later stage
function forward(x: update_t; bank: bank_t; part: part_t): boolean;
begin
  return x.valid & x.part = part & (x.bank = bank | !COMPARE_BANK);
end;

function forward_s2(x: read_t; bank: bank_t; part: part_t): boolean;
begin
  return x.valid & x.part = part & (x.bank = bank | !COMPARE_BANK);
end;

function pipe_phase(id: pipe_id_t): phase_t;
begin
  if id = COUNTER then return COUNT; else return OFFSET; endif;
end;

function next_phase(x: phase_t): phase_t;
begin
  if x = COUNT then return SCAN;
  elsif x = SCAN then return OFFSET;
  elsif x = OFFSET then return SWEEP;
  else return COUNT;
  endif;
end;

function counted(x: entry_t; len: len_t): entry_t;
var y: entry_t;
begin
  y.lo := (x.lo + 1) % (VMAX + 1);
  y.hi := (x.hi + len) % (VMAX + 1);
  return y;
end;

function fits(x: entry_t; len: len_t): boolean;
begin
  return x.lo + len <= x.hi;
end;

procedure clear_request(var x: request_t);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_read(var x: read_t);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_update(var x: update_t);
begin
  undefine x;
  x.valid := false;
end;

-- a bank is touched by at most one user on any clock
function users(b: bank_t): 0..3;
var n: 0..3;
begin
  n := 0;
  for id: pipe_id_t do
    if (pipe[id].s0.valid & pipe[id].s0.bank = b) | (pipe[id].s3.valid & pipe[id].s3.bank = b) then
      n := n + 1;
    endif;
  endfor;
  if (scan.r0.valid & scan.r0.bank = b) | (scan.w0.valid & scan.w0.bank = b) then
    n := n + 1;
  endif;
  return n;
end;

procedure step_pipe(id: pipe_id_t; issue: issue_t; part: part_t; wrote: flags_t);
var old: pipe_t;
var prev: entry_t;
var next: entry_t;
begin
  old := pipe[id];

  -- S4, S5
  pipe[id].s5 := old.s4;
  pipe[id].s4 := old.s3;

  -- S2 to S3, forwarded read-modify-write
  undefine pipe[id].result;
  pipe[id].result.valid := false;
  if old.s2.valid then
    if old.s2.source = FROM_S3 then
      prev := old.s3.value;
    elsif old.s2.source = FROM_S4 then
      prev := old.s4.value;
    elsif old.s2.source = FROM_S5 then
      prev := old.s5.value;
    else
      assert old.s2.known "stale read: RAM read on the clock its entry was written";
      prev := old.s2.data;
    endif;
    assert same(prev, old.s2.expect) "stale read: value used is not the entry's current value";

    if id = COUNTER then
      next := counted(prev, old.s2.len);
    else
      next := prev;
      pipe[id].result.valid := true;
      pipe[id].result.offset := prev.lo;
      pipe[id].result.overflow := !fits(prev, old.s2.len);
      if fits(prev, old.s2.len) then
        next.lo := prev.lo + old.s2.len;
      endif;
      pipe[id].result.expect_offset := old.s2.expect.lo;
      pipe[id].result.expect_overflow := !fits(old.s2.expect, old.s2.len);
    endif;

    pipe[id].s3.valid := true;
    pipe[id].s3.bank := old.s2.bank;
    pipe[id].s3.part := old.s2.part;
    pipe[id].s3.value := next;
  else
    clear_update(pipe[id].s3);
  endif;

  -- S1 to S2, registered forward select
  pipe[id].s2 := old.s1;
  if old.s1.valid then
    if forward_s2(old.s2, old.s1.bank, old.s1.part) then
      pipe[id].s2.source := FROM_S3;
    elsif forward(old.s3, old.s1.bank, old.s1.part) then
      pipe[id].s2.source := FROM_S4;
    elsif FORWARD_S5 & forward(old.s4, old.s1.bank, old.s1.part) then
      pipe[id].s2.source := FROM_S5;
    else
      pipe[id].s2.source := FROM_RAM;
    endif;
  endif;

  -- S0 to S1, RAM read
  if old.s0.valid then
    pipe[id].s1.valid := true;
    pipe[id].s1.bank := old.s0.bank;
    pipe[id].s1.part := old.s0.part;
    pipe[id].s1.len := old.s0.len;
    pipe[id].s1.expect := old.s0.expect;
    pipe[id].s1.data := ram[old.s0.bank][old.s0.part];
    pipe[id].s1.known := !wrote[old.s0.bank][old.s0.part];
    undefine pipe[id].s1.source;
  else
    clear_read(pipe[id].s1);
  endif;

  -- input register
  if issue > 0 then
    alias b: pipe[id].bank do
      pipe[id].s0.valid := true;
      pipe[id].s0.bank := b;
      pipe[id].s0.part := part;
      pipe[id].s0.len := issue;
      pipe[id].s0.expect := shadow[b][part];
      if id = COUNTER then
        shadow[b][part] := counted(shadow[b][part], issue);
      elsif fits(shadow[b][part], issue) then
        shadow[b][part].lo := shadow[b][part].lo + issue;
      endif;
    endalias;
  else
    clear_request(pipe[id].s0);
  endif;
end;

-- scan op: 0 idle, 1 read, 2 write. The scan writes start = rows mod 2 and
-- end = VMAX, so both starts occur without another branch. The sweep writes zero.
function scan_value(part: part_t): entry_t;
var x: entry_t;
begin
  x.lo := 0;
  x.hi := 0;
  if phase[scan.bank] = SCAN then
    x.lo := shadow[scan.bank][part].lo % 2;
    x.hi := VMAX;
  endif;
  return x;
end;

procedure step_scan(op: scan_op_t; part: part_t; wrote: flags_t);
var old: scan_t;
begin
  old := scan;

  -- read data register
  scan.r2 := old.r1;

  if old.r0.valid then
    scan.r1.valid := true;
    scan.r1.bank := old.r0.bank;
    scan.r1.part := old.r0.part;
    scan.r1.expect := old.r0.expect;
    scan.r1.data := ram[old.r0.bank][old.r0.part];
    scan.r1.known := !wrote[old.r0.bank][old.r0.part];
    undefine scan.r1.len;
    undefine scan.r1.source;
  else
    clear_read(scan.r1);
  endif;

  clear_request(scan.r0);
  undefine scan.w0;
  scan.w0.valid := false;
  if op = 1 then
    scan.r0.valid := true;
    scan.r0.bank := scan.bank;
    scan.r0.part := part;
    scan.r0.expect := shadow[scan.bank][part];
  elsif op >= 2 then
    scan.w0.valid := true;
    scan.w0.bank := scan.bank;
    scan.w0.part := part;
    scan.w0.data := scan_value(part);
    shadow[scan.bank][part] := scan_value(part);
  endif;
end;

procedure clock(count_issue: issue_t; count_part: part_t; offset_issue: issue_t;
                offset_part: part_t; op: scan_op_t; scan_part: part_t);
var wrote: flags_t;
var count_write: update_t;
var offset_write: update_t;
var scan_write: write_t;
begin
  for b: bank_t do
    assert users(b) <= 1 "bank used by two users on one clock";
  endfor;

  -- entries written on this clock
  count_write := pipe[COUNTER].s3;
  offset_write := pipe[OFFSETTER].s3;
  scan_write := scan.w0;
  for b: bank_t do
    for p: part_t do
      wrote[b][p] := hit(count_write.valid, count_write.bank, count_write.part, b, p)
                   | hit(offset_write.valid, offset_write.bank, offset_write.part, b, p)
                   | hit(scan_write.valid, scan_write.bank, scan_write.part, b, p);
    endfor;
  endfor;

  -- registers sample the old RAM, then the writes land
  step_pipe(COUNTER, count_issue, count_part, wrote);
  step_pipe(OFFSETTER, offset_issue, offset_part, wrote);
  step_scan(op, scan_part, wrote);
  if count_write.valid then
    ram[count_write.bank][count_write.part] := count_write.value;
  endif;
  if offset_write.valid then
    ram[offset_write.bank][offset_write.part] := offset_write.value;
  endif;
  if scan_write.valid then
    ram[scan_write.bank][scan_write.part] := scan_write.data;
  endif;

  for b: bank_t do
    if drain[b] > 0 then
      drain[b] := drain[b] - 1;
    endif;
  endfor;
  if count_issue > 0 then
    last_user := BY_COUNTER;
  elsif offset_issue > 0 then
    last_user := BY_OFFSETTER;
  elsif op > 0 then
    last_user := BY_SCAN;
  else
    last_user := NOBODY;
  endif;
  manager_turn := true;
end;

function may_issue(id: pipe_id_t; issue: issue_t): boolean;
begin
  if issue = 0 then return true; endif;
  return pipe[id].owns & (id = OFFSETTER | issue <= COUNT_LMAX);
end;

function may_scan(op: scan_op_t): boolean;
begin
  if op = 0 then return true; endif;
  return scan.owns;
end;

-- one user issues on a clock, the others idle
ruleset issue: issue_t; part: part_t do
  rule "counting pipeline issues"
    !manager_turn & issue > 0 & may_issue(COUNTER, issue)
  ==>
  begin
    clock(issue, part, 0, part, 0, part);
  end;

  rule "offset pipeline issues"
    !manager_turn & issue > 0 & may_issue(OFFSETTER, issue)
  ==>
  begin
    clock(0, part, issue, part, 0, part);
  end;
endruleset;

ruleset op: scan_op_t; part: part_t do
  rule "scan port reads or writes"
    !manager_turn & op > 0 & may_scan(op)
  ==>
  begin
    clock(0, part, 0, part, op, part);
  end;
endruleset;

rule "idle clock"
  !manager_turn
==>
var part: part_t;
begin
  clock(0, part, 0, part, 0, part);
end;

-- batch manager, at most one hand-over a clock

function free_bank(b: bank_t; x: phase_t): boolean;
begin
  return phase[b] = x & drain[b] = 0
       & !(pipe[COUNTER].owns & pipe[COUNTER].bank = b)
       & !(pipe[OFFSETTER].owns & pipe[OFFSETTER].bank = b)
       & !(scan.owns & scan.bank = b);
end;

function user_of(id: pipe_id_t): user_t;
begin
  if id = COUNTER then return BY_COUNTER; else return BY_OFFSETTER; endif;
end;

function owners(): 0..3;
var n: 0..3;
begin
  n := 0;
  for id: pipe_id_t do
    if pipe[id].owns then n := n + 1; endif;
  endfor;
  if scan.owns then n := n + 1; endif;
  return n;
end;

procedure end_turn();
begin
  manager_turn := false;
  last_user := NOBODY;
end;

procedure release(b: bank_t);
begin
  phase[b] := next_phase(phase[b]);
  drain[b] := DRAIN;
end;

rule "manager idle"
  manager_turn
==>
begin
  end_turn();
end;

ruleset id: pipe_id_t; b: bank_t do
  rule "pipeline takes a bank"
    manager_turn & !pipe[id].owns & owners() < MAX_OWNERS & free_bank(b, pipe_phase(id))
  ==>
  begin
    pipe[id].owns := true;
    pipe[id].bank := b;
    end_turn();
  end;

  rule "pipeline moves to another bank"
    manager_turn & pipe[id].owns & last_user = user_of(id) & free_bank(b, pipe_phase(id))
  ==>
  begin
    release(pipe[id].bank);
    pipe[id].bank := b;
    end_turn();
  end;
endruleset;

ruleset id: pipe_id_t do
  rule "pipeline gives its bank back"
    manager_turn & pipe[id].owns & last_user = user_of(id)
  ==>
  begin
    release(pipe[id].bank);
    pipe[id].owns := false;
    undefine pipe[id].bank;
    end_turn();
  end;
endruleset;

ruleset b: bank_t do
  rule "scan takes a bank"
    manager_turn & !scan.owns & owners() < MAX_OWNERS & (free_bank(b, SCAN) | free_bank(b, SWEEP))
  ==>
  begin
    scan.owns := true;
    scan.bank := b;
    end_turn();
  end;
endruleset;

rule "scan gives its bank back"
  manager_turn & scan.owns & last_user = BY_SCAN
==>
begin
  release(scan.bank);
  scan.owns := false;
  undefine scan.bank;
  end_turn();
end;

startstate "reset"
begin
  for b: bank_t do
    for p: part_t do
      ram[b][p].lo := 0;
      ram[b][p].hi := 0;
    endfor;
    phase[b] := COUNT;
    drain[b] := 0;
  endfor;
  shadow := ram;

  for id: pipe_id_t do
    undefine pipe[id];
    pipe[id].owns := false;
    clear_request(pipe[id].s0);
    clear_read(pipe[id].s1);
    clear_read(pipe[id].s2);
    clear_update(pipe[id].s3);
    clear_update(pipe[id].s4);
    clear_update(pipe[id].s5);
    pipe[id].result.valid := false;
  endfor;

  undefine scan;
  scan.owns := false;
  clear_request(scan.r0);
  clear_read(scan.r1);
  clear_read(scan.r2);
  scan.w0.valid := false;
  manager_turn := false;
  last_user := NOBODY;
end;

-- invariants

function pending(b: bank_t; p: part_t): boolean;
var x: boolean;
begin
  x := hit(scan.w0.valid, scan.w0.bank, scan.w0.part, b, p);
  for id: pipe_id_t do
    x := x | hit(pipe[id].s0.valid, pipe[id].s0.bank, pipe[id].s0.part, b, p)
           | hit(pipe[id].s1.valid, pipe[id].s1.bank, pipe[id].s1.part, b, p)
           | hit(pipe[id].s2.valid, pipe[id].s2.bank, pipe[id].s2.part, b, p)
           | hit(pipe[id].s3.valid, pipe[id].s3.bank, pipe[id].s3.part, b, p);
  endfor;
  return x;
end;

invariant "entry equals the updates issued to it"
  forall b: bank_t do forall p: part_t do
    pending(b, p) | same(ram[b][p], shadow[b][p])
  end end;

invariant "offset returned equals earlier lengths plus start"
  !pipe[OFFSETTER].result.valid
  | (pipe[OFFSETTER].result.offset = pipe[OFFSETTER].result.expect_offset
     & pipe[OFFSETTER].result.overflow = pipe[OFFSETTER].result.expect_overflow);

invariant "scan read returns the entry"
  !scan.r2.valid | (scan.r2.known & same(scan.r2.data, scan.r2.expect));
