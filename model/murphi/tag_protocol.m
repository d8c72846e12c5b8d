-- sizes
const
  NSLOTS: 2;
  NBAGS: 2;
  NTABLES: 2;
  NKEYS: 1;
  NENTRIES: 3;
  NBEATS: 2;
  SEQMOD: NENTRIES + 1;

-- protocol faults, all off in a normal run
const
  FAULT_SHARE_RETURNED: false;
  FAULT_RELEASE_AT_START: false;
  FAULT_ANY_READY_ENTRY: false;
  FAULT_KEEP_SHARE_ON_WRITE: false;
  FAULT_OLDEST_BAG_ONLY: false;

type
  slot_t: 0..NSLOTS-1;
  bag_t: scalarset(NBAGS);
  table_t: scalarset(NTABLES);
  key_t: 0..NKEYS-1;
  entry_t: 0..NENTRIES-1;
  length_t: 0..NENTRIES;
  beat_t: 0..NBEATS;
  count_t: 0..NENTRIES + 1;
  seq_t: 0..SEQMOD-1;
  open_t: 0..NBAGS;
  position_t: 0..NBAGS-1;
  pick_t: 0..NSLOTS;
  bag_state_t: enum {BAG_IDLE, BAG_OPEN, BAG_CLOSED};

  -- duplicate filter entry and row-buffer slot; fresh and row_* are ghost state
  slot_rec: record
    valid: boolean;
    shareable: boolean;
    waiting: boolean;
    table: table_t;
    key: key_t;
    count: count_t;
    beats: beat_t;
    fresh: boolean;
    row_table: table_t;
    row_key: key_t;
    row_junk: boolean;
  end;

  -- lookup-order queue entry; seq, table, key, stale and ok are ghost state,
-- ok meaning that the fetch now held by its slot may serve it
  entry_rec: record
    err: boolean;
    slot: slot_t;
    last: boolean;
    seq: seq_t;
    table: table_t;
    key: key_t;
    stale: boolean;
    ok: boolean;
  end;

  bag_rec: record
    state: bag_state_t;
    length: length_t;
    list: array [entry_t] of entry_rec;
    next_seq: seq_t;
    expect_seq: seq_t;
    reduced: boolean;
  end;

var
  slots: array [slot_t] of slot_rec;
  bags: array [bag_t] of bag_rec;
  open_order: array [position_t] of bag_t;
  open_count: open_t;

  -- memory side: a request per waiting slot, one row in transfer at a time
  pending: array [slot_t] of boolean;
  request_table: array [slot_t] of table_t;
  request_key: array [slot_t] of key_t;
  xfer_active: boolean;
  xfer_tag: slot_t;
  xfer_left: beat_t;
  xfer_table: table_t;
  xfer_key: key_t;

  -- reorder stage, one row at a time
  busy: boolean;
  busy_bag: bag_t;
  busy_entry: entry_rec;

function entry_total(): length_t;
var n: 0..NENTRIES * NBAGS;
begin
  n := 0;
  for b: bag_t do
    n := n + bags[b].length;
  endfor;
  return n;
end;

function references(s: slot_t): count_t;
var n: 0..NENTRIES + 1;
begin
  n := 0;
  for b: bag_t do
    for i: entry_t do
      if i < bags[b].length & !bags[b].list[i].err & bags[b].list[i].slot = s then
        n := n + 1;
      endif;
    endfor;
  endfor;
  if busy & !busy_entry.err & busy_entry.slot = s then
    n := n + 1;
  endif;
  return n;
end;

function match(t: table_t; k: key_t): pick_t;
begin
  for s: slot_t do
    if slots[s].valid & slots[s].shareable & slots[s].table = t & slots[s].key = k then
      return s;
    endif;
  endfor;
  return NSLOTS;
end;

function lowest_free(): pick_t;
begin
  for s: slot_t do
    if !slots[s].valid then
      return s;
    endif;
  endfor;
  return NSLOTS;
end;

procedure clear_slot(s: slot_t);
begin
  undefine slots[s];
  slots[s].valid := false;
end;

procedure forget_slot(s: slot_t);
begin
  for b: bag_t do
    for i: entry_t do
      if i < bags[b].length & !bags[b].list[i].err & bags[b].list[i].slot = s then
        bags[b].list[i].ok := false;
      endif;
    endfor;
  endfor;
  if busy & !busy_entry.err & busy_entry.slot = s then
    busy_entry.ok := false;
  endif;
end;

procedure release(s: slot_t);
begin
  assert slots[s].valid "release of a free slot";
  assert slots[s].count > 0 "release below zero";
  slots[s].count := slots[s].count - 1;
  if slots[s].count = 0 then
    assert !slots[s].waiting "release of a slot whose row is still due";
    clear_slot(s);
    forget_slot(s);
  endif;
end;

