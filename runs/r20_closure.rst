Closure on the production baseline, clean rebuild
=================================================

Run r20 is the whole flow from a fresh clone of commit fd67eb5 with an empty
build folder, at 12 threads: ``make final NUM_CORES=12``, then
``make signoff NUM_CORES=12`` and ``make views NUM_CORES=12`` on its final
database. Nothing was run by hand between the stages. The RTL is the frozen
RTL of commit 98e7c61, as in r18. The flow is r19's (``r19_closure.rst``),
whose database was lost before its fixed ECO round had routed: the die cut
at 4:1, each stage's repair aimed at its own margin (``flow/margins.mk``),
the tree settings of ``flow/clock_tree.tcl``, and the ECO round that buffers
hold endpoints within 5 ps of a miss and sizes up leaf clock drivers of pins
over 63 ps of slew at SS.

Up to detailed routing r20 repeats r19 figure for figure (placement repair,
tree and global-route slack, global-route wire length), as a fixed thread
count should give. Detailed routing took 2 h 42 min against r19's 1 h 23 min
on this machine, with 14 iterations to no violation, and ended 1.8 ps
worse in setup than r19's (+28.1 against +29.9 ps).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - r18
     - r20
     - r20 time
   * - synthesis
     - 88,338 cells, 12,073 flops, 13,505 um2
     - the same
     - 8 min
   * - floorplan
     - die 344.574 x 89.370 um (3.86:1), core 340.25 x 85.05 um
     - die 351.162 x 87.750 um (4.00:1, 30,814.5 um2), core 346.842 x 83.43 um
     - 4 min
   * - placement and its repair
     - no repair
     - worst slack -28.7 to +83.8 ps (ideal clocks, 105 ps aimed at), 1,181 cells resized, 38 buffers
     - 17 min
   * - tree and repair
     - +18.5 ps setup (20 ps aimed at)
     - +48.6 ps setup (80 ps aimed at)
     - 32 min
   * - global route and repair
     - +19.9 ps (20 ps aimed at), no overflow, 972,296 um
     - +42.4 ps (40 ps aimed at), no overflow, 974,433 um, 249 hold buffers
     - 14 min
   * - detailed route
     - 0 violations, -4.2 ps setup, -1.7 ps hold
     - 0 violations after 14 iterations, 807,745 um on M2 to M7, +28.1 ps setup, +1.8 ps hold
     - 2 h 42 min, 34.5 GB peak
   * - ECO round
     - 3 setup swaps, 1 hold swap, 1 hold buffer
     - no setup or hold swap; 7 hold buffers and 2 leaf clock drivers sized up to ``BUFx12f``, routed with no violation
     - 54 min
   * - fill, final report, GDS
     -
     -
     - 10 min

The tree and global route took longer than in r19 (22 and 8.5 min), since
the project's CI ran beside them on the same machine.

The ECO round's lines. Detailed routing alone met setup and hold at every
corner, so the round had nothing to swap, and its hold round buffered the
endpoints within its 5 ps margin and sized up the two leaf clock drivers
over 63 ps of slew at SS::

   eco: routed setup WNS 28.1 ps, TNS 0.0 ps; hold WNS 1.8 ps
   eco: 0 setup swaps
   eco: 0 hold swaps
   eco hold: routed setup WNS 28.08 ps, hold WNS 0.66 ps
   eco hold: clock driver clkbuf_3_0__f_reg_clk from BUFx8_ASAP7_75t_L to BUFx12f_ASAP7_75t_L
   eco hold: clock driver clkbuf_1_0__f_shaper.bucket[7].level_gate.gated_clk from BUFx8_ASAP7_75t_L to BUFx12f_ASAP7_75t_L
   eco hold: 7 endpoints under 5 ps of hold slack: {ready_set.parked[820]$_SDFF_PN0_/SI} ... {reg_port.cdc_wdata[31]$_DFFE_PP_/SI}
   eco hold: estimate with 9 buffers, setup WNS 28.08 ps, hold WNS 5.24 ps
   eco hold: 9 buffers routed with no violation, 2 of them clock drivers

The final report (``6_timing_by_corner.rpt``)::

   slow max worst slack 28.084091
   slow min worst slack 10.626361
   fast max worst slack 280.648621
   fast min worst slack 4.245646

