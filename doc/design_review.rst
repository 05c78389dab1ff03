Design review
=============

The plan was reviewed before any design work, against the requirements only, by working concrete cases through it. Every fault below was shown by a failing case and is fixed in the plan or the specification. None of the fixes eases a requirement. The last column names the testbench run, model or flow run that covers the case.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Queue 5 has descriptors 1 to 3 in flight and is picked again for descriptor 4. A miss on descriptor 1 reaches C1 while the new selection is in P1 or P2. The squash does not see it, so descriptor 4 is fetched, then 1 to 4 again after the restore, and grants come out as 4, 1, 2, 3, 4.
     - From C1 (or K1) until the restore at C4 (or K4) every selection of the squashed queue in P1 to P3 is cancelled: slot returned, no fetch, no write-back, no re-arm.
     - Bench run ``test=squash``, misses 0 to 3 cycles after a pick of the same queue. Pipeline model.
   * - R2
     - high
     - Descriptors 2 and 3 of one queue miss on adjacent cycles. With squashed slots marked dead at C2, the second squash still sees slot 3 live and restores ``fidx`` to 3 after the first restored 2, so descriptor 2 is never fetched again.
     - Squashed slots are marked dead at C1. A squash whose own slot is already dead does nothing.
     - Bench run ``test=squash``, adjacent misses in both orders and an overdraw followed by a younger miss. Pipeline model.
   * - R3
     - high
     - A miss of queue 0x011 (bank 1) is at C0 while P0 picks queue 0x009 (bank 1). A restore reserved two cycles ahead meets the issue write-back on the bank's single write port and the write-back is lost.
     - The bank is reserved at C0 from the echoed qid and the restore is written at C4. Commits reserve at K0 for K4. At most one of restore, commit and write-back reaches a bank in a cycle.
     - Assertion in the context banks (one write per bank per cycle). Bench runs ``test=squash`` and ``test=random``.
   * - R4
     - high
     - Four fetch credits with a six-cycle credit loop give four picks in five cycles. A slot is held for the round trip plus about 12 cycles, so 48 slots give 923 selections per 1,000 cycles at a 44-cycle round trip.
     - The fetch request queue has 8 entries. The window has ``WINDOW_DEPTH + SLOT_OVERHEAD`` slots, at most 64.
     - Bench run ``test=workload``: ``selections_per_kcycle`` at a round trip of ``WINDOW_DEPTH`` and of ``WINDOW_DEPTH + 4``.
   * - R5
     - medium
     - Deep queues of bank 3 keep its write port busy every cycle, so a register write waits without bound. A ``reg_rst_n`` pulse then lets the late acknowledge of that write complete the next request, which is never performed.
     - A doorbell or register write that has waited four cycles reserves its bank through the P0 mask. After ``reg_rst_n``, no request is raised until the synchronized busy flag of the ``clk`` side is low.
     - Bench run ``test=resets``.
   * - R6
     - medium
     - Class 7 is overdrawn with 200 ready queues. Failed bucket checks re-arm, so every round-robin pass picks all 204 queues and class 0 gets about 20 selections per 1,000 cycles.
     - A queue that fails the debt or bucket check is parked and woken by its own commit or by a recovery of its class.
     - Bench run ``test=shaping``.
   * - R7
     - high
     - Miss completions and overdrawing commits both read the single-port snapshot macro, so a run of overdraws pushes a miss restore past 7 cycles.
     - No commit is picked while C0 holds a miss or empty completion.
     - Bench run ``test=squash`` (restore latency printed as a figure). Pipeline model.
   * - R8
     - medium
     - A 40 x 40 um ready-set region overlaps the macro halo, and the east band would run at 98% density against 48% overall.
     - Ready-set region of about 44 x 36 um clear of the halos, window across the centre, commit and shaper partly beside the macro row, no unit region above 55%.
     - Floorplan check in CI (density per unit region after global placement).
   * - R9
     - medium
     - Ungated macro clocks cost 4.6 mW each, about 53 mW in all against the 11 mW the grid was sized for.
     - Each macro's read and write clock is gated by its enable. The straps over the row are sized on the macros' real current.
     - Sign-off ``power`` and ``ir`` on the routed database.
   * - R10
     - low
     - Scan flop clock-to-output, scan mux setup, skew and OCV leave about 915 ps for the P0 loop, not 950.
     - Budget restated as 915 ps. The ready set uses LVT where needed and a compact region.
     - Placed slack of the P0 loop in CI, and after routing.

