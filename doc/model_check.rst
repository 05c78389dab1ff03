Model check of the selection protocol
=====================================

The ordering and replay rules of the scheduler are checked in two Murphi models.
Both are in ``model/murphi`` and run with ``make model``. The Makefile
translates each model with rumur, compiles the verifier with ``cc -O2
-mcx16``, runs it on two threads and fails when a property fails, a cover
property is not reached or a run does not finish within 300 s.

The first model (``messages.m``) follows the messages between the queue
contexts, the window slots and the environment, one message at a time. The
second (``pipeline.m``) follows the issue, completion and commit pipelines
cycle by cycle, with the bank write port and its bookings, the order matrix,
the ready and parked bits, the round-robin pointer, the snapshot read port and
the forwarding at P2. It describes the pipeline with the restore at C5, the
commit write at K5 and the overdraw squash at K2. The pipeline model is run
twice, once with both queues in one context bank and once, as
``pipeline_banks``, with the queues in two banks, because a masked head of the
ready set can only be passed over when another bank is free.

Message model
-------------

Every message is a rule that fires when its message is present. The fetch
engine answers outstanding requests in any order with ok, miss or empty, and
the grant sink accepts grants whenever it likes. A completion that reaches a
slot which is not waiting for one, a restore for a queue that is not being
squashed and a grant for a slot that is not committed are errors.

.. list-table::
   :header-rows: 1

   * - message
     - from
     - to
     - effect in the model
   * - doorbell
     - environment
     - queue context
     - ``pidx`` advanced, ready bit set
   * - pick
     - ready set
     - issue
     - ready bit cleared, slot taken, queued for issue
   * - re-pick
     - in-flight picks
     - issue
     - a pick of a queue that has one queued, when no queue is ready
   * - fetch request
     - issue
     - fetch engine
     - sent when the checks pass, with snapshot and write-back
   * - completion
     - fetch engine
     - slot
     - ok marks the slot done, miss and empty squash
   * - commit
     - commit pick
     - queue context, shaper
     - ``committed`` written, grant queued, bucket charged
   * - overdraw
     - shaper
     - commit
     - squash of every other live slot of the queue
   * - squash
     - completion or overdraw
     - slots, pending picks
     - slots marked dead, picks of the queue cancelled
   * - restore
     - snapshot
     - queue context
     - ``fidx`` and ``issued`` restored, ready bit set
   * - grant
     - grant queue
     - grant sink
     - slot freed
   * - wake-up
     - shaper
     - ready set
     - parked queues set ready when the bucket turns non-negative

A pick that fails its checks at issue stops every other queued pick of its
queue from being copied by a re-pick, whatever check failed.

The model has two queues of one class, three slots, ring indices modulo 3 with
at most two descriptors posted, an estimate of 1, a debt limit of 2, a bucket
from -1 to 1 (charge 1, refill 1), at most two picks waiting for issue, one
grant queue entry and two restores in flight. Restores are delivered in squash
order because the restore path has a fixed latency in the design. A full
restore queue holds back completions and commits, which stands in for that
fixed latency.

Pipeline model
--------------

One rule is one clock cycle. Each rule instance is one choice of the port
inputs in that cycle: a doorbell for either queue or none, a completion of any
slot with an outstanding request (ok or miss) or none, a refill or not,
``grant_ready`` high or low, and a register write of enable. Inside the cycle
the stages are evaluated in this order:

#. grant port, K0 pick from the registered slot flags
#. C1 lookup and completion squash, K2 overdraw squash from the victims
   registered at K1, K1 charge and grant or the dropped commit
#. snapshot read port (C3, K3), C5 restore, K5 ``committed`` write merged
   with its restore
#. P3 issue, write-back, re-arm or park
#. K1 overdraw: victims and snapshot address registered, then K0 marks its
   slot committed
#. doorbell or register write in a cycle free of restore, commit and
   write-back on the bank, oldest first
#. P2 checks on the context after every write of the cycle
#. P0 head search, pick or re-pick, then the ready set and the shaper
#. writer ageing and bookings, and the P0 mask of the next cycle

