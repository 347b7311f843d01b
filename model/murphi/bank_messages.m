-- Bank pair protocol, message level.
--
-- Every request is an atomic step, taken in any order that the protocol's own
-- guards allow, so priorities are not modelled: the checks must hold for every
-- service order. Size: 2 words of 2 slots, pixel flags only, full words and
-- partial words of slot 0, queue depth 2, two RMWs in flight, and two runs
-- (two window ends alone, or one window end with one arm), each with one ring
-- access. Left out to finish in time: reference-bank traffic (KINDS 2
-- puts it back; it takes the shadow bank's path without the overrun marks),
-- timing (see bank_pipeline.m) and timestamps.

const
  KINDS: 1;                           -- 2 adds reference-bank traffic
  WORDS: 2;
  QDEPTH: 2;
  VALUES: 1;                          -- flags alone show a lost or stale write
  RMW_DEPTH: 2;
  ENDS: 2;                            -- most window ends, arms and ring accesses per run
  ARMS: 1;
  RINGS: 1;

type
  addr_t: 0..WORDS-1;
  count_t: 1..WORDS;
  slot_t: 0..1;
  value_t: 0..VALUES-1;
  pixel_t: 0..VALUES;                 -- 0 clear, otherwise flagged with colour pixel-1
  word_t: array [slot_t] of pixel_t;
  bank_t: array [addr_t] of word_t;
  select_t: enum { SHADOW, REFERENCE };
  kind_t: enum { WRITE_SHADOW, WRITE_REFERENCE, WINDOW_END };
  mask_t: array [slot_t] of boolean;
  data_t: array [slot_t] of value_t;
  qcount_t: 0..QDEPTH;
  qindex_t: 0..QDEPTH-1;
  rcount_t: 0..RMW_DEPTH;
  rindex_t: 0..RMW_DEPTH-1;

  message_t: record
    kind: kind_t;
    addr: addr_t;
    mask: mask_t;
    data: data_t;
    count: count_t;
  end;

  rmw_t: record
    select: select_t;
    addr: addr_t;
    word: word_t;
  end;

  window_end_t: record
    valid: boolean;
    count: count_t;
    overrun: boolean;
  end;

  compare_t: record
    running: boolean;
    count: count_t;
    pointer: addr_t;
    overrun: boolean;
  end;

  ring_state_t: enum { RING_IDLE, RING_WAITING, RING_ACKED };

  ring_t: record
    state: ring_state_t;
    select: select_t;
    write: boolean;
    addr: addr_t;
    wdata: word_t;
    before_sweep: boolean;
    after_arm: boolean;
  end;

var
  -- environment budget
  ends_left: 0..ENDS;
  arms_left: 0..ARMS;
  rings_left: 0..RINGS;

  -- partition
  credits: qcount_t;
  credit_flight: qcount_t;
  own_words: array [addr_t] of boolean;  -- ghost: words the open window wrote
  own_lost: boolean;                     -- ghost: one of them was cleared since

  -- pair
  queue: array [qindex_t] of message_t;
  queue_count: qcount_t;
  rmw: array [rindex_t] of rmw_t;
  rmw_count: rcount_t;
  bank: array [select_t] of bank_t;
  pending: window_end_t;
  compare: compare_t;
  sweep_busy: boolean;
  sweep_pointer: addr_t;
  sweep_hit: boolean;
  window_dirty: boolean;
  ring: ring_t;

  -- ghost: each word as the channel order and service order define it
  expect: array [select_t] of bank_t;

  -- ghost: arrival order of ring accesses and the sweep
  stale: array [addr_t] of boolean;        -- still holds what it held at the arm
  swept: array [addr_t] of boolean;        -- cleared by the sweep since the arm
  ring_after_arm: array [addr_t] of boolean;  -- last written by a ring write after the arm

-- helpers

function rmw_on(select: select_t; addr: addr_t): boolean;
begin
  for i: rindex_t do
    if i < rmw_count & rmw[i].select = select & rmw[i].addr = addr then
      return true;
    end;
  end;
  return false;
end;

function clear_word(): word_t;
var w: word_t;
begin
  for s: slot_t do
    w[s] := 0;
  end;
  return w;
end;

-- every write to the shadow bank: mark a pending or running compare that has
-- not read the word yet
procedure shadow_lands(addr: addr_t);
begin
  if pending.valid & addr < pending.count then
    pending.overrun := true;
  end;
  if compare.running & addr >= compare.pointer & addr < compare.count then
    compare.overrun := true;
  end;
end;

-- port writes also meet the sweep
procedure port_lands(addr: addr_t);
begin
  shadow_lands(addr);
  stale[addr] := false;
  ring_after_arm[addr] := false;
  if sweep_busy & addr >= sweep_pointer then
    sweep_hit := true;
  end;
end;

-- Sweep bookkeeping is kept only while an arm can still come or a sweep runs,
-- to keep the state space small.
procedure note_own_write(addr: addr_t);
begin
  if arms_left > 0 | sweep_busy then
    own_words[addr] := true;
  end;
  if arms_left > 0 then
    window_dirty := true;
  end;
end;

procedure pop_queue();
begin
  for i: qindex_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
  credit_flight := credit_flight + 1;
end;

procedure take_window_end(m: message_t);
var
  overrun: boolean;
begin
  assert rmw_count = 0 "window end before its writes landed";
  overrun := pending.valid | sweep_hit;
  assert !own_lost | overrun "a pixel of the window was cleared without a bank overrun";
  pending.valid := true;
  pending.count := m.count;
  pending.overrun := overrun;
  for a: addr_t do
    own_words[a] := false;
  end;
  own_lost := false;
  sweep_hit := false;
  window_dirty := false;
end;

-- ghosts that can no longer matter are dropped to keep the state space small
procedure tidy();
begin
  if rings_left = 0 & ring.state != RING_WAITING then
    for a: addr_t do
      stale[a] := false;
      swept[a] := false;
    end;
  end;
  if !sweep_busy then
    for a: addr_t do
      ring_after_arm[a] := false;
    end;
  end;
end;

-- message handlers: anything a state does not expect is an error

procedure channel_arrives(m: message_t);
begin
  if queue_count = QDEPTH then
    error "write channel word without a credit";
  end;
  queue[queue_count] := m;
  queue_count := queue_count + 1;
end;

procedure credit_arrives();
begin
  if credits = QDEPTH then
    error "credit returned to a partition that holds them all";
  end;
  credits := credits + 1;
  credit_flight := credit_flight - 1;
end;

procedure compare_start_arrives();
begin
  if !pending.valid then
    error "compare start without a pending window end";
  end;
  if compare.running then
    error "compare start while a compare runs";
  end;
  compare.running := true;
  compare.count := pending.count;
  compare.pointer := 0;
  compare.overrun := pending.overrun;
  undefine pending;
  pending.valid := false;
end;

procedure compare_data_arrives(addr: addr_t; last: boolean);
begin
  if !compare.running then
    error "compare data without a running compare";
  end;
  if addr != compare.pointer then
    error "compare data out of order";
  end;
  if last then
    undefine compare;
    compare.running := false;
  else
    compare.pointer := compare.pointer + 1;
  end;
end;

procedure ring_ack_arrives();
begin
  if ring.state != RING_ACKED then
    error "ring acknowledge without a request";
  end;
  undefine ring;
  ring.state := RING_IDLE;
  tidy();
end;

-- Two runs share the check: two window ends without an arm, and one window
-- end with an arm; both have one ring access.
ruleset run: 0..1 do
startstate
begin
  ends_left := (run = 0) ? ENDS : 1;
  arms_left := (run = 0) ? 0 : ARMS;
  rings_left := RINGS;
  credits := QDEPTH;
  credit_flight := 0;
  for a: addr_t do
    own_words[a] := false;
  end;
  own_lost := false;
  undefine queue;
  queue_count := 0;
  undefine rmw;
  rmw_count := 0;
  for b: select_t do
    for a: addr_t do
      bank[b][a] := clear_word();
      expect[b][a] := clear_word();
    end;
  end;
  undefine pending;
  pending.valid := false;
  undefine compare;
  compare.running := false;
  sweep_busy := false;
  undefine sweep_pointer;
  sweep_hit := false;
  window_dirty := false;
  undefine ring;
  ring.state := RING_IDLE;
  for a: addr_t do
    stale[a] := false;
    swept[a] := false;
    ring_after_arm[a] := false;
  end;
end;
end;

-- partition: port writes, full or partial
ruleset a: addr_t; m: 1..3; d0: value_t; d1: value_t; k: 0..KINDS-1 do
  rule "partition sends a write"
    credits > 0 & m != 2 & ((m & 1) != 0 | d0 = 0) & ((m & 2) != 0 | d1 = 0)
  ==>
  var msg: message_t;
  begin
    undefine msg;
    msg.kind := (k = 0) ? WRITE_SHADOW : WRITE_REFERENCE;
    msg.addr := a;
    msg.mask[0] := (m & 1) != 0;
    msg.mask[1] := (m & 2) != 0;
    msg.data[0] := d0;
    msg.data[1] := d1;
    credits := credits - 1;
    channel_arrives(msg);
  end;
end;

-- partition: window end behind the window's writes
ruleset n: count_t do
  rule "partition sends a window end"
    credits > 0 & ends_left > 0
  ==>
  var msg: message_t;
  begin
    ends_left := ends_left - 1;
    undefine msg;
    msg.kind := WINDOW_END;
    msg.count := n;
    credits := credits - 1;
    channel_arrives(msg);
  end;
end;

rule "credit reaches the partition"
  credit_flight > 0
==>
begin
  credit_arrives();
end;

-- queue head: full word, held while an RMW owns the word
rule "full word written"
  queue_count > 0 & queue[0].kind != WINDOW_END & queue[0].mask[0] & queue[0].mask[1]
  & !rmw_on((queue[0].kind = WRITE_SHADOW) ? SHADOW : REFERENCE, queue[0].addr)
==>
var
  select: select_t;
  m: message_t;
begin
  m := queue[0];
  select := (m.kind = WRITE_SHADOW) ? SHADOW : REFERENCE;
  for s: slot_t do
    bank[select][m.addr][s] := m.data[s] + 1;
  end;
  expect[select][m.addr] := bank[select][m.addr];
  if select = SHADOW then
    note_own_write(m.addr);
    port_lands(m.addr);
  end;
  pop_queue();
end;

-- queue head: partial word reads, taking an older RMW's word when one is in flight
rule "partial word read"
  queue_count > 0 & queue[0].kind != WINDOW_END & !(queue[0].mask[0] & queue[0].mask[1])
  & rmw_count < RMW_DEPTH
==>
var
  select: select_t;
  m: message_t;
  w: word_t;
begin
  m := queue[0];
  select := (m.kind = WRITE_SHADOW) ? SHADOW : REFERENCE;
  w := bank[select][m.addr];
  for i: rindex_t do
    if i < rmw_count & rmw[i].select = select & rmw[i].addr = m.addr then
      w := rmw[i].word;
    end;
  end;
  assert w = expect[select][m.addr] "RMW read missed an earlier write";
  for s: slot_t do
    if m.mask[s] then
      w[s] := m.data[s] + 1;
    end;
  end;
  expect[select][m.addr] := w;
  rmw[rmw_count].select := select;
  rmw[rmw_count].addr := m.addr;
  rmw[rmw_count].word := w;
  rmw_count := rmw_count + 1;
  if select = SHADOW then
    note_own_write(m.addr);
  end;
  pop_queue();
end;

-- oldest RMW writes back
rule "partial word written back"
  rmw_count > 0
==>
var r: rmw_t;
begin
  r := rmw[0];
  bank[r.select][r.addr] := r.word;
  if r.select = SHADOW then
    port_lands(r.addr);
  end;
  for i: rindex_t do
    if i + 1 < rmw_count then
      rmw[i] := rmw[i + 1];
    end;
  end;
  rmw_count := rmw_count - 1;
  undefine rmw[rmw_count];
end;

-- queue head: window end, once every earlier write has landed
rule "window end becomes pending"
  queue_count > 0 & queue[0].kind = WINDOW_END & rmw_count = 0
==>
begin
  take_window_end(queue[0]);
  pop_queue();
end;

-- compare engine takes the pending window end
rule "compare engine starts"
  pending.valid & !compare.running
==>
begin
  compare_start_arrives();
end;

-- compare read of both banks
rule "compare read"
  compare.running
==>
begin
  compare_data_arrives(compare.pointer, compare.pointer = compare.count - 1);
end;

-- arm starts or restarts the sweep
rule "arm"
  arms_left > 0
==>
begin
  arms_left := arms_left - 1;
  if compare.running then
    compare.overrun := true;
  end;
  if window_dirty then
    sweep_hit := true;
  end;
  if ring.state = RING_WAITING then
    ring.before_sweep := true;
  end;
  sweep_busy := true;
  sweep_pointer := 0;
  for a: addr_t do
    stale[a] := true;
    swept[a] := false;
    ring_after_arm[a] := false;
  end;
end;

rule "sweep clears a word"
  sweep_busy & !rmw_on(SHADOW, sweep_pointer)
  & !(ring.state = RING_WAITING & ring.before_sweep & ring.select = SHADOW & ring.addr = sweep_pointer)
==>
begin
  if own_words[sweep_pointer] & bank[SHADOW][sweep_pointer] != clear_word() then
    own_lost := true;
  end;
  assert !ring_after_arm[sweep_pointer] "sweep cleared a ring write that came after the arm";
  bank[SHADOW][sweep_pointer] := clear_word();
  expect[SHADOW][sweep_pointer] := clear_word();
  stale[sweep_pointer] := false;
  swept[sweep_pointer] := true;
  shadow_lands(sweep_pointer);
  if sweep_pointer = WORDS - 1 then
    sweep_busy := false;
    undefine sweep_pointer;
    tidy();
    if arms_left = 0 then
      for a: addr_t do
        own_words[a] := false;
      end;
    end;
  else
    sweep_pointer := sweep_pointer + 1;
  end;
end;

-- ring master: one access at a time
ruleset b: select_t; a: addr_t; we: boolean; v: 0..VALUES do
  rule "ring request"
    ring.state = RING_IDLE & rings_left > 0 & (we | v = 0) & (b = SHADOW | KINDS = 2)
  ==>
  begin
    rings_left := rings_left - 1;
    ring.state := RING_WAITING;
    ring.select := b;
    ring.write := we;
    ring.addr := a;
    if we then
      for s: slot_t do
        ring.wdata[s] := v;
      end;
    end;
    ring.before_sweep := false;
    ring.after_arm := arms_left < ARMS;
  end;
end;

-- a ring access that came after the arm waits for the sweep to pass its word
rule "ring access served"
  ring.state = RING_WAITING & !rmw_on(ring.select, ring.addr)
  & !(ring.select = SHADOW & sweep_busy & !ring.before_sweep & ring.addr >= sweep_pointer)
==>
begin
  if ring.select = SHADOW & ring.before_sweep then
    assert !swept[ring.addr] "sweep passed a ring access that came before the arm";
  end;
  if ring.select = SHADOW & !ring.before_sweep & ring.after_arm & !ring.write then
    assert !stale[ring.addr] "ring read after the arm saw the word from before it";
  end;
  if ring.write then
    bank[ring.select][ring.addr] := ring.wdata;
    expect[ring.select][ring.addr] := ring.wdata;
    if ring.select = SHADOW then
      own_words[ring.addr] := false;
      shadow_lands(ring.addr);
      stale[ring.addr] := false;
      ring_after_arm[ring.addr] := ring.after_arm & !ring.before_sweep;
    end;
  else
    assert bank[ring.select][ring.addr] = expect[ring.select][ring.addr]
      "ring read missed an earlier write";
  end;
  undefine ring.wdata;
  ring.state := RING_ACKED;
  tidy();
end;

rule "ring acknowledge"
  ring.state = RING_ACKED
==>
begin
  ring_ack_arrives();
end;

-- checks

invariant "credits are conserved"
  credits + credit_flight + queue_count = QDEPTH;

invariant "a word without an RMW in flight holds every write before it"
  forall b: select_t do
    forall a: addr_t do
      rmw_on(b, a) | bank[b][a] = expect[b][a]
    end
  end;

-- Every step of the pair moves work on (a queue word to an RMW or a credit,
-- an RMW to the bank, a read or a sweep word done), so when the partition and
-- the host stop, the pair drains as long as some step can always fire.
invariant "the pair never stalls with work left"
  (queue_count = 0 & rmw_count = 0 & credit_flight = 0 & !pending.valid
   & !compare.running & !sweep_busy & ring.state = RING_IDLE)
  | credit_flight > 0
  | rmw_count > 0
  | pending.valid
  | compare.running
  | ring.state = RING_ACKED
  | (queue_count > 0 & queue[0].kind = WINDOW_END & rmw_count = 0)
  | (queue_count > 0 & queue[0].kind != WINDOW_END & !(queue[0].mask[0] & queue[0].mask[1])
     & rmw_count < RMW_DEPTH)
  | (queue_count > 0 & queue[0].kind != WINDOW_END & queue[0].mask[0] & queue[0].mask[1]
     & !rmw_on((queue[0].kind = WRITE_SHADOW) ? SHADOW : REFERENCE, queue[0].addr))
  | (sweep_busy & !rmw_on(SHADOW, sweep_pointer)
     & !(ring.state = RING_WAITING & ring.before_sweep & ring.select = SHADOW
         & ring.addr = sweep_pointer))
  | (ring.state = RING_WAITING & !rmw_on(ring.select, ring.addr)
     & !(ring.select = SHADOW & sweep_busy & !ring.before_sweep & ring.addr >= sweep_pointer));
