-- Reorder pipeline of one port, cycle by cycle: hub slot mask, slot table,
-- per-ID order, beat valid bits, read-port choice, output stage and read hold

const
  SLOTS: 3;
  IDS: 2;
  MAX_BEATS: 2;
  HOLD_WAIT: 2;
  OUT_DEPTH: 3;
  -- edges from the grant until the NoC has the AR
  AR_DELAY: 2;
  -- most read-port losses that one due beat can suffer at this size
  LOSS_LIMIT: 3;

type
  slot_t: scalarset(SLOTS);
  id_t: scalarset(IDS);
  beat_t: 0..MAX_BEATS - 1;
  len_t: 1..MAX_BEATS;
  next_t: 0..MAX_BEATS;
  wait_t: 0..HOLD_WAIT;
  loss_t: 0..LOSS_LIMIT;
  out_count_t: 0..OUT_DEPTH;
  list_count_t: 0..SLOTS;

  data_t: record
    slot: slot_t;
    index: beat_t;
  end;

  -- beat on its way from the dn R register to the macro
  beat_rec_t: record
    valid: boolean;
    slot: slot_t;
    index: beat_t;
    timed: boolean;
  end;

  -- beat read from the macro, in flight or in the output stage
  out_rec_t: record
    valid: boolean;
    slot: slot_t;
    id: id_t;
    last: boolean;
    data: data_t;
    timed: boolean;
  end;

  alloc_rec_t: record
    valid: boolean;
    slot: slot_t;
    id: id_t;
    len: len_t;
  end;

  free_rec_t: record
    valid: boolean;
    slot: slot_t;
  end;

  grant_t: record
    valid: boolean;
    slot: slot_t;
    id: id_t;
    len: len_t;
  end;

  beat_choice_t: record
    valid: boolean;
    slot: slot_t;
  end;

  noc_state_t: enum { NOC_NONE, NOC_WAIT, NOC_READY };

  noc_rec_t: record
    state: noc_state_t;
    delay: 1..AR_DELAY;
    len: len_t;
    sent: beat_t;
  end;

  slot_state_t: enum { SLOT_IDLE, SLOT_LIVE, SLOT_DRAINED };

  slot_rec_t: record
    state: slot_state_t;
    id: id_t;
    len: len_t;
    next: beat_t;
    valid: array [beat_t] of boolean;
    data: array [beat_t] of data_t;
    wait: wait_t;
    loss: loss_t;
  end;

  master_rec_t: record
    slot: slot_t;
    id: id_t;
    len: len_t;
    next: beat_t;
  end;

var
  -- hub
  slot_free: array [slot_t] of boolean;
  hold_hub: boolean;
  free_rob: free_rec_t;
  free_hub: free_rec_t;
  alloc_stage: array [1..3] of alloc_rec_t;

  -- NoC
  noc: array [slot_t] of noc_rec_t;

  -- R beat path: dn R register, fan-out register, write register, last write
  dn_r: beat_rec_t;
  fanout: beat_rec_t;
  write_reg: beat_rec_t;
  fresh: beat_rec_t;

  -- reorder buffer
  slots: array [slot_t] of slot_rec_t;
  older: array [slot_t] of array [slot_t] of boolean;
  read_hold: boolean;
  macro_out: out_rec_t;
  out_fifo: array [0..OUT_DEPTH - 1] of out_rec_t;
  out_count: out_count_t;

  -- master: granted reads in grant order
  master: array [0..SLOTS - 1] of master_rec_t;
  master_count: list_count_t;

-- per-ID order: no older live slot has the same ID
function head(s: slot_t): boolean;
begin
  for t: slot_t do
    if t != s & slots[t].state = SLOT_LIVE then
      if slots[t].id = slots[s].id then
        if older[t][s] then
          return false;
        endif;
      endif;
    endif;
  endfor;
  return true;
end;

function due(s: slot_t): boolean;
begin
  if slots[s].state != SLOT_LIVE then
    return false;
  endif;
  return head(s) & slots[s].valid[slots[s].next];
end;

function slot_busy(s: slot_t): boolean;
begin
  if slots[s].state != SLOT_IDLE | noc[s].state != NOC_NONE then
    return true;
  endif;
  for i: 1..3 do
    if alloc_stage[i].valid then
      if alloc_stage[i].slot = s then return true; endif;
    endif;
  endfor;
  if free_rob.valid then
    if free_rob.slot = s then return true; endif;
  endif;
  if free_hub.valid then
    if free_hub.slot = s then return true; endif;
  endif;
  return false;
end;