The P0 mask is a register loaded from the C1 and K1 registers and the
writers booked in the cycle, as in the design. A fresh pick avoids every
masked bank. A re-pick may share its bank with a commit of its own queue,
and the write-back and the commit write are then one write.

Both queues share one context bank, so every restore, commit, write-back and
doorbell contends for one write port. Queue 0 starts disabled and is enabled
once by a register write. The other sizes are those of the message model,
with two grant queue entries, so that K0 can pick two slots of one queue on
consecutive cycles, and a bucket that starts at 0, so that the first commit
overdraws unless a refill comes first. The commit pick takes the lowest
eligible slot instead of the first after the previous pick.

The state space of this model does not fit in 300 s. We check every run of
up to 16 cycles from reset instead (rumur ``--bound 16``), and every run of up
to 15 cycles for the two-bank copy. Each review case below fits in that
depth, and cover properties show that the model reaches each of them.

.. list-table::
   :header-rows: 1

   * - cover property
     - case
     - states hit (one bank)
   * - re-pick reaches issue
     - re-pick of a queue in flight
     - 156,196
   * - selection cancelled by a squash
     - miss 0 to 4 cycles after a pick of the queue, or an overdraw
     - 154,964
   * - two completion squashes of one queue
     - younger miss, then older miss
     - 5,144
   * - miss on a slot killed by an overdraw
     - overdraw, then a younger miss
     - 38,874
   * - miss on a slot killed by an older miss
     - older miss, then younger miss
     - 8,272
   * - overdraw with no younger slot
     - overdraw while the next selection is in P1 to P3
     - 239,106
   * - commit dropped by an overdraw
     - two commits of one queue on consecutive cycles, the first overdraws
     - 9,028
   * - doorbell booked its bank
     - a doorbell that has waited three cycles books its bank
     - 250
   * - restore and doorbell of one queue
     - doorbell during a squash
     - 12,650
   * - queue enabled after its doorbell
     - enable after doorbell
     - 314,552

Properties
----------

Both models check the same properties on slots, contexts and grants. The
pipeline model adds the ones on ports, bookings and timing.

* A descriptor is held by at most one live slot of its queue, and the live
  slots of a queue hold consecutive descriptors from the next one to commit.
* When no squash of a queue is in progress, ``fidx`` equals the next
  descriptor to commit plus the number of live slots, and ``issued -
  committed`` equals the estimate of the live slots and of the commits whose
  ``committed`` write is still on its way.
* A restore writes the ``fidx`` and ``issued`` of the oldest squashed
  selection.
* Commits and grants come in descriptor order for each queue, and every
  grant is for a committed slot.
* A queue with ``pidx != fidx`` that is enabled, not in flight, not being
  squashed and without a pending doorbell or register write is ready or
  parked (no lost wake-up). A parked queue has an overdrawn bucket or a debt
  over its limit, unless a wake-up or a ``committed`` write is pending.
* A re-pick never copies a selection of a queue that failed a P2 check after
  that selection was picked. In the message model a re-pick never takes a
  parked queue.
* The message model also checks that from every state a state with every
  posted descriptor granted and every slot free can be reached.
* Pipeline only:

  * at most one restore, commit or write-back reaches a bank in a cycle,
    except the merged write-back and commit of one queue
  * the snapshot macro is read at most once per cycle, and a snapshot entry
    is not rewritten before its pending read
  * P3 issues from the context that P2 merged (the forwarding misses no
    write)
  * a C1 squash and a K2 squash never fall in one cycle, a commit dropped at
    K2 is among the squashed slots, and K0 never commits a squashed slot
  * a booked doorbell or register write is performed in its booked cycle,
    an aged writer never meets a K1 booking, and every writer is performed
    within 8 cycles plus one for each restore that took its booking
  * the round-robin pointer never passes a ready queue without picking it

Results
-------

All three runs pass with ``make model``:

.. list-table::
   :header-rows: 1

   * - model
     - depth
     - states
     - rules fired
     - run time (2 threads)
     - result
   * - messages
     - complete
     - 1,094,741
     - 6,391,940
     - 49 s
     - no error
   * - pipeline
     - 16 cycles
     - 3,438,835
     - 13,620,000
     - 173 s
     - no error
   * - pipeline_banks
     - 15 cycles
     - 2,493,185
     - 8,403,562
     - 108 s
     - no error

The state count of a bounded run varies by a few thousand between runs,
because the two threads share the depth limit.

To see that the properties can fail, we ran the models with one rule of the
design broken at a time, at the same depth. Each break below was caught.

.. list-table::
   :header-rows: 1

   * - rule broken
     - model
     - property that failed
     - states
   * - a failed credit check stops the re-picks of the queue
     - messages
     - re-pick of a parked queue
     - 7,560
   * - K2 drops a commit of the squashed queue at K1
     - pipeline
     - grant for a slot that is not committed
     - 39,809
   * - the K0 pick of the K1 cycle is among the K2 victims
     - pipeline
     - dropped commit not squashed
     - 16,916
   * - the pointer stays on a masked head
     - pipeline_banks
     - pointer passed a ready queue
     - 1,548
   * - a debt or bucket failure stops re-picks (only ring and enable failures do)
     - pipeline
     - re-pick after a failed check
     - 214,452
   * - the P3 selection of the C1 cycle fills no slot
     - pipeline
     - live slots hold consecutive descriptors
     - 10,796
   * - the window includes the C5 cycle
     - pipeline
     - context matches the live slots
     - 14,119
   * - a C1 booking masks its bank at P0
     - pipeline
     - two writes on one bank port
     - 48,431
   * - a K1 booking masks its bank at P0
     - pipeline
     - two writes on one bank port
     - 882,366
   * - a miss on the port stops K0
     - pipeline
     - completion squash and overdraw squash in one cycle
     - 22,781
   * - a miss at C0 stops K0
     - pipeline
     - two snapshot reads in one cycle
     - 51,403
   * - K0 skips the bank of a writer aged in the next cycle
     - pipeline
     - aged writer meets a commit booking
     - 3,020,149
   * - K0 skips the K2 victims
     - pipeline
     - commit of a squashed slot
     - 17,224
   * - K0 picks only the oldest slot of a queue
     - pipeline
     - commit out of order
     - 8,355
   * - C5 sets the ready bit
     - pipeline
     - no lost wake-up
     - 46,710
   * - a set, commit or wake-up in the two cycles before a park turns it into a set
     - pipeline
     - no parked queue that can issue
     - 90,540
   * - an overdraw with no younger slot restores the slot filled at K1
     - pipeline
     - context matches the live slots
     - 308,399
   * - the slot filled at K1 is a K2 victim
     - pipeline
     - context matches the live slots
     - 506,689
   * - the restore takes the oldest victim
     - pipeline
     - context matches the live slots
     - 43,317
   * - P2 merges the writes of its own cycle
     - pipeline
     - issue from a stale context
     - 146
   * - a C1 squash kills the younger slots of the queue
     - pipeline
     - live slots hold consecutive descriptors
     - 1,108
   * - the snapshot holds the context before the issue
     - pipeline
     - restore does not match the oldest squashed selection
     - 31,018

Three breaks were not caught at these sizes and depths. A P3 selection in the
K2 cycle that is not cancelled does harm only when the overdraw also restores,
which needs three descriptors of one queue outstanding, one more than a ring
of 3 holds. A writer that books its bank three cycles ahead instead of four
ran to the bound without an error, because it fails only when a writer that
has waited three cycles meets a write in the booked cycle, which no run of 16
cycles reaches. A writer that never books also passed at the bound on the
model before its bucket started at 0; its run on the final model was stopped
unfinished.
The following checks were not seen to fail on any break: one generation per
descriptor, a snapshot entry rewritten before its read, grants out of order,
a completion for a slot that does not expect one, a booked writer not
performed in its cycle and the eight-cycle bound of a writer.

Findings
--------

Two runs of the correct pipeline model failed before it passed.

