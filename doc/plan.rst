Kunene-TXSCH design plan
========================

Kunene-TXSCH is the transmit scheduler of one 400 GbE port. It keeps a ready
set of 1,024 queues, picks one queue per cycle in round-robin order and issues
that queue's next descriptor fetch without waiting for its earlier fetches.
Completions return in any order, commit in order per queue and leave as
transmit grants. A fetch miss, an empty ring or an overdrawn class bucket
squashes the queue's younger selections, and the queue's context is rolled
back from a snapshot taken when the oldest squashed selection was issued.

The block runs on ``clk`` at 859.375 MHz (1,164 ps) in the ASAP7 kit, with a
100 MHz register port on ``reg_clk``. It is one flat hardened level of about
84,000 placed cells at ``WINDOW_DEPTH`` 32 (the requirements estimated 50,000
at a depth of 48; see Derived sizes and RTL freeze) and nine register file
macros. Everything visible at
the ports and registers is specified in the interface note. This plan covers
the inside.

Units
-----

Every unit is one module in ``rtl/``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``txsch``
     - Ports, reset sampling, the completion port register and unit wiring
   * - ``txsch_ready_set``
     - 1,024 ready bits, 1,024 parked bits with a 32 x 32 group and class
       mask, the one-cycle two-level round-robin pick with its clear, and the
       re-pick of in-flight queues
   * - ``txsch_doorbell``
     - Doorbell intake register and the ``db_ready`` handshake
   * - ``txsch_ctx_banks``
     - The eight context macros, per-bank write arbitration, reservations,
       the context clear and the read forwarding
   * - ``txsch_issue``
     - Stages P1 to P3, the squash cancel window and the fetch request queue
   * - ``txsch_window``
     - Slot table, ``SLOTS`` x ``SLOTS`` order matrix, slot allocator,
       completion lookup and squash marking
   * - ``txsch_commit``
     - Stages K0 to K5, the squash restore pipeline and the grant queue
   * - ``txsch_shaper``
     - 32 token buckets with refill, charge, overdraw flags and class wake-up
   * - ``txsch_regs``, ``txsch_reg_port``
     - Register file in the ``clk`` domain and the four-phase crossing to
       ``reg_clk``
   * - ``txsch_ram_ctx``, ``txsch_ram_snap``
     - Wrappers of ``fakeregfile_128x64`` and ``fakeregfile_64x64`` with
       gated read and write clocks
   * - ``txsch_clock_gate``, ``txsch_sync``
     - Wrappers of the kit clock gate and the two-flop synchronizer

Memories
--------

A queue's context lives in bank ``qid[2:0]`` at row ``qid[9:3]`` of eight
``fakeregfile_128x64`` macros. The snapshot of each outstanding selection
lives at its slot number in one ``fakeregfile_64x64``. Both macros have one
read and one write port with per-bit write masks. Read data appears after the
read clock edge (218 ps in the view, 240 ps with the 10% derate), and a read
and a write of the same address at one edge return the old word. Each port's
clock is gated with its enable, because every macro clock edge costs 1.345 pJ.

Every context write is a masked write of the fields its owner holds, so no
write needs the old word.

.. list-table:: Context word
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Written by
   * - 15:0
     - ``pidx``
     - Doorbell
   * - 31:16
     - ``fidx``
     - Issue write-back, restore
   * - 44:32
     - ``issued``
     - Issue write-back, restore. Sum of the estimates issued, modulo 8,192
   * - 57:45
     - ``committed``
     - Commit, copied from the slot's ``issued`` value
   * - 62:58
     - ``class``
     - Register write
   * - 63
     - ``enable``
     - Register write

The credit debt of a queue is ``issued - committed`` modulo 8,192. The
snapshot word is the whole context as P2 merged it, and a restore writes only
its ``fidx`` and ``issued``.

.. list-table:: Slot entry
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Meaning
   * - ``busy``
     - Filled at P3, freed when its grant is accepted or, once dead, when
       its completion arrives
   * - ``held``
     - Taken at P1 and not yet filled or returned
   * - ``done``
     - Completed ok, length recorded
   * - ``dead``
     - Squashed, waiting for its completion
   * - ``committed``
     - Picked at K0, waiting for its grant
   * - ``qid``, ``class``, ``issued``
     - Written at P3. ``issued`` is the queue's value after this selection
   * - ``length``
     - Written by an ok completion
   * - order row
     - The live, uncommitted slots of the same queue that were older when
       this slot was filled

A slot is live when it is busy and neither dead nor committed. Row ``i`` of
the order matrix is written when slot ``i`` is at P3, and column ``i`` is
cleared in every row at the same time, so stale bits of a reused slot never
survive. This happens whether or not the slot is filled, because an unfilled
slot is not busy and its bits are never used, and it keeps the late cancel at
P3 off the matrix. A live slot is the oldest of its queue when its row holds no live
slot.

Selection pipeline
------------------

One selection enters per cycle.

