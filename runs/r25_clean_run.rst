The whole flow from a clean clone, with the tree's leaf nets split
================================================================

Run r25 is the flow of commit 069187f from a fresh clone with an empty build
folder, at 12 threads, on the RTL of commit 279aab0::

   make final NUM_CORES=12
   make signoff NUM_CORES=12
   make views NUM_CORES=12 VIEW_THREADS=3     # beside make signoff

and then, on its final database, ``make report-clock``,
``make report-integration INTEGRATION_RUN=r25`` and ``make layout-image``.

Against run r24 (``r24_clean_run.rst``) the commit adds
``flow/clock_split.tcl`` to the tree stage, right after the far sinks are
moved. The stages before the tree have the same inputs as r24's and gave the
same figures.

Why the leaf nets
-----------------

r24 failed sign-off on the clock-pin slew of 8 pins on the leaf net of
``shaper.bucket[11]``'s gated clock (67.1 ps at TT against 60). Read on
r24's databases:

- the global router keeps the tree to M4 and up only on nets that drive no
  register; a net that reaches a register is routed from M2 like a signal.
  The leaf net of ``shaper.bucket[11]`` (16 flops, 21.5 fF) had 64 of its
  76 um on M2 and M3, and its far pin read 61.1 ps of slew at FF and
  74.8 ps at SS on the flow's extraction, with 19.7 ps of wire delay from a
  driver whose output slew was 21.3 ps;
- over all 1,194 leaf nets, the routed worst pin slew stayed within 5 ps of
  the placement estimate after the tree except on three shaper bucket leaves
  (``bucket[11]``, ``[9]``, ``[25]``: 47.0, 49.2 and 47.4 ps estimated, 74.8,
  63.2 and 61.1 ps routed), which lie among 64 shaper leaf nets of 12 to 16
  flops overlapping in one 25 by 30 um patch. Two of them already read 66 to
  68 ps on the global route; ``bucket[11]`` gained its 25 ps in detailed
  routing;
- timed with the signal layers' wire (M2 and M3), 46 leaf nets read over
  44 ps, among them all three.

``flow/clock_split.tcl`` therefore gives each leaf net over 44 ps a clone of
its driver on the same input net, which takes the half of the loads beyond
the median along the longer side of their box.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - r25
   * - synthesis, floorplan, placement
     - as r24: 87,910 cells; +66.8 ps with ideal clocks after placement repair
   * - tree and repair
     - 7 sinks moved, 46 leaf nets split (worst leaf pin 44.0 ps at SS on M2 and M3 after the split); +41.1 ps setup, hold +7.5 ps; 3,527 hold buffers by the repair and 1,254 by mending
   * - global route and repair
     - +34.3 ps setup, no overflow, 976,167 um; 2,197 hold buffers for the 15 ps margin
   * - detailed route
     - 0 violations, 811,587 um, 1,180,647 vias, 51.4 min, 33.9 GB peak
   * - ECO round
     - setup +17.1 ps, hold +0.4 ps at FF on the round's extraction; 2 hold swaps, hold +5.3 ps
   * - ECO hold round
     - no endpoint within its 5 ps margin, no clock pin over 63 ps and no pin over 300 ps at SS: nothing to change, and the round ends with PASS
   * - fill, final report, GDS
     - passed; setup +17.1 ps at SS, hold +3.4 ps at FF on the flow's extraction

On the global route, the leaf nets' worst pin slew read 48.7 ps at SS
(r24: 80.9 ps on ``clknet_2_2_0_clk`` and 67.8 ps on a shaper leaf). A copy
of r24's build folder (v25) ran the tree and global route of this commit
first and gave the same figures.

Sign-off
--------

``signoff run signoff/txsch.toml --record`` on the final database::

   SIGNOFF PASS txsch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r25
     - r24
   * - setup, worst (``func``, SS)
     - +17.1 ps
     - +41.7 ps
   * - hold, SS / TT / FF
     - +13.2 / +13.0 / +5.3 ps
     - +17.0 / +12.8 / +1.7 ps
   * - clock-pin slew at TT, worst
     - 50.8 ps
     - 67.1 ps, 8 pins over 60 ps
   * - wire
     - 811,588 um
     - 810,784 um
   * - power in the workload, TT
     - 37.9 mW
     - 37.8 mW
   * - static IR drop, VDD / VSS
     - 1.33% / 1.32%
     - 1.33% / 1.32%
   * - DRC, LVS, equivalence, gate-level simulation, mutants
     - pass; survivors 13 and 26
     - pass; survivors 13 and 26

