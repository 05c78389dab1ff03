-- SIZES
const
  QUEUES: 2;
  SLOTS: 3;
  BANKS: 1;                      -- both queues share one context bank
  RING: 3;                       -- ring indices modulo 3, at most 2 descriptors posted
  ESTIMATE: 1;
  DEBT_LIMIT: 2;
  BUCKET_MIN: -1;
  BUCKET_MAX: 1;
  GRANTS: 1;
  WRITE_BOUND: 8;                -- cycles a doorbell or register write may wait
  AGED: 4;

type
  Queue: 0..QUEUES-1;
  Slot: 0..SLOTS-1;
  Bank: 0..BANKS-1;
  Index: 0..RING-1;
  Level: BUCKET_MIN..BUCKET_MAX;
  Age: 0..WRITE_BOUND;
  Status: enum { OK, MISS };
  Result: enum { PASS, FAIL_RING, FAIL_CREDIT };
  SlotState: enum { FREE, SELECTED, FETCH, DONE, DEAD, COMMIT };

  SlotEntry: record
    state: SlotState;
    queue: Queue;
    desc: Index;
    snap_fidx: Index;            -- snapshot macro word
    snap_issued: Index;
    issued_after: Index;
    older: array [Slot] of boolean;
    fetch_out: boolean;          -- request sent, completion not yet seen
  end;

  Context: record
    pidx: Index;
    fidx: Index;
    issued: Index;
    committed: Index;
    enable: boolean;
  end;

  Selection: record
    queue: Queue;
    slot: Slot;
    cancelled: boolean;
    repick: boolean;
    result: Result;              -- from P2
    fidx: Index;                 -- merged context seen at P2
    issued: Index;
    wake_seen: boolean;          -- wake-up since the P2 check
  end;

  Completion: record
    slot: Slot;
    queue: Queue;                -- echoed qid
    status: Status;
  end;

  Restore: record
    queue: Queue;
    has_data: boolean;
    slot: Slot;                  -- snapshot entry to read
    fidx: Index;
    issued: Index;
    expect: Index;               -- descriptor of the oldest squashed selection
  end;

  Commit: record
    queue: Queue;
    slot: Slot;
    committed: Index;
    squash: boolean;
    restore: Restore;
  end;

  Write: record
    queue: Queue;
    value: Index;                -- pidx, or enable as 0 and 1
    age: Age;
  end;

var
  context: array [Queue] of Context;
  ready: array [Queue] of boolean;
  parked: array [Queue] of boolean;
  pointer: Queue;
  slot: array [Slot] of SlotEntry;
  bucket: Level;
  recovered: boolean;

  -- PIPELINE REGISTERS
  p1: Selection;
  p2: Selection;
  p3: Selection;
  c0: Completion;
  c1: Completion;
  c2: Restore;
  c3: Restore;
  c4: Restore;
  k1: Commit;
  k2: Commit;
  k3: Commit;
  k4: Commit;

  -- PORTS AND QUEUES
  doorbell: Write;
  register: Write;
  grant: array [0..GRANTS-1] of Slot;
  grant_count: 0..GRANTS;

  -- REFERENCE COUNTS, NOT IN THE DESIGN
  next_commit: array [Queue] of Index;
  next_grant: array [Queue] of Index;
  posted: array [Queue] of Index;

-- HELPERS
function bank_of(q: Queue): Bank;
begin
  return q % BANKS;
end;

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

function holds(r: Restore; q: Queue): boolean;
begin
  return !isundefined(r.queue) & r.queue = q;
end;

function commit_holds(k: Commit; q: Queue): boolean;
begin
  return !isundefined(k.queue) & k.queue = q;
end;

function squash_holds(k: Commit; q: Queue): boolean;
begin
  return commit_holds(k, q) & k.squash;
end;

function in_squash(q: Queue): boolean;
begin
  return holds(c2, q) | holds(c3, q) | holds(c4, q)
       | squash_holds(k2, q) | squash_holds(k3, q) | squash_holds(k4, q);
end;

function selected(sel: Selection; q: Queue): boolean;
begin
  return !isundefined(sel.queue) & sel.queue = q;
end;

function in_flight(q: Queue): boolean;
begin
  return selected(p1, q) | selected(p2, q) | selected(p3, q);
end;

procedure clear_slot(s: Slot);
begin
  slot[s].state := FREE;
  undefine slot[s].queue;
  undefine slot[s].desc;
  undefine slot[s].snap_fidx;
  undefine slot[s].snap_issued;
  undefine slot[s].issued_after;
  slot[s].fetch_out := false;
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