Against r18, the routed database meets setup by itself (+28.1 ps, where
r18's routing left -4.2 ps and needed three setup swaps), which is what the
repair to each stage's margin was for.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/txsch.toml -j 12 --record``::

   SIGNOFF PASS txsch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r18
     - r20
   * - setup, SS / TT / FF (``func``)
     - +1.3 / +179 / +251 ps
     - +28.1 / +214.4 / +276.3 ps
   * - hold, SS / TT / FF
     - +7.0 / +8.3 / +0.7 ps
     - +10.6 / +9.8 / +5.2 ps
   * - setup in ``shift``, SS
     - +4.36 ns
     - +4.44 ns
   * - die area
     - 30,794.6 um2 (3.86:1)
     - 30,814.5 um2 (4.00:1), goal at most 30,850 um2
   * - wire
     - 804,518 um
     - 807,790 um
   * - power in the workload, TT
     - 39.6 mW
     - 37.5 mW
   * - static IR drop, VDD / VSS
     - 1.35% / 1.38%
     - 1.33% / 1.32%
   * - mutants, all / control
     - 27 of 30 / 19 of 20
     - 28 of 30 / 20 of 20
   * - line and branch coverage
     - 100% / 100%
     - 100% / 100%

The clocks group, which failed r19's first sign-off on TT clock slew, passes
after the round's two clock drivers. The figures are recorded in
``runs/signoff.csv``.

Clock tree
----------

``make report-clock`` on the final database (extracted):

.. list-table::
   :header-rows: 1

   * - figure
     - r18, SS
     - r20, SS
     - r20, FF
   * - ``clk`` insertion, mean
     - 315.5 ps
     - 309.6 ps (267.2 to 354.6)
     - 181.7 ps
   * - skew over all ``clk`` registers
     - 80.8 ps
     - 87.3 ps
     - 65.2 ps
   * - skew in the ready-set region
     - 41.4 ps
     - 31.7 ps
     - 24.6 ps
   * - skew in the register block
     - 44.5 ps
     - 30.7 ps
     - 20.3 ps
   * - port registers against the ``clk`` mean
     - -47.5 to +18.1 ps
     - -15.4 to +34.0 ps
     - -14.1 to +29.8 ps
   * - ``reg_clk`` insertion and skew
     - 151.4 ps, 21.4 ps
     - 137.5 ps, 15.0 ps
     - 81.3 ps, 12.6 ps

The pick loop's budget allows 25 ps of skew in the ready set and 25 ps
either side of the mean at the port registers (Implementation flow, section
Clock tree and repair). The ready set reads 31.7 ps at SS and 24.6 ps at FF, and the
port registers reach +34.0 ps at SS, so the target is met at FF and missed
at SS, though the loop closes with it (the worst setup endpoint has
+28.1 ps). The tree's settings were chosen on r18's placement, and no
further setting was tried on r20's.

Reports
-------

From ``make signoff`` on the final database:

- Stage margins (``make report-stages``) fail: 35 of the 1,000 worst
  sign-off endpoints lose more than their margin, none from placement, 29
  from the tree (up to 105.7 ps, on clock-gate enables of
  ``commit.grant_entry`` and ``shaper.bucket``, ready and parked bits and the
  write mask of ``ctx_banks.bank[7]``) and 6 from global route (up to
  52.6 ps, on ready and parked bits). Every one still meets setup at sign-off
  by 28.1 ps or more. Largest losses: placement 163.5 ps (a clock-gate
  enable, under its 230 ps), tree 105.7 ps, global route 52.6 ps (r18: 101.0,
  73.6 and 34.6 ps). Listed as a miss (``stage_margins``).
- Slack correlation: 195 of the 200 worst endpoints within 30 ps (r18: 188),
  worst -41.4 ps, mean -0.3 ps; WNS 42.4 ps estimated at global route and
  28.1 ps extracted. Still pending, with the cause located in
  ``r18_estimate_split.rst``.
- RC correlation passes (median C error -0.4% to +3.9% per layer, R +8.4%
  on M2 and within 4% above). SLVT share 12.7% (11,080 of 87,061 cells),
  utilization of the free rows 54.5%.
- Scan shift through all 16 chains of the final netlist (12,071 scan flops, all on chains) and the four-state reset simulation pass. The floorplan check on r20's placement: die 351.162 x 87.750 um, aspect 4.002, area 30,814.5 um2 against 30,850 um2; it passes, with the unit densities listed as pending (ready set 62.5%, register block 57.7%, context banks 56.1% after global placement). ``make signoff`` exits with an error because the stage-margin report fails, as listed.

Views
-----

``make views`` wrote the views per mode and corner and read them back:
every arc of the SS and FF models on two instances against the block's own
timing (768 arcs a corner in ``func``, 608 in ``shift``, largest difference
0.009 ps against the 2.0 ps tolerance), and the abstract's 265 pins, its
obstructions on M1 to M9 and its 15 supply pins on M9 for each net against
the routed database: ``check_views_func``, ``check_views_shift`` and
``check_lef`` pass.

Release
-------

``signoff run signoff/txsch.toml --release --out build/signoff-release -j 10``
on the same final database, after ``make signoff`` had recorded its figures,
printed::

   SIGNOFF PASS txsch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``record`` group compared the run's 30 figures with ``runs/signoff.csv``
and passed. The release bars do not cover the project's own reports, so the
three rows of ``signoff/pending`` still stand against a full sign-off.

Not run
-------

- No further tree setting on r20's placement, and no duplicated pointer
  register, since the pick loop closes with the tree as it is.
