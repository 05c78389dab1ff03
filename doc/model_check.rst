Model check of the selection protocol
=====================================

The ordering and replay rules of the scheduler are checked in two Murphi models
before the window and commit units are written. Both are in ``model/murphi``
and run with ``make -C model/murphi``. The Makefile translates each model with
rumur, compiles the verifier with ``cc -O2 -mcx16``, runs it on two threads and
fails when a property fails or a model does not finish within 300 s.

The first model (``messages.m``) follows the messages between the queue
contexts, the window slots and the environment, one message at a time. The
second (``pipeline.m``) follows the issue, completion and commit pipelines
cycle by cycle, with the bank write port, the order matrix, the ready and
parked bits, the snapshot read port and the forwarding at P2.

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
#. C1 lookup and completion squash, K1 charge and overdraw squash
#. snapshot read port, C4 restore, K4 committed write merged with its restore
#. P3 issue, write-back, re-arm or park
#. doorbell or register write in a cycle free of restore, commit and
   write-back on the bank, oldest first
#. P2 checks on the context after every write of the cycle
#. P0 bank mask and pick, then the ready set update and the shaper

Both queues share one context bank, so every restore, commit, write-back and
doorbell contends for one write port. Queue 0 starts disabled and is enabled
once by a register write. The sizes are otherwise those of the message model,
with a grant queue of one entry.

The state space of this model does not fit in 300 s. We check every run of
up to 18 cycles from reset instead (rumur ``--bound 18``). Each review case
below fits in that depth, and cover properties show that the model reaches
each of them.

.. list-table::
   :header-rows: 1

   * - cover property
     - case
     - states hit
   * - re-pick reaches issue
     - re-pick of a queue in flight
     - 264,745
   * - selection cancelled by a squash
     - miss 0 to 3 cycles after a pick of the queue
     - 206,125
   * - two completion squashes of one queue
     - younger miss, then older miss
     - 2,687
   * - miss on a slot killed by an older miss
     - older miss, then younger miss
     - 6,051
   * - miss on a slot killed by an overdraw
     - overdraw, then a younger miss
     - 10,492
   * - overdraw with no younger slot
     - overdraw while the next selection is in P1 to P3
     - 67,505
   * - restore and doorbell of one queue
     - doorbell during a squash
     - 29,412
   * - queue enabled after its doorbell
     - enable after doorbell
     - 195,652

Properties
----------

Both models check the same properties. The pipeline model adds the ones on
ports and timing.

* A descriptor is held by at most one live slot of its queue, and the live
  slots of a queue hold consecutive descriptors from the next one to commit.
* When no squash of a queue is in progress, ``fidx`` equals the next
  descriptor to commit plus the number of live slots, and ``issued -
  committed`` equals the estimate of the live slots and of the commits not
  yet written.
* A restore writes the ``fidx`` and ``issued`` of the oldest squashed
  selection.
* Commits and grants come in descriptor order for each queue, and every
  grant is for a committed slot.
* A queue with ``pidx != fidx`` that is enabled, not in flight, not being
  squashed and without a pending doorbell or register write is ready or
  parked (no lost wake-up). A parked queue has an overdrawn bucket or a debt
  over its limit, unless a wake-up is pending.
* A queue is never ready and parked at once.
* The message model also checks that from every state a state with every
  posted descriptor granted and every slot free can be reached.
* Pipeline only: at most one restore, commit or write-back reaches a bank in
  a cycle, a doorbell or register write is performed within 8 cycles, the
  snapshot macro is read at most once per cycle, a snapshot entry is not
  rewritten before its pending read, and P3 issues from the context that P2
  merged (the forwarding misses no write).

Results
-------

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
     - 1,034,987
     - 6,074,573
     - 47 s
     - no error
   * - pipeline
     - 18 cycles
     - 2,767,253
     - 11,860,934
     - 127 s
     - no error

The state count of the bounded run varies by a few thousand between runs,
because the two threads share the depth limit.

To see that the properties can fail, we ran the models with one rule of the
design removed at a time. Each was caught.

.. list-table::
   :header-rows: 1

   * - rule removed
     - model
     - property that failed
     - states
   * - picks of a squashed queue are cancelled
     - messages
     - live slots hold consecutive descriptors
     - 134
   * - dead slots wait for their completion
     - messages
     - completion for a slot that does not expect one
     - 142
   * - a squash without restore sets the ready bit
     - messages
     - no lost wake-up
     - 3,640
   * - selections in P1 to P3 are cancelled from C1 to C4
     - pipeline
     - live slots hold consecutive descriptors
     - 2,729
   * - the bank is reserved at C0
     - pipeline
     - two writes on one bank port
     - 2,626
   * - no commit while C0 holds a miss
     - pipeline
     - two writes on one bank port
     - 104,877
   * - a squash without restore sets the ready bit
     - pipeline
     - no lost wake-up
     - 284,878
   * - a wake-up during a failing check sets the ready bit
     - pipeline
     - no parked queue that can issue
     - 134,244

