-- sizes
const
  NSLOTS: 2;
  NBAGS: 2;
  NKEYS: 1;
  NENTRIES: 3;
  NBEATS: 2;
  ROW_CYCLES: 2;
  SEQMOD: NENTRIES + 1;

-- pipeline faults, all off in a normal run
const
  FAULT_SAME_CYCLE_RELEASE: false;
  FAULT_SHARE_RETURNED: false;
  FAULT_NO_HEAD_BYPASS: false;
  FAULT_LATE_INSERT: false;

-- host that reuses a bag before its last pooled beat has left
const
  HOST_REUSES_EARLY: false;

-- host budget from reset; the early-reuse deadlock needs only four lookups,
-- and its liveness search does not end in five minutes at six
const
  LOOKUP_BUDGET: HOST_REUSES_EARLY ? 4 : 6;
  WRITE_BUDGET: 1;

-- lookup choices on lk_ in one cycle: none, valid (key, bag, last), error (bag)
const
  ERROR_LOOKUPS: false;
  VALID_CHOICES: NKEYS * NBAGS * 2;
  LK_CHOICES: VALID_CHOICES + (ERROR_LOOKUPS ? NBAGS : 0);

type
  slot_t: 0..NSLOTS-1;
  pick_t: 0..NSLOTS;
  bag_t: 0..NBAGS-1;
  position_t: 0..NBAGS-1;
  open_t: 0..NBAGS;
  key_t: 0..NKEYS-1;
  entry_t: 0..NENTRIES-1;
  entry_pick_t: 0..NENTRIES;
  length_t: 0..NENTRIES;
  beat_t: 0..NBEATS;
  count_t: 0..NENTRIES + 1;
  seq_t: 0..SEQMOD-1;
  phase_t: 0..ROW_CYCLES-1;
  skid_count_t: 0..2;
  skid_index_t: 0..1;
  budget_t: 0..LOOKUP_BUDGET;
  write_budget_t: 0..WRITE_BUDGET;
  bag_state_t: enum {BAG_IDLE, BAG_OPEN, BAG_CLOSED};

  lookup_rec: record
    err: boolean;
    key: key_t;
    bag: bag_t;
    last: boolean;
  end;

  stage_rec: record
    valid: boolean;
    lookup: lookup_rec;
  end;

  -- order-queue payload; seq, key, stale and ok are ghost state
  payload_rec: record
    err: boolean;
    slot: slot_t;
    last: boolean;
    seq: seq_t;
    key: key_t;
    stale: boolean;
    ok: boolean;
  end;

  -- duplicate filter entry; fresh and row_key are ghost state
  slot_rec: record
    valid: boolean;
    shareable: boolean;
    late_share: boolean;
    waiting: boolean;
    key: key_t;
    count: count_t;
    beats: beat_t;
    fresh: boolean;
    row_key: key_t;
  end;

  bag_rec: record
    state: bag_state_t;
    head: entry_t;
    tail: entry_t;
    length: length_t;
    cache_valid: boolean;
    cache: payload_rec;
    next_seq: seq_t;
    expect_seq: seq_t;
    reduced: boolean;
  end;

  state_rec: record
    -- intake
    lk_ready: boolean;
    skid_count: skid_count_t;
    skid: array [skid_index_t] of lookup_rec;
    stage1: stage_rec;
    stage2: stage_rec;
    desc_pending: boolean;

    -- duplicate filter and memory side
    slots: array [slot_t] of slot_rec;
    pending: array [slot_t] of boolean;
    xfer_active: boolean;
    xfer_tag: slot_t;

    -- lookup-order queue: payload in the two-port RAM, the rest in flops
    payload: array [entry_t] of payload_rec;
    next: array [entry_t] of entry_t;
    free: array [entry_t] of boolean;
    read_valid: boolean;
    read_bag: bag_t;
    read_data: payload_rec;

    -- bag tracker
    bags: array [bag_t] of bag_rec;
    open_order: array [position_t] of bag_t;
    open_count: open_t;

    -- reorder stage
    busy: boolean;
    phase: phase_t;
    busy_bag: bag_t;
    busy_entry: payload_rec;

    -- host side: bags sent their last lookup and not yet seen leaving,
    -- and the lookups and descriptor writes still to come
    host_closed: array [bag_t] of boolean;
    lookups_left: budget_t;
    writes_left: write_budget_t;
  end;

var
  st: state_rec;

function references(s: slot_t): count_t;
var
  n: 0..NENTRIES + 1;
  e: entry_t;