Cases against the plan found after the first review
---------------------------------------------------

These cases were found by reading the plan and the requirements. Each one held for the plan, and the specification now settles it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - An overdrawing commit of queue Q finds no younger live slot, because Q's next selection is still in P2 and is cancelled. Nothing restores or re-arms Q, so it hangs with posted descriptors until another doorbell.
     - Every squash re-arms its queue at C4 or K4. With no younger slot the snapshot read and the restore are skipped.
     - Bench run ``test=shaping``, overdraw with no younger selection. Pipeline model.
   * - S2
     - high
     - A bucket refill lands between a selection's failing P2 check and its park at P3. The wake-up finds no parked bit, the park lands after it, and the queue hangs.
     - A wake-up of the queue's class, or any set or commit of the queue, in the park's cycle or the two before turns the park into a set of the ready bit.
     - Bench run ``test=shaping``, refill during the check. Pipeline model.
   * - S3
     - medium
     - A doorbell before the enable write: the pick fails the enable check and nothing re-arms the queue when it is enabled.
     - A queue that fails the enable check is left clear. A register write with enable set re-arms the queue when it is performed.
     - Bench run ``test=directed``, doorbell before enable.
   * - S4
     - medium
     - With fewer than four busy queues the ready bit is back only after P3, so one queue gets one selection in four cycles and three queues three in four.
     - When no ready queue is eligible, P0 picks again a queue that is in P1 to P3, oldest first. The forwarded ring check discards surplus picks.
     - Bench run ``test=workload``, one, two and three busy queues.
   * - S5
     - medium
     - Each refill of a rarely recovering class wakes all 1,000 parked queues of another class, and unthrottled queues starve.
     - A 32 x 32 mask per group of 32 queues and per class. A recovery of class c wakes only the groups that hold a queue parked on c. Queues of other classes in such a group park again after one pick each.
     - Bench run ``test=shaping``, class-tagged wake-up.

Review of the settled cases
---------------------------