* **P0 pick.** The ready set picks the first ready queue at or after its
  round-robin pointer and clears its bit. Queues whose bank write port is
  booked three cycles later are masked. The pointer moves as described under
  Round-robin pointer below. The pick is
  allowed only when a slot and a fetch credit will still be free at P1
  (``pick_allow``), which comes from registered counts and the P1 valid bit.
  When no ready queue is eligible, a queue that is in P1, P2 or P3 is picked
  again, oldest first, and the ready bits are left alone. A selection is not
  offered for a re-pick while its queue is in a squash window, or once an
  older selection of its queue has failed any of the P2 checks.
* **P1 read.** The row address goes to the queue's bank and the lowest free
  slot is taken from the allocator. Writes performed on the bank in this
  cycle are not in the read data, so those of the same queue are captured
  for P2.
* **P2 evaluate.** The bank's read data is merged with the captured writes
  and with the writes of the P2 cycle itself. The checks are: queue enabled,
  ``pidx != fidx``, debt plus the class estimate within ``DEBT_LIMIT``, and
  the class bucket not overdrawn. ``fidx + 1``, ``issued + estimate`` and the
  re-arm condition ``pidx != fidx + 1`` are formed here.
* **P3 issue.** If the checks passed, the request enters the fetch queue, the
  merged word is written to the snapshot macro at the slot, ``fidx`` and
  ``issued`` are written back, the slot is filled, and the ready bit is set
  again when the ring holds more. A disabled queue or an empty ring leaves
  the queue clear. A failed debt or bucket check parks the queue with its
  class. A selection that issues nothing returns its slot and fetch credit.

Because the write-back of one selection is merged into the P2 of the next,
one queue can be picked back to back. The forwarding compares are ten-bit
qid compares of registered values, so they run in parallel with the macro
access.

The fetch request queue has eight entries. The port register
``fetch_req_data`` is the head and the other seven sit in a ring buffer. A
credit is taken at P1 and returned one cycle after the request's handshake,
or at P3 when nothing was issued. The issue unit asserts that the credits in
use equal the selections in P2 and P3, the queued requests and the request
whose handshake was in the previous cycle.

Round-robin pointer
~~~~~~~~~~~~~~~~~~~

We call the first ready queue at or after the pointer the head, whether its
bank is masked or not. In every cycle with ``pick_allow`` the pointer is
updated from the head alone:

* If the head's bank is free, the head is the pick, and the pointer moves
  just past it.
* If the head's bank is masked, the pick, if any, is another queue further
  round, and the pointer moves onto the head and stays there.

Moving the pointer past every pick would pass over a ready queue whose bank
is masked. When the commit bookings run in step with the pointer, such a
queue beside a few busy queues is passed over at every turn and starves.

The pointer never passes a ready queue without picking it, and it passes
every other queue position at most once before it reaches a given queue. A
ready queue is therefore picked within 1,024 cycles with ``pick_allow`` in
which the head's bank is free. Cycles in which the head's bank is booked only
delay this. Later queues are still picked during them, so the pick rate is
unchanged, and a queue after a masked head can be picked more than once while
the head waits.

The head is found by a second search of the ready bits without the mask,
with the same pointer row, 64-bit group line and kept prefixes as the pick.
It reads only the ready and pointer registers, and the mask enters only
through the one bank bit of the head, so the pointer update is off the
clear path.

Completion path
---------------

Completions are never stalled.

* **C0.** ``fetch_cpl`` is registered at the port. A miss or empty status
  stops commits in this cycle, and also in the cycle before, when it is on
  the port. The qid echo is compared with the qid that the slot will hold
  at C1. Completions are ignored until the context clear has finished.
* **C1.** The slot is looked up by tag. A completion is accepted only on a
  busy slot that is neither done nor committed, whose qid equals the echo,
  and whose request had its handshake in an earlier cycle than the
  completion. Each slot keeps a bit set at its request's handshake and
  cleared at P3, with two delayed copies, and C1 reads the copy from two
  cycles back.
  An ok completion records its length and marks the slot done. A miss or
  empty status squashes the slot and every younger live slot of the queue
  (the column of the order matrix), marks them dead, frees those that have
  already completed, and clears the queue's parked bit in the next cycle. A
  completion on a dead slot frees it and squashes nothing, whatever its
  status. An accepted completion of a slot that an overdraw squashes in the
  same cycle frees the slot. Anything else is dropped and counted in
  ``DROP_COUNT``. A miss or empty status books the bank of the echoed qid
  for C5, from the C0 register.
* **C2.** The snapshot read address is registered.
* **C3.** The snapshot macro is read at the completed slot.
* **C4.** The snapshot word arrives and its ``fidx`` and ``issued`` are
  registered.
* **C5.** The restore is written to the queue's bank and the queue's ready
  bit is set.

A squash whose own slot is already dead finds nothing to do, so of two
squashes of one queue only the one of the older slot restores, and its
restore is written last.

Commit path
-----------