-- a fetch for slot s is issued now, so a lookup that already names s may
-- take its row if the key matches and no descriptor write came between
procedure mark_fetch(s: slot_t; t: table_t; k: key_t);
begin
  for b: bag_t do
    for i: entry_t do
      if i < bags[b].length & !bags[b].list[i].err & bags[b].list[i].slot = s then
        bags[b].list[i].ok := bags[b].list[i].table = t & bags[b].list[i].key = k & !bags[b].list[i].stale;
      endif;
    endfor;
  endfor;
  if busy & !busy_entry.err & busy_entry.slot = s then
    busy_entry.ok := busy_entry.table = t & busy_entry.key = k & !busy_entry.stale;
  endif;
end;

procedure append(b: bag_t; var e: entry_rec; l: boolean);
begin
  if bags[b].state = BAG_IDLE then
    bags[b].state := BAG_OPEN;
    bags[b].reduced := false;
    open_order[open_count] := b;
    open_count := open_count + 1;
  endif;
  e.seq := bags[b].next_seq;
  e.last := l;
  bags[b].next_seq := (bags[b].next_seq + 1) % SEQMOD;
  bags[b].list[bags[b].length] := e;
  bags[b].length := bags[b].length + 1;
  if l then
    bags[b].state := BAG_CLOSED;
  endif;
end;

procedure write_beat(s: slot_t);
begin
  slots[s].beats := slots[s].beats + 1;
  if slots[s].beats = NBEATS then
    slots[s].waiting := false;
    if !FAULT_SHARE_RETURNED then
      slots[s].shareable := false;
    endif;
  endif;
end;

procedure engine_beat(s: slot_t; t: table_t; k: key_t);
begin
  assert slots[s].valid & slots[s].waiting "row for a slot that is not waiting";
  if slots[s].beats = 0 then
    slots[s].row_table := t;
    slots[s].row_key := k;
    slots[s].row_junk := false;
  elsif slots[s].row_table != t | slots[s].row_key != k then
    slots[s].row_junk := true;
  endif;
  write_beat(s);
end;

-- a beat for a slot that is not waiting is dropped; its error counter is not modelled
procedure engine_junk_beat(s: slot_t);
begin
  if slots[s].valid & slots[s].waiting then
    slots[s].row_junk := true;
    write_beat(s);
  endif;
end;

function head_ready(b: bag_t; i: entry_t): boolean;
var s: slot_t;
begin
  if i >= bags[b].length then
    return false;
  endif;
  if bags[b].list[i].err then
    return true;
  endif;
  s := bags[b].list[i].slot;
  assert slots[s].valid "queued lookup names a free slot";
  return !slots[s].waiting;
end;

procedure start_row(b: bag_t; i: entry_t);
begin
  busy := true;
  busy_bag := b;
  busy_entry := bags[b].list[i];
  for j: entry_t do
    if j >= i & j + 1 < bags[b].length then
      bags[b].list[j] := bags[b].list[j + 1];
    endif;
  endfor;
  bags[b].length := bags[b].length - 1;
  undefine bags[b].list[bags[b].length];
  if FAULT_RELEASE_AT_START & !busy_entry.err then
    release(busy_entry.slot);
  endif;
end;

startstate
begin
  for s: slot_t do
    clear_slot(s);
    pending[s] := false;
    undefine request_table[s];
    undefine request_key[s];
  endfor;
  for b: bag_t do
    undefine bags[b];
    bags[b].state := BAG_IDLE;
    bags[b].length := 0;
    bags[b].next_seq := 0;
    bags[b].expect_seq := 0;
    bags[b].reduced := false;
  endfor;
  for p: position_t do
    undefine open_order[p];
  endfor;
  open_count := 0;
  xfer_active := false;
  undefine xfer_tag;
  undefine xfer_left;
  undefine xfer_table;
  undefine xfer_key;
  busy := false;
  undefine busy_bag;
  undefine busy_entry;
end;

-- lookup of a valid key: share an outstanding fetch or allocate a slot
ruleset t: table_t; k: key_t; b: bag_t; l: boolean do
  rule "lookup"
    bags[b].state != BAG_CLOSED & entry_total() < NENTRIES & (match(t, k) < NSLOTS | lowest_free() < NSLOTS)
  ==>
  var
    m: pick_t;
    e: entry_rec;
  begin
    undefine e;
    e.err := false;
    e.table := t;
    e.key := k;
    e.stale := false;
    m := match(t, k);
    if m < NSLOTS then
      assert slots[m].count < NENTRIES + 1 "share count overflow";
      slots[m].count := slots[m].count + 1;
    else
      m := lowest_free();
      assert references(m) = 0 "slot reused while a sharer needs its row";
      slots[m].valid := true;
      slots[m].shareable := true;
      slots[m].waiting := true;
      slots[m].table := t;
      slots[m].key := k;
      slots[m].count := 1;
      slots[m].beats := 0;
      slots[m].fresh := true;
      pending[m] := true;
      request_table[m] := t;
      request_key[m] := k;
      mark_fetch(m, t, k);
    endif;
    e.slot := m;
    e.ok := slots[m].waiting & slots[m].fresh;
    append(b, e, l);
  end;
end;