begin
  n := 0;
  for b: bag_t do
    if st.bags[b].length > 0 then
      e := st.bags[b].head;
      for i: entry_t do
        if i < st.bags[b].length then
          if !st.payload[e].err & st.payload[e].slot = s then
            n := n + 1;
          endif;
          if i + 1 < st.bags[b].length then
            e := st.next[e];
          endif;
        endif;
      endfor;
    endif;
  endfor;
  if st.busy & !st.busy_entry.err & st.busy_entry.slot = s then
    n := n + 1;
  endif;
  return n;
end;

function listed(x: entry_t): 0..NBAGS;
var
  n: 0..NBAGS;
  e: entry_t;
begin
  n := 0;
  for b: bag_t do
    if st.bags[b].length > 0 then
      e := st.bags[b].head;
      for i: entry_t do
        if i < st.bags[b].length then
          if e = x then
            n := n + 1;
          endif;
          if i + 1 < st.bags[b].length then
            e := st.next[e];
          endif;
        endif;
      endfor;
    endif;
  endfor;
  return n;
end;

function decode(c: 1..LK_CHOICES): lookup_rec;
var l: lookup_rec;
begin
  undefine l;
  if c <= VALID_CHOICES then
    l.err := false;
    l.key := (c - 1) % NKEYS;
    l.bag := ((c - 1) / NKEYS) % NBAGS;
    l.last := (c - 1) / (NKEYS * NBAGS) = 1;
  else
    l.err := true;
    l.bag := c - VALID_CHOICES - 1;
    l.last := false;
  endif;
  return l;
end;

function host_blocked(c: 1..LK_CHOICES): boolean;
var l: lookup_rec;
begin
  l := decode(c);
  return st.host_closed[l.bag];
end;

function match(k: key_t): pick_t;
begin
  for s: slot_t do
    if st.slots[s].valid & st.slots[s].shareable & st.slots[s].key = k then
      return s;
    endif;
  endfor;
  return NSLOTS;
end;

function lowest_free_slot(): pick_t;
begin
  for s: slot_t do
    if !st.slots[s].valid then
      return s;
    endif;
  endfor;
  return NSLOTS;
end;

function lowest_free_entry(): entry_pick_t;
begin
  for e: entry_t do
    if st.free[e] then
      return e;
    endif;
  endfor;
  return NENTRIES;
end;

function head_ready(b: bag_t): boolean;
var s: slot_t;
begin
  if !st.bags[b].cache_valid then
    return false;
  endif;
  if st.bags[b].cache.err then
    return true;
  endif;
  s := st.bags[b].cache.slot;
  return st.slots[s].valid & !st.slots[s].waiting;
end;

-- oldest open bag whose head lookup has its whole row, or is an error
function oldest_ready(): open_t;
begin
  for p: position_t do
    if p < st.open_count then
      if head_ready(st.open_order[p]) then
        return p;
      endif;
    endif;
  endfor;
  return NBAGS;
end;

function stage2_stalls(): boolean;
var l: lookup_rec;
begin
  if !st.stage2.valid then
    return false;
  endif;
  l := st.stage2.lookup;
  if st.bags[l.bag].state = BAG_CLOSED then
    return true;
  endif;
  if lowest_free_entry() = NENTRIES then
    return true;
  endif;
  return !l.err & match(l.key) = NSLOTS & lowest_free_slot() = NSLOTS;
end;

function row_ending(): boolean;
begin
  return st.busy & st.phase = ROW_CYCLES - 1;
end;

startstate
begin
  undefine st;
  st.lk_ready := true;
  st.skid_count := 0;
  st.stage1.valid := false;
  st.stage2.valid := false;
  st.desc_pending := false;
  for s: slot_t do
    st.slots[s].valid := false;
    st.pending[s] := false;
  endfor;
  st.xfer_active := false;
  for e: entry_t do
    st.free[e] := true;
  endfor;
  st.read_valid := false;
  for b: bag_t do
    st.bags[b].state := BAG_IDLE;
    st.bags[b].length := 0;
    st.bags[b].cache_valid := false;
    st.bags[b].next_seq := 0;
    st.bags[b].expect_seq := 0;
    st.bags[b].reduced := false;
    st.host_closed[b] := false;
  endfor;
  st.open_count := 0;
  st.busy := false;
  st.lookups_left := LOOKUP_BUDGET;
  st.writes_left := WRITE_BUDGET;
end;