* **K0.** Among the live, done slots that are the oldest of their queue, the
  first after the previous pick is picked, provided no miss is at C0 or on the
  port, a grant entry is free and the slot's bank is not taken by a waiting
  writer that can book it in the next cycle. Slots squashed by an overdraw
  in this cycle are skipped. The pick marks the slot committed, which frees
  the next slot of its queue to commit in the following cycle.
* **K1.** The bank is booked for K5 from the K1 registers, also for a
  commit that is dropped in this cycle. The length is charged to the class
  recorded in the slot and the grant is queued. A charge that overdraws the
  bucket is registered with the queue. The slot of the oldest selection that
  the squash will take is found here and registered as the snapshot
  address. That slot is the one live slot after the committed one whose
  order row is empty once the committed slot no longer counts. Failing
  that, a selection of the queue that fills its slot at P3 in this cycle
  is restored from its own snapshot, which is written in the same cycle.
* **K2.** The overdraw squashes the queue's slots after the committed one:
  the column of the committed slot as it was at K1, and a slot of the queue
  filled at P3 in the K1 cycle, whose order row was written without the
  committed slot. The victims that are busy and not dead are marked dead,
  and those completed are freed. A slot of the queue that K0 picked in the
  K1 cycle is among them, and its commit is dropped in this cycle, at its
  own K1, where it charges nothing, queues no grant, writes no
  ``committed`` and returns its grant credit. Every overdraw counts in
  ``SQUASH_COUNT``, also one that finds nothing to squash.
* **K3.** The snapshot is read.
* **K4.** The snapshot word is registered.
* **K5.** ``committed`` is written, merged with the restore when there is
  one. The queue's ready bit is set if it was squashed, and a parked queue
  is woken by the commit.

A C1 squash and a K2 squash never fall in one cycle, because a miss on the
port stops the K0 pick two cycles before its C1. The C0 rule keeps the K3
snapshot read and the K5 write off the C3 read and the C5 write.

The grant queue has four entries, the port register and a three-entry ring
buffer. A slot is freed one cycle after its grant is accepted.

Squash window
-------------

From the squash at C1 until the restore at C5, and from K2 until K5 for an
overdraw, a selection of the squashed queue that reaches P3 is cancelled: no
fetch, no fill, no re-arm and no park. Its slot and credit are returned. Such
a selection merged the context at P2 before the restore was visible. A
selection whose P2 falls in the restore cycle or later merges the restore and
goes ahead.

The write-back of a selection that is at P3 in the C1 cycle itself is still
performed, because the squash is known only late in that cycle. The restore
overwrites it four cycles later, and every read of the queue in between is
cancelled. In the later cycles of the window the write-back is suppressed.
The overdraw is registered at K1, so the P3 selection of the K2 cycle is
cancelled whole, write-back included. A selection at P3 in the K1 cycle
fills its slot and writes back, and is squashed at K2.

An overdraw that leaves no younger slot restores nothing, except when a
selection of the queue fills its slot at P3 in the K1 cycle. Its write-back
is then undone by restoring from that selection's own snapshot. In every
case the squash sets the queue's ready bit at C5 or K5.

The re-arm and the park of a selection at P3 do not wait for a C1 squash of
that same cycle, which is known only late from the lookup. A re-arm then sets
the ready bit early, and the pick it allows is cancelled inside the window. A
park is lifted in the next cycle, because the ready set applies the squash's
unpark one cycle late, and the group's mask bit for the class is left set,
which at worst wakes the group once more. Such a selection returns its fetch
credit one cycle after P3, and the credit assertion counts that return.

Context bank write port
-----------------------

Each bank takes one write per cycle. In order of priority:

#. A restore or commit write (C5, K5). These are booked at C1 and K1 from
   registers, and at most one of them is written per cycle because no
   commit is picked while C0 holds a miss.
#. The issue write-back. P0 masks banks booked three cycles ahead, so it
   never meets another queue's restore or commit. It may meet a commit of its
   own queue, and the two are then written as one masked write.
#. A doorbell or register write, oldest first. Each takes a free cycle. A
   register write also gives way to a selection at P3 that writes nothing,
   because it is decided from the P3 valid bit before the checks of that
   selection are known. After
   waiting four cycles it books its bank four cycles ahead, through the P0
   mask and the K0 filter, so it is performed at the latest in its eighth
   cycle. A miss that books the same bank at C1 in that same cycle wins, and
   the writer books again in the next cycle, so each such restore adds one
   cycle to the bound. K0 skips the bank of a writer that can be aged in the
   next cycle, because that writer's booking and the commit's K1 booking
   would name the same cycle. The banks assert that an aged writer never
   meets a K1 booking.

A re-pick of an in-flight queue is allowed on a bank booked by a commit of
the same queue, because the writes merge. Only the re-pick path knows the
queue of the booking, so a fresh pick from the ready bits still avoids every
booked bank. This lets one busy queue reach one
selection per cycle while its commits run at the same rate. Re-picks are
never allowed on a bank booked by a restore, a waiting writer or another
queue's commit.

The banks assert that two sources never meet on one bank except in the merge
above, and that a booked writer is performed in its booked cycle.

