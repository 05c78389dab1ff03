Placed timing after the K2 squash, and the ready-set region
===========================================================

Run r09 is the RTL of commit 98e7c61 (overdraw squash at K2, reworked
shaper, registered register-access compares) through placement and into the
clock-tree repair, which was stopped. Run r09a is the same synthesized
netlist placed again with the ready-set region at 60% instead of 45%, in a
work folder outside the repository, followed by a global route of the placed
database.

Synthesis gave 86,519 cells and 13,367 um2.

Placed setup (slow corner, ideal clocks, ``make report-endpoints``):

.. list-table::
   :header-rows: 1

   * - endpoint group
     - r07
     - r09
     - r09a
   * - worst
     - -687 (``window.busy``)
     - -427 (``ready_set.pick_qid``)
     - -204 (``issue.p3_park``)
   * - overdraw squash (window, issue fetch queue, shaper)
     - -687 to -444
     - met
     - met
   * - ``ready_set.pick_qid``
     - -184
     - -427
     - met
   * - ``ready_set.ready``
     - -148
     - -337
     - -46
   * - ``issue.p3_pass``, ``p3_park``, ``p3_issued``
     - -499 to -469
     - -135 to -122
     - -204 to -183
   * - failing endpoints
     - 11,532
     - 2,570
     - 1,516

The overdraw paths are gone. In r09 the ready-set region ran 190 um along
the macro row, and the pick path from ``ready[226]`` to ``pick_qid[3]``
carried about 600 ps of wire and placement buffers in its 1,532 ps. Packing
the region at 60% made it about 124 um wide and brought the pick to -45 ps.
The issue P2 checks behind the forwarding merge are now the worst paths.

Global routing of the r09a placement (no clock tree, layer adjustments of
the flow) ended with an overflow of 19,775, almost all east-west (M4 11,302,
M6 4,797, M2 3,604) and almost all over the four central register files
(ctx1 to ctx3 and the snapshot macro). Cells placed in the channels between
the macros were wired across them, where only M6 runs east-west. The
channels now get partial placement blockages. Lower layer adjustments (0.1
on M4 to M7, 0.4 on M2) took the overflow to 4,790 on the same placement;
they are not used, since they move the problem to detailed routing.

The unit regions after global placement of r09a were at 63.2% (commit),
59.2% (issue) and 59.7% (ready set) against the check's 55%.
