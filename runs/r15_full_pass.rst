Full pass on the west-end region
================================

Run r15 is the RTL of commit 98e7c61 with the flow of commit 33fa8ea (ready
set in its region at the west end, hold mending after the tree), through
``make final NUM_CORES=8`` from an empty build folder. Run r14 was the same
flow; it was cut off in detailed routing when its machine was replaced, and
its stages up to global route gave the same figures as r15's.

Placement, tree and global route
--------------------------------

Setup is at the slow corner, hold at the fast one, both on placement
parasitics up to the tree and on global-route parasitics after global route.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - cells, SLVT share
     - what the stage did
   * - placed (ideal clocks)
     - +1.5
     - 0
     - -9.1
     - n/a
     - ``make report-timing``
   * - clock tree and repair
     - +0.2
     - 0
     - -0.2
     - 83,509, 12.9%
     - repair, then 721 hold buffers in 6 mending rounds
   * - global route and repair
     - +1.2
     - 0
     - -6.3
     - 83,771, 12.9%
     - 89 cells resized for setup, 262 hold buffers (``RSZ-0064``: 254 endpoints, not all repaired)

Global route ended with no overflow (30 congestion rounds allowed) and
986,545 um of wire::

   M2  46.63%  M3  46.19%  M4  41.92%  M5  23.89%  M6  25.34%  M7  3.21%   overflow 0

Clock arrivals on the tree database, placement parasitics
(``make report-clock``)::

   clock slow clk registers: 11883 pins, insertion 408.3 mean, 377.8 to 477.8, skew 99.9 ps
   clock slow reg_clk registers: 82 pins, insertion 152.3 mean, 150.8 to 154.3, skew 3.6 ps
   clock fast clk registers: 11883 pins, insertion 235.8 mean, 214.9 to 268.4, skew 53.4 ps
   clock fast reg_clk registers: 82 pins, insertion 87.4 mean, 86.0 to 89.0, skew 3.1 ps

The register files' clock pins arrive 4.8 to 36.5 ps (SS) and 30.9 to
52.0 ps (FF) before the mean of the ``clk`` registers, earliest at ctx7.

Detailed route
--------------

The detailed router started from 49,152 violations after its first pass
(mostly end-of-line keep-out on M2) and had 14,690 after the second.
