The whole flow from a clean clone, with the tree's far sinks moved
================================================================

Run r24 is the flow of commit 5e38674 from a fresh clone with an empty build
folder, at 12 threads, on the RTL of commit 279aab0::

   make final NUM_CORES=12
   make signoff NUM_CORES=12
   make views NUM_CORES=12 VIEW_THREADS=3     # beside make signoff

Against run r23a (``r23_relayout.rst``) the commit adds
``flow/clock_reach.tcl`` after the tree, which moves each sink more than
75 um from its branch's driver to the nearest branch of its level, and lets a
pin without an access point restart the ECO hold round's router without
costing one of its five attempts. The stages before the tree have the same
inputs as r23a's and gave the same figures.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - r24
   * - synthesis
     - 87,910 cells, 13,533 um2
   * - floorplan
     - die 351.162 x 87.750 um, ready-set region 81.6 x 81.4 um at 62%
   * - placement and its repair
     - +66.8 ps with ideal clocks (105 ps aimed at); unit densities as r23a
   * - tree and repair
     - 7 sinks moved (as on r23a's tree, ``r23_relayout.rst``); +48.5 ps setup, hold +10.0 ps; 3,503 hold buffers by the repair and 1,195 by mending
   * - global route and repair
     - +40.0 ps setup, no overflow, 975,236 um; 2,136 hold buffers for the 15 ps margin (2,224 endpoints under it)
   * - detailed route
     - 0 violations after 12 passes, 810,784 um, 1,178,968 vias, 47.6 min, 34.1 GB peak
   * - ECO round
     - setup +41.7 ps, hold -4.4 ps at FF on the round's extraction; 3 hold swaps, hold +4.8 ps
   * - ECO hold round
     - stopped in its third attempt (below); the final database has the swaps only
   * - fill, final report, GDS
     - passed

The ECO hold round read setup +41.70 ps and hold +3.39 ps, sized up the leaf
drivers of the clock gates of ``shaper.bucket[9]`` and ``shaper.bucket[11]``
(``BUFx8`` to ``BUFx12f``, for clock pins over 63 ps of slew at SS), and
gave a ``BUFx2`` to four endpoints within its 5 ps margin
(``ready_set.parked[19]``, ``[28]`` and ``[31]``, and
``ctx_banks.bank_mask[59]``, all scan inputs). Its router:

- stopped on ``DRT-1231`` at ``ready_set.parked[531]/SE`` and then at
  ``window.done[34]/SE``, untouched scan-enable pins, each costing a restart;
- ended its first attempt with 59 violations (37 shorts, 18 end-of-line
  keep-outs, 4 others), 54 of them on the two resized drivers' clock nets,
  and its second
  the same 59, since only signal nets lose their wires between attempts;
- was stopped by hand at the start of its third attempt, which had cleared
  6,397 nets: r23a's round, cleared so, had read 16,925 violations after one
  pass. The make target then recorded the round as FAIL and went on with the
  swapped database.

A copy of the build folder (x24) ran the round again with commit 83fb279,
in which a clock net that the round routed also loses its wires between
attempts and every pin that ``DRT-1231`` names loses its net's wires. It
ended its first attempt with 27 violations, all on the two resized drivers'
clock nets (21 on ``shaper.bucket[9]``'s), and its second with the same 27,
and was stopped in its third. Commit eb3e280 reverts the change, so the flow
stays r24's.

Sign-off
--------

``signoff run signoff/txsch.toml --record`` on the final database::

   FAIL  clocks       14 of 16 items passed, 542 s
           fail slew/func/TT: 67.097 ps (at most 60), shaper.bucket[11].stored[12]$_SDFF_PN0_/CLK; 8 of 12203 pins over
           fail slew/shift/TT: 67.097 ps (at most 60), shaper.bucket[11].stored[12]$_SDFF_PN0_/CLK; 8 of 12203 pins over
   SIGNOFF FAIL txsch (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r24
   * - setup, worst (``func``, SS)
     - +41.7 ps
   * - hold, SS / TT / FF (first path of each corner's report, ``func``)
     - +17.0 / +12.8 / +1.7 ps
   * - clock-pin slew at TT
     - 67.1 ps, 8 pins over 60 ps (the two shaper bucket leaf nets whose drivers the ECO hold round sized up)
   * - wire
     - 810,784 um
   * - power in the workload, TT
     - 37.8 mW
   * - static IR drop, VDD / VSS
     - 1.33% / 1.32%
   * - DRC, LVS, equivalence, gate-level simulation
     - pass
   * - mutants
     - pass; survivors 13 and 26

Reports and pending rows
------------------------

- Slack correlation: 191 of the 200 worst endpoints within 30 ps, worst
  -40.9 ps, mean -15.0 ps, the estimate pessimistic; WNS 40.0 ps estimated,
  41.7 ps extracted. The check failed against release 1.0's row::

     FAIL (slack_correlation): worse than its pending row: outside 9 over the row's 5

  The row keeps 5 outside and takes the better worst, 40.9 ps.
- Stage margins, with the tree stage now read with its clock wires: 61 of
  the 1,000 worst sign-off endpoints over their margin, 21 from placement
  (register file write masks of ``ctx_banks.bank[0]``, up to 111.4 ps against
  105), 20 from the tree (up to 98.0 ps against 80) and 20 from global route
  (up to 57.3 ps against 40), 42 of the 61 on parked bits of the ready set.
  The worst excess is 18.0 ps (r20 25.7, r22 57.5). The check failed against
  release 1.0's row::

     FAIL (stage_margins): worse than its pending row: endpoints 61 over the row's 35

  The row keeps 35 endpoints and takes the lower excess, 18.0 ps.
- Floorplan check after placement repair: ready set 62.4%, register block
  55.8%, every other unit within 55%; after global placement 62.2% and
  54.9%. Both pass against release 1.0's row, and the row takes r24's
  figures.
- Scan shift through all 16 chains of the final netlist and the four-state
  reset simulation pass.
- RC correlation passes (10,897 nets). SLVT share 14.2% (12,497 of 88,046
  cells), utilization 55.1% of the free rows.

Views
-----

``make views``: ``check_views_func``, ``check_views_shift`` and
``check_lef`` pass; 768 arcs a corner in ``func`` and 608 in ``shift``,
largest difference 0.000 ps; 265 pins and 15 supply shapes a net on M9 equal
to the database.

Not run
-------

- A clean rerun of a commit whose ECO round routes the two clock drivers:
  no such round was found in this session.
- ``signoff run --release``, since the sign-off fails.
- The Murphi models on the repaired RTL.
- ``make report-clock`` and ``make report-integration`` on r24's database.
