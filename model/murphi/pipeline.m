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
  GRANTS: 2;                     -- two commits of one queue back to back
  AGED: 3;                       -- a writer of this age books its bank
  AHEAD: 4;                      -- a booking names the fourth cycle after it
  WRITE_BOUND: 8;                -- plus one cycle for every restore that wins the booking
  RETRIES: 2;

type
  Queue: 0..QUEUES-1;
  Slot: 0..SLOTS-1;
  Bank: 0..BANKS-1;
  Index: 0..RING-1;
  Level: BUCKET_MIN..BUCKET_MAX;
  Age: 0..WRITE_BOUND+RETRIES;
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
    repick: boolean;
    stopped: boolean;            -- not offered for a re-pick
    result: Result;              -- from P2
    fidx: Index;                 -- merged context seen at P2
    issued: Index;
    event_seen: boolean;         -- set, K5 commit or wake-up of the queue at P1 or P2
    failed_since: boolean;       -- a check of its queue failed after its pick, not in the design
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
    dropped: boolean;            -- books the bank, writes nothing
    committed: Index;
    squash: boolean;
    victim: array [Slot] of boolean;
    restore: Restore;
  end;

  Write: record
    queue: Queue;
    value: Index;                -- pidx, or enable as 0 and 1
    age: Age;
    due: 0..AHEAD;               -- cycles to the booked cycle, 0 when not booked
    retries: 0..RETRIES;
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
  c5: Restore;
  k1: Commit;
  k2: Commit;
  k3: Commit;
  k4: Commit;
  k5: Commit;

  -- BOOKINGS FOR THE NEXT CYCLE
  mask_exclusive: array [Bank] of boolean;   -- restore or writer booking
  mask_commit: Queue;                        -- queue of the K1 booking

  -- PORTS AND QUEUES
  doorbell: Write;
  register: Write;
  grant: array [0..GRANTS-1] of Slot;
  grant_count: 0..GRANTS;

  -- REFERENCE COUNTS, NOT IN THE DESIGN
  next_commit: array [Queue] of Index;
  next_grant: array [Queue] of Index;
  posted: array [Queue] of Index;

-- FUNCTIONS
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

-- Live slots older than s
function older_count(s: Slot): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for t: Slot do
    if slot[s].older[t] & live(t) then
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

function write_holds(k: Commit; q: Queue): boolean;
begin
  return commit_holds(k, q) & !k.dropped;
end;

function squash_holds(k: Commit; q: Queue): boolean;
begin
  return write_holds(k, q) & k.squash;
end;

-- Squash window from the registers, C2 to C5 and K2 to K5
function squashing(k: Commit): boolean;
begin
  return !isundefined(k.queue) & !k.dropped & k.squash;
end;

function in_window(q: Queue): boolean;
begin
  return holds(c2, q) | holds(c3, q) | holds(c4, q) | holds(c5, q)
       | squash_holds(k2, q) | squash_holds(k3, q) | squash_holds(k4, q) | squash_holds(k5, q);
end;

function in_squash(q: Queue): boolean;
begin
  return in_window(q);
end;

function selected(sel: Selection; q: Queue): boolean;
begin
  return !isundefined(sel.queue) & sel.queue = q;
end;

function flagged(sel: Selection; q: Queue): boolean;
begin
  if isundefined(sel.queue) then
    return false;
  else
    return sel.queue = q & sel.failed_since;
  end;
end;

function in_flight(q: Queue): boolean;
begin
  return selected(p1, q) | selected(p2, q) | selected(p3, q);
end;

-- A selection at P3 that failed a check stops the re-picks of its queue.
function failed_ahead(q: Queue): boolean;
begin
  if isundefined(p3.queue) then
    return false;
  elsif isundefined(p3.result) then
    return false;
  else
    return p3.queue = q & p3.result != PASS;
  end;
end;

function pending_writes(q: Queue): 0..5;
begin
  return (write_holds(k1, q) ? 1 : 0) + (write_holds(k2, q) ? 1 : 0) + (write_holds(k3, q) ? 1 : 0)
       + (write_holds(k4, q) ? 1 : 0) + (write_holds(k5, q) ? 1 : 0);