Parking and wake-up
-------------------

* A queue that fails the debt or bucket check at P2 is parked at P3, and the
  bit of its group (``qid[9:5]``) and class is set in the park mask.
* The shaper names at most one recovered class per cycle. Every parked queue
  of each group whose mask bit for that class is set is made ready, and the
  mask of those groups is cleared. Queues of other classes in a woken group
  are picked once and park again.
* A commit of a parked queue wakes it.
* A squash clears the queue's parked bit one cycle after C1 or K2 and sets
  its ready bit at C5 or K5.

Doorbells and register access
-----------------------------

The doorbell intake holds one doorbell. ``db_ready`` is a register that is
low while a doorbell waits, so at most one doorbell is accepted every two
cycles. The ``pidx`` write sets the queue's ready bit in the cycle it is
performed, even when ``pidx`` is unchanged. A selection that read the old
``pidx`` and found the ring empty is followed by that set, so the new
descriptors are issued at most one pick later. A restore writes only
``fidx`` and ``issued``, so a doorbell during a squash is kept.

A ``QUEUE_CFG`` write changes ``enable`` and ``class`` through the bank write
port. When it is performed with enable set, the queue's ready bit is set. A
write with enable clear touches neither ready nor parked bits. Selections past
P2 keep the class recorded in their slot, and their commits charge it. A
``QUEUE_STATE`` write takes no context access and is acknowledged with
nothing changed.

A ``QUEUE_CFG`` or ``QUEUE_STATE`` read books its bank in the P0 mask one
cycle ahead, so P0 picks only from the other seven banks in that cycle. The
read then uses the bank's read port at P1 beside the selection's read, goes
through its own copy of the forwarding merge at P2 and is returned from P3.

Protocol rules
--------------

The protocol models and the second review settled the cases below. The RTL
and the testbench hold to each of them.

Ready and parked bits:

* Every set of a queue's ready bit clears its parked bit, and a set wins
  over the clear of a pick of the same queue in the same cycle.
* A park request becomes a set of the ready bit when the queue was set
  (re-arm, doorbell, restore or enable write), committed at K5 or woken by a
  wake-up of its class or a wake-all in the park's P3 cycle or in the two
  cycles before it. The failing check at P2 may have read the context from
  before such an event, and the event would otherwise be lost.
* A park of a queue whose ready bit was set earlier than that stands, so the
  queue can be ready and parked at once. It is then picked as a ready queue,
  and its parked bit goes with the next set, wake-up or squash. Selections of
  a parked queue that were picked before its failing check may still be
  re-picked until they pass P2.
* A selection cancelled from an earlier cycle of a squash window never
  parks, nor does one cancelled by an overdraw at K2. One cancelled by a C1
  squash of its own P3 cycle is parked for one cycle and then unparked with
  the squash (see Squash window).
* The commit wake-up of a parked queue is given at K5, when its
  ``committed`` write is performed, so the forwarding merge needs no
  commits in K1 to K4.
* A write of ``DEBT_LIMIT`` or of any ``CLASS_CFG`` register wakes every
  parked queue and clears the whole park mask in one cycle (``wake_all``).

Forwarding and credits:

* The P2 merge covers every context write performed from the clock edge of
  the P1 read up to the P2 cycle, from every source (write-back, restore,
  commit, doorbell and register write). A doorbell still waiting in the
  intake is not forwarded.
* A selection that fails a check or is cancelled returns its window slot and
  its fetch credit at P3. The issue unit asserts that the credits in use
  equal the queued requests plus the selections in P2 and P3 plus the
  request handshaken in the previous cycle.
* A selection can be re-picked only while it is not cancelled, its queue is
  in no squash window, and no selection of its queue has failed a P2 check
  since it was picked. A drained, disabled or parked queue therefore stops
  being picked. A debt or bucket failure is known only from the P3
  register, so the selection one stage behind it is stopped from P2 on.

Squashes and commits:

* C1 books the bank for every miss or empty completion, even when it finds
  the slot dead and writes nothing.
* A squash frees at once its own slot and every victim whose completion has
  already been recorded. The other victims become dead and are freed when
  their completions reach C1, including a completion already at C0.
* A commit leaves the order matrix at K0, so an overdraw squashes every
  slot of the queue after the committed one, including a slot of the queue
  that K0 picks in the K1 cycle, which is then the oldest squashed slot.
  The squashed slots are taken from the committed slot's column, not from
  the live bits, so a dropped commit is squashed and freed too.
* A charge that leaves the bucket below zero is an overdraw, also when the
  bucket was below zero before.
* Restores of one queue take effect in the order of their squashes, which
  the fixed C1 to C5 and K1 to K5 latencies give. The snapshot address of
  an overdraw is registered at K1, like that of a miss at C1.
* Every squash sets the queue's ready bit at C5 or K5, with or without a
  restore.

Bank write port and register access:

* A waiting doorbell or register write books its bank in the same table
  that K0 reads, so commits avoid it. A restore booked at C1 can still take
  the cycle, so the bound is eight cycles plus one for every restore of that
  bank booked meanwhile.
* A ``QUEUE_CFG`` or ``QUEUE_STATE`` read masks only its own bank in P0, for
  one cycle.

Resets and clock gates:

* The enable of every clock gate is forced on while its domain's internal
  reset is asserted, so that gated control flops see the reset.
* The ``reg_clk`` side's synchronizers of the ``clk`` side's busy and
  acknowledge flags are never reset, so through and after ``reg_rst_n`` they
  follow the ``clk`` side, and no request is raised until it is seen idle.
  The ``clk`` side captures the request's address and data when it accepts
  the request.
* A grant pending when ``rst_n`` is asserted is withdrawn. The fetch engine
  and the transmit engine must be reset with ``rst_n``, or the fetch engine
  must return no completion for a request issued before it. This is a
  requirement on the integration.

Resets
------

``rst_n`` and ``reg_rst_n`` are each sampled by one register in their own
domain, and the registered copy resets the logic, so the logic enters and
leaves reset one cycle after the port. The port registers behind
``db_ready``, ``fetch_req_valid``, ``grant_valid`` and ``reg_ack`` clear one
cycle later still, so each of these outputs is gated by a registered copy of
its reset, and no port completes a transfer while the logic behind it is in
reset. Only control state is reset. After
``rst_n`` the banks write zero to all 1,024 contexts, one row of every bank
per cycle for 128 cycles. Until that clear ends ``db_ready`` stays low, no
pick is allowed, completions are dropped at the port register and register
requests wait. Both resets are synchronous, so scan needs no reset bypass.

Derived sizes
-------------

**Window depth.** The first synthesis of the whole block, at
``WINDOW_DEPTH`` 48 with a 5-bit park tag per queue (flow run
``synth_real1``), gave 103,547 cells and 17,946 flops, about twice the
planned 50,000 placed instances. The park tags were then replaced by the
group and class mask, and the depth is set to 32, the smallest that the
requirements accept, because even there the count stays above the estimate.
Our own synthesis of the current RTL at 32 (slow corner, RVT and LVT, before
any buffering) gives 69,504 cells and 11,840 flops. Placement adds buffers,
taps and hold cells to that figure, so 32 is the depth nearest to 50,000
placed instances. The depth is a parameter of ``txsch`` and is read back in the ``ID`` register.

**Slot overhead.** A slot is held for the fetch round trip ``R`` and for the
cycles around it. With the request's handshake at the end of cycle 4 and its
completion on the port in cycle ``4 + R``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Event
   * - 0
     - P0 pick, a free slot is counted
   * - 1
     - P1 takes the slot
   * - 3
     - P3 pushes the request
   * - 4
     - Request on the port, handshake
   * - 4 + R
     - Completion on the port
   * - 5 + R, 6 + R
     - C0, C1 (slot done)
   * - 7 + R, 8 + R
     - K0, K1 (grant queued)
   * - 9 + R
     - Grant on the port, handshake
   * - 10 + R
     - Slot freed
   * - 11 + R
     - Slot counted free at P0, taken again at P1 in 12 + R

A slot therefore serves one selection every ``R + 11`` cycles, so
``SLOT_OVERHEAD`` is 11 and ``SLOTS = WINDOW_DEPTH + 11``. The snapshot
macro has 64 entries, so ``WINDOW_DEPTH`` is at most 53. At the chosen 32 the
window has 43 slots, and the testbench measures 1,000 selections per 1,000
cycles at a round trip of 32 (978 at 33).

**Fetch credits.** A credit taken at P1 in cycle 1 comes back to P0 in cycle
6 (request handshake at the end of cycle 4, return registered in 5, counter
updated at the end of 5). Six credits cover the loop and the queue has eight.

**Grant entries.** A grant entry taken at K0 comes back to K0 four cycles
later (queued at the end of K1, handshake in K2, return registered in K3), so
the grant queue has four entries.

**P0 loop.** 1,164 ps less 35 ps of uncertainty, 97 ps of scan flop
clock-to-output, 36 ps of setup with the scan multiplexer, 25 ps of skew and
5% OCV leaves about 915 ps for the ready bits, the mask, the two-level pick
and the clear.

Most of that budget is wire, because the ready bits are spread over a
cluster of about 44 x 36 um. ``bank_mask`` is therefore a plain flop whose
value is formed completely in the previous cycle from the C1 and K1
registers, the register read booking and the waiting writers, and nothing
sits between it and the ready set. It is held in nine copies, one for every
128 queues and one for the pointer searches, so that each copy drives at most
128 ready bits and can be placed beside them.

**P2.** The macro data arrives 240 ps after the clock, which leaves about
770 ps for the bank multiplexer, the two forwarding merges and the checks.
The forwarding compares and the bank selects come from registers and settle
during the macro access.