The settled cases change the plan, so they were reviewed again in the same way, against the requirements and the change only.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - high
     - Queues 5 and 6 are busy. Queue 5 is picked in cycle 0 and re-picked in cycle 2. The write-back of the first selection reaches the bank at the same edge as the second selection's read, and queue 6's selection sits between them in P3, so nothing is forwarded and descriptor f is fetched twice.
     - The P2 merge covers every context write performed at or after the P1 read edge, from every source. The commit wake fires when the committed write is performed.
     - Bench run ``test=workload`` (two busy queues) and ``test=random``. Pipeline model.
   * - C2
     - high
     - Per-queue 5-bit park tags cost about 18,000 instances and 3,450 um2, and the ready-set region grows far beyond its plan.
     - A 32 x 32 group and class mask instead (1,024 flops), as in S5.
     - Cell count at synthesis, recorded in the runs table.
   * - C3
     - high
     - A failed or cancelled selection returns its slot but not its fetch credit. A drained queue re-picked every cycle uses up all 8 credits and the block hangs.
     - Every failed or cancelled selection returns its slot and its credit at P3. An assertion holds the credit count.
     - Bench runs ``test=random`` and ``test=workload`` (drained rings), assertion in the issue unit.
   * - C4
     - medium
     - A drained or disabled queue stays in the re-pick list and is picked every cycle forever.
     - A ring or enable failure at P2 makes the queue's younger selections not re-pickable.
     - Bench run ``test=directed`` (idle after drain), selection count read back.
   * - C5
     - medium
     - A set and a park of one queue in the same cycle have no defined outcome, so an enable write with a new class can be lost.
     - Every set of the queue in the park's cycle or the two before wins over the park. A cancelled selection never parks.
     - Bench run ``test=shaping``.
   * - C6
     - medium
     - A queue parked on its debt with nothing in flight is never woken when ``DEBT_LIMIT`` is raised.
     - A write of ``DEBT_LIMIT`` or of any ``CLASS_CFG`` wakes every parked queue.
     - Bench run ``test=shaping``.
   * - C7
     - medium
     - An aged doorbell keeps meeting commits and restores reserved ahead of it, so the 8-cycle bound fails.
     - The aged write books its bank in the table that commits read. The bound is 8 cycles plus one per restore of that bank in the wait.
     - Bench run ``test=resets`` (bank saturated), bound checked at the doorbell port.
   * - C8
     - medium
     - A busy synchronizer that resets to idle lets a late acknowledge of a dropped write complete the next request.
     - The busy and acknowledge synchronizers are never reset, so they follow the ``clk`` side through ``reg_rst_n`` and no request is raised until it is seen idle. The ``clk`` side captures the request when it accepts it.
     - Bench run ``test=resets``.
   * - C9
     - medium
     - After a reset of ``clk`` alone a completion for a request from before the reset matches a reused tag.
     - The fetch and transmit engines are reset with ``rst_n``, stated as an integration requirement. A pending grant is withdrawn.
     - Integration requirement in the interface note. Not testable at the block's ports.
   * - C10
     - low
     - A gated register skips the synchronous reset because its clock gate is off.
     - Every clock gate is enabled while its domain is in reset.
     - Gate-level simulation from random starts (sign-off ``gatesim``).
   * - C11
     - low
     - A register read of a queue context blocks the whole pick for a cycle.
     - It masks only its own bank for one cycle.
     - Bench run ``test=workload`` (register reads during the measurement).

Review of the overdraw squash at K2
-----------------------------------

The overdraw decision at K1 was the longest path of the block after
placement (run r07), so the squash of an overdraw moved to K2, applied from a
registered overdraw, and a miss or empty completion on the port now stops the
K0 pick of its cycle. The change was reviewed against the requirements and
the change only, case by case, before it was designed in. The cases that hold
(completion squash eligibility in 7 cycles, two overdraws of different queues
in consecutive cycles, an overdraw of a parked queue, a doorbell during K1 to
K5) are not listed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - K1
     - high
     - "The queue's live slots other than the committed one" either leaves the dropped commits B and C unfreed or frees an older held slot of the queue.
     - The K2 squash takes the committed slot's column of the order matrix as of K1, plus a slot of the queue filled at K1, limited to busy and not dead slots.
     - Bench runs ``test=shaping`` and ``test=random`` (overdraws with queued commits of one queue); no directed case.
   * - K2
     - high
     - A dropped commit registers an overdraw of its own, and the second squash restores a younger snapshot over the right one.
     - A dropped commit registers no overdraw and counts no squash. Its bank booking for K5 stays, because it comes from registers, and costs one write cycle.
     - As K1.
   * - K3
     - high
     - The oldest squashed slot is freed at K2 and reallocated while K3 reads its snapshot.
     - No change. A freed slot is taken at P1 and its snapshot written at P3, two cycles later, so the write cannot meet the K3 or C3 read.
     - Argument only.
   * - K4
     - high
     - An ok completion of a slot at C1 in the K2 cycle leaves the slot dead and done, never freed.
     - A completion accepted on a slot in the squash cycle frees it.
     - As K1.
   * - K5
     - high
     - A miss that reaches C1 after K2 has marked its slot dead squashes again.
     - Already held: a completion of a dead slot frees it and squashes nothing.
     - Bench run ``test=squash``.
   * - K6
     - high
     - The K1 fallback to the snapshot of a selection at P3 also counts a selection that another open window cancels.
     - Already held: only a P3 selection that fills its slot counts.
     - As K1.
   * - K7
     - medium
     - The third commit C is picked at K0 in the K2 cycle while K2 frees its slot.
     - K0 skips the slots being squashed in the K2 cycle, so C is not picked.
     - As K1.
   * - K8
     - medium
     - A register write of the queue's class during the overdraw.
     - Already held: the charge uses the class recorded in the slot. Bucket levels are read-only from the register port.
     - Bench run ``test=directed`` (class writes with selections in flight).
   * - K9 to K11
     - medium
     - A restore over a doorbell's pidx, P2 forwarding from a cancelled P3 selection, and the last cycle of the window.
     - Already held: the restore writes only ``fidx`` and ``issued`` with a mask, forwarding takes only performed writes, and the window includes K5.
     - Bench runs ``test=squash`` and ``test=directed``.
   * - K12
     - low
     - The port's completion status now reaches the K0 pick enable without a register.
     - None in the RTL. The path has about 605 ps after the north input budget and is read in the placed timing.
     - Placed timing of each flow run.

