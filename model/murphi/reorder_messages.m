-- Read reorder protocol of one port, as messages between master, hub, NoC and reorder buffer

const
  SLOTS: 3;
  IDS: 2;
  READS: 4;
  MAX_BEATS: 2;

type
  slot_t: scalarset(SLOTS);
  id_t: scalarset(IDS);
  tag_t: scalarset(READS);
  beat_t: 0..MAX_BEATS - 1;
  len_t: 1..MAX_BEATS;
  count_t: 0..READS;
  slot_count_t: 0..SLOTS;

  -- data word that the NoC returns for beat index of read tag
  data_t: record
    tag: tag_t;
    index: beat_t;
  end;

  read_t: record
    busy: boolean;
    id: id_t;
    len: len_t;
    next: beat_t;
  end;

  alloc_t: record
    slot: slot_t;
    id: id_t;
    len: len_t;
  end;

  ar_state_t: enum { AR_NONE, AR_ISSUED, AR_ACCEPTED };

  ar_t: record
    state: ar_state_t;
    tag: tag_t;
    len: len_t;
    sent: 0..MAX_BEATS;
  end;

  rob_state_t: enum { ROB_IDLE, ROB_LIVE };

  rob_slot_t: record
    state: rob_state_t;
    id: id_t;
    len: len_t;
    next: beat_t;
    valid: array [beat_t] of boolean;
    data: array [beat_t] of data_t;
  end;

var
  -- master: its reads and their acceptance order
  master: array [tag_t] of read_t;
  master_order: array [0..READS - 1] of tag_t;
  master_count: count_t;

  -- port request queue
  queue: array [0..READS - 1] of tag_t;
  queue_count: count_t;

  -- hub
  slot_free: array [slot_t] of boolean;

  -- grant to reorder buffer, in grant order
  alloc_fifo: array [0..SLOTS - 1] of alloc_t;
  alloc_count: slot_count_t;

  -- NoC, one AR per downstream ID
  noc: array [slot_t] of ar_t;

  -- reorder buffer and its allocation order
  rob: array [slot_t] of rob_slot_t;
  rob_order: array [0..SLOTS - 1] of slot_t;
  rob_count: slot_count_t;

  -- slot free pulses back to the hub
  free_fifo: array [0..SLOTS - 1] of slot_t;
  free_count: slot_count_t;

-- channel and order lookups

function alloc_pending(s: slot_t): boolean;
begin
  for i: 0..SLOTS - 1 do
    if i < alloc_count & alloc_fifo[i].slot = s then
      return true;
    endif;
  endfor;
  return false;
end;

function free_pending(s: slot_t): boolean;
begin
  for i: 0..SLOTS - 1 do
    if i < free_count & free_fifo[i] = s then
      return true;
    endif;
  endfor;
  return false;
end;

-- a slot is the head of its ID when no slot allocated before it has the same ID
function rob_head(s: slot_t): boolean;
begin
  for i: 0..SLOTS - 1 do
    if i < rob_count then
      if rob_order[i] = s then
        return true;
      endif;
      if rob[rob_order[i]].id = rob[s].id then
        return false;
      endif;
    endif;
  endfor;
  error "live slot missing from the allocation order";
  return false;
end;

procedure rob_order_remove(s: slot_t);
var found: boolean;
begin
  found := false;
  for i: 0..SLOTS - 2 do
    if i < rob_count & rob_order[i] = s then
      found := true;
    endif;
    if found & i + 1 < rob_count then
      rob_order[i] := rob_order[i + 1];
    endif;
  endfor;
  rob_count := rob_count - 1;
  undefine rob_order[rob_count];
end;

procedure master_order_remove(t: tag_t);
var found: boolean;
begin
  found := false;
  for i: 0..READS - 2 do
    if i < master_count & master_order[i] = t then
      found := true;
    endif;
    if found & i + 1 < master_count then
      master_order[i] := master_order[i + 1];
    endif;
  endfor;
  master_count := master_count - 1;
  undefine master_order[master_count];
end;

-- upstream R beat as the master sees it
procedure master_receive(id: id_t; data: data_t; last: boolean);
var expected: tag_t;
    found: boolean;
begin
  found := false;
  for i: 0..READS - 1 do
    if !found & i < master_count then
      if master[master_order[i]].id = id then
        expected := master_order[i];
        found := true;
      endif;
    endif;
  endfor;
  if !found then
    error "R beat for an ID with no outstanding read";
  endif;
  if data.tag != expected then
    error "R beat out of order: data of another read";
  endif;
  if data.index != master[expected].next then
    error "R beat out of order within its read";
  endif;
  if last != (master[expected].next = master[expected].len - 1) then
    error "rlast on the wrong beat";
  endif;
  if last then
    undefine master[expected];
    master[expected].busy := false;
    master_order_remove(expected);
  else
    master[expected].next := master[expected].next + 1;
  endif;
end;

-- master issues a read

ruleset t: tag_t; id: id_t; len: len_t do
  rule "master issues a read"
    !master[t].busy
  ==>
  begin
    master[t].busy := true;
    master[t].id := id;
    master[t].len := len;
    master[t].next := 0;
    master_order[master_count] := t;
    master_count := master_count + 1;
    queue[queue_count] := t;
    queue_count := queue_count + 1;
  end;
endruleset;

-- hub grants the queue head into a free slot