**Squash path.** A completion on the port in cycle ``c`` is at C0 in
``c + 1``, and the restore and ready bit are written at the end of C5 in
``c + 6``, so the queue is eligible and can be picked in ``c + 7``, the last
cycle the requirement allows. The C5 stage buys a whole cycle for
``bank_mask``, and no further stage can be added to this path. An overdrawing
commit picked at K0 in cycle ``k`` sets the ready bit at the end of
``k + 5``.

Timing structure
----------------

The stage boundaries follow the 1,164 ps clock. Every reg-to-reg path is meant
to take less than about 750 ps of cell delay before placement, which leaves
the rest of the period to wires and clock skew. The cross-unit chains were cut
as follows:

* The bank bookings of waiting doorbell and register writes, which the K0
  pick reads, come from a register (``commit_block``). It is loaded two
  cycles ahead with the writers that can be aged in the cycle after K0, so a
  register access address never runs through the booking logic into the
  commit pick.
* The commit write and the restore are performed at K5 and C5 and booked
  from the K1 and C1 registers. ``bank_mask`` is then formed from registers
  only, and the K0 search no longer reaches the P0 loop.
* The overdraw is registered at K1 and squashes at K2. The slot marking,
  the P3 cancel, the fetch request queue, the unpark and ``SQUASH_COUNT``
  are driven from that register. Only the restore flag, the snapshot
  address and the cancel of the K2 cycle's P3 selection are loaded from the
  overdraw itself, each through one gate.
* The dropped commit of a slot picked in the K1 cycle comes from a
  registered same-queue flag and the registered overdraw, and K0 skips the
  victims of the K2 squash, which are registered at K1.
* The charge class is a one-hot register loaded at K0. Every class
  compares its own level with the charge, so the overdraw is an AND-OR of
  32 single bits, and the level for the charge subtract is an AND-OR of
  flops. The overdrawn flag of the charged class takes the same compare.
* The refill clamp compares registers only. The burst less the rate is
  formed a stage early, and the clamp's three outcomes are formed with and
  without the charge of the clamp cycle, which picks between them last.
* The completion's qid echo is compared at C0 with the qid that the slot
  will hold at C1, so the C1 squash no longer waits for a 43-way qid
  multiplexer.
* The allocator keeps the free slot one-hot for the held bits and the slot
  counts, and encodes it only for P2.
* The shaper's wake pointer is taken from the prefixes that choose the
  class, not from the chosen class.
* The re-arm, the park and the unpark that reach the ready set do not depend
  on the charge of the same cycle (see Squash window), so the 1,024 ready and
  parked bits see no overdraw.
* The cancel of a P3 selection by a squash of the four cycles before is a
  register loaded from the P2 qid, and the compare of a P2 read against the
  write-back ahead of it is registered at P1.
* The round-robin pointer is updated from an unmasked search of the ready
  bits, not from the pick, so it does not lengthen the P0 loop.
* The order matrix is written from the P3 valid bit and slot, not from the
  fill, so the overdraw does not reach its 1,849 flops.
* The commit pick searches one line of ``2 x SLOTS`` bits, the slots after
  the previous pick followed by all slots, with a prefix OR. The mask of the
  slots after the pick is registered from that same prefix.
* The P2 debt check is the sign of ``issued + estimate - committed - limit -
  1 + 8,192 x borrow``, summed in carry-save form with the estimate added
  last, and ``issued + estimate`` uses its own prefix adder.
* A register write is decided from the P3 valid bit, not from the P3 pass,
  and its bank and queue compares against the P1 and P3 selections are
  registered while its address is held. ``config_done`` and the enable and
  class that it forwards into the P2 checks then come from registers, and the
  register access address reaches no P2 path. The doorbell still takes the
  cycle of a failed selection, because its eight-cycle bound needs those
  cycles, and the write-back enters its done flag at the last gate.
* A set of a queue in the cycle of its park already sets the ready bit and
  clears the parked bit, so only the class mask waits for the doorbell and
  enable sets of that cycle. The park decode of the ready and parked bits
  reads only registers (the P3 stage, the commit write and the event
  history).
* The ready set's group search uses a radix-4 prefix OR (three levels for 64
  bits) and the row searches a radix-4 prefix over the eight nibbles. The
  queue number of a pick after the pointer group is selected from four kept
  partial selects of eight groups each.
* ``bank_mask`` is held in nine copies (see P0 loop), kept apart in synthesis.
* A register read takes one more cycle (state ``READ``) before the
  acknowledge. The class fields are selected by a one-hot copy of the address
  taken with the request, and the ``QUEUE_STATE`` debt is subtracted in
  ``READ`` with a prefix adder.
* The event counters count one cycle after their events, which are
  registered before they reach the counter clock gates, and the increment
  uses a prefix AND.

ABC maps for 850 ps in its own delay model and then recovers area on every
path that meets it, which turns prefix trees back into ripple chains. After
fanout repair such a chain is the critical path. The prefix levels of the
commit search, the ready set's group and row searches, the P2 adders, the
shaper's per-class compares and its adders are therefore kept as nets.

