-- Bank pair pipeline, cycle by cycle, as the RTL builds it.
--
-- One rule is one clock edge: the inputs of the cycle are chosen freely within
-- the budget, and every register of the pair takes its next value at once.
-- Stalls: an RMW write-back takes its edge; a full word, ring access or sweep
-- word waits while an RMW that has read the same word has not written it back;
-- a window end waits for every RMW to write back; a ring access that came after
-- an arm waits for the sweep to pass its word. Bypass: an RMW that reads a word
-- while the RMW ahead of it is writing that word takes the merged word instead.
-- Size: 2 words of 2 slots, queue and credits 2, pixel flags only (no colour),
-- partial words of slot 0 only,
-- two runs (two window ends alone, or one window end with one arm and one ring
-- access). Left out:
-- reference-bank traffic (it takes the shadow path without overrun marks),
-- colour values, timestamps, and queue depth 4 (the RTL's), which only adds
-- room.

const
  WORDS: 2;
  QDEPTH: 2;
  ENDS: 2;
  ARMS: 1;
  RINGS: 1;
  FULL: 3;

type
  addr_t: 0..WORDS-1;
  count_t: 1..WORDS;
  word_t: 0..3;                       -- bit s: written flag of slot s
  mask_t: 1..3;
  qcount_t: 0..QDEPTH;
  qindex_t: 0..QDEPTH-1;
  kind_t: enum { SHADOW_WRITE, WINDOW_END };
  snapshot_t: array [addr_t] of word_t;

  entry_t: record
    valid: boolean;
    kind: kind_t;
    addr: addr_t;
    mask: mask_t;
    count: count_t;
  end;

  rmw_t: record
    valid: boolean;
    addr: addr_t;
    mask: mask_t;
    data: word_t;
    before: word_t;                   -- ghost: the word as every earlier write left it
  end;

  compare_read_t: record
    valid: boolean;
    addr: addr_t;
    last: boolean;
    overrun: boolean;
    data: word_t;
  end;

  ring_t: record
    valid: boolean;
    write: boolean;
    addr: addr_t;
    wdata: word_t;
    before_sweep: boolean;
    after_arm: boolean;               -- ghost
  end;

  pair_t: record
    -- partition side
    credits: qcount_t;
    wr: entry_t;                      -- the partition's output flops

    -- input register, queue, credit return
    input: entry_t;
    queue: array [qindex_t] of entry_t;
    queue_count: qcount_t;
    credit: boolean;

    -- RMW: read done (stage 1), word registered and written back (stage 2)
    read_stage: rmw_t;
    write_stage: rmw_t;
    sram_out: word_t;

    bank: snapshot_t;

    -- window end and compare
    mk_valid: boolean;
    mk_count: count_t;
    mk_overrun: boolean;
    run_valid: boolean;
    run_count: count_t;
    run_pointer: addr_t;
    run_overrun: boolean;
    compare_read: compare_read_t;
    rd: compare_read_t;

    -- sweep
    arm_q: boolean;
    sweep_busy: boolean;
    sweep_pointer: addr_t;
    sweep_hit: boolean;
    window_dirty: boolean;

    -- ring
    ring: ring_t;
    ring_stage: boolean;
    ring_stage_write: boolean;
    ring_ack: boolean;

    idle: boolean;
  end;

  engine_t: record
    busy: boolean;
    count: count_t;
    next: addr_t;
    wrong: boolean;
    snapshot: snapshot_t;
  end;

var
  p: pair_t;
  engine: engine_t;
  ends_left: 0..ENDS;
  arms_left: 0..ARMS;
  rings_left: 0..RINGS;

  -- ghost
  expect: snapshot_t;                 -- each word after every write served so far
  mk_snapshot: snapshot_t;
  own_words: array [addr_t] of boolean;
  own_lost: boolean;
  stale: array [addr_t] of boolean;
  swept: array [addr_t] of boolean;
  ring_after_arm: array [addr_t] of boolean;

function empty_entry(): entry_t;
var e: entry_t;
begin
  undefine e;
  e.valid := false;
  return e;
end;

function merge(word: word_t; mask: mask_t): word_t;
begin
  return ((word % 2 = 1 | mask % 2 = 1) ? 1 : 0) + ((word / 2 = 1 | mask / 2 = 1) ? 2 : 0);
end;

function rmw_owns(r: rmw_t; addr: addr_t): boolean;
begin
  return r.valid & r.addr = addr;
end;

procedure reset_pair();
begin
  undefine p;
  p.credits := QDEPTH;
  p.wr := empty_entry();
  p.input := empty_entry();
  p.queue_count := 0;
  p.credit := false;
  p.read_stage.valid := false;
  p.write_stage.valid := false;
  for a: addr_t do
    p.bank[a] := 0;
  end;
  p.mk_valid := false;
  p.run_valid := false;
  p.compare_read.valid := false;
  p.rd.valid := false;
  p.arm_q := false;
  p.sweep_busy := false;
  p.sweep_hit := false;
  p.window_dirty := false;
  p.ring.valid := false;
  p.ring_stage := false;
  p.ring_ack := false;
  p.idle := true;
end;

-- Two runs: two window ends without arm or ring access, and one window end
-- with one arm and one ring access.
ruleset run: 0..1 do
startstate
begin
  reset_pair();
  undefine engine;
  engine.busy := false;
  ends_left := (run = 0) ? ENDS : 1;
  arms_left := (run = 0) ? 0 : ARMS;
  rings_left := (run = 0) ? 0 : RINGS;
  for a: addr_t do
    expect[a] := 0;
    own_words[a] := false;
    stale[a] := false;
    swept[a] := false;
    ring_after_arm[a] := false;
  end;
  undefine mk_snapshot;
  own_lost := false;
end;
end;

-- Inputs of one cycle: w is the word the partition launches (0 none, then
-- by address a partial word of slot 0 and a full word, then window ends by
-- word count), r the ring
-- request (0 none, then by address: read, write of 0, write of a full word).
ruleset w: 0..WORDS*2+WORDS; r: 0..WORDS*3; arm: boolean; start: boolean do
rule "clock edge"
  (w = 0 | (p.credits > 0 & (w <= WORDS*2 | ends_left > 0)))
  & (r = 0 | (rings_left > 0 & !p.ring.valid & !p.ring_stage & !p.ring_ack))
  & (!arm | arms_left > 0)
  & (!start | (p.mk_valid & !engine.busy))
==>
var
  n: pair_t;
  head: entry_t;
  port_busy: boolean;
  retire: boolean;
  full_write: boolean;
  rmw_read: boolean;
  ring_go: boolean;
  sweep_go: boolean;
  compare_go: boolean;
  write_addr: addr_t;
  write_data: word_t;
  shadow_write: boolean;
  port_write: boolean;
  mark_pending: boolean;
  mark_run: boolean;
  read_addr: addr_t;
  reading: boolean;
  quiet: boolean;
begin
  n := p;
  quiet := w = 0 & r = 0 & !arm & !start;

  -- arbitration, highest first
  if p.queue_count > 0 then
    head := p.queue[0];
  else
    head := empty_entry();
  end;
  retire := !p.write_stage.valid & head.valid & head.kind = WINDOW_END & !p.read_stage.valid;
  full_write := !p.write_stage.valid & head.valid & head.kind = SHADOW_WRITE & head.mask = FULL
                & !rmw_owns(p.read_stage, head.addr);
  rmw_read := !p.write_stage.valid & head.valid & head.kind = SHADOW_WRITE & head.mask != FULL;
  port_busy := p.write_stage.valid | retire | full_write | rmw_read;
  ring_go := !port_busy & p.ring.valid & !rmw_owns(p.read_stage, p.ring.addr)
             & !(p.sweep_busy & !p.ring.before_sweep & p.ring.addr >= p.sweep_pointer);
  sweep_go := !port_busy & !ring_go & p.sweep_busy & !rmw_owns(p.read_stage, p.sweep_pointer);
  compare_go := !port_busy & !ring_go & !sweep_go & p.run_valid;

  -- the one bank access of this edge
  shadow_write := false;
  port_write := false;
  reading := false;
  if p.write_stage.valid then
    shadow_write := true;
    port_write := true;
    write_addr := p.write_stage.addr;
    write_data := merge(p.write_stage.data, p.write_stage.mask);
  elsif full_write then
    assert !rmw_owns(p.read_stage, head.addr) "full word over an RMW in flight";
    shadow_write := true;
    port_write := true;
    write_addr := head.addr;
    write_data := FULL;
  elsif rmw_read then
    reading := true;
    read_addr := head.addr;
  elsif ring_go then
    assert !rmw_owns(p.read_stage, p.ring.addr) "ring access to a word an RMW owns";
    if p.ring.write then
      shadow_write := true;
      write_addr := p.ring.addr;
      write_data := p.ring.wdata;
    else
      reading := true;
      read_addr := p.ring.addr;
    end;
  elsif sweep_go then
    assert !rmw_owns(p.read_stage, p.sweep_pointer) "sweep over an RMW in flight";
    shadow_write := true;
    write_addr := p.sweep_pointer;
    write_data := 0;
  elsif compare_go then
    reading := true;
    read_addr := p.run_pointer;
  end;

  -- overrun marks of the landing write
  mark_pending := shadow_write & p.mk_valid & write_addr < p.mk_count;
  mark_run := shadow_write & p.run_valid & write_addr >= p.run_pointer & write_addr < p.run_count;

  -- ring ordering against the sweep, and window pixels cleared by the sweep or the ring
  if ring_go then
    if p.ring.before_sweep then
      assert !swept[p.ring.addr] "sweep passed a ring access that came before the arm";
    elsif p.ring.after_arm & !p.ring.write then
      assert !stale[p.ring.addr] "ring read after the arm saw the word from before it";
    end;
    if !p.ring.write then
      assert p.bank[p.ring.addr] = expect[p.ring.addr] "ring read missed an earlier write";
    end;
  end;
  if sweep_go then
    assert !ring_after_arm[p.sweep_pointer] "sweep cleared a ring write that came after the arm";
    if own_words[p.sweep_pointer] & p.bank[p.sweep_pointer] != 0 then
      own_lost := true;
    end;
    expect[p.sweep_pointer] := 0;
    stale[p.sweep_pointer] := false;
    swept[p.sweep_pointer] := true;
  end;
  if ring_go & p.ring.write then
    expect[p.ring.addr] := p.ring.wdata;
    own_words[p.ring.addr] := false;
    stale[p.ring.addr] := false;
    ring_after_arm[p.ring.addr] := p.ring.after_arm & !p.ring.before_sweep;
  end;
  if port_write then
    stale[write_addr] := false;
    ring_after_arm[write_addr] := false;
  end;

  -- port writes in channel order: the logical word changes when the write issues
  if full_write | rmw_read then
    if arms_left > 0 | p.sweep_busy | p.arm_q then
      own_words[head.addr] := true;
    end;
    if rmw_read then
      n.read_stage.before := expect[head.addr];
      expect[head.addr] := merge(expect[head.addr], head.mask);
    else
      expect[head.addr] := FULL;
    end;
  end;

  -- bank
  if reading then
    n.sram_out := p.bank[read_addr];
  else
    undefine n.sram_out;
  end;
  if shadow_write then
    n.bank[write_addr] := write_data;
  end;

  -- partition output flops and credit count
  if w = 0 then
    n.wr := empty_entry();
  else
    n.wr.valid := true;
    if w <= WORDS*2 then
      n.wr.kind := SHADOW_WRITE;
      n.wr.addr := (w - 1) / 2;
      n.wr.mask := ((w - 1) % 2 = 0) ? 1 : FULL;
      undefine n.wr.count;
    else
      n.wr.kind := WINDOW_END;
      n.wr.count := w - WORDS*2;
      undefine n.wr.addr;
      undefine n.wr.mask;
      ends_left := ends_left - 1;
    end;
  end;
  n.credits := p.credits - ((w = 0) ? 0 : 1) + (p.credit ? 1 : 0);

  -- input register and queue
  n.input := p.wr;
  if retire | full_write | rmw_read then
    for i: qindex_t do
      if i + 1 < p.queue_count then
        n.queue[i] := p.queue[i + 1];
      end;
    end;
    n.queue_count := p.queue_count - 1;
    undefine n.queue[n.queue_count];
  end;
  if p.input.valid then
    if n.queue_count = QDEPTH then
      error "write channel word without a queue slot";
    end;
    n.queue[n.queue_count] := p.input;
    n.queue_count := n.queue_count + 1;
  end;
  n.credit := retire | full_write | rmw_read;

  -- RMW stages
  if rmw_read then
    n.read_stage.valid := true;
    n.read_stage.addr := head.addr;
    n.read_stage.mask := head.mask;
    undefine n.read_stage.data;
  else
    undefine n.read_stage;
    n.read_stage.valid := false;
  end;
  if p.read_stage.valid then
    n.write_stage := p.read_stage;
    if p.write_stage.valid & p.write_stage.addr = p.read_stage.addr then
      n.write_stage.data := merge(p.write_stage.data, p.write_stage.mask);
    else
      n.write_stage.data := p.sram_out;
    end;
    assert n.write_stage.data = p.read_stage.before "RMW read missed an earlier write";
  else
    undefine n.write_stage;
    n.write_stage.valid := false;
  end;

  -- window end becomes pending
  if retire then
    assert !p.read_stage.valid & !p.write_stage.valid "window end before its writes landed";
    assert !own_lost | (p.mk_valid & !start) | p.sweep_hit
      "a pixel of the window was cleared without a bank overrun";
    n.mk_valid := true;
    n.mk_count := head.count;
    n.mk_overrun := (p.mk_valid & !start) | p.sweep_hit;
    if start then
      engine.snapshot := mk_snapshot;
    end;
    mk_snapshot := expect;
    for a: addr_t do
      own_words[a] := false;
    end;
    own_lost := false;
  elsif start then
    engine.snapshot := mk_snapshot;
    n.mk_valid := false;
    undefine n.mk_count;
    undefine n.mk_overrun;
    undefine mk_snapshot;
  elsif p.mk_valid & mark_pending then
    n.mk_overrun := true;
  end;

  -- compare
  if start then
    if !p.mk_valid | p.run_valid then
      error "compare start without a pending window end, or during a compare";
    end;
    n.run_valid := true;
    n.run_count := p.mk_count;
    n.run_pointer := 0;
    n.run_overrun := p.mk_overrun | mark_pending;
    engine.busy := true;
    engine.count := p.mk_count;
    engine.next := 0;
    engine.wrong := false;
  elsif p.run_valid then
    n.run_overrun := p.run_overrun | mark_run | p.arm_q;
    if compare_go then
      if p.run_pointer = p.run_count - 1 then
        undefine n.run_count;
        undefine n.run_pointer;
        undefine n.run_overrun;
        n.run_valid := false;
      else
        n.run_pointer := p.run_pointer + 1;
      end;
    end;
  end;
  if compare_go then
    n.compare_read.valid := true;
    n.compare_read.addr := p.run_pointer;
    n.compare_read.last := p.run_pointer = p.run_count - 1;
    n.compare_read.overrun := p.run_overrun;
    undefine n.compare_read.data;
  else
    undefine n.compare_read;
    n.compare_read.valid := false;
  end;
  if p.compare_read.valid then
    n.rd := p.compare_read;
    n.rd.data := p.sram_out;
    n.rd.overrun := p.compare_read.last & p.compare_read.overrun;
  else
    undefine n.rd;
    n.rd.valid := false;
  end;

  -- compare engine takes the read register's word
  if p.rd.valid then
    if !engine.busy then
      error "read data without a running compare";
    end;
    if p.rd.addr != engine.next | p.rd.last != (p.rd.addr = engine.count - 1) then
      error "read stream out of order";
    end;
    if p.rd.data != engine.snapshot[p.rd.addr] then
      engine.wrong := true;
    end;
    if p.rd.last then
      assert !engine.wrong | p.rd.overrun "compare read a changed word without a bank overrun";
      undefine engine;
      engine.busy := false;
    else
      engine.next := engine.next + 1;
    end;
  end;

  -- sweep and arm
  n.arm_q := arm;
  if arm then
    arms_left := arms_left - 1;
  end;
  if p.arm_q then
    n.sweep_busy := true;
    n.sweep_pointer := 0;
    for a: addr_t do
      stale[a] := true;
      swept[a] := false;
      ring_after_arm[a] := false;
    end;
  elsif sweep_go then
    if p.sweep_pointer = WORDS - 1 then
      n.sweep_busy := false;
      undefine n.sweep_pointer;
      if arms_left = 0 & !arm then
        for a: addr_t do
          own_words[a] := false;
        end;
      end;
    else
      n.sweep_pointer := p.sweep_pointer + 1;
    end;
  end;
  if retire then
    n.sweep_hit := false;
    n.window_dirty := false;
  else
    n.sweep_hit := p.sweep_hit | (port_write & p.sweep_busy & write_addr >= p.sweep_pointer)
                   | (p.arm_q & (p.window_dirty | port_write | rmw_read));
    n.window_dirty := (p.window_dirty | full_write | rmw_read) & (arms_left > 0 | arm);
  end;

  -- ring
  if ring_go then
    undefine n.ring;
    n.ring.valid := false;
  elsif p.arm_q & p.ring.valid then
    n.ring.before_sweep := true;
  end;
  if r != 0 then
    rings_left := rings_left - 1;
    n.ring.valid := true;
    n.ring.addr := (r - 1) / 3;
    n.ring.write := (r - 1) % 3 != 0;
    n.ring.wdata := ((r - 1) % 3 = 2) ? FULL : 0;
    n.ring.before_sweep := false;
    n.ring.after_arm := arms_left < ARMS;
  end;
  n.ring_stage := ring_go;
  if ring_go then
    n.ring_stage_write := p.ring.write;
  else
    undefine n.ring_stage_write;
  end;
  n.ring_ack := p.ring_stage;

  -- registered idle
  n.idle := !p.wr.valid & !p.input.valid & p.queue_count = 0 & !p.credit
            & !p.read_stage.valid & !p.write_stage.valid
            & !p.mk_valid & !p.run_valid & !p.compare_read.valid & !p.rd.valid
            & !p.arm_q & !p.sweep_busy & !p.ring.valid & !p.ring_stage & !p.ring_ack
            & w = 0 & r = 0 & !arm & !start;

  -- with nothing coming in, a pair with work must move
  if quiet & n = p & !(p.idle | (p.mk_valid & p.queue_count = 0 & !p.input.valid & !p.wr.valid
                                 & !p.credit & !p.sweep_busy & !p.ring.valid & !p.run_valid
                                 & !p.ring_ack & !p.rd.valid & !p.compare_read.valid
                                 & !p.read_stage.valid & !p.write_stage.valid & !p.arm_q)) then
    error "pair stuck with work left";
  end;

  p := n;

  -- ghosts that can no longer matter are dropped to keep the state space small
  if rings_left = 0 & !p.ring.valid then
    for a: addr_t do
      stale[a] := false;
      swept[a] := false;
    end;
  end;
  if !p.sweep_busy & !p.arm_q then
    for a: addr_t do
      ring_after_arm[a] := false;
    end;
  end;
end;
end;

-- checks

invariant "credits are conserved"
  p.credits + (p.wr.valid ? 1 : 0) + (p.input.valid ? 1 : 0) + p.queue_count + (p.credit ? 1 : 0)
  = QDEPTH;

-- The RTL stores a word in its queue entry on the edge it arrives and reads an
-- RMW's slots from that entry in the read stage, so an arriving word must find an
-- entry that is neither counted, nor in the input register, nor in the read stage.
invariant "an arriving word finds a free queue entry"
  (p.wr.valid ? 1 : 0) + (p.input.valid ? 1 : 0) + p.queue_count + (p.read_stage.valid ? 1 : 0)
  <= QDEPTH;

invariant "a word without an RMW in flight holds every write before it"
  forall a: addr_t do
    rmw_owns(p.read_stage, a) | rmw_owns(p.write_stage, a) | p.bank[a] = expect[a]
  end;

invariant "idle pair sends nothing and holds nothing"
  !p.idle | (!p.credit & !p.rd.valid & !p.ring_ack & p.queue_count = 0 & !p.mk_valid
             & !p.sweep_busy & !p.run_valid & !p.read_stage.valid & !p.write_stage.valid);
