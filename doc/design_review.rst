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