With the block synthesized at ``WINDOW_DEPTH`` 32 (slow corner, RVT and LVT,
ABC at 850 ps), fanout repaired without wires and ideal clocks, the latest
arrivals at the flops are given in two tables, one for each set of changes.
Both were measured on the units' own RTL with the other units as before, so
the issue rows of the second table stop at the register-write side.

The commit, window, issue and shaper units, before and after the overdraw
moved to K2 and the shaper was reworked:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Endpoint
     - Before (ps)
     - After (ps)
   * - ``window.busy``
     - 1,348
     - 807
   * - ``window.dead``
     - 1,241
     - 700
   * - ``window.committed``
     - 1,018
     - 956
   * - ``window.slot_ge2``
     - 1,162
     - 1,135
   * - ``window.held``
     - 983
     - 868
   * - ``issue.buffer_count``
     - 1,378
     - 838
   * - ``issue.write_pointer``
     - 1,375
     - 825
   * - ``issue.fetch_req_valid``
     - 1,323
     - 767
   * - ``issue.p3_cancel_held``
     - 1,224
     - 750
   * - ``issue.cancel_return``
     - 1,238
     - 769
   * - ``issue.window_valid``
     - 1,220
     - 590
   * - ``issue.p3_pass``
     - 1,353
     - 1,282
   * - ``issue.p3_park``
     - 1,311
     - 1,308
   * - ``issue.p3_issued``
     - 1,249
     - 1,210
   * - ``issue.p2_no_repick``
     - 1,017
     - 945
   * - ``commit.stage2_restore``
     - 1,224
     - 781
   * - ``commit.overdraw_last``
     - 1,095
     - 743
   * - ``commit.k1_issued``
     - 1,131
     - 1,105
   * - ``commit.charge_select``
     - 1,112
     - 1,132
   * - ``commit.grant_credit``
     - 1,045
     - 990
   * - ``shaper.refilled``
     - 1,308
     - 697
   * - ``shaper.bucket.stored``
     - 1,203
     - 929
   * - ``shaper.selected_level``
     - 1,199
     - 929
   * - ``shaper.pending``
     - 1,278
     - 911
   * - ``shaper.overdrawn``
     - 1,243
     - 638
   * - ``shaper.wake_after``
     - 1,175
     - 908

The ready set, register block and context banks, before and after the
register-write, park, read-data and bank mask changes:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Endpoint
     - Before (ps)
     - After (ps)
   * - ``ready_set.ready``
     - 1,083
     - 1,111
   * - ``ready_set.parked``
     - 1,081
     - 891
   * - ``ready_set.class_mask``
     - 1,032
     - 771
   * - ``ready_set.pointer_bits``
     - 1,189
     - 1,207
   * - ``ready_set.pick_qid``
     - 1,217
     - 1,216
   * - ``ctx_banks.bank_mask``
     - 757
     - 659
   * - ``regs.cdc_rdata``
     - 794
     - 652
   * - ``regs.counters.value``
     - 1,156
     - 434
   * - ``issue.p3_park``
     - 1,311
     - 1,238
   * - ``issue.p3_pass``
     - 1,353
     - 1,225
   * - ``issue.p3_issued``
     - 1,249
     - 1,117
   * - ``issue.p2_no_repick``
     - 1,017
     - 873
   * - ``issue.p3_rearm``
     - 1,071
     - 1,136
   * - ``issue.fetch_credit``
     - 494
     - 501
   * - ``commit.k1_issued``
     - 1,131
     - 1,179
   * - ``commit.grant_credit``
     - 1,045
     - 999
   * - ``window.order``
     - 546
     - 532
   * - ``window.busy``
     - 1,348
     - 1,370
   * - ``window.column_select``
     - 1,005
     - 1,036
   * - ``window.committed``
     - 1,018
     - 1,012
   * - ``shaper.refilled``
     - 1,308
     - 1,374

Before the rework ``commit.charge_select`` was the binary class register
``commit.charge_class``. The same logic can come out about 100 ps apart in
two syntheses, because ABC's area recovery differs from run to run, so single
figures are rough. The rework adds about 7,000 cells (69,504 against 62,500
before), mostly the 32 per-class compares and the kept prefix adders of the
shaper.

The aim is not met yet. What is left in these units is the K0 pick into the
K1 registers and the ``committed`` bits (about 1,000 to 1,130 ps), the
allocator's slot counts (about 1,000 to 1,140 ps), the P2 checks behind the
forwarding merge (about 1,200 to 1,300 ps, which start at the forwarding
selects), and the charged level into the 800 bucket flops, the refill
selection and the wake queue (about 900 to 930 ps).

In the ready set and register block, what is left is the P0 loop (the group
search, the pointer row search and the 32-way multiplexers of the pick, with
the fan-out of the clear to the 1,024 ready bits). The forwarding merge
itself now settles about 500 ps after the clock.

Stage margins
~~~~~~~~~~~~~