-- one core clock cycle; the rule's parameters are this cycle's port inputs:
-- lk is the lookup offered (0 for none), rr the slot of a row beat (NSLOTS
-- for none) and desc a descriptor write request. The lanes take a ready row
-- as soon as they are free, and a finished bag leaves as soon as it is oldest.
ruleset lk: 0..LK_CHOICES; rr: 0..NSLOTS; desc: boolean do
  rule "cycle"
    (lk = 0 | (st.lk_ready & st.lookups_left > 0 & (HOST_REUSES_EARLY | !host_blocked(lk))))
    & (rr = NSLOTS | (st.xfer_active ? st.xfer_tag = rr : st.pending[rr]))
    & (!desc | (!st.desc_pending & st.writes_left > 0))
  ==>
  var
    start: boolean;
    out: boolean;
    n: state_rec;
    l: lookup_rec;
    p: payload_rec;
    m: pick_t;
    e: entry_pick_t;
    s: slot_t;
    b: bag_t;
    h: entry_t;
    position: open_t;
    increment: array [slot_t] of boolean;
    decrement: array [slot_t] of boolean;
    stage2_done: boolean;
    stage2_load: boolean;
    stage1_load: boolean;
    skid_pop: boolean;
    append_bag: bag_t;
    append_entry: entry_t;
    appending: boolean;
    pop_bag: bag_t;
    popping: boolean;
    write: boolean;
  begin
    n := st;
    start := (!st.busy | row_ending()) & oldest_ready() < NBAGS;
    out := st.open_count > 0 & st.bags[st.open_order[0]].reduced;
    for x: slot_t do
      increment[x] := false;
      decrement[x] := false;
    endfor;
    appending := false;
    popping := false;
    undefine append_bag;
    undefine append_entry;
    undefine pop_bag;

    -- delayed insert, only with FAULT_LATE_INSERT
    for x: slot_t do
      if st.slots[x].valid & st.slots[x].late_share then
        n.slots[x].shareable := true;
        n.slots[x].late_share := false;
      endif;
    endfor;

    -- head-cache refill from the order-queue RAM, read last cycle
    if st.read_valid then
      b := st.read_bag;
      assert st.bags[b].length > 0 "refill for an empty bag";
      n.bags[b].cache := st.read_data;
      n.bags[b].cache_valid := true;
      n.read_valid := false;
      undefine n.read_bag;
      undefine n.read_data;
    endif;

    -- row beat from memory
    if rr < NSLOTS then
      s := rr;
      assert st.slots[s].valid & st.slots[s].waiting "row for a slot that is not waiting";
      if !st.xfer_active then
        n.pending[s] := false;
        n.xfer_active := true;
        n.xfer_tag := s;
      endif;
      if st.slots[s].beats = 0 then
        n.slots[s].row_key := st.slots[s].key;
      endif;
      n.slots[s].beats := st.slots[s].beats + 1;
      if st.slots[s].beats + 1 = NBEATS then
        n.slots[s].waiting := false;
        if !FAULT_SHARE_RETURNED then
          n.slots[s].shareable := false;
          n.slots[s].late_share := false;
        endif;
        n.xfer_active := false;
        undefine n.xfer_tag;
      endif;
    endif;

    -- reorder stage: end of the row in flight
    if st.busy then
      if st.phase = ROW_CYCLES - 1 then
        p := st.busy_entry;
        b := st.busy_bag;
        assert p.seq = st.bags[b].expect_seq "bag received a row out of lookup order";
        if !p.err then
          s := p.slot;
          assert st.slots[s].valid & !st.slots[s].waiting "row overwritten while it was reduced";
          assert st.slots[s].row_key = p.key "reduced row of another key";
          assert p.ok "reduced a row fetched before the lookup's descriptor or returned before its match";
          decrement[s] := true;
        endif;
        n.bags[b].expect_seq := (st.bags[b].expect_seq + 1) % SEQMOD;
        if p.last then
          n.bags[b].reduced := true;
        endif;
        n.busy := false;
        undefine n.phase;
        undefine n.busy_bag;
        undefine n.busy_entry;
      else
        n.phase := st.phase + 1;
      endif;
    endif;

    -- reorder stage: start of the next row, popping its bag's head
    if start then
      b := st.open_order[oldest_ready()];
      popping := true;
      pop_bag := b;
      n.busy := true;
      n.busy_bag := b;
      n.busy_entry := st.bags[b].cache;
      n.phase := 1;
    endif;

    -- stage 2: bag check, filter match and insert, order-queue append
    stage2_done := st.stage2.valid & !stage2_stalls();
    if stage2_done then
      l := st.stage2.lookup;
      undefine p;
      p.err := l.err;
      p.last := l.last;
      p.seq := st.bags[l.bag].next_seq;
      p.stale := false;
      if l.err then
        p.ok := false;
      else
        p.key := l.key;
        m := match(l.key);
        if m < NSLOTS then
          increment[m] := true;
          p.ok := st.slots[m].waiting & st.slots[m].fresh;
        else
          m := lowest_free_slot();
          n.slots[m].valid := true;
          n.slots[m].shareable := !FAULT_LATE_INSERT;
          n.slots[m].late_share := FAULT_LATE_INSERT;
          n.slots[m].waiting := true;
          n.slots[m].key := l.key;
          n.slots[m].count := 1;
          n.slots[m].beats := 0;
          n.slots[m].fresh := true;
          n.pending[m] := true;
          p.ok := true;
        endif;
        p.slot := m;
      endif;
      e := lowest_free_entry();
      appending := true;
      append_bag := l.bag;
      append_entry := e;
      n.payload[e] := p;
      n.free[e] := false;
      n.bags[l.bag].next_seq := (st.bags[l.bag].next_seq + 1) % SEQMOD;
      if st.bags[l.bag].state = BAG_IDLE then
        n.bags[l.bag].state := BAG_OPEN;
        n.bags[l.bag].reduced := false;
      endif;
      if l.last then
        n.bags[l.bag].state := BAG_CLOSED;
      endif;
    endif;

    -- reference counts; an increment and a decrement in one cycle keep the slot
    for x: slot_t do
      if increment[x] & !decrement[x] then
        n.slots[x].count := st.slots[x].count + 1;
      elsif decrement[x] & !increment[x] then
        n.slots[x].count := st.slots[x].count - 1;
      endif;
      if decrement[x] & (n.slots[x].count = 0 | (FAULT_SAME_CYCLE_RELEASE & st.slots[x].count = 1)) then
        assert !st.slots[x].waiting "release of a slot whose row is still due";
        undefine n.slots[x];
        n.slots[x].valid := false;
      endif;
    endfor;

    -- order-queue lists: pop, append, and both on one bag in one cycle
    if popping then
      b := pop_bag;
      h := st.bags[b].head;
      n.free[h] := true;
      undefine n.payload[h];
      undefine n.next[h];
      if appending & append_bag = b & st.bags[b].length = 1 & !FAULT_NO_HEAD_BYPASS then
        -- the new entry becomes head at once, its payload taken from the RAM write data
        n.bags[b].head := append_entry;
        n.bags[b].tail := append_entry;
        n.bags[b].cache := n.payload[append_entry];
        n.bags[b].cache_valid := true;
        appending := false;
      elsif st.bags[b].length = 1 then
        n.bags[b].length := 0;
        undefine n.bags[b].head;
        undefine n.bags[b].tail;
        n.bags[b].cache_valid := false;
        undefine n.bags[b].cache;
      else
        n.bags[b].head := st.next[h];
        n.bags[b].length := st.bags[b].length - 1;
        n.bags[b].cache_valid := false;
        undefine n.bags[b].cache;
        assert !(appending & append_entry = st.next[h]) "order-queue read of an entry written in the same cycle";
        n.read_valid := true;
        n.read_bag := b;
        n.read_data := st.payload[st.next[h]];
      endif;
    endif;
    if appending then
      b := append_bag;
      if st.bags[b].length = 0 then
        n.bags[b].head := append_entry;
        n.bags[b].cache := n.payload[append_entry];
        n.bags[b].cache_valid := true;
      else
        n.next[st.bags[b].tail] := append_entry;
      endif;
      n.bags[b].tail := append_entry;
      if popping & pop_bag = b & st.bags[b].length = 1 then
        -- FAULT_NO_HEAD_BYPASS: the pop emptied the list, so the entry is lost
        n.bags[b].length := 0;
      else
        n.bags[b].length := n.bags[b].length + 1;
      endif;
    endif;

    -- open order: the oldest finished bag leaves, then a newly opened bag joins
    position := st.open_count;
    if out then
      b := st.open_order[0];
      assert st.bags[b].length = 0 & st.bags[b].next_seq = st.bags[b].expect_seq "bag left with lookups unreduced";
      for x: position_t do
        if x + 1 < st.open_count then
          n.open_order[x] := st.open_order[x + 1];
        endif;
      endfor;
      position := st.open_count - 1;
      undefine n.open_order[position];
      n.bags[b].state := BAG_IDLE;
      n.host_closed[b] := false;
      n.bags[b].next_seq := 0;
      n.bags[b].expect_seq := 0;
      n.bags[b].reduced := false;
    endif;
    if stage2_done & st.bags[st.stage2.lookup.bag].state = BAG_IDLE then
      n.open_order[position] := st.stage2.lookup.bag;
      position := position + 1;
    endif;
    n.open_count := position;

    -- intake stages move when the stage ahead is free
    stage2_load := !st.stage2.valid | stage2_done;
    stage1_load := !st.stage1.valid | stage2_load;
    skid_pop := stage1_load & st.skid_count > 0;
    if stage2_load then
      n.stage2 := st.stage1;
    endif;
    if stage1_load then
      n.stage1.valid := skid_pop;
      if skid_pop then
        n.stage1.lookup := st.skid[0];
      else
        undefine n.stage1.lookup;
      endif;
    endif;
    if !n.stage2.valid then
      undefine n.stage2.lookup;
    endif;

    -- skid buffer
    if skid_pop then
      n.skid[0] := st.skid[1];
      undefine n.skid[1];
      n.skid_count := st.skid_count - 1;
    endif;
    if lk > 0 then
      assert n.skid_count < 2 "skid buffer overflow";
      l := decode(lk);
      n.skid[n.skid_count] := l;
      if l.last then
        n.host_closed[l.bag] := true;
      endif;
      n.skid_count := n.skid_count + 1;
      n.lookups_left := st.lookups_left - 1;
    endif;

    -- descriptor write, only once the intake is empty and lk_ready is low
    write := st.desc_pending & st.skid_count = 0 & !st.stage1.valid & !st.stage2.valid & !st.lk_ready;
    if write then
      assert lk = 0 "lookup accepted in the cycle of a descriptor write";
      n.desc_pending := false;
      for x: slot_t do
        if n.slots[x].valid then
          n.slots[x].shareable := false;
          n.slots[x].late_share := false;
          n.slots[x].fresh := false;
        endif;
      endfor;
      for x: entry_t do
        if !n.free[x] & !n.payload[x].err then
          n.payload[x].stale := true;
        endif;
      endfor;
      for x: bag_t do
        if n.bags[x].cache_valid & !n.bags[x].cache.err then
          n.bags[x].cache.stale := true;
        endif;
      endfor;
      if n.read_valid & !n.read_data.err then
        n.read_data.stale := true;
      endif;
      if n.busy & !n.busy_entry.err then
        n.busy_entry.stale := true;
      endif;
    endif;
    if desc then
      n.desc_pending := true;
      n.writes_left := st.writes_left - 1;
    endif;
    n.lk_ready := n.skid_count < 2 & !n.desc_pending;

    -- ghost sequence numbers restart while a bag has nothing in flight
    for x: bag_t do
      if n.bags[x].length = 0 & !(n.busy & n.busy_bag = x) & n.bags[x].next_seq = n.bags[x].expect_seq then
        n.bags[x].next_seq := 0;
        n.bags[x].expect_seq := 0;
      endif;
    endfor;

    st := n;
  end;