-- Kill the victims, oldest first. A victim whose completion has been
-- seen is freed, the others wait for theirs.
procedure kill(var victim: array [Slot] of boolean; var r: Restore; q: Queue; own: 0..SLOTS);
var found: boolean;
var oldest: Slot;
begin
  found := false;
  for t: Slot do
    if victim[t] then
      if !found | slot[oldest].older[t] then
        oldest := t;
        found := true;
      end;
    end;
  end;

  r.queue := q;
  r.has_data := found;
  if found then
    r.slot := oldest;
    r.fidx := slot[oldest].snap_fidx;
    r.issued := slot[oldest].snap_issued;
    r.expect := slot[oldest].desc;
  end;

  for t: Slot do
    if victim[t] then
      drop_from_order(t);
      if slot[t].state = DONE | t = own then
        clear_slot(t);
      else
        slot[t].state := DEAD;
      end;
    end;
  end;
end;

-- ONE CLOCK CYCLE
procedure cycle(db: 0..QUEUES; cpl: 0..SLOTS; status: Status; refill: boolean;
                grant_ready: boolean; reg: 0..2);
var was_free: array [Slot] of boolean;
var set: array [Queue] of boolean;
var park: array [Queue] of boolean;
var cancel: array [Queue] of boolean;
var wake: array [Queue] of boolean;
var writes: array [Bank] of 0..3;
var mask: array [Bank] of boolean;
var victim: array [Slot] of boolean;
var k0: Slot;
var k0_valid: boolean;
var new_c2: Restore;
var new_k2: Commit;
var new_p1: Selection;
var new_p3: Selection;
var q: Queue;
var s: Slot;
var charge: 0..1;
var level: -3..3;
var reads: 0..2;
var found: boolean;
var chosen: Queue;
begin
  for t: Slot do
    was_free[t] := slot[t].state = FREE;
  end;
  for r: Queue do
    set[r] := false;
    park[r] := false;
    cancel[r] := in_squash(r);
    wake[r] := recovered;
  end;
  for b: Bank do
    writes[b] := 0;
  end;
  undefine new_c2;
  undefine new_k2;
  undefine new_p1;
  undefine new_p3;

  -- Grant port
  if grant_ready & grant_count > 0 then
    s := grant[0];
    q := slot[s].queue;
    assert slot[s].state = COMMIT "grant for a slot that is not committed";
    assert slot[s].desc = next_grant[q] "grant out of order";
    next_grant[q] := (next_grant[q] + 1) % RING;
    clear_slot(s);
    for i: 0..GRANTS-1 do
      if i + 1 < grant_count then
        grant[i] := grant[i + 1];
      end;
    end;
    grant_count := grant_count - 1;
    undefine grant[grant_count];
  end;

  -- K0 commit pick from the registered flags
  k0_valid := false;
  if (isundefined(c0.slot) | c0.status = OK)
     & grant_count + (isundefined(k1.queue) ? 0 : 1) < GRANTS then
    for t: Slot do
      if !k0_valid & slot[t].state = DONE & older_count(t) = 0 then
        k0 := t;
        k0_valid := true;
      end;
    end;
  end;

  -- C1 slot lookup
  if !isundefined(c1.slot) then
    s := c1.slot;
    if slot[s].state = FETCH then
      q := slot[s].queue;
      if c1.status = OK then
        slot[s].state := DONE;
      else
        for t: Slot do
          victim[t] := live(t) & slot[t].queue = q & (t = s | slot[t].older[s]);
        end;
        kill(victim, new_c2, q, s);
        cancel[q] := true;
        parked[q] := false;
      end;
    elsif slot[s].state = DEAD then
      clear_slot(s);
    else
      error "completion for a slot that does not expect one";
    end;
  end;

  -- K1 charge, grant and overdraw
  charge := 0;
  if !isundefined(k1.queue) then
    q := k1.queue;
    charge := 1;
    grant[grant_count] := k1.slot;
    grant_count := grant_count + 1;
    new_k2.queue := q;
    new_k2.slot := k1.slot;
    new_k2.committed := k1.committed;
    new_k2.squash := bucket - 1 < 0;
    if new_k2.squash then
      for t: Slot do
        victim[t] := live(t) & slot[t].queue = q;
      end;
      if k0_valid then
        if slot[k0].queue = q then
          victim[k0] := true;
          k0_valid := false;
        end;
      end;
      kill(victim, new_k2.restore, q, SLOTS);
      cancel[q] := true;
      parked[q] := false;
    end;
  end;

  -- K0 leaves the order matrix
  if k0_valid then
    q := slot[k0].queue;
    assert slot[k0].desc = next_commit[q] "commit out of order";
    next_commit[q] := (next_commit[q] + 1) % RING;
    slot[k0].state := COMMIT;
    drop_from_order(k0);
  end;

  -- Snapshot read port
  reads := 0;
  if !isundefined(c2.queue) then
    reads := reads + 1;
  end;
  if !isundefined(k2.queue) then
    if k2.squash & k2.restore.has_data then
      reads := reads + 1;
    end;
  end;
  assert reads <= 1 "two snapshot reads in one cycle";

  -- C4 restore
  if !isundefined(c4.queue) then
    q := c4.queue;
    assert c4.fidx = c4.expect "restore does not match the oldest squashed selection";
    context[q].fidx := c4.fidx;
    context[q].issued := c4.issued;
    set[q] := true;
    writes[bank_of(q)] := writes[bank_of(q)] + 1;
  end;

  -- K4 committed write, merged with its restore
  if !isundefined(k4.queue) then
    q := k4.queue;
    context[q].committed := k4.committed;
    if k4.squash then
      if k4.restore.has_data then
        assert k4.restore.fidx = k4.restore.expect "restore does not match the oldest squashed selection";
        context[q].fidx := k4.restore.fidx;
        context[q].issued := k4.restore.issued;
      end;
      set[q] := true;
    end;
    if parked[q] then
      set[q] := true;
    end;
    wake[q] := true;
    writes[bank_of(q)] := writes[bank_of(q)] + 1;
  end;

  -- P3 issue
  if !isundefined(p3.queue) then
    q := p3.queue;
    s := p3.slot;
    if p3.cancelled | cancel[q] then
      clear_slot(s);
    elsif p3.result = PASS then
      assert context[q].fidx = p3.fidx & context[q].issued = p3.issued "issue from a stale context";
      assert (isundefined(c2.slot) | c2.slot != s) & (isundefined(k2.queue) | !k2.squash | !k2.restore.has_data | k2.restore.slot != s)
        "snapshot overwritten before its read";
      for t: Slot do
        if live(t) & slot[t].queue = q then
          assert slot[t].desc != p3.fidx "descriptor fetched twice in one generation";
          slot[s].older[t] := true;
        end;
      end;
      slot[s].state := FETCH;
      slot[s].desc := p3.fidx;
      slot[s].snap_fidx := p3.fidx;
      slot[s].snap_issued := p3.issued;
      slot[s].issued_after := (p3.issued + ESTIMATE) % RING;
      slot[s].fetch_out := true;
      context[q].fidx := (p3.fidx + 1) % RING;
      context[q].issued := (p3.issued + ESTIMATE) % RING;
      writes[bank_of(q)] := writes[bank_of(q)] + 1;
      if context[q].pidx != context[q].fidx then
        set[q] := true;
      end;
    elsif p3.result = FAIL_RING then
      clear_slot(s);
    else
      clear_slot(s);
      if p3.wake_seen | wake[q] then
        set[q] := true;
      else
        park[q] := true;
      end;
    end;
  end;

  for b: Bank do
    assert writes[b] <= 1 "two writes on one bank port";
  end;

  -- Doorbell and register write in a free cycle, oldest first
  if !isundefined(doorbell.queue) then
    if writes[bank_of(doorbell.queue)] = 0
       & (isundefined(register.queue) | bank_of(register.queue) != bank_of(doorbell.queue) | doorbell.age >= register.age) then
      q := doorbell.queue;
      context[q].pidx := doorbell.value;
      set[q] := true;
      writes[bank_of(q)] := 1;
      undefine doorbell;
    else
      assert doorbell.age < WRITE_BOUND "doorbell waited too long";
      doorbell.age := doorbell.age + 1;
    end;
  end;
  if !isundefined(register.queue) then
    if writes[bank_of(register.queue)] = 0 then
      q := register.queue;
      context[q].enable := register.value = 1;
      if register.value = 1 then
        set[q] := true;
      end;
      undefine register;
    else
      assert register.age < WRITE_BOUND "register write waited too long";
      register.age := register.age + 1;
    end;
  end;

  -- P2 evaluate on the merged context
  if !isundefined(p2.queue) then
    q := p2.queue;
    new_p3 := p2;
    new_p3.cancelled := p2.cancelled | cancel[q];
    new_p3.fidx := context[q].fidx;
    new_p3.issued := context[q].issued;
    new_p3.wake_seen := wake[q];
    if context[q].pidx = context[q].fidx | !context[q].enable then
      new_p3.result := FAIL_RING;
    elsif debt(q) + ESTIMATE > DEBT_LIMIT | bucket < 0 then
      new_p3.result := FAIL_CREDIT;
    else
      new_p3.result := PASS;
    end;
    if new_p3.cancelled then
      undefine new_p3.result;
      undefine new_p3.fidx;
      undefine new_p3.issued;
      undefine new_p3.wake_seen;
    end;
  end;

  -- P1
  if !isundefined(p1.queue) then
    if cancel[p1.queue] then
      p1.cancelled := true;
    end;
  end;

  -- P0 bank mask, three cycles ahead
  for b: Bank do
    mask[b] := false;
  end;
  if !isundefined(c1.slot) then
    if c1.status = MISS then
      mask[bank_of(c1.queue)] := true;
    end;
  end;
  if !isundefined(new_k2.queue) then
    mask[bank_of(new_k2.queue)] := true;
  end;
  if !isundefined(doorbell.queue) then
    if doorbell.age >= AGED then
      mask[bank_of(doorbell.queue)] := true;
    end;
  end;
  if !isundefined(register.queue) then
    if register.age >= AGED then
      mask[bank_of(register.queue)] := true;
    end;
  end;

  -- P0 pick
  found := exists t: Slot do was_free[t] & slot[t].state = FREE end;
  if found then
    found := false;
    for i: 0..QUEUES-1 do
      q := (pointer + i) % QUEUES;
      if !found & ready[q] & !mask[bank_of(q)] then
        chosen := q;
        found := true;
      end;
    end;
    if found then
      ready[chosen] := false;
      pointer := (chosen + 1) % QUEUES;
      new_p1.repick := false;
    else
      -- re-pick of a queue in flight, oldest first
      if !isundefined(p3.queue) then
        if !p3.cancelled & !mask[bank_of(p3.queue)] & !cancel[p3.queue] then
          chosen := p3.queue;
          found := true;
        end;
      end;
      if !found & !isundefined(p2.queue) then
        if !p2.cancelled & !mask[bank_of(p2.queue)] & !cancel[p2.queue] then
          chosen := p2.queue;
          found := true;
        end;
      end;
      if !found & !isundefined(p1.queue) then
        if !p1.cancelled & !mask[bank_of(p1.queue)] & !cancel[p1.queue] then
          chosen := p1.queue;
          found := true;
        end;
      end;
      new_p1.repick := true;
    end;
    if found then
      new_p1.queue := chosen;
      new_p1.cancelled := false;
      found := false;
      for t: Slot do
        if !found & was_free[t] & slot[t].state = FREE then
          new_p1.slot := t;
          found := true;
        end;
      end;
      slot[new_p1.slot].state := SELECTED;
      slot[new_p1.slot].queue := chosen;
    else
      undefine new_p1;
    end;
  end;

  -- Ready set
  for r: Queue do
    if recovered & parked[r] then
      set[r] := true;
    end;
    if set[r] then
      ready[r] := true;
      parked[r] := false;
    elsif park[r] & !ready[r] then
      parked[r] := true;
    end;
  end;

  -- Shaper
  level := bucket - charge;
  if refill then
    level := level + 1;
  end;
  if level > BUCKET_MAX then
    level := BUCKET_MAX;
  end;
  if level < BUCKET_MIN then
    level := BUCKET_MIN;
  end;
  recovered := bucket < 0 & level >= 0;
  bucket := level;

  -- Stage registers
  c4 := c3;
  c3 := c2;
  c2 := new_c2;
  c1 := c0;
  undefine c0;
  if cpl < SLOTS then
    c0.slot := cpl;
    c0.queue := slot[cpl].queue;
    c0.status := status;
    slot[cpl].fetch_out := false;
  end;
  k4 := k3;
  k3 := k2;
  k2 := new_k2;
  undefine k1;
  if k0_valid then
    k1.queue := slot[k0].queue;
    k1.slot := k0;
    k1.committed := slot[k0].issued_after;
  end;
  p3 := new_p3;
  p2 := p1;
  p1 := new_p1;

  -- Port inputs
  if db < QUEUES then
    doorbell.queue := db;
    posted[db] := (posted[db] + 1) % RING;
    doorbell.value := posted[db];
    doorbell.age := 0;
  end;
  if reg > 0 then
    register.queue := 0;
    register.value := reg - 1;
    register.age := 0;
  end;