Each stage before detailed routing times setup with its own parasitics:
placement with ideal clocks and Steiner wires, the tree with propagated
clocks on the same wires, and global route with the routed guides. All three
use the layer RC of the flow, which is correlated with OpenRCX extraction on
nets over 20 um. An endpoint must show its stage's margin to be expected to
close at sign-off.

The margins are the largest loss of any of the 1,000 worst sign-off endpoints
in run r17h, the first routed run with the correlated RC, rounded up to 5 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - largest loss, r17h (ps)
     - 95% of endpoints (ps)
     - margin (ps)
   * - placement, register and macro inputs
     - 100.4
     - 88.0
     - 105
   * - placement, clock-gate enables
     - 227.8
     - (15 endpoints)
     - 230
   * - clock tree
     - 77.2
     - 57.1
     - 80
   * - global route
     - 38.4
     - 22.2
     - 40

At placement the clocks are ideal. A clock-gate enable is checked against
the gate's own clock pin, which the tree reaches well ahead of the registers,
so these endpoints lost about 160 ps from placement to the tree in r17h.
The largest losses after the tree and after global route are in the ready
set's pointer and ready registers, whose long nets in the 64% region
extract slower than global route estimates them. With the kit's own RC (run r15) the
losses were 337.9, 156.2 and 83.5 ps.

Each stage's setup repair aims at its own margin: 105 ps after placement,
with ideal clocks, 80 ps after the tree and 40 ps after global route
(``flow/margins.mk``). An endpoint that a stage's repair brings to its margin
is then expected to meet setup on the routed database, and the ECO round
mends only what detailed routing alone moved. The clock-gate enables are
repaired to 105 ps at placement and not to their own 230 ps, because their
clocks are built early by the tree and the tree's repair times them as they
are. ``make report-stages`` fails when an endpoint of the 1,000 worst loses
more than its stage margin.

Not every stage reaches its margin. In run r19 the repairs left these
endpoints short:

.. list-table::
   :header-rows: 1

   * - stage
     - endpoints short of the margin
     - worst (ps)
     - registers
   * - placement (105 ps)
     - 144
     - 79.6
     - ``doorbell.write_pidx`` (16), ``commit.charge_select`` (31), ``ready_set.pointer_bits`` (29), ``ready_set.parked`` (31), ``ready_set.ready`` (13), ``ready_set.pick_qid`` (7) and 17 endpoints of eight other registers
   * - clock tree (80 ps)
     - 4
     - 57.9
     - ``issue.p3_park``, ``issue.p3_pass``, ``issue.p3_issued``, ``commit.charge_bytes``
   * - global route (40 ps)
     - 0
     - 42.4
     -

At placement the repair works on 5% of the endpoints under the margin
(``TNS_END_PERCENT``) and stops on the worst when no move gains, so the
endpoints between the worst and the margin are left as placed. The west
inputs (``db_pidx`` into ``doorbell.write_pidx``) carry the 640 ps port
budget through the input buffers and the write enable. After the tree, the
three P3 registers sit behind the P2 checks, which start at the register
file's read data (240 ps after the macro clock) and are already in SLVT
cells, so the repair has no move left on them.

Clocking and floorplan
----------------------

``clk`` is one tree from the north-centre pin. Clock gates sit on the slot
entries (one for the fields written at P3, one for the length), the fetch and
grant queue entries, the snapshot capture register and each macro port.
The enables of the register gates are forced on while the internal reset is
asserted, so that every flop behind them sees the reset clock edges. The
ready set and the order matrix are not gated. ``reg_clk`` drives only the
register port. The nine macros form one row along the south edge, with the
snapshot macro at its centre below the issue pipeline. The floorplan, pins
and power grid are described with the flow.

RTL freeze
----------

The RTL is frozen at commit 98e7c61, with one later change: the port
repairs of commit 279aab0 (handshake bits in the window, port copies of the
resets, and the ``QUEUE_STATE`` write decode), made for a failing test and
reviewed (Kunene-TXSCH design review, section Review of the port repairs).
Any further RTL change needs a reason from a report, a review or a failing
test, and is recorded with that reason.

Every flop is kept in synthesis (``flow/keep_registers.tcl``), so that each
register of the RTL has its own flop for the comparison with the RTL. The
figures below are of the RTL as it stands, synthesized by the flow.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 87,910, of which 12,205 flops, 218 clock gates and 9 macros
   * - area after synthesis (Liberty)
     - 13,533 um2
   * - macro area (LEF)
     - 2,481 um2: eight 8.36 x 33.6 um and one 8.36 x 28.0 um
   * - core
     - 346.842 x 83.43 um (``FROZEN_CORE_SIZE`` in ``flow/physical.mk``),
       48.1% starting utilization
   * - die (outline)
     - 351.162 x 87.750 um, 4.00:1, 30,814.5 um2

The count is well above the requirements' estimate of 50,000 placed
instances, which was made at ``WINDOW_DEPTH`` 48. The ready set alone, with
1,024 ready bits, 1,024 parked bits and their class and group masks, is
about 30,000 cells, and ``WINDOW_DEPTH`` is already at the smallest value the
requirements accept.
