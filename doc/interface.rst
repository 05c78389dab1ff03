Kunene-TXSCH interface
======================

Kunene-TXSCH schedules descriptor fetches for the 1,024 transmit queues of one 400 GbE port. Software and the host driver ring doorbells, the block picks ready queues in round-robin order, issues one descriptor fetch per cycle towards the descriptor fetch engine, and hands each returned descriptor to the packet transmit engine as a transmit grant, in order per queue. This note gives everything that is visible at the ports and registers. Internal structure is in the design plan.

Every signal is synchronous to ``clk`` except the register port, which is synchronous to ``reg_clk``. A valid/ready transfer takes place at a rising ``clk`` edge where both are high. Bits are numbered from 0.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - north
     - Scheduler clock, 859.375 MHz (period 1,164 ps)
   * - ``rst_n``
     - in
     - 1
     - west
     - Scheduler reset, active low, synchronous to ``clk``
   * - ``db_valid``, ``db_ready``
     - in, out
     - 1, 1
     - west
     - Doorbell handshake
   * - ``db_qid``
     - in
     - 10
     - west
     - Queue of the doorbell
   * - ``db_pidx``
     - in
     - 16
     - west
     - New producer index of the queue
   * - ``fetch_req_valid``, ``fetch_req_ready``
     - out, in
     - 1, 1
     - north
     - Descriptor fetch request handshake
   * - ``fetch_req_data``
     - out
     - 48
     - north
     - Fetch request, see below
   * - ``fetch_cpl_valid``
     - in
     - 1
     - north
     - Fetch completion strobe, never back-pressured
   * - ``fetch_cpl_data``
     - in
     - 34
     - north
     - Fetch completion, see below
   * - ``grant_valid``, ``grant_ready``
     - out, in
     - 1, 1
     - south
     - Transmit grant handshake
   * - ``grant_data``
     - out
     - 32
     - south
     - Transmit grant, see below
   * - ``reg_clk``
     - in
     - 1
     - west
     - Register clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - west
     - Register port reset, active low, synchronous to ``reg_clk``
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - west
     - Register request and acknowledge, four-phase
   * - ``reg_we``
     - in
     - 1
     - west
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - west
     - Register word address
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 32, 32
     - west
     - Write and read data
   * - ``scan_en``
     - in
     - 1
     - west
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - west
     - Scan chain inputs and outputs, used only in scan shift

Fields
------

.. list-table:: ``fetch_req_data``
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - tag
     - Window slot of this selection
   * - 15:6
     - qid
     - Queue
   * - 31:16
     - didx
     - Descriptor index to fetch
   * - 47:32
     - pidx
     - Producer index of the queue as the selection saw it

.. list-table:: ``fetch_cpl_data``
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - tag
     - Tag of the request that this completes
   * - 7:6
     - status
     - 0 ok, 1 miss, 2 empty, 3 is taken as miss
   * - 23:8
     - length
     - Descriptor length in bytes (ok only)
   * - 33:24
     - qid
     - Queue of the request, echoed and checked against the slot

.. list-table:: ``grant_data``
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - qid
     - Queue
   * - 15:10
     - tag
     - Tag of the completed fetch
   * - 31:16
     - length
     - Descriptor length in bytes

Queues and descriptors
----------------------

Each queue has a ring of descriptors indexed modulo 65,536. The producer index ``pidx`` is the index one past the last posted descriptor, and the fetch index ``fidx`` is the next descriptor that the block will fetch. A queue has work when it is enabled and ``pidx`` differs from ``fidx``. After reset every queue is disabled, in class 0, with ``pidx``, ``fidx`` and its credit counters at 0.

A doorbell sets the queue's ``pidx`` to ``db_pidx``. It is an absolute index, so a later doorbell of the same queue replaces an earlier one. Doorbells of one queue are performed in the order they were accepted. Before its transfer a doorbell may be changed or withdrawn, and only the values at the transfer count. The producer must only move ``pidx`` forward and must keep it within 65,535 descriptors of the last granted one.

Selection and fetch
~~~~~~~~~~~~~~~~~~~

The block selects queues with work in round-robin order, at most one per cycle, and issues a fetch request for descriptor ``fidx`` of the selected queue, then advances ``fidx``. It does not wait for earlier fetches of the queue to return, so a queue can have many fetches in flight, up to the window of ``SLOTS`` outstanding selections (register ``ID``). A selection is issued only if the queue is enabled, its ring is not empty, its speculative credit debt plus its class estimate is within ``DEBT_LIMIT``, and its class bucket is not overdrawn.