**Ready and parked at once.** The first run of the model with the park rule
of the design failed on "ready and parked are exclusive", a property of the
earlier models. In one cycle the selection of queue 0 at P3 wrote back and
re-armed the queue, and P0 re-picked queue 0 from that selection. The re-pick
read the bucket at -1 and failed its check at P2. Its park at P3 came three
cycles after the re-arm, outside the two cycles in which a set turns a park
into a set, so the parked bit was set beside the ready bit. In the trace,
``cpl: 3`` is no completion and ``db: 2`` no doorbell::

    Rule "clock", db: 1, cpl: 3, status: OK, refill: false, grant_ready: false, reg: 0 fired.
    context[0].fidx:1
    ready[0]:true
    bucket:-1
    p1.queue:0
    p1.repick:true
    ----------
    Rule "clock", db: 2, cpl: 1, status: OK, refill: false, grant_ready: false, reg: 0 fired.
    p2.queue:0
    ----------
    Rule "clock", db: 2, cpl: 3, status: OK, refill: false, grant_ready: false, reg: 0 fired.
    p3.queue:0
    p3.result:FAIL_CREDIT
    ----------
    Rule "clock", db: 2, cpl: 3, status: OK, refill: false, grant_ready: false, reg: 0 fired.
    parked[0]:true

The ready set's RTL does the same, because it sets the parked bit whatever
the ready bit holds. The earlier models dropped a park of a queue whose ready
bit was already set. Nothing is lost: the queue is picked from its ready bit,
fails and parks again, or is woken with its class. We removed the property
from the pipeline model, which follows the specification here, and the
message model still drops such a park. The specification does not say which
of the two it means, and should.

**Re-pick of a parked queue.** A first form of the re-pick property said that
no re-pick takes a parked queue. It failed: queue 0 was ready and was picked
afresh in the P3 cycle of its own failing bucket check, which parked it. In
the next cycle that new selection was at P1, no failed selection was ahead of
it, and P0 re-picked it. The specification allows this, because the
selection was picked after the failure, and its own P2 check fails in turn
and stops the re-picks behind it. We stated the property as the rule is
written (no re-pick of a selection whose queue failed a check after its
pick). The specification's sentence that a parked queue stops being picked
holds only once those selections have passed P2.

Rules the models rely on
------------------------

The specification states each of these, and the pipeline model implements
them as stated.

* Every set of the ready bit clears the parked bit and wins over the clear of
  a pick in the same cycle. A park becomes a set when the queue was set,
  committed at K5 or woken in the park's P3 cycle or the two cycles before.
* A squash clears the parked bit one cycle after C1 or K2. A park in the C1
  cycle of a squash of its own queue stands for that one cycle.
* The P3 selection of the C1 cycle of a squash of its queue writes back and
  re-arms or parks, but fetches nothing and fills no slot. Selections at P3
  from C2 to C5 and from K2 to K5 are cancelled whole.
* An overdraw is registered at K1 with its victims (the committed slot's
  column and a slot of the queue filled at P3 in the K1 cycle) and the
  snapshot address, and squashes at K2. When no live slot follows the
  committed one, the slot filled at K1 is restored from its own snapshot.
* A slot of the queue picked by K0 in the K1 cycle is the oldest victim. Its
  commit is dropped at K2, registers no overdraw and keeps its K5 booking.
  K0 skips the victims in the K2 cycle.
* K0 picks nothing while a miss is at C0 or on the port, nor on the bank of
  a writer that can be aged in the next cycle.
* C1 books the bank for every miss, K1 for every commit, dropped or not. A
  writer books its bank at its fourth cycle of waiting for four cycles
  ahead, and a restore booked at C1 in the same cycle takes precedence.
* The round-robin pointer moves past the head when the head's bank is free
  and onto the head when it is masked.
* A debt or bucket failure is seen from the P3 register, so it stops the
  re-picks of the selections behind it from the next cycle. A ring or enable
  failure at P2 also stops the selection in P1 from its P2 on.

Not covered
-----------