Review of the ready-set region at the west end
----------------------------------------------

The plan put the ready-set region above ctx2 and ctx3. There it took the rows
over the west macro group, and the read data of those macros ran east over
them (run r10, global route overflow 15,141). The region moved to the west
end of the core, beside the macro row, over the whole core height at 64%
(runs r14a to r14c). The change was reviewed against the requirements and the
change only, before the flow run that takes it to the GDS. The cases that hold
without action (the pick loop inside the region, the clock tree's longest
path, the outline, pin sides and layers) are not listed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F2, F3
     - medium
     - The picked queue now travels 84 to 160 um east to P0 and the bank address, and the park write and the squash re-enable come back the same way, on clock branches that are no longer common.
     - None in the floorplan. The paths are read at every stage.
     - Stage slack report (``make report-stages``) of run r15.
   * - F4
     - medium
     - The nine bank-mask copies in the region take their inputs from the write reservations above the macro row, up to 154 um away. A register on that path would let a bank-conflicting pick through.
     - None. The path is read at every stage, and no register may be added.
     - As F2.
   * - F5
     - medium
     - A region or a spill of it over the pin channels of ctx0 to ctx3 pushes the readers of their read data east again (run r14c, overflow 82,854).
     - The region's east edge stays west of ctx0's halo. The floorplan script stops if the region does not fit there.
     - ``flow/floorplan.tcl`` (error ``FLW-904``); global route of each run.
   * - F6
     - medium
     - The 6 um between the region and ctx0's halo gives the ready set only about 8% room to grow at 64%.
     - A larger ready set moves the macro row east rather than bending the region. The region is now set at 62%, which leaves about 100 um2 (1.5%) of that room; at 61% the floorplan stops.
     - Floorplan stage of each run (``FLW-904``).
   * - F7
     - medium
     - The region is at 64%, above the plan's bound of 55% for a unit's region.
     - Kept as an exception while detailed routing in the region is clean; set at 62% since the region read 63.6% after placement repair at 64%. Otherwise the region widens to 91 um at 55% and the row moves 13 um east.
     - Unit density check (pending ``floorplan_unit_density``); detailed route of run r15.
   * - F9
     - high
     - The evidence was zero failing endpoints at placement with ideal clocks and placement parasitics, not slack against the stage margins.
     - Slack is read after the tree, after global route and on the routed database.
     - Run r15 and its stage slack report.
   * - F11, F12
     - low
     - Scan chains cross the region's edge, and about 200 nets from the west pins cross the region.
     - None. Shift hold at the fast corner and the region's congestion are read.
     - Hold figures and global route of run r15.
   * - F13, F14
     - medium
     - The region's 3,000 ungated flops make the densest current of the block, and about 100 long nets between the region and the rest run on M5 to M7.
     - None. Drop per rail and the correlation of nets over 20 um are measured.
     - IR figure of the sign-off run; ``make report-rc`` on run r15.

