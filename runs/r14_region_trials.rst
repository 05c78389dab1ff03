Ready-set region trials
=======================

Runs r14a to r14c placed the synthesized netlist of run r10 (RTL of commit
98e7c61) again in work folders outside the repository, with the macro row of
run r10 (upright, facing pairs, no rows in the channels) and the flow of
commit de39364, changing only the ready-set region. Each was placed at 4
threads and routed globally by a separate session with the flow's layer
adjustments (M2 0.40, M3 0.30, M4 to M7 0.10) and five congestion rounds.
Slack is at the slow corner with ideal clocks on placement parasitics.

Cause
-----

The congestion map of run r10 put all the overflow over ctx1, ctx2, ctx3 and
the snapshot macro and in columns above them, with none over ctx0 or the east
group. The region of run r10 lay over the west group and took nearly all of
the 48 um above it, so the readers of the west group's read data were placed
east of the snapshot macro. The read data then left the pair channels at pin
height and ran east over the macros, where only M6 is free.

Blocking M6 over every macro for the global router alone (same placement)
moved the overflow to M4 and M2 at the macro edges and raised it to 19,339,
so the fix had to come from the placement.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - ready-set region
     - failing endpoints
     - worst slack (ps)
     - overflow
     - wire (mm)
   * - r10
     - above ctx2 and ctx3, 124 x 42 um at 60%
     - 3,175
     - -314 (``issue.p3_issued``)
     - 15,141
     - n/a
   * - r14a
     - none
     - 177
     - -180 (``issue.p3_park``)
     - 3
     - 1,060
   * - r14b
     - west end, 78 x 82.5 um at 64%
     - 0
     - >= 0
     - 0
     - 946
   * - r14c
     - west end, 71 x 78.5 um, and a band 16 um deep along the north edge over the west group, 60%
     - 1,896
     - -379 (``ready_set.pick_qid``)
     - 82,854
     - 1,411

Worst groups of r14a (``scripts/endpoint_groups.tcl``)::

        1    -180.4 issue.p3_park/D
        1    -170.7 issue.p3_pass/D
       16    -149.9 commit.charge_bytes[*]/D
       32    -147.6 commit.charge_select[*]/D
       31     -37.5 ready_set.pointer_bits[*]/D

Global route of r14b by layer::

   M2    45.52%  M3    46.04%  M4    40.05%
   M5    22.31%  M6    22.93%  M7     2.83%   overflow 0

In r14c the placer packed the rows just above the west macros between the two
boxes, and the overflow came mostly from there (vertical 33,663 in the 80 um
above ctx0 to ctx3). The region of r14b is the floorplan from commit f759fc0
on; run r14 takes it through the flow.