end;

-- INITIAL STATE
startstate
begin
  for q: Queue do
    context[q].pidx := 0;
    context[q].fidx := 0;
    context[q].issued := 0;
    context[q].committed := 0;
    context[q].enable := q != 0;
    ready[q] := false;
    parked[q] := false;
    next_commit[q] := 0;
    next_grant[q] := 0;
    posted[q] := 0;
  end;
  pointer := 0;
  for s: Slot do
    clear_slot(s);
  end;
  bucket := BUCKET_MAX;
  recovered := false;
  undefine p1;
  undefine p2;
  undefine p3;
  undefine c0;
  undefine c1;
  undefine c2;
  undefine c3;
  undefine c4;
  undefine k1;
  undefine k2;
  undefine k3;
  undefine k4;
  undefine doorbell;
  undefine register;
  undefine grant;
  grant_count := 0;
end;

-- ENVIRONMENT, ONE RULE PER CHOICE OF PORT INPUTS
-- Queue 0 starts disabled and is enabled once by a register write.
ruleset db: 0..QUEUES; cpl: 0..SLOTS; status: Status; refill: boolean; grant_ready: boolean; reg: 0..2 do
  rule "clock"
    (db = QUEUES | isundefined(doorbell.queue) & (posted[db] - next_grant[db] + RING) % RING < RING - 1)
    & (cpl = SLOTS & status = OK | cpl < SLOTS & slot[cpl].fetch_out)
    & (reg = 0 | reg = 2 & isundefined(register.queue) & !context[0].enable)
    & !(refill & bucket = BUCKET_MAX)
  ==>
  begin
    cycle(db, cpl, status, refill, grant_ready, reg);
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
    live(s) -> slot[s].desc = (next_commit[slot[s].queue] + older_count(s)) % RING
  end;