Found in verification
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - V1
     - high
     - Eight queues of group 31 are busy with a fixed round trip of 10 cycles and queue 990 (bank 6) is ready. Each time the round-robin pointer reaches queue 990, a commit has booked bank 6, so the pick takes the next eligible queue and the pointer moves past queue 990, which waited over 3,000 cycles.
     - The pointer stays on the first ready queue at or after it when that queue's bank is booked, and moves past the pick otherwise. A ready queue is picked within 1,024 cycles in which that queue's bank is free.
     - Bench run ``test=directed`` (queue 990 beside eight busy queues of group 31). Unit bench of the ready set (a masked queue keeps its turn).
   * - V2
     - medium
     - A queue that fails its debt or bucket check stays re-pickable from P1 to P3 (the re-pick stop covers only ring and enable failures), so with nothing else ready it is picked every cycle while parked.
     - A failure of any P2 check (ring, enable, debt or bucket) makes the queue's younger in-flight selections not re-pickable.
     - Not visible at the ports, because ``SELECT_COUNT`` counts issued selections only. The ten bench runs pass with the fix; no check observes the re-pick itself.
   * - V3
     - low
     - The interface said that a parked queue is not selected until its class recovers or one of its selections commits. The park mask is kept per group and class, so a recovery also wakes the parked queues of other classes in the same group, which are selected once more and park again, as the plan's Parking and wake-up states. With no count of these selections in the specification, no test can catch a design that makes one more or one fewer (mutants 14 and 92).
     - The interface's Shaping section now states the group wake and that the number of extra selections is not specified. The RTL is unchanged.
     - Finding B4 below, which states the number of these selections and counts them.

Found on the production baseline
--------------------------------

Run r18 signed off, and its database was then held against the requirements
once more before the production baseline. Each case below was worked on r18's
database or reports.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B1
     - high
     - The requirements ask for a 4:1 outline with the long side east-west. r18's core is 340.25 x 85.05 um (4.00:1), but its die, which is the outline the top reads from the abstract, is 344.574 x 89.370 um (3.86:1), and the floorplan check held only the core's aspect.
     - The core is sized so that the die holds the aspect, 351.162 x 87.750 um (4.002:1, 30,814 um2) at 48% starting utilization. The floorplan check holds the die's aspect to 0.5%, its long side east-west and its area to the specification's limit. On r18's placed database it fails with ``die aspect 3.856, expected 4``.
     - ``make check-floorplan`` in CI and in runs r19 and r20 (r20: 351.162 x 87.750 um, 4.002:1, 30,814.5 um2, pass).
   * - B2
     - medium
     - The stage margins (105 ps at placement, 80 ps after the tree, 40 ps after global route) were measured but not repaired to. The flow repaired to 20 ps after the tree and after global route, routing left r18 at -4.2 ps, and three setup swaps of the ECO round took it to +1.3 ps.
     - Each stage's repair aims at its own margin (``flow/margins.mk``), placement included, so that the routed database meets setup before the ECO round.
     - Runs r19 and r20, their stage slack reports and the ECO round's counts. r20 routed at +28.1 ps setup and +1.8 ps hold before the ECO round, which made no setup or hold swap. Placement meets its margin on r20; 29 endpoints lose more than the tree's 80 ps (up to 105.7 ps) and 6 more than global route's 40 ps (up to 52.6 ps), all meeting setup at sign-off, listed as ``stage_margins``.
   * - B3
     - medium
     - r17h's worst setup path (``ready_set.pointer_group[10]`` to ``ready_set.ready[839]``, 15 cells) launched 32 ps after its own capture clock. r18 had 41.4 ps of clock skew across the ready-set region at SS against the pick loop's 25 ps allowance, from the builder's stock settings.
     - Tree settings in ``flow/clock_tree.tcl`` chosen for the region (buffers every 50 um, leaf clusters of 12 within 20 um). ``make report-clock`` prints skew per unit region and at the port registers.
     - ``make report-clock`` on runs r19 and r20. On r18's placement the settings gave 26.7 ps in the region against 39.7 ps with the stock tree. On r20 the region reads 31.7 ps at SS and 24.6 ps at FF, so the 25 ps target is met at FF only; the pick loop closes with +28.1 ps.
   * - B4
     - low
     - Surviving mutants 14 and 92. Queue 611 of group 19 is parked on class 12, which never refills, while queue 769 alone is busy and picked again every cycle. Two doorbells for queue 611 are performed two cycles apart. The first makes the queue eligible, its pick fails the bucket check and parks it, and the second is performed two cycles before that park. The design turns the park into a set, so the queue is selected three times and each selection issues nothing. With the ready set's doorbell history held in reset (mutant 92) the park stands and the queue is selected twice. With bit 22 of the park decode stuck at 1 (mutant 14) the turned park also makes the disabled queue 630 eligible, and one more cycle is taken from queue 769 with no request. The interface left the number of these selections open, so no check counted them.
     - The interface's Shaping section states the wake rule: the queues that each event makes eligible (every parked queue of the groups that recorded the recovered class, the parking queue alone for a park turned into a set), the two cycles of recent events that turn a park into a set, the clear of that record by ``rst_n``, and how the cycles are seen at ``db_ready`` and the request port. The testbench's model keeps the ready and parked bits and the group records by that rule. The RTL is unchanged.
     - Bench run ``test=shaping``: every selection of a parked queue is counted against the model, exactly, through a recovery of class 13 that must wake group 19 alone and through two doorbells of a parked queue 2 to 9 cycles apart. Sign-off ``mutants``: both mutants fail that run (28 of 30 and 20 of 20 caught).

