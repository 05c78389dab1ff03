Relayout from a clean clone: density, hold margin and the tree's far sinks
==========================================================================

Run r23 is the whole flow on the RTL of commit 279aab0 from fresh clones
with empty build folders, at 12 threads, to rebuild the port repairs'
layout in one run of one commit and to bring the three own-check rows back
to release 1.0's figures (run r20). Three trial clones ran side by side up
to placement; the one kept (r23a, commit f42a8ba) went on to detailed
routing and the ECO round, where it was stopped. What it showed went into
commit 5e38674, run r24 (``r24_clean_run.rst``).

Changes tried
-------------

All trials carry commit 03cb2a4 and 9e34d97:

- ``scripts/stage_slack.tcl`` propagates the clocks before it estimates the
  parasitics. Read the other way round, ``estimate_parasitics -placement``
  gave every clock net no wire, so the tree stage of the stage-margin report
  showed a skew that the stage never had: on run r22's tree database it read
  64.3 ps worst, where the tree stage's own log reads 80.56 ps; in the new
  order it reads 80.56 ps. Recomputed on r22's reports with that one stage
  read in the new order, the endpoints over their margin fall from 98 to 39
  (31 from placement, 7 from the tree, 1 from global route), and the worst
  excess stays 50.0 ps, on ``issue.read_word`` from placement.
- The ready-set region at 62% in place of 64% (``READY_SET_DENSITY``).
- The repair after global route holds hold to 15 ps in place of 10 ps.
- ``signoff/pending`` holds release 1.0's figures again.
- The ECO hold round clears the wires of the nets of every instance within
  5 um of a violation left from the router's second attempt on.

.. list-table::
   :header-rows: 1

   * - trial
     - setting
     - unit densities after global placement (CI's check)
     - after placement repair (``make signoff``'s check)
   * - r23a (commit f42a8ba)
     - ``PLACE_DENSITY`` 0.53
     - ready set 62.2%, register block 54.9%, context banks 49.8%, window 53.1%: passes against the row
     - ready set 62.4%, register block 55.8%, context banks 50.1%, window 53.6%: passes against the row
   * - r23b (commit 9e34d97)
     - ``PLACE_DENSITY`` 0.55
     - ready set 62.9%, register block 56.4%, window 55.2%: fails (window has no figure in the row, ready set over 62.5%)
     - ready set 63.1%, register block 57.8%, window 55.7%: fails
   * - r23c
     - ``PLACE_DENSITY`` 0.52, ready-set region at 61%
     - the floorplan stops: ``FLW-0904``, the region needs 6,752 um2 and 6,745 um2 lie west of the macro row
     -
   * - r23d
     - r23a, with the estimate before global routing taking each wire 1.14 times as long
     - ready set 64.7%, register block 55.8%: fails; stopped after global placement
     -

The r23d setting came from a reading of r22's final database: estimated
with placement parasitics, its 1,000 worst sign-off endpoints read 43.5 ps
more slack on average than extracted (up to 91 ps), and 3.8 ps less with
each wire 1.15 times as long. The longer estimate would bring the placement
and tree stages' slack near sign-off's, but the timing-driven global
placement then packed the ready-set region to 64.7%, so it was dropped. The
stage-margin misses from placement therefore keep this cause.

r23a, stage by stage
--------------------

.. list-table::
   :header-rows: 1

   * - stage
     - r23a
   * - synthesis
     - 87,910 cells, 13,533 um2 (as r21)
   * - floorplan
     - die 351.162 x 87.750 um, ready-set region 81.6 x 81.4 um for 31,795 cells (4,119 um2)
   * - placement and its repair
     - worst slack +66.8 ps with ideal clocks (105 ps aimed at), 1,348 cells resized, 38 buffers
   * - tree and repair
     - +48.5 ps setup, hold +9.95 ps; 3,541 hold buffers by the repair and 1,226 by mending
   * - global route and repair
     - +40.1 ps setup after the setup repair, no overflow, 975,662 um; 2,175 hold buffers for the 15 ps margin (2,248 endpoints under it), worst hold left +12.4 ps at ``ctx_banks.reader[0].early_issued[5]/SI``
   * - detailed route
     - 0 violations after 12 passes, 811,221 um, 49.4 min, 33.9 GB peak; setup +31.5 ps and hold +3.2 ps on the ECO round's extraction (r22: -0.5 ps)
   * - ECO round
     - 2 hold swaps (hold +6.6 ps); the hold round sized up one clock driver and buffered 2 endpoints, and did not route (below)

The ECO hold round sized ``clkbuf_6_13__f_clk_regs`` up to ``BUFx12f``,
since a register clock pin on its net read over 63 ps of slew at SS, and
gave a ``BUFx2`` to ``ready_set.parked[679]/SI`` and
``ctx_banks.reader[0].early_issued[5]/SI``. Its router then:

- stopped on ``DRT-1231`` at ``ready_set.parked[180]/SE`` (attempt 1) and at
  ``ready_set.class_mask[560]/SE`` (attempt 2), each an untouched
  scan-enable pin;
- ended attempt 3 with 94 violations after 60 passes, 79 of them on the
  resized driver's clock net, which the larger cell's new place had cost its
  wires, and 10 against VSS;
- in attempt 4, with the nets of every instance within 5 um of those 94
  violations cleared (6,758 nets), read 16,925 violations after its first
  pass. The run was stopped there.

The clock net was the cause, and a larger driver would not have mended it.
On the routed extraction, read in a session of its own, the worst pin of
that net, the clock pin of ``issue.snapshot_word[50]``, reads at SS:

.. list-table::
   :header-rows: 1

   * - driver
     - slew (ps)
   * - ``BUFx8_ASAP7_75t_L`` (as built)
     - 98.1
   * - ``BUFx8_ASAP7_75t_SL``
     - 89.6
   * - ``BUFx10_ASAP7_75t_L``
     - 87.0
   * - ``BUFx12f_ASAP7_75t_L``
     - 79.4
   * - ``BUFx12f_ASAP7_75t_SL``
     - 74.5

The net, ``clknet_6_13__leaf_clk_regs``, is a level-6 branch of the
``clk`` register tree, driven from x = 78.6 um inside the ready-set region.
Besides 12 leaf buffers within 20 um it drove the snapshot-word flop and the
leaf buffer ``clkbuf_leaf_533_clk_regs`` at x = 166 to 168 um, 98 and 96 um
from the driver. Six more branches of the tree hold a sink more than 75 um
from their driver. Commit 5e38674 moves each such sink to the nearest
branch of its level (``flow/clock_reach.tcl``); on r23a's tree database
seven sinks move, the snapshot-word flop's slew falls from 106.9 to 50.2 ps
on the placement estimate, and its arrival from 332 to 297 ps, in line with
the level. Three sinks of the ``clk`` tree stay, since no other branch of
their level is nearer.

Not run
-------

- r23a's final stage, sign-off and views: the database would have failed
  the clock slew limit, and r24 rebuilds the flow from a clean clone.
- A repeater on the long clock net in the ECO round, in place of the move at
  the tree.