end;

invariant "slot count equals the lookups that still need its row"
  forall s: slot_t do
    st.slots[s].valid ? (st.slots[s].count = references(s) & st.slots[s].count > 0) : references(s) = 0
  endforall;

invariant "one shareable slot per key"
  forall s: slot_t do forall r: slot_t do
    (s != r & st.slots[s].valid & st.slots[r].valid
      & (st.slots[s].shareable | st.slots[s].late_share) & (st.slots[r].shareable | st.slots[r].late_share))
      -> st.slots[s].key != st.slots[r].key
  endforall endforall;

invariant "every order-queue entry is free or in exactly one list"
  forall e: entry_t do
    st.free[e] ? listed(e) = 0 : listed(e) = 1
  endforall;

invariant "head cache holds the head payload"
  forall b: bag_t do
    st.bags[b].cache_valid -> (st.bags[b].length > 0 & st.bags[b].cache = st.payload[st.bags[b].head])
  endforall;

invariant "a waiting slot has its request or row in flight"
  forall s: slot_t do
    (st.slots[s].valid & st.slots[s].waiting) = (st.pending[s] | (st.xfer_active & st.xfer_tag = s))
  endforall;

liveness "every accepted lookup is reduced"
  st.skid_count = 0 & !st.stage1.valid & !st.stage2.valid & !st.busy
  & forall b: bag_t do st.bags[b].length = 0 endforall;
