Closure on the production baseline
==================================

Run r19 is the whole flow from a fresh clone with an empty build folder at
12 threads: ``make synth`` at commit db5cc23, then ``make place``,
``make global-route`` and ``make final`` with the clone moved on as the
flow settings below were committed, and ``make signoff``. Nothing was run by
hand between the stages. The RTL is the frozen RTL of r18. What changed
against r18:

- the die, not the core, is cut at 4:1 (``flow/core_size.tcl``), and the
  floorplan check holds the die's aspect and the die-area limit
- each stage's repair aims at its own setup margin (``flow/margins.mk``):
  105 ps after placement (``flow/place_repair.tcl``, new), 80 ps after the
  tree and 40 ps after global route, where r18 repaired to 20 ps after the
  tree and global route and not at all at placement
- the tree's settings (``flow/clock_tree.tcl``): buffers every 50 um and leaf
  clusters of 12 sinks within 20 um
- the ECO round buffers hold endpoints within 5 ps of a miss and sizes up
  leaf clock drivers whose pins exceed 63 ps of slew at SS (both added
  during this run, see below)
- the testbench's shaping run counts every selection of a parked queue
  against the model

The floorplan check, run on r18's placed database, fails as it should::

   die 344.574 x 89.370 um, aspect 3.856, area 30794.6 um2 (limit 30850)
   FAIL: die aspect 3.856, expected 4

On r19 it passes with the die at 351.162 x 87.750 um (4.002:1, 30,814.5 um2)
and the core at 346.842 x 83.43 um, 48.0% starting utilization.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - r18
     - r19
   * - placement repair
     - none
     - worst slack -28.7 to +83.8 ps (ideal clocks), 1,181 cells resized, 38 buffers, 45 s
   * - endpoints under the placement margin (105 ps)
     - 1,191, 5 of them negative
     - 144, worst +79.6 ps
   * - tree and repair
     - +18.5 ps setup, 3,498 hold buffers and 711 mended, 20 min
     - +48.6 ps setup (80 ps aimed at, 4 endpoints short), 3,699 hold buffers and 1,041 mended, 22 min
   * - global route and repair
     - +19.9 ps, no overflow, 972,296 um
     - +42.4 ps (40 ps aimed at), no overflow, 974,433 um, 8.5 min
   * - detailed route
     - 0 violations, -4.2 ps setup, -1.7 ps hold
     - 0 violations, +29.9 ps setup, +1.5 ps hold, 1 h 23 min
   * - ECO round, setup and hold swaps
     - 3 setup swaps, 1 hold swap
     - none needed
   * - ECO round, routed buffers
     - 1 hold buffer
     - second round: 7 hold buffers; third round: 8 hold buffers and 2 leaf
       clock drivers sized up, not finished (see below)

The endpoints that each repair left short of its margin are named in the
specification (Kunene-TXSCH design plan, section Stage margins).

ECO round
---------

Detailed routing left setup at +29.9 ps, so no threshold swap was needed.
The first ``make signoff`` of r19 found two things that the round had let
through, and both were fixed in the round's script, which then ran again on
the router's database:

- Hold at FF read -2.19 ps in the final report (a scan input's path into
  ``ready_set.parked[820]``), where the round had read +0.37 ps on the
  router's extraction. The round now buffers every endpoint within 5 ps of a
  miss, which took seven scan inputs of ``ready_set.parked``.
- Sign-off's clock slew at TT read 62.2 ps against 60 ps on five flops of
  ``shaper.bucket[7]`` and on ``reg_reset_n``, behind two ``BUFx8`` leaf
  drivers with long wires. An SLVT ``BUFx8`` gave 60.4 ps and ``BUFx12f``
  57.6 ps at TT on the routed wire, so the round now sizes such drivers up
  to ``BUFx12f`` and routes their nets again.

The first sign-off run's other groups all passed (27 of 28, clocks
failing), and its reports are those quoted for slack correlation and stage
margins below unless stated.

The third round, with both fixes, had chosen its edits (two leaf clock
drivers to ``BUFx12f`` and eight hold buffers) and was routing them when the
machine was replaced. The build folder, and with it r19's databases, its
sign-off report and its logs, was lost. r19 therefore has no final database
and no passing sign-off; its figures here were read from its logs and
reports before the loss. Run r20 (``runs/r20_closure.rst``) is the same flow
rebuilt from a clean clone at the commit that holds both fixes.

Sign-off
--------

The first sign-off run, on the database of the first ECO round, read
SIGNOFF FAIL, with ``clocks`` the only failing group (TT clock slew, above).
It was not recorded with ``--record``, and no later sign-off of r19 ran.

Clock tree
----------

``make report-clock`` on the final database (SS, extracted):

.. list-table::
   :header-rows: 1

   * - figure
     - r18
     - r19
   * - ``clk`` insertion, mean
     - 315.5 ps
     - 309.5 ps
   * - skew over all ``clk`` registers
     - 80.8 ps
     - 87.9 ps
   * - skew in the ready-set region
     - 41.4 ps
     - 31.9 ps (24.4 ps at FF)
   * - skew in the register block
     - 44.5 ps
     - 30.5 ps
   * - port registers against the ``clk`` mean
     - -47.5 to +18.1 ps
     - -15.2 to +34.0 ps
   * - clock power in the workload
     - 8.2 mW
     - 6.1 mW

The ready set's 31.9 ps is still over the pick loop's 25 ps at SS, though
the loop now has the slack to carry it (the worst ready-set endpoint ends at
+29.9 ps). The tree's settings were chosen on r18's placement, and no
further setting was tried on r19's.

Reports
-------

- Stage margins (``make report-stages``) fail: 35 of the 1,000 worst
  sign-off endpoints lose more than their margin, 1 from placement
  (105.4 ps), 27 from the tree (up to 107.5 ps, on clock-gate enables of
  ``commit.grant_entry`` and ``shaper.bucket``, ready bits and the write
  mask of ``ctx_banks.bank[7]``) and 7 from global route (up to 52.0 ps, on
  ready and parked bits). Every one still meets setup at sign-off by
  29.9 ps or more. The margins were drawn from r17h, whose tree and repair
  differ, and they are listed as a miss (``stage_margins``).
- Slack correlation: 195 of the 200 worst endpoints within 30 ps (r18: 188),
  worst -41.8 ps, mean -0.7 ps. Still pending, with the cause located in
  ``r18_estimate_split.rst``.
- RC correlation, SLVT share (12.7%), scan shift through all 16 chains on
  the final netlist, the four-state reset simulation and the floorplan check
  pass. The floorplan check lists the unit densities as pending (ready set
  62.5%, register block 57.7%, context banks 56.1%).

Not run
-------

- No further tree setting on r19's own placement, and no duplicated pointer
  register, since the pick loop closes with the tree as it is.