Counterexample
--------------

The first run of the pipeline model failed on "ready and parked are
exclusive". A selection of queue 0 failed the bucket check at P2. In the same
cycle a doorbell of queue 0 was performed and set its ready bit. At P3 the
park request set the parked bit beside the ready bit. In the trace, ``cpl: 3``
is no completion and ``db: 2`` is no doorbell::

    Rule "clock", db: 0, cpl: 3, status: OK, refill: false, grant_ready: false, reg: 0 fired.
    bucket:-1
    p2.queue:0
    doorbell.queue:0
    doorbell.value:0
    ----------
    Rule "clock", db: 2, cpl: 3, status: OK, refill: false, grant_ready: false, reg: 0 fired.
    context[0].pidx:0
    ready[0]:true
    p3.result:FAIL_CREDIT
    ----------
    Rule "clock", db: 2, cpl: 3, status: OK, refill: false, grant_ready: false, reg: 0 fired.
    parked[0]:true

No descriptor is lost, because the queue is picked again and parks again, but
a park that clears the ready bit instead would drop the doorbell. We made any
set of the ready bit win over a park request, as for wake-ups, and the model
now passes. The testbench case is listed below.

Decisions
---------

The models need rules that the plan leaves open. The specification must
state each of them.

* Every set of the ready bit clears the parked bit. A park request is dropped
  when the ready bit is set in the same cycle or is already set (doorbell,
  enable write, re-arm, restore, commit or class wake-up).
* A set of the ready bit wins over the clear of a pick in the same cycle.
* A commit leaves the order matrix at K0, so the next slot of the same queue
  can be picked at K0 in the next cycle. An overdraw at K1 therefore squashes
  every live slot of the queue. If the slot picked at K0 in the same cycle
  belongs to that queue, it is squashed too and the K0 pick is dropped, and
  it is the oldest squashed slot.
* A charge that leaves the bucket negative is an overdraw, also when the
  bucket was already negative.
* The wake-up of a parked queue by its own commit is given at K4, together
  with the ``committed`` write, and a commit counts for the wake-up race in
  that cycle. The forwarding compare then does not need the commits in K1 to
  K3.
* The forwarding compare covers every write performed in the selection's P1
  and P2 cycles and the write-back of the selection in P3. A doorbell still
  waiting in the intake is not forwarded.
* C0 reserves the bank for every miss or empty completion, even when C1 then
  finds the slot dead and writes nothing.
* A squash frees at once its own slot and every victim whose completion has
  been recorded. Other victims become dead and are freed when their
  completion reaches C1, even when it is already in C0.
* A re-pick takes the oldest selection in P3, P2 or P1 that is not cancelled,
  whose bank is not masked and whose queue is not in a cancel window.
* Restores of one queue take effect in the order of their squashes, which the
  fixed C1 to C4 and K1 to K4 latencies give.

Not covered
-----------

* The fetch request queue and its credits (``fetch_req_ready`` is always
  high), descriptor lengths other than the estimate, and the error counter for
  a completion with an unknown tag or a wrong qid echo.
* Empty completions in the pipeline model, because they take the same path as
  misses.
* More than one class, the class tags of parked queues, the queue of
  recovered classes, and class or enable writes while selections are in
  flight. Disabling a queue is not modelled.
* Register reads and their P1 read slot.
* Resets and the register clock.
* The pipeline model beyond 18 cycles from reset. The bound on doorbell and
  register writes held within that depth, but a longer run of restores and
  commits on one bank was not explored. The liveness property is checked in
  the message model only.
* A bucket more than one charge below zero, which saturates at -1.
* The RTL as it stands. The pipeline model was written for restores at C4 and
  commit writes at K4 with bookings at C0 and K0, and for a round-robin
  pointer that moves past the pick. The RTL has since moved the restore and
  the commit write to C5 and K5, books the banks from the C1 and K1
  registers, and keeps the pointer on a ready queue that was skipped for its
  bank. The models have not been brought up to that pipeline and rerun, so
  these rules rest on the testbench alone.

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
       ready again at K4 without a restore.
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