The speculative credit debt of a queue is the sum of the class estimates (64-byte units) of its issued selections that have not yet committed. It is kept modulo 8,192 and read in ``QUEUE_STATE``.

Fetch requests leave in the order they were issued, one per ``fetch_req_ready`` cycle. ``fetch_req_data`` holds still while ``fetch_req_valid`` is high and ``fetch_req_ready`` is low. A low ``fetch_req_ready`` stops new selections after the request queue (8 entries) is full. It never loses a request.

Completions
~~~~~~~~~~~

The fetch engine returns exactly one completion for each request, in any order, at most one per cycle, by a one-cycle pulse of ``fetch_cpl_valid``. The tag of a request is in use from the request's handshake until its completion (and, for an ok completion, until its grant is accepted), so the engine never sees one tag twice in flight. A completion must come in a later cycle than its request's handshake. One in the same cycle or earlier is a completion for a tag not in use.

* ok: the descriptor is done. It commits when every older selection of its queue has committed or been squashed.
* miss or empty: the selection and every younger selection of the same queue are squashed. Their fetches still complete, and those completions are dropped. The queue's ``fidx`` returns to its value before the oldest squashed selection, and the estimates of the squashed selections leave its credit debt, so the missed descriptor is fetched again, and the queue is eligible for selection again within 7 cycles of the completion. An empty status is handled like a miss; the block repeats the fetch when the queue is next selected.

A completion whose selection was already squashed is dropped and frees its tag. A completion whose tag is not in use, or whose qid echo differs from the queue of its tag, is dropped, leaves every queue and slot unchanged, and counts in ``DROP_COUNT``. The tag stays in use until its real completion arrives.

Commit and grants
~~~~~~~~~~~~~~~~~

Commit takes one ok selection per cycle, the oldest of its queue, and charges its length in bytes to the bucket of the class that the selection was issued under. The grant for it is then queued and leaves by ``grant_valid``. For each queue, grants carry the queue's descriptors in index order, each exactly once, with no gap. Grants of different queues may come in any order relative to each other. ``grant_data`` holds still while ``grant_valid`` is high and ``grant_ready`` is low. The tag is freed when the grant is accepted.

A low ``grant_ready`` fills the grant queue, after which commits stop. Completions are still accepted and recorded, and new selections stop once every tag is in use. Nothing is dropped, and traffic continues when ``grant_ready`` rises.

Shaping
~~~~~~~

Each of the 32 classes has a token bucket in bytes. A class with ``CLASS_CFG.shaped`` clear is never charged and never overdrawn. For a shaped class, each commit subtracts the descriptor length. Every 32 cycles the bucket of every class, shaped or not, gains ``CLASS_CFG.rate`` bytes, up to ``CLASS_BURST``. A bucket at or above ``CLASS_BURST`` gains nothing and keeps its level. A bucket below zero is overdrawn.

If a commit leaves the bucket overdrawn, the queue's younger selections are squashed exactly as for a miss, with the committed one kept (it is granted). If the queue has no younger selection, nothing is restored. In both cases the queue is eligible again within 7 cycles of the commit.

A selection that fails the debt or bucket check parks its queue, and a parked queue is not selected until one of the events below makes it eligible again. Eligibility is one bit per queue. The events that come before the queue's next selection give it one selection between them, and an event in the cycle in which the queue is picked makes it eligible again after that pick. Each eligibility is one selection. If the queue's check still fails, that selection issues nothing and the queue parks again.

.. list-table:: Events that make parked queues eligible
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Queues made eligible
   * - Recovery of class c (its bucket turns from overdrawn to non-negative)
     - Every parked queue of each group of 32 queues (``qid[9:5]``) in which a queue has parked on class c since the group was last woken, whatever their own class. The record of those groups is cleared. Other groups are left as they are. Recoveries are taken one class per cycle, in round-robin order.
   * - Write of ``DEBT_LIMIT`` or of any ``CLASS_CFG``, when performed
     - Every parked queue. The record of every group is cleared.
   * - Commit of a selection of a parked queue
     - That queue
   * - Doorbell or ``QUEUE_CFG`` write with enable set, when performed, and a squash
     - That queue, parked or not
   * - Park turned into a set (see below)
     - The parking queue alone, never another queue of its group