procedure master_receive(beat: out_rec_t);
var found: boolean;
    k: 0..SLOTS - 1;
begin
  found := false;
  for i: 0..SLOTS - 1 do
    if !found & i < master_count then
      if master[i].id = beat.id then
        k := i;
        found := true;
      endif;
    endif;
  endfor;
  if !found then
    error "R beat for an ID with no outstanding read";
  endif;
  if isundefined(beat.data.slot) then
    error "R beat carries data that was never written";
  endif;
  if beat.data.slot != master[k].slot then
    error "R beat out of order: data of another read";
  endif;
  if beat.data.index != master[k].next then
    error "R beat out of order within its read";
  endif;
  if beat.last != (master[k].next = master[k].len - 1) then
    error "rlast on the wrong beat";
  endif;
  if beat.last then
    for i: 0..SLOTS - 2 do
      if i >= k & i + 1 < master_count then
        master[i] := master[i + 1];
      endif;
    endfor;
    master_count := master_count - 1;
    undefine master[master_count];
  else
    master[k].next := master[k].next + 1;
  endif;
end;

procedure clear_beat(var b: beat_rec_t);
begin
  undefine b;
  b.valid := false;
end;

-- one clock edge
procedure cycle(grant: grant_t; arrival: beat_choice_t; rready: boolean);
var is_due: array [slot_t] of boolean;
    fresh_due: boolean;
    room: boolean;
    picked: boolean;
    chosen: slot_t;
    oldest: boolean;
    popped: out_rec_t;
    read_beat: out_rec_t;
    b: beat_t;
    waiting: boolean;
    new_hold: boolean;