end;

function writer_on(w: Write; b: Bank): boolean;
begin
  return !isundefined(w.queue) & bank_of(w.queue) = b;
end;

-- A writer that can be aged in the next cycle keeps K0 off its bank.
function commit_block(b: Bank): boolean;
begin
  return (writer_on(doorbell, b) & doorbell.age >= AGED - 1 & doorbell.due = 0)
       | (writer_on(register, b) & register.age >= AGED - 1 & register.due = 0);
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
    slot[t].older[s] := false;
  end;
end;

-- Column bits of a slot that is no longer live are never read again.
procedure drop_from_order(s: Slot);
begin
  for t: Slot do
    slot[t].older[s] := false;
  end;
end;

-- Restore of the oldest victim
procedure oldest_restore(var victim: array [Slot] of boolean; var r: Restore; q: Queue);
var found: boolean;
var oldest: Slot;
begin
  found := false;
  for t: Slot do
    if victim[t] & (slot[t].state = FETCH | slot[t].state = DONE | slot[t].state = COMMIT) then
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
end;

-- Mark the victims dead, and free those whose completion has been seen.
procedure kill(var victim: array [Slot] of boolean; own: 0..SLOTS);
begin
  for t: Slot do
    if victim[t] then
      if slot[t].state = FETCH | slot[t].state = DONE | slot[t].state = COMMIT then
        drop_from_order(t);
        if slot[t].state != FETCH | t = own then
          clear_slot(t);
        else
          slot[t].state := DEAD;
        end;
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
var unpark: array [Queue] of boolean;
var cancel_now: array [Queue] of boolean;
var event: array [Queue] of boolean;
var writes: array [Bank] of 0..4;
var mask: array [Bank] of boolean;
var victim: array [Slot] of boolean;
var next_exclusive: array [Bank] of boolean;
var k0: Slot;
var k0_valid: boolean;
var k2_squash: boolean;
var filled: 0..SLOTS;
var restore_bank: 0..BANKS;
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
var head_found: boolean;
var chosen: Queue;
var head: Queue;
var old_pointer: Queue;
var passing: boolean;
var doorbell_done: boolean;
var register_done: boolean;
var doorbell_aged: boolean;
var register_aged: boolean;
var dry_ahead: boolean;
begin
  for t: Slot do
    was_free[t] := slot[t].state = FREE;
  end;
  for r: Queue do
    set[r] := false;
    park[r] := false;
    cancel_now[r] := false;
    event[r] := recovered;
    unpark[r] := holds(c2, r) | squash_holds(k3, r);
  end;
  for b: Bank do
    writes[b] := 0;
    mask[b] := mask_exclusive[b];
    next_exclusive[b] := false;
  end;
  if !isundefined(mask_commit) then
    mask[bank_of(mask_commit)] := true;
  end;
  k2_squash := !isundefined(k2.queue);
  if k2_squash then
    k2_squash := k2.squash & !k2.dropped;
  end;
  filled := SLOTS;
  restore_bank := BANKS;
  undefine new_c2;
  undefine new_k2;
  undefine new_p1;
  undefine new_p3;

  -- Grant port
  if grant_ready & grant_count > 0 then
    s := grant[0];
    assert slot[s].state = COMMIT "grant for a slot that is not committed";
    q := slot[s].queue;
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
     & !(cpl < SLOTS & status = MISS)
     & grant_count + (isundefined(k1.queue) ? 0 : 1) < GRANTS then
    for t: Slot do
      if !k0_valid & slot[t].state = DONE & older_count(t) = 0
         & !commit_block(bank_of(slot[t].queue))
         & !(k2_squash & k2.victim[t]) then
        k0 := t;
        k0_valid := true;
      end;
    end;
  end;

  -- C1 slot lookup
  if !isundefined(c1.slot) then
    s := c1.slot;
    if c1.status = MISS then
      restore_bank := bank_of(c1.queue);
    end;
    if slot[s].state = FETCH then
      q := slot[s].queue;
      if c1.status = OK then
        slot[s].state := DONE;
      else
        assert !k2_squash "completion squash and overdraw squash in one cycle";
        for t: Slot do
          victim[t] := live(t) & slot[t].queue = q & (t = s | slot[t].older[s]);
        end;
        oldest_restore(victim, new_c2, q);
        kill(victim, s);
        cancel_now[q] := true;
      end;
    elsif slot[s].state = DEAD then
      clear_slot(s);
    else
      error "completion for a slot that does not expect one";
    end;
  end;

  -- K2 overdraw squash, from the victims registered at K1
  if k2_squash then
    kill(k2.victim, SLOTS);
  end;

  -- K1 charge and grant, or the commit dropped by the squash
  charge := 0;
  if !isundefined(k1.queue) then
    q := k1.queue;
    new_k2.queue := q;
    new_k2.slot := k1.slot;
    if k2_squash & k2.queue = q then
      assert k2.victim[k1.slot] "dropped commit not squashed";
      new_k2.dropped := true;
      new_k2.squash := false;
      next_commit[q] := (next_commit[q] + RING - 1) % RING;
    else
      charge := 1;
      grant[grant_count] := k1.slot;
      grant_count := grant_count + 1;
      new_k2.dropped := false;
      new_k2.committed := k1.committed;
      new_k2.squash := bucket - 1 < 0;
    end;
  end;

  -- Snapshot read port, C3 and K3
  reads := 0;
  if !isundefined(c3.queue) then
    if c3.has_data then
      reads := reads + 1;
    end;
  end;
  if squashing(k3) then
    if k3.restore.has_data then
      reads := reads + 1;
    end;
  end;
  assert reads <= 1 "two snapshot reads in one cycle";

  -- C5 restore
  if !isundefined(c5.queue) then
    q := c5.queue;
    if c5.has_data then
      assert c5.fidx = c5.expect "restore does not match the oldest squashed selection";
      context[q].fidx := c5.fidx;
      context[q].issued := c5.issued;
    end;
    set[q] := true;
    writes[bank_of(q)] := writes[bank_of(q)] + 1;
  end;

  -- K5 committed write, merged with its restore
  if !isundefined(k5.queue) then
    q := k5.queue;
    if !k5.dropped then
      context[q].committed := k5.committed;
      if k5.squash then
        if k5.restore.has_data then
          assert k5.restore.fidx = k5.restore.expect "restore does not match the oldest squashed selection";
          context[q].fidx := k5.restore.fidx;
          context[q].issued := k5.restore.issued;
        end;
        set[q] := true;
      end;
      if parked[q] then
        set[q] := true;
      end;
      event[q] := true;
    end;
    writes[bank_of(q)] := writes[bank_of(q)] + 1;
  end;

  -- P3 issue
  if !isundefined(p3.queue) then
    q := p3.queue;
    s := p3.slot;
    if in_window(q) then
      clear_slot(s);
    elsif p3.result = PASS then
      assert context[q].fidx = p3.fidx & context[q].issued = p3.issued "issue from a stale context";
      assert (isundefined(c2.slot) | !c2.has_data | c2.slot != s)
             & (!squashing(k2) | !k2.restore.has_data | k2.restore.slot != s)
        "snapshot overwritten before its read";
      context[q].fidx := (p3.fidx + 1) % RING;
      context[q].issued := (p3.issued + ESTIMATE) % RING;
      if !(write_holds(k5, q)) then
        writes[bank_of(q)] := writes[bank_of(q)] + 1;
      end;
      if context[q].pidx != context[q].fidx then
        set[q] := true;
      end;
      if cancel_now[q] then
        clear_slot(s);
      else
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
        filled := s;
      end;
    elsif p3.result = FAIL_RING then
      clear_slot(s);
    else
      clear_slot(s);
      if p3.event_seen | event[q] | set[q] then
        set[q] := true;
      else
        park[q] := true;
      end;
    end;
  end;

  -- K1 overdraw: the committed slot's column, a slot filled in this cycle,
  -- and the restore of the oldest of them
  if !isundefined(new_k2.queue) then
    if new_k2.squash then
      q := new_k2.queue;
      for t: Slot do
        new_k2.victim[t] := slot[t].older[k1.slot] & slot[t].queue = q & (slot[t].state = FETCH | slot[t].state = DONE);
      end;
      if k0_valid then
        if slot[k0].queue = q then
          assert new_k2.victim[k0] "K0 pick of the overdrawn queue not squashed";
        end;
      end;
      oldest_restore(new_k2.victim, new_k2.restore, q);
      if !new_k2.restore.has_data & filled < SLOTS then
        if slot[filled].queue = q then
          new_k2.restore.has_data := true;
          new_k2.restore.slot := filled;
          new_k2.restore.fidx := slot[filled].snap_fidx;
          new_k2.restore.issued := slot[filled].snap_issued;
          new_k2.restore.expect := slot[filled].desc;
        end;
      end;
      if filled < SLOTS then
        if slot[filled].queue = q then
          new_k2.victim[filled] := true;
        end;
      end;
    end;
    drop_from_order(k1.slot);
  end;

  -- K0 leaves the order matrix, after the P3 row of this cycle
  if k0_valid then
    assert slot[k0].state = DONE "commit of a squashed slot";
    q := slot[k0].queue;
    assert slot[k0].desc = next_commit[q] "commit out of order";
    next_commit[q] := (next_commit[q] + 1) % RING;
    slot[k0].state := COMMIT;
  end;

  -- Bank port, merge of the write-back with its own queue's commit
  for b: Bank do
    assert writes[b] <= 1 "two writes on one bank port";
  end;

  -- Doorbell and register write in a free cycle, oldest first
  doorbell_done := false;
  register_done := false;
  if !isundefined(doorbell.queue) then
    if writes[bank_of(doorbell.queue)] = 0
       & (isundefined(register.queue) | bank_of(register.queue) != bank_of(doorbell.queue) | doorbell.age >= register.age) then
      q := doorbell.queue;
      context[q].pidx := doorbell.value;
      set[q] := true;
      writes[bank_of(q)] := 1;
      doorbell_done := true;
    end;
  end;
  if !isundefined(register.queue) then
    if writes[bank_of(register.queue)] = 0
       & (isundefined(p3.queue) | bank_of(p3.queue) != bank_of(register.queue)) then
      q := register.queue;
      context[q].enable := register.value = 1;
      if register.value = 1 then
        set[q] := true;
      end;
      writes[bank_of(q)] := 1;
      register_done := true;
    end;
  end;
  if !isundefined(doorbell.queue) then
    assert doorbell_done | doorbell.due != 1 "booked doorbell not performed in its cycle";
  end;
  if !isundefined(register.queue) then
    assert register_done | register.due != 1 "booked register write not performed in its cycle";
  end;

  for r: Queue do
    if set[r] then
      event[r] := true;
    end;
  end;

  -- P2 evaluate on the merged context
  dry_ahead := false;
  if !isundefined(p2.queue) then
    q := p2.queue;
    new_p3 := p2;
    new_p3.fidx := context[q].fidx;
    new_p3.issued := context[q].issued;
    new_p3.event_seen := p2.event_seen | event[q];
    if context[q].pidx = context[q].fidx | !context[q].enable then
      new_p3.result := FAIL_RING;
      if !isundefined(p1.queue) then
        dry_ahead := p1.queue = q;
      end;
    elsif debt(q) + ESTIMATE > DEBT_LIMIT | bucket < 0 then
      new_p3.result := FAIL_CREDIT;
    else
      new_p3.result := PASS;
    end;
    if failed_ahead(q) then
      new_p3.stopped := true;
    end;
    if holds(new_c2, q) | holds(c2, q) | holds(c3, q) | holds(c4, q)
       | squash_holds(new_k2, q) | squash_holds(k2, q) | squash_holds(k3, q) | squash_holds(k4, q) then
      undefine new_p3.result;
      undefine new_p3.fidx;
      undefine new_p3.issued;
      undefine new_p3.event_seen;
    end;
  end;

  -- P1
  if !isundefined(p1.queue) then
    p1.event_seen := event[p1.queue];
  end;

  -- P0 pick, with the head search for the pointer
  found := exists t: Slot do was_free[t] & slot[t].state = FREE end;
  if found then
    head_found := false;
    found := false;
    for i: 0..QUEUES-1 do
      q := (pointer + i) % QUEUES;
      if !head_found & ready[q] then
        head := q;
        head_found := true;
      end;
      if !found & ready[q] & !mask[bank_of(q)] then
        chosen := q;
        found := true;
      end;
    end;
    if head_found then
      old_pointer := pointer;
      if mask[bank_of(head)] then
        pointer := head;
      else
        pointer := (head + 1) % QUEUES;
      end;
      passing := pointer != old_pointer;
      for i: 0..QUEUES-1 do
        q := (old_pointer + i) % QUEUES;
        if q = pointer & i > 0 then
          passing := false;
        end;
        if passing then
          assert !ready[q] | found & q = chosen "pointer passed a ready queue";
        end;
      end;
    end;
    if found then
      ready[chosen] := false;
      new_p1.repick := false;
    else
      -- re-pick of a queue in flight, oldest first
      if !isundefined(p3.queue) then
        if !isundefined(p3.result) then
          if p3.result = PASS & !in_window(p3.queue) & !p3.stopped
             & !mask_exclusive[bank_of(p3.queue)]
             & (isundefined(mask_commit) | mask_commit = p3.queue | bank_of(mask_commit) != bank_of(p3.queue)) then
            chosen := p3.queue;
            found := true;
            assert !p3.failed_since "re-pick after a failed check";
          end;
        end;
      end;
      if !found & !isundefined(p2.queue) then
        if !in_window(p2.queue) & !p2.stopped & !failed_ahead(p2.queue) then
          if !mask_exclusive[bank_of(p2.queue)]
             & (isundefined(mask_commit) | mask_commit = p2.queue | bank_of(mask_commit) != bank_of(p2.queue)) then
            chosen := p2.queue;
            found := true;
            assert !p2.failed_since "re-pick after a failed check";
          end;
        end;
      end;
      if !found & !isundefined(p1.queue) then
        if !in_window(p1.queue) & !failed_ahead(p1.queue) & !mask_exclusive[bank_of(p1.queue)]
           & (isundefined(mask_commit) | mask_commit = p1.queue | bank_of(mask_commit) != bank_of(p1.queue)) then
          chosen := p1.queue;
          found := true;
          assert !p1.failed_since "re-pick after a failed check";
        end;
      end;
      if found then
      end;
      new_p1.repick := true;
    end;
    if found then
      new_p1.queue := chosen;
      new_p1.stopped := false;
      new_p1.failed_since := false;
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

  -- Failed checks seen by the selections behind
  if !isundefined(new_p3.queue) then
    if !isundefined(new_p3.result) then
      if new_p3.result != PASS then
        if !isundefined(p1.queue) then
          if p1.queue = new_p3.queue then
            p1.failed_since := true;
          end;
        end;
        if !isundefined(new_p1.queue) then
          if new_p1.queue = new_p3.queue then
            new_p1.failed_since := true;
          end;
        end;
      end;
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
    elsif park[r] then
      parked[r] := true;
    elsif unpark[r] then
      parked[r] := false;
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

  -- Writers, aged ones book their bank unless a restore takes that cycle
  doorbell_aged := false;
  register_aged := false;
  if !isundefined(doorbell.queue) then
    doorbell_aged := !doorbell_done & doorbell.age >= AGED & doorbell.due = 0;
  end;
  if !isundefined(register.queue) then
    register_aged := !register_done & register.age >= AGED & register.due = 0;
  end;
  if doorbell_aged & register_aged then
    if bank_of(doorbell.queue) = bank_of(register.queue) then
      if doorbell.age >= register.age then
        register_aged := false;
      else
        doorbell_aged := false;
      end;
    end;
  end;

  if doorbell_done then
    undefine doorbell;
  elsif !isundefined(doorbell.queue) then
    if doorbell.due > 0 then
      doorbell.due := doorbell.due - 1;
    end;
    if doorbell_aged then
      if restore_bank = bank_of(doorbell.queue) then
        assert doorbell.retries < RETRIES "doorbell booking lost too often";
        doorbell.retries := doorbell.retries + 1;
      else
        assert isundefined(k1.queue) | bank_of(k1.queue) != bank_of(doorbell.queue) "aged writer meets a commit booking";
        doorbell.due := AHEAD;
        next_exclusive[bank_of(doorbell.queue)] := true;
      end;
    end;
    doorbell.age := doorbell.age + 1;
    assert doorbell.age < WRITE_BOUND + doorbell.retries "doorbell waited too long";
  end;
  if register_done then
    undefine register;
  elsif !isundefined(register.queue) then
    if register.due > 0 then
      register.due := register.due - 1;
    end;
    if register_aged then
      if restore_bank = bank_of(register.queue) then
        assert register.retries < RETRIES "register booking lost too often";
        register.retries := register.retries + 1;
      else
        assert isundefined(k1.queue) | bank_of(k1.queue) != bank_of(register.queue) "aged writer meets a commit booking";
        register.due := AHEAD;
        next_exclusive[bank_of(register.queue)] := true;
      end;
    end;
    register.age := register.age + 1;
    assert register.age < WRITE_BOUND + register.retries "register write waited too long";
  end;

  -- Bookings for the P0 mask of the next cycle
  if restore_bank < BANKS then
    next_exclusive[restore_bank] := true;
  end;
  mask_exclusive := next_exclusive;
  undefine mask_commit;
  if !isundefined(k1.queue) then
    mask_commit := k1.queue;
  end;

  -- Stage registers
  c5 := c4;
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
  k5 := k4;
  k4 := k3;
  k3 := k2;
  k2 := new_k2;
  undefine k1;
  if k0_valid then
    k1.queue := slot[k0].queue;
    k1.slot := k0;
    k1.committed := slot[k0].issued_after;
    k1.dropped := false;
    k1.squash := false;
  end;
  if !isundefined(p1.queue) then
    if failed_ahead(p1.queue) | dry_ahead then
      p1.stopped := true;
    end;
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
    doorbell.due := 0;
    doorbell.retries := 0;
  end;
  if reg > 0 then
    register.queue := 0;
    register.value := reg - 1;
    register.age := 0;
    register.due := 0;
    register.retries := 0;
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
  -- One charge from overdraw, so that an overdraw fits in the bound
  bucket := 0;
  recovered := false;
  for b: Bank do
    mask_exclusive[b] := false;
  end;
  undefine mask_commit;
  undefine p1;
  undefine p2;
  undefine p3;
  undefine c0;
  undefine c1;
  undefine c2;
  undefine c3;
  undefine c4;
  undefine c5;
  undefine k1;
  undefine k2;
  undefine k3;
  undefine k4;
  undefine k5;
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
        & debt(q) = (live_count(q) + pending_writes(q)) * ESTIMATE % RING)
  end;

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
    (parked[q] & !recovered & !in_squash(q) & pending_writes(q) = 0)
    -> (bucket < 0 | debt(q) + ESTIMATE > DEBT_LIMIT)
  end;