A park adds its class to the record of its group, unless the park is turned into a set or the queue is set in the cycle of the park. Only a wake of the group clears its record, so a group can be woken for a class on which none of its queues is parked any more. A park in a group that is woken in the same cycle for another class stands and enters the record after the clear.

A wake-up that coincides with the failing check is not lost, because the park is then turned into a set and the queue is left eligible instead of parked. This happens when, in the cycle of the park or in one of the two cycles before it, the class of the failing selection was woken for a recovery, every parked queue was woken, or a selection of the queue committed. It also happens when, in one of the two cycles before the park, the queue was set: a doorbell or a ``QUEUE_CFG`` write with enable set was performed for it, a squash restored it, or one of its selections was issued with descriptors left in the ring. A set in the cycle of the park makes the queue eligible by itself. A doorbell performed one or two cycles before the park therefore gives the queue two more selections if the queue is picked again by the cycle of the park, one for the doorbell and one for the park, and one selection otherwise.

The cycles are seen at the ports as follows. A doorbell is performed in the last cycle in which ``db_ready`` is low after its handshake. A selection is picked four cycles before its request is offered on ``fetch_req_valid`` when the request queue is empty, and a selection that fails its check parks its queue in the cycle before the one in which its request would have been offered. Under the conditions of Throughput with busy queues in every bank, every cycle holds one selection, so each selection of a woken queue takes a cycle from the busy queues, and one that issues nothing leaves the request port idle for that cycle. With one busy queue, which is picked again while it is in flight, the same holds while the selections of other queues issue nothing and no two of them of different queues are picked in consecutive cycles.

A reset of ``rst_n`` clears every ready and parked bit, every group's record and the record of recent events, so no event before the reset turns a later park into a set. The record of events starts again in the first cycle after the reset.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``:

1. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``, and holds them until ``reg_ack`` is high.
2. The block performs the access in the ``clk`` domain and raises ``reg_ack``. For a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The master lowers ``reg_req``.
4. The block lowers ``reg_ack``. The master may raise the next request once it has seen ``reg_ack`` low.

``reg_ack`` rises only after a write has been performed, so a write that is acknowledged is seen by every later selection. Addresses not in the table read as 0 and ignore writes, and are acknowledged.

.. list-table:: Registers (word addresses)
   :header-rows: 1
   :widths: 14 18 8 60

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - [31:16] 0x5458, [15:8] ``SLOTS``, [7:0] ``WINDOW_DEPTH``
   * - 0x001
     - ``STATUS``
     - RO
     - [0] context clear done
   * - 0x002
     - ``DEBT_LIMIT``
     - RW
     - [12:0] debt limit in 64-byte units, reset 4,095
   * - 0x004
     - ``SELECT_COUNT``
     - RO
     - Selections issued, modulo 2^32
   * - 0x005
     - ``GRANT_COUNT``
     - RO
     - Grants accepted, modulo 2^32
   * - 0x006
     - ``SQUASH_COUNT``
     - RO
     - Squashes acted on (by completion or overdraw), modulo 2^32
   * - 0x007
     - ``DROP_COUNT``
     - RO
     - Completions dropped for an unused tag or a qid mismatch, modulo 2^32
   * - 0x100 + c
     - ``CLASS_CFG[c]``
     - RW
     - [31] shaped, [28:16] estimate in 64-byte units (reset 1), [15:0] rate in bytes per 32 cycles (reset 0)
   * - 0x140 + c
     - ``CLASS_BURST[c]``
     - RW
     - [23:0] bucket ceiling in bytes, reset 0
   * - 0x180 + c
     - ``CLASS_LEVEL[c]``
     - RO
     - Bucket level in bytes, two's complement, sign-extended from bit 24
   * - 0x400 + q
     - ``QUEUE_CFG[q]``
     - RW
     - [31] enable, [20:16] class; reads also return [15:0] ``pidx``
   * - 0x800 + q
     - ``QUEUE_STATE[q]``
     - RO
     - [31:16] ``fidx``, [12:0] credit debt

Bucket levels start at 0 after reset. Register fields not listed read as 0 and ignore writes. A write to an RO register is acknowledged and changes nothing.