begin
  -- a stall of rready at this edge voids the bound of every beat in flight
  if !rready then
    if dn_r.valid then dn_r.timed := false; endif;
    if fanout.valid then fanout.timed := false; endif;
    if write_reg.valid then write_reg.timed := false; endif;
    if fresh.valid then fresh.timed := false; endif;
    if macro_out.valid then macro_out.timed := false; endif;
  endif;

  -- read-port choice
  for s: slot_t do
    is_due[s] := due(s);
  endfor;
  fresh_due := false;
  if fresh.valid then
    if is_due[fresh.slot] & slots[fresh.slot].next = fresh.index then
      fresh_due := true;
    endif;
  endif;
  room := out_count + (macro_out.valid ? 1 : 0) <= OUT_DEPTH - 1;
  picked := false;
  if room then
    if fresh_due then
      chosen := fresh.slot;
      picked := true;
    else
      for s: slot_t do
        if is_due[s] & !picked then
          oldest := true;
          for t: slot_t do
            if t != s & is_due[t] then
              if older[t][s] then oldest := false; endif;
            endif;
          endfor;
          if oldest then
            chosen := s;
            picked := true;
          endif;
        endif;
      endfor;
    endif;
  endif;
  if fresh_due & fresh.timed & !picked then
    error "due fresh beat found no room in the output stage";
  endif;
  if fresh_due & fresh.timed & chosen != fresh.slot then
    error "due fresh beat lost the read port";
  endif;

  -- starvation watch and read hold
  -- A due beat waits only while the output stage has room, and the hold
  -- lasts while a due beat other than the fresh one remains.
  new_hold := false;
  waiting := false;
  for s: slot_t do
    if is_due[s] & !(fresh_due & fresh.slot = s) then
      waiting := true;
    endif;
    if is_due[s] & !(picked & chosen = s) then
      if !room then
        -- stalled by rready, so no wait is counted
      elsif isundefined(slots[s].wait) then
        slots[s].wait := 1;
      elsif slots[s].wait < HOLD_WAIT then
        slots[s].wait := slots[s].wait + 1;
      endif;
      if room & !isundefined(slots[s].wait) then
        if slots[s].wait = HOLD_WAIT then
          new_hold := true;
        endif;
      endif;
      if isundefined(slots[s].loss) then
        slots[s].loss := 0;
      endif;
      if picked then
        if slots[s].loss = LOSS_LIMIT then
          error "due backlog beat starved by other beats";
        endif;
        slots[s].loss := slots[s].loss + 1;
      endif;
    else
      undefine slots[s].wait;
      undefine slots[s].loss;
    endif;
  endfor;

  -- hub register of read_hold, then the rob's own
  hold_hub := read_hold;
  read_hold := new_hold | (read_hold & waiting);

  -- upstream R handshake
  if out_count > 0 & rready then
    popped := out_fifo[0];
    master_receive(popped);
    for i: 0..OUT_DEPTH - 2 do
      out_fifo[i] := out_fifo[i + 1];
    endfor;
    undefine out_fifo[OUT_DEPTH - 1];
    out_fifo[OUT_DEPTH - 1].valid := false;
    out_count := out_count - 1;
  else
    undefine popped;
    popped.valid := false;
  endif;

  -- slot free pulses toward the hub
  if free_hub.valid then
    if slot_free[free_hub.slot] then
      error "slot freed twice";
    endif;
    slot_free[free_hub.slot] := true;
  endif;
  free_hub := free_rob;
  undefine free_rob;
  free_rob.valid := false;
  if popped.valid & popped.last then
    if slots[popped.slot].state != SLOT_DRAINED then
      error "last beat left before its slot was drained";
    endif;
    undefine slots[popped.slot];
    slots[popped.slot].state := SLOT_IDLE;
    for t: slot_t do
      undefine older[popped.slot][t];
      undefine older[t][popped.slot];
    endfor;
    free_rob.valid := true;
    free_rob.slot := popped.slot;
  endif;

  -- macro output into the output stage
  if macro_out.valid then
    if macro_out.timed & out_count != 0 then
      error "due beat queued behind others in the output stage";
    endif;
    out_fifo[out_count] := macro_out;
    out_count := out_count + 1;
  endif;

  -- macro read
  undefine macro_out;
  macro_out.valid := false;
  if picked then
    b := slots[chosen].next;
    read_beat.valid := true;
    read_beat.slot := chosen;
    read_beat.id := slots[chosen].id;
    read_beat.last := b = slots[chosen].len - 1;
    if isundefined(slots[chosen].data[b].slot) then
      error "read of a macro word that holds no beat";
    endif;
    read_beat.data := slots[chosen].data[b];
    read_beat.timed := fresh_due & fresh.timed;
    macro_out := read_beat;
    slots[chosen].valid[b] := false;
    undefine slots[chosen].data[b];
    if read_beat.last then
      slots[chosen].state := SLOT_DRAINED;
      undefine slots[chosen].next;
    else
      slots[chosen].next := b + 1;
    endif;
  endif;

  -- macro write from the write register
  if write_reg.valid then
    if slots[write_reg.slot].state != SLOT_LIVE then
      error "beat for a slot that the reorder buffer does not hold";
    endif;
    if write_reg.index >= slots[write_reg.slot].len then
      error "beat beyond the length of its read";
    endif;
    if slots[write_reg.slot].valid[write_reg.index] then
      error "beat overwrites one not yet read";
    endif;
    slots[write_reg.slot].valid[write_reg.index] := true;
    slots[write_reg.slot].data[write_reg.index].slot := write_reg.slot;
    slots[write_reg.slot].data[write_reg.index].index := write_reg.index;
  endif;
  fresh := write_reg;
  write_reg := fanout;
  fanout := dn_r;

  -- slot table write from the allocation register
  if alloc_stage[3].valid then
    if slots[alloc_stage[3].slot].state != SLOT_IDLE then
      error "allocation into a slot that still holds a read";
    endif;
    for t: slot_t do
      if t != alloc_stage[3].slot then
        older[t][alloc_stage[3].slot] := slots[t].state != SLOT_IDLE;
        older[alloc_stage[3].slot][t] := false;
      endif;
    endfor;
    slots[alloc_stage[3].slot].state := SLOT_LIVE;
    slots[alloc_stage[3].slot].id := alloc_stage[3].id;
    slots[alloc_stage[3].slot].len := alloc_stage[3].len;
    slots[alloc_stage[3].slot].next := 0;
    for i: beat_t do
      slots[alloc_stage[3].slot].valid[i] := false;
    endfor;
  endif;
  alloc_stage[3] := alloc_stage[2];
  alloc_stage[2] := alloc_stage[1];
  undefine alloc_stage[1];
  alloc_stage[1].valid := false;

  -- NoC: AR delay, then one beat into the dn R register
  clear_beat(dn_r);
  if arrival.valid then
    dn_r.valid := true;
    dn_r.slot := arrival.slot;
    dn_r.index := noc[arrival.slot].sent;
    -- due at arrival: every earlier beat of its ID has been read out
    if slots[arrival.slot].state = SLOT_LIVE then
      dn_r.timed := head(arrival.slot) & slots[arrival.slot].next = dn_r.index;
    else
      dn_r.timed := false;
    endif;
    if noc[arrival.slot].sent + 1 = noc[arrival.slot].len then
      undefine noc[arrival.slot];
      noc[arrival.slot].state := NOC_NONE;
    else
      noc[arrival.slot].sent := noc[arrival.slot].sent + 1;
    endif;
  endif;
  for s: slot_t do
    if noc[s].state = NOC_WAIT & !(arrival.valid & arrival.slot = s) then
      if noc[s].delay = 1 then
        noc[s].state := NOC_READY;
        undefine noc[s].delay;
      else
        noc[s].delay := noc[s].delay - 1;
      endif;
    endif;
  endfor;

  -- grant
  if grant.valid then
    if noc[grant.slot].state != NOC_NONE then
      error "slot granted while the NoC still holds a read of it";
    endif;
    slot_free[grant.slot] := false;
    noc[grant.slot].state := NOC_WAIT;
    noc[grant.slot].delay := AR_DELAY;
    noc[grant.slot].len := grant.len;
    noc[grant.slot].sent := 0;
    alloc_stage[1].valid := true;
    alloc_stage[1].slot := grant.slot;
    alloc_stage[1].id := grant.id;
    alloc_stage[1].len := grant.len;
    master[master_count].slot := grant.slot;
    master[master_count].id := grant.id;
    master[master_count].len := grant.len;
    master[master_count].next := 0;
    master_count := master_count + 1;
  endif;