ruleset s: slot_t do
  rule "hub grants a read"
    queue_count > 0 & slot_free[s]
  ==>
  var t: tag_t;
  begin
    t := queue[0];
    for i: 0..READS - 2 do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      endif;
    endfor;
    queue_count := queue_count - 1;
    undefine queue[queue_count];

    if noc[s].state != AR_NONE then
      error "slot granted while the NoC still holds a read of it";
    endif;
    slot_free[s] := false;

    alloc_fifo[alloc_count].slot := s;
    alloc_fifo[alloc_count].id := master[t].id;
    alloc_fifo[alloc_count].len := master[t].len;
    alloc_count := alloc_count + 1;

    noc[s].state := AR_ISSUED;
    noc[s].tag := t;
    noc[s].len := master[t].len;
    noc[s].sent := 0;
  end;
endruleset;

-- reorder buffer takes the allocation

rule "reorder buffer takes an allocation"
  alloc_count > 0
==>
var s: slot_t;
begin
  s := alloc_fifo[0].slot;
  if rob[s].state != ROB_IDLE then
    error "allocation into a slot that still holds a read";
  endif;
  rob[s].state := ROB_LIVE;
  rob[s].id := alloc_fifo[0].id;
  rob[s].len := alloc_fifo[0].len;
  rob[s].next := 0;
  for b: beat_t do
    rob[s].valid[b] := false;
  endfor;
  rob_order[rob_count] := s;
  rob_count := rob_count + 1;

  for i: 0..SLOTS - 2 do
    if i + 1 < alloc_count then
      alloc_fifo[i] := alloc_fifo[i + 1];
    endif;
  endfor;
  alloc_count := alloc_count - 1;
  undefine alloc_fifo[alloc_count];
end;

-- NoC takes the AR. The allocation reaches the reorder buffer at least two
-- cycles before the first beat can, so the AR is taken only after it.

ruleset s: slot_t do
  rule "NoC accepts an AR"
    noc[s].state = AR_ISSUED & !alloc_pending(s)
  ==>
  begin
    noc[s].state := AR_ACCEPTED;
  end;
endruleset;

-- NoC returns the next beat of any accepted read

ruleset s: slot_t do
  rule "NoC returns a beat"
    noc[s].state = AR_ACCEPTED
  ==>
  var b: beat_t;
  begin
    b := noc[s].sent;
    if rob[s].state != ROB_LIVE then
      error "beat for a slot that the reorder buffer does not hold";
    endif;
    if b >= rob[s].len then
      error "beat beyond the length of its read";
    endif;
    if rob[s].valid[b] then
      error "beat overwrites one not yet sent";
    endif;
    rob[s].valid[b] := true;
    rob[s].data[b].tag := noc[s].tag;
    rob[s].data[b].index := b;

    if noc[s].sent + 1 = noc[s].len then
      undefine noc[s];
      noc[s].state := AR_NONE;
    else
      noc[s].sent := noc[s].sent + 1;
    endif;
  end;
endruleset;

-- reorder buffer sends the next beat of a head slot upstream

ruleset s: slot_t do
  rule "reorder buffer sends a beat"
    rob[s].state = ROB_LIVE & rob_head(s) & rob[s].valid[rob[s].next]
  ==>
  var b: beat_t;
      last: boolean;
  begin
    b := rob[s].next;
    last := b = rob[s].len - 1;
    master_receive(rob[s].id, rob[s].data[b], last);
    rob[s].valid[b] := false;
    undefine rob[s].data[b];
    if last then
      rob_order_remove(s);
      undefine rob[s];
      rob[s].state := ROB_IDLE;
      free_fifo[free_count] := s;
      free_count := free_count + 1;
    else
      rob[s].next := b + 1;
    endif;
  end;
endruleset;

-- hub takes a slot free pulse

rule "hub frees a slot"
  free_count > 0
==>
var s: slot_t;
begin
  s := free_fifo[0];
  if slot_free[s] then
    error "slot freed twice";
  endif;
  if noc[s].state != AR_NONE then
    error "slot freed while the NoC still owes beats";
  endif;
  slot_free[s] := true;
  for i: 0..SLOTS - 2 do
    if i + 1 < free_count then
      free_fifo[i] := free_fifo[i + 1];
    endif;
  endfor;
  free_count := free_count - 1;
  undefine free_fifo[free_count];
end;

startstate
begin
  for t: tag_t do
    undefine master[t];
    master[t].busy := false;
  endfor;
  undefine master_order;
  master_count := 0;
  undefine queue;
  queue_count := 0;
  for s: slot_t do
    slot_free[s] := true;
    undefine noc[s];
    noc[s].state := AR_NONE;
    undefine rob[s];
    rob[s].state := ROB_IDLE;
  endfor;
  undefine alloc_fifo;
  alloc_count := 0;
  undefine rob_order;
  rob_count := 0;
  undefine free_fifo;
  free_count := 0;
end;

-- ownership

invariant "a free slot is held by no read"
  forall s: slot_t do
    slot_free[s] -> (rob[s].state = ROB_IDLE & noc[s].state = AR_NONE
                     & !alloc_pending(s) & !free_pending(s))
  endforall;

invariant "a slot is held by one read"
  forall s: slot_t do
    !slot_free[s] ->
      ((alloc_pending(s) ? 1 : 0) + (rob[s].state = ROB_LIVE ? 1 : 0)
       + (free_pending(s) ? 1 : 0)) = 1
  endforall;

invariant "granted reads match the slots held"
  master_count = queue_count + alloc_count + rob_count;

-- deadlock

liveness "every outstanding read can complete"
  master_count = 0;