A write of ``QUEUE_CFG`` changes only the queue's enable and class. It is performed when it reaches the queue's context bank, with the same bound as a doorbell (see Ordering where requests meet). A write with enable set makes the queue eligible for selection, so a queue whose doorbell came before its enable starts without another doorbell. Selections issued before the write keep the class they were issued under, and their commits charge that class. A queue disabled while it has selections in flight completes and grants them, and is then not selected until it is enabled again.

Reads of ``QUEUE_CFG`` and ``QUEUE_STATE`` return the context as a selection would see it in that cycle, including every write performed earlier. Each such read keeps the queues of its context bank out of selection for one cycle.

A write of ``DEBT_LIMIT`` or of any ``CLASS_CFG`` makes every parked queue eligible again, because a changed limit or estimate can unblock a queue that has nothing in flight.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - A doorbell and a selection of the same queue in one cycle
     - The selection uses the ``pidx`` it read. If it finds the ring empty, the doorbell, once performed, makes the queue eligible again. The new descriptors are issued, at most one selection later.
   * - A doorbell while its queue is being squashed
     - The doorbell's ``pidx`` is kept. The squash changes only ``fidx`` and the credit debt.
   * - Restore, commit, issue write-back, doorbell and register write on one context bank
     - Restore and commit are never delayed. A write-back never meets them. Doorbells and register writes take free cycles, oldest first. Each is performed within 8 cycles plus one cycle for each restore of that bank that falls in the wait, and ``db_ready`` may be low meanwhile.
   * - A register write of a queue's class or enable while it has selections in flight
     - See ``QUEUE_CFG`` above.
   * - Two completions of one queue with miss or empty on adjacent cycles
     - Only the older squash restores. The younger one finds its selection already squashed and does nothing.
   * - An overdrawing commit and a miss of the same queue
     - The older of the two squashed selections is restored from, whichever event came first.
   * - A completion with an unknown, free or squashed tag, or a wrong qid echo
     - See Completions above.
   * - ``grant_ready`` low while completions keep arriving
     - See Commit and grants above.
   * - Register writes of the same register
     - Performed in the order of their handshakes. The port carries one access at a time.

Resets
------

Both resets are synchronous and active low. Each is sampled by a register in its own domain, so the logic enters and leaves reset one cycle after the port.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Every queue context, the ready set, the window, the buckets, the counters and the ``clk``-domain registers return to their reset values. After the reset the block clears the 1,024 queue contexts in 128 cycles, and only then raises ``db_ready`` and sets ``STATUS[0]``.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - The ``reg_clk`` side of the register port returns to idle. A request in flight is dropped without ``reg_ack``. A write in flight may or may not have been performed.
   * - both
     - 4 cycles of each clock, both low at one rising edge of ``reg_clk`` at least
     - Both of the above.

From the cycle after ``rst_n`` is first sampled low until the context clear ends, ``db_ready``, ``fetch_req_valid`` and ``grant_valid`` are low, completions are ignored, and a register request waits. It is performed and acknowledged after the context clear. Completions are taken from the cycle before ``db_ready`` rises. A register access in flight when ``rst_n`` is asserted is acknowledged once. It is performed before the reset, after the context clear, or both, and a write performed before the reset is cleared by it. A fetch request or grant that was offered when the reset began is withdrawn. The fetch engine and the packet transmit engine must be reset with ``rst_n``, or at least return no completion for a request issued before it, because a tag is reused after the reset.

During and after a reset of ``reg_clk`` alone, the ``clk`` side finishes any access it had started, and the ``reg_clk`` side raises no new request into the ``clk`` domain until that access is over. A request that the master holds up through the reset, or raises after it, is then performed once and acknowledged, so a late acknowledge of the dropped request is never taken for a new one.

Throughput
----------

With ``fetch_req_ready`` high, a fetch round trip (request handshake to completion) of at most ``WINDOW_DEPTH`` cycles, ``grant_ready`` high, no squash, and ready queues spread over the eight context banks (a queue's bank is ``qid[2:0]``), the block issues one selection per cycle. This holds with a single busy queue as well. Doorbells and register writes to a bank steal write cycles from it, so they can cost selections of that bank's queues.

Scan
----

In scan shift ``scan_en`` is 1 and both clocks run at 100 MHz. The sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 14 hold the ``clk`` registers and chain 15 the ``reg_clk`` registers. Each flip-flop of the chain has an inverting scan output, so a chain with an odd number of flip-flops inverts the shifted data.