end;

function reads_held(): list_count_t;
var n: list_count_t;
begin
  n := 0;
  for i: 1..3 do
    if alloc_stage[i].valid then n := n + 1; endif;
  endfor;
  for s: slot_t do
    if slots[s].state != SLOT_IDLE then n := n + 1; endif;
  endfor;
  return n;
end;

function can_grant(s: slot_t): boolean;
begin
  return slot_free[s] & !hold_hub;
end;

function can_return(s: slot_t): boolean;
begin
  return noc[s].state = NOC_READY;
end;

ruleset rready: boolean do

  rule "cycle"
    true
  ==>
  var g: grant_t;
      a: beat_choice_t;
  begin
    undefine g;
    g.valid := false;
    undefine a;
    a.valid := false;
    cycle(g, a, rready);
  end;

  ruleset s: slot_t; id: id_t; len: len_t do
    rule "cycle with grant"
      can_grant(s)
    ==>
    var g: grant_t;
        a: beat_choice_t;
    begin
      g.valid := true;
      g.slot := s;
      g.id := id;
      g.len := len;
      undefine a;
      a.valid := false;
      cycle(g, a, rready);
    end;
  endruleset;

  ruleset r: slot_t do
    rule "cycle with beat"
      can_return(r)
    ==>
    var g: grant_t;
        a: beat_choice_t;
    begin
      undefine g;
      g.valid := false;
      a.valid := true;
      a.slot := r;
      cycle(g, a, rready);
    end;
  endruleset;

  ruleset s: slot_t; id: id_t; len: len_t; r: slot_t do
    rule "cycle with grant and beat"
      can_grant(s) & can_return(r)
    ==>
    var g: grant_t;
        a: beat_choice_t;
    begin
      g.valid := true;
      g.slot := s;
      g.id := id;
      g.len := len;
      a.valid := true;
      a.slot := r;
      cycle(g, a, rready);
    end;
  endruleset;

endruleset;

startstate
begin
  for s: slot_t do
    slot_free[s] := true;
    undefine noc[s];
    noc[s].state := NOC_NONE;
    undefine slots[s];
    slots[s].state := SLOT_IDLE;
  endfor;
  undefine older;
  hold_hub := false;
  read_hold := false;
  undefine free_rob;
  free_rob.valid := false;
  undefine free_hub;
  free_hub.valid := false;
  for i: 1..3 do
    undefine alloc_stage[i];
    alloc_stage[i].valid := false;
  endfor;
  clear_beat(dn_r);
  clear_beat(fanout);
  clear_beat(write_reg);
  clear_beat(fresh);
  undefine macro_out;
  macro_out.valid := false;
  for i: 0..OUT_DEPTH - 1 do
    undefine out_fifo[i];
    out_fifo[i].valid := false;
  endfor;
  out_count := 0;
  undefine master;
  master_count := 0;
end;

-- ownership

invariant "a free slot is held by no read"
  forall s: slot_t do
    slot_free[s] -> !slot_busy(s)
  endforall;

invariant "a busy slot is not free"
  forall s: slot_t do
    (slots[s].state != SLOT_IDLE | noc[s].state != NOC_NONE) -> !slot_free[s]
  endforall;

invariant "granted reads match the slots held"
  master_count = reads_held();

-- deadlock

liveness "every granted read can complete"
  master_count = 0;