invariant "context matches the live slots"
  forall q: Queue do
    !in_squash(q)
    -> (context[q].fidx = (next_commit[q] + live_count(q)) % RING
        & debt(q) = (live_count(q)
                     + (commit_holds(k1, q) ? 1 : 0) + (commit_holds(k2, q) ? 1 : 0)
                     + (commit_holds(k3, q) ? 1 : 0) + (commit_holds(k4, q) ? 1 : 0)) * ESTIMATE % RING)
  end;

invariant "ready and parked are exclusive"
  forall q: Queue do !(ready[q] & parked[q]) end;

invariant "no lost wake-up"
  forall q: Queue do
    (context[q].enable & context[q].pidx != context[q].fidx
     & !in_squash(q) & !in_flight(q)
     & (isundefined(doorbell.queue) | doorbell.queue != q)
     & (isundefined(register.queue) | register.queue != q))
    -> (ready[q] | parked[q])
  end;

invariant "no parked queue that can issue"
  forall q: Queue do
    (parked[q] & !recovered
     & !commit_holds(k1, q) & !commit_holds(k2, q) & !commit_holds(k3, q) & !commit_holds(k4, q))
    -> (bucket < 0 | debt(q) + ESTIMATE > DEBT_LIMIT)
  end;

-- CASES THAT MUST BE REACHED
cover "re-pick reaches issue"
  !isundefined(p3.queue) & !p3.cancelled & p3.repick;

cover "selection cancelled by a squash"
  !isundefined(p3.queue) & p3.cancelled;

cover "two completion squashes of one queue"
  !isundefined(c2.queue) & !isundefined(c3.queue) & c2.queue = c3.queue;

cover "miss on a slot killed by an overdraw"
  !isundefined(c1.slot) & c1.status = MISS & slot[c1.slot].state = DEAD
  & (squash_holds(k2, c1.queue) | squash_holds(k3, c1.queue));

cover "miss on a slot killed by an older miss"
  !isundefined(c1.slot) & c1.status = MISS & slot[c1.slot].state = DEAD & holds(c2, c1.queue);

cover "overdraw with no younger slot"
  !isundefined(k2.queue) & k2.squash & !k2.restore.has_data;

cover "restore and doorbell of one queue"
  !isundefined(c4.queue) & !isundefined(doorbell.queue) & c4.queue = doorbell.queue;

cover "queue enabled after its doorbell"
  !isundefined(register.queue) & context[0].pidx != context[0].fidx;