Review of the port repairs
--------------------------

The port repairs change three things. Each window slot now records its fetch
request's handshake in a bit with two delayed copies, all cleared when the
slot is at P3, and C1 accepts a completion only when the copy from two cycles
back is set, that is when the handshake came in an earlier cycle than the
completion. A write to ``QUEUE_STATE`` no longer takes a context access.
``db_ready``, ``fetch_req_valid`` and ``grant_valid`` are gated by registered
copies of ``rst_n``, and ``reg_ack`` by the registered ``reg_rst_n``, so that
no port completes a transfer in the first cycle of logic reset.

We reviewed the change against the interface and the plan only, by working
the cases below through the RTL cycle by cycle. Each case was also run in a
short directed simulation of the block at its ports. That bench is not part
of the project's testbench, so the findings name only project runs as cover.
The sign-off bench (twelve runs and 16 items, ``test=handshakes`` among
them) passes on this RTL. We ran no gate-level simulation and read no timing of
the gated outputs.

In the cases, cycle h is the cycle whose ending edge takes a fetch request,
and a completion on the port in cycle t is at C0 in t + 1 and at C1 in t + 2.
The handshake sets the slot's bit from h + 1, the first copy from h + 2 and
the second from h + 3, so C1 accepts a completion only when t is h + 1 or
later.

