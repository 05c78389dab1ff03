-- SIZES
const
  QUEUES: 2;
  SLOTS: 3;
  RING: 3;                       -- ring indices modulo 3, at most 2 descriptors posted
  ESTIMATE: 1;                   -- class estimate, charged at issue
  DEBT_LIMIT: 2;
  BUCKET_MIN: -1;                -- saturates
  BUCKET_MAX: 1;
  PICKS: 2;                      -- selections between pick and issue
  GRANTS: 1;
  RESTORES: 2;                   -- a full restore queue holds back completions and commits

type
  Queue: scalarset(QUEUES);
  Slot: scalarset(SLOTS);
  Index: 0..RING-1;
  Level: BUCKET_MIN..BUCKET_MAX;
  Status: enum { OK, MISS, EMPTY };
  SlotState: enum { FREE, PICKED, FETCH, DONE, DEAD, GRANT };

  SlotEntry: record
    state: SlotState;
    queue: Queue;
    cancelled: boolean;          -- pick cancelled by a squash before issue
    stopped: boolean;            -- an older pick of the queue failed its checks
    desc: Index;
    snap_fidx: Index;
    snap_issued: Index;
    issued_after: Index;
    older: array [Slot] of boolean;
  end;

  QueueContext: record
    pidx: Index;
    fidx: Index;
    issued: Index;
    committed: Index;
    ready: boolean;
    parked: boolean;
    squashing: 0..RESTORES;      -- restores on their way
    next_commit: Index;          -- reference count, not in the design
    next_grant: Index;           -- reference count, not in the design
  end;

  Restore: record
    queue: Queue;
    has_data: boolean;
    fidx: Index;
    issued: Index;
  end;

var
  context: array [Queue] of QueueContext;
  slot: array [Slot] of SlotEntry;
  bucket: Level;

  -- MESSAGES IN FLIGHT
  fetch_pending: array [Slot] of boolean;
  picks: array [0..PICKS-1] of Slot;
  pick_count: 0..PICKS;
  grants: array [0..GRANTS-1] of Slot;
  grant_count: 0..GRANTS;
  restores: array [0..RESTORES-1] of Restore;
  restore_count: 0..RESTORES;

-- FUNCTIONS
function live(s: Slot): boolean;
begin
  return slot[s].state = FETCH | slot[s].state = DONE;
end;

function live_count(q: Queue): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: Slot do
    if live(s) & slot[s].queue = q then
      n := n + 1;
    end;
  end;
  return n;
end;

function older_count(s: Slot): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for t: Slot do
    if slot[s].older[t] then
      n := n + 1;
    end;
  end;
  return n;
end;

function debt(q: Queue): 0..RING-1;
begin
  return (context[q].issued - context[q].committed + RING) % RING;
end;

function picked(q: Queue): boolean;
begin
  return exists i: 0..PICKS-1 do i < pick_count & slot[picks[i]].queue = q end;
end;

-- A pick that can be copied by a re-pick
function repickable(q: Queue): boolean;
begin
  return exists i: 0..PICKS-1 do
    i < pick_count & slot[picks[i]].queue = q & !slot[picks[i]].cancelled & !slot[picks[i]].stopped
  end;
end;

procedure stop_picks(q: Queue);
begin
  for i: 0..PICKS-1 do
    if i < pick_count then
      if slot[picks[i]].queue = q then
        slot[picks[i]].stopped := true;
      end;
    end;
  end;
end;

procedure set_ready(q: Queue);
begin
  context[q].ready := true;
  context[q].parked := false;
end;

procedure clear_slot(s: Slot);
begin
  slot[s].state := FREE;
  undefine slot[s].queue;
  undefine slot[s].cancelled;
  undefine slot[s].stopped;
  undefine slot[s].desc;
  undefine slot[s].snap_fidx;
  undefine slot[s].snap_issued;
  undefine slot[s].issued_after;
  for t: Slot do
    slot[s].older[t] := false;
  end;
end;

procedure drop_from_order(s: Slot);
begin
  for t: Slot do
    slot[t].older[s] := false;
  end;
end;

procedure send_restore(q: Queue; has_data: boolean; fidx: Index; issued: Index);
begin
  assert restore_count < RESTORES "restore queue overflow";
  restores[restore_count].queue := q;
  restores[restore_count].has_data := has_data;
  if has_data then
    restores[restore_count].fidx := fidx;
    restores[restore_count].issued := issued;
  end;
  restore_count := restore_count + 1;
  context[q].squashing := context[q].squashing + 1;
end;