* The fetch request queue and its credits (``fetch_req_ready`` is always
  high), descriptor lengths other than the estimate, and the error counter
  for a completion with an unknown tag or a wrong qid echo.
* Empty completions in the pipeline model, because they take the same path
  as misses.
* More than one class, the class mask of the parked queues, ``wake_all``,
  and class or enable writes while selections are in flight. Disabling a
  queue is not modelled.
* Register reads and their P0 mask and P1 read slot.
* Resets, the context clear and the register clock.
* The commit pick's order after the previous pick. The model takes the
  lowest eligible slot.
* The pipeline model beyond 16 cycles from reset (15 with two banks). A
  writer never waits eight cycles within that depth at these sizes, so the
  bound on doorbell and register writes holds without being tested. A break
  that stops writers from booking their bank was not caught. The booking
  itself is reached (cover "doorbell booked its bank"), and a booking on the
  wrong cycle is caught. The liveness property is checked in the message
  model only.
* The round-robin pointer with more than two queues, and its bound of 1,024
  cycles.
* A bucket more than one charge below zero, which saturates at -1.
* The RTL itself. The pipeline model follows the specification, and the RTL
  is compared with it by the testbench only.

Testbench cases
---------------

Each case below is a directed test at the block's ports. Queues A and B share
a context bank (equal ``qid[2:0]``). Unless stated, every class has enough
tokens, ``fetch_req_ready`` and ``grant_ready`` are high, and the scoreboard
checks that every posted descriptor is granted exactly once and in order for
each queue.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - expected
   * - miss after a pick
     - Doorbell A to ``pidx`` 4. Return descriptor 1 as miss 0, 1, 2 and 3
       cycles after the fetch request of descriptor 2 (four runs).
     - No request for descriptor 2 or later before the request that follows
       the restore. Grants 0, 1, 2, 3 once each.
   * - adjacent misses, younger first
     - A with descriptors 1 and 2 in flight. Miss on 2, next cycle miss on 1.
     - Both restore, the second one last, and A restarts at descriptor 1.
   * - adjacent misses, older first
     - Miss on 1, next cycle miss (or empty) on 2.
     - The second completion changes nothing. A restarts at descriptor 1.
   * - overdraw then miss
     - Class of A with one charge left. Complete 0 ok, 1 and 2 in flight.
       The commit of 0 overdraws, and the next cycle descriptor 1 returns
       miss.
     - The miss changes nothing. A restarts at descriptor 1 within 7 cycles
       of the commit.
   * - miss beside a pick of the same bank
     - Miss for A registered while B is picked, in each of the four cycles
       before and after.
     - Every fetch of B once. No write is lost (bank assertion).
   * - miss and overdraw interleaved
     - Misses of A and overdrawing commits of B on alternate cycles for 20
       cycles.
     - Each squashed queue is ready again within 7 cycles of its completion
       or commit.
   * - overdraw with no younger slot
     - A with one selection in flight and the next one in P2 when the commit
       of the first overdraws.
     - The P2 selection is cancelled, ``committed`` is written, and A is
       ready again at K5 without a restore.
   * - wake-up during a failing check
     - Class of A overdrawn. Refill so that the bucket turns non-negative in
       the cycle of A's failing check, and in the next cycle.
     - A is not left parked. It is picked again and issues.
   * - doorbell during a failing check
     - Class of A overdrawn, A picked. Doorbell A performed in the cycle of
       the failing check.
     - A stays ready and is picked again. It parks only after that check
       fails.
   * - enable after doorbell
     - A disabled. Doorbell A, then enable A by register write.
     - A is picked after the write reaches the context bank and its
       descriptors are granted.
   * - doorbell and pick together
     - Doorbell A in the cycle A is picked with an empty ring.
     - The new descriptor is fetched at most one pick later.
   * - doorbell during a squash
     - Doorbell A between the miss completion and the restore.
     - The new ``pidx`` is kept and its descriptors are granted.
   * - re-pick with one busy queue
     - Only A has descriptors, 8 of them.
     - One fetch request per cycle for A, each descriptor once.