.. list-table::
   :header-rows: 1
   :widths: 12 63 25

   * - Case
     - Stimulus and effect
     - Verdict
   * - 1 Shortest round trip
     - The completion is on the port in h + 1 and reaches C1 in h + 3, when the second copy is set. It is accepted. Twenty descriptors at a round trip of one cycle were all granted with ``DROP_COUNT`` at 0.
     - Holds.
   * - 2 Completion in the handshake cycle
     - The completion is on the port in h. At C1 in h + 2 the slot is busy and the first copy is set, but not the second, so the completion is dropped and ``DROP_COUNT`` rises two cycles later (event register, then counter). Busy, dead and done are unchanged. The real completion in h + 3 is accepted and granted with its own length.
     - Holds. The interface did not state the rule (P1).
   * - 3 Completion for an offered request
     - The request is offered with ``fetch_req_ready`` low. Its slot is busy and its three bits are clear. An ok and a miss completion for its tag while it waits are both dropped and counted, and nothing is squashed. The miss still stops the K0 pick in its port cycle and books its bank for C5, as a miss for a free tag always did, which costs one commit cycle and one write cycle. After the handshake the real completion is accepted and granted with its own length.
     - Holds.
   * - 4 Tag reuse
     - One busy queue. The grant of tag T is taken in cycle g, ``free_valid`` is high in g + 1 and the slot is free from g + 2. The next selection takes T at P1 in g + 4 and fills it at P3 in g + 6, which clears the three bits, and its request has its handshake in g + 7. Stale completions for T on the port in g + 1 to g + 4 reach C1 with the slot not busy. Those in g + 5 (P2), g + 6 (P3) and g + 7 (the handshake) reach C1 with the slot busy and the qid equal but the second copy clear. All seven were dropped and counted. The rule before the repair accepted the last three as the new request's completion. The new request's own completion in g + 13 was accepted.
     - Holds. A duplicate after the new handshake cannot be told from the real completion, and the interface excludes it (one completion per request).
   * - 5 Miss squash
     - Three requests of one queue have their handshakes, then ``fetch_req_ready`` stays low for 40 cycles with three more queued. A miss on the oldest marks all six slots dead at C1. The two handshaken victims are freed when their completions reach C1. The queued requests are not withdrawn. They leave when ``fetch_req_ready`` rises, and their completions find the bits set and free the dead slots. The restore fetches all six again, and they were granted in order with ``DROP_COUNT`` unchanged and no slot left busy. Every way of freeing a slot (grant, completion on a dead slot, its own squash, squash of a done slot, completion in the squash cycle) needs an accepted completion, so a slot is never freed while its request is queued or offered, and no tag is issued twice. A dead slot is always freed by its real completion, which comes after the handshake.
     - Holds, provided the fetch engine meets P1.
   * - 6 Overdraw squash at K2
     - Class 0 is shaped with ``CLASS_BURST`` 0 and a rate of 4,096 bytes per 32 cycles, so every commit overdraws. Twelve descriptors, four handshakes, then ``fetch_req_ready`` low for 25 cycles. Each K2 squash frees the done victims at once and leaves the queued ones dead until their completions, which come after their handshakes. A slot filled at P3 in the K1 cycle pushes its request in that cycle, so its handshake is in K2 or later and its completion is accepted as on a dead slot. The run made 12 squashes and 12 grants in index order with their own lengths, with ``DROP_COUNT`` unchanged and no slot left busy.
     - Holds.
   * - 7 Reset with requests in flight
     - The three bits are reset with the rest of the slot state. During the context clear completions are ignored at the port register and not counted. From the cycle before ``db_ready`` rises a completion is looked up, finds no slot busy, and is dropped and counted. A stale completion for a reused tag is now dropped until the new request's handshake. Before the repair it was accepted from the fill on. After that handshake it is still taken, so the requirement on the integration from C9 stands. After a four-cycle reset no slot was busy or requested, the fetch credit was 8, and 30 descriptors were granted with ``DROP_COUNT`` at 0.
     - Holds.
   * - 8 ``QUEUE_STATE`` writes
     - A write to 0x800 to 0xBFF goes from ACCESS to READ without the CONTEXT state, so it books no bank, writes no context and sets no ready bit. Its write strobe matches none of ``DEBT_LIMIT``, ``CLASS_CFG`` and ``CLASS_BURST``, so it wakes nothing. A read of the same range still takes the context access. 0xC00 to 0xFFF decode as before, as unlisted addresses. Writes of 0x0007_1234 and 0x8007_1234 to ``QUEUE_STATE`` of queue 5 (enabled, drained) and queue 6 (never enabled) left ``QUEUE_CFG`` and ``QUEUE_STATE`` of both unchanged. 0xC05 read 0 after a write of all ones, and queue 5 ran normally afterwards.
     - Holds. The interface named only the counters as ignoring writes (P2).
   * - 9 Minimum ``rst_n`` and ``reg_rst_n``
     - See the table and the note below.
     - Holds.
   * - 10 Internal state in the first cycle of reset
     - All three outputs were high and stalled in the cycle whose ending edge first samples ``rst_n`` low. In the next cycle ``fetch_req_ready``, ``grant_ready`` and ``db_valid`` were raised. The ports were low, but inside the issue unit's request pop, the grant queue's pop and the doorbell intake's accept were high, while the window, which takes the handshake from the gated port, saw none. Every control register behind these takes its reset at the end of that cycle (``pop_last``, both credit counts, ``write_valid``, the event registers). Only data registers capture (the doorbell's qid and ``pidx``, ``free_slot``, the heads of both queues, whose clock gates are held on in reset), and each is qualified by a valid bit that is reset. After the clear ``SELECT_COUNT`` and ``GRANT_COUNT`` read 0, ``QUEUE_CFG`` of the doorbell's queue read 0, and traffic ran normally.
     - Holds. Nothing taken inside in that cycle survives the reset.