-- Squash every live slot of the queue that is the given slot or younger
-- than it. With no slot given, every live slot of the queue is squashed.
procedure squash(q: Queue; from_completion: boolean; s: Slot);
var victim: array [Slot] of boolean;
var oldest: Slot;
var found: boolean;
begin
  found := false;
  for t: Slot do
    victim[t] := live(t) & slot[t].queue = q & (!from_completion | t = s | slot[t].older[s]);
    if victim[t] then
      if !found | slot[oldest].older[t] then
        oldest := t;
        found := true;
      end;
    end;
  end;

  if found then
    assert slot[oldest].snap_fidx = slot[oldest].desc "snapshot does not match its descriptor";
    send_restore(q, true, slot[oldest].snap_fidx, slot[oldest].snap_issued);
  else
    send_restore(q, false, 0, 0);
  end;

  -- mark dead
  for t: Slot do
    if victim[t] then
      drop_from_order(t);
      if slot[t].state = DONE | t = s then
        clear_slot(t);
      else
        slot[t].state := DEAD;
      end;
    end;
  end;

  -- cancel picks of the queue
  for i: 0..PICKS-1 do
    if i < pick_count then
      if slot[picks[i]].queue = q then
        slot[picks[i]].cancelled := true;
      end;
    end;
  end;

  context[q].parked := false;
end;

procedure pop_pick();
begin
  for i: 0..PICKS-1 do
    if i + 1 < pick_count then
      picks[i] := picks[i + 1];
    end;
  end;
  pick_count := pick_count - 1;
  undefine picks[pick_count];
end;

procedure push_pick(q: Queue; chosen: Slot);
begin
  assert slot[chosen].state = FREE "pick without a free slot";
  slot[chosen].state := PICKED;
  slot[chosen].queue := q;
  slot[chosen].cancelled := false;
  slot[chosen].stopped := false;
  picks[pick_count] := chosen;
  pick_count := pick_count + 1;
end;

-- INITIAL STATE
startstate
begin
  for q: Queue do
    context[q].pidx := 0;
    context[q].fidx := 0;
    context[q].issued := 0;
    context[q].committed := 0;
    context[q].ready := false;
    context[q].parked := false;
    context[q].squashing := 0;
    context[q].next_commit := 0;
    context[q].next_grant := 0;
  end;
  for s: Slot do
    clear_slot(s);
    fetch_pending[s] := false;
  end;
  bucket := BUCKET_MAX;
  undefine picks;
  pick_count := 0;
  undefine grants;
  grant_count := 0;
  undefine restores;
  restore_count := 0;
end;

-- DOORBELLS
ruleset q: Queue do
  rule "doorbell"
    (context[q].pidx - context[q].next_grant + RING) % RING < RING - 1
  ==>
  begin
    context[q].pidx := (context[q].pidx + 1) % RING;
    set_ready(q);
  end;
end;

-- PICK
ruleset q: Queue; s: Slot do
  rule "pick"
    context[q].ready & slot[s].state = FREE & pick_count < PICKS
  ==>
  begin
    context[q].ready := false;
    push_pick(q, s);
  end;

  -- A queue in flight is picked again only when no ready queue exists.
  rule "re-pick"
    !context[q].ready
    & repickable(q)
    & context[q].squashing = 0
    & slot[s].state = FREE
    & pick_count < PICKS
    & forall r: Queue do !context[r].ready end
  ==>
  begin
    assert !context[q].parked "re-pick of a parked queue";
    push_pick(q, s);
  end;
end;

-- ISSUE
rule "issue"
  pick_count > 0
==>
var s: Slot;
var q: Queue;
var ring_ok: boolean;
var credit_ok: boolean;
begin
  s := picks[0];
  q := slot[s].queue;
  pop_pick();
  assert slot[s].state = PICKED "issue of a slot that is not picked";

  if slot[s].cancelled | context[q].squashing > 0 then
    clear_slot(s);
  else
    ring_ok := context[q].pidx != context[q].fidx;
    credit_ok := debt(q) + ESTIMATE <= DEBT_LIMIT & bucket >= 0;
    if !ring_ok then
      clear_slot(s);
      stop_picks(q);
    elsif !credit_ok then
      clear_slot(s);
      stop_picks(q);
      if !context[q].ready then
        context[q].parked := true;
      end;
    else
      for t: Slot do
        if live(t) & slot[t].queue = q then
          assert slot[t].desc != context[q].fidx "descriptor fetched twice in one generation";
          slot[s].older[t] := true;
        end;
      end;
      slot[s].desc := context[q].fidx;
      slot[s].snap_fidx := context[q].fidx;
      slot[s].snap_issued := context[q].issued;
      context[q].fidx := (context[q].fidx + 1) % RING;
      context[q].issued := (context[q].issued + ESTIMATE) % RING;
      slot[s].issued_after := context[q].issued;
      slot[s].state := FETCH;
      undefine slot[s].cancelled;
      undefine slot[s].stopped;
      fetch_pending[s] := true;
      if context[q].pidx != context[q].fidx then
        set_ready(q);
      end;
    end;
  end;