-- lookup that fails its checks: no slot, no fetch, reduced as zeros
ruleset b: bag_t; l: boolean do
  rule "error lookup"
    bags[b].state != BAG_CLOSED & entry_total() < NENTRIES
  ==>
  var e: entry_rec;
  begin
    undefine e;
    e.err := true;
    e.ok := false;
    append(b, e, l);
  end;
end;

-- memory returns any outstanding request, one whole row at a time
ruleset s: slot_t do
  rule "row start"
    !xfer_active & pending[s]
  ==>
  begin
    pending[s] := false;
    xfer_active := true;
    xfer_tag := s;
    xfer_left := NBEATS;
    xfer_table := request_table[s];
    xfer_key := request_key[s];
    undefine request_table[s];
    undefine request_key[s];
  end;
end;

rule "row beat"
  xfer_active
==>
begin
  engine_beat(xfer_tag, xfer_table, xfer_key);
  xfer_left := xfer_left - 1;
  if xfer_left = 0 then
    xfer_active := false;
    undefine xfer_tag;
    undefine xfer_left;
    undefine xfer_table;
    undefine xfer_key;
  endif;
end;

-- beat whose tag no request names
ruleset s: slot_t do
  rule "unexpected beat"
    !xfer_active & !pending[s]
  ==>
  begin
    engine_junk_beat(s);
  end;
end;

ruleset t: table_t do
  rule "descriptor write"
    true
  ==>
  begin
    for s: slot_t do
      if slots[s].valid & slots[s].table = t then
        if !FAULT_KEEP_SHARE_ON_WRITE then
          slots[s].shareable := false;
        endif;
        slots[s].fresh := false;
      endif;
    endfor;
    for b: bag_t do
      for i: entry_t do
        if i < bags[b].length & !bags[b].list[i].err & bags[b].list[i].table = t then
          bags[b].list[i].stale := true;
        endif;
      endfor;
    endfor;
    if busy & !busy_entry.err & busy_entry.table = t then
      busy_entry.stale := true;
    endif;
  end;
end;

-- oldest bag whose head lookup has its whole row, or is an error
ruleset p: position_t; i: entry_t do
  rule "row to lanes"
    !busy & p < open_count & head_ready(open_order[p], i) & (i = 0 | FAULT_ANY_READY_ENTRY) & (p = 0 | !FAULT_OLDEST_BAG_ONLY)
    & forall q: position_t do q >= p | !head_ready(open_order[q], 0) endforall
  ==>
  begin
    start_row(open_order[p], i);
  end;
end;

rule "row reduced"
  busy
==>
var
  s: slot_t;
begin
  assert busy_entry.seq = bags[busy_bag].expect_seq "bag received a row out of lookup order";
  if !busy_entry.err then
    s := busy_entry.slot;
    assert slots[s].valid & !slots[s].waiting "row overwritten while it was reduced";
    assert !slots[s].row_junk "reduced row holds beats of another fetch";
    assert slots[s].row_table = busy_entry.table & slots[s].row_key = busy_entry.key "reduced row of another key";
    assert busy_entry.ok "reduced a row fetched before the lookup's descriptor or returned before it was accepted";
  endif;
  bags[busy_bag].expect_seq := (bags[busy_bag].expect_seq + 1) % SEQMOD;
  if busy_entry.last then
    bags[busy_bag].reduced := true;
  endif;
  if !FAULT_RELEASE_AT_START & !busy_entry.err then
    release(busy_entry.slot);
  endif;
  busy := false;
  undefine busy_bag;
  undefine busy_entry;
end;

-- results leave in open order
rule "bag out"
  open_count > 0 & bags[open_order[0]].reduced
==>
var b: bag_t;
begin
  b := open_order[0];
  assert bags[b].length = 0 & bags[b].next_seq = bags[b].expect_seq "bag left with lookups unreduced";
  for p: position_t do
    if p + 1 < open_count then
      open_order[p] := open_order[p + 1];
    endif;
  endfor;
  open_count := open_count - 1;
  undefine open_order[open_count];
  undefine bags[b];
  bags[b].state := BAG_IDLE;
  bags[b].length := 0;
  bags[b].next_seq := 0;
  bags[b].expect_seq := 0;
  bags[b].reduced := false;
end;

invariant "slot count equals the lookups that still need its row"
  forall s: slot_t do
    slots[s].valid ? (slots[s].count = references(s) & slots[s].count > 0) : references(s) = 0
  endforall;

invariant "one shareable slot per key"
  forall s: slot_t do forall r: slot_t do
    (s != r & slots[s].valid & slots[r].valid & slots[s].shareable & slots[r].shareable)
      -> (slots[s].table != slots[r].table | slots[s].key != slots[r].key)
  endforall endforall;

invariant "a waiting slot has its request or row in flight"
  forall s: slot_t do
    (slots[s].valid & slots[s].waiting) = (pending[s] | (xfer_active & xfer_tag = s))
  endforall;

liveness "every accepted lookup is reduced"
  !busy & forall b: bag_t do bags[b].length = 0 endforall;