The handshake outputs through a ``rst_n`` pulse of exactly four cycles are
given below, counted from the cycle after the edge that first samples
``rst_n`` low. The interface asks for all three low from that cycle until the
context clear ends, and for completions to be taken from the cycle before
``db_ready`` rises. Both hold. A transfer at the edge that first samples the
reset is still taken as normal by the logic, which enters reset one cycle
after the port, and the integration requirement on the fetch and transmit
engines covers it.

.. list-table:: Outputs through a four-cycle ``rst_n``
   :header-rows: 1
   :widths: 16 24 34 26

   * - Cycle
     - Logic reset and port copies
     - Registers behind the outputs
     - ``db_ready``, ``fetch_req_valid``, ``grant_valid``
   * - 0
     - asserted
     - as before the reset (high in the run)
     - low
   * - 1 to 3
     - asserted
     - low, cleared at the end of cycle 0
     - low
   * - 4 to 131
     - released
     - low, context clear of rows 0 to 127
     - low
   * - 132
     - released
     - low, clear done, completions taken
     - low
   * - 133
     - released
     - ``db_ready`` high
     - ``db_ready`` high

On the register side, a read of ``ID`` was reset so that the acknowledge
register rises at the edge that first samples ``reg_rst_n`` low. It is high in
the first cycle of the reset while ``reg_ack`` stays low, and it is cleared at
the next edge. The access was performed in the ``clk`` domain and is not
acknowledged, which the Resets section allows for a request in flight. Before
the repair ``reg_ack`` was high in that cycle, so a request in flight could be
acknowledged during ``reg_rst_n``. The request that the master held up
through the reset was performed again once the ``clk`` side was seen idle, and
acknowledged once. No late acknowledge can be taken for a new request,
because a request is still raised only after the never-reset synchronizers
see the ``clk`` side's busy and acknowledge flags low. A write held up in this
way is performed twice, and each perform of a ``QUEUE_CFG`` write with enable
set, or of ``DEBT_LIMIT`` or ``CLASS_CFG``, is a wake-up of its own. The
interface allows this, because the dropped write may have been performed and
the held one is performed once more.

Each gated output is the AND of two registers, so at an edge where the output
register rises and its port copy falls, the port can pulse for a moment after
the edge. A partner that samples the port on the clock, as the interface
requires, never sees it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - medium
     - The interface puts a tag in use from its request's handshake, and its round trip (handshake to completion) has an upper bound only, so a fetch engine may complete a request in the cycle of its handshake. The RTL drops such a completion and counts it in ``DROP_COUNT``, as the plan's C1 stage says. The engine sends nothing more for that request, so its slot stays busy. An ok status never commits and the queue's later descriptors wait behind it, a miss never squashes, and each such request takes one slot out of the window until the next reset.
     - The interface's Completions section states that a completion must come in a later cycle than its request's handshake, and that one in the same cycle or earlier is a completion for a tag not in use.
     - Bench run ``test=handshakes`` holds the RTL to the rule (a completion in the handshake cycle and one while the request is offered are dropped and counted).
   * - P2
     - low
     - The register table marks ``ID``, ``STATUS``, ``CLASS_LEVEL`` and ``QUEUE_STATE`` RO, but the text says only that "the three counters" ignore writes, and the table has four counters (0x004 to 0x007). Until this repair the RTL performed a ``QUEUE_STATE`` write as a ``QUEUE_CFG`` write, and no sentence of the interface ruled that out.
     - The Register port section states that a write to an RO register is acknowledged and changes nothing, in place of the sentence on the counters.
     - Bench run ``test=directed`` writes ``ID``, ``STATUS``, two counters, ``QUEUE_STATE`` and unlisted addresses. No run writes ``CLASS_LEVEL``, which stays open.