end;

-- COMPLETION, ANY ORDER
ruleset s: Slot; status: Status do
  rule "completion"
    fetch_pending[s] & restore_count < RESTORES
  ==>
  begin
    fetch_pending[s] := false;
    if slot[s].state = FETCH then
      if status = OK then
        slot[s].state := DONE;
      else
        squash(slot[s].queue, true, s);
      end;
    elsif slot[s].state = DEAD then
      clear_slot(s);
    else
      error "completion for a slot that does not expect one";
    end;
  end;
end;

-- COMMIT AND OVERDRAW
ruleset s: Slot do
  rule "commit"
    slot[s].state = DONE
    & older_count(s) = 0
    & grant_count < GRANTS
    & restore_count < RESTORES
  ==>
  var q: Queue;
  begin
    q := slot[s].queue;
    assert slot[s].desc = context[q].next_commit "commit out of order";
    context[q].next_commit := (context[q].next_commit + 1) % RING;
    context[q].committed := slot[s].issued_after;
    drop_from_order(s);
    slot[s].state := GRANT;
    grants[grant_count] := s;
    grant_count := grant_count + 1;

    if context[q].parked then
      set_ready(q);
    end;

    if bucket - 1 < 0 then
      bucket := BUCKET_MIN;
      squash(q, false, s);
    else
      bucket := bucket - 1;
    end;
  end;
end;

-- RESTORE, IN SQUASH ORDER
rule "restore"
  restore_count > 0
==>
var q: Queue;
begin
  q := restores[0].queue;
  if context[q].squashing = 0 then
    error "restore for a queue that is not squashing";
  end;
  if restores[0].has_data then
    context[q].fidx := restores[0].fidx;
    context[q].issued := restores[0].issued;
  end;
  context[q].squashing := context[q].squashing - 1;
  set_ready(q);

  for i: 0..RESTORES-1 do
    if i + 1 < restore_count then
      restores[i] := restores[i + 1];
    end;
  end;
  restore_count := restore_count - 1;
  undefine restores[restore_count];
end;

-- GRANT SINK
rule "grant accepted"
  grant_count > 0
==>
var s: Slot;
var q: Queue;
begin
  s := grants[0];
  if slot[s].state != GRANT then
    error "grant for a slot that is not committed";
  end;
  q := slot[s].queue;
  assert slot[s].desc = context[q].next_grant "grant out of order";
  context[q].next_grant := (context[q].next_grant + 1) % RING;
  clear_slot(s);

  for i: 0..GRANTS-1 do
    if i + 1 < grant_count then
      grants[i] := grants[i + 1];
    end;
  end;
  grant_count := grant_count - 1;
  undefine grants[grant_count];
end;

-- REFILL AND WAKE-UP
rule "refill"
  bucket < BUCKET_MAX
==>
begin
  bucket := bucket + 1;
  if bucket = 0 then
    for q: Queue do
      if context[q].parked then
        set_ready(q);
      end;
    end;
  end;
end;

-- PROPERTIES
invariant "one generation per descriptor"
  forall s: Slot do forall t: Slot do
    (s != t & live(s) & live(t) & slot[s].queue = slot[t].queue)
    -> slot[s].desc != slot[t].desc
  end end;

invariant "live slots hold consecutive descriptors"
  forall s: Slot do
    live(s) -> slot[s].desc = (context[slot[s].queue].next_commit + older_count(s)) % RING
  end;

invariant "context matches the live slots"
  forall q: Queue do
    context[q].squashing = 0
    -> (context[q].fidx = (context[q].next_commit + live_count(q)) % RING
        & debt(q) = live_count(q) * ESTIMATE)
  end;

invariant "ready and parked are exclusive"
  forall q: Queue do !(context[q].ready & context[q].parked) end;

invariant "no lost wake-up"
  forall q: Queue do
    (context[q].pidx != context[q].fidx
     & context[q].squashing = 0 & !picked(q))
    -> (context[q].ready | context[q].parked)
  end;

invariant "no parked queue that can issue"
  forall q: Queue do
    context[q].parked -> (bucket < 0 | debt(q) + ESTIMATE > DEBT_LIMIT)
  end;

liveness "every posted descriptor can be granted"
  forall q: Queue do context[q].next_grant = context[q].pidx end
  & forall s: Slot do slot[s].state = FREE end;