-- CASES THAT MUST BE REACHED
cover "re-pick reaches issue"
  !isundefined(p3.queue) & p3.repick & !in_window(p3.queue);

cover "selection cancelled by a squash"
  !isundefined(p3.queue) & in_window(p3.queue);

cover "two completion squashes of one queue"
  !isundefined(c2.queue) & !isundefined(c3.queue) & c2.queue = c3.queue;

cover "miss on a slot killed by an overdraw"
  !isundefined(c1.slot) & c1.status = MISS & slot[c1.slot].state = DEAD
  & (squash_holds(k3, c1.queue) | squash_holds(k4, c1.queue));

cover "miss on a slot killed by an older miss"
  !isundefined(c1.slot) & c1.status = MISS & slot[c1.slot].state = DEAD & holds(c2, c1.queue);

cover "overdraw with no younger slot"
  squashing(k3) & !k3.restore.has_data;

cover "commit dropped by an overdraw"
  !isundefined(k2.queue) & k2.dropped;

cover "doorbell booked its bank"
  !isundefined(doorbell.queue) & doorbell.due > 0;

cover "restore and doorbell of one queue"
  !isundefined(c5.queue) & !isundefined(doorbell.queue) & c5.queue = doorbell.queue;

cover "queue enabled after its doorbell"
  !isundefined(register.queue) & context[0].pidx != context[0].fidx;
