The whole flow from a clean clone, with only the tree's leaf nets split
======================================================================

Run r26 is the flow of commit cfb281d from a fresh clone with an empty build
folder, at 12 threads, on the RTL of commit 279aab0::

   make final NUM_CORES=12
   make signoff NUM_CORES=12
   make views NUM_CORES=12 VIEW_THREADS=3     # beside make signoff

and then, on its final database, ``make report-clock``,
``make report-integration INTEGRATION_RUN=r26`` and ``make layout-image``.

Against run r25 (``r25_clean_run.rst``) the commit limits the split at the
tree stage (``flow/clock_split.tcl``) to leaf nets, those whose loads are
mostly registers, clock gates or macros. r25 had also split 21 level-6
branch nets of the register tree, each of which drives one register besides
its buffers; its ready set then spread 41.4 ps at SS, its worst setup path
was captured through a halved branch, and 71 endpoints fell outside the
slack correlation, most of them port paths into the window captured through
another. On r26's tree
the rule splits 24 of 1,146 leaf nets: the 23 shaper bucket leaves over
44 ps and ``clknet_leaf_26_clk``, whose four loads are no buffers. The stages
before the tree have the same inputs as r24's and r25's and gave the same
figures.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - r26
     - r25
   * - synthesis, floorplan, placement
     - as r24: 87,910 cells; +66.8 ps with ideal clocks after placement repair
     - the same
   * - tree and repair
     - 7 sinks moved, 24 leaf nets split (worst leaf pin 44.0 ps at SS on M2 and M3 after the split); +49.0 ps setup, hold +9.9 ps; 3,406 hold buffers by the repair and 1,169 by mending
     - 46 nets split; +41.1 ps, hold +7.5 ps
   * - global route and repair
     - +40.4 ps setup, no overflow, 975,509 um; 2,291 hold buffers for the 15 ps margin
     - +34.3 ps, 976,167 um, 2,197 hold buffers
   * - detailed route
     - 0 violations, 811,182 um, 1,178,263 vias, 57.9 min, 34.5 GB peak
     - 811,587 um, 51.4 min
   * - ECO round
     - setup +33.4 ps, hold -0.4 ps at FF on the round's extraction; 6 hold swaps, hold +6.7 ps
     - +17.1 ps; 2 swaps
   * - ECO hold round
     - no endpoint within its 5 ps margin, no clock pin over 63 ps and no pin over 300 ps at SS: nothing to change, and the round ends with PASS
     - the same
   * - fill, final report, GDS
     - passed
     - passed

Sign-off
--------

``signoff run signoff/txsch.toml --record`` on the final database::

   SIGNOFF PASS txsch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r26
     - r25
   * - setup, worst (``func``, SS)
     - +33.4 ps
     - +17.1 ps
   * - hold, SS / TT / FF
     - +16.6 / +13.1 / +6.7 ps
     - +13.2 / +13.0 / +5.3 ps
   * - clock-pin slew at TT, worst
     - 50.7 ps
     - 50.8 ps
   * - wire
     - 811,182 um
     - 811,588 um
   * - power in the workload, TT
     - 37.8 mW
     - 37.9 mW
   * - static IR drop, VDD / VSS
     - 1.33% / 1.32%
     - 1.33% / 1.32%
   * - DRC, LVS, equivalence, gate-level simulation, mutants
     - pass; survivors 13 and 26
     - pass; survivors 13 and 26

Clock tree
----------

``make report-clock`` on the final database (extracted): ``clk`` insertion
304.0 ps mean at SS (250.2 to 338.4 ps, skew 88.2 ps) and 177.6 ps at FF;
ready-set region skew 31.9 ps at SS and 19.7 ps at FF (r25 41.4 and
27.2 ps), against the pick loop's 25 ps; port registers -22.8 to +17.2 ps
about the mean at SS and -15.3 to +12.5 ps at FF; ``reg_clk`` 139.6 ps,
skew 2.2 ps.

Reports and pending rows
------------------------

- Slack correlation: 189 of the 200 worst endpoints by the global-route
  estimate within 30 ps, worst -32.8 ps, mean -14.0 ps, the estimate
  pessimistic; WNS 40.4 ps estimated, 33.4 ps extracted. Ten of the 11
  outside are write-mask pins of ``ctx_banks.bank[1]`` at -30.1 to
  -30.4 ps, the eleventh ``shaper.wake_class[3]`` at -32.8 ps. The check
  failed against its row::

     FAIL (slack_correlation): worse than its pending row: outside 11 over the row's 5

  The row keeps release 1.0's 5 outside and takes the lower worst, 32.8 ps.
- Stage margins: 12 of the 1,000 worst sign-off endpoints over their
  margin, 6 parked bits of the ready set from the tree (up to 82.6 ps
  against 80) and 6 ready bits from global route (up to 43.7 ps against
  40), worst excess 3.7 ps (release 1.0: 35 endpoints, 25.7 ps). r26's own
  tree still had the row of 35 endpoints and 18.0 ps, so ``make signoff``
  printed::

     PENDING (stage_margins): endpoints 12 (row 35), excess_ps 3.7 (row 18), untimed 0 (row 0)

  r25 met the target with no endpoint over, and its record removed the row.
  A row is not raised again after a run did better, so the check fails on
  r26's figures and no row stands for it.
- Floorplan check after placement repair: ready set 62.4%, register block
  55.8%, every other unit within 55%, as r24 and r25; the row keeps these
  figures.
- RC correlation passes (10,885 nets). SLVT share 14.3% (12,556 of 88,103
  cells), utilization 55.1% of the free rows.
- Scan shift through all 16 chains of the final netlist and the four-state
  reset simulation pass.

``make signoff`` therefore ends with an error: the slack correlation and
the stage margins fail, and two rows stand in ``signoff/pending``.

Views
-----

``make views``: ``check_views_func``, ``check_views_shift`` and
``check_lef`` pass; 768 arcs a corner in ``func`` and 608 in ``shift``,
largest difference 0.000 ps; 265 pins and 15 supply shapes a net on M9 equal
to the database.
