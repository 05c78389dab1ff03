Correlated layer RC, cut in detailed route
==========================================

Run r16 is the frozen RTL (commit 98e7c61) with the flow of commit def4dc0,
through ``make final NUM_CORES=12`` from r15's build folder, every stage
redone. It answers r15's sign-off misses in the flow:

.. list-table::
   :header-rows: 1

   * - r15 miss
     - change in r16
   * - setup -61.5 ps routed, +1.2 ps after global route
     - layer RC in ``flow/rc.tcl`` divided by one plus r15's median error
       per layer, signal estimate from M3 and M4, setup margin 20 ps
   * - hold -12.4 ps at FF
     - hold margin 10 ps, up from 5
   * - 18 register file clock gates at 0.39 to 0.42 ns slew
     - the gates sized to ``ICGx4`` after the scan swap
   * - 14 scan ports without a port buffer
     - a ``BUFx2`` behind every ``scan_in`` and ahead of every ``scan_out``
   * - ``regs.state`` recoded from three bits to five
     - synthesis with ``-nofsm``

Detailed routing was killed by the kernel (signal 9) after 1 h 36 min, at a
peak of 34.6 GB, in its third pass (violations 47,821, 14,343, 12,872). An
ECO trial on r15's routed database ran its own detailed route on the same
machine at the time and held 36 GB (trial v5 below).

Placement, tree and global route
--------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - cells, SLVT share
     - what the stage did
   * - synthesis
     - n/a
     - n/a
     - 86,802, 13,352 um2
     - 11,961 flops; r15 had 86,519 and 13,367 um2
   * - floorplan
     - n/a
     - n/a
     - 48.01% starting utilization
     - 18 clock gates sized, 32 scan port buffers after stitching
   * - clock tree and repair
     - +7.2
     - +9.0
     - 84,890, 12.7%
     - 3,653 hold buffers in repair, 727 in 5 mending rounds
   * - global route and repair
     - +8.0
     - +10.0
     - 85,040, 13.1%
     - 588 cells resized (581 threshold swaps), 21 buffers, 129 hold buffers

Global route ended with no overflow and 967,524 um of wire::

   M2  46.30%  M3  45.48%  M4  41.96%  M5  22.40%  M6  24.15%  M7  2.77%   overflow 0

With the correlated layer RC the repair after global route started from
-23.1 ps (r15 read +1.2 ps at the same point with the kit's RC) and ended at
+8.0 ps, short of the 20 ps margin. Figures on global-route parasitics are
estimates until the routed database is extracted, which this run did not
reach.

Comparison with the RTL
-----------------------

``signoff run signoff/txsch.toml --only rtl -D stage=2_1_floorplan`` on r16's
floorplan database, 1,118 s::

   fail registers: 4110 of 11971 registers' next states differ from the RTL:
        issue.p3_cancel_held, commit.commit_block, ctx_banks.exclusive_mask, ...
   note: 130 registers of the RTL have no partner: ctx_banks.reader[1].early_pidx[14], ...

``regs.state`` now pairs, and the rest is as in r15. The cause is register
folding in synthesis. ``opt_merge`` folds registers with the same D input,
clock and reset into one (``ctx_banks.p2_read_qid`` and
``ctx_banks.reader[0].late_qid`` into ``issue.p2_qid``, the second context
reader's early fields into the first's, ``issue.window_valid[0]`` into
``regs.events[2]``, and others). The comparison pairs none of the folded
copies, so the registers that read them are doubted and every register
behind those is left unproved. A Yosys equivalence of the comparison's
reading of the RTL against the flow's canonicalized RTLIL matched all
59,181 points, so both read the RTL alike.

Run r16k is a synthesis with every flop marked ``keep``
(``flow/keep_registers.tcl``) in a separate build folder, through the
floorplan. The same check took 152 s::

   registers: 12092 of 12092 registers' next states proved equal to the RTL
   macros:    1312 of 1312 macro inputs proved equal to the RTL

It has 12,073 flops against 11,961, and 13,505 um2 against 13,352 (+1.2%).
Its timing was not looked at. The setting is in the flow from commit 90c628f
on, so r16 and r15 were synthesized without it.

ECO trials on r15's routed database
-----------------------------------

Each trial ran a copy of ``flow/eco.tcl`` outside the repository at 3
threads, on r15's router database (setup -61.5 ps, TNS -5.13 ns, hold
-13.6 ps on OpenRCX extraction).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - v3
     - placement estimate set, extraction read again, then ``repair_timing``
     - stopped with ``RSZ-0074`` on the same net as in r15
   * - v4
     - setup repair by sizing, threshold and pin swaps only
       (``-skip_buffering -skip_buffer_removal -skip_gate_cloning``),
       hold mending by odb
     - setup -61.5 to -11.9 ps (TNS -0.012 ns, 2 endpoints) with 617
       threshold swaps, then signal 11 in the hold mending's path query
   * - v5
     - hold mending with the endpoints taken before any slack query, setup
       repair left out to reach the router sooner
     - 25 hold buffers in 2 rounds, hold -13.6 to -12.4 ps, 48 nets to route
       again; the detailed route read all 1,002,992 guides, held 36 GB and
       had 1,855,167 violations at 30% of its first pass, and was stopped
   * - v6
     - threshold swaps only, no new route: each round moves every cell on a
       failing path one flavour faster; a second phase moved cells on short
       paths one flavour slower where their setup slack exceeded 40 ps
     - setup -61.5 to -1.8 ps (1,642 swaps) and +9.1 ps (7 more), hold
       unchanged at -13.6 ps; the hold phase's 13 swaps left hold at -13.6 ps
       and took setup to -4.1 ps

The resizer builds a buffered net from the global route whenever the
parasitics come from routing, and the guides of the routed database do not
reach every pin, so every buffering move stops. v4's signal 11 came from
reading a path after a slack query had updated the timing. v5 shows that a
detailed route on the routed block does not stay incremental here, and that
it needs the memory of a full route. The ECO round of the flow is v6's setup
phase alone (commit d5d150d): swaps keep every pin and wire, so nothing is
routed again. A cell is made faster only where its own hold slack exceeds
20 ps.