The worst setup path is the pick loop, ``ready_set.ready[395]`` to
``ready_set.pick_qid[1]``: launched at 333.4 ps through
``clkbuf_4_1_0_clk_regs`` and ``clkbuf_6_4__f_clk_regs``, captured at
279.3 ps through ``clkbuf_6_28__f_clk_regs``, one of the level-6 branch
nets that the split halved (9 loads, 5 of them to ``clkbuf_split_31``).

``signoff run signoff/txsch.toml --release`` on the same database, in a run
of its own (``--out`` outside the build's sign-off folder)::

   SIGNOFF PASS txsch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Clock tree
----------

``make report-clock`` on the final database (extracted): ``clk`` insertion
306.5 ps mean at SS (258.9 to 347.2 ps, skew 88.3 ps) and 180.0 ps at FF;
ready-set region skew 41.4 ps at SS and 27.2 ps at FF (r21 28.5 and
20.0 ps), against the pick loop's 25 ps; port registers -21.3 to +13.4 ps
about the mean at SS and -16.7 to +17.4 ps at FF; ``reg_clk`` 150.2 ps,
skew 2.2 ps.

Besides 23 shaper leaves, the split took in 21 level-6 branch nets of the
register tree and two nets of the clock gates' tree, since each of them
drives at least one register or clock gate besides its buffers. The split
is the only change from r24, whose ready-set skew was not measured. By
reasoning, not by a run without it: a branch net that loses half its loads
to a clone drives the rest earlier, which spreads the ready set's leaves and
moves the pick loop's capture; the worst setup path above is captured
through such a net.

Reports and pending rows
------------------------

- Slack correlation: 129 of the 200 worst endpoints by the global-route
  estimate within 30 ps, worst -67.0 ps, mean -23.4 ps, the estimate
  pessimistic; WNS 30.7 ps estimated, 17.1 ps extracted. The check failed
  against its row::

     FAIL (slack_correlation): worse than its pending row: outside 71 over the row's 5; worst_ps 67 over the row's 40.9

  Most of the 71 are input-port paths from ``fetch_cpl_data`` into
  ``window.column_select`` and ``window.committed``. On
  ``window.column_select[23]`` the estimate reads the launch 22.2 ps later
  (the port budget counts from the mean arrival, read later on the
  estimate) and the data 57.3 ps slower than extraction, spread over its six
  stages at 4 to 18 ps each, the most on the port's net and its hold buffer.
  Its capture branch is ``clkbuf_split_28``, the clone of a split level-6
  net, and these paths were not among r24's 200 worst. The row keeps
  release 1.0's 5 outside and r24's worst, 40.9 ps.
- Stage margins: no endpoint of the 1,000 worst sign-off endpoints loses
  more than its stage's margin (largest losses: placement 192.9 ps on a
  clock-gate enable against 230, tree 70.2 ps against 80, global route
  35.2 ps against 40). The check meets its target, and its row is removed.
- Floorplan check after placement repair: ready set 62.4%, register block
  55.8%, every other unit within 55%, as r24; the row keeps these figures.
- RC correlation passes (10,888 nets). SLVT share 14.4% (12,672 of 88,248
  cells), utilization 55.2% of the free rows.
- Scan shift through all 16 chains of the final netlist and the four-state
  reset simulation pass.

``make signoff`` therefore ends with an error: the slack correlation fails,
and two rows stand in ``signoff/pending``.

Views
-----

``make views``: ``check_views_func``, ``check_views_shift`` and
``check_lef`` pass; 768 arcs a corner in ``func`` and 608 in ``shift``,
largest difference 0.000 ps; 265 pins equal to the database.

Protocol models
---------------

``make model`` at commit 6da6b86 (the Murphi models do not read the RTL):
``messages``, ``pipeline`` and ``pipeline_banks`` pass.

Commit cfb281d then limited the split to leaf nets; its run is r26
(``r26_clean_run.rst``).
